First placement of the full design
==================================

Made from commit 639ab5b, with ``make place THREADS=8`` on the synthesis at
two bins per bank (64,549 cells, 23,225 registers). The same commit was
placed again from a clean export for this record, with the same figures.

This was the first run of the layout flow on the real design. Placement
itself closed with room to spare, but the floorplan check and the station
regions showed that the layout did not yet follow the plan.

Findings
--------

The floorplan check failed two items at the floorplan stage and two at
placement::

    FAIL  macro orientation  21 macros: 0 pin edges off their logic; 21 with data pins away from the band
    FAIL  halos              rows keep at least 1.08 um from every macro (target 2.0 um)
    FAIL  scan chains        ... scan_out[23] does not trace back to scan_in[23] (stops at rebuffer3168); 79 scan flops on no chain

The data pins (``rdata_out``, ``wdata_in`` and the node tables' ``rd_out``,
``wd_in``) sit in the lower part of each macro's west edge in R0. The
floorplan used R180 and MX in the north row and MY and R0 in the south row,
which turned every data pin towards the core edge. The rows were cut with a
1.08 um halo, not the plan's 2 um.

The station regions were empty during placement. The floorplan put 300, 348
and 260 registers into the port, trunk and lane regions, but the scan swap
destroys each flop and creates its scan twin, and the twin joined no group.
The placer then saw only a few clock gates in the regions::

    [INFO GPL-0014] Region name: port_registers.
    [INFO GPL-0018] Movable instances area:          1.166 um^2
    [INFO GPL-0014] Region name: trunk_station.
    [INFO GPL-0018] Movable instances area:          2.333 um^2

The trunk pattern ``*station_*`` also took the readout station, and no
region covered the readout station or the completion input register.

The broken chain in the check comes from timing-driven placement, which put
a ``CKINVDCx20`` into the scan path of chain 23. The check follows chains
through buffers and inverters by their master names, and ``CKINV`` is not
among them, so the check stopped there and counted the flops behind it as
off every chain. We did not trace that chain further by other means. The
next run has no such cell in a chain, but nothing in the flow prevents it.

Timing
------

Slow corner, ideal clocks, scan flops and clock gates in, placement
parasitics:

============================ =============================================
item                         figure
============================ =============================================
WNS, TNS on ``core_clk``     +120.3 ps, 0 ps
worst path                   ``u_launch.lane_credit[11]``, from the lane
                             credit loop
hold, fast corner            -7.3 ps (macro ``wdata_in`` and scan inputs,
                             before any hold repair)
design area, utilization     19,931 um2, 53%
cells placed                 77,741 (5,629 of them taps)
============================ =============================================

These figures hold only for the free placement of the station registers.

Fix
---

The next run turns the macros, cuts the rows at 2 um, keeps the swapped
flops in their groups and sets the station patterns from the netlist
(run 003).

Early sign-off
--------------

``make early`` on this placement failed the ``sdc`` check in both modes::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 29 more: no [[timing.port]] gives input_ns
    fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 29 more: no [[timing.port]] gives output_ns
    fail input_delay/shift: ahb_haddr[10], ... cpl_group[0], ... in_node[0], ... lane_ready[0], ...: no [[timing.port]] gives input_ns
    fail output_delay/shift: ahb_hrdata[0], ... in_ready[0], ... lane_group[0], ...: no [[timing.port]] gives output_ns

Run 004 gives the cause and the new constraints.
