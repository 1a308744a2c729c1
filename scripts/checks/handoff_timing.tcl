# Hand-off views timed against the routed database, one mode and corner a session
set part $::env(CHECK_PART)
set out $::env(CHECK_OUT)
set level $::env(CHECK_LEVEL)

# Both sides agree when they read the same Liberty, SPEF and SDC onto the same netlist, to
# within the timer's single-precision arithmetic (well under 0.01 ps). The tolerance sits far
# above that and below what one unannotated net on a worst path costs: 10 um of M2 is about
# 2 fF, some 5 ps behind an x2 driver at SS.
set tolerance_ps 0.5

proc fail {message} {
  puts "HANDOFF FAIL $message"
  exit 1
}

proc need {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# results: "corner check wns_ps tns_ps" lines, and the count of unannotated drivers
proc read_results {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set results {}
  foreach line $lines {
    if {[regexp {^(setup|hold) (-?[0-9.]+(?:e[-+]?[0-9]+)?) (-?[0-9.]+(?:e[-+]?[0-9]+)?)$} $line -> check wns tns]} {
      dict set results $check [list $wns $tns]
    } elseif {[regexp {^unannotated ([0-9]+)$} $line -> count]} {
      dict set results unannotated $count
    } elseif {$line ne "end"} {
      fail "unparsed line in $path: $line"
    }
  }
  if {[lindex $lines end] ne "end"} {
    fail "$path ends before its last line"
  }
  foreach key {setup hold unannotated} {
    if {![dict exists $results $key]} {
      fail "$path has no $key line"
    }
  }
  return $results
}

# comparison of every mode and corner
if {$part eq "compare"} {
  set misses 0
  puts [format "%-6s %-8s %-6s %12s %12s %12s %12s %8s" mode corner check "wns db" "wns views" "tns db" "tns views" verdict]
  foreach mode $::env(CHECK_MODES) {
    foreach corner $::env(CHECK_CORNERS) {
      set database [read_results $out/reference_${mode}_$corner.txt]
      set views [read_results $out/handoff_${mode}_$corner.txt]
      foreach check {setup hold} {
        lassign [dict get $database $check] database_wns database_tns
        lassign [dict get $views $check] views_wns views_tns
        set verdict pass
        if {abs($database_wns - $views_wns) > $tolerance_ps || abs($database_tns - $views_tns) > $tolerance_ps} {
          set verdict MISS
          incr misses
        }
        puts [format "%-6s %-8s %-6s %12.2f %12.2f %12.2f %12.2f %8s" $mode $corner $check \
          $database_wns $views_wns $database_tns $views_tns $verdict]
      }
      if {[dict get $views unannotated] > [dict get $database unannotated]} {
        puts "HANDOFF MISS $mode $corner: [dict get $views unannotated] drivers without parasitics in the views, [dict get $database unannotated] in the database"
        incr misses
      }
    }
  }
  if {$misses} {
    fail "$level: $misses differences over $tolerance_ps ps between the hand-off views and the database"
  }
  puts "HANDOFF PASS $level: the hand-off views time as the database within $tolerance_ps ps"
  exit 0
}

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source $::env(FLOW_SETUP)
suppress_message STA 1212

# Every file of a hand-off folder is listed in its manifest with its checksum.
proc check_manifest {folder names} {
  set manifest [need $folder/manifest.txt]
  foreach name $names {
    need $folder/$name
  }
  if {[catch {exec sh -c "cd $folder && sha256sum --check --quiet manifest.txt"} message]} {
    fail "$folder does not match its manifest: $message"
  }
  set file [open $manifest]
  set listed [regexp -all -inline -line {\S+$} [read $file]]
  close $file
  foreach name $names {
    if {$name ni $listed} {
      fail "$name is not in $manifest"
    }
  }
}

# views of one side: LEF, Liberty of this corner, netlist or database, SPEF, SDC
set lane_lef {}
if {$part eq "handoff"} {
  set handoff $::env(CHECK_HANDOFF)
  check_manifest $handoff [list $level.v $level.spef $level.gds $level.lef ${level}_$corner.lib $mode.sdc boundary.sdc]
  if {$level eq "dcmp_top"} {
    set lane_handoff $::env(CHECK_LANE_HANDOFF)
    check_manifest $lane_handoff [list dcmp_lane.lef dcmp_lane_$corner.lib]
    set macro_libs [list $lane_handoff/dcmp_lane_$corner.lib]
    set lane_lef [list $lane_handoff/dcmp_lane.lef]
  }
  set spef $handoff/$level.spef
  set sdc $handoff/$mode.sdc
} elseif {$part eq "reference"} {
  if {$level eq "dcmp_top"} {
    set macro_libs [list [need $::env(CHECK_LANE_VIEWS)/dcmp_lane_$corner.lib]]
  }
  set spef [need $::env(CHECK_SPEF)]
  set sdc [need constraints/$level/$mode.sdc]
} else {
  fail "CHECK_PART is $part, not reference, handoff or compare"
}
if {$level eq "dcmp_lane"} {
  set macro_libs [list [need $::platform_dir/lib/NLDM/fakeram_256x128.lib]]
  set macro_lefs [list [need $::platform_dir/lef/fakeram_256x128.lef]]
} else {
  set macro_lefs $lane_lef
}

define_corners $corner
foreach library [concat $::cell_libs($corner) $macro_libs] {
  read_liberty -corner $corner [need $library]
}
if {$part eq "handoff"} {
  read_lef [need $::tech_lef]
  foreach lef [concat $::cell_lefs $macro_lefs] {
    read_lef [need $lef]
  }
  read_verilog $handoff/$level.v
  link_design $level
} else {
  read_db [need $::env(CHECK_DB)]
}

# As in the sign-off: the SPEF before the SDC, so that its port budgets count from the
# extracted clock arrival, and again after it, since a later set_load misses reduced nets.
proc read_parasitics {spef corner} {
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  if {$divider eq ""} {
    fail "no DIVIDER line in $spef"
  }
  sta::set_path_divider $divider
  read_spef -corner $corner $spef
  sta::set_path_divider /
}
read_parasitics $spef $corner
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $spef $corner

# worst slack and total negative slack in ps, and drivers left without parasitics
set results {}
foreach {check side} {setup max hold min} {
  set wns [expr {1e12 * [sta::worst_slack_scene $corner $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]
  lappend results [format "%s %.4f %.4f" $check $wns $tns]
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "unparsed annotation report: $annotation"
}
lappend results "unannotated $unannotated" end

file mkdir $out
set file [open $out/${part}_${mode}_$corner.txt w]
puts $file [join $results \n]
close $file
puts "HANDOFF $part $level $mode $corner: [join [lrange $results 0 end-1] {, }]"
