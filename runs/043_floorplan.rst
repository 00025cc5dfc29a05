043 to 053: the congested column and the floorplan
==================================================

The route stage's global route of run 033 ended 6,617 tracks over the
adjusted capacity (M2 1,857, M4 2,689, M6 2,029; the vertical layers under
20), nearly all of it in one column at x 180 to 220 um from the south to the
north core edge. 79 repeaters held the detours round it inside the segment
limits, and the route stage's own detailed route stopped at 450 markers.

Demand at the column
--------------------

``scripts/cut_demand.py`` counts the routed horizontal wires of the route
stage's DEF that cross a vertical cut, per layer, inside the band (y 33.6 to
104.1) and over each bank row. Trunk wires are found with the bus-plan
check's own trunk tracing; other wires are counted by the module that drives
them (cells without a module name take that of most of their named
neighbours). Free tracks are the layer's tracks in the region less those
under supply straps or, on M2 and M4, over a macro; the global router uses
75% of them. Run 033, cuts from x 160 to 240 um (``python3
scripts/cut_demand.py --def build/wgc/route.def --cuts 160:240:10
--detail``)::

   cut    region    layer tracks free  75%  wires  use    arrival readout readout shared lane  clock others
                                                           trunk   from    to      input  queues
                                                                   banks   lanes
   x  160.0  north row  M4    700    700    525    226   32.3%     92     1     0     0     0    18   115
   x  170.0  north row  M4    700    700    525    167   23.9%     80     2     0     2     0     9    74
   x  180.0  north row  M4    700    700    525    305   43.6%    128     4     5     2     0    15   151
   x  190.0  north row  M4    700      1      0      0    0.0%      0     0     0     0     0     0     0
   x  200.0  north row  M4    700    700    525      7    1.0%      0     0     1     0     0     0     6
   x  210.0  north row  M4    700    700    525    234   33.4%     85     7     1     4     0     2   135
   x  220.0  north row  M4    700    700    525    224   32.0%    119     5     0     0     0    11    89
   x  230.0  north row  M4    700    700    525     96   13.7%     41     0     0     0     0    13    42
   x  240.0  north row  M4    700    700    525    169   24.1%      5     2     0     0     0    27   135
   x  160.0  north row  M6    525    469    351    132   28.1%     78     6     0     0     0    11    37
   x  170.0  north row  M6    525    469    351    102   21.7%     76     3     2     1     0     5    15
   x  180.0  north row  M6    525    469    351    214   45.6%    115    13     6     2     0    12    66
   x  190.0  north row  M6    525    469    351    368   78.5%    183    16     7     4     0    11   147
   x  200.0  north row  M6    525    469    351    285   60.8%    136    12     6     5     0    10   116
   x  210.0  north row  M6    525    469    351    209   44.6%    105     6     1     0     0    10    87
   x  220.0  north row  M6    525    469    351    182   38.8%    116     5     0     0     0     1    60
   x  230.0  north row  M6    525    469    351     54   11.5%     29     4     0     0     0     6    15
   x  240.0  north row  M6    525    469    351     93   19.8%     29     2     0     0     0     5    57
   x  160.0  band       M2   1827   1566   1174    433   27.7%     16    68     3    34     1     8   303
   x  170.0  band       M2   1827   1566   1174    339   21.6%     53    16     2   142     1    20   105
   x  180.0  band       M2   1827   1566   1174    576   36.8%     42    11     0   289     3    18   213
   x  190.0  band       M2   1827   1579   1184    507   32.1%     24     4     0   279     6    10   184
   x  200.0  band       M2   1827   1580   1185    562   35.6%     56    23     0   369     3    17    94
   x  210.0  band       M2   1827   1580   1185    515   32.6%     13     5     0   319     9     8   161
   x  220.0  band       M2   1827   1566   1174    333   21.3%     28     3     3    12    54    26   207
   x  230.0  band       M2   1827   1566   1174    286   18.3%     32     2    15     7   140    13    77
   x  240.0  band       M2   1827   1566   1174    336   21.5%     12     0     8     8   119    17   172
   x  160.0  band       M4   1469   1469   1101    996   67.8%    260   269   166    36     1    33   231
   x  170.0  band       M4   1469   1469   1101    921   62.7%    287   156   177   172     1    38    90
   x  180.0  band       M4   1469   1469   1101   1000   68.1%    230   147   135   275     2    71   140
   x  190.0  band       M4   1469   1467   1100   1094   74.6%    231   125   153   370     4    68   143
   x  200.0  band       M4   1469   1469   1101    955   65.0%    236   117   131   377     2    56    36
   x  210.0  band       M4   1469   1469   1101    975   66.4%    206    84   145   301     4    65   170
   x  220.0  band       M4   1469   1469   1101    892   60.7%    277    58   154    28   122    49   204
   x  230.0  band       M4   1469   1469   1101    863   58.7%    188    56   174    24   249    58   114
   x  240.0  band       M4   1469   1469   1101    871   59.3%     81    20   151    32   244    72   271
   x  160.0  band       M6   1102    986    739    731   74.1%    233   225   158    14     0    15    86
   x  170.0  band       M6   1102    986    739    647   65.6%    236   184   141    56     3    10    17
   x  180.0  band       M6   1102    986    739    731   74.1%    192   137   175   152     3    18    54
   x  190.0  band       M6   1102    986    739    759   77.0%    176   114   164   228     0    23    54
   x  200.0  band       M6   1102    986    739    862   87.4%    178   117   187   326     5    19    30
   x  210.0  band       M6   1102    986    739    730   74.0%    215    98   181   157     1    17    61
   x  220.0  band       M6   1102    986    739    646   65.5%    231    85   169    29    41    14    77
   x  230.0  band       M6   1102    986    739    570   57.8%     86    67   180    32   129    30    46
   x  240.0  band       M6   1102    986    739    651   66.0%     99    27   209    25   149    40   102
   x  160.0  south row  M4    700    700    525    235   33.6%    122     1     0     0     0    16    96
   x  170.0  south row  M4    700    700    525    173   24.7%    100     0     0    16     0     7    50
   x  180.0  south row  M4    700    700    525    306   43.7%    124     6     0    35     0    16   125
   x  190.0  south row  M4    700      1      0      0    0.0%      0     0     0     0     0     0     0
   x  200.0  south row  M4    700    700    525      4    0.6%      0     0     0     3     0     0     1
   x  210.0  south row  M4    700    700    525    184   26.3%     57     3     0    37     0     3    84
   x  220.0  south row  M4    700    700    525    252   36.0%    115     4     0    36     0    11    86
   x  230.0  south row  M4    700    700    525    127   18.1%     44     1     0    55     0     8    19
   x  240.0  south row  M4    700    700    525    135   19.3%     16     0     0    41     0     9    69
   x  160.0  south row  M6    525    463    347    165   35.6%     98     5     1     0     0     6    55
   x  170.0  south row  M6    525    463    347    112   24.2%     81     2     3     9     0     4    13
   x  180.0  south row  M6    525    463    347    218   47.1%     94    15     3    35     0     4    67
   x  190.0  south row  M6    525    463    347    336   72.6%    161    36     3    88     0     3    45
   x  200.0  south row  M6    525    463    347    260   56.2%    127    19     2    78     0     2    32
   x  210.0  south row  M6    525    463    347    212   45.8%    102    13     0    34     0     2    61
   x  220.0  south row  M6    525    463    347    168   36.3%     85    13     0    25     0     6    39
   x  230.0  south row  M6    525    463    347     87   18.8%     31     5     0    29     0     3    19
   x  240.0  south row  M6    525    463    347     94   20.3%     20     0     0    29     0     1    44
   x  180.0  north row  M4    700    700    525    305   43.6%    128     4     5     2     0    15   151
   x  190.0  north row  M6    525    469    351    368   78.5%    183    16     7     4     0    11   147
   x  180.0  band       M2   1827   1566   1174    576   36.8%     42    11     0   289     3    18   213
   x  190.0  band       M4   1469   1467   1100   1094   74.6%    231   125   153   370     4    68   143
   x  200.0  band       M6   1102    986    739    862   87.4%    178   117   187   326     5    19    30
   x  180.0  south row  M4    700    700    525    306   43.7%    124     6     0    35     0    16   125
   x  190.0  south row  M6    525    463    347    336   72.6%    161    36     3    88     0     3    45

