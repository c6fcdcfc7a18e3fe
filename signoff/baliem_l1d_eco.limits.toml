# Baliem-L1D sign-off limits of the 935 MHz ECO revision
# It equals signoff/baliem_l1d.limits.toml, the locked limits of the base revision, in every entry
# but the two functional clocks, which take the revision's periods (1069 ps and 2138 ps) and 3% of
# each period as setup uncertainty, as the specification gives them. The port-register window of the
# clocks check follows the period (5%, 53.4 ps).

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 6.0
macro_mw.fakeram7_128x64 = 1.5

# Clocks by mode

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.138
uncertainty_ns = [0.008, 0.0642]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.069
uncertainty_ns = [0.008, 0.0321]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in the functional mode, as shares of the delay's clock

[[timing.port]]
name = ["ld0_req_*", "ld1_req_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ld0_rsp_*", "ld1_rsp_*"]
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["st_req_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["bus_in*", "bus_out*"]
modes = ["func"]
input_pct = [0, 35]
output_pct = [0, 35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Port budgets in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Load rate of the hit-only workload with four loads per store

[[goal]]
figure = "bench_loads_per_cycle"
min = 1.0

# Outline of the frozen netlist at 54% starting utilization and 1.3 to 1 (75,503 um2 of die)

[[goal]]
figure = "die_area_um2"
min = 74800
max = 76200
