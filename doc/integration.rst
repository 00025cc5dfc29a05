=================
Integration notes
=================

Each shader engine carries one coalescer (``wgc``), a flat ASAP7 block of
279.72 x 142.02 um, so a chip of eight engines places eight copies. The
block takes records from the shader-export crossbar on its west edge and
gives bursts to the workgroup dispatcher on its east edge, and its AHB-Lite
slave sits on the north edge. Every rule below is stated in full, with the
exact cycle counts, in the interface specification. The pin lists in
``handoff/`` give every pin with its layer, position, clock and budget, and
the figures below come from the final layout of release 1.2 (run 055,
judged by the sign-off run 056) unless another run is named.

Placing the block
=================

The block is built in R0, and only R0 keeps every interface on its own
edge: ingress west, lanes and completions east, AHB-Lite and ``fabric_clk``
north, and ``core_clk`` and ``core_rst_n`` south. The other orientations
move them:

=========== ================================================================
orientation what moves
=========== ================================================================
R0          nothing; the intended orientation
MX          ingress stays west and lanes east, but the AHB-Lite pins and
            ``fabric_clk`` go to the south edge, ``core_clk`` and
            ``core_rst_n`` to the north, and the scan outputs beside the
            south row
MY          ingress and lanes swap edges: records arrive on the east edge and
            leave on the west
R180        both of the above
=========== ================================================================

The west and east pins are on M4 and M6, the north and south pins on M5,
so each stays on a layer that runs across its edge in every orientation.
The bump sites (section Power) repeat under both mirrors, with each rail on
its own columns, so a mirrored copy takes the same bump map. The block's
signals use M1 to M7, M8 and M9 carry its supply straps, and the abstract
blocks M1 to M7 over the whole block, so the top routes over it only on M8
and M9 and must keep clear of the block's own straps there.

Export crossbar
===============

* The four ingress ports are valid/ready on ``core_clk``. The crossbar's last
  station must settle ``in_valid``, ``in_node`` and ``in_record`` within
  810 ps of the clock edge, and it gets ``in_ready`` 810 ps before the next
  edge. ``in_ready`` comes straight from a flop and does not depend on
  ``in_valid``.
* ``in_valid`` need not be held without a transfer. A record is taken at an
  edge at which ``in_valid`` and ``in_ready`` are both 1.
* Records of one node sent on one port are launched in that order. Spread
  the nodes over the ports and the node IDs over the banks
  (``node[3:0] XOR node[7:4]``) to reach four records per cycle. With
  records spread evenly over the 16 banks, from four active nodes in each
  bank, the workload run of the bench measured 3.968 records per cycle.
* At most 64 broadcast records may be exported and unreleased at any time.
  The chip reserves a shared-input entry before a producing thread group
  starts and frees it when the dispatcher has sent the record's last
  completion. Without this the block can deadlock with the groups it waits
  for.

Workgroup dispatcher
====================

* The four launch lanes are valid/ready on ``core_clk`` with 625 ps of output
  and ``lane_ready`` input budget. ``lane_valid`` stays 1 with stable fields
  until the record is taken.
* A burst is one node's records on one lane, back to back, with
  ``lane_last`` on the last. ``lane_group`` holds ``{0, launch number}`` for a
  coalescing burst and ``{1, generation, entry}`` for a broadcast record.
  Bursts of one node may finish out of order on different lanes, and their
  launch numbers, modulo 128, give the order while fewer than 64 coalescing
  launches of the block lie between the node's oldest outstanding burst and
  its newest.
* Completions (``cpl_valid``, ``cpl_group``) settle within 500 ps of the edge,
  one per cycle at most, with no backpressure. A completion returns the
  ``lane_group`` value of a broadcast record. Broadcast throughput is bounded
  by completions: the sum over nodes of rate times fan-out is at most 1.
* After a core reset the dispatcher must drain or cancel every broadcast
  group launched before it and send none of their completions after
  ``core_rst_n`` rises.

Port timing
===========

The budgets count from the block's mean register clock arrival, so the
chip's clock must reach each copy's ``core_clk`` pin with the insertion
delay below added to the budgets' reference. Minimum input delays are 0 ps
and minimum output delays 0 ps. The hold slack that the block keeps at each
port group, at FF with the block's own timing on its extracted parasitics,
is the room that the top has for hold on its side of the pin:

