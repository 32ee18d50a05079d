# ------------------------------------------------------------------------------
# eco_close.tcl  Clock skew, sizing and trunk guides before the route
# ------------------------------------------------------------------------------

source flow/common.tcl

# The sizing round's database (ECO=3 and 5) or the route fix stage's (ECO=6)
set close_from $::env(ECO_CLOSE_FROM)
read_db $out_dir/$close_from.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_dont_use $dont_use

set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10

# The input stage's own extraction, written after its database
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/${close_from}_$corner.spef
}

# ------------------------------------------------------------------------------
# Timing figures
# ------------------------------------------------------------------------------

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

proc worst {side corner args} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return 1e30
  }
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc timing_line {label} {
  lassign [violations] count electrical
  puts [format "ECO close, %s: setup %.3f ns (slow), hold %.3f ns (fast), %.3f ns (slow);\
    %d failing endpoints, %d slew and capacitance violations" $label [worst max slow] \
    [worst min fast] [worst min slow] $count $electrical]
}

write_timing_summary $report_dir/eco_close_timing_before.txt \
  "Sized database before the closing round, slow corner, extracted parasitics, path exceptions"
timing_line "before"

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

# ------------------------------------------------------------------------------
# Weak clock drivers
# ------------------------------------------------------------------------------

# The tree stage's latency balancing strings sg13g2_buf_2 delay cells from a
# branch towards a far sink, and the first of them can drive a long wire: on
# run u24 clock_delay65298 drove the wire to fifo_bank[2]'s A_CLK branch (0.684
# ns of slew at clock_delay65299/A on the extraction), the macro's clock came
# 3.234 ns after the port and its write data missed hold by 0.304 ns. A clock
# buffer below the trunks whose load pins see more than clock_slew_target at
# the slow corner goes up one size at a time, to sg13g2_buf_8 at most. This
# comes before the arrival range of the useful skew is read, so that the range
# ends at the resized tree's latest pin.
set clock_slew_target 0.25
proc clock_buffer_slew {inst} {
  set worst 0.0
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} { return 0.0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew }
  }
  return $worst
}
set clock_sized 0
for {set round 1} {$round <= 2} {incr round} {
  set resized 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clock_delay|clkbuf_|clock_split|clock_skew)} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || $size >= 8} continue
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL" || [dict exists $ruled $out] || [$inst isDoNotTouch]} continue
    set slew [clock_buffer_slew $inst]
    if {$slew <= $clock_slew_target} continue
    set bigger sg13g2_buf_[expr {$size * 2}]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$bigger] 0]
    puts [format "ECO close: clock buffer %s %s to %s (%.3f ns of slew at its loads)" \
            [$inst getName] $master $bigger $slew]
    incr resized
  }
  incr clock_sized $resized
  if {$resized == 0} break
}
timing_line "after the clock driver sizing ($clock_sized drivers)"

# ------------------------------------------------------------------------------
# Useful skew
# ------------------------------------------------------------------------------

# What sizing leaves are paths whose capture clock arrives up to 0.64 ns ahead
# of the launch clock (run z17: u_packer.word_head to the FIFO banks' write
# registers, u_packer.tail_hot to the entry gates). Each capture register or
# gate gets clock buffers at its clock pin, and each launch register moves to
# a net higher in its own branch, as far as the setup on the far side, the
# hold on the near side and the tree's present arrival range allow. No clock
# pin leaves that range, so insertion delay and skew stay as they are.
set skew_target  0.05
set setup_floor  0.10
set hold_floor   0.08
set range_margin 0.03
set skew_limit   0.6
set delay_cell   sg13g2_buf_2
set delay_master [[ord::get_db] findMaster sg13g2_buf_2]

proc pin_slack {pin side scene} {
  worst $side $scene -through $pin
}

proc odb_iterm {pin} {
  sta::sta_to_db_pin $pin
}

proc is_gate {inst} {
  string match sg13g2_*lgcp* [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]
}

