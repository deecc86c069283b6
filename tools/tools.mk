TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

FLOW_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS PLATFORM_DIR

SYNTH_SCRIPT := $(TOOLS_DIR)/gatesyn_synth.tcl
EQUIV_TEMPLATE := $(TOOLS_DIR)/eqcheck/job.yaml.in

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# slow-corner libraries for references and proofs
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# synth_level TOP,OUT_DIR,SDC,RTL_FILES,LOG
synth_level = cd $(2) && $(SYNTH_EXE) $(SYNTH_SCRIPT) $(1) $(abspath $(2)) \
  $(abspath $(3)) $(abspath $(4)) > $(abspath $(5)) 2>&1

# the router's own repair settings, sourced by the layout stages that repair
PNR_REPAIR_HOOK := $(TOOLS_DIR)/hooks/repair_effort.tcl
export PNR_REPAIR_HOOK

# pnr_stage SCRIPT,LOG
pnr_stage = $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS) $(abspath $(1)) > $(2) 2>&1 \
  && $(TOOLS_DIR)/hooks/check_stage_log.sh $(2)

# the layout router's command line for a script that a project script starts itself
pnr_run = $(PNR_EXE) -exit -no_splash -threads $(FLOW_THREADS)

# simulate FILE_LIST,TOP,SEED,LOG
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# equiv_reference TOP,OUT,RTL_FILES,REMOVED_OUTPUTS,LOG
equiv_reference = $(SYNTH_EXE) ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) \
  $(addprefix --remove-port ,$(4)) -o $(2) $(3) > $(5) 2>&1

# equiv_job TOP,WORK_DIR,CLOCK,RESET,CONSTANTS: writes WORK_DIR/job.yaml from the template
equiv_job = sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCK@|$(3)|g' -e 's|@RESET@|$(4)|g' -e 's|@CONSTANTS@|$(5)|g' \
  -e "s|@LIBS@|$(subst $(space),'$(comma) ',$(strip $(SS_LIBS)))|" -e 's|@THREADS@|$(FLOW_THREADS)|' \
  $(EQUIV_TEMPLATE) > $(2)/job.yaml

# equiv_check WORK_DIR,LOG: the prover refuses links in its path, so it runs in the real folder
equiv_check = cd "$$(realpath $(1))" && $(EQUIV_EXE) --config job.yaml > $(abspath $(2)) 2>&1

# strip_ports NETLIST_IN,NETLIST_OUT,PORTS
strip_ports = $(TOOLS_DIR)/hooks/strip_ports.tcl $(1) $(2) $(3)

comma := ,
empty :=
space := $(empty) $(empty)

# xprop_sim FILES,LOG: four-state run of the reset test with the kit's cell models
XPROP_CELLS = $(addprefix -v $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
xprop_sim = $(SIM_EXE) sim --threads 1 --top kudus_exu_xprop_tb $(1) $(XPROP_CELLS) > $(2) 2>&1

# scan_sim CELL_LIST,FILES,TOP,PLUSARGS,LOG: zero-delay shift run of stitched netlists
scan_sim = $(SIM_EXE) sim --threads 1 -nospecify -f $(1) --top $(3) $(2) $(4) > $(5) 2>&1
