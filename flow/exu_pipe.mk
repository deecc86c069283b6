EXU_PIPE_BUILD := build/exu_pipe
EXU_PIPE_SDC := constraints/exu_pipe.func.sdc
EXU_PIPE_FLOW := flow/exu_pipe

# RTL of the tile: the files of its design description, else the tile's own sources
EXU_PIPE_RTL ?= $(or $(shell test -f designs/exu_pipe.json && python3 -c \
  'import json; print(" ".join(json.load(open("designs/exu_pipe.json"))["files"]))'), \
  rtl/exu_pkg.sv rtl/clock_gate.sv $(filter-out rtl/exu_pkg.sv,$(wildcard rtl/exu_*.sv)))

EXU_PIPE_ENV = env FLOW_DIR=$(abspath flow) DESIGN_NAME=exu_pipe SDC_FILE=$(abspath $(EXU_PIPE_SDC)) \
  RESULTS_DIR=$(abspath $(EXU_PIPE_BUILD)) REPORTS_DIR=$(abspath $(EXU_PIPE_BUILD))/reports

EXU_PIPE_COMMON_TCL := flow/common/asap7.tcl $(EXU_PIPE_FLOW)/settings.tcl
EXU_PIPE_STAMPS := $(EXU_PIPE_BUILD)/stamps

include flow/common/stamp.mk

# synthesis
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/synth.sum,$(EXU_PIPE_RTL) $(EXU_PIPE_SDC) $(SYNTH_SCRIPT)))
$(EXU_PIPE_BUILD)/1_synth.v: $(EXU_PIPE_STAMPS)/synth.sum
	mkdir -p $(EXU_PIPE_BUILD)/logs $(EXU_PIPE_BUILD)/reports
	$(call synth_level,exu_pipe,$(EXU_PIPE_BUILD),$(EXU_PIPE_SDC),$(EXU_PIPE_RTL),$(EXU_PIPE_BUILD)/logs/1_synth.log)
	cp $(EXU_PIPE_SDC) $(EXU_PIPE_BUILD)/1_synth.sdc

# floorplan, pins, M6 bands and scan flops
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/floorplan.sum,$(EXU_PIPE_BUILD)/1_synth.v $(EXU_PIPE_SDC) \
  $(EXU_PIPE_COMMON_TCL) flow/common/scan_swap.tcl $(EXU_PIPE_FLOW)/floorplan.tcl $(EXU_PIPE_FLOW)/pins.tcl))
$(EXU_PIPE_BUILD)/2_1_floorplan.odb: $(EXU_PIPE_STAMPS)/floorplan.sum
	$(EXU_PIPE_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/floorplan.tcl,$(EXU_PIPE_BUILD)/logs/2_1_floorplan.log)

# power grid
# EXU_PIPE_M5_STRAP_PITCH gives the uniform M5 straps another pitch, for a
# sparser grid that takes local straps (EXU_PIPE_LOCAL_STRAPS) where it needs them.
EXU_PIPE_M5_STRAP_PITCH ?=
EXU_PIPE_GRID_SETTINGS := $(if $(EXU_PIPE_M5_STRAP_PITCH),M5_STRAP_PITCH=$(EXU_PIPE_M5_STRAP_PITCH))
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/pdn.sum,$(EXU_PIPE_BUILD)/2_1_floorplan.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_COMMON_TCL) $(EXU_PIPE_FLOW)/pdn.tcl,$(EXU_PIPE_GRID_SETTINGS)))
$(EXU_PIPE_BUILD)/2_floorplan.odb: $(EXU_PIPE_STAMPS)/pdn.sum
	$(EXU_PIPE_ENV) $(EXU_PIPE_GRID_SETTINGS) $(call pnr_stage,$(EXU_PIPE_FLOW)/pdn.tcl,$(EXU_PIPE_BUILD)/logs/2_2_pdn.log)

