# Setup ECO: useful skew on gated branches, then sizing, Vt swap and pin swap.
# Buffering here builds its trees from the incremental global route, which holds no route
# for the untouched nets, and stopped with RSZ-0074 in run lane-21.

# Useful skew. After sizing alone, the eight stores of a copy-ring entry still missed setup
# by up to 15 ps (run lane-22), while the paths that leave them kept 38 to 113 ps. A buffer
# in front of a clock gate whose registers fail on their inputs, and keep enough on their
# outputs, moves the whole gated branch later. The hold stage repairs what it takes from
# the paths into the branch.
set skew_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]

# registers clocked from a net, through the tree's buffers
proc branch_registers {net} {
  set registers {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set out [get_pins -of_objects $cell -filter "direction == output"]
      lappend registers {*}[branch_registers [get_nets -of_objects $out]]
    } elseif {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend registers $cell
    }
  }
  return $registers
}

set skewed 0
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set gclk [get_pins -quiet -of_objects $gate -filter "direction == output"]
  set registers [branch_registers [get_nets -of_objects $gclk]]
  set worst_in 1e9
  set worst_out 1e9
  foreach register $registers {
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == input && lib_pin_name != CLK"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst_in} { set worst_in $slack }
    }
    foreach pin [get_pins -quiet -of_objects $register -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst_out} { set worst_out $slack }
    }
  }
  if {$worst_in >= 0 || $worst_out < 40} {
    continue
  }
  set clock_pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set at [[sta::sta_to_db_inst $gate] getLocation]
  set location [list [ord::dbu_to_microns [lindex $at 0]] [ord::dbu_to_microns [lindex $at 1]]]
  incr skewed
  insert_buffer -buffer_cell $skew_cell -load_pins $clock_pin -location $location \
    -buffer_name skew_buffer_$skewed -net_name skew_net_$skewed
  puts [format "eco: %s delayed, its registers at %.1f ps in and %.1f ps out" [get_full_name $gate] $worst_in $worst_out]
}
puts "eco: $skewed clock gates delayed for useful skew"

# The SDC's port budgets stand on the register nearest the mean clock arrival, chosen when
# the SDC was read. In run lane-28 that register was a store of copy-ring entry 24, whose
# branch the step above delayed by 36.5 ps, so every input path lost, and every output path
# gained, what the skew buffer added, and the repair ended on the input rst (-16.5 ps), where
# sign-off, which reads the SDC on the final tree, chooses its register afresh. The
# boundary's budgets are set again here on the tree as the skew buffers left it.
proc reread_budgets {} {
  set boundary [file join [file dirname $::env(SDC)] boundary.sdc]
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  read_sdc $boundary
  puts [format "eco: port budgets set again from %s on the delayed tree: worst slack %.1f ps, then %.1f ps" \
    $boundary $before [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
if {$skewed} {
  reread_budgets
}

# No gate cloning either: a clone that run lane-22's setup ECO hung on a routed net of 66
# loads was routed 100 ps away, and the stage ended at -83.0 ps extracted against +4.1 ps
# estimated.
repair_timing -setup -setup_margin 5 -max_passes 10 -repair_tns 100 \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning

# Useful skew on single registers. A register that still misses on its input, while every
# path that leaves it keeps 30 ps, gets a buffer of about 20 ps in front of its clock pin.
# In run lane-28 the repair above ended on the parse pointer (-10.9 ps) after 28 cells of
# logic. The endpoints are read from the report, worst first.
set register_skew_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
set delayed_registers 0
sta::redirect_string_begin
report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -format end -digits 1
set ends [sta::redirect_string_end]
foreach line [split $ends "\n"] {
  if {![regexp {^(\S+)/(D|SI|SE)\s} $line -> name]} {
    continue
  }
  set register [get_cells $name]
  set pin [get_pins $name/D]
  set in_slack [get_property $pin slack_max]
  set out_slack 1e9
  foreach out [get_pins -quiet -of_objects $register -filter "direction == output"] {
    set slack [get_property $out slack_max]
    if {$slack ne "" && $slack < $out_slack} { set out_slack $slack }
  }
  set clock_pin [get_pins -quiet -of_objects $register -filter "lib_pin_name == CLK"]
  if {$clock_pin eq "" || $in_slack eq "" || $in_slack >= 0 || $out_slack < 30.0} {
    puts [format "eco: %s keeps its clock, %s ps in and %.1f ps out" $name $in_slack $out_slack]
    continue
  }
  set at [[sta::sta_to_db_inst $register] getLocation]
  set location [list [ord::dbu_to_microns [lindex $at 0]] [ord::dbu_to_microns [lindex $at 1]]]
  incr delayed_registers
  insert_buffer -buffer_cell $register_skew_cell -load_pins $clock_pin -location $location \
    -buffer_name register_skew_$delayed_registers -net_name register_skew_net_$delayed_registers
  puts [format "eco: %s delayed, %.1f ps in and %.1f ps out, then %.1f ps in" $name $in_slack $out_slack \
    [get_property $pin slack_max]]
}
puts "eco: $delayed_registers registers delayed for useful skew"
if {$delayed_registers} {
  reread_budgets
  repair_timing -setup -setup_margin 5 -max_passes 10 -repair_tns 100 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning
}
