========
Bus plan
========

Every record crosses the die twice: from the west pins to its bank on the
arrival trunk, and from its bank to the east pins on the readout trunk. Each
crossing is split by one station, so that every bank sees the same number of
stations and the latency does not depend on the bank. The trunk station
stands in the middle of the band. The readout station stands east of it,
under the macros of banks 5 and 6, so that the trunk to the lanes does not
run beside the other trunks through the middle of the band. This page gives where each station is placed, which of these places
the layout flow enforces, which layers the trunks use and the longest
unbuffered wire. The pipeline edges are those of the specification and plan,
section Pipeline and latency.

Coordinates are in um from the core origin (south-west corner of the core,
275.40 x 137.70 um, as the flow builds it from run 003 on). The bank rows are
33.6 um high, so the band between them runs from y 33.6 to 104.1, and its
centre is at (137.70, 68.85). North pair ``k`` spans x from 29.96 + 56.77 k to
84.57 + 56.77 k; banks 2k and 2k+1 stand in it, and banks 8+2k and 9+2k in
the south pair below. The specification and plan, section Floorplan, gives
the macro positions.

Station regions
===============

Every register of a pipeline station stands in a box of its own, and the
bus-plan check compares each station's registers with its box on the
routed layout. The registers are found by their synthesized instance names
(the Makefile's ``*_PATTERNS``), and the port and bank patterns are taken
inside each port's or bank's instance.

The flow holds the stations in their boxes in two ways. The trunk station,
the readout station, the lane output registers and the completion input
register are placement regions, as from run 003. Every other station is
laid out by the placement stage itself: after the first global placement,
its registers are put into its box at half density, on the rows nearest
the band and in the order that the placement gave them, clear of the
macros and their halos and 2 um inside the box's edges. They stay locked
there while the scan chains are stitched and the timing-driven placement
places the rest of the design around them, and are released for
legalization and repair. Regions would not serve for these: the placer
keeps every cell that is not in a region out of the region's box, and with
a region for every station the wire length grew by a quarter to a half,
global routing overflowed, and the hold buffers found no room in the bank
boxes (runs 019 to 022).

Boxes are in um from the core origin. Bank ``j = 2k + h`` of the north row
stands in pair ``k`` on its west (``h`` = 0) or east half, with
``x0 = 29.96 + 56.77 k + 27.305 h``, and bank ``8 + j`` takes the same place
in the south row. The counts are registers on the routed layout of run
055, and the share is their cell area over the box.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 36 7 7

   * - station
     - edge
     - box (x0, y0) to (x1, y1)
     - registers
     - count
     - share
   * - ``port_0`` to ``port_3``
     - 0
     - (0.0, 82.7) to (15.0, 94.7), (0.0, 70.7) to (15.0, 82.7),
       (0.0, 55.0) to (15.0, 67.0), (0.0, 43.0) to (15.0, 55.0)
     - ``port_*``, ``ready_n``, ``accept``, ``skid_*`` and ``trace_load`` of
       that ingress port
     - 151 each
     - 31%
   * - ``west_arrival``
     - 1, 2
     - (17.0, 48.6) to (48.0, 89.1)
     - read stage and word copy, lookup registers, side slots and drop
       pulses of all ports; credit counters, pointers and turn bits of the
       arrival arbiters
     - 1,214
     - 35%
   * - ``trunk_station`` (region)
     - 3
     - (125.7, 59.85) to (149.7, 88.1)
     - station slots, bank numbers and valid bits; mid-die credit registers
     - 389
     - 21%
   * - ``bank_0`` to ``bank_7``
     - 4, F+3
     - (x0, 89.1) to (x0 + 27.305, 137.7)
     - arrival register (``head_*``), arrival queue with its count and write
       index, read data register and its valid bit
     - 623 each
     - 17%
   * - ``bank_8`` to ``bank_15``
     - 4, F+3
     - (x0, 0.0) to (x0 + 27.305, 48.6)
     - the same
     - 623 each
     - 17%
   * - ``lane_grant``
     - F+1
     - (119.7, 48.6) to (155.7, 59.85)
     - issue registers, lane state and credits, bank busy flags, arbiter
       pointer, burst node and group, sideband (``wait_*``) registers
     - 370
     - 33%
   * - ``readout_station`` (region)
     - F+4
     - (194.0, 59.85) to (218.0, 71.85)
     - ``station_*`` of each lane's readout
     - 332
     - 42%
   * - ``shared_input``
     - none
     - (220.0, 48.6) to (266.4, 89.1)
     - every register of the shared input but the completion input
     - 1,904
     - 37%
   * - ``lane_output`` (region)
     - F+5
     - (266.4, 38.0) to (275.4, 104.1)
     - ``lane_*`` of each lane output queue
     - 328
     - 20%
   * - ``completion_input`` (region)
     - none
     - (266.4, 28.0) to (275.4, 38.0)
     - ``cpl_valid_q``, ``cpl_group_q`` of the shared input
     - 9
     - 4%
   * - ``ahb_slave``
     - none
     - (11.44, 107.7) to (17.44, 137.7)
     - every register of the AHB slave and its half of the crossing
     - 90
     - 18%

Some registers have no station and are placed freely: the configuration
unit (386 registers), the two reset synchronizers, the trace flag of the
launch unit, the readout select of each lane (one cycle ahead of the
readout station), the slots, pointers, counts and ``taken`` flags of the
lane output queues (2,008 registers) and, in each bank, the bin table, the
chunk list and the burst registers. The spare flops of the spare cell
islands (``spare_*``) have no station either. They are fixed in their
islands before placement and carry no data until a change uses them. The
configuration registers serve all four node tables,
the AHB crossing and the trace events of every bank and lane, and have no
latency bound. A bank's other registers stand in its channel beside the
box, where the fill loop keeps them close to the arrival register.

Each port's 75 pins take a span of the west edge beside its box (port 0 at
the top), and the scan inputs, ``scan_en`` and ``scan_mode`` take y 67.0 to
70.7, between ports 1 and 2.

