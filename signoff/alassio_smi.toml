# Alassio-SMI sign-off configuration

include = "signoff/alassio_smi.limits.toml"
design = "design.json"
patience = 4

# The build folder of the layout under sign-off (signoff run ... -D build=...)
[vars]
build = "build/flow"

[files]
synth = "$build/synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "outside resets, taken on both edges through the two-stage reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*start_request*"]
reason = "the start request is a level held until the core reports busy"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl*busy*"]
reason = "the core's busy level serves as start acknowledge and status"

[[crossing]]
scheme = "qualified"
from = ["u_regs*cfg_*"]
reason = "the configuration is held stable while a start is pending and copied under the synchronized start"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stable_n"]
reason = "the core reset's level is read on the register side as STATUS.core_reset through the two-flop synchronizer u_core_reset_sync"

[[allow]]
what = "constant_output"
names = ["reg_rdata[13]", "reg_rdata[14]", "reg_rdata[15]", "reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register has a field above bit 12, and bits outside the fields read as zero (doc/interface.rst, Registers)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field above bit 12, and bits outside the fields are ignored on write (doc/interface.rst, Registers)"
