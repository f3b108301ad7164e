source [file join [file dirname [info script]] settings.tcl]
set checkpoint [expr {[info exists env(CHECKPOINT)] ? $env(CHECKPOINT) : "9_global_route.odb"}]
read_db $build_dir/$checkpoint

# TYPICAL CORNER
# Power is estimated at TT, where sign-off measures it, with the default switching activity,
# so the figure compares checkpoints and runs but is not the workload's.
source $platform_dir/liberty_suppressions.tcl
foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,SLVT}_TT_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $sram_lib
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_extracted_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
read_clocked_constraints
estimate_parasitics -placement
report_power > $report_dir/[file rootname $checkpoint]_power.txt
