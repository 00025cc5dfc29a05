# Coalescer build: synthesis, layout stages, checks

DESIGN := wgc
# Layouts repeat exactly only at one thread count, so every build uses this one.
THREADS ?= 8
BUILD ?= build/$(DESIGN)
KIT ?= build/kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC := constraints/$(DESIGN).sdc

include tools/tools.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

# Cells
# LVT and RVT only: SLVT stays out, so its share stays far under the 35% bar.
VT_TAGS := L R
CELL_GROUPS := SEQ INVBUF SIMPLE AO OA
DONT_USE := DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*
KIT_LIBS := $(foreach vt,$(VT_TAGS),$(foreach corner,SS FF,$(foreach group,$(CELL_GROUPS),\
  $(notdir $(basename $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(corner)_nldm_*.lib*))))))
KIT_LIBS := $(filter-out %_250407,$(sort $(patsubst %.lib,%,$(KIT_LIBS))))
SS_LIBS := $(foreach lib,$(KIT_LIBS),$(if $(findstring _SS_,$(lib)),$(KIT)/$(lib).lib))
FF_LIBS := $(foreach lib,$(KIT_LIBS),$(if $(findstring _FF_,$(lib)),$(KIT)/$(lib).lib))
MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export PLATFORM_DIR
export SLOW_LIBS := $(SS_LIBS)
export FAST_LIBS := $(FF_LIBS)
export BUILD_DIR := $(BUILD)
export DESIGN_TOP := $(DESIGN)
export SDC_FILE := $(SDC)
export THREADS
export MACRO_NAMES := $(MACROS)
export FLOW_VT_TAGS := $(VT_TAGS)
export FLOW_DONT_USE := $(DONT_USE)

# Station registers that the bus plan places, by instance name
# Brackets are left to the wildcards, since the names keep the bus indices. The port and
# bank patterns are taken inside each port's or bank's instance, in which % stands for
# its number. A pattern that matches nothing stops the flow.
export PORT_INSTANCE ?= g_ingress?%?.u_ingress
export BANK_INSTANCE ?= g_bank?%?.u_bank
export PORT_REGISTER_PATTERNS ?= port_* ready_n* accept* skid_* trace_load*
export WEST_ARRIVAL_PATTERNS ?= *u_ingress.read_* *u_ingress.held_word* *u_ingress.drop_pulse* *u_ingress.coal_* *u_ingress.bcast_* u_arrival.bank_* u_arrival.shared_* u_arrival.bcast_*
export TRUNK_STATION_PATTERNS ?= u_arrival.g_station*.entry_q* u_arrival.g_station*.bank_q* u_arrival.station_* bank_credit_return_mid* shared_credit_return_mid*
export BANK_REGISTER_PATTERNS ?= u_queue.g_entry*.entry_q* u_queue.head_* u_queue.count* u_queue.write_index* read_*
export LANE_GRANT_PATTERNS ?= u_launch.issue_* u_launch.read_* u_launch.lane_* u_launch.bank_busy* u_launch.u_arbiter.* u_launch.burst_* u_launch.launch_number* u_launch.granted_* u_launch.wait_*
export READOUT_STATION_PATTERNS ?= u_launch.gen_readout*.u_readout.station_*
export LANE_OUTPUT_PATTERNS ?= u_launch.gen_queue*.u_queue.lane_*
export SHARED_INPUT_PATTERNS ?= u_shared_input.allocated* u_shared_input.arrival_* u_shared_input.cpl_error* u_shared_input.credit_return* u_shared_input.free_count* u_shared_input.gen_counter*.held* u_shared_input.gen_queue*.held* u_shared_input.generation* u_shared_input.launch* u_shared_input.queue_* u_shared_input.read_*
export COMPLETION_INPUT_PATTERNS ?= u_shared_input.cpl_valid_q* u_shared_input.cpl_group_q*
export AHB_SLAVE_PATTERNS ?= u_ahb.fabric_in_reset* u_ahb.h* u_ahb.rdata_shown* u_ahb.request_* u_ahb.reset_history* u_ahb.state* u_ahb.u_*_sync.stage*
STATION_VARIABLES := PORT_INSTANCE BANK_INSTANCE PORT_REGISTER_PATTERNS WEST_ARRIVAL_PATTERNS TRUNK_STATION_PATTERNS \
  BANK_REGISTER_PATTERNS LANE_GRANT_PATTERNS READOUT_STATION_PATTERNS LANE_OUTPUT_PATTERNS \
  SHARED_INPUT_PATTERNS COMPLETION_INPUT_PATTERNS AHB_SLAVE_PATTERNS

# Settings that a speed grade gives the layout stages; unset, each script keeps its own value
FLOW_SETTINGS := FLOW_PORT_SKEW_PS FLOW_LATE_VT FLOW_BUS_GRADE FLOW_PIN_LEF
export $(FLOW_SETTINGS)

# Thresholds that synthesis and the stages before the clock tree leave alone
LATE_VT_CELLS = $(foreach vt,$(FLOW_LATE_VT),*_ASAP7_75t_$(vt))

