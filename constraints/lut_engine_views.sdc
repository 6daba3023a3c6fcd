# TIMING VIEWS

# The top's timing views take the function mode's constraints but its input
# drivers, which the chip sets itself. A model would count the driving cell
# into every arc, the clock ports' too.
set views_file [open constraints/lut_engine.sdc]
set views_common [lsearch -all -inline -not -regexp [split [read $views_file] \n] {^\s*set_driving_cell\M}]
close $views_file
set views_file [open constraints/lut_engine_func.sdc]
set views_mode [read $views_file]
close $views_file
eval [string map [list "source constraints/lut_engine.sdc" [join $views_common \n]] $views_mode]
