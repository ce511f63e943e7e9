# Jacksmelt-CFU after the kit-update ECO, on the updated kit (make kit-update eco eco-gds)
include = ["signoff/jacksmelt_cfu.limits.toml", "signoff/power_sources.toml"]
name = "jacksmelt_cfu_eco"
design = "design.json"

# The timing audit at SS traces each of the 3,127 ports twice, about 1.4 s a trace at this size, so one mode
# takes about two and a half hours
patience = 12

[files]
synth = "build/synth/jacksmelt_cfu.v"
def = "build/eco/jacksmelt_cfu.def"
gds = "build/eco/jacksmelt_cfu.gds"

# Updated kit: Liberty with the fractional drives barred, and extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.gz", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*", "build/kit_update/asap7/lib/NLDM/fakeram7_64x256.lib", "build/kit_update/asap7/lib/NLDM/fakeram_256x64.lib", "build/kit_update/asap7/lib/NLDM/fakeram7_64x28.lib"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.gz", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_2*", "build/kit_update/asap7/lib/NLDM/fakeram7_64x256.lib", "build/kit_update/asap7/lib/NLDM/fakeram_256x64.lib", "build/kit_update/asap7/lib/NLDM/fakeram7_64x28.lib"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_2*", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_2*.gz", "build/kit_update/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*", "build/kit_update/asap7/lib/NLDM/fakeram7_64x256.lib", "build/kit_update/asap7/lib/NLDM/fakeram_256x64.lib", "build/kit_update/asap7/lib/NLDM/fakeram7_64x28.lib"]
rcx = "build/kit_update/asap7/rcx_patterns.rules"

# What the ECO leaves alone: ports, pins and outline, the macros and every other placed cell, the clock tree, and
# the logic up to sizes and buffers
[frozen]
start = "build/route/jacksmelt_cfu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the kit update is absorbed by an ECO on the frozen routed database, which moves no macro or pin"

# ECO targets
# The changed share counts added, removed, resized and moved cells over the placed ones. No figure of the command
# counts cells by name, so the banned count (zero) is held by make check-eco, which the fault below must fail.
[[goal]]
figure = "eco_changed_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 8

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

# Replacement-order bench: the cache's victims against a model of each set's ways and pseudo-LRU tree
[[extra_bench]]
top = "cfu_replacement_tb"
files = ["tb/models/sram_fault_pkg.sv", "tb/models/fakeram7_64x256.sv", "tb/models/fakeram_256x64.sv",
  "tb/models/fakeram7_64x28.sv", "tb/cfu_ref_model.sv", "tb/cfu_stimulus.sv", "tb/cfu_fabric.sv",
  "tests/cfu_replacement_tb.sv"]
plusargs = ["+seed=1"]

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

# Register port bits that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[22]", "hrdata[23]", "hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "the widest register is FAIL, bits 16:0; the register map reads every higher bit as 0"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[1]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "only word transfers are legal, so haddr[1:0] is ignored; htrans[1] alone tells a transfer from IDLE and BUSY; CTRL.RUN in bit 0 is the only writable bit"

# ECO count (make check-eco): one NAND2x1 of the ECO layout made a banned NAND2xp5 again
[[fault]]
name = "eco_banned_cell"
needs = ["build/route/jacksmelt_cfu.def", "build/eco/jacksmelt_cfu.def"]
build = "mkdir -p build/checks && python3 tests/faults/banned_cell.py build/eco/jacksmelt_cfu.def build/checks/eco_banned.def"
command = "mkdir -p build/checks && { test -f build/checks/eco_banned.def || cp build/eco/jacksmelt_cfu.def build/checks/eco_banned.def; } && make check-eco ECO_DEF=build/checks/eco_banned.def"
says = "FAIL  banned instances"
