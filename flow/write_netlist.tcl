read_db $::env(DB_IN)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
