# Netlist of one stage's database, without cells that have no signal pins
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}

write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
puts "netlist: [llength [$block getInsts]] instances of [$block getName] from $::env(CHECK_DB) to $::env(CHECK_NETLIST), without [join $physical {, }]"
