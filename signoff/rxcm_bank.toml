# --------------------------------------------------------------------
# rxcm_bank.toml
# Sign-off configuration of the bank partition
# --------------------------------------------------------------------

include          = "signoff/rxcm_bank.limits.toml"
design           = "designs/rxcm_bank.json"

[files]
synth            = "build/rxcm_bank/synth.v"
odb              = "build/rxcm_bank/final.odb"
gds              = "build/rxcm_bank/final.gds"

[[mode]]
name             = "func"
sdc              = ["flow/sdc/rxcm_bank.func.sdc"]

[[mode]]
name             = "shift"
sdc              = ["flow/sdc/rxcm_bank.shift.sdc"]

[[macro]]
name             = "fakeregfile_128x64"
model            = ["tb/models/fakeregfile_128x64.sv"]
