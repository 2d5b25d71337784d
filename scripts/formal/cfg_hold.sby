# ----------------------------------------------------------------------------
# cfg_hold.sby : run pattern and lane reset status under input rules
# ----------------------------------------------------------------------------

[tasks]
spaced_offset      prove
spaced_jitter      prove
frozen_offset      prove
frozen_jitter      prove
status_offset      status
status_jitter      status
status_slow        status
status_1_2         status
status_slower      status
top_slow           pdr
spaced4_slip       pdr
spaced_slip        search
pulses_offset      search
short_offset       search
pulses_quiet_core  search
short_clean        search
pulses_clean       bounded
spaced_cover       cover

[options]
prove:  mode prove
prove:  depth 48
status: mode prove
pdr:    mode prove
status_1_2: expect fail
status_slower: expect fail
search: mode bmc
search: depth 160
search: expect fail
bounded: mode bmc
bounded: depth 400
cover:  mode cover
cover:  depth 120
multiclock on
timeout 1200

[engines]
prove:  smtbmc yices
status: abc pdr
pdr:    abc pdr
search: abc bmc3
bounded: abc bmc3
cover:  smtbmc yices

[script]
read_rtlil model.il
prep -top model

[files]
spaced_offset:      model.il build/formal/cfg_hold/models/spaced_offset.il
spaced_jitter:      model.il build/formal/cfg_hold/models/spaced_jitter.il
frozen_offset:      model.il build/formal/cfg_hold/models/frozen_offset.il
frozen_jitter:      model.il build/formal/cfg_hold/models/frozen_jitter.il
status_offset:      model.il build/formal/cfg_hold/models/status_offset.il
status_jitter:      model.il build/formal/cfg_hold/models/status_jitter.il
status_slow:        model.il build/formal/cfg_hold/models/status_slow.il
status_1_2:         model.il build/formal/cfg_hold/models/status_1_2.il
status_slower:      model.il build/formal/cfg_hold/models/status_slower.il
top_slow:           model.il build/formal/cfg_hold/models/top_slow.il
spaced4_slip:       model.il build/formal/cfg_hold/models/spaced4_slip.il
spaced_slip:        model.il build/formal/cfg_hold/models/spaced_slip.il
pulses_offset:      model.il build/formal/cfg_hold/models/pulses_offset.il
short_offset:       model.il build/formal/cfg_hold/models/short_offset.il
pulses_quiet_core:  model.il build/formal/cfg_hold/models/pulses_quiet_core.il
short_clean:        model.il build/formal/cfg_hold/models/short_clean.il
pulses_clean:       model.il build/formal/cfg_hold/models/pulses_clean.il
spaced_cover:       model.il build/formal/cfg_hold/models/spaced_cover.il
