# Netlist of a layout checkpoint

# Write the Verilog netlist for the equivalence check
read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
