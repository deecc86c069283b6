KUDUS_EXU_BUILD := build/kudus_exu
KUDUS_EXU_SDC := constraints/kudus_exu.func.sdc
KUDUS_EXU_SHIFT_SDC := constraints/kudus_exu.shift.sdc
KUDUS_EXU_FLOW := flow/kudus_exu
KUDUS_EXU_THREADS := 6

# tile views from the tile's flow
KUDUS_EXU_TILE_LEF ?= build/exu_pipe/exu_pipe.lef
KUDUS_EXU_TILE_LIB ?= build/exu_pipe/exu_pipe_SS.lib
KUDUS_EXU_TILE_LIBS ?= $(KUDUS_EXU_TILE_LIB) build/exu_pipe/exu_pipe_TT.lib build/exu_pipe/exu_pipe_FF.lib
KUDUS_EXU_TILE_GDS ?= build/exu_pipe/final.gds
KUDUS_EXU_TILE_NETLIST ?= build/exu_pipe/final.v
KUDUS_EXU_TILE_SPEF ?= build/exu_pipe/final.spef

# RTL of the top without the tile, which synthesis takes from its view
KUDUS_EXU_RTL ?= rtl/exu_pkg.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/sync_cell.sv $(wildcard rtl/kudus_*.sv)

KUDUS_EXU_ENV = env FLOW_DIR=$(abspath flow) DESIGN_NAME=kudus_exu SDC_FILE=$(abspath $(KUDUS_EXU_SDC)) \
  SHIFT_SDC_FILE=$(abspath $(KUDUS_EXU_SHIFT_SDC)) RESULTS_DIR=$(abspath $(KUDUS_EXU_BUILD)) \
  REPORTS_DIR=$(abspath $(KUDUS_EXU_BUILD))/reports TILE_LEF=$(abspath $(KUDUS_EXU_TILE_LEF)) \
  TILE_LIB=$(abspath $(KUDUS_EXU_TILE_LIB)) SCRIPTS_DIR=$(abspath scripts)

KUDUS_EXU_STAMPS := $(KUDUS_EXU_BUILD)/stamps

ifndef stage_stamp
include flow/common/stamp.mk
endif
include $(TOOLS_DIR)/synth_top.mk
include $(TOOLS_DIR)/layout_top.mk

# tile stamps
# The top reads the tile's files only through these checksums and never names them as prerequisites,
# so make cannot reach the tile's own rules from here. An order-only prerequisite would not do,
# because make still remakes it when it is older than its inputs. The views come from
# make exu_pipe-views.
# tile_stamp STAMP,FILES
define tile_stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@for file in $(2); do test -f $$$$file || { echo "missing $$$$file, run make exu_pipe-views first" >&2; exit 1; }; done
	@md5sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef
KUDUS_EXU_TILE_VIEWS := $(KUDUS_EXU_STAMPS)/tile_views.sum
KUDUS_EXU_TILE_LAYOUT := $(KUDUS_EXU_STAMPS)/tile_layout.sum
KUDUS_EXU_TILE_PARASITICS := $(KUDUS_EXU_STAMPS)/tile_parasitics.sum
$(eval $(call tile_stamp,$(KUDUS_EXU_TILE_VIEWS),$(KUDUS_EXU_TILE_LEF) $(KUDUS_EXU_TILE_LIBS)))
$(eval $(call tile_stamp,$(KUDUS_EXU_TILE_LAYOUT),$(KUDUS_EXU_TILE_GDS)))
$(eval $(call tile_stamp,$(KUDUS_EXU_TILE_PARASITICS),$(KUDUS_EXU_TILE_NETLIST) $(KUDUS_EXU_TILE_SPEF)))

KUDUS_EXU_COMMON_TCL := flow/common/asap7.tcl $(KUDUS_EXU_FLOW)/open.tcl $(KUDUS_EXU_FLOW)/settings.tcl \
  $(KUDUS_EXU_TILE_VIEWS) $(PNR_REPAIR_HOOK) $(PNR_TOP_REPAIR_HOOK)

$(KUDUS_EXU_BUILD)/%: FLOW_THREADS = $(KUDUS_EXU_THREADS)

