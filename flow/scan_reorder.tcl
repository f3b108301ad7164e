# CHAINS AS STITCHED
# The chains are traced from the scan inputs through buffers, as placement left them. Each
# chain keeps its ports, its clock and its length.
set scan_block [ord::get_db_block]
set scan_dbu [expr {double([$scan_block getDbUnitsPerMicron])}]

proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

set scan_chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$scan_block findBTerm "scan_in\[$chain\]"]
  set next [scan_loads [$scan_in getNet]]
  set flops {}
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    set inst [lindex $next 0 1]
    lappend flops $inst
    set next [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {$next ne [list [list port "scan_out\[$chain\]"]]} {
    fail "chain $chain breaks or branches after [llength $flops] flops"
  }
  if {[llength $flops] < 2} {
    fail "chain $chain holds [llength $flops] flops"
  }
  if {[string match *.${sync_first_stage}* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on [[lindex $flops end] getName]"
  }
  lappend scan_chains $flops
}

proc scan_location {inst} {
  global scan_dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / (2 * $scan_dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $scan_dbu)}]
}

proc scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc scan_leaf {inst} {
  [$inst findITerm CLK] getNet
}

# Hops between consecutive flops: how many change clock leaf, and their length in um.
proc scan_branch {inst} {
  set driver [[scan_leaf $inst] getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set gate [$driver getInst]
  [$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]] getNet
}

proc scan_hops {chains} {
  global sibling_hops
  set crossing 0
  set sibling_hops 0
  set length 0.0
  foreach flops $chains {
    foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
      if {[scan_leaf $from] ne [scan_leaf $to]} {
        incr crossing
        if {[scan_branch $from] eq [scan_branch $to]} {
          incr sibling_hops
        }
      }
      set length [expr {$length + [scan_distance [scan_location $from] [scan_location $to]]}]
    }
  }
  list $crossing $length
}
lassign [scan_hops $scan_chains] crossing_before length_before
set sibling_before $sibling_hops

# CLOCK TREE
# Each clock net with the scan flops on it and the clock buffers and gates that it drives.
# A subtree's centre is the mean place of the scan flops below it.
proc tree_loads {net} {
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[string match BUF* $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend children [$output getNet]
      }
    }
  }
  list $flops $children
}

proc tree_centres {net} {
  global tree_centre tree_members
  lassign [tree_loads $net] flops children
  set x 0.0
  set y 0.0
  set count 0
  foreach inst $flops {
    if {![dict exists $tree_members $inst]} continue
    lassign [scan_location $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
    incr count
  }
  foreach child $children {
    lassign [tree_centres $child] child_x child_y child_count
    set x [expr {$x + $child_x * $child_count}]
    set y [expr {$y + $child_y * $child_count}]
    incr count $child_count
  }
  set centre [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}] $count] : [list 0.0 0.0 0]}]
  dict set tree_centre $net $centre
  return $centre
}

# Depth-first from the root: the flops of a leaf by nearest neighbour, and the subtrees
# below a net by nearest neighbour on their centres, each from where the last one ended.
proc tree_order {net from} {
  global tree_centre tree_members
  lassign [tree_loads $net] flops children
  set members {}
  foreach inst $flops {
    if {[dict exists $tree_members $inst]} {
      lappend members $inst
    }
  }
  set order [by_nearest_neighbour $members $from]
  if {[llength $order]} {
    set from [scan_location [lindex $order end]]
  }
  set left {}
  foreach child $children {
    if {[lindex [dict get $tree_centre $child] 2]} {
      lappend left $child
    }
  }
  while {[llength $left]} {
    set best_distance inf
    foreach child $left {
      set distance [scan_distance $from [lrange [dict get $tree_centre $child] 0 1]]
      if {$distance < $best_distance} {
        set best $child
        set best_distance $distance
      }
    }
    set left [lsearch -all -inline -not -exact $left $best]
    set below [tree_order $best $from]
    if {[llength $below]} {
      lappend order {*}$below
      set from [scan_location [lindex $below end]]
    }
  }
  return $order
}

proc by_nearest_neighbour {flops from} {
  set left {}
  foreach inst $flops {
    lappend left [list $inst {*}[scan_location $inst]]
  }
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [scan_distance $from [lrange $entry 1 2]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order [lindex $entry 0]
    set from [lrange $entry 1 2]
  }
  return $order
}

proc scan_pin_location {port} {
  global scan_block
  set box [[lindex [[$scan_block findBTerm $port] getBPins] 0] getBBox]
  scan_location_of_box $box
}

proc scan_location_of_box {box} {
  global scan_dbu
  list [expr {([$box xMin] + [$box xMax]) / (2 * $scan_dbu)}] [expr {([$box yMin] + [$box yMax]) / (2 * $scan_dbu)}]
}

# A chain must not end on a synchronizer's first stage, whose output would then reach a
# scan output unsynchronized. The last such flop changes places with the nearest other one.
proc end_away_from_first_stage {chain} {
  global sync_first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *.${sync_first_stage}* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    fail "a scan chain holds only synchronizer first stages"
  }
  set last [lindex $chain end]
  lset chain end [lindex $chain $index]
  lset chain $index $last
  return $chain
}

