# Hold ECO: repair_timing inserts buffers alone for hold, since the set-up bars the delay
# cells.
set hold_percent [expr {$level eq "dcmp_top" ? 33 : 20}]
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent $hold_percent} message]} {
  puts "eco: hold repair stopped: $message"
}
