source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]

# LIBRARIES BY CORNER
# Setup and hold are repaired at SS and FF together. SLVT is read as well, because the
# clock buffers are SLVT.
load_corners 7_place.odb
read_constraints $root_dir/constraints/func.sdc
check_constraints

# WIRE MODEL
set_extracted_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

set block [ord::get_db_block]

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# LEAVES
# Every flop hangs on a leaf driven by a clock gate or a leaf buffer at the middle of its
# flops. A gated group wider than one leaf gets a copy of its gate for each part, on the
# same enable, test enable and clock, so that no buffer stands below a gate and gated and
# ungated flops sit at the same depth. A leaf is held to a load of one per flop and 0.35
# per um of half perimeter, the ratio in which its driver's slew and delay grow.
set gate_leaf {16 30.0 0.35 48.0}     ;# flops, load, load per um, half perimeter in um
set buffer_leaf {32 40.0 0.35 48.0}
set leaf_gate ICGx4_ASAP7_75t_SL
set leaf_buffer BUFx6f_ASAP7_75t_SL
set gate_master [$db findMaster $leaf_gate]
set buffer_master [$db findMaster $leaf_buffer]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits a set of clock pins in two across its wider side, at the widest gap in the middle
# half, until every part fits one leaf.
proc split_leaves {iterms limit} {
  global dbu
  lassign $limit most_sinks most_weight weight_per_um most_span
  set count [llength $iterms]
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [expr {($width + $height) / double($dbu)}]
  if {$count <= $most_sinks && $span <= $most_span && $count + $weight_per_um * $span <= $most_weight} {
    return [list $iterms]
  }
  set keys [expr {$width >= $height ? $xs : $ys}]
  set sorted {}
  foreach key $keys iterm $iterms {
    lappend sorted [list $key $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index [expr {max(1, $count / 4)}]} {$index < $count - $count / 4} {incr index} {
    set gap [expr {[lindex $sorted $index 0] - [lindex $sorted $index-1 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set low {}
  set high {}
  foreach item [lrange $sorted 0 $cut-1] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $sorted $cut end] {
    lappend high [lindex $item 1]
  }
  concat [split_leaves $low $limit] [split_leaves $high $limit]
}

proc place_among {inst iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $inst setPlacementStatus PLACED
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set gate_count 0
set gate_copies 0
set buffer_count 0
foreach port [list $core_clock_port $reg_clock_port] {
  set root [[$block findBTerm $port] getNet]
  set gates {}
  set flops {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend gates [$iterm getInst]
    } elseif {![$master isBlock]} {
      lappend flops $iterm
    }
  }

  foreach gate $gates {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    set parts [split_leaves $sinks $gate_leaf]
    $gate swapMaster $gate_master
    place_among $gate [lindex $parts 0]
    set copy 0
    foreach part [lrange $parts 1 end] {
      set name "[$gate getName]_copy[incr copy]"
      set clone [odb::dbInst_create $block $gate_master $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      move_loads $part $net
      place_among $clone $part
    }
    incr gate_count
    incr gate_copies $copy
  }

  foreach part [split_leaves $flops $buffer_leaf] {
    set name "clkleaf_${port}_[incr buffer_count]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    move_loads $part $net
    place_among $buffer $part
  }
}
puts "$gate_count clock gates with $gate_copies copies, $buffer_count leaf buffers"

# SRAM LEAVES
# Each SRAM gets a leaf buffer of its own just outside the macro's halo, level with its
# clock pin, so that the tree builder sees it as one more leaf. The buffer is a BUFx12f
# because the clock pin is 25 fF and a BUFx4f took 52 ps to drive it (r09).
set sram_buffer_master [$db findMaster BUFx12f_ASAP7_75t_SL]
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} continue
  set iterm [$sram findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$sram getName] has no connected clock pin"
  }
  set name "clkleaf_sram_[string map {. _} [$sram getName]]"
  set buffer [odb::dbInst_create $block $sram_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  move_loads [list $iterm] $net
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set sram_box [$sram getBBox]
  set halo [expr {int(($macro_halo + 0.5) * $dbu)}]
  if {$pin_x < ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set buffer_x [expr {[$sram_box xMin] - $halo - [$sram_buffer_master getWidth]}]
    if {$buffer_x < [[$block getCoreArea] xMin]} {
      set buffer_x [expr {[$sram_box xMax] + $halo}]
    }
  } else {
    set buffer_x [expr {[$sram_box xMax] + $halo}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
}

# ROOT BUFFERS
# A buffer at each clock pin keeps the port net short: the port drove 20 fF of wire to the
# first buffer of r13's tree, 45 ps at SS. The tree builder starts from its output. The
# buffer is fixed, because the builder moves a placed driver of its root net to the middle
# of the sinks, which left the port net 19 fF long again and cost 19 ps.
set root_clock_buffer BUFx12f_ASAP7_75t_SL
set core [$block getCoreArea]
set tree_nets {}
foreach port [list $core_clock_port $reg_clock_port] {
  set port_net [[$block findBTerm $port] getNet]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [odb::dbInst_create $block [$db findMaster $root_clock_buffer] clkroot_$port]
  set net [odb::dbNet_create $block "clkroot_${port}_out"]
  $net setSigType CLOCK
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  move_loads $loads $net
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], [$pin_box yMin]))}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  lappend tree_nets [$net getName]
}
detailed_placement
foreach port [list $core_clock_port $reg_clock_port] {
  [$block findInst clkroot_$port] setPlacementStatus FIRM
}

# CLOCK TREES
# The builder works from each root buffer to the leaf drivers alone, and leaves the leaves
# as they are. Its own rule is left off, because repair after the tree stops with ODB-0445
# while it stands, and the root rule is set after repair. Dummy loads are off because, with
# two corners read, the builder finds no master for its dummy inverter (CTS-0118). Its last
# level takes at most eight leaf drivers within 40 um: left to itself it took about three,
# and needed one more H-tree level (r14).
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -root_buf $root_clock_buffer \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets \
  -apply_ndr none \
  -dont_use_dummy_load
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# A scan hop between flops on different leaves sees the skew between them, and r09 spent
# most of its 7,719 hold buffers on such hops. Each chain keeps its flops and ends and is
# re-stitched leaf by leaf.
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# PROPAGATED CLOCKS
# The port budgets follow the built tree, so the constraints are read again from here on.
read_clocked_constraints
estimate_parasitics -placement

proc report_clocks {file} {
  file delete $file
  foreach corner {slow fast} {
    report_clock_latency -clocks [get_clocks core_clk] -scenes $corner -digits 1 >> $file
  }
  set report [open $file a]
  puts $report "SRAM clock pins, latest arrival"
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins [$inst getName]/clk]
    puts $report [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $report
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# LEAF DRIVER SIZES
# Each gate and leaf buffer takes the smallest size that drives its leaf within 50 ps of
# slew and 36 ps of delay on the placement estimate at SS. A smaller gate draws less on
# every clock edge, and a small leaf on a weaker driver comes nearer the delay of a large
# one, which narrows the skew.
set gate_sizes {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set leaf_slew_ps 50.0
set leaf_delay_ps 36.0
proc leaf_timing {inst input output} {
  set start [get_property [get_pins [$inst getName]/$input] arrival_max_rise]
  set latest $start
  set slew 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  list [expr {$latest - $start}] $slew
}
set leaf_sizes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set sizes $gate_sizes
    set pins {CLK GCLK}
  } elseif {[string match clkleaf_* $name] && ![string match clkleaf_sram_* $name]} {
    set sizes $buffer_sizes
    set pins {A Y}
  } else {
    continue
  }
  foreach size $sizes {
    $inst swapMaster [$db findMaster $size]
    lassign [leaf_timing $inst {*}$pins] delay slew
    if {$delay <= $leaf_delay_ps && $slew <= $leaf_slew_ps} break
  }
  dict incr leaf_sizes $size
}
puts "leaf driver sizes: $leaf_sizes"
estimate_parasitics -placement

set summary $report_dir/cts_summary.txt
file delete $summary
report_clocks $report_dir/cts_clock_before_repair.txt
report_slack $summary "after the tree"

# TIMING REPAIR
# Hold is repaired here to 15 ps, on the placement estimate. Global route repairs it to the
# same margin, and there each buffer reroutes the grid incrementally, which took over 40
# minutes in r11 for 15,612 endpoints below a 20 ps margin.
# Setup is repaired to a margin of 20 ps, because r04 lost 42 ps between here and global
# route on long nets that the placement estimate reads short; the rest is repaired at
# global route.
repair_timing -setup -setup_margin 20 -repair_tns 100
report_slack $summary "after setup repair"
set cells_before_hold [count_cells *]
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[count_cells *] - $cells_before_hold}]
report_slack $summary "after hold repair"

