# Abstract and netlists of a routed jacksmelt_cfu for chip integration

set stage [file join handoff $::env(HANDOFF_DATABASE)]
source [file join $::env(LAYOUT_DIR) setup.tcl]

read_db $::env(HANDOFF_DB)
read_kit_views 0

# Abstract
# Every layer that the block uses is blocked over its whole outline, so the chip routes nothing across it. That
# covers the supply pins too, the M9 mesh straps under the bumps, so scripts/abstract_supply_pins.py opens the M9
# obstruction over them afterwards.
file mkdir [file join $stage_dir abstract]
write_abstract_lef -bloat_occupied_layers [file join $stage_dir abstract ${top}_bloated.lef]

# Netlists: the logic alone, and every instance with its supply connections
write_verilog -remove_cells [concat $fill_cells $tap_master] [file join $stage_dir ${top}_logic.v]
write_verilog -include_pwr_gnd [file join $stage_dir ${top}_pg.v]
