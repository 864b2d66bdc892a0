# Netlist of a stage's database for the power replay
read_db $::env(POWER_DB)
write_verilog $::env(POWER_NETLIST)
