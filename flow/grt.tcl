# ------------------------------------------------------------------------------
# grt.tcl  Global routing, timing repair, antennas and filler
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/5_cts.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Weak clock drivers
# The tree stage's latency balancing strings sg13g2_buf_2 delay cells towards a
# far sink, and the first of them can drive a long wire (run u24:
# clock_delay65298 at fifo_bank[2]'s A_CLK branch, 0.187 pF, 0.684 ns of slew
# after the route and the macro's clock 0.6 ns after the other banks').
# repair_design leaves clock nets alone, and placement parasitics show no such
# slew, so a clock buffer below the trunks goes to sg13g2_buf_8 where its net
# spans more than 150 um (sg13g2_buf_2) or 300 um (sg13g2_buf_4) in half
# perimeter, about 0.2 ns of slew at the slow corner. This comes before the
# global route, since a cell replaced on global-route parasitics stops the
# repair with EST-0104.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limits {2 150 4 300}
set clock_sized 0
foreach inst [$block getInsts] {
  if {![regexp {^(clock_delay|clkbuf_|clock_split)} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> size] || ![dict exists $span_limits $size]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {$span <= [dict get $span_limits $size]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */sg13g2_buf_8] 0]
  puts [format "global route: clock buffer %s %s to sg13g2_buf_8 (net span %.1f um)" \
          [$inst getName] $master $span]
  incr clock_sized
}
puts "global route: $clock_sized clock buffers sized up"
if {$clock_sized > 0} {
  detailed_placement -max_displacement {500 400}
}

# The global router gives the top layer of its range no capacity over a
# macro, although the SRAMs obstruct only Metal1 to Metal4. TopMetal1 is put in
# its range with no capacity at all, so that Metal5 counts over the macros;
# detailed routing stops at Metal5.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
set_global_routing_layer_adjustment TopMetal1 1.0
set_global_routing_layer_adjustment Metal2    0.40
set_global_routing_layer_adjustment Metal3    0.30
set_global_routing_layer_adjustment Metal4    0.10
set_global_routing_layer_adjustment Metal5    0.10

# Trunk nets and leaf clock nets
# The router applies the clock range to every net of type CLOCK. The trunk
# nets alone keep that type here, so that they route on Metal4 and Metal5 with
# their double-width rule. The leaf nets route as signals and get their type
# back afterwards: held to Metal4 and Metal5 too, they overflowed through 30
# iterations, and routed on Metal2 to Metal5 they took the trunks along (run
# r6, 474 trunk segments on Metal2 and Metal3).
set trunk_nets {}
set leaf_nets  {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net
  } elseif {[$net getSigType] eq "CLOCK"} {
    lappend leaf_nets $net
    $net setSigType SIGNAL
  }
}
puts "trunk nets: [llength $trunk_nets], leaf clock nets routed as signals: [llength $leaf_nets]"

# Overflow summed from the congestion report, which lists every overflowing
# edge. The router writes the report only when overflow remains.
proc route_overflow {file} {
  set total 0
  if {![file exists $file]} {
    return 0
  }
  set stream [open $file]
  foreach line [split [read $stream] \n] {
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
      incr total $overflow
    }
  }
  close $stream
  return $total
}

file delete -force $report_dir/grt_congestion.rpt $report_dir/grt_repair_congestion.rpt
set stage_start [clock seconds]
global_route -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $report_dir/grt_congestion.rpt -verbose
puts "global route: [expr {[clock seconds] - $stage_start}] s"

# Overflow does not stop the stage: detailed routing shows what it leaves, and
# sign-off's routing check judges the result.
set overflow [route_overflow $report_dir/grt_congestion.rpt]
puts "global route overflow: $overflow"

set handle [open $report_dir/grt_overflow.txt w]
puts $handle "Global route overflow: $overflow"
close $handle

# ------------------------------------------------------------------------------
# Timing repair on global-route parasitics
# ------------------------------------------------------------------------------

# The routed wires add slew and delay that the placement estimate misses, and
# repair after detailed routing reroutes every changed net. Slew, setup and
# hold are repaired here with margins, and the moved cells' nets are routed
# again incrementally.
proc write_grt_figures {label} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set worst [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : 0.0}]
  set slew [sta::max_slew_violation_count]
  puts [format "%s: setup %.3f ns, %d failing endpoints, %d slew pins" $label $worst [llength $paths] $slew]
}

