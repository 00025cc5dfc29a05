==========================================================
Work-graph node-input coalescer: interface specification
==========================================================

This is what the coalescer (``wgc``) shows at its ports and registers. The
testbench is written from it. Records arrive on four ingress ports at the
west edge and leave in bursts on four launch lanes at the east edge, and
completion reports for broadcast records come back at the east edge. An
AHB-Lite slave on the north edge holds the node tables and the limits. The
design behind these ports is described in the specification and plan.

An edge is a rising edge of ``core_clk`` unless a fabric edge is named. In a
packed bus, port or lane ``k`` holds bits ``[64k+63:64k]`` of a 64-bit field
and ``[8k+7:8k]`` of an 8-bit field.

Ports
=====

Timing budgets are the external delays of the specification's targets: an
input budget is the time after the clock edge at which the input settles, and
an output budget is the time before the next edge that the receiver needs.
Every input is modelled as driven by a BUFx2 cell and every output as
loading 10 fF. Minimum input delays are 0 ps. Pin positions are given in the
specification and plan, section Floorplan.

Ingress (west, ``core_clk``):

============= ===== ===== ============================
port          dir   width budget
============= ===== ===== ============================
``in_valid``  in    4     input delay 810 ps
``in_ready``  out   4     output delay 810 ps
``in_node``   in    32    input delay 810 ps
``in_record`` in    256   input delay 810 ps
============= ===== ===== ============================

Launch lanes (east, ``core_clk``):

=============== ===== ===== ============================
port            dir   width budget
=============== ===== ===== ============================
``lane_valid``  out   4     output delay 625 ps
``lane_ready``  in    4     input delay 625 ps
``lane_record`` out   256   output delay 625 ps
``lane_node``   out   32    output delay 625 ps
``lane_group``  out   32    output delay 625 ps
``lane_last``   out   4     output delay 625 ps
=============== ===== ===== ============================

Completions (east, ``core_clk``):

============= ===== ===== ============================
port          dir   width budget
============= ===== ===== ============================
``cpl_valid`` in    1     input delay 500 ps
``cpl_group`` in    8     input delay 500 ps
============= ===== ===== ============================

AHB-Lite slave (north, ``fabric_clk``):

================= ===== ===== ============================
port              dir   width budget
================= ===== ===== ============================
``ahb_hsel``      in    1     input delay 1.1 ns
``ahb_haddr``     in    12    input delay 1.1 ns
``ahb_htrans``    in    2     input delay 1.1 ns
``ahb_hwrite``    in    1     input delay 1.1 ns
``ahb_hsize``     in    3     input delay 1.1 ns
``ahb_hburst``    in    3     input delay 1.1 ns
``ahb_hprot``     in    4     input delay 1.1 ns
``ahb_hmastlock`` in    1     input delay 1.1 ns
``ahb_hready``    in    1     input delay 1.1 ns
``ahb_hwdata``    in    32    input delay 1.1 ns
``ahb_hreadyout`` out   1     output delay 1.1 ns
``ahb_hresp``     out   1     output delay 1.1 ns
``ahb_hrdata``    out   32    output delay 1.1 ns
================= ===== ===== ============================

Clocks, resets and test:

================ ===== ===== ====== ==============================================
port             dir   width edge   clock and budget
================ ===== ===== ====== ==============================================
``core_clk``     in    1     south  800 MHz (1.25 ns); 100 MHz in shift mode
``core_rst_n``   in    1     south  asynchronous, active low, minimum 40 ns
``fabric_clk``   in    1     north  400 MHz (2.5 ns), asynchronous to core_clk;
                                    100 MHz in shift mode
``fabric_rst_n`` in    1     north  asynchronous, active low, minimum 40 ns
``scan_mode``    in    1     west   static; 0 in functional mode
``scan_en``      in    1     west   0 in functional mode; shift mode input
                                    delay 3.0 ns on ``core_clk``
``scan_in``      in    32    west   shift mode input delay 3.0 ns; chains 0 to
                                    30 on ``core_clk``, chain 31 on
                                    ``fabric_clk``
``scan_out``     out   32    east   shift mode output delay 3.0 ns; as
                                    ``scan_in``
================ ===== ===== ====== ==============================================

The scan ports are tied low in the RTL until the chains are stitched in the
layout.

Ingress ports
=============

A record is transferred on port ``p`` at an edge at which ``in_valid[p]`` and
``in_ready[p]`` are both 1. ``in_ready`` is a flop output and does not depend
on ``in_valid`` in the same cycle, and it may be 1 while ``in_valid`` is 0.
The sender may change or withdraw ``in_valid`` and the data at any edge
without a transfer. ``in_ready`` falls when the port cannot take more
records: its bank has no credit, its side slot is taken by a waiting
broadcast record, a node-table access takes its lookup cycle, or the block
is in reset or clearing its node tables.

