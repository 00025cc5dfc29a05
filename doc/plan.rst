==========================================================
Work-graph node-input coalescer: specification and plan
==========================================================

The coalescer (``wgc``) sits between the shader-export crossbar and the
workgroup dispatcher of one shader engine. Shaders export records for
work-graph nodes on four ingress ports. Each record is hashed by its 8-bit
node ID to one of 16 bin banks, where records of one node are gathered into
a bin of up to 32 records. A bin that is full, or older than its node's age
limit, is launched, which means its records stream out on one of four launch
lanes to the dispatcher as one burst. Records of broadcasting nodes skip the
bins. They go to a shared input store, where each entry stays until every
thread group that reads it has completed. The node tables and the global
limits are written over AHB-Lite on the fabric clock.

The block is implemented flat in ASAP7 at 800 MHz (``core_clk``, 1.25 ns),
with a 400 MHz fabric clock (``fabric_clk``) asynchronous to it. The chip
carries eight copies. What is seen at the ports and registers, with every
rule that the testbench checks, is given in the interface specification. The
placement of each pipeline station and the trunk wiring are given in the bus
plan.

Operation
=========

A record enters at an ingress port register at the west pins. In the next
cycle its node ID addresses the port's own copy of the node table (a 256x32
single-port macro), and one cycle later the lookup register holds the record,
the node's launch mode, record limit, age limit and fan-out, and its bank
number (``node[3:0] XOR node[7:4]``). The arrival arbiter grants each bank up
to two ports per cycle, as long as the bank has credit, and the granted
records cross the die on the arrival trunk to a station in the middle and on
to their banks. Each bank has a rotating pointer over the ports, and its grants
go in rotating order from the pointer, so when all four ports keep offering
records to one bank each port gets one of every four grants that bank gives.
A port with both a coalescing and a broadcast record waiting offers them in
turn.

A bank holds up to ``BINS_PER_BANK`` open bins in flops (node ID, fill level,
age, latched limits and chunk list) and their records in a 128x64 1R1W
macro. An arriving record is matched against the open bins in one cycle. It
either joins the bin of its node or opens a new one, its record is written to
the macro, and the fill level is compared with the bin's record limit. A bin
that reaches its limit closes in that same cycle. It leaves the match set,
its bin-table entry is free again, and a launch-queue entry (node, length,
chunks) takes its place. A later record of the same node opens a new bin.

The launch unit in the middle of the die arbitrates round-robin over the 16
banks and the shared input, assigns each launch to a free lane, and issues
the reads of the burst one per cycle. The read data cross the readout trunk
through a station east of the middle to the lane output queues, between it
and the east pins.
Bursts on one lane follow each other without a gap, because a lane takes its
next burst in the cycle in which it issues the last read of the current one.

Records of a broadcasting node wait in a side slot of their port until a
shared-input credit is free, so that coalescing records behind them go on.
The shared input writes each into a free entry of its 64x64 store, with a
counter set to the node's fan-out, and launches it once as a one-record
burst whose group value names the entry. Every completion report from the
dispatcher decrements the counter of the entry it names, and the entry is
released when the counter reaches zero.

Units
=====

====================== ====== ==============================================================
unit                   copies job
====================== ====== ==============================================================
``wgc_ingress``        4      port register and skid buffer at the west pins, node-table
                              lookup in its own 256x32 copy, bank hash, lookup register,
                              broadcast side slot
``wgc_arrival``        1      per-bank round-robin arbiters (two grants per bank, one per
                              port, one broadcast per cycle), 16 bank credit counters and
                              the shared-input credit counter, trunk station
``wgc_bank``           16     arrival queue (``wgc_bank_queue``, two writes per cycle),
                              bin table in flops, single-cycle fill loop, chunk free
                              list, early close and eviction, launch queue and burst
                              reads (``wgc_bank_burst``), record macro, read data
                              register
``wgc_launch``         1      lane grant arbiter over 17 requesters
                              (``wgc_launch_arbiter``), read issue, readout select and
                              station (``wgc_launch_readout``), lane output queues
                              (``wgc_launch_queue``) with credits
``wgc_shared_input``   1      64x64 store, free list, launch queue, fan-out counter and
                              generation bit per entry, completion handling
``wgc_ahb``            1      AHB-Lite slave and the fabric half of the crossing
                              (``fabric_clk``)
``wgc_config``         1      core half of the crossing and access sequencing
                              (``wgc_config_link``), register file, node-table clear,
                              age tick divider, trace capture and cycle counter
                              (``wgc_config_trace``), error counters
wrappers                      ``wgc_sram_node``, ``wgc_sram_bank``, ``wgc_sram_shared``,
                              ``wgc_clock_gate``, ``wgc_sync``, ``wgc_reset_sync``,
                              ``wgc_test_mux``
====================== ====== ==============================================================

Main sizes:

========================= ======= =====================================================
name                      value   reason
========================= ======= =====================================================
``BINS_PER_BANK``         2       top default, chosen at the first synthesis (section
                                  Standard-cell area); 2 to 4 allowed, throughput holds
                                  at each
``CHUNK_SLOTS``           8       16 chunks per bank, four per bin of 32 records
``ARRIVAL_DEPTH``         6       credits per bank, arrival register included
                                  (section Credits)
``SHARED_ENTRIES``        64      shared input store entries and credits
lane output queue         7       entries per lane, head included (section Credits)
bank launch queue         5       closed bins per bank: a head register and 4 slots; a
                                  close waits while it is full (section Bins and chunks)
``SCAN_CHAINS``           32      31 core chains and 1 fabric chain (section Scan)
========================= ======= =====================================================

Pipeline and latency
====================

Latencies are counted in clock edges. Edge 0 is the edge that loads a record
into its ingress port register. The paths below are without contention,
which means the bank has credit, its queue is empty and the lane is free.

Ingress path, bound 6 edges, planned 5:

==== ============================================ =============================
edge register loaded                              place
==== ============================================ =============================
0    ingress port register                        within 15 um of the west pins
1    node-table macro samples the address         node-table macro beside its
     (driven by the port register)                port
2    lookup register (record, node word fields,   west arrival region
     bank), or the side slot for a broadcast
     record
3    trunk station; the bank credit is spent      middle of the die
     (arbitration and credit check run from the
     lookup registers)
4    bank arrival register (queue bypassed when   beside the bank
     empty)
5    fill level and bin table; record macro       beside the bank
     samples the write
==== ============================================ =============================

Call F the edge at which a record's fill-level update makes its bin full
(edge 5 above). Launch path, bound 7 edges, planned 5:

===== ============================================ =============================
edge  register loaded                              place
===== ============================================ =============================
F     bin closes; launch-queue entry and the       beside the bank
      bank's launch request flop
F+1   lane grant register (first read of the       middle of the die
      burst issued)
F+2   record macro samples the read address        beside the bank
F+3   bank read data register                      beside the bank
F+4   readout station                              east of the middle, x 194 to
                                                   218 um
F+5   lane output register; the record is at the   within 9 um of the east core edge
      east port
===== ============================================ =============================

Every bank has the same station count on both trunks, so the latency does
not depend on the bank. The spare edges (one on the ingress path, two on the
launch path) belong to the bus plan. They may be spent only where placement
shows that a segment cannot close, and the bus plan shows that none is
needed. The latency run of the bench at commit e7d2585 measured 5 edges on
each path.

The fill loop is the one single-cycle loop that the requirements fix. The
record in the arrival register is compared with every open bin of its bank,
the matching bin is selected, its fill level incremented and compared (at
least, not equal) with its latched limit, all in one cycle, so that a record
of the same node in the next cycle sees the new count.

A broadcast record has no latency bound. It is planned at 10 edges from the
port register to the lane output register: side slot at edge 2, trunk
station 3, shared-input arrival register 4, store write and launch request
5, then the launch path from edge 6 to edge 10.

Bins and chunks
===============

The record macro of a bank has 128 slots, kept as 16 chunks of 8 slots on a
free list. A bin takes a chunk when its first record arrives and again at
every eighth record, so a bin of limit L holds at most ceil(L/8) chunks (four
at limit 32). A chunk returns to the free list at the edge at which the macro
samples the read of its last used slot, and it can be written again from the
next edge on. A bin's records are read in the order they were written, chunk
by chunk.

