lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(FLOW_THREADS)

# slow corner, all three thresholds
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# Flops without a scan twin are barred, and so are the scan flops, which
# layout puts in. Flops stay LVT, like the clock buffers.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL *x1p*_ASAP7* *xp*_ASAP7*}

# registers keep their names and stay apart, so that the equivalence proofs pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay as written
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

synthesize -stages $out_dir/stages
report_results
report_design_area
report_checks -group_path_count 40 -format end
report_checks -path_count 1

write_netlist $out_dir/1_synth.v
write_hints $out_dir/hints
