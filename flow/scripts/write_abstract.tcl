# Abstract of the placed slice: pins, supply straps and a full blockage on M1 to M6

read_db $::env(RWB_IN)
set block [ord::get_db_block]

# The slice will route up to M6 after the top is placed, so reserve those layers over all of it.
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(RWB_OUT)
