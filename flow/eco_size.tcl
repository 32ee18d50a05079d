# ------------------------------------------------------------------------------
# eco_size.tcl  Sizing and antenna round on a routed database
# ------------------------------------------------------------------------------

# The database is the ECO stage's (5_eco) or the route fix stage's
# (5_route_fix), named by ECO_SIZE_FROM, with its extraction per corner.
set from $::env(ECO_SIZE_FROM)

# The database is written before the last extraction, which reorders the wires
# and drops the router's patches (record closure_third).

source flow/common.tcl

read_db $out_dir/$from.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
# Wire values for the resizer's own length checks; every net is timed on the
# extraction
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_dont_use $dont_use
set rc_scales {slow 1.12 fast 0.88}
set slew_limit 0.6
# Drivers are sized until their pins are 10% under the limit, the margin of the
# ECO stage's repair_design
set slew_target [expr {0.9 * $slew_limit}]

set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10

# ------------------------------------------------------------------------------
# Timing on the extraction
# ------------------------------------------------------------------------------

# adjust_rc keeps its factor for the next extraction and stops with RCX-0004
# before the first one of a session (see eco.tcl)
proc extract {} {
  if {[info exists ::extracted]} {
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  set ::extracted 1
  foreach {corner scale} $::rc_scales {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::out_dir/5_eco_size_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::out_dir/5_eco_size_$corner.spef
  }
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      incr count [llength [find_timing_paths -path_delay $side -scenes $corner \
                             -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
    }
  }
  set electrical [sta::max_slew_violation_count]
  incr electrical [sta::max_capacitance_violation_count]
  list $count $electrical
}

proc worst {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $side path at the $corner corner"
  }
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  format %.3f $slack
}

proc timing_line {label} {
  lassign [violations] count electrical
  puts "ECO size, $label: setup [worst max slow] ns (slow), hold [worst min fast] ns (fast),\
    [worst min slow] ns (slow); $count failing endpoints, $electrical slew and capacitance\
    violations"
}

# ------------------------------------------------------------------------------
# Slew: drivers one size up
# ------------------------------------------------------------------------------

# Nets with a pin over the target slew at either corner. Every pin of the
# block is read; a pin without a slew (unconnected) is passed over.
proc slew_nets {target} {
  set nets [dict create]
  foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $target} continue
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} {
    return ""
  }
  foreach step {2 4 8 16} {
    set name $family[expr {$size * $step}]
    if {$name in $::dont_use} continue
    set candidate [get_lib_cells -quiet */$name]
    if {[llength $candidate]} {
      return [lindex $candidate 0]
    }
  }
  return ""
}

# Trunk nets keep their drivers; clock nets are the clock tree's
proc sizeable_driver {net} {
  set odb_net [sta::sta_to_db_net $net]
  if {$odb_net ne "NULL" && ([$odb_net getNonDefaultRule] ne "NULL" \
                               || [$odb_net getSigType] eq "CLOCK" || [$odb_net isDoNotTouch])} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} { return "" }
      # The macro output buffers are placed at the pins and kept (dont_touch)
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch]} { return "" }
      return $cell
    }
  }
  return ""
}

proc size_slew_drivers {target rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [slew_nets $target]
    set resized 0
    set unsized {}
    dict for {name net} $nets {
      set cell [sizeable_driver $net]
      if {$cell eq ""} {
        lappend unsized $name
        continue
      }
      set bigger [next_size [get_property $cell ref_name]]
      if {$bigger eq ""} {
        lappend unsized $name
        continue
      }
      replace_cell $cell $bigger
      incr resized
    }
    puts "ECO size, slew round $round: [dict size $nets] nets over the limit, $resized drivers\
      sized up, [llength $unsized] without a larger driver"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The ECO stage's own extraction of this database, written after the database.
# An extraction here would reorder the wires and drop the router's patches
# before the route.
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${from}_$corner.spef
}
write_timing_summary $report_dir/eco_size_timing_before.txt \
  "Routed ECO database before the sizing round, slow corner, extracted parasitics"
timing_line "before"
set antenna_before [check_antennas]
puts "ECO size, before: $antenna_before nets over the antenna ratio"

