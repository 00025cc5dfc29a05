072: bounded lane priority and the store after a change of node words
=====================================================================

The lane priority that record 071_bins_spread added at three and four bins
per bank ranked urgent requesters ahead of all others without a bound, and
the shared input was never urgent. Two cases followed, both with revision
3's sources at 1.0 ns (core) and 2.5 ns (fabric), all runs on 2026-12-27.
With the lanes as the bottleneck the busy banks stayed urgent, so a bank
whose bin had closed by age, and the shared input, got no lane for
thousands of cycles. And when the words of all 64 nodes of the spread run
changed from limit 32 to mixed limits in a pause of the ports, the rate
over the 6,000 cycles from 600 cycles after the resume fell to 3.892 at 4
bins.

New bench runs
--------------

Revision 3's bench patch gains the run ``launch_bound`` (``+ready=``
percent) and the spread case ``rewrite``:

- ``launch_bound``, order: with ``LANE_DISABLE`` = 0xF each bank takes five
  records of a limit-1 node and the shared input five broadcast records;
  after ``LANE_DISABLE`` = 0 no requester may take more than two of any 17
  consecutive grants (each burst is one record, so the bench sees each
  grant as a lane load).
- ``launch_bound``, wait: every port offers a record in every cycle from 60
  limit-1 nodes in 15 banks, each lane is ready with the chance given, and
  completions come within 12 cycles. After 1,500 cycles one record of node
  Q (the sixteenth bank, limit 32, age limit 1, ``AGE_TICK`` 16) and one of
  a broadcast node B must each reach a lane within 300 cycles of their
  acceptance.
- ``rewrite``: 8,600 cycles at limit 32, then with the ports quiet a new
  ``AGE_TICK`` (8 to 64) and mixed words for the 64 nodes, then 6,000
  cycles measured from 600 cycles after the ports resume.

``scripts/bins_sweep.sh`` (``make bins-sweep``, a CI step) runs them with
the other cases at 2, 3 and 4 bins, seeds 1 to 4, the wait at 50, 75 and
90%: 87 runs in about 4 minutes at 8 threads.

Cause
-----

Starvation. A bank was urgent while its arrival head waited or three closed
bins waited. With 60 limit-1 nodes and the lanes ready half the time, the
15 busy banks were urgent in nearly every cycle, so bank X (one aged bin,
not urgent) and the shared input (urgency tied to 0) were never reached.
Before the mend, 18 of the 24 records at each of 3 and 4 bins reached no
lane within 4,000 cycles, and the others took 293 to 3,582; in the order
case the shared input took four
of 17 consecutive grants at the end, after the banks had dropped below three
bursts.

Rate after the rewrite. The lanes ran at 4.000 records per cycle while the
ingress fell, so the loss was the store emptying, not a scheduling gap. With
age limit 0 and limit 32 the four open bins of a bank stay open in the
pause and hold most of its chunks. A development copy of the bench that
printed the totals in windows of 250 cycles (seed 1, 4 bins) gave::

   store at resume, records     826 before      240 after
   windows 0 to 3, taken        3.956 3.736 2.456 3.716      3.956 3.980 3.964 3.984
   windows 0 to 3, launched     2.976 4.000 4.000 4.000      3.552 4.000 4.000 4.000
   store after 1,000 cycles     548                           323

The old bins close only when they reach their latched limit, 250 to 500
cycles after the resume at 1/16 record per cycle and node, and the lanes
can take their records only in place of new arrivals. A scheduler cannot
win that back; the store has to be smaller when the ports pause.

Mend
----

At three and four bins only (``WIDE_BANK``, ``URGENT_FIRST``):

- The shared input is urgent while three entries wait, as a bank is while
  three closed bins wait.
- The arbiter counts, for each requester, the grant cycles in which it was
  eligible and passed over. At 31 it joins the urgent requesters until its
  next grant. Each later grant cycle that passes it over grants only
  requesters between the pointer and it and moves the pointer past them, so
  it waits at most 16 more: every requester is granted within 47 grant
  cycles.
- The early close also fires while three or four bins are open and fewer
  than 12 chunks are free (the launch side idle, as before).

At 2 bins the RTL elaborates as before.

Trials
------

Development builds with compile-time switches, revision 3's bench, 4 bins,
seeds 1 to 4 at 1.25 ns unless marked (lowest rate; order is the largest
share in 17 grants, 2 or less passes)::

   trial                                            order  limit32 short  mixed  rewrite
   none (commit 91bec1f)                            4      3.979   3.980  3.967  3.889
   passed over 4 cycles joins the urgent ones       3      3.979   3.935  3.812  3.804
   same, shared input urgent at 2 entries           2      3.979   3.935  3.812  3.804
   early close at 7 free chunks                     4      3.979   3.980  3.979  3.911
   early close at 9 free chunks                     4      3.979   3.980  3.977  3.934
   early close at 11 free chunks                    4      3.979   3.980  3.979  3.975
   11 free, passed over 16, shared urgent at 3      2      3.979   3.980  3.979  3.972
   same, 11 free only while a lane idles            2      3.979   3.980  3.975  3.960
   same, 11 free only with 3 or 4 bins open         2      3.979   3.980  3.979  3.972
   same, at 3 bins and 1.0 ns, seeds 1 to 12        2      n/a     n/a    n/a    3.941
   same, passed over 31 (adopted), 3 bins, 1.0 ns   2      n/a     n/a    n/a    3.974
   same, passed over 31 (adopted), 4 bins, 1.0 ns   2      n/a     n/a    n/a    3.977

