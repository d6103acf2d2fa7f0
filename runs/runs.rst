.. ============================================================================
.. runs.rst  Table of implementation runs
.. ============================================================================

Runs of the Base Design
=======================

Each run below decided something, and each has a record of its own in this
folder. Setup and hold are the worst slack at the stated stage with ideal
clocks and placement parasitics, at ss_100C_1v60 with 5% OCV and 3% setup
uncertainty, unless the stage is the clock tree or later. Overflow is the
global router's total after its last round. Area is the standard-cell area
with taps. DRC is the router's own marker count.

=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========
Run    Commit     Stage reached        WNS (ns)    TNS (ns)    Hold      Overflow             DRC    Area (um²)
=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========
R001   b98ccf2+   Global placement     -6.836      -43,304     not kept  not run              none   not kept
R002   b74b795    Global placement     +1.424      0.000       not kept  not run              none   499,884
R003   710cbdd    Global placement     -1.737      -89.154     +0.281    not run              none   516,330
R004   710cbdd    Global route         +0.012      0.000       +0.061    732,921 (188% use)   none   not kept
R005   cdafd93    Global placement     -1.078      -25.799     +0.516    not run              none   481,996
R006   2eb619b    Global placement     -1.363      -67.427     +0.285    not run              none   503,692
R007   027a752    Global placement     -0.407      -0.664      +0.282    not run              none   505,088
R008   90a4298+   Global placement     not kept    not kept    not kept  not run              none   not kept
R009   a05b321    Detailed placement   +0.374      0.000       +0.494    171,008 (90% use)    none   456,444
R009   a05b321    Clock tree           +0.598      0.000       +0.091    not run              none   not kept
R009   b20d0f0    Global route         -2.324      -97.587     not kept  198,086 (96% use)    none   not kept
R009   b20d0f0    Detailed route       not run     not run     not run   198,086 (96% use)    1.6 M  not kept
R010   a05b321+   Detailed placement   +0.627      0.000       +0.276    205,091 (96% use)    none   451,711
R011   b20d0f0+   Detailed placement   +0.397      0.000       +0.566    249,936 (103% use)   none   458,380
R012   8968c1c+   Detailed placement   +0.432      0.000       +0.189    97,503 (73% use)     none   450,466
R013b  61448df+   Detailed placement   +0.440      0.000       +0.355    65,677 (70% use)     none   451,602
R013d  61448df+   Detailed placement   +0.572      0.000       +0.278    220,607 (91% use)    none   505,850
R013e  61448df+   Detailed placement   +0.585      0.000       +0.287    225,098 (91% use)    none   506,720
R014a  61448df+   Detailed placement   +0.494      0.000       +0.316    148,329 (81% use)    none   489,703
R014b  61448df+   Detailed placement   -0.113      -2.150      +0.287    95,920 (70% use)     none   485,325
R014c  61448df+   Detailed placement   +0.558      0.000       +0.275    122,803 (60% use)    none   474,535
R014d  61448df+   Detailed placement   +0.568      0.000       +0.314    123,225 (67% use)    none   489,631
R014e  61448df+   Detailed placement   +0.590      0.000       +0.330    146,879 (74% use)    none   487,618
R015   94ca9a6    Detailed placement   +0.600      0.000       +0.289    102,258 (70% use)    none   486,545
R015   94ca9a6    Clock tree           +0.565      0.000       +0.089    not run              none   not kept
R015   94ca9a6    Global route         -2.783      -180.094    -0.144    113,796 (74% use)    none   not kept
R015   7ee342e    Sign-off, routed     -5.447      -579.1      -0.228    113,796 (74% use)    817 k  not kept
R016a  61b273b    Detailed placement   +0.548      0.000       +0.291    104,727 (70% use)    none   486,474
R016d  61b273b+   Detailed placement   +0.741      0.000       +0.281    49,340 (61% use)     none   484,445
R016f  61b273b+   Detailed placement   +0.619      0.000       +0.278    34,870 (55% use)     none   486,525
R016   f3cb8cf    Detailed placement   +0.716      0.000       +0.278    34,426 (55% use)     none   486,579
R016   c4dc2cc    Clock tree           +0.501      0.000       +0.087    not run              none   not kept
R016   d6bc2e3    Global route         -0.885      -6.599      +0.013    44,662 (58% use)     none   not kept
R016   a1f274a    Detailed route       not run     not run     not run   44,662 (58% use)     245 k  not kept
R016   0ed543e    Sign-off, routed     -2.272      -125        -0.009    44,662 (58% use)     245 k  not kept
R017   735398c    Clock tree           +0.501      0.000       +0.084    not run              none   not kept
R018   06cb42c+   Detailed placement   +0.285      0.000       +0.277    168,360 (93% use)    none   not kept
R016j  2c940e0    Detailed placement   +0.716      0.000       +0.278    23,151 (51% use)     none   486,579
R016k  07d9a56    Global placement     +0.742      0.000       +0.277    not run              none   486,552
R019   2818bf1    Detailed placement   +0.638      0.000       +0.276    16,042 (49% use)     none   509,462
R019   2818bf1    Clock tree           +0.571      0.000       +0.090    not run              none   not kept
R019   2818bf1    Global route         -0.218      -0.218      +0.055    25,810 (53% use)     none   not kept
R019   2818bf1    Detailed route       not run     not run     not run   25,810 (53% use)     99 k   not kept
R019   e719377    Sign-off, routed     -1.675      -83.6       +0.041    25,810 (53% use)     99 k   not kept
R021   e719377    ECO round 1 repair   -0.423      -4.2        +0.041    not run              none   not kept
R021   e719377    Sign-off, ECO        -0.454      -3.823      +0.041    not run              100 k  not kept
R022a  c27341d    Detailed placement   +0.610      0.000       +0.276    17,033 (50% use)     none   504,629
R022b  c27341d+   Detailed placement   +0.589      0.000       +0.276    7,900 (44% use)      none   508,076
R022c  c27341d+   Detailed placement   +0.597      0.000       +0.277    11,761 (47% use)     none   509,147
R022d  c27341d+   Detailed placement   +1.326      0.000       +0.276    1,260 (41% use)      none   506,312
R022e  c27341d+   Detailed placement   +1.507      0.000       +0.279    1,416 (41% use)      none   504,725
R022f  c27341d+   Detailed placement   +0.807      0.000       +0.275    2,241 (41% use)      none   505,571
R022g  c27341d+   Detailed placement   +1.253      0.000       +0.276    1,365 (41% use)      none   506,453
R022h  63866d9+   Detailed placement   +0.745      0.000       +0.277    1,493 (42% use)      none   506,452
R022i  63866d9+   Detailed placement   +1.253      0.000       +0.276    1,365 (41% use)      none   506,453
R022j  63866d9+   Detailed placement   +1.182      0.000       +0.276    1,517 (41% use)      none   506,670
R022k  63866d9+   Detailed placement   +1.540      0.000       +0.277    967 (41% use)        none   506,865
R023   63866d9    Detailed placement   +1.253      0.000       +0.276    1,365 (41% use)      none   506,453
R023   63866d9    Clock tree           +0.666      0.000       +0.089    not run              none   not kept
R023   63866d9    Global route         -0.110      -0.340      +0.019    4,044 (45% use)      none   not kept
R024   6d72406    Detailed placement   +0.583      0.000       +0.277    not run              none   506,781
R024   6d72406    Clock tree           +0.612      0.000       +0.083    not run              none   not kept
R024   a76c030    Global route         -0.238      not kept    +0.048    3,266 (45% use)      none   not kept
R024   f271fcf    Detailed route       not run     not run     not run   3,266 (45% use)      5.8 k  not kept
R024   f271fcf    Sign-off, routed     -1.611      -91.66      +0.051    3,266 (45% use)      5.8 k  515,004
R024   f271fcf    ECO round 1 repair   -0.231      -0.342      +0.051    not run              none   not kept
R024   f271fcf    ECO round 1, routed  -0.209      -0.209      +0.051    not run              4.3 k  not kept
R025a  47ac497+   Detailed placement   +1.049      0.000       +0.278    3,019 (48% use)      none   506,296
R025b  47ac497+   Detailed placement   +0.812      0.000       +0.282    4,247 (50% use)      none   506,490
R025c  47ac497+   Detailed placement   +0.683      0.000       +0.277    16,319 (55% use)     none   503,682
R025e  8294221+   Detailed placement   +1.049      0.000       +0.278    2,593 (47% use)      none   506,296
R025f  8294221+   Detailed placement   +0.672      0.000       +0.276    3,112 (45% use)      none   507,350
R026   8294221    Clock tree           +0.643      0.000       +0.083    not run              none   not kept
R026   8294221    Global route         -0.006      -0.006      +0.047    2,180 (44% use)      none   not kept
R026   8294221    Detailed route       -1.305      -73.46      +0.030    2,180 (44% use)      3.7 k  not kept
R026   0162ffb    Route repair         +0.235      0.000       +0.051    not run              none   not kept
R026   0162ffb    Repair, routed       not run     not run     not run   2,510 (45% use)      3.2 k  not kept
R026   a773326    Sign-off, routed     -0.832      -24.78      +0.035    2,510 (45% use)      3.2 k  515,762
R026   3e26a3a    ECO round 1 repair   +0.047      0.000       +0.035    not run              none   not kept
R026   3e26a3a    ECO round 1, routed  -2.094      -130.2      +0.040    not kept             3.4 k  not kept
R028   a5cbfa4    Global route         -0.445      -6.351      +0.047    2,079 (44% use)      none   not kept
R028   a5cbfa4    Detailed route       -1.806      -108.7      -0.000    2,079 (44% use)      2.4 k  not kept
R028   a5cbfa4    Route repair         +0.379      0.000       +0.057    kept guides          none   not kept
R028   a5cbfa4    Repair, routed       not run     not run     not run   kept guides          2.8 k  not kept
R028   a5cbfa4    Sign-off, routed     +0.348      0.000       +0.054    kept guides          2.8 k  515,621
R028a  a5cbfa4    Detailed placement   +0.583      0.000       +0.277    959 (40% use)        none   506,781
R028b  a5cbfa4+   Detailed placement   +1.345      0.000       +0.276    490 (40% use)        none   506,185
R029   0073dab    Clock tree           +0.546      0.000       +0.096    not run              none   not kept
R029   0073dab    Global route         +0.042      0.000       +0.014    1,439 (44% use)      none   not kept
R029   0073dab    Detailed route       -1.976      -98.94      +0.024    1,439 (44% use)      1.8 k  not kept
R029   b62de62    Route repair         -0.114      -0.114      +0.051    kept guides          none   not kept
R029   b62de62    Repair, routed       not run     not run     not run   kept guides          2.3 k  not kept
R029   b62de62    Antenna round        not run     not run     not run   kept guides          13 k   not kept
R029   b62de62    Sign-off, routed     +0.197      0.000       +0.058    kept guides          13 k   526,560
R029a  0073dab+   Detailed placement   +0.693      0.000       +0.275    3,285 (42% use)      none   506,940
R029b  0073dab+   Detailed placement   +0.601      0.000       +0.276    6,103 (43% use)      none   not kept
R029c  0073dab+   Detailed placement   +0.855      0.000       +0.275    788 (42% use)        none   504,922
R031   d7c39d5    Route repair         -0.114      -0.114      +0.051    kept guides          none   not kept
R031   d7c39d5    Repair, routed       not run     not run     not run   kept guides          431    not kept
R031   d7c39d5    Sign-off, routed     +0.000      0.000       +0.044    kept guides          431    514,186
R031a  92e4d03+   Detailed route       not run     not run     not run   1,439 (44% use)      494    not kept
R031b  1dcb51f    Repair, routed       not run     not run     not run   kept guides          3.4 k  not kept
R031d  1dcb51f    Global route         +0.042      0.000       +0.014    1,439 (44% use)      none   not kept
R031d  1dcb51f    Detailed route       not run     not run     not run   1,439 (44% use)      307    not kept
R031e  f6a2601+   Clock tree           +0.546      0.000       +0.082    not run              none   not kept
R031f  f6a2601+   Clock tree           +0.546      0.000       +0.088    not run              none   not kept
R032d  8dd3e7b+   Detailed placement   +1.345      0.000       +0.276    490 (40% use)        none   not kept
R032a  8dd3e7b+   Detailed placement   +1.096      0.000       +0.275    1,410 (41% use)      none   not kept
R032b  8dd3e7b+   Detailed placement   +0.824      0.000       +0.276    871 (40% use)        none   not kept
R032c  8dd3e7b+   Detailed placement   +0.587      0.000       +0.275    973 (40% use)        none   not kept
R032   2178023    Route repair         +0.301      0.000       +0.051    kept guides          none   not kept
R032   2178023    Repair, routed       not run     not run     not run   kept guides          1.4 k  not kept
R032   2178023    Sign-off, routed     +0.133      0.000       +0.049    kept guides          1.4 k  518,174
R033a  148ccf2+   Detailed placement   +0.899      0.000       +0.277    341 (38% use)        none   509,120
R033   3db8a62    Clock tree           +0.558      0.000       +0.087    not run              none   not kept
R033   3db8a62    Global route         +0.160      0.000       +0.058    1,058 (41% use)      none   not kept
R033   3db8a62    Detailed route       not run     not run     not run   1,058 (41% use)      1.1 k  not kept
R033b  3db8a62+   Detailed placement   +0.622      0.000       +0.276    227 (37% use)        none   508,374
R033b  3db8a62+   Global route         +0.311      0.000       +0.053    456 (40% use)        none   not kept
R033c  2888611+   Global route         -0.026      0.000       +0.077    747 (41% use)        none   not kept
R034   2888611    Detailed placement   +0.622      0.000       +0.276    not run              none   508,374
R034   2888611    Clock tree           +0.718      0.000       +0.085    not run              none   not kept
R034   2888611    Global route         +0.311      0.000       +0.053    456 (40% use)        none   not kept
R034   2888611    Detailed route       not run     not run     not run   456 (40% use)        1.1 k  not kept
R034   2888611    Route repair         +0.348      0.000       +0.054    kept guides          none   not kept
R034   2888611    Repair, routed       not run     not run     not run   kept guides          196    not kept
R034   a84d46b    Sign-off, routed     +0.375      0.000       +0.049    kept guides          196    523,311
R034a  e09762d+   Global route         +0.170      0.000       +0.022    519 (40% use)        none   not kept
R035   8942431    Global route         +0.311      0.000       +0.053    456 (40% use)        none   not kept
R035   8942431    Repair, routed       not run     not run     not run   kept guides          196    not kept
R035   8942431    Sign-off, routed     +0.375      0.000       +0.049    kept guides          196    523,311
R035   8942431    ECO round 1 repair   +0.114      0.000       +0.053    not run              none   not kept
R035   8942431    ECO round 1, routed  +0.101      0.000       +0.049    kept guides          132    523,321
R035b  8942431+   Clock tree           +0.653      0.000       +0.087    not run              none   not kept
R036   d054817    Detailed placement   +0.701      0.000       not kept  not run              none   507,865
R036   d054817    Clock tree           +0.632      0.000       +0.077    not run              none   not kept
R036   d054817    Global route         +0.181      0.000       +0.032    8,028 (43% use)      none   not kept
R037   e2292d6    Detailed placement   +0.628      0.000       +0.276    not run              none   508,602
R037   e2292d6    Clock tree           +0.572      0.000       +0.091    not run              none   not kept
R037   e2292d6    Global route         +0.289      0.000       +0.038    589 (40% use)        none   not kept
R037   e2292d6    Detailed route       not run     not run     not run   589 (40% use)        1.5 k  not kept
R037   e2292d6    Route repair         +0.313      0.000       +0.052    kept guides          none   not kept
R037   e2292d6    Repair, routed       not run     not run     not run   kept guides          2.5 k  not kept
R037   e2292d6    Sign-off, routed     +0.304      0.000       +0.027    kept guides          2.5 k  521,864
R038   41a1a85    Repair, routed       +0.313      0.000       +0.052    kept guides          2.4 k  not kept
R038a  ec3d0e9+   Global route         +0.375      0.000       +0.045    758 (40% use)        none   not kept
R039   d8f48b8    Detailed placement   +0.900      0.000       +0.276    not run              none   511,389
R039   d8f48b8    Clock tree           +0.769      0.000       +0.093    not run              none   not kept
R039   d8f48b8    Global route         +0.235      0.000       +0.063    614 (40% use)        none   not kept
R039b  48e9a8e+   Global route         +0.219      0.000       +0.067    234 (39% use)        none   not kept
R040   48e9a8e    Detailed placement   +0.495      0.000       +0.275    not run              none   512,306
R040   48e9a8e    Clock tree           +0.743      0.000       +0.091    not run              none   not kept
R040   48e9a8e    Global route         +0.219      0.000       +0.067    234 (39% use)        none   not kept
R040   48e9a8e    Detailed route       not run     not run     not run   234 (39% use)        1.1 k  not kept
R040   48e9a8e    Route repair         +0.276      0.000       +0.055    kept guides          none   not kept
R040   48e9a8e    Repair, routed       not run     not run     not run   kept guides          114    not kept
R040   48e9a8e    Sign-off, routed     +0.301      0.000       +0.055    kept guides          114    525,165
R040a  48e9a8e+   Global route         -0.064      -0.064      +0.047    144 (39% use)        none   not kept
R040a  48e9a8e+   Detailed route       not run     not run     not run   144 (39% use)        924    not kept
R041   48bad76    Detailed placement   +0.513      0.000       +0.276    not run              none   517,753
R041   48bad76    Clock tree           +0.589      0.000       +0.080    not run              none   not kept
R041   48bad76    Global route         -0.093      -0.093      +0.060    129 (39% use)        none   not kept
R041   48bad76    Repair, routed       not run     not run     not run   kept guides          1.7 k  not kept
R042   be5f578    Detailed placement   +0.590      0.000       +0.276    not run              none   511,761
R042   be5f578    Clock tree           +0.610      0.000       +0.085    not run              none   not kept
R042   be5f578    Global route         +0.105      0.000       +0.053    119 (39% use)        none   not kept
R042   be5f578    Detailed route       not run     not run     not run   119 (39% use)        756    not kept
R042   be5f578    Route repair         +0.335      0.000       +0.068    kept guides          none   not kept
R042   be5f578    Repair, routed       not run     not run     not run   kept guides          47     not kept
R042   a530bf5    Sign-off, routed     +0.283      0.000       +0.069    kept guides          47     524,191
R042   a530bf5    ECO round 1, routed  +0.130      0.000       +0.069    kept guides          40     524,214
R043   f8df830    Detailed placement   +0.603      0.000       +0.276    not run              none   511,522
R043   f8df830    Clock tree           +0.520      0.000       +0.080    not run              none   not kept
R043   f8df830    Global route         +0.034      0.000       +0.048    236 (39% use)        none   not kept
R043   f8df830    Detailed route       not run     not run     not run   236 (39% use)        952    not kept
R043   f8df830    Route repair         +0.339      0.000       +0.062    kept guides          none   not kept
R043   f8df830    Repair, routed       not run     not run     not run   kept guides          71     not kept
R043   c99f366    Sign-off, routed     +0.342      0.000       +0.062    kept guides          71     524,573
R043   e4c439b    ECO round 3, routed  +0.126      0.000       +0.062    kept guides          0      524,589
R044   b3000e2    Route clean          not run     not run     not run   kept guides          0      not kept
R044   b3000e2    Sign-off, routed     +0.342      0.000       +0.062    kept guides          0      524,573
R044   b3000e2    ECO round 3, routed  +0.125      0.000       +0.062    kept guides          0      524,589
=====  =========  ===================  ==========  ==========  ========  ===================  =====  ===========