We replaced the first plan's four fixed 32-slot regions because they do
not sustain four records per cycle. Take ``BINS_PER_BANK`` = 4 and 64 active
nodes with random IDs, four per bank. Four open bins fill four regions at
about the same rate. When one turns full its region drains for at least 33
cycles after the close, and the next record of that node finds no free region
although a bin entry is free. The bank stalls, its queue fills at about 0.25
records per cycle, its credits run out within the drain, and every port whose
head record goes to that bank stops. With chunks a new bin needs only 8 free
slots, and the closing bin returns its first chunk 9 edges after the close
(F+2 to F+9) instead of 33.

A bin closes for one of four reasons:

* full, when its fill level reaches its latched limit;
* age, when its age reaches its latched age limit (only if that limit is not
  0);
* eviction, when a record of a node without an open bin finds every bin
  entry open; the oldest open bin (the one opened first) closes, and the
  record opens its bin in the freed entry a cycle later;
* early close, when no burst of the bank is being read, no closed bin waits
  in the bank's launch queue, at least one bin is open and the free list is
  low: at ``BINS_PER_BANK`` = 3 or 4 when at most 4 chunks (one full bin)
  are free, at 2 when none is. The oldest open bin closes so that its reads
  start and return chunks.

At most one bin closes in a cycle, in the order full, eviction, age, early
close. A record that needs a chunk while none is free waits in the arrival
queue until one returns. The early close staggers bins that fill side by
side. In the 64-node case above at limit 32, four open bins can hold all 16
chunks. A burst that closes full then waits for a lane while all four lanes
are busy, and only its reads return chunks. If the open bins took the last
chunks before that close, the bank's arrivals would find none while the
burst waits. The early close therefore fires
while a full bin's worth is still free, which covers about 128 cycles of the
bank's 0.25 records per cycle. Two bins hold at most 8 chunks and can never
leave the list that low with the launch side idle, so at 2 bins the term
waits for an empty list, as the laid-out netlists have it; neither form
fires there. With one active node in the block and free lanes the free list
never runs low, so every burst is full.

A close of any kind takes the bin out of the match set at the same edge, so
a record arriving in the next cycle opens a new bin and is never written
into a burst whose length is already fixed.

The early close fires only while the open bins hold at least 12 of the 16
chunks, where the requirements' bins of 32 slots would be nearly full as
well, so it keeps their rule that a bin launches when full, when aged, or
as the oldest when no bin is free. A bank with no more active nodes than
bins, whose bins at their limits take fewer than 12 chunks, launches every
bin at its limit unless it ages. The three_nodes run checks this at 3 and 4
bins: three nodes of one bank at limit 16, one record every 4 cycles on one
port, 96 records each, give 18 bursts of 16 records and leave none in an
open bin. At full load in the spread run, with four nodes of limit 32 in
every bank, bursts at 4 bins average 28.9 records; at 3 bins the four nodes
share three bins and most bursts end by eviction (4.0 records).

Bins that are open when the node words change keep their latched limits. At
4 bins, limit 32 and age limit 0, they hold most of the store through a
pause of the ports, 826 to 1,016 records in the block in the spread run's
rewrite case (seeds 1 to 4), and those leave only through lanes that already
carry close to four records per cycle. The ports take 3.15 to 3.38 records
per cycle until the last of them is launched, 728 to 881 cycles after the
resume, and the bursts that queued meanwhile hold the lanes for about 1,000
cycles more (at 3 bins 144 to 158 records, launched within 160 cycles; at 2
bins 47 to 61, within 70). No design that launches a bin only when full,
aged or evicted avoids this; it is the store emptying, not a loss of
sustained rate.

Closed bins wait in the bank's launch queue, a head register and 4 slots, so
a bank holds at most 5 closed bins. The head drives the launch request, the
burst's node, length and first read address straight from flops. When the
queue is full a close waits: the record that would fill its bin stays at the
head of the arrival queue, and eviction, age and early closes are held back.
The queue fills only when the bank's bursts wait for a lane or for its read
port, for example while ``lane_ready`` holds a lane in the middle of one of
its bursts.

A bank can start a burst in every cycle. A node with limit 1 at one record
per cycle makes a one-record burst in every cycle, all in one bank. The
launch unit sees a requester's head entry. After a grant, ``read_first`` is
high for one cycle, and the requester pops its head only at the end of that
cycle, so during it the head still shows the entry just granted. Every
requester (the banks and the shared input) therefore also shows its second
entry (``launch_next_*``), and while ``read_first`` is high the launch unit
arbitrates on that entry instead.
A bank whose burst is still issuing reads waits, because it has one read
port. The single-node run of the bench at commit e7d2585 measured 1.000
records per cycle at limits 1, 2 and 32.

The launch unit grants round-robin over bursts, not records. With three or
four bins a bank's bursts end mostly full or by age, so their lengths differ
widely between banks: a bank of nodes with limits 1 and 2 makes a burst
every few cycles, one of limit-32 nodes one in about 128. When many banks
wait for lanes, each gets the same share of grants, so the bank of short
bursts falls behind, its launch queue fills, its arrival head waits and the
ports whose next record goes to it stall. At ``BINS_PER_BANK`` = 3 or 4 a
bank is therefore urgent while its arrival head waits (for a chunk, for room
in the launch queue or for an eviction) or while three closed bins wait in
its launch queue, and the shared input is urgent while three of its entries
wait. The arbiter takes urgent requesters first, in the same round-robin
order, then the others. A requester that has been passed over in 31 grant
cycles (cycles in which the arbiter grants a lane) while it had a burst to
launch joins the urgent ones until it is granted. From then on, each grant
cycle that passes it over grants only requesters between the pointer and
it, and the pointer moves past them, so it waits at most 16 more. Every
requester with a burst is therefore granted within 47 grant cycles.
When all requesters are urgent, or none is, the order is plain round robin.
With two bins most bursts end by eviction and are short in every bank,
plain round-robin keeps the rate, and no requester is urgent.

The bound keeps a bank whose bin closed by age, and the shared input, from
waiting while other banks stay urgent. It is 31 and not smaller because a
requester that joins the urgent ones early can take the lanes with long
bursts while the launch queues of banks with limit-1 nodes fill (record
072_launch_bound lists the trials).

The spread run of revision 3's bench measures the ingress rate over 8,000
cycles with records spread evenly over the 16 banks from four active nodes
in each bank, every port offering a record in every cycle and every lane
ready, in four cases: limit 32 on every node, limits 1 to 16, mixed limit
fields with age limits 0 to 4 and ``AGE_TICK`` 8 to 64, and rewrite. The
rewrite case runs 8,600 cycles at limit 32, stops the ports, writes a new
``AGE_TICK`` and mixed words for all 64 nodes, resumes, and measures 6,000
cycles from the first cycle in which every record accepted before the change
has been launched. The launch_bound run checks the
order and the wait. With the lanes disabled, every bank holds five
one-record bursts and the shared input five entries, and once the lanes
are enabled no requester may take more than two of any 17 consecutive
grants. Then, with every port offering records of 60 limit-1 nodes in 15
banks and each lane ready with a fixed chance, one record of a limit-32
node with age limit 1 in the sixteenth bank and one broadcast record must
each reach a lane within 300 cycles of their acceptance. The three_nodes
run is the light-load case above; at 2 bins its third node evicts, so it
runs at 3 and 4 only.
``scripts/bins_sweep.sh`` runs each spread case from four seeds, the
launch_bound run with the lanes ready 50, 75 and 90% of the time from four
seeds each, and the three_nodes run from four seeds, at every
``BINS_PER_BANK`` (make bins-sweep). Lowest rate of the four seeds, in
records per cycle (bound 3.96), the longest wait, and the bursts of
three_nodes short of their limit:

=================== ========== ========== ========== ========== ========= ==========
``BINS_PER_BANK``   limit 32   limits     mixed      rewrite    wait      three
                               1-16                             (cycles)  nodes
=================== ========== ========== ========== ========== ========= ==========
2                   3.971      3.975      3.966      3.971      32        not run
3                   3.978      3.979      3.979      3.980      67        0 of 72
4                   3.979      3.977      3.972      3.964      67        0 of 72
=================== ========== ========== ========== ========== ========= ==========