The edge of the transfer is edge 0 of the record. The record's bank is
``in_node[3:0] XOR in_node[7:4]``. What happens next depends on the node's
mode in the node table:

========================= ===============================================================
mode                      what happens to the record
========================= ===============================================================
0 or 3 (disabled)         accepted and dropped; ``DROPPED`` counts it
1 (coalescing)            gathered into a bin of its bank and launched in a burst
2 (broadcasting)          written to the shared input and launched alone
========================= ===============================================================

With records spread evenly over the 16 banks, from four active nodes in each
bank, the block takes four records per cycle at every ``BINS_PER_BANK`` (the
workload run and the spread run check at least 3.96, the latter with record
limits from 1 to 32 and age limits from 0 to 4, from a fresh start and after
the node words change from limit 32 to such limits in a pause of the ports).
Bins that are open at such a change keep their latched limits and launch only
when full, aged or evicted, so the records that they hold leave through the
lanes in place of new ones, and the ports take fewer records until the last
of them is launched. The spread run counts 6,000 cycles from that cycle,
which comes 720 to 890 cycles after the ports resume at ``BINS_PER_BANK`` = 4
and within 200 at 2 and 3 (eight seeds). At 4 the bursts that queued meanwhile hold the
lanes for about 1,000 cycles more, and two of eight word sets fall short of
3.96 by up to 0.003 in that window; over each later window of 2,000 cycles
they take at least 3.97. Any single node takes one
record per cycle at every record limit and at every ``BINS_PER_BANK`` (the
single-node run checks at least 0.99). Each bank takes at most two records per cycle,
and each port gives at most one. Each bank grants round-robin: it keeps a
rotating pointer over the ports and grants in rotating order from it. When
all four ports keep offering records to one bank, each port gets exactly one
of every four grants that bank gives, over any window to within one grant. At
most one broadcast record is granted per cycle in all. A port that has both a
coalescing and a broadcast record waiting offers them in turn.

Each port has one side slot for a broadcast record that waits for a free
shared-input entry. Coalescing records behind it go on. A second broadcast
record on that port stalls the port until the first has left the side slot.

Records of one node accepted on one port are launched in the order in which
they were accepted (section Bursts). The order between records of one node
accepted on different ports, in the same cycle or not, is free.

Node table
==========

Each node has a 32-bit word, held in four copies (one per port) and written
over AHB-Lite (section Register map):

======= ============= ================================================================
bits    field         meaning
======= ============= ================================================================
1:0     ``mode``      0 disabled, 1 coalescing, 2 broadcasting, 3 disabled
7:2     ``limit``     record limit, 1 to 32; 0 or above 32 means 32
15:8    ``age_limit`` age limit in age ticks; 0 means no age launch
23:16   ``fanout``    completions needed to release a shared-input entry; 0 means 1
31:24   reserved      stored and read back, no effect
======= ============= ================================================================

A record reads its node's word at edge 1, or later while it waits in its port
because its bank has no credit, so it can take a word written while it
waits. A write of a node word updates all four copies in one core cycle, and
a read or a write takes one lookup cycle from every port. A record accepted
at an edge
after the end of the data phase of an AHB write (``ahb_hreadyout`` high with
OKAY) uses the new word. A record accepted earlier may use the old word or the
new one. A bin latches ``limit`` and ``age_limit`` from its first record, so
bins that were open before a write keep their limits.

A node whose mode changes while it has an open bin keeps that bin until it
closes by its limit, its age or eviction. Its later records follow the new
mode. With ``age_limit`` 0 such a bin closes only when it fills or is
evicted, so a test that changes modes should give the node an age limit.

Bursts
======

Records of a coalescing node are gathered in a bin of its bank, one bin per
node at a time, holding up to ``BINS_PER_BANK`` open bins per bank. A bin
opens with its first record and latches that record's ``limit`` and
``age_limit``. It closes at the first of these events:

* full: its fill level reaches its latched limit;
* age: it has seen ``age_limit`` age ticks since it opened (``age_limit`` not
  0);
* eviction: a record of a node without an open bin finds every bin of its
  bank open; the oldest open bin of that bank closes;
* early close: no closed bin of the bank waits for a lane, none of its
  bursts is being read, and its free record storage is used up, or with
  ``BINS_PER_BANK`` = 3 or 4 down to 32 records (storage counts in chunks of
  8 records); the oldest open bin of that bank closes.

A closed bin is launched as one burst. A later record of the same node opens
a new bin. Age ticks come every ``AGE_TICK`` core cycles from a divider that
starts at the edge where the core leaves reset (section Trace). A write of
``AGE_TICK`` keeps the divider's count: the next tick comes when the count
reaches the new period, at once if it already has, and the ticks after it
come at the new rate. While ``AGE_TICK`` is not written, an aged bin closes
between ``(age_limit - 1) * AGE_TICK + 1`` and ``age_limit * AGE_TICK + 1``
core cycles after its first record's fill-level update, and its first record
reaches a lane output register no earlier than 5 edges after that.

