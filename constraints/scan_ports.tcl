# ------------------------------------------------------------------------------
# scan_ports.tcl  Clock domain of the chain behind each scan port
# ------------------------------------------------------------------------------

# Each chain stays in one clock domain, so its ports are timed against the
# clock of the flop they reach through buffers. A port that reaches no flop
# (chains not yet stitched) is timed against link_clk.
foreach clock {link_clk pix_clk pclk} {
  foreach cell [all_registers -clock $clock -cells] {
    set scan_domain([get_full_name $cell]) $clock
  }
}

proc scan_port_clock {port} {
  set direction [get_property $port direction]
  set net [get_nets -quiet [get_full_name $port]]
  while {$net ne ""} {
    set next ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set pin_direction [get_property $pin direction]
      if {($direction eq "input") != ($pin_direction eq "input")} continue
      set cell [get_cells -of_objects $pin]
      if {[info exists ::scan_domain([get_full_name $cell])]} {
        return $::scan_domain([get_full_name $cell])
      }
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        set side [expr {$direction eq "input" ? "output" : "input"}]
        set next [get_nets -quiet -of_objects \
          [get_pins -of_objects $cell -filter "direction == $side"]]
      }
    }
    set net $next
  }
  return link_clk
}
