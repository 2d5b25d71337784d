# ----------------------------------------------------------------------------
# pdn.tcl : partition grid on M1 to M6, supply pins on M6
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The M6 straps are the partition's supply pins, where the top's M7 straps
# land on them. The top feeds the partition only there, every 8.64 um, so
# to keep the drop under 0.5% the M6 straps are widened, to an odd multiple
# of the layer's least width as the deck asks, and the M5 straps stand at
# half the M6 pitch, because the thin rails between them dropped the most.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.608 -spacing 0.096 -pitch 4.32 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ============================================================================
# SRAM grid
# ============================================================================

# The SRAMs' supply pins run on M4 across the macro. The core's M5 straps
# leave each SRAM one strap of each net and one via pair to M6, whose
# cuts alone dropped 8 mV, so wide straps of their own cross the macro
# every 1.08 um and meet every M6 strap above it. Sign-off gives each SRAM
# 7 mW, its view's internal power beside the plan's 1.5 mW.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2.0 1.08 2.0 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