# global placement and scan chains
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/global_place.sum,$(EXU_PIPE_BUILD)/2_floorplan.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_COMMON_TCL) flow/common/scan_stitch.tcl $(EXU_PIPE_FLOW)/global_place.tcl))
$(EXU_PIPE_BUILD)/3_1_global_place.odb: $(EXU_PIPE_STAMPS)/global_place.sum
	$(EXU_PIPE_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/global_place.tcl,$(EXU_PIPE_BUILD)/logs/3_1_global_place.log)

# scan enable tree, repair and detailed placement
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/place.sum,$(EXU_PIPE_BUILD)/3_1_global_place.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_COMMON_TCL) $(EXU_PIPE_FLOW)/place.tcl))
$(EXU_PIPE_BUILD)/3_place.odb: $(EXU_PIPE_STAMPS)/place.sum
	mkdir -p $(EXU_PIPE_BUILD)/reports
	$(EXU_PIPE_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/place.tcl,$(EXU_PIPE_BUILD)/logs/3_place.log)

$(EXU_PIPE_BUILD)/placed.def: $(EXU_PIPE_BUILD)/3_place.odb

# Stages after placement repair at SS and FF together, on six threads.
EXU_PIPE_BACK_ENV = $(EXU_PIPE_ENV) CORNERS="SS FF"
EXU_PIPE_BACK_TCL := flow/common/corner.tcl $(EXU_PIPE_FLOW)/settings.tcl $(EXU_PIPE_FLOW)/backend_settings.tcl \
  $(PNR_REPAIR_HOOK)
EXU_PIPE_BACK := 4_cts.odb 4_1_local_grid.odb 5_1_global_route.odb 5_2_route.odb 5_3_eco.odb 5_4_vt.odb final.odb
$(addprefix $(EXU_PIPE_BUILD)/,$(EXU_PIPE_BACK)): private FLOW_THREADS = 6

# clock tree, then setup and hold repair
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/cts.sum,$(EXU_PIPE_BUILD)/3_place.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/cts.tcl))
$(EXU_PIPE_BUILD)/4_cts.odb: $(EXU_PIPE_STAMPS)/cts.sum
	$(EXU_PIPE_BACK_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/cts.tcl,$(EXU_PIPE_BUILD)/logs/4_cts.log)

# Local M5 straps over the windows of highest switching weight, once the
# tree and the hold buffers are placed, between the clock tree and global
# route. EXU_PIPE_LOCAL_STRAPS=0 leaves the stage out.
EXU_PIPE_LOCAL_STRAPS ?= 1
EXU_PIPE_ROUTE_FROM := $(if $(filter 1,$(EXU_PIPE_LOCAL_STRAPS)),4_1_local_grid.odb,4_cts.odb)
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/local_grid.sum,$(EXU_PIPE_BUILD)/4_cts.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) flow/common/hot_windows.tcl $(EXU_PIPE_FLOW)/local_grid.tcl))
$(EXU_PIPE_BUILD)/4_1_local_grid.odb: $(EXU_PIPE_STAMPS)/local_grid.sum
	$(EXU_PIPE_BACK_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/local_grid.tcl,$(EXU_PIPE_BUILD)/logs/4_1_local_grid.log)

# global route and repair on its wires
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/global_route.sum,$(EXU_PIPE_BUILD)/$(EXU_PIPE_ROUTE_FROM) $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/global_route.tcl))
$(EXU_PIPE_BUILD)/5_1_global_route.odb: $(EXU_PIPE_STAMPS)/global_route.sum
	$(EXU_PIPE_BACK_ENV) GLOBAL_ROUTE_FROM=$(EXU_PIPE_ROUTE_FROM) \
	  $(call pnr_stage,$(EXU_PIPE_FLOW)/global_route.tcl,$(EXU_PIPE_BUILD)/logs/5_1_global_route.log)

# detailed route
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/route.sum,$(EXU_PIPE_BUILD)/5_1_global_route.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/route.tcl))
$(EXU_PIPE_BUILD)/5_2_route.odb: $(EXU_PIPE_STAMPS)/route.sum
	$(EXU_PIPE_BACK_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/route.tcl,$(EXU_PIPE_BUILD)/logs/5_2_route.log)

