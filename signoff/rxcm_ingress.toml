# --------------------------------------------------------------------
# rxcm_ingress.toml
# Sign-off configuration of the ingress partition
# --------------------------------------------------------------------

include          = "signoff/rxcm_ingress.limits.toml"
design           = "designs/rxcm_ingress.json"

[files]
synth            = "build/rxcm_ingress/synth.v"
odb              = "build/rxcm_ingress/final.odb"
gds              = "build/rxcm_ingress/final.gds"

[[mode]]
name             = "func"
sdc              = ["flow/sdc/rxcm_ingress.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["flow/sdc/rxcm_ingress.shift.sdc"]

[[macro]]
name             = "fakeregfile_128x64"
model            = ["tb/models/fakeregfile_128x64.sv"]
