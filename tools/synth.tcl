# Synthesis of whinchat_sopt

# Arguments: output folder, then the RTL files
set out [lindex $argv 0]
set sources [lrange $argv 1 end]
set top whinchat_sopt
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 8

# Read the slow corner, LVT for mapping
# The standard cells come first because the first library sets the time unit (ps).
foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/asap7sc7p5t_${group}_LVT_SS_nldm_*]
}

# Read the RVT clock gate and port drivers
# The RTL instantiates ICGx1_ASAP7_75t_R and the constraints name RVT buffers as drivers,
# so these two libraries are read and barred from mapping below.
read_liberty [glob $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_*]
read_liberty [glob $kit/asap7sc7p5t_INVBUF_RVT_SS_nldm_*]
read_liberty $kit/fakeregfile_128x64.lib

# Bar cells without a scan twin and the RVT cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use {ICGx1_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}

# Keep every register of the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Group the cells by module
# Logic is still optimized across the borders, but every cell keeps its module's path in its name,
# which the floorplan uses to place each unit in its region.
set_keep_hierarchy -all -across

# Tie constants with the LVT tie cells
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Read the design and the functional constraints
# LANES in the environment sets the lane count of a trial build, and the built block keeps the RTL's.
set parameters {}
if {[info exists ::env(LANES)]} {
    lappend parameters -parameter LANES=$::env(LANES)
}
read_rtl -top $top -include rtl {*}$parameters {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Keep every clock gate
# A gate whose enable is tied high would become a wire, and every leaf of the tree must sit behind one gate.
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*_ASAP7_75t_R}]

# Build for the clock
# A level's flow settings may ask for another goal or effort (SYNTH_GOAL, SYNTH_EFFORT). gatesyn meets the
# clock first under either, and the goal area maps the paths with slack for area.
set goals {}
if {[file readable flow/config.mk]} {
    set file [open flow/config.mk]
    foreach line [split [read $file] \n] {
        if {[regexp {^SYNTH_(GOAL|EFFORT)\s*=\s*(\S+)\s*$} $line -> name value]} {
            dict set goals -[string tolower $name] $value
        }
    }
    close $file
}
if {[dict size $goals]} { puts "synthesize with [dict get $goals]" }
synthesize -stages $out/stages {*}$goals

# Write the netlist and reports
write_netlist -flat -paths $out/synth.v
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 5
