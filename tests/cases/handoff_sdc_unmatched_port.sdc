# Load on a port that the hand-off netlist lacks
set_load -pin_load 10.000000 [get_ports {odu_start}]
