# ----------------------------------------------------------------------------
# repair_aim.tcl : no crosstalk cures in the top's repair
# ----------------------------------------------------------------------------

# laypnr's repair behind global routing buffers nets into the partitions and
# over them for sharper edges against crosstalk, which no limit asks for.
# The flow's PNR_AIM_PARTS did not reach that repair, so the part is set
# here, before it.
set_signoff_parts -noise_cures 0
