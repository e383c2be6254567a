# Top level: implementation side of the sign-off configuration
include = ["signoff/vue.limits.toml", "signoff/vue.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/vue/results/asap7/vue/base/1_2_yosys.v"
odb = "build/vue/results/asap7/vue/base/6_final.odb"
gds = "build/vue/results/asap7/vue/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vue/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The bank partition, from its own flow's views
[[macro]]
name = "vue_bank"
lef = "build/vue_bank/views/vue_bank.lef"
gds = "build/vue_bank/results/asap7/vue_bank/base/6_final.gds"
lib = { slow = "build/vue_bank/views/vue_bank_slow.lib", typical = "build/vue_bank/views/vue_bank_typical.lib", fast = "build/vue_bank/views/vue_bank_fast.lib" }
