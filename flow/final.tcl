source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 10_eco.odb

# FILL
# Only filler cells go in after routing. Decap cells carry M1 shapes that can land beside
# routed wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# HAND-OFF DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
write_checkpoint 11_final.odb
write_def $build_dir/11_final.def
set physical_cells [concat $tap_cell $fill_cells]
write_verilog -remove_cells $physical_cells $build_dir/11_final.v
write_verilog -include_pwr_gnd -remove_cells $physical_cells $build_dir/11_final_pg.v

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, so the same parasitics serve both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/11_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/11_final.spef
}
read_clocked_constraints

set summary $report_dir/final_summary.txt
file delete $summary
report_slack $summary "extracted"
set report [open $summary a]
puts $report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $report
report_design_area >> $summary
report_paths $report_dir/final_paths.txt

source [file join [file dirname [info script]] units.tcl]
report_units $report_dir/final_units.txt $report_dir/final_units_instances.tsv
set report [open $summary a]
puts $report "hold buffers by class: [hold_buffer_classes]"
close $report

# SHIFT MODE
read_shift_constraints
set unclocked [count_unclocked]
report_slack $summary "extracted, shift mode"
set report [open $summary a]
puts $report "shift mode: $unclocked flops without a clock arrival"
close $report
if {$unclocked} {
  fail "$unclocked flops have no clock arrival in shift mode"
}
