# ------------------------------------------------------------------------------
# stitch.tcl  Scan chains stitched by location within each clock domain
# ------------------------------------------------------------------------------

set chain_limit 500
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL"}
}

# Flop that drives a pin, looked for through buffers and inverters
proc driving_flop {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    set inputs [lmap term [$inst getITerms] {
      expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

set domain_of [dict create]
set flops_of  [dict create]
foreach clock {link_clk pix_clk pclk} {
  dict set flops_of $clock {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![is_scan_flop $inst]} continue
    dict set domain_of [$inst getName] $clock
    dict lappend flops_of $clock $inst
  }
}

# A synchronizer's first stage takes its D input from a flop of another domain
# and feeds only the next stage. No chain may end there, because the scan
# output would load that stage. Handshake capture registers, whose outputs go
# on into logic, are not first stages.
proc feeds_only_flops {inst clock} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD"} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "D" || ![dict exists $::domain_of [$load getName]] ||
        [dict get $::domain_of [$load getName]] ne $clock} {
      return 0
    }
    incr loads
  }
  expr {$loads > 0}
}

# A reset synchronizer's first stage has its D input tied high and takes the
# raw reset, so a tied D counts as a foreign source too.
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

set first_stage [dict create]
dict for {name clock} $domain_of {
  set inst   [$block findInst $name]
  set data   [$inst findITerm D]
  set source [driving_flop $data]
  set foreign [expr {$source ne "" && [dict exists $domain_of [$source getName]] &&
                     [dict get $domain_of [$source getName]] ne $clock}]
  if {($foreign || [tied $data]) && [feeds_only_flops $inst $clock]} {
    dict set first_stage $name 1
  }
}

# Later stages that still feed only the next stage are held back too: the
# FIFO pointer synchronizer has three stages, and a chain of RTL b2bfbf7 ended
# on its second (sign-off's crossings check failed on the placed database).
set added 1
while {$added} {
  set added 0
  dict for {name clock} $domain_of {
    if {[dict exists $first_stage $name]} continue
    set inst   [$block findInst $name]
    set source [driving_flop [$inst findITerm D]]
    if {$source ne "" && [dict exists $first_stage [$source getName]] &&
        [feeds_only_flops $inst $clock]} {
      dict set first_stage $name 1
      set added 1
    }
  }
}
puts "synchronizer stages held back from chain ends: [dict size $first_stage]"

# ------------------------------------------------------------------------------
# Chain count per domain
# ------------------------------------------------------------------------------

set ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set chains_of [dict create]
set total 0
dict for {clock flops} $flops_of {
  set count [expr {int(ceil([llength $flops] / double($chain_limit)))}]
  dict set chains_of $clock $count
  incr total $count
}
# Too few port pairs make longer chains, which the floorplan check reports
while {$total > $ports} {
  set shortest ""
  set length 1e9
  dict for {clock flops} $flops_of {
    set count [dict get $chains_of $clock]
    if {$count < 2} continue
    set per_chain [expr {[llength $flops] / double($count - 1)}]
    if {$per_chain < $length} {
      set shortest $clock
      set length $per_chain
    }
  }
  dict incr chains_of $shortest -1
  incr total -1
  puts "warning: $ports scan port pairs for chains of at most $chain_limit flops"
}

# Spare port pairs go to the domains with the longest chains
while {$total < $ports} {
  set longest ""
  set length 0
  dict for {clock flops} $flops_of {
    set per_chain [expr {[llength $flops] / double([dict get $chains_of $clock])}]
    if {$per_chain > $length} {
      set longest $clock
      set length $per_chain
    }
  }
  dict incr chains_of $longest
  incr total
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Each domain is cut into vertical slices of equal flop count, one chain each.
# A chain climbs the west half of its slice and comes back down the east half
# in 20 um bands, so it starts and ends near its ports on the south edge.
set band [expr {20 * [$block getDbUnitsPerMicron]}]

proc serpentine {insts upward} {
  set keyed [lmap inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $::band}]
    if {!$upward} { set row [expr {-$row}] }
    set across [expr {$row % 2 ? -$x : $x}]
    list $row $across $inst
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

set chains {}
dict for {clock flops} $flops_of {
  set count  [dict get $chains_of $clock]
  set sorted [lmap item [lsort -integer -index 0 [lmap inst $flops {
    list [lindex [location $inst] 0] $inst
  }]] {lindex $item 1}]
  set share [expr {double([llength $sorted]) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $sorted [expr {round($chain * $share)}] [expr {round(($chain + 1) * $share) - 1}]]
    set half  [expr {[llength $slice] / 2}]
    set order [concat [serpentine [lrange $slice 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $slice $half end] 0]]

    # Move the nearest flop that is no first stage to the end of the chain
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
      if {![dict exists $first_stage [[lindex $order $last] getName]]} break
    }
    if {$last < 0} {
      error "a chain of $clock holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set x [lindex [location [lindex $order 0]] 0]
    lappend chains [list $x $clock $order]
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Chains take the port pairs in west-to-east order of their first flop
set port_order [lsort -integer -index 0 [lmap bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  regexp {\[(\d+)\]} [$bterm getName] -> index
  list [[$bterm getBBox] xMin] $index
}]]

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain domain flops first last]
foreach chain [lsort -integer -index 0 $chains] port $port_order {
  lassign $chain x clock order
  set index [lindex $port 1]

  set scan_in [$block findNet "scan_in\[$index\]"]
  [[lindex $order 0] findITerm SCD] connect $scan_in
  for {set i 1} {$i < [llength $order]} {incr i} {
    set previous [[lindex $order [expr {$i - 1}]] findITerm Q]
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$block makeNewNetName]]
      $previous connect $net
    }
    [[lindex $order $i] findITerm SCD] connect $net
  }

  # The RTL ties the scan output low; the port moves to the last flop's output
  # and a tie cell left without loads goes
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net  [$scan_out getNet]
  set last     [[lindex $order end] findITerm Q]
  if {[$last getNet] eq "NULL"} {
    $last connect [odb::dbNet_create $block [$block makeNewNetName]]
  }
  $scan_out connect [$last getNet]
  set loads [llength [lmap iterm [$old_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}
  }]]
  if {$loads == 0 && [$old_net getBTermCount] == 0} {
    foreach iterm [$old_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old_net
  }

  puts $report [format "%-6d %-9s %6d  %-40s %s" $index $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
puts "Stitched $total scan chains"
