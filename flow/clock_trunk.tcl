# ------------------------------------------------------------------------------
# clock_trunk.tcl  Clock trunks, taps, gate copies and tree procedures
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ------------------------------------------------------------------------------
# Floorplan queries
# ------------------------------------------------------------------------------

proc box_of {object} {
  set box [$object getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    expr {$value / double($::dbu)}
  }
}

proc macros_named {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list $inst {*}[box_of $inst]]
    }
  }
  lsort -real -index 2 $found
}

proc port_centre {name} {
  lassign [box_of [$::block findBTerm $name]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# Each macro has its pins on one long edge, and the channel in front of that
# edge reaches to the next macro of the stack or to the core edge. Facing
# pairs share one channel, which is listed once.
proc pin_channels {macros} {
  set channels {}
  foreach item $macros {
    lassign $item inst x0 y0 x1 y1
    set pin_y [lindex [box_of [$inst findITerm A_CLK]] 1]
    if {$pin_y < ($y0 + $y1) / 2} {
      set low $::core_y0
      foreach other $macros {
        set top [lindex $other 4]
        if {$top <= $y0 && $top > $low} { set low $top }
      }
      set channel [list $low $y0]
    } else {
      set high $::core_y1
      foreach other $macros {
        set bottom [lindex $other 2]
        if {$bottom >= $y1 && $bottom < $high} { set high $bottom }
      }
      set channel [list $y1 $high]
    }
    if {$channel ni $channels} {
      lappend channels $channel
    }
  }
  lmap channel [lsort -real -index 0 $channels] {
    expr {([lindex $channel 0] + [lindex $channel 1]) / 2}
  }
}

# Mean location of the instances whose names start with one of the prefixes
proc centroid {prefixes} {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x / double($::dbu)}]
        set sum_y [expr {$sum_y + $y / double($::dbu)}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "no instance starts with $prefixes"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set halo           20.0
set fifo_macros    [macros_named RM_IHPSG13_2P_256x32_c2_bm_bist]
set store_macros   [macros_named RM_IHPSG13_1P_256x64_c2_bm_bist]
set fifo_channels  [pin_channels $fifo_macros]
set store_channels [pin_channels $store_macros]
if {[llength $fifo_channels] != 3 || [llength $store_channels] < 2} {
  error "expected 3 FIFO and at least 2 line-store channels, found $fifo_channels and $store_channels"
}

set fifo_x0      [tcl::mathfunc::min {*}[lmap item $fifo_macros {lindex $item 1}]]
set fifo_x1      [tcl::mathfunc::max {*}[lmap item $fifo_macros {lindex $item 3}]]
set fifo_top     [tcl::mathfunc::max {*}[lmap item $fifo_macros {lindex $item 4}]]
set store_x0     [tcl::mathfunc::min {*}[lmap item $store_macros {lindex $item 1}]]
set store_x1     [tcl::mathfunc::max {*}[lmap item $store_macros {lindex $item 3}]]
set store_bottom [tcl::mathfunc::min {*}[lmap item $store_macros {lindex $item 2}]]
set store_top    [tcl::mathfunc::max {*}[lmap item $store_macros {lindex $item 4}]]

# ------------------------------------------------------------------------------
# Trunk construction
# ------------------------------------------------------------------------------

# A node is {name parent x y master}. The root's parent is the clock port, and
# nodes that no other node names as parent are the taps. Each node is a
# buffer placed at its point and driving a net of its name with _net added:
# a net and a cell of one name make the written netlist unreadable.
proc build_trunk {clock nodes} {
  set parents [lmap node $nodes {lindex $node 1}]
  set taps {}
  foreach node $nodes {
    lassign $node name parent x y master
    set kind [expr {$name in $parents ? "trunk" : "tap"}]
    set inst_name "${clock}_${kind}_$name"
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $inst_name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block ${inst_name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set input_net($name) $net
    set input($name) [$inst findITerm A]
    set node_inst($name) $inst
    if {$kind eq "tap"} {
      lappend taps [list $name $x $y $net]
    }
  }

  set port_net [[$::block findBTerm $clock] getNet]
  foreach node $nodes {
    lassign $node name parent
    if {$parent eq "port"} {
      set root $node_inst($name)
      $input($name) connect $port_net
    } else {
      $input($name) connect $input_net($parent)
    }
  }
  return [list $root $taps]
}

# Half the perimeter of the box around a list of {x y} points
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# No trunk net spans more than trunk_span um. Under the placement estimate's
# clock wire (2.5 ohm and 0.145 fF per um) a spine of 1,100 um came to 0.5 ns
# of slew at its far taps, against the 0.3 ns limit.
set trunk_span 550.0

# A point inside a macro or its halo moves to the nearest free edge of it
proc clear_of_macros {x y} {
  foreach item [concat $::fifo_macros $::store_macros] {
    lassign $item inst x0 y0 x1 y1
    set x0 [expr {$x0 - $::halo}]
    set y0 [expr {$y0 - $::halo}]
    set x1 [expr {$x1 + $::halo}]
    set y1 [expr {$y1 + $::halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# A driver at x y reaches its taps directly when they all lie within the
# span. Otherwise taps that spread beyond the span are split at the median of
# their longer side, and each group gets a buffer towards its centre, as far
# as the span allows, which drives it in turn.
proc plan_branch {parent x y taps} {
  set points [lmap tap $taps {lrange $tap 1 2}]
  if {[span [linsert $points 0 [list $x $y]]] <= $::trunk_span} {
    foreach tap $taps {
      lappend ::trunk_plan [list [lindex $tap 0] $parent {*}[lrange $tap 1 2] sg13g2_buf_8]
    }
    return
  }
  set groups [list $taps]
  if {[llength $taps] > 1 && [span $points] > $::trunk_span} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $taps]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]]
  }
  set centres {}
  foreach group $groups {
    set xs [lmap tap $group {lindex $tap 1}]
    set ys [lmap tap $group {lindex $tap 2}]
    lappend centres [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                          [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  set reach [expr {min(1.0, $::trunk_span / max([span [linsert $centres 0 [list $x $y]]], 1.0))}]
  foreach group $groups centre $centres {
    lassign $centre centre_x centre_y
    lassign [clear_of_macros [expr {$x + ($centre_x - $x) * $reach}] \
                             [expr {$y + ($centre_y - $y) * $reach}]] node_x node_y
    set name n[incr ::trunk_nodes]
    lappend ::trunk_plan [list $name $parent $node_x $node_y sg13g2_buf_16]
    plan_branch $name $node_x $node_y $group
  }
}

# Trunk nodes from a root buffer at the entry pin to the taps {name x y}. A
# buffer left with one load within 100 um of it is dropped and its load hangs
# on the buffer's own driver: the router joined such neighbours on Metal2 and
# Metal3 at single width.
proc plan_trunk {root_x root_y taps} {
  set ::trunk_plan [list [list root port $root_x $root_y sg13g2_buf_16]]
  set ::trunk_nodes 0
  plan_branch root $root_x $root_y $taps
  foreach node $::trunk_plan {
    lassign $node name parent x y
    set children [lsearch -all -inline -index 1 $::trunk_plan $name]
    if {$name eq "root" || [llength $children] != 1} continue
    lassign [lindex $children 0] child - child_x child_y
    if {abs($child_x - $x) + abs($child_y - $y) > 100} continue
    set ::trunk_plan [lmap item $::trunk_plan {
      if {[lindex $item 0] eq $name} continue
      if {[lindex $item 0] eq $child} {
        lset item 1 $parent
      }
      set item
    }]
  }
  return $::trunk_plan
}

# ------------------------------------------------------------------------------
# Sinks and clock gates
# ------------------------------------------------------------------------------

proc pin_centre {iterm} {
  lassign [box_of $iterm] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc nearest_tap {taps x y} {
  set best ""
  foreach tap $taps {
    lassign $tap name tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# Sinks split at the median of their longer side until no group holds more
# than limit sinks or spans more than span um (half the perimeter of its box)
proc bisect {sinks limit {span 1e9}} {
  set points [lmap sink $sinks {pin_centre $sink}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lmap pair [lsort -real -index 0 [lmap sink $sinks point $points {
    list [lindex $point $axis] $sink
  }]] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 $half-1] $limit $span] [bisect [lrange $sorted $half end] $limit $span]
}

# A clock gate is cloned so that each copy drives the registers of one tap
# region, no more than gate_fanout of them and none farther apart than
# gate_span. A gated tree then stays two levels deep and local, and the gate's
# clock pin comes late enough that its enable keeps most of the cycle. Each
# copy stands at the centre of its own registers. The packer's entry gates,
# whose registers spread over 900 um, had 0.4 ns of skew inside their trees
# with copies limited by count alone.
set gate_fanout 64
set gate_span   400.0


# Groups of fewer than a leaf cluster (8) join the group whose centre is
# nearest, since a copy of their own would add a gate for a handful of
# registers.
proc group_centre {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
}

proc merge_small_groups {name} {
  upvar $name groups
  while {[dict size $groups] > 1} {
    set smallest [lindex [lsort -stride 2 -index 1 -integer [dict map {key sinks} $groups {llength $sinks}]] 0]
    if {[llength [dict get $groups $smallest]] >= 8} break
    lassign [group_centre [dict get $groups $smallest]] x y
    set nearest ""
    dict for {key sinks} $groups {
      if {$key eq $smallest} continue
      lassign [group_centre $sinks] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $key
        set nearest_distance $distance
      }
    }
    dict lappend groups $nearest {*}[dict get $groups $smallest]
    dict unset groups $smallest
  }
}

proc split_gates {clock taps} {
  set port_net    [[$::block findBTerm $clock] getNet]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set clones 0
  foreach iterm [$port_net getITerms] {
    set gate [$iterm getInst]
    if {[$gate getMaster] ne $gate_master} continue
    set gated [[$gate findITerm GCLK] getNet]
    set groups [dict create]
    foreach sink [$gated getITerms] {
      if {[$sink getInst] eq $gate} continue
      set tap [nearest_tap $taps {*}[pin_centre $sink]]
      dict lappend groups [lindex $tap 0] $sink
    }
    merge_small_groups groups

    set copy $gate
    dict for {name sinks} $groups {
      set part 0
      foreach part_sinks [bisect $sinks $::gate_fanout $::gate_span] {
        incr part
        if {$copy eq ""} {
          set copy [odb::dbInst_create $::block $gate_master "[$gate getName]_${name}_$part"]
          foreach pin {GATE SCE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
          }
          [$copy findITerm CLK] connect $port_net
          set net [odb::dbNet_create $::block "[$gated getName]_${name}_$part"]
          $net setSigType CLOCK
          [$copy findITerm GCLK] connect $net
          foreach sink $part_sinks {
            $sink disconnect
            $sink connect $net
          }
          incr clones
        }
        lassign [group_centre $part_sinks] x y
        $copy setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
        $copy setPlacementStatus PLACED
        set copy ""
      }
    }
  }
  puts "  $clock: $clones clock gate copies"
}

# Every sink of the clock port moves to the nearest tap of its clock
proc attach_sinks {clock root taps} {
  set port_net [[$::block findBTerm $clock] getNet]
  foreach tap $taps {
    set moved([lindex $tap 0]) 0
  }
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $root} continue
    set tap [nearest_tap $taps {*}[pin_centre $iterm]]
    $iterm disconnect
    $iterm connect [lindex $tap 3]
    incr moved([lindex $tap 0])
  }
  foreach tap $taps {
    lassign $tap name x y
    puts [format "  %-10s tap %-10s at %7.1f %7.1f  %5d sinks" $clock $name $x $y $moved($name)]
  }
}

# ------------------------------------------------------------------------------
# Leaf tree procedures
# ------------------------------------------------------------------------------

# Every net of the three clock trees, followed from the clock ports through
# buffers, inverters and clock gates
proc clock_nets {} {
  set found {}
  set pending [lmap clock {link_clk pix_clk pclk} {[$::block findBTerm $clock] getNet}]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} continue
      if {![regexp {^sg13g2_(buf_\d+|inv_\d+|slgcp_1)$} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Arrival in ns of the clock's rising edge at a pin, latest (max) or earliest
# (min) at one corner. A FIFO macro has a clock pin in each domain, so the
# clock is matched too.
proc clock_arrival {pin clock corner side} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]} continue
    if {$scene ne $corner || $name ne $clock} continue
    set time [expr {[$path arrival] * 1e9}]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

# The leaf trees are built without regard to each other, and gated registers
# came up to 1 ns later than their tap's own. Registers are therefore grouped
# by the point where their branch leaves a tap, the clock port or a clock
# gate (the gate's clock pin, the tap or port load that leads to them, or a
# macro's own clock pin). Each group is delayed by a chain of buffers in
# front of its point until its latest register is within a stage of the
# clock's latest. The chain is spread from the point's driver to the point,
# since a chain at a macro pin left a 300 um wire at its input (0.35 ns slew).
proc balance_latency {clocks stage_delay} {
  set gate_master sg13g2_slgcp_1
  set groups [dict create]
  sta::worst_slack_cmd max
  foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      set inst  [$iterm getInst]
      if {[[$inst getMaster] getName] eq $gate_master} continue
      set point ""
      if {[[$inst getMaster] isBlock]} {
        set point $iterm
      }
      set load $iterm
      while {$point eq ""} {
        set driver [[$load getNet] getFirstOutput]
        if {$driver eq "NULL"} {
          set point $load
          break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq $gate_master} {
          set point [$cell findITerm CLK]
        } elseif {[string match "${clock}_tap_*" [$cell getName]]} {
          set point $load
        } else {
          set load [$cell findITerm A]
        }
      }
      set late [clock_arrival $pin $clock slow max]
      if {$late eq ""} continue
      dict set groups $clock $point [expr {[dict exists $groups $clock $point] ?
        max($late, [dict get $groups $clock $point]) : $late}]
    }
  }

  set inserted 0
  dict for {clock points} $groups {
    set target [tcl::mathfunc::max {*}[dict values $points]]
    dict for {point late} $points {
      set stages [expr {int(($target - $late) / $stage_delay)}]
      if {$stages < 1} continue
      set name "[[$point getInst] getName]/[[$point getMTerm] getName]"
      lassign [pin_centre $point] end_x end_y
      lassign [pin_centre [[$point getNet] getFirstOutput]] start_x start_y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {($stage + 1.0) / ($stages + 1)}]
        set location [list [expr {$start_x + ($end_x - $start_x) * $share}] \
                           [expr {$start_y + ($end_y - $start_y) * $share}]]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $name] \
          -location $location -buffer_name clock_delay -net_name clock_delay_net
        incr inserted
      }
    }
    puts [format "  %-10s %3d groups, latest %.3f ns" $clock [dict size $points] $target]
  }
  detailed_placement
  estimate_parasitics -placement
  return $inserted
}

