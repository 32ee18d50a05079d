# ------------------------------------------------------------------------------
# bypass.tcl  Buffers that lead nets around the macro stacks
# ------------------------------------------------------------------------------

# The macros block Metal1 to Metal4, so a net with pins in two channels of one
# stack can only be routed around the stack's end. The global router does not
# find detours that long: its patterns cross the macro and it reports overflow
# there. Each such net gets a buffer at the end of every channel that it reaches
# apart from the driver's, in the rows beside the stack, so that every piece runs
# along a channel and turns north or south beside the stack.

set bypass_offset 12.0
set bypass_master [[ord::get_db] findMaster sg13g2_buf_4]

# ------------------------------------------------------------------------------
# Stacks
# ------------------------------------------------------------------------------

# A stack is the macros that share one x range; each macro is given by the
# middle of its height.
proc macro_stacks {} {
  set block [ord::get_db_block]
  set stacks [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set key [list [$box xMin] [$box xMax]]
    dict lappend stacks $key [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [dict map {key middles} $stacks {lsort -integer $middles}]
}

# Channel of a point inside a stack's x range: the number of macros below it
proc channel_of {middles y} {
  set channel 0
  foreach middle $middles {
    if {$y > $middle} {
      incr channel
    }
  }
  return $channel
}

# ------------------------------------------------------------------------------
# Nets across a stack
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo_dbu   [expr {round(20.0 * $dbu)}]
set offset_dbu [expr {round($bypass_offset * $dbu)}]
set core       [$block getCoreArea]
set stacks     [macro_stacks]

# Clock nets are left to the tree builder
proc is_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK GCLK}} {
      return 1
    }
  }
  return 0
}

# A buffer that takes the given loads off the net, placed at x, y
proc bypass_buffer {net iterms x y} {
  set block [ord::get_db_block]
  set name bypass_$::bypass_buffers
  incr ::bypass_buffers
  set buffer [odb::dbInst_create $block $::bypass_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set split_nets 0
set bypass_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  if {[$net getITermCount] > 64 || [$net getITermCount] < 2} continue
  if {[is_clock_net $net]} continue
  lassign [$driver getAvgXY] found driver_x driver_y

  dict for {range middles} $stacks {
    lassign $range x_min x_max
    set inside_min [expr {$x_min - $halo_dbu}]
    set inside_max [expr {$x_max + $halo_dbu}]

    # Loads inside the stack's x range, by channel
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found || $x < $inside_min || $x > $inside_max} continue
      dict lappend groups [channel_of $middles $y] $iterm
    }
    if {[dict size $groups] == 0} continue

    # The driver's own channel needs no buffer. A driver outside the stack
    # reaches the channel nearest to it in height without one.
    if {$driver_x >= $inside_min && $driver_x <= $inside_max} {
      set home [channel_of $middles $driver_y]
    } else {
      set home [channel_of $middles $driver_y]
      if {![dict exists $groups $home]} {
        set home [lindex [lsort -integer [dict keys $groups]] 0]
        foreach channel [dict keys $groups] {
          if {abs($channel - [channel_of $middles $driver_y]) < abs($home - [channel_of $middles $driver_y])} {
            set home $channel
          }
        }
      }
    }
    if {[dict size $groups] == 1 && [dict exists $groups $home]} continue

    incr split_nets
    set driver_inside [expr {$driver_x >= $inside_min && $driver_x <= $inside_max}]
    set trunk_nets [dict create]
    dict for {channel iterms} $groups {
      if {$channel == $home} continue
      set sum_y 0
      set sum_x 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set mean_x [expr {$sum_x / [llength $iterms]}]
      set mean_y [expr {$sum_y / [llength $iterms]}]

      # The nearer end of the stack, in the rows just past the halo
      set west_x [expr {$x_min - $halo_dbu - $offset_dbu}]
      set east_x [expr {$x_max + $halo_dbu + $offset_dbu}]
      if {$east_x > [$core xMax] || ($west_x > [$core xMin] && $mean_x - $x_min < $x_max - $mean_x)} {
        set side west
        set end_x $west_x
      } else {
        set side east
        set end_x $east_x
      }

      # One buffer at the end of the loads' channel. A driver inside the stack
      # also gets one at the end of its own channel, shared by the loads of
      # every channel on that side, so that the wire between the two runs
      # beside the stack.
      set load_buffer [bypass_buffer $net $iterms $end_x $mean_y]
      if {!$driver_inside} continue
      set input [$load_buffer findITerm A]
      if {[dict exists $trunk_nets $side]} {
        $input disconnect
        $input connect [dict get $trunk_nets $side]
      } else {
        set driver_buffer [bypass_buffer $net [list $input] $end_x $driver_y]
        dict set trunk_nets $side [[$driver_buffer findITerm X] getNet]
      }
    }
  }
}
puts "nets led around the macro stacks: $split_nets, bypass buffers: $bypass_buffers"

# ------------------------------------------------------------------------------
# Buffers spread over their channel's height
# ------------------------------------------------------------------------------

# Placed at the mean height of their loads, a channel's buffers stood in one
# clump beside the macros' pin edge, and the detailed router left half of its
# last violations there (run r4: 517 of 1,078 in 60 x 80 um west of the second
# line store bank). Each channel end's buffers keep their order in height and
# are spaced evenly between the halos.
proc stack_macros {x_min x_max} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] == $x_min && [$box xMax] == $x_max} {
      lappend boxes [list [$box yMin] [$box yMax]]
    }
  }
  lsort -integer -index 0 $boxes
}

set ends [dict create]
foreach inst [$block getInsts] {
  if {![string match bypass_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict for {range middles} $stacks {
    lassign $range x_min x_max
    if {$x == $x_min - $halo_dbu - $offset_dbu || $x == $x_max + $halo_dbu + $offset_dbu} {
      dict lappend ends [list $x_min $x_max $x [channel_of $middles $y]] [list $y $inst]
    }
  }
}

set spread 0
dict for {end buffers} $ends {
  lassign $end x_min x_max x channel
  set boxes [stack_macros $x_min $x_max]
  if {$channel == 0} {
    set low [$core yMin]
  } else {
    set low [expr {[lindex $boxes [expr {$channel - 1}] 1] + $halo_dbu}]
  }
  if {$channel >= [llength $boxes]} {
    set high [$core yMax]
  } else {
    set high [expr {[lindex $boxes $channel 0] - $halo_dbu}]
  }
  set pitch [expr {double($high - $low) / [llength $buffers]}]
  set index 0
  foreach item [lsort -integer -index 0 $buffers] {
    set inst [lindex $item 1]
    $inst setLocation $x [expr {round($low + ($index + 0.5) * $pitch)}]
    incr index
    incr spread
  }
}
puts "bypass buffers spread over [dict size $ends] channel ends: $spread"
