First synthesis and the bin count
=================================

Made from commit 35b5e76 (the integrated RTL), with the project's synthesis
script at the SS corner, LVT and RVT cells, 1250 ps on ``core_clk``.

We synthesized the whole block once for each allowed ``BINS_PER_BANK`` to find
the size that comes nearest the 50,000-cell estimate of the requirements.

============== ======== ========= ============ ==================================
BINS_PER_BANK  cells    registers cell + macro synthesis estimate of the clock
               (flat)             area (um2)
============== ======== ========= ============ ==================================
4              72,716   25,305    18,556.9     missed by 0 ps
3              68,702   24,249    17,930.9     missed by 0 ps
2              64,549   23,225    17,328.1     met, 1 ps to spare
============== ======== ========= ============ ==================================

Two bins per bank come nearest, so the top's default is 2. Every count is
above the estimate, and the units below show why.

Cells per unit
--------------

Each unit synthesized alone with the same script (two bins per bank). The flat
block comes out 3% smaller than the sum, because synthesis shares logic across
unit borders.

===================== ====== ======== ========== ===================
unit                  copies cells    registers  area (um2, with macros)
===================== ====== ======== ========== ===================
``wgc_bank``          16     2,644    965        733.5
``wgc_launch``        1      10,330   3,184      1,732.4
``wgc_shared_input``  1      5,665    1,913      1,221.3
``wgc_arrival``       1      2,564    466        324.7
``wgc_ingress``       4      1,032    431        508.5
``wgc_config``        1      1,301    386        195.9
``wgc_ahb``           1      284      89         39.8
sum                          66,576
===================== ====== ======== ========== ===================

The banks hold two thirds of the cells, and most of a bank is its arrival
queue (six entries of 87 bits) and its launch queue. The launch unit's lane
output queues (four lanes of seven 82-bit entries) and the shared input's
64-entry launch queue and counters make up most of the rest. The estimate of
50,000 cells assumed less storage than the credit loops need, so we keep the
storage and record the difference here.

Earlier, the arrival queue was planned at eight entries. The credit loop is
five cycles (the specification, section Credits), so six entries cover one record per
cycle per bank with one spare; this saved about 350 cells a bank.
