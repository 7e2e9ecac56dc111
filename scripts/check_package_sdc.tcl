# ============================================================================
# check_package_sdc.tcl : package SDC of one mode in a plain timer
# ============================================================================

foreach name {PLATFORM_DIR PACKAGE_DIR SIGNOFF_MODE} {
  if {![info exists ::env($name)]} {
    puts "check_package_sdc: $name is not set"
    exit 1
  }
}
set top     [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "emuwren_ord"}]
set mode    $::env(SIGNOFF_MODE)
set package $::env(PACKAGE_DIR)
set sdc     [expr {[info exists ::env(PACKAGE_SDC)] ? $::env(PACKAGE_SDC) : "$package/${top}_$mode.sdc"}]
set faults  {}

proc fault {text} {
  lappend ::faults $text
  puts "  FAULT $text"
}

proc finish {} {
  puts ""
  if {[llength $::faults]} {
    puts "package SDC check, $::mode: FAIL, [llength $::faults] faults"
    foreach text $::faults {
      puts "  $text"
    }
    exit 1
  }
  puts "package SDC check, $::mode: PASS"
  exit 0
}

# Runs body in the caller's frame with the timer's messages caught, and
# returns the Tcl return code; the messages land in the named variable.
proc capture {log_name message_name body} {
  upvar 1 $log_name log $message_name message
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} message]
  set log [sta::redirect_string_end]
  return $code
}

proc messages {log kind} {
  regexp -all -inline -line "^$kind\\M.*$" $log
}

# ----------------------------------------------------------------------------
# What each mode must hold
# ----------------------------------------------------------------------------
# scan_en is free in shift, where it has an input delay like every port (X).
#                 clocks (name period ps)             ck_core from  test_mode scan_en
array set expected {
  mode_a  {{pclk_g6 1000 pclk_g5 1250}               pclk_g6       0         0}
  mode_b  {{pclk_g6 1000 pclk_g5 1250}               pclk_g5       0         0}
  shift   {{scan_clk 10000}                          scan_clk      1         X}
}
if {![info exists expected($mode)]} {
  puts "check_package_sdc: unknown mode $mode"
  exit 1
}
lassign $expected($mode) source_clocks core_master case_test_mode case_scan_en

puts "mode     $mode"
puts "SDC      $sdc"
puts "netlist  $package/$top.v"
foreach path [list $sdc $package/$top.v] {
  if {![file readable $path] || [file size $path] == 0} {
    fault "missing or empty: $path"
    finish
  }
}

# ----------------------------------------------------------------------------
# Kit, slow corner
# ----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach family {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    if {[llength $found] != 1} {
      fault "expected one SS Liberty of $family $vt in $lib_dir, found [llength $found]"
    }
    lappend libraries {*}$found
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib

# The kit's own Liberty warnings (timing groups on output pins) are counted
# and shown by number, not judged.
set library_warnings {}
foreach library $libraries {
  if {[capture log message {read_liberty $library}]} {
    fault "read_liberty [file tail $library]: $message"
  }
  foreach line [messages $log Error] {
    fault "read_liberty [file tail $library]: $line"
  }
  foreach line [messages $log Warning] {
    regexp {^Warning (\d+)} $line -> number
    dict incr library_warnings $number
  }
}
puts "Liberty  [llength $libraries] files, SS cells and both macros,\
  kit warnings by number: [expr {[dict size $library_warnings] ? $library_warnings : "none"}]"
if {[llength $faults]} {
  finish
}

# ----------------------------------------------------------------------------
# Netlist and link
# ----------------------------------------------------------------------------
# A cell without Liberty becomes a black box with only a warning, so every
# warning here is a fault.
foreach step [list [list read_verilog $package/$top.v] [list link_design $top]] {
  if {[capture log message $step]} {
    fault "[lindex $step 0]: $message"
  }
  foreach line [concat [messages $log Error] [messages $log Warning]] {
    fault "[lindex $step 0]: $line"
  }
}
if {[llength $faults]} {
  finish
}
puts "link     $top, [llength [get_cells *]] instances, [llength [get_ports *]] ports"

# ----------------------------------------------------------------------------
# File access in the SDC text
# ----------------------------------------------------------------------------
set channel [open $sdc]
set text [read $channel]
close $channel

