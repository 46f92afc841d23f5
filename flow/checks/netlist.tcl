# Verilog netlist of a saved database: CHECK_DB to CHECK_NETLIST

read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)
