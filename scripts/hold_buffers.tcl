# ============================================================================
# hold_buffers.tcl : hold buffers of a layout by end pin
# ============================================================================

foreach name {LAYOUT_DB HOLD_REPORT HOLD_BUFFER_LIMIT} {
  if {![info exists ::env($name)]} {
    puts stderr "hold_buffers: $name is not set"
    exit 1
  }
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
# A chain of hold buffers ends where its last buffer drives no other hold
# buffer. Each load there is counted once by kind, and the chain's buffers
# are counted against the kind of its first load.
set total 0
set chained 0
set masters [dict create]
set ends [dict create]
set buffers [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  dict incr masters [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  set feeds_hold 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_hold [$iterm getInst]]} {
      set feeds_hold 1
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      lappend loads "SRAM input"
    } else {
      set pin [[$iterm getMTerm] getName]
      lappend loads [expr {$pin in {SI D SE} ? "flop $pin" : "logic input"}]
    }
  }
  if {[llength [$output getBTerms]] > 0} {
    lappend loads "output port"
  }
  if {$feeds_hold} {
    incr chained
    continue
  }
  if {[llength $loads] == 0} {
    puts stderr "hold_buffers: [$inst getName] drives nothing"
    exit 1
  }
  set length 1
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_hold $driver]} {
      break
    }
    incr length
    set net [[$driver findITerm A] getNet]
  }
  foreach load $loads {
    dict incr ends $load
  }
  dict incr buffers [lindex $loads 0] $length
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![$master isBlock]} {
    incr cells
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set report [open $::env(HOLD_REPORT) w]
puts $report [format "%-24s %8d" "layout cells" $cells]
puts $report [format "%-24s %10.1f um2" "cell area with macros" $area]
puts $report [format "%-24s %8d" "hold buffers" $total]
puts $report [format "%-24s %8d" "driving a hold buffer" $chained]
puts $report ""
puts $report "by cell"
dict for {master count} $masters {
  puts $report [format "  %-22s %8d" $master $count]
}
puts $report ""
puts $report [format "%-24s %8s %8s" "by end pin" "ends" "buffers"]
foreach kind [lsort [dict keys $ends]] {
  set count [expr {[dict exists $buffers $kind] ? [dict get $buffers $kind] : 0}]
  puts $report [format "  %-22s %8d %8d" $kind [dict get $ends $kind] $count]
}
puts $report ""
set verdict [expr {$total <= $::env(HOLD_BUFFER_LIMIT) ? "PASS" : "FAIL"}]
puts $report "$verdict hold buffers: $total, limit $::env(HOLD_BUFFER_LIMIT)"
close $report
puts "$verdict hold buffers: $total, limit $::env(HOLD_BUFFER_LIMIT)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
