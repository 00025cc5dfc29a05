058 to 061: the drain control as a metal-only ECO
==================================================

A bin whose node has age limit 0 closes only when it fills or is evicted,
so at the end of a work graph, or before the chip saves a context, it can
wait without bound. Revision 2 adds the register ``CONTROL`` with its bit
``DRAIN`` and the new ``ID`` (interface specification, section Revision 2),
and it is made as the first change after tape-out would be made: on the
routed database of release 1.2, with spare cells and the metal and via
layers only, and signed off under a configuration of its own
(``signoff/wgc_eco.toml``, same limits, a ``[frozen]`` table). Runs 058 to
061 are its sign-off runs on the layouts that ``make eco`` built from
release 1.2's final database as the mapping was corrected.

Mapping onto the spare cells
----------------------------

The RTL change is small (``eco/drain/rtl.patch``), but synthesis had merged
each bank's early-close term into its close-select logic, so no net of the
routed netlist carries it. The patch points were found by simulation
(``scripts/eco_map``): both netlists, the routed one and the one synthesized
from the patched RTL, were simulated from the same random register states,
and for every net of a bank's close logic we asked whether its loads could
take a new value of the form "net or (DRAIN and up to four existing nets)",
or "net and not (...)", such that every register of the bank then has the
next state of the patched RTL. The existing nets had to arrive earlier than
the patched net's slack allows, and none could lie downstream of it. Each
choice was then checked on two fresh sets of random states; the first
search, at 256 states, gave choices that failed this check in 12 of 16
banks, and one that made 13 loops, so it was run again at 1,024 states
(4,096 for bank 6) with both rules. The choices are kept in
``eco/drain/bank_patches.json``, and ``make eco-map`` writes the edit list
``eco/drain/edits.tcl`` again from them byte for byte.

The spare cells in use, by function:

===================================== ====== ==================================
function                              cells  islands
===================================== ====== ==================================
drain register (SDFHx1)               1      26
root buffer and 8 group buffers       9      26, 06, 10, 19, 27, 33, 39, 45, 47
bank patches, 3 to 7 cells a bank     82     03, 10, 13, 14, 19 to 21, 25 to 28,
                                             30, 31, 38 to 40, 42, 47, 49, 50
write decode and next state           14     04, 05, 10, 11
ID and ``CONTROL`` read-back          13     01, 04, 05, 10, 11
**total**                             119    27 of 66 islands
===================================== ====== ==================================

``eco/drain/edits.tcl`` names each of them with its function. By kind they
are 44 INVx2, 27 NOR2, 19 NAND2, 11 OAI21, 7 AOI21, 10 BUFx12f
and one SDFHx1; 805 spare cells stay unused, and 39 islands are untouched.
The register stands in island
26, in the middle of the banks; the first layout had it beside the
configuration unit in the north-west corner, and its weak output (SDFHx1,
1.84 ns of slew into 113 fF) drove the whole die, 806 ps short of the
period. The longest new wire is the root net ``eco_drain_n_root``: 371 um in
all, driven by ``spare_26_buf_0`` (BUFx12f) beside the register, to the
eight group buffers; its worst slew is 220 ps at SS on the flow's
extraction. The write decode uses two existing exact address terms (word
bits 9:8 and 7:4) and sits beside the configuration unit; its next state
travels the 151 um to the register through ``spare_04_buf_0``. The
register's own feedback and the read-back take the output of the group
buffer in island 10, near the configuration unit. The register takes the
scan input of ``g_bank[12].u_bank.trace_close`` (6.1 um away), its enable
from that flop's enable net, and feeds that flop's scan input in turn, so
chain 11 grows from 746 to 747 flops and now inverts.

Routing and masks
-----------------

Only the changed nets were routed. The router's incremental mode was tried
first on a trial edit: it rerouted 69 other nets, 17 of them clock leaves,
and changed M1 to M7. So every other net was held as special wiring in a
scratch DEF, with blockages that keep the clock's non-default spacing (a
first route broke it in five places), the changed nets were routed on M2
to M5 with 0 violations, and their wiring was spliced back into the base
DEF. The comparison with release 1.2 (``scripts/def_layer_diff.py``)::

   components: 201049 in base, 201049 in eco, 0 changed
   nets: 83544 in base, 83663 in eco, 119 added, 0 removed, 127 with changed connections, 127 with changed wiring
   M6: 118 shapes removed, 0 added
   M7: 48 shapes removed, 0 added
   layers with changed shapes: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   new wires closer to a non-default-rule net than its spacing: 0

