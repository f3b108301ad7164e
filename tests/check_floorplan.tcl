source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$build_dir/7_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc failure {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

# UTILIZATION
# The scan netlist must fit the outline at no more than the starting utilization, and the
# placed design (cells, taps and SRAMs) must stay under the placer's target density.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set sized_property [odb::dbDoubleProperty_find $block sized_cell_area_um2]
if {$sized_property eq "NULL"} {
  failure "the database does not record the area its outline was sized from"
} else {
  set sized [expr {100 * [$sized_property getValue] / $core_area}]
  puts [format "utilization %.1f%% at the floorplan" $sized]
  if {$sized > 100 * $core_utilization} {
    failure [format "the floorplan is filled to %.1f%%, over %.0f%%" $sized [expr {100 * $core_utilization}]]
  }
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {100 * $placed_area / $core_area}]
puts [format "utilization %.1f%% placed" $placed]
if {$placed > 100 * $place_density} {
  failure [format "placed utilization %.1f%% exceeds the placement density of %.0f%%" $placed [expr {100 * $place_density}]]
}
set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
if {abs($ratio - double($aspect_width) / $aspect_height) > 0.01} {
  failure [format "core is %.3f wide for each unit of height" $ratio]
}

# SRAM COLUMNS
proc macro_under {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $wrapper. [$inst getName]] == 0} {
      return $inst
    }
  }
  return NULL
}

set halo [expr {round($macro_halo * $dbu)}]
set column_x [$core xMin]
set keep_outs {}
foreach column [list $column_a $column_b] label {A B} {
  set bottom {}
  set top {}
  foreach wrapper $column {
    set inst [macro_under $wrapper]
    if {$inst eq "NULL"} {
      failure "no SRAM under $wrapper"
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      failure "$name lies outside the core"
    }
    if {abs([$box xMin] - $column_x) > [expr {round(0.1 * $dbu)}]} {
      failure [format "%s stands at x = %.3f, off column %s at %.3f" $name [um [$box xMin]] $label [um $column_x]]
    }
    if {[$inst getOrient] ne "MY"} {
      failure "$name is placed [$inst getOrient], not mirrored (MY)"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[[$iterm getBBox] xMax] != [$box xMax]} {
        failure "$name has pin [[$iterm getMTerm] getName] off its east edge"
      }
      break
    }
    lappend keep_outs [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach y_min $bottom y_max $top {
      if {[$box yMin] < $y_max + round($macro_stack_gap * $dbu) && [$box yMax] > $y_min - round($macro_stack_gap * $dbu)} {
        failure [format "%s stands less than %.2f um from another SRAM of column %s" $name $macro_stack_gap $label]
      }
    }
    lappend bottom [$box yMin]
    lappend top [$box yMax]
    set width [$box getDX]
  }
  if {[llength $bottom]} {
    set below [um [expr {[tcl::mathfunc::min {*}$bottom] - $halo - [$core yMin]}]]
    set above [um [expr {[$core yMax] - [tcl::mathfunc::max {*}$top] - $halo}]]
    if {$below < $macro_rows_min || $above < $macro_rows_min} {
      failure [format "column %s leaves %.2f um of rows below and %.2f um above" $label $below $above]
    }
    set column_x [expr {$column_x + $width + round($column_gap * $dbu)}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      failure "[$inst getName] lies in the keep-out of $name"
    }
  }
}

# PINS
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern edge from to} $pin_sides {
    if {[string match $pattern $name]} {
      set side [list $edge $from $to]
      break
    }
  }
  if {$side eq ""} {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    failure "port $name has no edge in the settings"
    continue
  }
  lassign $side edge from to
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    failure "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  switch $edge {
    west  { set on [expr {[$box xMin] == [$die xMin]}]; set position [expr {([$box yMin] - [$die yMin]) / double([$die dy])}] }
    east  { set on [expr {[$box xMax] == [$die xMax]}]; set position [expr {([$box yMin] - [$die yMin]) / double([$die dy])}] }
    south { set on [expr {[$box yMin] == [$die yMin]}]; set position [expr {([$box xMin] - [$die xMin]) / double([$die dx])}] }
    north { set on [expr {[$box yMax] == [$die yMax]}]; set position [expr {([$box xMin] - [$die xMin]) / double([$die dx])}] }
  }
  if {!$on} {
    failure "port $name is not on the $edge edge"
  } elseif {$position < $from || $position > $to} {
    failure [format "port %s lies at %.2f of the %s edge, outside %.2f to %.2f" $name $position $edge $from $to]
  }
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
    failure "port $name is above $max_signal_layer"
  }
}

# SCAN CHAINS
# A flop's clock is traced back through clock gates and buffers to its port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# What a scan net feeds, looking through buffers: the next SI pins and the scan output.
proc scan_successors {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 16 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set chained {}
set core_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    failure "chain $chain has no scan input"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      failure "chain $chain branches or breaks after [llength $flops] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        failure "chain $chain ends on $object"
      }
      break
    }
    if {[dict exists $chained [$object getName]]} {
      failure "chain $chain meets [$object getName] twice"
      break
    }
    dict set chained [$object getName] $chain
    lappend flops $object
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      failure "chain $chain ends open at [$object getName]"
      break
    }
  }
  if {![llength $flops]} {
    failure "chain $chain holds no flop"
    continue
  }
  set wanted [expr {$chain == $scan_chain_count - 1 ? $reg_clock_port : "clk"}]
  foreach inst $flops {
    set port [clock_port $inst]
    if {$port ne $wanted} {
      failure "chain $chain holds [$inst getName], clocked from '$port' rather than $wanted"
      break
    }
  }
  if {[string match *.${sync_first_stage}* [[lindex $flops end] getName]]} {
    failure "chain $chain ends on [[lindex $flops end] getName]"
  }
  if {$chain < $scan_chain_count - 1} {
    lappend core_lengths [llength $flops]
  }
  puts "chain $chain: [llength $flops] flops on $wanted"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  failure "core chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops"
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    failure "scan flop [$inst getName] is in no chain"
  }
}

# ROUTING LAYERS
set m7_level [[$tech findLayer M7] getRoutingLevel]
if {[[$tech findLayer $max_signal_layer] getRoutingLevel] > $m7_level} {
  failure "the flow lets signals route on $max_signal_layer, above M7"
}
if {[$block getMaxRoutingLayer] > $m7_level} {
  failure "the database lets signals route up to layer [$block getMaxRoutingLayer], above M7"
}

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: pass on $database"