# Register and macro clock pins on the clock network below a net
proc clock_sinks_below {net} {
  set sinks {}
  set front [list $net]
  set seen [dict create]
  while {[llength $front]} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst] || [is_gate $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend front [$out getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Arrival range of each clock's register and macro pins
set clock_range [dict create]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && ![is_gate [[odb_iterm $pin] getInst]]} {
      lappend arrivals $arrival
    }
  }
  # The earliest pin moves no further from the latest than the skew limit less
  # a margin, whatever the range
  if {[llength $arrivals]} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [expr {max([tcl::mathfunc::min {*}$arrivals], $latest - $skew_limit + 0.05)}]
    dict set clock_range [get_name $clock] [list $earliest $latest]
  }
}
dict for {clock range} $clock_range {
  puts [format "ECO close: %s arrivals %.3f to %.3f ns (slow)" $clock {*}$range]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  get_name [lindex $clocks 0]
}

# Least setup on the paths that leave the sinks, least hold at their inputs
# (fast corner) and latest arrival among them
proc sink_margins {sinks} {
  set setup 1e30
  set hold 1e30
  set late 0
  foreach name $sinks {
    set clock_pin [get_pins $name]
    set inst [get_cells -of_objects $clock_pin]
    set late [expr {max($late, [get_property $clock_pin arrival_max_rise])}]
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock] || [get_property $pin direction] eq "internal"} continue
      if {[get_property $pin direction] eq "output"} {
        set setup [expr {min($setup, [worst max slow -through $pin])}]
      } else {
        set hold [expr {min($hold, [worst min fast -through $pin])}]
      }
    }
  }
  list $setup $hold $late
}

# Clock buffers at a capture pin
set delayed {}
proc delay_clock {clock_pin need} {
  set iterm [odb_iterm $clock_pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set clock [clock_of $clock_pin]
  if {$clock eq "" || ![dict exists $::clock_range $clock]} {
    return 0
  }
  set range_end [lindex [dict get $::clock_range $clock] 1]
  if {[is_gate $inst]} {
    set sinks [clock_sinks_below [[$inst findITerm GCLK] getNet]]
  } else {
    set sinks [list [get_full_name $clock_pin]]
  }
  lassign [sink_margins $sinks] setup hold late
  set room [expr {min($setup - $::setup_floor, $range_end - $::range_margin - $late)}]
  if {$room < 0.05} {
    return 0
  }
  set start [get_property $clock_pin arrival_max_rise]
  set gained 0
  for {set count 1} {$count <= 6 && $gained < $need} {incr count} {
    set name "clock_skew_[$inst getName]_$count"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::delay_cell -load_pins [list $clock_pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    set buffer ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set buffer [$other getInst] }
    }
    if {$buffer eq "" || [$buffer getMaster] ne $::delay_master} {
      error "ECO close: no clock buffer at [get_full_name $clock_pin]"
    }
    lassign [sink_margins $sinks] new_setup new_hold new_late
    set step [expr {[get_property $clock_pin arrival_max_rise] - $start}]
    if {$new_hold < $::hold_floor || $new_setup < $::setup_floor || \
          $new_late > $range_end - $::range_margin} {
      # The last buffer goes again
      set in_net [[$buffer findITerm A] getNet]
      set out_net [[$buffer findITerm X] getNet]
      $iterm disconnect
      $iterm connect $in_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      break
    }
    set gained $step
    lappend ::delayed [$buffer getName]
  }
  if {$gained > 0} {
    puts [format "ECO close: clock of %s %.3f ns later (%d sinks)" [$inst getName] $gained [llength $sinks]]
  }
  return $gained
}

