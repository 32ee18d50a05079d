# ------------------------------------------------------------------------------
# clock_latency.tcl  Insertion delay and skew of each clock
# ------------------------------------------------------------------------------

source scripts/clock_session.tcl

set max_insertion [setting MAX_INSERTION 2.7]
set max_skew      [setting MAX_SKEW 0.6]
set held_clocks   [setting HELD_CLOCKS {link_clk pix_clk}]

if {![info exists ::env(CLOCK_CORNER)]} {
  run_sessions [info script] [setting REPORT build/flow/reports/clock_latency.txt]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# The clock edge on which the register at this pin samples
proc active_edge {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges  [$vertex out_edge_iterator]
  set active rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Latest (max) or earliest (min) arrival in ns of the clock at the pin,
# counted from the source edge that causes it
proc arrival {pin clock edge side} {
  set vertex [lindex [$pin vertices] 0]
  set paths  [$vertex path_iterator $edge $side]
  set found  ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
    if {$name ne $clock} continue
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

open_session
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
sta::worst_slack_cmd max

foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set late  {}
  set early {}
  foreach pin [clock_sinks $clock] {
    set edge [active_edge $pin]
    set latest [arrival $pin $clock $edge max]
    if {$latest eq ""} continue
    lappend late [list $latest [get_full_name $pin]]
    lappend early [arrival $pin $clock $edge min]
  }
  if {[llength $late] == 0} {
    puts "FAIL $corner $mode $clock: no register receives a propagated clock"
    continue
  }
  set late  [lsort -real -index 0 $late]
  lassign [lindex $late 0]   first first_pin
  lassign [lindex $late end] last last_pin
  set skew [expr {$last - $first}]
  puts [format "RESULT %-5s %-6s %-9s sinks %5d  insertion %6.3f ns  earliest %6.3f ns  skew %6.3f ns  early minimum %6.3f ns  (%s)" \
    $corner $mode $clock [llength $late] $last $first $skew [tcl::mathfunc::min {*}$early] $parasitics]
  puts [format "RESULT %-5s %-6s %-9s latest at %s, earliest at %s" $corner $mode $clock $last_pin $first_pin]

  if {$clock ni $held_clocks} continue
  if {$last > $max_insertion} {
    puts [format "FAIL %s %s %s: insertion delay %.3f ns exceeds %.3f ns at %s" \
      $corner $mode $clock $last $max_insertion $last_pin]
  }
  if {$skew > $max_skew} {
    puts [format "FAIL %s %s %s: skew %.3f ns exceeds %.3f ns (%s to %s)" \
      $corner $mode $clock $skew $max_skew $first_pin $last_pin]
  }
}
puts "DONE $corner $mode"
