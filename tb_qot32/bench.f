+incdir+rtl
rtl/qot_pkg.sv
tb_qot32/qot32_tb_pkg.sv
tb/qot_event_order_check.sv
tb_qot32/qot32_tb.sv
rtl/qot_reset_sync.sv
rtl/qot_clock_gate.sv
rtl/qot_clkrst.sv
rtl/qot_ingress.sv
rtl/qot_issue.sv
rtl/qot_table_ram.sv
rtl/qot_bank.sv
rtl/qot_result.sv
rtl/qot_topk.sv
rtl/qot_qstats.sv
rtl/qot_ring_ram_256x128.sv
rtl/qot_snapshot.sv
rtl/qot_csr.sv
rtl/qot32.sv
sim/ICGx1_ASAP7_75t_L.v
sim/INVx1_ASAP7_75t_L.v
sim/AO22x1_ASAP7_75t_L.v
sim/fakeregfile_128x64.v
sim/fakeram_256x128.v
