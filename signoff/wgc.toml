include = ["signoff/wgc.limits.toml", "signoff/wgc.bumps.toml"]
design = "design.json"

[files]
synth = "build/wgc/synth.v"
def = "build/wgc/final.def"
gds = "build/wgc/final.gds"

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

# Hand-off views, committed and rebuilt by make handoff-views

[[rebuilt]]
committed = "handoff/wgc.lef"
built = "build/handoff/wgc.lef"

[[rebuilt]]
committed = "handoff/wgc_*.lib"
built = "build/handoff/wgc_*.lib"

[[rebuilt]]
committed = "handoff/wgc_*.sdc"
built = "build/handoff/wgc_*.sdc"

[[rebuilt]]
committed = "handoff/pins_*.csv"
built = "build/handoff/pins_*.csv"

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

# Faults special to this design

[[fault]]
patch = "tests/faults/extra_ingress_stations.patch"
fails = "bench"

# The clear index without its reset: at power-up the four-state run's clear never ends.
# Release 1.2's bench is locked; the benches of the revisions cut the clear (their configurations).
[[fault]]
patch = "tests/faults/clear_index_kept.patch"
command = "scripts/check_reset_x.sh"
says = "FAIL  reset_x  rtl: in_ready rose -1 cycles"

[[fault]]
name = "macro_flipped"
build = "python3 tests/faults/bad_def.py macro_flipped build/wgc build/fault_def && cp build/fault_def/*.def build/wgc/"
command = "python3 scripts/check_floorplan.py --build build/wgc"
says = "FAIL  macro orientation"
needs = ["build/wgc/floorplan.def", "build/wgc/pdn.def", "build/wgc/place.def"]

[[fault]]
name = "spares_thinned"
build = "python3 tests/faults/bad_def.py spares_thinned build/wgc build/fault_def && cp build/fault_def/*.def build/wgc/"
command = "python3 scripts/check_floorplan.py --build build/wgc"
says = "FAIL  spare cells"
needs = ["build/wgc/floorplan.def", "build/wgc/pdn.def", "build/wgc/place.def"]

[[fault]]
name = "pin_moved"
build = "python3 tests/faults/bad_def.py pin_moved build/wgc build/fault_def && cp build/fault_def/*.def build/wgc/"
command = "python3 scripts/check_floorplan.py --build build/wgc"
says = "FAIL  pin sides"
needs = ["build/wgc/floorplan.def", "build/wgc/pdn.def", "build/wgc/place.def"]

[[fault]]
name = "slvt_heavy"
build = "cp tests/faults/slvt_heavy.v build/wgc/final.v"
command = "python3 scripts/check_slvt.py build/wgc/final.v"
says = "FAIL  slvt"
needs = ["build/wgc/final.v"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/scan_cut_netlist.py build/wgc/final.v build/wgc/final_cut.v && mv build/wgc/final_cut.v build/wgc/final.v"
command = "scripts/check_scan_flush.sh build/wgc/final.v"
says = "FAIL  scan flush"
needs = ["build/wgc/final.v"]

[[fault]]
name = "station_moved"
build = "python3 tests/faults/station_moved_def.py build/wgc/final.def build/wgc/final_moved.def && mv build/wgc/final_moved.def build/wgc/final.def"
command = "python3 scripts/check_bus_plan.py --def build/wgc/final.def"
says = "FAIL  region trunk_station"
needs = ["build/wgc/final.def"]

[[fault]]
name = "model_hold_cut"
build = "python3 tests/faults/model_hold_cut.py build/handoff/wgc_ff.lib"
command = "python3 scripts/check_model.py --handoff build/handoff"
says = "FAIL  FF hold ingress inputs"
needs = ["build/handoff/wgc_ss.lib", "build/handoff/wgc_ff.lib"]

[[fault]]
name = "trunk_layer"
build = "python3 scripts/trunk_nets.py --def build/wgc/clock.def --trunk 'readout lanes' --out build/wgc/fault_nets.txt && python3 tests/faults/trunk_layer_def.py build/wgc/final.def build/wgc/fault_nets.txt build/wgc/final_layer.def && mv build/wgc/final_layer.def build/wgc/final.def"
command = "python3 scripts/check_bus_plan.py --def build/wgc/final.def"
says = "FAIL  readout lanes layers"
needs = ["build/wgc/final.def", "build/wgc/clock.def"]
