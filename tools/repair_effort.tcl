set_effort high
set_opt_config -default_max_fanout 16
set_opt_config -area_per_period 20
