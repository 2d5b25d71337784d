# ----------------------------------------------------------------------------
# readbus_equiv.tcl : top RTL against release 1.2, registers paired by name
# ----------------------------------------------------------------------------

lassign $argv before_dir after_dir lib_dir work_dir

# Each register becomes an input for its output and outputs for its data and
# clock, and each macro, clock gate and partition an input for each output
# pin and an output for each input pin. The two tops are then compared as
# logic, with the state of every register shared by name, which holds from
# every state, reset included.
proc top_model {dir name} {
  global lib_dir
  yosys read_liberty -lib {*}[glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*] \
    $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
  yosys read_slang --top vostok_rdp --blackboxed-module rdp_lane {*}[lsort [glob $dir/*.sv]]
  yosys hierarchy -top vostok_rdp
  yosys proc
  yosys flatten
  yosys opt_clean

  # Only rising-edge flops without set or clear, whose pins hold all state
  yosys select -assert-none {t:$*ff* t:$*latch* %u t:$sr %u t:$mem* %u t:$dff %d}
  yosys select -assert-none {t:$dff r:CLK_POLARITY=0 %i}

  yosys expose -evert-dff {t:$dff}
  yosys expose -evert {t:\\*}
  yosys opt_clean
  yosys select -assert-none {t:$dff}
  yosys rename vostok_rdp $name
  yosys design -stash $name
}

proc port_names {name file} {
  yosys tee -q -o $file select -list $name/i:* $name/o:*
  set handle [open $file]
  set names [lsort [lmap line [split [string trim [read $handle]] \n] {
    string range $line [expr {[string length $name] + 1}] end
  }]]
  close $handle
  return $names
}

top_model $before_dir before
top_model $after_dir after
yosys design -copy-from before -as before before
yosys design -copy-from after -as after after

# ============================================================================
# Pairing
# ============================================================================
set before_ports [port_names before $work_dir/before_ports.txt]
set after_ports  [port_names after $work_dir/after_ports.txt]
set only_before  [lmap port $before_ports {if {$port in $after_ports} continue; set port}]
set only_after   [lmap port $after_ports {if {$port in $before_ports} continue; set port}]

if {[llength $only_before] || [llength $only_after]} {
  foreach port $only_before { puts "readbus: only in release 1.2: $port" }
  foreach port $only_after  { puts "readbus: only in the new top: $port" }
  puts "readbus: FAIL registers or pins without a partner"
  exit 1
}
set registers [llength [lsearch -all $before_ports *.q]]
puts "readbus: $registers register words and [llength $before_ports] ports paired by name"

# ============================================================================
# Comparison
# ============================================================================
yosys miter -equiv -flatten -make_outputs before after miter
yosys hierarchy -top miter

# Logic alike on both sides is shared first, which takes the solver from
# minutes to seconds
yosys opt -fast

# A difference ends the run here with the solver's model in difference.vcd
yosys sat -verify -prove trigger 0 -dump_vcd $work_dir/difference.vcd miter
puts "readbus: PASS every paired register, box pin and port is equal"