# synthesis
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/synth.sum,$(KUDUS_EXU_RTL) $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_TILE_VIEWS) $(TOOLS_DIR)/synth_top.tcl))
$(KUDUS_EXU_BUILD)/1_synth.v: $(KUDUS_EXU_STAMPS)/synth.sum
	mkdir -p $(KUDUS_EXU_BUILD)/logs $(KUDUS_EXU_BUILD)/reports
	$(call synth_top,$(KUDUS_EXU_BUILD),$(KUDUS_EXU_SDC),$(KUDUS_EXU_TILE_LIB),$(KUDUS_EXU_RTL),$(KUDUS_EXU_BUILD)/logs/1_synth.log)
	cp $(KUDUS_EXU_SDC) $(KUDUS_EXU_BUILD)/1_synth.sdc

# floorplan, tiles, taps, pins and scan flops
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/floorplan.sum,$(KUDUS_EXU_BUILD)/1_synth.v $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_COMMON_TCL) flow/common/scan_swap.tcl $(KUDUS_EXU_FLOW)/floorplan.tcl))
$(KUDUS_EXU_BUILD)/2_1_floorplan.odb: $(KUDUS_EXU_STAMPS)/floorplan.sum
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/floorplan.tcl,$(KUDUS_EXU_BUILD)/logs/2_1_floorplan.log)

# power grid and bumps
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/pdn.sum,$(KUDUS_EXU_BUILD)/2_1_floorplan.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_COMMON_TCL) $(KUDUS_EXU_FLOW)/pdn.tcl scripts/bumps.tcl))
$(KUDUS_EXU_BUILD)/2_floorplan.odb: $(KUDUS_EXU_STAMPS)/pdn.sum
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/pdn.tcl,$(KUDUS_EXU_BUILD)/logs/2_2_pdn.log)

$(KUDUS_EXU_BUILD)/bumps.toml $(KUDUS_EXU_BUILD)/bumps.csv: $(KUDUS_EXU_BUILD)/2_floorplan.odb

# global placement and scan chains
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/global_place.sum,$(KUDUS_EXU_BUILD)/2_floorplan.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_COMMON_TCL) $(KUDUS_EXU_FLOW)/scan_stitch.tcl $(KUDUS_EXU_FLOW)/global_place.tcl))
$(KUDUS_EXU_BUILD)/3_1_global_place.odb: $(KUDUS_EXU_STAMPS)/global_place.sum
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/global_place.tcl,$(KUDUS_EXU_BUILD)/logs/3_1_global_place.log)

# port buffers, repair and detailed placement
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/place.sum,$(KUDUS_EXU_BUILD)/3_1_global_place.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_SHIFT_SDC) $(KUDUS_EXU_COMMON_TCL) $(KUDUS_EXU_FLOW)/place.tcl $(KUDUS_EXU_FLOW)/report.tcl))
$(KUDUS_EXU_BUILD)/3_place.odb: $(KUDUS_EXU_STAMPS)/place.sum
	mkdir -p $(KUDUS_EXU_BUILD)/reports
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/place.tcl,$(KUDUS_EXU_BUILD)/logs/3_place.log)

$(KUDUS_EXU_BUILD)/placed.def: $(KUDUS_EXU_BUILD)/3_place.odb

# the same placement against the shift constraints
$(KUDUS_EXU_BUILD)/reports/3_place_shift.rpt: $(KUDUS_EXU_BUILD)/3_place.odb $(KUDUS_EXU_SHIFT_SDC) \
  $(KUDUS_EXU_FLOW)/report_shift.tcl
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/report_shift.tcl,$(KUDUS_EXU_BUILD)/logs/3_place_shift.log)

