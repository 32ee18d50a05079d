# ------------------------------------------------------------------------------
# views.tcl  Abstract, parasitics and netlist for chip integration
# ------------------------------------------------------------------------------

source flow/common.tcl

set view_dir build/views
file mkdir $view_dir

read_db $out_dir/6_final.odb

# Every view carries the checksum of the database that it was written from, so
# that a view of another layout can be told apart in the hand-off set
set stamp "layout sha256 [lindex [exec sha256sum $out_dir/6_final.odb] 0]"

proc stamp_file {file comment} {
  set source [open $file]
  set text [read $source]
  close $source
  set target [open $file w]
  puts $target "$comment $::stamp"
  puts -nonewline $target $text
  close $target
}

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
stamp_file $view_dir/edp_unpacker.lef #

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's rules hold one nominal RC corner. Sign-off times the slow corner
# with its capacitance times 1.12 and the fast corner times 0.88, so the same
# corners are written here. adjust_rc scales the values of the extraction
# itself, not those of the previous call.
set rc_corners {
  nom  1.0
  max  1.12
  min  0.88
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
foreach {rc_corner scale} $rc_corners {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  set spef $view_dir/edp_unpacker_$rc_corner.spef
  file delete $spef
  write_spef $spef
}

# write_spef reports a failed extraction only as information, so the nets in
# each file are counted against the routed nets, and the corners' total
# capacitance is held to their factors
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
foreach {rc_corner scale} $rc_corners {
  set spef $view_dir/edp_unpacker_$rc_corner.spef
  set extracted 0
  set total($rc_corner) 0.0
  if {[file exists $spef]} {
    set parasitics [open $spef]
    while {[gets $parasitics line] >= 0} {
      if {[string match "\*D_NET *" $line]} {
        incr extracted
        set total($rc_corner) [expr {$total($rc_corner) + [lindex $line 2]}]
      }
    }
    close $parasitics
  }
  puts [format "parasitics %s: %d nets of %d routed, %.1f pF" $rc_corner $extracted $routed $total($rc_corner)]
  if {$routed == 0 || $extracted < $routed} {
    error "parasitics $rc_corner: $extracted nets extracted of $routed routed"
  }
  set ratio [expr {$total($rc_corner) / $total(nom)}]
  if {abs($ratio - $scale) > 0.005} {
    error [format "parasitics %s: %.4f times the nominal capacitance, %.2f expected" $rc_corner $ratio $scale]
  }
  stamp_file $spef //
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

file copy -force $out_dir/6_final.v $view_dir/edp_unpacker.v
stamp_file $view_dir/edp_unpacker.v //
