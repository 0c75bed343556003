# ==============================================================================
# qot.tcl : layout settings of the qot block
# ==============================================================================

set design_name qot

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Frozen with the RTL of release 1.0, since the chip has placed the block.
set frozen_die {162.00 118.80}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set table_master   fakeregfile_128x64
set ring_master    fakeram_256x64
set ring_placement north_centre

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Insertion delay targets at SS, ps
set insertion_targets {core_clk 350.0 axi_clk 420.0}

# Clock model before the tree. The register gates' branches took 57 ps
# (median) and the macro gates' 61 ps on the routed block of run u0, and
# the tree's OCV costs 20 ps of setup.
set register_gate_ahead 57.0
set macro_gate_ahead    61.0
set tree_ocv_setup      20.0

# The trunk is estimated on its layers' values, but routed with double
# spacing it is faster: on route-2 the tap's arrival after extraction was
# 0.90 of the estimate, while the tree below it was within 1%. The axi_clk
# branch came out a further 5 to 16 ps early over three runs, and with the
# register gates 5 to 10 ps more than that over four. With the register
# gates' branches the core_clk sinks came out 8.3 ps earlier after
# extraction than expected (first gated run), so the tree aimed that much
# later. Against OpenROAD's extraction and the refitted estimates both
# branches came out about 10 and 8 ps later than before (run u0), so the
# biases went from 20 and 8 ps to 10 and 0 ps.
set trunk_ratio       0.90
set axi_branch_bias   10.0
set core_branch_bias  0.0