The figures are from ``scripts/bins_sweep.sh`` on revision 3's sources at
the commit of record 073_full_bins. In the same sweep the single-node run
gives 1.000 at every size, and the largest share of one requester in 17
consecutive grants is 1 at 2 bins and 2 at 3 and 4. The rewrite case at 4
bins has the least margin: seeds 5 to 8, outside the sweep, give 3.957,
3.983, 3.966 and 3.960, and the first and last are below 3.96 (a miss that
record 073_full_bins lists). Development runs that continued the rewrite
case of seeds 1, 5 and 8 at 4 bins in windows of 2,000 cycles took 3.918 to
3.925 records per cycle in the first window and 3.970 to 3.987 in each of the next eleven, so the
miss is the end of the store emptying.

Credits
=======

Arrival credits
---------------

Each bank's credit counter in the west arbiter starts at ``ARRIVAL_DEPTH``.
A credit is spent at the grant and comes back after the bank has written the
record. Without contention the loop runs as follows:

===== ==============================================================
edge  event
===== ==============================================================
3     grant; station loaded; counter decremented
4     bank arrival register loaded
5     record written; entry freed; bank ``credit_return`` flop set
6     mid-die credit register set
7     counter incremented
8     earliest grant that spends the returned credit
===== ==============================================================

A credit is therefore away for 5 cycles, so a bank needs 5 credits to take a
record in every cycle. With 6 the spare credit lets the arbiter grant two
ports to one bank in one cycle while the bank still writes one record per
cycle. The queue is 6 deep, arrival register included, because a bank that
waits for a bin entry, a chunk or room in its launch queue holds every credit
in its queue. The arrival queue was first planned at 8 entries. The first
synthesis showed it as the largest part of a bank, and 6 entries saved about
350 cells a bank (run 001).

With records spread evenly over the 16 banks, each bank sees on average 0.25
records per cycle, so a bank rarely has more than one record in flight and the spare
credit is seldom needed. The workload run of the bench at commit e7d2585, at
``BINS_PER_BANK`` = 2, measured 3.968 records per cycle (the interface
specification asks for at least 3.96).

Lane output credits
-------------------

The launch unit holds one credit counter per lane, starting at the lane
output queue depth of 7. A credit is spent when a read is issued for that
lane and returned when the lane transfers a record:

===== ==============================================================
edge  event
===== ==============================================================
s     read issued (lane grant register or next read); credit spent
s+4   record loaded into the lane output queue (head when empty)
s+5   earliest transfer at the port; the queue's ``taken`` flop set
s+6   counter in the launch unit incremented
s+7   earliest read that spends the returned credit
===== ==============================================================

The loop is 7 cycles, so 7 credits stream one record per cycle while
``lane_ready`` stays high. The return wire from the east queue to the
launch unit is about 190 um on the layout of run 045 and closes in one cycle
(bus plan), so it has no mid-die register. A register on that path would lengthen the loop to 8 and
the queue with it. When ``lane_ready`` falls, at most 7 records are in flight
or queued for that lane, and the queue holds them all.

Node-table word and limits
==========================

A node-table word is 32 bits, one per node (AHB address ``0x000 + 4*node``):

======= ============= ================================================================
bits    field         meaning
======= ============= ================================================================
1:0     ``mode``      0 disabled, 1 coalescing, 2 broadcasting, 3 disabled
7:2     ``limit``     record limit, 1 to 32; 0 or above 32 means 32
15:8    ``age_limit`` age limit in age ticks; 0 means no age launch
23:16   ``fanout``    completions needed to release a shared-input entry; 0 means 1
31:24   reserved      stored and read back, no effect
======= ============= ================================================================

A bin latches ``limit`` and ``age_limit`` from its first record, so a table
write changes only bins opened after the record that first sees it.

The age tick is a pulse from a divider in the core domain that counts
``AGE_TICK`` core cycles (reset value 64, so one tick every 80 ns). Every
open bin counts the ticks seen since it opened, saturating at 255, and closes
when the count reaches its age limit. A bin therefore closes between
``(age_limit - 1) * AGE_TICK + 1`` and ``age_limit * AGE_TICK + 1`` core
cycles after it opened. With the reset value the longest age launch is 255 ticks, about
20.4 us, and with ``AGE_TICK`` at its maximum of 65,535 it is about 20.9 ms.
``AGE_TICK`` = 0 stops the ticks. A write keeps the divider's count, so the
next tick comes when the count reaches the new period, at once if it
already has (interface specification, section Bursts).

Broadcast input and its rate bound
==================================

The shared input has 64 entries and 64 credits in the west arbiter. A
credit is spent when a broadcast record is granted and returned when its
entry is released. Completions arrive at most one per cycle, and each
broadcast record needs ``fanout`` of them (1 when the field is 0). The
sustained broadcast rate over all broadcasting nodes is therefore bounded by

    sum over nodes of (rate x fanout) <= 1 record per cycle,

and, with at most one broadcast grant per cycle, by one record per cycle. By
Little's law the store also bounds the rate at 64 divided by the mean time in
cycles from the grant to the release of an entry (the dispatcher's group
lifetime plus about 10 edges).

Completions are registered at the east pins and judged in the next cycle. An
entry counts as launched from the edge at which the store takes its read, at
the end of the ``read_first`` cycle, which is three edges before its record is
loaded into a lane output register. A completion taken before that edge finds the entry
allocated but not launched, so it is dropped and counted in ``CPL_ERRORS``.

The store can deadlock with the thread groups it waits for. When all 64
entries are in use and each waits on a group that still has a coalescing
record to export, every port collects two broadcast records (one in its side
slot, the second stalls it) and the coalescing records that the groups need
never enter. The block cannot break this cycle alone, so the interface
specification (section Broadcast and completions) requires that at most 64
broadcast records be exported and unreleased at any time, with an entry
reserved before a producing group starts. Under that rule a broadcast record
waits in its side slot only for the few cycles of a credit return.

Resets
======

Both resets are active low and asynchronous at the pins. Each enters its
domain through a synchronizer whose assertion is synchronous too, because no
ASAP7 scan flop has an asynchronous clear. The raw reset drives only the D
input of the first of four stages (s1 to s4). The synchronizer gives two
outputs, ``port_hold = s2 | s3 | s4`` and ``rst = s3``, so ``port_hold`` rises
one edge before ``rst`` and falls one edge after it. In the core,
``port_hold`` clears ``in_ready`` and ``lane_valid`` at the next edge, and the
rest of the logic is reset by ``rst`` one cycle later. No port therefore
accepts or offers a transfer while the logic behind it is in reset. All other
logic resets synchronously, and every clock gate is enabled while its reset
is asserted so that gated flops see the reset. With ``scan_mode`` = 1 both
outputs follow the raw reset: the ports close and the logic resets at the
first edge after the pin falls. The bypass is a mux built from kit cells
(``wgc_test_mux``), so that case analysis on ``scan_mode`` cuts the raw reset
from the logic in functional mode.

Core reset alone returns every core flop to its reset state: bins, queues,
credits, the shared input, the launch unit, the registers, the counters and
the core half of the crossing. Records in flight are lost. The fabric side
learns of it through a registered copy of the core ``rst`` and a two-stage
synchronizer. While that copy is asserted every NONSEQ or SEQ transfer gets
ERROR, and a waiting request is withdrawn. A write cut by a core reset may be
lost whatever its response, but it is never performed after the reset. After
release the core clears its four node-table copies (next section).

Fabric reset alone returns the AHB slave and the fabric half of the crossing
to reset. The core keeps its state, and the core half of the crossing is
cleared by its synchronized copy of the fabric reset. While its own ``rst`` is
asserted the slave shows OKAY with ``ahb_hrdata`` = 0 on idle cycles and
answers every NONSEQ or SEQ transfer with ERROR. It takes transfers again from
the first fabric edge after ``rst`` falls, which is the fourth fabric edge
after ``fabric_rst_n`` rises.

