# ============================================================================
# extract.tcl : open extraction of a routed DEF, as the sign-off reads it
# ============================================================================

# Runs in OpenROAD. The technology, cell and macro LEFs and the DEF are read
# as the sign-off reads them, each cut layer gets the platform's resistance
# (setRC.tcl, which the technology LEF lacks), and OpenRCX extracts the
# platform's rules into one SPEF, with couplings, that serves every corner.
foreach name {PLATFORM_DIR EXTRACT_DEF EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    error "extract: $name is not set"
  }
}
set platform $::env(PLATFORM_DIR)
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
               asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram_256x128.lef \
               fakeram7_256x32.lef] {
  read_lef $platform/lef/$lef
}
read_def $::env(EXTRACT_DEF)

# Per-cut resistance from the platform's set_layer_rc lines, kilo-ohms to ohms
set cuts 0
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "extract: no via resistance in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
