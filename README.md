# Work-graph node-input coalescer (wgc)

The coalescer sits between the shader-export crossbar and the workgroup
dispatcher of one shader engine. Records arrive on four ingress ports, are
hashed by node ID to 16 bin banks and gathered into bins of up to 32 records
of one node. A full or aged bin launches on one of four lanes to the
dispatcher. Records of broadcasting nodes go to a shared input store and live
there until every thread group that reads them has completed. Node tables and
limits are written over AHB-Lite on the fabric clock. The block is flat in
ASAP7 at 800 MHz, with 64,584 synthesized cells (81,656 placed, with the
clock tree, repair buffers and one trunk repeater), 924 spare cells in 66
islands for metal-only changes, and 21 SRAM macros. Revision 2 adds a drain
control (a `CONTROL` register whose `DRAIN` bit closes every open bin) as a
metal-only change on the routed layout of release 1.2, with 119 of the
spare cells. The 1 GHz speed grade is a new layout of revision 2 for a
1.0 ns core clock, a drop-in part with release 1.2's outline, pins and pin
order. Revision 3 adds a per-lane launch disable (`LANE_DISABLE`) to the
grade as a metal-only change on its routed layout, with 59 spare cells and
seven masks.

![routed layout](runs/wgc_route.png)

The 1 GHz grade's routed layout and its threshold map (RVT dark, LVT blue,
SLVT red):

![routed layout of the 1 GHz grade](runs/wgc_1ghz_route.png)
![threshold map of the 1 GHz grade](runs/wgc_1ghz_vt.png)

## Targets and results

Every figure below comes from run 056: the whole sign-off run, with
`--record`, of the routed layout of run 055 (commit cd55db0, the same
final DEF as the flow at this commit builds), which gave SIGNOFF PASS, and
from the project's own checks on the same layout.
Records of each run are in [runs/](runs/runs.rst), with excerpts of the
sign-off reports in
[runs/056_signoff_excerpts.txt](runs/056_signoff_excerpts.txt).

| target (specification) | limit | measured | by |
|---|---|---|---|
| core clock, setup at SS with 5% OCV, 40 ps uncertainty | 800 MHz, slack >= 0 | +92.5 ps | sign-off slack |
| hold at FF, 10 ps uncertainty, every endpoint and port | slack >= 0 (block aim +5 ps) | +9.4 ps (inputs +10.3 ps or more) | sign-off slack |
| fabric clock, asynchronous | 400 MHz | met | sign-off slack |
| scan shift mode, both clocks | 100 MHz | met | sign-off slack |
| port budgets (ingress 810 ps, lanes 625 ps, completions 500 ps, AHB 1.1 ns) | as stated | met, port skew 10.8 ps | sign-off sdc, slack, clocks |
| clock slew at the registers, TT | <= 60 ps | 40.3 ps | sign-off clocks |
| static IR drop per rail | <= 3% | 2.05% (14.3 mV) VSS, 1.84% VDD, estimate | sign-off ir |
| SLVT share of cells | <= 35% | 0.0% | scripts/check_slvt.py |
| throughput, records spread evenly over the banks (four nodes each) | >= 3.96 records/cycle | 3.968 | bench workload |
| throughput, one node (limits 1, 2, 32) | >= 0.99 records/cycle | 1.000 | bench single_node |
| ingress port register to fill-level update | <= 6 edges | 5 (RTL and netlists) | bench latency, gatesim |
| bin full to first record at the east port | <= 7 edges | 5 (RTL and netlists) | bench latency, gatesim |
| starting utilization with SRAMs | 46% | 46.0% (46.3% with the spare cells; 55.7% final) | scripts/check_floorplan.py |
| outline, fixed at RTL freeze | die 279.72 x 142.02 um | die 279.72 x 142.02 um, core 275.40 x 137.70 um | sign-off goal die_area_um2, floorplan check |
| signals on M1 to M7, M8 and M9 power only | as stated | met | sign-off routing |
| DRC, LVS, router markers | none | 0 beyond stock, pass, 0 | sign-off drc, lvs, routing |
| bus plan: every station in its box | plan | 28 stations, every register inside | scripts/check_bus_plan.py |
| bus plan: held trunks on their layers | plan, jogs <= 1 um | 99.6 to 99.9% of horizontal and 98.3 to 99.6% of vertical length on plan, longest jog 0.36 um | scripts/check_bus_plan.py |
| bus plan: longest unbuffered trunk segment | 100 um on M4/M5, 140 um on M6/M7 | at most 89% of its limit (1 repeater) | scripts/check_bus_plan.py |
| spare cells within reach of every row | about 25 um | 18.2 um, 924 cells (1.2%) | scripts/check_floorplan.py |
| scan chains, at most about 1,000 flops | 32 chains | 749 flops longest, flush passes | scripts/check_scan_flush.sh |
| no control output unknown after reset; `in_ready` rises 256 to 270 cycles after release | none; 256 to 270 | none; 262 on the RTL and the four final netlists (run 074) | scripts/check_reset_x.sh |
| size against the planned 64,584 cells (estimate about 50,000) | planned size | 64,584 synthesized | sign-off size |
| power at the workload, TT | reported | 93.4 mW (78.3 mW in the macros), estimate | sign-off power |

