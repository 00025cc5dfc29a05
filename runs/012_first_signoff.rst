012: first whole sign-off run
=============================

The routed layout of run 011 (commit d427fb3), judged by a whole
``signoff run signoff/wgc.toml -j 8`` in 34 minutes. Twenty-six checks
passed; structure, crossings and record failed.

::

   FAIL  structure    5 of 6 items passed, 58 s
           fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input":
           ahb_haddr[0], ahb_haddr[1], ahb_hburst[0], ahb_hburst[1], ahb_hburst[2] and 6 more
   FAIL  crossings    1 of 2 items passed, 279 s
           fail unlisted/func: 2552 crossings with no [[crossing]] entry: core_rst_n (asynchronous)
           to u_shared_input.read_pending (core_clk), fabric_rst_n (asynchronous) to
           u_fabric_reset.stage1 (fabric_clk), ...
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL wgc (not signed off): 26 passed; failed: structure, crossings, record

Cause
-----

The unread inputs are the AHB attributes that a word-only slave does not use
(the two low address bits, HTRANS[0], HBURST, HPROT, HMASTLOCK). They are
listed under ``[[allow]]`` with that reason.

Most of the 2,552 crossings were one fault. The scan-mode bypass of the reset
synchronizers (``scan_mode ? !reset_n_async : stage3``) was merged by
synthesis into the reset logic of every register, for example into an
OA222 whose other inputs also carry ``stage3``. With ``scan_mode`` held at 0
the raw reset is then logically redundant but still structurally connected,
so case analysis can't cut it, and the crossing check found ``core_rst_n`` at
2,552 registers. We made the bypass a test mux of kit cells
(``wgc_test_mux``) that synthesis keeps as it is, so the constant select cuts
the raw reset. The AHB handshake's crossings are listed with their schemes
(synchronizer for the toggles, reset for the reset flags, qualified for the
held request and read data). ``record`` failed because no figures had been
recorded yet.

Figures
-------

========================== =============== =======================
figure                     run 012         specification
========================== =============== =======================
setup slack, SS            +67.8 ps        >= 0
hold slack, FF             +2.6 ps         >= 0
clock slew at TT           42.7 ps         <= 60 ps
port skew                  23.1 ps         within 5% of the period
static drop                2.01% (14.1 mV) <= 3%
power (workload)           91.8 mW         (macros 78.3 mW)
DRC markers beyond stock   0               0
router violations          0               0
workload                   3.968 rec/cyc   >= 3.96
single node                1.000 rec/cyc   >= 0.99
latencies (RTL, netlists)  5 and 5 edges   <= 6 and <= 7
coverage lines / branches  98.8% / 96.9%   >= 90%
mutants caught             100% and 95%    >= 85% and >= 70%
========================== =============== =======================

The drop and power rest on the macros' stated full-load power and on their
typical-only Liberty, so they are estimates. Nothing is waived.
