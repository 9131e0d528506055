+incdir+tb
model/epc_model_pkg.sv
tb/epc_tb_gen_pkg.sv
tb/epc_sram_fault_pkg.sv
tb/fakeram_256x128.sv
tb/kit_cells.sv
-y rtl
+libext+.sv
tb/epc_tb.sv
