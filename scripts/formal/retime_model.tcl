# ----------------------------------------------------------------------------
# retime_model.tcl : proof model of the retimed pin stages, as RTLIL
# ----------------------------------------------------------------------------

lassign $argv before_dir after_dir early model
set here [file dirname [file normalize [info script]]]

proc pin_stages {dir name early} {
  set files [lmap unit {rdp_symbol_shift rdp_decode_11b7s rdp_group_select} {file join $dir $unit.sv}]
  yosys read_slang --top retime_pin -G GROUP_EARLY=$early {*}$files [file join $::here retime_pin.sv]
  yosys hierarchy -top retime_pin
  yosys proc
  yosys flatten
  yosys opt_clean
  yosys rename retime_pin $name
  yosys design -stash $name
}

# Release 1.2's units as they were, the retimed ones possibly with the fault
pin_stages $before_dir retime_before 0
pin_stages $after_dir  retime_after  $early

yosys design -copy-from retime_before retime_before
yosys design -copy-from retime_after retime_after
yosys read_verilog -formal -sv [file join $here retime_check.sv]
yosys hierarchy -top retime_check
yosys proc
yosys flatten
yosys opt_clean
yosys rename -top model
yosys write_rtlil $model
