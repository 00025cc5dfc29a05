Port delays in the mode without a budget
========================================

Made from commit 639ab5b. The failing run used the committed constraints,
the passing runs the rewritten constraints/wgc.sdc (uncommitted at the
time). Each ran ``signoff run signoff/wgc.toml --early`` on a placed DEF.

Failure
-------

The limits give the functional ports their budgets in mode ``func`` only,
and the scan ports theirs in mode ``shift`` only. The constraints wrote a
delay on every port in both modes (0 ps on the scan ports in ``func``, the
functional budgets again in ``shift``). The early run failed its ``sdc``
check on every such port, because a written delay that no limit gives is a
budget that sign-off can't hold::

    FAIL  sdc          17 of 21 items passed
        fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
        fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns as written at SS)
        fail input_delay/shift: ... in_node[0], in_node[10], in_node[11] and 289 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.81] ns as written at SS) ...
        fail output_delay/shift: ... lane_group[0], lane_group[10], lane_group[11] and 325 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.625] ns as written at SS)

Leaving the delay out is no answer, since the ``constrained`` check then
finds inputs without a delay and outputs that end no path.

Fix
---

The reset ports already showed the arrangement that both checks accept: a
port whose paths are all bounded by ``set_max_delay`` is timed by that
bound and is not held to a port budget. In each mode, a port that the limits
give no budget now has a delay of 0 ps on its clock (so that its hold check
stays) and a ``set_max_delay -ignore_clock_latency`` of one period of its
clock from or to the pin: 1,250 ps and 2,500 ps for the scan ports in
``func``, 10 ns for the functional ports in ``shift``. Every budget that the
limits give is written exactly as before, in its own mode only.

Result
------

========================= ===================== =====================
check                     committed constraints rewritten constraints
========================= ===================== =====================
lock                      passed                passed
placement (taps)          passed                passed
constrained               19 of 19              19 of 19
exceptions                3 of 3                3 of 3
sdc                       17 of 21              21 of 21
verdict                   SIGNOFF FAIL          SIGNOFF PARTIAL
exceptions, end points    12, 10,206            20, 11,042
========================= ===================== =====================

The rewritten constraints were judged first on the placement of run 002
and then, in the ``make ci`` run of record 005, on the placement of run 003,
with the same figures. The bound in a mode without a budget is our choice
and not a limit. The whole sign-off run, which judges what each port delay
counts from, has not been run on these constraints yet.
