# ------------------------------------------------------------------------------
# views.tcl  Abstract, parasitics and netlist for chip integration
# ------------------------------------------------------------------------------

source flow/common.tcl

set view_dir build/views
file mkdir $view_dir

read_db $out_dir/6_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The routed block leaves no useful gaps, so each layer that it uses is
# obstructed whole. The chip routes over it on TopMetal2 and reaches the
# supply pins on TopMetal1 from there.
write_abstract_lef -bloat_occupied_layers $view_dir/edp_unpacker.lef

set abstract [open $view_dir/edp_unpacker.lef]
set text [read $abstract]
close $abstract
foreach supply {VDD VSS} {
  if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $text -> pin] ||
      ![regexp {LAYER TopMetal1 ;\s+RECT} $pin]} {
    error "abstract: no TopMetal1 shape on pin $supply"
  }
}
if {[string first TopMetal2 $text] >= 0} {
  error "abstract: TopMetal2 is used by the block"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's rules hold one nominal RC corner, so one SPEF serves every
# timing corner
set spef $view_dir/edp_unpacker.spef
file delete $spef
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $spef

# write_spef reports a failed extraction only as information, so the nets in
# the file are counted against the routed nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set extracted 0
if {[file exists $spef]} {
  set parasitics [open $spef]
  while {[gets $parasitics line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      incr extracted
    }
  }
  close $parasitics
}
puts "parasitics: $extracted nets of $routed routed"
if {$routed == 0 || $extracted < $routed} {
  error "parasitics: $extracted nets extracted of $routed routed"
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

file copy -force $out_dir/6_final.v $view_dir/edp_unpacker.v
