# ------------------------------------------------------------------------------
# route_fix.tcl  Last router violations and antennas of the routed database
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/5_route.odb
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

# Three nets of run r22 (_20185_, net65510 and net65524) keep shorts to
# fifo_bank[0]'s Metal5 supply pins at y = 367 to 373 um over every route,
# also with copies of their guides on Metal2 and Metal3 (run f22): their global
# routes run on Metal5 over the macro, under those pins, where no via down is
# legal, so they need new global routes, which this stage does not yet make.
set report $report_dir/route_drc.rpt
set markers 1
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
  marker_nets $report
  set markers [route markers_$pass]
  set report $report_dir/route_fix_drc_markers_$pass.rpt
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
