set_effort high
set_opt_config -default_max_fanout 16
