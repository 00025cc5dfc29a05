013: scan-enable slew and the own-check faults
==============================================

The second whole sign-off run, on the layout rebuilt at commit 174188a (the
reset bypass as a test mux and the crossings listed). Structure and
crossings now pass; electrical, faults and record failed.

::

   FAIL  electrical   11 of 13 items passed, 722 s
           fail slew/func/SS: 140 pins over; worst
           g_bank[1].u_bank.u_queue.head_param[13]$_DFF_P_/SE 0.325 ns (at most 0.32)
   ERROR faults       1 of 4 items passed, 154 s
           error pin_moved: the command fails without the fault: FAIL  floorplan  10 items failed
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL wgc (not signed off): 27 passed; failed: electrical, faults, record

Cause and fix
-------------

The scan-enable leaves ended up 5 ps over the 320 ps slew limit at SS on
sign-off's parasitics, while the flow's own extraction saw none over. We
now repair design with a 15% slew and 10% load margin at every stage, so
the flow's figure no longer sits on the limit.

The project's own bus-plan check, written after run 012, found trunk
segments of 113 to 127 um against the plan's 100 um on M4 and M5.
Repair now also buffers wires over 80 um (at 90 um one segment was still
at 102% of its limit).

The faults of the own checks wrote their damaged files to a new folder,
which does not exist in the clean copy that sign-off tries first, so the
command failed without the fault. Each fault now damages the copied build
in place. The patch fault (two extra trunk stations) passed: the latency
run failed on it with an ingress latency of 7 edges.

============================== ========= =========
figure                         run 013   after fix
============================== ========= =========
scan-enable slew at SS, worst  325 ps    see 014
longest trunk segment          127.3 um  91.8 um
setup slack, SS                +40.9 ps  see 014
hold slack, FF                 +4.2 ps   see 014
============================== ========= =========
