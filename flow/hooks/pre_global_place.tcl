source [file join $::env(PROJECT_FLOW) memories.tcl]

# DENSITY CAPS ON THE SHELF
# Partial blockages over the shelf above V and over the strip under the DMA pins west of it.
# They are hard because global placement keeps out of a soft blockage whatever its density, and
# the hook after global placement removes them, because the taps already stand under them and
# the detailed placer would refuse those.
set survivors [[dict get $memories V] getBBox]
set above [[dict get $memories R0] getBBox]
set shelf [odb::dbBlockage_create $block [$survivors xMin] [$survivors yMax] [$survivors xMax] [$above yMin]]
$shelf setMaxDensity $::env(SHELF_DENSITY_CAP)
set strip [odb::dbBlockage_create $block [dbu $core_x0] [$survivors yMax] [$survivors xMin] [$above yMin]]
$strip setMaxDensity $::env(DMA_STRIP_DENSITY_CAP)
utl::info FLW 962 [format "density caps: %s %% on the shelf, %s %% under the DMA pins" \
  $::env(SHELF_DENSITY_CAP) $::env(DMA_STRIP_DENSITY_CAP)]
