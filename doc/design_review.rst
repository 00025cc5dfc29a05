=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. The review was a reading, not
a run. Each finding came with a failing case worked through the plan by hand,
and the plan was changed for every finding marked fixed. The revised plan,
with its chunked record store and synchronized reset assertion, was read
again in the same way, and that second reading gave rows 13 to 16. Rows 17
to 20 are faults found at integration that changed the design.

A row's test is the bench run, script or sign-off check that covers it. It
stays open until it has run and passed. Every bench run passes on the RTL at
commit e7d2585 and again at aa95d2f: ``workload``, ``single_node``,
``latency``, ``backpressure``, ``broadcast``, ``table_write``,
``age_partial``, ``reset_core``, ``reset_fabric``, ``reset_both`` and
``reset_random``. The whole sign-off runs 014 (commit aa95d2f, SIGNOFF
PASS), 025 (commit 1026093) and 041 (commit 5a6b6f9, the final layout)
repeated every run on the
synthesized and the final netlist from three random starts and from all
ones, judged power and IR drop on the routed layout, and planted the
design's faults, among them two extra trunk stations that the latency run
must fail. Rows 21 to 28 are the closure of the layout against the bus
plan, the outline and the hold margin, and of the records. Rows 29 to 33
close the trunks and recover the hold buffers, with the whole sign-off runs
040 and 041 on the layout of run 033. Rows 34 to 40 clear the congested
column and add the spare cells for release 1.2, rows 41 and 42 account for
figures that moved, and row 43 is the release. The revised floorplan and
bus plan (commit abcfe8a) were read by a reviewer who had no part in them,
with the requirements, after the trial runs 043 to 053 and before the
first layout of the adopted plan (run 054); that reading gave rows 35 to
38, and the plan was corrected at commit 8957c49. The drain control of
revision 2 (interface specification and plan, sections Revision 2) was read
in the same way before its RTL, model and bench patches were written, with
the planned RTL change and the RTL of release 1.2; that reading worked the
cases of rows 44 to 51 by hand, and the text was corrected before the
patches. Rows 52 to 60 are the metal-only change itself and the faults
that its runs 058 to 061 found. The 1 GHz speed grade (specification,
interface specification, bus plan and integration notes, sections Speed
grade: 1 GHz, and the threshold plan of record 063) was read in the same
way before its first layout run, with the sign-off reports of release 1.2
and revision 2; that reading gave rows 61 to 74. Rows 75 to 79 are
corrections to revision 2 and its checks. The plan of revision 3 (lane
disable) was read in the same way before it was filed; that reading gave
rows 81 to 85. Rows 86 to 90 are the metal-only change and the
corrections to the checks that came with it. Row 93 is a reset case that
no run had, and row 94 a fault of the bench that the longer reset runs
showed.

