# ----------------------------------------------------------------------------
# reset_compare.sby : lane reset block against release 1.2's
# ----------------------------------------------------------------------------

[tasks]
compare
compare_selftest

[options]
mode prove
multiclock on
compare_selftest: expect fail
timeout 600

[engines]
abc pdr

[script]
read_verilog -formal clock_alternate.v
compare:          read_slang rdp_sync.sv rdp_lane_reset_1_2.sv rdp_lane_reset.sv reset_compare.sv --top reset_compare
compare_selftest: read_slang rdp_sync.sv rdp_lane_reset_1_2.sv rdp_lane_reset.sv reset_compare.sv --top reset_compare -GACK_RESETS=1
prep -top reset_compare

[files]
scripts/formal/clock_alternate.v
scripts/formal/reset_compare.sv
rtl/rdp_sync.sv
rtl/rdp_lane_reset.sv
build/formal/reset_compare/rdp_lane_reset_1_2.sv
