# ------------------------------------------------------------------------------
# clock_trunk_report.tcl  Layer and width of every clock trunk segment
# ------------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database     [setting ODB ""]
set report       [setting REPORT build/flow/reports/clock_trunk.txt]
set clocks       [setting CLOCKS {link_clk pix_clk}]
set trunk_layers [setting TRUNK_LAYERS {Metal4 Metal5}]
set width_factor [setting WIDTH_FACTOR 2]
set trunk_rule   clock_trunk

if {$database eq ""} {
  puts "FAIL no database given (ODB)"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir [file dirname $report]
set out [open $report w]
set failures 0

proc note {text} {
  puts $text
  puts $::out $text
}

proc fail {text} {
  incr ::failures
  note "FAIL $text"
}

proc microns {value} {
  format %.2f [expr {$value / double($::dbu)}]
}

# A shape that lies wholly inside the footprint of a cell that the net
# connects is pin access: the via stack and its jogs onto a buffer pin, which
# sits on Metal1. It is listed but not held to the trunk rule.
proc pin_access {net x0 y0 x1 y1} {
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    if {$x0 >= [$cell xMin] && $x1 <= [$cell xMax] && $y0 >= [$cell yMin] && $y1 <= [$cell yMax]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Trunk nets
# ------------------------------------------------------------------------------

# A trunk starts at its clock port and runs through the buffers named
# CLOCK_trunk_*. The tap buffers (CLOCK_tap_*) end it: their inputs are the
# last trunk branches, and their outputs feed the leaf trees.
proc trunk_nets {clock} {
  set port [$::block findBTerm $clock]
  if {$port eq "NULL"} {
    fail "$clock: no such port"
    return {}
  }
  set nets {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match "${clock}_trunk_*" [$inst getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
  }
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return "port [$net getName]"
  }
  return [[$driver getInst] getName]
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

# Wire segments come from the router's own encoding: a path starts on a
# layer, an optional rule gives its width, and each further point ends a
# segment. Vias change the layer; patches (RECT) sit at the last point.
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END}

proc check_segment {clock net layer width x0 y0 x1 y1 kind} {
  set name [$net getName]
  set layer_name [$layer getName]
  set place "([microns $x0] [microns $y0]) to ([microns $x1] [microns $y1])"
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set needed [expr {$::width_factor * [$layer getWidth]}]
  set shown [expr {$kind eq "segment" ? "[microns $width] um" : "-"}]
  if {[pin_access $net [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]} {
    note [format "  %-8s %-26s %-8s %-7s width %8s  length %8s um  %s  pin access" \
      $clock $name $layer_name $kind $shown [microns $length] $place]
    return 0
  }
  note [format "  %-8s %-26s %-8s %-7s width %8s  length %8s um  %s" \
    $clock $name $layer_name $kind $shown [microns $length] $place]
  if {$layer_name ni $::trunk_layers} {
    fail "$clock $name: $kind on $layer_name at $place"
  } elseif {$kind eq "segment" && $width < $needed} {
    fail "$clock $name: $layer_name segment [microns $width] um wide, [microns $needed] um needed, at $place"
  }
  return $length
}

proc report_wire {clock net} {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne $::trunk_rule} {
    fail "$clock $name: the net has no $::trunk_rule rule"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$clock $name: the net has no wires (not routed)"
    return
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths [dict create]
  set last {}
  set width 0
  while 1 {
    set opcode [lindex $::opcodes [$decoder next]]
    if {$opcode eq "END"} break
    set layer [$decoder getLayer]
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set last {}
        set width [$layer getWidth]
      }
      RULE {
        set width [[$decoder getRule] getWidth]
      }
      POINT - POINT_EXT {
        set point [lrange [expr {$opcode eq "POINT" ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {[llength $last] && $point ne $last} {
          set length [check_segment $clock $net $layer $width {*}$last {*}$point segment]
          if {$length > 0} {
            dict incr lengths [$layer getName] $length
          }
        }
        set last $point
      }
      RECT {
        if {[llength $last]} {
          check_segment $clock $net $layer $width {*}$last {*}$last patch
        }
      }
    }
  }
  set summary [lmap {layer length} $lengths {format "%s %s um" $layer [microns $length]}]
  note [format "  %-8s %-26s total: %s" $clock $name [join $summary {, }]]
}

foreach clock $clocks {
  set nets [trunk_nets $clock]
  set taps 0
  foreach net $nets {
    foreach load [loads_of $net] {
      if {[string match "${clock}_tap_*" $load]} {
        incr taps
      }
    }
  }
  note "$clock: [llength $nets] trunk nets from the entry pin to $taps taps"
  if {$taps == 0} {
    fail "$clock: the trunk reaches no tap"
  }
  foreach net $nets {
    note [format "  %-8s %-26s from %s to %s" $clock [$net getName] [driver_of $net] [join [loads_of $net] {, }]]
    report_wire $clock $net
  }
}

if {$failures} {
  note "FAIL: $failures trunk segments or nets break the trunk rule"
  close $out
  exit 1
}
note "PASS: every trunk segment is on [join $trunk_layers { or }] at $width_factor times the layer width"
close $out
