include = "signoff/krh.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/krh/1_synth.v"
odb = "build/krh/6_final.odb"
gds = "build/krh/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/krh.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/krh.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, both edges through two-flop synchronizers"
