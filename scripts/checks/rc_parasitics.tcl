# Wire parasitics of the routed lane twice: estimated with the flow's layer RC, and extracted
# by OpenRCX with the kit's rules
source $::env(FLOW_SETUP)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)

foreach library [concat $::cell_libs(slow) $::platform_dir/lib/NLDM/fakeram_256x128.lib] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  error "$database has no routed signal net"
}

# clock nets, for the split of the totals
file mkdir $out
set file [open $out/clock_nets.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file [$net getName]
  }
}
close $file

# Routed length of every signal and clock net on each routing layer, from the centre lines
# of its wire paths. A path's first point comes with the POINT after PATH or JUNCTION, and a
# via only changes the layer, so each POINT adds its distance from the point before.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set micron [expr {double([$block getDbUnitsPerMicron])}]
set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE]
set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set decoder [odb::dbWireDecoder]
set file [open $out/layer_lengths.tsv w]
puts $file [join [concat net type $layers] "\t"]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  array unset length
  foreach name $layers {
    set length($name) 0
  }
  set previous {}
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $starts} {
      set previous {}
    } elseif {$opcode in $points} {
      lassign [$decoder getPoint] x y
      if {$previous ne {}} {
        lassign $previous x0 y0
        incr length([[$decoder getLayer] getName]) [expr {abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
    }
  }
  set row [list [$net getName] [expr {$type eq "CLOCK" ? "clock" : "signal"}]]
  foreach name $layers {
    lappend row [format %.3f [expr {$length($name) / $micron}]]
  }
  puts $file [join $row "\t"]
}
close $file

# The flow's layer RC, with every capacitance scaled when the check's own test asks for it
set scale [expr {[info exists ::env(CHECK_RC_SCALE)] ? $::env(CHECK_RC_SCALE) : 1.0}]
set handle [open $::set_rc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)$} $line -> head capacitance]} {
    set line "$head[expr {$scale * $capacitance}]"
  }
  eval $line
}
close $handle
if {$scale != 1.0} {
  puts "rc: every layer capacitance of $::set_rc scaled by $scale"
}
set_routing_layers -signal [join $::signal_layers(partition) -] -clock [join $::clock_layers(partition) -]
set method $::env(CHECK_RC_ESTIMATE)
if {$method eq "global_routing"} {
  global_route
}
estimate_parasitics -$method -spef_file $out/estimated.spef

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out/extracted.spef
puts "rc: $routed routed nets of [$block getName] in $database, estimated from $method and extracted to $out"
