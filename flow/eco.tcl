source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

load_corners 10_route.odb
set block [ord::get_db_block]

# Repair estimates the nets that it changes from these until they are extracted again.
set_extracted_rc

# EXTRACTED TIMING
# The route was extracted in a session of its own (flow/extract.tcl), because extraction in
# this one would rewrite every wire and drop the router's patches before the patch route.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_route.spef
}

# The constraints are read on the extracted route, as at sign-off, because the port
# budgets count from the register nearest the mean clock arrival when they are read.
# Read without parasitics, the mean was 110 ps early and the port paths 12 ps loose (r12).
read_clocked_constraints

set summary $report_dir/eco_summary.txt
file delete $summary
report_slack $summary "routed, extracted"
report_paths $report_dir/eco_paths_before.txt

# The stage looks at every endpoint below its margins, not only the failing ones, because
# sign-off read r20's worst hold at FF 0.6 ps below this session (-0.2 against +0.4 ps).
# A patch route on this block stopped on DRT-1231 in r21 and, restarted, left 173
# double-spacing markers of the clock trunk against the rails in r22 that sixteen passes
# did not clear. The stage therefore keeps the route's wires whenever it can: setup is
# repaired by threshold swaps first, which keep every footprint and pin, and hold buffers
# are inserted only for a hold below the floor, or when a patch route runs anyway. The
# floor covers r20's 0.6 ps gap to sign-off in function mode. The flow's shift view read
# the scan port paths 1.8 to 6.4 ps below sign-off (r16, r21), so its floor is zero.
set setup_margin_ps 2
set hold_margin_ps 3
set hold_floor_ps 1
set shift_hold_floor_ps 0
set setup_misses [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin_ps}]
set hold_misses [expr {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin_ps}]

# Scan input ports are held against the mean clock arrival in shift mode too, and in r21 one
# of them met hold here in function mode but missed it at FF in shift mode at sign-off
# (-1.1 ps on scan_in[2]). Shift mode is therefore read and repaired as well. The flow's
# shift view read that path 1.8 ps below sign-off.
read_shift_constraints
report_slack $summary "routed, extracted, shift mode"
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $report_dir/eco_shift_paths_before.txt
set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set shift_hold_misses [expr {$shift_hold < $hold_margin_ps}]
if {!$setup_misses && !$hold_misses && !$shift_hold_misses} {
  set report [open $summary a]
  puts $report "nothing below the margins, no change"
  close $report
  # The route's own checkpoint is passed on. The copy keeps the route's date, which would
  # make the stage look older than its inputs, so it is dated now.
  file copy -force $build_dir/10_route.odb $build_dir/10_eco.odb
  file mtime $build_dir/10_eco.odb [clock seconds]
  exit
}

# CELLS BEFORE THE ECO
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set inherited_markers 0
foreach category [$block getMarkerCategories] {
  incr inherited_markers [$category getMarkerCount]
}

# WIRES KEPT THROUGH THE REPAIR
# odb's swapMaster takes the wires off every net of the cell that it swaps, even between
# LVT and SLVT, whose footprints and pins are the same: the first swap-only form of this
# stage left 60 nets open at sign-off (r22). Every signal wire is therefore detached from
# its net for the repair, with the net's terminals noted, and attached again after it to
# each net whose terminals are unchanged and that no new or resized cell touches. The
# other wires are destroyed, and the patch route routes those nets.
proc net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms [$iterm getId]
  }
  foreach bterm [$net getBTerms] {
    lappend terms b[$bterm getId]
  }
  return [lsort $terms]
}
set kept_wires [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  dict set kept_wires [$net getName] [list $wire "[$wire length] [$wire count]" [net_terms $net]]
  $wire detach
}

proc attach_kept_wires {changed} {
  global block kept_wires summary
  set changed_nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed_nets [[$iterm getNet] getName] 1
      }
    }
  }
  set attached 0
  set dropped 0
  dict for {name kept} $kept_wires {
    lassign $kept wire size terms
    set net [$block findNet $name]
    if {$net ne "NULL" && ![dict exists $changed_nets $name] && [$net getWire] eq "NULL"
        && [net_terms $net] eq $terms} {
      $wire attach $net
      # Length and opcode count of the wire, against those noted before the repair.
      set back "[[$net getWire] length] [[$net getWire] count]"
      if {$back ne $size} {
        fail "net $name came back with a wire of length and count $back instead of $size"
      }
      incr attached
    } else {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  set report [open $summary a]
  puts $report "wires attached again $attached, taken off $dropped"
  close $report
}

# Cells that are new or of another size since the route. A swap between LVT and SLVT keeps
# the footprint and every pin, so it is counted apart and needs no routing.
proc changed_cells {} {
  global block before
  set changed {}
  set swapped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[dict get $before $name] ne $master} {
      if {[regsub {_ASAP7_75t_S?L$} [dict get $before $name] {}] eq [regsub {_ASAP7_75t_S?L$} $master {}]} {
        lappend swapped $inst
      } else {
        lappend changed $inst
      }
    }
  }
  return [list $changed $swapped]
}

