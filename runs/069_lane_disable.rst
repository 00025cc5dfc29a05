069: revision 3, the lane disable as a metal-only change on the 1 GHz grade
===========================================================================

Revision 3 adds ``LANE_DISABLE`` (interface specification and plan,
sections Revision 3: lane disable) to the 1 GHz grade of release 1.4 as a
metal-only change on the grade's routed database (final DEF sha256
cac15fdcb008...). ``make lane`` applies ``eco/lane_disable/edits.tcl`` to
that database into ``build/wgc_1ghz_eco`` with the block's own ECO stage,
routes the changed nets by cut and patch, and signs off under
``signoff/wgc_1ghz_eco.toml``. Run 069 is its whole sign-off with
``--record``.

Edit list and cells
-------------------

``make lane-map`` runs ``scripts/eco_map/lane_disable.py`` on the grade's
final netlist and the netlist synthesized from revision 3's RTL. It found
the lane-free terms by random simulation: lane 0 has three, lane 1 two,
lanes 2 and 3 one each. Five of them are two-input gates of the lane's
open flag and its credit test (three OR2 with the flag, an AND2 and a NAND2
with its complement), and each gets "open or disabled", or its complement,
at the flag's input. The other two are built further down from these, so
they take the gated value without a gate of their own. The address terms
(``_033749_`` and ``_041943_``, zero exactly at word 0x106 with the address
in register space; ``_049850_``, zero exactly at word 0x100), the write
strobe without its address (``_051462_``) and the core reset (``net7525``
low, ``net549`` and neighbours high) were found by their truth tables. The
check of the patched netlist against the synthesized one passed on all
23,236 registers over 4,096 random states, half of them biased to the new
word and to ``ID``; with the address match taking the ``ID`` term instead, it
failed on 10 next states.

The change uses 59 spare cells in 17 of the 66 islands:

====== ================================================ ======================================
island cells                                            role
====== ================================================ ======================================
05     2 NOR2, 2 INV, BUFx12f, 2 NAND2, AOI21, OAI21    write decode and strobe; bit 2
04     2 SDFHx1, 2 NAND2, AOI21, NOR2, OAI21, 2 INV,    bits 0 and 1 (registers), bit 0's
       BUFx12f                                          logic and read-back, ``ID`` select
01     2 SDFHx1, 2 NAND2, AOI21, OAI21, INV, BUFx12f    bits 2 and 3 (registers), bit 1's
                                                        logic and read-back
08     2 NAND2, AOI21, OAI21, BUFx12f                   bit 3's logic and read-back
others BUFx12f in each of islands 00, 07, 10, 13,       repeaters of the hops
       14, 15, 18, 19 and 20
25, 33 SDFHx1, NOR2, NAND2, BUFx12f, INV                lanes 0 and 3: copy, gate, buffer
26, 34 SDFHx1, NOR2, NAND2, BUFx12f                     lanes 2 and 1: copy, gate, buffer
====== ================================================ ======================================

By kind they are 17 BUFx12f, 12 NAND2, 8 SDFHx1, 7 NOR2, 7 INVx2, 4 AOI21
and 4 OAI21. No cell is added, removed, moved or resized; 865 spare cells
stay unused, 49 islands are untouched, and a row point is at most 57.3 um
from an untouched island (18.2 um from any island). The 8 flops join
scan chains ahead of a near flop on the same clock leaf: the four
registers ahead of ``reset_history[5]``, ``reset_history[6]``,
``age_tick_period[3]`` and ``age_tick_period[7]`` of the configuration
unit, the copies ahead of flops of the launch unit and of banks 0, 10 and
14. The longest chain has 749 flops.

Tapped and cut nets
-------------------

``make lane-slacks`` gives the worst setup and hold slack through every
existing net that the edit list taps (a new load) or cuts (a load moved
off), on the flow's extraction of the grade and of revision 3, in ps. The
scan enables (``net1051``, ``net1068``, ``net577``, ``net582``, ``net584``,
``net666``) are constant in functional mode and not timed; a cut net that
kept no load (``_058567_``, ``net14713``) is not timed afterwards.

