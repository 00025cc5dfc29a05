071: four records per cycle at three and four bins per bank
============================================================

The requirements let ``BINS_PER_BANK`` be 2 to 4 and ask that the rate of
four records per cycle with arrivals spread over the banks holds at any
value. Only 2 is laid out. At 3 and 4 the block fell short of 3.96 records
per cycle with four active nodes in each bank, at limit 32 on every node,
at short limits, and at mixed limits with age limits. This record gives the
cause, the mend and its runs, all on 2026-12-27 with revision 3's sources at
1.0 ns (core) and 2.5 ns (fabric).

The spread run
--------------

Revision 3's bench patch gains a run ``spread`` (``+case=limit32``,
``short`` or ``mixed``): 64 nodes, four in each bank, every port offering a
new record in every cycle with a node drawn from the 64, every lane ready,
600 cycles of warm-up and 8,000 measured, at least 3.96 records per cycle.
``limit32`` sets every node to limit 32 and age limit 0; ``short`` draws
limits 1 to 16; ``mixed`` draws limit fields from {1, 2, 3, 4, 5, 7, 8, 9,
15, 16, 17, 24, 31, 32, 0, 33, 40, 63}, age limits 0 to 4 and one
``AGE_TICK`` from 8 to 64. The run ends with ``DRAIN``, since bins of age
limit 0 stay open, and then checks every record as the other runs do. The
bench may not set parameters, so ``scripts/bins_sweep.sh`` (``make
bins-sweep``, also a CI step) builds the sources at each size and runs each
case from seeds 1 to 4 with the single-node run.