# repair on extracted wires, then an incremental route
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/eco.sum,$(EXU_PIPE_BUILD)/5_2_route.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/eco.tcl))
$(EXU_PIPE_BUILD)/5_3_eco.odb: $(EXU_PIPE_STAMPS)/eco.sum
	$(EXU_PIPE_BACK_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/eco.tcl,$(EXU_PIPE_BUILD)/logs/5_3_eco.log)

# SLVT cells with slack to spare back to LVT, in place
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/vt.sum,$(EXU_PIPE_BUILD)/5_3_eco.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/vt_swap.tcl))
$(EXU_PIPE_BUILD)/5_4_vt.odb: $(EXU_PIPE_STAMPS)/vt.sum
	$(EXU_PIPE_BACK_ENV) $(call pnr_stage,$(EXU_PIPE_FLOW)/vt_swap.tcl,$(EXU_PIPE_BUILD)/logs/5_4_vt.log)

# fill, final database, netlist and parasitics
$(eval $(call stage_stamp,$(EXU_PIPE_STAMPS)/finish.sum,$(EXU_PIPE_BUILD)/5_4_vt.odb $(EXU_PIPE_SDC) \
  $(EXU_PIPE_BACK_TCL) $(EXU_PIPE_FLOW)/finish.tcl))
$(addprefix $(EXU_PIPE_BUILD)/,final.odb final.def final.v final.spef) &: $(EXU_PIPE_STAMPS)/finish.sum
	$(EXU_PIPE_BACK_ENV) FINISH_FROM=5_4_vt.odb $(call pnr_stage,$(EXU_PIPE_FLOW)/finish.tcl,$(EXU_PIPE_BUILD)/logs/6_finish.log)

# the cells' layouts merged into the routed DEF
$(EXU_PIPE_BUILD)/final.gds: $(EXU_PIPE_BUILD)/final.def flow/common/stream_gds.py
	klayout -zz -rd def=$(abspath $<) -rd gds=$(abspath $@) -rd platform=$(PLATFORM_DIR) \
	  -r flow/common/stream_gds.py > $(EXU_PIPE_BUILD)/logs/6_gds.log 2>&1

# picture of the routed tile
$(EXU_PIPE_BUILD)/final.jpg: $(EXU_PIPE_BUILD)/final.def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
	  openroad -exit -no_splash flow/common/picture.tcl > $(EXU_PIPE_BUILD)/logs/final_picture.log 2>&1

# Views for the top, one corner a session, from constraints without the
# driving cell. The top reads the copies in the build folder, which come from
# the routed tile. exu_pipe-views-placed takes them from the placed tile
# instead, so that the top can start before the tile is routed.
EXU_PIPE_VIEW_SOURCE ?= final
# The abstract closes M1 to M3 inside a 1 um edge. With every shape exact (763,000, nine tenths of
# them on M1 to M3) the router's rule check of the top took over six minutes for 100 um2 of tile.
# The top still crosses the tile through the gaps in M4 to M6, and closing those too overflowed its
# global route.
EXU_PIPE_CLOSED_LAYERS := M1 M2 M3
EXU_PIPE_OPEN_EDGE := 1
# Each pin's own metal is cleared from the obstructions 0.05 um around the pin: wider than the
# end-of-line keep-out of a parent wire that ends on the pin, narrower than a wire and its spacing.
EXU_PIPE_PIN_GAP := 0.05
# The routed tile's own cuts within 0.1 um of a signal pin become cut obstructions, so that the
# top's vias on a pin or in its gap keep the cut spacing (0.034 um) from them: the pin gap and a
# cut spacing, with margin.
EXU_PIPE_CUT_REACH := 0.1
EXU_PIPE_CORNERS := SS TT FF
EXU_PIPE_VIEW_SDC := $(EXU_PIPE_BUILD)/views.sdc

$(EXU_PIPE_VIEW_SDC): $(EXU_PIPE_SDC)
	grep -v '^set_driving_cell' $< > $@

