# ----------------------------------------------------------------------------
# cfg_hold_model.tcl : partition model under a least cfg_rst_n length
# ----------------------------------------------------------------------------

# A seventh rule, when given, is the number of power-up reset edges, and an
# eighth the property (0 run pattern, 1 lane reset status length)
lassign $argv least quiet spacing lane_resets core_resets clocks
set model    [lindex $argv end-1]
set rtl      [lindex $argv end]
set start    [expr {[llength $argv] >= 9 ? [lindex $argv 6] : 2}]
set property [expr {[llength $argv] == 10 ? [lindex $argv 7] : 0}]
set here     [file dirname [file normalize [info script]]]
set root     [file dirname [file dirname $here]]

set lane_rtl [lmap name {rdp_sync rdp_clock_gate rdp_clock_mux rdp_symbol_shift rdp_decode_11b7s
                         rdp_group_select rdp_crc_check rdp_sram_2clk_64x64 rdp_lane_frame
                         rdp_lane_reset rdp_lane_config rdp_fifo_write rdp_fifo_read
                         rdp_read_stage rdp_lane} {
  file join $rtl $name.sv
}]

yosys read_verilog [file join $root scripts sim clock_gates.v] [file join $root rtl sim fakeregfile_64x64.v]
yosys read_verilog -formal [file join $here clock_alternate.v] [file join $here clock_pattern.v] \
  [file join $here clock_offset.v] [file join $here clock_slow_lane.v]
yosys read_slang --top cfg_hold_check -GLEAST_LOW=$least -GUPDATE_QUIET=$quiet -GUPDATE_SPACING=$spacing \
  -GLANE_RESETS=$lane_resets -GCORE_RESETS=$core_resets -GCLOCKS=$clocks -GSTART_EDGES=$start \
  -GPROPERTY=$property \
  {*}$lane_rtl [file join $here cfg_hold_check.sv]
yosys hierarchy -top cfg_hold_check
yosys proc
yosys flatten
yosys opt_clean
yosys rename -top model
yosys write_rtlil $model
