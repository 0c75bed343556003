# =============================================================================
# qot_func.sdc : functional mode constraints of qot
# =============================================================================

# Times in ps, capacitances in fF
set_units -time ps -capacitance fF

# =============================================================================
# Clocks
# =============================================================================

# core_clk: 850 MHz, or the period in ps that a speed grade's file sets in
# qot_grade_period before it reads this one (qot_func_1000.sdc)
if {[info exists ::qot_grade_period]} {
  set core_period $::qot_grade_period
} else {
  set core_period 1176.5
}
create_clock -name core_clk -period $core_period [get_ports clk]

# Divider's clock gate, by its cell under the divider's instance
set axi_gate {}
foreach cell [get_cells -hierarchical *] {
  if {[string match *u_clkrst*u_axi_gate* [get_full_name $cell]]
      && [get_property $cell ref_name] eq "ICGx1_ASAP7_75t_L"} {
    lappend axi_gate $cell
  }
}
if {[llength $axi_gate] != 1} {
  error "expected one clock gate under u_clkrst/u_axi_gate, found [llength $axi_gate]"
}

# axi_clk on the gate's output, high for one core phase in every two core
# cycles, so that its paths to and from core_clk have one core cycle
create_generated_clock -name axi_clk \
  -source [get_ports clk] -master_clock core_clk -edges {1 2 5} \
  [get_pins -of_objects $axi_gate -filter "direction == output"]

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
# this one (qot32_func.sdc).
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

# Scan shift off: every flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Test mode off: the clock gates follow their enables and the resets pass
# their synchronizers
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk interfaces
# =============================================================================

set core_outside [at_mean_arrival core_clk]

# Enqueue port
set enqueue_inputs  [get_ports {enq_valid enq_flow[*] enq_queue[*] enq_len[*]}]
set enqueue_outputs [get_ports enq_ready]
set_input_delay  {*}$core_outside -max 530 $enqueue_inputs
set_input_delay  {*}$core_outside -min 0   $enqueue_inputs
set_output_delay {*}$core_outside -max 470 $enqueue_outputs
set_output_delay {*}$core_outside -min 0   $enqueue_outputs

# Dequeue port
set dequeue_inputs  [get_ports {deq_valid deq_flow[*] deq_queue[*] deq_len[*]}]
set dequeue_outputs [get_ports deq_ready]
set_input_delay  {*}$core_outside -max 530 $dequeue_inputs
set_input_delay  {*}$core_outside -min 0   $dequeue_inputs
set_output_delay {*}$core_outside -max 470 $dequeue_outputs
set_output_delay {*}$core_outside -min 0   $dequeue_outputs

# Telemetry stream
set telemetry_inputs  [get_ports tlm_ready]
set telemetry_outputs [get_ports {tlm_valid tlm_last tlm_data[*]}]
set_input_delay  {*}$core_outside -max 530 $telemetry_inputs
set_input_delay  {*}$core_outside -min 0   $telemetry_inputs
set_output_delay {*}$core_outside -max 470 $telemetry_outputs
set_output_delay {*}$core_outside -min 0   $telemetry_outputs

# Interrupt and register clock phase
set status_outputs [get_ports {irq axi_phase}]
set_output_delay {*}$core_outside -max 470 $status_outputs
set_output_delay {*}$core_outside -min 0   $status_outputs

# Scan ports, held to the core budgets in this mode
set scan_inputs  [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay  {*}$core_outside -max 530 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 470 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# =============================================================================
# axi_clk interface
# =============================================================================

set axi_outside [at_mean_arrival axi_clk]

# AXI4-Lite register port
set axi_inputs [get_ports {
  s_axi_awvalid s_axi_awaddr[*]
  s_axi_wvalid  s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_bready
  s_axi_arvalid s_axi_araddr[*]
  s_axi_rready
}]
set_input_delay  {*}$axi_outside -max 1180 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs

set axi_outputs [get_ports {
  s_axi_awready
  s_axi_wready
  s_axi_bvalid  s_axi_bresp[*]
  s_axi_arready
  s_axi_rvalid  s_axi_rdata[*] s_axi_rresp[*]
}]
set_output_delay {*}$axi_outside -max 1180 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs

# =============================================================================
# Asynchronous resets
# =============================================================================

set reset_inputs [get_ports {rst_n s_axi_aresetn}]

# The reset pins are asynchronous and reach the first stage of their two-flop
# synchronizers. The bound holds their wires to one core period.
set_max_delay $core_period -ignore_clock_latency -from $reset_inputs

# A synchronizer takes an asynchronous edge at any time, so hold is not timed.
set_false_path -hold -from $reset_inputs

# The grade's period and the ring's name are read once: a later read of this
# file in the same session is qot's 850 MHz grade again unless the grade's
# or the derivative's file sets them anew.
unset -nocomplain ::qot_grade_period ::qot_ring_macro
