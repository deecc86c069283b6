lassign $argv out_dir sdc tile_lib
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# slow corner, LVT first so that flops and clock buffers come out LVT, then the tile's view
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $tile_lib

# flops without a scan twin, the scan flops themselves, and the stock bars
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# The reset copies in front of the tiles are equal by design and must stay apart. Registers keep
# their names, so that the equivalence proofs pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top kudus_exu {*}$rtl_files
link_design kudus_exu
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages
report_results
report_design_area
report_cell_usage

write_netlist $out_dir/1_synth.v
write_hints $out_dir/hints
