# ----------------------------------------------------------------------------
# retime.sby : retimed pin stages against release 1.2's, faulty copy too
# ----------------------------------------------------------------------------

[tasks]
retime
retime_selftest

[options]
mode prove
depth 6
retime_selftest: expect fail
timeout 600

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top model

[files]
retime:          model.il models/retime.il
retime_selftest: model.il models/retime_selftest.il
