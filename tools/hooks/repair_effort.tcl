# laypnr prices area against period in setup repair, and by default stops
# once a step gains less than it costs. The tile has room, so repair may
# spend $area_per_period percent of area for each percent of the period,
# and closes the ends that are within reach when others are not.
set_opt_config -area_per_period $::area_per_period -close_reachable 1
