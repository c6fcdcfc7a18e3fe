# Sign-off configuration of the 900 MHz base revision
include = "signoff/baliem_l1d.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a run kept apart is judged with -D build=FOLDER
[vars]
build = "build/baliem_l1d"

[files]
synth = "$build/1_synth.v"
odb = "$build/8_final.odb"
gds = "$build/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/baliem_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/baliem_l1d_shift.sdc"]

# Supply pins
# Signals stay on M1 to M7, and the block's supply pins are M8 straps above them.
[routing]
top_supply_layer = "M8"

# Memories
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis and the 16 chains are stitched after placement"

# Power
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Structure
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are word aligned, and no writable field lies in wdata[7:4] or wdata[31:14]"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the CSR block answers only OKAY (00) or SLVERR (10), so the low response bit is always 0"

# Hand-off
# The committed pin order must equal the one written from the final database (make handoff-base).
[[rebuilt]]
committed = "flow/baliem_l1d_pins.txt"
built = "build/handoff/base/baliem_l1d_pins.txt"
