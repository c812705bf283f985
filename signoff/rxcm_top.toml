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

# hardened partitions
[[macro]]
name             = "rxcm_bank"
lef              = "build/flow/rxcm_bank/views/rxcm_bank.lef"
gds              = "build/flow/rxcm_bank/final.gds"
lib              = { slow = "build/flow/rxcm_bank/views/rxcm_bank_slow.lib", typical = "build/flow/rxcm_bank/views/rxcm_bank_typical.lib", fast = "build/flow/rxcm_bank/views/rxcm_bank_fast.lib" }

[[macro]]
name             = "rxcm_ingress"
lef              = "build/flow/rxcm_ingress/views/rxcm_ingress.lef"
gds              = "build/flow/rxcm_ingress/final.gds"
lib              = { slow = "build/flow/rxcm_ingress/views/rxcm_ingress_slow.lib", typical = "build/flow/rxcm_ingress/views/rxcm_ingress_typical.lib", fast = "build/flow/rxcm_ingress/views/rxcm_ingress_fast.lib" }
