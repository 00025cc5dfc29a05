=================
Integration notes
=================

Each shader engine carries one coalescer (``wgc``), a flat ASAP7 block of
279.72 x 142.02 um. It takes records from the shader-export crossbar on its west
edge and gives bursts to the workgroup dispatcher on its east edge, and its
AHB-Lite slave sits on the north edge. Every rule below is stated in full,
with the exact cycle counts, in the interface specification. The port tables
of that document are the pin lists for the export crossbar and the
dispatcher, and the specification and plan, section Floorplan, gives each
pin's position.

Export crossbar
===============

* The four ingress ports are valid/ready on ``core_clk``. The crossbar's last
  station must settle ``in_valid``, ``in_node`` and ``in_record`` within
  810 ps of the clock edge, and it gets ``in_ready`` 810 ps before the next
  edge. ``in_ready`` comes straight from a flop and does not depend on
  ``in_valid``.
* ``in_valid`` need not be held without a transfer. A record is taken at an
  edge at which ``in_valid`` and ``in_ready`` are both 1.
* Records of one node sent on one port are launched in that order. Spread
  the nodes over the ports and the node IDs over the banks
  (``node[3:0] XOR node[7:4]``) to reach four records per cycle. With random
  node IDs the workload run of the bench at commit e7d2585 measured 3.968
  records per cycle.
* At most 64 broadcast records may be exported and unreleased at any time.
  The chip reserves a shared-input entry before a producing thread group
  starts and frees it when the dispatcher has sent the record's last
  completion. Without this the block can deadlock with the groups it waits
  for.

Workgroup dispatcher
====================

* The four launch lanes are valid/ready on ``core_clk`` with 625 ps of output
  and ``lane_ready`` input budget. ``lane_valid`` stays 1 with stable fields
  until the record is taken.
* A burst is one node's records on one lane, back to back, with
  ``lane_last`` on the last. ``lane_group`` holds ``{0, launch number}`` for a
  coalescing burst and ``{1, generation, entry}`` for a broadcast record.
  Bursts of one node may finish out of order on different lanes, and their
  launch numbers give the order.
* Completions (``cpl_valid``, ``cpl_group``) settle within 500 ps of the edge,
  one per cycle at most, with no backpressure. A completion returns the
  ``lane_group`` value of a broadcast record. Broadcast throughput is bounded
  by completions: the sum over nodes of rate times fan-out is at most 1.
* After a core reset the dispatcher must drain or cancel every broadcast
  group launched before it and send none of their completions after
  ``core_rst_n`` rises.

Clocks and resets
=================

================ ============================================================
signal           what the chip provides
================ ============================================================
``core_clk``     800 MHz at the south edge centre; 100 MHz in shift mode
``fabric_clk``   400 MHz at the north edge, asynchronous to ``core_clk``;
                 100 MHz in shift mode
``core_rst_n``   asynchronous, active low, held at least 40 ns (32 core and
                 16 fabric cycles with slower clocks) with both clocks running
``fabric_rst_n`` the same, for the AHB side
================ ============================================================

Either reset may be applied alone. After ``core_rst_n`` rises, the block
clears its node tables for 256 core cycles with ``in_ready`` low, so every
node is disabled until software writes the node tables again. AHB accesses
get ERROR while the core is in reset and wait during the clear. The slave
also answers with ERROR while its own fabric reset lasts, and it serves
transfers from the fourth fabric edge after ``fabric_rst_n`` rises, so the
AHB master should keep ``ahb_htrans`` IDLE until then. A write is performed
only if ``fabric_rst_n`` was still high at its data edge, and a write cut by
a core reset may be lost whatever its response. Software that needs a write
to land after either reset repeats it.

Test
====

``scan_mode`` is static and 0 in functional mode. It bypasses the reset
synchronizers, so with ``scan_mode`` = 1 the ports close and the logic resets
at the first edge after a reset pin falls. ``scan_en`` is 0 in functional
mode. There are 32 chains, 31 on ``core_clk`` (``scan_in[30:0]``,
``scan_out[30:0]``, about 750 flops each) and one on ``fabric_clk`` (index
31, about 90 flops). Inputs are on the west edge and outputs on the east
edge, with 3.0 ns budgets in shift mode.

Power
=====

The block is fed from bumps at a 50 um pitch per rail, 18 for VDD and 15 for
VSS, over its area (specification and plan, section Power). Its static drop
limit is 3% per rail within the block, so the chip's own grid and package
drop must be budgeted on top of it. The full-load estimate is about 119 mW,
to be replaced by the power run on the routed block, which has not been made
yet.
