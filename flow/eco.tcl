# ------------------------------------------------------------------------------
# eco.tcl  Timing, electrical and antenna repair on the routed database
# ------------------------------------------------------------------------------
#
# The stage reads the routed database, times it with its own extraction, and
# when anything fails it repairs and routes the whole block once more:
#
#   1. clock drivers sized up where a clock pin's slew comes near the limit,
#      and diodes for the antenna violations of the routed wires
#   2. every signal wire removed, one global route as the global routing stage
#      makes it
#   3. the repair times every net with global-route estimates, scaled as
#      sign-off scales the extraction
#   4. repair_design, setup and hold repair, legalization of the changed cells
#   5. the incremental global route of the changed nets, antenna repair on
#      the guides, filler, and one detailed route from the guides

source flow/common.tcl

read_db $out_dir/5_route.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Sign-off times the slow corner with the extracted capacitance times 1.12 and
# the fast corner times 0.88. The kit's wire values for estimates are set per
# corner with the same factors, so that a net that the repair changes is timed
# as sign-off will time it once it is routed.
set rc_scales {slow 1.12 fast 0.88}
rename set_layer_rc kit_set_layer_rc
rename set_wire_rc  kit_set_wire_rc
proc scaled_rc {command arguments} {
  foreach {corner scale} $::rc_scales {
    set scaled {}
    foreach {option value} $arguments {
      if {$option in {-capacitance -h_capacitance -v_capacitance}} {
        set value [expr {$value * $scale}]
      }
      lappend scaled $option $value
    }
    $command -corner $corner {*}$scaled
  }
}
# set_wire_rc takes flags without values (-signal, -clock), so its flags are
# passed first and the option-value pairs after them
proc set_layer_rc {args} { scaled_rc kit_set_layer_rc $args }
proc set_wire_rc {args} {
  set flags {}
  while {[llength $args] && [lindex $args 0] in {-signal -clock -data}} {
    lappend flags [lindex $args 0]
    set args [lrange $args 1 end]
  }
  foreach {corner scale} $::rc_scales {
    set scaled {}
    foreach {option value} $args {
      if {$option in {-capacitance -h_capacitance -v_capacitance}} {
        set value [expr {$value * $scale}]
      }
      lappend scaled $option $value
    }
    kit_set_wire_rc {*}$flags -corner $corner {*}$scaled
  }
}
source $platform_dir/setRC.tcl
rename set_layer_rc {}
rename set_wire_rc  {}
rename kit_set_layer_rc set_layer_rc
rename kit_set_wire_rc  set_wire_rc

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

# adjust_rc sets a factor against the extraction and keeps it for the next
# one: run e16's second extraction, after its route, came out scaled 1.12/0.88
# at the slow corner and 0.88/0.88 at the fast one (setup -1.746 ns where the
# right factors give -1.090 ns), so the factor goes back to 1 first.
# (adjust_rc stops with RCX-0004 before the first extraction of a session).
proc extract {} {
  if {[info exists ::extracted]} {
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  }
  extract_parasitics -ext_model_file $::platform_dir/IHP_rcx_patterns.rules
  set ::extracted 1
  foreach {corner scale} $::rc_scales {
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $::out_dir/5_eco_$corner.spef
  }
  read_scaled_spef
}

# adjust_rc scales the extraction itself, not the last call, so each corner's
# file is written from the one extraction
proc read_scaled_spef {} {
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

# One path per path group comes back, so the worst is taken over them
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
  puts "$label: setup [worst max slow] ns (slow), hold [worst min fast] ns (fast),\
    [worst min slow] ns (slow)"
}

extract
write_timing_summary $report_dir/eco_timing_before.txt \
  "Routed, before the ECO, slow corner (slow_1p08V_125C), extracted parasitics, grade derates"
lassign [violations] timing_count electrical_count
set antenna_count [check_antennas]
puts "before the ECO: $timing_count failing endpoints, $electrical_count slew and capacitance\
  violations, $antenna_count nets over the antenna ratio"
timing_line "before the ECO, extraction"

# ------------------------------------------------------------------------------
# Clock drivers
# ------------------------------------------------------------------------------

