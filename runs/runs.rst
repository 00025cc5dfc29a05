Runs
====

Runs 001 to 005 stop after global and detailed placement, so their timing
figures are at the slow corner (SS, 5% OCV, 40 ps setup uncertainty on
``core_clk``) with ideal clocks and placement parasitics, and hold is at the
fast corner before any hold repair. From run 006 on the clock tree is built:
the clock stage's figures are on placement parasitics after repair, and the
figures of a routed run are those of the ECO stage on extracted parasitics
(slow corner for setup, fast corner for hold). Overflow is what global
routing leaves over the adjusted capacity (25% held back on M2 to M7); none
of it was over the real capacity. DRC is the detailed router's markers.
Area is the standard cells and macros as placed, without fill, utilization
is that area over the core, and the cell count includes the 5,629 tap cells
but no filler. The SRAM views are typical only, so every figure is an
estimate.

==== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====
run  commit                           stage      WNS (ps) TNS   hold     overflow DRC   area   cells  util.
                                                          (ps)  (ps)                    (um2)
==== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====
001  35b5e76                          synthesis  +1 est.  n/a   n/a      n/a      n/a   17,328 64,549 n/a
002  639ab5b                          placement  +120.3   0     -7.3     n/a      n/a   19,931 77,741 53%
003  639ab5b with changes (record)    placement  +41.1    0     -12.3    n/a      n/a   19,971 78,015 53%
004  639ab5b with SDC changes         early      n/a      n/a   n/a      n/a      n/a   n/a    n/a    n/a
005  639ab5b with changes (record)    placement  +41.1    0     -12.3    n/a      n/a   19,971 78,015 53%
006  3a98467 with changes (record)    clock      n/a      n/a   n/a      n/a      n/a   21,815 n/a    58%
007  3a98467 with changes (record)    ECO, GDS   +57.0    0     +4.0     103      1,704 21,169 n/a    56%
008  3a98467 with changes             ECO        +59.9    0     +5.2     n/a      1,732 21,023 n/a    55%
009  3a98467 with changes (record)    ECO        +67.6    0     +5.5     n/a      227   21,105 n/a    56%
010  3a98467 with changes (record)    ECO, GDS   +60.4    0     +5.1     55       0     21,194 88,877 56%
011  3a98467 with changes             ECO, GDS   +59.9    0     +3.9     56       0     20,942 n/a    55%
012  d427fb3                          sign-off   +67.8    0     +2.6     n/a      0     n/a    81,589 55%
013  174188a                          sign-off   +40.9    0     +4.2     n/a      0     n/a    n/a    n/a
014  aa95d2f                          sign-off   +57.0    0     +2.7     n/a      0     n/a    84,098 56%
015  cb10705 with changes             layout chk +63.4    0     +6.6     n/a      n/a   n/a    n/a    n/a
016  cb10705 with changes             layout chk +34.7    0     +7.1     n/a      n/a   n/a    n/a    n/a
017  cb10705 with changes             layout chk +43.7    0     +13.0    n/a      n/a   n/a    n/a    n/a
018  0a843aa with changes             ECO, GDS   +44.6    0     +3.1     203      0     n/a    n/a    n/a
019  0a843aa with changes (record)    ECO        -139.3   n/a   +1.7     2,127    1,106 n/a    n/a    n/a
020  58f91a8 with changes (record)    route      -95.1    n/a   -5.0     n/a      370   n/a    n/a    59%
021  58f91a8 with changes (record)    route      -425.6   n/a   -300.0   n/a      n/a   n/a    n/a    n/a
022  58f91a8 with changes (record)    route      n/a      n/a   n/a      stopped  n/a   n/a    n/a    n/a
023  58f91a8 with changes (record)    ECO, GDS   +52.6    0     +13.8    6,087    0     n/a    n/a    n/a
024  1026093 (record)                 ECO, GDS   +16.6    0     +15.0    7,036    0     21,873 94,411 58%
025  1026093                          sign-off   +31.8    0     +14.5    n/a      0     n/a    94,411 58%
026  08ae1e6 (record, release)        sign-off   +31.8    0     +14.5    n/a      0     n/a    94,411 58%
027  f73e46e with changes (record)    ECO, GDS   +6.4     0     +15.1    699      0     21,681 n/a    57%
028  f73e46e with changes (record)    ECO, GDS   +24.0    0     +15.0    6,583    0     21,799 n/a    57%
029  6298750 with changes (record)    ECO, GDS   +13.7    0     +13.8    327      0     21,723 n/a    57%
030  a3f9663 (record)                 ECO, GDS   +23.9    0     +15.0    6,583    0     n/a    n/a    n/a
031  a3f9663 with changes (record)    ECO, GDS   +29.8    0     +14.9    7,802    0     21,865 n/a    58%
032  a3f9663 with changes (record)    ECO, GDS   +29.7    0     +15.0    n/a      0     n/a    n/a    n/a
033  e59a592 (records)                ECO, GDS   +58.5    0     +9.1     6,617    0     20,892 81,043 55%
034  f73e46e with changes (record)    sign-off   n/a      n/a   n/a      n/a      n/a   n/a    n/a    n/a
035  f73e46e with changes (record)    route      -60.9    n/a   n/a      8,029    n/a   n/a    n/a    n/a
036  f73e46e with changes (record)    sign-off   n/a      n/a   n/a      n/a      n/a   n/a    n/a    n/a
037  b732fa0 (record)                 sign-off   +52.5    0     +10.2    6,922    0     n/a    83,322 n/a
038  b732fa0 with changes (record)    route      stopped  n/a   n/a      n/a      n/a   n/a    n/a    n/a
039  b732fa0 with changes (record)    route      stopped  n/a   n/a      n/a      n/a   n/a    n/a    n/a
040  5a6b6f9 (record)                 sign-off   +71.2    0     +8.8     n/a      0     14,595 81,043 55%
041  5a6b6f9 (record)                 sign-off   +71.2    0     +8.8     n/a      0     14,595 81,043 55%
042  567a04a (record, release)        sign-off   +71.2    0     +8.8     n/a      0     14,595 81,043 55%
043  b37a843 with changes (record)    route      -22.9    -93.7 +9.7     7,483    190   n/a    n/a    n/a
044  b37a843 with changes (record)    route      +49.2    0     +0.2     5,426    341   n/a    n/a    n/a
045  b37a843 with changes (record)    ECO        +48.2    0     +12.6    1,666    90    n/a    n/a    n/a
046  b37a843 with changes (record)    route      +1.1     n/a   -23.6    4,448    180   n/a    n/a    n/a
047  b37a843 with changes (record)    route      -115.0   n/a   +8.8     1,679    152   n/a    n/a    n/a
048  b37a843 with changes (record)    route      +30.5    0     +9.2     2,626    138   n/a    n/a    n/a
049  b37a843 with changes (record)    route      -92.6    n/a   +11.4    1,446    64    n/a    n/a    n/a
050  b37a843 with changes (record)    clock      failed   n/a   n/a      n/a      n/a   n/a    n/a    n/a
051  b37a843 with changes (record)    route      +10.4    0     +10.0    1,484    82    n/a    n/a    n/a
052  b37a843 with changes (record)    route      +45.5    0     +9.7     1,666    90    n/a    n/a    n/a
053  b37a843 with changes (record)    ECO        +45.6    0     +12.0    1,060    78    n/a    n/a    n/a
054  798eaa1 (record)                 ECO, GDS   +27.8    0     +11.0    2,176    131   n/a    n/a    n/a
055  cd55db0 (record)                 ECO, GDS   +86.7    0     +9.7     2,606    98    21,120 81,656 56%
056  cd55db0 (record)                 sign-off   +92.5    0     +9.4     n/a      0     14,823 82,580 56%
057  409ca21 (record, release)        sign-off   +92.5    0     +9.4     n/a      0     14,823 82,580 56%
043s bcd7822 (record 043s_spares)     ECO, GDS   +51.1    0     +13.6    8,144    0     14,785 83,196 56%
058  09a5dad with changes (record)    sign-off   -232.6   -48k  n/a      n/a      0     14,823 82,580 56%
059  93fbdf3 with changes (record)    sign-off   +43.3    0     +8.8     n/a      0     14,823 82,580 56%
060  c2d8dc2 with changes (record)    sign-off   n/a      n/a   n/a      n/a      0     14,823 82,580 56%
061  5640c56 with changes (record)    sign-off   +46.4    0     +9.4     n/a      0     14,823 82,580 56%
062  ed06815 (record, release)        sign-off   +46.4    0     +9.4     n/a      0     14,823 82,580 56%
063  9791db8 (record 063_grade_1ghz)  bench      n/a      n/a   n/a      n/a      n/a   n/a    n/a    n/a
064  36a08c0 (record 063_grade_1ghz)  sign-off   -2.6     -4.4  +10.1    n/a      n/a   n/a    n/a    n/a
065  d0169fa (record 063_grade_1ghz)  sign-off   +7.5     0     +10.1    n/a      n/a   n/a    n/a    n/a
066  82c7c37 (record 063_grade_1ghz)  ECO, GDS   +15.4    0     +8.7     1,950    139   21,145 n/a    56%
067  82c7c37 (record 063_grade_1ghz)  sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
068  a02fa19 (record, release)        sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
069  945afaf (record)                 sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
070  624ed3f (record, release)        sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
071  91bec1f (record)                 sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
072  8e3280f (record)                 sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
073  565680f (record)                 sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
074  db0c8a3 (record)                 sign-off   +18.9    0     +10.5    n/a      0     14,848 84,147 56%
==== ================================ ========== ======== ===== ======== ======== ===== ====== ====== =====

