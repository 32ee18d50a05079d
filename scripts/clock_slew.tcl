# ------------------------------------------------------------------------------
# clock_slew.tcl  Slew at every pin of every clock tree
# ------------------------------------------------------------------------------

source scripts/clock_session.tcl

set max_slew [setting MAX_CLOCK_SLEW 0.3]

if {![info exists ::env(CLOCK_CORNER)]} {
  run_sessions [info script] [setting REPORT build/flow/reports/clock_slew.txt]
}

open_session
set corner $::env(CLOCK_CORNER)
set mode   $::env(CLOCK_MODE)
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Tree traversal
# ------------------------------------------------------------------------------

# Slew at one pin against the limit, with the worst kept per clock
proc read_slew {pin} {
  global corner mode name max_slew worst worst_pin over
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $max_slew} {
    incr over
    if {$over <= 20} {
      puts [format "FAIL %s %s %s: slew %.3f ns exceeds %.3f ns at %s" \
        $corner $mode $name $slew $max_slew [get_full_name $pin]]
    }
  }
}

# From each clock source the tree is followed through every cell whose output
# carries the clock (buffers, inverters, gates, muxes). Every driver and load
# pin on the way is read, the register and macro clock pins included. OpenSTA
# gives a port no net (NULL), so a port's net is found by its name.
foreach clock [all_clocks] {
  set name      [get_name $clock]
  set pending   [get_property $clock sources]
  set seen      [dict create]
  set worst     0.0
  set worst_pin ""
  set over      0
  foreach source $pending {
    dict set seen [get_full_name $source] 1
    read_slew $source
  }

  while {[llength $pending]} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set nets [get_nets -quiet -of_objects $pin]
    if {$nets eq "NULL" || [llength $nets] == 0} {
      set nets [get_nets -quiet [get_full_name $pin]]
    }
    foreach net $nets {
      foreach member [get_pins -quiet -of_objects $net] {
        if {[dict exists $seen [get_full_name $member]]} continue
        dict set seen [get_full_name $member] 1
        read_slew $member
        if {[get_property $member direction] ne "input"} continue
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $member] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $seen [get_full_name $output]]} {
            lappend pending $output
          }
        }
      }
    }
  }

  if {[dict size $seen] < 2} {
    puts "FAIL $corner $mode $name: no clock tree found behind the source"
    continue
  }
  if {$over > 20} {
    puts "FAIL $corner $mode $name: [expr {$over - 20}] more pins over the limit"
  }
  puts [format "RESULT %-5s %-6s %-9s pins %6d  worst slew %6.3f ns at %s  (%s)" \
    $corner $mode $name [dict size $seen] $worst $worst_pin $parasitics]
}
puts "DONE $corner $mode"