================ ============= ============= ============================
port group       hold at FF    setup at SS   worst hold at
================ ============= ============= ============================
ingress inputs   +8.8 ps       +92.2 ps      ``in_node[26]``
ingress ready    +43.1 ps      +137.9 ps     ``in_ready[3]``
lane ready       +11.2 ps      +125.0 ps     ``lane_ready[3]``
lane outputs     +40.9 ps      +252.7 ps     ``lane_record[250]``
completions      +11.2 ps      +479.3 ps     ``cpl_group[5]``
AHB inputs       +17.5 ps      +999.5 ps     ``ahb_haddr[2]``
AHB outputs      +56.8 ps      +1,044.9 ps   ``ahb_hrdata[0]``
scan inputs      +18.6 ps      +725.1 ps     ``scan_in[15]``
scan outputs     +41.9 ps      +823.9 ps     ``scan_out[26]``
================ ============= ============= ============================

These are the hand-off's own port timing (``port_slacks_func.txt``), with
both corners loaded in one session, in which the budgets' reference
register is chosen over both corners. Sign-off chooses it at each corner
alone, and in run 056 read the input groups' hold at FF between +10.3 ps
(ingress inputs) and +20.1 ps (scan inputs), and the outputs' at +58.5 ps
or more (``runs/056_signoff_excerpts.txt``). The flow repairs hold to the
block's measured need plus a few ps (record 033_hold_buffers), so these
margins are smaller than release 1.0's, which carried 16,219 hold buffers;
each still covers the 4 to 6 ps below.

Hold inside a block has been seen to read 4 to 6 ps worse under a top's flat
timing than alone, which is why the block keeps at least 5 ps everywhere.

Clocks and resets
=================

================ ============================================================
signal           what the chip provides
================ ============================================================
``core_clk``     800 MHz at the south edge; 100 MHz in shift mode
``fabric_clk``   400 MHz at the north edge, asynchronous to ``core_clk``;
                 100 MHz in shift mode
``core_rst_n``   asynchronous, active low, held at least 40 ns (32 core and
                 16 fabric cycles with slower clocks) with both clocks running
``fabric_rst_n`` the same, for the AHB side
================ ============================================================

Insertion delay from the clock pin to the registers and to the SRAM clock
pins, on the final layout with its extracted parasitics and 5% OCV
(``build/handoff/clock_insertion.txt``):

=========== ====== ======== ========== ========== ============ ======
clock       corner sinks    early min  late max   mid spread   skew
=========== ====== ======== ========== ========== ============ ======
core_clk    SS     flops    231.5 ps   315.1 ps   252.5-292.4  39.9
core_clk    SS     SRAMs    201.4 ps   266.6 ps   215.8-248.2  32.4
fabric_clk  SS     flops    65.6 ps    83.6 ps    72.4-76.5    4.1
core_clk    FF     flops    140.9 ps   198.7 ps   152.9-184.5  31.6
core_clk    FF     SRAMs    124.5 ps   174.3 ps   133.7-161.9  28.2
fabric_clk  FF     flops    39.2 ps    51.2 ps    42.9-47.0    4.1
=========== ====== ======== ========== ========== ============ ======

Early and late arrivals carry the 5% derate; mid is their mean, and the
skew is the spread of mid, in ps. The core clock reaches 23,265 flops
(132 of them spare flops) and 38 SRAM clock pins, the fabric clock 94
flops. The SRAM clock gates hang three levels up the register tree, so the
SRAMs are clocked about 40 ps ahead of the flops' mean at SS, which their
data inputs need for hold and their 90 ps of setup slack allows.

Sign-off's port skew, the farthest port register from the mean register
arrival, is 10.8 ps in run 056 against a bound of 62.5 ps. It was 8.2 ps
in run 025 and rose to 19.8 ps in run 041. In run 041 the farthest port
register was the completion input register ``cpl_valid_q`` in the
south-east corner, which the rebuilt tree of run 033 reached through a
BUFx4 with a single load and a BUFx4 leaf with twelve, where run 024's
tree used BUFx8 leaves; it came 18 ps after the mean at SS. On the revised
floorplan the tree is built again, and the farthest port register is a
lane queue count register at +10.6 ps. The ingress port registers, which
run 033's tree reached 10.6 ps ahead of the mean at FF, now come 4.7 ps
after it, which is why their inputs carry more hold buffers (record
054_layout).

