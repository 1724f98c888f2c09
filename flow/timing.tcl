# ============================================================================
# timing.tcl
# Corners, clock balance and timing reports after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Kit at two corners
# ----------------------------------------------------------------------------

proc read_layouts {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Slow and fast corners of cells and SRAMs, for every stage from the clock
# tree on, so that hold is repaired where it is tightest for each path
proc read_kit_corners {} {
    read_layouts
    define_corners slow fast
    read_liberty -corner slow $::env(SLOW_LIB)
    foreach lib $::env(MACRO_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    read_liberty -corner fast $::env(FAST_LIB)
    foreach lib $::env(MACRO_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

proc load_stage_corners {name} {
    read_kit_corners
    read_db $::build/$name.odb
}

# The platform's wire parasitics, with clock nets estimated on the upper
# layers that global routing gives them
proc set_wire_parasitics {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Worst and total negative slack of setup and hold at each corner, one line
# each, written to the report and the log
proc report_corner_slack {report} {
    set stream [open $report w]
    puts $stream [format "%-6s %-6s %10s %10s %10s" corner check wns_ns tns_ns violators]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            set total 0.0
            set count 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner \
                              -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
                set total [expr {$total + [get_property $path slack]}]
                incr count
            }
            foreach path [find_timing_paths -path_delay $delay -scenes $corner] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set line [format "%-6s %-6s %10.3f %10.3f %10d" $corner $check $worst $total $count]
            puts $stream $line
            puts "slack $line"
        }
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Nets below a clock pin through tree buffers, and through clock gates too
# when gated is set
proc clock_nets {port gated} {
    set block [ord::get_db_block]
    set nets  {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
            } elseif {$gated && [string match sg13g2_slgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } else {
                continue
            }
            if {$output eq "NULL"} continue
            lappend nets $output
            lappend queue $output
        }
    }
    return $nets
}

proc sink_count {net} {
    expr {[llength [$net getITerms]] - 1}
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Mean of early and late clock arrival of the rising edge at a pin, in ns,
# at one corner, as the SDC's port budgets measure it
proc arrival {pin_name corner} {
    sta::worst_slack_cmd max
    set pin   [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    expr {[dict get $times core_clk $corner] * 1e9}
}

# Clock pins of the registers that launch into an SRAM or capture its read
# data. The cones are traced once a session, because tracing is slow and the
# registers stay the same.
proc partner_clock_pins {name} {
    if {[info exists ::partner_cache($name)]} {
        return $::partner_cache($name)
    }
    set inputs {}
    foreach pin [get_pins $name/A_*] {
        set pin_name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input" &&
            $pin_name ni {A_CLK A_DLY} && ![string match A_BIST* $pin_name]} {
            lappend inputs $pin
        }
    }
    set cells [concat \
        [get_fanin  -to   $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat]]
    set clock_pins {}
    foreach cell $cells {
        if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
            lappend clock_pins [get_full_name $cell]/CLK
        }
    }
    set ::partner_cache($name) [lsort -unique $clock_pins]
}

# SRAM clock arrival against the mean of its registers at both corners,
# after the mean register arrival of both clocks
proc report_sram_clocks {report} {
    set stream [open $report w]
    foreach clock {core_clk reg_clk} {
        puts $stream [format "%-8s mean register arrival %8.3f slow %8.3f fast" $clock \
            [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
    }
    puts $stream [format "%-46s %5s %8s %8s %8s %8s %8s %8s" sram regs \
        slow_ns regs_ns early_ns fast_ns regs_ns early_ns]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set pins [partner_clock_pins $name]
        set line [format "%-46s %5d" $name [llength $pins]]
        foreach corner {slow fast} {
            set times [lmap pin $pins {arrival $pin $corner}]
            set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set sram  [arrival $name/A_CLK $corner]
            append line [format " %8.3f %8.3f %8.3f" $sram $mean [expr {$mean - $sram}]]
        }
        puts $stream $line
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Delay chains on clock nets
# ----------------------------------------------------------------------------

# Sets the chain of buffers named PREFIX_N in front of a clock pin to count
# buffers: new ones go beside the chain, or at the location given or the pin
# for the first, and the last ones come off first. Only the nets that change
# are estimated again.
proc set_delay_chain {iterm prefix count cell {location {}}} {
    set block [ord::get_db_block]
    set chain {}
    for {set index 0} {[$block findInst ${prefix}_$index] ne "NULL"} {incr index} {
        lappend chain [$block findInst ${prefix}_$index]
    }
    if {[llength $chain]} {
        set location [[lindex $chain end] getLocation]
    } elseif {![llength $location]} {
        set location [[$iterm getInst] getLocation]
    }
    lassign $location x y
    set changed [list [[$iterm getNet] getName]]
    while {[llength $chain] > $count} {
        set last  [lindex $chain end]
        set chain [lrange $chain 0 end-1]
        set feed  [[$last findITerm A] getNet]
        set net   [[$last findITerm X] getNet]
        odb::dbInst_destroy $last
        $iterm disconnect
        odb::dbNet_destroy $net
        $iterm connect $feed
        set changed [list [$feed getName]]
    }
    while {[llength $chain] < $count} {
        set index [llength $chain]
        set feed  [$iterm getNet]
        set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
        # The net takes a name of its own: a net named as an instance is read
        # as that instance's pin in a SPEF (STA-1652) and is not allowed in
        # one Verilog module
        set net   [odb::dbNet_create $block ${prefix}_${index}_net]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $feed
        [$inst findITerm X] connect $net
        $iterm disconnect
        $iterm connect $net
        lappend chain $inst
        lappend changed [$feed getName] [$net getName]
    }
    foreach name [lsort -unique $changed] {
        if {[$block findNet $name] ne "NULL"} {
            est::estimate_parasitic_net [get_nets $name]
        }
    }
    llength $chain
}

# Lengthens or shortens a delay chain until measure, a command that returns
# how much later the pin should be clocked in ns, is within tolerance
proc balance_delay_chain {iterm prefix cell measure tolerance {location {}}} {
    set block [ord::get_db_block]
    for {set count 0} {[$block findInst ${prefix}_$count] ne "NULL"} {incr count} {}
    set late  [{*}$measure]
    set stage 0.1
    for {set round 0} {$round < 5} {incr round} {
        puts [format "%s: %2d buffers, %6.3f ns to add" $prefix $count $late]
        if {abs($late) <= $tolerance} break
        set next [expr {max(0, $count + round($late / $stage))}]
        if {$next == $count} break
        set before $late
        set added  [expr {$next - $count}]
        set count  [set_delay_chain $iterm $prefix $next $cell $location]
        set late   [{*}$measure]
        if {$before != $late} {
            set stage [expr {max(0.02, ($before - $late) / $added)}]
        }
    }
    return $count
}

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# How much later reg_clk must reach its registers, by the mean arrivals at
# the slow corner that the SDC's port budgets use
proc reg_clk_lag {} {
    expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival reg_clk slow]}
}

# The chain in front of the root of the reg_clk tree, sized for reg_clk_lag
proc balance_reg_clk {location} {
    set net [[[ord::get_db_block] findBTerm reg_clk] getNet]
    while {1} {
        set load [lindex [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
        if {![string match reg_clk_delay_* [[$load getInst] getName]]} break
        set net [[[$load getInst] findITerm X] getNet]
    }
    balance_delay_chain $load reg_clk_delay $::env(BALANCE_BUFFER) reg_clk_lag \
        $::env(BALANCE_TOLERANCE) $location
}

# SRAMs of the north field and of the south row, by the middle of the core
proc sram_groups {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend groups [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}] [$inst getName]
    }
    return $groups
}

# Clock arrival that each SRAM must have: the mean of its registers less
# SRAM_CLOCK_EARLY
proc sram_targets {} {
    set targets [dict create]
    dict for {side names} [sram_groups] {
        foreach name $names {
            set times [lmap pin [partner_clock_pins $name] {arrival $pin slow}]
            dict set targets $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $::env(SRAM_CLOCK_EARLY)}]
        }
    }
    return $targets
}

proc sram_error {name} {
    expr {[arrival $name/A_CLK slow] - [dict get $::targets $name]}
}

# How much later a group's subtree should be clocked: its latest SRAM is
# brought to a lead of SRAM_CLOCK_EARLY plus the tolerance, and the others
# are trimmed one by one
proc group_lag {names} {
    set latest [tcl::mathfunc::max {*}[lmap name $names {sram_error $name}]]
    expr {-$latest - $::env(SRAM_CLOCK_TOLERANCE)}
}

proc sram_lag {name} {
    expr {-[sram_error $name]}
}

# The chain in front of each SRAM subtree, then the trim chain in front of
# each SRAM's own buffer, on the present parasitics
proc balance_sram_clocks {} {
    set block [ord::get_db_block]
    set ::targets [sram_targets]
    dict for {side names} [sram_groups] {
        set root [$block findInst clkbuf_0_sram_clock_$side]
        if {$root eq "NULL"} {
            error "the $side SRAM subtree has no root buffer clkbuf_0_sram_clock_$side"
        }
        balance_delay_chain [$root findITerm A] sram_clock_delay_$side $::env(BALANCE_BUFFER) \
            [list group_lag $names] $::env(SRAM_CLOCK_TOLERANCE)
        foreach name $names {
            set buffer [[[[$block findInst $name] findITerm A_CLK] getNet] getFirstOutput]
            balance_delay_chain [[$buffer getInst] findITerm A] [[$buffer getInst] getName]_trim \
                $::env(BALANCE_BUFFER) [list sram_lag $name] $::env(SRAM_CLOCK_TOLERANCE)
        }
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics as sign-off reads them
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the database it runs on, so it
# runs in a session of its own on a stored copy (flow/extract.tcl), with the
# cut resistances of the technology LEF. The raw SPEF is read at each corner
# with its capacitance unit scaled as the sign-off timing scales it: 1.12 at
# the slow corner (max RC) and 0.88 at the fast corner (min RC).
proc read_extracted {odb spef} {
    set ::env(EXTRACT_ODB)  $odb
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec openroad -threads 1 -no_init -exit flow/extract.tcl >& [file rootname $spef].log} message]} {
        error "extraction of $odb failed, see [file rootname $spef].log: $message"
    }
    foreach {corner scale} $::env(RC_CORNER_SCALES) {
        set scaled [file rootname $spef]_$corner.spef
        set in  [open $spef]
        set out [open $scaled w]
        set done 0
        while {[gets $in line] >= 0} {
            if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
                set line "*C_UNIT [expr {$unit * $scale}] $name"
                set done 1
                puts $out $line
                fcopy $in $out
                break
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$done} {
            error "$spef has no *C_UNIT line"
        }
        read_spef -corner $corner $scaled
    }
}

# ----------------------------------------------------------------------------
# Register tree balance
# ----------------------------------------------------------------------------

# Earliest and latest slow-corner arrival at the register clock pins below
# each net of a tree, through buffers and clock gates; SRAM pins are left out
proc subtree_ranges {net} {
    set low  ""
    set high ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp_* $name]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lassign [subtree_ranges $output] child_low child_high
            if {$child_low eq ""} continue
            dict set ::tree_range $inst [list $child_low $child_high]
            set times [list $child_low $child_high]
        } else {
            set time  [dict get $::tree_times "[$inst getName]/[[$iterm getMTerm] getName]"]
            set times [list $time $time]
        }
        foreach time $times {
            if {$low eq ""  || $time < $low}  { set low $time }
            if {$high eq "" || $time > $high} { set high $time }
        }
    }
    list $low $high
}

