+incdir+rtl
-y rtl
-y rtl/macros
+libext+.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/doa.sv
tb/doa_tb.sv
