# Supply feed points of cdo_top, written by flow/cdo_top/pdn.tcl
# Each bump, on a 40.0 um pitch for each rail, feeds the M9 straps under its 16.0 um pad at
# several points. Copy this file to signoff/cdo_top_sources.toml with make power-sources.
[power.sources]
VDD = [
    ["M9", 4.980, 10.390],
    ["M9", 4.980, 14.390],
    ["M9", 4.980, 18.390],
    ["M9", 10.180, 10.390],
    ["M9", 10.180, 14.390],
    ["M9", 10.180, 18.390],
    ["M9", 15.380, 10.390],
    ["M9", 15.380, 14.390],
    ["M9", 15.380, 18.390],
    ["M9", 4.980, 50.390],
    ["M9", 4.980, 54.390],
    ["M9", 4.980, 58.390],
    ["M9", 10.180, 50.390],
    ["M9", 10.180, 54.390],
    ["M9", 10.180, 58.390],
    ["M9", 15.380, 50.390],
    ["M9", 15.380, 54.390],
    ["M9", 15.380, 58.390],
    ["M9", 4.980, 90.390],
    ["M9", 4.980, 94.390],
    ["M9", 4.980, 98.390],
    ["M9", 10.180, 90.390],
    ["M9", 10.180, 94.390],
    ["M9", 10.180, 98.390],
    ["M9", 15.380, 90.390],
    ["M9", 15.380, 94.390],
    ["M9", 15.380, 98.390],
    ["M9", 4.980, 130.390],
    ["M9", 4.980, 134.390],
    ["M9", 4.980, 138.390],
    ["M9", 10.180, 130.390],
    ["M9", 10.180, 134.390],
    ["M9", 10.180, 138.390],
    ["M9", 15.380, 130.390],
    ["M9", 15.380, 134.390],
    ["M9", 15.380, 138.390],
    ["M9", 4.980, 170.390],
    ["M9", 4.980, 174.390],
    ["M9", 4.980, 178.390],
    ["M9", 10.180, 170.390],
    ["M9", 10.180, 174.390],
    ["M9", 10.180, 178.390],
    ["M9", 15.380, 170.390],
    ["M9", 15.380, 174.390],
    ["M9", 15.380, 178.390],
    ["M9", 4.980, 210.390],
    ["M9", 4.980, 214.390],
    ["M9", 4.980, 218.390],
    ["M9", 10.180, 210.390],
    ["M9", 10.180, 214.390],
    ["M9", 10.180, 218.390],
    ["M9", 15.380, 210.390],
    ["M9", 15.380, 214.390],
    ["M9", 15.380, 218.390],
    ["M9", 4.980, 250.390],
    ["M9", 4.980, 254.390],
    ["M9", 4.980, 258.390],
    ["M9", 10.180, 250.390],
    ["M9", 10.180, 254.390],
    ["M9", 10.180, 258.390],
    ["M9", 15.380, 250.390],
    ["M9", 15.380, 254.390],
    ["M9", 15.380, 258.390],
    ["M9", 4.980, 290.390],
    ["M9", 4.980, 294.390],
    ["M9", 4.980, 298.390],
    ["M9", 10.180, 290.390],
    ["M9", 10.180, 294.390],
    ["M9", 10.180, 298.390],
    ["M9", 15.380, 290.390],
    ["M9", 15.380, 294.390],
    ["M9", 15.380, 298.390],
    ["M9", 4.980, 330.390],
    ["M9", 4.980, 334.390],
    ["M9", 4.980, 338.390],
    ["M9", 10.180, 330.390],
    ["M9", 10.180, 334.390],
    ["M9", 10.180, 338.390],
    ["M9", 15.380, 330.390],
    ["M9", 15.380, 334.390],
    ["M9", 15.380, 338.390],
    ["M9", 4.980, 370.390],
    ["M9", 4.980, 374.390],
    ["M9", 4.980, 378.390],
    ["M9", 10.180, 370.390],
    ["M9", 10.180, 374.390],
    ["M9", 10.180, 378.390],
    ["M9", 15.380, 370.390],
    ["M9", 15.380, 374.390],
    ["M9", 15.380, 378.390],
    ["M9", 46.580, 10.390],
    ["M9", 46.580, 14.390],
    ["M9", 46.580, 18.390],
    ["M9", 51.780, 10.390],
    ["M9", 51.780, 14.390],
    ["M9", 51.780, 18.390],
    ["M9", 56.980, 10.390],
    ["M9", 56.980, 14.390],
    ["M9", 56.980, 18.390],
    ["M9", 46.580, 50.390],
    ["M9", 46.580, 54.390],
    ["M9", 46.580, 58.390],
    ["M9", 51.780, 50.390],
    ["M9", 51.780, 54.390],
    ["M9", 51.780, 58.390],
    ["M9", 56.980, 50.390],
    ["M9", 56.980, 54.390],
    ["M9", 56.980, 58.390],
    ["M9", 46.580, 90.390],
    ["M9", 46.580, 94.390],
    ["M9", 46.580, 98.390],
    ["M9", 51.780, 90.390],
    ["M9", 51.780, 94.390],
    ["M9", 51.780, 98.390],
    ["M9", 56.980, 90.390],
    ["M9", 56.980, 94.390],
    ["M9", 56.980, 98.390],
    ["M9", 46.580, 130.390],
    ["M9", 46.580, 134.390],
    ["M9", 46.580, 138.390],
    ["M9", 51.780, 130.390],
    ["M9", 51.780, 134.390],
    ["M9", 51.780, 138.390],
    ["M9", 56.980, 130.390],
    ["M9", 56.980, 134.390],
    ["M9", 56.980, 138.390],
    ["M9", 46.580, 170.390],
    ["M9", 46.580, 174.390],
    ["M9", 46.580, 178.390],
    ["M9", 51.780, 170.390],
    ["M9", 51.780, 174.390],
    ["M9", 51.780, 178.390],
    ["M9", 56.980, 170.390],
    ["M9", 56.980, 174.390],
    ["M9", 56.980, 178.390],
    ["M9", 46.580, 210.390],
    ["M9", 46.580, 214.390],
    ["M9", 46.580, 218.390],
    ["M9", 51.780, 210.390],
    ["M9", 51.780, 214.390],
    ["M9", 51.780, 218.390],
    ["M9", 56.980, 210.390],
    ["M9", 56.980, 214.390],
    ["M9", 56.980, 218.390],
    ["M9", 46.580, 250.390],
    ["M9", 46.580, 254.390],
    ["M9", 46.580, 258.390],
    ["M9", 51.780, 250.390],
    ["M9", 51.780, 254.390],
    ["M9", 51.780, 258.390],
    ["M9", 56.980, 250.390],
    ["M9", 56.980, 254.390],
    ["M9", 56.980, 258.390],
    ["M9", 46.580, 290.390],
    ["M9", 46.580, 294.390],
    ["M9", 46.580, 298.390],
    ["M9", 51.780, 290.390],
    ["M9", 51.780, 294.390],
    ["M9", 51.780, 298.390],
    ["M9", 56.980, 290.390],
    ["M9", 56.980, 294.390],
    ["M9", 56.980, 298.390],
    ["M9", 46.580, 330.390],
    ["M9", 46.580, 334.390],
    ["M9", 46.580, 338.390],
    ["M9", 51.780, 330.390],
    ["M9", 51.780, 334.390],
    ["M9", 51.780, 338.390],
    ["M9", 56.980, 330.390],
    ["M9", 56.980, 334.390],
    ["M9", 56.980, 338.390],
    ["M9", 46.580, 370.390],
    ["M9", 46.580, 374.390],
    ["M9", 46.580, 378.390],
    ["M9", 51.780, 370.390],
    ["M9", 51.780, 374.390],
    ["M9", 51.780, 378.390],
    ["M9", 56.980, 370.390],
    ["M9", 56.980, 374.390],
    ["M9", 56.980, 378.390],
    ["M9", 88.180, 10.390],
    ["M9", 88.180, 14.390],
    ["M9", 88.180, 18.390],
    ["M9", 93.380, 10.390],
    ["M9", 93.380, 14.390],
    ["M9", 93.380, 18.390],
    ["M9", 98.580, 10.390],
    ["M9", 98.580, 14.390],
    ["M9", 98.580, 18.390],
    ["M9", 88.180, 50.390],
    ["M9", 88.180, 54.390],
    ["M9", 88.180, 58.390],
    ["M9", 93.380, 50.390],
    ["M9", 93.380, 54.390],
    ["M9", 93.380, 58.390],
    ["M9", 98.580, 50.390],
    ["M9", 98.580, 54.390],
    ["M9", 98.580, 58.390],
    ["M9", 88.180, 90.390],
    ["M9", 88.180, 94.390],
    ["M9", 88.180, 98.390],
    ["M9", 93.380, 90.390],
    ["M9", 93.380, 94.390],
    ["M9", 93.380, 98.390],
    ["M9", 98.580, 90.390],
    ["M9", 98.580, 94.390],
    ["M9", 98.580, 98.390],
    ["M9", 88.180, 130.390],
    ["M9", 88.180, 134.390],
    ["M9", 88.180, 138.390],
    ["M9", 93.380, 130.390],
    ["M9", 93.380, 134.390],
    ["M9", 93.380, 138.390],
    ["M9", 98.580, 130.390],
    ["M9", 98.580, 134.390],
    ["M9", 98.580, 138.390],
    ["M9", 88.180, 170.390],
    ["M9", 88.180, 174.390],
    ["M9", 88.180, 178.390],
    ["M9", 93.380, 170.390],
    ["M9", 93.380, 174.390],
    ["M9", 93.380, 178.390],
    ["M9", 98.580, 170.390],
    ["M9", 98.580, 174.390],
    ["M9", 98.580, 178.390],
    ["M9", 88.180, 210.390],
    ["M9", 88.180, 214.390],
    ["M9", 88.180, 218.390],
    ["M9", 93.380, 210.390],
    ["M9", 93.380, 214.390],
    ["M9", 93.380, 218.390],
    ["M9", 98.580, 210.390],
    ["M9", 98.580, 214.390],
    ["M9", 98.580, 218.390],
    ["M9", 88.180, 250.390],
    ["M9", 88.180, 254.390],
    ["M9", 88.180, 258.390],
    ["M9", 93.380, 250.390],
    ["M9", 93.380, 254.390],
    ["M9", 93.380, 258.390],
    ["M9", 98.580, 250.390],
    ["M9", 98.580, 254.390],
    ["M9", 98.580, 258.390],
    ["M9", 88.180, 290.390],
    ["M9", 88.180, 294.390],
    ["M9", 88.180, 298.390],
    ["M9", 93.380, 290.390],
    ["M9", 93.380, 294.390],
    ["M9", 93.380, 298.390],
    ["M9", 98.580, 290.390],
    ["M9", 98.580, 294.390],
    ["M9", 98.580, 298.390],
    ["M9", 88.180, 330.390],
    ["M9", 88.180, 334.390],
    ["M9", 88.180, 338.390],
    ["M9", 93.380, 330.390],
    ["M9", 93.380, 334.390],
    ["M9", 93.380, 338.390],
    ["M9", 98.580, 330.390],
    ["M9", 98.580, 334.390],
    ["M9", 98.580, 338.390],
    ["M9", 88.180, 370.390],
    ["M9", 88.180, 374.390],
    ["M9", 88.180, 378.390],
    ["M9", 93.380, 370.390],
    ["M9", 93.380, 374.390],
    ["M9", 93.380, 378.390],
    ["M9", 98.580, 370.390],
    ["M9", 98.580, 374.390],
    ["M9", 98.580, 378.390],
    ["M9", 124.580, 10.390],
    ["M9", 124.580, 14.390],
    ["M9", 124.580, 18.390],
    ["M9", 129.780, 10.390],
    ["M9", 129.780, 14.390],
    ["M9", 129.780, 18.390],
    ["M9", 134.980, 10.390],
    ["M9", 134.980, 14.390],
    ["M9", 134.980, 18.390],
    ["M9", 140.180, 10.390],
    ["M9", 140.180, 14.390],
    ["M9", 140.180, 18.390],
    ["M9", 124.580, 50.390],
    ["M9", 124.580, 54.390],
    ["M9", 124.580, 58.390],
    ["M9", 129.780, 50.390],
    ["M9", 129.780, 54.390],
    ["M9", 129.780, 58.390],
    ["M9", 134.980, 50.390],
    ["M9", 134.980, 54.390],
    ["M9", 134.980, 58.390],
    ["M9", 140.180, 50.390],
    ["M9", 140.180, 54.390],
    ["M9", 140.180, 58.390],
    ["M9", 124.580, 90.390],
    ["M9", 124.580, 94.390],
    ["M9", 124.580, 98.390],
    ["M9", 129.780, 90.390],
    ["M9", 129.780, 94.390],
    ["M9", 129.780, 98.390],
    ["M9", 134.980, 90.390],
    ["M9", 134.980, 94.390],
    ["M9", 134.980, 98.390],
    ["M9", 140.180, 90.390],
    ["M9", 140.180, 94.390],
    ["M9", 140.180, 98.390],
    ["M9", 124.580, 130.390],
    ["M9", 124.580, 134.390],
    ["M9", 124.580, 138.390],
    ["M9", 129.780, 130.390],
    ["M9", 129.780, 134.390],
    ["M9", 129.780, 138.390],
    ["M9", 134.980, 130.390],
    ["M9", 134.980, 134.390],
    ["M9", 134.980, 138.390],
    ["M9", 140.180, 130.390],
    ["M9", 140.180, 134.390],
    ["M9", 140.180, 138.390],
    ["M9", 124.580, 170.390],
    ["M9", 124.580, 174.390],
    ["M9", 124.580, 178.390],
    ["M9", 129.780, 170.390],
    ["M9", 129.780, 174.390],
    ["M9", 129.780, 178.390],
    ["M9", 134.980, 170.390],
    ["M9", 134.980, 174.390],
    ["M9", 134.980, 178.390],
    ["M9", 140.180, 170.390],
    ["M9", 140.180, 174.390],
    ["M9", 140.180, 178.390],
    ["M9", 124.580, 210.390],
    ["M9", 124.580, 214.390],
    ["M9", 124.580, 218.390],
    ["M9", 129.780, 210.390],
    ["M9", 129.780, 214.390],
    ["M9", 129.780, 218.390],
    ["M9", 134.980, 210.390],
    ["M9", 134.980, 214.390],
    ["M9", 134.980, 218.390],
    ["M9", 140.180, 210.390],
    ["M9", 140.180, 214.390],
    ["M9", 140.180, 218.390],
    ["M9", 124.580, 250.390],
    ["M9", 124.580, 254.390],
    ["M9", 124.580, 258.390],
    ["M9", 129.780, 250.390],
    ["M9", 129.780, 254.390],
    ["M9", 129.780, 258.390],
    ["M9", 134.980, 250.390],
    ["M9", 134.980, 254.390],
    ["M9", 134.980, 258.390],
    ["M9", 140.180, 250.390],
    ["M9", 140.180, 254.390],
    ["M9", 140.180, 258.390],
    ["M9", 124.580, 290.390],
    ["M9", 124.580, 294.390],
    ["M9", 124.580, 298.390],
    ["M9", 129.780, 290.390],
    ["M9", 129.780, 294.390],
    ["M9", 129.780, 298.390],
    ["M9", 134.980, 290.390],
    ["M9", 134.980, 294.390],
    ["M9", 134.980, 298.390],
    ["M9", 140.180, 290.390],
    ["M9", 140.180, 294.390],
    ["M9", 140.180, 298.390],
    ["M9", 124.580, 330.390],
    ["M9", 124.580, 334.390],
    ["M9", 124.580, 338.390],
    ["M9", 129.780, 330.390],
    ["M9", 129.780, 334.390],
    ["M9", 129.780, 338.390],
    ["M9", 134.980, 330.390],
    ["M9", 134.980, 334.390],
    ["M9", 134.980, 338.390],
    ["M9", 140.180, 330.390],
    ["M9", 140.180, 334.390],
    ["M9", 140.180, 338.390],
    ["M9", 124.580, 370.390],
    ["M9", 124.580, 374.390],
    ["M9", 124.580, 378.390],
    ["M9", 129.780, 370.390],
    ["M9", 129.780, 374.390],
    ["M9", 129.780, 378.390],
    ["M9", 134.980, 370.390],
    ["M9", 134.980, 374.390],
    ["M9", 134.980, 378.390],
    ["M9", 140.180, 370.390],
    ["M9", 140.180, 374.390],
    ["M9", 140.180, 378.390],
    ["M9", 166.180, 10.390],
    ["M9", 166.180, 14.390],
    ["M9", 166.180, 18.390],
    ["M9", 171.380, 10.390],
    ["M9", 171.380, 14.390],
    ["M9", 171.380, 18.390],
    ["M9", 176.580, 10.390],
    ["M9", 176.580, 14.390],
    ["M9", 176.580, 18.390],
    ["M9", 166.180, 50.390],
    ["M9", 166.180, 54.390],
    ["M9", 166.180, 58.390],
    ["M9", 171.380, 50.390],
    ["M9", 171.380, 54.390],
    ["M9", 171.380, 58.390],
    ["M9", 176.580, 50.390],
    ["M9", 176.580, 54.390],
    ["M9", 176.580, 58.390],
    ["M9", 166.180, 90.390],
    ["M9", 166.180, 94.390],
    ["M9", 166.180, 98.390],
    ["M9", 171.380, 90.390],
    ["M9", 171.380, 94.390],
    ["M9", 171.380, 98.390],
    ["M9", 176.580, 90.390],
    ["M9", 176.580, 94.390],
    ["M9", 176.580, 98.390],
    ["M9", 166.180, 130.390],
    ["M9", 166.180, 134.390],
    ["M9", 166.180, 138.390],
    ["M9", 171.380, 130.390],
    ["M9", 171.380, 134.390],
    ["M9", 171.380, 138.390],
    ["M9", 176.580, 130.390],
    ["M9", 176.580, 134.390],
    ["M9", 176.580, 138.390],
    ["M9", 166.180, 170.390],
    ["M9", 166.180, 174.390],
    ["M9", 166.180, 178.390],
    ["M9", 171.380, 170.390],
    ["M9", 171.380, 174.390],
    ["M9", 171.380, 178.390],
    ["M9", 176.580, 170.390],
    ["M9", 176.580, 174.390],
    ["M9", 176.580, 178.390],
    ["M9", 166.180, 210.390],
    ["M9", 166.180, 214.390],
    ["M9", 166.180, 218.390],
    ["M9", 171.380, 210.390],
    ["M9", 171.380, 214.390],
    ["M9", 171.380, 218.390],
    ["M9", 176.580, 210.390],
    ["M9", 176.580, 214.390],
    ["M9", 176.580, 218.390],
    ["M9", 166.180, 250.390],
    ["M9", 166.180, 254.390],
    ["M9", 166.180, 258.390],
    ["M9", 171.380, 250.390],
    ["M9", 171.380, 254.390],
    ["M9", 171.380, 258.390],
    ["M9", 176.580, 250.390],
    ["M9", 176.580, 254.390],
    ["M9", 176.580, 258.390],
    ["M9", 166.180, 290.390],
    ["M9", 166.180, 294.390],
    ["M9", 166.180, 298.390],
    ["M9", 171.380, 290.390],
    ["M9", 171.380, 294.390],
    ["M9", 171.380, 298.390],
    ["M9", 176.580, 290.390],
    ["M9", 176.580, 294.390],
    ["M9", 176.580, 298.390],
    ["M9", 166.180, 330.390],
    ["M9", 166.180, 334.390],
    ["M9", 166.180, 338.390],
    ["M9", 171.380, 330.390],
    ["M9", 171.380, 334.390],
    ["M9", 171.380, 338.390],
    ["M9", 176.580, 330.390],
    ["M9", 176.580, 334.390],
    ["M9", 176.580, 338.390],
    ["M9", 166.180, 370.390],
    ["M9", 166.180, 374.390],
    ["M9", 166.180, 378.390],
    ["M9", 171.380, 370.390],
    ["M9", 171.380, 374.390],
    ["M9", 171.380, 378.390],
    ["M9", 176.580, 370.390],
    ["M9", 176.580, 374.390],
    ["M9", 176.580, 378.390],
]
VSS = [
    ["M9", 28.380, 30.390],
    ["M9", 28.380, 34.390],
    ["M9", 28.380, 38.390],
    ["M9", 33.580, 30.390],
    ["M9", 33.580, 34.390],
    ["M9", 33.580, 38.390],
    ["M9", 38.780, 30.390],
    ["M9", 38.780, 34.390],
    ["M9", 38.780, 38.390],
    ["M9", 28.380, 70.390],
    ["M9", 28.380, 74.390],
    ["M9", 28.380, 78.390],
    ["M9", 33.580, 70.390],
    ["M9", 33.580, 74.390],
    ["M9", 33.580, 78.390],
    ["M9", 38.780, 70.390],
    ["M9", 38.780, 74.390],
    ["M9", 38.780, 78.390],
    ["M9", 28.380, 110.390],
    ["M9", 28.380, 114.390],
    ["M9", 28.380, 118.390],
    ["M9", 33.580, 110.390],
    ["M9", 33.580, 114.390],
    ["M9", 33.580, 118.390],
    ["M9", 38.780, 110.390],
    ["M9", 38.780, 114.390],
    ["M9", 38.780, 118.390],
    ["M9", 28.380, 150.390],
    ["M9", 28.380, 154.390],
    ["M9", 28.380, 158.390],
    ["M9", 33.580, 150.390],
    ["M9", 33.580, 154.390],
    ["M9", 33.580, 158.390],
    ["M9", 38.780, 150.390],
    ["M9", 38.780, 154.390],
    ["M9", 38.780, 158.390],
    ["M9", 28.380, 190.390],
    ["M9", 28.380, 194.390],
    ["M9", 28.380, 198.390],
    ["M9", 33.580, 190.390],
    ["M9", 33.580, 194.390],
    ["M9", 33.580, 198.390],
    ["M9", 38.780, 190.390],
    ["M9", 38.780, 194.390],
    ["M9", 38.780, 198.390],
    ["M9", 28.380, 230.390],
    ["M9", 28.380, 234.390],
    ["M9", 28.380, 238.390],
    ["M9", 33.580, 230.390],
    ["M9", 33.580, 234.390],
    ["M9", 33.580, 238.390],
    ["M9", 38.780, 230.390],
    ["M9", 38.780, 234.390],
    ["M9", 38.780, 238.390],
    ["M9", 28.380, 270.390],
    ["M9", 28.380, 274.390],
    ["M9", 28.380, 278.390],
    ["M9", 33.580, 270.390],
    ["M9", 33.580, 274.390],
    ["M9", 33.580, 278.390],
    ["M9", 38.780, 270.390],
    ["M9", 38.780, 274.390],
    ["M9", 38.780, 278.390],
    ["M9", 28.380, 310.390],
    ["M9", 28.380, 314.390],
    ["M9", 28.380, 318.390],
    ["M9", 33.580, 310.390],
    ["M9", 33.580, 314.390],
    ["M9", 33.580, 318.390],
    ["M9", 38.780, 310.390],
    ["M9", 38.780, 314.390],
    ["M9", 38.780, 318.390],
    ["M9", 28.380, 350.390],
    ["M9", 28.380, 354.390],
    ["M9", 28.380, 358.390],
    ["M9", 33.580, 350.390],
    ["M9", 33.580, 354.390],
    ["M9", 33.580, 358.390],
    ["M9", 38.780, 350.390],
    ["M9", 38.780, 354.390],
    ["M9", 38.780, 358.390],
    ["M9", 28.380, 390.390],
    ["M9", 28.380, 394.390],
    ["M9", 28.380, 398.390],
    ["M9", 33.580, 390.390],
    ["M9", 33.580, 394.390],
    ["M9", 33.580, 398.390],
    ["M9", 38.780, 390.390],
    ["M9", 38.780, 394.390],
    ["M9", 38.780, 398.390],
    ["M9", 64.780, 30.390],
    ["M9", 64.780, 34.390],
    ["M9", 64.780, 38.390],
    ["M9", 69.980, 30.390],
    ["M9", 69.980, 34.390],
    ["M9", 69.980, 38.390],
    ["M9", 75.180, 30.390],
    ["M9", 75.180, 34.390],
    ["M9", 75.180, 38.390],
    ["M9", 64.780, 70.390],
    ["M9", 64.780, 74.390],
    ["M9", 64.780, 78.390],
    ["M9", 69.980, 70.390],
    ["M9", 69.980, 74.390],
    ["M9", 69.980, 78.390],
    ["M9", 75.180, 70.390],
    ["M9", 75.180, 74.390],
    ["M9", 75.180, 78.390],
    ["M9", 64.780, 110.390],
    ["M9", 64.780, 114.390],
    ["M9", 64.780, 118.390],
    ["M9", 69.980, 110.390],
    ["M9", 69.980, 114.390],
    ["M9", 69.980, 118.390],
    ["M9", 75.180, 110.390],
    ["M9", 75.180, 114.390],
    ["M9", 75.180, 118.390],
    ["M9", 64.780, 150.390],
    ["M9", 64.780, 154.390],
    ["M9", 64.780, 158.390],
    ["M9", 69.980, 150.390],
    ["M9", 69.980, 154.390],
    ["M9", 69.980, 158.390],
    ["M9", 75.180, 150.390],
    ["M9", 75.180, 154.390],
    ["M9", 75.180, 158.390],
    ["M9", 64.780, 190.390],
    ["M9", 64.780, 194.390],
    ["M9", 64.780, 198.390],
    ["M9", 69.980, 190.390],
    ["M9", 69.980, 194.390],
    ["M9", 69.980, 198.390],
    ["M9", 75.180, 190.390],
    ["M9", 75.180, 194.390],
    ["M9", 75.180, 198.390],
    ["M9", 64.780, 230.390],
    ["M9", 64.780, 234.390],
    ["M9", 64.780, 238.390],
    ["M9", 69.980, 230.390],
    ["M9", 69.980, 234.390],
    ["M9", 69.980, 238.390],
    ["M9", 75.180, 230.390],
    ["M9", 75.180, 234.390],
    ["M9", 75.180, 238.390],
    ["M9", 64.780, 270.390],
    ["M9", 64.780, 274.390],
    ["M9", 64.780, 278.390],
    ["M9", 69.980, 270.390],
    ["M9", 69.980, 274.390],
    ["M9", 69.980, 278.390],
    ["M9", 75.180, 270.390],
    ["M9", 75.180, 274.390],
    ["M9", 75.180, 278.390],
    ["M9", 64.780, 310.390],
    ["M9", 64.780, 314.390],
    ["M9", 64.780, 318.390],
    ["M9", 69.980, 310.390],
    ["M9", 69.980, 314.390],
    ["M9", 69.980, 318.390],
    ["M9", 75.180, 310.390],
    ["M9", 75.180, 314.390],
    ["M9", 75.180, 318.390],
    ["M9", 64.780, 350.390],
    ["M9", 64.780, 354.390],
    ["M9", 64.780, 358.390],
    ["M9", 69.980, 350.390],
    ["M9", 69.980, 354.390],
    ["M9", 69.980, 358.390],
    ["M9", 75.180, 350.390],
    ["M9", 75.180, 354.390],
    ["M9", 75.180, 358.390],
    ["M9", 64.780, 390.390],
    ["M9", 64.780, 394.390],
    ["M9", 64.780, 398.390],
    ["M9", 69.980, 390.390],
    ["M9", 69.980, 394.390],
    ["M9", 69.980, 398.390],
    ["M9", 75.180, 390.390],
    ["M9", 75.180, 394.390],
    ["M9", 75.180, 398.390],
    ["M9", 106.380, 30.390],
    ["M9", 106.380, 34.390],
    ["M9", 106.380, 38.390],
    ["M9", 111.580, 30.390],
    ["M9", 111.580, 34.390],
    ["M9", 111.580, 38.390],
    ["M9", 116.780, 30.390],
    ["M9", 116.780, 34.390],
    ["M9", 116.780, 38.390],
    ["M9", 106.380, 70.390],
    ["M9", 106.380, 74.390],
    ["M9", 106.380, 78.390],
    ["M9", 111.580, 70.390],
    ["M9", 111.580, 74.390],
    ["M9", 111.580, 78.390],
    ["M9", 116.780, 70.390],
    ["M9", 116.780, 74.390],
    ["M9", 116.780, 78.390],
    ["M9", 106.380, 110.390],
    ["M9", 106.380, 114.390],
    ["M9", 106.380, 118.390],
    ["M9", 111.580, 110.390],
    ["M9", 111.580, 114.390],
    ["M9", 111.580, 118.390],
    ["M9", 116.780, 110.390],
    ["M9", 116.780, 114.390],
    ["M9", 116.780, 118.390],
    ["M9", 106.380, 150.390],
    ["M9", 106.380, 154.390],
    ["M9", 106.380, 158.390],
    ["M9", 111.580, 150.390],
    ["M9", 111.580, 154.390],
    ["M9", 111.580, 158.390],
    ["M9", 116.780, 150.390],
    ["M9", 116.780, 154.390],
    ["M9", 116.780, 158.390],
    ["M9", 106.380, 190.390],
    ["M9", 106.380, 194.390],
    ["M9", 106.380, 198.390],
    ["M9", 111.580, 190.390],
    ["M9", 111.580, 194.390],
    ["M9", 111.580, 198.390],
    ["M9", 116.780, 190.390],
    ["M9", 116.780, 194.390],
    ["M9", 116.780, 198.390],
    ["M9", 106.380, 230.390],
    ["M9", 106.380, 234.390],
    ["M9", 106.380, 238.390],
    ["M9", 111.580, 230.390],
    ["M9", 111.580, 234.390],
    ["M9", 111.580, 238.390],
    ["M9", 116.780, 230.390],
    ["M9", 116.780, 234.390],
    ["M9", 116.780, 238.390],
    ["M9", 106.380, 270.390],
    ["M9", 106.380, 274.390],
    ["M9", 106.380, 278.390],
    ["M9", 111.580, 270.390],
    ["M9", 111.580, 274.390],
    ["M9", 111.580, 278.390],
    ["M9", 116.780, 270.390],
    ["M9", 116.780, 274.390],
    ["M9", 116.780, 278.390],
    ["M9", 106.380, 310.390],
    ["M9", 106.380, 314.390],
    ["M9", 106.380, 318.390],
    ["M9", 111.580, 310.390],
    ["M9", 111.580, 314.390],
    ["M9", 111.580, 318.390],
    ["M9", 116.780, 310.390],
    ["M9", 116.780, 314.390],
    ["M9", 116.780, 318.390],
    ["M9", 106.380, 350.390],
    ["M9", 106.380, 354.390],
    ["M9", 106.380, 358.390],
    ["M9", 111.580, 350.390],
    ["M9", 111.580, 354.390],
    ["M9", 111.580, 358.390],
    ["M9", 116.780, 350.390],
    ["M9", 116.780, 354.390],
    ["M9", 116.780, 358.390],
    ["M9", 106.380, 390.390],
    ["M9", 106.380, 394.390],
    ["M9", 106.380, 398.390],
    ["M9", 111.580, 390.390],
    ["M9", 111.580, 394.390],
    ["M9", 111.580, 398.390],
    ["M9", 116.780, 390.390],
    ["M9", 116.780, 394.390],
    ["M9", 116.780, 398.390],
    ["M9", 147.980, 30.390],
    ["M9", 147.980, 34.390],
    ["M9", 147.980, 38.390],
    ["M9", 153.180, 30.390],
    ["M9", 153.180, 34.390],
    ["M9", 153.180, 38.390],
    ["M9", 158.380, 30.390],
    ["M9", 158.380, 34.390],
    ["M9", 158.380, 38.390],
    ["M9", 147.980, 70.390],
    ["M9", 147.980, 74.390],
    ["M9", 147.980, 78.390],
    ["M9", 153.180, 70.390],
    ["M9", 153.180, 74.390],
    ["M9", 153.180, 78.390],
    ["M9", 158.380, 70.390],
    ["M9", 158.380, 74.390],
    ["M9", 158.380, 78.390],
    ["M9", 147.980, 110.390],
    ["M9", 147.980, 114.390],
    ["M9", 147.980, 118.390],
    ["M9", 153.180, 110.390],
    ["M9", 153.180, 114.390],
    ["M9", 153.180, 118.390],
    ["M9", 158.380, 110.390],
    ["M9", 158.380, 114.390],
    ["M9", 158.380, 118.390],
    ["M9", 147.980, 150.390],
    ["M9", 147.980, 154.390],
    ["M9", 147.980, 158.390],
    ["M9", 153.180, 150.390],
    ["M9", 153.180, 154.390],
    ["M9", 153.180, 158.390],
    ["M9", 158.380, 150.390],
    ["M9", 158.380, 154.390],
    ["M9", 158.380, 158.390],
    ["M9", 147.980, 190.390],
    ["M9", 147.980, 194.390],
    ["M9", 147.980, 198.390],
    ["M9", 153.180, 190.390],
    ["M9", 153.180, 194.390],
    ["M9", 153.180, 198.390],
    ["M9", 158.380, 190.390],
    ["M9", 158.380, 194.390],
    ["M9", 158.380, 198.390],
    ["M9", 147.980, 230.390],
    ["M9", 147.980, 234.390],
    ["M9", 147.980, 238.390],
    ["M9", 153.180, 230.390],
    ["M9", 153.180, 234.390],
    ["M9", 153.180, 238.390],
    ["M9", 158.380, 230.390],
    ["M9", 158.380, 234.390],
    ["M9", 158.380, 238.390],
    ["M9", 147.980, 270.390],
    ["M9", 147.980, 274.390],
    ["M9", 147.980, 278.390],
    ["M9", 153.180, 270.390],
    ["M9", 153.180, 274.390],
    ["M9", 153.180, 278.390],
    ["M9", 158.380, 270.390],
    ["M9", 158.380, 274.390],
    ["M9", 158.380, 278.390],
    ["M9", 147.980, 310.390],
    ["M9", 147.980, 314.390],
    ["M9", 147.980, 318.390],
    ["M9", 153.180, 310.390],
    ["M9", 153.180, 314.390],
    ["M9", 153.180, 318.390],
    ["M9", 158.380, 310.390],
    ["M9", 158.380, 314.390],
    ["M9", 158.380, 318.390],
    ["M9", 147.980, 350.390],
    ["M9", 147.980, 354.390],
    ["M9", 147.980, 358.390],
    ["M9", 153.180, 350.390],
    ["M9", 153.180, 354.390],
    ["M9", 153.180, 358.390],
    ["M9", 158.380, 350.390],
    ["M9", 158.380, 354.390],
    ["M9", 158.380, 358.390],
    ["M9", 147.980, 390.390],
    ["M9", 147.980, 394.390],
    ["M9", 147.980, 398.390],
    ["M9", 153.180, 390.390],
    ["M9", 153.180, 394.390],
    ["M9", 153.180, 398.390],
    ["M9", 158.380, 390.390],
    ["M9", 158.380, 394.390],
    ["M9", 158.380, 398.390],
    ["M9", 184.380, 30.390],
    ["M9", 184.380, 34.390],
    ["M9", 184.380, 38.390],
    ["M9", 189.580, 30.390],
    ["M9", 189.580, 34.390],
    ["M9", 189.580, 38.390],
    ["M9", 194.780, 30.390],
    ["M9", 194.780, 34.390],
    ["M9", 194.780, 38.390],
    ["M9", 199.980, 30.390],
    ["M9", 199.980, 34.390],
    ["M9", 199.980, 38.390],
    ["M9", 184.380, 70.390],
    ["M9", 184.380, 74.390],
    ["M9", 184.380, 78.390],
    ["M9", 189.580, 70.390],
    ["M9", 189.580, 74.390],
    ["M9", 189.580, 78.390],
    ["M9", 194.780, 70.390],
    ["M9", 194.780, 74.390],
    ["M9", 194.780, 78.390],
    ["M9", 199.980, 70.390],
    ["M9", 199.980, 74.390],
    ["M9", 199.980, 78.390],
    ["M9", 184.380, 110.390],
    ["M9", 184.380, 114.390],
    ["M9", 184.380, 118.390],
    ["M9", 189.580, 110.390],
    ["M9", 189.580, 114.390],
    ["M9", 189.580, 118.390],
    ["M9", 194.780, 110.390],
    ["M9", 194.780, 114.390],
    ["M9", 194.780, 118.390],
    ["M9", 199.980, 110.390],
    ["M9", 199.980, 114.390],
    ["M9", 199.980, 118.390],
    ["M9", 184.380, 150.390],
    ["M9", 184.380, 154.390],
    ["M9", 184.380, 158.390],
    ["M9", 189.580, 150.390],
    ["M9", 189.580, 154.390],
    ["M9", 189.580, 158.390],
    ["M9", 194.780, 150.390],
    ["M9", 194.780, 154.390],
    ["M9", 194.780, 158.390],
    ["M9", 199.980, 150.390],
    ["M9", 199.980, 154.390],
    ["M9", 199.980, 158.390],
    ["M9", 184.380, 190.390],
    ["M9", 184.380, 194.390],
    ["M9", 184.380, 198.390],
    ["M9", 189.580, 190.390],
    ["M9", 189.580, 194.390],
    ["M9", 189.580, 198.390],
    ["M9", 194.780, 190.390],
    ["M9", 194.780, 194.390],
    ["M9", 194.780, 198.390],
    ["M9", 199.980, 190.390],
    ["M9", 199.980, 194.390],
    ["M9", 199.980, 198.390],
    ["M9", 184.380, 230.390],
    ["M9", 184.380, 234.390],
    ["M9", 184.380, 238.390],
    ["M9", 189.580, 230.390],
    ["M9", 189.580, 234.390],
    ["M9", 189.580, 238.390],
    ["M9", 194.780, 230.390],
    ["M9", 194.780, 234.390],
    ["M9", 194.780, 238.390],
    ["M9", 199.980, 230.390],
    ["M9", 199.980, 234.390],
    ["M9", 199.980, 238.390],
    ["M9", 184.380, 270.390],
    ["M9", 184.380, 274.390],
    ["M9", 184.380, 278.390],
    ["M9", 189.580, 270.390],
    ["M9", 189.580, 274.390],
    ["M9", 189.580, 278.390],
    ["M9", 194.780, 270.390],
    ["M9", 194.780, 274.390],
    ["M9", 194.780, 278.390],
    ["M9", 199.980, 270.390],
    ["M9", 199.980, 274.390],
    ["M9", 199.980, 278.390],
    ["M9", 184.380, 310.390],
    ["M9", 184.380, 314.390],
    ["M9", 184.380, 318.390],
    ["M9", 189.580, 310.390],
    ["M9", 189.580, 314.390],
    ["M9", 189.580, 318.390],
    ["M9", 194.780, 310.390],
    ["M9", 194.780, 314.390],
    ["M9", 194.780, 318.390],
    ["M9", 199.980, 310.390],
    ["M9", 199.980, 314.390],
    ["M9", 199.980, 318.390],
    ["M9", 184.380, 350.390],
    ["M9", 184.380, 354.390],
    ["M9", 184.380, 358.390],
    ["M9", 189.580, 350.390],
    ["M9", 189.580, 354.390],
    ["M9", 189.580, 358.390],
    ["M9", 194.780, 350.390],
    ["M9", 194.780, 354.390],
    ["M9", 194.780, 358.390],
    ["M9", 199.980, 350.390],
    ["M9", 199.980, 354.390],
    ["M9", 199.980, 358.390],
    ["M9", 184.380, 390.390],
    ["M9", 184.380, 394.390],
    ["M9", 184.380, 398.390],
    ["M9", 189.580, 390.390],
    ["M9", 189.580, 394.390],
    ["M9", 189.580, 398.390],
    ["M9", 194.780, 390.390],
    ["M9", 194.780, 394.390],
    ["M9", 194.780, 398.390],
    ["M9", 199.980, 390.390],
    ["M9", 199.980, 394.390],
    ["M9", 199.980, 398.390],
]
