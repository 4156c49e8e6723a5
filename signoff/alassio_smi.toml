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
reason = "outside resets, asserted asynchronously and released through reset_sync"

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
