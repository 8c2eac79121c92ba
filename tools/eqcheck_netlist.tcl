read_db $::env(ROI_DB)
write_verilog $::env(ROI_NETLIST_OUT)
