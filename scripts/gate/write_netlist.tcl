# Netlist of a stitched database, to stand in for a final netlist in the gate-level checks

read_db $::env(RWB_IN)
write_verilog $::env(RWB_OUT)
