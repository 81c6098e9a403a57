source flow/settings.tcl

read_db $results_dir/4_place.odb
set block [ord::get_db_block]

# core and die 21.6 um wider to the east
# The width stays on the 0.432 um grid and the margins stay 2.16 um, so the outline fails by its height over width
# (about 1.18) and its die area, not by the grid.
set widening [expr {round(21.6 * [$block getDbUnitsPerMicron])}]
foreach {area setter} {getCoreArea setCoreArea getDieArea setDieArea} {
  set box [$block $area]
  $block $setter [odb::new_Rect [$box xMin] [$box yMin] [expr {[$box xMax] + $widening}] [$box yMax]]
}

write_db $results_dir/check_outline.odb
