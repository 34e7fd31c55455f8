# Supply feed points of cdo_top, written by flow/cdo_top/pdn.tcl
# Each bump, on a 40.0 um pitch for each rail, feeds the M9 straps under its 16.0 um pad at
# several points. Copy this file to signoff/cdo_top_sources.toml with make power-sources.
[power.sources]
VDD = [
    ["M9", 20.580, 14.585],
    ["M9", 20.580, 18.585],
    ["M9", 20.580, 22.585],
    ["M9", 25.780, 14.585],
    ["M9", 25.780, 18.585],
    ["M9", 25.780, 22.585],
    ["M9", 30.980, 14.585],
    ["M9", 30.980, 18.585],
    ["M9", 30.980, 22.585],
    ["M9", 20.580, 54.585],
    ["M9", 20.580, 58.585],
    ["M9", 20.580, 62.585],
    ["M9", 25.780, 54.585],
    ["M9", 25.780, 58.585],
    ["M9", 25.780, 62.585],
    ["M9", 30.980, 54.585],
    ["M9", 30.980, 58.585],
    ["M9", 30.980, 62.585],
    ["M9", 20.580, 94.585],
    ["M9", 20.580, 98.585],
    ["M9", 20.580, 102.585],
    ["M9", 25.780, 94.585],
    ["M9", 25.780, 98.585],
    ["M9", 25.780, 102.585],
    ["M9", 30.980, 94.585],
    ["M9", 30.980, 98.585],
    ["M9", 30.980, 102.585],
    ["M9", 20.580, 134.585],
    ["M9", 20.580, 138.585],
    ["M9", 20.580, 142.585],
    ["M9", 25.780, 134.585],
    ["M9", 25.780, 138.585],
    ["M9", 25.780, 142.585],
    ["M9", 30.980, 134.585],
    ["M9", 30.980, 138.585],
    ["M9", 30.980, 142.585],
    ["M9", 20.580, 174.585],
    ["M9", 20.580, 178.585],
    ["M9", 20.580, 182.585],
    ["M9", 25.780, 174.585],
    ["M9", 25.780, 178.585],
    ["M9", 25.780, 182.585],
    ["M9", 30.980, 174.585],
    ["M9", 30.980, 178.585],
    ["M9", 30.980, 182.585],
    ["M9", 20.580, 214.585],
    ["M9", 20.580, 218.585],
    ["M9", 20.580, 222.585],
    ["M9", 25.780, 214.585],
    ["M9", 25.780, 218.585],
    ["M9", 25.780, 222.585],
    ["M9", 30.980, 214.585],
    ["M9", 30.980, 218.585],
    ["M9", 30.980, 222.585],
    ["M9", 20.580, 254.585],
    ["M9", 20.580, 258.585],
    ["M9", 20.580, 262.585],
    ["M9", 25.780, 254.585],
    ["M9", 25.780, 258.585],
    ["M9", 25.780, 262.585],
    ["M9", 30.980, 254.585],
    ["M9", 30.980, 258.585],
    ["M9", 30.980, 262.585],
    ["M9", 20.580, 294.585],
    ["M9", 20.580, 298.585],
    ["M9", 20.580, 302.585],
    ["M9", 25.780, 294.585],
    ["M9", 25.780, 298.585],
    ["M9", 25.780, 302.585],
    ["M9", 30.980, 294.585],
    ["M9", 30.980, 298.585],
    ["M9", 30.980, 302.585],
    ["M9", 20.580, 334.585],
    ["M9", 20.580, 338.585],
    ["M9", 20.580, 342.585],
    ["M9", 25.780, 334.585],
    ["M9", 25.780, 338.585],
    ["M9", 25.780, 342.585],
    ["M9", 30.980, 334.585],
    ["M9", 30.980, 338.585],
    ["M9", 30.980, 342.585],
    ["M9", 20.580, 374.585],
    ["M9", 20.580, 378.585],
    ["M9", 20.580, 382.585],
    ["M9", 25.780, 374.585],
    ["M9", 25.780, 378.585],
    ["M9", 25.780, 382.585],
    ["M9", 30.980, 374.585],
    ["M9", 30.980, 378.585],
    ["M9", 30.980, 382.585],
    ["M9", 62.180, 14.585],
    ["M9", 62.180, 18.585],
    ["M9", 62.180, 22.585],
    ["M9", 67.380, 14.585],
    ["M9", 67.380, 18.585],
    ["M9", 67.380, 22.585],
    ["M9", 72.580, 14.585],
    ["M9", 72.580, 18.585],
    ["M9", 72.580, 22.585],
    ["M9", 62.180, 54.585],
    ["M9", 62.180, 58.585],
    ["M9", 62.180, 62.585],
    ["M9", 67.380, 54.585],
    ["M9", 67.380, 58.585],
    ["M9", 67.380, 62.585],
    ["M9", 72.580, 54.585],
    ["M9", 72.580, 58.585],
    ["M9", 72.580, 62.585],
    ["M9", 62.180, 94.585],
    ["M9", 62.180, 98.585],
    ["M9", 62.180, 102.585],
    ["M9", 67.380, 94.585],
    ["M9", 67.380, 98.585],
    ["M9", 67.380, 102.585],
    ["M9", 72.580, 94.585],
    ["M9", 72.580, 98.585],
    ["M9", 72.580, 102.585],
    ["M9", 62.180, 134.585],
    ["M9", 62.180, 138.585],
    ["M9", 62.180, 142.585],
    ["M9", 67.380, 134.585],
    ["M9", 67.380, 138.585],
    ["M9", 67.380, 142.585],
    ["M9", 72.580, 134.585],
    ["M9", 72.580, 138.585],
    ["M9", 72.580, 142.585],
    ["M9", 62.180, 174.585],
    ["M9", 62.180, 178.585],
    ["M9", 62.180, 182.585],
    ["M9", 67.380, 174.585],
    ["M9", 67.380, 178.585],
    ["M9", 67.380, 182.585],
    ["M9", 72.580, 174.585],
    ["M9", 72.580, 178.585],
    ["M9", 72.580, 182.585],
    ["M9", 62.180, 214.585],
    ["M9", 62.180, 218.585],
    ["M9", 62.180, 222.585],
    ["M9", 67.380, 214.585],
    ["M9", 67.380, 218.585],
    ["M9", 67.380, 222.585],
    ["M9", 72.580, 214.585],
    ["M9", 72.580, 218.585],
    ["M9", 72.580, 222.585],
    ["M9", 62.180, 254.585],
    ["M9", 62.180, 258.585],
    ["M9", 62.180, 262.585],
    ["M9", 67.380, 254.585],
    ["M9", 67.380, 258.585],
    ["M9", 67.380, 262.585],
    ["M9", 72.580, 254.585],
    ["M9", 72.580, 258.585],
    ["M9", 72.580, 262.585],
    ["M9", 62.180, 294.585],
    ["M9", 62.180, 298.585],
    ["M9", 62.180, 302.585],
    ["M9", 67.380, 294.585],
    ["M9", 67.380, 298.585],
    ["M9", 67.380, 302.585],
    ["M9", 72.580, 294.585],
    ["M9", 72.580, 298.585],
    ["M9", 72.580, 302.585],
    ["M9", 62.180, 334.585],
    ["M9", 62.180, 338.585],
    ["M9", 62.180, 342.585],
    ["M9", 67.380, 334.585],
    ["M9", 67.380, 338.585],
    ["M9", 67.380, 342.585],
    ["M9", 72.580, 334.585],
    ["M9", 72.580, 338.585],
    ["M9", 72.580, 342.585],
    ["M9", 62.180, 374.585],
    ["M9", 62.180, 378.585],
    ["M9", 62.180, 382.585],
    ["M9", 67.380, 374.585],
    ["M9", 67.380, 378.585],
    ["M9", 67.380, 382.585],
    ["M9", 72.580, 374.585],
    ["M9", 72.580, 378.585],
    ["M9", 72.580, 382.585],
    ["M9", 98.580, 14.585],
    ["M9", 98.580, 18.585],
    ["M9", 98.580, 22.585],
    ["M9", 103.780, 14.585],
    ["M9", 103.780, 18.585],
    ["M9", 103.780, 22.585],
    ["M9", 108.980, 14.585],
    ["M9", 108.980, 18.585],
    ["M9", 108.980, 22.585],
    ["M9", 114.180, 14.585],
    ["M9", 114.180, 18.585],
    ["M9", 114.180, 22.585],
    ["M9", 98.580, 54.585],
    ["M9", 98.580, 58.585],
    ["M9", 98.580, 62.585],
    ["M9", 103.780, 54.585],
    ["M9", 103.780, 58.585],
    ["M9", 103.780, 62.585],
    ["M9", 108.980, 54.585],
    ["M9", 108.980, 58.585],
    ["M9", 108.980, 62.585],
    ["M9", 114.180, 54.585],
    ["M9", 114.180, 58.585],
    ["M9", 114.180, 62.585],
    ["M9", 98.580, 94.585],
    ["M9", 98.580, 98.585],
    ["M9", 98.580, 102.585],
    ["M9", 103.780, 94.585],
    ["M9", 103.780, 98.585],
    ["M9", 103.780, 102.585],
    ["M9", 108.980, 94.585],
    ["M9", 108.980, 98.585],
    ["M9", 108.980, 102.585],
    ["M9", 114.180, 94.585],
    ["M9", 114.180, 98.585],
    ["M9", 114.180, 102.585],
    ["M9", 98.580, 134.585],
    ["M9", 98.580, 138.585],
    ["M9", 98.580, 142.585],
    ["M9", 103.780, 134.585],
    ["M9", 103.780, 138.585],
    ["M9", 103.780, 142.585],
    ["M9", 108.980, 134.585],
    ["M9", 108.980, 138.585],
    ["M9", 108.980, 142.585],
    ["M9", 114.180, 134.585],
    ["M9", 114.180, 138.585],
    ["M9", 114.180, 142.585],
    ["M9", 98.580, 174.585],
    ["M9", 98.580, 178.585],
    ["M9", 98.580, 182.585],
    ["M9", 103.780, 174.585],
    ["M9", 103.780, 178.585],
    ["M9", 103.780, 182.585],
    ["M9", 108.980, 174.585],
    ["M9", 108.980, 178.585],
    ["M9", 108.980, 182.585],
    ["M9", 114.180, 174.585],
    ["M9", 114.180, 178.585],
    ["M9", 114.180, 182.585],
    ["M9", 98.580, 214.585],
    ["M9", 98.580, 218.585],
    ["M9", 98.580, 222.585],
    ["M9", 103.780, 214.585],
    ["M9", 103.780, 218.585],
    ["M9", 103.780, 222.585],
    ["M9", 108.980, 214.585],
    ["M9", 108.980, 218.585],
    ["M9", 108.980, 222.585],
    ["M9", 114.180, 214.585],
    ["M9", 114.180, 218.585],
    ["M9", 114.180, 222.585],
    ["M9", 98.580, 254.585],
    ["M9", 98.580, 258.585],
    ["M9", 98.580, 262.585],
    ["M9", 103.780, 254.585],
    ["M9", 103.780, 258.585],
    ["M9", 103.780, 262.585],
    ["M9", 108.980, 254.585],
    ["M9", 108.980, 258.585],
    ["M9", 108.980, 262.585],
    ["M9", 114.180, 254.585],
    ["M9", 114.180, 258.585],
    ["M9", 114.180, 262.585],
    ["M9", 98.580, 294.585],
    ["M9", 98.580, 298.585],
    ["M9", 98.580, 302.585],
    ["M9", 103.780, 294.585],
    ["M9", 103.780, 298.585],
    ["M9", 103.780, 302.585],
    ["M9", 108.980, 294.585],
    ["M9", 108.980, 298.585],
    ["M9", 108.980, 302.585],
    ["M9", 114.180, 294.585],
    ["M9", 114.180, 298.585],
    ["M9", 114.180, 302.585],
    ["M9", 98.580, 334.585],
    ["M9", 98.580, 338.585],
    ["M9", 98.580, 342.585],
    ["M9", 103.780, 334.585],
    ["M9", 103.780, 338.585],
    ["M9", 103.780, 342.585],
    ["M9", 108.980, 334.585],
    ["M9", 108.980, 338.585],
    ["M9", 108.980, 342.585],
    ["M9", 114.180, 334.585],
    ["M9", 114.180, 338.585],
    ["M9", 114.180, 342.585],
    ["M9", 98.580, 374.585],
    ["M9", 98.580, 378.585],
    ["M9", 98.580, 382.585],
    ["M9", 103.780, 374.585],
    ["M9", 103.780, 378.585],
    ["M9", 103.780, 382.585],
    ["M9", 108.980, 374.585],
    ["M9", 108.980, 378.585],
    ["M9", 108.980, 382.585],
    ["M9", 114.180, 374.585],
    ["M9", 114.180, 378.585],
    ["M9", 114.180, 382.585],
    ["M9", 140.180, 14.585],
    ["M9", 140.180, 18.585],
    ["M9", 140.180, 22.585],
    ["M9", 145.380, 14.585],
    ["M9", 145.380, 18.585],
    ["M9", 145.380, 22.585],
    ["M9", 150.580, 14.585],
    ["M9", 150.580, 18.585],
    ["M9", 150.580, 22.585],
    ["M9", 140.180, 54.585],
    ["M9", 140.180, 58.585],
    ["M9", 140.180, 62.585],
    ["M9", 145.380, 54.585],
    ["M9", 145.380, 58.585],
    ["M9", 145.380, 62.585],
    ["M9", 150.580, 54.585],
    ["M9", 150.580, 58.585],
    ["M9", 150.580, 62.585],
    ["M9", 140.180, 94.585],
    ["M9", 140.180, 98.585],
    ["M9", 140.180, 102.585],
    ["M9", 145.380, 94.585],
    ["M9", 145.380, 98.585],
    ["M9", 145.380, 102.585],
    ["M9", 150.580, 94.585],
    ["M9", 150.580, 98.585],
    ["M9", 150.580, 102.585],
    ["M9", 140.180, 134.585],
    ["M9", 140.180, 138.585],
    ["M9", 140.180, 142.585],
    ["M9", 145.380, 134.585],
    ["M9", 145.380, 138.585],
    ["M9", 145.380, 142.585],
    ["M9", 150.580, 134.585],
    ["M9", 150.580, 138.585],
    ["M9", 150.580, 142.585],
    ["M9", 140.180, 174.585],
    ["M9", 140.180, 178.585],
    ["M9", 140.180, 182.585],
    ["M9", 145.380, 174.585],
    ["M9", 145.380, 178.585],
    ["M9", 145.380, 182.585],
    ["M9", 150.580, 174.585],
    ["M9", 150.580, 178.585],
    ["M9", 150.580, 182.585],
    ["M9", 140.180, 214.585],
    ["M9", 140.180, 218.585],
    ["M9", 140.180, 222.585],
    ["M9", 145.380, 214.585],
    ["M9", 145.380, 218.585],
    ["M9", 145.380, 222.585],
    ["M9", 150.580, 214.585],
    ["M9", 150.580, 218.585],
    ["M9", 150.580, 222.585],
    ["M9", 140.180, 254.585],
    ["M9", 140.180, 258.585],
    ["M9", 140.180, 262.585],
    ["M9", 145.380, 254.585],
    ["M9", 145.380, 258.585],
    ["M9", 145.380, 262.585],
    ["M9", 150.580, 254.585],
    ["M9", 150.580, 258.585],
    ["M9", 150.580, 262.585],
    ["M9", 140.180, 294.585],
    ["M9", 140.180, 298.585],
    ["M9", 140.180, 302.585],
    ["M9", 145.380, 294.585],
    ["M9", 145.380, 298.585],
    ["M9", 145.380, 302.585],
    ["M9", 150.580, 294.585],
    ["M9", 150.580, 298.585],
    ["M9", 150.580, 302.585],
    ["M9", 140.180, 334.585],
    ["M9", 140.180, 338.585],
    ["M9", 140.180, 342.585],
    ["M9", 145.380, 334.585],
    ["M9", 145.380, 338.585],
    ["M9", 145.380, 342.585],
    ["M9", 150.580, 334.585],
    ["M9", 150.580, 338.585],
    ["M9", 150.580, 342.585],
    ["M9", 140.180, 374.585],
    ["M9", 140.180, 378.585],
    ["M9", 140.180, 382.585],
    ["M9", 145.380, 374.585],
    ["M9", 145.380, 378.585],
    ["M9", 145.380, 382.585],
    ["M9", 150.580, 374.585],
    ["M9", 150.580, 378.585],
    ["M9", 150.580, 382.585],
    ["M9", 181.780, 14.585],
    ["M9", 181.780, 18.585],
    ["M9", 181.780, 22.585],
    ["M9", 186.980, 14.585],
    ["M9", 186.980, 18.585],
    ["M9", 186.980, 22.585],
    ["M9", 192.180, 14.585],
    ["M9", 192.180, 18.585],
    ["M9", 192.180, 22.585],
    ["M9", 181.780, 54.585],
    ["M9", 181.780, 58.585],
    ["M9", 181.780, 62.585],
    ["M9", 186.980, 54.585],
    ["M9", 186.980, 58.585],
    ["M9", 186.980, 62.585],
    ["M9", 192.180, 54.585],
    ["M9", 192.180, 58.585],
    ["M9", 192.180, 62.585],
    ["M9", 181.780, 94.585],
    ["M9", 181.780, 98.585],
    ["M9", 181.780, 102.585],
    ["M9", 186.980, 94.585],
    ["M9", 186.980, 98.585],
    ["M9", 186.980, 102.585],
    ["M9", 192.180, 94.585],
    ["M9", 192.180, 98.585],
    ["M9", 192.180, 102.585],
    ["M9", 181.780, 134.585],
    ["M9", 181.780, 138.585],
    ["M9", 181.780, 142.585],
    ["M9", 186.980, 134.585],
    ["M9", 186.980, 138.585],
    ["M9", 186.980, 142.585],
    ["M9", 192.180, 134.585],
    ["M9", 192.180, 138.585],
    ["M9", 192.180, 142.585],
    ["M9", 181.780, 174.585],
    ["M9", 181.780, 178.585],
    ["M9", 181.780, 182.585],
    ["M9", 186.980, 174.585],
    ["M9", 186.980, 178.585],
    ["M9", 186.980, 182.585],
    ["M9", 192.180, 174.585],
    ["M9", 192.180, 178.585],
    ["M9", 192.180, 182.585],
    ["M9", 181.780, 214.585],
    ["M9", 181.780, 218.585],
    ["M9", 181.780, 222.585],
    ["M9", 186.980, 214.585],
    ["M9", 186.980, 218.585],
    ["M9", 186.980, 222.585],
    ["M9", 192.180, 214.585],
    ["M9", 192.180, 218.585],
    ["M9", 192.180, 222.585],
    ["M9", 181.780, 254.585],
    ["M9", 181.780, 258.585],
    ["M9", 181.780, 262.585],
    ["M9", 186.980, 254.585],
    ["M9", 186.980, 258.585],
    ["M9", 186.980, 262.585],
    ["M9", 192.180, 254.585],
    ["M9", 192.180, 258.585],
    ["M9", 192.180, 262.585],
    ["M9", 181.780, 294.585],
    ["M9", 181.780, 298.585],
    ["M9", 181.780, 302.585],
    ["M9", 186.980, 294.585],
    ["M9", 186.980, 298.585],
    ["M9", 186.980, 302.585],
    ["M9", 192.180, 294.585],
    ["M9", 192.180, 298.585],
    ["M9", 192.180, 302.585],
    ["M9", 181.780, 334.585],
    ["M9", 181.780, 338.585],
    ["M9", 181.780, 342.585],
    ["M9", 186.980, 334.585],
    ["M9", 186.980, 338.585],
    ["M9", 186.980, 342.585],
    ["M9", 192.180, 334.585],
    ["M9", 192.180, 338.585],
    ["M9", 192.180, 342.585],
    ["M9", 181.780, 374.585],
    ["M9", 181.780, 378.585],
    ["M9", 181.780, 382.585],
    ["M9", 186.980, 374.585],
    ["M9", 186.980, 378.585],
    ["M9", 186.980, 382.585],
    ["M9", 192.180, 374.585],
    ["M9", 192.180, 378.585],
    ["M9", 192.180, 382.585],
]
VSS = [
    ["M9", 38.780, 34.585],
    ["M9", 38.780, 38.585],
    ["M9", 38.780, 42.585],
    ["M9", 43.980, 34.585],
    ["M9", 43.980, 38.585],
    ["M9", 43.980, 42.585],
    ["M9", 49.180, 34.585],
    ["M9", 49.180, 38.585],
    ["M9", 49.180, 42.585],
    ["M9", 38.780, 74.585],
    ["M9", 38.780, 78.585],
    ["M9", 38.780, 82.585],
    ["M9", 43.980, 74.585],
    ["M9", 43.980, 78.585],
    ["M9", 43.980, 82.585],
    ["M9", 49.180, 74.585],
    ["M9", 49.180, 78.585],
    ["M9", 49.180, 82.585],
    ["M9", 38.780, 114.585],
    ["M9", 38.780, 118.585],
    ["M9", 38.780, 122.585],
    ["M9", 43.980, 114.585],
    ["M9", 43.980, 118.585],
    ["M9", 43.980, 122.585],
    ["M9", 49.180, 114.585],
    ["M9", 49.180, 118.585],
    ["M9", 49.180, 122.585],
    ["M9", 38.780, 154.585],
    ["M9", 38.780, 158.585],
    ["M9", 38.780, 162.585],
    ["M9", 43.980, 154.585],
    ["M9", 43.980, 158.585],
    ["M9", 43.980, 162.585],
    ["M9", 49.180, 154.585],
    ["M9", 49.180, 158.585],
    ["M9", 49.180, 162.585],
    ["M9", 38.780, 194.585],
    ["M9", 38.780, 198.585],
    ["M9", 38.780, 202.585],
    ["M9", 43.980, 194.585],
    ["M9", 43.980, 198.585],
    ["M9", 43.980, 202.585],
    ["M9", 49.180, 194.585],
    ["M9", 49.180, 198.585],
    ["M9", 49.180, 202.585],
    ["M9", 38.780, 234.585],
    ["M9", 38.780, 238.585],
    ["M9", 38.780, 242.585],
    ["M9", 43.980, 234.585],
    ["M9", 43.980, 238.585],
    ["M9", 43.980, 242.585],
    ["M9", 49.180, 234.585],
    ["M9", 49.180, 238.585],
    ["M9", 49.180, 242.585],
    ["M9", 38.780, 274.585],
    ["M9", 38.780, 278.585],
    ["M9", 38.780, 282.585],
    ["M9", 43.980, 274.585],
    ["M9", 43.980, 278.585],
    ["M9", 43.980, 282.585],
    ["M9", 49.180, 274.585],
    ["M9", 49.180, 278.585],
    ["M9", 49.180, 282.585],
    ["M9", 38.780, 314.585],
    ["M9", 38.780, 318.585],
    ["M9", 38.780, 322.585],
    ["M9", 43.980, 314.585],
    ["M9", 43.980, 318.585],
    ["M9", 43.980, 322.585],
    ["M9", 49.180, 314.585],
    ["M9", 49.180, 318.585],
    ["M9", 49.180, 322.585],
    ["M9", 38.780, 354.585],
    ["M9", 38.780, 358.585],
    ["M9", 38.780, 362.585],
    ["M9", 43.980, 354.585],
    ["M9", 43.980, 358.585],
    ["M9", 43.980, 362.585],
    ["M9", 49.180, 354.585],
    ["M9", 49.180, 358.585],
    ["M9", 49.180, 362.585],
    ["M9", 80.380, 34.585],
    ["M9", 80.380, 38.585],
    ["M9", 80.380, 42.585],
    ["M9", 85.580, 34.585],
    ["M9", 85.580, 38.585],
    ["M9", 85.580, 42.585],
    ["M9", 90.780, 34.585],
    ["M9", 90.780, 38.585],
    ["M9", 90.780, 42.585],
    ["M9", 80.380, 74.585],
    ["M9", 80.380, 78.585],
    ["M9", 80.380, 82.585],
    ["M9", 85.580, 74.585],
    ["M9", 85.580, 78.585],
    ["M9", 85.580, 82.585],
    ["M9", 90.780, 74.585],
    ["M9", 90.780, 78.585],
    ["M9", 90.780, 82.585],
    ["M9", 80.380, 114.585],
    ["M9", 80.380, 118.585],
    ["M9", 80.380, 122.585],
    ["M9", 85.580, 114.585],
    ["M9", 85.580, 118.585],
    ["M9", 85.580, 122.585],
    ["M9", 90.780, 114.585],
    ["M9", 90.780, 118.585],
    ["M9", 90.780, 122.585],
    ["M9", 80.380, 154.585],
    ["M9", 80.380, 158.585],
    ["M9", 80.380, 162.585],
    ["M9", 85.580, 154.585],
    ["M9", 85.580, 158.585],
    ["M9", 85.580, 162.585],
    ["M9", 90.780, 154.585],
    ["M9", 90.780, 158.585],
    ["M9", 90.780, 162.585],
    ["M9", 80.380, 194.585],
    ["M9", 80.380, 198.585],
    ["M9", 80.380, 202.585],
    ["M9", 85.580, 194.585],
    ["M9", 85.580, 198.585],
    ["M9", 85.580, 202.585],
    ["M9", 90.780, 194.585],
    ["M9", 90.780, 198.585],
    ["M9", 90.780, 202.585],
    ["M9", 80.380, 234.585],
    ["M9", 80.380, 238.585],
    ["M9", 80.380, 242.585],
    ["M9", 85.580, 234.585],
    ["M9", 85.580, 238.585],
    ["M9", 85.580, 242.585],
    ["M9", 90.780, 234.585],
    ["M9", 90.780, 238.585],
    ["M9", 90.780, 242.585],
    ["M9", 80.380, 274.585],
    ["M9", 80.380, 278.585],
    ["M9", 80.380, 282.585],
    ["M9", 85.580, 274.585],
    ["M9", 85.580, 278.585],
    ["M9", 85.580, 282.585],
    ["M9", 90.780, 274.585],
    ["M9", 90.780, 278.585],
    ["M9", 90.780, 282.585],
    ["M9", 80.380, 314.585],
    ["M9", 80.380, 318.585],
    ["M9", 80.380, 322.585],
    ["M9", 85.580, 314.585],
    ["M9", 85.580, 318.585],
    ["M9", 85.580, 322.585],
    ["M9", 90.780, 314.585],
    ["M9", 90.780, 318.585],
    ["M9", 90.780, 322.585],
    ["M9", 80.380, 354.585],
    ["M9", 80.380, 358.585],
    ["M9", 80.380, 362.585],
    ["M9", 85.580, 354.585],
    ["M9", 85.580, 358.585],
    ["M9", 85.580, 362.585],
    ["M9", 90.780, 354.585],
    ["M9", 90.780, 358.585],
    ["M9", 90.780, 362.585],
    ["M9", 121.980, 34.585],
    ["M9", 121.980, 38.585],
    ["M9", 121.980, 42.585],
    ["M9", 127.180, 34.585],
    ["M9", 127.180, 38.585],
    ["M9", 127.180, 42.585],
    ["M9", 132.380, 34.585],
    ["M9", 132.380, 38.585],
    ["M9", 132.380, 42.585],
    ["M9", 121.980, 74.585],
    ["M9", 121.980, 78.585],
    ["M9", 121.980, 82.585],
    ["M9", 127.180, 74.585],
    ["M9", 127.180, 78.585],
    ["M9", 127.180, 82.585],
    ["M9", 132.380, 74.585],
    ["M9", 132.380, 78.585],
    ["M9", 132.380, 82.585],
    ["M9", 121.980, 114.585],
    ["M9", 121.980, 118.585],
    ["M9", 121.980, 122.585],
    ["M9", 127.180, 114.585],
    ["M9", 127.180, 118.585],
    ["M9", 127.180, 122.585],
    ["M9", 132.380, 114.585],
    ["M9", 132.380, 118.585],
    ["M9", 132.380, 122.585],
    ["M9", 121.980, 154.585],
    ["M9", 121.980, 158.585],
    ["M9", 121.980, 162.585],
    ["M9", 127.180, 154.585],
    ["M9", 127.180, 158.585],
    ["M9", 127.180, 162.585],
    ["M9", 132.380, 154.585],
    ["M9", 132.380, 158.585],
    ["M9", 132.380, 162.585],
    ["M9", 121.980, 194.585],
    ["M9", 121.980, 198.585],
    ["M9", 121.980, 202.585],
    ["M9", 127.180, 194.585],
    ["M9", 127.180, 198.585],
    ["M9", 127.180, 202.585],
    ["M9", 132.380, 194.585],
    ["M9", 132.380, 198.585],
    ["M9", 132.380, 202.585],
    ["M9", 121.980, 234.585],
    ["M9", 121.980, 238.585],
    ["M9", 121.980, 242.585],
    ["M9", 127.180, 234.585],
    ["M9", 127.180, 238.585],
    ["M9", 127.180, 242.585],
    ["M9", 132.380, 234.585],
    ["M9", 132.380, 238.585],
    ["M9", 132.380, 242.585],
    ["M9", 121.980, 274.585],
    ["M9", 121.980, 278.585],
    ["M9", 121.980, 282.585],
    ["M9", 127.180, 274.585],
    ["M9", 127.180, 278.585],
    ["M9", 127.180, 282.585],
    ["M9", 132.380, 274.585],
    ["M9", 132.380, 278.585],
    ["M9", 132.380, 282.585],
    ["M9", 121.980, 314.585],
    ["M9", 121.980, 318.585],
    ["M9", 121.980, 322.585],
    ["M9", 127.180, 314.585],
    ["M9", 127.180, 318.585],
    ["M9", 127.180, 322.585],
    ["M9", 132.380, 314.585],
    ["M9", 132.380, 318.585],
    ["M9", 132.380, 322.585],
    ["M9", 121.980, 354.585],
    ["M9", 121.980, 358.585],
    ["M9", 121.980, 362.585],
    ["M9", 127.180, 354.585],
    ["M9", 127.180, 358.585],
    ["M9", 127.180, 362.585],
    ["M9", 132.380, 354.585],
    ["M9", 132.380, 358.585],
    ["M9", 132.380, 362.585],
    ["M9", 158.380, 34.585],
    ["M9", 158.380, 38.585],
    ["M9", 158.380, 42.585],
    ["M9", 163.580, 34.585],
    ["M9", 163.580, 38.585],
    ["M9", 163.580, 42.585],
    ["M9", 168.780, 34.585],
    ["M9", 168.780, 38.585],
    ["M9", 168.780, 42.585],
    ["M9", 173.980, 34.585],
    ["M9", 173.980, 38.585],
    ["M9", 173.980, 42.585],
    ["M9", 158.380, 74.585],
    ["M9", 158.380, 78.585],
    ["M9", 158.380, 82.585],
    ["M9", 163.580, 74.585],
    ["M9", 163.580, 78.585],
    ["M9", 163.580, 82.585],
    ["M9", 168.780, 74.585],
    ["M9", 168.780, 78.585],
    ["M9", 168.780, 82.585],
    ["M9", 173.980, 74.585],
    ["M9", 173.980, 78.585],
    ["M9", 173.980, 82.585],
    ["M9", 158.380, 114.585],
    ["M9", 158.380, 118.585],
    ["M9", 158.380, 122.585],
    ["M9", 163.580, 114.585],
    ["M9", 163.580, 118.585],
    ["M9", 163.580, 122.585],
    ["M9", 168.780, 114.585],
    ["M9", 168.780, 118.585],
    ["M9", 168.780, 122.585],
    ["M9", 173.980, 114.585],
    ["M9", 173.980, 118.585],
    ["M9", 173.980, 122.585],
    ["M9", 158.380, 154.585],
    ["M9", 158.380, 158.585],
    ["M9", 158.380, 162.585],
    ["M9", 163.580, 154.585],
    ["M9", 163.580, 158.585],
    ["M9", 163.580, 162.585],
    ["M9", 168.780, 154.585],
    ["M9", 168.780, 158.585],
    ["M9", 168.780, 162.585],
    ["M9", 173.980, 154.585],
    ["M9", 173.980, 158.585],
    ["M9", 173.980, 162.585],
    ["M9", 158.380, 194.585],
    ["M9", 158.380, 198.585],
    ["M9", 158.380, 202.585],
    ["M9", 163.580, 194.585],
    ["M9", 163.580, 198.585],
    ["M9", 163.580, 202.585],
    ["M9", 168.780, 194.585],
    ["M9", 168.780, 198.585],
    ["M9", 168.780, 202.585],
    ["M9", 173.980, 194.585],
    ["M9", 173.980, 198.585],
    ["M9", 173.980, 202.585],
    ["M9", 158.380, 234.585],
    ["M9", 158.380, 238.585],
    ["M9", 158.380, 242.585],
    ["M9", 163.580, 234.585],
    ["M9", 163.580, 238.585],
    ["M9", 163.580, 242.585],
    ["M9", 168.780, 234.585],
    ["M9", 168.780, 238.585],
    ["M9", 168.780, 242.585],
    ["M9", 173.980, 234.585],
    ["M9", 173.980, 238.585],
    ["M9", 173.980, 242.585],
    ["M9", 158.380, 274.585],
    ["M9", 158.380, 278.585],
    ["M9", 158.380, 282.585],
    ["M9", 163.580, 274.585],
    ["M9", 163.580, 278.585],
    ["M9", 163.580, 282.585],
    ["M9", 168.780, 274.585],
    ["M9", 168.780, 278.585],
    ["M9", 168.780, 282.585],
    ["M9", 173.980, 274.585],
    ["M9", 173.980, 278.585],
    ["M9", 173.980, 282.585],
    ["M9", 158.380, 314.585],
    ["M9", 158.380, 318.585],
    ["M9", 158.380, 322.585],
    ["M9", 163.580, 314.585],
    ["M9", 163.580, 318.585],
    ["M9", 163.580, 322.585],
    ["M9", 168.780, 314.585],
    ["M9", 168.780, 318.585],
    ["M9", 168.780, 322.585],
    ["M9", 173.980, 314.585],
    ["M9", 173.980, 318.585],
    ["M9", 173.980, 322.585],
    ["M9", 158.380, 354.585],
    ["M9", 158.380, 358.585],
    ["M9", 158.380, 362.585],
    ["M9", 163.580, 354.585],
    ["M9", 163.580, 358.585],
    ["M9", 163.580, 362.585],
    ["M9", 168.780, 354.585],
    ["M9", 168.780, 358.585],
    ["M9", 168.780, 362.585],
    ["M9", 173.980, 354.585],
    ["M9", 173.980, 358.585],
    ["M9", 173.980, 362.585],
]