Inside the band, M6 is 87% used at x 200 um and M4 75% at x 190 um, both at
or above what the global router is given. The three trunks take about 1,000
of these wires at every cut east of the middle: the arrival trunk to the
east banks, the readout from them, and the trunk from the readout station,
then in the middle, to the lanes. The shared input's own nets add up to 700
more where its box (x 165.4 to 215.4) stood across the column: its
registers, queue gates and read muxes, whose wires reach across the box. In
the bank rows only M6 crosses the macros of banks 5 and 6 (and 13 and 14),
and the arrival trunk's branches between those banks fill 73 to 79% of it
at x 190 um. A held net that met the full column went round it. The lane
queues' box took 300 to 400 wires at its middle (x 230 to 240 um), where the
trunks were lighter.

Floorplans tried
----------------

Each run changed the station boxes of the bus plan on run 033's
synthesized netlist; macros, outline and pins stayed. Runs 043 to 053 were
built to the route stage at 4 threads (043 and 044 at 8); runs 045 and 053
went on through the repeat and ECO stages at 6 threads (run 045's placement
came out the same at 4 and 6). They were judged on the
route stage's two global routes (before and after its repair), the setup
and hold slack after that repair, and the markers left by its own detailed
route. The stage runs its detailed route in the same script, so every run
also reached it; none was carried on to sign-off.

