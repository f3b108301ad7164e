source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set database [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : "$build_dir/3_floorplan.odb"}]
set failures 0

proc failure {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {![llength $rows]} {
  puts "FAIL $database has no rows"
  exit 1
}
set site_master [[lindex $rows 0] getSite]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# AREA
# As the floorplan sizes it: the scan netlist's standard cells and the SRAMs, without the
# taps that the floorplan itself adds.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} && ![$master isEndCap]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$cell_area <= 0 || $macro_area <= 0 || $core_width <= 0 || $core_height <= 0} {
  puts "FAIL $database holds no sized floorplan"
  exit 1
}

# FROZEN OUTLINE
# The core keeps the size fixed at RTL freeze, to the nanometre, and the netlist must fit it
# at no more than the starting utilization.
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "standard cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
puts [format "starting utilization %.3f%% (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
foreach {name value frozen} [list width $core_width $core_width_um height $core_height $core_height_um] {
  if {abs($value - $frozen) > 0.0005} {
    failure [format "frozen outline: core %s is %.3f um, not %.3f um" $name $value $frozen]
  }
}
if {$utilization > $core_utilization} {
  failure [format "starting utilization is %.3f%%, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

# ASPECT RATIO
# Core and die, each within one row of height (scaled to width) of 3:2.
set ratio [expr {double($aspect_width) / $aspect_height}]
set slack [expr {$ratio * $row_height}]
foreach {name width height} [list core $core_width $core_height die $die_width $die_height] {
  puts [format "%s %.3f x %.3f um, %.4f wide for each unit of height" $name $width $height [expr {$width / $height}]]
  if {abs($width - $ratio * $height) > $slack + 1e-6} {
    failure [format "%s is %.3f x %.3f um, %.3f um off %d:%d in width" $name $width $height \
      [expr {$width - $ratio * $height}] $aspect_width $aspect_height]
  }
}

if {$failures} {
  puts "check_utilization: $failures failures in $database"
  exit 1
}
puts "check_utilization: pass on $database"
