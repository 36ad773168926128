# Aksu-LUF top level: sign-off configuration

include = "signoff/aksu_luf.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axil_clk"]]

[files]
synth = "build/aksu_luf/synth.v"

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
lef = "build/lu_bank/lu_bank.lef"
gds = "build/lu_bank/lu_bank.gds"
lib = { slow = "build/lu_bank/lu_bank_SS.lib", typical = "build/lu_bank/lu_bank_TT.lib", fast = "build/lu_bank/lu_bank_FF.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Reset pins
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and passes two plain flops in its own domain"
