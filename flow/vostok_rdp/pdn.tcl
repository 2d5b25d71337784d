# ----------------------------------------------------------------------------
# pdn.tcl : top grid, M7 straps onto the partitions and M8/M9 supply
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails and M5/M6 straps serve the strip and the port band. M7 runs over
# the whole die, partitions included, and M8 and M9 carry the supply from
# the bumps, whose pins are on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 8.64  -offset 2.16
# Long straps on M8 and M9 need 1 um of spacing in the deck, and M8 takes
# 2 um at most, so both layers run 2 um straps as close as that allows.
# VSS drops the most, under the partitions with two VSS pads in the south
# bump row, so the M9 pitch is a quarter of the bump step and each VSS pad
# covers three VSS straps (each VDD pad two). The bump list follows these
# M9 straps.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.25  -offset 5.17

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's vias between these straps stand closer than the V6 and V8 cut
# spacing of the deck, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Partitions
# ============================================================================

# The M7 straps land on the partition's M6 supply pins
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells rdp_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# Capture buffers
# ============================================================================

define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid buffers -layers {M4 M5}
