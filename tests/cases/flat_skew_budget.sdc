# ----------------------------------------------------------------------------
# flat_skew_budget.sdc : core_clk port budget of the flat skew case
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The case's top has no registers of its own, so at its level the budget
# counts from core_clk at the port. A flat reading would take a register of
# the partitions instead.
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 100 [get_ports scan_en]
set_input_delay {*}$core_outside -min   0 [get_ports scan_en]