.. list-table::
   :header-rows: 1
   :widths: 4 15 25 8 28 14 6

   * - row
     - finding
     - failing case
     - severity
     - fix
     - test or run
     - status
   * - 1
     - Bank conflicts stall whole ports
     - With one grant per bank per cycle and random node IDs, the four port
       heads hit four different banks in only 67% of cycles, and the block
       saturates near 3.63 records per cycle against 3.96.
     - high
     - Each bank grants up to two ports per cycle and its arrival queue takes
       two writes per cycle. Six credits cover the 5-cycle credit loop with
       one spare (specification, section Credits).
     - ``workload``: ``records_per_cycle`` at least 3.96
     - passed at e7d2585: 3.968 at ``BINS_PER_BANK`` = 2
   * - 2
     - A bin held until drained starves a single node
     - Limit 32, one node, ``BINS_PER_BANK`` = 2: a bin is busy from its first
       write to its last read (65 cycles), so the rate is 64/65 = 0.985, and
       0.67 at limit 1.
     - high
     - A bin entry frees at its close. Records sit in chunks from a free list
       and a chunk frees at the read of its last slot. A bank can start a
       burst every cycle.
     - ``single_node``; ``scripts/bins_sweep.sh`` at limits 1, 2 and 32 for
       ``BINS_PER_BANK`` 2, 3 and 4, each at least 0.99
     - ``single_node`` passed at e7d2585 and aa95d2f: 1.000 at limits 1, 2
       and 32. The sweep, once it loaded the cell models of the reset
       bypass, gave 1.000 at every size and limit on the RTL of aa95d2f.
   * - 3
     - Neither latency bound is visible at the ports, and the edge count was
       ambiguous
     - The bench saw only the sum from port to lane, so a 7-edge ingress path
       with a 4-edge launch path looked correct. Counting cycles let the spare
       ingress cycle be spent twice.
     - high
     - Both bounds are counted in edges (ingress 5 of 6, launch 5 of 7). Trace
       registers capture the cycle of the ingress load, the fill update, the
       close and the lane load of one traced node.
     - ``latency`` on RTL and netlists, failing above 6 and 7; a fault patch
       that adds one station must make it fail
     - passed at e7d2585: 5 and 5 edges; passed on both netlists and the
       fault patch failed it as required (run 014)
   * - 4
     - A node-table write lets a bin pass its limit
     - The limit falls from 32 to 16 while a bin holds 20 records. An equality
       compare never fires and record 33 overwrites slot 0.
     - medium
     - A bin latches its limits from its first record and compares the fill
       level as at least the limit. A write applies to later lookups and
       later bins.
     - ``table_write``: every record launched once, no burst above its
       latched limit
     - passed at e7d2585
   * - 5
     - A full shared store blocks every port, and broadcast records had no
       launch path
     - Thread groups living 1,000 cycles with one broadcast record in 32: the
       waiting broadcast record holds its port and the block falls to about 2
       records per cycle. The readout crossbar had 16 inputs only.
     - medium
     - A broadcast record waits in a side slot of its port. The launch
       arbiter has 17 requesters. The broadcast rate bound is stated.
     - ``broadcast`` with delayed completions: coalescing rate unaffected,
       stated bound met
     - passed at e7d2585
   * - 6
     - The IR budget left out the macros' clock power
     - Each fakeregfile clock pin draws 1.345 pJ an edge. Ungated, that adds
       about 82 mW to the 59 mW of the macros, near 4 W/mm2 locally and about
       7% drop with 50 um feeds.
     - high
     - A clock gate drives every macro clock pin from its wrapper, enabled by
       that port's access. The bump pitch and the grid are derived from the
       full power, with each bump as points under its pad.
     - ``power`` and ``ir`` on the first routed layout: drop at most 3% per
       rail
     - passed in runs 014 and 025: 2.05% at most per rail in run 025, an
       estimate on the macros' stated power
   * - 7
     - A 30 um channel cannot hold two banks' logic
     - About 420 um2 of cells per bank fill a 30 x 33.6 um channel to 83%
       before the clock tree and repair, while the band sits near 19%.
     - high
     - Channels are about 40 um wide (37.89 um on the outline as built), the
       arrival queues stand in the band beside each pair, and each channel
       is held to a placement density of 65%.
     - floorplan check after global placement: each channel at most 65%, no
       global-route overflow
     - channel density passed (run 003); routed with no router marker and
       no overflow of the real track capacity (run 014)
   * - 8
     - The limits missed the latency bounds and gave the fabric clock too
       little shift uncertainty
     - No goal held 6 or 7 edges, and the shift entry gave ``fabric_clk`` 40 ps
       of setup uncertainty against 75 ps. The cell entry of 100,000 was read
       as a relaxed size.
     - medium
     - Latency goals were added and ``fabric_clk`` has its own shift entry at
       10 and 75 ps. The cell entry is a ceiling at twice the estimate; the
       estimate is tracked in the runs table.
     - limits validation (run: keys, types and limits valid); first synthesis
       cell count in the runs table
     - validation done; count done (run 001: 64,549 cells at
       ``BINS_PER_BANK`` = 2)
   * - 9
     - A reset of one side of the AHB crossing replays or invents an access
     - Core reset alone after a completed write: the fabric's toggle stays 1,
       the core's clears, and the core performs the old write again from the
       held data. A write answered with ERROR still lands after the reset.
     - high
     - Each side's crossing flops take their own reset or a synchronized copy
       of the other side's, and a request answered with ERROR is withdrawn.
       The minimum reset length covers both synchronizers.
     - ``reset_core``, ``reset_fabric``, ``reset_both``: each side reset in
       each cycle of a read and a write, after odd and even transfer counts,
       then an access in the first allowed cycle, against the model
     - passed at e7d2585
   * - 10
     - A bin that ages out still matches its node and loses records
     - A record of node X arrives in the cycle after its bin's age close and is
       written to a slot that the latched burst length never reads.
     - high
     - A bin leaves the match set at the edge at which it closes, whatever
       the reason.
     - ``age_partial``: a bin ages out while its node's records arrive every
       cycle; each launched once, ``lane_last`` on the last of each burst
     - passed at e7d2585
   * - 11
     - Ports take transfers in reset, and stale completions corrupt the store
     - ``in_ready`` from a synchronously reset flop stays high in the cycle in
       which the reset arrives, so the record is lost. Completions from before
       a core reset decrement an entry reallocated after it.
     - medium
     - ``port_hold`` clears ``in_ready`` and ``lane_valid`` before the logic
       resets (row 15). Completions carry a generation bit; those to a free
       entry, a stale generation or an entry not yet launched are dropped and
       counted (row 16 adds the dispatcher's duty).
     - ``reset_core``: resets at several points with ``in_valid`` high and
       with late completions, counters and free list against the model
     - passed at e7d2585
   * - 12
     - Clock gates hold back the synchronous reset
     - From the all-ones start of a gate-level simulation, a bin table gated
       by its write enable never sees the reset and launches X records.
     - medium
     - Gate enables also rise during reset, and valid and state bits stay on
       ungated clocks.
     - ``reset_random`` on RTL and netlists from all-ones and random starts;
       the four-state reset check
     - passed at e7d2585, on both netlists in run 014, and the four-state
       reset check passed on the RTL and the final netlist
   * - 13
     - Broadcast records can block every port and deadlock with the thread
       groups they wait for
     - All 64 shared-input entries are in use, each waiting on a group that
       still has a coalescing record to export. Each port gets two broadcast
       records and the second stalls it, so that record never enters.
     - high
     - No change in the block, which cannot break the cycle alone. The
       interface specification (section Broadcast and completions) limits the
       sender to 64 broadcast records exported and unreleased, with entries
       reserved before a producing group starts.
     - ``broadcast`` at that limit with completions that depend on ingress
       progress: no stall, every record launched and released
     - passed at e7d2585
   * - 14
     - Four bins on four 32-slot regions leave no room to drain
     - ``BINS_PER_BANK`` = 4 and 64 active nodes: four open bins hold all four
       regions, a full bin's region drains for at least 33 cycles while its
       node's next record waits, the bank's credits run out and four records
       per cycle are not sustained.
     - high
     - The record store is 16 chunks of 8 slots per bank on a free list,
       released after the read of their last slot. With the launch side of
       the bank idle the oldest bin closes early, at three or four bins while
       4 chunks are still free, so bins that take fewer than 12 chunks close
       full or aged. At three or four bins a bank whose arrival head waits,
       or with three closed bins waiting, and the shared input with three
       entries waiting, go ahead in the launch unit's round-robin; a
       requester passed over in 31 grant cycles joins them, so every one is
       granted within 47 (specification, section Bins and chunks).
     - ``workload`` (64 active nodes); the spread run at ``BINS_PER_BANK``
       2, 3 and 4 with limit 32, limits 1 to 16, mixed limits with age
       limits, and a change of all node words from limit 32 to mixed limits
       (measured from the launch of the last record accepted before it),
       four seeds each; the launch_bound run (order, and the wait of a bank's
       aged bin and of a broadcast record) with the lanes ready 50, 75 and
       90% of the time; the three_nodes run (three limit-16 nodes of one
       bank at light load, every burst full) at 3 and 4 (``make
       bins-sweep``)
     - ``workload`` passed at aa95d2f: 3.968 at ``BINS_PER_BANK`` = 2. In
       run 073 the spread run passed, lowest of the four seeds 3.966 at 2
       bins, 3.978 at 3 and 3.964 at 4, rewrite case included; the longest
       wait of launch_bound was 32 cycles at 2 bins and 67 at 3 and 4;
       three_nodes gave 18 bursts of 16 records in each of its eight runs.
       Open: seeds 5 and 8, outside the sweep, give 3.957 and 3.960 (below
       3.96) in the rewrite case at 4 bins.
   * - 15
     - Asynchronous reset assertion changes ``in_ready`` within a cycle
     - ``in_ready`` gated by an asynchronously asserted reset can fall in the
       middle of a cycle, so the crossbar loses a record or samples it in
       part.
     - high
     - Reset assertion is synchronized too. ``port_hold`` clears ``in_ready``
       and ``lane_valid`` at the next edge, and the logic behind them is reset
       one cycle later. Both steps are part of the minimum reset length.
     - ``reset_core`` and ``reset_random`` at the minimum length, from random
       starts and in each cycle of a transfer
     - passed at e7d2585
   * - 16
     - Completions from before a core reset release new entries early
     - After a core reset the generation bits start at the same value, so a
       late completion of an old group matches a new entry and releases it
       while its groups still read it.
     - medium
     - The interface specification (section Broadcast and completions)
       requires the dispatcher to drain or cancel all earlier broadcast groups
       and to send none of their completions after ``core_rst_n`` rises.
     - ``reset_core`` with broadcast groups outstanding, the dispatcher model
       following the rule
     - passed at e7d2585
   * - 17
     - A requester could start a burst only every other cycle
     - A node with limit 1 at one record per cycle makes a one-record burst
       in every cycle in one bank. The launch unit saw only the bank's head
       entry, which the bank pops at the end of the ``read_first`` cycle, so
       the bank could be granted only every other cycle and the node ran at
       0.5 records per cycle.
     - high
     - Every requester (banks and shared input) also shows its second
       launch-queue entry (``launch_next_*``), and the launch unit arbitrates
       on it while ``read_first`` is high (specification, section Bins and
       chunks).
     - ``single_node`` at limit 1
     - passed at e7d2585: 1.000
   * - 18
     - The arrival queue pointer did not wrap at six entries
     - After ``ARRIVAL_DEPTH`` went from 8 to 6, the write pointer still
       counted modulo 8 while the head pointer rotated over six entries.
       Records written at pointers 6 and 7 were lost, the two pointers
       drifted apart, and the bench saw records lost and duplicated.
     - high
     - The pointers wrap at the depth, and the queue keeps its even and odd
       halves, so the depth must be even. An assertion in the queue checks
       that the credits never let it overflow.
     - ``workload``, ``single_node``, ``backpressure`` against the model
     - passed at e7d2585
   * - 19
     - An AHB write cut by a fabric reset was performed with junk data
     - The fabric reset arrives in the data phase of a write. The master
       abandons the phase, but the slave had already handed the write to the
       core, which performed it with whatever was on ``ahb_hwdata``.
     - high
     - The slave hands a write to the core only once its reset synchronizer
       shows that ``fabric_rst_n`` was still high at the data edge, two
       fabric cycles later. A write is handed to the core 2 fabric cycles
       later than a read.
     - ``reset_fabric`` and ``reset_both`` in each cycle of a write, against
       the model
     - passed at e7d2585
   * - 20
     - ERROR responses carried stale read data
     - After a read, the slave's read data register kept its value, so a
       later ERROR response showed the old data on ``ahb_hrdata``.
     - low
     - The read data is shown only in the completing cycle of a read and
       cleared after it, so every ERROR response returns 0.
     - ``reset_core``, ``reset_fabric``, ``reset_both``: the bench checks
       ``ahb_hrdata`` = 0 on every ERROR
     - passed at e7d2585
   * - 21
     - The outline could move after RTL freeze
     - The floorplan stage sized the die from the netlist that it read, so an
       ECO or a resynthesis with more cells would have widened the die that
       the limits fix at 279.72 x 142.02 um.
     - medium
     - The die and core are fixed figures in the floorplan stage; the 46%
       derivation stays in the specification, section Outline. The floorplan
       check fails on any other die or core.
     - floorplan check, item outline (fails on a die 0.54 um wider); sign-off
       goal on ``die_area_um2``
     - passed in run 025
   * - 22
     - Trunks were not held to their planned layers
     - The flow gave the trunks no layers of their own, and the check failed
       only on wires above M7, which routing forbids anyway. Run 014 had 14 to
       16% of the horizontal trunk length off M4 and M6 (24,146 um of held
       nets' wire).
     - medium
     - Trunk nets spanning over 18 um get the range M4 to M7 through the
       router's per-net setting, which repair buffers inherit. The check fails
       on held-net wire off the planned layers beyond 1 um of the pins or in
       jogs over 1 um. Shorter nets keep M2 to M7, because holding all 18,444
       left 411 router markers (bus plan, section Trunks and layers).
     - bus-plan check, layer items; fault ``trunk_layer`` (an M6 run moved to
       M2)
     - run 018 passed (99.4 to 99.9% of held horizontal length on plan).
       Run 025 failed on jogs of up to 4.2 um on the arrival trunks; closed
       by row 30
   * - 23
     - Most stations had no box in placement and no check
     - The ports, the west arrival region, the banks' arrival and read data
       registers, the lane grant, the lane queues, the shared input and the
       AHB slave were placed freely. On run 017's layout the bank read data
       registers stood up to 100 um from their banks, beside the readout
       station.
     - medium
     - Every station has a box. Four stay placement regions; the others'
       registers are laid out in their boxes by the placement stage and
       locked while the rest is placed (runs 019 to 024). The plan's boxes
       that proved wrong were changed with their reasons (bus plan, section
       Station regions). Each port has its own span of west pins. From run
       045 the lane output queues, which have no station edge, are placed
       freely again (row 34).
     - bus-plan check, one item per station; fault ``station_moved``
     - passed in run 025, every register inside its box; both latencies
       unchanged at 5 edges on the final netlist
   * - 24
     - Hold margin too thin for a chip of eight blocks
     - Sign-off read +2.7 ps at FF on an ingress input, and flat timing at a
       top reads hold inside a block 4 to 6 ps worse than alone.
     - medium
     - Hold is repaired to 15 ps on global routes and again on extracted
       parasitics below 12 ps, and the flow asks every data input for 5 ps
       more, since sign-off picks the port budgets' reference register at
       each corner alone (runs 015 to 017). The targets were lowered to the
       measured need in row 31.
     - sign-off slack, hold at FF, at least +5 ps on every endpoint
     - passed in run 025: +14.5 ps at FF, ports +19.8 ps or more; passed
       again in runs 040 and 041 (+8.8 ps) with the targets of row 31
   * - 25
     - No committed sign-off path
     - The records gave slack figures but no path, so a reader could not see
       where the worst paths ran.
     - low
     - ``scripts/signoff_excerpts.py`` quotes the worst setup and hold paths,
       the worst slack of each port group against its budget, the worst
       crossing slack and the drop per rail from sign-off's own reports.
     - excerpts of run 025 in ``runs/``
     - done for run 025
   * - 26
     - CI checked for the wrong tools
     - CI asked for openroad, verilator and yosys, while the flow runs its own
       synthesis, router, equivalence and simulation tools, so a missing one
       would have failed deep inside a step.
     - low
     - CI first runs ``make tools-check``, which asks for every tool that
       ``tools/tools.mk`` names and stops with its name.
     - CI with the router taken off ``PATH`` stops with "missing tool"
     - passed
   * - 27
     - Documents behind the runs
     - The bus plan said that no check measured segments, and the
       specification and integration notes gave the 119 mW estimate as still
       to be replaced, after runs 013 and 014 had done both.
     - low
     - The documents give each figure with the run that made it.
     - reading of the documents against runs 018 to 025
     - done
   * - 28
     - Size against the estimate not stated as the plan
     - The README compared 64,584 cells with the estimate of about 50,000
       without a planned size to hold them to.
     - low
     - The specification, section Planned size, gives the size per unit as
       synthesized and as placed, with the reason for the difference.
     - ``scripts/size_by_unit.py`` on the netlists of run 024
     - done
   * - 29
     - Trunk segments over their limits
     - 25 held trunk nets of run 024 had a routed path over the plan's
       segment limit, the worst 170.0 um (126%, 122 um on M7). Each was a
       detour of the router around the full column at x 180 to 220 um, where
       the macros of banks 5 and 6 leave only M6 across the bank rows; driver
       and farthest sink stood 15 to 57 um apart.
     - high
     - A repeat stage after routing measures every trunk net's routed path
       as the check does and puts a repeater on each path at 90% of its
       limit or more, then routes the split nets again (runs 027 to 030).
       Two global-route settings that gave the router more room made the
       detours longer and were left out. The detours themselves stay.
     - bus-plan check, segment items; the stage fails on a net still over
     - passed in run 033 (79 repeaters, longest path 87% of its limit)
   * - 30
     - Held trunk wire off the planned layers
     - Three runs of held arrival-trunk wire left M4 to M7 for up to 4.2 um
       (run 024). In the trunk station 63 of the 88 M4 tracks beside one
       register pin carried other nets' trunk wires, so the pin's wire ran
       on M3 to the box's edge.
     - medium
     - The trunk station is 16.25 um tall in place of 12 (37% full). The
       repeat stage routes again any held net still off the planned layers
       beyond the allowance, with the nets around it; more rounds with a
       wider neighbourhood did not converge and were left out (run 032).
     - bus-plan check, layer items; fault ``trunk_layer``
     - passed in run 033 (longest run off the plan 0.49 um)
   * - 31
     - Three times the hold margin that the block needs, in 16,219 buffers
     - Sign-off read +14.5 ps at FF against the +5 ps aim, with hold
       buffers 17% of the placed cells. 72% of them padded scan hops between
       two clock leaf nets, since the chains were stitched before the tree
       was built; most others padded macro inputs and ingress ports.
     - medium
     - The chains are stitched again along the tree after it is built, the
       macro clock gates hang three levels up the tree, and the hold targets
       follow the measured flow-to-sign-off difference of 0.1 to 2.1 ps: 10
       ps on global routes, 8 ps on extracted parasitics (runs 033 to 039).
     - sign-off slack, hold at FF, at least +5 ps on every endpoint; scan
       flush on the final netlist
     - passed in runs 040 and 041: +8.8 ps at FF on every endpoint, with
       3,370 hold buffers in run 033
   * - 32
     - Scan enable tree unseen by repair
     - The functional mode holds scan_en constant, so repair saw no edges on
       its tree and merged its leaves: sign-off found 51 scan enable pins
       behind an INVx2 with a 476 ps edge (run 030).
     - medium
     - Slew, load and wire repair runs with the enable's case lifted, and the
       tree's cells are kept through timing repair.
     - sign-off electrical, slew in both modes
     - passed in runs 033, 040 and 041
   * - 33
     - Station registers moved out of their boxes by repair
     - With the taller trunk station, timing repair in the clock stage moved
       bank and lane grant registers up to 13 um out of their boxes (run
       031).
     - medium
     - Each register laid out in a box carries that box, and one found
       outside goes back 2 um inside before each legalization after repair.
     - bus-plan check, station items; fault ``station_moved``
     - passed in run 033
   * - 34
     - The global route overflowed in one column
     - The route stage's global route of run 033 ended 6,617 tracks over the
       adjusted capacity, nearly all at x 180 to 220 um from the south to the
       north core edge; held trunk nets detoured round it (79 repeaters), and
       a metal-only change there would find no tracks. The shared input's box
       stood across the column, and its own nets took about 700 of the band's
       tracks at x 195 um on top of the three trunks (record 043_floorplan).
     - high
     - The shared input's box moves to the east end above its store, the lane
       output queues lose their box, the readout station moves east under the
       macros of banks 5 and 6, the east strip narrows to 9 um, and the trunk
       station box reaches down to the lane grant box (runs 043 to 055).
     - the route stage's global route and detailed route; bus-plan check
     - partly open: the column is clear, but the global route of run 055
       still ends 2,606 tracks over the adjusted capacity (in the shared
       input's box and beside the trunk station) and the route stage's
       detailed route ends with 98 markers, which the later stages close;
       three floorplans (043, 044, 045) did not reach the aim of none
   * - 35
     - Trunk budget figures stale after the move
     - The bus plan's budget for the banks-to-readout-station path scaled its
       wire delays by length, which overstated them (124 and 59 ps against
       110 and 48 ps by the plan's own method), understated the path to the
       lanes (42 against 51 ps), kept the first plan's bank boxes for the
       station-to-bank path, and left out the trunk station to the shared
       input (140.7 + 39.5 um, two M6 segments).
     - low
     - The table was recomputed with the plan's method and gained the
       shared input's column; the readout select's path is stated.
     - bus plan, section Trunk budgets; sign-off slack
     - closed at commit 8957c49; sign-off setup in run 056
   * - 36
     - Plan text left at the old places
     - The bus plan still said the lane queues stood in the pair 3 channels
       only (1,080 of their 2,008 registers stood in the band in run 045),
       that the lane grant box stood below the readout station, that the
       readout select was registered in the middle of the die, and that the
       lane outputs stood within 9 um of the pins (the strip is 9 um from the
       core edge, about 11 um from the pins); the specification kept the
       205 um lane credit return of the queues' old box.
     - low
     - Each passage was corrected, with run 045's figures.
     - reading of doc/plan.rst and doc/bus_plan.rst
     - closed at commit 8957c49. Two RTL header comments
       (``wgc_launch_readout.sv``, ``wgc_launch_queue.sv``) still place the
       readout station in the middle and the queues at the east pins; the
       RTL is frozen, so they stay as written.
   * - 37
     - The check's free pattern also matched the lane output registers
     - With the lane queues free, the pattern ``u_launch.gen_queue*.u_queue.*``
       also covered the lane output registers of the ``lane_output`` region,
       so a register that its station pattern missed would count as free
       instead of failing.
     - low
     - The free patterns name only the queues' slots, counts, pointers and
       ``taken`` flags.
     - bus-plan check, station registers
     - passed in run 055
   * - 38
     - The plan departs from the first floorplan
     - The architecture's first floorplan puts the readout station in the
       middle and the lane output queues at the east pins; the revised plan
       does neither, and the station boxes of row 23 lose the lane queues.
     - low
     - The specification's floorplan and pipeline tables and the bus plan
       give the new places with their reasons; every station keeps its edge
       and every bank its station count, so the latencies are unchanged.
     - bench latency on RTL; latencies on the final netlist
     - passed in run 056 (5 edges on both paths)
   * - 39
     - No spare cells for a change after tape-out
     - The block had no spare cells, so any logic fix after tape-out would
       need every mask.
     - medium
     - 66 islands of 14 spare cells (924 cells, 1.20% of the other placed
       cells in run 055) are fixed on the rows before global placement, no
       row point more than 25 um from one (18.2 um at most), inputs tied,
       outputs open, every cell and tie net named ``spare_*``; the
       integration notes give the metal-only procedure.
     - floorplan check, spare cells item; fault ``spares_thinned``; sign-off
       logic and scan flush with the spares
     - passed in runs 055 and 056
   * - 40
     - The clock stage's scan reorder can leave a chain short
     - With the trunk station at x 88 to 112 um (run 050) the clock stage
       stopped: the reorder along the tree left chain 15 ending before its
       scan output.
     - low
     - None; that floorplan was not taken, and no other run met it.
     - clock stage's own check of every chain
     - open (weakness of the reorder script)
   * - 41
     - Hold buffers rose with the new layout
     - Run 055 has 4,262 hold buffers against 3,370 in run 033. The ingress
       port records took 5.0 buffers an input (262 chains) against 2.7 (249),
       938 more in all, because the tree reaches the ingress port registers
       20 ps later at FF (189.8 against 169.6 ps on average, while the mean of
       all clock pins moved 4.9 ps); the other hold buffers fell by 46.
     - low
     - None in this release; the cause is recorded (record 054_layout).
     - sign-off slack, hold at FF
     - open; hold passes (run 056)
   * - 42
     - Port skew rose without a stated cause
     - Sign-off's port skew rose from 8.2 ps (run 025) to 19.8 ps (run 041)
       and the integration notes did not say why.
     - low
     - Traced: run 041's farthest port register was the completion input
       register, which run 033's tree reached through two BUFx4 (18 ps after
       the mean at SS). The integration notes' clock section gives this and
       run 056's figure.
     - sign-off clocks, port skew
     - passed in run 056 (10.8 ps of 62.5 ps)
   * - 43
     - Release 1.2 from a clean clone
     - The layout changed (floorplan and spare cells), so the committed
       hand-off views, ``runs/signoff.csv`` and the release had to be made
       again from committed files alone.
     - medium
     - Hand-off views rebuilt from run 055 and committed, ``runs/signoff.csv``
       renewed by run 056, and release 1.2 built from a clean clone of
       commit 409ca21 with an empty build folder: ``make signoff``,
       ``make handoff``, ``signoff run --release``.
     - sign-off, every check, with record and rebuilt; own checks
     - passed in run 057 (SIGNOFF PASS twice, final DEF equal to run 055's,
       latencies 5 and 5 on the final netlist)
   * - 44
     - Eviction rows of the drain revision promise an order that the RTL does not give
     - ``BINS_PER_BANK`` = 2, ``DRAIN`` = 1, bins A (older) and B open, a record of new node X with
       limit 1 at the head. The eviction closes A, X opens and closes full a cycle later, ahead of
       B's drain close. With age limits, or with no free chunk, X also opens later than "a cycle
       later".
     - medium
     - The interface text now says that X opens once a chunk is free and closes after the bank's
       other bins unless it fills or reaches its age limit first. The RTL was right.
     - ``drain``: eviction at 12 offsets around the write
     - passed on the patched RTL (orders A, B, X or A, X, B when X fills)
   * - 45
     - The drain bound's condition lets records in flight break it
     - Four limit-1 records of new nodes accepted at W-4 to W-1, lanes busy: their full closes take
       bank b's close slot and fill its launch queue, so bin B is still open when the data phase
       ends.
     - medium
     - The bound now holds with no coalescing record in the block (none accepted and not yet in a
       bin), and the text says what records in flight do.
     - ``drain``: 36 trials, each after 20 idle edges
     - passed on the patched RTL (``drain_cycles`` -4, bound 0)
   * - 46
     - The drain bound rests on the clock ratio
     - With both clocks at 400 MHz and four bins a bank, the last close (W+4) can follow the end of
       the data phase (just after W+3).
     - low
     - The derivation now counts ``BINS_PER_BANK`` (2) closes and says that the margin rests on the
       specified clocks.
     - reading only
     - fixed in the text
   * - 47
     - The drain figure's sign and the plan's margin were stated the wrong way round
     - "Is 0" read as a value to be seen, while every close comes before the end of the data
       phase; the plan said "two core edges after the last close at the latest".
     - low
     - The bound is "at most 0" and the expected figure is given; the plan says "at least four
       core edges after the last close".
     - ``drain``: ``FIGURE drain_cycles``
     - passed on the patched RTL (-4)
   * - 48
     - "Closes stop at the edge after the write" was ambiguous
     - A write that clears ``DRAIN`` at W: a drain close can still occur at W itself.
     - low
     - The row now says that a drain close can occur at the write's edge and none from the next.
     - ``drain``: 12 set and clear writes during traffic
     - passed on the patched RTL
   * - 49
     - "Most of its bursts hold one record" is wrong for a streaming node
     - A node that sends a record every cycle while ``DRAIN`` = 1 gets bursts of two.
     - low
     - The text gives one or two records, and two for such a node.
     - ``drain``: traffic with every port busy
     - passed on the patched RTL
   * - 50
     - Register accesses during the node-table clear do not wait
     - The link serves a register access at once; only node-table accesses wait for
       ``table_ready``. Three places of the documents said that every access waits.
     - low
     - The interface and the plan now say that node-table accesses wait and register accesses are
       served at once. No test writes ``CONTROL`` during the clear.
     - reading only
     - fixed in the text; untested
   * - 51
     - The drain register was planned off the scan chains
     - The integration notes keep a spare flop used as a register off the chains, so ``DRAIN`` and
       the gates it feeds would be untested by scan.
     - low
     - The change puts the register on the nearest chain with metal only (one hop cut, its scan
       enable from the neighbour's leaf), and the scan flush runs on the revision's netlist.
     - scan flush on the revision's final netlist
     - see the revision's run record
   * - 52
     - The drain control as a change after tape-out
     - A bin of a node with age limit 0 waits without bound at the end of a work graph, and no
       register can empty the bins.
     - high
     - Revision 2: ``CONTROL`` at 0x414 with ``DRAIN``, ``ID`` 0x57474302, specified as a
       revision of its own; RTL, model and bench changes as patches in ``eco/drain/`` to a copy.
     - bench runs on the patched RTL, ``drain`` among them; gatesim on both netlists
     - passed in run 061 (``drain_cycles`` -4, bound 0)
   * - 53
     - Mutants of the changed lines
     - A bench that misses a broken decode, reset value, read-back, ID or bank input would pass
       a wrong revision.
     - medium
     - Six mutants of the changed lines in ``eco/drain/mutants/``; ``scripts/eco_mutants.sh``
       runs the bench on each.
     - ``scripts/eco_mutants.sh``
     - six of six killed; the AND mutant only by the ``drain`` run
   * - 54
     - No net of the routed netlist carries a bank's early-close term
     - Synthesis merged the term into each bank's close logic, so "OR DRAIN into the term" has
       no place to go, and the first choices of patch points found at 256 random states failed
       fresh states in 12 of 16 banks and made 13 loops (run 058).
     - high
     - Patch points chosen by simulation against the netlist synthesized from the patched RTL,
       at 1,024 states, with no literal downstream of the point and each literal earlier than
       the point's slack allows, each checked on two fresh sets of states.
     - sign-off equiv and rtl on the revision's final netlist
     - passed in run 061
   * - 55
     - The drain register's next state
     - Run 059: ``CONTROL`` read 0 after a write of 1 on the final netlist; the next state took a
       net that only matched the core reset in simulation, and the write enable was cut by the
       fabric reset, which does not stop a write under way.
     - high
     - Reset from the reset tree below the scan bypass; enable from the address, state and write
       registers; the synthesized netlist names the register after its spare flop.
     - gatesim ``drain`` on the final netlist; equiv
     - passed in run 061
   * - 56
     - Timing and slew of the DRAIN distribution
     - With the register beside the configuration unit, its SDFHx1 output drove the whole die
       (1.84 ns slew, 806 ps short); later the root net's 425 um branch to that corner broke the
       320 ps slew limit at three pins (run 060).
     - high
     - Register in the middle of the banks, a root buffer and one buffer for each of eight
       groups, and the far loads on the nearest group buffer.
     - sign-off slack and electrical
     - passed in run 061
   * - 57
     - Only metal and via layers may change
     - The router's incremental mode rerouted 69 other nets, 17 clock leaves among them, and
       changed M1 to M7 on a trial edit.
     - high
     - Every other net held as special wiring in a scratch DEF, blockages for the clock's
       spacing, the changed nets routed on M2 to M5 and spliced back; the frozen table keeps
       placement, base layers, pins, outline, ports, clock tree and M8, M9, V7, V8.
     - sign-off frozen and goals (cells added, removed, moved, resized 0); layer comparison
     - passed in run 061; 13 masks change (M1 to M7, V1 to V6), M6, M7, V5 and V6 by removals
   * - 58
     - The drain register joins a scan chain with metal only
     - A spare flop kept off the chains leaves ``DRAIN`` and the gates it feeds untested by scan.
     - low
     - The register takes a neighbour's scan input and enable; chain 11 grows to 747 flops.
     - scan flush on the revision's final netlist
     - passed on the layout of run 061
   * - 59
     - Make, CI and hand-off of the revision
     - A revision that only builds by hand cannot be released.
     - medium
     - ``make eco`` builds it on release 1.2's database, ``make signoff`` builds and signs off
       both, ``make handoff-eco`` gives its views (LEF and pin lists equal the base's, held by
       ``[[rebuilt]]``), and CI runs its lock, design and bench.
     - whole sign-off of both configurations from a clean clone
     - passed in run 062 (release 1.3, SIGNOFF PASS on both)
   * - 60
     - One name for the spare-cell trial
     - The runs table called it S01 and its record 043s.
     - low
     - The table calls it 043s.
     - reading only
     - fixed
   * - 61
     - The worst arrival path rests on logic, not wire
     - Release 1.2's ``g_ingress[1].u_ingress.coal_valid`` to ``u_arrival.bank_credit[44]``
       has 1.02 ns from clock to data, mostly RVT x1 cells of the grant count and adder, and
       its capture clock comes 58 ps early: -140 ps at 1 ns.
     - high
     - Synthesis at 1 ns, and timing repair with SLVT from the clock stage on; no RTL change
       unless a report shows that these do not suffice.
     - sign-off setup at SS on the grade
     - passed in run 067 (no arrival path among the worst)
   * - 62
     - Ingress pin paths are caught between setup and hold
     - ``in_node`` to ``port_trace`` and ``trace_load`` carry the trace compare and hold
       buffers in 350 ps; faster cells need more hold padding.
     - high
     - Run 064 missed by 2.6 ps there at sign-off behind three hold buffers while sign-off read
       +31 ps of hold on them. The ECO round now takes hold buffers off paths still within
       5 ps of missing setup after its setup repair and repairs hold again on the extracted
       wires; no RTL change was needed.
     - sign-off setup and hold at the ingress inputs
     - passed in run 067
   * - 63
     - Revision 2's configuration path is an ECO artefact
     - ``u_config.u_link.state[1]`` to ``u_config.dropped[14]`` (1.11 ns) runs through the
       revision's spare cells; the plan did not say that the grade synthesizes it anew.
     - low
     - The grade synthesizes revision 2's patched RTL, so the path is rebuilt; the record
       says so.
     - sign-off setup at SS on the grade
     - passed in run 067
   * - 64
     - Other path groups miss at 1 ns by a rescale of release 1.2
     - The launch arbiter (-136 ps), 27 macro inputs (about -92 ps) and 113 clock-gate enables
       would miss if path delays stayed as they were.
     - medium
     - Synthesis at 1 ns and repair with SLVT; the macro clocks keep their place three levels
       up the tree.
     - sign-off setup at SS on the grade
     - passed in run 067
   * - 65
     - Hold at FF with faster cells
     - SLVT in the same repair call as hold could give fast hold buffers; nothing in the plan
       bounded the hold buffers or their channel density.
     - medium
     - Setup is repaired with SLVT and hold without it, so hold buffers stay RVT or LVT; the
       hold buffers are counted by cause in the record, and the channel density is checked.
     - sign-off hold at FF; floorplan check (channel density)
     - passed in run 067
   * - 66
     - No target for the port registers inside the 50 ps window
     - The clock stage only reports the window; later repair could move a port register.
     - low
     - The clock stage reports against 50 ps, and sign-off's port skew item judges the
       routed layout.
     - sign-off clocks (port skew)
     - passed in run 067
   * - 67
     - Static IR drop with the macros' power scaled to 1 GHz
     - About 17.8 mV (2.55%) estimated against 21 mV, with about 3 mV of headroom.
     - low
     - None needed beyond the estimate; sign-off's drop analysis on the routed grade decides.
     - sign-off ir
     - passed in run 067
   * - 68
     - Scan shift at 100 MHz on the same chains
     - None found: the shift clocks, chains and enable tree are as before.
     - low
     - None.
     - scan flush on the grade's netlist
     - passed on run 066's layout
   * - 69
     - The expected drain figure at 1 GHz was wrong
     - The specification expected -5; the write comes a fixed number of core edges after the
       fabric edge that launches the request, and the bench printed -6 at 1.0 ns.
     - low
     - The specification keeps -5 or less as the bound and gives -6 as measured.
     - drain run at 1 ns
     - passed in run 063 and run 067
   * - 70
     - The bus plan overstated the trunks' slack at 1 ns
     - "At least a third of the cycle to spare" contradicts release 1.2's arrival path above.
     - low
     - The bus plan's grade section gives the estimate as an estimate and the arrival path
       as measured.
     - reading; sign-off setup on the grade
     - fixed
   * - 71
     - The threshold plan's synthesis figures named the wrong netlist
     - The first synthesized netlist in the grade's folder had SLVT offered (2,004 cells).
     - low
     - ``make grade`` synthesizes again with SLVT barred (its stamp changed); the record gives
       the figures of that netlist.
     - synthesis of run 064
     - fixed
   * - 72
     - The grade's hand-off views were not committed
     - Sign-off's rebuilt check would fail on the missing ``handoff/1ghz/``.
     - low
     - ``make handoff-grade-copy`` wrote them from run 066's layout, and they are committed.
     - sign-off rebuilt
     - passed in run 067
   * - 73
     - ``make handoff`` now lays out the grade
     - Release 1.2's hand-off alone needs the grade's layout too.
     - low
     - Intended: ``make handoff`` gives all three hand-offs; ``make handoff-one`` still gives
       release 1.2's alone.
     - reading
     - fixed
   * - 74
     - The grade's limits against the documents
     - None found: budgets, macro power, cell ceiling, outline, goals and reset minimum agree.
     - low
     - None.
     - reading
     - passed
   * - 75
     - Revision 2's worst setup path was misnamed
     - Record 058 put it in a bank's close logic; it is the configuration unit's
       ``u_link.state[1]`` to ``dropped[14]``.
     - low
     - Record 058 and the README name it, with the 154 ps that two spare-cell inputs added.
     - a timing script on runs 056 and 061's SS extractions, equal to sign-off's slacks
     - fixed
   * - 76
     - Revision 2's frozen check had never been seen to fail
     - Its configuration planted no fault.
     - medium
     - Four faults (spare cell moved, spare cell resized, shape on M8, cell added) fail the
       frozen items; the goals check cannot be a fault's target.
     - sign-off faults on revision 2
     - passed (4 of 4 caught, ``--only faults``)
   * - 77
     - No test wrote ``CONTROL`` during the node-table clear (row 50)
     - A write then could be lost or held.
     - medium
     - The drain run writes ``CONTROL`` during the clear after three core resets and checks
       the value, ``STATUS`` and a drain afterwards.
     - drain run; seen failing on two bad RTL copies
     - passed (revision 2's bench, 16 of 16)
   * - 78
     - The hand-off's SS and FF parasitics were one file without saying so
     - A user could take them for two extractions.
     - low
     - The integration notes and the manifest say that they are one extraction, and the
       manifest fails if they differ.
     - hand-off manifest
     - fixed
   * - 79
     - The four-state reset check read release 1.2's RTL on every layout
     - For revision 2 and the grade the RTL run simulated the unpatched RTL beside their
       netlists.
     - low
     - ``RESET_X_DESIGN`` names the patched copy's design description; ``make signoff`` passes
       it for both.
     - four-state reset on revision 2 and the grade
     - passed on both
   * - 80
     - Release 1.4 from a clean clone
     - ``make signoff`` lost revision 2's sign-off run to the kernel's memory limit with two
       other heavy jobs beside it, and the grade's hand-off manifest required
       ``constraints/wgc.sdc`` among the inputs of a run that names ``constraints/wgc_1ghz.sdc``.
     - medium
     - The revision's sign-off was run again alone in the same clone; the manifest takes each
       layout's own constraints (commit a02fa19); the README says how many sign-off runs may
       go side by side.
     - ``make signoff``, ``make handoff`` and ``signoff run --release`` on the three
       configurations
     - passed in run 068, as its record tells
   * - 81
     - An enable field in ``CONTROL`` breaks revision 2's software and bench
     - Revision 2 defines ``CONTROL[31:1]`` as read 0, ignore writes, and its drain procedure
       writes 0x1 then 0x0; on revision 3 that would clear every enable and stop the
       launches, and on a part with a lane fused off the same writes would enable it again.
     - high
     - A register of its own, ``LANE_DISABLE`` at 0x418, bits [3:0], 1 = no new grant, reset 0
       by the core reset; ``CONTROL`` is unchanged (interface specification, section Revision
       3: lane disable).
     - revision 2's drain runs unchanged in revision 3's bench; the run that writes
       ``CONTROL`` with a lane disabled
     - passed in run 069 (bench 16 of 16 on the RTL, gatesim on both netlists)
   * - 82
     - A single-cycle path across the die at 1 GHz on spare cells
     - The configuration unit sits in the north-west corner, about 150 um from the lane
       grant logic; revision 2's next-state path over 151 um kept +12 ps at 1.25 ns, and the
       same path at 1.0 ns on unsized spare cells would miss.
     - high
     - A copy of the register beside the launch unit, one register-to-register hop; the hop
       leaves through a BUFx12f and passes two BUFx12f repeaters on M2 to M4. A disable acts
       from the second core edge after the write.
     - both hops on the flow's extraction (record 069); sign-off setup at SS
     - passed: hops +444 to +574 ps on the flow's extraction; sign-off setup +18.9 ps
   * - 83
     - The plan budgeted only the new paths
     - Revision 2's two taps took ``u_link.state[1]`` to ``dropped[14]`` from +200.3 to
       +46.4 ps; the grade has +132.3 ps there, and a gate in series on every lane's grant
       path costs more again.
     - medium
     - Every tapped and cut net is listed with its slack in the grade and in revision 3
       (``make lane-slacks``). The lanes are gated at the open flag's input of each
       lane-free term, which keeps the credit path's gates; a first trial that gated the
       terms' outputs missed by 105 ps, and one without a buffer by 20 ps.
     - record 069, table of tapped and cut nets; sign-off setup at SS
     - passed: least slack through a touched net +3.4 ps on the flow's extraction, sign-off
       setup +18.9 ps
   * - 84
     - A disable does not free a lane that is already parked
     - Bring-up holds ``lane_ready[2]`` at 0 while bank 5's burst is on lane 2, then disables
       lane 2: the burst keeps bank 5's read side, its storage fills and every port stalls.
     - medium
     - The interface gives the order (disable, wait for ``lane_valid[k]`` at 0 after the
       write's data phase, then park) and names the other order as unsupported.
     - bench run of the stated order in mid-traffic
     - passed in run 069 (bench 16 of 16 on the RTL, gatesim on both netlists)
   * - 85
     - The cell list came from the RTL, not from the grade's netlist
     - ``ID`` bit 0 rises where synthesis dropped a constant-0 term, the spare mix has no AND2,
       the spare flop has only QN, and ``lane_free`` may be merged into the grant terms.
     - low
     - ``scripts/eco_map/lane_disable.py`` finds every net on the grade's final netlist by its
       function and checks the patched netlist against the patched RTL's synthesis; it found
       ``lane_free`` computed in up to three places a lane.
     - mapping check (fails on an edit list with a wrong address term); sign-off
       equivalence and RTL check
     - passed: equivalence and RTL check on the revision 3 layout
   * - 86
     - Revision 2's rip-up changed M5 to M7 by removing shapes
     - A changed net routed again whole loses its wiring on every layer it used; 16 of the 39
       nets that revision 3 cuts and patches run on M5 to M7.
     - medium
     - Cut and patch: a net keeps its wiring except the shapes on lost pins and the dead ends
       they leave on M1 to M4, with landing patches where a frozen via stays; a new pin is
       reached by a branch from the nearest kept wire. The tie nets of the islands in use are
       routed again whole inside M1 to M4.
     - layer comparison in the build; sign-off frozen, DRC, routing and LVS
     - passed: 7 masks (M1 to M4, V1 to V3); frozen 17 of 17
   * - 87
     - The SLVT check counted fill, tap and decap cells
     - The grade's 4.4% was the share over 205,867 placed cells, 121,720 of them
       physical-only, some of them SLVT fill.
     - low
     - The check judges the share over logic cells and prints both figures; a master it
       cannot classify fails it.
     - own SLVT check on the four layouts; fault ``lane_slvt_logic``
     - passed: 4.9% of 84,147 logic cells on the grade and on revision 3
   * - 88
     - The grade's hold buffer table came from a script outside the project
     - Its figures could not be rebuilt.
     - low
     - ``scripts/hold_causes.py`` and ``make hold-causes`` give the table for every layout;
       the grade's figures differ from the record's old ones (record 069).
     - ``make hold-causes``; a DEF with a hold buffer's output cut fails it
     - passed
   * - 89
     - A mutant that holds the fabric reset's port hold at 0 survived the grade's bench
     - No run saw an AHB access whose data edge meets the fabric reset's fall.
     - medium
     - The ``reset_fabric`` run of revision 2's bench patch sweeps accesses across the fall and
       rise of ``fabric_rst_n``; release 1.2's locked bench does not have it.
     - bench on the grade's sources and on a copy with that mutant
     - passed on the sources, failed on the mutant copy
   * - 90
     - Release 1.5 from a clean clone
     - Revision 3's part of ``make signoff`` and ``make handoff`` had run only piece by piece,
       and its final bench had not been through a whole sign-off run.
     - medium
     - Release 1.5 built the four layouts in one ``make signoff`` from a clean clone, with each
       release run started once the same configuration's sign-off run in it had ended, so that
       at most two sign-off runs went side by side.
     - ``make signoff``, ``make handoff`` and ``signoff run --release`` on the four
       configurations
     - passed in run 070: status 0, four final DEFs byte for byte, SIGNOFF PASS on all four
   * - 91
     - Sixteen of the grade's hold buffers are SLVT
     - The flow's hold repair bars SLVT, yet ``make hold-causes`` counted 16 SLVT hold buffers
       on the grade.
     - low
     - Traced on the stage DEFs: hold repair at the clock stage put them in as RVT, and the
       route stage's setup repair, which may use SLVT on the grade, resized them on the
       ingress inputs' paths at the west edge. The layout is unchanged.
     - sign-off hold at FF on the grade and on revision 3
     - passed: +10.5 ps (record 070)
   * - 92
     - Four checks of revision 3's bench were never seen failing
     - The order-of-use wait, the guard that two disables meet a burst, the write in the
       node-table clear and the check that bins of age limit 0 stay open had not failed on any
       input.
     - medium
     - ``scripts/eco_bad_inputs.sh`` runs one bench section on the sources and on a copy with
       a bad input from ``eco/lane_disable/bad_inputs/`` and wants the named error; the
       order-of-use wait fails in sign-off's fault ``lane_gate_dropped``.
     - ``scripts/eco_bad_inputs.sh eco/lane_disable``; run 070's fault log
     - passed: each check failed with its own error on its bad input (record 069)
   * - 93
     - No run reset the core during the node-table clear
     - A clear index without its reset resumes a cut clear where it stopped, so ``in_ready``
       rises and node-table accesses are served before the 256 cycles of the clear; from an
       unknown start the clear never ends. After a whole clear the index has wrapped to 0,
       and every core reset in the bench came after ``wait_ready``, so every run passed with
       that fault.
     - medium
     - Revision 2's bench patch (also the grade's and revision 3's): ``reset_core`` and
       ``reset_both`` cut the clear 0, 1, 2, 4, 250 and 254 cycles and at two random points
       from 8 to 240 after a release, at the minimum length. After each second release
       ``in_ready`` must stay low for 256 edges, and a node-table read sent at once must be
       answered no earlier, with 0. The four-state reset check wants ``in_ready`` to rise 256
       to 270 cycles after release. Release 1.2's locked bench has neither.
     - those runs and sign-off fault ``clear_index_kept.patch`` on revision 2, the grade and
       revision 3; ``scripts/check_reset_x.sh`` and the same fault on release 1.2
     - passed on the RTL; the fault caught in all four configurations (run 074)
   * - 94
     - Junk completions reached the first edge after a scan-mode core reset
     - With ``scan_mode`` = 1 the core leaves reset at the first edge after ``core_rst_n``
       rises. The bench decided its in-reset junk at the falling edge before the pin rose,
       so a junk completion could meet that edge and count in ``CPL_ERRORS``. The locked
       bench's ``reset_both`` fails so at seeds 12 to 17 on the RTL; its seed 10 draws no
       such junk.
     - low
     - Revision 2's bench patch drives no junk into the edge at or after the pin's rise in scan
       mode. Release 1.2's locked bench keeps the fault.
     - ``reset_both`` at seeds 10 and 12 to 17 on a development copy of the locked bench with
       that change
     - passed on the copy; open in the locked bench