# The clock tree is sized at the clock tree stage. A clock pin whose slew comes
# near the 0.3 ns limit on the routed wires (0.301 ns at one link_clk pin in
# run r13) gets its net's driver one size up, on the same wires, so the
# extraction still holds for the net. Trunk drivers are left alone.
proc repair_clock_slew {limit} {
  set trunks [dict create]
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set trunks [string map {\\ {}} [$net getName]] 1
    }
  }
  set resized 0
  set worst 0.0
  set worst_pin ""
  set visited [dict create]
  # From each clock source the tree is followed through every cell whose
  # output carries the clock, as the clock slew check follows it. OpenSTA
  # gives a port no net (NULL), so a port's net is found by its name.
  foreach clock [all_clocks] {
    set pending [get_property $clock sources]
    while {[llength $pending]} {
      set pin [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      set nets [get_nets -quiet -of_objects $pin]
      if {$nets eq "NULL" || [llength $nets] == 0} {
        set nets [get_nets -quiet [get_full_name $pin]]
      }
      foreach net $nets {
        set net_name [get_full_name $net]
        if {[dict exists $visited $net_name]} continue
        dict set visited $net_name 1
        set driver ""
        set high 0.0
        foreach member [get_pins -quiet -of_objects $net] {
          if {[get_property $member direction] ne "input"} {
            set driver $member
            continue
          }
          set slew [get_property $member slew_max]
          if {$slew > $high} { set high $slew }
          if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $member]
          }
          foreach output [get_pins -quiet -of_objects [get_cells -of_objects $member] \
                            -filter "direction == output"] {
            if {[sta::is_clock $output]} {
              lappend pending $output
            }
          }
        }
        if {$high <= $limit || $driver eq ""} continue
        if {[dict exists $trunks [string map {\\ {}} $net_name]]} continue
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_)([0-9]+)$} $master -> family size]} continue
        set bigger ""
        foreach step {2 4 8 16} {
          set candidate [get_lib_cells -quiet */$family[expr {$size * $step}]]
          if {[llength $candidate]} {
            set bigger [lindex $candidate 0]
            break
          }
        }
        if {$bigger eq ""} continue
        replace_cell $cell $bigger
        puts [format "clock slew %.3f ns on %s: %s %s -> %s" $high $net_name \
          [get_full_name $cell] $master [get_name $bigger]]
        incr resized
      }
    }
  }
  puts [format "clock pins: worst slew %.3f ns at %s over %d nets, %d drivers sized up" \
    $worst $worst_pin [dict size $visited] $resized]
  return $resized
}