# picture of the placed top
$(KUDUS_EXU_BUILD)/placed.jpg: $(KUDUS_EXU_BUILD)/placed.def $(KUDUS_EXU_FLOW)/picture.tcl
	$(KUDUS_EXU_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_VIEW=placed \
	  openroad -exit -no_splash -threads $(KUDUS_EXU_THREADS) $(KUDUS_EXU_FLOW)/picture.tcl \
	  > $(KUDUS_EXU_BUILD)/logs/picture_placed.log 2>&1

# The stages after placement work at the slow and the fast corner together.
KUDUS_EXU_CORNER_ENV = $(KUDUS_EXU_ENV) CORNERS="SS FF"
KUDUS_EXU_CORNER_TCL := flow/common/corner.tcl $(KUDUS_EXU_FLOW)/open_corners.tcl $(KUDUS_EXU_FLOW)/settings.tcl \
  $(KUDUS_EXU_FLOW)/report.tcl $(KUDUS_EXU_TILE_VIEWS) $(PNR_REPAIR_HOOK) $(PNR_TOP_REPAIR_HOOK)

# clock tree, then repair against the built tree
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/cts.sum,$(KUDUS_EXU_BUILD)/3_place.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/cts.tcl))
$(KUDUS_EXU_BUILD)/4_cts.odb: $(KUDUS_EXU_STAMPS)/cts.sum
	$(KUDUS_EXU_CORNER_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/cts.tcl,$(KUDUS_EXU_BUILD)/logs/4_cts.log)

# Local M6 straps over the hot windows of the strips and channels, once the
# tree and the hold buffers are placed. KUDUS_EXU_LOCAL_STRAPS=0 leaves the
# stage out.
KUDUS_EXU_LOCAL_STRAPS ?= 1
KUDUS_EXU_ROUTE_FROM := $(if $(filter 1,$(KUDUS_EXU_LOCAL_STRAPS)),4_1_local_grid.odb,4_cts.odb)
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/local_grid.sum,$(KUDUS_EXU_BUILD)/4_cts.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_COMMON_TCL) flow/common/hot_windows.tcl $(KUDUS_EXU_FLOW)/local_grid.tcl))
$(KUDUS_EXU_BUILD)/4_1_local_grid.odb: $(KUDUS_EXU_STAMPS)/local_grid.sum
	$(KUDUS_EXU_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/local_grid.tcl,$(KUDUS_EXU_BUILD)/logs/4_1_local_grid.log)

# global route and repair on its wires
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/global_route.sum,$(KUDUS_EXU_BUILD)/$(KUDUS_EXU_ROUTE_FROM) $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/global_route.tcl))
$(KUDUS_EXU_BUILD)/5_1_global_route.odb: $(KUDUS_EXU_STAMPS)/global_route.sum
	$(KUDUS_EXU_CORNER_ENV) GLOBAL_ROUTE_FROM=$(KUDUS_EXU_ROUTE_FROM) \
	  $(call pnr_stage,$(KUDUS_EXU_FLOW)/global_route.tcl,$(KUDUS_EXU_BUILD)/logs/5_1_global_route.log)

# detailed route
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/route.sum,$(KUDUS_EXU_BUILD)/5_1_global_route.odb \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/route.tcl $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_2_route.odb: $(KUDUS_EXU_STAMPS)/route.sum
	$(KUDUS_EXU_CORNER_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/route.tcl,$(KUDUS_EXU_BUILD)/logs/5_2_route.log)

# repair on extracted wires, then an incremental route: setup and hold in the functional mode,
# then hold in shift mode
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/eco.sum,$(KUDUS_EXU_BUILD)/5_2_route.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/eco.tcl $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_3_eco.odb: $(KUDUS_EXU_STAMPS)/eco.sum
	$(KUDUS_EXU_CORNER_ENV) ECO_FROM=5_2_route.odb ECO_STAGE=5_3_eco ECO_CHECKS=all \
	  $(call pnr_stage,$(KUDUS_EXU_FLOW)/eco.tcl,$(KUDUS_EXU_BUILD)/logs/5_3_eco.log)

