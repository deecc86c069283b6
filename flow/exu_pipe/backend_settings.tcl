# Port buffers are LVT, because the default SLVT buffer on all 1,200 ports
# takes a sixth of the SLVT share before repair starts.
set port_buffer BUFx2_ASAP7_75t_L

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set clock_max_sink_slew 70

# Hold repair stops 6 ps above the 8 ps uncertainty, because hold inside a
# tile reads 4 to 6 ps worse in flat timing of the whole cluster.
set hold_margin 6
set setup_margin 10
set hold_buffer BUFx2_ASAP7_75t_R

# Setup repair may spend 20% of area for each 1% of the period, because the
# tile has room at 52% utilization and the loops miss by 3 to 6%.
set area_per_period 20

# global route
set route_adjustment 0.25

# Rows are filled after routing with plain fillers of every threshold, which
# have no metal beyond the rails, because decap cells put in then can break
# spacing to wires.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# SLVT cells with this much setup slack go back to LVT after the ECO, most slack first, until the
# share below is reached
set vt_swap_slack 50
set vt_target_share 0.30