The records are 001_first_synthesis, 002_first_placement,
003_station_regions, 004_early_port_budgets and 005_ci_from_empty. Run 001
gives the synthesis estimate of the clock at two bins per bank, not a placed
slack. Run 004 is the early sign-off check of the constraints (SIGNOFF FAIL,
then SIGNOFF PARTIAL), and run 005 the whole ``make ci`` from an empty build
folder (8 min 49 s).

Run 006 (record 006_first_clock_tree) stopped at the clock stage's own end
check, with the SRAMs clocked 200 ps late and hold repair at its buffer
limit. Runs 007 to 009 are told in record 007_macro_pin_access: 008 clocked
the macros one level earlier in the tree, which cut the hold buffers but not
the markers, and 009 put the pin edges at one place on the M5 tracks. Run
010 (record 010_first_layout_check) is the full rebuild in the project's
build folder, on the RTL as it stood at 01:42 with uncommitted changes, and
the first ``make layout-check`` on it. Run 011 is the same with port
buffers from the placement stage, built in ``build/wgc`` by ``make gds``.

The picture wgc_place.png is drawn by ``make picture`` from the placement of
run 003, without the supply mesh, and wgc_route.png from the routed layout of
run 014 (``PICTURE_STAGE=final``).

Runs 012 to 014 are whole sign-off runs (records 012_first_signoff,
013_slew_and_faults and 014_signoff_pass); their setup and hold figures are
sign-off's own, at SS and FF on its extracted parasitics, and their DRC
column counts markers beyond those that stock blocks break. Run 014 gave
SIGNOFF PASS, and wgc_route.png is now drawn from its layout.

