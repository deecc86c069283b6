SCAN_BUILD := build/scan
SCAN_CELLS := $(SCAN_BUILD)/cells.f
SCAN_CHECK := tests/scan/scan_shift_check.sv

# netlists after placement, or SCAN_STAGE=final for the routed ones
SCAN_STAGE ?= 3_place
EXU_PIPE_SCAN_NETLIST := $(EXU_PIPE_BUILD)/$(SCAN_STAGE).v
KUDUS_EXU_SCAN_NETLIST := $(KUDUS_EXU_BUILD)/$(SCAN_STAGE).v

# The kit models RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones renamed.
SCAN_KIT_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v
$(SCAN_CELLS): $(SCAN_KIT_MODELS)
	rm -rf $(SCAN_BUILD)/cells && mkdir -p $(SCAN_BUILD)/cells
	for vt in R L SL; do \
	  for model in $(SCAN_KIT_MODELS); do \
	    copy=$(abspath $(SCAN_BUILD))/cells/$${vt}_$$(basename $$model); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $$copy; \
	    echo "-v $$copy"; \
	  done; \
	done > $@.tmp
	mv $@.tmp $@

scan_flops = $$(grep -cE '^\s*SDFH' $(1))

# scan_run LEVEL,NETLISTS,FLOPS,LOG
define scan_run
	$(call scan_sim,$(SCAN_CELLS),$(SCAN_CHECK) tests/scan/$(1)_scan_tb.sv $(2),$(1)_scan_tb,+scan_flops=$(3),$(4)) \
	  || { tail -n 20 $(4); exit 1; }
	grep -E '^(chain|chains|SCAN)' $(4)
	grep -q '^SCAN PASS $(1)' $(4)
endef

exu_pipe-scan: $(SCAN_CELLS) $(SCAN_CHECK) tests/scan/exu_pipe_scan_tb.sv $(EXU_PIPE_SCAN_NETLIST)
	$(call scan_run,exu_pipe,$(EXU_PIPE_SCAN_NETLIST),$(call scan_flops,$(EXU_PIPE_SCAN_NETLIST)),$(SCAN_BUILD)/exu_pipe.log)

# the top's chains run through four tiles each
KUDUS_EXU_SCAN_FLOPS = $$(( $(call scan_flops,$(KUDUS_EXU_SCAN_NETLIST)) \
  + $$(grep -cE '^\s*exu_pipe\s' $(KUDUS_EXU_SCAN_NETLIST)) * $(call scan_flops,$(EXU_PIPE_SCAN_NETLIST)) ))
kudus_exu-scan: $(SCAN_CELLS) $(SCAN_CHECK) tests/scan/kudus_exu_scan_tb.sv $(KUDUS_EXU_SCAN_NETLIST) \
  $(EXU_PIPE_SCAN_NETLIST)
	$(call scan_run,kudus_exu,$(KUDUS_EXU_SCAN_NETLIST) $(EXU_PIPE_SCAN_NETLIST),$(KUDUS_EXU_SCAN_FLOPS),$(SCAN_BUILD)/kudus_exu.log)

# the bench must fail on a tile whose chain is cut at one flop
EXU_PIPE_SCAN_BROKEN := $(SCAN_BUILD)/exu_pipe_broken.v
exu_pipe-scan-bad: $(SCAN_CELLS) $(SCAN_CHECK) tests/scan/exu_pipe_scan_tb.sv $(EXU_PIPE_SCAN_NETLIST)
	tests/cases/scan/break_chain.py $(EXU_PIPE_SCAN_NETLIST) $(EXU_PIPE_SCAN_BROKEN)
	! $(call scan_sim,$(SCAN_CELLS),$(SCAN_CHECK) tests/scan/exu_pipe_scan_tb.sv $(EXU_PIPE_SCAN_BROKEN),exu_pipe_scan_tb,\
	  +scan_flops=$(call scan_flops,$(EXU_PIPE_SCAN_NETLIST)),$(SCAN_BUILD)/exu_pipe_bad.log)
	grep -E '^(chain|chains|SCAN)' $(SCAN_BUILD)/exu_pipe_bad.log
	grep -qE '^chain [0-9]+: .*FAIL$$' $(SCAN_BUILD)/exu_pipe_bad.log
	grep -q '^SCAN FAIL exu_pipe' $(SCAN_BUILD)/exu_pipe_bad.log

.PHONY: exu_pipe-scan kudus_exu-scan exu_pipe-scan-bad
