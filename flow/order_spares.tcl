# ============================================================================
# order_spares.tcl : spare cells for a later metal-only change
# ============================================================================

# Spares stand in clusters, each with its own tie cell, spread over four
# regions. A cluster holds the mix below. ASAP7 has no 2:1 multiplexer cell,
# so an AO22 with one of the cluster's inverters serves as one.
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

# Regions by the cells of their units, from the 10th to the 90th percentile
# of the cells' places
set spare_regions {
  window        {u_window.*}
  band          {u_rob.g_bank*}
  configuration {u_config.*}
  ingress       {g_port* u_arbiter.*}
}

# ----------------------------------------------------------------------------
# Cluster count
# ----------------------------------------------------------------------------
set layout_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" && ![string match {*TAP*} [[$inst getMaster] getName]] &&
      ![string match {DECAP*} [[$inst getMaster] getName]]} {
    incr layout_cells
  }
}
set cluster_size 1
foreach {master count} $spare_mix {
  incr cluster_size $count
}
set clusters_per_region [expr {max(1, round($layout_cells * $::env(SPARE_SHARE) / 100.0 / $cluster_size / 4.0))}]

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set spare_insts {}
set spare_count 0
set spare_table [open [file rootname $::env(ORDER_REPORT)]_spares.tsv w]
puts $spare_table "cluster\tregion\tcell\tmaster"

set cluster 0
foreach {region patterns} $spare_regions {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {[llength $xs] < 10} {
    error "order spares: region $region has [llength $xs] cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set x_low  [lindex $xs [expr {$count / 10}]]
  set x_high [lindex $xs [expr {$count * 9 / 10}]]
  set y_low  [lindex $ys [expr {$count / 10}]]
  set y_high [lindex $ys [expr {$count * 9 / 10}]]

  # clusters on a grid over the region, as square as the region allows
  set width  [expr {max(1, $x_high - $x_low)}]
  set height [expr {max(1, $y_high - $y_low)}]
  set columns [expr {max(1, round(sqrt($clusters_per_region * double($width) / $height)))}]
  set rows [expr {int(ceil($clusters_per_region / double($columns)))}]
  for {set index 0} {$index < $clusters_per_region} {incr index} {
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
    lappend spare_insts $tie
    puts $spare_table "$cluster\t$region\t[$tie getName]\t$spare_tie"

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
        lappend spare_insts $inst
        incr spare_count
        puts $spare_table "$cluster\t$region\t[$inst getName]\t$master"
      }
    }
    $tie_net setDoNotTouch 1
    incr cluster
  }
}
close $spare_table
report_line "spare cells: $spare_count in $cluster clusters with a tie cell each, against $layout_cells layout cells"
