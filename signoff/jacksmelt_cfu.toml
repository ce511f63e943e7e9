# Jacksmelt-CFU, one flat level
include = ["signoff/jacksmelt_cfu.limits.toml", "signoff/power_sources.toml", "signoff/jacksmelt_cfu.faults.toml"]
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

# Crossings between clk and hclk, and the asynchronous core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.run$*"]
to = ["u_mbist.u_run_sync.stage1$*"]
reason = "CTRL.RUN is a level held by the register port until done is read"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done$*"]
to = ["u_regs.u_done_sync.stage1$*"]
reason = "the sequencer's done is a level held until RUN falls"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map*"]
to = ["u_regs.fail_sample*"]
reason = "the fail map is held while done is high and sampled after the rising edge of the synchronized done"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out low and leaves scan_in unread"
