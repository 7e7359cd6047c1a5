# otu4_tx scan shift and capture constraints, release 1.3

# Units are ps and fF, as in the kit's Liberty.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Scan clock
# Every clock mux selects scan_clk in this mode, so it is the only clock.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Clock tree
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays carry a 10 % derate to stand in for the slow and fast corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Test mode
# test_mode puts scan_clk on every clock root and is static while the tester runs.
set_case_analysis 1 [get_ports test_mode]

# scan_en is left free, so that one mode times the shift cycles and the capture cycle between them.
# A constant 1 on a clock gate's SE disables the kit's unconditioned CLK to GCLK arc, which would
# leave every flop behind a gate without a rising scan_clk edge. scan_en itself is timed from the
# port into the SE pin of every scan flop and every clock gate.

# Scan ports
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports
# The tester drives and strobes every other data port on scan_clk while it shifts, so these take the
# scan budget. The forwarded clock ports carry scan_clk itself in this mode and are strobed likewise.
set functional_inputs [get_ports {odu_data[*] odu_valid odu_sof s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*]
                                  s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid
                                  s_axi_rready}]
set functional_outputs [get_ports {odu_ready axi_phase s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
                                   s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid lane*_data[*]
                                   fwd_clk[*]}]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# Reset inputs
# The resets stay asynchronous in shift and keep their functional bound.
set reset_inputs [get_ports {core_rst_n axi_rst_n ser_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