Revision 2 (the drain control) against release 1.2, from run 061, the
whole sign-off of the revision under `signoff/wgc_eco.toml` with
`--record` (SIGNOFF PASS), and the project's own checks on its layout
(record [058_eco_drain](runs/058_eco_drain.rst), excerpts in
[runs/061_signoff_excerpts.txt](runs/061_signoff_excerpts.txt)):

| target | limit | release 1.2 (run 056) | revision 2 (run 061) |
|---|---|---|---|
| setup at SS | slack >= 0 | +92.5 ps | +46.4 ps |
| hold at FF, every endpoint | slack >= 0 (aim +5 ps) | +9.4 ps | +9.4 ps |
| port skew, clock slew | sign-off | 10.8 ps, 40.3 ps | 10.8 ps, 40.3 ps |
| static IR drop | <= 3% | 2.05% | 2.05% |
| drain bound, end of the write's data phase to the last close | <= 0 edges | n/a | -4 edges |
| cells added, removed, moved, resized | 0 each | n/a | 0, 0, 0, 0 |
| M8, M9, V7, V8 and the base layers | unchanged | n/a | unchanged (frozen) |
| masks changed | fewest | n/a | 13 (M1 to M7, V1 to V6) |
| spare cells in use, unused | metal only | 0, 924 | 119 in 27 islands, 805 |
| equivalence with the patched RTL's synthesis, RTL check | proved | n/a | proved |
| throughput, latencies | >= 3.96, 0.99; <= 6, 7 edges | 3.968, 1.000, 5, 5 | 3.968, 1.000, 5, 5 |
| scan flush | every chain | 749 flops longest | passes, chain 11 at 747 flops |

The SRAM views are typical only, so every timing and power figure that
passes through a macro is an estimate. The planned size is stated per unit,
with its reason, in the specification, section Planned size; the spare
cells are not part of it.

## Status

**Commit db0c8a3 passes sign-off on all four configurations**: release
1.2's layout, revision 2 on it, the 1 GHz grade and revision 3 on the grade
each gave SIGNOFF PASS under `signoff run --release`, and every own check
passes on each layout (run 074, record
[074_clear_cut](runs/074_clear_cut.rst), excerpts
[runs/074_signoff_excerpts.txt](runs/074_signoff_excerpts.txt)). The
commit changes no RTL. Revision 2's bench patch, which the grade and
revision 3 take as well, resets the core eight times during the node-table
clear and checks that the clear starts again; the four-state reset check
wants `in_ready` to rise 256 to 270 cycles after release; and a clear
index without its reset is planted as a sign-off fault in all four
configurations, each of which catches it. The layouts were built from an
empty build folder at commit da0a316 and are release 1.5's byte for byte;
a clean-clone `make signoff` was not run, so the commit is not named a
release. The RTL is that of commit 565680f (run 073, record
[073_full_bins](runs/073_full_bins.rst)), whose three- and four-bin logic
is not built at two bins per bank. **Release 1.5 (commit 624ed3f)** stays
the last release built and signed off from a clean clone (run 070, record
[070_release](runs/070_release.rst)). `signoff/pending` is empty. The
figures below are those of runs 056, 061, 067 and 069, which release 1.5
rebuilt byte for byte and runs 071 to 074 found unchanged.