# exu_pipe_views SOURCE,DATABASE,PARASITICS,TREE,ROUTED_DEF
define exu_pipe_views
$(EXU_PIPE_BUILD)/views_$(1)/exu_pipe_%.lib: $(2) $(EXU_PIPE_VIEW_SDC) flow/common/corner.tcl flow/common/views.tcl
	mkdir -p $$(@D) $(EXU_PIPE_BUILD)/logs
	$(EXU_PIPE_ENV) CORNERS=$$* VIEW_DB=$$(abspath $(2)) VIEW_PARASITICS=$(3) VIEW_TREE=$(4) VIEW_SDC=$$(abspath $(EXU_PIPE_VIEW_SDC)) \
	  VIEW_LIB=$$(abspath $$@) $$(if $$(filter SS,$$*),VIEW_LEF=$$(abspath $$(@D))/exu_pipe.exact.lef) \
	  $$(call pnr_stage,flow/common/views.tcl,$(EXU_PIPE_BUILD)/logs/views_$(1)_$$*.log)

$(EXU_PIPE_BUILD)/views_$(1)/exu_pipe.exact.lef: $(EXU_PIPE_BUILD)/views_$(1)/exu_pipe_SS.lib

$(EXU_PIPE_BUILD)/views_$(1)/exu_pipe.lef: $(EXU_PIPE_BUILD)/views_$(1)/exu_pipe.exact.lef $(5) flow/common/abstract_lef.py flow/exu_pipe.mk
	python3 flow/common/abstract_lef.py $$< $$@ --closed-layers $(EXU_PIPE_CLOSED_LAYERS) --edge $(EXU_PIPE_OPEN_EDGE) --pin-gap $(EXU_PIPE_PIN_GAP) \
	  $(if $(5),--routed-def $(5) --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --cut-reach $(EXU_PIPE_CUT_REACH))
endef
# The placed tile has no wires, so its abstract holds no cuts.
$(eval $(call exu_pipe_views,placed,$(EXU_PIPE_BUILD)/3_place.odb,placement,0,))
$(eval $(call exu_pipe_views,final,$(EXU_PIPE_BUILD)/final.odb,extracted,1,$(EXU_PIPE_BUILD)/final.def))

EXU_PIPE_VIEWS := exu_pipe.lef $(foreach corner,$(EXU_PIPE_CORNERS),exu_pipe_$(corner).lib)
$(addprefix $(EXU_PIPE_BUILD)/,$(EXU_PIPE_VIEWS)): $(EXU_PIPE_BUILD)/%: $(EXU_PIPE_BUILD)/views_$(EXU_PIPE_VIEW_SOURCE)/%
	cp $< $@

# hand-off set of the routed tile
EXU_PIPE_HANDOFF := $(EXU_PIPE_BUILD)/views_final
EXU_PIPE_HANDOFF_FILES := $(EXU_PIPE_VIEWS) exu_pipe.v exu_pipe.spef exu_pipe.gds exu_pipe.func.sdc exu_pipe.shift.sdc
$(EXU_PIPE_HANDOFF)/exu_pipe.v: $(EXU_PIPE_BUILD)/final.v
$(EXU_PIPE_HANDOFF)/exu_pipe.spef: $(EXU_PIPE_BUILD)/final.spef
$(EXU_PIPE_HANDOFF)/exu_pipe.gds: $(EXU_PIPE_BUILD)/final.gds
$(EXU_PIPE_HANDOFF)/exu_pipe.func.sdc: constraints/exu_pipe.func.sdc
$(EXU_PIPE_HANDOFF)/exu_pipe.shift.sdc: constraints/exu_pipe.shift.sdc
$(addprefix $(EXU_PIPE_HANDOFF)/,exu_pipe.v exu_pipe.spef exu_pipe.gds exu_pipe.func.sdc exu_pipe.shift.sdc):
	mkdir -p $(@D)
	cp $< $@