The placement stage fills a box at half density, at two thirds or four
fifths where half density does not fit (the lane grant box takes two
thirds), and stops if a pattern matches no register or a box cannot hold
its registers at four fifths. The bus-plan check fails on a register
outside its box, on a station region that the layout lacks or that differs
from the table by more than 0.01 um, on a region that the table does not
give, on a pattern that matches nothing, and on a register that is in no
station and not named free above.

Boxes changed from the first plan
---------------------------------

* The port registers have a box for each port instead of one shared strip,
  and the skid slot, which loads only from the port register, stands with
  them.
* The west arrival region is (17.0, 48.6) to (48.0, 89.1) in place of
  (15.0, 42.0) to (29.9, 95.7), whose rows hold 740 um2 once the node
  tables' halos are taken out; it holds 1,214 registers.
* A bank's box is the half of its pair on its macro's side, from 15 um into
  the band to the core edge, so that its registers can stand either in the
  band strip or in the channel beside the macro. The first plan gave 20 um
  of band and 12 um of channel.
* The planned lane grant box, (125.7, 47.85) to (149.7, 59.85), overlapped
  the boxes of banks 11 and 12. It stands directly below the trunk
  station's column, 36 um wide, where the readout station stood until run
  045.
* The shared input, about 1,900 registers, has a box at the east end of the
  band, (220.0, 48.6) to (266.4, 89.1), above its store. Until run 045 it
  stood at x 165.4 to 215.4, across the macros of banks 5 and 6, with the lane
  queues east of it. Its own nets then took about 700 of the horizontal
  tracks at x 195 um in the band, on top of the three trunks, and the global
  route overflowed in a column there from the south to the north core edge
  (record 043_floorplan).
