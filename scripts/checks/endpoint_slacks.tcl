# Setup slack of every constrained endpoint, for the stage-margin table. A stage sources this
# file and calls write_endpoint_slacks once its parasitics are final, for example
#   write_endpoint_slacks $build/reports/4_cts_endpoints.tsv dcmp_lane 4_cts
proc write_endpoint_slacks {path level stage} {
  set groups [sta::path_group_names]
  set file [open $path w]
  puts $file "# $level $stage: worst setup slack of each endpoint over the corners [join [sta::scenes] {, }], ps"
  puts $file "endpoint\tslack_ps"
  set count 0
  foreach pin [sta::endpoints] {
    set worst ""
    foreach group $groups {
      set slack [sta::endpoint_slack $pin $group max]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }

    # Unconstrained endpoints have an infinite slack and are left out.
    if {$worst ne "" && $worst < 1e20} {
      puts $file [format "%s\t%.1f" [sta::get_full_name $pin] $worst]
      incr count
    }
  }
  close $file
  puts "endpoint slacks: $count endpoints of $level after $stage in $path"
}
