# Galibier-WIS scan chain stitching

source flow/settings.tcl
load_step place_global
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks [dict keys $scan_chain_clocks]
set column_width 40.0

# Sort the scan flops by the clock that reaches them
set domain_of [dict create]
foreach clock $clocks {
    dict set flops $clock {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![dict exists $scan_twins [[$inst getMaster] getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of [$inst getName]]} {
            error "scan stitch: [$inst getName] is reached by [dict get $domain_of [$inst getName]] and $clock"
        }
        dict set domain_of [$inst getName] $clock
        dict lappend flops $clock $inst
    }
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
        error "scan stitch: no functional clock reaches [$inst getName]"
    }
}

# Find synchroniser first stages: the ends of crossings, the flops that load a constant, and stage 0
# of every synchroniser by name
set first_stages [dict create]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1] {
            dict set first_stages [[sta::sta_to_db_inst [[$path pin] instance]] getName] crossing
        }
    }
}
foreach name [dict keys $domain_of] {
    if {[regexp {stage\\?\[0\\?\]} $name]} {
        dict set first_stages $name named
    }
    set driver [[[$block findInst $name] findITerm D] getNet]
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            dict set first_stages $name constant
        }
    }
}
puts "scan stitch: [dict size $first_stages] synchroniser first stages found"

# Take the chain count of each domain from the settings, which the constraints follow
set chains_of [dict create {*}$scan_chain_clocks]
if {[tcl::mathop::+ {*}[dict values $chains_of]] != $scan_chains} {
    error "scan stitch: the settings share out [tcl::mathop::+ {*}[dict values $chains_of]] chains instead of $scan_chains"
}

# Tell whether a flop's D input comes from a macro output, through buffers and inverters only
proc loads_macro_data {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return 1
        }
        if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
            return 0
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
    }
    return 0
}

# Order flops by column from west to east, snaking north and south
proc snake_key {inst column_width dbu} {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $dbu / $column_width)}]
    list $column [expr {$column % 2 ? -$y : $y}]
}

# Cut each domain into slices from west to east, one chain a slice
set chain_index 0
set chain_report [open $build/scan_chains.tsv w]
puts $chain_report "chain\tclock\tposition\tinstance"
foreach clock $clocks {
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
    set count [dict get $chains_of $clock]
    set length [expr {int(ceil(double([llength $by_x]) / $count))}]
    for {set slice 0} {$slice < $count} {incr slice} {
        set members [lrange $by_x [expr {$slice * $length}] [expr {($slice + 1) * $length - 1}]]
        set keyed [lmap inst $members {list {*}[snake_key $inst $column_width $dbu] $inst}]
        set chain [lmap item [lsort -command {apply {{a b} {
            if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
            expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1]}
        }}} $keyed] {lindex $item 2}]

        # Move the last ordinary flop to the end, so that no chain ends on a first stage
        # A flop that loads macro read data holds an unknown value after reset, so it would leave scan_out unknown
        # in functional mode. Such flops are passed over too.
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
            set candidate [lindex $chain $last]
            if {![dict exists $first_stages [$candidate getName]] && ![loads_macro_data $candidate]} {
                break
            }
        }
        if {$last < 0} {
            error "scan stitch: chain $chain_index holds only synchroniser first stages"
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]

        # Connect scan_in, the flops in order and scan_out
        set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
            $scan_in connect $previous
        }
        set position 0
        foreach inst $chain {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
            puts $chain_report "$chain_index\t$clock\t$position\t[$inst getName]"
            incr position
        }
        set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
        set tied [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous

        # Remove the tie cell that held scan_out low once nothing else reads it
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            set readers [lmap iterm [$tied getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![llength $readers]} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
        puts [format "scan stitch: chain %2d on %-7s %5d flops, from %s to %s" $chain_index $clock \
            [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr chain_index
    }
}
close $chain_report

save_step stitch
