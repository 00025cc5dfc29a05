019 to 024: every station in its box
====================================

Up to run 018 the flow held five stations in placement regions and left the
rest of the bus plan's boxes (the ports, the west arrival region, the banks'
arrival and read data registers, the lane grant, the lane queues, the shared
input and the AHB slave) to the placer. Measured against the plan on run
017's layout, most of those registers stood outside their boxes: the bank
read data registers had gone up to 100 um towards the readout station, and
the shared input's registers were spread over both east corners.

Runs 019 to 022 made every station a placement region, each with its own
logic joined to it. The placer keeps every cell that is not in a region out
of the region's box, so the rest of the design had to find room between the
boxes:

=== ============================================ ========== ========== ==========
run change                                       place WNS  route      ECO stage
                                                 (ps)       setup,     setup, hold
                                                            hold (ps)  (ps)
=== ============================================ ========== ========== ==========
014 five regions (reference)                     -75.3      +37.8,     +47.8,
                                                            +4.9       +3.0
019 every station a region, whole banks          -239.9     -18.5,     -139.3, +1.7,
                                                            -13.8      1,106 markers
020 banks: queue and read data only              -112.5     -95.1,     not run
                                                            -5.0
021 banks 20 um into the band, wider east boxes  -289.3     -425.6,    stopped
                                                            -300.0
022 middle stations stacked in one column        -470.0     global     stopped
                                                            route
                                                            overflow
023 registers laid out in their boxes, no        -57.9      +12.9,     +52.6,
    regions for them                                        -8.9       +13.8
024 as 023, 2 um inside the boxes, wires over    -125.9     -47.6,     +16.6,
    60 um buffered, smaller scan enable leaves              -8.0       +15.0
=== ============================================ ========== ========== ==========

In run 019 hold repair found the bank boxes full (61 to 70% after routing),
and its ECO round broke the route. Runs 020 to 022 moved and resized boxes
without curing the cause: register-only boxes pushed their logic outside,
and the launch arbiter's registers in the lane grant box ended far from the
logic that reads every bank.

Run 023 keeps regions only for the trunk station, the readout station and
the east registers. Every other station's registers are put into their box
at half density after the first global placement, in the order that it gave
them, and locked while the scan chains are stitched and the timing-driven
placement places the rest of the design around them. Other cells may stand
in the boxes. Placement then had the best slack of any run, 17.4 ps better
than run 014. Two bank registers ended 0.1 and 0.3 um outside their boxes
after legalization, the scan enable leaves broke the slew limit at 13 pins
in shift mode, and segments of three trunks were over their limits (the
longest 176 um, 130%). Run 024 lays the registers out 2 um inside each box,
gives each scan enable leaf at most 16 flops within 14 um, and buffers every
wire over 60 um in place of 80 um.

Run 024's bus-plan check passes every station item, but still fails on
segments of three trunks over their limits (the longest 170 um, 126%, with
122 um of it on M7) and on jogs of up to 4.2 um off the planned layers on held trunk
nets, where the allowance is 1 um. Both come from detours in the crowded
band: the registers now stand where the plan puts them, so the trunks are
longer and denser than in run 018. Global routing of run 024 reports
overflow at the corners of the east station boxes.
