# Supply feed points of cdo_top, written by flow/cdo_top/pdn.tcl
# Each bump, on a 40.0 um pitch for each rail, feeds the M9 straps under its 16.0 um pad at
# several points. Copy this file to signoff/cdo_top_sources.toml with make power-sources.
[power.sources]
VDD = [
    ["M9", 15.380, 20.390],
    ["M9", 15.380, 24.390],
    ["M9", 15.380, 28.390],
    ["M9", 20.580, 20.390],
    ["M9", 20.580, 24.390],
    ["M9", 20.580, 28.390],
    ["M9", 25.780, 20.390],
    ["M9", 25.780, 24.390],
    ["M9", 25.780, 28.390],
    ["M9", 15.380, 60.390],
    ["M9", 15.380, 64.390],
    ["M9", 15.380, 68.390],
    ["M9", 20.580, 60.390],
    ["M9", 20.580, 64.390],
    ["M9", 20.580, 68.390],
    ["M9", 25.780, 60.390],
    ["M9", 25.780, 64.390],
    ["M9", 25.780, 68.390],
    ["M9", 15.380, 100.390],
    ["M9", 15.380, 104.390],
    ["M9", 15.380, 108.390],
    ["M9", 20.580, 100.390],
    ["M9", 20.580, 104.390],
    ["M9", 20.580, 108.390],
    ["M9", 25.780, 100.390],
    ["M9", 25.780, 104.390],
    ["M9", 25.780, 108.390],
    ["M9", 15.380, 140.390],
    ["M9", 15.380, 144.390],
    ["M9", 15.380, 148.390],
    ["M9", 20.580, 140.390],
    ["M9", 20.580, 144.390],
    ["M9", 20.580, 148.390],
    ["M9", 25.780, 140.390],
    ["M9", 25.780, 144.390],
    ["M9", 25.780, 148.390],
    ["M9", 15.380, 180.390],
    ["M9", 15.380, 184.390],
    ["M9", 15.380, 188.390],
    ["M9", 20.580, 180.390],
    ["M9", 20.580, 184.390],
    ["M9", 20.580, 188.390],
    ["M9", 25.780, 180.390],
    ["M9", 25.780, 184.390],
    ["M9", 25.780, 188.390],
    ["M9", 15.380, 220.390],
    ["M9", 15.380, 224.390],
    ["M9", 15.380, 228.390],
    ["M9", 20.580, 220.390],
    ["M9", 20.580, 224.390],
    ["M9", 20.580, 228.390],
    ["M9", 25.780, 220.390],
    ["M9", 25.780, 224.390],
    ["M9", 25.780, 228.390],
    ["M9", 15.380, 260.390],
    ["M9", 15.380, 264.390],
    ["M9", 15.380, 268.390],
    ["M9", 20.580, 260.390],
    ["M9", 20.580, 264.390],
    ["M9", 20.580, 268.390],
    ["M9", 25.780, 260.390],
    ["M9", 25.780, 264.390],
    ["M9", 25.780, 268.390],
    ["M9", 15.380, 300.390],
    ["M9", 15.380, 304.390],
    ["M9", 15.380, 308.390],
    ["M9", 20.580, 300.390],
    ["M9", 20.580, 304.390],
    ["M9", 20.580, 308.390],
    ["M9", 25.780, 300.390],
    ["M9", 25.780, 304.390],
    ["M9", 25.780, 308.390],
    ["M9", 15.380, 340.390],
    ["M9", 15.380, 344.390],
    ["M9", 15.380, 348.390],
    ["M9", 20.580, 340.390],
    ["M9", 20.580, 344.390],
    ["M9", 20.580, 348.390],
    ["M9", 25.780, 340.390],
    ["M9", 25.780, 344.390],
    ["M9", 25.780, 348.390],
    ["M9", 15.380, 380.390],
    ["M9", 15.380, 384.390],
    ["M9", 15.380, 388.390],
    ["M9", 20.580, 380.390],
    ["M9", 20.580, 384.390],
    ["M9", 20.580, 388.390],
    ["M9", 25.780, 380.390],
    ["M9", 25.780, 384.390],
    ["M9", 25.780, 388.390],
    ["M9", 56.980, 20.390],
    ["M9", 56.980, 24.390],
    ["M9", 56.980, 28.390],
    ["M9", 62.180, 20.390],
    ["M9", 62.180, 24.390],
    ["M9", 62.180, 28.390],
    ["M9", 67.380, 20.390],
    ["M9", 67.380, 24.390],
    ["M9", 67.380, 28.390],
    ["M9", 56.980, 60.390],
    ["M9", 56.980, 64.390],
    ["M9", 56.980, 68.390],
    ["M9", 62.180, 60.390],
    ["M9", 62.180, 64.390],
    ["M9", 62.180, 68.390],
    ["M9", 67.380, 60.390],
    ["M9", 67.380, 64.390],
    ["M9", 67.380, 68.390],
    ["M9", 56.980, 100.390],
    ["M9", 56.980, 104.390],
    ["M9", 56.980, 108.390],
    ["M9", 62.180, 100.390],
    ["M9", 62.180, 104.390],
    ["M9", 62.180, 108.390],
    ["M9", 67.380, 100.390],
    ["M9", 67.380, 104.390],
    ["M9", 67.380, 108.390],
    ["M9", 56.980, 140.390],
    ["M9", 56.980, 144.390],
    ["M9", 56.980, 148.390],
    ["M9", 62.180, 140.390],
    ["M9", 62.180, 144.390],
    ["M9", 62.180, 148.390],
    ["M9", 67.380, 140.390],
    ["M9", 67.380, 144.390],
    ["M9", 67.380, 148.390],
    ["M9", 56.980, 180.390],
    ["M9", 56.980, 184.390],
    ["M9", 56.980, 188.390],
    ["M9", 62.180, 180.390],
    ["M9", 62.180, 184.390],
    ["M9", 62.180, 188.390],
    ["M9", 67.380, 180.390],
    ["M9", 67.380, 184.390],
    ["M9", 67.380, 188.390],
    ["M9", 56.980, 220.390],
    ["M9", 56.980, 224.390],
    ["M9", 56.980, 228.390],
    ["M9", 62.180, 220.390],
    ["M9", 62.180, 224.390],
    ["M9", 62.180, 228.390],
    ["M9", 67.380, 220.390],
    ["M9", 67.380, 224.390],
    ["M9", 67.380, 228.390],
    ["M9", 56.980, 260.390],
    ["M9", 56.980, 264.390],
    ["M9", 56.980, 268.390],
    ["M9", 62.180, 260.390],
    ["M9", 62.180, 264.390],
    ["M9", 62.180, 268.390],
    ["M9", 67.380, 260.390],
    ["M9", 67.380, 264.390],
    ["M9", 67.380, 268.390],
    ["M9", 56.980, 300.390],
    ["M9", 56.980, 304.390],
    ["M9", 56.980, 308.390],
    ["M9", 62.180, 300.390],
    ["M9", 62.180, 304.390],
    ["M9", 62.180, 308.390],
    ["M9", 67.380, 300.390],
    ["M9", 67.380, 304.390],
    ["M9", 67.380, 308.390],
    ["M9", 56.980, 340.390],
    ["M9", 56.980, 344.390],
    ["M9", 56.980, 348.390],
    ["M9", 62.180, 340.390],
    ["M9", 62.180, 344.390],
    ["M9", 62.180, 348.390],
    ["M9", 67.380, 340.390],
    ["M9", 67.380, 344.390],
    ["M9", 67.380, 348.390],
    ["M9", 56.980, 380.390],
    ["M9", 56.980, 384.390],
    ["M9", 56.980, 388.390],
    ["M9", 62.180, 380.390],
    ["M9", 62.180, 384.390],
    ["M9", 62.180, 388.390],
    ["M9", 67.380, 380.390],
    ["M9", 67.380, 384.390],
    ["M9", 67.380, 388.390],
    ["M9", 98.580, 20.390],
    ["M9", 98.580, 24.390],
    ["M9", 98.580, 28.390],
    ["M9", 103.780, 20.390],
    ["M9", 103.780, 24.390],
    ["M9", 103.780, 28.390],
    ["M9", 108.980, 20.390],
    ["M9", 108.980, 24.390],
    ["M9", 108.980, 28.390],
    ["M9", 98.580, 60.390],
    ["M9", 98.580, 64.390],
    ["M9", 98.580, 68.390],
    ["M9", 103.780, 60.390],
    ["M9", 103.780, 64.390],
    ["M9", 103.780, 68.390],
    ["M9", 108.980, 60.390],
    ["M9", 108.980, 64.390],
    ["M9", 108.980, 68.390],
    ["M9", 98.580, 100.390],
    ["M9", 98.580, 104.390],
    ["M9", 98.580, 108.390],
    ["M9", 103.780, 100.390],
    ["M9", 103.780, 104.390],
    ["M9", 103.780, 108.390],
    ["M9", 108.980, 100.390],
    ["M9", 108.980, 104.390],
    ["M9", 108.980, 108.390],
    ["M9", 98.580, 140.390],
    ["M9", 98.580, 144.390],
    ["M9", 98.580, 148.390],
    ["M9", 103.780, 140.390],
    ["M9", 103.780, 144.390],
    ["M9", 103.780, 148.390],
    ["M9", 108.980, 140.390],
    ["M9", 108.980, 144.390],
    ["M9", 108.980, 148.390],
    ["M9", 98.580, 180.390],
    ["M9", 98.580, 184.390],
    ["M9", 98.580, 188.390],
    ["M9", 103.780, 180.390],
    ["M9", 103.780, 184.390],
    ["M9", 103.780, 188.390],
    ["M9", 108.980, 180.390],
    ["M9", 108.980, 184.390],
    ["M9", 108.980, 188.390],
    ["M9", 98.580, 220.390],
    ["M9", 98.580, 224.390],
    ["M9", 98.580, 228.390],
    ["M9", 103.780, 220.390],
    ["M9", 103.780, 224.390],
    ["M9", 103.780, 228.390],
    ["M9", 108.980, 220.390],
    ["M9", 108.980, 224.390],
    ["M9", 108.980, 228.390],
    ["M9", 98.580, 260.390],
    ["M9", 98.580, 264.390],
    ["M9", 98.580, 268.390],
    ["M9", 103.780, 260.390],
    ["M9", 103.780, 264.390],
    ["M9", 103.780, 268.390],
    ["M9", 108.980, 260.390],
    ["M9", 108.980, 264.390],
    ["M9", 108.980, 268.390],
    ["M9", 98.580, 300.390],
    ["M9", 98.580, 304.390],
    ["M9", 98.580, 308.390],
    ["M9", 103.780, 300.390],
    ["M9", 103.780, 304.390],
    ["M9", 103.780, 308.390],
    ["M9", 108.980, 300.390],
    ["M9", 108.980, 304.390],
    ["M9", 108.980, 308.390],
    ["M9", 98.580, 340.390],
    ["M9", 98.580, 344.390],
    ["M9", 98.580, 348.390],
    ["M9", 103.780, 340.390],
    ["M9", 103.780, 344.390],
    ["M9", 103.780, 348.390],
    ["M9", 108.980, 340.390],
    ["M9", 108.980, 344.390],
    ["M9", 108.980, 348.390],
    ["M9", 98.580, 380.390],
    ["M9", 98.580, 384.390],
    ["M9", 98.580, 388.390],
    ["M9", 103.780, 380.390],
    ["M9", 103.780, 384.390],
    ["M9", 103.780, 388.390],
    ["M9", 108.980, 380.390],
    ["M9", 108.980, 384.390],
    ["M9", 108.980, 388.390],
    ["M9", 134.980, 20.390],
    ["M9", 134.980, 24.390],
    ["M9", 134.980, 28.390],
    ["M9", 140.180, 20.390],
    ["M9", 140.180, 24.390],
    ["M9", 140.180, 28.390],
    ["M9", 145.380, 20.390],
    ["M9", 145.380, 24.390],
    ["M9", 145.380, 28.390],
    ["M9", 134.980, 60.390],
    ["M9", 134.980, 64.390],
    ["M9", 134.980, 68.390],
    ["M9", 140.180, 60.390],
    ["M9", 140.180, 64.390],
    ["M9", 140.180, 68.390],
    ["M9", 145.380, 60.390],
    ["M9", 145.380, 64.390],
    ["M9", 145.380, 68.390],
    ["M9", 134.980, 100.390],
    ["M9", 134.980, 104.390],
    ["M9", 134.980, 108.390],
    ["M9", 140.180, 100.390],
    ["M9", 140.180, 104.390],
    ["M9", 140.180, 108.390],
    ["M9", 145.380, 100.390],
    ["M9", 145.380, 104.390],
    ["M9", 145.380, 108.390],
    ["M9", 134.980, 140.390],
    ["M9", 134.980, 144.390],
    ["M9", 134.980, 148.390],
    ["M9", 140.180, 140.390],
    ["M9", 140.180, 144.390],
    ["M9", 140.180, 148.390],
    ["M9", 145.380, 140.390],
    ["M9", 145.380, 144.390],
    ["M9", 145.380, 148.390],
    ["M9", 134.980, 180.390],
    ["M9", 134.980, 184.390],
    ["M9", 134.980, 188.390],
    ["M9", 140.180, 180.390],
    ["M9", 140.180, 184.390],
    ["M9", 140.180, 188.390],
    ["M9", 145.380, 180.390],
    ["M9", 145.380, 184.390],
    ["M9", 145.380, 188.390],
    ["M9", 134.980, 220.390],
    ["M9", 134.980, 224.390],
    ["M9", 134.980, 228.390],
    ["M9", 140.180, 220.390],
    ["M9", 140.180, 224.390],
    ["M9", 140.180, 228.390],
    ["M9", 145.380, 220.390],
    ["M9", 145.380, 224.390],
    ["M9", 145.380, 228.390],
    ["M9", 134.980, 260.390],
    ["M9", 134.980, 264.390],
    ["M9", 134.980, 268.390],
    ["M9", 140.180, 260.390],
    ["M9", 140.180, 264.390],
    ["M9", 140.180, 268.390],
    ["M9", 145.380, 260.390],
    ["M9", 145.380, 264.390],
    ["M9", 145.380, 268.390],
    ["M9", 134.980, 300.390],
    ["M9", 134.980, 304.390],
    ["M9", 134.980, 308.390],
    ["M9", 140.180, 300.390],
    ["M9", 140.180, 304.390],
    ["M9", 140.180, 308.390],
    ["M9", 145.380, 300.390],
    ["M9", 145.380, 304.390],
    ["M9", 145.380, 308.390],
    ["M9", 134.980, 340.390],
    ["M9", 134.980, 344.390],
    ["M9", 134.980, 348.390],
    ["M9", 140.180, 340.390],
    ["M9", 140.180, 344.390],
    ["M9", 140.180, 348.390],
    ["M9", 145.380, 340.390],
    ["M9", 145.380, 344.390],
    ["M9", 145.380, 348.390],
    ["M9", 134.980, 380.390],
    ["M9", 134.980, 384.390],
    ["M9", 134.980, 388.390],
    ["M9", 140.180, 380.390],
    ["M9", 140.180, 384.390],
    ["M9", 140.180, 388.390],
    ["M9", 145.380, 380.390],
    ["M9", 145.380, 384.390],
    ["M9", 145.380, 388.390],
    ["M9", 176.580, 20.390],
    ["M9", 176.580, 24.390],
    ["M9", 176.580, 28.390],
    ["M9", 181.780, 20.390],
    ["M9", 181.780, 24.390],
    ["M9", 181.780, 28.390],
    ["M9", 186.980, 20.390],
    ["M9", 186.980, 24.390],
    ["M9", 186.980, 28.390],
    ["M9", 176.580, 60.390],
    ["M9", 176.580, 64.390],
    ["M9", 176.580, 68.390],
    ["M9", 181.780, 60.390],
    ["M9", 181.780, 64.390],
    ["M9", 181.780, 68.390],
    ["M9", 186.980, 60.390],
    ["M9", 186.980, 64.390],
    ["M9", 186.980, 68.390],
    ["M9", 176.580, 100.390],
    ["M9", 176.580, 104.390],
    ["M9", 176.580, 108.390],
    ["M9", 181.780, 100.390],
    ["M9", 181.780, 104.390],
    ["M9", 181.780, 108.390],
    ["M9", 186.980, 100.390],
    ["M9", 186.980, 104.390],
    ["M9", 186.980, 108.390],
    ["M9", 176.580, 140.390],
    ["M9", 176.580, 144.390],
    ["M9", 176.580, 148.390],
    ["M9", 181.780, 140.390],
    ["M9", 181.780, 144.390],
    ["M9", 181.780, 148.390],
    ["M9", 186.980, 140.390],
    ["M9", 186.980, 144.390],
    ["M9", 186.980, 148.390],
    ["M9", 176.580, 180.390],
    ["M9", 176.580, 184.390],
    ["M9", 176.580, 188.390],
    ["M9", 181.780, 180.390],
    ["M9", 181.780, 184.390],
    ["M9", 181.780, 188.390],
    ["M9", 186.980, 180.390],
    ["M9", 186.980, 184.390],
    ["M9", 186.980, 188.390],
    ["M9", 176.580, 220.390],
    ["M9", 176.580, 224.390],
    ["M9", 176.580, 228.390],
    ["M9", 181.780, 220.390],
    ["M9", 181.780, 224.390],
    ["M9", 181.780, 228.390],
    ["M9", 186.980, 220.390],
    ["M9", 186.980, 224.390],
    ["M9", 186.980, 228.390],
    ["M9", 176.580, 260.390],
    ["M9", 176.580, 264.390],
    ["M9", 176.580, 268.390],
    ["M9", 181.780, 260.390],
    ["M9", 181.780, 264.390],
    ["M9", 181.780, 268.390],
    ["M9", 186.980, 260.390],
    ["M9", 186.980, 264.390],
    ["M9", 186.980, 268.390],
    ["M9", 176.580, 300.390],
    ["M9", 176.580, 304.390],
    ["M9", 176.580, 308.390],
    ["M9", 181.780, 300.390],
    ["M9", 181.780, 304.390],
    ["M9", 181.780, 308.390],
    ["M9", 186.980, 300.390],
    ["M9", 186.980, 304.390],
    ["M9", 186.980, 308.390],
    ["M9", 176.580, 340.390],
    ["M9", 176.580, 344.390],
    ["M9", 176.580, 348.390],
    ["M9", 181.780, 340.390],
    ["M9", 181.780, 344.390],
    ["M9", 181.780, 348.390],
    ["M9", 186.980, 340.390],
    ["M9", 186.980, 344.390],
    ["M9", 186.980, 348.390],
    ["M9", 176.580, 380.390],
    ["M9", 176.580, 384.390],
    ["M9", 176.580, 388.390],
    ["M9", 181.780, 380.390],
    ["M9", 181.780, 384.390],
    ["M9", 181.780, 388.390],
    ["M9", 186.980, 380.390],
    ["M9", 186.980, 384.390],
    ["M9", 186.980, 388.390],
]
VSS = [
    ["M9", 38.780, 40.390],
    ["M9", 38.780, 44.390],
    ["M9", 38.780, 48.390],
    ["M9", 43.980, 40.390],
    ["M9", 43.980, 44.390],
    ["M9", 43.980, 48.390],
    ["M9", 49.180, 40.390],
    ["M9", 49.180, 44.390],
    ["M9", 49.180, 48.390],
    ["M9", 38.780, 80.390],
    ["M9", 38.780, 84.390],
    ["M9", 38.780, 88.390],
    ["M9", 43.980, 80.390],
    ["M9", 43.980, 84.390],
    ["M9", 43.980, 88.390],
    ["M9", 49.180, 80.390],
    ["M9", 49.180, 84.390],
    ["M9", 49.180, 88.390],
    ["M9", 38.780, 120.390],
    ["M9", 38.780, 124.390],
    ["M9", 38.780, 128.390],
    ["M9", 43.980, 120.390],
    ["M9", 43.980, 124.390],
    ["M9", 43.980, 128.390],
    ["M9", 49.180, 120.390],
    ["M9", 49.180, 124.390],
    ["M9", 49.180, 128.390],
    ["M9", 38.780, 160.390],
    ["M9", 38.780, 164.390],
    ["M9", 38.780, 168.390],
    ["M9", 43.980, 160.390],
    ["M9", 43.980, 164.390],
    ["M9", 43.980, 168.390],
    ["M9", 49.180, 160.390],
    ["M9", 49.180, 164.390],
    ["M9", 49.180, 168.390],
    ["M9", 38.780, 200.390],
    ["M9", 38.780, 204.390],
    ["M9", 38.780, 208.390],
    ["M9", 43.980, 200.390],
    ["M9", 43.980, 204.390],
    ["M9", 43.980, 208.390],
    ["M9", 49.180, 200.390],
    ["M9", 49.180, 204.390],
    ["M9", 49.180, 208.390],
    ["M9", 38.780, 240.390],
    ["M9", 38.780, 244.390],
    ["M9", 38.780, 248.390],
    ["M9", 43.980, 240.390],
    ["M9", 43.980, 244.390],
    ["M9", 43.980, 248.390],
    ["M9", 49.180, 240.390],
    ["M9", 49.180, 244.390],
    ["M9", 49.180, 248.390],
    ["M9", 38.780, 280.390],
    ["M9", 38.780, 284.390],
    ["M9", 38.780, 288.390],
    ["M9", 43.980, 280.390],
    ["M9", 43.980, 284.390],
    ["M9", 43.980, 288.390],
    ["M9", 49.180, 280.390],
    ["M9", 49.180, 284.390],
    ["M9", 49.180, 288.390],
    ["M9", 38.780, 320.390],
    ["M9", 38.780, 324.390],
    ["M9", 38.780, 328.390],
    ["M9", 43.980, 320.390],
    ["M9", 43.980, 324.390],
    ["M9", 43.980, 328.390],
    ["M9", 49.180, 320.390],
    ["M9", 49.180, 324.390],
    ["M9", 49.180, 328.390],
    ["M9", 38.780, 360.390],
    ["M9", 38.780, 364.390],
    ["M9", 38.780, 368.390],
    ["M9", 43.980, 360.390],
    ["M9", 43.980, 364.390],
    ["M9", 43.980, 368.390],
    ["M9", 49.180, 360.390],
    ["M9", 49.180, 364.390],
    ["M9", 49.180, 368.390],
    ["M9", 75.180, 40.390],
    ["M9", 75.180, 44.390],
    ["M9", 75.180, 48.390],
    ["M9", 80.380, 40.390],
    ["M9", 80.380, 44.390],
    ["M9", 80.380, 48.390],
    ["M9", 85.580, 40.390],
    ["M9", 85.580, 44.390],
    ["M9", 85.580, 48.390],
    ["M9", 75.180, 80.390],
    ["M9", 75.180, 84.390],
    ["M9", 75.180, 88.390],
    ["M9", 80.380, 80.390],
    ["M9", 80.380, 84.390],
    ["M9", 80.380, 88.390],
    ["M9", 85.580, 80.390],
    ["M9", 85.580, 84.390],
    ["M9", 85.580, 88.390],
    ["M9", 75.180, 120.390],
    ["M9", 75.180, 124.390],
    ["M9", 75.180, 128.390],
    ["M9", 80.380, 120.390],
    ["M9", 80.380, 124.390],
    ["M9", 80.380, 128.390],
    ["M9", 85.580, 120.390],
    ["M9", 85.580, 124.390],
    ["M9", 85.580, 128.390],
    ["M9", 75.180, 160.390],
    ["M9", 75.180, 164.390],
    ["M9", 75.180, 168.390],
    ["M9", 80.380, 160.390],
    ["M9", 80.380, 164.390],
    ["M9", 80.380, 168.390],
    ["M9", 85.580, 160.390],
    ["M9", 85.580, 164.390],
    ["M9", 85.580, 168.390],
    ["M9", 75.180, 200.390],
    ["M9", 75.180, 204.390],
    ["M9", 75.180, 208.390],
    ["M9", 80.380, 200.390],
    ["M9", 80.380, 204.390],
    ["M9", 80.380, 208.390],
    ["M9", 85.580, 200.390],
    ["M9", 85.580, 204.390],
    ["M9", 85.580, 208.390],
    ["M9", 75.180, 240.390],
    ["M9", 75.180, 244.390],
    ["M9", 75.180, 248.390],
    ["M9", 80.380, 240.390],
    ["M9", 80.380, 244.390],
    ["M9", 80.380, 248.390],
    ["M9", 85.580, 240.390],
    ["M9", 85.580, 244.390],
    ["M9", 85.580, 248.390],
    ["M9", 75.180, 280.390],
    ["M9", 75.180, 284.390],
    ["M9", 75.180, 288.390],
    ["M9", 80.380, 280.390],
    ["M9", 80.380, 284.390],
    ["M9", 80.380, 288.390],
    ["M9", 85.580, 280.390],
    ["M9", 85.580, 284.390],
    ["M9", 85.580, 288.390],
    ["M9", 75.180, 320.390],
    ["M9", 75.180, 324.390],
    ["M9", 75.180, 328.390],
    ["M9", 80.380, 320.390],
    ["M9", 80.380, 324.390],
    ["M9", 80.380, 328.390],
    ["M9", 85.580, 320.390],
    ["M9", 85.580, 324.390],
    ["M9", 85.580, 328.390],
    ["M9", 75.180, 360.390],
    ["M9", 75.180, 364.390],
    ["M9", 75.180, 368.390],
    ["M9", 80.380, 360.390],
    ["M9", 80.380, 364.390],
    ["M9", 80.380, 368.390],
    ["M9", 85.580, 360.390],
    ["M9", 85.580, 364.390],
    ["M9", 85.580, 368.390],
    ["M9", 116.780, 40.390],
    ["M9", 116.780, 44.390],
    ["M9", 116.780, 48.390],
    ["M9", 121.980, 40.390],
    ["M9", 121.980, 44.390],
    ["M9", 121.980, 48.390],
    ["M9", 127.180, 40.390],
    ["M9", 127.180, 44.390],
    ["M9", 127.180, 48.390],
    ["M9", 116.780, 80.390],
    ["M9", 116.780, 84.390],
    ["M9", 116.780, 88.390],
    ["M9", 121.980, 80.390],
    ["M9", 121.980, 84.390],
    ["M9", 121.980, 88.390],
    ["M9", 127.180, 80.390],
    ["M9", 127.180, 84.390],
    ["M9", 127.180, 88.390],
    ["M9", 116.780, 120.390],
    ["M9", 116.780, 124.390],
    ["M9", 116.780, 128.390],
    ["M9", 121.980, 120.390],
    ["M9", 121.980, 124.390],
    ["M9", 121.980, 128.390],
    ["M9", 127.180, 120.390],
    ["M9", 127.180, 124.390],
    ["M9", 127.180, 128.390],
    ["M9", 116.780, 160.390],
    ["M9", 116.780, 164.390],
    ["M9", 116.780, 168.390],
    ["M9", 121.980, 160.390],
    ["M9", 121.980, 164.390],
    ["M9", 121.980, 168.390],
    ["M9", 127.180, 160.390],
    ["M9", 127.180, 164.390],
    ["M9", 127.180, 168.390],
    ["M9", 116.780, 200.390],
    ["M9", 116.780, 204.390],
    ["M9", 116.780, 208.390],
    ["M9", 121.980, 200.390],
    ["M9", 121.980, 204.390],
    ["M9", 121.980, 208.390],
    ["M9", 127.180, 200.390],
    ["M9", 127.180, 204.390],
    ["M9", 127.180, 208.390],
    ["M9", 116.780, 240.390],
    ["M9", 116.780, 244.390],
    ["M9", 116.780, 248.390],
    ["M9", 121.980, 240.390],
    ["M9", 121.980, 244.390],
    ["M9", 121.980, 248.390],
    ["M9", 127.180, 240.390],
    ["M9", 127.180, 244.390],
    ["M9", 127.180, 248.390],
    ["M9", 116.780, 280.390],
    ["M9", 116.780, 284.390],
    ["M9", 116.780, 288.390],
    ["M9", 121.980, 280.390],
    ["M9", 121.980, 284.390],
    ["M9", 121.980, 288.390],
    ["M9", 127.180, 280.390],
    ["M9", 127.180, 284.390],
    ["M9", 127.180, 288.390],
    ["M9", 116.780, 320.390],
    ["M9", 116.780, 324.390],
    ["M9", 116.780, 328.390],
    ["M9", 121.980, 320.390],
    ["M9", 121.980, 324.390],
    ["M9", 121.980, 328.390],
    ["M9", 127.180, 320.390],
    ["M9", 127.180, 324.390],
    ["M9", 127.180, 328.390],
    ["M9", 116.780, 360.390],
    ["M9", 116.780, 364.390],
    ["M9", 116.780, 368.390],
    ["M9", 121.980, 360.390],
    ["M9", 121.980, 364.390],
    ["M9", 121.980, 368.390],
    ["M9", 127.180, 360.390],
    ["M9", 127.180, 364.390],
    ["M9", 127.180, 368.390],
    ["M9", 158.380, 40.390],
    ["M9", 158.380, 44.390],
    ["M9", 158.380, 48.390],
    ["M9", 163.580, 40.390],
    ["M9", 163.580, 44.390],
    ["M9", 163.580, 48.390],
    ["M9", 168.780, 40.390],
    ["M9", 168.780, 44.390],
    ["M9", 168.780, 48.390],
    ["M9", 158.380, 80.390],
    ["M9", 158.380, 84.390],
    ["M9", 158.380, 88.390],
    ["M9", 163.580, 80.390],
    ["M9", 163.580, 84.390],
    ["M9", 163.580, 88.390],
    ["M9", 168.780, 80.390],
    ["M9", 168.780, 84.390],
    ["M9", 168.780, 88.390],
    ["M9", 158.380, 120.390],
    ["M9", 158.380, 124.390],
    ["M9", 158.380, 128.390],
    ["M9", 163.580, 120.390],
    ["M9", 163.580, 124.390],
    ["M9", 163.580, 128.390],
    ["M9", 168.780, 120.390],
    ["M9", 168.780, 124.390],
    ["M9", 168.780, 128.390],
    ["M9", 158.380, 160.390],
    ["M9", 158.380, 164.390],
    ["M9", 158.380, 168.390],
    ["M9", 163.580, 160.390],
    ["M9", 163.580, 164.390],
    ["M9", 163.580, 168.390],
    ["M9", 168.780, 160.390],
    ["M9", 168.780, 164.390],
    ["M9", 168.780, 168.390],
    ["M9", 158.380, 200.390],
    ["M9", 158.380, 204.390],
    ["M9", 158.380, 208.390],
    ["M9", 163.580, 200.390],
    ["M9", 163.580, 204.390],
    ["M9", 163.580, 208.390],
    ["M9", 168.780, 200.390],
    ["M9", 168.780, 204.390],
    ["M9", 168.780, 208.390],
    ["M9", 158.380, 240.390],
    ["M9", 158.380, 244.390],
    ["M9", 158.380, 248.390],
    ["M9", 163.580, 240.390],
    ["M9", 163.580, 244.390],
    ["M9", 163.580, 248.390],
    ["M9", 168.780, 240.390],
    ["M9", 168.780, 244.390],
    ["M9", 168.780, 248.390],
    ["M9", 158.380, 280.390],
    ["M9", 158.380, 284.390],
    ["M9", 158.380, 288.390],
    ["M9", 163.580, 280.390],
    ["M9", 163.580, 284.390],
    ["M9", 163.580, 288.390],
    ["M9", 168.780, 280.390],
    ["M9", 168.780, 284.390],
    ["M9", 168.780, 288.390],
    ["M9", 158.380, 320.390],
    ["M9", 158.380, 324.390],
    ["M9", 158.380, 328.390],
    ["M9", 163.580, 320.390],
    ["M9", 163.580, 324.390],
    ["M9", 163.580, 328.390],
    ["M9", 168.780, 320.390],
    ["M9", 168.780, 324.390],
    ["M9", 168.780, 328.390],
    ["M9", 158.380, 360.390],
    ["M9", 158.380, 364.390],
    ["M9", 158.380, 368.390],
    ["M9", 163.580, 360.390],
    ["M9", 163.580, 364.390],
    ["M9", 163.580, 368.390],
    ["M9", 168.780, 360.390],
    ["M9", 168.780, 364.390],
    ["M9", 168.780, 368.390],
]
