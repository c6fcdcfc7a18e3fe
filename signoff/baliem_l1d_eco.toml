# Sign-off configuration of the 935 MHz ECO revision
include = "signoff/baliem_l1d_eco.limits.toml"
design = "design.json"
patience = 4

# The revision's build folder and the base's, from which it starts. A round's database is judged
# with -D final=ROUND (equiv and rtl only, since it has no fill or GDS).
[vars]
build = "build/baliem_l1d_eco"
base = "build/baliem_l1d"
final = "8_final"

[files]
synth = "$base/1_synth.v"
odb = "$build/$final.odb"
gds = "$build/8_final.gds"

# Modes
# make writes these copies at 1069 ps from the base's constraints (eco/eco.mk).
[[mode]]
name = "func"
sdc = ["$build/constraints/baliem_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/constraints/baliem_l1d_shift.sdc"]

# Frozen since the base's final database
[frozen]
start = "$base/8_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the revision is a timing ECO after netlist freeze: rounds may resize, swap threshold voltage, buffer and move cells, while the netlist function, macros, pins, clock tree and scan chains stay as the base revision signed them off"

# Supply pins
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
# The bench runs clk at 1.111 ns unless given the revision's period.
[power]
workload = "test=workload +period_ns=1.069"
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

# Targets of the revision
# The revision's limits (signoff/baliem_l1d_eco.limits.toml) bind the period and the
# port-register window already; the goals show both figures beside their targets in the report.
[[goal]]
figure = "period_ns"
max = 1.069

[[goal]]
figure = "port_skew_ns"
max = 0.0534
