# Netlist of a stitched database for the scan simulations

read_db $::env(RWB_IN)
write_verilog $::env(RWB_OUT)
