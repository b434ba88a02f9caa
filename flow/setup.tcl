# Kit and design set-up shared by the stages

set top whinchat_sopt
set build build/whinchat_sopt
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_lib $platform/lib/NLDM

# Read the technology and the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the corners
# LVT maps the logic and SLVT is there for repair. RVT gives the clock gates and the port drivers.
# Stages that repair hold set corners to {slow fast} before they source this file. The views also use typical.
if {![info exists corners]} { set corners slow }
define_corners {*}$corners
foreach corner $corners {
    set flavor [dict get {slow SS typical TT fast FF} $corner]
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_${group}_LVT_${flavor}_nldm_*]
        read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_${group}_SLVT_${flavor}_nldm_*]
    }
    read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_SEQ_RVT_${flavor}_nldm_*]
    read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_INVBUF_RVT_${flavor}_nldm_*]
    # The SRAM has a typical view only, used at every corner with the derate of the constraints
    read_liberty -corner $corner $kit_lib/fakeregfile_128x64.lib
}

# Read the flow settings
set flow_settings [dict create]
set file [open flow/config.mk]
foreach line [split [read $file] \n] {
    if {[regexp {^([A-Z0-9_]+)\s*=\s*(.*?)\s*$} $line -> name value]} { dict set flow_settings $name $value }
}
close $file
proc setting {name} {
    if {![dict exists $::flow_settings $name]} { error "flow setting $name is missing" }
    dict get $::flow_settings $name
}

# Read an optional setting
# The power measures of one level are switched on this way, and the default keeps every other level as it is.
proc setting_or {name default} {
    if {![dict exists $::flow_settings $name]} { return $default }
    dict get $::flow_settings $name
}

# Shared settings
set aspect 1.2
set channel 6.0
set site asap7sc7p5t
set signal_layers [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

# Bar cells that repair must not take
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}

# Find the unit of an instance from its name
# The first level of the name is the unit's instance, and rotator lanes carry their index.
# The core side of the configuration handshake joins no unit, so that its registers are placed near their
# loads in every unit rather than in the ring corner.
proc unit_of {name} {
    if {[string match {u_ring_interface.u_config_sink.*} $name]} { return other }
    if {[regexp {^[^.]*rotator[^.]*\.lanes\\?\[(\d+)\\?\]\.} $name -> lane]} { return lane$lane }
    if {[regexp {^[^.]*jones[^.]*\.broadcast\\?\[(\d+)\\?\]\.} $name -> lane]} { return lane$lane }
    foreach unit {jones_convert stokes_correlator kalman_tracker ring_interface delay_line} {
        set word [lindex [split $unit _] 0]
        if {[regexp "^\[^.\]*${word}\[^.\]*\\." $name]} { return $unit }
    }
    return other
}

# Keep repair off the spare cells
# Only sessions after the tree mark the spare flops, because the tree builder stops at a dont_touch flop.
proc keep_spares {} {
    if {![setting_or SPARE_CELLS 0]} return
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
    }
}
