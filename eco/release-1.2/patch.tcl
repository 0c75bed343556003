# ==============================================================================
# patch.tcl : gates of release 1.2 on the spare cells of release 1.1
# ==============================================================================

# Each gate takes the free spare of its type nearest to the cell named by
# -near, or else to the drivers of its inputs, so gates are listed from their
# inputs to their outputs. A signal is a net of the base database, =GATE for
# a gate's output (a flop's QN) or @CELL/PIN for the net on a pin. A flop's
# -register is the name that synthesis of the patched RTL gives the
# register, by which the project's own equivalence run pairs it.

# The net names below are those of this base netlist (release 1.1).
eco_base 7cea6b6f0a3370061d91d732328bd3ad5a6e6edf5c20fc0d4c89817351bcc587

# ------------------------------------------------------------------------------
# IRQ_ENABLE[2], register domain
# ------------------------------------------------------------------------------

# u_csr._03790_ is low in the cycle that writes IRQ_ENABLE, u_csr._00233_ is
# the inverted write_data[2] and net2003 the inverted axi_reset_late.
eco_gate enable_write   inv   {A u_csr._03790_} -near {u_csr.irq_enable[1]$_SDFFE_PP0P_}
eco_gate enable_reset   inv   {A net2003} -near {u_csr.irq_enable[1]$_SDFFE_PP0P_}
eco_gate enable_hold    ao22  {A1 =enable_write A2 u_csr._00233_ B1 u_csr._03790_ B2 =irq_enable_2} -near {u_csr.irq_enable[1]$_SDFFE_PP0P_}
eco_gate enable_next    nor2  {A =enable_hold B =enable_reset} -near {u_csr.irq_enable[1]$_SDFFE_PP0P_}
eco_gate irq_enable_2   sdfh  {D =enable_next} -clock {@u_csr.irq_enable[1]$_SDFFE_PP0P_/CLK} -near {u_csr.irq_enable[1]$_SDFFE_PP0P_} \
  -register {u_csr.irq_enable[2]$_SDFFE_PP0P_}

# ------------------------------------------------------------------------------
# IRQ_STATUS clear pulse of bit 2, core domain
# ------------------------------------------------------------------------------

# The four terms of the pulse of bits 0 and 1, each low when it passes:
# core_reset (net3175), the write in phase, the strobe and the select.
eco_gate clear_phase    nor2  {A net3175 B u_csr._03822_} -near {u_csr.write_select_irq_status$_DFF_P_}
eco_gate clear_select   nor2  {A u_csr._00448_ B u_csr._00276_} -near {u_csr.write_select_irq_status$_DFF_P_}
eco_gate clear_write    nand2 {A =clear_phase B =clear_select} -near {u_csr.write_select_irq_status$_DFF_P_}
eco_gate clear_next     nor2  {A =clear_write B u_csr._00233_} -near {u_csr.write_select_irq_status$_DFF_P_}
eco_gate irq_clear_2    sdfh  {D =clear_next} -near {u_csr.write_select_irq_status$_DFF_P_} \
  -register {u_csr.irq_clear[2]$_SDFF_PP0_}

# ------------------------------------------------------------------------------
# IRQ_STATUS[2] SATURATED, core domain
# ------------------------------------------------------------------------------

# _4763_, _4733_, _4765_ and _4730_ are the inverted event_valid and
# saturation of lanes 0 and 1; _2223_ is the inverted total_saturations[0],
# u_csr._03488_ total_saturations[1] and net3174 core_reset.
eco_gate status_clear   inv   {A =irq_clear_2} -near {u_csr.irq_status[1]$_SDFF_PP0_}
eco_gate status_hold    nor2  {A =irq_status_2 B =status_clear} -near {u_csr.irq_status[1]$_SDFF_PP0_}
eco_gate status_lanes   oai22 {A1 _4763_ A2 _4733_ B1 _4765_ B2 _4730_} -near {u_result.lane[71]$_SDFF_PP0_}
eco_gate status_keep    nor2  {A =status_hold B =status_lanes} -near {u_csr.irq_status[1]$_SDFF_PP0_}
eco_gate status_total   inv   {A _2223_} -near {u_qstats.total_saturations[1]$_SDFF_PP0_}
eco_gate status_totals  nor2  {A =status_total B u_csr._03488_} -near {u_qstats.total_saturations[1]$_SDFF_PP0_}
eco_gate status_next    aoi22 {A1 =status_keep A2 =status_totals B1 net3174 B2 net3174} -near {u_csr.irq_status[1]$_SDFF_PP0_}
eco_gate irq_status_2   sdfh  {D =status_next} -near {u_csr.irq_status[1]$_SDFF_PP0_} \
  -register {u_csr.irq_status[2]$_SDFF_PP0_}

