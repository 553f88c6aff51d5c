# DESIGN
set design fragment_engine
set build_dir build/$design
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set netlist build/$design/synth/$design.v
if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
}
set sdc_files {constraints/fragment_engine.sdc}
set modes {func shift bist}
set thread_count 8

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_flavours {L SL R}                    ;# all read, so that any netlist links
set corner SS
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}   ;# LVT is the base flavour
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# FLOORPLAN
set utilization 0.53                        ;# cells and macros over the core
set aspect_ratio 1.5                        ;# core height over width
set core_space 2.16                         ;# core to die, a multiple of the M4 pitch and the row height
set template_channel 9.0                    ;# between the pin edges of a facing template pair
set template_row_gap 0.48                   ;# ten M4 pitches between the two template rows
set header_channel 18.0
set state_gap 10.0                          ;# between the two state macros, where the pacer pins enter
set macro_halo 1.0                          ;# rows kept off every macro edge
set mouth_depth 6.0                         ;# soft blockage under each template channel
set edge_strip_min 14.0                     ;# narrower strips beside a macro band take no cells
set signal_layers {M2 M7}                   ;# M1 holds only cell pins and rails
set clock_layers {M4 M7}

# POWER GRID
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 1.2}
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
set macro_strap_offset 1.0
set cut_pitch_m6_m7 {0.08 0.08}             ;# the drawn V6 rule wants 45 nm between cuts
set cut_pitch_m8_m9 {0.114 0.114}           ;# V8 cuts at the default pitch break the GDS check
set tap_distance 25                         ;# the rule allows 30 um to a tap
set macro_power_mw 3.0                      ;# each macro at full rate, an estimate
set ir_activity 0.2                         ;# toggles per clock cycle on every net
set ir_supply 0.63                          ;# the slow corner, whose cell powers are used

# PINS
set pin_layers_east_west {M4 M6}
set pin_layers_north_south {M5 M7}
set pin_strap_clearance 0.2                 ;# kept between a pin and a strap of its layer

# PLACEMENT
set place_density 0.60
set place_dont_use {*_ASAP7_75t_SL}         ;# placement meets the clock in LVT
set scan_swap_script flow/scan_swap.tcl
set scan_stitch_script flow/scan_stitch.tcl
