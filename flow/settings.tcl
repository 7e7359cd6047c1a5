# Layout settings for otu4_tx

set root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set design otu4_tx

# Inputs and outputs
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set netlist [env_or PNR_NETLIST [file join $root build syn otu4_tx.v]]
set func_sdc [env_or PNR_SDC [file join $root constraints otu4_tx_func.sdc]]
set out_dir [env_or PNR_OUT_DIR [file join $root build pnr]]
file mkdir $out_dir

# Outline: a square of this side with its top-right quarter cut out as the notch.
# The side is set from the synthesized area at 54 % over the L.
set die_side [env_or PNR_DIE_SIDE 237.6]
set notch_corner [expr {$die_side / 2.0}]
set core_margin 2.16

# Kit views at the slow corner
set vt_flavours {R L SL}
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
set cell_libs {}
foreach vt $vt_flavours {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
  }
}
set row_buffer_master fakeram_256x128
set lane_bank_master fakeram7_64x256
set macro_masters [list $row_buffer_master $lane_bank_master]

# Cells the flow places
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set port_buffer_master BUFx4_ASAP7_75t_R
set lockup_master DLLx1_ASAP7_75t_R
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set notch_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set notch_band_layers {M1 M2 M3 M4 M5 M6 M7}

# Macro keep-outs
set macro_halo 2.0
set pin_channel 12.0

# Scan
set scan_chain_count 8
# Eight chains of at most 2,200 flops hold the 17,100 scan flops that synthesis gives
set scan_chain_limit 2200

# Stage databases
proc stage_file {name ext} {
  return [file join $::out_dir $name.$ext]
}

# Read the kit, the macros and the slow-corner timing views
proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [file join $::platform_dir lef $master.lef]
  }
  foreach lib $::cell_libs {
    read_liberty $lib
  }
  foreach master $::macro_masters {
    read_liberty [file join $::platform_dir lib NLDM $master.lib]
  }
}

# Run a tool-specific hook if one is given
proc flow_hook {name} {
  set hook_dir [env_or FLOW_HOOK_DIR ""]
  if {$hook_dir eq ""} {
    return
  }
  set hook [file join $hook_dir $name.tcl]
  if {[file exists $hook]} {
    puts "flow: hook $hook"
    uplevel #0 [list source $hook]
  }
}

# Nets from each lane output flop to its data pin
# Any cell added there would move the pin against the lane's other pins and its forwarded clock,
# so the nets are kept from every repair. The lane pins' hold in shift is met at the ser_clk
# mux's scan input instead (eco.tcl).
proc lane_output_nets {} {
  set nets {}
  foreach port [get_ports {lane*_data[*]}] {
    set net [sta::find_net [get_full_name $port]]
    for {set depth 0} {$depth < 4} {incr depth} {
      lappend nets $net
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }

      # Go back through buffers and inverters only, so the flop ends the walk
      set cell [get_cells -of_objects $driver]
      set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
      if {[llength $inputs] != 1} {
        break
      }
      set net [get_nets -of_objects $inputs]
    }
  }
  return $nets
}
