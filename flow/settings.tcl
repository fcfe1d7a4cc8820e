# PLATFORM
set design ancona_lsq
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)
set site asap7sc7p5t
set threshold_flavours {L R SL}           ;# LEF tags; Liberty spells them LVT, RVT, SLVT
set timing_corners {ss SS ff FF}          ;# corner and Liberty tag, the slow one first
set lib_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set sram_masters {fakeregfile_32x46 fakeram_256x64}
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Small drive strengths crowd the pins. RVT is read only for the cells
# that the netlist and constraints name (clock gates, port driver), and
# flops stay LVT scan flops.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFF* DHL* DLL* SDFL* SDFH*_ASAP7_75t_SL}

# FLOORPLAN
set core_utilization 0.46
set die_aspect 1.6                        ;# width over height
set core_margin 2.16
set frozen_core {3474 428}                ;# sites, rows: frozen at RTL freeze (LQ_DEPTH 44)

# MACROS
# Rows narrower than the tap rule allows get no taps, so every row piece
# beside a macro is either absent or at least min_row_width long.
set macro_halo {2.16 1.08}                ;# x y, rows cut around each macro
set min_row_width 14.04
set copy_column_gap 0.0                   ;# between the two banks of a column
set predictor_orient R0

# PINS
set pin_layers_ew {M4 M6}
set pin_layers_ns {M5 M7}
set pin_corner_keepout 6.0
set pin_order_west  {fwd0_ ld0_ ld1_ fwd1_}
set pin_order_north {sta_ std_ disp_slot disp_row disp_valid disp_ready disp_resp_}
set pin_order_east  {flush_ ret_ drain_}
set pin_order_south {axi_aw axi_w axi_b axi_ar axi_r cfg_clk cfg_rst_n clk rst_n scan_}

# POWER
set supply_pin_layer M9
set rail_width 0.018
# The first full sign-off dropped 3.6% at the memories against a 3% limit,
# with the cells at 1.9%, so M7 runs at the M8 and M9 pitch and the memory
# straps are twice the core M5 width.
set straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 0.300}
  M6 {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
  M7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.000}
  M8 {width 1.6   spacing 1.0   pitch 10.8 offset 2.000}
  M9 {width 1.6   spacing 1.0   pitch 10.8 offset 2.000}
}
set macro_straps {width 0.216 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078                 ;# V6 spacing of the deck
set cut_pitch_m8_m9 0.114

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7

# SPARE CELLS
# Islands for metal-only changes, on a grid of columns by rows over the
# core. With a 26.8 by 23.1 um cell no point of the rows is more than
# 17.7 um from a grid point, which leaves room for the islands that move
# off the macros. Names are spare_ROW_COLUMN_KINDn (island spare_ROW_COLUMN,
# row 0 at the south, column 0 at the west, n from 0). The kit has no
# two-input multiplexer, so the mux kind is an AO22 whose select pair is
# driven true and complemented through one of the island's inverters.
# Drives are the x1 class in LVT, whose pins the router can reach.
set spare_grid {7 5}                      ;# columns, rows
set spare_island_width 3.24               ;# um, the longest row piece of an island
set spare_cells {
  flop SDFHx1_ASAP7_75t_L 2
  tie  TIELOx1_ASAP7_75t_L 1
  nand NAND2x1_ASAP7_75t_L 2
  nor  NOR2x1_ASAP7_75t_L 2
  inv  INVx1_ASAP7_75t_L 2
  buf  BUFx2_ASAP7_75t_L 2
  aoi  AOI22x1_ASAP7_75t_L 1
  oai  OAI22x1_ASAP7_75t_L 1
  xor  XOR2x1_ASAP7_75t_L 1
  mux  AO22x1_ASAP7_75t_L 1
}
set spare_config_cells {cfgflop SDFHx1_ASAP7_75t_L 2}   ;# islands next to the cfg_clk registers
set spare_flop_clocks {flop clk cfgflop cfg_clk}

# SCAN
set scan_flop_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_clock_chains {clk 15 cfg_clk 1}  ;# clock and chain count, in chain order
set scan_row_pitch 2.16                   ;# serpentine band height
set scan_order_window 3                   ;# ps at FF, for the walk along the clock tree

# CLOCK TREE AND REPAIR
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set memory_clock_gate ICGx5_ASAP7_75t_L
set memory_clock_lift 2                   ;# tree levels above the leaves, 17 to 43 ps at SS
set clock_max_skew 40                     ;# ps
set clock_max_slew 60                     ;# ps
set setup_margin 10                       ;# ps
# The level's sign-off setup goal at SS. The ECO stage on the routed
# database repairs again where the extracted setup falls below it.
set setup_goal 60                         ;# ps
# The hold margin covers the gap between the flow's extraction and the
# sign-off's. On run 07 the widest gap at the fast corner was 5.3 ps, on
# a store-address input, and 99% of the ends within 30 ps read under
# 2.4 ps apart. Hold repair also leaves at least the level's setup goal
# at SS. Without a floor it put a 56 ps buffer on a net that the
# fwd1_ready paths share with a short branch, and setup fell from 66.2 to
# 37.8 ps (run 08). Both follow the level below.
set hold_margin 8                         ;# ps
set hold_repair_setup_margin 60           ;# ps
# Constraints read again on the session's parasitics (see setup.tcl). The
# 800 MHz level was built without, and its release layout stays as built.
set constraints_on_parasitics 0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ROUTING AND FILL
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# LEVELS
# The block is laid out at three levels, named by LSQ_LEVEL as in the
# constraints: the 800 MHz level ancona_lsq, whose values stand above, the
# 900 MHz grade ancona_lsq_g900 and the compact derivative
# ancona_lsq_compact. Each level sets only what differs from the values
# above, in the table below, which the floorplan check reads too.
#
# Each level's hold repair keeps that level's own setup goal, which for
# the grade is 0 (at 60 ps it would skip every end that the grade closes
# between 0 and 60 ps) and for the derivative the 800 MHz level's 60 ps.
# The grade's hold margin is set from the gap at SS: the base read its
# worst hold end 7.7 ps better on the flow's extraction than on the
# sign-off's (scan_in[6], run 14), which the 8 ps margin barely covered.
# The grade and the derivative read the constraints again on parasitics.
# The derivative's setup repair aims at its goal plus the 10 ps margin:
# at 10 ps, the first layout kept two fwd1_ready ends 52.5 and 59.2 ps
# after extraction, each behind three hold buffers placed on estimates.
#
# The derivative is the 800 MHz block in 80% of the release's die at the
# same 1.6:1: 3,096 sites by 381 rows, a 171.504 x 107.190 um die, 58.0%
# utilization at the floorplan. Its placement density is no fixed figure:
# it is the fill of the rows by the movable cells at global placement,
# plus the headroom given here (global_place.tcl).
set level_settings {
  ancona_lsq {}
  ancona_lsq_g900 {
    setup_goal 0
    hold_margin 10
    hold_repair_setup_margin 0
    constraints_on_parasitics 1
  }
  ancona_lsq_compact {
    core_utilization 0.58
    frozen_core {3096 381}
    place_density {}
    place_density_headroom 0.08
    setup_margin 70
    hold_margin 10
    constraints_on_parasitics 1
  }
}
set flow_level $::env(LSQ_LEVEL)
if {![dict exists $level_settings $flow_level]} {
  error "settings: no level $flow_level"
}
dict for {name value} [dict get $level_settings $flow_level] {
  set $name $value
}