remove_fillers
set kept [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set kept $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# The trunks keep their rule and drivers; their rule is off during the
# incremental global route only (GRT-0183 after GRT-0273 in run e6)
set ruled [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set ruled $net $rule
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    $net setNonDefaultRule NULL
  }
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
global_route -start_incremental

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set slew_sized [size_slew_drivers $slew_target 3]
set_case_analysis 0 $test_controls
timing_line "after the slew sizing ($slew_sized drivers)"

# Pin swaps are left out too: a swapped pin no longer matches its net's
# extraction, and the net would be timed without wire
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -max_utilization 75
timing_line "after the setup sizing"

unset_case_analysis $test_controls
incr slew_sized [size_slew_drivers $slew_target 2]
set_case_analysis 0 $test_controls
timing_line "after the second slew sizing"

# A delay cell's new net has no extraction and is timed without wire, which
# only makes hold look worse than it is
if {[worst min fast] < 0.05 || [worst min slow] < 0.05} {
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
  timing_line "after the hold repair"
}

# Changed cells are legalized, the others stay locked
set changed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
  if {![dict exists $kept $inst] || [lindex [dict get $kept $inst] 0] ne [[$inst getMaster] getName]} {
    dict set changed $inst 1
  } else {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst state} $kept {
  if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Every net on a changed or moved cell's pins is routed again
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
  set new [dict exists $changed $inst]
  if {!$new && [dict exists $kept $inst] && \
        [lindex [dict get $kept $inst] 1] ne [$inst getLocation]} {
    set new 1
    incr moved
  }
  if {!$new} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched $net 1
  }
}
# The incremental global route has taken the wires of the nets that the repair
# changed. The antenna check and repair below give such nets wires made from
# their global routes, which the router would read as routed (run z17: 67,678
# violations and DRT-1231 at pins under them), so those wires go before the
# route.
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}
puts "ECO size: [llength $unrouted] signal nets without wires before the route"
set cleared 0
dict for {net state} $touched {
  if {[dict exists $ruled $net]} {
    error "ECO size: trunk net [$net getName] touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO size: [dict size $changed] new or resized cells, $moved moved, wires removed from\
  $cleared of [dict size $touched] nets"

global_route -end_incremental -congestion_report_file $report_dir/eco_size_congestion.rpt
dict for {net rule} $ruled {
  $net setNonDefaultRule $rule
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}

# Diodes for the violations of the routed wires, and the guides of the nets
# routed again
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
}
check_placement -verbose -report_file_name $report_dir/eco_size_check.rpt

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5
set global_wires 0
foreach net $unrouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr global_wires
  }
}
puts "ECO size: global-route wires removed from $global_wires nets"
# Nets that sign-off's DRC deck marks and the router's check does not
# (flow/drc_nets.txt) are routed again from their guides
set handle [open flow/drc_nets.txt]
set drc_nets 0
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "ECO size: net [lindex $line 0] of flow/drc_nets.txt not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr drc_nets
}
close $handle
puts "ECO size: wires removed from $drc_nets nets of flow/drc_nets.txt"
write_checkpoint 5_eco_size_groute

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
  puts "ECO size route $label: wires removed from $trunks trunk nets"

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
  detailed_route -output_drc $::report_dir/eco_size_drc_$label.rpt \
    -droute_end_iter 40 -drc_report_iter_step 1 -verbose 1
  return [markers $label]
}

# Router violations of a route and the nets that they name
proc markers {label} {
  set count 0
  set ::marker_nets {}
  set stream [open $::report_dir/eco_size_drc_$label.rpt]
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
    puts "ECO size: $markers router violations after $label, wires removed from $cleared nets"
    set label ${label}_clear_$pass
    set markers [route $label]
  }
  return $markers
}

set markers [route sizing]
set markers [clear_markers sizing]
set antenna_left [check_antennas]
puts "ECO size: route of the sizing, $markers router violations, $antenna_left nets over the\
  antenna ratio"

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
  puts "ECO size: antenna round $round, $markers router violations, $antenna_left nets over\
    the antenna ratio"
}
global_connect
# A copy outside make's target stays when the stage fails from here on
write_db $out_dir/5_eco_size_routed.odb
if {$markers > 0} {
  error "ECO size: $markers router violations left"
}
check_antennas -report_file $report_dir/eco_size_antennas.rpt
check_placement -verbose
check_supplies
write_checkpoint 5_eco_size

extract
timing_line "after the round, extraction"
write_timing_summary $report_dir/eco_size_timing.txt \
  "Routed after the sizing round, slow corner (slow_1p08V_125C), extracted parasitics, grade derates"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_size_paths.txt
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_size_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_size_electrical.txt
write_area_summary $report_dir/eco_size_area.txt
