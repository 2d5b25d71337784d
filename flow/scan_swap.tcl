# ----------------------------------------------------------------------------
# scan_swap.tcl : replace every flop by its scan twin
# ----------------------------------------------------------------------------
# The scan flop takes the plain flop's name, so registers still pair with the
# RTL. SE goes to scan_en at once, and SI stays open until the chains are
# stitched after the first global placement.

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_en  [$block findNet scan_en]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }

    # The odb swap needs equal pin lists, so the flop is built anew
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
        incr left
        puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
    }
}
puts "scan_swap: $swapped flops replaced, $left left"
if {$left > 0} {
    error "scan_swap: flops without a scan twin"
}
