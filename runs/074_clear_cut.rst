074: core resets that cut the node-table clear
==============================================

All runs on 2026-12-28. RTL unchanged since commit 565680f.

Case
----

Line 129 of ``rtl/wgc_config.sv`` resets the node-table clear index
(``clear_index <= '0``). With that line emptied, every CI test of commit
da0a316 passed. After a whole clear the index has wrapped from 255 to 0,
so it starts the next clear at 0 with or without its reset. It differs
only where the index is not 0 when a core reset comes:

- A core reset during the clear: the clear resumes at the entry where it
  was cut, so it ends early, and ``in_ready``, ``STATUS`` bit 0 and
  node-table accesses come before the 256 cycles of the interface
  specification (section Resets). Every core reset in the bench came
  after ``wait_ready``, that is after a whole clear.
- Power-up: the index starts unknown. In the four-state reset run the
  clear never ends and ``in_ready`` stays 0, a known value, so the run
  passed; it printed ``in_ready rose -1 cycles after release`` without
  judging it.

Tests
-----

Release 1.2's bench (``tb/wgc_tb.sv``) is locked. A first sign-off run
of the base configuration with the new runs in that file failed the lock
check (``1 of 4 locked files are missing or changed: tb/wgc_tb.sv``), so
the runs went into revision 2's bench patch (``eco/drain/bench.patch``),
which the grade and revision 3 apply as well:

- ``reset_core`` and ``reset_both`` cut the clear eight times: 0, 1, 2 and
  4 cycles after a release, at two random points from 8 to 240 and at 250
  and 254, each reset at the minimum length from a random phase. After each
  second release the monitor's existing check holds ``in_ready`` low for
  256 edges. A node-table read of a node written before the resets, sent as
  soon as the slave takes transfers, must be answered OKAY no earlier than
  256 core edges after the release, with 0.
- In scan mode the bench no longer drives a junk completion into the edge
  at or after the rise of ``core_rst_n`` (below).

The four-state reset check (``tests/cases/reset_x_tb.sv``,
``scripts/check_reset_x.sh``) now fails unless ``in_ready`` rises 256 to
270 cycles after release, and fails when the line that gives the cycle is
missing. CI runs it on the RTL before the layout step.

Sign-off fault ``tests/faults/clear_index_kept.patch`` empties line 129.
Revision 2, the grade and revision 3 plant it with their sources remade
and must fail the bench; release 1.2 plants it against the four-state
check.

Junk completions in scan mode
-----------------------------

During a core reset the bench drives random ``cpl_valid`` and
``cpl_group``, decided at the falling edge for the next rising edge, and a
reset from ``reset_at_random_phase`` ends between the two. In functional
mode the core stays in reset three more edges; with ``scan_mode`` = 1 it
leaves reset at that edge, so the junk is a completion and the core counts
it in ``CPL_ERRORS``. The locked bench, built in Verilator 5.046 on the
RTL, at ``+test=reset_both``::

   seed   result                         junk withheld by the change (copy)
   10     BENCH PASS                     0
   12     BENCH FAIL (2 errors)          1
   13     BENCH FAIL (2 errors)          1
   14     BENCH FAIL (3 errors)          2
   15     BENCH FAIL (2 errors)          1
   16     BENCH FAIL (3 errors)          2
   17     BENCH FAIL (1 errors)          1

Each error is ``register 40c reads 00000001, expected 00000000`` (CPL_ERRORS)
at the checks after ``scan_mode_resets``. A development copy of the locked
bench with only the change (and a count of the junk it withholds) passed
all seven. Seed 10 is the one that sign-off runs, so release 1.2's bench
keeps passing with the fault in it; it is listed in the README.

Seen failing
------------

Development builds in Verilator 5.046 of revision 2's and revision 3's
patched sources and bench (with behavioural models of the three kit cells
that the RTL instantiates), with the RTL as it is and with line 129
emptied (a copy), every bench run at its seed; revision 2's binary also at
1.0 ns, the grade's clock (the grade takes revision 2's patches alone)::

   sources, core period           RTL as it is     line 129 emptied
   revision 2, 1.25 ns            12 of 12 pass    reset_core, reset_both fail; 10 pass
   revision 2 (grade), 1.0 ns     12 of 12 pass    reset_core, reset_both fail; 10 pass
   revision 3, 1.0 ns             12 of 12 pass    reset_core, reset_both fail; 10 pass

The first error of each failing run is ``in_ready 1111 while the core is in
reset or clearing its tables`` (``reset_core`` and ``reset_both``: cycles
8,189 and 8,516 at 1.25 ns, 9,594 and 9,511 at 1.0 ns). ``reset_core`` and ``reset_both`` also passed at
seeds 13 to 18 on revision 2 (1.25 ns) and revision 3 (1.0 ns). The
four-state check on the copy printed ``FAIL  reset_x  rtl: in_ready rose -1
cycles after release (-1: not in the run), outside 256 to 270`` and ended
with status 1. On the RTL and on the four final netlists (each revision
with its patched RTL) ``in_ready`` rose 262 cycles after release.

The bench with the fault was not run again at commit da0a316 here; that
every CI test passed there is the case as reported.

Sign-off
--------

The build folder was empty at the start: ``make gds eco`` and ``make
lane`` at commit da0a316 rebuilt the four layouts with the final DEFs of
release 1.5 (sha256 6584912f6eb4, 8f388f768dc1, cac15fdcb008,
996ce74e643a), and the hand-off views were rebuilt. ``signoff run
--release`` at commit db0c8a3::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels      -j 7, alone    34 min
   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels          -j 6, paired   53 min
   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels -j 6, paired   55 min
   SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels     -j 7, beside CI 64 min

Revision 2 and the grade ran side by side (highest sample 43 GB used of 47);
revision 3 ran beside CI. Every run passed record (19 of 19 or 20 of 20
figures equal), rebuilt 10 of 10, gatesim (22 or 24 runs) and mutants at
100% (30 of 30, control 20 of 20). Faults: 10 of 10 on release 1.2, 5 of
5 on revision 2, 9 of 9 on the grade, 8 of 8 on revision 3. The new fault
was caught on release 1.2 by the four-state check (``FAIL  reset_x  rtl:
in_ready rose -1 cycles``), on revision 2 by ``reset_core`` at seed 8
(``BENCH FAIL (799 errors)``, first at cycle 8,189), and on the grade and
revision 3 by ``reset_core`` at seed 8 (``BENCH FAIL (621 errors)``, first
at cycle 9,594). The figures equal runs 056, 061, 067 and 069 (revision
3: setup +18.9 ps at SS, hold +10.5 ps at FF, static drop 2.50%).
Excerpts of revision 3's reports are in ``074_signoff_excerpts.txt``;
apart from the header they equal record 073's.

The own checks (floorplan, SLVT, four-state reset on RTL and netlist, scan
flush, bus plan) passed 20 of 20 on the four layouts.

CI (``.ci/run``) passed in a clean clone of commit db0c8a3, with no build
folder and an empty ``HOME``, at ``CI_THREADS=4`` beside revision 3's
sign-off run: 7 passed, 0 failed, in 40.3 minutes of steps. Its new step,
the four-state check on the RTL, printed ``in_ready rose 262 cycles after
release``. An earlier attempt with the environment cleared (no
``FLOW_HOME``) failed its layout step at synthesis for want of the kit's
paths; its clone was removed.

Not done
--------

Release 1.2's locked bench still has neither change: no run of it cuts
the node-table clear, and its scan-mode junk fails ``reset_both`` at seeds
other than its own. The sweep runs of revision 3's bench are still not
among sign-off's bench runs.
