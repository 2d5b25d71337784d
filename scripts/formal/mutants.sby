# ----------------------------------------------------------------------------
# mutants.sby : proofs and searches for the surviving mutants
# ----------------------------------------------------------------------------

[tasks]
equal_2         frame
equal_4_writes  frame
equal_96        frame
equal_105       frame
run_pattern     search
differs_4       search
selftest_all    selftest
selftest_valid  selftest
selftest_writes selftest

[options]
frame:       mode prove
frame:       depth 2
selftest:    mode prove
selftest:    depth 16
search:      mode bmc
search:      depth 40
search:      expect fail
selftest:    expect fail
multiclock on
timeout 300

[engines]
frame:       smtbmc yices
selftest:    smtbmc yices
search:      abc bmc3

[script]
read_rtlil model.il
prep -top model

[files]
equal_2:         model.il build/formal/models/equal_2.il
equal_4_writes:  model.il build/formal/models/equal_4_writes.il
equal_96:        model.il build/formal/models/equal_96.il
equal_105:       model.il build/formal/models/equal_105.il
run_pattern:     model.il build/formal/models/run_pattern.il
differs_4:       model.il build/formal/models/differs_4.il
selftest_all:    model.il build/formal/models/selftest_all.il
selftest_valid:  model.il build/formal/models/selftest_valid.il
selftest_writes: model.il build/formal/models/selftest_writes.il
