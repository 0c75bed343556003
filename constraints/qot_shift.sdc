# =============================================================================
# qot_shift.sdc : scan shift mode constraints of qot
# =============================================================================

# Times in ps, capacitances in fF
set_units -time ps -capacitance fF

# =============================================================================
# Clocks
# =============================================================================

# scan_clk, 100 MHz on the core clock port. test_mode holds the macro and
# axi_clk gates open and scan_en every register gate, so the register and
# macro clocks are copies of it.
create_clock -name scan_clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they get twice the cells' derate.
# A derivative's file names its ring macro in qot_ring_macro before it reads
# this one (qot32_shift.sdc).
if {[info exists ::qot_ring_macro]} {
  set ring_macro $::qot_ring_macro
} else {
  set ring_macro fakeram_256x64
}
set macros [get_lib_cells [list */fakeregfile_128x64 */$ring_macro]]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# =============================================================================
# Mode
# =============================================================================

# Scan shift on: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Test mode on: every clock gate is open and both reset synchronizers are
# bypassed
set_case_analysis 1 [get_ports test_mode]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# scan_clk interface
# =============================================================================

set scan_outside [at_mean_arrival scan_clk]

# Every input but the clock, the two mode pins and the asynchronous resets
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {scan_en test_mode rst_n s_axi_aresetn}} {
    lappend shift_inputs $port
  }
}
set_input_delay {*}$scan_outside -max 4000 $shift_inputs
set_input_delay {*}$scan_outside -min 0    $shift_inputs

set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# =============================================================================
# Asynchronous resets
# =============================================================================

set reset_inputs [get_ports {rst_n s_axi_aresetn}]

# The reset pins are asynchronous in every mode. In this one they reach the
# first stages of their synchronizers and, through the test bypass, the reset
# logic of the registers, and the bound holds those paths to one core period
# of the faster grade, 1,000 ps, which serves the 850 MHz grade too. It ends
# at the registers because the bypass also reaches three outputs, whose
# external delay of 4 ns no bound of one core period can include.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs -to [all_registers -data_pins]

# A synchronizer takes an asynchronous edge at any time, and the bypassed
# reset is held steady while the chains shift, so hold is not timed.
set_false_path -hold -from $reset_inputs

# The ring's name is read once, as in the functional mode's file.
unset -nocomplain ::qot_ring_macro
