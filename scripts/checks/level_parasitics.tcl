# Netlist and parasitics of one level's newest database: extracted once it is routed,
# estimated from placement with the flow's layer RC before that
source $::env(FLOW_SETUP)
set database $::env(CHECK_DB)
set out $::env(CHECK_OUT)
set level $::env(CHECK_LEVEL)

foreach library [concat $::cell_libs(slow) $::env(CHECK_MACRO_LIBS)] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$database holds [$block getName], not $level"
}

# An unplaced cell has no position to estimate from.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  error "$database has $unplaced unplaced instances"
}

set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals [llength [lmap mterm [[[ord::get_db] findMaster $master] getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]]
  if {!$signals} {
    lappend physical $master
  }
}
file mkdir $out
write_verilog -remove_cells $physical $out/$level.v

# routed when any signal net has wires
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/$level.spef
  set kind extracted
} else {
  source $::set_rc
  set kind [expr {$level eq "dcmp_lane" ? "partition" : "top"}]
  set_routing_layers -signal [join $::signal_layers($kind) -] -clock [join $::clock_layers($kind) -]
  estimate_parasitics -placement -spef_file $out/$level.spef
  set kind "estimated from placement"
}
set file [open $out/$level.source w]
puts $file "$database $kind"
close $file
puts "parasitics: $level from $database, $kind, to $out/$level.spef and $out/$level.v"
