# Layout settings

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(FLOW_SDC)
set top lce
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
# Setup is timed at SS and hold at SS and FF, as sign-off times them. The
# ECO stage adds TT, sign-off's third corner. The SRAM macros have one view,
# which serves every corner.
set corners {slow SS typical TT fast FF}
set layout_corners {slow fast}
foreach {corner pvt} $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            # The oldest file of each group, where the kit ships two
            lappend files [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_*.lib*]] 0]
        }
    }
    foreach macro $macro_masters {
        lappend files $platform/lib/NLDM/$macro.lib
    }
    dict set liberty_files $corner $files
}

# Cells the layout may not add
# SDF* stay barred because every scan flop is put in by the swap, by name.
# The fractional drives stay barred as the platform bars them, except the
# hold delay cells, which pad a hold path in one cell where buffers take
# several.
set dont_use_cells {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Floorplan
# Both revisions share one die width and the place of every west, east and
# south pin. The short revision gives the top 4% of the base height along
# its north edge, and its core is narrowed to about 58% use. Both outlines
# are derived in the specification's floorplan section.
set site asap7sc7p5t
set site_width 0.054
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set base_die_height 233.28
set outlines {
    base  {die {0 0 462.24 233.28} core {2.16 2.16 460.08 231.12} utilization 0.53}
    short {die {0 0 462.24 223.92} core {10.80 2.16 451.44 220.32} utilization 0.58}
}
if {![dict exists $outlines $variant]} {
    error "No outline for revision $variant"
}
set die_area [dict get $outlines $variant die]
set core_area [dict get $outlines $variant core]
set target_utilization [dict get $outlines $variant utilization]
set utilization_tolerance 0.01
# The core's edges sit on multiples of 2.16 um from the origin, where the
# 0.27 um rows and the 0.048 um M4 tracks meet, so macros flush with them
# stay on track.
set outline_step 2.16
set core_margin 2.16

# Macro rows
# Facing pairs share a channel for their pin escapes and hold buffers.
set channel_width 7.0
set macro_halo_x 1.0
set macro_halo_y 2.0
# The transaction table sits in the band, west of the middle.
set slot_table_x_share 0.40

# Pins
# No west or east pin may stand above 90.2% of the base die height, which
# keeps them out of the top 6% of the short revision's edge too. West and
# east pins sit at the same heights in both revisions.
set side_pin_limit_share 0.902
set side_pin_edge_share 0.94
# West and east pins alternate between M4 and M6 and stay below 90% of the
# base die height, inside the 90.2% bound with a margin of a track or two.
set side_pin_layers {M4 M6}
set side_pin_top_share 0.900
set side_pin_bottom_gap 4.0
set north_south_pin_layer M5
set south_pin_pitch 1.296

# Port registers
# Registers that a west, east or lookup port drives, or that drive one, are
# held to a strip this deep along their edge.
set port_strip_depth 20.0

# Scan chains
set scan_chain_limit 500
# The first 108 chains' pins sit east of core_clk at the pitch they were placed
# at. Later chains' pins continue west of the register pins, so that every
# earlier pin keeps its place.
set south_scan_east 108
# repair_design buffers scan_en by slew, and the check holds each net of its
# tree to this many loads, which an unbuffered enable exceeds by far.
set scan_enable_fanout 128
set scan_out_buffer BUFx2_ASAP7_75t_R

# Power grid
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 5.400
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.800
set m7_width 0.544
set m7_spacing 0.544
set m7_pitch 10.800
set m7_first_x 4.160
# V6 cuts at 78 nm keep the deck's 45 nm spacing between them.
set m6_m7_cut_pitch {0.078 0.078}
set macro_grid_halo 1.0
set slot_table_m5_pitch 0.900

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.60

# Clock trees
# The platform prices clock wires at 51 ohm/um, while M5, on which the trunks
# run, has 19. SLVT buffers up to x24 and a 60 ps slew at SS, about 40 ps at
# typical, bring core_clk's insertion delay near 300 ps (run record "Hold
# cells by class").
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_sink_slew 80
set clock_max_slew 60
set clock_delay_buffer BUFx4_ASAP7_75t_R
set clock_delay_step 20

# Hold repair
# Every repair pads only the ends that miss its margin, since by default it
# also pads ends that meet hold narrowly, thousands of them. Sign-off read
# hold at the ingest ports about 15 ps worse than the layout's own timing
# (run record "Hold cells by class"), so the registers behind the inputs get
# that much more hold uncertainty in the layout. The scan inputs need it too:
# in shift, sign-off missed hold by up to 5.1 ps from scan_in to the first
# flop of a chain. The repairs on routed wires keep 3 ps in hand elsewhere.
set hold_margin 0
set routed_hold_margin 3
set port_hold_margin 15
set clock_hold_uncertainty 8
set port_hold_inputs {ing_* cpl_* lkp_* log_* home_* pt_* csr_* scan_in*}

# Setup repair on routed wires
# Sign-off read setup 3.4 ps better than the layout's extraction at commit
# db6c01f. The routed repair keeps 10 ps in hand, for the short revision's
# denser rows.
set routed_setup_margin 10

# Detailed routing
set route_iterations 64
# Each threshold voltage has its own implant, so each gets fillers of its
# own. Decap cells stay out, since put in after routing they can break the
# spacing to the wires.
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