**Release 1.2's layout.** Run 056 gave SIGNOFF PASS on the layout
of run 055, and the project's floorplan (spare cells included), SLVT,
four-state reset, scan flush and bus-plan scripts all pass on it;
`signoff/pending` is empty. Both latency bounds are met on the RTL and on
the synthesized and final netlists. Every endpoint keeps at least +9.4 ps
of hold at FF, inputs at least +10.3 ps, against the block's aim of +5 ps.

The floorplan changed for this layout (record
[043_floorplan](runs/043_floorplan.rst) and
[054_layout](runs/054_layout.rst)): the shared input's box moved to the
east end of the band above its store, the lane output queues are placed
freely, the readout station moved east under the macros of banks 5 and 6,
the trunk station's box reaches down to the lane grant box, and the east
strip is 9 um wide. This cleared the global-route overflow column at x 180
to 220 um, took the trunk repeaters from 79 to 1 and the route stage's
markers from 450 to 98. The spare cell islands were added in the same
layout (specification, section Spare cells; integration notes, section
Spare cells and metal-only changes).

**Open and weak points.**
- The route stage's global route still ends 2,606 tracks over its adjusted
  capacity (25% held back on M2 to M7), against the aim of none, in the
  shared input's box and beside the trunk station, where the arrival trunk
  crosses the middle twice; no edge is over its real capacity. Its own
  detailed route stops at 98 markers, which the repeat and ECO stages'
  routes close. Three floorplans and eight variants did not reach the aim
  (record 043_floorplan, bus plan, section Longest unbuffered segment).
  The repeat stage stays as a guard and put one repeater in.
- The hold buffers rose from 3,370 to 4,262: the rebuilt tree reaches the
  ingress port registers 20 ps later at FF, and their inputs took 938 more
  (record 054_layout). They were not recovered.
- Trunk nets of 20 um or less are not held to their layers, because holding
  them left 411 router markers (bus plan, section Trunks and layers). The
  rule for longer ones held with 0.36 um of a 1 um allowance, and the
  islands broke it on two earlier layouts (record 043s_spares), so a layout
  change can bring a jog back; the check would then fail.
- The lane output queues have no box, so nothing bounds their wires but
  timing.
- Two RTL header comments (the launch readout and the lane queue) still
  place the readout station in the middle and the queues at the east pins;
  the RTL is frozen, so they stay.
- IR drop and power rest on the macros' stated full-load power and their
  typical-only Liberty, and are estimates.
- The workload figure, 3.968 records per cycle, is close to its bound of
  3.96; with two bins per bank and four active nodes per bank most bursts end
  by eviction.
- The Liberty models' delay arcs carry no OCV derate, so the top must derate
  the model instances as it derates its cells (doc/integration.rst).
- Release 1.2's bench is locked, so it has neither of the changes that
  revision 2's bench patch brings to the reset runs (record
  [074_clear_cut](runs/074_clear_cut.rst)): no run of it resets the core
  during the node-table clear, and in scan mode it can drive a junk
  completion into the first edge after a core reset, which the core then
  counts. Its `reset_both` passes at its seed, 10, and fails so at seeds
  12 to 17. For release 1.2 a clear index that loses its reset is caught
  only by the four-state reset check, from an unknown start.

