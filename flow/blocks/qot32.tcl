# ==============================================================================
# qot32.tcl : layout settings of the qot32 block
# ==============================================================================

set design_name qot32

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen on the ring's east edge placement (run floorplan-qot32): the die that
# the first netlist gave at 53% and 1.4 to 1, a core of 171.936 x 120.960 um
set frozen_die {176.256 125.280}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The ring stands upright flush with the east and north core edges, its pins
# facing west to the snapshot logic.
set table_master   fakeregfile_128x64
set ring_master    fakeram_256x128
set ring_placement east_edge

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Insertion delay targets at SS, ps, as qot's
set insertion_targets {core_clk 350.0 axi_clk 420.0}

# qot's clock model and tree calibration (flow/blocks/qot.tcl), but for the
# axi_clk branch. With qot's estimates extraction gave that branch 8.5 ps
# later than the tree expected at qot's bias of 10 ps (run full-qot32-1), and
# with qot32's own estimates and the shorter trunk 16.5 ps earlier than at a
# bias of 1.5 ps, its mean 16.0 ps short of the target after the trims
# (trial qot32-t2).
set register_gate_ahead 57.0
set macro_gate_ahead    61.0
set tree_ocv_setup      20.0
set trunk_ratio         0.90
set axi_branch_bias     18.0
set core_branch_bias    0.0

# ------------------------------------------------------------------------------
# Closure
# ------------------------------------------------------------------------------

# The builder's trees are built of SL cells, so that the flavour trims on
# the routed block can slow the early end of core_clk as well as speed its
# late end, and a register gate left more than 8 ps early by its hang gets a
# delay stage. With neither, core_clk's skew with OCV stayed over 80 ps; with
# one alone it was 82.0 and 86.5 ps (run full-qot32-1).
set closure(tree_buffers)      {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set closure(early_gate_offset) 8.0

# The trunk's repeaters are the only cells that take back a tree that comes
# out slow, by their flavour alone, about 18 ps over five of them. On the
# placement with qot32's own estimates the builder's tree came out 14.5 ps
# later than on qot's, and core_clk's mean stayed 13.8 ps over its target
# with every repeater in SL (trial qot32-t1). One repeater fewer starts the
# trunk below the target, so that the latency stages of the tree step bring
# it up and the flavour trim has room both ways.
set closure(trunk_stage)       50.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Edges and spans of the port groups for the pin plan, in die coordinates,
# after the macros are placed. The events enter along the band between the
# macro rows, the dequeue pins lie on the east edge below the ring, the
# registers leave on the north edge over the west pairs, the telemetry over
# the ring and the gap west of it, and the test ports lie between the south
# pairs.
proc pin_edges {} {
  global core_x0 core_y0 core_x1 core_y1 table_height macro_halo gap
  global ring_slot west_pair_x east_pair_x pair_width

  set band_y0 [expr {$core_y0 + $table_height + $macro_halo}]
  set band_y1 [expr {$core_y1 - $table_height - $macro_halo}]
  set ring_x0 [lindex $ring_slot 0]
  set lane_y1 [expr {[lindex $ring_slot 1] - $macro_halo}]
  set centre  [expr {($west_pair_x + $east_pair_x + $pair_width) / 2}]
  return [concat \
    [list left   $band_y0                 $band_y1 {enq_*}] \
    [list right  [expr {$lane_y1 - 20.0}] $lane_y1 {deq_*}] \
    [list top    $west_pair_x             $centre  {s_axi_*}] \
    [list top    [expr {$ring_x0 - $gap}] $core_x1 {tlm_* irq axi_phase}] \
    [list bottom [expr {$west_pair_x + $pair_width}] $east_pair_x {scan_* test_mode}]]
}