$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/eco_shift.sum,$(KUDUS_EXU_BUILD)/5_3_eco.odb $(KUDUS_EXU_SHIFT_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/eco.tcl $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_4_eco_shift.odb: $(KUDUS_EXU_STAMPS)/eco_shift.sum
	$(KUDUS_EXU_CORNER_ENV) SDC_FILE=$(abspath $(KUDUS_EXU_SHIFT_SDC)) ECO_FROM=5_3_eco.odb ECO_STAGE=5_4_eco_shift \
	  ECO_CHECKS=hold $(call pnr_stage,$(KUDUS_EXU_FLOW)/eco.tcl,$(KUDUS_EXU_BUILD)/logs/5_4_eco_shift.log)

$(KUDUS_EXU_BUILD)/5_4_eco_shift.v $(KUDUS_EXU_BUILD)/5_4_eco_shift.spef: $(KUDUS_EXU_BUILD)/5_4_eco_shift.odb ;

# flat timing of the repaired top with the tile, listing the top's cells on register paths within
# the margin; the check itself fails while such paths exist, so only its list is taken here
KUDUS_EXU_ECO_CELLS := $(KUDUS_EXU_BUILD)/flat_eco/cells.txt
KUDUS_EXU_ECO_MARGIN := 5
$(KUDUS_EXU_ECO_CELLS): $(KUDUS_EXU_BUILD)/5_4_eco_shift.v $(KUDUS_EXU_BUILD)/5_4_eco_shift.spef \
  $(KUDUS_EXU_TILE_PARASITICS) $(KUDUS_EXU_TILE_VIEWS) scripts/flat_timing.tcl $(KUDUS_EXU_SDC)
	mkdir -p $(@D)
	env FLAT_ECO_CELLS=$(abspath $@).new FLAT_ECO_MARGIN=$(KUDUS_EXU_ECO_MARGIN) \
	  $(call kudus_exu_flat,func,SS,$(KUDUS_EXU_BUILD)/5_4_eco_shift.v:$(KUDUS_EXU_BUILD)/5_4_eco_shift.spef,$(@D)/func_SS.rpt,$(KUDUS_EXU_TILE_SPEF)) \
	  > $(@D)/func_SS.log 2>&1 || true
	grep '^flat eco:' $(@D)/func_SS.log
	mv $@.new $@

# flat ECO: those cells sized up and their nets routed again
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/eco_flat.sum,$(KUDUS_EXU_BUILD)/5_4_eco_shift.odb $(KUDUS_EXU_ECO_CELLS) \
  $(KUDUS_EXU_SDC) $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/eco_flat.tcl $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_5_eco_flat.odb: $(KUDUS_EXU_STAMPS)/eco_flat.sum
	$(KUDUS_EXU_CORNER_ENV) ECO_CELLS=$(abspath $(KUDUS_EXU_ECO_CELLS)) \
	  $(call pnr_stage,$(KUDUS_EXU_FLOW)/eco_flat.tcl,$(KUDUS_EXU_BUILD)/logs/5_5_eco_flat.log)

# rule repair: the open router's rule check in parallel jobs, and the nets that it marks routed
# again, in up to two rounds (flow/common/rule_repair.py says why)
KUDUS_EXU_RULE_JOBS := 6
KUDUS_EXU_RULE_THREADS := 2
KUDUS_EXU_RULE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KUDUS_EXU_TILE_LEF)
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/rules.sum,$(KUDUS_EXU_BUILD)/5_5_eco_flat.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/rules.tcl flow/common/rule_check.tcl flow/common/rule_repair.py \
  $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_6_rules.odb: $(KUDUS_EXU_STAMPS)/rules.sum
	rm -rf $(KUDUS_EXU_BUILD)/rules
	$(KUDUS_EXU_CORNER_ENV) python3 flow/common/rule_repair.py --in-odb $(KUDUS_EXU_BUILD)/5_5_eco_flat.odb \
	  --out-base $(KUDUS_EXU_BUILD)/5_6_rules --work $(KUDUS_EXU_BUILD)/rules \
	  --report $(KUDUS_EXU_BUILD)/reports/5_6_rules.rpt --lefs $(KUDUS_EXU_RULE_LEFS) \
	  --checker "openroad -exit -no_splash -no_init -threads $(KUDUS_EXU_RULE_THREADS)" \
	  --check-script flow/common/rule_check.tcl --router "$(pnr_run)" \
	  --route-script $(KUDUS_EXU_FLOW)/rules.tcl --route-log-check $(TOOLS_DIR)/hooks/check_stage_log.sh \
	  --jobs $(KUDUS_EXU_RULE_JOBS) --strips 12 --rounds 2 --gcell 2.43 \
	  > $(KUDUS_EXU_BUILD)/logs/5_6_rules.log 2>&1