# picture of the placed tile
$(EXU_PIPE_BUILD)/placed.jpg: $(EXU_PIPE_BUILD)/placed.def flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) \
	  openroad -exit -no_splash flow/common/picture.tcl > $(EXU_PIPE_BUILD)/logs/picture.log 2>&1

# equivalence of the stitched netlist after global placement with the RTL
EXU_PIPE_EQUIV := $(EXU_PIPE_BUILD)/equiv
$(EXU_PIPE_EQUIV)/pass: $(EXU_PIPE_BUILD)/3_1_global_place.odb $(EXU_PIPE_RTL) $(EQUIV_TEMPLATE) $(TOOLS_DIR)/tools.mk
	rm -rf $(EXU_PIPE_EQUIV) && mkdir -p $(EXU_PIPE_EQUIV)/in
	$(call equiv_reference,exu_pipe,$(EXU_PIPE_EQUIV)/in/reference.v,$(EXU_PIPE_RTL),scan_out,$(EXU_PIPE_EQUIV)/reference.log)
	$(call strip_ports,$(EXU_PIPE_BUILD)/3_1_global_place.v,$(EXU_PIPE_EQUIV)/in/netlist.v,scan_out)
	cp -r $(EXU_PIPE_BUILD)/hints $(EXU_PIPE_EQUIV)/in/hints
	$(call equiv_job,exu_pipe,$(EXU_PIPE_EQUIV),clk,rst_n: 0,scan_en: 0)
	$(call equiv_check,$(EXU_PIPE_EQUIV),$(EXU_PIPE_EQUIV)/equiv.log)
	touch $@

# floorplan and scan targets
EXU_PIPE_CHECK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LIMITS=signoff/exu_pipe.limits.toml
exu_pipe-check-floorplan: $(EXU_PIPE_BUILD)/placed.def
	$(EXU_PIPE_CHECK_ENV) CHECK_DEF=$< CHECK_SETTINGS=$(EXU_PIPE_FLOW)/settings.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# the check must fail on settings that put the inner edge south, and for that reason
exu_pipe-check-floorplan-bad: $(EXU_PIPE_BUILD)/placed.def
	! $(EXU_PIPE_CHECK_ENV) CHECK_DEF=$< CHECK_SETTINGS=tests/cases/exu_pipe_inner_edge_south.tcl \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(EXU_PIPE_BUILD)/logs/check_floorplan_bad.log 2>&1
	grep '^FAIL pin_edges' $(EXU_PIPE_BUILD)/logs/check_floorplan_bad.log

# Clock tree of the routed tile at both corners. The budget's 40 ps of clock
# OCV covers 400 ps of unshared tree at 5% either way, split evenly between
# the top and the tile, so the tile's insertion delay is held to 200 ps.
# Skew is held to the bound the tree was built to.
EXU_PIPE_CLOCK_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_SDC=$(abspath $(EXU_PIPE_SDC)) \
  CHECK_MAX_SKEW=30 CHECK_MAX_INSERTION=200
exu_pipe-check-clock: $(EXU_PIPE_BUILD)/final.def $(EXU_PIPE_BUILD)/final.spef
	for corner in SS FF; do \
	  $(EXU_PIPE_CLOCK_CHECK) CHECK_CORNER=$$corner CHECK_DEF=$(abspath $<) CHECK_SPEF=$(abspath $(EXU_PIPE_BUILD)/final.spef) \
	    openroad -exit -no_splash scripts/clock_tree.tcl > $(EXU_PIPE_BUILD)/logs/check_clock_$$corner.log 2>&1 || exit 1; \
	  grep -h '^clock_tree' $(EXU_PIPE_BUILD)/logs/check_clock_$$corner.log; \
	done

# the same check must fail on the placed tile, which has no tree yet
exu_pipe-check-clock-bad: $(EXU_PIPE_BUILD)/placed.def
	! $(EXU_PIPE_CLOCK_CHECK) CHECK_CORNER=SS CHECK_DEF=$(abspath $<) \
	  openroad -exit -no_splash scripts/clock_tree.tcl > $(EXU_PIPE_BUILD)/logs/check_clock_bad.log 2>&1
	grep '^FAIL clock_tree' $(EXU_PIPE_BUILD)/logs/check_clock_bad.log

