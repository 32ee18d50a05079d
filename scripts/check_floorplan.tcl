# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------

source flow/common.tcl

set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$out_dir/2_floorplan.odb"}]
set placed_db    [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$out_dir/4_place.odb"}]

set halo            20.0
set utilization_min 45.0
set utilization_max 47.0
set chain_limit     500
set problems        0
set checks          0

proc result {name fault} {
  incr ::checks
  if {$fault eq ""} {
    puts "check $name: ok"
  } else {
    puts "check $name: FAIL $fault"
    incr ::problems
  }
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# ------------------------------------------------------------------------------
# Utilization at the floorplan
# ------------------------------------------------------------------------------

set start [odb::dbDatabase_create]
odb::read_db $start $floorplan_db
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$start_block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set percent [expr {100 * $cell_area / $row_area}]
puts [format "utilization at the floorplan: %.2f%%" $percent]
result utilization [expr {$percent < $utilization_min || $percent > $utilization_max ?
  [format "%.2f%% outside %.0f to %.0f%%" $percent $utilization_min $utilization_max] : ""}]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $placed_db
read_slow_libs
read_constraints constraints/func.sdc
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($ratio - 2.0) > 0.01 ? [format "core aspect %.3f, not 2:1" $ratio] : ""}]

set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# No row and no cell comes closer to a macro than its halo
set gap [expr {round(($halo - 0.01) * $dbu)}]
set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $gap}]
  set y0 [expr {[$box yMin] - $gap}]
  set x1 [expr {[$box xMax] + $gap}]
  set y1 [expr {[$box yMax] + $gap}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend faults "row [$row getName] inside the halo of [$inst getName]"
    }
  }
}
foreach cell [$block getInsts] {
  if {[[$cell getMaster] isBlock]} continue
  set cbox [$cell getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$cbox xMin] < [$box xMax] + $gap && [$cbox xMax] > [$box xMin] - $gap &&
        [$cbox yMin] < [$box yMax] + $gap && [$cbox yMax] > [$box yMin] - $gap} {
      lappend faults "[$cell getName] inside the halo of [$inst getName]"
    }
  }
}
result halos [join [lrange $faults 0 4] {; }]

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

# The side of a macro that holds its signal pins
proc pin_side {inst} {
  set box  [$inst getBBox]
  set pins [[$inst findITerm A_CLK] getBBox]
  expr {[$pins yMin] - [$box yMin] < [$box yMax] - [$pins yMax] ? "south" : "north"}
}

