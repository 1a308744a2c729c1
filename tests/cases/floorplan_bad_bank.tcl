# Bad input for scripts/check_floorplan.tcl: the placed lane with its east bank mirrored,
# so that its pins face the lane's edge, and stg_valid moved to the west edge.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set east [lindex [lsort -integer -index 0 $banks] end 1]
$east setPlacementStatus PLACED
$east setOrient MY
$east setPlacementStatus FIRM

set pin [lindex [[$block findBTerm stg_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 50000 192 50024
write_db $::env(BAD_DB)
