# ============================================================================
# emuwren_ord.sdc : clocks, ports and exceptions for every mode
# ============================================================================
# Times in ps, capacitance in fF.

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# mode_a, mode_b and shift are the sign-off modes. flow, the default, serves
# synthesis and place-and-route: mode_a clocking with scan_en left free, so
# that scan paths are built and repaired at the mode_a period.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode flow
}
if {$mode ni {mode_a mode_b shift flow}} {
  error "emuwren_ord.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

set switch      u_clock_switch
set core_root   [get_pins $switch.u_core_mux.u_ao/Y]
set clock_ports [get_ports {pclk_g6 pclk_g5 scan_clk}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
if {$functional} {
  create_clock -name pclk_g6 -period 1000 [get_ports pclk_g6]
  create_clock -name pclk_g5 -period 1250 [get_ports pclk_g5]
}

# ck_core, generated at the test clock mux
switch $mode {
  mode_a -
  flow {
    create_generated_clock -name ck_core -source [get_ports pclk_g6] -master_clock pclk_g6 -divide_by 1 $core_root
  }
  mode_b {
    create_generated_clock -name ck_core -source [get_ports pclk_g5] -master_clock pclk_g5 -divide_by 1 $core_root
  }
  shift {
    create_clock -name scan_clk -period 10000 [get_ports scan_clk]
    create_generated_clock -name ck_core -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 $core_root
  }
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# clock transition, on every pin of the tree
set_max_transition 80 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Clock switch
# ----------------------------------------------------------------------------
# The switch holds the unselected source's gate closed in each functional
# mode, so that source never reaches ck_core. The OR input that carries it is
# disabled to keep it off the core registers.
switch $mode {
  mode_a -
  flow {
    set_disable_timing -from B -to Y [get_cells $switch.u_or.u_or]
  }
  mode_b {
    set_disable_timing -from A -to Y [get_cells $switch.u_or.u_or]
  }
}

# pclk_g6 and pclk_g5 are asynchronous. The only paths between them are the
# switch handshake, the grant into the pclk_g5 synchroniser and the pclk_g5
# enable back into the pclk_g6 synchroniser. Each is bounded to half a
# pclk_g6 period so that the switch latency stays as derived, and hold has no
# meaning across the two.
if {$functional} {
  set_max_delay 500 -ignore_clock_latency -from [get_clocks pclk_g6] -to [get_clocks pclk_g5]
  set_max_delay 500 -ignore_clock_latency -from [get_clocks pclk_g5] -to [get_clocks pclk_g6]
  set_false_path -hold -from [get_clocks pclk_g6] -to [get_clocks pclk_g5]
  set_false_path -hold -from [get_clocks pclk_g5] -to [get_clocks pclk_g6]
}

# ----------------------------------------------------------------------------
# Static inputs
# ----------------------------------------------------------------------------
# test_mode selects scan_clk at the test clock muxes and keeps one value for
# a whole test, so each sign-off mode holds it. scan_en selects the scan path
# and is held at 0 in the functional modes.
switch $mode {
  mode_a -
  mode_b {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # test_mode stays 1 through shift and capture. scan_en is left free and
    # given a delay under Port delays, so that both of its edges and the
    # capture paths are timed at the scan_clk period.
    set_case_analysis 1 [get_ports test_mode]
  }
  flow {
    # test_mode is static in every sign-off mode. Left free here, it put
    # clock-gating checks on the test clock muxes (-474 ps of hold) that no
    # mode has, so the flow holds it at its functional value.
    set_case_analysis 0 [get_ports test_mode]
  }
}

# In shift the source clocks reach only the switch gates, whose output the
# test clock mux does not select, so they are held still there. scan_clk is
# held still in the functional modes for the same reason.
if {$mode eq "shift"} {
  set_case_analysis 0 [get_ports pclk_g6]
  set_case_analysis 0 [get_ports pclk_g5]
  # With their clocks held, the gate enables would be endpoints with no
  # clock. They are held too, since mode_a and mode_b time them.
  set_case_analysis 0 [get_pins $switch.u_g*_gate.u_icg/ENA]
} else {
  set_case_analysis 0 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# clk_sel, por_n and rst_n have no timing relation to any clock and each goes
# only into the first stage of a synchroniser. The zero input delay only gives
# the timer an arrival. The bound replaces the setup check and keeps the wire
# from the pin short, so that the reset lengths derived for the specification
# hold. Hold is meaningless for an asynchronous edge.
set asynchronous [get_ports {clk_sel por_n rst_n}]
set_input_delay 0 -clock [expr {$functional ? "pclk_g6" : "scan_clk"}] $asynchronous
set_max_delay 500 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port delays
# ----------------------------------------------------------------------------
# Budgets count from the mean ck_core arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival ck_core]

#                     rp in  rel/ack in  out   cfg/scan
array set budget {
  mode_a           {  400    550         500   400  }
  flow             {  400    550         500   400  }
  mode_b           {  500    685         625   500  }
  shift            { 4000   4000        4000  4000  }
}
lassign $budget($mode) root_port_in bridge_in port_out side_port

set root_port_inputs [get_ports {rp*_valid rp*_data*}]
set bridge_inputs    [get_ports {rel*_ready ack*_valid ack*_data*}]
set side_inputs      [get_ports {cfg_self_id* scan_in*}]
set outputs          [get_ports {rp*_ready rel*_valid rel*_data* ack*_ready}]
set side_outputs     [get_ports {scan_out*}]

# root ports
set_input_delay {*}$outside -max $root_port_in $root_port_inputs
set_input_delay {*}$outside -min 0 $root_port_inputs

# fabric bridge
set_input_delay {*}$outside -max $bridge_in $bridge_inputs
set_input_delay {*}$outside -min 0 $bridge_inputs

# configuration and scan
set_input_delay {*}$outside -max $side_port $side_inputs
set_input_delay {*}$outside -min 0 $side_inputs

# outputs
set_output_delay {*}$outside -max $port_out $outputs
set_output_delay {*}$outside -min 0 $outputs
set_output_delay {*}$outside -max $side_port $side_outputs
set_output_delay {*}$outside -min 0 $side_outputs

# scan enable
# scan_en reaches every scan flop and clock gate, so the flow gives it a
# whole mode_a period to build its buffer tree in.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# In shift scan_en takes the scan ports' budget. Its own tree needs under a
# mode_a period, which leaves more than half of scan_clk as margin.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $side_port [get_ports scan_en]
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The reorder buffer macros have a typical view only.
foreach macro {fakeram_256x128 fakeram7_256x32} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -early -cell_delay 0.90 $views
    set_timing_derate -late  -cell_delay 1.10 $views
  }
}