Runs 015 to 017 (record 015_hold_margin) are layout checks (``make
layout-check``: sign-off's slack, electrical and clocks checks) of the hold
margin. Run 018 is the route and ECO stages with the trunk layers, in its
own build folder on the clock-stage layout of run 014; its figures are the
ECO stage's own (bus plan, section Trunks and layers). Runs 019 to 024
(record 019_station_boxes) put every station into its box; their figures
are the flow's own, and 020 to 022 were stopped at the route stage. Run 024
is the final layout, built by ``make gds`` at 8 threads and again at 6
with the same DEF. Run 025 is the whole sign-off of run 024's layout
(record 025_signoff), and wgc_route.png is drawn from it. Run 026 is
release 1.0 from a clean clone (record 026_release).

Runs 027 to 032 (record 027_trunks) close the trunk items of the bus plan:
two global-route settings, the taller trunk station, the repeat stage, and
the two fixes that the next runs needed (scan enable edges, station
registers back in their boxes). Their figures are the flow's own, and run
030's overflow is that of run 028's route stage, which it shares. Runs 034
to 039 (record 033_hold_buffers) were built from run 024's databases in a
build folder of their own at 4 threads; 034, 036 and 037 are sign-off runs
with ``--only slack,electrical`` (034 and 036 failed electrical), and 035,
038 and 039 were stopped at the route stage. Run 033 is the layout of the
trunk and hold changes together, at 8 threads, and ``runs/wgc_trunks.png``
and ``runs/wgc_congestion.png`` are drawn from it by ``make maps``, and
``runs/wgc_route.png`` by ``make picture``.

Runs 040 and 041 (record 040_signoff) are the whole sign-off of run 033's
layout: 040 by ``make signoff``, which failed only on the missing recorded
figures, and 041 with ``--record``, which gave SIGNOFF PASS and wrote
``runs/signoff.csv``. From run 033 on the cell column counts placed cells
without taps, fill and decaps (``scripts/size_by_unit.py``), and the area
column of 040 and 041 is sign-off's cell area.

Run 042 is release 1.1 from a clean clone (record 042_release).

Runs 043 to 053 (record 043_floorplan) try floorplans that clear the
global-route overflow column. Their figures other than those of 045 and 053
are the route stage's after its repair, on global-route parasitics, since
they were judged there; the DRC column is the route stage's own markers.
Run 045's floorplan was adopted.

Runs 058 to 061 (record 058_eco_drain) are the sign-off runs of revision 2,
the drain control made as a metal-only change on release 1.2's layout,
under ``signoff/wgc_eco.toml``; their figures are sign-off's (WNS at SS,
hold at FF), area and cells are the layout's, which the change leaves as
they were. Run 060 was stopped after its electrical check failed, and run
061 gave SIGNOFF PASS with ``--record``. Run 062 is release 1.3 from clean
clones (record 062_release); its figures are the revision's.

