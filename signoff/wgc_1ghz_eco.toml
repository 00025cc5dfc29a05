# Revision 3: the lane disable, made as a metal-only change on the 1 GHz grade's layout
include = ["signoff/wgc_1ghz.limits.toml", "signoff/wgc.bumps.toml"]
name = "wgc_1ghz_eco"
design = "build/wgc_1ghz_eco/src/design.json"

[files]
# the netlist synthesized from the patched RTL, its new registers named after the spare flops
synth = "build/wgc_1ghz_eco/synth_named.v"
def = "build/wgc_1ghz_eco/final.def"
gds = "build/wgc_1ghz_eco/final.gds"

# The start is the grade's routed layout as make builds it. The mask plan lets M1 to M4 and
# V1 to V3 change; the cells, their places, the pins, the outline, the ports, the clock tree
# and every layer from V4 up may not.
[frozen]
start = "build/wgc_1ghz/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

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

[[mode]]
name = "func"
sdc = ["constraints/wgc_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wgc_1ghz.sdc"]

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

# Hand-off views of the revision, committed and rebuilt by make handoff-lane-views. Its LEF
# holds release 1.2's pin geometry, so it is held to the base's file; the pin lists' path
# columns are the revision's own.

[[rebuilt]]
committed = "handoff/wgc.lef"
built = "build/handoff_1ghz_eco/wgc.lef"

[[rebuilt]]
committed = "handoff/1ghz_eco/wgc_*.lib"
built = "build/handoff_1ghz_eco/wgc_*.lib"

[[rebuilt]]
committed = "handoff/1ghz_eco/wgc_*.sdc"
built = "build/handoff_1ghz_eco/wgc_*.sdc"

[[rebuilt]]
committed = "handoff/1ghz_eco/pins_*.csv"
built = "build/handoff_1ghz_eco/pins_*.csv"

# Faults of the metal-only change: each copy of the layout breaks an item of [frozen], and
# one copy of the sources gates the wrong lane. The goals on cells read the figures of the
# frozen check, but the goals check cannot be a fault's target, so the faults name the items.

[[fault]]
name = "lane_spare_moved"
build = "python3 tests/faults/bad_def.py spare_moved build/wgc_1ghz_eco build/fault_def && cp build/fault_def/final.def build/wgc_1ghz_eco/"
fails = "frozen:placement"
needs = ["build/wgc_1ghz/final.def", "build/wgc_1ghz_eco/final.def"]

[[fault]]
name = "lane_spare_resized"
build = "python3 tests/faults/bad_def.py spare_resized build/wgc_1ghz_eco build/fault_def && cp build/fault_def/final.def build/wgc_1ghz_eco/"
fails = "frozen:base_layers"
needs = ["build/wgc_1ghz/final.def", "build/wgc_1ghz_eco/final.def"]

[[fault]]
name = "lane_m5_shape"
build = "python3 tests/faults/bad_def.py m5_shape build/wgc_1ghz_eco build/fault_def && cp build/fault_def/final.def build/wgc_1ghz_eco/"
fails = "frozen:layer/M5"
needs = ["build/wgc_1ghz/final.def", "build/wgc_1ghz_eco/final.def"]

[[fault]]
name = "lane_cell_added"
build = "python3 tests/faults/bad_def.py cell_added build/wgc_1ghz_eco build/fault_def && cp build/fault_def/final.def build/wgc_1ghz_eco/"
fails = "frozen:base_layers"
needs = ["build/wgc_1ghz/final.def", "build/wgc_1ghz_eco/final.def"]

[[fault]]
patch = "tests/faults/lane_gate_dropped.patch"
build = "make lane-src"
fails = "bench"

# The clear index without its reset: the reset runs cut the node-table clear
[[fault]]
patch = "tests/faults/clear_index_kept.patch"
build = "make lane-src"
fails = "bench"

# The project's own checks on the revision's layout
[[fault]]
name = "lane_slvt_logic"
build = "python3 tests/faults/slvt_logic_def.py build/wgc_1ghz_eco/final.def build/wgc_1ghz_eco/final_slvt.def && mv build/wgc_1ghz_eco/final_slvt.def build/wgc_1ghz_eco/final.def"
command = "python3 scripts/check_slvt.py build/wgc_1ghz_eco/final.def"
says = "FAIL  slvt"
needs = ["build/wgc_1ghz_eco/final.def"]

[[fault]]
name = "lane_scan_chain_cut"
build = "python3 tests/faults/scan_cut_netlist.py build/wgc_1ghz_eco/final.v build/wgc_1ghz_eco/final_cut.v && mv build/wgc_1ghz_eco/final_cut.v build/wgc_1ghz_eco/final.v"
command = "scripts/check_scan_flush.sh build/wgc_1ghz_eco/final.v"
says = "FAIL  scan flush"
needs = ["build/wgc_1ghz_eco/final.v"]
