# Jacksmelt-CFU, one flat level
include = "signoff/jacksmelt_cfu.limits.toml"
design = "design.json"

[files]
synth = "build/synth/jacksmelt_cfu.v"
def = "build/route/jacksmelt_cfu.def"
gds = "build/route/jacksmelt_cfu.gds"

# Macros, with our own write-correct models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_64x28.sv"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/jacksmelt_cfu_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/jacksmelt_cfu_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jacksmelt_cfu_shift.sdc"]