# ORDER
# A hop between flops on different clock leaves sees the skew and the clock pessimism of the
# tree below their common branch, and took most of r18's 4,251 scan hold buffers. The flops
# of each clock are therefore laid out in one depth-first walk of their tree and cut into
# chains of the stitched lengths, so that consecutive flops share a leaf where they can and
# otherwise sit on leaves of the nearest common branch. The chains are matched to their
# scan ports from west to east, and each starts at the end nearer its scan input.
proc clock_root_net {port} {
  global scan_block
  set net [[$scan_block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkroot_* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc flop_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set net [[$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  [lindex [$net getBTerms] 0] getName
}

set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set ports [lsort -unique [lmap inst [lindex $scan_chains $chain] {flop_clock_port $inst}]]
  if {[llength $ports] != 1 || [lindex $ports 0] ni [list $core_clock_port $reg_clock_port]} {
    fail "chain $chain holds flops of the clocks {$ports}"
  }
  lappend chain_ports [lindex $ports 0]
}

set reordered $scan_chains
foreach port [list $core_clock_port $reg_clock_port] {
  set chains {}
  set tree_members [dict create]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {[lindex $chain_ports $chain] ne $port} continue
    lappend chains $chain
    foreach inst [lindex $scan_chains $chain] {
      dict set tree_members $inst 1
    }
  }
  set tree_centre [dict create]
  set root [clock_root_net $port]
  tree_centres $root
  set walk [tree_order $root [scan_location_of_box [[lindex [[$scan_block findBTerm $port] getBPins] 0] getBBox]]]
  if {[llength $walk] != [dict size $tree_members] || [llength [lsort -unique $walk]] != [llength $walk]} {
    fail "the walk of the $port tree meets [llength $walk] of its [dict size $tree_members] scan flops"
  }

  # Parts in walk order, matched to the chains' ports by the x of their centres
  set lengths [lmap chain $chains {llength [lindex $scan_chains $chain]}]
  set parts {}
  set start 0
  foreach length $lengths {
    set part [lrange $walk $start [expr {$start + $length - 1}]]
    set x 0.0
    foreach inst $part {
      set x [expr {$x + [lindex [scan_location $inst] 0]}]
    }
    lappend parts [list [llength $parts] [expr {$x / [llength $part]}]]
    incr start $length
  }
  set by_port [lsort -real -index 1 [lmap chain $chains {list $chain [lindex [scan_pin_location "scan_in\[$chain\]"] 0]}]]
  set by_part [lsort -real -index 1 $parts]
  set owner [dict create]
  foreach part $by_part port_entry $by_port {
    dict set owner [lindex $part 0] [lindex $port_entry 0]
  }
  set start 0
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [dict get $owner $index]
    set length [llength [lindex $scan_chains $chain]]
    set order [lrange $walk $start [expr {$start + $length - 1}]]
    incr start $length
    set scan_in_location [scan_pin_location "scan_in\[$chain\]"]
    if {[scan_distance $scan_in_location [scan_location [lindex $order end]]] <
        [scan_distance $scan_in_location [scan_location [lindex $order 0]]]} {
      set order [lreverse $order]
    }
    lset reordered $chain [end_away_from_first_stage $order]
  }
}

# STITCHING
# Each QN feeds the next SI directly. SDFH has no Q, so every flop inverts, and each chain
# keeps its inversion count because its length is unchanged. The scan input's net moves to
# the new first flop and the scan output's first buffer to the new last flop's QN.
proc output_path_input {net port} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] != 2} continue
    if {[lsearch -exact [lmap bterm [$output getBTerms] {$bterm getName}] $port] >= 0} {
      return $iterm
    }
    if {[output_path_input $output $port] ne ""} {
      return $iterm
    }
  }
  return ""
}

set left_nets {}
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [lindex $scan_chains $chain]
  lappend chain_inputs [[[lindex $flops 0] findITerm SI] getNet]
  set output [output_path_input [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$chain\]"]
  if {$output eq ""} {
    fail "chain $chain: no buffer from its last flop to scan_out\[$chain\]"
  }
  lappend chain_outputs $output
}
foreach flops $scan_chains {
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    lappend left_nets [$scan_input getNet]
    $scan_input disconnect
  }
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $reordered $chain]
  set previous [lindex $chain_inputs $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set output [lindex $chain_outputs $chain]
  $output disconnect
  $output connect $previous
}
foreach net $chain_inputs {
  set left_nets [lsearch -all -inline -not -exact $left_nets $net]
}

# Buffers that drove only a scan input before are removed, with any buffer ahead of them
# that then drives nothing.
set removed_buffers 0
foreach net [lsort -unique $left_nets] {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $input
  }
}
estimate_parasitics -placement

# REPORT
lassign [scan_hops $reordered] crossing_after length_after
set hop_count 0
foreach order $reordered {
  incr hop_count [expr {[llength $order] - 1}]
}
puts [format "scan reorder: %d hops, %d across clock leaves before, %d after" \
  $hop_count $crossing_before $crossing_after]
puts [format "scan reorder: %d of those across leaves of one tree buffer before, %d after" \
  $sibling_before $sibling_hops]
puts [format "scan reorder: hop length %.0f um before, %.0f um after, %d buffers removed" \
  $length_before $length_after $removed_buffers]

set scan_report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $reordered $chain]
  puts $scan_report "chain $chain [llength $order] flops scan_in\[$chain\] -> scan_out\[$chain\]"
  foreach inst $order {
    puts $scan_report "  [string map {\\ {}} [$inst getName]]"
  }
}
close $scan_report