**Revision 2** adds `CONTROL` (0x414, `DRAIN`) and `ID` 0x57474302
(interface specification, section Revision 2: drain control) as a
metal-only ECO on release 1.2's routed database: 119 spare cells are
connected and only the changed nets are routed again, on M2 to M5
(specification and plan, section Revision 2). Its RTL, model and bench
changes are patches in `eco/drain/` that make applies to a copy, and its
edit list is generated by `scripts/eco_map` (`make eco-map`). Run 061 gave
SIGNOFF PASS under `signoff/wgc_eco.toml`, whose `[frozen]` table holds
the placement, base layers, pins, outline, ports, clock tree and M8, M9,
V7 and V8, and every own check passes on its layout. Open points of the
revision: it changes 13 masks; M6, M7, V5 and V6 only lose shapes of
nets that were routed again lower. After it, a row point can be 51.3 um
from an untouched island. Setup slack fell to +46.4 ps (run 061) on a
path of the configuration unit, from the link's state register to the
`DROPPED` counter, which had +200.3 ps in release 1.2. The read-back and
the write decode of `CONTROL` hung two spare-cell inputs on its nets and
slowed it by 154 ps (record 058), and the banks' close paths follow at
+49.2 ps. The revision's configuration plants four faults of its own in
copies of the layout (a spare cell moved or resized, a shape on M8, a cell
added), and its drain run also writes `CONTROL` during the node-table
clear.

**The 1 GHz speed grade** (specification, section Speed grade: 1 GHz;
record [063_grade_1ghz](runs/063_grade_1ghz.rst)) lays out revision 2's
RTL again through the same flow for a 1.0 ns core clock, with its own
limits (`signoff/wgc_1ghz.limits.toml`), constraints
(`constraints/wgc_1ghz.sdc`, the port budgets at the same shares of the
period) and configuration (`signoff/wgc_1ghz.toml`). Its die, core, macros
and spare-cell islands are release 1.2's, and every signal pin takes the
layer and rectangle of release 1.2's LEF, so its LEF and the pin lists'
places equal release 1.2's. Synthesis and placement use LVT and RVT; SLVT
joins at the clock stage's setup repair and never in hold repair. No RTL
change was needed. Run 067 gave SIGNOFF PASS (30 checks; faults of its own
planted in its build), and the floorplan, SLVT, four-state reset, scan flush
and bus-plan checks pass on its layout, the last at the segment limits
derived for 1 ns (bus plan, section Speed grade: 1 GHz).

| figure | release 1.3 (revision 2, run 061) | 1 GHz grade (run 067) |
|---|---|---|
| core clock | 1.25 ns | 1.0 ns |
| setup at SS / hold at FF | +46.4 ps / +9.4 ps | +18.9 ps / +10.5 ps |
| hold at the inputs, FF | +10.2 ps | +14.1 ps |
| port skew (window) / clock slew at TT | 10.8 ps (62.5) / 40.3 ps | 30.6 ps (50) / 42.1 ps |
| routed wire | 1,008,076 um | 1,001,468 um |
| power at TT on the workload / leakage | 93.36 mW / 2.73 mW | 114.84 mW / 2.78 mW |
| static drop | 2.05% | 2.50% |
| SLVT share of logic cells (of all placed cells) | 0.0% (0.0%) | 4.9% (4.4%) |
| synthesized / placed cells | 64,400 / 82,580 | 64,742 / 84,147 |
| hold buffers | 4,262 | 4,828 |
| farthest row point from a spare island | 51.3 um (untouched island) | 18.2 um |
| throughput, latencies, drain figure | 3.968, 5 / 5 edges, -4 | 3.968, 5 / 5 edges, -6 |

The SLVT check counts logic cells only since revision 3 (fill, tap and
decap cells had been in its divisor), and the grade's hold buffers by cause
come from `make hold-causes` (record 063). Revision 2's bench patch tests
AHB accesses whose data edge meets the fabric reset, which a surviving
mutant of the grade showed to be untested; release 1.2's locked bench does
not have that test.