=== ================================================== ========== ========= ======== =======
run change                                             overflow   setup,    route    decided
                                                       (tracks,   hold      stage
                                                       before /   after     markers
                                                       after      repair
                                                       repair)    (ps)
=== ================================================== ========== ========= ======== =======
033 reference                                          7,290 /    +33.4,    450
                                                       6,617      +8.6
043 shared input east (220.0 to 260.4) above its       3,079 /    -22.9,    190      no
    store, lane queues west of the column (155.7 to    7,483      +9.7
    193.0)
044 043 with the readout station at x 194 to 218       3,939 /    +49.2,    341      no
                                                       5,426      +0.2
045 044 without the lane queues' box, shared input     1,588 /    +45.5,    90       adopted
    box to x 266.4, lane output strip 9 um wide        1,666      +9.7
046 044 with the M6 straps at 10.8 um pitch            3,546 /    +1.1,     180      no
                                                       4,448      -23.6
047 045 without the shared input's box                 1,057 /    -115.0,   152      no
                                                       1,679      +8.8
048 045 with the shared input from x 214, readout      2,346 /    +30.5,    138      no
    station at x 188 to 212                            2,626      +9.2
049 045 with the trunk station at x 52 to 76           1,004 /    -92.6,    64       no
                                                       1,446      +11.4
050 045 with the trunk station at x 88 to 112          clock      stage     n/a      no
                                                       stage      failed
051 045 with the M6 straps at 10.8 um pitch            1,679 /    +10.4,    82       no
                                                       1,484      +10.0
052 045 with routability-driven global placement       as 045     as 045    90       no
053 045 with a 55% density limit over the shared       2,081 /    +14.8,    78       no
    input's box during global placement                1,060      +7.0
=== ================================================== ========== ========= ======== =======

Run 043 moved the shared input beside its store, which cleared the column,
but the lane queues west of it sat where all three trunks run, and the
trunk to the lanes went into their box and back out east; repair made the
overflow worse and setup missed. Run 044 put the readout station between
the lane queues and the shared input; the trunk to the lanes then ran west
into the queues and back east (651 wires at x 195). Run 045 gave the lane
queues no box: the placer put their registers in the channels of banks 6,
7, 14 and 15 and in the north-east corner, between the readout station and
the lane outputs, and the column cleared. Moving the trunk station west
(run 049) removed the arrival trunk's double crossing of the middle but cost
93 ps of setup on the arrival trunk to the east banks; run 050 stopped in
the clock stage, whose chain walk reported chain 15 ending before its
scan output. The same stop met the spare cells' trial on this floorplan:
repair had put a clock inverter (CKINVDCx16) on a scan hop, which the walk
did not take for an inverter; it does from commit d5a78f5. Thinner M6
straps (runs 046 and 051) and a density limit over the shared input (run
053) moved the overflow around without removing it; run 053 also failed
the bus-plan check (port registers outside their boxes, jogs over 1 um).
Routability-driven placement (run 052) changed nothing, since the placer
never reached its congestion check.

