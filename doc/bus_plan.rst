========
Bus plan
========

Every record crosses the die twice: from the west pins to its bank on the
arrival trunk, and from its bank to the east pins on the readout trunk. Each
crossing is split by one station in the middle of the die, so that every
bank sees the same number of stations and the latency does not depend on the
bank. This page fixes where each station may be placed, which layers each
trunk uses, and the longest unbuffered wire. The flow keeps each placed
station inside its box, and the bus-plan check compares the placed and routed
design with the tables below. The pipeline edges are those of the
specification and plan, section Pipeline and latency.

Coordinates are in um from the core origin (south-west corner of the core,
303.68 x 149.68 um). North pair ``k`` spans x from 47.00 + 58.72 k to
103.72 + 58.72 k; banks 2k and 2k+1 stand in it, and banks 8+2k and 9+2k in
the south pair below.

Station regions
===============

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - station
     - edge
     - box (x0, y0) to (x1, y1)
   * - ingress port register, port 0
     - 0
     - (0.0, 90.5) to (15.0, 107.5)
   * - ingress port register, port 1
     - 0
     - (0.0, 73.5) to (15.0, 90.5)
   * - ingress port register, port 2
     - 0
     - (0.0, 56.5) to (15.0, 73.5)
   * - ingress port register, port 3
     - 0
     - (0.0, 39.5) to (15.0, 56.5)
   * - node-table macros (fixed)
     - 1
     - ports 0 and 1 at x 15.0 and 31.0, y 107.68; ports 3 and 2 at x 15.0 and 31.0, y 0.0
   * - west arrival region: lookup registers, side slots, arbiters, credit counters
     - 2
     - (15.0, 42.0) to (47.0, 107.6)
   * - trunk station and mid-die credit registers
     - 3
     - (139.84, 78.0) to (163.84, 90.0)
   * - arrival register, arrival queue and read data register of north bank j = 2k + h (h = 0 west, 1 east of pair k)
     - 4, F+3
     - (x0, 96.0) to (x0 + 28.36, 128.0), x0 = 47.0 + 58.72 k + 28.36 h
   * - the same for south bank 8 + j
     - 4, F+3
     - (x0, 21.68) to (x0 + 28.36, 53.68)
   * - lane grant register
     - F+1
     - (139.84, 54.0) to (163.84, 66.0)
   * - readout station
     - F+4
     - (139.84, 66.0) to (163.84, 78.0)
   * - lane output registers (queue heads)
     - F+5
     - (288.68, 41.0) to (303.68, 112.0)
   * - rest of the lane output queues
     - none
     - (240.0, 62.0) to (288.68, 96.0)
   * - completion input register
     - none
     - (288.68, 28.5) to (303.68, 38.5)
   * - shared input
     - none
     - (240.0, 53.68) to (288.68, 62.0) and (279.88, 0.0) to (295.32, 41.0)
   * - AHB slave and fabric half of the crossing
     - none
     - (0.0, 108.0) to (15.0, 149.68)

The pair pitch of 58.72 um is two banks of 28.36 um plus the 2 um gap, so
each bank owns the half of its pair on its macro's side, from the band strip
(20 um wide, beside the row) to 12 um into the channel. Its bin table,
launch queue and chunk lists stand in the rest of its half of the channel.
The configuration unit and the age tick divider have no station and are
placed freely.

Trunks and layers
=================

================================ ====== =========== ==========
trunk                            bits   horizontal  vertical
================================ ====== =========== ==========
arrival, west region to station  372    M4, M6      M5, M7
arrival, station to banks        372    M4, M6      M5, M7
readout, banks to station        512    M4, M6      M5, M7
readout, station to lanes        324    M4, M6      M5, M7
credit returns, requests, grants 120    M4          M5
================================ ====== =========== ==========

The arrival trunk carries four slots of 93 bits (record 64, node 8, limits or
fan-out 14, trace 1, bank 4, broadcast 1, valid 1). From the station all four
slots run past every bank, and each bank taps the slots addressed to it. The
readout trunk is a distributed AND-OR: each lane has a 64-bit bus in the west
half and one in the east half, which every bank's read data register joins
through its select, and the two halves meet in the readout station. The
node, group and last fields come from the launch unit in the middle, so the
trunk from the station to the lanes is 4 x 81 bits. Horizontal runs are in
the band between the bank rows, and the vertical taps drop into the bank
boxes on M5 and M7. M1 to M3 stay local, and M8 and M9 carry power only.

The band's 82.5 um hold about 1,720 M4 tracks (0.048 um pitch) and 1,290 M6
tracks (0.064 um pitch), about 2,800 once the power straps are taken out. The
busiest cut is just east of the middle, where the arrival trunk (372), the
east half of the readout trunk (256), the trunk to the lanes (324) and the
control wires (120) cross it: about 1,070 tracks, or 38%.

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
M6.

Trunk budgets
=============

Each trunk's longest path runs between the far corners of its two boxes. Its
horizontal part is on M6 in segments of at most 140 um, and its vertical part
on M7, each driven by a BUFx12f. The flop is an SDFHx1 (clock to output
about 100 ps, setup 55 ps), and the logic is counted at about 50 ps a level
(AO22x1 at SS). OCV is 5% of the data path.

==================================== ============ ============ ============ ============
item (ps)                            west lookup  station to   bank to      readout
                                     to station   farthest     readout      station to
                                                  bank         station      east lane
==================================== ============ ============ ============ ============
distance (horizontal + vertical, um) 148.8 + 48.0 140.0 + 68.3 140.0 + 62.0 163.8 + 46.0
segments (M6 + M7)                   2 + 1        2 + 1        2 + 1        2 + 1
clock to output                      100          100          100          100
logic                                300          200          250          110
horizontal wire                      98           96           96           102
vertical wire                        41           46           45           41
OCV                                  27           22           25           18
setup                                55           55           55           55
uncertainty                          40           40           40           40
**total**                            **662**      **559**      **610**      **466**
slack of 1,250                       588          691          640          784
==================================== ============ ============ ============ ============

The logic on each path is the arbitration and credit check that make the
station's valid bits (six levels; the data bits have none), the bank's slot
select (four levels), the readout AND-OR over 17 requesters (five levels), and
the lane queue's bypass and hold muxes (two levels). Every trunk stage closes
with more than half a cycle to spare, so the spare edges of the pipeline are
not spent.

The other long wires close in one cycle the same way. The bank launch
requests to the lane grant register and the grants back to the banks run
214 um, the bank credit returns 208 um to the mid-die register and 197 um on
to the west counters, and the lane credit returns 222 um from the east
queues to the launch unit with no register between. Each is a flop, a few
levels of logic and two or three segments, at under 500 ps.

All delays here are estimates from the tables above. The routed design's
timing replaces them, and the bus-plan check holds the routed trunks to the
boxes, the layers and the segment limits.
