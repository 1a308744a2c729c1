# dcmp_lane floorplan: outline from the synthesized area, banks on the south edge, pins north
source flow/scripts/open.tcl
read_physical_views
read_verilog $build/1_synth.v
link_design dcmp_lane
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas of the netlist, with each flop at the size of its scan replacement
proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set scan_area [master_area [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
if {[llength $macros] != 2} {
  error "dcmp_lane holds [llength $macros] macros, expected two banks"
}

# Outline at 54% utilization counting the banks, after the scan cells grow by 15% for
# taps, the tree and repair. Margins keep the outer rails and their vias inside the die;
# the south one is eight rows, a multiple of the M4 pitch too, so that the banks' M4 pins
# sit on tracks. Sizes snap to 0.432 um (eight sites, nine M5 tracks) in x and four rows
# in y.
set utilization 0.54
set growth 1.15
set core_area [expr {($cell_area * $growth + $macro_area) / $utilization}]
set margin 1.08
set margin_y 2.16
set bank_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]

# Shape: the top places LANES lanes side by side with 6.48 um channels under a 40 um
# spine and must come out at 6:1, so we take the width on the grid whose top is nearest
# to that.
set lanes $::env(LANES)
set channel 6.48
set spine 40.0
set best ""
for {set step [expr {int(0.5 * sqrt($core_area) / 0.432)}]} {$step <= int(2.5 * sqrt($core_area) / 0.432)} {incr step} {
  set trial_width [expr {0.432 * $step}]
  set trial_height [expr {max(1.08 * ceil($core_area / $trial_width / 1.08), 1.08 * ceil(($bank_height + 10.8) / 1.08))}]
  set top_width [expr {$lanes * ($trial_width + 2 * $margin) + ($lanes + 1) * $channel + 2 * $margin}]
  set top_height [expr {2.16 * ceil(($trial_height + 2 * $margin_y + $spine) / 2.16) + 2 * $margin_y}]
  set miss [expr {abs($top_width / $top_height - 6.0)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $trial_width $trial_height [expr {$top_width / $top_height}]]
  }
}
lassign $best miss rule_width rule_height top_aspect
puts [format "dcmp_lane: %d lanes give the top %.2f:1" $lanes $top_aspect]
puts [format "dcmp_lane: scan cells %.0f um2, banks %.0f um2, the rule's die %.3f x %.3f um" \
  $cell_area $macro_area [expr {$rule_width + 2 * $margin}] [expr {$rule_height + 2 * $margin_y}]]

# The die is held at the frozen outline, because its area is a locked goal of the lane
# (at most 19,230 um2). The rule's figure above is kept for comparison with the netlist.
set die_width 158.976
set die_height 120.960
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin_y}]
if {$height < $bank_height + 10.8} {
  error [format "dcmp_lane: core height %.3f um leaves under 10.8 um above the %.3f um banks" $height $bank_height]
}
puts [format "dcmp_lane: die %.3f x %.3f um, core %.3f x %.3f um, %.1f%% of the core at the rule's area" \
  $die_width $die_height $width $height [expr {100.0 * $core_area * $utilization / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -site $::site \
  -core_area "$margin $margin_y [expr {$margin + $width}] [expr {$margin_y + $height}]"
source $::make_tracks

# Banks stand upright on the south edge, one at each side edge, with their pin columns
# facing the logic between them: the west bank mirrored, the east one as drawn.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $margin $margin_y] -orientation MY
place_macro -macro_name [[lindex $banks 1] getName] -location [list [expr {$margin + $width - $bank_width}] $margin_y] -orientation R0
foreach bank $banks {
  $bank setPlacementStatus FIRM
}

# Rows stop 2 um short of each bank, with taps and end caps.
set keepout 2.0
tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x $keepout -halo_width_y $keepout

# Pins on the north edge on M5, grouped by interface: staging and segment commands to the
# west, clock, reset, test and any other port in the middle, resolver and drain to the east.
set groups [list \
  {seg_cmd_* stg_*} \
  {seg_pfx_* seg_done_*} \
  {clk rst scan_en test_mode scan_in* scan_out*} \
  {rsv_req_*} \
  {rsv_rd_* rsv_entry_*} \
  {drn_*}]
set grouped {}
set members {}
foreach patterns $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || [dict exists $grouped $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        dict set grouped $name 1
        break
      }
    }
  }
  lappend members $names
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $grouped $name]} {
    lset members 2 [concat [lindex $members 2] [list $name]]
    dict set grouped $name 1
  }
}
set left [expr {$margin + 1.0}]
set usable [expr {$width - 2.0}]
foreach names $members {
  set right [expr {$left + $usable * [llength $names] / double([dict size $grouped])}]
  set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $left $right]
  set left $right
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
