073: bins close full at three and four bins per bank
====================================================

Commit 8e3280f (record 072_launch_bound) gave the early close at three and
four bins per bank a second condition: it also fired while three or four
bins were open and fewer than 12 of the bank's 16 chunks were free. That
condition launched bins partial while a bin and most of the store were
free, which the requirements' launch rule (section Function: a bin that is
full or past its age limit requests launch; when no bin is free, the oldest
one launches partial) does not allow. It had been added to hold the spread
run's rewrite case at 3.96 over a window that began 600 cycles after the
ports resumed. That window did not measure the requirements' sustained
rate, and this record moves it. All runs on 2026-12-27, revision 3's
sources, core clock 1.0 ns, fabric clock 2.5 ns.

Case
----

``BINS_PER_BANK`` = 4: both resets, then three nodes a, b and c of one bank
with node word 0x00000041 (mode 1, limit 16, age limit 0), ``lane_ready``
held at 0xF, and one port offering one record every 4 cycles, the nodes in
turn, 96 records of each. The open bins hold at most 48 of the bank's 128
record slots and a bin stays free, so every bin should close full: 18
bursts of 16 records. With the RTL of commit 8e3280f the bursts had 9, 10,
16, 10, 15, 11, 15, 11, 15, 11, 15, 11, 15, 11, 15, 11, 15, 11, 15, 11 and
15 records, and 20 records stayed in open bins at the end. The first burst
was a's bin with 9 records, closed while b and c held 9 and 8, that is, by
the order of arrival, with five chunks used and eleven free. The same
bursts came at 3 bins. In the spread run at full load with
four nodes of limit 32 per bank, bursts at 4 bins averaged 9.0 records.

Cause
-----

In ``wgc_bank``, block ``g_store_low``, the term
``(open_count > 3'd2) && (free_count < 5'(CHUNKS_PER_BANK - CHUNKS_PER_BIN))``
made ``store_low`` true as soon as three or four open bins held more than
four chunks, and with the launch side idle the drain close then launched
the oldest open bin.

Mend
----

The term is removed; at three and four bins ``store_low`` is again true
only while at most 4 chunks (one full bin) are free, so the early close
fires only when the open bins hold at least 12 of the 16 chunks. The
shared input's urgency and the bound of 31 grant cycles stay. At 2 bins
the RTL elaborates as before. The drain patch of revision 2
(``eco/drain/rtl.patch``) is rebased: its hunk in ``wgc_bank.sv`` moves 14
lines, nothing else changes.

Bench
-----

Revision 3's bench patch changes in two places:

