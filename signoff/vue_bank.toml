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
