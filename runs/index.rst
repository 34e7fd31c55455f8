Runs
====

Each row is one run of the flow or of the sign-off command. WNS, TNS and hold
are at SS for setup and FF for hold unless the note says otherwise, in ps.
Overflow is global-route overflow in tracks, DRC the router's violation count.
cdo_tile_f and cdo_top_f are the 1.1 GHz levels cdo_tile_fast and cdo_top_fast, cdo_top_e the changed top
cdo_top_eco, and engine_f the 1.1 GHz engine.
Records of the runs that decided something are listed under the table. Rows 30
and 31 were added after the release rows and ran before them.

==== ========== ================= ======= ========= ======= ========= ===== ========== ==========================================
Run  Level      Stage reached     WNS     TNS       Hold    Overflow  DRC   Area um2   Note
==== ========== ================= ======= ========= ======= ========= ===== ========== ==========================================
1    cdo_tile   synthesis         +1      0         n/a     n/a       n/a   1,304      RHS_LANES = 2, 8,763 cells (estimate)
2    cdo_tile   synthesis         +9      0         n/a     n/a       n/a   1,942      RHS_LANES = 3, 13,041 cells (estimate)
3    cdo_tile   placement         +15.1   0         n/a     n/a       n/a   1,659      RHS_LANES = 2, 65% utilization
4    cdo_tile   placement         -3.2    -3.2      n/a     n/a       n/a   2,473      RHS_LANES = 3, M6 pins under straps
5    cdo_tile   placement         -11.6   -12.6     +30.2   n/a       n/a   2,482      RHS_LANES = 3, pins clear of straps
6    cdo_top    placement         -244    -6,596    +29.5   29,700    n/a   n/a        rough tile abstract, pairwise drain merge
7    cdo_tile   route, final      +36.1   0         +7.8    0         0     2,629      extracted; sign-off layout checks pass
8    cdo_top    placement         -250.5  -1,044    n/a     25,241    n/a   n/a        routed tile views, baseline RTL (r0)
9    cdo_top    placement         -41.5   -139      n/a     2         n/a   n/a        row-first drain merge, 3 converter stages (r6)
10   cdo_tile   sign-off, whole   +45.1   0         +6.7    0         0     2,629      SIGNOFF PASS, recorded (signoff/cdo_tile_whole.txt)
11   cdo_top    clock tree        -45.7   -162      +10.1   n/a       n/a   n/a        stock tree, 595 ps insertion
12   cdo_top    route, final      +23.6   0         +8.2    8         0     3,211      trunk to mid-spine; layout sign-off passes
13   cdo_top    sign-off, whole   +23.4   0         +5.1    10        0     3,211      FAIL: structure, crossings, record (005)
14   engine     flat timing       +30.8   0         +1.0    n/a       n/a   n/a        func SS setup, FF hold; all modes pass (006)
15   cdo_top    sign-off, whole   +23.4   0         +5.1    0         0     3,211      SIGNOFF PASS, recorded (signoff/cdo_top_whole.txt)
16   cdo_tile   sign-off, whole   +45.1   0         +6.7    0         0     2,629      SIGNOFF PASS again with the final bench, recorded
17   cdo_top    global route      -169.2  -1,246    +15.1   20,832    n/a   n/a        1:2, north units held with their logic, 25.8 um spine (007)
18   cdo_top    route             +20.7   0         +15.0   456       0     n/a        as 17 with the drain chain kept in synthesis (007)
19   cdo_top    sign-off, partial +26.1   0         +12.6   345       0     n/a        final settings; slack pass, slew fail on scan enable (007)
20   cdo_tile   sign-off, whole   +16.3   0         +10.1   0         0     2,645      recovered, port paths kept; SIGNOFF PASS, recorded (008)
21   cdo_tile   sign-off, slack   +45.1   0         +6.7    n/a       n/a   n/a        first closed database (route stage) (008)
22   cdo_top    sign-off, whole   -5.6    -5.6      pass    470       0     n/a        FAIL: slack on the rst_n bound, VSS drop 2.16% (008)
23   cdo_top    sign-off, partial +11.2   0         +14.7   400       0     n/a        M7 straps every 5.4 um; VSS drop 0.93%, slack pass (008)
24   cdo_tile   sign-off, whole   +16.3   0         +10.1   0         0     2,645      release run, SIGNOFF PASS, recorded; --release PASS (009)
25   cdo_tile   sign-off, slack   +45.1   0         +6.7    n/a       n/a   n/a        release run, first closed database (009)
26   cdo_top    sign-off, whole   +11.2   0         +14.7   400       0     3,371      release run, SIGNOFF PASS, recorded; --release PASS (009)
27   cdo_top    sign-off, slack   +26.7   0         +13.2   n/a       n/a   n/a        release run, first closed database (009)
28   engine     flat timing       +10.3   0         +10.4   n/a       n/a   n/a        release run, every mode and corner (009)
29   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run: outline, scan, four-state, Vt, port clocks (009)
30   both       make signoff      -90.5   n/a       n/a     n/a       n/a   n/a        clean run of 3abed4b; top stopped at global route on placed-tile views (008)
31   cdo_top    sign-off, ir      n/a     n/a       n/a     n/a       n/a   n/a        three other bump arrays, VSS 2.14 to 2.19%, all FAIL (008)
32   cdo_tile   sign-off, slack   +17.6   0         +10.9   n/a       n/a   n/a        chains by clock branch, 53 hold cells, 4 threads (010)
33   cdo_tile   sign-off, slack   +18.5   0         +9.5    n/a       n/a   n/a        port reference after extraction alone, 4 threads (010)
34   cdo_top    sign-off, partial +22.9   0         +14.9   n/a       n/a   n/a        early lane and drain branches on 1.0 tile views (010)
35   cdo_top    sign-off, partial +4.2    0         +14.9   665       0     n/a        threaded chains on 1.0 tile views; equiv and rtl pass (010)
36   cdo_tile   sign-off, slack   +19.3   0         +8.8    n/a       n/a   n/a        all changes, hold repaired where missed, margin 10 (010)
37   cdo_tile   sign-off, slack   +16.6   0         +11.8   n/a       n/a   n/a        hold margin 12; power 8.38 mW (010)
38   cdo_top    sign-off, partial +18.8   0         +7.6    911       0     n/a        all changes, hold margin 15; 1,165 hold cells (010)
39   cdo_top    recover           -65.9   -88.5     +15.1   n/a       n/a   n/a        hold uncertainty 15 ps at the lane registers; stopped (010)
40   both       make signoff      +6.7    0         +17.6   928       0     3,332      clean run of c09bd95; both SIGNOFF PASS, scan shift check stopped on a remapped select (011)
41   cdo_tile   sign-off, whole   +16.6   0         +11.8   0         0     2,505      release 1.1 run, SIGNOFF PASS, recorded, lock passed (011)
42   cdo_tile   sign-off, slack   +41.8   0         +11.0   n/a       n/a   n/a        release 1.1 run, first closed database (011)
43   cdo_top    sign-off, whole   +6.7    0         +17.6   928       0     3,332      release 1.1 run, SIGNOFF PASS, recorded, lock passed (011)
44   cdo_top    sign-off, slack   +38.2   0         +7.4    n/a       n/a   n/a        release 1.1 run, first closed database (011)
45   engine     flat timing       +12.4   0         +12.1   n/a       n/a   n/a        release 1.1 run, every mode and corner; shift SS +64.5 (011)
46   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release 1.1 run: all pass but port clocks at the top, 30.2 ps (011)
47   cdo_tile   route, final      +12.1   0         +12.1   0         0     n/a        wires extracted as sign-off does; first +41.8 (012)
48   cdo_top    route, final      +22.3   0         +14.5   n/a       n/a   n/a        hold margin 15, taps sized; port clocks fail, lanes -41.9 ps (012)
49   cdo_top    route, final      +22.0   0         +15.0   n/a       n/a   n/a        branches sized in rounds; port clocks fail, lanes -48.6 ps (012)
50   cdo_top    clock tree        n/a     n/a       n/a     n/a       n/a   n/a        three attempts at sizing by arrival; stopped or inactive (012)
51   cdo_top    route, final      +22.0   0         +15.1   311       0     n/a        branches sized by arrival; port clocks pass; 1,103 hold cells (012)
52   cdo_top    sign-off, slack   +22.0   0         +14.8   n/a       n/a   n/a        row 51's layout; slack and electrical pass (012)
53   cdo_tile   sign-off, slack   +12.2   0         +12.0   n/a       n/a   n/a        row 47's layout (012)
54   cdo_tile   sign-off, whole   +12.2   0         +12.0   0         0     2,505      release 1.1 run, SIGNOFF PASS, recorded, lock passed (012)
55   cdo_tile   sign-off, slack   +41.8   0         +11.0   n/a       n/a   n/a        release 1.1 run, first closed database (012)
56   cdo_top    sign-off, whole   +22.0   0         +14.8   311       0     3,227      release 1.1 run, SIGNOFF PASS, recorded, lock passed (012)
57   cdo_top    sign-off, slack   +59.3   0         +6.5    n/a       n/a   n/a        release 1.1 run, first closed database (012)
58   engine     flat timing       +12.2   0         +12.0   n/a       n/a   n/a        release 1.1 run, every mode and corner; shift SS +51.2 (012)
59   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release 1.1 run: all pass; port clocks 22.9 ps SS (012)
60   cdo_tile   sign-off, release +12.2   0         +12.0   0         0     2,505      release bars on row 54's layout, SIGNOFF PASS, 28 passed (012)
61   cdo_top    sign-off, release +22.0   0         +14.8   311       0     3,227      release bars on row 56's layout, SIGNOFF PASS, 31 passed (012)
62   cdo_tile   route, final      +12.0   0         +12.2   0         0     n/a        first spare groups, 26; tie cells named like their nets (013)
63   cdo_top    route, final      n/a     n/a       n/a     1,211     n/a   n/a        spares split over the whole level; reg_clk spread 39.6 ps (013)
64   cdo_top    sign-off, partial n/a     n/a       n/a     n/a       n/a   n/a        row 63; structure fails on stale allow names (013)
65   cdo_tile   sign-off, whole   n/a     n/a       n/a     0         0     2,547      ties renamed; all pass but goals, 8.43 mW (013)
66   cdo_top    route, final      n/a     n/a       n/a     678       n/a   n/a        bands and dense bins; reg_clk 7.9 ps, 1,254 hold cells (013)
67   cdo_top    placement         n/a     n/a       n/a     n/a       n/a   n/a        cover rule counted off-row cells, 26 extra groups; stopped (013)
68   cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release rule; all pass but the 1.1 goals, 8.327 mW (013)
69   cdo_top    route, final      +21.5   0         +15.0   594       0     n/a        release rule, 48 groups (013)
70   cdo_top    sign-off, whole   n/a     n/a       n/a     594       n/a   n/a        row 69; all pass up to drc; stopped in drc (013)
71   cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      first 1.2 run, dcb60ec; SIGNOFF PASS, recorded (013)
72   cdo_top    sign-off, whole   +21.5   0         +15.0   594       0     3,375      first 1.2 run; SIGNOFF PASS, recorded (013)
73   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        first 1.2 run: scan shift bad case fails on a stale length (013)
74   engine     flat timing       n/a     n/a       n/a     n/a       n/a   n/a        first 1.2 run; stopped before it ended (013)
75   cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      1.2 run of a8ded7b; SIGNOFF PASS, recorded, lock passed (013)
76   cdo_tile   sign-off, slack   +44.5   0         +10.8   n/a       n/a   n/a        1.2 run of a8ded7b, first closed database (013)
77   cdo_top    sign-off, whole   +21.5   0         +15.0   594       0     3,375      1.2 run of a8ded7b; SIGNOFF PASS, recorded, lock passed (013)
78   cdo_top    sign-off, slack   +68.1   0         +2.5    n/a       n/a   n/a        1.2 run of a8ded7b, first closed database (013)
79   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        1.2 run of a8ded7b: top four-state bench expects the old CTRL reset (013)
80   engine     flat timing       +12.2   0         +31.3   n/a       n/a   n/a        1.2 run of a8ded7b, func SS; FAIL on FAx1 CON pins on no net (013)
81   cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release run of 2c3ca4d; SIGNOFF PASS, recorded, lock passed (013)
82   cdo_top    sign-off, whole   +21.5   0         +15.0   594       0     3,375      release run of 2c3ca4d; SIGNOFF PASS, recorded, lock passed (013)
83   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run of 2c3ca4d: all pass; port clocks 25.9 ps SS (013)
84   engine     flat timing       +12.2   0         +12.2   n/a       n/a   n/a        release run of 2c3ca4d, every mode and corner; shift SS +141.2 (013)
85   both       make signoff      +21.5   0         +15.0   594       0     3,375      02d7508 on a replaced machine: 15 passed, digests as 013 (014)
86   cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release on the 02d7508 run's tile: SIGNOFF PASS, 28 passed (014)
87   cdo_top    route, final      +24.1   0         +15.0   1,481     0     3,382      A: setup margin 22 ps; 1,235 hold cells, over the area goal (014)
88   cdo_top    route, final      +24.0   0         +14.3   517       0     n/a        B: as A, drain merge 2 stages up; 1,245 hold cells (014)
89   cdo_top    route, final      +23.6   0         +14.8   574       0     n/a        C: as A, own leaf a stage up; port clocks FAIL 63.4 ps (014)
90   cdo_top    route, final      +23.2   0         +15.0   594       0     3,375      D: recovery keeps 3 ps; 1,300 hold cells, port skew 26.0 (014)
91   cdo_top    route, final      +23.1   0         +13.9   1,468     0     3,384      E: as D, drain 2 stages up, BUFx4; 1,131 hold cells (014)
92   cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release run of 56fabbf; SIGNOFF PASS, recorded, lock passed (014)
93   cdo_top    sign-off, whole   +23.1   0         +15.0   594       0     3,375      release run of 56fabbf; SIGNOFF PASS, recorded, lock passed (014)
94   both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run of 56fabbf: all pass; port clocks 26.0 ps SS (014)
95   engine     flat timing       +12.2   0         +12.2   n/a       n/a   n/a        release run of 56fabbf, every mode and corner; shift SS +99.7 (014)
96   cdo_top    sign-off, release +23.1   0         +15.0   594       0     3,375      --release on the 56fabbf layouts at 9b0f57b: SIGNOFF PASS, 31 passed (014)
97   cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release on the 56fabbf layouts at 9b0f57b: SIGNOFF PASS, 28 passed (014)
98   cdo_tile   route, final      +12.2   0         +12.2   0         0     2,536      tile skew limit 15 ps: same tree, same DEF, 54 hold cells (014)
99   cdo_top    route, final      +23.1   0         +14.2   628       0     3,366      F: as D, drain 2 stages up, BUFx2; 1,066 hold cells, port skew 21.2 (014)
100  cdo_top    route, final      +23.1   0         +16.0   628       0     3,368      F2: as F, recovery hold repair aims 16 ps; 1,096 hold cells (014)
101  cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release run of 800ecfb; SIGNOFF PASS, recorded, lock passed (014)
102  cdo_top    sign-off, whole   +22.8   0         +16.0   628       0     3,368      release run of 800ecfb; SIGNOFF PASS, recorded, lock passed (014)
103  both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run of 800ecfb: all pass; 1,096 hold cells, port clocks 21.2 ps (014)
104  engine     flat timing       +12.2   0         +12.2   n/a       n/a   n/a        release run of 800ecfb, every mode and corner; shift SS +37.6 (014)
105  cdo_top    sign-off, release +22.8   0         +16.0   628       0     3,368      --release on the 800ecfb layouts at f085be6: SIGNOFF PASS, 31 passed (014)
106  cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release on the 800ecfb layouts at f085be6: SIGNOFF PASS, 28 passed (014)
107  cdo_tile   route, final      +12.1   0         +12.1   0         0     2,537      leaf clusters of up to 32 sinks: 143 leaves, 56 hold cells (014)
108  cdo_tile   route, final      +12.2   0         +12.1   0         0     2,540      clusters of 32 sinks and 60 um: 51 hold cells, over the area goal (014)
109  cdo_top    metal-only change -86.7   -623      +20.6   n/a       0     3,368      patch at the data pin, no buffers: setup and 10 slew misses (015)
110  cdo_top    metal-only change +23.1   0         +20.6   n/a       0     3,368      incremental route: 102 other nets rewired, the clock's too (015)
111  cdo_top    metal-only change +22.9   0         +20.6   n/a       0     3,368      held nets, slack-chosen pin, buffers; M2-M7: 10 masks re-cut (015)
112  cdo_top    metal-only change +23.1   0         +20.6   n/a       0     3,368      as 111 on M2-M4: 18 nets, 8 masks, M1 mask the same (015)
113  cdo_top    sign-off, whole   +22.8   0         +16.0   n/a       0     3,368      cdo_top_eco on 112: FAIL frozen (except list), goals (area), record (015)
114  cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release run of a1ee1de; SIGNOFF PASS, recorded, digest 5eba7649 (015)
115  cdo_top    sign-off, whole   +22.8   0         +16.0   628       0     3,368      release run of a1ee1de, release 1.2's top rebuilt; SIGNOFF PASS (015)
116  cdo_top    sign-off, whole   +22.8   0         +16.0   n/a       0     3,368      release run of a1ee1de, cdo_top_eco: SIGNOFF PASS, 31 passed (015)
117  both       own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run of a1ee1de, on both tops: all pass; 1,096 hold cells (015)
118  engine     flat timing       +12.2   0         +12.2   n/a       n/a   n/a        release run of a1ee1de, with each top, every mode and corner (015)
119  cdo_top    sign-off, release +22.8   0         +16.0   n/a       0     3,368      --release of cdo_top_eco on the a1ee1de run: SIGNOFF PASS, 32 passed (015)
120  cdo_top    sign-off, release +22.8   0         +16.0   628       0     3,368      --release of cdo_top on the a1ee1de run: SIGNOFF PASS, 31 passed (015)
121  cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release of cdo_tile on the a1ee1de run: SIGNOFF PASS, 28 passed (015)
122  all        CI                n/a     n/a       n/a     n/a       n/a   n/a        .ci/run from a clean clone of c0183a1, empty HOME: 15 steps in 315 s (015)
123  cdo_tile_f placement         +3.0    0         +30.9   n/a       n/a   2,528      0.909 ns synthesis in the 1.0 GHz outline, 66.7% of the core (016)
124  cdo_tile_f route, final      +12.0   0         +12.3   0         0     2,598      attempt 1: routed +25.6 / +11.8; SLVT 10.9% to 4.8%, 70 hold cells (016)
125  cdo_tile_f sign-off, whole   +12.2   0         +11.9   0         0     2,598      attempt 1: 28 passed, record missing (no row yet); PASS with --record after
126  cdo_top_f  route, final      +6.0    0         +13.7   1,292     0     n/a        attempt 1, 1.0 GHz settings: routed -15.5 setup on vec_data[25] (016)
127  cdo_top_f  route, final      +28.2   0         +2.1    1,384     0     n/a        attempt 2, setup margin 45: routed hold -1.5 at FF on res_ready (016)
128  cdo_top_f  route, final      +24.6   0         +6.9    1,218     0     n/a        attempt 3, setup margin 30: port clock 36.9 ps at SS, fails (016)
129  cdo_top_f  sign-off, whole   +25.1   0         +10.0   n/a       0     3,427      attempt 3: 31 passed, record missing (no row yet)
130  cdo_top_f  route, final      +33.1   0         +13.6   1,218     0     n/a        attempt 4, late bound 5 ps at the tree: port clock 28.5 ps (016)
131  cdo_tile_f route, final      +11.4   0         +12.1   1         0     2,595      tile attempt 2, chains stitched again on the tree: 52 hold cells (016)
132  cdo_top_f  route, final      +31.8   0         +10.9   1,275     0     n/a        attempt 4 on tile 2: routed hold -2.0 at FF, port clock 43.9 ps (016)
133  cdo_top_f  route, final      +22.0   0         +16.5   n/a       0     n/a        attempt 5, leaf swap after routing, hold 22/16 ps: routed +22.0 / +8.6 (016)
134  cdo_tile_f sign-off, whole   +11.5   0         +12.1   1         0     2,595      tile attempt 2: SIGNOFF PASS, 28 passed, --record (row not kept)
135  cdo_top_f  sign-off, whole   +21.7   0         +16.4   n/a       0     3,377      attempt 5: SIGNOFF PASS, 31 passed, --record (row not kept)
136  all        make signoff      n/a     n/a       n/a     n/a       n/a   n/a        release 1.4 run of 67d935a, fresh clone: 26 passed, 0 failed in 111 min (016)
137  cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      SIGNOFF PASS, 27 passed, --record, release 1.2's DEF digest (016)
138  cdo_top    sign-off, whole   +22.8   0         +16.0   628       0     3,368      SIGNOFF PASS, 30 passed, --record, release 1.2's DEF digest (016)
139  cdo_top_e  sign-off, whole   +22.8   0         +16.0   n/a       0     3,368      changed top: SIGNOFF PASS, 31 passed, --record, DEF 26fe57ae (016)
140  cdo_tile_f sign-off, whole   +11.5   0         +12.1   1         0     2,595      SIGNOFF PASS, 28 passed, --record, frozen pins and outline pass (016)
141  cdo_top_f  sign-off, whole   +21.7   0         +16.4   1,275     0     3,377      SIGNOFF PASS, 31 passed, --record, frozen and levels pass (016)
142  cdo_tile_f sign-off, slack   +40.5   0         +11.2   n/a       n/a   n/a        first closed database (route stage), --only slack (016)
143  cdo_top_f  sign-off, slack   +21.7   0         +8.2    n/a       n/a   n/a        first closed database (route stage), --only slack (016)
144  engine_f   flat timing       +11.5   0         +12.1   n/a       n/a   n/a        func SS setup, FF hold; shift +37.0 SS, +12.1 FF; all pass (016)
145  cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release on the 67d935a run: SIGNOFF PASS, 28 passed (016)
146  cdo_top_e  sign-off, release +22.8   0         +16.0   n/a       0     3,368      --release on the 67d935a run: SIGNOFF PASS, 32 passed (016)
147  cdo_top    sign-off, release +22.8   0         +16.0   628       0     3,368      --release on the 67d935a run: SIGNOFF PASS, 31 passed (016)
148  cdo_tile_f sign-off, release +11.5   0         +12.1   1         0     2,595      --release on the 67d935a run: SIGNOFF PASS, 29 passed (016)
149  cdo_top_f  sign-off, release +21.7   0         +16.4   1,275     0     3,377      --release on the 67d935a run: SIGNOFF PASS, 32 passed (016)
150  all        CI                n/a     n/a       n/a     n/a       n/a   n/a        .ci/run from a clean clone of 67d935a, empty HOME: 17 steps in 421 s (016)
151  cdo_top    route, final      +19.7   0         +14.8   1,089     0     n/a        patched RTL; detailed route 17 min at 1 to 28 violations by tile 0's corner pin (017)
152  cdo_top_f  global route      -20.6   -42.7     +15.9   2,674     n/a   n/a        stopped below the -15 ps floor: vec_valid to ready_q, ready_q placed north (017)
153  cdo_top_f  route, final      +22.9   0         +0.7    2,137     0     n/a        vector FIFO held in the south strip; -10.8 ps at global route (017)
154  cdo_top_f  sign-off, slack   +22.6   0         +3.2    n/a       n/a   n/a        row 153's final layout; route stage +22.6 / +0.5 ps (017)
155  cdo_top    sign-off, slack   +20.6   0         +15.1   n/a       n/a   n/a        row 151's final layout (017)
156  cdo_top    sign-off, whole   +20.6   0         +15.1   n/a       0     3,334      row 151: 29 passed; levels and record fail, tile not judged in that build (017)
157  all        CI                n/a     n/a       n/a     n/a       n/a   n/a        .ci/run from a clean clone of fbdbe7b, empty HOME: 15 steps in 970 s beside row 156 (017)
158  cdo_tile   sign-off, whole   +12.2   0         +12.2   0         0     2,536      release run of fbdbe7b: SIGNOFF PASS, 27 passed, --record, DEF 5eba7649 (017)
159  cdo_tile   sign-off, slack   +44.5   0         +10.8   n/a       n/a   n/a        release run, first closed database (017)
160  cdo_top    sign-off, whole   +20.6   0         +15.1   1,089     0     3,334      release run: SIGNOFF PASS, 30 passed, --record, DEF 9a1b8e0c as row 151 (017)
161  cdo_top    sign-off, slack   +51.2   0         +2.3    n/a       n/a   n/a        release run, first closed database (017)
162  engine     flat timing       +11.4   0         +12.2   n/a       n/a   n/a        release run, func SS and FF, shift SS +96.4 (017)
163  cdo_top    own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run: all pass; port clocks 28.2 ps SS, 29.6 ps FF; 1,617 hold cells (017)
164  cdo_tile_f sign-off, whole   +11.5   0         +12.1   0         0     2,595      release run: SIGNOFF PASS, 28 passed, --record, DEF 7566a53e (017)
165  cdo_top_f  sign-off, whole   +22.6   0         +3.2    2,137     0     3,444      release run: SIGNOFF PASS, 31 passed, --record, DEF be19e0f2 as row 153 (017)
166  cdo_top_f  sign-off, slack   +22.6   0         +0.5    n/a       n/a   n/a        release run, first closed database (017)
167  cdo_tile   sign-off, release +12.2   0         +12.2   0         0     2,536      --release on the fbdbe7b run: SIGNOFF PASS, 28 passed (017)
168  cdo_top    sign-off, release +20.6   0         +15.1   1,089     0     3,334      --release on the fbdbe7b run: SIGNOFF PASS, 31 passed (017)
169  cdo_tile_f sign-off, release +11.5   0         +12.1   0         0     2,595      --release on the fbdbe7b run: SIGNOFF PASS, 29 passed (017)
170  engine_f   flat timing       +1.5    0         +10.1   n/a       n/a   n/a        release run, func SS (res_ready into the result FIFO) and FF; shift SS +35.5 (017)
171  cdo_top_f  own checks        n/a     n/a       n/a     n/a       n/a   n/a        release run: all pass; port clocks 26.5 ps SS; 2,090 hold cells (017)
172  cdo_top_f  sign-off, release +22.6   0         +3.2    2,137     0     3,444      --release on the fbdbe7b run: SIGNOFF PASS, 32 passed (017)
==== ========== ================= ======= ========= ======= ========= ===== ========== ==========================================