The Liberty models give the same clock-tree arcs, with the top's derate
applied (section Hand-off).

Either reset may be applied alone. After ``core_rst_n`` rises, the block
clears its node tables for 256 core cycles with ``in_ready`` low, so every
node is disabled until software writes the node tables again. AHB accesses
get ERROR while the core is in reset and wait during the clear. The slave
also answers with ERROR while its own fabric reset lasts, and it serves
transfers from the fourth fabric edge after ``fabric_rst_n`` rises, so the
AHB master should keep ``ahb_htrans`` IDLE until then. A write is performed
only if ``fabric_rst_n`` was still high at its data edge, and a write cut by
a core reset may be lost whatever its response. Software that needs a write
to land after either reset repeats it.

Test
====

``scan_mode`` is static and 0 in functional mode. It bypasses the reset
synchronizers, so with ``scan_mode`` = 1 the ports close and the logic resets
at the first edge after a reset pin falls. ``scan_en`` is 0 in functional
mode. There are 32 chains, 31 on ``core_clk`` (``scan_in[30:0]``,
``scan_out[30:0]``, about 750 flops each) and one on ``fabric_clk`` (index
31, about 90 flops). Both clocks shift at 100 MHz. Inputs are on the west
edge and outputs on the east edge, with 3.0 ns budgets in shift mode. Five
chains invert from ``scan_in`` to ``scan_out``, and the chains hold 94 to
749 flops (scan flush check, run 055); the 132 spare flops are on no
chain. Within each chain the flops follow the clock tree, branch by branch and leaf by leaf, so a tester's pattern order
comes from the chain lists of the final netlist, not from placement.

Spare cells and metal-only changes
==================================

The block carries 66 islands of spare cells over its standard-cell rows
(specification and plan, section Spare cells), so that a logic fix after
tape-out changes only metal and via masks. Each island holds two scan flops
(SDFHx1), a BUFx12f, an XOR2, an AOI21, an OAI21, two NAND2, two NOR2, two
inverters and a TIEHI and a TIELO cell, and no point of a row is more than
25 um from an island (18.2 um at most in run 055). ``runs/wgc_spares.png``
shows them. Every spare cell is named ``spare_NN_KIND_COPY`` and its island's
tie nets ``spare_NN_high`` and ``spare_NN_low``, so a script finds them by
name. The spare flops are clocked from the ``core_clk`` tree, and every other
input rests on a tie net.

A metal-only change is made as an ECO script on the released database, and
it goes as follows. Revision 2 (the drain control) was made this way, and
the steps below are those that its run showed to work (run record
058_eco_drain).

#. Synthesize the changed RTL, from a patched copy of the sources, and find
   where the change enters the routed netlist. No tool computes the patch.
   Revision 2 compared the two netlists by simulation, register by register,
   and chose in each bank a net whose loads could take a new value of the
   form "net or DRAIN and a few existing nets", checked on fresh random
   states and kept within the net's setup slack. Literals taken from nets
   downstream of the patch point make loops, so they must be excluded.
#. Map the fix to cells of the mix. A fix that needs a cell which no island
   holds, or more cells than the islands within reach can give, is not a
   metal-only change. Keep each patch in one island where it fits, and put
   the latest-arriving input on the last gate.
#. Take the island nearest to the logic it joins. For a signal that many
   places need, such as a new control register, put the register in the
   middle of its loads and drive them through the islands' BUFx12f, one
   for each group. The buffer drives 100 um of M4 in 68 ps at SS.
#. Untie the inputs that the fix uses from their tie net (``spare_NN_low`` or
   ``spare_NN_high``), connect them and the outputs to the design's nets,
   and move the loads of a patched net onto the new gate's output. Inputs
   that the fix does not use stay tied. A spare flop used as a register
   keeps its clock pin on the tree. It joins the nearest chain with metal
   only: it takes over a neighbouring flop's scan input, its enable comes
   from that flop's enable net, and its output feeds that flop's scan
   input, so the chain grows by one flop.
#. Clear dont_touch on the cells and nets that the fix uses, and leave the
   rest of the island as it is.
