# The top's nets that pass a bank on M7 over its west strip step down to M6 there, so the bank's
# own signals keep off M6 in the strip. Its supply straps stay and are the abstract's pin shapes.
set block [ord::get_db_block]
set die [$block getDieArea]
set strip [expr {round($::env(PCE_WEST_STRIP) * [$block getDbUnitsPerMicron])}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
  [$die xMin] [$die yMin] [expr {[$die xMin] + $strip}] [$die yMax]
utl::info FLW 925 "west strip: M6 kept free of signals over $::env(PCE_WEST_STRIP) um"
