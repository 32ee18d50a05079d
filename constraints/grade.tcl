# ------------------------------------------------------------------------------
# grade.tcl  Automotive grade applied over the installed kit
# ------------------------------------------------------------------------------

# Derates
# Late cell delay carries 5% on-chip variation plus 4% end-of-life aging.
set_timing_derate -late  -cell_delay 1.09
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -net_delay  1.05
set_timing_derate -early -net_delay  0.95

# Transition limits
set_max_transition 0.6 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

# Clock trunk rule
# The rule is a database object, so it exists only in an OpenROAD session with
# a design loaded (not in sta), and it is created once per database.
set trunk_rule clock_trunk
if {[info commands ::ord::get_db] ne "" && [[ord::get_db] getChip] ne "NULL"} {
  set trunk_block [[[ord::get_db] getChip] getBlock]
  if {[$trunk_block findNonDefaultRule $trunk_rule] eq "NULL"} {
    create_ndr -name $trunk_rule \
      -width   {Metal1 *1 Metal2 *1 Metal3 *1 Metal4 *2 Metal5 *2 TopMetal1 *1 TopMetal2 *1} \
      -spacing {Metal1 *1 Metal2 *1 Metal3 *1 Metal4 *2 Metal5 *2 TopMetal1 *1 TopMetal2 *1}
  }
}
