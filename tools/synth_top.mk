# synth_top OUT_DIR,SDC,TILE_LIB,RTL_FILES,LOG: the top with the tile as a cell of its Liberty view
synth_top = cd $(1) && $(SYNTH_EXE) $(TOOLS_DIR)/synth_top.tcl $(abspath $(1)) $(abspath $(2)) \
  $(abspath $(3)) $(abspath $(4)) > $(abspath $(5)) 2>&1