#. Route only the changed nets. The router's incremental mode reroutes
   neighbours and clock leaves too (a trial moved 69 other nets and changed
   M1 to M7), so every other net is held as special wiring in a scratch DEF,
   the non-default rules' wider spacing is kept by routing blockages, the
   changed nets are routed on M2 to M5, and their wiring is spliced back
   into the base DEF. M1 and V1 always change, since new pins are reached
   through VIA12, and a changed net whose old wiring reached M6 or M7 loses
   those shapes.
#. Sign the result off with a configuration of its own under the same limits.
   Its ``[frozen]`` table starts from the released DEF (sign-off's reader
   cannot take the newer database), keeps the placement, base layers, pins,
   outline, ports and clock tree and the layers M8, M9, V7 and V8, and lists
   the spare cells that the fix uses in ``except`` by name, with a reason.

The timing of a path through a spare cell depends on the new routes, which
sign-off extracts again, and a spare flop's setup and hold are judged like
those of any register.

Power
=====

With the activity of the workload run (all four ports at 3.97 records per
cycle, the block's full rate), the block draws 93.4 mW at TT (run 056), or
133 mA per rail at 0.7 V; eight copies draw about 747 mW. No run drives the
block harder: the workload keeps every port and lane busy, so this is also
the full-load figure. The figure rests on the macros' stated power and
their typical-only Liberty, and is an estimate.

The block is fed from bumps at a 50 um pitch per rail over its area (a
20 um pad each, 11 columns at die x = 14.86 + 25 k with even k for VDD and
odd k for VSS, in rows at die y = 21.01, 71.01 and 121.01; the
specification and plan, section Power). Its static drop limit is 3% per
rail within the block. Run 056 measured 2.05% (14.3 mV) on VSS at node
table 0 and 1.84% (12.8 mV) on VDD at bank 8, so the block uses about two
thirds of the 3%, and the chip's grid and package must keep their own drop
to the copy's bumps under the remaining 1% (7 mV), or the chip must budget
the sum against its own limit.

Hand-off
========

``make handoff`` builds every view from the final layout into
``build/handoff``, after ``make signoff`` has judged that layout, and writes
``manifest.txt`` there with each file's size, checksum, commit and sign-off run.
The views marked committed are also kept in ``handoff/``, and sign-off fails
when a new build differs from them.

===================================== ==========================================
file                                  what it is
===================================== ==========================================
``wgc.gds``                           merged GDS; the SRAMs are empty cells
``wgc_physical.v``, ``wgc.v``         final netlist with scan, and the same
                                      without fill, decap and tap cells
``wgc_ss.spef``, ``wgc_ff.spef``      parasitics by the sign-off extraction's
                                      rules. The two files are byte for byte
                                      the same, because the kit has one set of
                                      RC rules, so the extraction gives one
                                      result for both corners.
``wgc.lef`` (committed)               abstract: size, signal pins as placed,
                                      M8 and M9 straps as supply pins, M1 to M7
                                      blocked
``wgc_ss.lib``, ``wgc_ff.lib``        timing models, each written with its one
(committed)                           corner loaded and no port drivers
``wgc_func.sdc``, ``wgc_shift.sdc``   stand-alone constraints of both modes
(committed)
``pins_*.csv`` (committed)            pin lists: export crossbar, dispatcher,
                                      AHB-Lite, scan, clocks and resets
``model_check.rpt``                   the models against the block, per port
                                      group (2 ps or 1%)
``clock_insertion.txt``               the table above
timing reports, IR reports            sign-off's own, of the same run
``bus_plan.rst``,                     the bus plan and its check on the same
``bus_plan_check.txt``                layout
===================================== ==========================================

The models write their delay arcs without the OCV derate and their checks
with it, as any cell of the kit is used, so the top applies its own 5% cell
derate to the model instances. The stand-alone constraints keep the port
budgets' reference register (``-reference_pin``), so they need the block's
netlist.

Speed grade: 1 GHz
==================

The 1 GHz grade is revision 2 (the drain control) laid out again for a
1.0 ns core clock, in the same die, core, macro places and spare-cell
islands (specification and plan, section Speed grade: 1 GHz). It is a
drop-in part for release 1.2 and revision 2. Its LEF has the same pin
names, layers and shapes, and its pin lists have the same name, order,
edge, layer and position columns, so a copy is placed and wired at the top
exactly as an 800 MHz copy is. Only the pin lists' path columns (cells and
delays from pin to register) are its own. What the block does at its ports
is revision 2's (interface specification, section Speed grade: 1 GHz).
The sections above on placing the block, the export crossbar, the
dispatcher, test and spare cells hold for it, with the budgets below in
place of their 800 MHz figures.

