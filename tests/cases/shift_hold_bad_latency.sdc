# The capture clock of the drn_valid scan flop arrives 400 ps after the clock
# source, later than the tree's own latency by more than the hold slack of its
# scan input at FF.
set_clock_latency 400 [get_pins {drn_valid*/CLK}]
