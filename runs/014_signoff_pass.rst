014: whole sign-off passes
==========================

The layout rebuilt at commit d3075d4 (slew and load margins, wires over
80 um buffered, faults planted in place) and the bench of commit aa95d2f,
judged by ``signoff run signoff/wgc.toml -j 8 --record`` in 37.5 minutes.
Commit aa95d2f holds every input of this run.

::

   PASS  electrical   13 of 13 items passed, 792 s
   PASS  slack        36 of 36 items passed, 805 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  drc          3 of 3 items passed, 1790 s
   PASS  mutants      2 of 2 items passed, 1904 s
   PASS  clocks       16 of 16 items passed, 2086 s
   PASS  faults       6 of 6 items passed, 155 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wgc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks on the same layout, run by hand with the commands
that ``make signoff`` runs, all passed: floorplan (0 items failed), SLVT
share 0.0%, four-state reset (no unknown control output in 400 core cycles
after release, on the RTL and the final netlist), scan flush (32 chains,
23,227 of 23,227 scan flops, 94 to 748 shift cycles) and bus plan (0 items
failed, longest trunk segments 82 to 92 um).

================================ ============= =============== =============
figure                           run 013       run 014         limit
================================ ============= =============== =============
setup slack, SS                  +40.9 ps      +57.0 ps        >= 0
hold slack, FF                   +4.2 ps       +2.7 ps         >= 0
worst slew over its limit        140 pins      0               0
clock slew at TT                 (passed)      40.7 ps         <= 60 ps
clock skew                       (passed)      34.9 ps
port skew                        (passed)      15.8 ps         62.5 ps
static drop                      2.01%         2.02% (14.1 mV) <= 3%
power, workload                  91.9 mW       92.5 mW
placed cells                     (n/a)         84,098
utilization, final               (n/a)         55.9%
================================ ============= =============== =============

Hold at the fast corner is the thinnest margin (2.7 ps), on a scan input.
The drop and the power rest on the macros' stated full-load power and
their typical-only Liberty, so both are estimates.