Run 045, same cuts (the rows' M4 and the band's M2 are omitted; none
exceeds 45%)::

   cut    region    layer tracks free  75%  wires  use    arrival readout readout shared lane  clock others
   x  160.0  north row  M6    525    469    351    129   27.5%     71     8     0     0     0     6    44
   x  170.0  north row  M6    525    469    351     74   15.8%     62     2     0     0     0     2     8
   x  180.0  north row  M6    525    469    351    120   25.6%     86     1     0     0     0     6    27
   x  190.0  north row  M6    525    469    351    183   39.0%    130     1     0     0     0     1    51
   x  200.0  north row  M6    525    469    351    155   33.0%    128     1     0     0     0     1    25
   x  210.0  north row  M6    525    469    351    158   33.7%     91    15     2     0     1     4    45
   x  220.0  north row  M6    525    469    351     94   20.0%     33    15     5     0     5     3    33
   x  230.0  north row  M6    525    469    351    100   21.3%     41     6     9     0    15    14    15
   x  240.0  north row  M6    525    469    351    139   29.6%     20     5    21     0    38    17    38
   x  160.0  band       M4   1469   1469   1101    921   62.7%    279   256     0     3     2    32   349
   x  170.0  band       M4   1469   1469   1101    825   56.2%    215   314     0    11     2    14   269
   x  180.0  band       M4   1469   1469   1101    897   61.1%    266   295     0    28     1    34   273
   x  190.0  band       M4   1469   1467   1100    799   54.5%    215   272     0    45     1    32   234
   x  200.0  band       M4   1469   1469   1101    661   45.0%    206   159    48    48     3    14   183
   x  210.0  band       M4   1469   1469   1101    832   56.6%    287    91   150    46    25    42   191
   x  220.0  band       M4   1469   1469   1101    740   50.4%    175    86   157    93    30    36   163
   x  230.0  band       M4   1469   1469   1101    856   58.3%     90    56   114   367    90    89    50
   x  240.0  band       M4   1469   1469   1101    900   61.3%     67    23    87   345    85   102   191
   x  160.0  band       M6   1102    986    739    676   68.6%    238   299     0     1     1    11   126
   x  170.0  band       M6   1102    986    739    656   66.5%    231   325     0     5     2    11    82
   x  180.0  band       M6   1102    986    739    712   72.2%    272   264     0    14     3    13   146
   x  190.0  band       M6   1102    986    739    705   71.5%    260   310     0    16     4    21    94
   x  200.0  band       M6   1102    986    739    659   66.8%    239   281    47    13     4    19    56
   x  210.0  band       M6   1102    986    739    677   68.7%    252   169   107    17    11    23    98
   x  220.0  band       M6   1102    986    739    538   54.6%    171    86   159    29     9    17    67
   x  230.0  band       M6   1102    986    739    631   64.0%    123    61   184   180    26    22    35
   x  240.0  band       M6   1102    986    739    711   72.1%    106    54   184   211    53    34    69
   x  160.0  south row  M6    525    463    347    143   30.9%     76     5     0     0     0     9    53
   x  170.0  south row  M6    525    463    347     82   17.7%     73     3     0     0     0     3     3
   x  180.0  south row  M6    525    463    347    128   27.6%     88     1     0     0     0     6    33
   x  190.0  south row  M6    525    463    347    190   41.0%    136     0     0     0     0     0    54
   x  200.0  south row  M6    525    463    347    169   36.5%    137     2     0     0     0     0    30
   x  210.0  south row  M6    525    463    347    152   32.8%    101    14     0     0     0     1    36
   x  220.0  south row  M6    525    463    347    128   27.6%     62    13     0     1     1     1    50
   x  230.0  south row  M6    525    463    347     67   14.5%     24     6     1    27     2     0     7
   x  240.0  south row  M6    525    463    347     99   21.4%     19     4     7    39     8     3    19
   x  190.0  north row  M6    525    469    351    183   39.0%    130     1     0     0     0     1    51
   x  160.0  band       M4   1469   1469   1101    921   62.7%    279   256     0     3     2    32   349
   x  180.0  band       M6   1102    986    739    712   72.2%    272   264     0    14     3    13   146
   x  190.0  south row  M6    525    463    347    190   41.0%    136     0     0     0     0     0    54

What stays open
---------------

No floorplan of the three (043, 044, 045) met the aims judged at global
route. Run 045, the best, still ends 1,666 tracks over the adjusted
capacity, its detailed route stops at 90 markers, and one held trunk net is
over its limit before the repeat stage. The column is clear; the rest
lies in the shared input's box (x 220 to 250 um), where its registers and
logic fill 80 to 90% of the rows, and in the band strips of banks 2, 3, 10
and 11 beside the trunk station, where the arrival trunk comes in from the
west and goes out again to the west banks (86% of M6 at x 130 um). Relieving
the station needs the trunk station further west, which run 049 showed
costs the arrival trunk to the east banks its setup margin, and the band
has no other room for the shared input.
