# The hold check of the drn_valid scan flop's scan input is taken away.
set_false_path -hold -to [get_pins {drn_valid*/SI}]