# LEGALIZATION
# Legalizing beside thousands of new buffers lengthens some clock and scan wires, so a
# second short hold round follows the first placement.
detailed_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -hold -hold_margin 15
set hold_buffers [expr {[count_cells *] - $cells_before_hold}]
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# ROOT RULE
# The trunk, from the pin down to the last net that drives only tree buffers and no leaf
# driver, gets double spacing at the default width. The design rules forbid even multiples
# of the minimum width on M4 to M7, which a double-width rule drew in r09.
create_ndr -name clock_root -spacing *2
set root_rule [$block findNonDefaultRule clock_root]
proc root_nets {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]} {
      return {}
    }
    lappend outputs [$inst findITerm Y]
  }
  set nets [list $net]
  foreach output $outputs {
    if {[$output getNet] ne "NULL"} {
      lappend nets {*}[root_nets [$output getNet]]
    }
  }
  return $nets
}
set root_count 0
foreach port [list $core_clock_port $reg_clock_port] {
  foreach net [root_nets [[$block findBTerm $port] getNet]] {
    $net setNonDefaultRule $root_rule
    incr root_count
  }
}
puts "$root_count clock root nets on the double-spacing rule"
estimate_parasitics -placement

# REPORTS
report_clocks $report_dir/cts_clock.txt
report_slack $summary "after legalization"
set report [open $summary a]
puts $report "cells [count_cells *], tree buffers [count_cells clkbuf*], leaf buffers [count_cells clkleaf*], root buffers [count_cells clkroot*], gate copies [count_cells *u_icg_copy*], hold buffers $hold_buffers, root nets $root_count"
close $report
report_design_area >> $summary
report_paths $report_dir/cts_paths.txt
report_worst_slack -max
report_worst_slack -min

write_checkpoint 8_cts.odb