# ------------------------------------------------------------------------------
# irq, core domain
# ------------------------------------------------------------------------------

# net3162 is the inverted core_reset.
eco_gate irq_enabled    nor2  {A =irq_enable_2 B =irq_status_2} -near {u_csr.irq$_SDFF_PP0_}
eco_gate irq_any        aoi22 {A1 net3162 A2 =irq_enabled B1 {@u_csr.irq$_SDFF_PP0_/D} B2 {@u_csr.irq$_SDFF_PP0_/D}} -near {u_csr.irq$_SDFF_PP0_}
eco_gate irq_next       inv   {A =irq_any} -near {u_csr.irq$_SDFF_PP0_}
eco_connect {u_csr.irq$_SDFF_PP0_/D} =irq_next

# ------------------------------------------------------------------------------
# Read data bits 0 to 2, register domain
# ------------------------------------------------------------------------------

# u_csr._00001_ to _00003_ are the inverted read_index[2:0], u_csr._00612_
# is read_select_control and net1997 axi_reset_late.
eco_gate read_low       nand2 {A u_csr._00001_ B u_csr._00002_} -near {u_csr.read_index[1]$_DFF_P_}
eco_gate read_high      nand2 {A u_csr._00003_ B u_csr._00612_} -near {u_csr.read_index[1]$_DFF_P_}
eco_gate read_id        nor2  {A =read_low B =read_high} -near {u_csr.read_index[1]$_DFF_P_}

# ID[0] falls to 0. u_csr._04181_ ORs the control block's bit 0 into the
# read data through its input A1, the inverted read_select_control, which now
# also blocks the block at index 0. Read data from other blocks passes as
# before, whatever the selects hold. A NAND2 with joined inputs inverts.
eco_gate read_not_id    nand2 {A =read_id B =read_id} -near {u_csr._04181_}
eco_gate read_bit0      nand2 {A u_csr._00612_ B =read_not_id} -near {u_csr._04181_}
eco_connect u_csr._04181_/A1 =read_bit0

# ID[1] rises to 1. The reset gate's other input is the inverted read data
# of bit 1, behind its hold buffer.
eco_gate read_bit1_data inv   {A @u_csr._04290_/B} -near {u_csr._04290_}
eco_gate read_bit1      nor2  {A =read_bit1_data B =read_id} -near {u_csr._04290_}
eco_connect u_csr._04290_/B =read_bit1

# IRQ_ENABLE[2] at index 3 and IRQ_STATUS[2] at index 4 of the control block
eco_gate read_both      nor2  {A u_csr._00001_ B u_csr._00002_} -near {u_csr.read_index[1]$_DFF_P_}
eco_gate read_index2    inv   {A u_csr._00003_} -near {u_csr.read_index[1]$_DFF_P_}
eco_gate read_enable    nor2  {A =read_index2 B =irq_enable_2} -near {u_csr._04398_}
eco_gate read_four      nor2  {A u_csr._00003_ B =read_low} -near {u_csr.read_index[1]$_DFF_P_}
eco_gate read_status    nor2  {A =irq_status_2 B net3174} -near {u_csr._04398_}
eco_gate read_word      ao22  {A1 =read_both A2 =read_enable B1 =read_four B2 =read_status} -near {u_csr._04398_}
eco_gate read_select    nand2 {A =read_word B u_csr._00612_} -near {u_csr._04398_}
eco_gate read_bit2_data inv   {A @u_csr._04398_/A2} -near {u_csr._04398_}
eco_gate read_bit2      nand2 {A =read_bit2_data B =read_select} -near {u_csr._04398_}
eco_connect u_csr._04398_/A2 =read_bit2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

eco_scan irq_enable_2
eco_scan irq_clear_2
eco_scan irq_status_2
