# Coalescer build: synthesis, layout stages, checks

DESIGN := wgc
THREADS ?= 4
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
# Brackets are left to the wildcards, since the names keep the bus indices. A pattern
# that matches nothing stops the floorplan.
export PORT_REGISTER_PATTERNS ?= *u_ingress.port_* *u_ingress.ready_n* *u_ingress.accept*
export TRUNK_STATION_PATTERNS ?= u_arrival.g_station*.entry_q* u_arrival.g_station*.bank_q* u_arrival.station_* bank_credit_return_mid* shared_credit_return_mid*
export READOUT_STATION_PATTERNS ?= u_launch.gen_readout*.u_readout.station_*
export LANE_OUTPUT_PATTERNS ?= u_launch.gen_queue*.u_queue.lane_*
export COMPLETION_INPUT_PATTERNS ?= u_shared_input.cpl_valid_q* u_shared_input.cpl_group_q*

FLOW_LIBS := $(wildcard flow/lib/*.tcl)

.PHONY: all kit synth floorplan place clock route eco gds signoff layout-check equiv early check-floorplan ci picture bench clean FORCE
.DELETE_ON_ERROR:

all: place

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
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(VT_TAGS) $(SYNTH_EFFORT))

$(BUILD)/synth.v: $(BUILD)/synth.sum | kit
	@mkdir -p $(BUILD)/synth
	rm -rf $(BUILD)/synth/stages
	SYNTH_OUT=$@ SYNTH_CELL_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS="$(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)" \
	SYNTH_DONT_USE="$(DONT_USE)" RTL_FILES="$(RTL_FILES)" SIGNOFF_SDC_DIR=/opt/signoff \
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
	$$(call stamp,$(2) flow/$(DESIGN)/setup.tcl flow/$(DESIGN)/$(or $(3),$(1)).tcl $(FLOW_LIBS) $(SDC) tools/tools.mk,$$(PORT_REGISTER_PATTERNS) $$(TRUNK_STATION_PATTERNS) $$(READOUT_STATION_PATTERNS) $$(LANE_OUTPUT_PATTERNS) $$(COMPLETION_INPUT_PATTERNS) $(VT_TAGS) $(DONT_USE))

$(BUILD)/$(1).def: $(BUILD)/$(1).sum | kit
	@mkdir -p $(BUILD)/logs
	NETLIST=$(BUILD)/synth.v $$(PNR_RUN) flow/$(DESIGN)/$(or $(3),$(1)).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }
	@! grep -E '$$(PNR_SDC_MISS)' $(BUILD)/logs/$(1).log
	@grep -E '^(outline|macros|region|scan|clock|route|eco|CHECK)|^(wns|tns|worst slack|Design area)' $(BUILD)/logs/$(1).log || true
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth.v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan.def))
$(eval $(call layout_stage,place,$(BUILD)/pdn.def))
$(eval $(call layout_stage,clock,$(BUILD)/place.def))
$(eval $(call layout_stage,route,$(BUILD)/clock.def $(BUILD)/trunk_nets.txt $(PNR_NET_LAYERS_HOOK)))
$(eval $(call layout_stage,final,$(BUILD)/route.def $(PNR_NET_LAYERS_HOOK),eco))

# Trunk nets that routing holds to the bus plan's layers, from the clock-stage layout
$(BUILD)/trunk_nets.txt: $(BUILD)/clock.def scripts/trunk_nets.py scripts/check_bus_plan.py
	python3 scripts/trunk_nets.py --def $(BUILD)/clock.def --out $@

floorplan: $(BUILD)/pdn.def
place: $(BUILD)/place.def
clock: $(BUILD)/clock.def
route: $(BUILD)/route.def
eco: $(BUILD)/final.def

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

# Supply sources of the static drop analysis, one set of points for each bump
signoff/$(DESIGN).bumps.toml: $(BUILD)/final.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $(BUILD)/final.def --out $@

# Sign-off of the final layout
# The whole run takes 20 to 40 minutes and up to 36 GB; the project's own checks follow it.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
signoff: $(BUILD)/final.gds
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT); status=$$?; \
	python3 scripts/check_floorplan.py --build $(BUILD) || status=1; \
	python3 scripts/check_slvt.py $(BUILD)/final.def || status=1; \
	scripts/check_reset_x.sh $(BUILD)/final.v || status=1; \
	scripts/check_scan_flush.sh $(BUILD)/final.v || status=1; \
	python3 scripts/check_bus_plan.py --def $(BUILD)/final.def || status=1; \
	exit $$status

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

bench:
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench --out build/signoff-bench

clean:
	rm -rf build/$(DESIGN) build/kit build/signoff-bench build/signoff-early build/signoff-slack build/signoff/$(DESIGN)

FORCE:
