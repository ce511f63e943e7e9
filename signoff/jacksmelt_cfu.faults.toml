# Faults planted in the project's own checks, each in a copy of the project and its layout
# The utilization and floorplan targets are held on the placed design, the others on the routed one.

# Utilization (make check-utilization): every INVx1 upsized to INVx4
[[fault]]
name = "upsized_inverters"
needs = ["build/place/jacksmelt_cfu.def"]
build = "python3 tests/faults/upsized_inverters.py build/place/jacksmelt_cfu.def"
command = "make check-utilization CHECK_STAGE=place"
says = "utilization: FAIL"

# SLVT share (make check-slvt): every other LVT cell swapped to SLVT
[[fault]]
name = "slvt_swap"
needs = ["build/route/jacksmelt_cfu.def"]
build = "python3 tests/faults/slvt_swap.py build/route/jacksmelt_cfu.def"
command = "make check-slvt CHECK_STAGE=route"
says = "check_slvt: FAIL"

# Floorplan and scan targets (make check-floorplan): a data bank moved off the north edge
[[fault]]
name = "moved_macro"
needs = ["build/place/jacksmelt_cfu.def"]
build = "python3 tests/faults/moved_macro.py build/place/jacksmelt_cfu.def"
command = "make check-floorplan CHECK_STAGE=place"
says = 'FAIL  u_data.g_bank\[3\].u_bank_ram.u_macro stands on the north edge'

# Scan shift through every chain (make scan-sim): two flops of chain 0 trade their scan inputs in the routed
# netlist. The netlist and the chain list are taken as they are (-o), since make would otherwise write both again
# from the routed database, which the copy of a large project lacks.
[[fault]]
name = "reordered_scan_chain"
needs = ["build/route/jacksmelt_cfu_logic.v", "build/route/scan_chains.txt"]
build = "python3 tests/faults/reordered_scan_chain.py build/route/jacksmelt_cfu_logic.v build/route/scan_chains.txt"
command = "make scan-sim SCAN_NETLIST=build/route/jacksmelt_cfu_logic.v SCAN_CHAIN_LIST=build/route/scan_chains.txt -o build/route/jacksmelt_cfu_logic.v -o build/route/scan_chains.txt"
says = "SCAN FAIL"

# Four-state reset check (make xcheck): squash_valid left out of the core reset
[[fault]]
patch = "tests/faults/squash_valid_unreset.patch"
command = "make xcheck"
says = "XCHECK FAIL"

# Clock skew per clock and corner (make clock-report): one clk leaf net made slow in the routed parasitics.
# The parasitics are taken as they are (-o), as for the scan shift.
[[fault]]
name = "slow_clock_leaf"
needs = ["build/route/jacksmelt_cfu.spef", "build/route/jacksmelt_cfu.odb"]
build = "python3 tests/faults/slow_clock_leaf.py build/route/jacksmelt_cfu.spef"
command = "make clock-report -o build/route/jacksmelt_cfu.spef"
says = "ps: FAIL"

# Layout gate (make check-layout): one signal net's wires deleted
[[fault]]
name = "unrouted_net"
needs = ["build/route/jacksmelt_cfu.def", "build/route/drc.rpt", "build/route/timing_func.rpt",
  "build/route/timing_mbist.rpt", "build/route/timing_shift.rpt"]
build = "python3 tests/faults/unrouted_net.py build/route/jacksmelt_cfu.def"
command = "make check-layout"
says = "FAIL  signal nets"

# ECO changed-instance count (make check-eco): a tenth of the standard cells moved by a site. Until the ECO
# database exists, the count compares the routed layout with a copy of itself, which the fault's build writes
# with the cells moved.
[[fault]]
name = "eco_moved_cells"
needs = ["build/route/jacksmelt_cfu.def"]
build = "mkdir -p build/checks && python3 tests/faults/moved_cells.py build/route/jacksmelt_cfu.def build/checks/eco_trial.def"
command = "mkdir -p build/checks && { test -f build/checks/eco_trial.def || cp build/route/jacksmelt_cfu.def build/checks/eco_trial.def; } && make check-eco ECO_DEF=build/checks/eco_trial.def"
says = "FAIL  changed instances"

# Replacement-order bench (make replacement-bench): the victim's pair picked by the first pair's bit instead of the
# tree's root bit
[[fault]]
patch = "tests/faults/plru_root_bit.patch"
command = "make replacement-bench"
says = "BENCH FAIL"
