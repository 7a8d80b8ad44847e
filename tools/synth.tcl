# gatesyn script: RTL to a flat netlist of approved cells

foreach {key value} $argv {
    set setting($key) $value
}
foreach key {top files includes sdc approved out threads} {
    if {![info exists setting($key)]} {
        error "synth.tcl: missing word $key"
    }
}
set out $setting(out)
set_thread_count $setting(threads)

proc read_list {path} {
    set stream [open $path]
    set words {}
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend words $line
        }
    }
    close $stream
    return $words
}

# slow corner; the first library sets the units, so the memory comes last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set memory RM_IHPSG13_1P_512x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${memory}_slow_1p08V_125C.lib

# Without LEF the estimate falls back on the wire-load model, which more than
# doubles the buffering of a block this size.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/${memory}.lef

# approved cells only
set approved [read_list $setting(approved)]
if {[llength $approved] == 0} {
    error "synth.tcl: $setting(approved) is empty"
}
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $approved && $name ne $memory} {
        lappend barred $name
    }
}
set_dont_use $barred
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written
# The sign-off comparison with the RTL pairs registers by name and value, so
# none may be dropped, joined or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Each unit keeps its own cells for the report, while logic is still optimised
# across the borders.
set_keep_hierarchy -all -across

# design
set includes {}
foreach folder [read_list $setting(includes)] {
    lappend includes -include $folder
}
read_rtl -top $setting(top) {*}$includes {*}[read_list $setting(files)]
read_sdc -read_dir /opt/signoff $setting(sdc)

# Clock gates stay even where an enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $clock_gates] == 0} {
    error "synth.tcl: no sg13g2_slgcp_1 in the design"
}
set_dont_touch $clock_gates

# A late derate 5% over the layout's one met more clocks after layout for
# about 1% of area.
set_layout_estimate -figures {derate 0.05}

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/timing.txt
report_check_types > $out/electrical.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$setting(top).v
