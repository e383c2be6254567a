# Release 1.3: the counters ECO on release 1.2's routed top
#
# The same limits and checks as the top's configuration, on the ECO's
# design: the patched copy of the RTL and bench that make builds from
# eco/counters/counters.patch, its synthesis by the frozen script, and the
# database of the ECO stage (eco/counters/eco.tcl). [frozen] holds the ECO to
# release 1.2's routed top.
include = ["signoff/vue.limits.toml", "signoff/vue.power.toml"]
design = "$src/design.json"
patience = 4

[vars]
top = "counters"
src = "build/eco/counters/src"
bank_views = "build/vue_bank/views"

[files]
synth = "build/vue/results/asap7/vue/counters_synth/1_2_yosys.v"
odb = "build/vue/results/asap7/vue/$top/6_final.odb"
gds = "build/vue/results/asap7/vue/$top/6_final.gds"

# Release 1.2's routed top, the timing ECO's database, is where the change
# starts. It keeps its ports, pins, outline, clock tree and the place of every
# cell. The change adds cells and rewires nets and removes none. Fillers are
# not cells to this check, and the ECO fills the core again after its route.
[frozen]
start = "build/vue/results/asap7/vue/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 954

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "power_mw"
max = 159.888

[[mode]]
name = "func"
sdc = ["constraints/vue/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vue/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["$src/tb/fakeram_256x64.sv"]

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
