# Aksu-LUF top level, revision B (release 1.4): sign-off configuration

include = ["signoff/aksu_luf_b.limits.toml", "build/aksu_luf/power_sources.toml"]
design = "build/eco/design.json"
related_clocks = [["core_clk", "axil_clk"]]

# The patched RTL synthesized is the reference of the netlist
[files]
synth = "build/eco/synth.v"
def = "build/aksu_luf_b/8_final.def"
gds = "build/aksu_luf_b/8_final.gds"

# Revision B keeps release 1.1's bumps, so the feed points included above
# are those that release 1.1's floorplan writes. make's bumps-b step fails
# if revision B's own floorplan writes other ones.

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

# Drop-in: release 1.1's die, pins and pin order, and the grid above the
# top's routing
[frozen]
start = "build/aksu_luf/8_final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision B is a drop-in for releases 1.1 and 1.2 in the tile: the outline, pins and pin order of release 1.1's routed top, and its M8 and M9 mesh with the vias down to the M7 straps"