A master abandons its data phase when it is reset, so the slave hands a write
to the core only if the fabric reset pin was still high at the write's data
edge. It samples the data, then waits two more fabric cycles until
``port_hold``, whose s2 term shows the pin as it was at that edge, can be read.
If ``port_hold`` is high the request is held until ``rst`` drops it. A write
is therefore handed to the core 2 fabric cycles later than a read. A request that the core has
not taken when the fabric reset arrives is dropped, and one it has taken
completes in the core only. No access is replayed or invented.

Both resets together do both of the above. The held request in the fabric
half is cleared only after the slave's own ``rst`` has lasted 4 fabric cycles,
and the acknowledge in the core half only after the core ``rst`` has lasted
13 core cycles. Until then the other side may still be sampling the held
data, and it must see the reset flag before it sees its toggle fall.

Minimum reset length
--------------------

Each reset must be held low for at least 40 ns with both clocks running,
which is 32 core cycles and 16 fabric cycles; with slower clocks those cycle
counts apply. The RTL is correct for any longer reset. The figure covers the
longest chain that a reset must clear, counted from the pin with one extra
edge at each synchronizer for metastability:

================================================= ======= =========
step                                              clock   worst
                                                          time (ns)
================================================= ======= =========
core s2 set, ``port_hold`` high (edge 3)          core    3.75
ports closed and ``rst`` high (edge 4)            core    5.00
core logic reset                                  core    6.25
fabric sees the core reset (copy, 2 + 1 stages)   fabric  13.75
fabric held request cleared                       fabric  16.25
core acknowledge cleared (13 cycles of ``rst``)   core    21.25
**core reset, both halves of the crossing**               **21.25**
fabric ``rst`` high (edge 4)                      fabric  10.0
core sees the fabric reset (copy, 2 + 1 stages)   core    16.25
core acknowledge cleared                          core    17.5
fabric held request cleared (4 cycles of ``rst``) fabric  20.0
**fabric reset, both halves of the crossing**             **20.0**
================================================= ======= =========

The node-table clear happens after release and is not part of the reset.
The 40 ns figure is 1.9 times the longest chain, which leaves room for a
slower reset driver and for clocks that start late.

Node-table clear
----------------

After ``rst`` falls, the core writes 0 (disabled) to all 256 entries of all
four node-table copies, one entry per cycle in all four copies at once, which
takes 256 core cycles. ``in_ready`` stays low until the clear is done, and
node-table accesses that reach the core during the clear wait. Register
accesses are served at once. ``STATUS[0]`` reads 1
once the clear is done.

Sizes and margins
=================

Standard-cell area
------------------

The first synthesis (run 001, commit 35b5e76, SS corner, LVT and RVT cells,
1,250 ps on ``core_clk``) was made once for each allowed ``BINS_PER_BANK``:

============== ======== ========= ======================
BINS_PER_BANK  cells    registers cell and macro area
                                  (um2)
============== ======== ========= ======================
4              72,716   25,305    18,556.9
3              68,702   24,249    17,930.9
2              64,549   23,225    17,328.1
============== ======== ========= ======================

Two bins per bank come nearest the requirements' estimate of about 50,000
cells, so the top's default is 2.

The early close with free chunks and the lane priority of three and four
bins (section Bins and chunks) add about 3,100 and 3,300 cells and 87
registers, most of them the arbiter's counts of grant cycles passed over (5
bits for each of the 17 requesters). Synthesis with the flow of record
073_full_bins gives 71,648 cells (24,336 registers, 18,219.1 um2) at 3 and
75,868 (25,392 registers, 18,876.4 um2) at 4, against 68,561 and 72,595
without them. At 2 the netlist is unchanged.

Planned size
------------

The design's planned size is that of ``BINS_PER_BANK`` = 2: 64,584
synthesized cells (11,312.6 um2) and 81,656 cells as placed in the final
layout (14,694.7 um2, without the 118,448 tap, fill and decap cells and the
924 spare cells), the synthesized figures at commit 1026093 (run 024) and
the placed ones of run 055 (release 1.2). This is above the requirements' estimate of
about 50,000 cells, because the credit loops need more storage than the
estimate assumed: each bank's arrival queue (6 entries of 87 bits) covers
its 5-cycle credit loop, and the lane output queues (four lanes of seven
82-bit entries) and the shared input's launch queue and counters cover
theirs. The design is neither padded nor cut to meet the estimate. Flat
synthesis keeps unit names on registers only, so
``scripts/size_by_unit.py`` gives every other cell to the unit whose
registers it feeds first:

==================== ============ ============ ==========================
unit                 synthesized  placed       of the placed: buffers and
                     cells        cells        inverters on repair paths
==================== ============ ============ ==========================
``wgc_bank`` (16)    40,736       48,981       6,259
``wgc_launch``       11,940       15,590       3,304
``wgc_shared_input`` 4,630        5,106        407
``wgc_ingress`` (4)  3,446        5,821        2,228
``wgc_arrival``      2,219        2,880        771
``wgc_config``       1,280        1,553        247
``wgc_ahb``          271          418          141
top level            62           92           23
clock tree           0            1,181        1,181
not attributed       0            34           32
**total**            **64,584**   **81,656**   **14,593**
==================== ============ ============ ==========================

The growth from synthesis to layout is repair buffers, the clock tree and
the trunk repeaters (79 in run 033, one in run 055). Run 024 placed 94,411
cells, 16,219 of them hold buffers; stitching the scan chains along the
clock tree and repairing hold to the measured need (record
033_hold_buffers) left 3,370 hold buffers in run 033, while every endpoint
keeps at least 5 ps of hold at FF. Run 055 has 4,262. The ingress inputs
take 938 more, because on the revised floorplan the tree reaches their port
registers 20 ps later at FF (189.8 against 169.6 ps on average, while the
mean of all clock pins moved 4.9 ps), and the others 46 fewer (record
054_layout).

The spare cells (section Spare cells) are not part of the planned size.
``scripts/size_by_unit.py`` and the floorplan check count them apart.

Outline
-------

The outline was fixed at RTL freeze (commit aa95d2f) and the flow writes it
as fixed figures: a die of 279.72 x 142.02 um (39,725.8 um2) with a core of
275.40 x 137.70 um (37,922.6 um2), inset 2.16 um (eight rows) on every
side. A later netlist, such as an ECO or a resynthesis, keeps it, and the
floorplan check fails on any other die or core.

The figures come from the netlist of run 003 and later (11,320 um2 of
cells) and the macros (6,133 um2: 16 fakeregfile_128x64 of 8.36 x 33.6 um,
4 fakeram7_256x32 of 8.36 x 42.0 um and 1 fakeregfile_64x64 of
8.36 x 28.0 um) at 46% starting utilization on a 2:1 core. The core height
is sqrt((11,320 + 6,133) / 0.46 / 2) = 137.73 um, rounded down to whole
rows (0.27 um) as 137.70 um (510 rows), and the width is twice that in
whole sites (0.054 um). The starting utilization is therefore 46.0%. After
placement the cells and macros take 19,971 um2, or 53% (run 003).
Coordinates below are in um from the core origin (south-west corner).

Floorplan
---------

::

          north edge: AHB-Lite, fabric_clk, fabric_rst_n (x 0 to 91.8)
        +----+--+----+-------------------------------------------------------+-------+
        |NT0 |  |NT1 | B0 [ch] B1  B2 [ch] B3  B4 [ch] B5  B6 [ch] B7         | scan  |
        |    |  |    +-------------------------------------------------------+ out   |
   west | port    west band         [trunk station]                  lane output | east
   pins | regs    (lookup registers,            [readout station]      lanes 0-3  | pins
        | p0-p3   arbiters)  arrival queues beside banks  [shared input]         |
        |    +--+----+----------------------------------------------------+ cpl   |
        |NT3 |  |NT2 | B8 [ch] B9 B10 [ch] B11 B12 [ch] B13 B14 [ch] B15  |SH |   |
        +----+--+----+----------------------------------------------------+---+---+
                         south edge: core_clk, core_rst_n (x 110.0 to 118.0)