# slew ECO at the slow corner on the extracted wires, and an incremental route of what changed
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/eco_slew.sum,$(KUDUS_EXU_BUILD)/5_6_rules.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/eco_slew.tcl $(PNR_TOP_ROUTE_HOOK)))
$(KUDUS_EXU_BUILD)/5_7_slew.odb: $(KUDUS_EXU_STAMPS)/eco_slew.sum
	$(KUDUS_EXU_ENV) CORNERS=SS $(call pnr_stage,$(KUDUS_EXU_FLOW)/eco_slew.tcl,$(KUDUS_EXU_BUILD)/logs/5_7_slew.log)

# fill, final database, netlist and parasitics
$(eval $(call stage_stamp,$(KUDUS_EXU_STAMPS)/finish.sum,$(KUDUS_EXU_BUILD)/5_7_slew.odb $(KUDUS_EXU_SDC) \
  $(KUDUS_EXU_CORNER_TCL) $(KUDUS_EXU_FLOW)/finish.tcl))
$(KUDUS_EXU_BUILD)/final.odb: $(KUDUS_EXU_STAMPS)/finish.sum
	$(KUDUS_EXU_CORNER_ENV) $(call pnr_stage,$(KUDUS_EXU_FLOW)/finish.tcl,$(KUDUS_EXU_BUILD)/logs/6_finish.log)

# The empty recipe has make look at these files again after the stage, so that their dependents
# rebuild in the same call.
$(KUDUS_EXU_BUILD)/final.def $(KUDUS_EXU_BUILD)/final.v $(KUDUS_EXU_BUILD)/final.spef \
  $(KUDUS_EXU_BUILD)/final.sdc: $(KUDUS_EXU_BUILD)/final.odb ;

# GDS with the cells' and the tile's layouts merged in
KUDUS_EXU_CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KUDUS_EXU_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(KUDUS_EXU_TILE_LEF))
$(KUDUS_EXU_BUILD)/final.gds: $(KUDUS_EXU_BUILD)/final.def $(KUDUS_EXU_TILE_VIEWS) $(KUDUS_EXU_TILE_LAYOUT) \
  $(KUDUS_EXU_FLOW)/gds.py
	rm -f $@
	env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $<) LAYOUT_GDS=$(abspath $@) \
	  LAYOUT_LEFS="$(KUDUS_EXU_LEFS)" LAYOUT_CELL_GDS="$(KUDUS_EXU_CELL_GDS) $(abspath $(KUDUS_EXU_TILE_GDS))" \
	  klayout -b -r $(KUDUS_EXU_FLOW)/gds.py > $(KUDUS_EXU_BUILD)/logs/6_gds.log 2>&1
	@# KLayout returns 0 even where the script stops with an error, so the file itself is checked.
	test -s $@

# picture of the routed top
$(KUDUS_EXU_BUILD)/final.jpg: $(KUDUS_EXU_BUILD)/final.def $(KUDUS_EXU_FLOW)/picture.tcl
	$(KUDUS_EXU_ENV) QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(abspath $<) LAYOUT_IMAGE=$(abspath $@) LAYOUT_VIEW=routed \
	  openroad -exit -no_splash -threads $(KUDUS_EXU_THREADS) $(KUDUS_EXU_FLOW)/picture.tcl \
	  > $(KUDUS_EXU_BUILD)/logs/picture_final.log 2>&1

# hand-off views, one corner a session
KUDUS_EXU_VIEW_SDC := $(KUDUS_EXU_BUILD)/views.sdc
$(KUDUS_EXU_VIEW_SDC): $(KUDUS_EXU_SDC)
	grep -v '^set_driving_cell' $< > $@

$(KUDUS_EXU_BUILD)/kudus_exu_%.lib: $(KUDUS_EXU_BUILD)/final.odb $(KUDUS_EXU_VIEW_SDC) $(KUDUS_EXU_CORNER_TCL) \
  $(KUDUS_EXU_FLOW)/views.tcl
	$(KUDUS_EXU_ENV) CORNERS=$* VIEW_DB=$(abspath $<) VIEW_PARASITICS=extracted \
	  VIEW_SDC=$(abspath $(KUDUS_EXU_VIEW_SDC)) VIEW_LIB=$(abspath $@) \
	  $(call pnr_stage,$(KUDUS_EXU_FLOW)/views.tcl,$(KUDUS_EXU_BUILD)/logs/views_$*.log)

