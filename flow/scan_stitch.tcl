source [file join [file dirname [info script]] common.tcl]
load_design 6_detail_place.odb
read_constraints $root_dir/constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

set block [ord::get_db_block]

# FLOPS BY CLOCK
proc flops_of {clock} {
  set insts {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fail "[$inst getName] on $clock is no scan flop"
    }
    lappend insts $inst
  }
  return $insts
}
set core_flops [flops_of core_clk]
set reg_flops [flops_of reg_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops != [llength $core_flops] + [llength $reg_flops]} {
  fail "$scan_flops scan flops, but [llength $core_flops] on core_clk and [llength $reg_flops] on reg_clk"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN ORDER
# The core flops are cut into vertical stripes of equal count, one chain each. A chain runs
# down the west half of its stripe and back up the east half, so that it starts and ends
# near the scan pins on the north edge.
proc order_stripe {flops} {
  set placed {}
  foreach inst $flops {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $placed 0 $half-1]]
  set up [lsort -integer -increasing -index 2 [lrange $placed $half end]]
  set order {}
  foreach entry [concat $down $up] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a
# scan output unsynchronized. The last such flop changes places with the nearest other one.
proc end_away_from_first_stage {chain} {
  global sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.${sync_first_stage}* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    fail "a chain holds only synchronizer first stages"
  }
  set last [lindex $chain end]
  lset chain end [lindex $chain $index]
  lset chain $index $last
  return $chain
}

set core_chain_count [expr {$scan_chain_count - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list $inst [lindex [centre $inst] 0]]
}
set by_x [lsort -integer -index 1 $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set end [expr {($chain + 1) * [llength $by_x] / $core_chain_count}]
  set stripe {}
  foreach entry [lrange $by_x $start $end-1] {
    lappend stripe [lindex $entry 0]
  }
  lappend chains [end_away_from_first_stage [order_stripe $stripe]]
  set start $end
}
lappend chains [end_away_from_first_stage [order_stripe $reg_flops]]

# STITCHING
# Each flop's QN feeds the next SI. Each scan port has a buffer of its own at the core's edge
# beside its pin, like the other ports. The output buffer takes over the scan output from the
# RTL's tie-low, which is removed once it drives nothing.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $port_buffer]

proc port_buffer {port name} {
  global block core dbu buffer_master
  set pin [[lindex [$port getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $dbu)}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set tie_nets {}
set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  puts $report "chain $chain [llength $flops] flops [$scan_in getName] -> [$scan_out getName]"

  set input_buffer [port_buffer $scan_in scan_in${chain}_buffer]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  }
  [$input_buffer findITerm A] connect $port_net
  set previous [net_of [$input_buffer findITerm Y] scan_chain${chain}_in]

  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[$inst getId]"]
    puts $report "  [string map {\\ {}} [$inst getName]]"
  }

  set output_buffer [port_buffer $scan_out scan_out${chain}_buffer]
  [$output_buffer findITerm A] connect $previous
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    lappend tie_nets $tie_net
  }
  $scan_out connect [net_of [$output_buffer findITerm Y] scan_chain${chain}_out]
}
close $report

foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# REPAIR
# The chains load every QN a little more, so the short setup repair of the placement stage
# is repeated before the new cells are legalized.
estimate_parasitics -placement
repair_design
if {$place_repair_iterations > 0} {
  repair_timing -setup -setup_margin $place_setup_margin_ps -max_iterations $place_repair_iterations
}
global_connect
detailed_placement

# CHECKS AND REPORTS
check_constraints
check_supplies
check_placement
estimate_parasitics -placement

set paths $report_dir/place_paths.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $paths
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 >> $paths
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "setup violations [sta::endpoint_violation_count max]"
close $summary
report_design_area >> $report_dir/place_summary.txt
report_design_area
source [file join [file dirname [info script]] units.tcl]
report_units $report_dir/place_units.txt
report_worst_slack -max
report_tns

write_checkpoint 7_place.odb
write_verilog $build_dir/7_place.v