The 16 bank macros stand in two rows flush with the north and south core
edges, eight to a row, as mirrored pairs whose pin edges face a channel that
holds the two banks' logic. The node tables stand at the west ends of the
rows (ports 0 and 1 north, 3 and 2 south), also as mirrored pairs, whose pins
face a 10 um lookup channel. The port registers stand in the band between the
two table pairs, beside the west pins. The shared store stands at the east
end of the south row, 10 um from the east core edge, with its pins facing
east to the completion and lane registers. The band between the rows is
70.5 um high (y 33.6 to 104.1) and carries the two trunks. The trunk
station stands in the middle of the band and the readout station east of it,
under the macros of banks 5 and 6. The shared input's registers stand at the
east end of the band above the store, and the lane output queues are placed
freely between the readout station and the lane outputs (bus plan, section
Station regions, which also gives the track use of the band).

The bank pairs share out the span between the node tables and the shared
store, with 2.16 um between neighbouring macros of different pairs. The pair
pitch is (257.04 - 29.96 + 2.16) / 4 = 56.77 um, and each bank channel is
56.77 - 2.16 - 2 x 8.36 = 37.89 um wide. The flow stops if a channel would
come out under 30 um.

Macro placement (lower-left corner; in R0 the pins are on the west edge with
the data pins low on it, in MY on the east edge; MX and R180 flip the south
row so that the data pins of every macro face the band):

===================== ================================= ============ ==========
macro                 x                                 y            orient
===================== ================================= ============ ==========
node table, port 0    1.08                              95.70        MY
node table, port 1    19.44                             95.70        R0
node table, port 3    1.08                              0.00         R180
node table, port 2    19.44                             0.00         MX
bank pair k, west     29.96 + 56.77 k (k = 0 to 3)      104.10 north MY north,
                                                        0.00 south   R180 south
bank pair k, east     76.21 + 56.77 k                   104.10 north R0 north,
                                                        0.00 south   MX south
shared store          257.04                            0.00         R180
===================== ================================= ============ ==========

North pair k holds banks 2k (west) and 2k+1 (east); south pair k holds banks
8+2k and 9+2k. Each channel runs from x = 38.32 + 56.77 k to
76.21 + 56.77 k. The positions are snapped to the site grid and to the
track grid at placement, and each macro is then moved by a few nm so that
the first M5 track beyond its pin edge lies at the same offset from it, so
the figures hold to within 0.05 um. Rows stop 2 um short of every macro (the
halo), which leaves the 2.16 um gaps between pairs without rows. They carry
routes only.

Each bank channel holds its two banks' bin tables, launch queues, chunk lists
and read and write sides. The flow puts a placement blockage with a maximum
density of 65% over every channel during global placement, and each bank's
arrival queue and read data register stand in the bank's box beside its
macro (bus plan, section Station regions). A bank synthesized alone has
453 um2 of cells (733.5 um2 with its macro, run 001), against 1,273 um2 of
channel (37.89 x 33.6 um) for two banks. The floorplan check of run 003
passed, with every channel at or under 65%.

Pins by edge (on M4 and M6 on the west and east edges, M5 on the north and
south edges, at least 0.096 um apart). The flow gives each group a span, and
the pin placer orders the pins inside it:

======= ========================================================== =====
edge    pins (y or x range in um from the core origin)             count
======= ========================================================== =====
west    ingress ports 0, 1, 2 and 3: y 82.7 to 94.7, 70.7 to       330
        82.7, 55.0 to 67.0 and 43.0 to 55.0; ``scan_in``,         
        ``scan_en``, ``scan_mode``: y 67.0 to 70.7 (all between   
        the node tables)                                          
east    ``cpl_*`` y 29.0 to 37.0 (just above the shared store);    373
        lanes y 38.0 to 104.1; ``scan_out`` y 104.1 to 137.7      
        (beside the north row)                                    
north   AHB-Lite, ``fabric_clk``, ``fabric_rst_n``: x 0 to 91.8    96
        (the west third)                                          
south   ``core_clk``, ``core_rst_n``: x 110.0 to 118.0 (the        2
        middle of the channel of south pair 1)                    
======= ========================================================== =====

Port budgets and clock insertion delay
--------------------------------------

The port budgets leave little of the cycle at the pins. The constraints
count every budget from the block's mean register clock arrival (integration
notes, section Port timing), so the tree's insertion delay cancels out, and
what counts against a port is how far its own register's clock lies from
that mean. With the output delays of the requirements and 40 ps setup
uncertainty:

============== ========= ================================ ====================
port           delay     what is left                     port register clock
                                                          after the mean (SS)
============== ========= ================================ ====================
``in_ready``   810 ps    1250 - 810 - 40 = 400 ps for the at most 255 ps
                         register's lateness, flop (about
                         100 ps) and an output buffer
                         (about 45 ps) into 10 fF
``lane_*``     625 ps    585 ps                           at most 440 ps
``in_*`` in    810 ps    400 ps plus the register's       no limit; hold needs
                         lateness, less the input buffer, delay buffers at
                         15 um, the skid mux and 55 ps    the inputs
                         setup
``cpl_*`` in   500 ps    710 ps plus the register's       no limit
                         lateness
============== ========= ================================ ====================

Sign-off holds every port register within 5% of the period of the mean (62.5
ps at 1.25 ns), far inside these margins, and the tree's own insertion delay
(about 230 to 315 ps at SS, integration notes, section Clock insertion) is
for the chip to add to the budgets' reference. Because the input budgets
give 0 ps minimum delay, hold at the fast corner puts delay buffers on the
296 ingress inputs, which fit in the 15 um port-register strip. At placement
(run 003, ideal clocks, before any hold repair) the worst ingress port
register missed hold by 7.9 ps and the worst scan input by 12.3 ps, and
setup had 41.1 ps to spare.

Clocking
========

``core_clk`` enters at the south edge in the middle of the channel of south
pair 1 (x 110.0 to 118.0) and drives one balanced tree rooted in the middle
of the band.
The tree targets a skew of at most 40 ps over all registers. The clock gates
that feed the macro clock pins are hung on the register tree after it is
built, three levels up from the leaves, so the SRAMs are clocked about 40 ps
ahead of the flops' mean at SS and about 25 ps at FF (integration notes,
section Clock insertion). We clock them early because their data inputs
come from flops on the same tree and would otherwise need hold buffers, and
the macro inputs have about 90 ps of setup slack at SS to give. Every macro clock pin is driven through a clock gate in its
wrapper, enabled by that port's access, because an ungated fakeregfile
draws 1.345 pJ an edge on each clock pin (section Power). Clock gates (ICG,
test enable on ``scan_en``) also gate the queue data, the trunk station data
and the bin-table fields by their write enables; valid and state bits stay on
ungated clocks.

``fabric_clk`` enters at the north edge beside the AHB pins and clocks only
the AHB slave and the fabric half of the crossing, about 90 flops (89 in the
AHB slave, run 001). The two
clocks are asynchronous. The only paths between them are the toggle
handshake of the AHB crossing (request and acknowledge toggles with held data,
each toggle through a 2-flop synchronizer) and the reset synchronizers. In
``shift`` mode both clock ports run at 100 MHz under the same clock names.

Scan
====

Every flop is a scan flop, and the chains are kept apart by clock domain: 31
chains in the core domain and 1 in the fabric domain (``scan_in[31]``,
``scan_out[31]``). The first synthesis has 23,225 registers at two bins per
bank (run 001), of which about 90 are on ``fabric_clk``, so a core chain
holds about 750 flops, within the limit of about 1,000. The chains are
stitched after the first global placement. Core flops are
split by y into 31 horizontal bands of equal count and stitched in order of x
within a band, so each chain runs from its ``scan_in`` pin on the west edge to
its ``scan_out`` pin on the east edge. ``scan_mode`` bypasses the reset
synchronizers and ``scan_en`` enables every clock gate. The scan ports stand
in the RTL with the outputs tied low until the chains are stitched. The
spare flops (next section) are scan flops too, but they stay off the chains,
with their scan enable and scan input tied low in their island.

Spare cells
===========

The block carries islands of spare cells, so that a logic change after
tape-out can be made in the metal and via layers alone. The place stage puts
them on the rows after the taps and before the first global placement, and
fixes them, so the design is placed around them. Every spare cell and tie
net is named ``spare_NN_...``, where NN numbers the island from west to east
(``spare_07_nand2_1``, ``spare_07_low``). Integration notes, section Spare
cells and metal-only changes, tells how a change uses them.

