# Writes the Verilog netlist of a placed database for the scan shift simulation.
read_db $::env(TRK_ODB)
write_verilog $::env(TRK_NETLIST)
exit
