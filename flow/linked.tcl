# Cell choice and wire models, once the design is linked

# DFFHQx4 has no scan twin, and the RVT cells stay out of the netlist.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R}]

# wire models
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