================ =========== ======== ======== ======== ========
net              change      setup,   setup,   hold,    hold,
                             grade    rev. 3   grade    rev. 3
================ =========== ======== ======== ======== ========
``_019990_``     tap         +577.3   +558.1   +28.9    +32.9
``_019991_``     tap         +708.7   +657.7   +44.0    +47.1
``_019992_``     tap         +710.5   +615.2   +44.0    +52.4
``_019993_``     tap         +633.6   +546.8   +31.8    +57.1
``_020143_``     tap and cut +622.6   +615.8   +31.0    +34.0
``_020170_``     tap and cut +272.5   +261.4   +27.4    +31.3
``_021043_``     tap and cut +151.2   +126.2   +29.7    +40.9
``_021754_``     tap and cut +399.7   +397.8   +27.5    +28.0
``_021983_``     tap and cut +810.7   +804.3   +20.6    +24.2
``_022531_``     tap and cut +216.0   +184.4   +27.7    +39.9
``_022880_``     tap and cut +112.3   +3.4     +33.8    +46.1
``_022881_``     tap         +152.1   +60.6    +28.8    +39.9
``_022882_``     tap         +160.9   +63.9    +37.0    +45.7
``_022883_``     tap and cut +132.3   +20.8    +32.6    +38.4
``_027895_``     cut         +152.1   +558.5   +105.1   +113.5
``_032564_``     cut         +112.3   +437.2   +86.5    +98.9
``_033749_``     tap         +309.1   +96.4    +143.4   +172.6
``_041943_``     tap         +122.7   +77.1    +97.6    +121.2
``_049850_``     tap         +404.1   +350.1   +118.5   +128.5
``_051462_``     tap         +122.8   +96.0    +72.9    +86.0
``_058563_``     tap and cut +324.1   +153.8   +74.8    +116.6
``_058566_``     tap         +322.9   +249.4   +81.5    +90.5
``_058567_``     cut         +322.9   untimed  +81.5    untimed
``_058571_``     tap and cut +321.2   +96.4    +50.5    +125.0
``_058574_``     tap and cut +311.3   +163.1   +48.0    +91.7
``net1051``      tap         untimed  untimed  untimed  untimed
``net1068``      tap         untimed  untimed  untimed  untimed
``net14713``     cut         +160.9   untimed  +117.5   untimed
``net19750``     tap         +371.4   +345.8   +145.3   +148.0
``net21108``     tap         +210.2   +179.4   +151.0   +160.0
``net22090``     tap and cut +442.0   +441.3   +25.6    +26.1
``net22452``     tap and cut +659.5   +652.8   +53.2    +56.5
``net577``       tap         untimed  untimed  untimed  untimed
``net582``       tap         untimed  untimed  untimed  untimed
``net584``       tap         untimed  untimed  untimed  untimed
``net666``       tap         untimed  untimed  untimed  untimed
``net7323``      tap         +306.2   +294.3   +98.3    +102.6
``net7328``      tap         +157.3   +147.0   +79.7    +82.7
``net7525``      tap         +375.1   +238.8   +162.0   +183.5
================ =========== ======== ======== ======== ========

The lane-free terms' open-flag inputs (``_022880_`` to ``_022883_``, the
flags' QN) lose most: the flag now passes a NAND2 and a BUFx12f, 18 to
25 um away in the lane's island, before its term. Lane 0's falls from
+112.3 to +3.4 ps on the flow's extraction; sign-off reads at least +18.9
ps on every path. The configuration unit's address terms lose 46 to 213 ps,
and its link state path (``u_link.state[1]`` to ``dropped[14]``, +132.3 ps
in the grade) is not touched. The hops, from each register through three
repeaters to its copy's next-state gate, have +444 to +574 ps; the copies'
scan hops keep +22 to +36 ps of hold.

Routing and masks
-----------------

