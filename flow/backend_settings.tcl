# Settings after placement

source [file join [file dirname [info script]] settings.tcl]

# Threads
# Runs repeat only at a fixed thread count, so the count is pinned here.
set backend_threads [env_or PNR_THREADS 8]

# Scenes
# Repair and reports run in both modes at the slow and fast corners together; the
# typical corner is read only for its own hand-off view. The shift mode leaves scan_en free,
# so it times the shift cycles, the capture cycle and the scan_en pins.
set shift_sdc [env_or PNR_SHIFT_SDC [file join $root constraints otu4_tx_shift_1_3.sdc]]
set repair_scenes {func_ss func_ff shift_ss shift_ff}
set corner_process {ss SS ff FF tt TT}
set corner_library_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc corner_cell_libs {corner} {
  set process [dict get $::corner_process $corner]
  set libs {}
  foreach vt $::vt_flavours {
    dict for {group date} $::corner_library_dates {
      set pattern [file join $::platform_dir lib NLDM asap7sc7p5t_${group}_${vt}VT_${process}_nldm_${date}.lib*]
      set found [glob -nocomplain $pattern]
      if {[llength $found] != 1} {
        error "views: [llength $found] files match $pattern"
      }
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

# SRAM views are typical only and serve every corner, derated by the constraints.
proc macro_libs {} {
  set libs {}
  foreach master $::macro_masters {
    lappend libs [file join $::platform_dir lib NLDM $master.lib]
  }
  return $libs
}

proc corner_libs {corner} {
  return [concat [corner_cell_libs $corner] [macro_libs]]
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach master $::macro_masters {
    read_lef [file join $::platform_dir lef $master.lef]
  }
}

# Read the kit at the slow and fast corners, named as the functional scenes
proc read_repair_views {} {
  define_corners func_ss func_ff
  read_physical_views
  foreach corner {ss ff} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner func_$corner $lib
    }
  }
}

# Read the modes given; the functional mode stays the mode of commands
# The shift scenes are made before the shift constraints are read, because port budgets
# are taken from the clock arrival in the mode's own scenes as the file is read.
set shift_scenes_defined 0
proc read_modes {modes} {
  read_sdc -mode func $::func_sdc
  if {"shift" in $modes} {
    if {!$::shift_scenes_defined} {
      set_mode shift
      define_scene shift_ss -mode shift -liberty [corner_libs ss]
      define_scene shift_ff -mode shift -liberty [corner_libs ff]
      set ::shift_scenes_defined 1
    }
    read_sdc -mode shift $::shift_sdc
  }
  set_mode func
  set ::repair_scenes [expr {"shift" in $modes ? {func_ss func_ff shift_ss shift_ff} : {func_ss func_ff}}]
}

# Open a stage database in the modes given
proc open_stage {stage modes} {
  set_thread_count $::backend_threads
  read_repair_views
  read_db [stage_file $stage odb]
  read_modes $modes
  source [file join $::platform_dir setRC.tcl]
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::repair_dont_use
}

# Clock tree cells
# Super-low-Vt buffers keep the insertion under the limits; there are about a thousand of
# them, well inside the SLVT share. The lane leaves use one large buffer each, so that the
# 40 output flops and the forwarded clock share one net.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set lane_leaf_buffer BUFx12f_ASAP7_75t_SL
set sram_leaf_buffer BUFx12f_ASAP7_75t_SL
set scan_clock_buffer BUFx12f_ASAP7_75t_SL
set scan_delay_cell BUFx2_ASAP7_75t_R
set axi_scan_tolerance 15
set clock_cluster_size 32
set clock_cluster_diameter 40

# Clock tree limits, in ps
set clock_skew_limit 80
set clock_skew_aim 60
set clock_slew_aim 70
set insertion_limit {core_clk 350 ser_clk 350 axi_clk 420}
set core_axi_offset_limit 40
set lane_spread_limit 60
set lane_clock_spread_limit 200

# Clock structure, by instance name
set core_clock_root_pin u_clock_reset.u_core_clk_mux.u_mux/Y
set ser_clock_root_pin u_clock_reset.u_ser_clk_mux.u_mux/Y
set axi_clock_root_pin u_clock_reset.u_axi_clk_mux.u_mux/Y
set axi_divider_pattern u_clock_reset.axi_div_q*
set axi_clock_buffer u_clock_reset.u_axi_clk_buf.u_buf
set axi_divider_master DFFHQNx2_ASAP7_75t_SL
set axi_buffer_master BUFx4f_ASAP7_75t_SL
set axi_mux_master AO22x2_ASAP7_75t_SL
set axi_inverter_master INVx3_ASAP7_75t_SL
set scan_delay_limit 16

# Timing repair margins, in ps
# The block keeps 10 ps of hold at FF for the few ps by which it reads worse inside the chip.
# Repair runs on the flow's own extraction, which reads hold up to 4.8 ps better than sign-off's
# (scripts/extraction_gap.py on run R06: worst gap over 4,800 FF hold endpoints in both modes),
# so every repair aims 5 ps above the block's margin.
set setup_margin 5
set hold_margin 10
set extraction_hold_gap 5
set repair_hold_margin [expr {$hold_margin + $extraction_hold_gap}]
set hold_buffer_percent 30

# Hold cells, smallest first
# Each hold cell is swapped down to the smallest of these that still meets the repair target,
# because a repair picks one cell for all its ends. Hold repair keeps the setup margin and the
# extraction gap, since HB4xp67 adds 75 to 100 ps at SS.
set hold_cell_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_margin [expr {$setup_margin + $extraction_hold_gap}]

# Hold target of the ECO stage
# The ECO repairs only the ends that miss, and its own new wires took them from 15.0 ps to
# 14.3 ps once extracted (run R09), so it aims 2 ps higher.
set eco_hold_margin [expr {$repair_hold_margin + 2}]

# Setup bar
# The layout keeps 100 ps of setup slack, so its repairs aim the flow's margin above that bar,
# and hold repair keeps the gap on top.
set setup_margin [expr {100 + $setup_margin}]
set hold_setup_margin [expr {$setup_margin + $extraction_hold_gap}]

# Slew and load margins of the ECO's design repair, in percent of the Liberty limits
set eco_slew_margin 10
set eco_cap_margin 10

# Routing
set route_layer_adjustment 0.10
set route_seed 0
set route_end_iteration 64
set fill_masters {}
foreach vt {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Hand-off
set handoff_dir [env_or PNR_HANDOFF_DIR [file join $root build handoff]]
set extraction_rules [file join $platform_dir rcx_patterns.rules]
source [file join $root flow hold_repair.tcl]