A burst has these properties:

* it holds the records of one closed bin, in the order in which the bank took
  them, and its length is at least 1 and at most the bin's latched limit;
* all its records go out on one lane, on consecutive transfers of that lane,
  with ``lane_last`` = 1 on the last record only;
* every record carries the bin's node in ``lane_node`` and the burst's group
  in ``lane_group``;
* every accepted record of a coalescing node is launched exactly once.

Eviction and early close depend on the bank's traffic and the lanes' speed,
so a burst may be shorter than its limit without an age close. In a run with
one active node in the whole block and ``lane_ready`` held at 1, every burst
has exactly its latched limit, except a burst closed by age. With
``BINS_PER_BANK`` = 3 or 4 the early close needs the bank's open bins to take
at least 96 records of storage, so a bank with no more active nodes than
bins, whose bins at their limits take less storage than that, launches every
burst at its latched limit, except a burst closed by age.

A coalescing burst has ``lane_group = {1'b0, number[6:0]}``. The launch
number starts at 0 after core reset and counts coalescing launches in the
order the launch unit grants them, modulo 128. When several are granted in
one cycle, lower lanes get lower numbers. Broadcast launches do not count.
The bursts of one bank are granted in the order their bins closed, so the
bursts of one node carry increasing numbers in closing order. As seen at the
ports, bursts on different lanes may finish in any order when lanes are held.
Records of one node from one port appear in acceptance order once the node's
bursts are sorted by launch number, modulo 128, provided fewer than 64
coalescing launches of the block lie between the node's oldest outstanding
burst and its newest (the launch number counts every coalescing launch of
the block, not the node's own).

Which lane carries a burst and which bank is granted first are free. The
launch unit grants round-robin over the 16 banks and the shared input. With
``BINS_PER_BANK`` = 3 or 4 it grants first to urgent requesters, in the same
order: a bank whose arrivals wait or which holds three or more closed bins,
the shared input while it holds three or more entries, and any requester
that has been passed over in 31 cycles with grants while it had a burst.
Every requester with a burst is granted within 47 cycles with grants. When
all 17 requesters keep three or more bursts, or none is urgent, each gets
one of every 17 grants, over any window to within one grant.

Launch lanes
============

A record is transferred on lane ``k`` at an edge at which ``lane_valid[k]``
and ``lane_ready[k]`` are both 1. ``lane_valid`` and the lane fields are flop
outputs. Once ``lane_valid`` is 1 it stays 1 with stable fields until the
record is transferred, except when a core reset clears it.
``lane_ready`` may change at any edge, may be 1 while ``lane_valid`` is 0,
and need not be held.

While ``lane_ready`` stays 1 and a burst is waiting for the lane, the lane
carries one record per cycle, inside a burst and from one burst to the next.
Once ``lane_ready`` returns to 1 after a stall, the burst in progress goes on
at one record per cycle.
When ``lane_ready`` is 0 only that lane stops. A burst in progress on it keeps
its bank's read side, so that bank's later bursts wait, and the other lanes
go on. If a bank's storage fills while it waits, its credits run out and the
ports whose next record goes to that bank stall. No record is lost or
repeated by backpressure.

Without contention the first record of a burst is loaded into a lane output
register 5 edges after its bin turned full (bound 7), and a record's
fill-level update comes 5 edges after its edge 0 (bound 6). Section Trace
shows how both are measured.

Broadcast and completions
=========================

A broadcast record takes a free entry of the 64-entry shared input, with a
counter set to its node's ``fanout`` (1 when 0), and is launched once as a
one-record burst: ``lane_last`` = 1, ``lane_node`` is its node,
``lane_record`` its record and ``lane_group = {1'b1, generation, entry[5:0]}``.
Every entry has a generation bit, 0 after core reset, that flips when the
entry is released, so consecutive uses of an entry have different group
values. Broadcast records of one node accepted on one port are launched in
acceptance order. A record accepted before a write that makes its node
broadcasting can still read the new word (section Node table) and become a
broadcast record, so software that switches a node to broadcasting counts
that node's records still in flight toward the 64 of the sender's rule
below.

A completion is taken at an edge at which ``cpl_valid`` is 1, at most one per
cycle, with no backpressure. It is applied when all of these hold:

* ``cpl_group[7]`` is 1;
* the entry ``cpl_group[5:0]`` is in use and counts as launched, which it
  does from the third edge before its record is loaded into a lane output
  register (the edge at which the store takes its read);
* the entry's generation equals ``cpl_group[6]``.

An applied completion decrements the entry's counter, and the entry is
released when the counter reaches 0. Any other completion is dropped and
counted in ``CPL_ERRORS``. The free entry count is in ``STATUS[14:8]``.

The shared input supports a sustained broadcast rate of at most one record
per cycle in all, and of at most ``1 / fanout`` records per cycle weighted
over the nodes (sum of rate times fan-out at most 1), because completions
come at most one per cycle. It also holds at most 64 records from grant to
release.

Rules for the sender and the dispatcher:

* At most 64 broadcast records may be exported and unreleased at any time. A
  record counts from the moment its producing thread group may export it
  until the dispatcher has sent its last completion, so the chip reserves a
  shared-input entry before a producing group starts. Under this rule a
  broadcast record waits in a side slot only until the credit of a released
  entry returns, a few cycles. Without it, 64 entries can wait on groups that
  still have coalescing records to export while every port is stalled
  behind a second broadcast record, and the block deadlocks.
* After a core reset the dispatcher must drain or cancel every broadcast
  group launched before the reset and send none of their completions after
  ``core_rst_n`` is released. The generation bits restart at 0, so a late
  completion would match and release a new entry early. Completions that
  arrive while the core is in reset are ignored and not counted. Completions
  during the node-table clear that follows are judged as usual: every entry
  is free then, so each is dropped and counted in ``CPL_ERRORS``.

AHB-Lite slave
==============

The slave is on ``fabric_clk`` with a 12-bit byte address and 32-bit data.
It samples an address phase at a fabric edge at which ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY
transfers, and cycles without ``ahb_hsel``, get OKAY with no wait state.

* Only word transfers are served. A NONSEQ or SEQ transfer with ``ahb_hsize``
  other than 2 gets ERROR and has no effect.
* ``ahb_haddr[11:2]`` selects the word and ``ahb_haddr[1:0]`` is ignored.
* ``ahb_hprot``, ``ahb_hburst`` and ``ahb_hmastlock`` are ignored. Every beat of
  a burst is an access of its own.
* Every served access waits (``ahb_hreadyout`` = 0) while it crosses to the
  core and back. The number of wait states is not fixed. Outside core reset
  and the node-table clear it is at most 16 fabric cycles. A write is handed
  to the core 2 fabric cycles later than a read, because the slave passes it
  on only once it has seen that the fabric reset had not arrived at its data
  edge (section Resets), and a node-table read waits about one fabric cycle
  longer than a register read, because it spends two more core cycles in the
  core. With a fabric period of 2.5 core periods and an idle bus, register
  reads wait 5 fabric cycles, node-table reads 6, and register and
  node-table writes 7.
* A write takes ``ahb_hwdata`` from its data phase. A read returns
  ``ahb_hrdata`` in the last cycle of its data phase, with OKAY. ``ahb_hrdata``
  is 0 in every other cycle except the last cycle of a write, where it has no
  meaning.
* An unmapped address reads 0 and ignores writes, with OKAY. A write to a
  read-only register is ignored, with OKAY.
* An ERROR response is two cycles: ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0,
  then ``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 1. ``ahb_hrdata`` is 0.
* While the core or the slave itself is in reset, as seen by the fabric
  (section Resets), every NONSEQ or SEQ transfer gets ERROR.
* During the node-table clear after a core reset, a node-table access waits
  until the clear is done and then completes. Register accesses are served
  at once.

Register map
============

All registers are in the core domain. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000 to 0x3FC
     - ``NODE[n]``
     - RW
     - 0 (by the clear)
     - node word of node ``n = addr[9:2]`` (section Node table); a write updates
       all four copies, a read returns copy 0
   * - 0x400
     - ``ID``
     - RO
     - 0x57474301
     - block identifier
   * - 0x404
     - ``AGE_TICK``
     - RW
     - 0x00000040
     - [15:0] core cycles per age tick, 0 stops the ticks; [31:16] read 0. A
       write keeps the divider's count (section Bursts)
   * - 0x408
     - ``STATUS``
     - RO
     - 0x00004000
     - [0] node tables cleared; [14:8] free shared-input entries (0 to 64);
       other bits 0
   * - 0x40C
     - ``CPL_ERRORS``
     - RW
     - 0
     - [15:0] dropped completions, saturating at 0xFFFF; any write clears
   * - 0x410
     - ``DROPPED``
     - RW
     - 0
     - [15:0] records dropped for disabled nodes, saturating at 0xFFFF; any
       write clears
   * - 0x420
     - ``TRACE_CTRL``
     - RW
     - 0
     - [7:0] traced node; [8] armed. A write with [8] = 1 arms and clears
       ``TRACE_STATUS``, a write with [8] = 0 disarms; [8] reads 0 again once
       a record has been tagged
   * - 0x424
     - ``TRACE_STATUS``
     - RO
     - 0
     - [0] ingress, [1] fill, [2] close, [3] lane captured; [4] the traced
       bin closed full
   * - 0x428
     - ``TRACE_INGRESS``
     - RO
     - 0
     - cycle of the traced record's edge 0
   * - 0x42C
     - ``TRACE_FILL``
     - RO
     - 0
     - cycle of its fill-level update
   * - 0x430
     - ``TRACE_CLOSE``
     - RO
     - 0
     - cycle at which its bin closed
   * - 0x434
     - ``TRACE_LANE``
     - RO
     - 0
     - cycle at which that bin's first record was loaded into a lane output
       register
   * - 0x438
     - ``CYCLE``
     - RO
     - 0
     - free-running 32-bit core cycle counter

Addresses 0x414 to 0x41C and 0x43C to 0xFFC are unmapped. A counter that is
written in the same core cycle as events it counts reads 0 afterwards, or the
number of those events (up to 4 for ``DROPPED``, since each port can drop one
record a cycle); the order is free. ``STATUS`` reads 0x00004000 during the clear, with
[0] = 0, and 0x00004001 once it is done.

Trace
=====

``CYCLE`` is 0 while the core is in reset. It reads 0 just after the third
core edge after ``core_rst_n`` rises, where the core leaves reset, and counts
every edge after that one; the age divider starts at the same edge. Each capture register takes the value that ``CYCLE`` shows just after the
edge of its event, so differences between them are exact edge counts.

A write of ``TRACE_CTRL`` with [8] = 1 arms the trace for the node in [7:0].
The records of that node accepted at the first edge after arming at which
any is accepted are tagged; several ports in one edge may all be tagged. No
further record is tagged until the next arming. Each capture register takes
the first event after arming and sets its ``TRACE_STATUS`` bit:

========== ====================================================================
capture    event
========== ====================================================================
ingress    edge 0 of a tagged record
fill       fill-level update of a tagged record
close      close of the bin that holds a tagged record; [4] set if full
lane       load of that bin's first record into a lane output register; for a
           tagged broadcast record, its own load into a lane output register
========== ====================================================================

Only coalescing records capture fill and close. A tagged broadcast record
captures ingress and lane; a tagged disabled record captures ingress only.

The two latencies are:

* ingress latency = ``TRACE_FILL - TRACE_INGRESS``, bound 6, planned 5;
* launch latency = ``TRACE_LANE - TRACE_CLOSE`` with ``TRACE_STATUS[4]`` = 1,
  bound 7, planned 5.

Both are measured without contention: the traced node's bank holds no other
records and no burst, the lanes are idle with ``lane_ready`` = 1, and the
traced record is the one that fills its bin (limit 1 measures both with one
record). The latency run reports the largest value seen and fails above the
bounds.

Resets
======

Both resets are asynchronous and active low, and each must be held low for
at least 40 ns with both clocks running (32 core and 16 fabric cycles with
slower clocks). Functional tests keep ``scan_mode`` and ``scan_en`` at 0.
The fabric-edge bounds on how the fabric sees the core reset, and on when
the slave leaves its own reset, hold in simulation. In silicon each
synchronizer on the way can add one edge.

Core reset, as seen at the ports:

* ``in_ready`` and ``lane_valid`` are 0 from at most the fourth edge after
  ``core_rst_n`` falls. A transfer at an earlier edge is a normal transfer,
  but the record is lost in the reset. All core state is reset by the fifth
  edge.
* While the core is in reset, ``in_ready`` and ``lane_valid`` stay 0 and
  completions are ignored and not counted.
* After ``core_rst_n`` rises, the core clears its node tables for 256 cycles.
  ``in_ready`` rises between 256 and 270 edges after ``core_rst_n`` rises.
  Every register then has its reset value, every ``NODE`` word is 0, the free
  entry count is 64, ``CYCLE`` counts from 0 and the next coalescing launch
  has number 0.
* The fabric sees the core in reset from at most 4 fabric edges after
  ``core_rst_n`` falls until at most 4 fabric edges after it rises. An AHB
  transfer whose address phase falls between these bounds gets ERROR. A
  transfer sampled at the first to third fabric edge after ``core_rst_n``
  falls, or at the first to fourth after it rises, gets ERROR or is served
  normally. An access that is waiting when the core reset arrives gets
  ERROR or completes normally, never both and never twice. A write cut by a
  core reset may be lost whatever its response, and it is never performed
  after the reset. Later node-table transfers wait for the node-table clear
  and are then served, and register transfers are served at once.

Fabric reset, as seen at the ports:

* The slave is in reset from at most 4 fabric edges after ``fabric_rst_n``
  falls until 3 fabric edges after it rises. While in reset it shows
  ``ahb_hreadyout`` = 1, OKAY and ``ahb_hrdata`` = 0 on cycles without a
  transfer, and answers every NONSEQ or SEQ transfer with ERROR. It serves
  transfers from the fourth fabric edge after ``fabric_rst_n`` rises, so the
  master should keep ``ahb_htrans`` IDLE until that edge.
* An access in progress when the fabric reset arrives is abandoned. A write
  is performed only if ``fabric_rst_n`` was still high at its data edge (the
  edge at which ``ahb_hwdata`` is taken). Such a write that the core had
  already taken completes in the core, and one it had not taken is dropped.
  No access is replayed or invented.
* The core ports (ingress, lanes, completions) are not affected.

Both resets together do both. A reset of either side at any point of an AHB
transfer, at the minimum length, leaves the register state equal to the
reference model's with the access either done once or not at all.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two ports send records to one bank in one cycle
     - both can be granted in that cycle; the order between them is free
   * - three or four ports send records to one bank in one cycle
     - two are granted, round-robin; the others wait (their ``in_ready`` may
       fall); the order is free
   * - broadcast records on several ports in one cycle
     - one is granted per cycle; the others wait in their side slots
   * - records of one node from two ports in one cycle
     - both join the node's bin (or bins); the order between them is free
   * - AHB write of a node word while records of that node are arriving
     - records accepted after the write's data phase use the new word;
       earlier records use either; open bins keep their latched limits
   * - AHB node-table read or write against lookups
     - a read or a write takes one lookup cycle from every port; records
       wait, none is lost
   * - a record of a node whose bin closes at the same edge
     - the record is either in that burst or opens a new bin; it is
       launched exactly once
   * - completion to an entry that is allocated in the same cycle
     - judged on the entry before the allocation (free), so dropped and
       counted
   * - completion to a free entry, with a stale generation, with
       ``cpl_group[7]`` = 0, or before the entry's launch
     - dropped and counted in ``CPL_ERRORS``
   * - completion that releases an entry while a broadcast record waits
     - the entry is released; its credit returns within a few cycles and the
       waiting record takes a free entry, possibly the same one with the next
       generation
   * - write of ``CPL_ERRORS`` or ``DROPPED`` in the cycle of an event
     - the counter reads 0, or the number of events in that cycle (order free)
   * - write of ``AGE_TICK`` while bins are open
     - the divider keeps its count; the next tick comes when the count
       reaches the new period, at once if it already has, and open bins
       count later ticks at the new rate
   * - ``lane_ready`` low on one lane
     - that lane holds its record; its burst's bank waits; other lanes go on
   * - AHB access while the core or the slave is in reset
     - ERROR
   * - AHB write whose data edge comes after ``fabric_rst_n`` falls
     - never performed
   * - AHB node-table access during the node-table clear
     - waits until the clear is done, then served; a register access is
       served at once
   * - arming the trace while an earlier traced record is in flight
     - only records accepted after the arming are tagged; ``TRACE_STATUS``
       clears, and records and bins tagged under the earlier arming still
       capture their fill, close and lane events if these come first
   * - more than 64 broadcast records exported and unreleased
     - forbidden to the sender; the block may deadlock
   * - completion of a group launched before a core reset, sent after
       ``core_rst_n`` rises
     - forbidden to the dispatcher; it would release a new entry early

Revision 2: drain control
=========================

Revision 2 is made from the layout of revision 1 by a metal-only change
(specification and plan, section Revision 2). Everything above holds for
both revisions, except for these points:

* ``ID`` reads 0x57474302 in revision 2, so software can tell the two
  apart.
* A register ``CONTROL`` is added at 0x414, which is unmapped in revision 1.
* While ``CONTROL[0]`` (``DRAIN``) is 1, every open bin is due to close, as
  if its age had reached its limit.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x414
     - ``CONTROL``
     - RW
     - 0
     - [0] ``DRAIN``; [31:1] read 0 and ignore writes

``CONTROL`` is reset by the core reset, like every other register, and the
fabric reset leaves it alone. A write of ``CONTROL`` follows the rules of
section Resets: cut by a reset it is done once or not at all. Addresses
0x418 and 0x41C stay unmapped.

Drain close
-----------

The close causes of section Bursts keep their order, and a bank still closes
at most one bin a cycle: full, then eviction, then age or drain, then early
close. While ``DRAIN`` is 1, a bank that has an open bin and no full or
eviction close in a cycle closes one bin in that cycle. A bin past its own
age limit goes first, the lowest entry first as before, and otherwise the
oldest open bin closes. A close waits while the bank's launch queue is full.
The queue holds five closed bins.

Records are still accepted while ``DRAIN`` is 1. A bin that opens then
closes at the first edge at which it is the oldest open bin of its bank, the
queue has room and no other close takes the cycle. It closes with the
records that reached it before, which are one or two when nothing else is
closing (a node that sends one record a cycle gets bursts of two). Broadcast records and records of
disabled nodes are not affected. A drain close is not a full close: the
trace captures it as a close with ``TRACE_STATUS[4]`` = 0, and the launch
latency is not measured on it.

Drain bound
-----------

A write of ``CONTROL`` is performed at one core edge, at which ``DRAIN``
takes the new value. The banks act on it from the next edge on. Take a write
of ``DRAIN`` = 1 with no coalescing record in the block (none accepted and
not yet in a bin), ``lane_ready`` held at 1 and at most one closed bin
waiting in each bank's launch queue. A bank holds at most
``BINS_PER_BANK`` open bins (2 in this build) and closes one at each edge,
so every bin that was open has closed by the second core edge after the
write. The write's data phase ends more than three fabric periods after the
write, because the acknowledge crosses two synchronizer stages and the
slave's ready register on the fabric clock. At the specified clocks that is
after the sixth core edge. The drain figure counts the core edges from the
end of the data phase to the close of the last of these bins, negative when
the close comes first. Its bound is 0, so every such bin has closed when the
write's data phase ends. By the count above the figure is -4 or less.

Records still in flight can take a bank's close slot and queue entries
first, one each, and with more closed bins waiting a close waits for one of
the bank's bursts to be granted a lane. The drain then takes as long as the
lanes need to carry those bursts. Software that drains before saving a context should set
``DRAIN``, wait for the lanes to go idle, and clear ``DRAIN`` again once the
records that are still to come have been sent.

Where requests meet with DRAIN
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``DRAIN`` set in the cycle in which a bin fills
     - the bin closes full; the bank's next drain close is a cycle later
   * - ``DRAIN`` set in the cycle of an eviction
     - the eviction closes the oldest bin; the drain closes the others in
       the following cycles. The evicting record opens its bin in the freed
       entry once a chunk is free, and that bin closes after the bank's
       other bins unless it fills or reaches its age limit first
   * - ``DRAIN`` set in the cycle of an early close
     - the bin closes once, as an early close or as a drain close (order
       free); nothing differs at the ports
   * - ``DRAIN`` cleared while bins are closing
     - a drain close can still occur at the write's edge, and none from the
       next edge on; bins still open stay open and close by the usual
       causes
   * - core reset with ``DRAIN`` at 1, or during a write of ``CONTROL``
     - ``CONTROL`` reads 0 after the reset; the write is done once or not at
       all
   * - fabric reset during a write of ``CONTROL``
     - the write is done only if ``fabric_rst_n`` was high at its data edge
   * - ``DRAIN`` at 1 with the age ticks stopped (``AGE_TICK`` = 0)
     - bins close by the drain all the same
   * - ``DRAIN`` at 1, every bin of a bank open and a record of a new node
       arriving
     - the oldest bin is evicted and the record opens its bin once a chunk
       is free; that bin closes by the drain after the bank's other bins
       unless it fills or reaches its age limit first

Speed grade: 1 GHz
==================

The 1 GHz grade is revision 2 laid out anew for a 1.0 ns core clock
(specification and plan, section Speed grade: 1 GHz). Everything above
holds for it as for revision 2, section Revision 2: drain control included,
except the core clock and the core port budgets. ``core_clk`` runs at 1 GHz
(1.0 ns) in functional mode and at 100 MHz in shift mode. ``fabric_clk``,
the resets and their minimum length of 40 ns are unchanged. The pins, their
order, edges, layers and positions are release 1.2's, so the grade can
replace either 800 MHz part. Only the paths inside the block differ, and
with them the pin lists' columns of cells and delays from pin to register.

Port budgets at 1 GHz (minimum delays 0 ps, BUFx2 driver and 10 fF load as
before):

.. list-table::
   :header-rows: 1
   :widths: 46 18 9 9 18

   * - ports
     - clock
     - input
     - output
     - share of the period
   * - ingress: ``in_valid``, ``in_node`` and ``in_record`` in,
       ``in_ready`` out
     - ``core_clk``
     - 650 ps
     - 650 ps
     - 65%
   * - launch lanes: ``lane_ready`` in, ``lane_valid``, ``lane_record``,
       ``lane_node``, ``lane_group`` and ``lane_last`` out
     - ``core_clk``
     - 500 ps
     - 500 ps
     - 50%
   * - completions: ``cpl_valid`` and ``cpl_group`` in
     - ``core_clk``
     - 400 ps
     - none
     - 40%
   * - AHB-Lite: every ``ahb_`` port
     - ``fabric_clk``
     - 1.1 ns
     - 1.1 ns
     - 44%, as before
   * - scan, shift mode only: ``scan_in`` and ``scan_out``
     - ``core_clk``, chain 31 ``fabric_clk``
     - 3.0 ns
     - 3.0 ns
     - 30% of 10 ns, as before

Every count in core edges or cycles is the same as at 800 MHz and takes 0.8
times the time: the ingress and launch latencies (5 edges, bounds 6 and 7),
the throughput in records per cycle, the ``in_ready`` window after core
reset (256 to 270 edges), and the age ticks, so an age limit lasts 20% less
at the same ``AGE_TICK``. The drain bound stays 0. The data phase of a
``CONTROL`` write now ends after the seventh core edge after the write, so
without records in flight the drain figure is -5 or less (the testbench
printed -6 at 1.0 ns in run 063).

Revision 3: lane disable
========================

``lane_ready`` at 0 is backpressure, not a disable. A burst granted to a
lane whose ``lane_ready`` stays 0 keeps its bank's read side until the lane
takes it (section Launch lanes), so the bank's later bursts wait for ever.
A chip that fuses off one dispatcher queue, or a bring-up that parks one,
needs the launch unit to stop granting that lane. Revision 3 adds the
register ``LANE_DISABLE`` for this. It is made on the 1 GHz grade by a
metal-only change (specification and plan, section Revision 3: lane
disable), so its clocks, port budgets and pins are the grade's. Everything
above holds for revision 3 as for the grade, section Revision 2: drain
control included, except for these points:

* ``ID`` reads 0x57474303.
* A register ``LANE_DISABLE`` is added at 0x418, which is unmapped in
  revisions 1 and 2.
* A lane whose ``LANE_DISABLE`` bit is 1 is granted no new burst.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 14 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x418
     - ``LANE_DISABLE``
     - RW
     - 0
     - [3:0] one bit per lane, 1 = the lane is granted no new burst;
       [31:4] read 0 and ignore writes

``LANE_DISABLE`` is reset by the core reset and left alone by the fabric
reset, like ``CONTROL``. ``CONTROL`` and its ``DRAIN`` bit do not change, so
revision 2's software and its drain procedure work unchanged on revision 3.
Address 0x41C stays unmapped.

Disabled lanes
--------------

A write of ``LANE_DISABLE`` is performed at one core edge, the write's edge,
at which the register takes the new value. A lane whose bit is then 1 is
granted no new burst, coalescing or broadcast, from the second core edge
after the write's edge on. A burst granted to it at the write's edge or at
the next one is a normal burst. A burst already granted to the lane
finishes as ``lane_ready`` allows, one record per cycle while
``lane_ready`` is 1. The other lanes are not affected, and the bursts that
a disabled lane would have taken go to the enabled lanes in the usual
order. A lane whose bit is cleared can be granted a burst from the second
core edge after the write's edge on.

The write's data phase ends after the seventh core edge after the write
(section Speed grade: 1 GHz), so once the data phase has ended, a disabled
lane gets no new burst. ``lane_valid[k]`` then falls once the lane's last
burst has been transferred.

The order of use is:

1. Write ``LANE_DISABLE`` with the lane's bit set.
2. Wait until ``lane_valid[k]`` reads 0 after the write's data phase has
   ended. The lane has then transferred every record that was granted to it.
3. Only then hold the lane's ``lane_ready[k]`` at 0, if the dispatcher
   needs to.

After a core reset, ``LANE_DISABLE`` is 0 and every lane is enabled.
Software that keeps a lane off writes ``LANE_DISABLE`` before any
``NODE`` word, since bins are only opened for enabled nodes and no burst
can be granted before then.

The other order is not supported. If a lane is parked (``lane_ready[k]``
at 0) while a burst is on it and is disabled afterwards, the burst keeps its
bank's read side, and that bank's later bursts wait. The bank's storage then
fills, its credits run out, and every port stalls at its next record for
that bank. The disable does not free the lane. Only ``lane_ready[k]`` at 1,
or a core reset, does.

With every lane disabled nothing is granted. Bins still close by the usual
causes and wait in their banks' launch queues, the shared input and the
bank storage fill, the credits run out and the ports stall. No record is
lost or repeated, and clearing a bit resumes the launches. With ``k`` lanes
enabled, arrivals spread over the banks and ``lane_ready`` at 1, the block
carries ``k`` records per cycle (two lanes: at least 1.98). The throughput,
both latency bounds and the drain bound are specified with no lane disabled,
which is the reset state.

Where requests meet with LANE_DISABLE
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write that disables lane ``k`` at the edge at which a burst is
       granted to lane ``k``, or at the next edge
     - the burst is granted and finishes as ``lane_ready[k]`` allows; no
       burst is granted to lane ``k`` from the second edge after the write
   * - a write that enables a lane while closed bins wait in the launch
       queues
     - the lane takes its first burst from the second edge after the write,
       in the usual order
   * - ``DRAIN`` at 1 with some lanes disabled
     - bins close by the drain as in section Drain close and are launched
       on the enabled lanes; the drain bound is not specified with a lane
       disabled
   * - ``DRAIN`` at 1 with every lane disabled
     - bins close until each bank's launch queue is full and then wait;
       nothing is launched until a lane is enabled
   * - a write of ``CONTROL`` while lanes are disabled
     - ``LANE_DISABLE`` keeps its value; a lane that was disabled stays
       disabled
   * - a disable while broadcast entries wait in the shared input
     - the entries go to the enabled lanes; with every lane disabled they
       wait, the shared input fills and broadcast records stall their ports
   * - core reset during a write of ``LANE_DISABLE``
     - ``LANE_DISABLE`` reads 0 after the reset, and every lane is enabled;
       the write is done once or not at all
   * - fabric reset during a write of ``LANE_DISABLE``
     - the write is done only if ``fabric_rst_n`` was high at its data edge
   * - a write of ``LANE_DISABLE`` during the node-table clear
     - the write is served at once, like every register access, and its
       value holds after the clear
