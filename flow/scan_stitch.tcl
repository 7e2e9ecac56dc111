# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ============================================================================

set block [ord::get_db_block]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chains == 0} {
  error "scan stitch: the block has no scan_in ports"
}

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------
# The flops are cut into equal slices from west to east, one slice a chain,
# which puts chain i above its pin pair on the south edge. A chain climbs the
# west half of its slice and comes down the east half, so that both ends lie
# near the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

source [file dirname [info script]]/scan_cells.tcl

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lengths {}
set crossings {}
set listing [open $::env(STAGE_DIR)/scan_chains.tsv w]
puts $listing "chain\tposition\tflop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set slice [lrange $flops $first $last]
  set middle [lindex $slice [expr {[llength $slice] / 2}] 1]
  set west {}
  set east {}
  foreach flop $slice {
    if {[lindex $flop 1] < $middle} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
  set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
  set order [lmap flop $order {lindex $flop 0}]

  # Flops on a source clock (the clock switch's own) go first, one run a
  # clock, so that the scan output is always driven from a ck_core flop.
  # A source-clock flop at the end would put an asynchronous path on
  # scan_out in the mode whose source it is not. In the functional modes
  # scan_en holds every SI path off, so the crossings inside a chain are
  # timed in shift alone, where every flop runs on scan_clk.
  set runs [dict create]
  foreach inst $order {
    dict lappend runs [clock_of $inst] $inst
  }
  set order {}
  foreach clock [lsort [dict keys $runs]] {
    if {$clock ne $::env(CORE_CLOCK)} {
      lappend crossings "$chain $clock [llength [dict get $runs $clock]]"
      set order [concat $order [dict get $runs $clock]]
    }
  }
  if {[dict exists $runs $::env(CORE_CLOCK)]} {
    set order [concat $order [dict get $runs $::env(CORE_CLOCK)]]
  }

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && [first_stage [lindex $order $end]]} {
    incr end -1
  }
  if {$end < [llength $order] - 1} {
    set moved [lrange $order [expr {$end + 1}] end]
    set order [concat [lrange $order 0 [expr {$end - 1}]] $moved [lindex $order $end]]
  }

  # scan input
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set previous $in_net
  set position 0
  foreach inst $order {
    connect_net [$inst findITerm SI] $previous
    set previous [scan_net $inst]
    puts $listing "$chain\t[incr position]\t[$inst getName]"
  }

  # The RTL ties each scan output low. The tie is taken off the port and
  # removed once nothing else reads it.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set readers 0
      set tie_cells {}
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend tie_cells [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0} {
        odb::dbNet_destroy $tie_net
        foreach tie $tie_cells {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  # The last flop's output also reads into logic, so the port gets a buffer
  # of its own, set over its pin for the legaliser to settle.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set pin_box [[lindex [$out_port getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $order]
}

close $listing

set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan stitch: $total flops in $chains chains of $shortest to $longest"
foreach crossing $crossings {
  lassign $crossing chain clock count
  puts "scan stitch: chain $chain starts with $count flops on $clock"
}
