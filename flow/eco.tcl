# ------------------------------------------------------------------------------
# eco.tcl  Timing and electrical repair on the routed database
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/5_route.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
source $platform_dir/setRC.tcl

# The global router needs TopMetal1 in its range to count Metal5 over the
# macros (see the global routing stage), detailed routing stops at Metal5.
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10

set block [ord::get_db_block]
set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ------------------------------------------------------------------------------
# Timing before
# ------------------------------------------------------------------------------

# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast corner times 0.88, so the repair reads the same scaled values
# at each corner. adjust_rc scales the extraction itself, not the last call.
proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::out_dir/5_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::out_dir/5_eco_$corner.spef
  }
}

proc violations {} {
  set count 0
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -scenes $corner \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr count
      }
    }
  }
  set electrical [sta::max_slew_violation_count]
  incr electrical [sta::max_capacitance_violation_count]
  list $count $electrical
}

extract
write_timing_summary $report_dir/eco_timing_before.txt \
  "Routed, before the ECO, slow corner (slow_1p08V_125C), extracted parasitics, grade derates"
lassign [violations] timing_count electrical_count
puts "before the ECO: $timing_count failing endpoints, $electrical_count slew and capacitance violations"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Cells that exist before the repair stay where they are. Only new and resized
# cells move in legalization.
#
# Each round routes the whole block again from its guides, which took the
# main route 106 minutes at 12 threads (run r13), so the stage makes one.
set eco_rounds           1
set eco_route_iterations 10
set rounds 0
set antenna_count [check_antennas]
while {($timing_count > 0 || $electrical_count > 0 || $antenna_count > 0) && $rounds < $eco_rounds} {
  incr rounds
  set stage_start [clock seconds]
  remove_fillers
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept $inst [[$inst getMaster] getName]
    }
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  # The incremental global route stopped with GRT-0183 (heap underflow) right
  # after it had dropped the trunk rule of two trunk nets (GRT-0273, run e6).
  # The repair leaves the trunk alone, and the rule is off during the
  # incremental global route only: it is back before detailed routing.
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
  puts "ECO round $rounds: trunk rule off on [dict size $ruled] nets"
  global_route -start_incremental
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin 10
  set_case_analysis 0 $test_controls
  # Sizing alone left -0.41 ns of its own estimate on r13, where chains of
  # small wire buffers carry the FIFO write data, so every move is allowed
  repair_timing -setup -setup_margin 0.05 -max_utilization 75
  # 0.03 ns of margin is known to leave nothing at sign-off
  repair_timing -hold -hold_margin 0.05 -max_utilization 75

  # Diodes go in on the routed wires, before the one detailed route, since
  # every later route of the whole block costs as much as the first
  if {$antenna_count > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  }

  # Resized cells may move in legalization, the others stay locked
  set changed [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    if {![dict exists $kept $inst] || [dict get $kept $inst] ne [[$inst getMaster] getName]} {
      dict set changed $inst 1
    } else {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst master} $kept {
    if {![dict exists $changed $inst] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "ECO round $rounds: [dict size $changed] new or resized cells"

  # Every signal net loses its wires and is routed again from its guides.
  # Read back by the router, the wires of r13 stopped run e13 with DRT-1010
  # (unsupported non-orthogonal wire) at the off-grid pin access of macro and
  # port pins, and with those nets cleared run e14's first iteration went at
  # a seventh of the pace of r13's first iteration from empty.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO round $rounds: $rerouted nets to route"
  global_route -end_incremental
  dict for {net rule} $ruled {
    $net setNonDefaultRule $rule
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5

  # The router can stop with DRT-1231 on a pin without an access point, also
  # on a net that the repair did not touch. That net loses its wires and the
  # route starts again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt \
                   -droute_end_iter $eco_route_iterations -verbose 1} message]} break
    if {$attempt >= 3 || ![string match "*DRT-1231*" $message]} {
      error "ECO detailed route, attempt $attempt: $message"
    }
    set stuck {}
    foreach word [regexp -all -inline {[^ ]+} $message] {
      set word [string trim $word ".,;"]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend stuck [$iterm getNet]
      }
    }
    if {[llength $stuck] == 0} {
      error "ECO detailed route: no pin found in '$message'"
    }
    foreach net [lsort -unique $stuck] {
      puts "ECO detailed route, attempt $attempt: DRT-1231 at [$net getName], wires removed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # A repair of what the diodes leave would take one more route of the whole
  # block, so the count goes to the reports and to sign-off
  set antenna_left [check_antennas]
  puts "ECO round $rounds: $antenna_left nets over the antenna ratio after the route"

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect

  extract
  lassign [violations] timing_count electrical_count
  puts "ECO round $rounds: $timing_count failing endpoints, $electrical_count slew and\
    capacitance violations, [expr {[clock seconds] - $stage_start}] s"
}

check_antennas -report_file $report_dir/eco_antennas.rpt
check_placement -verbose
check_supplies
write_checkpoint 5_eco

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

write_timing_summary $report_dir/eco_timing.txt \
  "Routed after the ECO, slow corner (slow_1p08V_125C), extracted parasitics, grade derates"
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/eco_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.txt
write_area_summary $report_dir/eco_area.txt