Every other net is held as special wiring in a scratch layout, the new
nets and the branches are routed on M2 to M4, and the result is spliced
into the grade's DEF (``scripts/eco_route_def.py``). The comparison with
the grade (``scripts/def_layer_diff.py``, in the build)::

   components: 205888 in base, 205888 in eco, 0 changed
   nets: 85105 in base, 85160 in eco, 55 added, 0 removed, 62 with changed connections, 62 with changed wiring
   layers with changed shapes: M1 M2 M3 M4 V1 V2 V3
     M1: 160 shapes removed, 226 added
     M2: 656 shapes removed, 1656 added
     M3: 427 shapes removed, 2294 added
     M4: 49 shapes removed, 1018 added
     V1: 160 shapes removed, 226 added
     V2: 216 shapes removed, 811 added
     V3: 33 shapes removed, 657 added
   new wires closer to a non-default-rule net than its spacing: 0

The change costs 7 masks, M1 to M4 and V1 to V3, against revision 2's 13
(M1 to M7 and V1 to V6); the target of the plan is met. 39 nets are cut and
patched; 16 of them had wiring on M5 to M7, which stays. Where a cut left a
frozen via without its landing, a patch over the old landing's extent keeps
the minimum area (5 such patches, on M4). A cut can leave a piece of M5 or
M6 of a net with no pin on it, for example ``_058571_``'s 14.9 um of M5
between the read-back's old load and its driver; these pieces stay on the
frozen layers as they were, and the LVS trace passed with them.

Attempts
--------

The edit list and the route rules were found over twelve layout builds in
the build folder, judged on the flow's timing and, from the ninth, on
sign-off's routing, DRC and timing checks. They are not sign-off runs; the
mask count was 7 in every build that routed.

=== =============================================== ================================
#   change                                          result
=== =============================================== ================================
1   the branches' pins as small squares on the      the router found no access to
    kept wires                                      14 of those pins and 4 cut pins
2   a branch ends on a whole kept wire; dead ends   routed; 2 to 7 violations left
    found as biconnected blocks, so that the        on changed nets beside the
    loops of stacked vias go with them              islands' tie nets
3   the tie nets of the islands in use routed       0 violations; setup -105 ps on
    again whole                                     the flow's extraction, slew at
                                                    the lane gates 403 ps: a NAND2x1
                                                    drove 29 loads of lane 1
4   the open flag's input of each lane-free term    setup -18.7 ps: the flag's QN
    gated instead of the terms' outputs; 60 um      drove 34 um of new wire to the
    repeaters on the hops; a buffer on the write    gate's island
    strobe
5   a BUFx12f after each lane gate, and one island  setup +3.2 ps (flow), +17.5 ps
    for each lane's cells, matched for the          (sign-off, slack only)
    shortest longest distance
6   the same, for sign-off's routing and DRC        10 routing markers: minimum area
                                                    of kept remnants on M3 and M4,
                                                    V3 spacing at two branch ends
7   a via left with nothing under one side goes;    1 marker (an M4 landing below
    the branch pin leaves 0.1 um at each end        the minimum area)
8   landing patches over the old landing's extent   routing 6 of 6, DRC 3 of 3,
                                                    frozen 17 of 17, LVS, slack
                                                    +18.9 ps, hold +10.5 ps
=== =============================================== ================================

Attempts 1 to 3 and 6 to 8 changed the route rules in
``scripts/eco_route_def.py`` and left the edit list alone; attempts 4 and 5
changed the edit list. Revision 2's layout rebuilt byte for byte
(8f388f768dc1) with the changed ECO scripts, and so did release 1.2's base.

Sign-off
--------

Run 069 is the whole sign-off of the layout of the last build (final DEF
sha256 996ce74e643a...) at commit 945afaf, with ``--record``
(``build/signoff/wgc_1ghz_eco``, excerpts in
``runs/069_signoff_excerpts.txt``)::

   PASS  frozen       17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        11 of 11 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgc_1ghz_eco: 31 passed; not applicable: antenna, levels, record

