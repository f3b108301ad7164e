source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# LIBRARIES BY CORNER
load_corners 8_cts.odb
read_clocked_constraints
set_extracted_rc

# ROUTING LAYERS
# M1 holds the cells' pins and rails and takes no routing. With the usual reserves (0.5 on
# M2, 0.35 on M3, 0.2 above), the trial route (r08) put 85% of its wire on M2 to M4 and 2 mm
# on M7, and ended its first pass with 31,906 violations, a quarter of them end-of-line
# keep-outs on M2. M2 and M3 therefore keep more of their tracks for pin access and the
# vias up to the straps, and long nets are pushed to M5 to M7.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4 0.35
set_global_routing_layer_adjustment M5-$max_signal_layer 0.15

estimate_parasitics -placement

# FANOUT OF THE ENABLE TREES
# Fanout is held to 32 on the scan-enable tree and the clock gates' enable nets only,
# because r10's scan-enable nets into the Gram register file drove 94 pins each over more
# than 100 um of wire, and their far pins read up to 398 ps of slew once extracted, where
# the estimate had let them pass. The gate copies' enables did the same in r16: 76 pins
# over 48 by 35 um read 373 ps at FF. Held on the whole design (r11), the limit also put
# BUFx3 fanout buffers into the correlator's select nets and cost 12 ps of setup there, so
# every other net over the limit is kept out of that repair and is repaired for slew and
# capacitance alone.
# The limit is a structure, not a parasitic estimate, so it is repaired here on placement.
# Repaired on the global routes inside an incremental session, it stopped global routing
# with an edge usage of 65535 at (95, 8) um in three different trees (GRT-0229, r15).
proc scan_enable_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        lappend queue $output_net
      }
    }
  }
  return $nets
}
proc gate_enable_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm ENA] getNet]
    while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
      dict set nets [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $nets
}
set max_enable_fanout 32
set scan_enable [scan_enable_nets]
set gate_enable [gate_enable_nets]
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[dict exists $scan_enable [$net getName]] || [dict exists $gate_enable [$net getName]]} continue
  if {[llength [$net getITerms]] > $max_enable_fanout + 1} {
    lappend held_nets [sta::find_net [$net getName]]
  }
}
puts "scan-enable tree: [dict size $scan_enable] nets; gate enables: [dict size $gate_enable] nets; [llength $held_nets] other nets over the fanout limit held out"
set_dont_touch $held_nets
set_max_fanout $max_enable_fanout [current_design]
repair_design -slew_margin 20 -cap_margin 10
unset_dont_touch $held_nets
set_max_fanout 100000 [current_design]
detailed_placement

# GLOBAL ROUTING
# Congestion is let through so that its report and the timing are written. The stage then
# fails on any overflow, and leaves no checkpoint.
set congestion $report_dir/global_route_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $congestion -verbose

# REPAIR ON ROUTED ESTIMATES
# The placement estimate reads long nets short (r04 lost 42 ps here), so setup and hold are
# repaired again on the routes' parasitics. Moved and new cells are legalized and only
# their nets are routed again.
# With the extracted RC, near-critical endpoints still moved by up to 14 ps of hold and
# 12 ps of setup at the 1st percentile between this estimate and extraction in r09. In r10,
# with a hold margin of 10 ps, four scan inputs in the Gram register file still missed
# hold at FF by up to 6.2 ps once extracted (0.76 ps at sign-off), so hold is repaired to
# 15 ps. Slew is repaired to 80% of the limit, because extraction put 78 pins on the
# scan-enable tree and one high-fanout select above the limit that the estimate met (r09).
estimate_parasitics -global_routing
# The constraints are read again on the routes' parasitics, because each port budget counts
# from the register nearest the mean clock arrival as the constraints are read, and without
# parasitics that mean read 110 ps early (r13).
read_clocked_constraints
estimate_parasitics -global_routing
set summary $report_dir/global_route_summary.txt
file delete $summary
report_slack $summary "before repair"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 12 -repair_tns 100
repair_timing -hold -hold_margin 15
# Hold buffers on paths that also carry setup took r11 from +12 ps back to -5.6 ps of
# setup, so setup is repaired once more.
repair_timing -setup -setup_margin 12 -repair_tns 100
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion

set overflow 0
if {[file exists $congestion]} {
  set markers [open $congestion]
  foreach line [split [read $markers] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr overflow
    }
  }
  close $markers
}

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_slack $summary "after repair"
set report [open $summary a]
puts $report "congestion markers $overflow"
puts $report "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $report
report_design_area >> $summary
source [file join [file dirname [info script]] units.tcl]
report_units $report_dir/global_route_units.txt
set report [open $summary a]
puts $report "hold buffers by class: [hold_buffer_classes]"
close $report
report_paths $report_dir/global_route_paths.txt
report_worst_slack -max
report_worst_slack -min

if {$overflow} {
  fail "global routing left $overflow congestion markers, listed in $congestion"
}
write_checkpoint 9_global_route.odb
