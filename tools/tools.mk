# Tools for each step of the flow, and their options

# synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# SDC warnings from synthesis that name an object it can't find
SYNTH_SDC_MISS := SDC-002.*(nothing is named|names nothing)

# place and route: OpenROAD scripts run in laypnr
PNR_TOOL := laypnr
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
# a constraint whose object was not found
PNR_SDC_MISS := STA-[0-9]+\].*(not found|does nothing)
# per-net routing layers, for the route and ECO scripts
export PNR_NET_LAYERS_HOOK := tools/net_layers.tcl

# equivalence
EQ_TOOL := eqcheck
EQ_REF_TOOL := $(SYNTH_TOOL) ref
EQ_JOB := tools/eqcheck.yaml
EQ_RUN = $(EQ_TOOL) --config

# simulation (four-state reset and scan flush runs)
SIM_TOOL := poppy

# every tool above, which CI asks for before it starts
FLOW_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQ_TOOL) $(SIM_TOOL)
