# ------------------------------------------------------------------------------
# floorplan.tcl  Scan replacement, outline, macros, rows, pins and tracks
# ------------------------------------------------------------------------------

source flow/common.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_slow_libs
read_verilog $out_dir/1_synth.v
link_design edp_unpacker
read_constraints constraints/func.sdc

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $report_dir/floorplan.txt w]

proc note {text} {
  puts $text
  puts $::report $text
}

# ------------------------------------------------------------------------------
# Flops per clock domain
# ------------------------------------------------------------------------------

# Chains hold at most 450 flops of one domain at the first synthesis, which
# leaves room to 500 for later growth.
set chain_flops 450
set chains_needed 0
note "Flops per clock domain (traced from the clock ports)"
foreach clock {link_clk pix_clk pclk} {
  set flops 0
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      incr flops
    }
  }
  set chains [expr {int(ceil(double($flops) / $chain_flops))}]
  incr chains_needed $chains
  note [format "  %-10s %6d flops  %3d chains" $clock $flops $chains]
}
set scan_ports [llength [get_ports scan_in*]]
note [format "  %-10s %6s        %3d chains needed, %d scan port pairs" total "" $chains_needed $scan_ports]
if {$chains_needed != $scan_ports} {
  note "  warning: SCAN_CHAINS in the RTL should be $chains_needed"
}

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

# ABC's buffers go before sizing; repair_design buffers what needs it.
remove_buffers

# Scan flops replace plain ones before the power grid exists, since the
# replacement crashes on IHP once the grid is built. Scan enable is wired now,
# and the chains are stitched after global placement.
scan_replace

set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  $enable connect $scan_enable
  incr scan_flops
}
note "Scan flops: $scan_flops"

# Synthesis leaves one tie cell a polarity; every load gets its own copy here.
# A tie cell is weak: eight macro pins on one copy came to 2 ns of slew against
# the 0.6 ns limit. The copies come out placed beside their loads and are left
# to the placer, since off the rows they would fail the power grid check.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout $port
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    $inst setPlacementStatus UNPLACED
  }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set utilization  0.46
set aspect       2.0
set halo         20.0
set margin_x     10.08
set margin_y     11.34
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width   [expr {[$site getWidth] / double($dbu)}]
set row_height   [expr {[$site getHeight] / double($dbu)}]

set cell_area 0.0
set macros    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

