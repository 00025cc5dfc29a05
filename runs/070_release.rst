070: release 1.5
================

Release 1.5 is commit 624ed3f: release 1.2's layout, revision 2 on it, the
1 GHz grade of revision 2, and revision 3 (the lane disable, record
069_lane_disable) made on the grade as a metal-only ECO. It was built in a
clean clone of commit 624ed3f with an empty build folder (a link to a new
folder under ``/var/cache``), at 8 threads, on 2026-12-26. Nothing in the
clone was changed between its first command and its last.

make signoff
------------

``make signoff`` ran from 20:01:52 UTC to 22:49:06 UTC (167.2 minutes) and
ended with status 0. It rebuilt every layout from the sources, and the four
final DEFs came out byte for byte equal to those of the runs that they
repeat::

   build/wgc/final.def           sha256 6584912f6eb4...   as run 055 (release 1.2)
   build/wgc_eco/final.def       sha256 8f388f768dc1...   as run 061 (revision 2)
   build/wgc_1ghz/final.def      sha256 cac15fdcb008...   as run 066 (the grade)
   build/wgc_1ghz_eco/final.def  sha256 996ce74e643a...   as run 069 (revision 3)

Each of its four sign-off runs passed, every own check passed on each
layout, and each hand-off was written::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels

   layout         floorplan  slvt (logic cells / all cells)   reset_x       scan flush  bus plan  hand-off
   wgc            PASS       0.0% of 82,580 / 0.0% of 201,028  rtl, netlist  PASS        PASS      32 files
   wgc_eco        PASS       0.0% of 82,580 / 0.0% of 201,028  rtl, netlist  PASS        PASS      32 files
   wgc_1ghz       PASS       4.9% of 84,147 / 4.4% of 205,867  rtl, netlist  PASS        PASS 1ghz 32 files
   wgc_1ghz_eco   PASS       4.9% of 84,147 / 4.4% of 205,867  rtl, netlist  PASS        PASS 1ghz 32 files

Revision 3's sign-off in this run passed 32 checks where run 069 passed 31:
run 069 was made with ``--record`` and so wrote its figures to
``runs/signoff.csv`` instead of comparing them (``record`` not applicable);
here ``record`` compared them with the committed file and passed 20 of 20.
Its other results equal run 069's: frozen 17 of 17, goals 11 of 11, faults
7 of 7, bench 16 of 16, gatesim 24 of 24, mutants 2 of 2 (100%). Its bench
is the final one of commit 83d4772, so this run and the release run below
are the first whole sign-off runs of revision 3 with that bench (run 069
used the bench of commit 48a9495). A partial run of the same configuration
(``--only gatesim,mutants``, 4 threads, on the development build of the same
sources) had passed gatesim 24 of 24 and mutants at 100% before it.

``make handoff`` then wrote the four hand-offs with their manifests, 32
files each, in 11 s, with status 0.

Release runs
------------

``signoff run --release`` ran on the four configurations one at a time in
the same clone, at 7 threads, each started once ``make signoff`` had ended
the same configuration's sign-off run, so that at most two sign-off runs
went side by side::

   configuration               from      to        minutes  verdict
   signoff/wgc.toml            20:33:57  21:06:26  32.5     SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels
   signoff/wgc_eco.toml        21:13:26  21:52:20  38.9     SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels
   signoff/wgc_1ghz.toml       22:01:50  22:45:03  43.2     SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels
   signoff/wgc_1ghz_eco.toml   22:48:34  23:36:49  48.3     SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels

Each run compared the committed views with the ones just built
(``rebuilt`` 10 of 10) and its figures with ``runs/signoff.csv``
(``record``: 19, 20, 20 and 20 of their items). Revision 3's release
run held the frozen start (17 of 17) and its goals (11 of 11, cells added,
removed, moved and resized 0), and planted its seven faults (7 of 7).
Excerpts of its reports are in ``070_signoff_excerpts.txt``, written by
``scripts/signoff_excerpts.py`` from its output folder.

The machine has 47 GB. The largest single process of the four release runs
peaked at 9.2, 12.2, 10.0 and 12.7 GB; the memory in use, sampled every 30 s
from 22:27 to 22:47 while the grade's release run and revision 3's sign-off
run went side by side, peaked at 35.1 GB. No run was stopped.

Figures
-------

From the release runs (setup at SS, hold at FF, power at TT on the
workload, static drop on the bumps)::

   figure                     release 1.2  revision 2  1 GHz grade  revision 3
   setup slack (ps)           +92.5        +46.4       +18.9        +18.9
   hold slack (ps)            +9.4         +9.4        +10.5        +10.5
   port skew (ps)             10.8         10.8        30.6         30.6
   clock slew (ps)            40.3         40.3        42.1         42.1
   power (mW)                 93.35        93.36       114.84       114.86
   static drop (%)            2.05         2.05        2.50         2.50
   wire length (um)           1,004,591    1,008,076   1,001,468    1,003,569
   drain figure (cycles)      n/a          -4          -6           -6
   mutants killed             100%         100%        100%         100%

They equal, to the digits shown, those of runs 056, 061, 067 and 069, whose
figures ``runs/signoff.csv`` holds.

Hold buffers in SLVT on the grade
---------------------------------

Record 069 left untraced why 16 of the grade's hold buffers are SLVT
although the flow's hold repair bars SLVT. Reading the grade's stage DEFs
of the same layout (final DEF cac15fdcb008...) gives the cause: all 16 are
RVT in the clock stage's DEF, where hold repair put them, and SLVT from the
route stage's DEF on, where the setup repair, which may use SLVT on the
grade, resized them on setup-critical paths (for example ``hold17590``
BUFx4 RVT to BUFx3 SLVT, ``hold20377`` BUFx4 RVT to BUFx6f SLVT). All 16
stand within 15 um of the die's west edge, where the ingress ports' pins
are: two take ``in_node[7]`` and ``in_node[15]`` straight from their pins,
five form a chain behind ``in_node[7]``'s input buffer, and the other nine
follow three SLVT NOR2 gates and an RVT hold buffer beside them. The
ingress inputs hold the grade's worst setup margin (record 063_grade_1ghz). Sign-off's hold check
at FF, which times those buffers as they are, passed at +10.5 ps. No
layout was changed for this.

Open points
-----------

- The DRC deck runs on 84 of the die's 420 windows, as on every layout.
- The open points of revision 3 (record 069) stand: the lane gates' path
  from the open flag keeps +3.4 ps on the flow's extraction, cuts leave
  pieces of M5 to M7 with no pin, the mask plan was written after the trial
  builds. The four bench checks that run 069 had not seen failing were
  seen failing after this release (record 069, section Bench checks seen
  failing); the bench did not change.
- Release 1.2's locked bench does not have the fabric-reset AHB test that
  revision 2's bench patch adds (record 069).