# Delay chains in front of the highest tree buffers or clock gates whose
# whole subtree arrives before low and still ends before high once delayed
proc plan_tree_delays {net low high} {
    set plan {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::tree_range $inst]} {
            lassign [dict get $::tree_range $inst] child_low child_high
        } elseif {[dict exists $::tree_times $pin]} {
            # A register that the tree builder hung on a trunk net
            set child_low  [dict get $::tree_times $pin]
            set child_high $child_low
        } else {
            continue
        }
        if {$child_low >= $low} continue
        set shift [expr {min($low - $child_low, $high - $child_high)}]
        if {$shift >= 0.75 * $::env(TREE_BALANCE_STAGE)} {
            lappend plan [list $inst $shift]
        } elseif {[dict exists $::tree_range $inst]} {
            lappend plan {*}[plan_tree_delays [[$inst getFirstOutput] getNet] $low $high]
        }
    }
    return $plan
}

# Window of width below the given percentile of the core_clk register
# arrivals (ns)
proc tree_window {percentile width} {
    set root  [[[ord::get_db_block] findBTerm core_clk] getNet]
    set times [lsort -real [dict values [subtree_ranges_leaves $root]]]
    set high  [lindex $times [expr {int($percentile / 100.0 * ([llength $times] - 1))}]]
    list [expr {$high - $width}] $high
}

