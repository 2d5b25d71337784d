# ----------------------------------------------------------------------------
# build_model.tcl : proof model of one formal task, as RTLIL
# ----------------------------------------------------------------------------

set task  [lindex $argv 0]
set model [lindex $argv 1]
set here  [file dirname [file normalize [info script]]]
set root  [file dirname [file dirname $here]]

set frame_rtl [lmap name {rdp_clock_gate rdp_symbol_shift rdp_decode_11b7s rdp_group_select
                          rdp_lane_frame} {
  file join $root rtl $name.sv
}]
set lane_rtl [lmap name {rdp_sync rdp_clock_gate rdp_clock_mux rdp_symbol_shift rdp_decode_11b7s
                         rdp_group_select rdp_crc_check rdp_sram_2clk_64x64 rdp_lane_frame
                         rdp_lane_reset rdp_lane_config rdp_fifo_write rdp_fifo_read
                         rdp_read_stage rdp_lane} {
  file join $root rtl $name.sv
}]
set gate_models [file join $root scripts sim clock_gates.v]
set ram_model   [file join $root rtl sim fakeregfile_64x64.v]

# ============================================================================
# Mutants
# ============================================================================

# One Yosys mutation each, in the copy u_mutant of the frame: mode, a
# selection that gives exactly one cell, its port and bit
set mutants {
  survivor_2   {inv    {w:u_mutant.g_group[3].u_group.data_q %ci1 %ci1:+$dff[D] %ci1 t:$mux %i} A   14}
  survivor_4   {inv    {w:u_mutant.run_last_q %ci1 t:$dff %i}                                     Q   0}
  survivor_96  {const1 {w:u_mutant.run_last_q %co1 t:$or %i}                                      A   0}
  survivor_105 {const1 {c:u_mutant.u_gate_l1.u_icg %ci1:+[ENA] %ci1 t:$or %i}                     Y   0}
  caught_7     {inv    {c:u_mutant.u_gate_l2.u_icg}                                               ENA 0}
}

# Frame tasks: mutant, then the parameters of frame_check (DATA_WITH_VALID,
# WRITES_ONLY, LEMMAS, FREE_PIN, FREE_BIT, RUN_LAST_INVERTED)
set frame_tasks {
  equal_2         {survivor_2   {1 0 1  3 14 0}}
  equal_4_writes  {survivor_4   {0 1 1 -1  0 1}}
  equal_96        {survivor_96  {0 0 1 -1  0 0}}
  equal_105       {survivor_105 {0 0 1 -1  0 0}}
  selftest_all    {caught_7     {0 0 0 -1  0 0}}
  selftest_valid  {caught_7     {1 0 0 -1  0 0}}
  selftest_writes {caught_7     {0 1 0 -1  0 0}}
}

proc select_one {pattern} {
  set found [yosys tee -q -s result.string select -list {*}$pattern]
  set cells [lmap line [split [string trim $found] "\n"] {regsub {^[^/]*/} $line ""}]
  if {[llength $cells] != 1} {
    error "selection '$pattern' gives [llength $cells] cells: $cells"
  }
  return [lindex $cells 0]
}

proc mutate_one {module mutant pattern mode port bit} {
  set cell [select_one $pattern]
  yosys log "mutant $mutant: $mode at $cell, port $port, bit $bit"
  yosys dump c:$cell
  yosys mutate -mode $mode -module $module -cell $cell -port $port -portbit $bit
}

proc write_model {model} {
  yosys rename -top model
  yosys write_rtlil $model
}

# ============================================================================
# Run pattern of the partition
# ============================================================================

if {$task eq "run_pattern"} {
  yosys read_verilog $gate_models $ram_model
  yosys read_slang --top rdp_lane -G FRAME_WINDOW=28 {*}$lane_rtl [file join $here run_pattern_check.sv]
  yosys hierarchy -top rdp_lane
  yosys proc
  yosys flatten
  yosys opt_clean
  write_model $model
  return
}

# ============================================================================
# Partition against its mutant
# ============================================================================

# Both copies start with every flop and SRAM word at zero, so that an
# unwritten entry reads alike in both. With the symbols tied to zero the
# constant flops and SRAM columns then fold away.
if {$task eq "differs_4"} {
  lassign [dict get $mutants survivor_4] mode pattern port bit
  yosys read_verilog $gate_models $ram_model
  yosys read_verilog -formal [file join $here clock_pattern.v]
  yosys read_slang --top lane_check {*}$lane_rtl [file join $here lane_check.sv]
  yosys hierarchy -top lane_check
  yosys proc
  yosys flatten
  yosys opt_expr
  yosys opt_clean
  mutate_one lane_check survivor_4 [string map {u_mutant. u_mutant.u_frame.} $pattern] $mode $port $bit
  yosys memory -nomap
  yosys memory_map
  yosys setundef -zero -init -params
  yosys opt -full
  write_model $model
  return
}

# ============================================================================
# Frame against its mutant
# ============================================================================

if {![dict exists $frame_tasks $task]} {
  error "unknown task '$task'"
}
lassign [dict get $frame_tasks $task] mutant settings
lassign [dict get $mutants $mutant] mode pattern port bit
set names {DATA_WITH_VALID WRITES_ONLY LEMMAS FREE_PIN FREE_BIT RUN_LAST_INVERTED}
set parameters [lmap name $names value $settings {string cat "-G" $name "=" $value}]

# The clock gates stay cells until the mutation is made, so that a mutant at
# one of their pins is placed as at the cell
yosys read_verilog $gate_models
yosys read_slang --top frame_check {*}$parameters {*}$frame_rtl [file join $here frame_check.sv]
yosys hierarchy -top frame_check
yosys proc
yosys setattr -mod -set keep_hierarchy 1 ICGx1_ASAP7_75t_R
yosys flatten
yosys opt_expr
yosys opt_clean

mutate_one frame_check $mutant $pattern $mode $port $bit

yosys setattr -mod -unset keep_hierarchy ICGx1_ASAP7_75t_R
yosys flatten
yosys opt_clean
write_model $model
