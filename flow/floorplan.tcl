source [file join [file dirname [info script]] common.tcl]
load_design 2_scan.odb
read_constraints $root_dir/constraints/func.sdc
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} break
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# OUTLINE
# The core was sized at RTL freeze for the scan netlist's cells and the SRAMs at the starting
# utilization, 3:2 wide, and keeps that size, so a smaller netlist lowers the utilization.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width $core_width_um
set core_height $core_height_um
if {($cell_area + $macro_area) / ($core_width * $core_height) > $core_utilization} {
  fail [format "%.1f um2 of cells and SRAMs overfill the frozen core at %.1f%%" [expr {$cell_area + $macro_area}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
}

# The die is 3:2 as well, so the east and west margins are wider than the north and south
# ones, by whole sites.
set die_height [expr {$core_height + 2 * $core_margin}]
set side_margin [expr {ceil(($die_height * $aspect_width / $aspect_height - $core_width) / 2 / $site_width - 1e-6) * $site_width}]
set die_width [expr {$core_width + 2 * $side_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $side_margin $core_margin [expr {$side_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set outline [open $report_dir/floorplan.txt w]
puts $outline [format "standard cells %.1f um2, SRAMs %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $outline [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
close $outline

# Kept in the database so that a later check can hold the outline to the figure it came from.
odb::dbDoubleProperty_create $block sized_cell_area_um2 [expr {$cell_area + $macro_area}]

# SRAM COLUMNS
# Column A is flush with the core's west edge and column B stands one channel east of it.
# Both are mirrored so that the pins, on the macro's west edge in the LEF, face east into
# the channel and the logic. Each column is centred on the west edge.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string first $wrapper. [$inst getName]] == 0} {
      return $inst
    }
  }
  fail "no macro under $wrapper"
}

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set macro_master [[find_macro [lindex $column_a 0]] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
# The SRAMs of a column stand one row apart. Abutted, the lowest pin of the upper SRAM lies
# 48 nm from the lower one's M4 obstruction, and a wide shape needs 72 nm (two router
# markers in r10).
set column_height [expr {[llength $column_a] * $macro_height + ([llength $column_a] - 1) * $macro_stack_gap}]
set column_y [expr {$core_y + round(($core_height - $column_height) / 2 / $row_height) * $row_height}]
set rows_below [expr {$column_y - $core_y - $macro_halo}]
set rows_above [expr {$core_y + $core_height - $column_y - $column_height - $macro_halo}]
if {$rows_below < $macro_rows_min || $rows_above < $macro_rows_min} {
  fail [format "only %.2f um of rows below and %.2f um above the SRAM columns" $rows_below $rows_above]
}

set column_x [list $core_x [expr {$core_x + $macro_width + $column_gap}]]
foreach column [list $column_a $column_b] x $column_x {
  set y $column_y
  foreach wrapper $column {
    place_macro -macro_name [[find_macro $wrapper] getName] -location [list $x $y] -orientation MY
    set y [expr {$y + $macro_height + $macro_stack_gap}]
  }
}
check_macros

# KEEP-OUTS
# Cells stay one halo clear of each SRAM. The macro grid takes over from the rails in that
# band, and the space is left for the router to reach the pins. The blockage guides global
# placement, and the cut rows hold legalization to it.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS AND TAPS
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
place_pins_by_side

write_checkpoint 3_floorplan.odb