# A launch register onto a net higher in its branch
set advanced {}
proc advance_clock {clock_pin need} {
  set iterm [odb_iterm $clock_pin]
  set inst [$iterm getInst]
  set home [$iterm getNet]
  set clock [clock_of $clock_pin]
  if {$clock eq "" || ![dict exists $::clock_range $clock] || [dict exists $::ruled $home]} {
    return 0
  }
  set range_start [lindex [dict get $::clock_range $clock] 0]
  set start [get_property $clock_pin arrival_max_rise]
  set setup 1e30
  foreach pin [get_pins -of_objects [get_cells -of_objects $clock_pin]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
      set setup [expr {min($setup, [worst max slow -to $pin])}]
    }
  }
  # Nets above, each at the arrival of the buffer that it feeds
  set candidates {}
  set net $home
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![is_buffer $driver]} break
    set above [[$driver findITerm A] getNet]
    if {$above eq "NULL" || [dict exists $::ruled $above] || [llength [$above getITerms]] >= 8} break
    set arrival [get_property [get_pins "[$driver getName]/A"] arrival_max_rise]
    set gain [expr {$start - $arrival}]
    if {$gain > min($setup - $::setup_floor, $start - $range_start - $::range_margin)} break
    lappend candidates [list $above $gain]
    set net $above
  }
  set chosen ""
  foreach candidate $candidates {
    set chosen $candidate
    if {[lindex $candidate 1] >= $need} break
  }
  if {$chosen eq ""} {
    return 0
  }
  lassign $chosen above gain
  $iterm disconnect
  $iterm connect $above
  set hold [worst min fast -through [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == output"]]
  if {$hold < $::hold_floor} {
    $iterm disconnect
    $iterm connect $home
    return 0
  }
  lappend ::advanced [list [$inst getName] $home $above]
  puts [format "ECO close: clock of %s %.3f ns earlier, from %s to %s" [$inst getName] $gain \
          [$home getName] [$above getName]]
  return $gain
}

# Off by default: on u24 its three passes put 1,279 buf_2 cells on clock pins for
# 0.094 ns, and their route did not converge (run c25)
set skew_passes [expr {$::env(ECO_CLOSE_SKEW) ? 3 : 0}]
set test_controls [get_ports {scan_en test_mode}]
for {set pass 1} {$pass <= $skew_passes} {incr pass} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $skew_target] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port] || [get_property $start is_port]} continue
    lappend ends [list [get_full_name $end] [get_full_name $start]]
  }
  set changes 0
  foreach item $ends {
    lassign $item end_name start_name
    set end [get_pins $end_name]
    set slack [worst max slow -to $end]
    if {$slack >= $skew_target} continue
    set capture [get_cells -of_objects $end]
    set capture_master [get_property $capture ref_name]
    if {![string match RM_IHPSG13_* $capture_master]} {
      set clock_pin [get_pins -of_objects $capture -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1 && [delay_clock $clock_pin [expr {$skew_target - $slack}]] > 0} {
        incr changes
        set slack [worst max slow -to $end]
      }
    }
    if {$slack >= $skew_target} continue
    set launch [get_cells -of_objects [get_pins $start_name]]
    if {[string match RM_IHPSG13_* [get_property $launch ref_name]]} continue
    set clock_pin [get_pins -of_objects $launch -filter "is_clock == 1"]
    if {[llength $clock_pin] == 1 && [advance_clock $clock_pin [expr {$skew_target - $slack}]] > 0} {
      incr changes
    }
  }
  timing_line "after useful-skew pass $pass ($changes changes)"
  if {$changes == 0} break
}
puts "ECO close: [llength $delayed] clock buffers, [llength $advanced] registers moved up"

# ------------------------------------------------------------------------------
# Slew: data drivers one size up
# ------------------------------------------------------------------------------

# The routed wires leave pins over the 0.6 ns slew limit at the slow corner
# (run s24 on u24: 790, most at bypass and fanout buffers on long channel
# runs). As in the sizing round (flow/eco_size.tcl), the driver of each net
# with a pin over 90% of the limit goes up one size, in three rounds; trunk and
# clock nets, macro outputs and dont_touch cells are left.
set slew_limit  0.6
set slew_target [expr {0.9 * $slew_limit}]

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

proc sizeable_driver {net} {
  set odb_net [sta::sta_to_db_net $net]
  if {$odb_net ne "NULL" && ([dict exists $::ruled $odb_net] || [$odb_net getNonDefaultRule] ne "NULL" \
                               || [$odb_net getSigType] eq "CLOCK" || [$odb_net isDoNotTouch])} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} { return "" }
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] ni {PLACED LOCKED}} { return "" }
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
    set unsized 0
    dict for {name net} $nets {
      set cell [sizeable_driver $net]
      if {$cell eq ""} {
        incr unsized
        continue
      }
      set bigger [next_size [get_property $cell ref_name]]
      if {$bigger eq ""} {
        incr unsized
        continue
      }
      replace_cell $cell $bigger
      incr resized
    }
    puts "ECO close, slew round $round: [dict size $nets] nets over the target, $resized drivers\
      sized up, $unsized left"
    incr total $resized
    if {$resized == 0} break
  }
  return $total
}

if {![info exists ::env(ECO_CLOSE_SLEW)] || $::env(ECO_CLOSE_SLEW)} {
  unset_case_analysis $test_controls
  set slew_sized [size_slew_drivers $slew_target 3]
  set_case_analysis 0 $test_controls
  timing_line "after the slew sizing ($slew_sized drivers)"
}

