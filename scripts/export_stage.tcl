# Write a saved layout stage as DEF and Verilog

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
write_verilog $::env(FLOW_VERILOG)
