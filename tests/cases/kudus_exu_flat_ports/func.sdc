# Port budgets that the layout cannot meet, for the check of port paths in flat timing: the
# constraints of mode func, then a dispatch input budget of 1000 ps in place of 445 ps, and an
# earliest outside delay of -600 ps on the register file outputs in place of 0.
source constraints/kudus_exu.func.sdc
set_input_delay {*}$outside -max 1000 $dispatch_in
set_output_delay {*}$outside -min -600 $register_out
