# ============================================================================
# spares.tcl : spare cell clusters spread over the units
# ============================================================================

# A cluster holds the mix below and a tie cell of its own. ASAP7 has no 2:1
# multiplexer cell, so an AO22 with one of the cluster's inverters serves as
# one. Every input, clock pins included, is tied low.
set spare_mix {
  INVx2_ASAP7_75t_R   2
  BUFx2_ASAP7_75t_R   1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R  1
}
set spare_tie TIELOx1_ASAP7_75t_R

set spare_units {
  port_0        {g_port\[0\].*}
  port_1        {g_port\[1\].*}
  port_2        {g_port\[2\].*}
  port_3        {g_port\[3\].*}
  arbiter       {u_arbiter.*}
  band          {u_rob.*}
  configuration {u_config.*}
  window        {u_window.*}
  visibility    {u_visibility.*}
  egress        {u_egress.*}
}

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Clusters by unit
# ----------------------------------------------------------------------------
# Each unit gets clusters in proportion to its cells, and at least
# SPARE_MIN_CLUSTERS, so that a small unit's spares are not one clump.
set cluster_size 0
foreach {master count} $spare_mix {
  incr cluster_size $count
}
set places [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit pattern} $spare_units {
    if {[string match $pattern $name]} {
      dict lappend places $unit [$inst getLocation]
      incr total
      break
    }
  }
}
set clusters_total [expr {round($::env(SPARE_CELLS) / double($cluster_size))}]

set spare_table [open $::env(REPORTS_DIR)/spares.tsv w]
puts $spare_table "cluster\tunit\tcell\tmaster\tx_um\ty_um"
set dbu [$block getDbUnitsPerMicron]
set cluster 0
set spare_count 0
foreach {unit pattern} $spare_units {
  if {![dict exists $places $unit] || [llength [dict get $places $unit]] < 10} {
    error "spares: unit $unit has too few cells to place spares among"
  }
  set points [dict get $places $unit]
  set count [llength $points]
  set clusters [expr {max($::env(SPARE_MIN_CLUSTERS), round($clusters_total * $count / double($total)))}]

  # clusters on a grid over the unit's cells, 10th to 90th percentile, as
  # square as the unit allows
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set x_low  [lindex $xs [expr {$count / 10}]]
  set x_high [lindex $xs [expr {$count * 9 / 10}]]
  set y_low  [lindex $ys [expr {$count / 10}]]
  set y_high [lindex $ys [expr {$count * 9 / 10}]]
  set width  [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  set columns [expr {max(1, min($clusters, round(sqrt($clusters * double($width) / $height))))}]
  set rows [expr {int(ceil($clusters / double($columns)))}]

  for {set index 0} {$index < $clusters} {incr index} {
    set column [expr {$index % $columns}]
    set row [expr {$index / $columns}]
    set x [expr {$x_low + round(($column + 0.5) * $width / $columns)}]
    set y [expr {$y_low + round(($row + 0.5) * $height / $rows)}]

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${cluster}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    puts $spare_table [format "%d\t%s\t%s\t%s\t%.2f\t%.2f" $cluster $unit [$tie getName] $spare_tie \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    set number 0
    foreach {master copies} $spare_mix {
      for {set copy 0} {$copy < $copies} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${cluster}_[incr number]"]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect $tie_net
          }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr spare_count
        puts $spare_table [format "%d\t%s\t%s\t%s\t%.2f\t%.2f" $cluster $unit [$inst getName] $master \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
}
close $spare_table
puts "spares: $spare_count spare cells in $cluster clusters, each with its tie cell"
