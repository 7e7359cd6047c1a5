# Functional constraints that still take the port budget from the sign-off installation's budget procedures
set_units -time ps -capacitance fF
create_clock -name core_clk -period 1000 [get_ports {core_clk}]
set_propagated_clock [get_clocks {core_clk}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 [get_ports {odu_sof}]
