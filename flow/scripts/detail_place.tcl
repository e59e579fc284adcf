# Legal placement

read_db $::env(RWB_IN)

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(RWB_OUT)