Each island holds the same mix, in three rows of 2.48 um:

===================== ========== ======== ========== ==============================
cell                  per island in all   area per   rest state of the inputs
                                 islands  island
                                          (um2)
===================== ========== ======== ========== ==============================
SDFHx1_ASAP7_75t_R    2          132      0.729      D, SI and SE low; clock from
                                                     the ``core_clk`` tree
BUFx12f_ASAP7_75t_R   1          66       0.262      low
XOR2x2_ASAP7_75t_R    1          66       0.160      low
AOI21x1_ASAP7_75t_R   1          66       0.117      high
OAI21x1_ASAP7_75t_R   1          66       0.117      low
NAND2x1_ASAP7_75t_R   2          132      0.175      low
NOR2x1_ASAP7_75t_R    2          132      0.175      high
INVx2_ASAP7_75t_R     2          132      0.117      low
TIEHIx1_ASAP7_75t_R   1          66       0.044      drives the high inputs
TIELOx1_ASAP7_75t_R   1          66       0.044      drives the low inputs
**total**             **14**     **924**  **1.939**  128.0 um2 in all islands
===================== ========== ======== ========== ==============================

The counts are those of the final layout, run 055. The mix covers the usual
small fixes: a gate of each common kind, inverters, a buffer and two flops.
The buffer can drive a 100 um trunk segment on M4 (68 ps into the next
buffer, bus plan, section Longest unbuffered segment). The flops are the
scan type that the design uses, and their clock pins hang on the clock tree
like any register, so a change that uses one needs no new clock branch. The
inputs of a NAND or an OAI gate rest low and those of a NOR or an AOI gate
high, so that their series transistors are off, which leaks least. Outputs
are left open. The cells are RVT, because they idle.

The islands start on a 25 um grid over the core. Each moves to the nearest
spot of the rows that holds it, at least one site clear of the taps and of
every cell already placed, outside the station regions and outside the 2 um
halo of every macro. Islands whose spots fall within 12.5 um of an earlier
one are dropped, and islands are then added at the row point farthest from
any, until no point of a row is more than 25 um from the centre of an
island. The stage stops if an island finds no room within that distance.
The station boxes lay out their registers around the islands. Everything is
found in the database, so the islands follow the floorplan that the stage
reads. In run 055 the grid gave all 66 islands, and the farthest row point
was 18.2 um from an island (the floorplan check samples every row each
1 um). Every station box still held its registers at half density, the
lane grant box at two thirds as before.

The spare cells and their tie nets are kept from repair, resizing and the
ECO round (dont_touch). The scan stitch leaves the spare flops out. The
clock stage frees them while the tree is built, because the tree builder
moves their clock pins onto its leaves, and keeps them again after it. The
floorplan check fails
if an island lacks a cell of the mix, a spare is not fixed or stands in a
region or a halo, a spare flop is on a chain, or a row point is more than
25 um from an island.

The 924 spare cells are 1.20% of the 76,697 other cells that the place
stage placed, and 1.13% of the 81,656 placed cells of the final layout of
run 055 (taps, fill and decaps aside). Utilization, cells, taps and macros
over the core:

======================== ================= ===============
stage                    without the       with the
                         spare cells       spare cells
======================== ================= ===============
floorplan (starting)     46.0%             46.3%
final layout, run 055    55.4%             55.7%
======================== ================= ===============

Run 043s was a trial layout of the spare cells at four threads, on the
floorplan of run 033 (record 043s_spares). There the islands cost the route
stage more overflow and the bus-plan check failed its layer rule on six
short jogs of the arrival trunk (at most 2.93 um). On the revised floorplan
(run 055) the check passes, with 0.36 um the longest run off the planned
layers.

Power
=====

Grid
----

================ ========== ============================ ===========================
layer            direction  width and pitch (per pair)   where
================ ========== ============================ ===========================
M1, M2           horizontal rails on every row boundary  standard-cell rows
M5               vertical   0.12 um, 5.4 um pitch        whole core, over the macros
                                                         (joins their M4 pins)
M6               horizontal 0.288 um, 5.4 um pitch       whole core and macros
M7               vertical   0.544 um, 21.6 um pitch      whole core, shared with
                                                         signals
M8               horizontal 1.6 um, 10.8 um pitch        power only
M9               vertical   1.6 um, 10.8 um pitch        power only; bump feeds
================ ========== ============================ ===========================

The M5 and M6 straps run over the macros as over the cells, so that each
macro's M4 power pins are joined at every crossing. The M7 straps take about
5% of the M7 tracks, which leaves the vertical trunk taps room.

Load and bumps
--------------

At full load (estimate):

=============================================================== ==========
part                                                            power
=============================================================== ==========
macros: 3 mW per 1R1W macro (17), 2 mW per 256x32 macro (4)     59 mW
macro clock pins, gated, at full-load access rates              26 mW
flops and clock tree (23,200 flops from run 001, most gated)    19 mW
other logic and wires                                           15 mW
**total (estimate)**                                            **119 mW**
=============================================================== ==========

The macro clock figure takes 2.69 pJ a clock pulse on each pin, banks at 0.25
reads and 0.25 writes a cycle, and node tables at one lookup a cycle.

This is about 3.0 W/mm2 over the die. Ungated, the macro clocks alone would
add about 82 mW. The sign-off power run on the routed layout, with the
activity of the workload run, measured 93.1 mW on the final layout (run
041), 78.3 mW of it in the macros, which replaces this estimate. Run 025
measured 93.5 mW on the layout before the hold buffers were cut.

The block is fed from the package's bumps on a 25 um column pitch, centred on
the die: 11 columns at die x = 14.86 + 25 k (k = 0 to 10), even k for VDD and
odd k for VSS, so each rail has a 50 um pitch along x, in rows at die
y = 21.01, 71.01 and 121.01. The rows fall over the south macro row, the band
and the north macro row. VDD has 18 bumps and VSS 15. A bump's pad is
20 x 20 um and is modelled as points on its rail's M9 straps under the pad,
every 2.5 um along each strap.

At 0.7 V the 119 mW draw 170 mA per rail, or 9.4 mA a VDD bump and 11.3 mA a
VSS bump on average, and about 15 mA at a VSS bump over a macro row
(estimate). The drop follows from the grid as a sheet:

* The M8 and M9 straps cover 14.8% of their layer per rail. The ASAP7
  platform's layer RC settings give no value for M8 and M9, so we take M7's
  (12.53 ohm/um at 0.032 um width, 0.40 ohm/sq). The sheet then has 2.7 ohm/sq
  per direction.
* A feed of radius 10 um in a cell of 50 um pitch (equivalent radius 28.2 um)
  drops I x Rs / (2 pi) x (ln(28.2/10) - 1/2 + (10/28.2)^2 / 2) = 0.096 x I x
  Rs, which is 3.9 mV at 15 mA.
* The M7 to M5 straps spread a macro's 4.3 mA over at most 10.8 um to its
  pins, about 3 mV, and the M1 and M2 rails between M5 straps add under
  0.5 mV.

The expected static drop is therefore about 7.5 mV per rail, 1.1% of 0.7 V,
against the limit of 3% (21 mV). All figures are estimates that rest on the
typical-only SRAM models and on an assumed M8 and M9 sheet resistance. The
sign-off IR run on the final layout (run 041) measured 14.3 mV, 2.04%, on
VSS and 12.8 mV, 1.83%, on VDD, with the power of the workload (93.1 mW).
Our sheet estimate was low by about half, mostly because the real current
crowds towards the macro rows; the measured figure is still an estimate
for the same reason as above.

Revision 2: drain control
=========================

A bin whose node has age limit 0 closes only when it fills or is evicted, so
at the end of a work graph, or before the chip saves a context, it can wait
without bound. Revision 2 adds a register ``CONTROL`` at 0x414 whose bit
``DRAIN`` makes every open bin due to close, and ``ID`` reads 0x57474302
(interface specification, section Revision 2: drain control). It is made as
a metal-only change on the routed database of revision 1 (release 1.2), with
spare cells and the metal and via layers alone, and signed off on its own.

