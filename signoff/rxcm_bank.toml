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

# partition port budgets, derived in the floorplan and clocks chapter
[[timing.port]]
name             = ["in_*", "limit_*", "profile_*", "pause_*", "out_*", "arrival_*",
                    "delivery_*", "cpl_free_*", "init_done", "empty", "min_sum*", "core_rst_n"]
modes            = ["func"]
input_ns         = [0.0, 0.450]
output_ns        = [0.0, 0.450]

[[timing.port]]
name             = ["scan_in*", "scan_out*"]
modes            = ["func"]
input_ns         = [0.0, 0.300]
output_ns        = [0.0, 0.300]

[[timing.port]]
name             = ["*"]
modes            = ["shift"]
input_ns         = [0.0, 4.0]
output_ns        = [0.0, 4.0]

[[timing.port]]
name             = ["*"]
driver           = "BUFx4_ASAP7_75t_L"
load_ff          = 10.0

# scan stitched by location after global placement
[[inserted]]
hold             = { scan_en = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "the chains are stitched by location after global placement; the RTL passes scan_in to scan_out"

[[allow]]
what             = "unread_input"
names            = ["test_mode"]
reason           = "every level has the same test ports; the bank has no synchronizer for test_mode to bypass"
