Landing checks from an empty build folder
=========================================

Made from commit 639ab5b with the uncommitted changes of runs 003 and 004
and the new ``ci`` target, by::

    make ci BUILD=/var/cache/wgc/ci/wgc KIT=/var/cache/wgc/ci/kit THREADS=8

The target runs the flow through placement, the equivalence check of the
placed netlist against the RTL, the early sign-off run and the floorplan
check, and stops at the first failure. It passed in 8 min 49 s of wall
time (19 min 54 s of processor time), on a machine that ran simulations
beside it.

========================================== ============= ===============
step                                       wall time     result
========================================== ============= ===============
kit libraries, synthesis                   16 s          64,549 cells
floorplan, power grid, placement           24 s          WNS +41.1 ps
equivalence of the placed netlist          19 s          EQUIVALENT
early sign-off                             about 7.8 min SIGNOFF PARTIAL
floorplan and scan check                   a few seconds 0 items failed
========================================== ============= ===============

The placed DEF is byte for byte the one of run 003, built in the usual
build folder. The equivalence job holds ``scan_en`` low, leaves the scan
outputs out of both sides and has a wall-clock budget of 300 s, so that a
proof that runs out fails CI instead of stalling it. It compares the 21
macros at their pins and drops the 5,629 tap cells of the netlist.

Step times are read from the file times in the build folder. The early run
takes nine tenths of the time. It ran with 8 threads; the
three timing checks ended together after 463 s.