Open and weak points of the grade: its setup margin is +18.9 ps on the
ingress inputs, whose paths hold the trace compare and hold buffers in
350 ps; the margin came from the ECO round's removal of hold padding that
the extracted wires did not need (run 065) and may move with a changed
netlist. No leakage recovery ran, so SLVT cells stay where repair put them.
The hold buffers rose by 566, most of them on scan hops and flop data pins,
and their causes inside each group were not traced. Sixteen hold buffers
are SLVT although hold repair bars SLVT: the clock stage put them in as RVT,
and the route stage's setup repair resized them into SLVT on the ingress
inputs' paths at the west edge (record 070).

**Revision 3** (interface specification and plan, sections Revision 3: lane
disable; record [069_lane_disable](runs/069_lane_disable.rst)) adds
`LANE_DISABLE` (0x418, one bit per lane, no new burst on a disabled lane)
and `ID` 0x57474303 to the 1 GHz grade, as a metal-only change on the
grade's routed database. Its RTL, model and bench changes are patches in
`eco/lane_disable/`, applied after revision 2's, and
`scripts/eco_map/lane_disable.py` finds its edit list on the grade's
netlist (`make lane-map`). It uses 59 spare cells in 17 islands; the
register sits beside the configuration unit and a copy beside the launch
unit, one hop apart through three BUFx12f repeaters, and each lane-free
term takes "open or disabled" at its open flag's input. The changed nets
are routed by cut and patch on M2 to M4, so the change costs **7 masks**
(M1 to M4, V1 to V3) against revision 2's 13. Run 069 gave SIGNOFF PASS under `signoff/wgc_1ghz_eco.toml`
(31 checks), whose `[frozen]` table holds the placement, base layers, pins,
outline, ports, clock tree and every layer from V4 up, with the cell goals
at 0 and seven faults of its own; every own check passes on its layout.
The four checks of its bench that run 069 had not seen failing have since
been seen failing: three on the bad inputs of
`scripts/eco_bad_inputs.sh eco/lane_disable`, one in sign-off's fault
`lane_gate_dropped` (record 069).

| figure | 1 GHz grade (runs 067, 070) | revision 3 (runs 069, 070) |
|---|---|---|
| setup at SS / hold at FF | +18.9 ps / +10.5 ps | +18.9 ps / +10.5 ps |
| port skew / clock slew at TT | 30.6 ps / 42.1 ps | 30.6 ps / 42.1 ps |
| power at TT on the workload / static drop | 114.84 mW / 2.50% | 114.86 mW / 2.50% |
| spare cells in use / masks changed | 0 / n/a | 59 / 7 |
| throughput, two lanes enabled, drain figure | 3.968, n/a, -6 | 3.968, 2.0, -6 |

Revision 3's routed nets (the kept wiring of the nets it cuts and taps
included) and its spare cells, used (white) and unused (yellow), over the
grade's layout:

![revision 3's routed nets and spare cells](runs/wgc_1ghz_eco_lane.png)

Open and weak points of revision 3: the lane gates' path from the open flag keeps +3.4 ps on
the flow's extraction (sign-off reads at least +18.9 ps), so a later change
near the launch unit has little room; cuts leave pieces of M5 to M7 with no
pin on them, which the frozen layers keep; and the mask plan was written
after the trial builds whose route rules it records (record 069).

**RTL freeze** is declared at commit aa95d2f. The RTL has changed three
times since, at commit 91bec1f, commit 8e3280f and the commit of record
073_full_bins, in logic that is built only at three and four bins per bank
(below); at two bins the four configurations synthesize to the same
netlists as before, byte for byte. The outline at freeze is a die
of 279.72 x 142.02 um with a core of 275.40 x 137.70 um, and the flow
writes it as fixed figures.

**Three and four bins per bank** (records
[071_bins_spread](runs/071_bins_spread.rst),
[072_launch_bound](runs/072_launch_bound.rst) and
[073_full_bins](runs/073_full_bins.rst); specification, section Bins and
chunks). The requirements allow 2 to 4 bins per bank and ask for four
records per cycle at any of them; only 2 is laid out. At 3 and 4 bins only,
a bank closes its oldest bin early when its launch side is idle and at most
4 chunks are free, so bins that take fewer than 12 chunks close full, aged
or evicted, and the launch unit grants first to urgent requesters (a bank
whose arrivals wait or with three closed bins waiting, the shared input
with three entries waiting, and any requester passed over in 31 grant
cycles), so every requester is granted within 47 grant cycles. Revision
3's bench has a spread run (limit 32, limits 1 to 16, mixed limits, and a
change of all node words from limit 32 to mixed limits in a pause of the
ports, measured from the launch of the last record accepted before the
change), a launch_bound run (grant order, and the wait of an aged bin and
a broadcast record with the lanes ready 50 to 90% of the time) and a
three_nodes run (three limit-16 nodes of one bank at light load, every
burst full). `make bins-sweep` (a CI step) runs them at 2, 3 and 4 bins
(three_nodes at 3 and 4), four seeds each: lowest rate 3.966 at 2, 3.978
at 3 and 3.964 at 4, longest wait 32, 67 and 67 cycles (bounds 3.96 and
300), and 18 bursts of 16 records in every three_nodes run. `make
equiv-all` proves each configuration's RTL equal to the netlist its layout
was made from, and no layout changed: the final DEFs are release 1.5's.
Open points: the rewrite case at 4 bins misses 3.96 with two of four
further seeds run outside the sweep (seed 5: 3.957; seed 8: 3.960 as
printed, under 3.96 unrounded), because the bursts that queued while the old bins
emptied still hold the lanes for about 1,000 cycles of its window (each
later window of 2,000 cycles took 3.970 or more); sizes 3 and 4 are not
laid out, so the new logic's timing rests on synthesis's estimate (met
with 3 ps at 3, missed by 1 ps at 4, on the ingress ready path as before);
the new runs are not among sign-off's bench runs, so neither gate-level
simulation nor mutants run them; and the bound of 47 grant cycles has no
RTL assertion.

**Release 1.5** is commit 624ed3f (run 070, record
[070_release](runs/070_release.rst)): release 1.2's layout, revision 2 on
it, the 1 GHz grade of revision 2 and revision 3 on the grade, **signed
off**: SIGNOFF PASS on all four configurations, every own check passing on
all four layouts, and nothing pending. From a clean clone with an empty
build folder at 8 threads, `make signoff` ended with status 0 in 167
minutes: it rebuilt the four layouts byte for byte (final DEFs as runs 055,
061, 066 and 069), gave SIGNOFF PASS on each, passed every own check on
each and wrote the four hand-offs; `make handoff` then ended with status 0.
`signoff run --release` gave SIGNOFF PASS on the four configurations, one
at a time, in the same clone; each found its figures equal to
`runs/signoff.csv` and the committed views equal to the rebuilt ones.
Revision 3's release run is its first whole sign-off with the final bench
of commit 83d4772 (gatesim 24 of 24, mutants 100%). Release 1.5's figures
beside the grade's:

| figure | 1 GHz grade | revision 3 |
|---|---|---|
| setup at SS / hold at FF | +18.9 ps / +10.5 ps | +18.9 ps / +10.5 ps |
| port skew / clock slew at TT | 30.6 ps / 42.1 ps | 30.6 ps / 42.1 ps |
| power at TT / static drop | 114.84 mW / 2.50% | 114.86 mW / 2.50% |
| routed wire | 1,001,468 um | 1,003,569 um |
| drain figure / mutants killed | -6 / 100% | -6 / 100% |

Release 1.2's and revision 2's figures in that run equal the ones above
(runs 056 and 061). Releases 1.2, 1.3 and 1.4 rebuild and sign off from
release 1.5's tree, whose `make signoff` rebuilds their layouts byte for
byte.