R001 ran on the RTL as it stood before commit b74b795, with the flow's files
not yet committed. R002 ran on the RTL of commit b74b795, whose trigger
pattern and rule registers were rewritten in commit 4df9c21, so its slack
does not carry over to R003. R005 ran with the flow's thread count lowered to six and R006 repeats its RTL
at the committed eight threads. R004 ran on a copy of the R003 placement, with the chains
stitched and the clock trees built, and its slack is after the clock tree
with placement parasitics.

R008 ran on the RTL of commit 90a4298 with placement regions that were
taken out of the flow again before commit a05b321, and none of its
placements converged. R009's overflow at detailed placement is that of the
placement stage's trial global route, and its global route row gives the
route stage's slack with global route parasitics. R010 differs from R009
only in the placer's target density, R011 only in one placement region
for the evaluation queue and the hash, at six threads, and R012 only in the
ends' sizing density.

R013 and R014 ran on uncommitted changes of the flow after commit 61448df,
each letter a try of its record. R013b, R014c and R014e ran at six threads. R015 is the committed flow of
commit 94ca9a6, and its global route row gives the route stage's slack with
global route parasitics. Its sign-off row gives the sign-off command's
slack at ss in func with extracted parasitics, on the database after one
round of detailed routing (commit 7ee342e only adds records and raises the
sign-off command's time-outs).

R016a is the committed flow of commit 61b273b on a new machine. R016d and
R016f ran on uncommitted changes of that flow, the trials of the R016
record, at six and seven threads. R016 is the committed flow, whose global
route row gives the route stage's slack with global route parasitics after
its repair on the global route. R017 ran the clock tree stage alone, on
the stitched database of R016, at three threads.

R018 ran the RTL of commit 06cb42c, with pattern 5 moved to column 2 and
the regions of commit aadd5e3, on the specification's outline at 45%
utilization. Its overflow is that of the trial global route.

R016j is R016's placement with the power grid
of commit 2c940e0 laid again, and its overflow is that of the trial global
route at three threads. R016k is the flow of commit 07d9a56 from synthesis to
global placement at three threads, with the sorted netlist and the new grid.

``runs/signoff.csv`` holds the sign-off figures of R016, written by
``signoff run signoff/psf.toml --record`` on the routed database, which
later full runs are compared with.

Run R020 ran the formal proofs of ``make proofs`` and no flow stage, so it
has a record but no row.

R019 is the committed flow of commit 2818bf1 on the RTL of commit fd15004.
Its global route row gives the route stage's slack with global route
parasitics after its repair, and its sign-off row the sign-off command's
slack at ss in func with extracted parasitics (configuration of commit
e719377). R021 is the first ECO round on R019's database. Its repair row
gives the slack at 13.333 ns with the sign-off parasitics of R019 before
the round's detailed route, and its sign-off row the ECO sign-off
command's slack at 13.333 ns on the round's routed database.


R022a to R022k are trials from synthesis to the trial global route, each
changing the outline, the placer's target density, the merge unit's region,
the stream pins or the east end (record R022). Their overflow is that of the
trial global route, and R022a is the committed flow of commit c27341d.
R023 is ``make signoff`` on a clean clone of commit 63866d9, stopped in
detailed routing because its route stage overflowed in more grid cells than
that commit let the router's full rounds take (record R022). Its placement
row gives the trial global route of its placement, run afterwards.

R024 is ``make signoff`` on a clean clone of commit 6d72406, taken on from
the route stage at commits a76c030, 48e1fd8 and f271fcf (record R024). Its
global route row gives the route stage's slack with global route parasitics
after its repair, its sign-off row the sign-off command's slack at ss in
func with extracted parasitics, and its ECO row the first ECO round's slack
at 13.333 ns with the base's sign-off parasitics before the round's
detailed route, and its routed row the slack run of the round's own
routed database at 13.333 ns.

R025a to R025f are trials from synthesis to the route stage's first global
route (record R025). Their overflow is that global route's, before its
repair; R025d is R026's own route stage and has no row of its own. R026 is
``make route-global`` and then ``make signoff`` on a clean clone of commit
8294221, taken on at the route repair stage at commit 0162ffb and with the
ECO chain at commit 3e26a3a (record R026). Its detailed route row gives the
slack that the route repair stage read from the extraction of the detailed
route, its route repair row the slack after that repair before the new
route, and its sign-off row the sign-off command's slack at ss in func.
The ECO rows give slack at 13.333 ns.

R028 is ``make route-global`` on commit 475b7bd, then ``make
route-global``, ``make route-repair``, ``make finish gds``, the base sign-off
run and the project's own scripts on commit a5cbfa4, on a machine whose
build folder started empty (record R028). Its placement and clock trees equal R026's, since the
abstract changes neither. Its global route row is the route stage's, after
its repair, its detailed route row the extraction that the route repair
stage read, its route repair row the slack after that repair on the kept
guides, and its sign-off row the sign-off command's slack at ss in func,
hold the worst of all modes and corners. R028a and R028b are trial global
routes of ``make groute`` on the detailed placement, before the clock trees:
R028a on R028's own placement, R028b with column 2's two trigger patterns
held in halves of the center channel (record R028).

R029 is ``make route-global`` and ``make route`` on commit 0073dab, then
``make route-repair``, ``make finish gds``, the base sign-off run and the
project's own scripts on commit b62de62, on R028's build folder (record
R029). Its placement is R028b's. Its rows read as R028's; the antenna round
row gives the router's markers after the route repair stage's antenna round,
and the sign-off row the markers of that route. R029a to R029c are trial
global routes of the merge unit's placement from R028b's scan database, at
four threads (record R029): cells padded by one and by two sites, and a
target density of 0.50.

R031 is the route repair stage of commit d7c39d5, run on its own on R029's
route stage database and extraction, then ``make finish gds``, the base
sign-off run and the project's own scripts (record R031). Its rows read as
R029's. R031a to R031d are trials on R029's build folder (record R031): R031a the
router's rounds continued on R029's route stage database, stopped after
round 7; R031b the route repair stage of commit 1dcb51f, which routes only
the changed nets and their neighbours, stopped after round 3; R031d the
route stage with 30 router rounds, stopped in round 11 with its database
not written, so its detailed route row gives the markers after round 10.
R031e and R031f are the clock tree stage on R029's stitched database with
the tree builder's clustering bounded to 100 um, and to 40 um and 12
sinks. R031c, antenna repair on the global route, has no row; its figures
are in the record.

R032 is the route repair stage of commit 2178023 (slew and capacitance
margins in the repair, and an antenna round that routes only the diodes'
nets and their neighbours), run on its own on R029's route stage database
and extraction as R031 was, then ``make finish gds``, the base sign-off run
and the project's own scripts (record R032). Its rows read as R031's; the
antenna round was stopped in its second router round, and the rows give
the database written before it. R032a to R032d are trial global routes
from R029's synthesized netlist at four threads: a wider east end (R032a),
with the merge region at 0.42 (R032b), a still wider one (R032c), and the
unchanged flow (R032d). R032e to R032g (blockage stripes, stopped in
placement) and R032h (antenna jumpers) have no row; their figures are in
the record.

R034 is ``make finish gds`` on commit 2888611 from the floorplan on, then
the base sign-off run on commit a84d46b and the project's own scripts
(record R034). Its route repair row gives setup on the extracted
parasitics after the repair, +0.214 ns before it. R034a is a trial at four
threads with the trigger patterns' cells padded, taken to the route
stage's global route.

R035 is one ``make signoff`` of commit 8942431 from an empty build folder,
the release run of release 1.0 (record R035). Its base repeats R034 at
every stage, so only the route stage, its route repair and the sign-off
have rows. The ECO rows give slack at 13.333 ns: round 1's repair row is
its projection after resizing, and its routed row the ECO sign-off's
slack, which rounds 2 and 3 leave as it is. R035b is the clock tree stage
alone on R035's stitched database with the gate hub (commit 6f2ad0c).

R036 is ``make finish gds`` of commit d054817, with column 2's window copy
held between its patterns, stopped in the router's first rounds (record
R036).