The seven faults of its own (a spare cell moved or resized, an M5 shape, a
cell added, lane 0's gate left out of the RTL patch, a DEF with two in five
logic cells made SLVT, a cut scan chain) each failed the check that they
name. The mutant draw killed every mutant that it kept (mutants and control
mutants 100%). The bench's runs passed on the RTL and on the synthesized
and final netlists from three random starts and from all ones; the
``drain,lane_disable`` run carried 2.0 records per cycle with two lanes
enabled (``bench_min_records_per_cycle``), and the drain figure is -6 as in
the grade. The project's own checks pass on the layout: floorplan with the
spare cells (59 in use, 865 unused, 49 islands untouched), SLVT 4.9% of
84,147 logic cells, four-state reset on revision 3's RTL and netlist, scan
flush (32 chains of 94 to 749 flops, 8 of them inverting), and the bus
plan at the grade's limits.

Before and after
----------------

================================= ================== ==================
figure                            grade, run 067     revision 3, run 069
================================= ================== ==================
setup at SS / hold at FF          +18.9 / +10.5 ps   +18.9 / +10.5 ps
hold at FF, shift mode            +10.5 ps           +10.5 ps
port skew / clock slew at TT      30.6 / 42.1 ps     30.6 / 42.1 ps
power at TT on the workload       114.84 mW          114.86 mW
leakage at TT                     2.78 mW            2.78 mW
static drop, worst rail           2.50%              2.50% (17.52 mV)
routed wire / vias                1,001,468 um       1,003,569 um /
                                                     1,197,776
nets routed again                 n/a                123 (sign-off)
cells added, removed, moved,      n/a                0, 0, 0, 0
resized
synthesized cells                 64,742             64,684 (patched RTL)
spare cells in use, unused        0, 924             59, 865
masks changed                     n/a                7 (M1 to M4, V1 to
                                                     V3)
throughput, drain figure          3.968, -6          3.968, -6
hold buffers (make hold-causes)   4,828              4,828
================================= ================== ==================

The worst setup path is the grade's, an ingress input (``in_record[67]``
to ``g_ingress[1].u_ingress.port_record[3]``), and the worst hold path too.
The change's own paths lie behind them: the lane gates at +3.4 ps and more
on the flow's extraction, which reads them lower than sign-off. The
synthesized cell count is that of the patched RTL's own synthesis, which
equivalence compares against; the layout's cells are the grade's.

Bench and mutants
-----------------

The bench patch (``eco/lane_disable/bench.patch``) adds the lane-disable
tests as a second part of the drain run, ``+test=drain,lane_disable``,
since sign-off allows twelve runs and revision 2 has twelve. Its sections
are the register's reset value, ``ID``, its writes around core and fabric
resets and in the node-table clear; each lane disabled alone in mid-traffic;
every lane disabled and enabled again; the order of use before a lane is
parked; two lanes enabled (2.000 records per cycle on the lanes, 2.014 taken
by the ports over the same 3,000 cycles); a disable around a grant (18
bursts granted before it took effect and 6 held); ``DRAIN`` with lanes
disabled and a ``CONTROL`` write that keeps them disabled; and broadcast
with a lane disabled. Revision 2's drain part runs unchanged but for one
line: it writes 0xFFFFFFFF to 0x418 to check that the word is unmapped,
and on revision 3 now writes 0 back. On revision 2's RTL every run fails
on ``ID``, and the lane-disable part also on the register and the lanes.

``scripts/eco_mutants.sh eco/lane_disable`` killed all eight mutants of the
change (table in the commit that adds them), and each section, run alone,
failed on at least one mutant or on revision 2. Run 069 ran the bench of
commit 48a9495. The patch was then changed so that the lane-disable part
runs in a process of its own, which took the bench's build from 380 to 690
s back to 140 s, and a lane seen active after going idle is reported once;
the bench check passed 16 of 16 on that version (commit 83d4772), whose
gatesim and mutant draw were not run again here. Run 070 (record
070_release) ran them with it: gatesim 24 of 24 and mutants 100%, in
``make signoff`` and in the release run.