set access_words {source|open|exec|load|glob|file|cd|package|include_file|read_\w+|write_\w+}
set number 0
foreach line [split $text \n] {
  incr number
  if {[regexp {^\s*#} $line]} continue
  if {[regexp "(?:^|\[;\\\[\])\\s*($access_words)\\M" $line -> word]} {
    fault "SDC line $number reaches a file with '$word': [string range [string trim $line] 0 119]"
  }
}

# The writer names the Liberty it timed with in its header.
set resolved "not stated in the header"
if {[regexp -line {^#\s*libraries:(.*)$} $text -> header]} {
  set corners [lsort -unique [regexp -all -inline {_(?:SS|TT|FF)_} $header]]
  set resolved [string map {_ ""} [join $corners ", "]]
}
puts "offsets  resolved with Liberty of corner: $resolved"

set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} $text]]
puts "ports    [regexp -all {\mset_input_delay\M} $text] set_input_delay and [regexp -all {\mset_output_delay\M} $text]\
  set_output_delay commands, reference pins: [llength $reference_pins]"
foreach pin $reference_pins {
  puts "         [string range $pin 15 end]"
}

# ----------------------------------------------------------------------------
# Read the SDC
# ----------------------------------------------------------------------------
# Every command that reaches a file is swapped for a trap while the SDC is
# read, so a file access hidden in an expression is caught as well. The
# reader opens the SDC itself through Tcl's open, so that one call passes.
set traps {source open exec load read_sdc read_liberty read_verilog read_spef read_sdf read_saif read_vcd}
set file_access {}
foreach name $traps {
  rename ::$name ::trapped_$name
  proc ::$name {args} [format {
    lappend ::file_access [concat %s $args]
    error "%s is not allowed in a package SDC"
  } $name $name]
}
set reader_opened 0
proc ::open {args} {
  if {!$::reader_opened && [lindex $args 0] eq [file nativename $::sdc] && [lindex $args 1] in {"" r}} {
    set ::reader_opened 1
    return [trapped_open {*}$args]
  }
  lappend ::file_access [concat open $args]
  error "open is not allowed in a package SDC"
}
set code [capture log message {trapped_read_sdc $sdc}]
foreach name $traps {
  rename ::$name {}
  rename ::trapped_$name ::$name
}

foreach call $file_access {
  fault "the SDC reaches a file: [string range $call 0 119]"
}
if {$code} {
  fault "read_sdc: $message"
}
foreach line [concat [messages $log Error] [messages $log Warning]] {
  fault "read_sdc: $line"
}
if {[llength $faults]} {
  finish
}
puts "read_sdc clean, no message"

# ----------------------------------------------------------------------------
# Paths, clocks and case values
# ----------------------------------------------------------------------------
# The search also settles the generated clock's period.
foreach kind {max min} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 -path_group ck_core]
  if {![llength $paths]} {
    fault "no $kind path of ck_core"
    continue
  }
  set path [lindex $paths 0]
  puts [format "path     ck_core %s: %s to %s" $kind \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach {name period} $source_clocks {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    fault "no clock $name"
  } elseif {abs([get_property $clock period] - $period) > 0.001} {
    fault "clock $name has period [get_property $clock period], expected $period"
  }
}
if {![llength [get_clocks -quiet ck_core]]} {
  fault "no clock ck_core"
} elseif {![regexp "create_generated_clock -name ck_core -source \\\[get_ports \\{$core_master\\}\\\]" $text]} {
  fault "ck_core is not generated from $core_master"
}
foreach clock [all_clocks] {
  puts [format "clock    %-9s %9.1f ps  %s" [get_name $clock] [get_property $clock period] \
    [expr {[get_property $clock is_generated] ? "generated" : "port"}]]
}

foreach {port value} [list test_mode $case_test_mode scan_en $case_scan_en] {
  set found [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  puts "case     $port = $found"
  if {$found ne $value} {
    fault "case value of $port is $found, expected $value"
  }
}

# ----------------------------------------------------------------------------
# Setup checks
# ----------------------------------------------------------------------------
if {[capture log message {check_setup -verbose -no_input_delay -unconstrained_endpoints -loops -generated_clocks}]} {
  fault "check_setup: $message"
}
set missing_input_delays 0
set unconstrained 0
regexp {There (?:is|are) (\d+) input ports? missing set_input_delay} $log -> missing_input_delays
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $log -> unconstrained
puts "setup    $missing_input_delays inputs without delay, $unconstrained unconstrained endpoints"
foreach line [messages $log Warning] {
  if {![regexp {missing set_input_delay|unconstrained endpoint} $line]} {
    fault "check_setup: $line"
  }
}
if {$missing_input_delays} {
  set listed {}
  set inside 0
  foreach line [split $log \n] {
    if {[regexp {^Warning} $line]} {
      set inside [regexp {missing set_input_delay} $line]
    } elseif {$inside && [string trim $line] ne ""} {
      lappend listed [string trim $line]
    }
  }
  fault "inputs without delay: [join [lrange $listed 0 9] {, }]"
}

finish
