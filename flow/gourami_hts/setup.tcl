# Gourami-HTS layout settings

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
foreach lib_script [glob [file join $flow_dir lib *.tcl]] {
  source $lib_script
}

set design gourami_hts
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set layout_dir $::env(LAYOUT_DIR)
set report_dir [file join $layout_dir reports]
file mkdir $report_dir

# Inputs
set netlist $::env(DESIGN_NETLIST)
set sdc_files $::env(DESIGN_SDC)
set upf_file [file join $flow_dir gourami_hts.upf]

# Libraries
set tech_lef [file join $platform_dir lef asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_256x34 fakeram7_128x64}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_lefs [file join $platform_dir lef $master.lef]
}

# Liberty for each corner; the SRAMs have one view, which serves both
proc corner_liberty {process} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files [file join $::platform_dir lib NLDM asap7sc7p5t_[format $group $vt $process]]
    }
  }
  foreach master $::macro_masters {
    lappend files [file join $::platform_dir lib NLDM $master.lib]
  }
  return $files
}
set liberty_files [corner_liberty SS]
set timing_corners {ss SS ff FF}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Domains
set aon_instance u_aon
set core_instance u_core
set aon_region_name aon
# Each clamp is a library AND2 with the switched signal on A and the enable on B
set clamp_data_pin A
set aon_power_net VDD
set core_power_net VDD_SW
set ground_net VSS

# Floorplan
set target_utilization 0.56
set utilization_tolerance 0.04
set repair_allowance 0.08
set die_aspect 2.0
# Outline fixed at RTL freeze: the routed design's cells, taps and SRAMs at 56%, see the floorplan document
set die_size {272.16 136.08}
set core_margin 1.08
set aon_max_density 0.50
# The strip is sized below its limit, because the reg_clk tree and hold repair add cells there after placement
set aon_plan_density 0.46
set aon_gap 1.08
set stack_gap 0.96
set macro_row_halo 2.16
set macro_pin_halo 1.08
set back_channel 1.08
set channel_weights {decode 4 hop 3 desc 1.5}
set pin_layers {M4 M6}
set tap_distance 25

# Scan
set scan_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
set scan_enable_port scan_en
set test_ports {scan_en test_mode}
set scan_stitched 1

# Power grid
set bump_pitch 50.0
set bump_pad 16.0
set pad_bars {-6.0 0.0 6.0}
set vdd_bump {0 1}
set switched_parity 0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 21.6
set m7_pitch_aon 5.4
set m7_offset 1.0
set v6_cut_pitch 0.078
set m8_width 1.6
set m9_width 1.6
set top_spacing 1.0
set v7_cut_pitch 0.1
set v8_cut_pitch 0.114

# Early grid analysis
set supply_voltage 0.63
set ir_limit_pct 2.4
set logic_power_density 0.002
set ir_load_pitch 5.4
set sram_power_mw {fakeram_256x64 3.0 fakeram7_256x32 2.0 fakeram7_256x34 2.0 fakeram7_128x64 2.0}
set grid_resistance {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}

# Placement
set min_signal_layer M2
set max_signal_layer M7
set place_density 0.62
set place_seed 1
set place_input [expr {$scan_stitched ? "4_stitch" : "4_global"}]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set port_buffer BUFx2_ASAP7_75t_R

# Clock trees
set clock_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 25
set port_skew_limit 30
set sram_skew_limit 30

# Timing repair, in ps, and electrical margins in percent of the limits
set setup_margin 5
set hold_margin 15
set eco_hold_margin 5
set slew_margin 10
set cap_margin 10

# Routing
set min_clock_layer M4
set route_threads 8
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