$(KUDUS_EXU_BUILD)/kudus_exu.lef: $(KUDUS_EXU_BUILD)/kudus_exu_SS.lib

KUDUS_EXU_VIEWS := $(addprefix $(KUDUS_EXU_BUILD)/,kudus_exu.lef kudus_exu_SS.lib kudus_exu_TT.lib kudus_exu_FF.lib \
  final.gds final.v final.spef final.sdc)

# flat timing of the whole cluster, by mode and corner
# Both levels are read with the parasitics that sign-off extracted from them. The router's own
# extraction gives the top's long nets about a quarter more capacitance, which read 48 ps worse on
# the wake loop than sign-off's.
KUDUS_EXU_FLAT_DIR := $(KUDUS_EXU_BUILD)/flat
KUDUS_EXU_FLAT := $(foreach mode,func shift,$(foreach corner,SS FF,$(KUDUS_EXU_FLAT_DIR)/$(mode)_$(corner).rpt))
KUDUS_EXU_SIGNOFF_PARASITICS ?= $(SIGNOFF_BUILD)/kudus_exu/parasitics
KUDUS_EXU_TILE_SIGNOFF_PARASITICS ?= $(SIGNOFF_BUILD)/exu_pipe/parasitics
# kudus_exu_flat MODE,CORNER,TOP NETLIST:PARASITICS,REPORT,TILE PARASITICS
kudus_exu_flat = env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) \
  FLAT_SDC=constraints/kudus_exu.$(1).sdc FLAT_TOP=$(3) \
  FLAT_TILE=$(KUDUS_EXU_TILE_NETLIST):$(5) FLAT_REPORT=$(4) \
  $(call flat_timing_top,scripts/flat_timing.tcl,$(KUDUS_EXU_THREADS))

.SECONDEXPANSION:
$(KUDUS_EXU_FLAT): $(KUDUS_EXU_FLAT_DIR)/%.rpt: $(KUDUS_EXU_BUILD)/final.v $(KUDUS_EXU_TILE_PARASITICS) \
  $(KUDUS_EXU_TILE_VIEWS) scripts/flat_timing.tcl $(KUDUS_EXU_SDC) $(KUDUS_EXU_SHIFT_SDC) \
  $(KUDUS_EXU_SIGNOFF_PARASITICS)/$$(word 2,$$(subst _, ,$$*)).spef $(KUDUS_EXU_TILE_SIGNOFF_PARASITICS)/$$(word 2,$$(subst _, ,$$*)).spef
	mkdir -p $(@D)
	$(call kudus_exu_flat,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(KUDUS_EXU_BUILD)/final.v:$(KUDUS_EXU_SIGNOFF_PARASITICS)/$(word 2,$(subst _, ,$*)).spef,$@.new,$(KUDUS_EXU_TILE_SIGNOFF_PARASITICS)/$(word 2,$(subst _, ,$*)).spef) \
	  > $(@:.rpt=.log) 2>&1 && mv $@.new $@

# paths between tiles, flat and on the tiles' views, on sign-off's parasitics, for the run records
KUDUS_EXU_LOOP_DIR := $(KUDUS_EXU_BUILD)/loops
KUDUS_EXU_LOOPS := $(foreach view,flat views,$(foreach check,SS_max FF_min,$(KUDUS_EXU_LOOP_DIR)/$(view)_$(check).rpt))
$(KUDUS_EXU_LOOPS): $(KUDUS_EXU_LOOP_DIR)/%.rpt: $(KUDUS_EXU_BUILD)/final.v scripts/loop_paths.tcl $(KUDUS_EXU_SDC)
	mkdir -p $(@D)
	$(eval loop_corner := $(word 2,$(subst _, ,$*)))
	env PLATFORM_DIR=$(PLATFORM_DIR) LOOP_VIEW=$(word 1,$(subst _, ,$*)) LOOP_CORNER=$(loop_corner) \
	  LOOP_SIDE=$(word 3,$(subst _, ,$*)) LOOP_SDC=$(KUDUS_EXU_SDC) \
	  LOOP_TOP=$(KUDUS_EXU_BUILD)/final.v:$(KUDUS_EXU_SIGNOFF_PARASITICS)/$(loop_corner).spef \
	  LOOP_TILE=$(KUDUS_EXU_TILE_NETLIST):$(KUDUS_EXU_TILE_SIGNOFF_PARASITICS)/$(loop_corner).spef \
	  LOOP_TILE_LIB=build/exu_pipe/exu_pipe_$(loop_corner).lib LOOP_PAIRS="0 7 4 3 7 0 3 4" LOOP_RF_PIPES="0 7" \
	  LOOP_REPORT=$@ $(call flat_timing_top,scripts/loop_paths.tcl,4) > $(@:.rpt=.log) 2>&1