# REPAIR ON EXTRACTED PARASITICS
# Function mode is read again, with the case values taken off the scan flops' SE pins,
# and repaired first. Hold in shift mode follows. Run the other way round in r22,
# repair_design stopped on a net split by a shift-mode hold buffer (RSZ-0074).
set scan_enables {}
foreach pin [get_pins -hierarchical */SE] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend scan_enables $pin
  }
}
unset_case_analysis $scan_enables
read_clocked_constraints
global_route -start_incremental
repair_design
if {$setup_misses} {
  # Threshold swaps alone first. Without -skip_last_gasp the resizer also sized an
  # inverter up in r22, which moves its pins.
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -sequence vt_swap -skip_last_gasp
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin_ps} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
  }
}
set patch_route [expr {[llength [lindex [changed_cells] 0]] > 0}]
if {$patch_route || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_floor_ps} {
  repair_timing -hold -hold_margin $hold_margin_ps
}
set patch_route [expr {[llength [lindex [changed_cells] 0]] > 0}]
if {$shift_hold_misses && ($patch_route || $shift_hold < $shift_hold_floor_ps)} {
  read_shift_constraints
  repair_timing -hold -hold_margin $hold_margin_ps
  unset_case_analysis $scan_enables
  read_clocked_constraints
}
lassign [changed_cells] changed swapped_cells
set swapped [llength $swapped_cells]
set report [open $summary a]
puts $report "[llength $changed] cells new or resized, $swapped threshold swaps"
close $report

if {[llength $changed] == 0} {
  # Threshold swaps only: every wire of the route is attached again, and no routing runs.
  global_route -end_incremental
  attach_kept_wires $changed
  set report [open $summary a]
  puts $report "no patch route: the route's wires are kept"
  close $report
} else {
  # New cells and cells of another size are legalized with every other cell locked.
  foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }

  # PATCH ROUTE
  # The route's wires are kept, and only the nets of new and resized cells are routed again,
  # on the guides that incremental global routing has updated for them. On r17's route with
  # a hold margin of 6 ps (r19), 12 new cells were routed to 0 markers in five passes and 18
  # minutes, where routing the whole block again took 57 minutes in r12.
  global_route -end_incremental
  attach_kept_wires $changed
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set taken_off 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr taken_off
    }
  }
  set report [open $summary a]
  puts $report "patch route: [dict size $touched] nets of changed cells, $taken_off wires taken off"
  close $report
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  set_thread_count 12
  set drc_report $report_dir/eco_drc.rpt

  # The router can stop on a pin without an access point (DRT-1231) on a cell that the ECO did
  # not touch, beside a new one (r21). The nets of that cell then lose their wires too, and
  # the route is run again.
  set attempt 0
  while 1 {
    utl::teeStringBegin
    set code [catch {detailed_route -output_drc $drc_report -droute_end_iter 16 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$code} break
    incr attempt
    if {$attempt > 4 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $log -> name]} {
      fail "ECO routing stopped: $message"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      fail "ECO routing stopped on $name, which is not in the block"
    }
    set freed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
    set report [open $summary a]
    puts $report "patch route stopped on $message at $name, $freed more wires taken off"
    close $report
  }
  set markers [detailed_route_num_drvs]
  set report [open $summary a]
  puts $report "router markers $markers, $inherited_markers left by the main route"
  close $report
  if {$markers > $inherited_markers} {
    fail "the ECO route left $markers markers, more than the $inherited_markers of the main route"
  }
}

# The checkpoint is written before extraction, which drops the router's patches.
write_checkpoint 10_eco.odb

# TIMING AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/10_eco.spef
}
report_slack $summary "after the ECO, extracted"
report_paths $report_dir/eco_paths_after.txt
read_shift_constraints
report_slack $summary "after the ECO, extracted, shift mode"