proc macros_of {master} {
  set found [lmap inst $::macros {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]
  return [lmap name [lsort -dictionary $found] {[ord::get_db_block] findInst $name}]
}
set fifo_macros  [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set store_macros [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[llength $fifo_macros] != 5 || [llength $store_macros] != 4} {
  error "expected 5 FIFO and 4 line-store macros, found [llength $fifo_macros] and [llength $store_macros]"
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}
lassign [size_of [lindex $fifo_macros 0]]  fifo_width  fifo_height
lassign [size_of [lindex $store_macros 0]] store_width store_height

set blocked 0.0
foreach inst $macros {
  lassign [size_of $inst] width height
  set blocked [expr {$blocked + ($width + 2 * $halo) * ($height + 2 * $halo)}]
}

# ------------------------------------------------------------------------------
# Macro arrangement
# ------------------------------------------------------------------------------

# Channels between macro edges. A face-to-face pair shares one channel for
# both macros' pins and their registers; back-to-back macros are two halos apart.
# The line store stack blocks Metal2 and Metal4, so every net between its two
# channels, and between them and the unpacker, detours north to south through
# the gap west of the stack or the strip east of it. Both are sized for those
# detours, at the cost of the west band.
#
# The line store channels take the height that the stack leaves, less a band
# of store_margin at the north and south core edges. With 110 um channels and
# 261 um bands, global routing overflowed by about 2,300 at the west mouth of
# the southern channel (runs p11, g4 to g6): some 690 nets passed there, against
# about 420 horizontal tracks of Metal3 and Metal5 in 110 um. The bands only
# carry cells; the channels carry both banks' pins and every net that leaves
# them, so the height goes to the channels.
#
# The FIFO pairs' channels also carry the packer's write data and the bypass
# nets across the stack. At 70 um the northern one held most of the detailed
# router's last violations at its west end (run r5); at 110 um its global-route
# overflow fell from 109 to 35 (run b6). With RTL b2bfbf7 the southern channel
# overflowed by 264 at 110 um (run b12), 1 at 130 um and 25 at 150 um (runs b13 and
# b14), so the channels take 130 um and the stack ends 182 um below the north edge.
set fifo_channel  [expr {[info exists ::env(FIFO_CHANNEL)] ? $::env(FIFO_CHANNEL) : 130.0}]
set store_margin  70.0
set store_channel_minimum 110.0
set back_gap      [expr {2 * $halo}]
set south_channel 50.0
set pixel_gap     260.0
set east_strip    140.0
set west_minimum  250.0
set north_minimum 60.0

# Line store arrangements
#   edges   back-to-back pairs at the north and south core edges; the inner
#           banks face the pixel region between them, the outer ones a
#           channel along the core edge (run b9: 13 global-route overflow
#           against 257 for the column under the same routing stage)
#   pairs   facing pairs at the north and south core edges, each channel
#           closed to the east, the pixel region between the pairs
#   column  two facing pairs in one column, centred in height (run b6)
# In edges and pairs the stack stands at the east halo, so the pixel region
# reaches the vid_ pins and the gap widens by the east strip. The pairs' edge
# channel of 19 um (five rows) lets the halo pass the core edge by 1.1 um:
# at six rows the halos cut two more rows, and the outline search then took
# 334 rows, over the locked die area.
set arrangement [expr {[info exists ::env(MACRO_ARRANGEMENT)] ? $::env(MACRO_ARRANGEMENT) : "edges"}]
switch $arrangement {
  edges {
    set edge_channel 70.0
    set pixel_gap    [expr {$pixel_gap + $east_strip - $halo}]
    set east_strip   $halo
  }
  pairs {
    set edge_channel  19.0
    set store_channel 110.0
    set pixel_gap     [expr {$pixel_gap + $east_strip - $halo}]
    set east_strip    $halo
  }
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc put_macro {inst x y orient} {
  set x [expr {round([snap $x $::site_width] * $::dbu)}]
  set y [expr {round(([snap [expr {$y - $::core_y0}] $::row_height] + $::core_y0) * $::dbu)}]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# The FIFO stack stands in the centre with the single macro at the south, its
# pins facing the south channel. In each pair the lower macro is mirrored (MX),
# so that both rows of pins face the shared channel. The line store stands to
# the east in one of the arrangements below.
proc place_macros {} {
  global core_x0 core_y0 core_x1 core_y1
  set store_x [expr {$core_x1 - $::east_strip - $::store_width}]
  set fifo_x  [expr {$store_x - $::pixel_gap - $::fifo_width}]
  if {$fifo_x - $core_x0 < $::west_minimum} {
    error "outline too narrow: [format %.1f [expr {$fifo_x - $core_x0}]] um west of the FIFO"
  }

  lassign $::fifo_macros pair_a_low pair_a_high pair_b_low pair_b_high single
  set y [expr {$core_y0 + $::south_channel}]
  put_macro $single $fifo_x $y R0
  set y [expr {$y + $::fifo_height + $::back_gap}]
  foreach {low high} [list $pair_a_low $pair_a_high $pair_b_low $pair_b_high] {
    put_macro $low $fifo_x $y MX
    set y [expr {$y + $::fifo_height + $::fifo_channel}]
    put_macro $high $fifo_x $y R0
    set y [expr {$y + $::fifo_height + $::back_gap}]
  }
  set fifo_top [expr {$y - $::back_gap}]
  if {$core_y1 - $fifo_top < $::north_minimum} {
    error "outline too low: [format %.1f [expr {$core_y1 - $fifo_top}]] um north of the FIFO"
  }

  lassign $::store_macros bank_0 bank_1 bank_2 bank_3
  switch $::arrangement {
    column {
      set store_channel [expr {($core_y1 - $core_y0 - 2 * $::store_margin \
        - 4 * $::store_height - $::back_gap) / 2}]
      if {$store_channel < $::store_channel_minimum} {
        error "outline too low: line store channels of [format %.1f $store_channel] um"
      }
      set ::store_channel $store_channel
      set y [expr {$core_y0 + $::store_margin}]
      foreach {low high} $::store_macros {
        put_macro $low $store_x $y MX
        set y [expr {$y + $::store_height + $store_channel}]
        put_macro $high $store_x $y R0
        set y [expr {$y + $::store_height + $::back_gap}]
      }
    }
    edges {
      set y [expr {$core_y0 + $::edge_channel}]
      put_macro $bank_0 $store_x $y R0
      put_macro $bank_1 $store_x [expr {$y + $::store_height + $::back_gap}] MX
      set y [expr {$core_y1 - $::edge_channel - $::store_height}]
      put_macro $bank_3 $store_x $y MX
      put_macro $bank_2 $store_x [expr {$y - $::back_gap - $::store_height}] R0
      set ::store_channel [expr {$core_y1 - $core_y0 - 2 * $::edge_channel \
        - 4 * $::store_height - 2 * $::back_gap}]
    }
    pairs {
      set y [expr {$core_y0 + $::edge_channel}]
      put_macro $bank_0 $store_x $y MX
      put_macro $bank_1 $store_x [expr {$y + $::store_height + $::store_channel}] R0
      set y [expr {$core_y1 - $::edge_channel - $::store_height}]
      put_macro $bank_3 $store_x $y R0
      put_macro $bank_2 $store_x [expr {$y - $::store_channel - $::store_height}] MX
    }
    default {
      error "unknown macro arrangement $::arrangement"
    }
  }
}

proc row_area {} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($::dbu * $::dbu)}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Outline solution
# ------------------------------------------------------------------------------

# The core is 2:1 and its rows, less macros and halos, hold the cells at 46%.
# Halos cut rows whole, so the row count is stepped from the estimate until the
# measured utilization comes closest to the target.
proc build_outline {row_count} {
  global core_x0 core_y0 core_x1 core_y1 die_x1 die_y1 core_width core_height
  set core_height [expr {$row_count * $::row_height}]
  set core_width  [snap [expr {$::aspect * $core_height}] $::site_width]
  set core_x0 $::margin_x
  set core_y0 $::margin_y
  set core_x1 [expr {$core_x0 + $core_width}]
  set core_y1 [expr {$core_y0 + $core_height}]
  set die_x1  [expr {$core_x1 + $::margin_x}]
  set die_y1  [expr {$core_y1 + $::margin_y}]

  initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
  place_macros
  cut_rows -halo_width_x $::halo -halo_width_y $::halo

  set achieved [expr {$::cell_area / [row_area]}]
  note [format "  %d rows: core %.2f x %.2f um, rows %.0f um2, utilization %.2f%%" \
    $row_count $core_width $core_height [row_area] [expr {100 * $achieved}]]
  return $achieved
}

set placeable [expr {$cell_area / $utilization}]
set estimate  [expr {round(sqrt(($placeable + $blocked) / $aspect) / $row_height)}]
note "Outline search"
set best_rows $estimate
set best      [build_outline $estimate]
set step      [expr {$best > $utilization ? 1 : -1}]
while 1 {
  set next [build_outline [expr {$best_rows + $step}]]
  if {abs($next - $utilization) >= abs($best - $utilization)} break
  incr best_rows $step
  set best $next
}
# The outline froze with the RTL at 333 rows. A later netlist whose best count
# differs keeps the frozen outline as long as it holds the cells within 1% of
# the target: RTL b2bfbf7 gave 334 rows, a die over the locked area.
set frozen_rows 333
if {$best_rows != $frozen_rows} {
  note "  $best_rows rows come closest to the target; the frozen $frozen_rows rows are kept"
}
set achieved [build_outline $frozen_rows]
set rows     [row_area]
if {abs($achieved - $utilization) > 0.01} {
  error "utilization [format %.2f%% [expr {100 * $achieved}]] misses the 46% target"
}

note [format "Cell area after scan replacement  %10.0f um2" $cell_area]
note [format "Macros with %2.0f um halos          %10.0f um2" $halo $blocked]
note [format "Placeable rows                    %10.0f um2" $rows]
note [format "Core                              %10.2f x %.2f um" $core_width $core_height]
note [format "Die                               %10.2f x %.2f um" $die_x1 $die_y1]
note [format "Starting utilization              %10.2f %%" [expr {100 * $achieved}]]
note [format "Line store arrangement            %10s" $arrangement]
if {$arrangement eq "column"} {
  note [format "Line store channels               %10.2f um, bands of %.0f um" $store_channel $store_margin]
} else {
  note [format "Line store channels               %10.2f um, edge channels of %.0f um" $store_channel $edge_channel]
}

check_macros

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Tracks on the cells' own grid (0.48 um across, 0.42 um up) on every signal
# layer; the platform's tracks miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set die_width  $die_x1
set die_height $die_y1
set pin_pitch_y 1.68
set pin_pitch_x 1.92

proc put_pin {name side layer position} {
  if {$side in {west east}} {
    set position [snap $position 0.42]
    set x [expr {$side eq "west" ? 0.0 : $::die_width}]
    set size [expr {$layer eq "Metal5" ? {1.0 0.42} : {1.0 0.21}}]
    place_pin -pin_name $name -layer $layer -location [list $x $position] \
      -pin_size $size -force_to_die_boundary
  } else {
    set position [snap $position 0.48]
    set y [expr {$side eq "south" ? 0.0 : $::die_height}]
    place_pin -pin_name $name -layer $layer -location [list $position $y] \
      -pin_size {0.21 1.0} -force_to_die_boundary
  }
}

proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West: each lane's symbols and K flags at its stripe's height, lane 0 southmost
set stripe [expr {$core_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names {}
  for {set symbol 0} {$symbol < 4} {incr symbol} {
    lappend names "phy_ctrl\[[expr {4 * $lane + $symbol}]\]"
    set first [expr {32 * $lane + 8 * $symbol}]
    lappend names {*}[bus phy_symbol $first [expr {$first + 7}]]
  }
  set centre [expr {$core_y0 + ($lane + 0.5) * $stripe}]
  set y [expr {$centre - ([llength $names] - 1) * $pin_pitch_y / 2}]
  foreach name $names {
    put_pin $name west Metal3 $y
    set y [expr {$y + $pin_pitch_y}]
  }
}
put_pin link_clk west Metal5 [expr {$core_y0 + $halo}]

# East: pixel clock in the middle, the video stream split around it
set names [concat [bus vid_data 0 143] vid_valid vid_ready vid_hsync vid_vsync vid_de \
  [bus vid_pixel_valid 0 3] vid_lower_line]
set middle [expr {$die_height / 2}]
put_pin pix_clk east Metal5 $middle
set half [expr {[llength $names] / 2}]
set y [expr {$middle - $half * $pin_pitch_y}]
foreach name [lrange $names 0 [expr {$half - 1}]] {
  put_pin $name east Metal3 $y
  set y [expr {$y + $pin_pitch_y}]
}
set y [expr {$middle + $pin_pitch_y}]
foreach name [lrange $names $half end] {
  put_pin $name east Metal3 $y
  set y [expr {$y + $pin_pitch_y}]
}

# North: APB in the centre, pclk in the middle of its group
set names [concat [bus apb_paddr 0 11] apb_psel apb_penable apb_pwrite [bus apb_pstrb 0 3] \
  [bus apb_pprot 0 2] apb_pready apb_pslverr [bus apb_pwdata 0 31] [bus apb_prdata 0 31]]
set half [expr {[llength $names] / 2}]
set names [linsert $names $half pclk]
set x [expr {$die_width / 2 - $half * $pin_pitch_x}]
foreach name $names {
  put_pin $name north Metal4 $x
  set x [expr {$x + $pin_pitch_x}]
}

# South: resets near their domains, test controls in the middle, one scan
# port pair per chain spread across the width
put_pin link_rst_n south Metal4 [expr {$core_x0 + 2 * $halo}]
put_pin pix_rst_n  south Metal4 [expr {$core_x1 - 2 * $halo}]
set x [expr {$die_width / 2 - $pin_pitch_x}]
foreach name {presetn scan_en test_mode} {
  put_pin $name south Metal4 $x
  set x [expr {$x + $pin_pitch_x}]
}
set spacing [expr {$core_width / $scan_ports}]
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set x [expr {$core_x0 + ($chain + 0.5) * $spacing}]
  put_pin "scan_in\[$chain\]"  south Metal4 $x
  put_pin "scan_out\[$chain\]" south Metal4 [expr {$x + $pin_pitch_x}]
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

close $report
write_checkpoint 2_floorplan
