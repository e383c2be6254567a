# Bank partition: implementation side of the sign-off configuration
include = "signoff/vue_bank.limits.toml"
design = "designs/vue_bank.json"
patience = 3

[files]
synth = "build/vue_bank/results/asap7/vue_bank/base/1_2_yosys.v"
odb = "build/vue_bank/results/asap7/vue_bank/base/6_final.odb"
gds = "build/vue_bank/results/asap7/vue_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vue_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue_bank/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets, revision 2
# A top-side link register stands beside every pin. Each input arrives -60 to
# 160 ps after the mean clock edge, and each output leaves 150 ps for the
# outside path and holds for 75 ps after the edge, which covers the clock
# window that the top holds each bank to.
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [-0.060, 0.160]
output_ns = [-0.075, 0.150]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.060, 0.160]

[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [-0.060, 0.160]

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [-0.060, 0.160]

[[timing.port]]
name = "sts*"
modes = ["func"]
output_ns = [-0.075, 0.150]

[[timing.port]]
name = "drn*"
modes = ["func"]
input_ns = [-0.060, 0.160]
output_ns = [-0.075, 0.150]

# Scan ports in functional mode, at half the core period
[[timing.port]]
name = "scan*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan shift: half of the shift period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the bank has no reset synchronizer or clock mux for test mode to bypass, and the port is kept for the interface"

# The bank's own bench, on its ports alone
[[extra_bench]]
top = "vue_bank_tb"
files = ["tb/vue_bank_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=random", "+test=flush", "+test=min_close", "+test=queue_full", "+test=cache_order"]