# the check must fail when the top's parasitics are missing
kudus_exu-flat-bad: $(KUDUS_EXU_BUILD)/final.v
	mkdir -p $(KUDUS_EXU_FLAT_DIR)
	! $(call kudus_exu_flat,func,SS,$(KUDUS_EXU_BUILD)/final.v:$(KUDUS_EXU_BUILD)/missing.spef,$(KUDUS_EXU_FLAT_DIR)/bad.rpt,$(KUDUS_EXU_TILE_SPEF)) \
	  > $(KUDUS_EXU_FLAT_DIR)/bad.log 2>&1
	grep '^FLAT FAIL' $(KUDUS_EXU_FLAT_DIR)/bad.log

# floorplan targets of the routed top: outline, tiles in two rows of four, channels, pin edges by
# port group and routing layers
KUDUS_EXU_FLOORPLAN_CHECK = python3 scripts/check_top_floorplan.py \
  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --limits signoff/kudus_exu.limits.toml
kudus_exu-check-floorplan: $(KUDUS_EXU_BUILD)/final.def
	$(KUDUS_EXU_FLOORPLAN_CHECK) --tile-lef $(KUDUS_EXU_TILE_LEF) $< | tee $(KUDUS_EXU_BUILD)/logs/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# and must fail on a top that breaks each target once
KUDUS_EXU_FLOORPLAN_BAD := tests/cases/kudus_exu_floorplan
kudus_exu-check-floorplan-bad:
	mkdir -p $(KUDUS_EXU_BUILD)/logs
	! $(KUDUS_EXU_FLOORPLAN_CHECK) --tile-lef $(KUDUS_EXU_FLOORPLAN_BAD)/tile.lef $(KUDUS_EXU_FLOORPLAN_BAD)/bad.def \
	  > $(KUDUS_EXU_BUILD)/logs/check_floorplan_bad.log
	for item in outline tile_rows channels pin_edges routing_layers; do \
	  grep -q "^FAIL $$item:" $(KUDUS_EXU_BUILD)/logs/check_floorplan_bad.log || { echo "no failure of $$item" >&2; exit 1; }; \
	done

# SLVT share and size of the routed top against the estimate of 13,000 instances and the limit
KUDUS_EXU_CELL_CHECK = python3 scripts/cell_mix.py --max-slvt-pct 32 --estimate 13000 --max-cells 26000 \
  --exclude-master exu_pipe
kudus_exu-check-cells: $(KUDUS_EXU_BUILD)/final.def
	$(KUDUS_EXU_CELL_CHECK) $<

# and must fail on a layout that is half SLVT
kudus_exu-check-cells-bad:
	mkdir -p $(KUDUS_EXU_BUILD)/logs
	! $(KUDUS_EXU_CELL_CHECK) tests/cases/slvt_heavy.def > $(KUDUS_EXU_BUILD)/logs/check_cells_bad.log
	grep '^FAIL slvt_share' $(KUDUS_EXU_BUILD)/logs/check_cells_bad.log

