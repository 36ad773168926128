# Aksu-LUF bank partition, 1,000 MHz grade (release 1.3): sign-off configuration

include = "signoff/lu_bank_1000.limits.toml"
design = "build/lu_bank_1000/design.json"

[files]
synth = "build/lu_bank_1000/synth.v"
def = "build/lu_bank_1000/8_final.def"
gds = "build/lu_bank_1000/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lu_bank_1000.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lu_bank_1000.shift.sdc"]

# Scan data in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Partition port budgets, one set for all four orientations. Scan data in
# functional mode and the functional ports in shift keep the same budgets.
[[timing.port]]
name = ["cmd_*", "xin_*", "piv_*", "rst_n", "scan_in*"]
input_ns = [0.0, 0.750]

[[timing.port]]
name = ["xout_*", "cand_*", "sts_*", "scan_out*"]
output_ns = [0.0, 0.750]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Input registers
[[timing.offset]]
name = ["cmd_*_q*", "piv_*_q*", "xin_*_q*", "rst_n_q*"]
reason = "every input has a hold budget of zero from the mean arrival, so the leaves of the registers that take the inputs are lifted one level up the tree, some 30 ps (FF) and 65 ps (SS) ahead of the mean; the input budgets are timed against the mean as written"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

# The stream buffers of the top, which the bench simulates around the partition
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes rst_n already synchronized and has no synchronizer for test_mode to hold; the port is kept so that every partition has the scan interface that the top's chains expect"

# Drop-in: the grade keeps release 1.1's partition outline, die and core
[frozen]
start = "build/lu_bank/8_final.def"
keep = ["outline"]
reason = "the grade's partition takes release 1.1's core and die as fixed figures, so that the top's die, quadrants and pins stay those of release 1.1"
