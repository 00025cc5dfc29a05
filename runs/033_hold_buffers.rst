033 to 039: hold buffers
========================

Run 024's final DEF held 16,219 hold buffers (13,453 BUFx2 and 2,762 BUFx4,
RVT), 17% of its 94,432 placed cells other than fill, taps and decaps, and
sign-off read +14.5 ps of hold at FF where the block needs +5 ps. The flow
repaired hold in three places: to 5 ps in the clock stage on placement
estimates (6,658 buffers), to 15 ps on global routes (7,424) and again to
15 ps in an ECO round that started below 12 ps on extracted parasitics
(2,137).

Where the buffers went
----------------------

Each buffer was traced to the endpoint that it pads, and the endpoints were
sorted by kind, on run 024's layout:

============================================ ====== ====== ====== ========
endpoints that needed repair                 clock  route  ECO    buffers
============================================ ====== ====== ====== ========
scan hop between flops on two leaf nets      1,328  5,848  427    11,621
scan input port to the first flop            32     1      0      138
macro data inputs                            591    73     0      2,306
ingress port registers                       300    1      0      1,243
AHB, completion and lane ready port regs     47     55     0      117
register data inputs, gated and ungated      2      81     2      278
other (logic pins, mixed)                                         512
**all**                                      2,300  6,062  430    16,219
============================================ ====== ====== ====== ========

Scan hops took 72% of the buffers. The chains were stitched in placement
order before the tree was built, so 16,878 of the 23,227 hops crossed from
one clock leaf net to another. A hop within one leaf had 0.3 ps of skew on
average after CRPR and at least 12 ps of hold before any repair, so it
never needs a buffer. A hop across leaves had 11.7 ps on average and up to
39.7 ps, and 8,157 of them stood under the 15 ps target. For example,
``gen_queue[22].held[8]`` to ``gen_queue[45].held[1]`` launched at 183.5 ps
and captured at 239.5 ps, with only 14.2 ps of common path credit.

The macros were clocked about 10 ps ahead of the register mean, so their
data inputs needed buffers (worst ``g_bank[5]`` ``wdata_in[40]`` at -10.4
ps before repair). The ingress port registers were the worst endpoints
before repair (about -61 ps), since their clock arrives late against the
reference register that the port budgets count from.

On sign-off's ten worst hold endpoints the flow's extraction read 0.1 to
2.1 ps more hold than sign-off did (run 025). The AHB port registers read
about 4.4 ps better in sign-off, which the flow's own 5 ps input margin
covers. Nothing measured called for a change of that margin, so it stays.

Changes
-------

* After the tree is built, the clock stage stitches each chain again along
  the tree: its flops and two ends stay, the branches follow from west to
  east, the leaf nets within a branch by rising clock arrival, and the
  flops within a leaf by location. Hops within one leaf rose from 6,349 to
  18,596.
* The macro clock gates hang three levels up the tree instead of two. The
  clock stage's hold buffers fell from 4,256 to 2,747, macro inputs keep
  over 90 ps of setup slack at SS, and the register mean moved about 11 ps
  later at SS (7 ps at FF).
* The scan enable tree's cells are kept through timing repair. The
  functional mode holds scan_en at 0, so repair read the tree as a constant
  and could shrink it.
* Hold targets follow the measured difference. The ECO round starts below 8
  ps and repairs to 8 ps, which leaves sign-off at least 5.9 ps on the
  endpoints that it reads up to 2.1 ps worse. Global-route repair aims at
  10 ps. Both were 15 ps.

Runs
----

Runs 034 to 039 were built in a build folder of their own from run 024's
databases at 4 threads; run 033 is the layout of the committed flow with
the trunk changes of runs 027 to 032, at 8 threads.

=== ============================================= ========= ============= ============ =========
run change                                        hold      sign-off      sign-off     global
                                                  buffers   hold FF (ps)  setup SS     route
                                                                          (ps)         overflow
=== ============================================= ========= ============= ============ =========
024 reference (sign-off run 025)                  16,219    +14.5         +31.8        7,036
034 chains along the tree, targets 10 and 8 ps    n/a       n/a           n/a          n/a
    (electrical failed: 16 scan enable pins at
    460 ps)
035 clock stage repairs only gross misses         n/a       stopped       stopped      8,029
036 034 with the enable tree's nets kept as well  n/a       n/a           n/a          n/a
    (205 slew misses at 869 ps)
037 034 with the enable tree's cells kept and     5,197     +10.2         +52.5        6,922
    macro gates three levels up
038 037 with a -10 ps port margin in the clock    stopped   stopped       stopped      n/a
    stage alone (4,179 more buffers in route)
039 037 with a global-route target of 8 ps        stopped   stopped       stopped      n/a
    (2,090 buffers against 2,078)
033 037 merged with runs 027 to 032               3,370     see below     see below    6,617
=== ============================================= ========= ============= ============ =========

Sign-off figures of runs 034 to 037 are from ``--only slack,electrical``;
the clocks check was not run on them. Run 035 raised the overflow and left
route-stage setup at -60.9 ps, and runs 038 and 039 gained nothing, so all
three were stopped and left out.

Run 037 by stage: 2,747 buffers in the clock stage, 2,078 in the route stage
and 373 in the ECO round, where two endpoints under 8 ps took 373 buffers
and the round ended at 10.4 ps. Its placed cells other than fill, taps and
decaps fell from 94,432 to 83,322, and the worst setup path
(``in_node[12]`` to ``trace_load``) carries two hold buffers where run 024's
had three. In run 033 the clock stage added 2,502 buffers, the route stage
868 and the ECO stage none (its extracted hold was 9.1 ps, over the 8 ps
that starts a round), for 81,064 placed cells with 79 trunk repeaters.

Before and after
----------------

Run 024's layout against run 033's, with sign-off's figures from runs 025
and 041:

==================================== ================ ================
figure                               run 024 (025)    run 033 (041)
==================================== ================ ================
hold buffers (BUFx2, BUFx4)          16,219           3,370
                                     (13,453, 2,762)  (2,440, 930)
placed cells, no fill, taps, decaps  94,432           81,064
cell area (sign-off)                 15,575.5 um2     14,595.1 um2
power at the workload, TT            93.5 mW          93.1 mW
setup slack, SS                      +31.8 ps         +71.2 ps
hold slack, FF                       +14.5 ps         +8.8 ps
hold at the ports, FF                +19.8 ps         +10.2 ps
global-route overflow, all / band    7,036 / 6,028    6,617 / 6,077
==================================== ================ ================

The band is y 35 to 107 um; overflow is over the adjusted capacity after the
route stage's repair. Run 033's placed cells include its 79 trunk
repeaters. The overflow in the band did not fall: it lies in the column at
x 180 to 220 um, on the horizontal layers that the trunks cross there
(record 027_trunks), while a hold buffer adds only a short local wire.

What stays open
---------------

* About 1,450 buffers of run 037 still pad hops across leaves; ordering the
  leaves within a branch by falling arrival was not tried.
* The ingress port registers carry 1,717 buffers of run 037 and sit at 21.4
  ps or more in the flow against the 13 ps that they need; most come from
  the clock stage, and deferring them (run 038) made things worse.
