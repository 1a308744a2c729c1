# Session start shared by every stage: platform settings, views at both corners, threads
source $::env(FLOW_SETUP)
set level $::env(LEVEL)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

source $::platform_dir/liberty_suppressions.tcl

# Standard cells come first, so that their ps and fF are the session's units.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach library $::cell_libs($corner) {
    read_liberty -corner $corner $library
  }
  foreach library $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# physical views, for a stage that starts from the netlist
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# The platform's layer resistance and capacitance, and the level's routing layers
proc set_level_layers {} {
  source $::set_rc
  set kind [expr {$::level eq "dcmp_lane" ? "partition" : "top"}]
  set_routing_layers -signal [join $::signal_layers($kind) -] -clock [join $::clock_layers($kind) -]
}

# Fail on any SDC object that matches nothing, since the tools only warn.
proc read_level_sdc {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC)} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc: $message"
  }
  if {[regexp -line {^.*WARNING STA.*(not found|matches nothing).*$} $text line]} {
    error "read_sdc: $line"
  }
}
