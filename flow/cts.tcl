# ------------------------------------------------------------------------------
# cts.tcl  Clock trunks, leaf trees and timing repair
# ------------------------------------------------------------------------------

source flow/common.tcl

read_db $out_dir/4_repair.odb

# Setup is judged at the slow corner, hold at both
read_corner_libs
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
source $platform_dir/setRC.tcl

set_dont_use {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
set_routing_layers -signal [join $signal_layers -]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

source flow/clock_trunk.tcl

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# A tree is built below each tap, below each clock gate and for pclk. Nets
# behind a gate get no tree unless they are listed. CTS finds no net whose
# name holds escaped brackets, so gated nets take plain names first.
set leaf_nets [lmap tap $trunk_taps {[lindex $tap 3] getName}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set net [[$inst findITerm GCLK] getNet]
    $net rename [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
    lappend leaf_nets [$net getName]
  }
}
lappend leaf_nets pclk

# The kit's fanout limit of 8 binds clock nets too. Clock gates count as
# macros to CTS, and its stock macro clusters (4 within 1,500 um) put the
# gates of a tap 0.5 ns behind the tap's registers, so they are clustered as
# registers are. CTS splits its net list at blanks, so the names go in as one
# string.
set stage_start [clock seconds]
clock_tree_synthesis -clk_nets [join $leaf_nets] \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -root_buf sg13g2_buf_8 \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 60 \
  -distance_between_buffers 200 \
  -apply_ndr none \
  -dont_use_dummy_load
puts "clock tree: [expr {[clock seconds] - $stage_start}] s"

# ------------------------------------------------------------------------------
# Tree repair
# ------------------------------------------------------------------------------

# CTS left a few root buffers of small gated trees with 16 loads, against the
# kit's limit of 8 that binds clock nets too. Their loads are split by place
# into groups of 8, each behind a buffer of its own.
set split 0
foreach net [clock_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= 8} continue
  foreach group [bisect $loads 8] {
    set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [pin_centre $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clock_split -net_name clock_split_net
    incr split
  }
}
puts "clock nets over the fanout limit split with $split buffers"

# The tree's buffers stand where CTS put them, on top of other cells, until
# legalized; measured before that, the balance fell apart in the final
# legalization (hold misses of 0.6 ns).
detailed_placement

# Legalization took the root buffers of some gated trees up to 300 um from
# their gate, and the gate's weak output then missed the slew limit. Where
# the root's own loads lie near the gate, the root is taken out and they hang
# on the gate; where they lie near the root, the gate moves beside the root.
set far_roots {}
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [pin_centre $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    set root [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_buf_} [[$root getMaster] getName]]} continue
    lassign [pin_centre $iterm] root_x root_y
    if {abs($root_x - $driver_x) + abs($root_y - $driver_y) > 100} {
      lappend far_roots [list $net $root]
    }
  }
}

set bypassed 0
set gates_moved 0
foreach item $far_roots {
  lassign $item net root
  set gate [[$net getFirstOutput] getInst]
  lassign [pin_centre [$net getFirstOutput]] gate_x gate_y
  set root_net [[$root findITerm X] getNet]
  set loads [lmap load [$root_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
  lassign [group_centre $loads] load_x load_y
  if {abs($load_x - $gate_x) + abs($load_y - $gate_y) <= 100 &&
      [llength [$net getITerms]] - 2 + [llength $loads] <= 8} {
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr bypassed
  } else {
    lassign [$root getLocation] x y
    $gate setPlacementStatus PLACED
    $gate setLocation $x $y
    incr gates_moved
  }
}
detailed_placement
puts "far root buffers taken out: $bypassed, gates moved beside their root: $gates_moved"

# ------------------------------------------------------------------------------
# Latency balancing
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set pass 1} {$pass <= 3} {incr pass} {
  set stage_start [clock seconds]
  set inserted [balance_latency {link_clk pix_clk pclk} 0.18]
  puts "balancing pass $pass: $inserted delay buffers, [expr {[clock seconds] - $stage_start}] s"
  if {$inserted == 0} break
}


# Clock cells stay where the balance was measured
set clock_cells 0
foreach net [clock_nets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
    [$driver getInst] setPlacementStatus FIRM
    incr clock_cells
  }
}
puts "clock cells fixed: $clock_cells"

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set stage_start [clock seconds]
set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_constraints constraints/func_paths.sdc
estimate_parasitics -placement
puts "constraints with the tree: [expr {[clock seconds] - $stage_start}] s"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design
set_case_analysis 0 $test_controls