proc save_eco {} {
  check_antennas -report_file $::report_dir/eco_antennas.rpt
  check_placement -verbose
  check_supplies
  write_checkpoint 5_eco
  set ::saved 1
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair routes the whole block once more, which took the main route 106
# minutes at 12 threads (run r13), so the stage makes one round.
set eco_route_iterations 10
if {$timing_count > 0 || $electrical_count > 0 || $antenna_count > 0} {
  set stage_start [clock seconds]

  # Cells that exist now stay where they are. Only new and resized cells move
  # in legalization, the clock drivers and diodes of step 1 among them. The
  # filler goes first (DPL-0036 on every diode with the filler in place).
  remove_fillers
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set kept $inst [[$inst getMaster] getName]
    }
  }

  # 1. Clock drivers, on the extraction of the routed wires
  repair_clock_slew 0.27

  # Diodes for the violations of the routed wires. On a route from the same
  # guides these nets tend to take the same layers again (57 nets in run r13
  # after 407 diodes placed on the guides).
  if {$antenna_count > 0} {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  }

  # 2. Every signal net loses its wires. Read back by the router, the wires
  # of r13 stopped run e13 with DRT-1010 (unsupported non-orthogonal wire) at
  # the off-grid pin access of macro and port pins, and with those nets
  # cleared run e14's first iteration went at a seventh of the pace of r13's.
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "ECO: wires removed from $rerouted nets"

  # One global route, as the global routing stage makes it: the trunk nets
  # keep their type and rule on Metal4 and Metal5, the leaf clock nets route
  # as signals. Without it the repair had no estimates for the nets it changed
  # (EST-0027, wire load models, runs e13 to e15), and took its setup
  # estimate to -0.417 ns with the new and resized cells' nets left without
  # wire capacitance.
  set leaf_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend leaf_nets $net
      $net setSigType SIGNAL
    }
  }
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
  file delete -force $report_dir/eco_congestion.rpt
  global_route -allow_congestion -congestion_iterations 15 \
    -congestion_report_file $report_dir/eco_congestion.rpt -verbose
  foreach net $leaf_nets {
    $net setSigType CLOCK
  }
  puts "ECO: global route, [expr {[clock seconds] - $stage_start}] s into the round"

  # 3. Estimates for every net from the global route, scaled per corner. The
  # extraction cannot stay under them: with it read over the estimates
  # repair_design stopped with EST-0104 (inconsistent parasitics state). On
  # r13 the scaled estimates gave -1.361 ns of setup where the scaled
  # extraction gave -1.390 ns.
  estimate_parasitics -global_routing
  timing_line "global-route estimates"

  # 4. The incremental global route follows the repair. It stopped with
  # GRT-0183 (heap underflow) right after it had dropped the trunk rule of two
  # trunk nets (GRT-0273, run e6); the repair leaves the trunks alone, and
  # their rule is off during the incremental route only.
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
  puts "ECO: trunk rule off on [dict size $ruled] nets"
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-Metal5
  global_route -start_incremental

  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin 10
  set_case_analysis 0 $test_controls
  timing_line "after repair_design"
  # The margin covers the difference between a global-route estimate and the
  # detailed route of the same net: run e16 repaired to -0.674 ns with a
  # margin of 0.1 ns, and its route gave -1.090 ns (-0.996 ns at sign-off)
  repair_timing -setup -setup_margin 0.3 -max_utilization 75
  timing_line "after the setup repair"

  # 0.03 ns of margin is known to leave nothing at sign-off
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
  timing_line "after the hold repair"
  # The timing repair's moves left nets over the slew limit in run e16 (a
  # buf_1 driving 1,124 um of a scan data and enable tree, 1.817 ns at
  # sign-off), so the slew and capacitance repair runs once more last
  unset_case_analysis $test_controls
  repair_design -slew_margin 10
  set_case_analysis 0 $test_controls
  timing_line "after the second repair_design"

  # Resized and new cells are legalized, the others stay locked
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
  puts "ECO: [dict size $changed] new or resized cells"
  global_route -end_incremental -congestion_report_file $report_dir/eco_incremental_congestion.rpt
  dict for {net rule} $ruled {
    $net setNonDefaultRule $rule
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 0
    }
  }
  puts "ECO: incremental global route, [expr {[clock seconds] - $stage_start}] s into the round"

  # 5. Antennas on the guides, as the global routing stage repairs them
  set guide_antennas [check_antennas]
  puts "ECO: antenna check on the guides: $guide_antennas nets over the ratio"
  if {$guide_antennas > 0} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
    puts "ECO: after antenna repair on the guides: [check_antennas] nets over the ratio"
  }
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      incr diodes
    }
  }
  puts "ECO: antenna diodes: $diodes"
  check_placement -verbose -report_file_name $report_dir/eco_check.rpt

  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  write_checkpoint 5_eco_groute
  set_routing_layers -signal [join $signal_layers -] -clock Metal2-Metal5

  # The router can stop with DRT-1231 on a pin without an access point, also
  # on a net that the repair did not touch. That net loses its wires and the
  # route starts again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $report_dir/eco_drc.rpt \
                   -droute_end_iter $eco_route_iterations -drc_report_iter_step 1 \
                   -verbose 1} message]} break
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
  puts "ECO: $antenna_left nets over the antenna ratio after the route"
  global_connect

  # The database is written before the extraction: extract_parasitics orders
  # the wires again, and run e16, written after it, lost the router's
  # min-area patches (sign-off's routing check: 14,715 Min_Area markers on
  # Metal2, 3,224 on Metal3 and 934 on Metal4, where the router had counted 0)
  save_eco
  extract
  lassign [violations] timing_count electrical_count
  puts "ECO: $timing_count failing endpoints, $electrical_count slew and capacitance\
    violations, [expr {[clock seconds] - $stage_start}] s"
  timing_line "after the ECO, extraction"
}

if {![info exists saved]} {
  save_eco
}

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
