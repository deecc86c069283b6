SHELL := /bin/bash
.DEFAULT_GOAL := test

SIGNOFF ?= signoff
SIGNOFF_BUILD := build/signoff
# make signoff SIGNOFF_RUN_FLAGS=--record renews runs/signoff.csv from the whole runs
SIGNOFF_RUN_FLAGS ?=

include tools/tools.mk
include flow/exu_pipe.mk
include flow/kudus_exu.mk
include murphi/model.mk
include scripts/scan.mk

# function checks of each level: lock, design description, bench and mutants
function-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_BUILD)/$*.function

# both levels' function checks side by side: each took 7 to 10 minutes alone, most of it in
# simulation, and they share no file
functions:
	$(MAKE) -j2 function-exu_pipe function-kudus_exu

# constraints and taps of each level before routing
early-exu_pipe: $(EXU_PIPE_BUILD)/placed.def
	$(SIGNOFF) run signoff/exu_pipe.toml --early $< --out $(SIGNOFF_BUILD)/exu_pipe.early

early-kudus_exu: $(KUDUS_EXU_BUILD)/placed.def
	$(SIGNOFF) run signoff/kudus_exu.toml --early $< --out $(SIGNOFF_BUILD)/kudus_exu.early

# in CI the top is not placed: its synthesized netlist, on views of the placed tile
early-kudus_exu-synth:
	$(MAKE) exu_pipe-views-placed
	$(MAKE) kudus_exu-synth
	$(SIGNOFF) run signoff/kudus_exu.toml --early $(KUDUS_EXU_BUILD)/1_synth.v --out $(SIGNOFF_BUILD)/kudus_exu.early

# four-state simulation: no control output unknown after reset
XPROP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
xprop:
	mkdir -p build/xprop
	$(call xprop_sim,$(XPROP_FILES) tests/xprop/kudus_exu_xprop_tb.sv,build/xprop/rtl.log)

# the same test must fail on a top whose load wake register has no reset
xprop-bad:
	mkdir -p build/xprop
	! $(call xprop_sim,$(filter-out rtl/kudus_load.sv,$(XPROP_FILES)) tests/cases/xprop_no_reset/kudus_load.sv \
	  tests/xprop/kudus_exu_xprop_tb.sv,build/xprop/bad.log)
	grep -q 'XPROP FAIL' build/xprop/bad.log

# both levels to GDS, sign-off of each, then the project's own checks
signoff:
	$(MAKE) exu_pipe-final exu_pipe-views
	status=0; \
	$(MAKE) exu_pipe-signoff || status=1; \
	$(MAKE) kudus_exu-gds kudus_exu-views || status=1; \
	$(SIGNOFF) run signoff/kudus_exu.toml $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_BUILD)/kudus_exu || status=1; \
	$(MAKE) -k exu_pipe-checks exu_pipe-power-ratio power-ratio-bad kudus_exu-checks kudus_exu-flat kudus_exu-loops \
	  ir-total ir-total-bad || status=1; \
	$(MAKE) -k SCAN_STAGE=final exu_pipe-scan kudus_exu-scan || status=1; \
	exit $$status

# power of the virus against the sustained workload, on the routed tile
# The tile's whole run measures the virus, which is its sign-off workload.
exu_pipe-power-ratio: $(EXU_PIPE_BUILD)/final.def
	$(SIGNOFF) run signoff/exu_pipe.toml --only power -D power_run=test=workload --out $(SIGNOFF_BUILD)/exu_pipe.power_workload
	python3 scripts/power_ratio.py --min-ratio 1.3 --virus $(SIGNOFF_BUILD)/exu_pipe/report.json \
	  --workload $(SIGNOFF_BUILD)/exu_pipe.power_workload/report.json

# the ratio check fails on a virus that draws no more than the workload
power-ratio-bad:
	! python3 scripts/power_ratio.py --min-ratio 1.3 --virus tests/cases/power/virus_weak.json \
	  --workload tests/cases/power/workload.json

# Static drop of both levels added per rail, at 1.25 times the virus power, against the
# specification's 3%
IR_TOTAL = python3 scripts/ir_total.py --scale 1.25 --limit-pct 3.0
ir-total:
	$(IR_TOTAL) --tile $(SIGNOFF_BUILD)/exu_pipe/report.json --top $(SIGNOFF_BUILD)/kudus_exu/report.json

