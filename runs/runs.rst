Runs
====

Every layout run so far stops after global and detailed placement, so the
timing figures are at the slow corner (SS, 5% OCV, 40 ps setup uncertainty
on ``core_clk``) with ideal clocks and placement parasitics, and hold is at
the fast corner before any hold repair. Overflow and DRC counts wait for
routing. Area is the standard cells and macros as placed, utilization is
that area over the core, and the cell count includes the 5,629 tap cells.
The SRAM views are typical only, so every figure is an estimate.

=== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====
run commit                           stage      WNS (ps) TNS   hold     overflow DRC   area   cells  util.
                                                         (ps)  (ps)                    (um2)
=== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====
001 35b5e76                          synthesis  +1 est.  n/a   n/a      n/a      n/a   17,328 64,549 n/a
002 639ab5b                          placement  +120.3   0     -7.3     n/a      n/a   19,931 77,741 53%
003 639ab5b with changes (record)    placement  +41.1    0     -12.3    n/a      n/a   19,971 78,015 53%
004 639ab5b with SDC changes         early      n/a      n/a   n/a      n/a      n/a   n/a    n/a    n/a
005 639ab5b with changes (record)    placement  +41.1    0     -12.3    n/a      n/a   19,971 78,015 53%
=== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====

The records are 001_first_synthesis, 002_first_placement,
003_station_regions, 004_early_port_budgets and 005_ci_from_empty. Run 001
gives the synthesis estimate of the clock at two bins per bank, not a placed
slack. Run 004 is the early sign-off check of the constraints (SIGNOFF FAIL,
then SIGNOFF PARTIAL), and run 005 the whole ``make ci`` from an empty build
folder (8 min 49 s).

The picture wgc_place.png is drawn by ``make picture`` from the placement of
run 003, without the supply mesh.
