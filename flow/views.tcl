# ============================================================================
# views.tcl : hand-off views of the routed block, one view a session
# ============================================================================

# VIEW is lef, model or sdc. A timing model is written with one corner
# loaded, because with several the fast view takes the slow clock-to-output
# and hides hold misses at the parent.
foreach name {PLATFORM_DIR FINAL_DB FINAL_SPEF FLOW_SDC DESIGN_TOP VIEW VIEW_FILE} {
  if {![info exists ::env($name)]} {
    error "views: $name is not set"
  }
}
set flow_dir [file dirname [info script]]
set view     $::env(VIEW)
set out      $::env(VIEW_FILE)

read_db $::env(FINAL_DB)

switch $view {
  lef {
    # The abstract keeps the pins and blocks every layer that the block
    # uses, so the parent routes over it on no layer the block occupies.
    write_abstract_lef -bloat_occupied_layers $out
  }
  model {
    foreach name {CORNER SIGNOFF_MODE} {
      if {![info exists ::env($name)]} {
        error "views: $name is not set"
      }
    }
    array set tag {slow SS typical TT fast FF}
    source $flow_dir/corner_libraries.tcl
    read_corner_libraries $tag($::env(CORNER))
    read_spef $::env(FINAL_SPEF)

    # The parent drives the pins itself, so the model is timed from a copy of
    # the constraints without the port drivers, which would count into every
    # arc.
    set source [open $::env(FLOW_SDC)]
    set text [read $source]
    close $source
    set undriven [file rootname $out]_undriven.sdc
    set copy [open $undriven w]
    puts $copy [regsub -all -line {^\s*set_driving_cell\s.*$} $text {# port driver left to the parent}]
    close $copy
    set ::clock_tree_built 1
    read_sdc $undriven
    write_timing_model -library_name [file rootname [file tail $out]] -cell_name $::env(DESIGN_TOP) $out
  }
  sdc {
    # The mode's constraints as the timer holds them behind the built tree,
    # port budgets included.
    if {![info exists ::env(SIGNOFF_MODE)]} {
      error "views: SIGNOFF_MODE is not set"
    }
    array set tag {slow SS typical TT fast FF}
    source $flow_dir/corner_libraries.tcl
    read_corner_libraries SS
    read_spef $::env(FINAL_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    write_sdc -no_timestamp $out
  }
  default {
    error "views: unknown view $view"
  }
}
if {![file exists $out] || [file size $out] == 0} {
  error "views: nothing written to $out"
}
puts "views: $view written to $out"