FLOW_LIBS := $(wildcard flow/lib/*.tcl)

.PHONY: bins-sweep equiv-synth equiv-all lane-picture lane-slacks handoff-lane handoff-lane-views handoff-lane-copy lane lane-src lane-synth lane-synth-raw lane-map grade grade-src grade-pictures handoff-grade handoff-grade-views handoff-grade-copy all tools-check kit synth floorplan place clock route repeat final eco eco-src eco-synth eco-synth-raw eco-gds handoff-one handoff-eco handoff-eco-views handoff-eco-copy run-script eco-arrivals eco-map eco-picture gds signoff layout-check equiv early check-floorplan ci picture maps spares-picture bench clean FORCE \
  handoff handoff-views handoff-copy model-check hold-causes
.DELETE_ON_ERROR:

all: place

# Tools of the flow (tools/tools.mk), each by name
tools-check:
	@status=0; for tool in $(FLOW_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; exit $$status

# Content stamps
# A stage reruns only when the checksum of its inputs changes, not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit libraries, unzipped for the tools at run time
$(KIT)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then gzip -dc $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	 else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

kit: $(foreach lib,$(KIT_LIBS),$(KIT)/$(lib).lib)

# Synthesis
$(BUILD)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(VT_TAGS) $(SYNTH_EFFORT)$(if $(LATE_VT_CELLS), $(LATE_VT_CELLS)))

$(BUILD)/synth.v: $(BUILD)/synth.sum | kit
	@mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	SYNTH_OUT=$@ SYNTH_CELL_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	SYNTH_DONT_USE="$(DONT_USE) $(LATE_VT_CELLS)" RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(BUILD)/synth/stages SYNTH_REPORTS=$(BUILD)/synth \
	$(SYNTH_RUN) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	@! grep -E '$(SYNTH_SDC_MISS)' $(BUILD)/synth/synth.log
	@grep -E 'FLOW-040' $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth.v

# Layout stages
# Each stage reads the previous stage's database and writes its own .odb, .def and .v.
# A third argument names the stage's script where it differs from its output.
define layout_stage
$(BUILD)/$(1).sum: $(2) FORCE
	$$(call stamp,$(2) flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/$(or $(3),$(1)).tcl $(FLOW_LIBS) $(SDC) tools/tools.mk $(FLOW_PIN_LEF),$$(foreach variable,$(STATION_VARIABLES),$$($$(variable))) $(VT_TAGS) $(DONT_USE) $$(foreach variable,$(FLOW_SETTINGS),$$(variable)=$$($$(variable))))

$(BUILD)/$(1).def: $(BUILD)/$(1).sum | kit
	@mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/synth.v $$(PNR_RUN) flow/$(DESIGN)/$(or $(3),$(1)).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@! grep -E '$$(PNR_SDC_MISS)' $(BUILD)/logs/$(1).log
	@grep -E '^(outline|macros|region|scan|clock|route|repeat|trunk_repeaters|eco|CHECK)|^(wns|tns|worst slack|Design area)' $(BUILD)/logs/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.def))
$(eval $(call layout_stage,place,$(BUILD)/pdn.def))
$(eval $(call layout_stage,clock,$(BUILD)/place.def))
$(eval $(call layout_stage,route,$(BUILD)/clock.def $(BUILD)/trunk_nets.txt $(PNR_NET_LAYERS_HOOK)))
$(eval $(call layout_stage,repeat,$(BUILD)/route.def scripts/trunk_repeaters.py scripts/check_bus_plan.py $(PNR_NET_LAYERS_HOOK)))
$(eval $(call layout_stage,final,$(BUILD)/repeat.def $(PNR_NET_LAYERS_HOOK),eco))

# Trunk nets that routing holds to the bus plan's layers, from the clock-stage layout
$(BUILD)/trunk_nets.txt: $(BUILD)/clock.def scripts/trunk_nets.py scripts/check_bus_plan.py
	python3 scripts/trunk_nets.py --def $(BUILD)/clock.def --out $@

floorplan: $(BUILD)/pdn.def
place: $(BUILD)/place.def
clock: $(BUILD)/clock.def
route: $(BUILD)/route.def
repeat: $(BUILD)/repeat.def
final: $(BUILD)/final.def

# GDS of the final layout
# The kit's cell layouts are merged into the routed DEF. The SRAM macros have no layout
# and stay empty cells, which the decks take as black boxes.
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.def flow/lib/gds.py
	$(PYTHON) flow/lib/gds.py --def $(BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty '^(fakeram|fakeregfile)' --out $@ > $(BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

gds: $(BUILD)/final.gds


# Revision 2: the drain control, a metal-only change on release 1.2's routed database
# The patches in eco/drain/ apply to a copy of the sources, so that release 1.2 still
# rebuilds from the files above; the copy is synthesized again for the equivalence check.
ECO_BUILD ?= build/wgc_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/drain/rtl.patch eco/drain/bench.patch
ECO_EDITS := eco/drain/edits.tcl
ECO_SCRIPTS := flow/wgc_eco/eco.tcl flow/wgc_eco/route.tcl flow/wgc_eco/write_odb.tcl flow/wgc_eco/views.tcl \
  scripts/eco_route_def.py scripts/def_layer_diff.py
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

$(ECO_BUILD)/src.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL_FILES) tb/wgc_tb.sv model/wgc_model_pkg.sv design.json,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# Arrival times of the base layout and the spare-cell mapping that writes eco/drain/edits.tcl
# (not part of the build: the edit list is committed)
eco-arrivals: $(BUILD)/final.def
	@mkdir -p $(ECO_BUILD)/map
	ECO_BASE_ODB=$(BUILD)/final.odb ECO_ARRIVALS=$(ECO_BUILD)/map/arrivals.txt $(PNR_RUN) flow/wgc_eco/arrivals.tcl \
	  > $(ECO_BUILD)/logs_arrivals.log 2>&1 || { tail -20 $(ECO_BUILD)/logs_arrivals.log; exit 1; }

eco-map: eco-arrivals eco-synth-raw
	scripts/eco_map/run.sh

# The new register takes the name of the spare flop that implements it, so that
# equivalence pairs the two by name.
eco-synth-raw: $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" $(ECO_BUILD)/synth.v

eco-synth: eco-synth-raw
	python3 scripts/eco_register_names.py --edits $(ECO_EDITS) --netlist $(ECO_BUILD)/synth.v \
	  --out $(ECO_BUILD)/synth_named.v

$(ECO_BUILD)/eco.sum: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.def $(ECO_EDITS) $(ECO_SCRIPTS) $(FLOW_LIBS) flow/$(DESIGN)/setup.tcl tools/tools.mk,)

# The edits, the route of the changed nets alone with every other wire held, the splice
# into the base DEF and the database; then the layer comparison with the base.
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.sum | kit
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BASE_ODB=$(BUILD)/final.odb ECO_EDITS=$(ECO_EDITS) ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  ECO_PATCHED_DEF=$(ECO_BUILD)/patched.def $(PNR_RUN) flow/wgc_eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/eco.log; exit 1; }
	python3 scripts/eco_route_def.py scratch --def $(ECO_BUILD)/patched.def --nets $(ECO_BUILD)/eco_nets.txt \
	  --lef $(TECH_LEF) --out $(ECO_BUILD)/scratch.def
	ECO_SCRATCH_DEF=$(ECO_BUILD)/scratch.def ECO_ROUTED_DEF=$(ECO_BUILD)/routed.def ECO_DRC_REPORT=$(ECO_BUILD)/route_drc.rpt \
	  $(PNR_RUN) flow/wgc_eco/route.tcl > $(ECO_BUILD)/logs/route.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/route.log; exit 1; }
	python3 scripts/eco_route_def.py splice --def $(ECO_BUILD)/patched.def --routed $(ECO_BUILD)/routed.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --out $(ECO_BUILD)/spliced.def
	ECO_BASE_ODB=$(BUILD)/final.odb ECO_DEF=$(ECO_BUILD)/spliced.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  ECO_ODB=$(ECO_BUILD)/final.odb ECO_CHECK_DEF=$(ECO_BUILD)/final.def \
	  $(PNR_RUN) flow/wgc_eco/write_odb.tcl > $(ECO_BUILD)/logs/write_odb.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/write_odb.log; exit 1; }
	cmp $(ECO_BUILD)/spliced.def $(ECO_BUILD)/final.def
	ECO_ODB=$(ECO_BUILD)/final.odb ECO_NETLIST=$(ECO_BUILD)/final.v $(PNR_RUN) flow/wgc_eco/views.tcl \
	  > $(ECO_BUILD)/logs/views.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/views.log; exit 1; }
	@grep -E '^eco' $(ECO_BUILD)/logs/views.log || true
	python3 scripts/def_layer_diff.py --base $(BUILD)/final.def --eco $(ECO_BUILD)/final.def --lef $(TECH_LEF) \
	  --nets $(ECO_BUILD)/eco_nets.txt --frozen M8,M9,V7,V8 > $(ECO_BUILD)/layers.txt || { cat $(ECO_BUILD)/layers.txt; exit 1; }
	@tail -5 $(ECO_BUILD)/layers.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/lib/gds.py
	$(PYTHON) flow/lib/gds.py --def $(ECO_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty '^(fakeram|fakeregfile)' --out $@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

eco: eco-synth $(ECO_BUILD)/final.gds
eco-gds: $(ECO_BUILD)/final.gds

# The 1 GHz speed grade of revision 2
# A new layout of revision 2's RTL through the same flow, driven by the grade's
# constraints and settings into a folder of its own. Its copy of the sources takes
# revision 2's patches first, then the grade's.
GRADE_BUILD ?= build/wgc_1ghz
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/grade_1ghz/*.patch))
GRADE_RTL_FILES = $(addprefix $(GRADE_SRC)/,$(RTL_FILES))

$(GRADE_BUILD)/src.sum: FORCE
	$(call stamp,$(GRADE_PATCHES) $(RTL_FILES) tb/wgc_tb.sv model/wgc_model_pkg.sv design.json scripts/eco_design.py,)

$(GRADE_SRC)/design.json: $(GRADE_BUILD)/src.sum
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r rtl tb model design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -s -d $(GRADE_SRC) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(GRADE_SRC)/design.json --prefix $(GRADE_SRC) \
	  --clock core_clk=1.0 --sdc constraints/wgc_1ghz.sdc

grade-src: $(GRADE_SRC)/design.json

# Settings of the grade, by stage
# SLVT cells join at the clock tree's timing repair, after synthesis and placement have
# used LVT and RVT alone (the threshold plan in the grade's run record); the clock stage
# reports port registers against 5% of 1 ns, the repeat stage cuts trunks to the bus
# plan's segment limits at 1 ns, and every pin stands where release 1.2's LEF has it.
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" SDC=constraints/wgc_1ghz.sdc \
  VT_TAGS="$(GRADE_VT_TAGS)" FLOW_LATE_VT="$(GRADE_LATE_VT)" FLOW_PORT_SKEW_PS=50 FLOW_BUS_GRADE=1ghz \
  FLOW_PIN_LEF=handoff/wgc.lef
GRADE_VT_TAGS ?= L R SL
GRADE_LATE_VT ?= SL

# make grade builds the grade's GDS; make grade-STAGE runs one stage (grade-place, grade-route)
grade: grade-src
	$(MAKE) $(GRADE_SETTINGS) $(GRADE_BUILD)/final.gds

grade-%: grade-src
	$(MAKE) $(GRADE_SETTINGS) $*

# Revision 3: the lane disable, a metal-only change on the grade's routed database
# Its copy of the sources takes revision 2's patches, then its own. The changed nets keep
# their wiring except at the pins that they lose, new branches reach existing nets from a
# point of their wiring, and every new wire stays on M2 to M4 (the mask plan in the
# specification, section Revision 3: lane disable).
LANE_BUILD ?= build/wgc_1ghz_eco
LANE_SRC := $(LANE_BUILD)/src
LANE_PATCHES := $(ECO_PATCHES) eco/lane_disable/rtl.patch eco/lane_disable/bench.patch
LANE_EDITS := eco/lane_disable/edits.tcl
LANE_RTL_FILES = $(addprefix $(LANE_SRC)/,$(RTL_FILES))
LANE_FROZEN := M5,M6,M7,M8,M9,V4,V5,V6,V7,V8
LANE_ROUTE_LAYERS := M2-M4
# The tie nets of the islands in use are local and lie on M1 to M4, so they are routed again
# whole, which leaves the spare cells' pins open to the new nets.
LANE_ROUTE_WHOLE := spare_[0-9]+_(low|high)

$(LANE_BUILD)/src.sum: FORCE
	$(call stamp,$(LANE_PATCHES) $(RTL_FILES) tb/wgc_tb.sv model/wgc_model_pkg.sv design.json scripts/eco_design.py,)

$(LANE_SRC)/design.json: $(LANE_BUILD)/src.sum
	rm -rf $(LANE_SRC) && mkdir -p $(LANE_SRC)
	cp -r rtl tb model design.json $(LANE_SRC)/
	for patch in $(LANE_PATCHES); do patch -s -d $(LANE_SRC) -p1 < $$patch || exit 1; done
	python3 scripts/eco_design.py --design $(LANE_SRC)/design.json --prefix $(LANE_SRC) \
	  --clock core_clk=1.0 --sdc constraints/wgc_1ghz.sdc

lane-src: $(LANE_SRC)/design.json

# Synthesis of the patched RTL with the grade's settings, for the equivalence check
LANE_SYNTH_SETTINGS = BUILD=$(LANE_BUILD) RTL_FILES="$(LANE_RTL_FILES)" SDC=constraints/wgc_1ghz.sdc \
  VT_TAGS="$(GRADE_VT_TAGS)" FLOW_LATE_VT="$(GRADE_LATE_VT)"

lane-synth-raw: lane-src
	$(MAKE) $(LANE_SYNTH_SETTINGS) $(LANE_BUILD)/synth.v

lane-synth: lane-synth-raw
	python3 scripts/eco_register_names.py --edits $(LANE_EDITS) --netlist $(LANE_BUILD)/synth.v \
	  --out $(LANE_BUILD)/synth_named.v

# The edit list, from the grade's final netlist and the patched RTL's synthesis
# (not part of the build: the edit list is committed)
lane-map: lane-synth-raw grade
	@mkdir -p $(LANE_BUILD)/map
	ECO_KIT=$(KIT) python3 scripts/eco_map/netlist.py $(GRADE_BUILD)/final.v $(LANE_BUILD)/map/final.pkl
	ECO_KIT=$(KIT) python3 scripts/eco_map/netlist.py $(LANE_BUILD)/synth.v $(LANE_BUILD)/map/synth.pkl
	python3 scripts/eco_map/lane_disable.py --final $(LANE_BUILD)/map/final.pkl --synth $(LANE_BUILD)/map/synth.pkl \
	  --def $(GRADE_BUILD)/final.def --out $(LANE_EDITS)

# Worst slack through every net that the edit list taps or cuts, in the grade and in
# revision 3, on the flow's extraction
lane-slacks: $(LANE_BUILD)/final.def
	grep -E '^# (tapped|cut) ' $(LANE_EDITS) | awk '{print $$3}' | sort -u > $(LANE_BUILD)/touched_nets.txt
	for layout in $(GRADE_BUILD) $(LANE_BUILD); do \
	  $(MAKE) $(LANE_SETTINGS) ECO_ODB=$$layout/final.odb ECO_NET_LIST=$(LANE_BUILD)/touched_nets.txt \
	    ECO_SLACKS=$$layout/touched_slacks.txt run-script SCRIPT=flow/wgc_eco/net_slacks.tcl \
	    > $(LANE_BUILD)/logs/slacks_$$(basename $$layout).log 2>&1 || exit 1; \
	done
	sort $(GRADE_BUILD)/touched_slacks.txt > $(LANE_BUILD)/touched_grade.txt
	sort $(LANE_BUILD)/touched_slacks.txt > $(LANE_BUILD)/touched_lane.txt
	join $(LANE_BUILD)/touched_grade.txt $(LANE_BUILD)/touched_lane.txt > $(LANE_BUILD)/touched_both.txt
	@cat $(LANE_BUILD)/touched_both.txt

$(LANE_BUILD)/eco.sum: $(GRADE_BUILD)/final.def FORCE
	$(call stamp,$(GRADE_BUILD)/final.odb $(GRADE_BUILD)/final.def $(LANE_EDITS) $(ECO_SCRIPTS) $(FLOW_LIBS) flow/$(DESIGN)/setup.tcl tools/tools.mk,$(LANE_ROUTE_LAYERS) $(LANE_FROZEN) $(LANE_ROUTE_WHOLE))

$(LANE_BUILD)/final.def: $(LANE_BUILD)/eco.sum | kit
	@mkdir -p $(LANE_BUILD)/logs
	ECO_BASE_ODB=$(GRADE_BUILD)/final.odb ECO_EDITS=$(LANE_EDITS) ECO_NETS=$(LANE_BUILD)/eco_nets.txt \
	  ECO_PATCHED_DEF=$(LANE_BUILD)/patched.def $(PNR_RUN) flow/wgc_eco/eco.tcl > $(LANE_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/eco.log; exit 1; }
	python3 scripts/eco_route_def.py scratch --def $(LANE_BUILD)/patched.def --nets $(LANE_BUILD)/eco_nets.txt \
	  --lef $(TECH_LEF) --keep-from $(GRADE_BUILD)/final.def --cell-lef $(CELL_LEFS) --kept $(LANE_BUILD)/kept.txt \
	  --route-whole '$(LANE_ROUTE_WHOLE)' --out $(LANE_BUILD)/scratch.def
	ECO_SCRATCH_DEF=$(LANE_BUILD)/scratch.def ECO_ROUTED_DEF=$(LANE_BUILD)/routed.def ECO_DRC_REPORT=$(LANE_BUILD)/route_drc.rpt \
	  ECO_ROUTE_LAYERS=$(LANE_ROUTE_LAYERS) $(PNR_RUN) flow/wgc_eco/route.tcl > $(LANE_BUILD)/logs/route.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/route.log; exit 1; }
	python3 scripts/eco_route_def.py splice --def $(LANE_BUILD)/patched.def --routed $(LANE_BUILD)/routed.def \
	  --nets $(LANE_BUILD)/eco_nets.txt --kept $(LANE_BUILD)/kept.txt --out $(LANE_BUILD)/spliced.def
	ECO_BASE_ODB=$(GRADE_BUILD)/final.odb ECO_DEF=$(LANE_BUILD)/spliced.def ECO_NETS=$(LANE_BUILD)/eco_nets.txt \
	  ECO_ODB=$(LANE_BUILD)/final.odb ECO_CHECK_DEF=$(LANE_BUILD)/final.def \
	  $(PNR_RUN) flow/wgc_eco/write_odb.tcl > $(LANE_BUILD)/logs/write_odb.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/write_odb.log; exit 1; }
	cmp $(LANE_BUILD)/spliced.def $(LANE_BUILD)/final.def
	ECO_ODB=$(LANE_BUILD)/final.odb ECO_NETLIST=$(LANE_BUILD)/final.v ECO_REPORT_NETS='eco_lane*_far_n eco_open*' \
	  $(PNR_RUN) flow/wgc_eco/views.tcl \
	  > $(LANE_BUILD)/logs/views.log 2>&1 || { tail -20 $(LANE_BUILD)/logs/views.log; exit 1; }
	@grep -E '^eco' $(LANE_BUILD)/logs/views.log || true
	python3 scripts/def_layer_diff.py --base $(GRADE_BUILD)/final.def --eco $(LANE_BUILD)/final.def --lef $(TECH_LEF) \
	  --nets $(LANE_BUILD)/eco_nets.txt --frozen $(LANE_FROZEN) > $(LANE_BUILD)/layers.txt || { cat $(LANE_BUILD)/layers.txt; exit 1; }
	@tail -5 $(LANE_BUILD)/layers.txt

$(LANE_BUILD)/final.gds: $(LANE_BUILD)/final.def flow/lib/gds.py
	$(PYTHON) flow/lib/gds.py --def $(LANE_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --empty '^(fakeram|fakeregfile)' --out $@ > $(LANE_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(LANE_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(LANE_BUILD)/logs/gds.log

# The layout stages read the grade's thresholds and constraints.
LANE_SETTINGS = VT_TAGS="$(GRADE_VT_TAGS)" SDC=constraints/wgc_1ghz.sdc

lane: lane-synth grade
	$(MAKE) $(LANE_SETTINGS) $(LANE_BUILD)/final.gds

# Supply sources of the static drop analysis, one set of points for each bump
signoff/$(DESIGN).bumps.toml: $(BUILD)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/final.def --out $@

# Sign-off of the final layout
# The whole run takes 20 to 40 minutes and up to 36 GB; the project's own checks follow it.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
# The hand-off views are built first, since sign-off compares the committed ones with them,
# and the hand-off takes the run's reports after it.
signoff: $(BUILD)/final.gds
	$(MAKE) handoff-views; status=$$?; \
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT) || status=1; \
	python3 scripts/check_floorplan.py --build $(BUILD) || status=1; \
	python3 scripts/check_slvt.py $(BUILD)/final.def || status=1; \
	scripts/check_reset_x.sh $(BUILD)/final.v || status=1; \
	scripts/check_scan_flush.sh $(BUILD)/final.v || status=1; \
	python3 scripts/check_bus_plan.py --def $(BUILD)/final.def || status=1; \
	$(MAKE) handoff-one || status=1; \
	$(MAKE) eco || exit 1; \
	$(MAKE) handoff-eco-views || status=1; \
	signoff run signoff/$(DESIGN)_eco.toml -j 8 --out $(ECO_SIGNOFF_OUT) || status=1; \
	python3 scripts/check_floorplan.py --build $(BUILD) --layout $(ECO_BUILD)/final.def || status=1; \
	python3 scripts/check_slvt.py $(ECO_BUILD)/final.def || status=1; \
	RESET_X_DESIGN=$(ECO_SRC)/design.json RESET_X_OUT=$(ECO_BUILD)/reset_x scripts/check_reset_x.sh $(ECO_BUILD)/final.v || status=1; \
	scripts/check_scan_flush.sh $(ECO_BUILD)/final.v || status=1; \
	python3 scripts/check_bus_plan.py --def $(ECO_BUILD)/final.def || status=1; \
	$(MAKE) handoff-eco || status=1; \
	$(MAKE) handoff-grade-views || status=1; \
	signoff run signoff/$(DESIGN)_1ghz.toml -j 8 --out $(GRADE_SIGNOFF_OUT) || status=1; \
	python3 scripts/check_floorplan.py --build $(GRADE_BUILD) || status=1; \
	python3 scripts/check_slvt.py $(GRADE_BUILD)/final.def || status=1; \
	RESET_X_DESIGN=$(GRADE_SRC)/design.json RESET_X_OUT=$(GRADE_BUILD)/reset_x scripts/check_reset_x.sh $(GRADE_BUILD)/final.v || status=1; \
	scripts/check_scan_flush.sh $(GRADE_BUILD)/final.v || status=1; \
	python3 scripts/check_bus_plan.py $(GRADE_BUS_PLAN) --def $(GRADE_BUILD)/final.def || status=1; \
	$(MAKE) handoff-grade || status=1; \
	$(MAKE) lane || exit 1; \
	$(MAKE) handoff-lane-views || status=1; \
	signoff run signoff/$(DESIGN)_1ghz_eco.toml -j 8 --out $(LANE_SIGNOFF_OUT) || status=1; \
	python3 scripts/check_floorplan.py --build $(GRADE_BUILD) --layout $(LANE_BUILD)/final.def || status=1; \
	python3 scripts/check_slvt.py $(LANE_BUILD)/final.def || status=1; \
	RESET_X_DESIGN=$(LANE_SRC)/design.json RESET_X_OUT=$(LANE_BUILD)/reset_x scripts/check_reset_x.sh $(LANE_BUILD)/final.v || status=1; \
	scripts/check_scan_flush.sh $(LANE_BUILD)/final.v || status=1; \
	python3 scripts/check_bus_plan.py $(GRADE_BUS_PLAN) --def $(LANE_BUILD)/final.def || status=1; \
	$(MAKE) handoff-lane || status=1; \
	exit $$status

# Hand-off views of the final layout
# The views come from the layout alone, so that sign-off can compare the committed ones
# with them; make handoff then adds the reports of the sign-off run on the same layout.
HANDOFF ?= build/handoff
# The layout whose views are built: the base by default, the ECO revision for build/handoff_eco
HANDOFF_LAYOUT ?= $(BUILD)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SCRIPTS := $(wildcard flow/handoff/*.tcl) scripts/handoff_lef.py scripts/handoff_sdc.py \
  scripts/pin_list.py scripts/check_model.py scripts/port_groups.py tools/handoff.mk tools/tools.mk
HANDOFF_PINS := $(foreach list,export_crossbar dispatcher ahb scan clocks_resets,$(HANDOFF)/pins_$(list).csv)
HANDOFF_VIEWS := $(HANDOFF)/wgc.lef $(HANDOFF)/wgc_ss.lib $(HANDOFF)/wgc_ff.lib \
  $(HANDOFF)/wgc_func.sdc $(HANDOFF)/wgc_shift.sdc $(HANDOFF_PINS)
HANDOFF_RUN = HANDOFF_ODB=$(HANDOFF_LAYOUT)/final.odb HANDOFF_SPEF=$(HANDOFF)/wgc_ss.spef HANDOFF_SDC=$(SDC) \
  HANDOFF_DIR=$(HANDOFF_WORK) $(PNR_RUN)

$(HANDOFF_WORK)/views.sum: $(HANDOFF_LAYOUT)/final.gds FORCE
	$(call stamp,$(HANDOFF_LAYOUT)/final.odb $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.gds $(SDC) $(HANDOFF_SCRIPTS),)

# Parasitics, by the sign-off extraction's rules; ASAP7 has one set, so SS and FF are the same.
$(HANDOFF)/wgc_ss.spef $(HANDOFF)/wgc_ff.spef &: $(HANDOFF_WORK)/views.sum
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEFS="$(CELL_LEFS)" HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def HANDOFF_SPEF=$(HANDOFF)/wgc_ss.spef \
	  openroad -exit -no_init -no_splash -threads $(THREADS) flow/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	cp $(HANDOFF)/wgc_ss.spef $(HANDOFF)/wgc_ff.spef

# Liberty model, clock insertion and port timing, one corner per session
define handoff_corner
$(HANDOFF)/wgc_$(2).lib: $(HANDOFF)/wgc_ss.spef | kit
	HANDOFF_CORNER=$(1) HANDOFF_LIBS="$(3) $(MACRO_LIBS)" HANDOFF_MODEL=$$@ $$(HANDOFF_RUN) flow/handoff/views.tcl \
	  > $(HANDOFF_WORK)/views_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$(1).log; exit 1; }
endef
$(eval $(call handoff_corner,SS,ss,$(SS_LIBS)))
$(eval $(call handoff_corner,FF,ff,$(FF_LIBS)))

# Stand-alone constraints of each mode, timed again on their own against the originals
define handoff_mode
$(HANDOFF)/wgc_$(1).sdc: $(HANDOFF)/wgc_ss.spef scripts/handoff_sdc.py | kit
	HANDOFF_MODE=$(1) HANDOFF_SS_LIBS="$(SS_LIBS) $(MACRO_LIBS)" HANDOFF_FF_LIBS="$(FF_LIBS) $(MACRO_LIBS)" \
	  HANDOFF_SDC_RAW=$(HANDOFF_WORK)/$(1)_raw.sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_slacks.tsv \
	  HANDOFF_CROSSINGS=$(HANDOFF)/crossing_paths_$(1).txt \
	  $$(HANDOFF_RUN) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1; }
	python3 scripts/handoff_sdc.py --raw $(HANDOFF_WORK)/$(1)_raw.sdc --def $(HANDOFF_LAYOUT)/final.def --mode $(1) \
	  --out $(HANDOFF_WORK)/wgc_$(1).sdc
	HANDOFF_MODE=$(1) HANDOFF_SS_LIBS="$(SS_LIBS) $(MACRO_LIBS)" HANDOFF_FF_LIBS="$(FF_LIBS) $(MACRO_LIBS)" \
	  HANDOFF_SDC_IN=$(HANDOFF_WORK)/wgc_$(1).sdc HANDOFF_SLACKS=$(HANDOFF_WORK)/$(1)_standalone_slacks.tsv \
	  $$(HANDOFF_RUN) flow/handoff/sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_standalone.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_standalone.log; exit 1; }
	python3 scripts/handoff_sdc.py --compare $(HANDOFF_WORK)/$(1)_slacks.tsv $(HANDOFF_WORK)/$(1)_standalone_slacks.tsv \
	  --mode $(1) --report $(HANDOFF)/port_slacks_$(1).txt
	cp $(HANDOFF_WORK)/wgc_$(1).sdc $$@
endef
$(eval $(call handoff_mode,func))
$(eval $(call handoff_mode,shift))

# LEF abstract and the netlist without physical-only cells
$(HANDOFF)/wgc.lef $(HANDOFF)/wgc.v &: $(HANDOFF_WORK)/views.sum
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEF_RAW=$(HANDOFF_WORK)/abstract.lef HANDOFF_NETLIST=$(HANDOFF)/wgc.v $(HANDOFF_RUN) flow/handoff/abstract.tcl \
	  > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 scripts/handoff_lef.py --lef $(HANDOFF_WORK)/abstract.lef --def $(HANDOFF_LAYOUT)/final.def --out $(HANDOFF)/wgc.lef

# GDS and the netlist with every placed cell, as built
$(HANDOFF)/wgc.gds $(HANDOFF)/wgc_physical.v &: $(HANDOFF_WORK)/views.sum
	cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF)/wgc.gds
	cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF)/wgc_physical.v

$(HANDOFF_PINS) &: $(HANDOFF)/wgc_func.sdc $(HANDOFF)/wgc_shift.sdc scripts/pin_list.py
	python3 scripts/pin_list.py --def $(HANDOFF_LAYOUT)/final.def --netlist $(HANDOFF_LAYOUT)/final.v \
	  --sdc $(HANDOFF)/wgc_func.sdc $(HANDOFF)/wgc_shift.sdc --lef $(CELL_LEFS) --out $(HANDOFF) $(PIN_OPTIONS)

# Models against the block's own port timing and clock insertion
$(HANDOFF)/model_check.rpt: $(HANDOFF)/wgc_ss.lib $(HANDOFF)/wgc_ff.lib scripts/check_model.py
	python3 scripts/check_model.py --handoff $(HANDOFF) > $(HANDOFF_WORK)/model_check.log; status=$$?; \
	  cat $(HANDOFF_WORK)/model_check.log; [ $$status -eq 0 ] && cp $(HANDOFF_WORK)/model_check.log $@

$(HANDOFF)/bus_plan.rst: doc/bus_plan.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

# The report goes into the hand-off whatever its verdict; make signoff judges it.
$(HANDOFF)/bus_plan_check.txt: $(HANDOFF_WORK)/views.sum scripts/check_bus_plan.py
	@mkdir -p $(HANDOFF_WORK)
	python3 scripts/check_bus_plan.py $(BUS_PLAN_OPTIONS) --def $(HANDOFF_LAYOUT)/final.def > $(HANDOFF_WORK)/bus_plan_check.log || true
	@grep -q ' bus plan ' $(HANDOFF_WORK)/bus_plan_check.log || { echo "bus plan check gave no verdict"; exit 1; }
	cp $(HANDOFF_WORK)/bus_plan_check.log $@

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF)/wgc.v $(HANDOFF)/wgc.gds $(HANDOFF)/wgc_physical.v \
  $(HANDOFF)/model_check.rpt $(HANDOFF)/bus_plan.rst $(HANDOFF)/bus_plan_check.txt

# The whole hand-off of one layout: the views, then the sign-off run's reports and the manifest
handoff-one: handoff-views
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --layout $(HANDOFF_LAYOUT) --sdc $(SDC)

# Every hand-off: release 1.2's layout, the ECO revision's, the 1 GHz grade's and revision 3's
handoff: handoff-one handoff-eco handoff-grade handoff-lane

# Hand-off of the ECO revision: the same views of its layout, and its sign-off's reports
ECO_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_eco
ECO_HANDOFF ?= build/handoff_eco
handoff-eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) HANDOFF_LAYOUT=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) handoff-views

handoff-eco: $(ECO_BUILD)/final.gds
	$(MAKE) HANDOFF_LAYOUT=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) handoff-one

# Built views of the ECO revision into handoff/eco/ for a commit
handoff-eco-copy:
	$(MAKE) HANDOFF_LAYOUT=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) handoff-views
	@mkdir -p handoff/eco
	cp $(ECO_HANDOFF)/wgc_ss.lib $(ECO_HANDOFF)/wgc_ff.lib $(ECO_HANDOFF)/wgc_func.sdc $(ECO_HANDOFF)/wgc_shift.sdc handoff/eco/

# Hand-off of the 1 GHz grade: the same views under its own constraints and thresholds.
# Its pin lists must place every pin as release 1.2's committed lists do.
GRADE_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1ghz
GRADE_HANDOFF ?= build/handoff_1ghz
GRADE_HANDOFF_SETTINGS = HANDOFF_LAYOUT=$(GRADE_BUILD) HANDOFF=$(GRADE_HANDOFF) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) \
  SDC=constraints/wgc_1ghz.sdc VT_TAGS="$(GRADE_VT_TAGS)" PIN_OPTIONS="--same-place-as handoff" \
  BUS_PLAN_OPTIONS="$(GRADE_BUS_PLAN)"
GRADE_BUS_PLAN := --grade 1ghz

handoff-grade-views: grade
	$(MAKE) $(GRADE_HANDOFF_SETTINGS) handoff-views

handoff-grade: grade
	$(MAKE) $(GRADE_HANDOFF_SETTINGS) handoff-one

# Built views of the grade into handoff/1ghz/ for a commit
handoff-grade-copy: handoff-grade-views
	@mkdir -p handoff/1ghz
	cp $(GRADE_HANDOFF)/wgc_ss.lib $(GRADE_HANDOFF)/wgc_ff.lib $(GRADE_HANDOFF)/wgc_func.sdc $(GRADE_HANDOFF)/wgc_shift.sdc \
	  $(GRADE_HANDOFF)/pins_*.csv handoff/1ghz/

# Hand-off of revision 3: the grade's views and settings, of its own layout
LANE_SIGNOFF_OUT ?= build/signoff/$(DESIGN)_1ghz_eco
LANE_HANDOFF ?= build/handoff_1ghz_eco
LANE_HANDOFF_SETTINGS = HANDOFF_LAYOUT=$(LANE_BUILD) HANDOFF=$(LANE_HANDOFF) SIGNOFF_OUT=$(LANE_SIGNOFF_OUT) \
  SDC=constraints/wgc_1ghz.sdc VT_TAGS="$(GRADE_VT_TAGS)" PIN_OPTIONS="--same-place-as handoff" \
  BUS_PLAN_OPTIONS="$(GRADE_BUS_PLAN)"

handoff-lane-views: lane
	$(MAKE) $(LANE_HANDOFF_SETTINGS) handoff-views

handoff-lane: lane
	$(MAKE) $(LANE_HANDOFF_SETTINGS) handoff-one

# Built views of revision 3 into handoff/1ghz_eco/ for a commit
handoff-lane-copy: handoff-lane-views
	@mkdir -p handoff/1ghz_eco
	cp $(LANE_HANDOFF)/wgc_ss.lib $(LANE_HANDOFF)/wgc_ff.lib $(LANE_HANDOFF)/wgc_func.sdc $(LANE_HANDOFF)/wgc_shift.sdc \
	  $(LANE_HANDOFF)/pins_*.csv handoff/1ghz_eco/

model-check:
	python3 scripts/check_model.py --handoff $(HANDOFF)

# Hold buffers of each routed layout by the loads and sources of their chains
HOLD_LAYOUTS ?= $(BUILD) $(ECO_BUILD) $(GRADE_BUILD) $(LANE_BUILD)
hold-causes:
	python3 scripts/hold_causes.py $(addsuffix /final.def,$(HOLD_LAYOUTS))

# Built views into handoff/ for a commit; sign-off then holds the committed ones to the next build.
handoff-copy: $(HANDOFF_VIEWS)
	@mkdir -p handoff
	cp $(HANDOFF_VIEWS) handoff/

# Timing, electrical and clock checks alone, for use between layouts
layout-check: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml -j 8 --only slack,electrical,clocks --out build/signoff-slack

# Equivalence of the placed netlist with the RTL
# The scan outputs leave both sides, and the job holds scan_en low.
# The checker refuses paths through symbolic links, so the folder is resolved first.
EQ_DIR = $(shell realpath -m $(BUILD))/equiv
EQ_BUDGET ?= 300
equiv: $(BUILD)/place.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/eq
	$(EQ_REF_TOOL) --top $(DESIGN) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
	  --remove-port scan_out -o $(EQ_DIR)/eq/ref.v --findings $(EQ_DIR)/eq/findings.txt $(abspath $(RTL_FILES))
	cp $(BUILD)/place_noscan.v $(EQ_DIR)/eq/netlist.v
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/eq/stages
	sed -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@LIBERTY@|[$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(abspath $(lib))',)]|; s|,]|]|" $(EQ_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# Equivalence of the RTL with the synthesized netlist, scan outputs (tied to 0 in both) kept.
# The netlist is taken as it is, so that RTL_FILES can name other sources than made it.
EQ_SYNTH_DIR = $(shell realpath -m $(BUILD))/equiv_synth
equiv-synth:
	rm -rf $(EQ_SYNTH_DIR) && mkdir -p $(EQ_SYNTH_DIR)/eq
	$(EQ_REF_TOOL) --top $(DESIGN) $(foreach lib,$(SS_LIBS) $(MACRO_LIBS),--lib $(abspath $(lib))) \
	  -o $(EQ_SYNTH_DIR)/eq/ref.v --findings $(EQ_SYNTH_DIR)/eq/findings.txt $(abspath $(RTL_FILES))
	cp $(BUILD)/synth.v $(EQ_SYNTH_DIR)/eq/netlist.v
	cp -r $(BUILD)/synth/stages $(EQ_SYNTH_DIR)/eq/stages
	sed -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@LIBERTY@|[$(foreach lib,$(SS_LIBS) $(MACRO_LIBS),'$(abspath $(lib))',)]|; s|,]|]|" $(EQ_JOB) > $(EQ_SYNTH_DIR)/job.yaml
	cd $(EQ_SYNTH_DIR) && $(EQ_RUN) job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

# The RTL of every configuration against the netlists that its layout was made from: the
# placed netlists of release 1.2 and of the grade, and the synthesized netlists of the two
# revisions, whose metal-only changes start from them
equiv-all: eco-synth-raw lane-synth-raw
	$(MAKE) equiv
	$(MAKE) grade-equiv
	$(MAKE) BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)" equiv-synth
	$(MAKE) $(LANE_SYNTH_SETTINGS) equiv-synth

# Sign-off before routing, on the placed layout
# signoff exits 0 only for a partial pass, which is the best that an early run gives.
EARLY_OUT ?= $(dir $(BUILD))signoff-early
early: $(BUILD)/place.def
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/place.def --out $(EARLY_OUT)

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place.def
	python3 scripts/check_floorplan.py --build $(BUILD)

# Landing checks: the flow through placement, equivalence, early sign-off, floorplan
ci:
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check-floorplan

# Layout picture
# PICTURE_STAGE=final PICTURE=runs/$(DESIGN)_route.png draws the routed layout.
PICTURE_STAGE ?= place
PICTURE ?= runs/$(DESIGN)_$(PICTURE_STAGE).png
# The drawing is reduced to 16 colours, which keeps the committed file small.
picture: $(BUILD)/$(PICTURE_STAGE).def
	@mkdir -p $(dir $(PICTURE)) $(BUILD)/logs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$(BUILD)/picture.png \
	  openroad -exit -no_init -no_splash flow/$(DESIGN)/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	magick $(BUILD)/picture.png -colors 16 -strip $(PICTURE)

# Held trunk nets alone, and the route stage's global-route congestion, of the final layout
maps: $(BUILD)/final.def $(BUILD)/route_congestion.rpt
	python3 scripts/layout_maps.py --def $(BUILD)/final.def --congestion $(BUILD)/route_congestion.rpt \
	  --trunks-png $(BUILD)/trunks.png --congestion-png $(BUILD)/congestion.png
	magick $(BUILD)/trunks.png -colors 16 -strip runs/$(DESIGN)_trunks.png
	magick $(BUILD)/congestion.png -colors 16 -strip runs/$(DESIGN)_congestion.png

# Spare cell islands over the placement, each with its reach
spares-picture: $(BUILD)/place.def
	python3 scripts/layout_maps.py --def $(BUILD)/place.def --spares-png $(BUILD)/spares.png
	magick $(BUILD)/spares.png -colors 16 -strip runs/$(DESIGN)_spares.png

# The ECO's routed nets and its spare cells, used (white) and unused (yellow)
eco-picture: $(ECO_BUILD)/final.def
	python3 scripts/layout_maps.py --def $(ECO_BUILD)/final.def --eco-nets $(ECO_BUILD)/eco_nets.txt --eco-png $(ECO_BUILD)/eco.png
	magick $(ECO_BUILD)/eco.png -colors 16 -strip runs/$(DESIGN)_eco_drain.png

# Revision 3's routed nets and its spare cells over the grade's layout
lane-picture: $(LANE_BUILD)/final.def
	python3 scripts/layout_maps.py --def $(LANE_BUILD)/final.def --eco-nets $(LANE_BUILD)/eco_nets.txt --eco-png $(LANE_BUILD)/eco.png
	magick $(LANE_BUILD)/eco.png -colors 16 -strip runs/$(DESIGN)_1ghz_eco_lane.png

# The grade's routed layout and its threshold map (RVT dark, LVT blue, SLVT red)
grade-pictures: grade
	$(MAKE) $(GRADE_SETTINGS) picture PICTURE_STAGE=final PICTURE=runs/$(DESIGN)_1ghz_route.png
	python3 scripts/layout_maps.py --def $(GRADE_BUILD)/final.def --vt-png $(GRADE_BUILD)/vt.png
	magick $(GRADE_BUILD)/vt.png -colors 16 -strip runs/$(DESIGN)_1ghz_vt.png

bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench

# BINS_PER_BANK 2, 3 and 4: the single-node, spread, launch_bound and three_nodes runs of revision 3's bench
bins-sweep: lane-src
	JOBS=$(THREADS) scripts/bins_sweep.sh $(LANE_SRC)

clean:
	rm -rf build/$(DESIGN) build/$(DESIGN)_eco build/handoff_eco build/signoff/$(DESIGN)_eco \
	  build/$(DESIGN)_1ghz build/handoff_1ghz build/signoff/$(DESIGN)_1ghz build/kit build/signoff-bench build/signoff-early build/signoff-slack build/signoff/$(DESIGN) \
	  build/handoff $(LANE_BUILD) $(LANE_HANDOFF) $(LANE_SIGNOFF_OUT)

FORCE:

# Any layout script with the flow's settings, for reports between runs
run-script:
	$(PNR_RUN) $(SCRIPT)