What failed or stays open
-------------------------

- The interface's "no new burst from the second core edge after the
  write's edge" cannot be seen at the ports, since the write's edge is not.
  The bench checks what follows from it (a disabled lane carries nothing
  once its ``lane_valid`` reads 0 after the data phase, and the grant sweep
  sees bursts on both sides of the disable), so a copy register skipped in
  the RTL would not be caught by a port check alone; equivalence with the
  patched RTL holds the layout to the one-hop design.
- "Carries k records per cycle" does not say whether the lanes or the ports
  are meant; the bench judges the lanes' rate. The interface also does not
  say that a port takes a second broadcast record into its pipeline behind a
  full side slot and then stalls behind it; the bench allows for that.
- Four checks of the bench were not seen failing in this run: the
  order-of-use wait timing out, the guard that two disables land
  mid-burst, a late write in the node-table clear, and bins launched with
  ``DRAIN`` at 0. All four have since been seen failing (section Bench
  checks seen failing, below).

Bench checks seen failing
-------------------------

After release 1.5, at commit 93ae3b5's sources: the order-of-use wait
fails in sign-off's fault ``lane_gate_dropped`` (lane 0's gate left out),
whose bench log in run 070 reads ``disabled lanes 0001 never went idle``.
For the other three, ``scripts/eco_bad_inputs.sh eco/lane_disable`` builds
the patched sources and one copy for each bad input in
``eco/lane_disable/bad_inputs/``, runs the one bench section that the
input names on both, and passes a bad input only when the unchanged
sources pass and the copy fails with the expected error::

   age_limit_zero_closes     RTL: an age limit of 0 no longer means no age close
                             ERROR cycle 1839: lane_disable/drain: bins of age limit 0 launched with DRAIN at 0
   each_lane_no_traffic      bench stimulus: the section's sources send nothing
                             ERROR cycle 6325: lane_disable/each_lane: fewer than two lanes were disabled with a burst on them
   register_waits_for_clear  RTL: register accesses wait for the clear's end
                             ERROR cycle 6408: lane_disable/registers: LANE_DISABLE write not served at once in the clear

It ended with status 0 (at 4 jobs, about 9 minutes). The script itself
failed, with status 1, on a folder whose only bad input changes a comment
(``'BENCH PASS' on +test=lane_disable +seed=12 +section=drain without the
error``). These are bench runs at 1 ns on the RTL, outside sign-off.

- The mask plan was written into the specification after the trial builds
  of the table above, whose route rules it records; its target (7 masks)
  held in every build that routed.
- A cut can leave pieces of M5 to M7 with no pin on them (they stay because
  those layers are frozen). The LVS trace and the DRC deck passed with them;
  they add a little capacitance to nothing.
- The branch pins of the scratch layout overlap the kept wiring, so the
  router's own count at those pins is left to sign-off's DRC and routing
  checks, which passed.
- The lane gates' path from the open flag keeps +3.4 ps on the flow's
  extraction; it has no margin for a later change near the launch unit.
- The DRC deck ran on 84 of the die's 420 windows, as on every layout.
- Release 1.5, the clean rebuild of the four layouts with ``signoff run
  --release`` on each, was not run here; it ran later as run 070 and passed
  (record 070_release).
- ``make hold-causes`` shows 16 of the grade's hold buffers in SLVT (6
  BUFx2, 8 BUFx3, 2 BUFx6f), although the hold repair bars SLVT; a later
  setup repair may have swapped them. This was not traced here; record
  070_release traces it to the route stage's setup repair.
- The whole ``make signoff`` of the four layouts was not run here; the
  revision's part of it ran step by step (``make lane``,
  ``make handoff-lane-views``, the sign-off run, the own checks and
  ``make handoff-lane``, status 0). Run 070 later ran it whole, with status
  0 (record 070_release).
