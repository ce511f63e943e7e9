# Layout settings of jacksmelt_cfu, shared by the stages and the floorplan check

set top jacksmelt_cfu
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Outline
# The core is 2.5 to 1: 311.472 x 124.2 um, 38,685 um2, of which the macros take 13,750. The
# placed cells of the frozen netlist (13,962 um2 after placement repair, taps included) fill 56%
# of the rest. The end stacks (99.6 um) leave 24 um of rows under them. The top edge lies on a
# multiple of 2.16 um, where rows (0.27 um) meet M4 tracks (0.048 um), so the north macros sit
# flush with it and still have their pins on track.
set core_margin 1.08
set core_width 311.472
set core_height 124.2
set target_utilization 0.56

# Macro masters
set tag_master fakeram7_64x256
set bank_master fakeram_256x64
set offset_master fakeram7_64x256
set entry_master fakeram7_64x28

# Keep-outs and channels
# Channels carry only wiring: the M4 pin stubs and their climb to M5 and M6, from which the
# escapes run south over the macros. A bank pair's channel serves 2 x 139 pins, 0.288 um apart
# on each side, and the tag channel 521 pins 0.09 um apart on one side, so it is 1 um wider.
# Rows stop 2.16 um beside a macro, where pin edges face them, and 1.08 um above and below,
# where no pins are.
set macro_halo_x 2.16
set macro_halo_y 1.08
set bank_channel 5.0
set tag_channel 6.0

# Macros of an end stack stand two M4 pitches apart, one above the other, since a pin at the
# bottom of the upper macro can't be reached on M4 beside an abutting macro below.
set stack_gap 0.096
set min_row_piece 5.0

# Pins
# South pins alternate M5 and M7 on slots of one M7 track, so each layer carries a pin every
# second M7 track. An M5 slot that would land on an M5 supply strap stays empty.
set pin_layers {M5 M7}
set pin_slot 0.064
set pin_depth 0.40
set pin_order_file [file join [file dirname [info script]] pin_order.txt]

# Routing layers
# M1 serves pin access only, and clock nets keep to M4 and up, as in the platform's own flow.
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set supply_top_layer M9

# Placement
set density_margin 0.04

# Port buffers
set port_buffer_cell BUFx2_ASAP7_75t_L
set port_buffer_pattern {BUFx*_ASAP7_75t_*}

# Power grid
# M5 and M6 straps are sparse; M8 and M9 carry no signals and form the main mesh. A VDD and a VSS
# strap on M8 or M9 stand 2.5 um apart, centre to centre, and straps 1 um wide or more need 1 um
# of space on those layers, so the mesh straps are 1.44 um wide. The M5 pitch sets most of the
# drop: at 10.8 um a trial layout read twice the drop of 5.4 um.
# Stacked vias from M5 up keep their cuts 0.114 um apart, since the grid generator's default
# arrays break the deck's V6 and V8 spacing. A stack from M5 to M8 has at most five rows of cuts:
# its M6 pad then stands 0.51 um tall, where the deck allows 0.64.
# Bumps are one per rail every 50 um each way, VSS offset from VDD by half the pitch both ways.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 1.35
set m6_width 0.288
set m6_pitch 10.0
set macro_m5_pitch 5.4
set macro_m5_offset 1.35
set entry_m5_width 0.216
set entry_m5_pitch 1.8
set stack_cut_pitch 0.114
set stack_rows 5
set m6_max_height 0.64
set mesh_width 1.44
set mesh_pitch 5.0
set bump_pitch 50.0
set bump_size 16.0

# Static drop
# The platform gives M8 and M9 no resistance; these are the kit's extraction rules' values. The
# macros count with 7 mW (5 mW for the 64x28 entry macros), what sign-off's power check gives
# them at the workload and well over the specification's 3 and 1 mW. Each feed point is a square
# of the M9 strap's width.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set macro_power_mw {fakeram7_64x256 7.0 fakeram_256x64 7.0 fakeram7_64x28 5.0}
set feed_size 2.0

# Taps
# The kit's rule is 30 um from a tap along both wells of every cell.
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tap_rule 30

# Clock tree
# The tree is built on the extraction rules (flow/cts.tcl). Estimates ignore set_wire_rc -clock,
# so the clock wire layer below changes nothing that we measured. The upper half of the trunk
# levels gets the tree's non-default rule (twice the spacing). A tree built on the rules reads
# the trunks without it within 6 ps of extraction, and the rule on every level gave no less skew.
# Tree buffers are LVT like the flops. The skew bound leaves room inside the project's limit of
# 5% of the period (36 ps on clk) for routing: at 25 ps the tree read 25 ps at SS before routing,
# at 15 ps it read 16 ps, for 11 ps more latency.
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 15
set clock_ndr_levels half
set skew_limit_share 0.05
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# Timing repair after the tree
# Setup is repaired at SS and hold at SS and FF, with setup_margin and hold_margin kept in hand on
# the estimates. Hold repair may add buffers up to this share of the instances. Without a setup
# margin the gated design of power-1 left more ends near zero for the repair on the extracted
# routes, which then grew the routed cells by 17 um2 more than a margin of 10 ps; at 20 ps they
# grew by 427 um2.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 40

# Hold buffers
# The kit's hold cells are all fractional drive and barred, so hold repair chains buffers. At FF,
# each driving its own kind, BUFx2 and BUFx4 (LVT) give 13.7 and 18.3 ps, or 187 and 180 ps per
# um2. The SLVT and larger buffers give less, so they are barred while hold is repaired. A pair of
# INVx1 gives 196 ps per um2 but takes two cells, and the repair inserts buffers only.
set hold_buffer_others {*/BUFx*_ASAP7_75t_SL */BUFx3_ASAP7_75t_L */BUFx4f_ASAP7_75t_L */BUFx5_ASAP7_75t_L
  */BUFx6f_ASAP7_75t_L */BUFx8_ASAP7_75t_L */BUFx1?*_ASAP7_75t_L */BUFx24_ASAP7_75t_L}

# Repair on the global routes keeps 12 ps of hold in hand. On route-6, of the ends that this
# repair had brought to its margin, the extracted wires read hold at FF lower than the global-route
# estimate by 7.2 ps at 1% and 10.7 ps at 0.1% (12.7 ps at worst). The margin before routing stays at
# 10 ps, since the ends that repair leaves there read up to 8.8 ps lower on the global routes.
set route_hold_margin 12

# Repair on the extracted routes
# Repair before detailed routing works on estimates, and on the gated design of power-1 those read
# some clock branches 18 ps off the extracted wires, so scan-input ends that met 12 ps of hold on
# the global routes missed by 6 ps at FF once extracted. After detailed routing the layout is
# extracted, and ends that miss these margins are repaired once more by sizing and buffers, as an
# ECO, and routed again.
set post_route_setup_margin 25
set post_route_hold_margin 6
set post_route_buffer_percent 2

# Filler cells
# They go in before detailed routing, so that the router sees the decaps' M1 shapes. Each
# threshold voltage has its own, since a filler must match the implant of its neighbours.
set fill_cells {}
foreach flavor {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}
