# ------------------------------------------------------------------------------
# route_fix.tcl  Last router violations and antennas of the routed database
# ------------------------------------------------------------------------------

source flow/common.tcl

# The router of a session keeps the guides that it read at the session's first
# route, so guides made after it (channel_guides below) take effect only in a
# new session: flow/route_fix.sh then starts this script again from the
# database and the marker report that the previous session left.
if {[info exists ::env(ROUTE_FIX_FROM)]} {
  set session      $::env(ROUTE_FIX_SESSION)
  set first_report $::env(ROUTE_FIX_REPORT)
  read_db $::env(ROUTE_FIX_FROM)
} else {
  set session      1
  set first_report $report_dir/route_drc.rpt
  read_db $out_dir/5_route.odb
}
puts "route fix: session $session from the markers of $first_report"
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set rc_scales {slow 1.12 fast 0.88}
set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5

# ------------------------------------------------------------------------------
# Nets at the main route's markers
# ------------------------------------------------------------------------------

# The main route stops at its iteration bound with a few shorts and spacing
# markers left in place (run r22: 22 after iteration 10). The nets that they
# name, and every net on the pins of the cells within 2 um of a marker, are
# routed again from their guides; the named nets alone come back to the same
# shorts (run z17).
#
# A short of a signal to a supply net on Metal5 comes from a guide that leaves
# the detailed router no legal way past a macro's Metal5 straps: in run r22,
# three nets (_20185_, net65510 and net65524) were globally routed along
# fifo_bank[0]'s pin edge inside the macro, where its VSS and VDD straps run
# at y = 367 to 373 um, and kept their shorts to them through every later
# route, also with copies of their guides on Metal2 and Metal3 (run f22) and
# with one box over their pins on every layer (this stage's second pass, run
# u22). The global router gave the same guides with the macros obstructed on
# Metal2 or Metal4, or with a region adjustment on Metal4, and moved the route
# to Metal3 in the same band with Metal5 adjusted out (trials on b22's clock
# tree and f22's databases, not kept). Such a net gets new guides here: a
# shortest path over the GCells whose centres lie outside every macro, from
# pin to pin, one GCell wide on Metal2 to Metal5, and Metal1 at its pins.
proc channel_guides {net} {
  set tech  [$::block getTech]
  set g     [expr {round(7.2 * [$::block getDbUnitsPerMicron])}]
  set die   [$::block getDieArea]
  set nx    [expr {[$die xMax] / $g}]
  set ny    [expr {[$die yMax] / $g}]
  if {![info exists ::macro_cells]} {
    array set ::macro_cells {}
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      for {set i [expr {[$box xMin] / $g}]} {$i <= [$box xMax] / $g} {incr i} {
        set cx [expr {$i * $g + $g / 2}]
        if {$cx < [$box xMin] || $cx > [$box xMax]} continue
        for {set j [expr {[$box yMin] / $g}]} {$j <= [$box yMax] / $g} {incr j} {
          set cy [expr {$j * $g + $g / 2}]
          if {$cy >= [$box yMin] && $cy <= [$box yMax]} { set ::macro_cells($i,$j) 1 }
        }
      }
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2 / $g}] \
                       [expr {([$box yMin] + [$box yMax]) / 2 / $g}]]
  }
  # The tree grows from the first pin; each further pin joins it by a
  # breadth-first search from every cell of the tree
  array set tree {}
  lassign [lindex $pins 0] i j
  set tree($i,$j) 1
  foreach pin [lrange $pins 1 end] {
    lassign $pin pi pj
    if {[info exists tree($pi,$pj)]} continue
    array unset from
    array set from {}
    set queue [array names tree]
    foreach cell $queue { set from($cell) "" }
    set found 0
    for {set k 0} {$k < [llength $queue] && !$found} {incr k} {
      lassign [split [lindex $queue $k] ,] i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set a [expr {$i + $di}]; set b [expr {$j + $dj}]
        if {$a < 0 || $b < 0 || $a >= $nx || $b >= $ny} continue
        if {[info exists from($a,$b)]} continue
        if {[info exists ::macro_cells($a,$b)] && !($a == $pi && $b == $pj)} continue
        set from($a,$b) "$i,$j"
        lappend queue "$a,$b"
        if {$a == $pi && $b == $pj} { set found 1; break }
      }
    }
    if {!$found} {
      error "route fix: no path round the macros for [$net getName] to GCell $pi,$pj"
    }
    for {set cell "$pi,$pj"} {$cell ne "" && ![info exists tree($cell)]} {set cell $from($cell)} {
      set tree($cell) 1
    }
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set layers [lmap name {Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
  foreach cell [array names tree] {
    lassign [split $cell ,] i j
    set rect [odb::new_Rect [expr {$i * $g}] [expr {$j * $g}] [expr {($i + 1) * $g}] [expr {($j + 1) * $g}]]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  set m1 [$tech findLayer Metal1]
  foreach pin $pins {
    lassign $pin i j
    odb::dbGuide_create $net $m1 $m1 [odb::new_Rect [expr {$i * $g}] [expr {$j * $g}] \
                                        [expr {($i + 1) * $g}] [expr {($j + 1) * $g}]] 0
  }
  puts [format "route fix: %s guided round the macros over %d GCells" [$net getName] [array size tree]]
}

proc is_supply_name {name} {
  set net [$::block findNet $name]
  expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}
}

# Signal nets in shorts with a supply net on Metal5
proc strap_short_nets {report} {
  set found {}
  set stream [open $report]
  set type ""
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set names {}
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend names $name
    }
    if {[regexp {bbox = .* on Layer (\S+)} $line -> layer] && $type eq "Short" && $layer eq "Metal5" \
          && [llength $names] == 2} {
      lassign $names a b
      if {[is_supply_name $a] != [is_supply_name $b]} {
        set net [$::block findNet [expr {[is_supply_name $a] ? $b : $a}]]
        if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} { lappend found $net }
      }
    }
  }
  close $stream
  lsort -unique $found
}

