# --------------------------------------------------------------------
# rxcm_top.toml
# Sign-off configuration of the top level
# --------------------------------------------------------------------

include          = "signoff/rxcm_top.limits.toml"
design           = "design.json"
patience         = 4

[files]
synth            = "build/rxcm_top/synth.v"
odb              = "build/rxcm_top/final.odb"
gds              = "build/rxcm_top/final.gds"

[[mode]]
name             = "func"
sdc              = ["flow/sdc/rxcm_top.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["flow/sdc/rxcm_top.shift.sdc"]

[[macro]]
name             = "fakeregfile_128x64"
model            = ["tb/models/fakeregfile_128x64.sv"]