# and must fail on a top report that gives no drop for VSS
ir-total-bad:
	! $(IR_TOTAL) --tile tests/cases/ir/tile.json --top tests/cases/ir/top_without_vss.json > build/ir_total_bad.log
	grep -q 'no drop for VSS' build/ir_total_bad.log

# per-rail maps of the static drop from each level's sign-off run, for doc/images
IR_LIMIT_exu_pipe := 0.5
IR_LIMIT_kudus_exu := 1.9
ir-map-%:
	python3 scripts/ir_map.py $(SIGNOFF_BUILD)/$*/ir/VDD.voltage.csv doc/images/$*_ir_vdd.png --supply 0.7 --limit-pct $(IR_LIMIT_$*)
	python3 scripts/ir_map.py $(SIGNOFF_BUILD)/$*/ir/VSS.voltage.csv doc/images/$*_ir_vss.png --supply 0.7 --ground --limit-pct $(IR_LIMIT_$*)

# Hot spots of each rail at each level from the sign-off runs, into build/ir_hotspots.txt: the
# windows of the worst drop with the power drawn there, and at the top also the windows of the
# top's own cells, with the tiles' points left out
HOTSPOTS = python3 scripts/ir_hotspots.py --supply 0.7 --window 10 --top 5
ir-hotspots:
	{ for rail in VDD VSS; do \
	    ground=$$([ $$rail = VSS ] && echo --ground); \
	    echo "== exu_pipe $$rail"; \
	    $(HOTSPOTS) $$ground $(SIGNOFF_BUILD)/exu_pipe/ir/$$rail.voltage.csv $(SIGNOFF_BUILD)/exu_pipe/power/instances.tsv || exit 1; \
	  done; \
	  for rail in VDD VSS; do \
	    ground=$$([ $$rail = VSS ] && echo --ground); \
	    run=$(SIGNOFF_BUILD)/kudus_exu; \
	    echo "== kudus_exu $$rail"; \
	    $(HOTSPOTS) $$ground $$run/ir/$$rail.voltage.csv $$run/power/instances.tsv --ir-script $$run/ir/$$rail.tcl || exit 1; \
	    echo "== kudus_exu $$rail, the top's own cells"; \
	    $(HOTSPOTS) $$ground $$run/ir/$$rail.voltage.csv $$run/power/instances.tsv --ir-script $$run/ir/$$rail.tcl \
	      --exclude 'u_pipe[0-7]' || exit 1; \
	  done; } > build/ir_hotspots.txt

# Hand-off views of both levels, copied from the signed-off layouts and from sign-off's
# parasitics, so that make signoff runs first
HANDOFF := build/handoff
CORNERS := SS TT FF
# handoff_level LEVEL,LEF,LIB_STEM
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
$(HANDOFF)/$(1)/$(1).odb: build/$(1)/final.odb
$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
$(HANDOFF)/$(1)/$(1).lef: $(2)
$(HANDOFF)/$(1)/$(1).func.sdc: constraints/$(1).func.sdc
$(HANDOFF)/$(1)/$(1).shift.sdc: constraints/$(1).shift.sdc
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib: $(3)_$(corner).lib
$(HANDOFF)/$(1)/$(1)_$(corner).spef: $(SIGNOFF_BUILD)/$(1)/parasitics/$(corner).spef
)
HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .odb .v .lef .func.sdc .shift.sdc \
  $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))
endef
$(eval $(call handoff_level,exu_pipe,build/exu_pipe/exu_pipe.lef,build/exu_pipe/exu_pipe))
$(eval $(call handoff_level,kudus_exu,build/kudus_exu/kudus_exu.lef,build/kudus_exu/kudus_exu))
$(HANDOFF_FILES):
	mkdir -p $(@D)
	cp $< $@

views: exu_pipe-views kudus_exu-views
	$(MAKE) $(HANDOFF_FILES)

# what CI runs on every landing
test: functions xprop xprop-bad exu_pipe-ci early-exu_pipe early-kudus_exu-synth exu_pipe-scan exu_pipe-scan-bad

.PHONY: test functions signoff views exu_pipe-power-ratio power-ratio-bad ir-total ir-total-bad ir-hotspots xprop xprop-bad early-exu_pipe early-kudus_exu early-kudus_exu-synth
