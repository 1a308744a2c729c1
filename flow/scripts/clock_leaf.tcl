# Clock leaf split, shared by the tree and the ECO

set ::leaf_splits 0

# A leaf whose driver is already the largest buffer is split in two: a copy of the buffer,
# fed from the same net, takes the half of the sinks on the far side of their middle.
proc split_leaf {net driver} {
  set block [ord::get_db_block]
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [lrange $sorted [expr {[llength $sorted] / 2}] end]
  incr ::leaf_splits
  set copy [odb::dbInst_create $block [$driver getMaster] clksplit_$::leaf_splits]
  set leaf [odb::dbNet_create $block clksplit_net_$::leaf_splits]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $leaf
  set sum_x 0
  set sum_y 0
  foreach sink $half {
    lassign $sink iterm x y
    $iterm disconnect
    $iterm connect $leaf
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $half]}] [expr {$sum_y / [llength $half]}]
  $copy setPlacementStatus PLACED
}
