# ------------------------------------------------------------------------------
# common.tcl  Kit views, loading and checks shared by the stages
# ------------------------------------------------------------------------------

set out_dir    build/flow
set report_dir build/flow/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set lef_files [list $platform_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef]
set slow_libs [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Signals stay on Metal2 to Metal5 (Metal1 inside cells), supplies end on
# TopMetal1, and TopMetal2 is left to the chip.
set signal_layers {Metal2 Metal5}
set supply_top    TopMetal1

set fast_libs [list $cell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

proc read_slow_libs {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Setup is repaired at the slow corner and hold at both
proc read_corner_libs {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Object queries that find nothing stop the stage, so that a constraint never
# silently falls away. Queries written with -quiet keep their own handling.
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc} {
  foreach command $::query_commands {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint query 'COMMAND $args' matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $::query_commands {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "reading $sdc: $message"
  }
}

proc check_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops]} {
    error "timing check: unconstrained endpoints, unclocked registers or loops"
  }
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on VDD or VSS
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macros {} {
  set block  [ord::get_db_block]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set core   [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
  }]
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} break
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
          [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $macros] != 9} {
    lappend faults "[llength $macros] macros found, 9 expected"
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
}

# ------------------------------------------------------------------------------
# Timing summary
# ------------------------------------------------------------------------------

# Worst and total negative setup slack per clock, then failing endpoints per
# top-level instance (ports and top-level registers count as "top")
proc write_timing_summary {file title} {
  set out [open $file w]
  puts $out $title
  puts $out ""
  puts $out [format "%-10s %10s %12s %9s %9s" clock WNS TNS failing endpoints]
  set units [dict create]
  foreach clock {link_clk pix_clk pclk} {
    set worst 0.0
    set total 0.0
    set failing 0
    set paths [find_timing_paths -path_delay max -path_group $clock \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      set worst [expr {min($worst, $slack)}]
      if {$slack >= 0} continue
      set total [expr {$total + $slack}]
      incr failing
      set name [get_full_name [get_property $path endpoint]]
      set unit [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
      if {![dict exists $units $unit]} {
        dict set units $unit [list 0.0 0]
      }
      lassign [dict get $units $unit] unit_worst unit_count
      dict set units $unit [list [expr {min($unit_worst, $slack)}] [incr unit_count]]
    }
    puts $out [format "%-10s %10.3f %12.3f %9d %9d" $clock $worst $total $failing [llength $paths]]
  }
  puts $out ""
  puts $out [format "%-28s %10s %9s" unit WNS failing]
  foreach item [lsort -real -index 1 [lmap {unit value} $units {list $unit {*}$value}]] {
    puts $out [format "%-28s %10.3f %9d" {*}$item]
  }
  close $out
}

# Cell count and area without the macros, against the rows
proc write_area_summary {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } else {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
  }
  set out [open $file w]
  puts $out [format "Standard cells      %10d" $cells]
  puts $out [format "Cell area           %10.0f um2" $area]
  puts $out [format "Macro area          %10.0f um2" $macro_area]
  puts $out [format "Row area            %10.0f um2" $rows]
  puts $out [format "Row utilization     %10.2f %%" [expr {100 * $area / $rows}]]
  close $out
}

proc write_checkpoint {name} {
  write_db $::out_dir/$name.odb
}
