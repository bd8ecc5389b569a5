# DESIGN
set design hemstitch_rrs
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_tags {L R}                                ;# LVT first, RVT second, no SLVT
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
proc cell_lef {vt} { return $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
set cell_lefs [lmap vt $vt_tags { cell_lef $vt }]
set payload_master fakeram7_256x256
set regfile_master fakeregfile_128x64
set macro_lefs [list $platform_dir/lef/$payload_master.lef $platform_dir/lef/$regfile_master.lef]

proc corner_libs {corner} {
    set code [dict get {ss SS tt TT ff FF} $corner]
    set libs {}
    foreach vt $::vt_tags {
        set flavour [dict get {L LVT R RVT SL SLVT} $vt]
        lappend libs $::lib_dir/asap7sc7p5t_AO_${flavour}_${code}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${code}_nldm_220122.lib.gz \
            $::lib_dir/asap7sc7p5t_OA_${flavour}_${code}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${code}_nldm_211120.lib.gz \
            $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${code}_nldm_220123.lib
    }
    # The macros have typical views only, so every corner reads them; the SDC derates them.
    lappend libs $::lib_dir/$::payload_master.lib $::lib_dir/$::regfile_master.lib
    return $libs
}

# CELL CHOICE
# Flops with a Q output (DFFHQx4, DFFLQx4) have no scan twin, and scan flops are put in by the flow.
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set pnr_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}
# Every macro input needs 50 ps of hold, which one delay cell gives where it takes several buffers, so the
# delay cells are freed from the weak cells' bar.
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tap_master TAPCELL_ASAP7_75t_R
set port_driver BUFx2_ASAP7_75t_R
set slvt_max_pct 15.0                            ;# leaves the B0 swaps room below the specification's 25%

# CONSTRAINTS
set sdc_func flow/constraints/func.sdc
set sdc_shift flow/constraints/shift.sdc

# FLOORPLAN
set utilization 0.45                             ;# of the synthesized netlist; the specification's 62% does not route (run r15)
set aspect 4.0
set macro_halo 1.0                               ;# rows kept back from every macro edge
set pin_keepout 0.0                              ;# um of cell-free strip in front of each register file's pins
set min_row 14.0                                 ;# shorter rows beside a macro get no tap
set payload_channel 20.0                         ;# shared pin channel of a bank
set north_band_min 25.0
set row_channel 65.0                             ;# cell rows between the register files and the payload row
set west_end_min 30.0
set middle_min 170.0                             ;# free span between the register-file halves
set pick_density 0.50                            ;# local density of the fenced pick cluster
set pick_tall 1                                  ;# 1: the pick cluster spans the south band and the row channel
set payload_split 1                              ;# 1: payload banks 0-3 at the west strip, an open column in the middle
# PLACEMENT
set place_density 0.50                           ;# global placement's target density
set routability_driven 1                         ;# 1: global placement inflates cells where routing estimates congestion
set slice_cap_percent 35                         ;# cell density cap over context slices 2 and 3 and the rows above them; 0: none

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# TIMING REPAIR
set clock_estimate_layer M5                      ;# the platform's default clock estimate is far above M5's
set hold_margin 10.0                             ;# ps, flat timing of the extracted layout reads hold a little worse
set area_per_period 20.0                         ;# percent of cell area that repairs may spend for 1% of period
set repair_harder 1                              ;# 1: repairs close the ends within reach and run more rounds
set estimate_by_rules 1                          ;# 1: estimates before routing foretell the extraction rules
set clone_clock_gates 0                          ;# 1: the tree builder may copy clock gates beside their registers
set useful_skew 0.0                              ;# ps that the tree may skew registers on purpose where paths gain
set max_wire_length 120                          ;# um of the longest unbuffered wire before routing; 0: no limit

# SCAN
set scan_max_chain 1500
set scan_excluded {u_reset_sync_core.* u_reset_sync_timer.*}
set scan_never_last {u_timer.u_sync.*}
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_twins {DFFHQN SDFH DFFLQN SDFL}

# STUDIES
# Studies set these from the environment or make's command line (UTILIZATION=0.5 and so on).
foreach {setting name} {utilization UTILIZATION aspect ASPECT row_channel ROW_CHANNEL north_band_min NORTH_BAND_MIN pick_density PICK_DENSITY payload_split PAYLOAD_SPLIT pick_tall PICK_TALL pin_keepout PIN_KEEPOUT
    place_density PLACE_DENSITY routability_driven ROUTABILITY_DRIVEN area_per_period AREA_PER_PERIOD
    repair_harder REPAIR_HARDER estimate_by_rules ESTIMATE_BY_RULES clone_clock_gates CLONE_CLOCK_GATES
    useful_skew USEFUL_SKEW max_wire_length MAX_WIRE_LENGTH slice_cap_percent SLICE_CAP_PERCENT} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { set $setting $::env($name) }
}