**Release 1.4** is commit a02fa19 (run 068, record
[068_release](runs/068_release.rst)): release 1.2's layout, revision 2 on it
and the 1 GHz grade of revision 2, **signed off**: SIGNOFF PASS on all three
configurations, every own check passing on all three layouts, and nothing
pending. From a clean clone with an empty build folder, `make signoff`
rebuilt the three layouts byte for byte (final DEFs as runs 055, 061 and
066) and gave SIGNOFF PASS on release 1.2 and on the grade with every own
check passing; its run of revision 2's sign-off was killed for want of
memory while two other heavy jobs ran beside it, and passed when run again
alone in the same clone, and the grade's hand-off manifest then needed the
fix of commit a02fa19, after which `make handoff` wrote the three
hand-offs. `signoff run --release` gave SIGNOFF PASS on the three
configurations, one at a time (release 1.2 and revision 2 at commit
d0478cc, the grade at a02fa19, which differ only in the manifest's fix).
Releases 1.2 and 1.3 rebuild and
sign off from release 1.4's tree. From their own commits their layouts
rebuild byte for byte (release 1.3's commit was rebuilt so), while sign-off's
lock check there fails on the grade's limits file, which was locked after
them. The figures of the grade above are those of run 067, whose layout
this release rebuilt.

**Release 1.3** is commit ed06815 (run 062, record
[062_release](runs/062_release.rst)): release 1.2's layout as the base and
revision 2 made on it, **signed off**. From a clean clone with an empty
build folder, `make signoff` rebuilt release 1.2's layout byte for byte,
built revision 2 on it (final DEF equal to run 061's), and gave SIGNOFF
PASS on both configurations (31 checks each) with every own check passing
on both layouts; it took 66.6 minutes, and `make handoff` wrote both
hand-offs. `signoff run --release` gave SIGNOFF PASS on both
configurations in a first clone of the same commit, whose own `make
signoff` had lost the revision's sign-off run to the kernel's memory limit
while those release runs ran beside it. `signoff/pending` is empty.

**Release 1.2** is commit 409ca21 (run 057), **signed off**. From a clean
clone with an empty build folder, `make signoff` rebuilt the layout of run
055 byte for byte and gave SIGNOFF PASS (31 checks) with every own check
passing, the spare cells and the bus plan included; `make handoff` built
the hand-off (32 files, model check passed), and `signoff run
signoff/wgc.toml --release` gave SIGNOFF PASS (31 checks passed; frozen,
antenna and levels not applicable). Both latencies measured 5 edges on the
final netlist (bounds 6 and 7), and `signoff/pending` is empty. The figures
above are those of this release (record
[057_release](runs/057_release.rst)).

**Release 1.1** is commit 567a04a (run 042), **signed off**, with the
floorplan of run 033 and no spare cells, and it rebuilds from that commit:
a clean clone of it gave the same final DEF and SIGNOFF PASS. Release 1.0
(commit 08ae1e6, run 026) passed sign-off but failed the bus-plan script on
the trunks, so it was not signed off as a whole.

## Hand-off

`make handoff` builds every view from the final layout into
`build/handoff`, after `make signoff` has judged that layout, with a
`manifest.txt` of each file's size, checksum, commit and sign-off run: the
merged GDS, the netlists with and without physical-only cells, SPEF at SS
and FF, the LEF abstract, Liberty models at SS and FF, stand-alone
constraints of both modes, pin lists of every edge, the model check, the
clock insertion table, sign-off's timing and IR reports, and the bus plan
with its check's report. The abstract, the models, the constraints and the
pin lists are also committed in [handoff/](handoff/), and sign-off fails
when a new build differs from them. [doc/integration.rst](doc/integration.rst)
tells a chip team how to place and connect the eight copies. The ECO
revision's hand-off goes to `build/handoff_eco` with the same views; its
LEF and pin lists equal release 1.2's, and its models and constraints are
committed in [handoff/eco/](handoff/eco/). The 1 GHz grade's hand-off goes
to `build/handoff_1ghz`: its LEF equals release 1.2's, its pin lists place
every pin as release 1.2's do (their path columns are its own), and its
models, constraints and pin lists are committed in
[handoff/1ghz/](handoff/1ghz/). Revision 3's hand-off goes to
`build/handoff_1ghz_eco` in the same way, with its files committed in
[handoff/1ghz_eco/](handoff/1ghz_eco/). The SS and FF parasitics of every hand-off
are one extraction, since the kit has one set of RC rules.

## Building

The project needs the installed `signoff` command (the sign-off checks),
the EDA tools listed in [tools/README.rst](tools/README.rst), OpenROAD,
Verilator and Python 3. `build/` holds every generated file, and `make picture` needs ImageMagick.
Everything that names the synthesis, layout, simulation and equivalence
tools is in tools/. Layouts repeat exactly at the Makefile's thread count
(8). A sign-off run takes up to 36 GB: `make signoff` runs its four
one after another. Two sign-off runs side by side reached 46.3 GB of 47, and
one of two that compiled their benches at the same time was killed for want
of memory (records 068, 070 and 071), so a second run beside it should start
well after the first.

| command | what it does |
|---|---|
| `make synth` | synthesis at the slow corner |
| `make place` | floorplan, power grid, scan insertion and placement |
| `make equiv` | proves the placed netlist equal to the RTL |
| `make early` | early sign-off of the constraints on the placed design |
| `make ci` | the layout part of CI: place, equiv, early and the floorplan check |
| `make gds` | clock tree, routing, trunk repeaters, the final repair round and the GDS |
| `make maps` | pictures of the held trunk nets and of the route stage's congestion |
| `make spares-picture` | the spare cell islands and their 25 um reach over the placement |
| `make eco` | revision 2 on release 1.2's layout: the patched sources, their synthesis, the spare-cell edits, the route of the changed nets and the GDS (`build/wgc_eco`) |
| `make eco-map` | writes the edit list `eco/drain/edits.tcl` again from the two netlists (not part of the build) |
| `make eco-picture` | the revision's routed nets and spare cells over the layout |
| `make grade` | the 1 GHz grade: its patched sources, synthesis and every layout stage at 1 ns (`build/wgc_1ghz`) |
| `make grade-pictures` | the grade's routed layout and its threshold map |
| `make lane` | revision 3 on the grade's layout: the patched sources, their synthesis, the spare-cell edits, the cut and patch route on M2 to M4 and the GDS (`build/wgc_1ghz_eco`) |
| `make lane-map` | writes the edit list `eco/lane_disable/edits.tcl` again from the grade's netlist (not part of the build) |
| `make lane-slacks`, `make lane-picture` | the slack through every net that revision 3 taps or cuts, before and after; its routed nets and spare cells over the layout |
| `make hold-causes` | the hold buffers of each routed layout by the loads and sources of their chains |
| `make bins-sweep` | the single-node, spread and launch_bound runs of revision 3's bench at 2, 3 and 4 bins per bank and its three_nodes run at 3 and 4, four seeds each |
| `make equiv-all` | proves each configuration's RTL equal to the netlist that its layout was made from |
| `make signoff` | rebuilds everything from a clean checkout, release 1.2's layout, revision 2 on it, the 1 GHz grade and revision 3 on the grade, runs the four sign-offs one after another and the own checks on each layout, and builds the hand-offs |
| `make handoff` | the hand-offs of the four layouts, after their sign-off runs |
| `bash .ci/run` | CI: tools, lock, design, bench, coverage and mutants, the four-state reset check on the RTL, then `make ci`, then the lock, design and bench of revision 2, the grade and revision 3, then `make bins-sweep` |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with its floorplan, sizes and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and transfer rules
- [doc/bus_plan.rst](doc/bus_plan.rst): stations, trunk layers and segment lengths
- [doc/design_review.rst](doc/design_review.rst): review findings and their tests
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
