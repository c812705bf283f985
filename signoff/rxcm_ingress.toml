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

# partition port budgets, derived in the floorplan and clocks chapter
[[timing.port]]
name             = ["ll_*", "cr_*"]
modes            = ["func"]
input_ns         = [0.0, 0.375]
output_ns        = [0.0, 0.375]

[[timing.port]]
name             = ["rsv_*"]
modes            = ["func"]
input_ns         = [0.0, 0.420]
output_ns        = [0.0, 0.420]

[[timing.port]]
name             = ["bank_arrival_*", "bank_delivery_*", "bank_cpl_free_*", "banks_ready", "fc_enable",
                    "window_*", "cpl_space_*", "core_rst_n", "init_done", "tags_idle", "stream_beat",
                    "error_*"]
modes            = ["func"]
input_ns         = [0.0, 0.450]
output_ns        = [0.0, 0.450]

# stream copies, straight into the banks' input registers
[[timing.port]]
name             = ["bank_in_*"]
modes            = ["func"]
output_ns        = [0.0, 0.600]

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
reason           = "every level has the same test ports; the ingress has no synchronizer for test_mode to bypass"