* The lane output queues, about 2,000 registers, have no box. With a box of
  their own they also took 300 to 500 tracks at their middle wherever they
  stood, and the band east of the middle has no room for both boxes. Placed
  freely, their registers stand between the readout station and the lane
  outputs: in run 045, 1,080 in the band (194 of them inside the shared
  input's box), 713 in the channel of pair 3 and the north-east corner of
  the north row, and 215 in the south row. No channel exceeds 41% density.
  Nothing bounds their wires any more; the longest ran 130 um from the
  readout station to a slot and 90 um from a slot to a lane output register.
* The shared input's box holds its own registers at 37% of its area, but
  all placed cells cover 74% of it in run 045, and 268 of the 1,666 tracks
  of global-route overflow lie in it.
* The readout station stands at x 194.0 to 218.0 in place of 125.7 to 149.7,
  under the macros of banks 5 and 6. The trunk from it to the lanes then
  starts east of the middle and no longer runs beside the arrival and readout
  trunks from x 150 to 195 um.
* The lane output and completion input regions are 9 um wide in place of
  15 um. The lane output registers covered 12% of the wider strip, and the
  room is given to the shared input's box. They stay within 9 um of the
  east core edge, about 11 um from the pins on the die edge.
* The AHB slave stands in the lookup channel between the north node tables,
  below its pins, since the bank boxes cover the channel of pair 0.
* The trunk station reaches up to y 88.1, 1 um short of the north bank
  boxes, in place of 83.85. At 12 um tall its 389 registers covered half
  of the box, and every one of them has its data input and output on a
  held trunk net. The trunk wires that end there and pass over it filled
  M4 across the box (63 of the 88 tracks beside one pin carried other
  nets' wires), so a register's pin found no free M4 beside it and its
  wire ran up to 4.1 um on M3 to the box's edge (run 024). With the box
  16.25 um tall no held trunk net left the planned layers for more than
  0.6 um (runs 028 and 033). From run 055 the box also takes the readout
  station's old place below it and is 28.25 um tall, down to the lane grant
  box. With the readout station moved east, a held arrival net still ran
  3.52 um on M2 and M3 in the 16.25 um box after the repeat stage's
  reroute (run 054); over the taller box the registers cover 21% of it,
  and no held net leaves the planned layers for more than 0.36 um.

Trunks and layers
=================

================================ ====== =========== ==========
trunk                            bits   horizontal  vertical
================================ ====== =========== ==========
arrival, west region to station  372    M4, M6      M5, M7
arrival, station to banks        372    M4, M6      M5, M7
readout, banks to station        512    M4, M6      M5, M7
readout, station to lanes        332    M4, M6      M5, M7
credit returns, requests, grants 120    M4          M5
================================ ====== =========== ==========

The arrival trunk carries four slots of 93 bits (record 64, node 8, limits or
fan-out 14, trace 1, bank 4, broadcast 1, valid 1). From the station all four
slots run past every bank, and each bank takes the slots addressed to it. The
readout trunk joins every bank's read data register through a one-hot select
that is registered one cycle before the station (the select registers stand
freely, at x 160 to 200 um in run 045). Planned as a distributed AND-OR, it
is a 64-bit bus per lane on each side of the readout station, which takes
the twelve banks west of it from one side and the four east banks and the
shared input from the other. The node, group,
last and trace fields come from the launch unit in the middle, so the trunk
from the station to the lanes is 4 x 83 bits. Horizontal runs are in the band
between the bank rows, and the vertical taps drop into the bank boxes.

Signals route on M2 to M7. M8 and M9 carry power only, and the pins are on
M4 and M6 (west and east) and M5 (north and south).

Layers in the flow
------------------

A trunk net is any net on a combinational path from the registers at one
end of a trunk to the data inputs of the registers at the other end, so it
includes the logic between them. Before global routing, the route stage
gives every such net of the four data trunks whose pins span more than
20 um (width plus height of the box round the centres of its pins) the
layer range M4 to M7. The router then runs it horizontally on M4 and M6 and
vertically on M5 and M7, the preferred directions of those layers. A buffer
that repair puts on such a net later passes the range on to the net behind
it. The range is saved with the database, so the incremental routes of the
ECO stage keep it too. make lists these nets from the clock-stage layout
with ``scripts/trunk_nets.py``, which finds trunk nets exactly as the
bus-plan check does. The list takes nets over 18 um, because the route
stage's repair still moves cells a little after it is made.

Trunk nets of 20 um or less are the slot muxes, the readout select and the
logic beside the station registers, and they keep the full signal range. We
do not hold them because the route did not close when we did. Half of the
18,444 trunk nets span under 6 um. They are densest in the readout select
south-east of the readout station, where placement also put many of the
bank read data registers. Held to M4 to M7, each of their pins needed a via
stack up to M4 there, and the detailed router stopped with 411 markers,
most of them in that area. Holding only the nets over 10 um still left 201
markers. The route closed with the 20 um limit.

The control wires of the last row (credit returns, launch requests and
grants) have no range and are not judged. Their nets pass through the
banks' and the launch unit's own logic, where they share nets with the data
trunks, so register names alone do not separate them.

The bus-plan check fails on wire of a held trunk net that leaves the
planned layers, that is wire below M4, horizontal wire on M5 or M7, or
vertical wire on M4 or M6. It allows two kinds:

* Pin access, within 1 um of the net's own pins. Cell pins are on M1 and
  M2, so a held net leaves M4 to M7 at each pin. In run 018 all but 38 um
  of the 1,149 um of such wire on held nets lies within 0.25 um of a pin.
* Jogs elsewhere, in connected runs of at most 1 um. In crowded places the
  router steps between tracks on M2 and M3, in pieces of up to 0.43 um in
  run 018.

It also fails on wire above M7 and on an unrouted trunk net. The fault
``trunk_layer`` of the sign-off configuration moves the longest M6 run of a
held net (63.65 um) to M2, and the check fails on it.

Run 018 is the route and ECO stages with the layer ranges, on the
clock-stage layout of run 014, which the rebuild reproduced unchanged. The
table compares the two layouts by the check and the flow's own logs. Shares
are of routed length, and each range spans the four data trunks.

============================================= ================ ================
figure                                        run 014          run 018
============================================= ================ ================
held nets, horizontal length on M4 and M6      84.7 to 89.6%    99.4 to 99.9%
held nets, vertical length on M5 and M7        52.9 to 81.1%    98.7 to 99.3%
all trunk nets, horizontal on M4 and M6        82.2 to 86.0%    92.0 to 96.8%
all trunk nets, vertical on M5 and M7          42.0 to 69.7%    72.9 to 84.1%
held nets, off the plan beyond pin access      24,146 um        34.4 um
longest such run                               35.0 um          0.43 um
global-route overflow (tracks)                 83               203
detailed-route markers                         0                0
detailed-route time                            18 s             98 s
setup and hold slack after the ECO stage       +47.8, +3.0 ps   +44.6, +3.1 ps
============================================= ================ ================

The layout of run 014 fails the check, with 5,790 runs longer than 1 um.
The overflow of run 018 lies where the held trunks meet the station boxes
and the readout select (x 118 to 158 um, y 38 to 98 um), because the
trunks no longer take M2 there. The detailed router still closes it. The
slack figures are the ECO stage's own, on the flow's extraction. They are
not sign-off figures.

With every station in its box (run 024) the trunks were longer and the
band more crowded, and held nets of the two arrival trunks stepped off the
planned layers in jogs of up to 4.2 um on M2 and M3. The worst stood in the
trunk station, whose registers covered half of a 12 um tall box while the
trunk wires that end there or pass over it filled M4 across it. The box is
now 28.25 um tall (section Boxes changed from the first plan). The repeat
stage (section Longest unbuffered segment) also routes again any held net
that still leaves the planned layers beyond the allowance, together with
the nets whose M3 to M5 wires pass within 1 um of that run. On the final
layout (run 055) held nets keep 99.6 to 99.9% of their horizontal length
on M4 and M6 and 98.3 to 99.6% of their vertical length on M5 and M7, and
the longest run off the planned layers beyond pin access is 0.36 um
(0.49 um in run 033).

The band's 70.5 um hold 1,469 M4 tracks (0.048 um pitch) and 1,102 M6
tracks (0.064 um pitch), of which 986 are free of the M6 power straps. The
global router uses 75% of each. The table gives the routed wires that cross
the band's busiest vertical cut on each layer, counted by
``scripts/cut_demand.py`` on the route stage's DEF (record 043_floorplan
has the count by source and by bank row).

======= ============================ ============================
layer   run 033 (before)             run 055 (this plan)
======= ============================ ============================
M2      576 at x 180 (37% of free)   500 at x 120 (32%)
M4      1,094 at x 190 (75%)         989 at x 120 (67%)
M6      864 at x 195 (88%)           815 at x 130 (83%)
======= ============================ ============================

The busiest cuts are now in the trunk station, where the arrival trunk
comes in from the west region and leaves again to the west banks, so that
it crosses twice (844 of the 1,674 M4 and M6 wires at x 130 um).

Longest unbuffered segment
==========================

A segment is a wire from one buffer (or flop) to the next. We take its delay
as the driver's Liberty delay into the wire plus the next input, plus the
wire's Elmore delay ``R_w (C_w / 2 + C_in)``. The wire values are the ASAP7
platform's layer RC settings, and the buffers are RVT cells from the kit's
SS Liberty (0.63 V, 100 C) at 40 ps input slew:

======= ====================== ===================== ======================
layer   resistance (ohm/um)    capacitance (fF/um)   use
======= ====================== ===================== ======================
M4      20.31                  0.189                 horizontal trunks
M5      19.30                  0.172                 vertical taps
M6      11.86                  0.176                 horizontal trunks
M7      12.53                  0.147                 vertical taps
======= ====================== ===================== ======================

=========== ========= ==============================================
buffer      input     delay (ps) into 5.8, 11.5, 23.0 and 46.1 fF
=========== ========= ==============================================
BUFx4f      0.95 fF   43.0, 50.8, 69.0, 106.2
BUFx12f     2.18 fF   35.9, 39.5, 45.3, 56.9
=========== ========= ==============================================

Each delay is the larger of rise and fall.

We allow a segment 8% of the cycle, 100 ps, so that a trunk stage of about
200 um with its logic keeps more than half the cycle as slack. Driven by the
smallest trunk buffer (BUFx4f) into another BUFx4f, a segment reaches 100 ps
at these lengths:

======= ========================== =============================
layer   length at 100 ps (BUFx4f)  longest unbuffered segment
======= ========================== =============================
M4      119 um                     100 um
M5      130 um                     100 um
M6      148 um                     140 um
M7      165 um                     140 um
======= ========================== =============================

The limits are rounded down from these lengths. They also keep the driver's
output slew under 100 ps, well inside the library's 320 ps limit. With
BUFx12f the same limits give 68 ps on 100 um of M4 and 71 ps on 140 um of
M6. From run 013 on, every repair step also buffers wires over 80 um, and
from run 024 on over 60 um. The route and ECO stages repeat that
after timing repair, which can take a length buffer out again. The
bus-plan check measures each trunk net along its routed wire from the
driver to the farthest sink and adds up the share of the limit that each
layer's length takes (wire on M1 to M3 counts at the 100 um of M4). A net
over 100% fails. In run 018 the longest trunk segments are 88 to 122 um,
and none takes more than 91% of its limit. In run 024, with every station in its box
and wires over 60 um buffered, three trunks had segments over their
limits, the longest 170 um (126%) on the trunk from the readout station to
the lanes, with 122 um of it on M7.

Every one of those nets was a detour of the router, not a register at the
far end of a tall box. Driver and farthest sink stood 15 to 57 um apart,
and the routed path was 2.3 to 6.7 times that, leaving the band to the
north or south, some of it as far as the core's edge. The global router's
overflow lay in one column, x 180 to 220 um, from the south to the north
edge of the core. The macros of banks 5 and 6 (and 13 and 14) stand side by
side there, so in the bank rows only M6 crosses that column, and inside the
band M6 was 92% full at x 195 um, 422 of its crossings held trunk nets
(run 024). A held net that met the full column went round it. The shared
input's box stood across that column, and its own nets took about 700 of
the band's tracks there. With the box at the east end, the lane queues
placed freely and the readout station east of the middle (section Boxes
changed from the first plan), the column is clear. The route stage's
global route ends 2,606 tracks over the adjusted capacity in run 055 in
place of 6,617 (1,666 in run 045), and the rest lies in the shared input's
box and in the band strips of banks 2, 3, 10 and 11 beside the trunk
station (``runs/wgc_congestion.png``). The aim of no overflow is not met.

A repeat stage between routing and the ECO stage therefore measures every
trunk net of the route stage's DEF with the check's own functions, and puts
a BUFx4 on each path at 90% of its limit or more, where the path's share is
halved and clear of macros and station regions. The buffer drives the loads
beyond that point, its net takes the trunk layers, only the new cells are
legalized, and the split nets are routed again. The stage fails if a trunk
net is still over its limit. In run 033 it put in 79 repeaters. With the
column clear, no trunk net was over its limit after the route stage in run
055 (the highest at 90.3%), and the stage put in one repeater, on that
path. The longest trunk paths of the final layout take 74% (west arrival),
71% (station to banks), 89% (banks to readout station) and 70% (readout
station to lanes) of their limits. The stage stays as a guard. ``runs/wgc_trunks.png`` draws the held trunk
nets of the final layout by layer.

Trunk budgets
=============

Each trunk's longest path runs between the far corners of its two boxes, the
enforced ones where there are any and the planned ones otherwise. Its
horizontal part is on M6 in segments of at most 140 um, and its vertical part
on M7, each driven by a BUFx12f. The flop is an SDFHx1 (clock to output
about 100 ps, setup 55 ps), and the logic is counted at about 50 ps a level
(AO22x1 at SS). OCV is 5% of the data path.

==================================== ============ ============ ============ ============ ============
item (ps)                            west lookup  station to   station to   bank to      readout
                                     to station   farthest     shared       readout      station to
                                                  bank         input        station      east lane
==================================== ============ ============ ============ ============ ============
distance (horizontal + vertical, um) 134.7 + 41.9 129.2 + 88.1 140.7 + 39.5 188.0 + 77.9 81.4 + 44.3
segments (M6 + M7)                   1 + 1        1 + 1        2 + 1        2 + 1        1 + 1
clock to output                      100          100          100          100          100
logic                                300          200          200          250          110
horizontal wire                      69           67           96           110          51
vertical wire                        40           51           40           48           41
OCV                                  25           21           22           25           15
setup                                55           55           55           55           55
uncertainty                          40           40           40           40           40
**total**                            **629**      **534**      **553**      **628**      **412**
slack of 1,250                       621          716          697          622          838
==================================== ============ ============ ============ ============ ============

The logic on each path is the arbitration and credit check that make the
station's valid bits (six levels; the data bits have none), the bank's slot
select (four levels), the readout AND-OR over 17 requesters (five levels), and
the lane queue's bypass and hold muxes (two levels). Every trunk stage closes
with more than half a cycle to spare in this estimate, so the spare edges of
the pipeline are not spent. The readout station east of the middle makes
the path from the west banks 59 um longer and the one to the lanes 68 um
shorter. Each wire delay is the driver's Liberty delay into the wire plus
the Elmore delay of its segments, with the values of section Longest
unbuffered segment. The west column keeps the first plan's longer
distances (132.7 + 39.5 um with the boxes as built). The trunk station to
the shared input is not one of the check's trunks; its nets are judged
where they share the branch to the banks. The readout select takes a
further path, from its registers through the farthest bank's AND gate to
the station (about 340 um), which is about 700 ps by the same method.

Placement (run 003, slow corner, ideal clocks, placement parasitics) measured
less slack on the arrival trunk than this estimate, but still more than a
quarter of the cycle. The worst path from the lookup registers to the trunk
station had 335.5 ps of slack and the worst from the station to the banks
288.8 ps. The block's worst path (41.1 ps) was logic depth inside the launch
arbiter, not a trunk.

The other long wires close in one cycle the same way. The bank launch
requests to the lane grant register and the grants back to the banks run
about 200 um, the bank credit returns about 190 um to the mid-die register
and about 175 um on to the west counters, and the lane credit returns about
190 um from the lane queues' ``taken`` flags to the launch unit with no
register between (far corners of the boxes above, with the lane grant box
standing for the launch unit; the lane queues, which have no box, as placed
in run 045).
Each is a flop, a few levels of logic and two or three segments, at under
500 ps.

Speed grade: 1 GHz
==================

The 1 GHz grade is a new layout of revision 2 at a 1.0 ns core clock, in
release 1.2's outline, pins, macro places and spare-cell islands
(specification and plan, section Speed grade: 1 GHz). It has the same
pipeline edges, stations, trunks and layers as the plan above. What the
shorter cycle changes is the longest unbuffered segment and the trunk
budgets, so we derive both again here, with the wire and buffer values of
section Longest unbuffered segment.

Longest unbuffered segment at 1 GHz
-----------------------------------

We allow a segment 8% of the cycle, as at 800 MHz, which is 80 ps at
1.0 ns. Driven by a BUFx4f into another BUFx4f, a segment reaches 80 ps at
these lengths:

======= ======================== =========================== ============
layer   length at 80 ps (BUFx4f) longest unbuffered segment  800 MHz
======= ======================== =========================== ============
M4      93 um                    80 um                       100 um
M5      101 um                   80 um                       100 um
M6      113 um                   100 um                      140 um
M7      127 um                   100 um                      140 um
======= ======================== =========================== ============

We round as the 800 MHz limits do: each pair of layers (M4 with M5, M6 with
M7) takes the shorter length of the two, rounded down to a multiple of
20 um. At the limits a BUFx4f takes 71.5 ps on 80 um of M4 and 73.3 ps on
100 um of M6, with an output slew of at most 72 ps. With BUFx12f the same
limits give 58 ps on 80 um of M4 and 57 ps on 100 um of M6. Wire on M1 to
M3 counts at the 80 um of M4.

The bus-plan check holds a layout to these limits with ``--grade 1ghz``,
and the repeat stage measures with them when its grade is given
(``--grade 1ghz``, or ``FLOW_BUS_GRADE=1ghz`` in the environment). Its
margin stays at 90% of the limit. The station boxes, the layer rule and
every other rule of the check are the same for both grades. Release 1.2's
final layout (run 055), whose repeat stage used the 800 MHz limits, fails
the grade's limits on one trunk:

=========================== ================= =================
trunk                       800 MHz limits    1 GHz limits
=========================== ================= =================
west lookup to station      74%               94%
station to banks            71%               94%
banks to readout station    89%               116%, 15 nets over
readout station to lanes    70%               93%
=========================== ================= =================

The shares are those of each trunk's path nearest to its limit, from the
check on that layout with and without ``--grade 1ghz``. At the grade's
limits 46 trunk nets of that layout stand at 90% or more, 37 of them on
the readout trunk from the banks. Asked for a plan on that layout, the
repeat stage finds a place for a repeater on each of the 46, where release
1.2's stage placed one, so the grade's layout needs room for many more
repeaters along the readout trunk.

Trunk budgets at 1 GHz
----------------------

The paths are those of section Trunk budgets, between the far corners of
the same boxes, with the horizontal part on M6 and the vertical part on M7
in segments of at most 100 um, each driven by a BUFx12f. The flop, logic,
OCV, setup and uncertainty are counted as there. The estimate uses RVT
cells, as the 800 MHz one does.

==================================== ============ ============ ============ ============ ============
item (ps)                            west lookup  station to   station to   bank to      readout
                                     to station   farthest     shared       readout      station to
                                                  bank         input        station      east lane
==================================== ============ ============ ============ ============ ============
distance (horizontal + vertical, um) 134.7 + 41.9 129.2 + 88.1 140.7 + 39.5 188.0 + 77.9 81.4 + 44.3
segments (M6 + M7)                   2 + 1        2 + 1        2 + 1        2 + 1        1 + 1
clock to output                      100          100          100          100          100
logic                                300          200          200          250          110
horizontal wire                      94           93           96           110          51
vertical wire                        40           51           40           48           41
OCV                                  27           22           22           25           15
setup                                55           55           55           55           55
uncertainty                          40           40           40           40           40
**total**                            **656**      **561**      **553**      **628**      **412**
slack of 1,000                       344          439          447          372          588
slack of 1,250 (800 MHz)             621          716          697          622          838
==================================== ============ ============ ============ ============ ============

Two trunks need a second horizontal segment, which adds about 25 ps each.
The readout select path (about 340 um) needs four segments in place of three
and comes to about 730 ps, and the other long wires of section Trunk budgets
stay under 500 ps. The estimate counts a typical stage's logic, and it is
kinder than the layouts. Release 1.2's worst arrival path, from
``g_ingress[1].u_ingress.coal_valid`` to ``u_arrival.bank_credit[44]``, has
1.02 ns from clock to data in its sign-off, nearly all of it in the grant
count and adder, and would miss 1 ns by about 140 ps. The grade's layout
closes it with synthesis at 1 ns and faster cells (record 063), so every box
of section Station regions is kept and the spare edges are not spent.

The port boxes are kept too. The port register box reaches 15 um from the
west pins and the lane output and completion boxes 9 um from the east core
edge. 15 um of M4 adds about 10 ps to a BUFx2 into a flop, while the grade
leaves 90 to 150 ps less inside the block at the core ports (specification
and plan, section Speed grade: 1 GHz). Those paths must be closed by the cells
between the pins and the port registers, since moving a box gains little.

The estimate is kinder to the arrival trunk than placement was. In run 003
placement measured 335.5 ps of slack from the lookup registers to the trunk
station and 288.8 ps from the station to the banks at 1.25 ns, well under
the estimate. The same paths at 1.0 ns would keep about 85 ps and 39 ps.
These are the paths to watch in the grade's placement. If one of them cannot
close, the ingress path has one spare edge for a station, which changes the
grade's RTL and this plan.