Run 043s (record 043s_spares) is a trial layout with the spare cell islands,
built alongside runs 043 to 053 at four threads on run 033's floorplan. Its WNS and hold are those of
sign-off's timing checks (``--only timing``), its area and cells are
sign-off's placement figures with the 924 spare cells included, and
``runs/wgc_spares.png`` is drawn from it by ``make spares-picture``.

Runs 054 and 055 (record 054_layout) are the adopted floorplan with the
spare cells at 8 threads; run 055, with the taller trunk station box, is
the layout of release 1.2, and run 056 its whole sign-off with
``--record``, which wrote ``runs/signoff.csv``. The cell column of 055
leaves out the 924 spare cells, and that of 056 is sign-off's placed
cells, which include them.

Run 057 is release 1.2 from a clean clone (record 057_release).

Runs 063 to 067 (record 063_grade_1ghz) are the 1 GHz speed grade of
revision 2 under ``signoff/wgc_1ghz.toml``. Run 063 is its bench alone.
The WNS, TNS and hold of runs 064 and 065 are sign-off's slack check
(``--only slack,electrical``) on their layouts; their route-stage logs
were overwritten by the next run and are not given, and run 065's layout
was dropped for its pin places. Run 066 is the flow's ECO
stage of the adopted layout and run 067 its whole sign-off with
``--record``, which added the grade's rows to ``runs/signoff.csv``. Run 068 is
release 1.4 from a clean clone (record 068_release); its figures are the
grade's. Run 069 is the whole sign-off, with ``--record``, of revision 3 on
the grade (record 069_lane_disable), after twelve trial builds of its ECO
stage that the record lists. Run 070 is release 1.5 from a clean clone (record
070_release); its figures are revision 3's.
Run 071 (record 071_bins_spread) is the throughput sweep at two, three
and four bins per bank before and after commit 91bec1f, the equivalence of
each configuration's RTL with its layout's netlist, and the release runs of
that commit on the unchanged layouts; its figures are revision 3's.
Run 072 (record 072_launch_bound) is the same for commit 8e3280f, which
bounds the lane priority of three and four bins per bank and adds the
launch_bound run and the rewrite case to the sweep.
Run 073 (record 073_full_bins) is the same for commit 565680f, which
removes the early close with three or four open bins and fewer than 12
free chunks, starts the rewrite case's window once every record accepted
before the change is launched, and adds the three_nodes run to the sweep.
Run 074 (record 074_clear_cut) is the release runs of commit db0c8a3 on
the four layouts rebuilt from an empty build folder, with revision 2's
bench cutting the node-table clear and a clear index without its reset
planted as a fault; its figures are revision 3's.