# ------------------------------------------------------------------------------
# Link clock taps
# ------------------------------------------------------------------------------

# The link clock enters at the south-west corner. Taps stand at the centre of
# each lane stripe, at the crossbar, at the west end of each FIFO channel and
# in the region north of the FIFO stack.
lassign [port_centre link_clk] link_entry_x link_entry_y
set feed_x  [expr {$fifo_x0 - $halo - 15.0}]
set north_y [expr {($fifo_top + $core_y1) / 2}]

set link_taps {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend link_taps [list lane$lane {*}[centroid [list [format {lane\[%d\].} $lane]]]]
}
lappend link_taps [list crossbar {*}[centroid {u_crossbar. u_packer.}]]
foreach channel_y $fifo_channels index {0 1 2} {
  lappend link_taps [list fifo$index $feed_x $channel_y]
}
lappend link_taps [list north $feed_x $north_y]
set link_nodes [plan_trunk [expr {$core_x0 + 15.0}] $link_entry_y $link_taps]

# ------------------------------------------------------------------------------
# Pixel clock taps
# ------------------------------------------------------------------------------

# The pixel clock enters mid-east. Taps stand in each line-store channel, in
# every other band of the store's column at least 60 um high (south, north or
# between the banks), at the east end of each FIFO channel and in the region
# north of the FIFO stack.
lassign [port_centre pix_clk] pix_entry_x pix_entry_y
set store_x [expr {($store_x0 + $store_x1) / 2}]
set gap_x   [expr {($fifo_x1 + $store_x0) / 2}]

