# SETTINGS
set settings [dict create \
    OUT build/synth \
    PLATFORM build/platform/asap7 \
    TOP ancona_lsq \
    LQ_DEPTH 48 \
    SDC constraints/ancona_lsq_func.sdc \
    RTL [concat [lsort [glob -nocomplain rtl/*_pkg.sv]] [lsort [lsearch -all -inline -not [glob rtl/*.sv] *_pkg.sv]]] \
    THREADS 4]
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value] || ![dict exists $settings $key]} {
        error "synth.tcl: unknown word $word"
    }
    dict set settings $key $value
}
set out [dict get $settings OUT]
set platform [dict get $settings PLATFORM]
set top [dict get $settings TOP]
file mkdir $out

# Pinned thread count
set_thread_count [dict get $settings THREADS]

# LIBRARIES

# Slow corner only. LVT comes first and gives the units, SLVT follows for the late paths.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

# RVT is read only for the cells that the constraints and the RTL name (the port driver and the clock gate).
read_liberty -dont_use *_ASAP7_75t_R [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*]
read_liberty -dont_use *_ASAP7_75t_R [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*]

read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Cells barred from the netlist
# The only flops left are DFFHQNx1 to x3 in LVT, because layout swaps each of them for its SDFH twin.
# The platform bars the xp sizes, and clock gates come from the RTL alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
    DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_SL
    *_ASAP7_75t_R
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# WIRES

set lef_dir $platform/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeregfile_32x46.lef $lef_dir/fakeram_256x64.lef
source $platform/setRC.tcl

# REGISTERS

# Registers keep their RTL names and values, so the equivalence and RTL checks can pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL

if {$top eq "ancona_lsq"} {
    read_rtl -top $top -parameter LQ_DEPTH=[dict get $settings LQ_DEPTH] {*}[dict get $settings RTL]
} else {
    read_rtl -top $top {*}[dict get $settings RTL]
}
link_design $top

# CONSTRAINTS

# A unit on its own gets only the core clock.
if {$top eq "ancona_lsq"} {
    # The constraints take the level's periods and budgets by LSQ_LEVEL. A line
    # that fails in read_sdc only warns, so a missing level stops here.
    if {![info exists ::env(LSQ_LEVEL)]} {
        error "synth.tcl: LSQ_LEVEL names no level"
    }
    read_sdc -read_dir /opt/signoff [dict get $settings SDC]
} else {
    create_clock -name clk -period 1250 [get_ports clk]
    set_clock_uncertainty -setup 40 [all_clocks]
}

# SYNTHESIS

file delete -force $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v

# REPORTS

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 12 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
