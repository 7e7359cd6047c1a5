# Deliberately bad constraints: axi_clk is declared asynchronous to core_clk, so no path between them is timed

source [file join [file dirname [info script]] .. .. constraints otu4_tx_func.sdc]

# Cut the divided clock from its source
set_clock_groups -asynchronous -group [get_clocks core_clk] -group [get_clocks axi_clk]
