# Aksu-LUF top level, release 1.2 ECO: sign-off configuration

include = ["signoff/aksu_luf.limits.toml", "build/aksu_luf/power_sources.toml"]
design = "build/eco/design.json"
related_clocks = [["core_clk", "axil_clk"]]

# The patched RTL synthesized is the reference of the ECO's netlist
[files]
synth = "build/eco/synth.v"
def = "build/aksu_luf_eco/8_final.def"
gds = "build/aksu_luf_eco/8_final.gds"

# The bump feed points come from the floorplan's generator, included above
# as power.sources

# Modes
[[mode]]
name = "func"
sdc = ["constraints/aksu_luf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aksu_luf.shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "lu_bank"
lef = "build/lu_bank/abstract/lu_bank.lef"
gds = "build/lu_bank/8_final.gds"
lib = { slow = "build/lu_bank/abstract/lu_bank_SS.lib", typical = "build/lu_bank/abstract/lu_bank_TT.lib", fast = "build/lu_bank/abstract/lu_bank_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Operand input stage
[[timing.offset]]
name = ["u_opnd.stage1*"]
reason = "the stage takes opnd_in straight from the pins with a hold budget of zero, so its leaves are lifted up the tree until the registers lead the mean arrival by about 40 ps at FF, which is some 100 ps at SS; the opnd_in budgets are timed against the mean as written"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain crosses from the top's flops into a partition, and the axil_clk flops into a core_clk segment, behind a lockup latch"

# Register file inputs
[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]",
  "axil_wdata[4]", "axil_wdata[5]", "axil_wdata[6]", "axil_wdata[7]", "axil_wdata[8]", "axil_wdata[9]", "axil_wdata[10]", "axil_wdata[11]", "axil_wdata[12]", "axil_wdata[13]", "axil_wdata[14]", "axil_wdata[15]", "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "registers are word aligned and no writable field is wider than four bits, so the register file decodes address bits 7:2 and takes data bits 3:0 with the lowest byte strobe"

# Partition scan inputs
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan_in enters each partition's chains straight from the pins; in functional mode scan_en keeps every partition flop on its functional input, so these pins are never sampled"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes two plain flops in its own domain"

# Layout frozen from release 1.1. The change routes its nets on M2 to M4
# and takes old wires off M5, so M6 to M9 and the vias above M5 must keep
# every shape.
[frozen]
start = "build/aksu_luf/8_final.def"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.2 is a metal-only change on the spare cells of the routed release 1.1 top"

# Metal alone: no cell added, removed, moved or resized, and no net rerouted
# beyond the 28 that the change connects (12 new, 12 whose pins change and
# the 4 tie nets of the two clusters)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28