Records
-------

- 001_first_synthesis.rst: first synthesis cell counts and the choice of RHS_LANES
- 002_top_first_placement.rst: the spine overflow and the drain merge order
- 003_tile_route_signoff.rst: cdo_tile routed to GDS and its first whole sign-off run
- 004_top_placement_timing.rst: closing the top's placed timing by RTL changes
- 005_top_route_signoff.rst: the top's clock trunk, route to GDS and first whole sign-off run
- 006_own_checks_flat_timing.rst: flat timing, threshold mix, leakage, outline and port clocks
- 007_top_outline.rst: the top at a 1:2 outline, the north strip and the kept drain chain
- 008_recovery_signoff.rst: threshold recovery of both levels and their sign-off at the new outline
- 009_release.rst: release 1.0, one make signoff run from a clean checkout
- 010_hold_cells_chains.rst: hold cells by cause, balanced top chains and the flow's port slack
- 011_release_1_1.rst: release 1.1, one make signoff run from a clean checkout
- 012_extraction_port_clocks.rst: sign-off's extraction in the flow, port registers near the mean, release 1.1 rebuilt
- 013_spare_cells_revision.rst: spare cells in both levels, the CTRL revision field and the release 1.2 runs
- 014_release_1_2_gains.rst: attempts at release 1.1's gains, and the release 1.2 runs of 56fabbf and 800ecfb
- 015_release_1_3_eco.rst: release 1.3, the metal-only change of the top, its attempts and the run of a1ee1de
- 016_release_1_4_fast_grade.rst: release 1.4, the 1.1 GHz grade, its feasibility reading, attempts and release run
- 017_release_1_5_register_port.rst: release 1.5, the register port mend, its tests, the new layouts of both tops and the run of fbdbe7b

Pictures: cdo_top_final.png and cdo_top_fast_final.png from the 1.5 run of fbdbe7b (runs/017);
cdo_tile_fast_final.png from the 1.4 run of 67d935a (runs/016);
cdo_tile_final.png from the 1.2 run of a8ded7b (runs/013), with its spare groups framed;
cdo_tile_placed.png and cdo_top_placed.png from the release 1.1 run (runs/012), without spares.
