# CELLS BY UNIT
# Registers and macros keep their RTL paths, so they name their unit. Every other logic cell
# joins the unit of the nearest register or macro that drives it, and one that none drives
# (port logic, ties) counts as other. Hold buffers, clock cells and port buffers are
# counted by class.
proc unit_of_name {name} {
  set parts [split [string map {\\ {}} $name] .]
  set first [lindex $parts 0]
  if {[llength $parts] < 2 || ![string match u_* $first]} {
    return top
  }
  if {$first in {u_front u_back} && ![string match {*$*} [lindex $parts 1]]} {
    set second [regsub -all {\[[0-9]+\]} [lindex $parts 1] {}]
    return $first.$second
  }
  if {[string match u_sram_* $first]} {
    return SRAMs
  }
  return $first
}

proc cell_class {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master isEndCap]
      || [string match FILLER* $master_name] || [string match TAP* $master_name]} {
    return physical
  }
  if {[string match hold* $name]} {
    return {hold buffers}
  }
  if {[string match ICG* $master_name] || [regexp {^clk(buf|leaf|root)_} $name] || [string match wire* $name]
      && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
    return clock
  }
  if {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^scan_(in|out)[0-9]+_buffer$} $name]} {
    return {port buffers}
  }
  return ""
}

proc report_units {file {instances ""}} {
  set block [ord::get_db_block]
  set unit [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    set class [cell_class $inst]
    if {$class ne ""} {
      dict set unit $inst $class
    } elseif {[$inst isBlock] || [regexp {\$_} [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
      dict set unit $inst [unit_of_name [$inst getName]]
      lappend queue $inst
    }
  }

  # Nearest register or macro first, breadth first from all of them together
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set owner [dict get $unit $inst]
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] in {CLOCK POWER GROUND}} continue
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          if {[dict exists $unit $sink]} continue
          dict set unit $sink $owner
          lappend next $sink
        }
      }
    }
    set queue $next
  }

  set cells [dict create]
  set area [dict create]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set owner [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
    if {$owner eq "physical" || [$inst isBlock]} continue
    set master [$inst getMaster]
    dict incr cells $owner
    dict set area $owner [expr {([dict exists $area $owner] ? [dict get $area $owner] : 0.0) +
      [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set total_cells 0
  set total_area 0.0
  set report [open $file w]
  puts $report [format "%-28s %8s %10s" unit cells area_um2]
  foreach owner [lsort [dict keys $cells]] {
    puts $report [format "%-28s %8d %10.1f" $owner [dict get $cells $owner] [dict get $area $owner]]
    incr total_cells [dict get $cells $owner]
    set total_area [expr {$total_area + [dict get $area $owner]}]
  }
  puts $report [format "%-28s %8d %10.1f" total $total_cells $total_area]
  close $report

  if {$instances ne ""} {
    set map [open $instances w]
    dict for {inst owner} $unit {
      puts $map "[string map {\\ {}} [$inst getName]]\t$owner"
    }
    close $map
  }
}

# HOLD BUFFERS BY CLASS
# A hold buffer counts as a scan port's when the scan input it feeds is reached from a
# port, as a scan hop's when it feeds any other scan input, and as functional otherwise.
proc hold_buffer_classes {} {
  set block [ord::get_db_block]
  set counts [dict create {scan hop} 0 {scan port} 0 functional 0]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set loads {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match hold* [$load getName]]} {
          lappend nets [[$load findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set class functional
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set class {scan hop}
        set net [[$inst findITerm A] getNet]
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
          set driver [$net getFirstOutput]
          if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$net ne "NULL" && [llength [$net getBTerms]]} {
          set class {scan port}
        }
      }
    }
    dict incr counts $class
  }
  return $counts
}
