Macro orientation, halos and station regions
============================================

Made from commit 639ab5b with uncommitted changes to the Makefile,
constraints/wgc.sdc, flow/lib/scan.tcl, flow/wgc/floorplan.tcl and
flow/wgc/place.tcl, on the same synthesis as run 002.

Changes
-------

The north row now stands in R0 and MY and the south row in MX and R180, so
that every macro's data pins face the band while each bank pair still faces
its channel. The node tables follow the same rule (ports 0 and 1 north, 3
and 2 south), and the shared store stands in R180. The rows are cut with the
plan's 2 um halo.

The station registers are found by their synthesized names:

================== ==================================================== =========
region             registers                                            count
================== ==================================================== =========
port registers     ``port_*``, ``ready_n`` and ``accept`` of each           304
                   ingress port
trunk station      the station slots and valid bits of ``u_arrival``,       389
                   and the mid-die credit registers
readout station    ``station_*`` of each lane's readout                     332
lane output        ``lane_*`` of each lane output queue                     328
completion input   ``cpl_valid_q``, ``cpl_group_q`` of the shared input       9
================== ==================================================== =========

The middle stations take the bus plan's boxes by their offsets from the
centre of the band, since the outline is smaller than the plan's first one.
The completion pins were given their own span just above the shared store,
and the lane and scan-out pins spans of their own, so that the edge regions
lie beside their pins. The scan swap now puts each scan flop into the group
of the flop it replaces, and the place stage stops if a region is empty
after the swap. A pattern that matches nothing stops the floorplan; this was
seen once with a wrong trunk pattern::

    Error: floorplan.tcl, 228 no instance matches u_arrival.trunk_register_*

Results
-------

The floorplan check passes every item. Slow-corner timing at placement,
ideal clocks, scan flops and clock gates in:

============================ ===================== =====================
item                         run 002               run 003
============================ ===================== =====================
WNS, TNS on ``core_clk``     +120.3 ps, 0          +41.1 ps, 0
worst end point              ``lane_credit[11]``   ``u_arbiter.after_pointer[13]``
hold, fast corner            -7.3 ps               -12.3 ps
design area                  19,931 um2            19,971 um2
utilization                  53%                   53%
floorplan check              4 items failed        passed
============================ ===================== =====================

The hold figures are before any hold repair, with ideal clocks. In run 003
26 scan inputs and 338 other end points miss hold, the worst scan input by
12.3 ps and the worst other (an ingress port register fed from its pin) by
7.9 ps.

Worst setup slack by start and end unit (the 20,000 worst end points):

=================================== ========== =========
from, to                            worst (ps) end points
=================================== ========== =========
launch unit to its arbiter pointer  +41.1      17
inside the launch unit              +56.6      244
inside the shared input             +151.4     1,385
inside the banks                    +153.3     5,574
inside the arrival unit             +154.0     70
ingress pins to port registers      +159.3     296
arrival trunk (station to banks)    +288.8     8,903
lookup registers to trunk station   +335.5     259
=================================== ========== =========

With the registers held in their boxes, WNS fell by 79 ps, but the trunks
keep more than a quarter of the cycle. The worst path is logic depth in the
launch arbiter: from ``u_launch.read_first[14]`` through 30 cells to
``u_arbiter.after_pointer[13]``. About 90 ps of it is wire at the start,
because ``read_first`` also drives its bank's read address and is pulled
towards the bank. The goal at placement (no worse than -62 ps) is met, so
no buffering, Vt change or RTL change was made. The SLVT share stays at 0%.

We also tried ``repair_timing -setup -setup_margin 20`` on this placement in
a scratch session, without writing it back. It took WNS from +41.1 to
+89.5 ps at the same area, but swapped the threshold of 5,083 cells, resized
3,365 others and rebuilt 470 logic cones, which the equivalence check would
then have to prove. Since the placement goal is met without it, we leave
setup repair to the clock-tree stage, which is not written yet.
