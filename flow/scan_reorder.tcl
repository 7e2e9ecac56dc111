# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# Each chain keeps its flops, its head and its scan output buffer, and its
# flops are put in a new order once the tree is built. A hop between two
# flops of one leaf shares the whole clock path but the leaf wire, so it
# meets hold with the flop's own clock-to-output delay. A hop between leaves
# pays the derates on both branches and any skew, and took a hold buffer on
# one hop in four after the tree (run r09).

source [file dirname [info script]]/scan_cells.tcl

set block [ord::get_db_block]
set listing_path $::env(REPORTS_DIR)/scan_chains.tsv

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
set chains [dict create]
set listing [open $listing_path]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line \t] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan reorder: $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $listing

# The net that a chain's first scan input hangs on, found from the scan_in
# port through its port buffer. The listing may come from an earlier run of
# this step, whose first flop is not the one the stitch made first.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [output_net [$iterm getInst]]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "scan reorder: scan_in\[$chain\] reaches no scan input"
}

proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  return [expr {$driver eq "" ? [$net getName] : [$driver getName]}]
}

# ----------------------------------------------------------------------------
# Order within a chain
# ----------------------------------------------------------------------------
# Leaves are visited up the west half of the chain's slice and down the east
# half, as the stitch did with single flops, so that both ends stay near the
# pins. Within a leaf the next flop is the nearest one left.
proc leaf_order {flops} {
  set groups [dict create]
  set xs {}
  foreach inst $flops {
    lassign [centre [$inst getBBox]] x y
    dict lappend groups [clock_leaf $inst] [list $inst $x $y]
    lappend xs $x
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]

  set west {}
  set east {}
  dict for {leaf members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set entry [list [expr {$sum_y / $count}] $members]
    if {$sum_x / $count < $middle} {
      lappend west $entry
    } else {
      lappend east $entry
    }
  }
  set visits [concat [lsort -integer -index 0 $west] [lsort -integer -decreasing -index 0 $east]]

  set order {}
  set here_x [lindex [lsort -integer $xs] 0]
  set here_y 0
  foreach visit $visits {
    set left [lindex $visit 1]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e30
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [lindex $left $index] inst x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $left $best] inst here_x here_y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch again
# ----------------------------------------------------------------------------
set same_leaf 0
set hops 0
set listing [open $listing_path w]
puts $listing "chain\tposition\tflop"
foreach chain [lsort -integer [dict keys $chains]] {
  # by name, so that the order does not depend on the listing's
  set named [lsort -index 0 [lmap inst [dict get $chains $chain] {list [$inst getName] $inst}]]
  set flops [lmap pair $named {lindex $pair 1}]
  set head [chain_head $chain]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$head eq "NULL" || $out_buffer eq "NULL"} {
    error "scan reorder: chain $chain has no head net or no scan output buffer"
  }

  # Flops on another clock than the core's keep their place at the head.
  set leading {}
  set core {}
  foreach inst $flops {
    if {[clock_of $inst] eq $::env(CORE_CLOCK)} {
      lappend core $inst
    } else {
      lappend leading $inst
    }
  }
  set order [concat $leading [leaf_order $core]]

  # A chain must not end on the first stage of a synchroniser.
  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set moved [lrange $order [expr {$end + 1}] end]
    set order [concat [lrange $order 0 [expr {$end - 1}]] $moved [lindex $order $end]]
  }

  set previous $head
  set previous_leaf ""
  set position 0
  foreach inst $order {
    connect_net [$inst findITerm SI] $previous
    set previous [scan_net $inst]
    set leaf [clock_leaf $inst]
    if {$position > 0} {
      incr hops
      if {$leaf eq $previous_leaf} {
        incr same_leaf
      }
    }
    set previous_leaf $leaf
    puts $listing "$chain\t[incr position]\t[$inst getName]"
  }
  connect_net [$out_buffer findITerm A] $previous
}
close $listing

# Hold buffers of the old hops are left without a load.
set removed 0
for {set pass 0} {$pass < 16} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    set net [output_net $inst]
    if {[string match hold* [$inst getName]] && $net ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} {
    break
  }
  foreach inst $idle {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan reorder: $hops hops, $same_leaf within one leaf, $removed idle hold buffers removed"