# Slow corner wires for the repair
# Detailed routes of long nets come out longer than their global routes (run
# r24: 0.187 pF at clock_delay65298 against 0.102 pF here; 1.19 times in sum on
# nets of 40 fF and more in run e17), and sign-off's extraction reads 1.12 times
# the flow's at the slow corner. The repair therefore sees the slow corner's wire
# capacitance 1.3 times the platform's, and the stage's reports the platform's own.
set slow_wire_scale 1.3
set platform_rc {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
foreach {layer resistance capacitance} $platform_rc {
  set_layer_rc -corner slow -layer $layer -resistance $resistance \
    -capacitance [expr {$capacitance * $slow_wire_scale}]
}
estimate_parasitics -global_routing
write_grt_figures "global route, slow wires scaled $slow_wire_scale, before repair"

set test_controls [get_ports {scan_en test_mode}]
set stage_start [clock seconds]
unset_case_analysis $test_controls
repair_design -slew_margin 25 -cap_margin 15
set_case_analysis 0 $test_controls
puts "global route slew repair: [expr {[clock seconds] - $stage_start}] s"
write_grt_figures "global route, after slew repair"

set stage_start [clock seconds]
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70
puts "global route setup repair: [expr {[clock seconds] - $stage_start}] s"
write_grt_figures "global route, after setup repair"

set stage_start [clock seconds]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
puts "global route hold repair: [expr {[clock seconds] - $stage_start}] s"

write_checkpoint 5_grt_repair

# Legalization moves the new cells and their neighbours, whose nets are routed
# again. Without -allow_congestion the incremental route works on the
# overflow left by the first route and fails. A trunk net that it reroutes
# can lose its rule (GRT-0273), so the rules are put back afterwards.
set trunk_rules [dict create]
foreach net $trunk_nets {
  dict set trunk_rules $net [$net getNonDefaultRule]
}
set stage_start [clock seconds]
global_route -start_incremental -allow_congestion
if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_checkpoint 5_grt_failed
  error "detailed placement: $message"
}
file delete -force $report_dir/grt_repair_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_iterations 15 \
  -congestion_report_file $report_dir/grt_repair_congestion.rpt
set restored 0
dict for {net rule} $trunk_rules {
  if {[$net getNonDefaultRule] ne $rule} {
    $net setNonDefaultRule $rule
    incr restored
  }
}
puts "trunk rules put back after the incremental route: $restored"
set overflow [route_overflow $report_dir/grt_repair_congestion.rpt]
puts "incremental global route: [expr {[clock seconds] - $stage_start}] s, overflow $overflow"
set handle [open $report_dir/grt_overflow.txt a]
puts $handle "Global route overflow after repair: $overflow"
close $handle
estimate_parasitics -global_routing
write_grt_figures "global route, slow wires scaled $slow_wire_scale, after repair"
foreach {layer resistance capacitance} $platform_rc {
  set_layer_rc -corner slow -layer $layer -resistance $resistance -capacitance $capacitance
}
estimate_parasitics -global_routing
write_grt_figures "global route, after repair"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Diodes go in on the guides, before detailed routing. Repaired after it, each
# round reran the router's first passes and undid its main iterations (run r6,
# 420 violations after the main route, 2,586 after three rounds).
set stage_start [clock seconds]
set antenna_nets [check_antennas]
puts "antenna check on the guides: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -allow_congestion
  set antenna_nets [check_antennas -report_file $report_dir/grt_antennas.rpt]
}
puts "antenna repair: [expr {[clock seconds] - $stage_start}] s, $antenna_nets nets left over the ratio"
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
puts "antenna diodes: $diodes"

foreach net $leaf_nets {
  $net setSigType CLOCK
}

check_placement -verbose -report_file_name $report_dir/grt_check.rpt

# ------------------------------------------------------------------------------
# Filler
# ------------------------------------------------------------------------------

# Decap cells break Metal1 spacing next to some cells once routed, so only
# plain fillers are placed. They go in before detailed routing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_macros
check_supplies
check_constrained

write_checkpoint 5_grt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
write_timing_summary $report_dir/grt_timing.txt \
  "Global route, slow corner (slow_1p08V_125C), global-route parasitics, grade derates"
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/grt_hold_$corner.txt
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/grt_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
write_area_summary $report_dir/grt_area.txt