# flat timing must fail on port paths that miss: a dispatch budget past what the steering leaves,
# and an earliest outside delay on the outputs that hold cannot meet
KUDUS_EXU_FLAT_PORTS_BAD_SDC := tests/cases/kudus_exu_flat_ports/func.sdc
kudus_exu-flat-ports-bad: $(KUDUS_EXU_BUILD)/final.v $(KUDUS_EXU_SIGNOFF_PARASITICS)/SS.spef \
  $(KUDUS_EXU_TILE_SIGNOFF_PARASITICS)/SS.spef
	mkdir -p $(KUDUS_EXU_FLAT_DIR)
	! env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_MODE=func FLAT_CORNER=SS FLAT_SDC=$(KUDUS_EXU_FLAT_PORTS_BAD_SDC) \
	  FLAT_TOP=$(KUDUS_EXU_BUILD)/final.v:$(KUDUS_EXU_SIGNOFF_PARASITICS)/SS.spef \
	  FLAT_TILE=$(KUDUS_EXU_TILE_NETLIST):$(KUDUS_EXU_TILE_SIGNOFF_PARASITICS)/SS.spef \
	  FLAT_REPORT=$(KUDUS_EXU_FLAT_DIR)/ports_bad.rpt $(call flat_timing_top,scripts/flat_timing.tcl,$(KUDUS_EXU_THREADS)) \
	  > $(KUDUS_EXU_FLAT_DIR)/ports_bad.log 2>&1
	grep '^FAIL setup: worst slack .* disp_' $(KUDUS_EXU_FLAT_DIR)/ports_bad.log
	grep '^FAIL hold: worst slack .* to \(rf\|disp\)_' $(KUDUS_EXU_FLAT_DIR)/ports_bad.log

kudus_exu-checks: kudus_exu-check-floorplan kudus_exu-check-floorplan-bad kudus_exu-check-cells kudus_exu-check-cells-bad \
  kudus_exu-flat-bad kudus_exu-flat-ports-bad

# bump list and feed points, committed beside their generator
kudus_exu-bumps: $(KUDUS_EXU_BUILD)/bumps.toml $(KUDUS_EXU_BUILD)/bumps.csv
	cp $(KUDUS_EXU_BUILD)/bumps.toml scripts/kudus_exu.bumps.toml
	cp $(KUDUS_EXU_BUILD)/bumps.csv scripts/kudus_exu.bumps.csv

kudus_exu-synth: $(KUDUS_EXU_BUILD)/1_synth.v
kudus_exu-floorplan: $(KUDUS_EXU_BUILD)/2_floorplan.odb
kudus_exu-global-place: $(KUDUS_EXU_BUILD)/3_1_global_place.odb
kudus_exu-place: $(KUDUS_EXU_BUILD)/placed.def $(KUDUS_EXU_BUILD)/placed.jpg \
  $(KUDUS_EXU_BUILD)/reports/3_place_shift.rpt

kudus_exu-cts: $(KUDUS_EXU_BUILD)/4_cts.odb
kudus_exu-local-grid: $(KUDUS_EXU_BUILD)/4_1_local_grid.odb
kudus_exu-global-route: $(KUDUS_EXU_BUILD)/5_1_global_route.odb
kudus_exu-route: $(KUDUS_EXU_BUILD)/5_2_route.odb
kudus_exu-eco: $(KUDUS_EXU_BUILD)/5_5_eco_flat.odb
kudus_exu-slew: $(KUDUS_EXU_BUILD)/5_7_slew.odb
kudus_exu-rules: $(KUDUS_EXU_BUILD)/5_6_rules.odb
kudus_exu-final: $(KUDUS_EXU_BUILD)/final.def $(KUDUS_EXU_BUILD)/final.jpg
kudus_exu-gds: $(KUDUS_EXU_BUILD)/final.gds
kudus_exu-flat: $(KUDUS_EXU_FLAT)
kudus_exu-loops: $(KUDUS_EXU_LOOPS)
kudus_exu-views: $(KUDUS_EXU_VIEWS)

.PHONY: kudus_exu-synth kudus_exu-eco kudus_exu-slew kudus_exu-rules kudus_exu-floorplan kudus_exu-global-place kudus_exu-place kudus_exu-bumps \
  kudus_exu-cts kudus_exu-local-grid kudus_exu-global-route kudus_exu-route kudus_exu-final kudus_exu-gds kudus_exu-flat kudus_exu-views \
  kudus_exu-flat-bad kudus_exu-loops kudus_exu-check-floorplan kudus_exu-check-floorplan-bad kudus_exu-check-cells \
  kudus_exu-check-cells-bad kudus_exu-flat-ports-bad kudus_exu-checks