In the RTL, ``DRAIN`` is a register of the core configuration unit, reset by
the core reset and written like ``AGE_TICK``. Each bank takes it beside its
early-close term: a bank with an open bin closes one when no full, eviction
or age close takes the cycle and either the early-close condition holds or
``DRAIN`` is 1. The early close and the drain close both pick the oldest
open bin, so the two causes need no order between them, and an age close
still goes first. The path from the register to the 16 banks is a
single-cycle path like any other.

The bound follows from the launch queue and the AHB crossing. A bank holds
at most ``BINS_PER_BANK`` open bins (2), and its launch queue holds five
closed bins (a head register and four slots), so with at most one closed bin
waiting and no coalescing record in flight, the bank closes one bin at each
of the two edges after the write. The write sets
``DRAIN`` at the same core edge at which the acknowledge toggle flips. The
toggle reaches the slave through two synchronizer stages on the fabric
clock, the slave raises ``ahb_hreadyout`` at the next fabric edge, and the
data phase ends at the fabric edge after that. The first of these fabric
edges comes after the core edge, so the data phase ends more than three
fabric periods, six core periods, after the write, and at least four core
edges after the last close. The margin rests on the ratio of the clocks: with
four bins a bank and equal clocks it would be gone.

The RTL, model and bench changes are patches in ``eco/drain/``, which make
applies to a copy of the sources. The sources of revision 1 are not edited,
so make still rebuilds release 1.2's layout from them.

Revision 2's layout is release 1.2's with 119 of the 924 spare cells
connected (44 inverters, 27 NOR2, 19 NAND2, 11 OAI21, 7 AOI21, 10 BUFx12f and
one SDFHx1) in 27 of the 66 islands, and the changed nets routed again on M2
to M5, with their pin vias on M1. No cell is added, removed, moved or resized. Synthesis merged each
bank's early-close term into its close logic, so the change enters each bank
at a net chosen by simulation against the netlist synthesized from the
patched RTL: the net takes the form "net or DRAIN and up to four existing
nets" (or "and not"), with the existing nets earlier than the net's slack
allows and none downstream of it. Such a patch costs three to seven cells a
bank. The register is a spare flop in island 26, in the middle of the banks;
a root buffer beside it drives one buffer for each of eight groups of banks.
Its write decode uses two existing address terms and sits beside the
configuration unit, and its next state reaches it through a spare buffer.
The read-back of ``CONTROL`` and the new ``ID`` bits are patched at or just before the data
inputs of ``acknowledge_rdata[1:0]``. The register joins the scan chain of
``g_bank[12].u_bank.trace_close`` with metal only, so chain 11 grows from 746
to 747 flops. Integration notes,
section Spare cells and metal-only changes, gives the procedure.

Speed grade: 1 GHz
==================

The 1 GHz grade serves the shader engines of the faster bin. It carries
revision 2's function and RTL (section Revision 2: drain control) in a new
layout for a 1.0 ns core clock, and it is a drop-in part for release 1.2 and
revision 2: the outline, the pins and their order, edges, layers and
positions are theirs (interface specification, section Speed grade: 1 GHz).
The 800 MHz layouts stay as they are and are still built from the same
sources. For the grade, make applies revision 2's patches to a copy of the
sources, then any patches of the grade's own, and lays out that copy with
the grade's constraints in a build folder of its own.

Clocks and port budgets
-----------------------

================ ====== ================== ============================
clock            mode   period             uncertainty (setup / hold)
================ ====== ================== ============================
``core_clk``     func   1.0 ns (1 GHz)     40 / 10 ps
``fabric_clk``   func   2.5 ns (400 MHz)   75 / 10 ps
both             shift  10 ns (100 MHz)    as in func
================ ====== ================== ============================

The OCV derates stay at 5% on cells and nets and 10% on the SRAM macros.
The core port budgets keep their shares of the period, so the part of each
port path inside the block shrinks with it:

============================== ============== ======= ======= ===== ================
port group                     clock          800 MHz 1 GHz   share left in the block
                                                                    at 1 GHz
============================== ============== ======= ======= ===== ================
ingress inputs, ``in_ready``   ``core_clk``   810 ps  650 ps  65%   350 ps (was 440)
lane outputs, ``lane_ready``   ``core_clk``   625 ps  500 ps  50%   500 ps (was 625)
completion inputs              ``core_clk``   500 ps  400 ps  40%   600 ps (was 750)
AHB-Lite inputs and outputs    ``fabric_clk`` 1.1 ns  1.1 ns  44%   1.4 ns
scan inputs and outputs, shift the chain's    3.0 ns  3.0 ns  30%   7.0 ns
                               clock
============================== ============== ======= ======= ===== ================

Release 1.2's layout kept +92.2 ps of setup at SS on the ingress inputs and
+125.0 ps on ``lane_ready`` (integration notes, section Port timing). The
smaller inside share takes 90 ps and 125 ps of that away, so the new layout
must shorten the paths from these pins to their first registers. Every port
register must be clocked within 50 ps (5% of the period) of the block's mean
register arrival, against 62.5 ps at 800 MHz. Release 1.2 had 10.8 ps
(run 056).

Limits
------

The grade's limits differ from the 800 MHz limits in these points:

================================ ======================== ========================
limit                            800 MHz                  1 GHz
================================ ======================== ========================
``core_clk`` period              1.25 ns                  1.0 ns
core port budgets                810, 625 and 500 ps      650, 500 and 400 ps
port register skew, 5% of period 62.5 ps                  50 ps
macro full-load power            3 mW per 1R1W macro,     3.75 mW per 1R1W macro,
                                 2 mW per 256x32 macro    2.5 mW per 256x32 macro
                                 (59 mW in all)           (73.75 mW in all)
synthesized cells, at most       150,000 (size setting    100,000 (size setting
                                 100,000)                 66,667)
================================ ======================== ========================

The cell ceiling is twice the planned 50,000, because sign-off allows 1.5
times the size setting. Release 1.2's netlist has 64,584 cells (run 024,
section Planned size). Everything else stays: the fabric and shift clocks, the
uncertainties and derates, the AHB-Lite and scan budgets, the BUFx2 driver
and 10 fF load at every port, SLVT at most 35% of cells, a static drop of at
most 3% per rail, at least 3.96 records per cycle spread over the banks and
0.99 for one node, the ingress and launch latencies of at most 6 and 7
edges, a drain figure of at most 0, the die of 279.72 x 142.02 um with
release 1.2's core, and signals on M1 to M7 with M8 and M9 for power only.

The throughput and latency limits count cycles and edges, so they hold at
any clock, and a record takes the same number of edges as at 800 MHz. With
revision 2's RTL the ingress and launch paths are 5 edges each (section
Pipeline and latency). The latencies change only if the RTL does: should a
trunk segment not close in 1.0 ns, a station may be added in the grade's
copy of the RTL within the spare edges (one on the ingress path, two on the
launch path), and the bus plan then says where. Other settings that count
core cycles get shorter in time. An age limit lasts 20% less at the same
``AGE_TICK``, so software that wants the same age in time writes an
``AGE_TICK`` 1.25 times larger, and the node-table clear takes 256 ns. The
reset chain of section Minimum reset length only gets shorter, so the 40 ns
minimum stays (40 core and 16 fabric cycles).

If all of the block's power scales with the clock like the macros', run
056's 93.4 mW at TT becomes about 117 mW, and the static drop of 14.3 mV
(2.05%) on VSS about 17.9 mV (2.6%) on the same grid and bumps, under the
21 mV limit (estimate).

Drain bound at 1 GHz
--------------------

Revision 2's drain bound rests on the ratio of the clocks, so we derive it
again for 1.0 ns and 2.5 ns. The write of ``CONTROL`` sets ``DRAIN`` at a
core edge W, the edge at which the acknowledge toggle flips. With no
coalescing record in flight, a bank with two open bins and at most one
closed bin waiting closes them at W+1 and W+2. None of this changes in
edges. On the fabric side the toggle crosses
two synchronizer stages, the slave raises ``ahb_hreadyout`` at the next
fabric edge, and the data phase ends at the fabric edge after that. The
first of these edges comes after W, so the data phase ends more than three
fabric periods after the write. That is 7.5 ns, or 7.53 ns in the
testbench, whose fabric clock runs at 2.51 ns to let the phase drift. At
1.0 ns the end falls after core edge W+7, so the last core edge at or
before it is W+7 or later, and the drain figure (interface specification,
section Drain bound) is -5 or less:

