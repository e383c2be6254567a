# Top level: implementation side of the sign-off configuration
include = ["signoff/vue.limits.toml", "signoff/vue.power.toml"]
design = "design.json"
patience = 4

# The final top is the ECO stage's (flow variant eco). CI's early run
# passes the views of the bank that it has built itself.
[vars]
top = "eco"
bank_views = "build/vue_bank/views"

[files]
synth = "build/vue/results/asap7/vue/base/1_2_yosys.v"
odb = "build/vue/results/asap7/vue/$top/6_final.odb"
gds = "build/vue/results/asap7/vue/$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vue/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Registers are 32 bits wide and word aligned, so the interface ignores
# the byte address bits.
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte address bits [1:0] are ignored: every register is a 32-bit word"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The bank partition, from its own flow's views
[[macro]]
name = "vue_bank"
lef = "$bank_views/vue_bank.lef"
gds = "build/vue_bank/results/asap7/vue_bank/base/6_final.gds"
lib = { slow = "$bank_views/vue_bank_slow.lib", typical = "$bank_views/vue_bank_typical.lib", fast = "$bank_views/vue_bank_fast.lib" }

# Clock-domain crossings
# Register bridge, a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request", "u_reg_core.acknowledge"]
reason = "four-phase handshake of the register bridge, each side through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.bank_aligned_reset"]
reason = "the core's reset state, which the APB side reads to answer PSLVERR while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.address", "u_apb_slave.write", "u_apb_slave.write_data"]
reason = "loaded when a request starts and held until its acknowledge falls; the core takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.read_data", "u_reg_core.error"]
reason = "loaded with the acknowledge and held while it is up; the APB side takes them only after its synchronized acknowledge"

# Resets, asserted at any time and released through their synchronizers.
# In shift mode scan_mode bypasses both synchronizers.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_reset_sync.stage1", "u_core_reset.u_reset_sync.stage2"]
modes = ["func"]
reason = "core reset pin, released by its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.u_reset_sync.stage1", "u_apb_reset.u_reset_sync.stage2"]
modes = ["func"]
reason = "APB reset pin, released by its synchronizer"
