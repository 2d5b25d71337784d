# ----------------------------------------------------------------------------
# cfg_hold.sby : run pattern of the partition under input rules
# ----------------------------------------------------------------------------

[tasks]
spaced_offset      prove
spaced_jitter      prove
frozen_offset      prove
frozen_jitter      prove
pulses_offset      search
short_offset       search
pulses_quiet_core  search
pulses_clean       search
spaced_cover       cover

[options]
prove:  mode prove
prove:  depth 48
search: mode bmc
search: depth 160
search: expect fail
cover:  mode cover
cover:  depth 120
multiclock on
timeout 1200

[engines]
prove:  smtbmc yices
search: abc bmc3
cover:  smtbmc yices

[script]
read_rtlil model.il
prep -top model

[files]
spaced_offset:      model.il build/formal/cfg_hold/models/spaced_offset.il
spaced_jitter:      model.il build/formal/cfg_hold/models/spaced_jitter.il
frozen_offset:      model.il build/formal/cfg_hold/models/frozen_offset.il
frozen_jitter:      model.il build/formal/cfg_hold/models/frozen_jitter.il
pulses_offset:      model.il build/formal/cfg_hold/models/pulses_offset.il
short_offset:       model.il build/formal/cfg_hold/models/short_offset.il
pulses_quiet_core:  model.il build/formal/cfg_hold/models/pulses_quiet_core.il
pulses_clean:       model.il build/formal/cfg_hold/models/pulses_clean.il
spaced_cover:       model.il build/formal/cfg_hold/models/spaced_cover.il