=========================================== ============== ==================
figure                                      800 MHz        1 GHz
=========================================== ============== ==================
core periods in three fabric periods        6              7.5
last drain close after the write            2 edges        2 edges
drain figure, derived                       -4 or less     -5 or less
drain figure, measured                      -4 (run 061)   -6 (run 063)
bound                                       0              0
=========================================== ============== ==================

The margin grows by one edge, because the fabric clock and the crossing stay
as they are while the core edges come closer together. The count is a bound.
Where the figure falls within it depends on the phase of the write against
the fabric edges, and at 1.0 ns the testbench's 36 trials printed -6 as their
largest figure (run 063), against -4 at 1.25 ns (run 061). The testbench
takes the core period from its ``+period_ns`` argument, which sign-off sets
from the grade's own design description (1.0 ns). With four bins a bank the
figure would be -3 or less.

Revision 3: lane disable
========================

A chip that fuses off one dispatcher queue, or a bring-up that parks one,
needs the launch unit to stop granting that lane. ``lane_ready`` at 0 cannot
do it, since a burst already granted to the lane keeps its bank's read side.
Revision 3 adds the register ``LANE_DISABLE`` at 0x418, one bit per lane,
and ``ID`` reads 0x57474303 (interface specification, section Revision 3:
lane disable). It is made on the 1 GHz grade, the part that the chip goes
on with, as a metal-only change on the grade's routed database of release
1.4. Release 1.2's layout, revision 2 and the grade stay as they are, and
make still builds all three from the same sources.

Function
--------

``LANE_DISABLE`` is a register of the configuration unit, reset by the core
reset and written like ``CONTROL``. The configuration unit sits in the
north-west corner, about 150 um from the lane grant logic in the middle of
the die, and a path of that length on spare cells would not hold 1.0 ns. The
launch unit therefore keeps a copy of the register, loaded in every cycle
and reset with the core. The path between the two is one register-to-register
hop. A lane is free for a new burst when it has no burst open, has credit,
and its copy bit is 0:

.. code-block:: systemverilog

   assign lane_free = ~lane_open & credit_ok & ~lane_disable_q;

A write performed at core edge ``E`` sets the register at ``E`` and the copy
at ``E+1``, so no burst is granted to a disabled lane from ``E+2`` on. The
data phase of the write ends after the seventh core edge after ``E``.
``lane_continue`` does not see the disable, so a granted burst finishes as
``lane_ready`` allows. The RTL, model and bench changes are patches in
``eco/lane_disable/``, which make applies after revision 2's to a copy of the
sources in revision 3's own build folder.

Edit list
---------

The edit list is found on the grade's final netlist, not read off the RTL.
``scripts/eco_map/lane_disable.py`` finds every net that the change needs
by its function: the terms that equal ``lane_free`` by random simulation
against the register values, and the address, write-strobe and reset terms
of the configuration unit by their exact truth tables over the registers
that drive them. It then takes spare cells from the nearest islands,
simulates the patched netlist against the netlist synthesized from the
patched RTL over biased register states, and writes
``eco/lane_disable/edits.tcl``. The main points:

* Synthesis computes ``lane_free`` of each lane in up to three places.
  Where such a term is a two-input gate of the lane's open flag and its
  credit test, the flag's input takes "open or disabled" (or its
  complement) from a spare NAND2 and a BUFx12f. The credit path, which is
  the slower one, keeps its gates. Terms further down take the gated value
  through these.
* The register bits use spare flops, whose only output is QN. The next
  state comes from an AOI21 and two NAND2 gates: the address match uses two
  existing product terms of the address decode, and the strobe and core
  reset are existing nets.
* ``ID`` bit 0 rises from 0 to 1. Synthesis dropped that constant-0 term, so
  the read-back gets an OR of the ``ID`` select at the input of the read data
  register, beside the new register's bits.
* Each hop from the configuration unit to the launch unit leaves through a
  BUFx12f beside the register and passes two more BUFx12f repeaters, one
  about every 60 um, since the new wires stay on M2 to M4 (bus plan, section
  Speed grade: 1 GHz, gives 80 um for M4).
* Each lane's gate, buffer, inverter, copy flop and next-state gate share
  one island, matched to the lanes for the shortest longest distance to the
  terms they feed.
* The 8 new flops join scan chains ahead of a near flop on the same clock
  leaf, with metal only. No hold buffer can be added, so the hop's skew must
  stay small.

The current list uses 59 spare cells in 17 of the 66 islands (17 BUFx12f,
12 NAND2, 8 SDFHx1, 7 NOR2, 7 inverters, 4 AOI21, 4 OAI21). No cell is
added, removed, moved or resized.

Mask plan
---------

The target is seven masks, M1 to M4 and V1 to V3. V4 to V8 and M5 to M9 are
frozen in the configuration's ``[frozen]`` table. The route follows three
rules:

* Every new net is routed on M2 to M4, with its pin vias on M1.
* A net that loses pins keeps its wiring, less the shapes on the lost pins
  and the dead ends that they leave on M1 to M4 (cut and patch). Shapes on
  the frozen layers stay even where a dead end leaves them without a pin.
* A net that gains pins keeps all its wiring, and a new branch on M2 to M4
  runs from the nearest kept wire (M3 or M4 preferred over M2) to the new
  pins.

The tie nets of the islands in use lie on M1 to M4 and are routed again
whole inside their islands, which leaves the spare pins open to the new
nets. ``scripts/eco_route_def.py`` writes the scratch layout and splices
the result, and ``scripts/def_layer_diff.py`` fails the build if a frozen
layer changes. The record of revision 3 counts the masks by layer.

Verification
============

The bench is written from the interface specification and runs in
Verilator. Its runs are ``workload``, ``single_node``, ``latency``,
``backpressure``, ``broadcast``, ``table_write``, ``age_partial``,
``reset_core``, ``reset_fabric``, ``reset_both`` and ``reset_random``.
In revision 2's bench patch, which the grade and revision 3 take as well,
``reset_core`` and ``reset_both`` also reset the core eight times during
the node-table clear, from 0 to 254 cycles after a release, and check
that the clear starts again: ``in_ready`` stays low and node-table reads
wait for 256 cycles after each release. Release 1.2's bench is locked and
does not cut the clear; the four-state reset check
(``scripts/check_reset_x.sh``) wants ``in_ready`` to rise 256 to 270
cycles after release from an unknown start. The
script ``scripts/bins_sweep.sh`` (``make bins-sweep``) repeats the
single-node, spread and launch_bound runs of revision 3's bench at
``BINS_PER_BANK`` 2, 3 and 4, and its three_nodes run at 3 and 4 (section
Bins and chunks). The design review
keeps the list of faults that each run covers and its status.

Every bench run passes on the RTL at commits e7d2585 and aa95d2f. The
measured figures are:

=================================== ================== ============================
figure                              measured           required
=================================== ================== ============================
workload, ``BINS_PER_BANK`` = 2     3.968 records per  at least 3.96
                                    cycle
single node, limits 1, 2 and 32     1.000 records per  at least 0.99
                                    cycle at each
ingress latency                     5 edges            at most 6
launch latency                      5 edges            at most 7
single node, 3 and 4 bins (sweep)   1.000 records per  at least 0.99
                                    cycle at each
spread, 2 to 4 bins (sweep)         3.964 to 3.986     at least 3.96
                                    records per cycle
launch wait, 2 to 4 bins (sweep)    17 to 67 cycles    at most 300
three nodes, 3 and 4 bins (sweep)   every burst 16     every burst at its limit
                                    records, none left
=================================== ================== ============================

The sweep figures are from ``scripts/bins_sweep.sh`` at the commit of record
073_full_bins, on revision 3's sources at 1.0 ns, seeds 1 to 4; two of four
further seeds miss 3.96 in the rewrite case at 4 bins (section Bins and
chunks). The whole sign-off runs
014 (commit aa95d2f) and 025 (commit 1026093, same RTL and bench, final
layout with every station in its box) repeated every bench run on the
synthesized and the final netlist, from three random starts and from all
ones, with the same figures.
