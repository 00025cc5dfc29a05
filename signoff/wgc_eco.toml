# Revision 2: the drain control, made as a metal-only change on release 1.2's layout
include = ["signoff/wgc.limits.toml", "signoff/wgc.bumps.toml"]
name = "wgc_eco"
design = "build/wgc_eco/src/design.json"

[files]
# the netlist synthesized from the patched RTL, its new register named after the spare flop
synth = "build/wgc_eco/synth_named.v"
def = "build/wgc_eco/final.def"
gds = "build/wgc_eco/final.gds"

# The start is release 1.2's routed layout as make builds it (its DEF: sign-off's reader
# cannot take the layout tool's newer database). Metal and vias up to M7 may change; the
# cells, their places, the pins, the outline, the ports and the clock tree may not. No kept
# item reports the spare cells that the change uses, so nothing is excepted: an except
# list naming them failed as matching no change.
[frozen]
start = "build/wgc/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]

[[goal]]
figure = "bench_drain_cycles"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The clear index without its reset: the reset runs cut the node-table clear
[[fault]]
patch = "tests/faults/clear_index_kept.patch"
build = "make eco-src"
fails = "bench"

# Faults of the metal-only change: each copy of the ECO layout breaks an item of [frozen].
# The goals on cells_added, cells_removed, cells_moved and cells_resized read the figures of
# this check, but the goals check cannot be a fault's target, so the faults name the items.
# An added cell without connections leaves cells_added at 0; only base_layers sees it.

[[fault]]
name = "eco_spare_moved"
build = "python3 tests/faults/bad_def.py spare_moved build/wgc_eco build/fault_def && cp build/fault_def/final.def build/wgc_eco/"
fails = "frozen:placement"
needs = ["build/wgc/final.def", "build/wgc_eco/final.def"]

[[fault]]
name = "eco_spare_resized"
build = "python3 tests/faults/bad_def.py spare_resized build/wgc_eco build/fault_def && cp build/fault_def/final.def build/wgc_eco/"
fails = "frozen:base_layers"
needs = ["build/wgc/final.def", "build/wgc_eco/final.def"]

[[fault]]
name = "eco_m8_shape"
build = "python3 tests/faults/bad_def.py m8_shape build/wgc_eco build/fault_def && cp build/fault_def/final.def build/wgc_eco/"
fails = "frozen:layer/M8"
needs = ["build/wgc/final.def", "build/wgc_eco/final.def"]

[[fault]]
name = "eco_cell_added"
build = "python3 tests/faults/bad_def.py cell_added build/wgc_eco build/fault_def && cp build/fault_def/final.def build/wgc_eco/"
fails = "frozen:base_layers"
needs = ["build/wgc/final.def", "build/wgc_eco/final.def"]

[[mode]]
name = "func"
sdc = ["constraints/wgc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgc.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

# Inputs that the block reads nowhere

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave takes word transfers only, so the byte address and the burst, protection and lock attributes have no effect; HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

# Spare cells (spare_*) need no entry: their tied inputs and open outputs are no finding of
# the structure check, and an entry naming them fails as matching nothing (run 043s).

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside pins; each reaches only the first stage of its own synchronizers, and the scan-mode bypass is cut by case analysis"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "in scan mode the raw resets bypass the synchronizers through the test muxes, so the tester controls them directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_config.u_link.acknowledge_toggle"]
reason = "request and acknowledge toggles of the AHB crossing"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fabric_in_reset", "u_config.u_link.core_in_reset"]
reason = "each side's reset state, synchronized on the other side to clear its half of the crossing"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_wdata"]
reason = "request held by the fabric from its toggle until the acknowledge; the core samples it after its synchronizer shows the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_link.acknowledge_rdata"]
reason = "read data held by the core from its acknowledge toggle until the next request; the fabric samples it after its synchronizer shows the toggle"


# Hand-off views of the revision, committed and rebuilt by make handoff-eco-views; its
# LEF and pin lists must equal those of release 1.2, so they are held to the base's files.

[[rebuilt]]
committed = "handoff/eco/wgc_*.lib"
built = "build/handoff_eco/wgc_*.lib"

[[rebuilt]]
committed = "handoff/eco/wgc_*.sdc"
built = "build/handoff_eco/wgc_*.sdc"

[[rebuilt]]
committed = "handoff/wgc.lef"
built = "build/handoff_eco/wgc.lef"

[[rebuilt]]
committed = "handoff/pins_*.csv"
built = "build/handoff_eco/pins_*.csv"
