First routed layout in the build folder, and its layout check
=============================================================

Made from commit 3a98467 with the uncommitted flow of records 006 and 007
and the RTL as it stood at 01:42 (uncommitted changes to ``wgc``,
``wgc_ahb``, ``wgc_bank_queue`` and ``wgc_config``), by ``make layout-check``,
which rebuilt every stage from synthesis to ``final.gds`` in ``build/wgc``
and then ran ``signoff run --only slack,electrical,clocks``.

Layout
------

============================= ===========================================
item                          run 010
============================= ===========================================
core clock tree               1,041 buffers, latency 287 to 315 ps at SS,
                              skew 28 ps, 60 ps largest slew at a register
fabric clock tree             11 buffers, latency 99 to 107 ps, skew 8 ps
port registers off the mean   25 ps at SS, 29 ps at FF (window 62.5 ps)
hold buffers                  8,649
global route                  55 tracks over the adjusted capacity, none
                              over the real one
router markers                0
WNS, TNS, extracted, SS       +60.4 ps, 0
hold, extracted, FF           +5.1 ps
design area                   21,194 um2 (56%), 88,877 cells with taps
============================= ===========================================

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 353 s
    FAIL  electrical   12 of 13 items passed, 351 s
        fail port_buffers: 94 ports meet logic with no buffer or pad between: ahb_haddr[10], ahb_haddr[11], ahb_haddr[2], ahb_haddr[3], ahb_haddr[4] and 89 more
    PASS  clocks       16 of 16 items passed, 1502 s
    figures: period_ns=1.25 setup_slack_ns=0.075284 hold_slack_ns=0.002395

================================ ================= ==========================
figure                           sign-off          flow (ECO stage)
================================ ================= ==========================
setup slack, func, SS            +75.3 ps          +60.4 ps
hold slack, func, FF             +2.4 ps           +5.1 ps
hold slack, func, SS             +19.8 ps          n/a
clock latency, core, SS (mean)   279 ps            287 to 315 ps (tree)
clock skew (sign-off's figure)   39 ps             28 ps (tree)
port registers off the mean, SS  14.9 ps (62.5)    25 ps
clock-pin slew at TT             40.9 ps (60)      60 ps at SS (tree)
================================ ================= ==========================

The worst hold end point at FF is a scan input (``scan_in[0]`` to a slot
register's SI), at +2.4 ps, so hold has little margin at the fast corner.
The clocks check took 25 minutes, far over the 3 to 10 minutes expected for
this target, because its register audits ran for 23,000 clock pins in each
mode.

The 94 ports without a buffer were those that hold repair had not already
given one. The placement stage now runs ``buffer_ports`` on inputs and
outputs before its design repair (387 input and 398 output buffers, BUFx3
LVT). Rebuilt with it (run 011), the layout routed with no marker again, at
+59.9 ps, hold +3.9 ps, 6,184 hold buffers and 20,942 um2; the floorplan
check passed and the placed netlist was proved equal to the RTL. Run 011
has not been through sign-off.