The change costs 13 masks: M1 to M7 and V1 to V6. M1 and V1 change at
every new pin, since the router reaches pins through VIA12. M6, M7, V5 and
V6 change only by removals: 17 of the changed nets had run there and were
routed again below M6. Keeping those nets' wiring with a range up to M7 was
tried; the router then added shapes on M6 and M7 too, so the count did not
fall, and the simpler route stayed. M8, M9, V7 and V8 are unchanged, as the
``[frozen]`` table holds.

Sign-off runs
-------------

Run 058 (first layout) failed five checks: 13 combinational loops through
the patches (structure, equiv, gatesim, power and IR), 548 setup misses of
up to -233 ps, and ``frozen`` could not read its start database (sign-off's
reader does not take the layout tool's newer schema; the start is now the
DEF). The loops came from existing nets downstream of the patch point, the
misses from the register's place and from late nets in the patches.

Run 059 passed 25 checks, setup and hold among them, and failed five::

   FAIL  gatesim      final/test=drain,seed=12: register 414 reads 00000000, expected 00000001
   FAIL  equiv        1 registers of the synthesised netlist have no partner: u_config.drain_request
   FAIL  frozen       120 frozen.except names that match no change
   ERROR record       runs/signoff.csv has no row for wgc_eco

The next state of the register took its reset from a net that matched the
core reset in the simulation only, and its write enable was cut by the
fabric reset, which the sequencer's clear does not do to a write under way.
Both were fixed (the reset tree below the scan bypass, and the enable from
the address, state and write registers), and the synthesized netlist now
names the new register after its spare flop, so that equivalence pairs the
two. No kept item reports a spare cell, so ``except`` was removed.

Run 060 passed equivalence (now paired by name), the RTL check (paired by
function), frozen, setup and hold, and was stopped after 14 minutes on
one failure::

   FAIL  electrical   slew/func/SS: 3 pins over; worst spare_05_nor2_1/B 0.3453 ns (at most 0.32)

The root net ran 425 um from the middle of the die to the configuration
unit's corner, where the register's feedback and the read-back took it.
Those two loads now take the nearest group buffer's output, and the root's
worst slew fell from 365 to 220 ps on the flow's extraction.

Run 061 is the whole sign-off of that layout with ``--record``.

It gave SIGNOFF PASS (``build/signoff/wgc_eco``, excerpts in
``runs/061_signoff_excerpts.txt``)::

   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        11 of 11 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgc_eco: 30 passed; not applicable: antenna, levels, faults, record

The bench's drain run measured ``drain_cycles`` -4 (bound 0) on the patched
RTL, and every run passed on the synthesized and the final netlist from
three random starts and from all ones. The project's own checks pass on
the layout: floorplan (119 spare cells in use and 805 unused, 39 islands
untouched), SLVT 0.0%, four-state reset on the RTL and the final netlist,
scan flush (chain 11 of 747 flops), bus plan (0 items failed).
``scripts/eco_mutants.sh`` killed the six mutants of the changed lines.

The new paths: the paths from the register to the banks had +212 ps on the
flow's extraction, and the next state's path from the address registers
+12 ps there (sign-off reports only the worst path of each group). Hold
stays +9.4 ps at FF; the scan hop into the register's neighbour has +34 ps
on the flow's extraction.

