# ------------------------------------------------------------------------------
# eco_close_route.tcl  Route, antenna rounds and extraction of the closing round
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/5_eco_close_groute.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set rc_scales {slow 1.12 fast 0.88}
set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5

# Pins that an earlier start of the route found without an access point
# (DRT-1231) lose their nets' wires, which are routed again from their guides
set access_list $out_dir/eco_close_access.txt
set access_nets 0
if {[file exists $access_list]} {
  set stream [open $access_list]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} continue
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO close: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr access_nets
    }
  }
  close $stream
}
puts "ECO close: wires removed from $access_nets nets on pins without access"

proc route {label} {
  # Read back by the router, the trunks' wide wires lose segments (link_clk
  # kept a single point of its 35 um from the pin to the trunk root, and five
  # trunk nets lost others, after a route of e17's database), so the trunks are
  # routed again from their guides in every route of the round
  set trunks 0
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr trunks
    }
  }
  puts "ECO close route $label: wires removed from $trunks trunk nets"

  # A second detailed_route in the same session after a failed one reads the
  # first one's state again (run z17: 67,678 violations after one failure,
  # 135,356 after two), so a failure ends the stage
  #
  # The round's violations are few and in one place, where each iteration after
  # the first few takes seconds: run z17 stood at 12 shorts from iteration 7 to
  # its end at 10, while the router's later iterations, with wider rip-up and
  # higher marker costs, were never reached. The bound is 40 here (the main
  # route and the ECO stage keep 10, where an iteration takes 10 minutes or
  # more).
  detailed_route -output_drc $::report_dir/eco_close_drc_$label.rpt \
    -droute_end_iter 40 -drc_report_iter_step 1 -verbose 1
  return [markers $label]
}

# Router violations of a route and the nets that they name
proc markers {label} {
  set count 0
  set ::marker_nets {}
  set stream [open $::report_dir/eco_close_drc_$label.rpt]
  set ::marker_boxes {}
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} { incr count }
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend ::marker_nets $name
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend ::marker_boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $stream
  set ::marker_nets [lsort -unique $::marker_nets]
  return $count
}

# Violations that a route leaves stay in one place (run z17: 12 shorts on Metal2
# at (596, 591) um after both routes), so their nets are routed again from their
# guides, twice at most
proc clear_markers {label} {
  set markers [markers $label]
  for {set pass 1} {$markers > 0 && $pass <= 2} {incr pass} {
    # The named nets alone came back to the same shorts (run z17), so every
    # net on the pins of the cells within 2 um of a marker goes too
    set nets {}
    foreach name $::marker_nets {
      set net [$::block findNet $name]
      if {$net ne "NULL"} { lappend nets $net }
    }
    set dbu [$::block getDbUnitsPerMicron]
    foreach box $::marker_boxes {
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
    puts "ECO close: $markers router violations after $label, wires removed from $cleared nets"
    set label ${label}_clear_$pass
    set markers [route $label]
  }
  return $markers
}

set markers [route closing]
set markers [clear_markers closing]
set antenna_left [check_antennas]
puts "ECO close: route, $markers router violations, $antenna_left nets over the antenna ratio"

# Rerouted nets can break the rule again: up to three rounds of diodes on the
# routed wires and a route of what they change
for {set round 1} {$antenna_left > 0 && $round <= 3} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  set markers [route antenna_$round]
  set markers [clear_markers antenna_$round]
  set antenna_left [check_antennas]
  puts "ECO close: antenna round $round, $markers router violations, $antenna_left nets over\
    the antenna ratio"
}
global_connect
# A copy outside make's target stays when the stage fails from here on
write_db $out_dir/5_eco_close_routed.odb
if {$markers > 0} {
  error "ECO close: $markers router violations left"
}
check_antennas -report_file $report_dir/eco_close_antennas.rpt
check_placement -verbose
check_supplies
write_checkpoint 5_eco_close

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {corner scale} $rc_scales {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $out_dir/5_eco_close_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/5_eco_close_$corner.spef
}
foreach side {max min} {
  foreach corner {slow fast} {
    set slack 1e30
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    set failing [llength [find_timing_paths -path_delay $side -scenes $corner \
                            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    puts [format "ECO close, after the round: %s %s slack %.3f ns, %d failing endpoints" \
            $side $corner $slack $failing]
  }
}
puts "ECO close, after the round: [sta::max_slew_violation_count] slew and\
  [sta::max_capacitance_violation_count] capacitance violations"
write_timing_summary $report_dir/eco_close_timing.txt \
  "Routed after the closing round, slow corner (slow_1p08V_125C), extracted parasitics, grade derates, path exceptions"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_close_paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_close_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_close_electrical.txt
write_area_summary $report_dir/eco_close_area.txt