proc marker_nets {report} {
  set nets {}
  set boxes {}
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$::block findNet $name]
      if {$net ne "NULL"} { lappend nets $net }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  set dbu [$::block getDbUnitsPerMicron]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {round(($x0 - 2) * $dbu)}]
    set y0 [expr {round(($y0 - 2) * $dbu)}]
    set x1 [expr {round(($x1 + 2) * $dbu)}]
    set y1 [expr {round(($y1 + 2) * $dbu)}]
    foreach inst [$::block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x0 || [$cell xMin] > $x1 || [$cell yMax] < $y0 || [$cell yMin] > $y1} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets $net }
      }
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "route fix: $count markers in $report, wires removed from $cleared nets"
  return $count
}

# A router run on read-back wires loses segments of the trunks' wide wires
# (closing round), so the trunks are routed again from their guides each time
proc route {label} {
  set trunks 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  puts "route fix $label: wires removed from $trunks trunk nets"
  detailed_route -output_drc $::report_dir/route_fix_drc_$label.rpt \
    -droute_end_iter 40 -drc_report_iter_step 1 -verbose 1
  set count [llength [lsearch -all [split [read [open $::report_dir/route_fix_drc_$label.rpt]] \n] \
                        "violation type:*"]]
  puts "route fix $label: $count router violations"
  return $count
}

# Up to three passes in a session. When a pass leaves shorts that call for new
# guides, the session writes its database and ends, and the next session
# gives those nets their channel guides before its first route.
set report $first_report
set markers 1
set routes 0
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
  set reguide [strap_short_nets $report]
  if {[llength $reguide] > 0 && $routes > 0} {
    write_db $out_dir/5_route_fix_session.odb
    set handle [open $out_dir/route_fix_session.txt w]
    puts $handle $report
    close $handle
    puts "route fix: session $session ends, [llength $reguide] nets need new guides"
    exit 3
  }
  foreach net $reguide {
    channel_guides $net
  }
  marker_nets $report
  set markers [route s${session}_markers_$pass]
  incr routes
  set report $report_dir/route_fix_drc_s${session}_markers_$pass.rpt
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes on the routed wires, and a route of the nets that they change, up to
# three rounds
set antenna_left [check_antennas]
puts "route fix: $markers router violations, $antenna_left nets over the antenna ratio"
for {set round 1} {$antenna_left > 0 && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set markers [route antenna_$round]
  if {$markers > 0} {
    marker_nets $report_dir/route_fix_drc_antenna_$round.rpt
    set markers [route antenna_${round}_markers]
  }
  set antenna_left [check_antennas]
  puts "route fix: antenna round $round, $markers router violations, $antenna_left nets over\
    the antenna ratio"
}
global_connect
write_db $out_dir/5_route_fix_routed.odb
if {$markers > 0} {
  error "route fix: $markers router violations left"
}
check_antennas -report_file $report_dir/route_fix_antennas.rpt
check_placement -verbose
check_supplies
write_checkpoint 5_route_fix

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner scale} $rc_scales {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $out_dir/5_route_fix_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_route_fix_$corner.spef
}
foreach side {max min} {
  foreach corner {slow fast} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    puts [format "route fix: %s %s slack %.3f ns" $side $corner $slack]
  }
}
write_timing_summary $report_dir/route_fix_timing.txt \
  "Routed and fixed, slow corner (slow_1p08V_125C), extracted parasitics, grade derates, path exceptions"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_fix_electrical.txt
write_area_summary $report_dir/route_fix_area.txt