The clocks and port budgets are these, counted as in section Port timing:

=============================== ================= =================
clock or port group             release 1.2,      1 GHz grade
                                revision 2
=============================== ================= =================
``core_clk``                    800 MHz (1.25 ns) 1 GHz (1.0 ns)
``fabric_clk``                  400 MHz           400 MHz
both clocks, shift mode         100 MHz           100 MHz
ingress inputs, ``in_ready``    810 ps            650 ps
lane outputs, ``lane_ready``    625 ps            500 ps
completion inputs               500 ps            400 ps
AHB-Lite inputs and outputs     1.1 ns            1.1 ns
scan inputs and outputs, shift  3.0 ns            3.0 ns
port register skew, at most     62.5 ps           50 ps
=============================== ================= =================

The core budgets keep their shares of the period (65%, 50% and 40%), so the
export crossbar's last station has 160 ps less than with an 800 MHz copy,
and the dispatcher 125 ps less on the lanes and 100 ps less on the
completions. The resets and their 40 ns minimum length
are unchanged.

The grade's hand-off is the same set of views as in section Hand-off, built
from its own final layout into ``build/handoff_1ghz``:

=================================== ======================================
file                                for the grade
=================================== ======================================
``wgc.lef``                         release 1.2's committed abstract;
                                    sign-off holds the grade's build
                                    equal to it
``wgc_ss.lib``, ``wgc_ff.lib``,     the grade's own, committed in
``wgc_func.sdc``, ``wgc_shift.sdc`` ``handoff/1ghz/``
``pins_*.csv``                      committed in ``handoff/1ghz/``, with
                                    release 1.2's pin columns and the
                                    grade's path columns
``wgc.gds``, ``wgc.v``,             the grade's own, built only; the two
``wgc_physical.v``,                 SPEF files are again byte for byte
``wgc_ss.spef``, ``wgc_ff.spef``    the same
``model_check.rpt``,                the grade's own, built only
``clock_insertion.txt``,
``port_slacks_*.txt``, timing and
IR reports
``bus_plan.rst``,                   the bus plan and its check on the
``bus_plan_check.txt``              grade's layout at the grade's segment
                                    limits (bus plan, section Speed
                                    grade: 1 GHz)
=================================== ======================================

The grade's timing views, its hold slack at the inputs and its clock
insertion delay are its own, and must be used in place of release 1.2's.
Its layout, clock tree and hold buffers are new, so the tables of sections
Port timing and Clocks and resets, and the power and drop figures of
section Power, describe release 1.2 and not the grade. A chip that carries
the grade loads the grade's Liberty, SDC and SPEF, adds the insertion delay
of the grade's ``clock_insertion.txt`` to the budgets' reference, and
takes the room for hold at each port group from the grade's
``port_slacks_func.txt``.

Revision 3: lane disable
========================

Revision 3 adds ``LANE_DISABLE`` to the 1 GHz grade by a metal-only change
(specification and plan, section Revision 3: lane disable), so it is a
drop-in part for the grade, revision 2 and release 1.2. Its clocks, port
budgets, pins and hand-off files are the grade's kind, built from its own
layout into ``build/handoff_1ghz_eco``. Its Liberty, SDC and pin lists are
committed in ``handoff/1ghz_eco/``, and its LEF is held equal to release
1.2's. A chip that fuses off a dispatcher queue writes ``LANE_DISABLE``
after each core reset, before any ``NODE`` word, and only then may it tie
that lane's ``lane_ready`` low (interface specification, section Revision 3:
lane disable).

The change follows the steps of section Spare cells and metal-only changes,
with three differences that keep it to seven masks, M1 to M4 and V1 to V3:

* The new wires are routed on M2 to M4 only. A signal that crosses the die
  passes a BUFx12f repeater about every 60 um.
* A net that loses a load keeps its wiring except the shapes on that pin and
  the dead ends that they leave on M1 to M4, and a net that gains a load
  keeps its wiring and gets a branch from its nearest kept wire. Shapes on
  M5 and above stay, even where a cut leaves them without a pin.
* The tie nets of the islands in use are routed again whole, since they lie
  on M1 to M4 and must free the spare pins.