A short bound brings the burst-counting round robin back, which record
071_bins_spread found too slow for banks of short bursts. The early close
at 11 free chunks in every case broke the single-node run's check that two
open bins of limits 17 to 31 per bank launch full bursts, so the term asks
for three or four open bins. At 16 the one failing word set (3 bins, seed 4
at 1.0 ns: two limit-1 nodes in each of banks 9 and 10) lost the rate
because banks that had waited took the lanes with long bursts while those
two banks' launch queues filled. There 31 gave 3.981, and an 8-slot launch
queue with 16 gave 3.986; 31 needs no more storage.

Sweep
-----

``OUT=... scripts/bins_sweep.sh`` on a copy of revision 3's sources with the
RTL of commit b94f4a9 and this commit's bench failed (status 1); ``make
bins-sweep`` at this commit passed (status 0). Lowest of seeds 1 to 4, and
the longest wait of the twelve launch_bound runs::

   BINS_PER_BANK       limit32  short  mixed  rewrite          wait (cycles)
   2, before           3.971    3.975  3.966  3.970            32
   2, after            3.971    3.975  3.966  3.970            32
   3, before           3.978    3.979  3.979  3.980            over 4,000 (12 fail)
   3, after            3.979    3.979  3.979  3.976            67
   4, before           3.979    3.977  3.975  3.892 (3 fail)   over 4,000 (12 fail)
   4, after            3.981    3.979  3.976  3.979            67

In the order case the largest share of one requester in 17 consecutive
grants was 4 before and 2 after at 3 and 4 bins, 1 at 2 bins. The
single-node run gave 1.000 everywhere. Over the whole spread runs the mean
burst at 4 bins is now 9.0 records at limit 32, 4.7 at limits 1 to 16 and
3.2 mixed (28.9, 5.0 and 3.3 before, in the same sweeps), because with four active nodes per bank the idle banks close bins at
about 5 chunks.

Netlists and layouts
--------------------

Synthesis of the four configurations at 2 bins (``make synth``,
``eco-synth-raw``, ``grade-synth``, ``lane-synth-raw``, each into a scratch
build folder) wrote netlists byte for byte equal to those of the build
folder that release 1.5's layouts come from, so no layout ran again. ``make
equiv-all`` gave EQUIVALENT for all four configurations (2 minutes 21
seconds at 8 threads). At 1,250 ps with LVT and RVT, synthesis gives::

   BINS_PER_BANK   commit 91bec1f             this commit
   3               70,877 cells, 18,145.2     71,599 cells, 24,336 registers, 18,226.6 um2
   4               75,158 cells, 18,797.7     76,087 cells, 25,392 registers, 18,887.2 um2

Both miss the clock by 1 ps in synthesis's estimate, on the ingress ready
path as before (91bec1f: met with 0 ps at 4, missed by under 1 ps at 3).

Sign-off
--------

``make synth``, ``eco-synth``, ``grade-synth`` and ``lane-synth`` in the
build folder then wrote the same netlists again, and ``make gds eco grade
lane`` only merged the GDS files again: the final DEFs are still release
1.5's (sha256 6584912f6eb4, 8f388f768dc1, cac15fdcb008, 996ce74e643a).
``signoff run --release`` ran on the four configurations at commit 8e3280f
in the development clone, at 7 threads, two at a time::

   SIGNOFF PASS wgc: 31 passed; not applicable: frozen, antenna, levels          40 min
   SIGNOFF PASS wgc_eco: 32 passed; not applicable: antenna, levels              39 min
   SIGNOFF PASS wgc_1ghz: 31 passed; not applicable: frozen, antenna, levels     49 min
   SIGNOFF PASS wgc_1ghz_eco: 32 passed; not applicable: antenna, levels         50 min

Every one passed record (19 of 19 or 20 of 20 figures equal), rebuilt 10 of
10, gatesim (22 or 24 runs) and mutants at 100% (30 of 30, control 20 of
20); revision 3 passed frozen 17 of 17, goals 11 of 11 and faults 7 of 7.
The figures equal runs 056, 061, 067 and 069 (revision 3: setup +18.9 ps at
SS, hold +10.5 ps at FF). Excerpts of revision 3's reports are in
``072_signoff_excerpts.txt``. The own checks (floorplan, SLVT, reset
four-state run on RTL and netlist, scan flush, bus plan) passed 20 of 20 on
the four layouts.

CI (``.ci/run``) passed in a clean clone of commit 1319e3a, with no build
folder and an empty ``HOME``: 6 passed, 0 failed, in 20.3 minutes at 8
threads. Its bins step printed the same figures as the development sweep.

Not done
--------

Sizes 3 and 4 are still not laid out. The new runs are not among
sign-off's bench runs (they need the bin count and take 12 runs per size),
so neither gate-level simulation nor mutants run them. The bound of 47
grant cycles is argued above and checked only through the waits of the
launch_bound run, with no assertion in the RTL. The no-pause form of the
rewrite (words written while the ports keep offering) was not made a test.