R037 is ``make finish gds`` of commit e2292d6 (the psf_queue RTL and the
clock gate hub) from global placement on in R036's build folder, then
``make signoff`` there (record R037). Its route repair stage stopped on a
pin without access point and routed every wire again.

R040 is ``make signoff`` of commit 48e9a8e on R039's build folder, with the
ECO chain stopped in its first round (record R040). R040a is the same flow
in a clone at six threads with the pattern fanout buffers left free, to the
route stage's detailed route. R041 is ``make signoff`` of commit 48bad76 in a
new clone, stopped in its route repair stage's antenna round; its flow
changes are reverted. R040b, antenna repair on R041's overflowing global
route, has no row; its figures are in record R040.

R039 is ``make signoff`` of commit 0bc4ef9 from an empty build folder,
restarted from detailed placement on commit d8f48b8 after the route stage
stopped on RSZ-3006, and stopped in the router's third round (record R039).
R039a, global routes of R035's clock tree database with the south macros
moved, has no row; its figures are in the record. R039b is commit 48e9a8e's
flow in a clone at six threads, to the route stage's global route.

R038 is ``make route-repair`` of commit 41a1a85 on a copy of R037's build
folder, with the pin access retry (record R038). R038a is a trial at four
threads with column 2's patterns stacked, taken to the route stage's global
route.