set pix_taps {}
set index 0
foreach channel_y $store_channels {
  lappend pix_taps [list store$index $store_x $channel_y]
  incr index
}
set band_edges [lsort -real [concat $core_y0 $core_y1 \
  {*}[lmap item $store_macros {list [lindex $item 2] [lindex $item 4]}]]]
foreach {low high} $band_edges {
  if {$high - $low < 60.0} continue
  set inside 0
  foreach channel_y $store_channels {
    if {$channel_y > $low && $channel_y < $high} {
      set inside 1
    }
  }
  if {$inside} continue
  set middle [expr {($low + $high) / 2}]
  set name [expr {$low == $core_y0 ? "south" : $high == $core_y1 ? "northeast" : "between$index"}]
  incr index
  lappend pix_taps [list $name $store_x $middle]
}
foreach channel_y $fifo_channels index {0 1 2} {
  lappend pix_taps [list fifo$index $gap_x $channel_y]
}
lappend pix_taps [list north $gap_x $north_y]
set pix_nodes [plan_trunk [expr {$core_x1 - 15.0}] $pix_entry_y $pix_taps]

# ------------------------------------------------------------------------------
# Build, rule and layers
# ------------------------------------------------------------------------------

set trunk_taps {}
set trunk_nets {}
foreach clock {link_clk pix_clk} nodes [list $link_nodes $pix_nodes] {
  lassign [build_trunk $clock $nodes] root taps
  foreach node $nodes {
    lassign $node name parent x y master
    puts [format "  %-10s %-10s from %-10s at %7.1f %7.1f  %s" $clock $name $parent $x $y $master]
  }
  split_gates $clock $taps
  attach_sinks $clock $root $taps
  lappend trunk_taps {*}$taps
  lappend trunk_nets [[$block findBTerm $clock] getNet]
  foreach inst [$block getInsts] {
    if {[string match "${clock}_trunk_*" [$inst getName]]} {
      lappend trunk_nets [[$inst findITerm X] getNet]
    }
  }
}

# The trunk buffers keep their computed places; only legal row positions may
# shift them.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match "*_clk_trunk_*" [$inst getName]] || [string match "*_clk_tap_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}

# The global router keeps clock nets that drive no register (the trunk nets
# and the upper levels of each leaf tree) on the clock layers.
set_routing_layers -signal [join $signal_layers -] -clock Metal4-Metal5