# ------------------------------------------------------------------------------
# Setup sizing and hold
# ------------------------------------------------------------------------------

# No repair_design here. Without parasitics for the nets that it makes, it
# split the entry gates' enables with buf_1 fanout buffers over 700 um (run c19:
# 1.92 ns of slew at u_packer.g_entry[9] and setup -1.416 ns after the route).

# Sizing only, as in the sizing round: a swapped pin or a new net no longer
# matches the extraction
if {[worst max slow] < 0} {
  repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -max_utilization 75
  timing_line "after the setup sizing"
}
if {[worst min fast] < 0.05 || [worst min slow] < 0.05} {
  repair_timing -hold -hold_margin 0.05 -max_utilization 75
  timing_line "after the hold repair"
}

# ------------------------------------------------------------------------------
# Legalization and incremental global route
# ------------------------------------------------------------------------------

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

# Every net on a changed or moved cell's pins, and every net that a register
# left or joined, is routed again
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
foreach move $advanced {
  lassign $move name home above
  dict set touched $home 1
  dict set touched $above 1
}
set cleared 0
dict for {net state} $touched {
  if {[dict exists $ruled $net]} {
    error "ECO close: trunk net [$net getName] touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO close: [dict size $changed] new or resized cells, $moved moved, wires removed from\
  $cleared of [dict size $touched] nets"

# The incremental global route can give nets wires made from their global
# routes, which the router reads as routed (run z17: 67,678 violations and
# DRT-1231 at pins under them; run z18 also on nets away from any change).
# Every net's routed wire is noted, and each net whose wire is new or differs
# after the global route loses it.
set routed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set routed $net [[$net getWire] length]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_close_congestion.rpt
dict for {net rule} $ruled {
  $net setNonDefaultRule $rule
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 0
  }
}
set global_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $routed $net] || [dict get $routed $net] != [$wire length]} {
    odb::dbWire_destroy $wire
    incr global_wires
  }
}
puts "ECO close: global-route wires removed from $global_wires nets"

# Whole route from the guides
# Routed among the kept wires, c25's 1,793 changed nets stood at 11,294 router
# violations after seven iterations, while the main route of the same block
# ends clean in nine. With ECO_CLOSE_REROUTE=all every signal net loses its wire
# and the router starts over from the guides.
if {$::env(ECO_CLOSE_REROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    odb::dbWire_destroy $wire
    incr cleared
  }
  puts "ECO close: wires removed from all $cleared routed nets"
}

# ------------------------------------------------------------------------------
# Trunk guides from the main route
# ------------------------------------------------------------------------------

# The ECO stage's global route moved parts of the trunks to Metal2 and Metal3
# (link_clk_trunk_n9_net: guides of 50.4 and 36.0 um, from which the later
# routes made Metal3 runs of up to 47.52 um), while the main route's guides
# keep them on Metal4 and Metal5 up to the pins' stacks. A trunk net whose
# pins differ from the main route's keeps its guides.
set route_db [odb::dbDatabase_create]
odb::read_db $route_db $out_dir/5_route.odb
set route_block [[$route_db getChip] getBlock]
set tech [[ord::get_db] getTech]
set restored 0
dict for {net rule} $ruled {
  set old [$route_block findNet [$net getName]]
  set same [expr {$old ne "NULL" && [llength [$old getITerms]] == [llength [$net getITerms]]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set old_inst [$route_block findInst [$inst getName]]
    if {$old_inst eq "NULL" || [$old_inst getLocation] ne [$inst getLocation] || \
          [[$old_inst getMaster] getName] ne [[$inst getMaster] getName]} {
      set same 0
    }
  }
  if {!$same} {
    puts "ECO close: trunk net [$net getName] keeps its guides (pins differ from the main route)"
    continue
  }
  $net clearGuides
  foreach guide [$old getGuides] {
    set via [$guide getViaLayer]
    if {$via ne "NULL"} {
      set via [$tech findLayer [$via getName]]
    }
    set copy [odb::dbGuide_create $net [$tech findLayer [[$guide getLayer] getName]] $via \
                [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
  incr restored
}
odb::dbDatabase_destroy $route_db
puts "ECO close: main-route guides on $restored of [dict size $ruled] trunk nets"

check_placement -verbose -report_file_name $report_dir/eco_close_check.rpt
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
write_checkpoint 5_eco_close_groute