- ``spread``, case ``rewrite``: the 6,000-cycle window starts in the first
  cycle in which every node's launched count has reached its accepted
  count at the change of words, that is once every record accepted before
  the change is on a lane (a node's records leave in acceptance order),
  instead of 600 cycles after the resume. The run fails if that cycle does
  not come within 4,000 cycles, and prints the records in the block at the
  resume, the cycle and the rate taken until then. The bound stays 3.96.
- new run ``three_nodes``: the case above on a random bank, random nodes
  and a random port, checking 18 bursts of exactly 16 records and no
  record left in an open bin (``FIGURE short_bursts``); DRAIN then closes
  what a failing run leaves.

``scripts/bins_sweep.sh`` runs ``three_nodes`` at 3 and 4 bins, seeds 1 to
4; at 2 bins the third node's record evicts the oldest bin by the
requirements' rule, so it does not run there.

The timeout of the new window was seen to fail once: a development copy
with 100 cycles in place of 4,000 printed the error at 4 bins, seed 1, and
failed the run.

Sweep
-----

``OUT=... scripts/bins_sweep.sh`` on copies of revision 3's sources with
this commit's bench, first with the RTL of commit 1319e3a (before), then
with this commit's RTL (after). Before: status 1, all eight three_nodes
runs failed with 20 short bursts and 20 records left, the same bursts as
in the case above. After: status 0. Lowest rate of seeds 1 to 4::

   BINS_PER_BANK   limit32  short  mixed  rewrite   wait    three_nodes
   2, before       3.971    3.975  3.966  3.971     32      not run
   2, after        3.971    3.975  3.966  3.971     32      not run
   3, before       3.979    3.979  3.979  3.977     67      20 short (4 fail)
   3, after        3.978    3.979  3.979  3.980     67      0 short
   4, before       3.981    3.979  3.976  3.979     67      20 short (4 fail)
   4, after        3.979    3.977  3.972  3.964     67      0 short

The single-node run gave 1.000 at every size, and the order case's
largest share in 17 grants was 1 at 2 bins and 2 at 3 and 4, before and
after. Mean burst over the four spread runs at 4 bins (records over
bursts), before and after: 9.0 and 28.9 at limit 32, 4.7 and 5.0 at limits
1 to 16, 3.2 and 3.3 mixed.

The rewrite case, after, seeds 1 to 4::

   BINS_PER_BANK   records in block   window starts      taken until      rate
                   at resume          (cycles after)     then
   2               47 to 61           50 to 67           3.889 to 4.000   3.971 to 3.975
   3               144 to 158         93 to 158          3.958 to 4.000   3.980 to 3.986
   4               826 to 1,016       728 to 881         3.152 to 3.375   3.964 to 3.974

Seeds 5 to 8, same sources, outside the sweep (``SEEDS="5 6 7 8"``): every
run passed at 2 and 3 bins (lowest rate 3.964 and 3.976, longest wait 37
and 74 cycles, three_nodes full, rewrite windows from 48 to 70 and 125 to
199 cycles after the resume). At 4 bins every other run passed (longest
wait 74, three_nodes full), and the rewrite case gave 3.957, 3.983, 3.966
and 3.960, with windows from 755 to 863 cycles after the resume. Seeds 5
and 8 fail the bound of 3.96 (seed 8 prints 3.960 and is below it
unrounded). This is a listed miss.

Development runs of the rewrite case at 4 bins (seeds 1, 5 and 8) that
continued after the start of the window in twelve windows of 2,000 cycles
gave::

   seed   first window          windows 2 to 12
          taken   launched      taken
   1      3.924   4.000         3.981 to 3.987
   5      3.925   3.990         3.970 to 3.982
   8      3.918   4.000         3.974 to 3.986

When the last record from before the change leaves, the lanes still carry
the bursts that queued behind those records, so the first 1,000 cycles or so
of the window still belong to the store emptying. The sustained rate after
it is above 3.96 in every window. A window that starts once the launch
queues have returned to their usual depth would measure that rate; the
window here is the one defined above and the misses stand.

Netlists and layouts
--------------------

Synthesis of the four configurations at 2 bins (``make synth``,
``eco-synth-raw``, ``grade-synth``, ``lane-synth-raw``, each into a scratch
build folder) wrote netlists byte for byte equal to those of the build
folder that release 1.5's layouts come from, so no layout runs again.
``make equiv-all`` gave EQUIVALENT for all four configurations (98 seconds
at 8 threads). At 1,250 ps with LVT and RVT, synthesis gives::

   BINS_PER_BANK   commit 8e3280f                            this commit
   3               71,599 cells, 24,336 registers, 18,226.6  71,648 cells, 24,336 registers, 18,219.1 um2
   4               76,087 cells, 25,392 registers, 18,887.2  75,868 cells, 25,392 registers, 18,876.4 um2

Synthesis's estimate meets the clock with 3 ps at 3 bins and misses it by
1 ps at 4, on the ingress ready path as before.

Sign-off
--------

``make synth``, ``eco-synth``, ``grade-synth`` and ``lane-synth`` in the
build folder then wrote the same netlists again, and ``make gds eco grade
lane`` only merged the GDS files again: the final DEFs are still release
1.5's (sha256 6584912f6eb4, 8f388f768dc1, cac15fdcb008, 996ce74e643a).
``signoff run --release`` ran on the four configurations at commit 565680f
in the development clone, at 7 threads. Revision 3's first run, beside the
grade's, was ended by the kernel's out-of-memory killer after 257 seconds
(the sign-off process held 11.5 GB); it ran again alone after the others::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels          30 min
   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels              34 min
   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels     38 min
   SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels         38 min

Every one passed record (19 of 19 or 20 of 20 figures equal), rebuilt 10 of
10, gatesim (22 or 24 runs) and mutants at 100% (30 of 30, control 20 of
20); revision 3 passed frozen 17 of 17, goals 11 of 11 and faults 7 of 7.
The figures equal runs 056, 061, 067 and 069 (revision 3: setup +18.9 ps at
SS, hold +10.5 ps at FF). Excerpts of revision 3's reports are in
``073_signoff_excerpts.txt``; apart from the header they equal record 072's.
The own checks (floorplan, SLVT, reset four-state run on RTL and netlist,
scan flush, bus plan) passed 20 of 20 on the four layouts.

CI (``.ci/run``) passed in a clean clone of commit 490a25a, with no build
folder and an empty ``HOME``: 6 passed, 0 failed, in 18.4 minutes at 8
threads. Its bins step printed the same figures as the development sweep
of seeds 1 to 4.

Not done
--------

Sizes 3 and 4 are still not laid out. The new run and the spread and
launch_bound runs are not among sign-off's bench runs, so neither
gate-level simulation nor mutants run them. The rewrite case at 4 bins
misses 3.96 with seeds 5 and 8 (above).