# Delay chains that bring the early subtrees of core_clk into a window
proc plan_core_balance {low high} {
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
    set ::tree_range [dict create]
    set ::tree_times [subtree_ranges_leaves $root]
    set times [lsort -real [dict values $::tree_times]]
    subtree_ranges $root
    set plan [plan_tree_delays $root $low $high]
    puts [format "Tree balance: %d register pins %.3f to %.3f ns, window %.3f to %.3f ns, %d chains" \
        [llength $times] [lindex $times 0] [lindex $times end] $low $high [llength $plan]]
    return $plan
}

# Each entry lengthens the chain in front of a tree buffer or clock gate by
# whole TREE_BALANCE_CELL stages
proc apply_core_balance {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry inst shift
        set prefix tree_delay_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
        for {set count 0} {[$block findInst ${prefix}_$count] ne "NULL"} {incr count} {}
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        set_delay_chain $input $prefix [expr {$count + max(1, int($shift / $::env(TREE_BALANCE_STAGE) + 0.25))}] \
            $::env(TREE_BALANCE_CELL)
    }
}

# Brings the core_clk register arrivals into a window of TREE_BALANCE_WINDOW
# below the TREE_BALANCE_PERCENTILE of them, set once on the tree as built.
# Early subtrees are delayed as high in the tree as possible, so that the
# fewest cells are added.
proc balance_core_tree {} {
    lassign [tree_window $::env(TREE_BALANCE_PERCENTILE) $::env(TREE_BALANCE_WINDOW)] low high
    for {set round 0} {$round < 5} {incr round} {
        set plan [plan_core_balance $low $high]
        if {![llength $plan]} break
        apply_core_balance $plan
    }
}

# Late arrival at every register clock pin of a tree, as the own clock report
# reads it
proc subtree_ranges_leaves {net} {
    set times [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp_* $name]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                set times [dict merge $times [subtree_ranges_leaves $output]]
            }
        } else {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set times $pin [get_property [get_pins $pin] arrival_max_rise]
        }
    }
    return $times
}
