# 1 GHz speed grade of revision 2: a new layout of the drain-control RTL in release 1.2's
# outline and pins
include = ["signoff/wgc_1ghz.limits.toml", "signoff/wgc.bumps.toml"]
name = "wgc_1ghz"
design = "build/wgc_1ghz/src/design.json"

[files]
synth = "build/wgc_1ghz/synth.v"
def = "build/wgc_1ghz/final.def"
gds = "build/wgc_1ghz/final.gds"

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

# Hand-off views of the grade, committed and rebuilt by make handoff-grade-views. Its LEF
# holds release 1.2's pin geometry, so it is held to the base's file; the pin lists' path
# columns are the grade's own.

[[rebuilt]]
committed = "handoff/wgc.lef"
built = "build/handoff_1ghz/wgc.lef"

[[rebuilt]]
committed = "handoff/1ghz/wgc_*.lib"
built = "build/handoff_1ghz/wgc_*.lib"

[[rebuilt]]
committed = "handoff/1ghz/wgc_*.sdc"
built = "build/handoff_1ghz/wgc_*.sdc"

[[rebuilt]]
committed = "handoff/1ghz/pins_*.csv"
built = "build/handoff_1ghz/pins_*.csv"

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

# Faults special to this design, planted in the grade's build

[[fault]]
patch = "tests/faults/extra_ingress_stations.patch"
build = "make grade-src"
fails = "bench"

# The clear index without its reset: the reset runs cut the node-table clear
[[fault]]
patch = "tests/faults/clear_index_kept.patch"
build = "make grade-src"
fails = "bench"

[[fault]]
name = "macro_flipped"
build = "python3 tests/faults/bad_def.py macro_flipped build/wgc_1ghz build/fault_def && cp build/fault_def/*.def build/wgc_1ghz/"
command = "python3 scripts/check_floorplan.py --build build/wgc_1ghz"
says = "FAIL  macro orientation"
needs = ["build/wgc_1ghz/floorplan.def", "build/wgc_1ghz/pdn.def", "build/wgc_1ghz/place.def"]

[[fault]]
name = "spares_thinned"
build = "python3 tests/faults/bad_def.py spares_thinned build/wgc_1ghz build/fault_def && cp build/fault_def/*.def build/wgc_1ghz/"
command = "python3 scripts/check_floorplan.py --build build/wgc_1ghz"
says = "FAIL  spare cells"
needs = ["build/wgc_1ghz/floorplan.def", "build/wgc_1ghz/pdn.def", "build/wgc_1ghz/place.def"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/bad_def.py pin_moved build/wgc_1ghz build/fault_def && cp build/fault_def/*.def build/wgc_1ghz/"
command = "python3 scripts/check_floorplan.py --build build/wgc_1ghz"
says = "FAIL  pin sides"
needs = ["build/wgc_1ghz/floorplan.def", "build/wgc_1ghz/pdn.def", "build/wgc_1ghz/place.def"]

[[fault]]
name = "slvt_heavy"
build = "cp tests/faults/slvt_heavy.v build/wgc_1ghz/final.v"
command = "python3 scripts/check_slvt.py build/wgc_1ghz/final.v"
says = "FAIL  slvt"
needs = ["build/wgc_1ghz/final.v"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut_netlist.py build/wgc_1ghz/final.v build/wgc_1ghz/final_cut.v && mv build/wgc_1ghz/final_cut.v build/wgc_1ghz/final.v"
command = "scripts/check_scan_flush.sh build/wgc_1ghz/final.v"
says = "FAIL  scan flush"
needs = ["build/wgc_1ghz/final.v"]

[[fault]]
name = "station_moved"
build = "python3 tests/faults/station_moved_def.py build/wgc_1ghz/final.def build/wgc_1ghz/final_moved.def && mv build/wgc_1ghz/final_moved.def build/wgc_1ghz/final.def"
command = "python3 scripts/check_bus_plan.py --grade 1ghz --def build/wgc_1ghz/final.def"
says = "FAIL  region trunk_station"
needs = ["build/wgc_1ghz/final.def"]

[[fault]]
name = "model_hold_cut"
build = "python3 tests/faults/model_hold_cut.py build/handoff_1ghz/wgc_ff.lib"
command = "python3 scripts/check_model.py --handoff build/handoff_1ghz"
says = "FAIL  FF hold ingress inputs"
needs = ["build/handoff_1ghz/wgc_ss.lib", "build/handoff_1ghz/wgc_ff.lib"]
