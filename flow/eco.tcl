# ============================================================================
# eco.tcl
# Last timing and electrical fixes on the routed database
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

load_stage_corners 5_2_droute
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

proc read_extracted {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

read_extracted $build/5_2_droute.spef
report_corner_slack $build/reports/5_3_slack_before.rpt
report_sram_clocks  $build/reports/5_3_sram_clocks_before.rpt

set misses 0
foreach corner {slow fast} {
    foreach delay {max min} {
        if {[sta::worst_slack_scene [sta::find_scene $corner] $delay] < 0} {
            incr misses
        }
    }
}
# Fanout is left to report_check_types, because its counter crashes here
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO: $misses corner checks with negative slack, $electrical electrical violations"

# ----------------------------------------------------------------------------
# Clock chains in one step
# ----------------------------------------------------------------------------

# New nets cannot be measured before they are routed, so every chain is
# planned at once from the extracted arrivals: the reg_clk chain, the chain
# of each SRAM subtree, and each SRAM trim less what its group's chain moves.
# Each plan entry is a clock pin, a chain prefix and a new length.
proc chain_length {prefix} {
    for {set count 0} {[$::block findInst ${prefix}_$count] ne "NULL"} {incr count} {}
    return $count
}

proc planned_length {prefix lag tolerance} {
    set count [chain_length $prefix]
    if {abs($lag) <= $tolerance} {
        return $count
    }
    expr {max(0, $count + round($lag / $::env(BALANCE_STAGE)))}
}

proc plan_clock_chains {} {
    set plan {}
    set net [[$::block findBTerm reg_clk] getNet]
    while {1} {
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {![string match reg_clk_delay_* [[$load getInst] getName]]} break
        set net [[[$load getInst] findITerm X] getNet]
    }
    set count [planned_length reg_clk_delay [reg_clk_lag] $::env(BALANCE_TOLERANCE)]
    if {$count != [chain_length reg_clk_delay]} {
        lappend plan [list [[$load getInst] getName]/A reg_clk_delay $count]
    }

    set ::targets [sram_targets]
    dict for {side names} [sram_groups] {
        set prefix sram_clock_delay_$side
        set before [chain_length $prefix]
        set count  [planned_length $prefix [group_lag $names] $::env(SRAM_CLOCK_TOLERANCE)]
        set shift  [expr {($count - $before) * $::env(BALANCE_STAGE)}]
        if {$count != $before} {
            lappend plan [list clkbuf_0_sram_clock_$side/A $prefix $count]
        }
        foreach name $names {
            set buffer [[[[[[$::block findInst $name] findITerm A_CLK] getNet] getFirstOutput] getInst] getName]
            set before [chain_length ${buffer}_trim]
            set count  [planned_length ${buffer}_trim [expr {[sram_lag $name] - $shift}] $::env(SRAM_CLOCK_TOLERANCE)]
            if {$count != $before} {
                lappend plan [list $buffer/A ${buffer}_trim $count]
            }
        }
    }
    return $plan
}

# ----------------------------------------------------------------------------
# ECO round
# ----------------------------------------------------------------------------

# Pins and places of every net before the round, to find the nets whose
# wiring must go
proc net_signatures {} {
    set signatures [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# One round: the clock chains are planned on the extracted arrivals and set,
# the extraction is read again over a placement estimate for the new chain
# nets, and the repair runs. Only new and resized cells may move during legalization.
set before [net_signatures]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

set plan [plan_clock_chains]
puts "ECO: [llength $plan] clock chains to change"
set round [expr {$::env(ECO_ROUND) && ($misses || $electrical || [llength $plan])}]
if {!$::env(ECO_ROUND)} {
    puts "ECO: round off (ECO_ROUND = 0), the routed database is kept as it is"
}
global_route -start_incremental
if {$round} {
    if {[llength $plan]} {
        # The chain stages estimate each new net on placement parasitics
        estimate_parasitics -placement
        foreach entry $plan {
            lassign $entry pin prefix count
            lassign [split $pin /] inst_name pin_name
            puts [format "ECO: %-28s %2d to %2d buffers" $prefix [chain_length $prefix] $count]
            set_delay_chain [[$block findInst $inst_name] findITerm $pin_name] $prefix $count $::env(BALANCE_BUFFER)
        }
        # A placement estimate after the edits clears the estimator's state
        # (EST-0104 in repair_design otherwise); the extracted parasitics
        # then replace it on every net that the edits left alone
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $build/5_2_droute.spef
        }
    }
    repair_design
    repair_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -repair_tns 100 -verbose
    detailed_placement
}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental -congestion_report_file $build/reports/5_3_congestion.rpt

if {$round} {
    # The router keeps the wires of untouched nets and routes the rest
    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr rerouted
        }
    }
    puts "ECO: $rerouted nets to route again"

    # The router reads a stored path that ends in an extended point (stubs to
    # SRAM and port pins) as a diagonal wire and stops (DRT-1010 on 77 nets of
    # the first full pass), so those nets are routed again as well
    set extended 0
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        while {[set op [$decoder next]] != 12} {
            # 5: a point with an extension, 12: the end of the wire
            if {$op == 5} {
                odb::dbWire_destroy $wire
                incr extended
                break
            }
        }
    }
    puts "ECO: $extended nets with extended points to route again"

    set route_args [list -output_drc $build/reports/5_3_route_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 \
            -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_args
    }
    check_antennas -report_file $build/reports/5_3_antennas.rpt
    check_placement -verbose
    global_connect
}

save_stage 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$round} {
    read_extracted $build/5_3_eco.spef
}
report_corner_slack $build/reports/5_3_slack.rpt
report_sram_clocks  $build/reports/5_3_sram_clocks.rpt
set report $build/reports/5_3_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
