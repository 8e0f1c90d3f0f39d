include = "signoff/fla_stack.limits.toml"
design = "designs/fla_stack.json"

[files]
synth = "build/fla_stack/synth.v"
odb = "build/fla_stack/final.odb"
gds = "build/fla_stack/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fla_stack.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fla_stack.shift.sdc"]

# MEMORIES
# The stack's own banks, and the others that the top's bench builds around it
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# PORT BENCH
# The top's lanes keep at most one pop of a pool pending and return runs of one or two chunks, so some
# rules of the lane ports are only reached by driving the stack alone.
[[extra_bench]]
top = "fla_stack_tb"
files = ["tb/fla_stack_tb.sv"]
plusargs = ["+test=pops", "+test=runs"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_arlen", "axi_arsize", "axi_arburst", "axi_wstrb", "axi_wlast"]
reason = "every transfer is one INCR beat of 32 bytes with all strobes, so these AXI fields are fixed"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "a transfer moves one 32-byte chunk at a chunk-aligned address, so the low five address bits are zero"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rlast"]
reason = "only SLVERR and DECERR count as errors and both set bit 1 of a response, and every read is a single beat, so its last flag carries nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, so the RTL ties scan_out low"

# PORT BUDGETS
# A boundary path runs from a stack flop through top wiring to a top flop. The stack keeps a third of the 1.111 ns
# period (370 ps), so 0.741 ns is left outside for the top's wire and flop, 30 ps of uncertainty and 100 ps of skew.
# axi_* pass a buffer and a few microns of wire to the top's pins, so they get the top's 0.555 ns plus 25 ps. Scan
# ports run to the top's west pins. In func 0.741 ns covers the top's 0.444 ns and the wire across the die, and in
# shift they get the top's 4.0 ns plus 0.5 ns. Of the 30 ps by which latencies matched at SS can part at FF, the stack
# takes 15 ps: outputs hold until 15 ps after the mean edge, and inputs allow the top flop's 15 ps clock to output
# less those 15 ps.
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "axi_*"
input_ns = [0.0, 0.580]
output_ns = [-0.015, 0.580]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.741]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "drain*"
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lane_*"
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.741]
output_ns = [-0.015, 0.741]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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