Before the mend (this commit's bench on the RTL of commit 4258e0c, ``OUT=...
scripts/bins_sweep.sh`` on a copy of revision 3's sources with that RTL),
the sweep failed with status 1; after it, it passed with status 0::

   lowest of seeds 1 to 4     limit32          short            mixed
   BINS_PER_BANK 2, before    3.971            3.975            3.966
   BINS_PER_BANK 2, after     3.971            3.975            3.966
   BINS_PER_BANK 3, before    3.934 (3 fail)   3.946 (3 fail)   3.913 (3 fail)
   BINS_PER_BANK 3, after     3.978            3.979            3.979
   BINS_PER_BANK 4, before    3.875 (4 fail)   3.865 (4 fail)   3.781 (3 fail)
   BINS_PER_BANK 4, after     3.979            3.977            3.975

The highest figure after the mend is 3.985. The single-node run gave 1.000
at every size before and after.

Cause
-----

Counters in a scratch copy of the bench (hierarchical references into the
banks, which the project's bench may not use, so they were not kept) showed
two causes at 4 bins, seed 1, over the 8,000 measured cycles:

- ``limit32``: the banks' arrival heads waited for a free chunk in 605
  bank-cycles, and the early close fired 13 times. Four open bins of limit 32
  can hold all 16 chunks. A full bin's burst then waits for a lane, and the
  early close needed the launch side idle, so nothing closed and the head
  waited until that burst was granted and read.
- ``mixed`` (``AGE_TICK`` 47): the heads waited for room in the launch queue
  in 2,655 bank-cycles. With an 8-slot launch queue (trials below) they were
  the heads of banks 5, 9 and 11, each with a node of limit 1 and one of
  limit 24 or 32. The launch unit's
  round-robin counts bursts, so a bank of many short bursts gets the same
  share of grants as one of long bursts and falls behind while many banks
  wait.

Either way the waiting bank's arrival queue holds all six credits, and every
port whose next record goes to that bank stalls. With 2 bins most bursts end
by eviction and are short in every bank, and no bin set can hold more than
half the store, so neither cause takes the rate below 3.96 there.

Trials
------

Each trial changed a scratch copy of revision 3's sources and ran the three
cases at 4 bins (lowest of the seeds given)::

   trial                                                    seeds  limit32  short  mixed
   none                                                     1-4    3.875    3.865  3.781
   launch queue of 8 slots                                  1-3    3.899    3.956  3.831
   launch queue of 16 slots                                 1-3    3.899    3.976  3.902
   early close with closed bins waiting (not while read)    1-3    3.630    3.865  3.781
   early close at 4 free chunks, 8 slots                    1-3    3.979    3.956  3.831
   same, urgent banks alone granted while any is eligible   1-4    3.979    3.962  3.930
   same, urgent banks first in the round-robin order        1-6    3.979    3.979  3.962
   same, urgent also with half the launch queue full        1-6    3.979    3.979  3.979
   same, launch queue back at 4 slots (adopted)             1-6    3.979    3.977  3.975
   adopted without the early close change                   1-6    3.954    3.979  3.979

Closing while a closed bin waits made ``limit32`` worse: each early close
leaves a part-used chunk in a burst that waits too, and the node's next
record needs a new chunk. A deeper launch queue alone moved the chunk waits
into the banks of short bursts, where every waiting one-record burst holds a
chunk.

Mend
----

Both rules apply at 3 and 4 bins only (``WIDE_BANK`` in the bank, the
launch unit's ``URGENT_FIRST``); specification, section Bins and chunks:

- The early close fires with the launch side idle and at most 4 chunks (one
  full bin's worth) free, instead of none.
- A bank is urgent while its arrival head waits, or while three closed bins
  wait in its launch queue (the head register and two slots). The launch
  arbiter ranks the eligible requesters as urgent ones in round-robin order,
  then the others in the same order; the pointer moves as before.

At 2 bins the RTL elaborates as before. Synthesis of the four configurations
at this commit (``make synth``, ``eco-synth``, ``grade-synth``,
``lane-synth``) wrote netlists byte for byte equal to those that their
layouts were made from, so no layout stage ran again: ``make gds eco grade
lane`` then ran nothing in 4.5 s, and the final DEFs are still release
1.5's (sha256 6584912f6eb4, 8f388f768dc1, cac15fdcb008, 996ce74e643a).

``make equiv-all`` proves each configuration's RTL at this commit equal to
the netlist that its layout was made from: the placed netlists of release
1.2 and of the grade (``make equiv``, scan outputs taken off both), and the
synthesized netlists of revisions 2 and 3, from which their metal-only
changes start and which sign-off's ``equiv`` check ties to their final
netlists. All four gave EQUIVALENT (exit 0), in 53 s together at 8 threads.
The same check on revision 3's netlist against its sources with
``WIDE_BANK`` forced on at 2 bins failed with status 2 (no proof within its
300 s budget).

At 3 and 4 bins the mend adds cells and no register (synthesis at
1,250 ps, LVT and RVT)::

   BINS_PER_BANK   before                   after
   3               68,561 cells, 17,878.7   70,877 cells, 18,145.2 um2
   4               72,595 cells, 18,529.4   75,158 cells, 18,797.7 um2

Sign-off
--------

``signoff run --release`` ran on the four configurations at commit 91bec1f
in the development clone, at 7 threads, two at a time, on layouts that
``make`` had built from an empty build folder at commit 9e8eb51 (final DEFs
as above) and, after the change, had synthesized again with the same
netlists. Each compared its figures with ``runs/signoff.csv`` and the
committed views with the rebuilt ones::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels          46.9 min
   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels              52.2 min
   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels     54.1 min
   SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels         59.2 min

Every one passed record (19 of 19 or 20 of 20 figures equal), rebuilt 10 of 10,
gatesim (22 or 24 runs) and mutants at 100% (30 of 30, control 20 of 20);
revision 3 passed frozen 17 of 17, goals 11 of 11 and faults 7 of 7. The
figures equal runs 056, 061, 067 and 069 (revision 3: setup +18.9 ps at SS,
hold +10.5 ps at FF, drop 2.50%); excerpts of revision 3's reports are in
``071_signoff_excerpts.txt``. A first run of revision 3, started beside
release 1.2's, was killed for want of memory 6.6 minutes in, while both
compiled their benches, and was run again once the grade's run had ended.
Memory in use peaked at 46.3 GB of 47 with two sign-off runs side by side.

The project's own checks, as ``make signoff`` runs them (floorplan with the
spare cells, SLVT share, four-state reset on the RTL and the final netlist,
scan flush, bus plan at each grade's limits), passed on all four layouts,
20 of 20. The clean-clone ``make signoff`` of commit 91bec1f was not run.

CI (``.ci/run``) passed in a clean clone of commit 17d1b99, which differs
from 91bec1f only in ``tools/README.rst``, with an empty build folder and
an empty ``HOME``: 6 passed, 0 failed, in 29.5 minutes. Its new step
``bins`` (201 s) gave the sweep's figures above, run for run.

Not checked
-----------

- Sizes 3 and 4 are not laid out. The new logic's timing there rests on
  synthesis's estimate of the layout, which met 1,250 ps with 0 ps to spare
  at 4 and missed it by under 1 ps at 3, on the ingress ready path as
  before the mend; the urgent order doubles the arbiter's prefix count.
- The spread run is not among sign-off's bench runs (it needs another
  ``BINS_PER_BANK``, and the revision's twelve runs are taken), so neither
  gatesim nor mutants run it; CI runs the sweep on the RTL.
- The sweep draws four seeds per case; other seeds and node sets were seen
  only in the trials above.
