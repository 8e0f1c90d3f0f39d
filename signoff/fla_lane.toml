include = "signoff/fla_lane.limits.toml"
design = "designs/fla_lane.json"

[files]
synth = "build/fla_lane/synth.v"
odb = "build/fla_lane/final.odb"
gds = "build/fla_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fla_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fla_lane.shift.sdc"]

# MEMORIES
# The lane's own two, and the others that the top's bench builds around it
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, so the RTL ties scan_out low"

# PORT BUDGETS
# A boundary path runs from a lane flop through top wiring to a top flop. The lane keeps a third of the 1.111 ns
# period (370 ps), so 0.741 ns is left outside for the top's wire and flop, 30 ps of uncertainty and 100 ps of skew.
# host_* pass a buffer and a few microns of wire to the top's pins, so they get the top's 0.444 ns plus 25 ps. Scan
# ports run to the top's west pins. In func 0.741 ns covers the top's 0.444 ns and the wire across the die, and in
# shift they get the top's 4.0 ns plus 0.5 ns. Of the 30 ps by which latencies matched at SS can part at FF, the lane
# takes 15 ps: outputs hold until 15 ps after the mean edge, and inputs allow the top flop's 15 ps clock to output
# less those 15 ps.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.469]
output_ns = [-0.015, 0.469]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "quota_charge_*"
output_ns = [-0.015, 0.741]
load_ff = 5.0

[[timing.port]]
name = "quota_grant_*"
input_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "refund_*"
output_ns = [-0.015, 0.741]
load_ff = 5.0

[[timing.port]]
name = "free_tenant_*"
output_ns = [-0.015, 0.741]
load_ff = 5.0

[[timing.port]]
name = "pop_*"
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "order"
input_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [-0.015, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0
