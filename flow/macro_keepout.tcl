# SRAM keep-out on Metal5 for the global router

# Keep new routes off Metal5 over the SRAMs. It is the only routing layer over them, and the supply straps that cross
# their pins on it run the full width, so a route there can only run along the straps, and one that turns shorts with
# them: the route stage left net30247 and _028938_ shorted with the straps over the lane 2 and 3 SRAMs, and the first
# ECO round routed them the same way again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}
