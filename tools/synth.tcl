# ============================================================================
# synth.tcl : gatesyn synthesis of emuwren_ord, ASAP7 slow corner
# ============================================================================

set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set out_dir   $::env(SYNTH_OUT)
set top       $::env(SYNTH_TOP)

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# RVT comes first because the first library sets the units. SLVT is left to
# repair after placement, and the macros are read last.
foreach vt {RVT LVT} {
  read_liberty \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

read_lef \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef \
  $platform/lef/fakeram7_256x32.lef

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------
# DFFHQx4 has no scan twin, and every other flop but DFFHQN has none either
# (falling edge, asynchronous set and reset), so only DFFHQN is mapped and
# the scan step swaps it for SDFH. Scan flops and clock gates come from the
# RTL wrappers or the scan step alone.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG* DHL* DLL*
  DFFHQx4* DFFLQ* DFFASRHQN*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set parameters {}
foreach setting $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence proof pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units keep their borders for cell counts and placement reports, and logic
# is still optimised across them. Wrappers and the clock switch are too small
# to be kept, so the constraints name their pins with dots in synthesis and
# layout alike.
set_keep_hierarchy -all -across -min_size 200

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit cells that the RTL instantiates (clock gates, the clock OR and the
# test clock muxes) stay as written, also a gate that is always enabled.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ *_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------
# The area goal also builds for balance and keeps the smaller netlist that
# meets the clock. It recovers the area that the clock gates of release 2.0
# add.
synthesize -effort high -goal area -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
write_netlist -flat -paths $out_dir/synth.v

# cell count and area by unit
set count [dict create]
set area  [dict create]
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] /] 0]
  if {[llength [split [get_full_name $cell] /]] == 1} {
    set unit (top)
  }
  dict incr count $unit
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
}
set units [open $out_dir/synth_units.tsv w]
puts $units "unit\tcells\tarea_um2"
foreach unit [lsort [dict keys $count]] {
  puts $units [format "%s\t%d\t%.1f" $unit [dict get $count $unit] [dict get $area $unit]]
}
close $units
