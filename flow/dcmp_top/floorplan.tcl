# dcmp_top floorplan: a row of lanes under a spine along the north edge, 6:1 outline
source flow/scripts/open.tcl
read_physical_views
read_verilog $build/1_synth.v
link_design dcmp_top
read_level_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Synthesis buffers go before anything is placed, and the placement stage buffers the nets
# again by where their loads stand. Synthesis had split the return slots' lane selects into
# trees of up to eight buffers with loads all along the slots, so that 791 nets from the 96
# select registers crossed the cut at x = 640 um after global placement (run top-39, with the
# slots sliced: 1,726 crossing nets of the slots in all, against 1,268 unsliced in run top-38).
proc buffer_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set buffers [buffer_count]
remove_buffers
puts "dcmp_top: [expr {$buffers - [buffer_count]}] of $buffers synthesis buffers removed"

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# lanes, west to east in the order of their names
set named {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcmp_lane"} {
    lappend named [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
set count [llength $lanes]
if {$count < 6} {
  error "dcmp_top holds $count lanes"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

# Outline: the lanes stand on the south edge under the spine, which carries about 880 long
# wires on M2, M4 and M6 and the resolver's own wiring in its middle. A 41 um spine (runs
# top-09 to top-11) overflowed 4 to 6% of the horizontal tracks over the middle 250 um in
# global routing, so it grew to 52 um (runs top-12 to top-14). There, about 2,000 to 2,700
# nets crossed each north-south cut of the spine (run top-13's tree, counted by the nets'
# extent), against about 1,800 tracks of M4 and M6 in 54 um after the global router's
# adjustments, and the global route still overflowed 7,160 segments at the resolver's west
# end. So it is 64 um (64.8 after row snapping). The width follows from the 6:1 outline, and the channels
# between and beside the lanes take what is left, at most 12 um each. Sizes snap to
# 0.432 um in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks).
set spine 64.0
set margin 1.08
set margin_y 2.16
set aspect 6.0
set channel_limit 12.0
set channel_least 4.32
set core_height [expr {2.16 * ceil(($lane_height + $spine) / 2.16)}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$aspect * $die_height - 2 * $margin}]
set channel [expr {($core_width - $count * $lane_width) / ($count + 1)}]
if {$channel > $channel_limit} {
  set channel $channel_limit
}
if {$channel < $channel_least} {
  set channel $channel_least
}
set channel [expr {0.432 * floor($channel / 0.432)}]
set pitch [expr {0.432 * ceil(($lane_width + $channel) / 0.432)}]
set core_width [expr {0.432 * ceil(($count * $pitch + $channel) / 0.432)}]
set die_width [expr {$core_width + 2 * $margin}]
puts [format "dcmp_top: %d lanes of %.3f x %.3f um at a %.3f um pitch, channels %.3f um, die %.3f x %.3f um (%.2f:1)" \
  $count $lane_width $lane_height $pitch [expr {$pitch - $lane_width}] $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -site $::site \
  -core_area "$margin $margin_y [expr {$margin + $core_width}] [expr {$margin_y + $core_height}]"
source $::make_tracks

# lanes as drawn, side by side on the south edge
set index 0
foreach lane $lanes {
  set x [expr {$margin + $channel + $index * $pitch}]
  place_macro -macro_name [$lane getName] -location [list $x $margin_y] -orientation R0
  $lane setPlacementStatus FIRM
  incr index
}

# The channels stay plain: rows stop at the lanes, and the spine's rows keep two rows clear
# of the lanes' pins.
set lane_top [expr {$margin_y + $lane_height}]
tapcell -distance 25 -tapcell_master $::tap_cell -endcap_master $::tap_cell \
  -halo_width_x [expr {$pitch - $lane_width}] -halo_width_y 0.54

# The copy resolver stays within 50 um of the die's centre, in the spine. The region is
# inclusive, so that the spine's other cells and the buses' repeaters may pass through it.
# A resolver too large for 100 um of spine at 50% density gets a wider region, and the
# floorplan check reports the miss. At 60% (run top-11) its local wiring and the buses
# through the middle overflowed global routing. The staging queue's middle (its slots, send
# register, pointers and the legs' credit counts) joins the region: it trades with a leg
# beside every lane, so its place is the row's middle, where run top-10 found it spread over
# 200 um and 250 ps short. Synthesis names the queue's registered entry selects after the
# leg's clock-gate enables that they drive (u_stg.g_leg[*].g_entry[*].u_gate.enable), and
# run top-26 put them in the legs, so the send decision crossed the row (-50.6 ps). The registered
# copies of the lanes' entry offers join it too: the resolver's poll selects among them in
# the same cycle, and placed by their lanes (run top-15's placement) the select went out and
# back over 500 um of spine (-608.9 ps). The drain's west-half select and return registers
# join it as well: left to the placer, the select stood 90 um east of the middle and the
# return register by the merger at the east end, so the west lanes' read data went out and
# back over 1,400 um in one cycle (-1,557.7 ps, a probe of the revision).
set middle {u_resolve/* u_stg.send_* u_stg.u_send_gate* u_stg.g_credit* u_stg.g_leg*.u_gate.enable_reg u_stg.g_slot*
  u_stg.read_pointer* u_stg.write_pointer* u_stg.stored* u_stg.credit* centre_push_* offer_* return_land_*
  g_drain*west_select* g_drain*west_near_select* g_drain*west_active* west_return_data*
  west_return_valid* place_centre_* fault_centre_* seal_centre_* drained_middle* released_middle*
  ring_middle_* stall_count* pfx_land_* done_land_* stall_land*}

# Leg registers halfway along the long legs, above lane 1 in the west half and above lane
# 4 in the east half: the staging push, the drain's west request stage, the drain returns
# of lanes 0 and 1, and the resolver's requests to the lanes of each half. Synthesis names
# the staging push's leg register after the port it drives (u_stg_leg.in_*), and a request
# register belongs to its lane's half by the lane number in its name. The drain's east
# request stage stands above lane 4, one leg from the merger, from lane 3 and lane 5, and
# from the west stage.
set west_leg {*west_leg_* u_stg_leg.in_* g_drain*u_west_stage* west_valid* west_request*}
set east_leg {*east_leg_* g_drain*u_east_stage* east_valid* east_request*}

# The merger and its output slice stand at the east edge beside the filter stream's pins,
# with the landing registers of the west half's returns and of the events that the merger
# takes. The dispatcher and the ring stand at the west edge beside the fetch stream's and
# the ring's pins. Left to the placer (run top-22), the new leg registers drew the merger
# to x = 710 to 770 um and the dispatcher out to x = 315 um. In run top-25 the event
# registers in front of the merger stood 200 um west of it, ahead of 11 cells of its logic
# (-357.2 ps), and the ring's counters stood 100 to 200 um east of the west end, where the
# dispatcher's reset copy reached them through 5 cells (-384.5 ps).
# The staging queue's slots, with the push and send registers, get a region of their own at
# the middle's west end, at a lower density than the rest: fed by the dispatcher's push
# from the west, inside the middle region the placer packed them against its west edge at
# the region's density (56%), and in run top-27 the slots (u_stg.g_slot, 1,056 registers)
# lay in a strip 17 um wide there. Counted by their pins' extent, 3,274 nets then crossed
# the cut at x = 360 um, against 2,010 at 340 and 2,426 at 380 and about 2,900 that the
# spine's horizontal tracks carried before its global route overflowed: 8,172 of its
# 14,166 overflows lay within 12 um of that edge. The region is sized for 30% of the
# file's area, and the placer fills it to about 45% (run top-28's placement, with the
# strip below inside it), where the same cut then read 1,677 nets. The resolver's return
# slots, the other file of the middle (g_return.line, 1,659 registers, 30 to 70 um inside
# the east edge in run top-27, 3,134 nets at x = 640 um), stay in it: held apart from
# their read selects, which feed the resolver's registers, they drew 6,612 nets across the
# cut between the two regions (run top-28's first placement).
set stage_file {u_stg.g_slot* u_stg.send_entry* centre_push_entry*}
set file_density 0.30

set merge {u_merge/* g_drain*merge_land_* place_east_* u_place_east* seal_east_* resolved_east_*}
set dispatch {u_dispatch/* u_ring/*}

set west_lanes [expr {($count + 1) / 2}]
set centre [expr {$die_width / 2}]
set region_bottom [expr {$lane_top + 0.54}]
set region_top [expr {$margin_y + $core_height}]
set region_height [expr {$region_top - $region_bottom}]
set scan_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A lane's staging leg (its entries, pointers and the register of its returned credit)
# stays over its lane. The legs of lanes 2 and 3 lie under the middle region and join it,
# the legs of lanes 1 and 4 join the leg regions above them, and those of the end lanes get
# a region each. Synthesis may name the credit's register after the leg's output net
# (u_stg.leg_return), as it named the old spare valid u_stg.leg_busy. In run top-25 those
# registers and the legs' valids matched no pattern and joined no region, and the placer
# put lane 4's leg logic at x = 943 um, 170 um east of its registers (-1,721.0 ps).
proc staging_lane {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_stg\.g_leg\[([0-9]+)\]\.} $plain -> lane]} {
    return $lane
  }
  if {[regexp {^u_stg\.leg_return\[([0-9]+)\]_reg} $plain -> lane]} {
    return $lane
  }
  return -1
}

proc lane_centre {lane} {
  return [expr {$::margin + $::channel + $lane * $::pitch + $::lane_width / 2}]
}

# The resolver's return slots, their head register, the head's per-byte selects and the
# landing registers of the lanes' returns stand in bit slices of 32 bits at the middle
# region's east end, each slice with the selects in front of its registers. Each landing
# bit feeds the same bit of all sixteen slots and of the head, so placed as one block (585
# to 701 um in run top-38) the crossbar's nets crossed each north-south cut there 1,200 to
# 1,400 times, and that is where the global route overflowed. In a slice those nets stay
# local, and each lane's return bus runs straight to the slices. Landing registers left in
# the middle region stood west of the slices, so that the east lanes' returns crossed the
# slices twice (607 landing nets and 256 return bits at x = 640 um in run top-39).
set slice_count 4
proc return_slice {name} {
  set plain [string map {\\ {}} $name]
  if {[regexp {^u_resolve/g_return\[[0-9]+\]\.line\[([0-9]+)\]_reg$} $plain -> bit]
      || [regexp {^u_resolve/b_line\[([0-9]+)\]_reg$} $plain -> bit]} {
    return [expr {$bit * $::slice_count / 128}]
  }
  if {[regexp {^u_resolve/next_pick\[([0-9]+)\]\[[0-9]+\]_reg$} $plain -> byte]} {
    return [expr {$byte * $::slice_count / 16}]
  }
  if {[regexp {^return_land_data\[([0-9]+)\]_reg$} $plain -> index]} {
    return [expr {$index % 128 * $::slice_count / 128}]
  }
  return -1
}

proc region_of {name} {
  set slice [return_slice $name]
  if {$slice >= 0} {
    return return_slice_$slice
  }
  if {[matches $name $::dispatch]} {
    return dispatch
  }
  if {[matches $name $::merge]} {
    return merge
  }
  if {[matches $name $::stage_file]} {
    return stage_file
  }
  if {[matches $name $::middle]} {
    return middle
  }
  set lane [staging_lane $name]
  if {$lane >= 0 && abs([lane_centre $lane] - $::centre) < $::pitch} {
    return middle
  }
  if {$lane == 0} {
    return staging_west
  }
  if {$lane == 1} {
    return west_leg
  }
  if {$lane == $::count - 2} {
    return east_leg
  }
  if {$lane == $::count - 1} {
    return staging_east
  }
  if {[regexp {^g_request\[([0-9]+)\]\.} [string map {\\ {}} $name] -> lane]} {
    return [expr {$lane < $::west_lanes ? "west_leg" : "east_leg"}]
  }
  if {[matches $name $::west_leg]} {
    return west_leg
  }
  if {[matches $name $::east_leg]} {
    return east_leg
  }
  return ""
}

# The top's reset copies load core_reset and are found by that net, since synthesis names
# a register after one of the ports it drives. Each joins the region that holds most of
# the cells that it drives within three levels of logic, which takes it through the gates
# of a synchronous reset to the registers behind them. The lanes' copies drive only their
# lane and join none.
proc driven {inst depth} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set cell [$sink getInst]
      if {$cell eq $inst || [$sink getIoType] ne "INPUT"} {
        continue
      }
      lappend names [$cell getName]
      set master [$cell getMaster]
      if {$depth > 1 && ![$master isSequential] && ![$master isBlock]} {
        set names [concat $names [driven $cell [expr {$depth - 1}]]]
      }
    }
  }
  return $names
}

set members [dict create dispatch {} merge {} middle {} west_leg {} east_leg {} staging_west {} staging_east {} \
  stage_file {}]
set reset_net [$block findNet core_reset]
if {$reset_net eq "NULL"} {
  error "no net core_reset found"
}
set taken {}
foreach iterm [$reset_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm getIoType] ne "INPUT" || ![[$inst getMaster] isSequential]} {
    continue
  }
  set votes [dict create]
  foreach name [lsort -unique [driven $inst 3]] {
    set region [region_of $name]
    if {$region ne ""} {
      dict incr votes $region
    }
  }
  if {![dict size $votes]} {
    continue
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  dict lappend members $best $inst
  lappend taken [$inst getName]
  puts [format "dcmp_top: reset copy %s joins %s (%s)" [$inst getName] $best $votes]
}

# The core reset's last register, behind at most an inverter or a buffer, stands in the
# middle, so that no copy is more than half a row away from it.
proc source_register {net} {
  set output [$net getFirstOutput]
  if {$output eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  set inst [$output getInst]
  if {[[$inst getMaster] isSequential]} {
    return $inst
  }
  if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
        return [source_register [$input getNet]]
      }
    }
  }
  error "core_reset is not driven by a register"
}

set reset_source [source_register $reset_net]
dict lappend members middle $reset_source
lappend taken [$reset_source getName]
puts "dcmp_top: core reset register [$reset_source getName] joins middle"

foreach region {dispatch merge middle west_leg east_leg staging_west staging_east} {
  if {![llength [dict get $members $region]]} {
    error "no reset copy drives the $region region"
  }
}
set taken [lsort $taken]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set region [region_of $name]
  if {$region ne "" && [lsearch -sorted $taken $name] < 0} {
    dict lappend members $region $inst
  }
}

# Each region also takes its registers' own logic: the cells that feed only its registers,
# and the cells fed only by them, such as a leg's select to its lane or a drain stage's
# lane decode. Synthesis leaves the top's glue unnamed, and the placer spread it away from
# its registers: in run top-24 the drain's west stage had its multiplexers and control at
# x = 30 to 60 um, 230 um west of its registers, and in run top-25 the west return
# register's multiplexers stood at x = 22 to 35 um, 470 um from the register, and lane 4's
# staging leg logic at x = 943 um. Logic shared between regions stays with the placer.
proc drivers_of {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set output [$net getFirstOutput]
    if {$output ne "NULL"} {
      lappend cells [$output getInst]
    }
  }
  return $cells
}

proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach sink [$net getITerms] {
      if {[$sink getInst] ne $inst && ![dict exists $members [[$sink getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc fed_only {inst members} {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![dict exists $members [[$output getInst] getName]]} {
      return 0
    }
    incr inputs
  }
  return [expr {$inputs > 0}]
}

proc loads_of {inst} {
  set cells {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink getInst] ne $inst} {
        lappend cells [$sink getInst]
      }
    }
  }
  return $cells
}

proc own_logic {cells} {
  set members [dict create]
  foreach inst $cells {
    dict set members [$inst getName] $inst
  }
  set added {}
  foreach {neighbours test} {drivers_of feeds_only loads_of fed_only} {
    set frontier [dict values $members]
    while {[llength $frontier]} {
      set next {}
      foreach inst $frontier {
        foreach cell [$neighbours $inst] {
          set master [$cell getMaster]
          set name [$cell getName]
          if {[dict exists $members $name] || [dict exists $::claimed $name] || [$master isSequential] || [$master isBlock]} {
            continue
          }
          if {[region_of $name] ne "" || ![$test $cell $members]} {
            continue
          }
          dict set members $name $cell
          dict set ::claimed $name 1
          lappend next $cell
          lappend added $cell
        }
      }
      set frontier $next
    }
  }
  return $added
}

# A slice takes the resolver's cells that feed only its registers: the slots' lane selects
# and the head's slot and lane selects, bit by bit.
set claimed [dict create]
set slices {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set registers [dict get $members return_slice_$slice]
  if {[llength $registers] != (2048 + 128 + 256 + 768) / $slice_count} {
    error "return slice $slice holds [llength $registers] registers"
  }
  set cells [dict create]
  foreach inst $registers {
    dict set cells [$inst getName] $inst
  }
  set frontier $registers
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      foreach cell [drivers_of $inst] {
        set master [$cell getMaster]
        set name [$cell getName]
        if {[dict exists $cells $name] || [dict exists $claimed $name] || [$master isSequential] || [$master isBlock]} {
          continue
        }
        if {[region_of $name] ni {middle ""} || ![feeds_only $cell $cells]} {
          continue
        }
        dict set cells $name $cell
        dict set claimed $name 1
        lappend next $cell
        dict lappend members return_slice_$slice $cell
      }
    }
    set frontier $next
  }
  lappend slices return_slice_$slice
  puts [format "dcmp_top: return slice %d holds %d registers and %d cells of their selects" \
    $slice [llength $registers] [expr {[dict size $cells] - [llength $registers]}]]
}
set kept {}
foreach inst [dict get $members middle] {
  if {![dict exists $claimed [$inst getName]]} {
    lappend kept $inst
  }
}
dict set members middle $kept

foreach region {staging_west west_leg east_leg staging_east stage_file middle merge dispatch} {
  set logic [own_logic [dict get $members $region]]
  foreach cell $logic {
    dict lappend members $region $cell
  }
  puts [format "dcmp_top: %d cells of %s's own logic join it" [llength $logic] $region]
}

# The filter stream's valid is gated with rst_n outside the merger, and that gate joins the
# merger: in run top-25 the placer put it at x = 822 um, between the rst_n pin on the west
# edge and the port, so the valid went out and back over 230 um (-351.7 ps).
set gates 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match sf_* [$bterm getName]] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set cell [[$net getFirstOutput] getInst]
  if {[region_of [$cell getName]] eq "" && ![[$cell getMaster] isSequential]} {
    dict lappend members merge $cell
    incr gates
  }
}
puts "dcmp_top: $gates cells that drive the filter stream's ports join merge"

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {[string match DFFHQN* [$master getName]] ? $::scan_width : [$master getWidth]}]
    set area [expr {$area + [microns $width] * [microns [$master getHeight]]}]
  }
  return $area
}

# A region's box reaches 6 um down over the lanes and up to the die's north edge, beyond the
# spine's rows. The placement stage hands a repair buffer to the region whose box holds
# it, and the legalizer keeps a buffer of no region out of every region. Repair put the
# buffers of the lanes' return legs on the lanes' top edge and the core reset's input
# buffer at its pin, just outside a spine-high box, and the legalizer then moved them to
# the region's west or east end, up to 230 um away (run top-28's first placement: the
# return landing leg at -187.0 ps, rst_n to fs_tready at -106.7 ps). No row lies in the
# added strips, so no cell is placed there.
proc hold_in_region {name insts left right} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round(($::region_bottom - 6.0) * $::dbu)}] \
    [expr {round($right * $::dbu)}] [expr {round(($::region_top + $::margin_y) * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

# middle region, named after the resolver
set resolver [dict get $members middle]
set resolver_area [cell_area $resolver]
# Sized at 50%, the region took 56 to 59% in global placement (the strips, the taps and
# the placer's pin-density allowance), and the return slots' wiring overflowed the east
# half's horizontal tracks (run top-27: 4,749 overflows between x = 600 and 700 um, 3,000
# to 3,130 nets across each cut there). At 42% the region reaches as far as the west leg
# region allows once the staging file stands beside it, and the placer's density falls by
# about a sixth.
set middle_density 0.42
# The region is symmetric. With the region symmetric at 42% (run top-28), 3,850 of the
# global route's 5,018 overflows lay between x = 600 and 700 um, where the return slots and
# the long buffered nets to the east lanes and the merger cross (3,000 to 3,090 nets a cut
# after the tree). Reaching east to 8 um short of the east leg region (run top-29) made it
# worse: the resolver's return logic moved east with the edge and packed tighter there
# (3,088 to 3,209 nets a cut from x = 620 to 680 um), and the global route overflowed
# 22,212 times, 17,685 of them between x = 600 and 700 um.

# The return slices take the region's east end at a lower density, since their selects
# are mostly wiring. They are 32 bits wide because the global placer counts about 700 um2 of
# the core's fixed cells against each region as if they stood inside it: slices of 16 bits
# (907 um2 for 327 um2 of cells) stopped it with GPL-0301 at 159%.
set slice_density 0.35
set slice_area 0.0
foreach region $slices {
  set slice_area [expr {$slice_area + [cell_area [dict get $members $region]]}]
}
set slice_width [expr {0.432 * ceil($slice_area / $slice_density / $region_height / $slice_count / 0.432)}]
set reach [expr {max(50.0, ($resolver_area / $middle_density / $region_height + $slice_count * $slice_width) / 2)}]
set middle_east [expr {$centre + $reach}]
set slices_west [expr {$middle_east - $slice_count * $slice_width}]
hold_in_region u_resolve $resolver [expr {$centre - $reach}] $slices_west
puts [format "dcmp_top: %d resolver and staging-middle cells (%.0f um2 with scan) held from x = %.1f to %.1f um" \
  [llength $resolver] $resolver_area [expr {$centre - $reach}] $slices_west]
set index 0
foreach region $slices {
  set left [expr {$slices_west + $index * $slice_width}]
  hold_in_region $region [dict get $members $region] $left [expr {$left + $slice_width}]
  incr index
}
puts [format "dcmp_top: %d return slices (%.0f um2 with scan) of %.3f um each from x = %.1f to %.1f um" \
  $slice_count $slice_area $slice_width $slices_west $middle_east]

# the staging queue's file, beside the middle region's west end
set insts [dict get $members stage_file]
if {[llength $insts] < 1000} {
  error "the stage_file region holds only [llength $insts] cells"
}
set area [cell_area $insts]
set file_width [expr {$area / $file_density / $region_height}]
set file_edge [expr {$centre - $reach - $file_width}]
hold_in_region stage_file $insts $file_edge [expr {$centre - $reach}]
puts [format "dcmp_top: %d stage_file cells (%.0f um2 with scan) held in %.1f um west of the middle region" \
  [llength $insts] $area $file_width]

# The end regions take the core's full height of spine at 50% density.
set core_left $margin
set core_right [expr {$margin + $core_width}]
set end_width [dict create]
foreach {name edge} [list dispatch $core_left merge $core_right] {
  set insts [dict get $members $name]
  set area [cell_area $insts]
  set width [expr {max(30.0, $area / 0.5 / $region_height)}]
  dict set end_width $name $width
  if {$edge == $core_left} {
    hold_in_region $name $insts $edge [expr {$edge + $width}]
  } else {
    hold_in_region $name $insts [expr {$edge - $width}] $edge
  }
  puts [format "dcmp_top: %d %s cells (%.0f um2 with scan) held within %.1f um of the %s edge" \
    [llength $insts] $name $area $width [expr {$edge == $core_left ? "west" : "east"}]]
}
set dispatch_east [expr {$core_left + [dict get $end_width dispatch]}]
set merge_west [expr {$core_right - [dict get $end_width merge]}]

# A leg region stands over its lane, but never inside an end region: with the merger's six
# beat slots an engine its region grew to 85.7 um, and the east staging region over lane 5
# reached 9.5 um into it (run top-37, 236 global-route overflows between x = 950 and
# 1,000 um), so a staging region that would reach into an end region moves inwards to meet
# its edge.
foreach {name lane} [list west_leg 1 east_leg [expr {$count - 2}] staging_west 0 staging_east [expr {$count - 1}]] {
  set insts [dict get $members $name]
  set area [cell_area $insts]
  set x [lane_centre $lane]
  set leg_reach [expr {max(15.0, $area / 0.5 / $region_height / 2)}]
  if {$x + $leg_reach > $merge_west} {
    set x [expr {$merge_west - $leg_reach}]
  }
  if {$x - $leg_reach < $dispatch_east} {
    set x [expr {$dispatch_east + $leg_reach}]
  }
  hold_in_region $name $insts [expr {$x - $leg_reach}] [expr {$x + $leg_reach}]
  puts [format "dcmp_top: %d %s cells (%.0f um2 with scan) held within %.1f um of x = %.1f um" \
    [llength $insts] $name $area $leg_reach $x]
}

# The placer packs the region's cells against its edges and the cells outside against
# them, so the buses that enter the region cross a column of pins. With the region at 50%
# (run top-16) and at 40% (a probe of the frozen RTL), every overflowing segment of the
# global route lay within 25 um of the region's west edge, wherever that edge stood. A
# strip on each edge is kept free of cells in global placement: 4.32 um took a probe from
# 261 overflowing segments to 14, all still at the west edge, where the west lanes'
# buses and the dispatcher's staging bus come in, so the west strip is 6.48 um. The west
# strip stands at the staging file's west edge, which the buses now enter.
foreach {edge strip} [list $file_edge 6.48 $middle_east 4.32] {
  set blockage [odb::dbBlockage_create $block [expr {round(($edge - $strip / 2) * $dbu)}] \
    [expr {round($region_bottom * $dbu)}] [expr {round(($edge + $strip / 2) * $dbu)}] [expr {round($region_top * $dbu)}]]
  $blockage setSoft
}

# Pins: the fetch stream, ring, ring reset, scan inputs and test controls on the west edge,
# the filter stream and scan outputs on the east edge, all beside the spine, and the core
# clock and core reset at the middle of the north edge. The core reset gates the stream
# outputs at both ends (fs_tready in the west, sf_tvalid and the filter stream in the east)
# within a period of its pin; from the west edge its path to sf_tvalid crossed the whole
# row, 1,031 ps against 943 (run top-27's placement).
set spine_pins [format "%.3f-%.3f" [expr {$lane_top + 1.0}] [expr {$margin_y + $core_height - 1.0}]]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk rst_n}} {
    continue
  }
  if {[string match sf_* $name] || [string match scan_out* $name]} {
    lappend east $name
  } else {
    lappend west $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$spine_pins
set_io_pin_constraint -pin_names $east -region right:$spine_pins
set_io_pin_constraint -pin_names clk -region [format "top:%.3f-%.3f" [expr {$centre - 1}] [expr {$centre + 1}]]
set_io_pin_constraint -pin_names rst_n -region [format "top:%.3f-%.3f" [expr {$centre + 2}] [expr {$centre + 6}]]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 1 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