R042 ran its flow on commit be5f578, and its sign-off rows are the runs
repeated on commit a530bf5, which changes no input of the flow (record
R042). Its ECO row is round 3's sign-off, rounds 2 and 3 having changed
nothing after round 1.

R043 ran its flow on commit f8df830, and its sign-off row is the run on
commit c99f366, which changes no input of the flow (record R043). Its ECO
row is round 3's sign-off, run on commit e4c439b, which changes only the
ECO rounds' route.

R044 is ``make signoff`` of commit b3000e2 on R043's build folder, from the
new route clean stage on, with its ECO chain (record R044). Its route clean
row gives the router's markers after the stage.

R033 is ``make finish gds`` on commit 3db8a62, the merge unit in group
slices, stopped in its route repair stage (record R033). R033a is a trial
global route of commit 148ccf2 (the same RTL) at four threads; R033b and
R033c are trials at four threads with both ends at a density of 0.30, and
with that and a target density of 0.50, the second taken straight to the
route stage's global route. R033d, antenna repair on R033b's route stage
global route, has no row; its figures are in the record.

R030 ran ``make proofs`` with the queue mutant's new proof and no flow stage,
so it has a record but no row.

R027 ran the SRAM pin access test of ``make -j3 pin-access`` (one macro on
an empty die) and read R026's reports; it ran no flow stage of the block,
so it has a record but no row.
