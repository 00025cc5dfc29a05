027 to 032: trunk segments and layers
=====================================

Run 024's layout failed the bus-plan check in two ways. 25 held trunk nets
had a routed path over the segment limit, the worst ``_034657_`` at 170.0
um (126%, 122.1 um of it on M7), and three runs of held arrival-trunk
wire left M4 to M7 for longer than the plan's 1 um (4.22 um on M2 and M3 of
``_047886_`` in the west arrival region and 4.13 um of ``_014696_`` in the
trunk station).

Cause of the long segments
--------------------------

Every one of the 25 nets is a detour of the router, not a register at the
far end of a tall box. The driver and the farthest sink of each lie 15 to
57 um apart (Manhattan), mostly in the band between x 160 and 240 um, but
the routed path is 2.3 to 6.7 times longer. ``_034657_`` runs from (165.7,
64.3) to (205.0, 64.0): its wire goes down on M7 to the core's south edge,
east on the M6 track over the south bank macros, and up again. Of the 25,
15 leave the band to the north, 9 to the south and one stays in it, and 31 nets were
already over their limit after the route stage's own detailed route, so
the ECO round did not cause them.

The global-route congestion shows why. Nearly all of its overflow lies in
one column, x 180 to 220 um, from the south to the north edge of the core,
with peaks at x 190 and 207 (the picture ``wgc_congestion.png`` draws it on
the final layout). There the macros of banks 5 and 6 (and 13 and 14) stand
side by side, 19 um wide, so in the bank rows only M6 crosses that column.
Counted on run 024's routed wires, the cut at x 195 um is crossed by 973
nets on M4 and 878 on M6 inside the band, and by 701 on M6 over the macros.
M6 in the band holds about 950 tracks once the power straps are taken out,
so it is 92% full, and 422 of those M6 crossings are held trunk nets. The
shared input's own logic, whose box straddles the cut, takes another 315
crossings on M4 and M6. A held net that meets a full column goes round it
through the bank rows, up to the core's edge.

Cause of the jogs
-----------------

In the trunk station, 63 of the 88 M4 tracks between the pin of
``_014696_`` (y 78.3 um) and the point where its wire reached M4 (y 82.6
um) carried wires of other nets across the pin's x, and the spacing and
via rules around them take most of the rest. The station's 389 registers
covered half of its 24 x 12 um box, and each has its data input and output
on a held trunk net, so the trunk wires that end there and pass over it
fill M4. The register's output ran on M3 to the box's edge. In the west arrival
region, M2 and M4 were crowded by the port wires from the west pins.

Runs
----

=== ============================================= ============ ======== ========= ========== ========
run change                                        global-route segments longest   jogs over  ECO stage
                                                  overflow     over     segment   1 um       setup,
                                                  (tracks)     limit                         hold (ps)
=== ============================================= ============ ======== ========= ========== ========
024 reference                                     7,036        25       126%      3 (4.2 um) +16.6,
                                                                                             +15.0
027 global-route adjustment 10% on M4 to M7       699          25       140%      3 (4.3 um) +6.4,
                                                                                             +15.1
028 trunk station 16.25 um tall                   6,583        20       116%      0 (0.5 um) +24.0,
                                                                                             +15.0
029 028, adjustment 10% on M5 to M7               327          70       145%      0 (0.6 um) +13.7,
                                                                                             +13.8
030 028 with the repeat stage                     6,583        0        90%       0 (0.5 um) +23.9,
                                                                                             +15.0
=== ============================================= ============ ======== ========= ========== ========

Overflow is over the adjusted capacity after the route stage's repair; in
every run each edge still had free tracks. Segment and jog figures are the
bus-plan check's on the final DEF. Runs 027 to 029 were built at 6 threads
and run 030 at 8; run 028's route stage gave the same global route at 6 and
at 8 threads.

Run 027 let the global router use 90% of M4 to M7 in place of 75%. Its
overflow fell tenfold and the held nets' vertical wire by 10 to 15%, but
the detours stayed: as many nets were over their limit, and the worst one
was longer. Run 029 did the same on M5 to M7 alone, which carry no cell
pins, on run 028's floorplan: with more room on M7 the router took longer
vertical detours, 70 nets were over their limit, and the flow's setup slack
fell by 10 ps. Both settings were left out, and the route stage keeps 25%
on M2 to M7.

Run 028 makes the trunk station reach up to y 88.1, 1 um short of the
north bank boxes, so that its registers cover 37% of it. No held net then
leaves the planned layers for more than 0.52 um, setup slack after the
ECO stage rose by 7.4 ps, and 20 nets were still over their limit.

Run 030 adds the repeat stage between routing and the ECO stage. It
measures every trunk net of the route stage's DEF with the bus-plan check's
own functions and puts a BUFx4 on each path at 90% of its limit or more,
where the path's share is halved, away from macros and station regions. The
buffer drives the loads beyond that point, its net gets the trunk layers,
only the new cells are legalized, and the split nets are routed again. It
also routes again any held net with wire off the planned layers beyond the
plan's allowance, together with the nets around that wire. On run 024's
layout it took the 4.2 um jog in the west arrival region down to 1.0 um,
and left the one in the trunk station at 3.0 um; that case needed the
taller box of run 028. In run 030 it put in 67 repeaters and had no net to
route again::

   trunk_repeaters: build/wgc/route.def: 20548 trunk nets, 67 over 90% of their limit, 21 over it; highest 117.6% on net13729
   repeat: 67 repeaters inserted
   trunk_repeaters: build/wgc/repeat.def: 20616 trunk nets, 0 over 90% of their limit, 0 over it; highest 89.5% on net12591

The bus-plan check passed on run 030's final DEF with no item failed, the
longest path at 90% of its limit (114.7 um on ``net12591``, readout lanes)
and the longest run off the planned layers 0.62 um.

Runs 031 and 032
----------------

Sign-off's electrical check on run 030 (``--only slack,electrical``)
failed on 211 scan enable pins, the worst at 476 ps against the 320 ps
limit: an INVx2 drove 51 scan enable pins of bank 14. The functional mode
that the flow times holds ``scan_en`` constant, so repair saw no edges on
the enable tree and had merged its leaves in the placement stage. Run 031
kept the leaves' buffers and nets from repair; the merged nets were gone,
but five pins of long leaves stayed at 342 ps, and repair moved bank and
lane grant registers up to 13 um out of their boxes in the clock stage (the
check failed five station items). Run 032 put those registers back into
their boxes before each legalization after repair, and tried two more
rounds of the repeat stage's reroute with wider neighbourhoods: the held
nets off the planned layers went from 10 to 6 and then 7, so the rounds
were left out.

The flow now lifts the enable's case while slew, load and wire repair runs,
keeps the tree's cells through timing repair (record 033_hold_buffers), and
brings station registers back into their boxes. Run 033 passed the
bus-plan check with every item, and sign-off's slack and electrical checks
(setup +71.2 ps, hold +8.8 ps, no slew miss).

What stays open
---------------

The repeaters sit on the detours; they don't remove them. The detoured
paths carry a buffer each, and the column at x 180 to 220 um is as full as
before. Relieving it needs the bank macros of pairs 2 and 3 apart, or
fewer horizontal nets across it (the shared input box moved off the cut),
which is a change of the floorplan that these runs did not try.
