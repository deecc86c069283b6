# the top's own repair settings, sourced by its layout stages after PNR_REPAIR_HOOK
PNR_TOP_REPAIR_HOOK := $(TOOLS_DIR)/repair_top.tcl
export PNR_TOP_REPAIR_HOOK

# the top's own clean-up after detailed routing
PNR_TOP_ROUTE_HOOK := $(TOOLS_DIR)/route_top.tcl
export PNR_TOP_ROUTE_HOOK

# flat_timing_top SCRIPT,THREADS: both levels flat in laypnr's timer, which reads the
# constraints in seconds where sta took a quarter of an hour
flat_timing_top = $(PNR_EXE) -exit -no_splash -threads $(2) $(1)
