First clock tree
================

Made from commit 3a98467 with the new clock stage (uncommitted), on the
placement of run 003, in a build folder of its own.

The stage takes the 38 macro clock pins off the gated nets of their wrapper
clock gates, builds one tree for ``core_clk`` from the south pin and one for
``fabric_clk`` with LVT buffers (BUFx4 to BUFx16f) and a slew aim of 60 ps,
puts the macro pins back, reads the constraints again with the tree built,
and repairs setup and hold at the slow and fast corners.

Findings
--------

The register tree itself was good: 23,171 sinks, 972 buffers, 8 levels,
latency 271 to 295 ps at SS and 24 ps of skew. The macros were not::

    network latency g_bank[12].u_bank.u_store.u_macro/rclk   509.75
    hold repair: Found 10987 endpoints with hold violations
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 15756 buffers

The tree hung each wrapper gate on a leaf net, as a register, but the gates
are ICGx1 cells, and an ICGx1 into a macro clock pin (25 fF) takes 160 ps
with a 290 ps edge at SS. Every SRAM was clocked about 200 ps after its
flops, every macro input missed hold by that much, and hold repair ran into
its buffer limit. A hold margin of 15 ps added about 9,000 more buffers on
scan paths that met hold by less than that.

Fix
---

The 38 gates that feed macros are ICGx5 (LVT) before the tree is built, which
gives 60 ps and a 53 ps edge. After the tree each of them moves up the tree,
from the leaf net to the input net of its leaf buffer, so that its macro is
clocked near the register mean and not one gate delay after it. The hold
margin is 5 ps; the ECO stage judges hold again on extracted parasitics.

============================= =================== ==================
item                          before              after
============================= =================== ==================
macro clock pins, SS          about 460 to 510 ps  326 ps at most
macro clock edge, SS          290 ps              53 ps
hold buffers                  15,756 (limit hit)  8,917
design area                   21,815 um2 (58%)    21,015 um2 (55%)
WNS after repair, SS          n/a (check failed)  +16.9 ps
============================= =================== ==================

The clock stage also stopped on its own end check, which listed ten unused
AHB inputs (``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``,
``ahb_hmastlock``, ``ahb_htrans[0]``) as unconstrained end points once their
delays had a reference pin. They drive nothing, so the check now leaves out
inputs without loads.
