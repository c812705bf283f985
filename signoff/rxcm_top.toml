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

# The top's scan_out is driven to zero in the RTL (Top level, section 9),
# and the flow replaces that driver with the end of each chain. The
# design's bench also runs on the laid-out netlist, where scan_out follows
# a chain, so the RTL's value is checked by a bench of its own, which the
# mutant and coverage checks run on the RTL alone.
[[extra_bench]]
top              = "rxcm_tb_scan"
files            = ["tb/rxcm_tb_if.sv", "tb/rxcm_tb_scan.sv"]
plusargs         = ["+test=scan_ports"]

# The scan ports carry no data in the functional mode, where scan_en is
# held low. The SDC gives the outside 100 ps of the core period, so that
# a chain end from a far bank keeps the rest; chain 7 is timed on reg_clk
# as the register port.
[[timing.port]]
name             = ["scan_in*", "scan_out*"]
modes            = ["func"]
input_ns         = [0.0, 0.1]
output_ns        = [0.0, 0.1]

# Top level, section 9 (Scan): the partitions' scan_in pins are tied low
# and the top's scan_out ports driven low in the RTL; the flow stitches
# the chains through the partitions and the top's flops. A partition
# reads scan_in only through scan muxes that scan_en holds off, which
# each partition's own equivalence check proves with scan_en held low, so
# the partitions' scan inputs are held at the RTL's tie here.
[[inserted]]
hold             = { scan_en = 0, "u_bank*/scan_in*" = 0, "u_ingress/scan_in*" = 0 }
ports            = ["scan_in*", "scan_out*"]
stage            = "layout"
reason           = "the chains are stitched by location in the partitions and joined at the top after placement; the RTL ties the partitions' scan inputs and the top's scan outputs low"

# Top level, section 5.1 (Handshake): bits [1:0] of the address and
# [31:28] of the data are used by no register.
[[allow]]
what             = "unread_input"
names            = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason           = "registers are word-aligned and 28 bits wide (Top level, section 5.1)"

# Register port crossing, Top level, section 5 (Register crossing)
[[crossing]]
scheme           = "synchroniser"
from             = ["u_regs.acknowledge", "u_regs.engaged", "u_regs.u_port.request"]
reason           = "the three handshake levels, each through a two-flop rxcm_sync (Top level, section 5.1)"

[[crossing]]
scheme           = "qualified"
from             = ["u_regs.u_port.held_write", "u_regs.u_port.held_wdata", "u_regs.u_port.held_addr"]
to               = ["u_regs.command_write", "u_regs.command_wdata", "u_regs.command_addr"]
reason           = "the launch copy holds still from launch until the core returns to idle, and the core copies it only after the request level is seen (Top level, section 5.1)"

[[crossing]]
scheme           = "qualified"
from             = ["u_regs.result_data", "u_regs.result_error"]
to               = ["u_regs.u_port.reg_rdata", "u_regs.u_port.reg_error"]
reason           = "the result holds still while the acknowledge level is high, and the register domain copies it only after the acknowledge is seen (Top level, section 5.1)"

# Top level, section 8.1 (Synchronizers)
[[crossing]]
scheme           = "reset"
from             = ["core_rst_n"]
to               = ["u_core_reset.u_sync.stage1", "u_core_reset.u_sync.sync_out"]
reason           = "the raw core reset is released through a two-flop synchronizer in core_clk (Top level, section 8.1)"

[[crossing]]
scheme           = "reset"
from             = ["reg_rst_n"]
to               = ["u_reg_reset.u_sync.stage1", "u_reg_reset.u_sync.sync_out"]
reason           = "the raw register reset is released through a two-flop synchronizer in reg_clk (Top level, section 8.1)"