set stage_start [clock seconds]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70
puts "setup repair: [expr {[clock seconds] - $stage_start}] s"

# Chains of rebuffer cells that setup repair strings on side paths are
# removed and the design repaired again without new buffers.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_utilization 70 \
    -sequence "unbuffer,sizeup,swap,clone"
}

# A clock gate sees the clock ahead of its registers, so its enable has less
# time than their D inputs. Where a gating check still fails, buffers ahead of
# the gate's clock pin delay the gate and its registers, whose own paths have
# margin (run c14: at least 0.79 ns of setup slack out of the five gates'
# registers, 0.48 ns of hold slack into them).
set dbu [$block getDbUnitsPerMicron]
set skew_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set paths [find_timing_paths -to [get_pins "[$inst getName]/GATE"] -path_delay max -scenes slow]
  if {![llength $paths]} continue
  set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
  if {$slack >= 0} continue
  set stages [expr {int(ceil((0.1 - $slack) / 0.08))}]
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_skew -net_name clock_skew_net
    incr skew_buffers
  }
  puts [format "clock gate %s: slack %.3f ns, %d skew buffers" [$inst getName] $slack $stages]
}
estimate_parasitics -placement

set stage_start [clock seconds]
repair_timing -hold -hold_margin 0.05 -max_utilization 70
puts "hold repair: [expr {[clock seconds] - $stage_start}] s"

# Gate copies far from their enable's driver left a few enable and scan
# enable wires over the slew limit after the timing passes. A margin keeps
# the last ones off the limit.
unset_case_analysis $test_controls
repair_design -slew_margin 10
set_case_analysis 0 $test_controls

# ------------------------------------------------------------------------------
# Legalization and checks
# ------------------------------------------------------------------------------

if {[catch {detailed_placement -max_displacement {500 400}} message]} {
  write_checkpoint 5_cts_failed
  error "detailed placement: $message"
}
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/cts_check.rpt

global_connect
check_macros
check_supplies
check_constrained

write_checkpoint 5_cts
puts "written $out_dir/5_cts.odb"

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst slack, total negative slack and failing endpoints of each clock at
# each corner, setup and hold
proc write_corner_timing {file} {
  set out [open $file w]
  puts $out "Clock tree, placement parasitics (setRC), grade derates"
  puts $out ""
  puts $out [format "%-6s %-10s %10s %10s %8s %10s %10s %8s" corner clock \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner {slow fast} {
    foreach clock {link_clk pix_clk pclk} {
      set figures {}
      foreach side {max min} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -path_group $clock]
        set worst [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -scenes $corner -path_group $clock \
                        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
          set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
          incr failing
        }
        lappend figures $worst $total $failing
      }
      puts $out [format "%-6s %-10s %10s %10.3f %8d %10s %10.3f %8d" $corner $clock {*}$figures]
    }
  }
  close $out
}

# Insertion delay (latest arrival at a register or macro clock pin) and skew
# (its spread) of each clock at each corner. scripts/clock_latency.tcl gives
# the figures that count, one corner a session.
proc write_clock_latency {file} {
  set out [open $file w]
  puts $out "Clock tree, placement parasitics (setRC), grade derates, late arrivals"
  puts $out ""
  puts $out [format "%-6s %-10s %7s %14s %12s %10s" corner clock sinks "insertion" earliest skew]
  foreach corner {slow fast} {
    foreach clock {link_clk pix_clk pclk} {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_slgcp_1"} continue
        set time [clock_arrival $pin $clock $corner max]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set latest   [tcl::mathfunc::max {*}$times]
      set earliest [tcl::mathfunc::min {*}$times]
      puts $out [format "%-6s %-10s %7d %11.3f ns %9.3f ns %7.3f ns" $corner $clock [llength $times] \
        $latest $earliest [expr {$latest - $earliest}]]
    }
  }
  close $out
}

estimate_parasitics -placement
write_corner_timing $report_dir/cts_timing.txt
write_clock_latency $report_dir/cts_clock_latency.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap input_pins nets fanout} -digits 3 > $report_dir/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.txt
write_area_summary $report_dir/cts_area.txt