# SLVT share and size of the routed tile against the estimate at depth 20
EXU_PIPE_CELL_CHECK = python3 scripts/cell_mix.py --max-slvt-pct 32 --estimate 23000 --max-cells 46000
exu_pipe-check-cells: $(EXU_PIPE_BUILD)/final.def $(EXU_PIPE_BUILD)/placed.def
	$(EXU_PIPE_CELL_CHECK) $(EXU_PIPE_BUILD)/placed.def
	$(EXU_PIPE_CELL_CHECK) $(EXU_PIPE_BUILD)/final.def

# and must fail on a layout that is half SLVT
exu_pipe-check-cells-bad:
	! $(EXU_PIPE_CELL_CHECK) tests/cases/slvt_heavy.def > $(EXU_PIPE_BUILD)/logs/check_cells_bad.log
	grep '^FAIL slvt_share' $(EXU_PIPE_BUILD)/logs/check_cells_bad.log

exu_pipe-checks: exu_pipe-check-clock exu_pipe-check-clock-bad exu_pipe-check-cells exu_pipe-check-cells-bad

exu_pipe-synth: $(EXU_PIPE_BUILD)/1_synth.v
exu_pipe-floorplan: $(EXU_PIPE_BUILD)/2_floorplan.odb
exu_pipe-global-place: $(EXU_PIPE_BUILD)/3_1_global_place.odb
exu_pipe-place: $(EXU_PIPE_BUILD)/placed.def $(EXU_PIPE_BUILD)/placed.jpg
exu_pipe-equiv: $(EXU_PIPE_EQUIV)/pass
exu_pipe-cts: $(EXU_PIPE_BUILD)/4_cts.odb
exu_pipe-local-grid: $(EXU_PIPE_BUILD)/4_1_local_grid.odb
exu_pipe-global-route: $(EXU_PIPE_BUILD)/5_1_global_route.odb
exu_pipe-route: $(EXU_PIPE_BUILD)/5_2_route.odb
exu_pipe-eco: $(EXU_PIPE_BUILD)/5_3_eco.odb
exu_pipe-final: $(EXU_PIPE_BUILD)/final.gds $(EXU_PIPE_BUILD)/final.jpg

exu_pipe-views-placed:
	$(MAKE) EXU_PIPE_VIEW_SOURCE=placed $(addprefix $(EXU_PIPE_BUILD)/,$(EXU_PIPE_VIEWS))

exu_pipe-views: $(addprefix $(EXU_PIPE_HANDOFF)/,$(EXU_PIPE_HANDOFF_FILES))
	$(MAKE) EXU_PIPE_VIEW_SOURCE=final $(addprefix $(EXU_PIPE_BUILD)/,$(EXU_PIPE_VIEWS))

# whole sign-off of the routed tile
exu_pipe-signoff: $(EXU_PIPE_BUILD)/final.def $(EXU_PIPE_BUILD)/final.gds
	$(SIGNOFF) run signoff/exu_pipe.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_BUILD)/exu_pipe

exu_pipe-ci: exu_pipe-place exu_pipe-equiv exu_pipe-check-floorplan exu_pipe-check-floorplan-bad

.PHONY: exu_pipe-checks exu_pipe-check-clock exu_pipe-check-clock-bad exu_pipe-check-cells exu_pipe-check-cells-bad \
  exu_pipe-cts exu_pipe-local-grid exu_pipe-global-route exu_pipe-route exu_pipe-eco exu_pipe-final exu_pipe-views \
  exu_pipe-signoff exu_pipe-views-placed exu_pipe-synth exu_pipe-floorplan exu_pipe-global-place exu_pipe-place exu_pipe-equiv \
  exu_pipe-check-floorplan exu_pipe-check-floorplan-bad exu_pipe-ci
