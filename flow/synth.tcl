# ------------------------------------------------------------------------------
# synth.tcl  Yosys synthesis of edp_unpacker to IHP SG13G2
# ------------------------------------------------------------------------------

yosys -import

set top         edp_unpacker
set out_dir     build/flow
set report_dir  build/flow/reports
set cell_lib    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram_libs   [list \
  $sram_dir/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib]
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Read
# ------------------------------------------------------------------------------

# Kit cells instantiated in the RTL (SRAMs, sg13g2_slgcp_1) stay black boxes
read_liberty -lib $cell_lib
foreach lib $sram_libs {
  read_liberty -lib $lib
}

read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $top -flatten
chformal -remove
opt -purge

# Flops take the name of the register they implement, bit by bit
splitnets
yosys rename -wire t:*DFF*

# ------------------------------------------------------------------------------
# Mapping
# ------------------------------------------------------------------------------

# The second drive of the reset flop, the clock gates and the bus keeper are
# kept out of mapping; the RTL's own clock gate instances are not touched.
set dont_use {}
foreach cell {sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold} {
  lappend dont_use -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use
opt

# The mapping script maps for delay and sizes the gates, but inserts no
# buffers: the floorplan removed them anyway, and they doubled the cell count
# of the synthesized netlist.
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
abc -liberty $cell_lib {*}$dont_use -constr $constraints -script flow/abc.script

setundef -zero
splitnets
opt_clean -purge
# One tie cell a polarity here; the floorplan splits them by fanout
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge

# ------------------------------------------------------------------------------
# Checks and reports
# ------------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -mapped -assert
set liberty_args [concat -liberty $cell_lib {*}[lmap lib $sram_libs {list -liberty $lib}]]
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args

# The floorplan removes ABC's buffers, so cells and area are also counted without them
tee -o $report_dir/synth_stat_unbuffered.txt stat {*}$liberty_args t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
