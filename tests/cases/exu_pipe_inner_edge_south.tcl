source flow/exu_pipe/settings.tcl
set inner_edge south
