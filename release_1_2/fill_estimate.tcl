# Timing with the fill's capacitance

source flow/settings.tcl
set_thread_count $::env(ESTIMATE_THREADS)
set case $::env(ESTIMATE_CASE)
set work $::env(ESTIMATE_DIR)
set step eco

# Extract once per case with its rules, then write each corner's parasitics with the sign-off spread
if {$::env(ESTIMATE_TASK) eq "extract"} {
    puts "fill estimate: extracting $case with $::env(ESTIMATE_RULES)"
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_db $build/$step.odb
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(ESTIMATE_RULES)
    write_spef $work/$case.nominal.spef

    set in [open $work/$case.nominal.spef]
    set nominal [read $in]
    close $in
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" text]} {
            error "fill estimate: the extracted parasitics have no capacitance unit of 1 PF"
        }
        set out [open $work/$case.$corner.spef w]
        puts -nonewline $out $text
        close $out
    }
    puts "fill estimate: wrote the parasitics of $case"
    exit
}

# Time one mode at one corner, alone in this session
set mode $::env(ESTIMATE_MODE)
set corner $::env(ESTIMATE_CORNER)
set corner_libs [dict create slow $slow_libs fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_kit/lib/${sram_master}_fast_1p32V_m55C.lib]]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $build/$step.odb
read_spef $work/$case.$corner.spef
set ::clock_tree_built 1
read_sdc constraints/galibier_wis.$mode.sdc

# Report the worst setup and hold slack over every path group, and their endpoints
set out [open $work/$case.$mode.$corner.csv w]
foreach {side delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "fill estimate: no $side path in $mode at $corner"
    }
    set slack [format %.3f [sta::time_sta_ui [$worst slack]]]
    set endpoint [get_full_name [$worst pin]]
    puts $out "$case,$mode,$corner,$side,$slack,$endpoint"
    puts "fill estimate: $case $mode $corner $side $slack ns at $endpoint"
}
close $out
