# ----------------------------------------------------------------------------
# top_layout.mk : layout tool settings of the top alone
# ----------------------------------------------------------------------------

# laypnr's repair behind global routing also buffers nets into the
# partitions and over them for sharper edges against crosstalk, which no
# limit asks for: 12,766 such nets on the compact top's first global route,
# and 5,191 cells on release 1.1's top. The top's global route hook sources
# this script, which turns that off.
export REPAIR_AIM_TCL = $(PROJECT_DIR)/tools/repair_aim.tcl
