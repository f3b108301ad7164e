# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [expr {[info exists env(FLOW_BUILD)] ? $env(FLOW_BUILD) : "$root_dir/build/flow"}]
set report_dir $build_dir/reports
set num_threads [expr {[info exists env(NUM_THREADS)] ? $env(NUM_THREADS) : 4}]
set design sinr

# PLATFORM
set platform_dir $env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram7_256x32
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib

# Liberty is unzipped under the build folder by the Makefile.
proc corner_libs {threshold corner} {
  global build_dir
  lsort [glob $build_dir/lib/asap7sc7p5t_*_${threshold}VT_${corner}_nldm_*.lib]
}
set slow_libs [corner_libs L SS]
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}

# SYNTHESIS
set clock_period_ps 941
set inv_interval [expr {[info exists env(INV_INTERVAL)] ? $env(INV_INTERVAL) : ""}]
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set synth_dont_use_cells [concat $dont_use_cells {SDF* ICG*}]
set wrapper_modules {sinr_gated_register sinr_clock_gate sinr_sync sinr_reset_sync sinr_sram}

# SCAN
set scan_enable_port scan_en
set scan_chain_count 16
set core_clock_port clk
set reg_clock_port reg_clk
set sync_first_stage first_stage

# FLOORPLAN
set core_utilization 0.46             ;# at RTL freeze, the most a later netlist may fill
set core_width_um 226.80             ;# outline frozen at RTL freeze
set core_height_um 151.20
set aspect_width 3
set aspect_height 2
set core_margin 4.32                 ;# 16 rows, room for the pins to reach the core
set site asap7sc7p5t
set column_a {u_sram_a0 u_sram_a1}
set column_b {u_sram_b0 u_sram_b1}
set column_gap 16.0
set macro_stack_gap 0.27              ;# one row between SRAMs in a column
set macro_halo 2.16                  ;# 8 rows
set macro_rows_min 14.0
# Pins by edge, each group spread over a fraction of its edge from the west or south end.
set pin_sides {
  clk       south 0.00 0.05
  rst_n     south 0.00 0.05
  s_axis_*  west  0.00 1.00
  m_axis_*  east  0.00 1.00
  reg_*     south 0.50 1.00
  scan_*    north 0.00 1.00
}
# The pins use M5 and M6 so that the west ones pass over the SRAMs' M1 to M4 obstructions.
set pin_layer_horizontal M6
set pin_layer_vertical M5

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set supply_pin_layer M7

# ROUTING LAYERS
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M2

# PLACEMENT
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set place_setup_margin_ps 10         ;# what legalization takes back after repair
set place_repair_iterations [expr {[info exists env(PLACE_REPAIR_ITERATIONS)] ? $env(PLACE_REPAIR_ITERATIONS) : 1000}]
