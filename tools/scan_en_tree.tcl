# ----------------------------------------------------------------------------
# scan_en_tree.tcl : layout tool hook that buffers scan_en
# ----------------------------------------------------------------------------
# laypnr's repair leaves ports under set_case_analysis with all their loads
# (RSZ-9702) unless -case_ports names them, and the functional constraints
# hold scan_en at 0. This builds its tree once the chains are stitched.

estimate_parasitics -placement
repair_design -case_ports