# Every macro's pins face a channel: a neighbour across it faces back, and the
# channel holds both halos and rows between them. Towards the core edge, the
# halo and rows suffice.
set faults {}
foreach inst $macros {
  set box  [$inst getBBox]
  set side [pin_side $inst]
  set nearest ""
  set distance [expr {$side eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  foreach other $macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox xMin] >= [$box xMax] || [$obox xMax] <= [$box xMin]} continue
    set space [expr {$side eq "south" ? [$box yMin] - [$obox yMax] : [$obox yMin] - [$box yMax]}]
    if {$space >= 0 && $space < $distance} {
      set distance $space
      set nearest $other
    }
  }
  set channel [microns $distance]
  if {$nearest eq ""} {
    if {$channel < $halo + 10} {
      lappend faults "[$inst getName] faces the core edge across [format %.1f $channel] um"
    }
  } elseif {[pin_side $nearest] eq $side} {
    lappend faults "[$inst getName] faces the back of [$nearest getName]"
  } elseif {$channel < 2 * $halo + 20} {
    lappend faults "[$inst getName] and [$nearest getName] share a channel of [format %.1f $channel] um"
  }
}
result macro_orientation [join $faults {; }]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_edge {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

proc pin_layer {bterm} {
  [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName
}

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Expected edge and layers by name
set rules {
  link_clk   west  {Metal5}
  pix_clk    east  {Metal5}
  pclk       north {Metal2 Metal4}
  phy_*      west  {Metal3}
  vid_*      east  {Metal3}
  apb_*      north {Metal2 Metal4}
  scan_*     south {Metal2 Metal4}
  test_mode  south {Metal2 Metal4}
  link_rst_n south {Metal2 Metal4}
  pix_rst_n  south {Metal2 Metal4}
  presetn    south {Metal2 Metal4}
  VDD        -     {TopMetal1}
  VSS        -     {TopMetal1}
}
set faults {}
set west_y {}
set east_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  set edge  [pin_edge $bterm]
  set layer [pin_layer $bterm]
  set rule  ""
  foreach {pattern side layers} $rules {
    if {[string match $pattern $name]} {
      set rule [list $side $layers]
      break
    }
  }
  if {$rule eq ""} {
    lappend faults "$name has no edge rule"
    continue
  }
  lassign $rule side layers
  if {$side ne "-" && $edge ne $side} {
    lappend faults "$name on the $edge edge, expected $side"
  }
  if {$layer ni $layers} {
    lappend faults "$name on $layer, expected [join $layers { or }]"
  }
  if {$edge eq "west"} { lappend west_y [list [pin_y $bterm] $name] }
  if {$edge eq "east"} { lappend east_y [list [pin_y $bterm] $name] }

  # Lane l's symbols and K flags lie within the l-th quarter of the core height
  if {[regexp {^phy_(symbol|ctrl)\[(\d+)\]$} $name -> field bit]} {
    set lane [expr {$field eq "symbol" ? $bit / 32 : $bit / 4}]
    set stripe [expr {[$core dy] / 4.0}]
    set bottom [expr {[$core yMin] + $lane * $stripe}]
    set y [pin_y $bterm]
    if {$y < $bottom || $y > $bottom + $stripe} {
      lappend faults "$name outside the stripe of lane $lane"
    }
  }
}
set west_y [lsort -integer -index 0 $west_y]
if {[lindex $west_y 0 1] ne "link_clk"} {
  lappend faults "link_clk is not the southmost west pin"
}
set east_y [lsort -integer -index 0 $east_y]
set middle [lsearch -index 1 $east_y pix_clk]
if {abs(2 * $middle - ([llength $east_y] - 1)) > 1} {
  lappend faults "pix_clk is pin $middle of [llength $east_y] on the east edge, not the middle one"
}
result pins [join [lrange $faults 0 9] {; }]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set domain_of [dict create]
foreach clock {link_clk pix_clk pclk} {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# Scan flops and scan output ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set next [[$inst findITerm X] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc driver_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq ""} { return "" }
    if {![is_buffer $driver]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Buffers on a chain's way out count as scan path, not as a load
proc scan_only {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      if {![scan_only [[$inst findITerm X] getNet]]} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] ne "SCD"} {
      return 0
    }
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  return 1
}

# A reset synchronizer's first stage has D tied high
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] &&
        [string match sg13g2_tie* [[[$candidate getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A synchronizer's first stage takes D from another domain and feeds only
# the D pins of the next stage's flops
proc feeds_only_flops {inst clock} {
  set loads 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set load [$iterm getInst]
    if {[is_buffer $load]} {
      if {[scan_only [[$load findITerm X] getNet]]} continue
      return 0
    }
    if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $::domain_of [$load getName]] ||
        [dict get $::domain_of [$load getName]] ne $clock} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

set faults  {}
set chained [dict create]
set ports   [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
foreach port $ports {
  set next  [scan_loads [[$block findBTerm $port] getNet]]
  set chain {}
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    set flop [lindex $next 0 1]
    if {[dict exists $chained [$flop getName]]} {
      lappend faults "$port reaches [$flop getName] twice"
      break
    }
    dict set chained [$flop getName] $port
    lappend chain $flop
    set next [scan_loads [[$flop findITerm Q] getNet]]
  }
  if {[llength $next] != 1 || [lindex $next 0 0] ne "port"} {
    lappend faults "$port does not lead to one scan output"
    continue
  }
  set domains [lsort -unique [lmap flop $chain {
    expr {[dict exists $domain_of [$flop getName]] ? [dict get $domain_of [$flop getName]] : "none"}
  }]]
  puts [format "  %-12s -> %-13s %4d flops  %s" $port [[lindex $next 0 1] getName] [llength $chain] $domains]
  if {[llength $chain] > $chain_limit} {
    lappend faults "$port holds [llength $chain] flops"
  }
  if {[llength $domains] != 1 || $domains eq "none"} {
    lappend faults "$port spans [join $domains {, }]"
  }
  set last    [lindex $chain end]
  set source  [driver_flop [$last findITerm D]]
  set foreign [expr {$source ne "" && [dict exists $domain_of [$source getName]] &&
                     [dict get $domain_of [$source getName]] ne $domains}]
  if {($foreign || [tied [$last findITerm D]]) && [feeds_only_flops $last $domains]} {
    lappend faults "$port ends on the synchronizer stage [$last getName]"
  }
}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $chained [$inst getName]]} {
    lappend faults "[$inst getName] is on no chain"
    break
  }
}
puts "scan chains: [llength $ports], flops on them: [dict size $chained]"
result scan_chains [join [lrange $faults 0 9] {; }]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech    [ord::get_db_tech]
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set faults  {}
lassign $signal_layers lowest highest
if {$lowest ni $allowed || $highest ni $allowed} {
  lappend faults "flow signal layers $lowest to $highest leave Metal1 to Metal5"
}
if {$supply_top ne "TopMetal1"} {
  lappend faults "flow supplies end on $supply_top"
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
        lappend faults "supply wire of [$net getName] on TopMetal2"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getName] ni $allowed} {
        lappend faults "signal [$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend faults "pin [$bterm getName] on TopMetal2"
      }
    }
  }
}
result routing_layers [join [lrange $faults 0 4] {; }]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$problems} {
  error "floorplan check: $problems of $checks checks failed"
}
puts "floorplan check: all $checks checks passed"