The worst setup path of the revision, +46.4 ps at SS in run 061, is not a
bank's close path. It lies in the configuration unit, from the link's state
register ``u_config.u_link.state[1]`` through the register-write decode and
the saturating adder of ``DROPPED`` to ``u_config.dropped[14]``::

   Startpoint: u_config.u_link.state[1]$_SDFFE_PP0P_
   Endpoint: u_config.dropped[14]$_SDFF_PP0_
       2    9.4103    0.1282    0.1446    0.4635 v u_config.u_link.state[1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
       4   11.3231    0.1496    0.0919    0.6205 v _068399_/Y (NOR2x1_ASAP7_75t_R)
                                          0.0464   slack (MET)

In release 1.2 the same path had +200.3 ps, and the worst path into that
register +164.8 ps (from ``access_address[4]``); the block's worst paths
were the ingress inputs at +92.5 ps (run 056). The change hung two
spare-cell inputs on nets of this path, far from their drivers:

============ ======================== ======================= ============= ============= ===============
net          driver                   added pin               its function  load, fF      driver's delay
============ ======================== ======================= ============= ============= ===============
``_023037_`` ``state[1]`` QN, SDFHx1  ``spare_11_inv_0/A``,   ``CONTROL``   0.59 to 9.41  84.0 to
                                      64 um away              read-back                   144.6 ps
``_027766_`` ``_068399_``, NOR2x1     ``spare_05_nand2_1/B``, write decode  3.80 to 11.32 43.6 to 91.8 ps
                                      35 um away
============ ======================== ======================= ============= ============= ===============

The slower edges (slew from 28.6 to 128.2 ps and from 61.6 to 149.5 ps)
slow the next gates as well, ``_068260_`` (INVx1) by 29.8 ps and
``remap14881`` (AND3x2) by 12.9 ps. The path's data arrive 154.2 ps later
in all (152.4 ps in these four gates and the flop, 1.4 ps of clock
arrival), and its slack falls by 153.9 ps. The banks' close paths come
next at +49.2 ps (``age_q`` to a burst slot gate of bank 3), where the
worst path into the same gate had +207.1 ps in release 1.2. The figures
of both layouts come from a timing script of our own, with the sign-off's
libraries, constraints and SS extraction read from the output folders of
runs 056 and 061; it gives the same worst slacks as sign-off, +92.5 and
+46.4 ps.

Before and after
----------------

Figures of run 056 (release 1.2) against run 061 (revision 2), from the two
sign-off reports and the project's checks:

================================= ================ ================
figure                            run 056          run 061
================================= ================ ================
setup slack at SS                 +92.5 ps         +46.4 ps
setup, link state to ``DROPPED``  +200.3 ps        +46.4 ps
hold slack at FF                  +9.4 ps          +9.4 ps
hold at the ingress inputs, FF    +10.3 ps         +10.2 ps
port skew                         10.8 ps          10.8 ps
clock slew at the registers, TT   40.3 ps          40.3 ps
wire length                       1,004,591 um     1,008,076 um
vias                              1,172,202        1,174,001
power at the workload, TT         93.35 mW         93.36 mW
static drop, worst rail           2.05% (14.3 mV)  2.05% (14.4 mV)
placed cells, cell area           82,580, 14,823   82,580, 14,823
                                  um2              um2
synthesized cells, registers      64,584, 23,227   64,400, 23,228
spare cells in use, unused        0, 924           119, 805
farthest row point from an        18.2 um          51.3 um
untouched island
nets routed again                 n/a              235 (sign-off)
cells added, removed, moved,      n/a              0, 0, 0, 0
resized
frozen items (placement, base     n/a              11 of 11 passed
layers, pins, outline, ports,
clock tree, M8, M9, V7, V8)
================================= ================ ================

The synthesized cell count is that of the patched RTL's own synthesis,
which the equivalence check compares against; the layout's cells are
release 1.2's.

What failed or stays open
-------------------------

- The change costs 13 masks (M1 to M7, V1 to V6). M6, M7, V5 and V6
  change by removals only; keeping those nets' old wiring did not lower the
  count.
- After the change, a row point can be 51.3 um from an untouched island
  (18.2 um from any island), so a later change near the banks finds fewer
  cells within reach.
- The patch points rest on simulation for their choice; equivalence and the
  RTL check prove the result, and gatesim repeats every bench run on it.
- Setup slack fell from +92.5 to +46.4 ps. The worst path is now the
  configuration unit's, from the link state to ``DROPPED``, which the
  loads of the ``CONTROL`` read-back and write decode slowed by 154 ps;
  the bank patches bring the banks' close paths down to +49.2 ps.
- In these runs no test wrote ``CONTROL`` during the node-table clear. The
  drain run now does so after three core resets and checks that each
  access is served while ``STATUS`` still reads 0x00004000, and that the
  value holds after the clear. The check failed, as it should, on two
  patched copies of the RTL: one that ignores a ``CONTROL`` write while
  clearing (``CONTROL`` read 0, and a bin of age limit 0 stayed open),
  and one whose link holds register accesses until the clear ends (the
  accesses ended 301 to 337 edges after the reset, with ``STATUS`` at
  0x00004001). The drain bound is measured only under its condition (no
  coalescing record in the block, at most one closed bin waiting, the
  specified clocks).
- In these runs the ECO configuration listed no ``[[fault]]`` of its own.
  It now plants four copies of the layout with a spare cell moved, a spare
  cell resized, a shape added on M8 and a cell added, which the
  ``frozen`` items ``placement``, ``base_layers`` and ``layer/M8`` catch.
  The ``goals`` check cannot be a fault's target, so the goals on cells
  are not planted. In the copy with an unconnected cell added, the
  ``cells_added`` figure stayed 0 and only ``base_layers`` failed.
- The ``record`` check wrote the revision's figures in this run and
  compared nothing; the next whole run compares them.
