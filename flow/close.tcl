# ============================================================================
# close.tcl
# Closing rounds on the routed database after the ECO stage
# ============================================================================

# The ECO stage (eco.tcl) ends on its round limit, and in run 022 its last
# round had moved clocks again. Sign-off then read one hold miss at the
# weight SRAM (-0.0038 ns at A_DIN[23]) and one SRAM output at 64.12 fF
# against its 64 fF limit; the own clock report read a core_clk register
# spread of 0.574 ns and six SRAM clock leads outside 0.3 to 0.5 ns. The
# flow's timer read that SRAM output at 64.1 fF as well, but its
# report_check_types -violators listed no pin while its verbose report
# showed the pin VIOLATED. The SRAM trims had swung between rounds because
# they were planned at the placement estimate of a chain cell (0.10 ns)
# where a routed one takes about 0.14 to 0.16 ns, and the register balance
# was anchored at the latest register and moved a subtree only by 0.75 of a
# cell or more.
#
# This stage changes the clock in its balance rounds only, and only by
# adding cells:
#   balance   core_clk subtrees that start below the skew window get whole
#             cells in front of them, sized at the measured cell delay, where
#             their latest register stays inside the window and the paths
#             that they launch keep CLOSE_SETUP_FLOOR of setup; SRAM trims
#             are set at the measured trim cell delay on the leads that the
#             new chains give. The second round plans on the routed chains
#             of the first (run 033 planned 0.46 ns in round 1 alone and
#             routed 0.535 ns).
#   closing   hold cells, net buffers (the SRAM outputs judged at
#             CLOSE_CAP_MARGIN below their limit), repeaters on nets round a
#             kept SRAM, shift-mode hold chains and antenna diodes, as the
#             ECO stage makes them, and the timing repair. The clock stays
#             as it is.
# The first round also takes out the hold cells that it finds unneeded.
# A closing round that finds nothing to change ends the stage; its
# extraction is the stage's report.

source flow/common.tcl
source flow/timing.tcl
source flow/eco_round.tcl

# The procedures of the ECO stage, without its rounds: each complete command
# of eco.tcl that defines a procedure is evaluated, nothing else
proc source_procedures {file} {
    set stream [open $file]
    set text   [read $stream]
    close $stream
    set command ""
    set count   0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {[regexp {^\s*proc\s} $command]} {
            uplevel #0 $command
            incr count
        }
        set command ""
    }
    if {$count == 0} {
        error "no procedure read from $file"
    }
    return $count
}
source_procedures flow/eco.tcl

# ----------------------------------------------------------------------------
# Register subtrees
# ----------------------------------------------------------------------------

# Register clock pins below a net through tree buffers and clock gates,
# with their late slow-corner arrival (ns). Antenna diodes on the clock
# wires and SRAM pins are left out.
proc close_leaves {net} {
    set times [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        set name [$master getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp_* $name]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                set times [dict merge $times [close_leaves $output]]
            }
        } else {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            dict set times $pin [get_property [get_pins $pin] arrival_max_rise]
        }
    }
    return $times
}

# Earliest and latest register arrival below each tree buffer and gate
# (::close_range) and the register pins below each (::close_pins)
proc close_ranges {net} {
    set low  ""
    set high ""
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        set name [$master getName]
        if {[string match sg13g2_buf_* $name] || [string match sg13g2_slgcp_* $name]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL"} continue
            lassign [close_ranges $output] child_low child_high child_pins
            if {$child_low eq ""} continue
            dict set ::close_range $inst [list $child_low $child_high]
            dict set ::close_pins $inst $child_pins
            set times [list $child_low $child_high]
            lappend pins {*}$child_pins
        } else {
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set time [dict get $::close_times $pin]
            set times [list $time $time]
            lappend pins $pin
        }
        foreach time $times {
            if {$low eq ""  || $time < $low}  { set low $time }
            if {$high eq "" || $time > $high} { set high $time }
        }
    }
    list $low $high $pins
}

# Worst slow-corner setup slack of the paths launched by a set of register
# clock pins
proc launch_setup {pins} {
    # Each name is looked up alone: a list of escaped names given at once
    # is quoted again and matches nothing
    set objects [lmap pin $pins {get_pins $pin}]
    set worst 1e30
    foreach path [find_timing_paths -from $objects -path_delay max -scenes slow -group_path_count 1 \
                      -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Chains in front of the highest subtrees below a net that start before lift
# (at most low). Each takes the whole cells that bring its earliest register
# to low, if its latest stays under high and the paths that it launches keep
# CLOSE_SETUP_FLOOR; otherwise its own subtrees are tried.
proc close_tree_delays {net low high stage lift} {
    set plan {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $::close_range $inst]} {
            lassign [dict get $::close_range $inst] child_low child_high
            set pins [dict get $::close_pins $inst]
        } elseif {[dict exists $::close_times $pin]} {
            set child_low  [dict get $::close_times $pin]
            set child_high $child_low
            set pins [list $pin]
        } else {
            continue
        }
        if {$child_low >= $lift} continue
        set cells [expr {int(ceil(($low - $child_low) / $stage))}]
        set fits  [expr {$child_high + $cells * $stage * $::env(CLOSE_STAGE_SPREAD) <= $high}]
        if {$fits} {
            set setup [launch_setup $pins]
            if {$setup - $cells * $stage * $::env(CLOSE_STAGE_SPREAD) >= $::env(CLOSE_SETUP_FLOOR)} {
                lappend plan [list $inst $cells $pins]
                puts [format "CLOSE: %-60s %4d pins %.3f to %.3f ns, %d cells, launch setup %.3f ns" \
                          [$inst getName] [llength $pins] $child_low $child_high $cells $setup]
                continue
            }
            puts [format "CLOSE: %-60s %4d pins %.3f to %.3f ns, launch setup %.3f ns too small for %d cells" \
                      [$inst getName] [llength $pins] $child_low $child_high $setup $cells]
        }
        if {[dict exists $::close_range $inst]} {
            lappend plan {*}[close_tree_delays [[$inst getFirstOutput] getNet] $low $high $stage $lift]
        } else {
            puts [format "CLOSE: %-60s %.3f ns stays below the window" $pin $child_low]
        }
    }
    return $plan
}

# Delay of one cell of the chains named by pattern on this extraction, the
# mean over those in the design, at least floor
proc chain_stage {pattern floor} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match $pattern $name]} continue
        lappend delays [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                              [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    if {![llength $delays]} {
        return $floor
    }
    expr {max($floor, [tcl::mathop::+ {*}$delays] / [llength $delays])}
}

# The plan of core_clk chains: the window ends at the latest register and is
# CLOSE_SKEW_TARGET wide. After the first round only subtrees that start more
# than CLOSE_SKEW_LIFT below the latest register are lifted into it: in run
# 034's second round a first chain cell in front of a leaf buffer 0.006 ns
# below the window took its registers 0.059 ns earlier, since the leaf's
# input no longer hung on its parent's wire.
proc plan_close_balance {index} {
    set root [[[ord::get_db_block] findBTerm core_clk] getNet]
    set ::close_range [dict create]
    set ::close_pins  [dict create]
    set ::close_times [close_leaves $root]
    close_ranges $root
    set times [lsort -real [dict values $::close_times]]
    set high  [lindex $times end]
    set low   [expr {$high - $::env(CLOSE_SKEW_TARGET)}]
    set stage [chain_stage tree_delay_* $::env(TREE_BALANCE_STAGE)]
    puts [format "CLOSE: %d register pins %.3f to %.3f ns (%.3f ns), window %.3f to %.3f ns, cell %.3f ns" \
              [llength $times] [lindex $times 0] $high [expr {$high - [lindex $times 0]}] $low $high $stage]
    set lift  [expr {$index == 1 ? $low : $high - $::env(CLOSE_SKEW_LIFT)}]
    set plan  [close_tree_delays $root $low $high $stage $lift]
    set ::close_shift [dict create]
    foreach entry $plan {
        lassign $entry inst cells pins
        foreach pin $pins {
            dict incr ::close_shift $pin 0
            dict set ::close_shift $pin [expr {[dict get $::close_shift $pin] + $cells * $stage}]
        }
    }
    return $plan
}

proc apply_close_balance {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry inst cells
        set prefix tree_delay_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
        set count  [chain_length $prefix]
        set input  [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] &&
                        [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        set_delay_chain $input $prefix [expr {$count + $cells}] $::env(TREE_BALANCE_CELL)
    }
}

# ----------------------------------------------------------------------------
# SRAM trims on the planned arrivals
# ----------------------------------------------------------------------------

# Shift that the balance plan gives an SRAM's clock: the cells planned in
# front of any instance on its path from the pin
proc sram_shift {name plan stage} {
    set block  [ord::get_db_block]
    set on_path [dict create]
    set net [[[$block findInst $name] findITerm A_CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        dict set on_path $inst 1
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] &&
                       [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        if {$input eq ""} break
        set net [$input getNet]
    }
    set shift 0.0
    foreach entry $plan {
        lassign $entry inst cells
        if {[dict exists $on_path $inst]} {
            set shift [expr {$shift + $cells * $stage}]
        }
    }
    return $shift
}

# Each SRAM whose lead, on the arrivals that the balance plan gives, lies
# outside SRAM_LEAD_WINDOW gets its trim chain set to the count nearest
# SRAM_CLOCK_EARLY at the measured trim cell delay
proc plan_close_trims {plan} {
    set block [ord::get_db_block]
    lassign $::env(SRAM_LEAD_WINDOW) low high
    set stage      [chain_stage tree_delay_* $::env(TREE_BALANCE_STAGE)]
    set trim_stage [chain_stage *_trim_* $::env(BALANCE_STAGE)]
    puts [format "CLOSE: trim cell %.3f ns" $trim_stage]
    set trims {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name  [$inst getName]
        set times {}
        foreach pin [partner_clock_pins $name] {
            set shift 0.0
            if {[dict exists $::close_shift $pin]} {
                set shift [dict get $::close_shift $pin]
            }
            lappend times [expr {[arrival $pin slow] + $shift}]
        }
        set sram   [expr {[arrival $name/A_CLK slow] + [sram_shift $name $plan $stage]}]
        set lead   [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $sram}]
        set buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
        set prefix [$buffer getName]_trim
        set before [chain_length $prefix]
        if {$lead >= $low && $lead <= $high} {
            puts [format "CLOSE: %-46s lead %.3f ns planned, trim %d kept" $name $lead $before]
            continue
        }
        set count [expr {max(0, $before + round(($lead - $::env(SRAM_CLOCK_EARLY)) / $trim_stage))}]
        puts [format "CLOSE: %-46s lead %.3f ns planned, trim %d to %d buffers (lead about %.3f ns)" \
                  $name $lead $before $count [expr {$lead - ($count - $before) * $trim_stage}]]
        if {$count != $before} {
            lappend trims [list [$buffer getName]/A $prefix $count]
        }
    }
    return $trims
}

# ----------------------------------------------------------------------------
# SRAM outputs near their limit
# ----------------------------------------------------------------------------

# The SRAM outputs are judged CLOSE_CAP_MARGIN (%) below their Liberty
# limit. The timer gives no Liberty pin limit by command, so the limit is
# read from the SRAM views, which must agree on one value.
proc sram_output_limit {} {
    set limits {}
    foreach lib $::env(MACRO_SLOW_LIBS) {
        set stream [open $lib]
        set text   [read $stream]
        close $stream
        set found [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text]
        if {![llength $found]} {
            error "$lib gives no max_capacitance"
        }
        foreach {match value} $found {
            lappend limits [expr {double($value)}]
        }
    }
    set limits [lsort -unique -real $limits]
    if {[llength $limits] != 1} {
        error "the SRAM views give several output limits: $limits"
    }
    return [lindex $limits 0]
}

# Total capacitance (pF) of a net at the slow corner, as the timer reports
# it, the larger end of its range
proc net_capacitance {net_name} {
    sta::redirect_string_begin
    report_net -digits 5 $net_name
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s*([0-9.eE+-]+)-([0-9.eE+-]+)} $text -> low high]} {
        error "no total capacitance in the report of net $net_name: $text"
    }
    expr {max($low, $high)}
}

# Each SRAM output whose net is above the margin gets a NET_BUFFER a quarter
# of the way from the pin to its loads. The timer's own check cannot serve
# here: it compares within a tolerance of about 1 fF, and so passed the pin
# of run 022 at 64.12 fF.
proc plan_sram_output_buffers {} {
    set limit [expr {[sram_output_limit] * (1.0 - $::env(CLOSE_CAP_MARGIN) / 100.0)}]
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set plan  {}
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr count
            set cap [net_capacitance [$net getName]]
            if {$cap <= $limit} continue
            lassign [pin_location $iterm] dx dy
            set loads {}
            set sx 0.0
            set sy 0.0
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                lassign [pin_location $load] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
            if {![llength $loads]} continue
            set cx [expr {($dx + 0.25 * ($sx / [llength $loads] - $dx)) / $dbu}]
            set cy [expr {($dy + 0.25 * ($sy / [llength $loads] - $dy)) / $dbu}]
            lappend plan [list $loads $cx $cy]
            puts [format "CLOSE: %-50s %.2f fF over %.2f fF, %d loads, buffer at (%.1f, %.1f)" \
                      "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$cap * 1e3}] [expr {$limit * 1e3}] \
                      [llength $loads] $cx $cy]
        }
    }
    if {$count == 0} {
        error "no SRAM output net found"
    }
    puts [format "CLOSE: %d SRAM output nets read against %.2f fF, %d to buffer" $count [expr {$limit * 1e3}] [llength $plan]]
    return $plan
}

# ----------------------------------------------------------------------------
# Nets round a kept SRAM
# ----------------------------------------------------------------------------

# A scan flop whose net has loads on both sides of a CROSSING_KEEP_MACROS
# macro is left whole by the ECO stage (sdfrbpq_2 is barred). In run 033 two
# such nets, weight_new[14] at 393.8 fF and stage_valid[3] at 344.7 fF
# against the 300 fF limit of sdfrbpq_1, ran about 1.2 mm on Metal5 round
# the east end of the weight SRAM, since Metal1 to Metal4 are blocked over it
# and the delay SRAMs close its west end. Such a net gets a NET_BUFFER
# beside the open end of the macro, clear of its halo, which drives the
# loads across the macro from the driver, so that each part carries about
# half the detour. The violators are those that plan_electrical_buffers has
# just written.
proc plan_crossing_repeaters {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets  {}
    foreach check {slew capacitance} {
        set report $::build/reports/5_3_max_$check.rpt
        if {![file exists $report]} {
            error "no violator report $report"
        }
        set stream [open $report]
        foreach line [split [read $stream] \n] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
            if {[catch {sta::sta_to_db_pin [get_pins $name]} iterm] || $iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] ne "CLOCK"} {
                lappend nets [$net getName]
            }
        }
        close $stream
    }
    set plan {}
    foreach name [lsort -unique $nets] {
        set net    [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} continue
        lassign [pin_location $driver] dx dy
        set kept {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_location $iterm] x y
            foreach macro [crosses_macro $dx $dy $x $y [list [[$driver getInst] getName] [[$iterm getInst] getName]]] {
                if {$macro in $::env(CROSSING_KEEP_MACROS)} {
                    lappend kept $macro
                }
            }
        }
        if {![llength $kept]} continue
        set macro [lindex [lsort -unique $kept] 0]
        set end   [macro_open_end $macro $dx $dy]
        if {![llength $end]} {
            puts [format "CLOSE: %-30s across %s, which has no open end, left alone" $name $macro]
            continue
        }
        lassign $end cx cy
        set box  [[$block findInst $macro] getBBox]
        set wide [expr {[$box getDX] >= [$box getDY]}]
        set side [expr {$wide ? $dy - ([$box yMin] + [$box yMax]) / 2 : $dx - ([$box xMin] + [$box xMax]) / 2}]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_location $iterm] x y
            set offset [expr {$wide ? $y - ([$box yMin] + [$box yMax]) / 2 : $x - ([$box xMin] + [$box xMax]) / 2}]
            if {$offset * $side < 0} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {![llength $loads]} continue
        lappend plan [list $loads [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
        puts [format "CLOSE: %-30s %d loads across %s, buffer at its open end (%.1f, %.1f)" $name [llength $loads] \
                  $macro [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    return $plan
}

# The point (dbu) beside the end of a macro, on its middle line and 10 um
# clear of its halo, that lies in the core and outside every other macro and
# halo, the one nearer to (x, y) where both ends are open
proc macro_open_end {name x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {$::env(MACRO_HALO) * $dbu}]
    set gap   [expr {$halo + 10 * $dbu}]
    set core  [$block getCoreArea]
    set box   [[$block findInst $name] getBBox]
    set cx    [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy    [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box getDX] >= [$box getDY]} {
        set ends [list [list [expr {[$box xMin] - $gap}] $cy] [list [expr {[$box xMax] + $gap}] $cy]]
    } else {
        set ends [list [list $cx [expr {[$box yMin] - $gap}]] [list $cx [expr {[$box yMax] + $gap}]]]
    }
    set best ""
    foreach end $ends {
        lassign $end ex ey
        if {$ex < [$core xMin] || $ex > [$core xMax] || $ey < [$core yMin] || $ey > [$core yMax]} continue
        set open 1
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] || [$inst getName] eq $name} continue
            set other [$inst getBBox]
            if {$ex > [$other xMin] - $halo && $ex < [$other xMax] + $halo &&
                $ey > [$other yMin] - $halo && $ey < [$other yMax] + $halo} {
                set open 0
            }
        }
        if {!$open} continue
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $ex $ey $distance]
        }
    }
    lrange $best 0 1
}

# ----------------------------------------------------------------------------
# Hold cells that later stages made unneeded
# ----------------------------------------------------------------------------

# The repairs of the clock tree, routing and ECO stages put their hold cells
# (hold<N>) in on the arrivals of their own stage. On run 033's last
# extraction 1,171 of its 2,139 such cells had more than 0.35 ns of hold
# slack at their output, and the cell area lay about 2,400 um2 over the 54%
# bound of the utilization target. A cell whose output keeps
# CLOSE_RECOVER_FLOOR plus its own least delay (ROUTED_HOLD_STAGE) of hold
# slack is tried without. Cells that drive a port, or see no hold check,
# stay. The first round does this after its balance chains are in, and only
# before the session's first detailed route: the router keeps its design
# through a session, and it crashed in pin access once cells had been taken
# out between its routes (signal 11 in FlexPA, run 034's second try).
proc plan_hold_recovery {} {
    set floor [expr {$::env(CLOSE_RECOVER_FLOOR) + $::env(ROUTED_HOLD_STAGE)}]
    set plan  {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(ROUTED_HOLD_CELL)} continue
        set name [$inst getName]
        if {![regexp {^hold[0-9]+$} $name]} continue
        if {[llength [[[$inst findITerm X] getNet] getBTerms]]} continue
        set slack [get_property [get_pins $name/X] slack_min]
        if {$slack >= $floor && $slack < 1e3} {
            lappend plan $name
        }
    }
    return $plan
}

# The loads of each cell move to its input net, whose parasitics are
# estimated again, and the cell comes out if every moved pin keeps
# CLOSE_RECOVER_FLOOR of hold slack at both corners; otherwise the loads go
# back. One cell at a time, so that cells in series are judged on each
# other's result. Returns the number taken out.
proc recover_hold_cells {plan} {
    if {![llength $plan]} {
        return 0
    }
    set block   [ord::get_db_block]
    set removed 0
    set area    0.0
    foreach name $plan {
        set inst   [$block findInst $name]
        set input  [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        set loads  {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        est::estimate_parasitic_net [get_nets [$input getName]]
        set worst 1e30
        foreach iterm $loads {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set worst [expr {min($worst, [get_property [get_pins $pin] slack_min])}]
        }
        if {$worst >= $::env(CLOSE_RECOVER_FLOOR)} {
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            est::estimate_parasitic_net [get_nets [$input getName]]
            incr removed
            continue
        }
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        est::estimate_parasitic_net [get_nets [$input getName]]
        est::estimate_parasitic_net [get_nets [$output getName]]
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "CLOSE: %d of %d hold cells taken out, %.1f um2" $removed [llength $plan] [expr {$area / $dbu / $dbu}]]
    return $removed
}

# ----------------------------------------------------------------------------
# Balance rounds
# ----------------------------------------------------------------------------

# Rounds 1 to CLOSE_BALANCE_ROUNDS balance the clock when CLOSE_BALANCE is
# set; the rounds after them close
proc balance_round {index} {
    expr {$::env(CLOSE_BALANCE) && $index <= $::env(CLOSE_BALANCE_ROUNDS)}
}


# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Nets that a SPEF gives without any terminal (an empty *CONN section).
# In this stage's first trial the router's incremental pass left the
# core_clk trunk without its Metal2 run from the pin (a path of one point
# at the pin), the extraction wrote the net with no terminal, and the
# timer stopped on the SPEF.
proc open_nets {spef} {
    set stream [open $spef]
    set names  [dict create]
    set open   {}
    set net    ""
    set state  ""
    while {[gets $stream line] >= 0} {
        if {$state eq "map"} {
            if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
                dict set names $index $name
                continue
            }
            if {[string match *PORTS* $line] || [string match *D_NET* $line]} {
                set state ""
            }
        }
        if {[string match {\*NAME_MAP*} $line]} {
            set state map
        } elseif {[regexp {^\*D_NET\s+\*?(\S+)} $line -> net]} {
            set state net
        } elseif {$state eq "net" && [string match {\*CONN*} $line]} {
            set state conn
        } elseif {$state eq "conn"} {
            if {[string match {\*CAP*} $line] || [string match {\*END*} $line]} {
                lappend open [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
            }
            set state ""
        }
    }
    close $stream
    return $open
}

# The round's database, extracted, and read at both corners. Nets that the
# extraction gives without terminals have their wires taken up and routed
# again first, once; a second failure stops the stage.
proc close_extract {tag route_args} {
    set build $::build
    for {set attempt 0} {1} {incr attempt} {
        write_db $build/$tag.odb
        set ::env(EXTRACT_ODB)  $build/$tag.odb
        set ::env(EXTRACT_SPEF) $build/$tag.spef
        if {[catch {exec openroad -threads 1 -no_init -exit flow/extract.tcl >& $build/$tag.log} message]} {
            error "extraction of $build/$tag.odb failed, see $build/$tag.log: $message"
        }
        set open [open_nets $build/$tag.spef]
        if {![llength $open]} break
        if {$attempt > 0} {
            error "nets still without terminals after routing them again: [join $open {, }]"
        }
        puts "CLOSE: nets without terminals in the extraction, routed again: [join $open {, }]"
        global_route -start_incremental
        foreach name $open {
            set net [[ord::get_db_block] findNet $name]
            if {$net eq "NULL"} {
                error "the extraction names $name, a net not in the database"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        take_up_trunks
        global_route -end_incremental
        route_changed $route_args $::drc_report
        set ::session_routed 1
    }
    # Each corner reads the SPEF with its capacitance unit scaled, as
    # read_extracted (timing.tcl) does
    foreach {corner scale} $::env(RC_CORNER_SCALES) {
        set scaled $build/${tag}_$corner.spef
        set in   [open $build/$tag.spef]
        set out  [open $scaled w]
        set done 0
        while {[gets $in line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
                puts $out "*C_UNIT [expr {$unit * $scale}] $name"
                fcopy $in $out
                set done 1
                break
            }
            puts $out $line
        }
        close $in
        close $out
        if {!$done} {
            error "$build/$tag.spef has no *C_UNIT line"
        }
        read_spef -corner $corner $scaled
    }
}

# Worst slow-corner setup slack (ns)
proc close_worst_setup {} {
    set worst 1e30
    # One path a group comes back, the reset paths' group among them
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Returns 1 when the round changed the database
proc close_round {index route_args} {
    set build $::build
    set tag   5_4_round$index
    close_extract $tag $route_args
    read_constraints $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    report_corner_slack $build/reports/${tag}_slack.rpt
    report_sram_clocks  $build/reports/${tag}_sram_clocks.rpt
    set report $build/reports/${tag}_timing.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -violators >> $report

    set balance {}
    set trims   {}
    set holds   {}
    set shift   {}
    set diodes  {}
    set recover {}
    set ::sram_clock_changed {}
    set ::driver_swaps {}
    if {[balance_round $index]} {
        set balance [plan_close_balance $index]
        set trims   [plan_close_trims $balance]
        set wires   {}
    } else {
        set wires  [concat [plan_electrical_buffers] [plan_crossing_repeaters] [plan_sram_output_buffers]]
        set shift  [plan_shift_chains $build/$tag.odb $build/$tag.spef]
        set holds  [plan_hold_cells]
        # The SRAM leads are read again on this round's extraction: in run
        # 031 round 1 planned u_bank0_branch1_half1 at 0.461 ns, the routed
        # chains gave 0.507, and no later round looked again
        set ::close_shift [dict create]
        set trims  [plan_close_trims {}]
        set diodes [plan_antenna_diodes $build/reports/5_4_antenna_ratios.rpt]
        set diodes [concat $diodes [plan_macro_antenna_diodes $build/reports/5_4_antenna_ratios.rpt $diodes]]
    }
    if {$index == 1 && !$::session_routed} {
        set recover [plan_hold_recovery]
    }
    set swaps $::driver_swaps
    set misses [corner_misses]
    # Slow setup under CLOSE_SETUP_TARGET calls for a repair round of its
    # own: in run 025 the stage ended at +0.064 ns, the repair's margin being
    # ROUTED_SETUP_MARGIN (0.05 ns), on paths from one register through a
    # sg13g2_buf_1 fanout buffer
    # Fast hold under CLOSE_HOLD_TARGET does the same: run 031 ended at
    # +0.034 ns, the margin of the round 2 repair (0.05 ns) having been
    # eaten by the route that followed it, and no later round repaired
    set setup_short 0
    set hold_short  0
    if {![balance_round $index]} {
        set worst [close_worst_setup]
        if {$worst < $::env(CLOSE_SETUP_TARGET)} {
            set setup_short 1
            puts [format "CLOSE: slow setup %.3f ns under %.3f ns" $worst $::env(CLOSE_SETUP_TARGET)]
        }
        set worst [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
        if {$worst < $::env(CLOSE_HOLD_TARGET)} {
            set hold_short 1
            puts [format "CLOSE: fast hold %.3f ns under %.3f ns" $worst $::env(CLOSE_HOLD_TARGET)]
        }
    }
    puts "CLOSE: round $index, $misses corner checks with negative slack,\
          [llength $balance] balance chains, [llength $trims] SRAM trims, [llength $wires] net buffers,\
          [llength $swaps] driver swaps, [llength $shift] shift-mode hold chains, [llength $holds] hold cells,\
          [llength $diodes] nets above $::env(ANTENNA_NEAR)% of the antenna limit,\
          [llength $recover] hold cells to try without"
    set edits [expr {[llength $balance] + [llength $trims] + [llength $wires] + [llength $swaps] +
                     [llength $shift] + [llength $holds] + [llength $diodes] + [llength $recover] +
                     $setup_short + $hold_short}]
    if {$index > $::env(CLOSE_ROUNDS)} {
        return 0
    }
    if {$edits == 0} {
        # A balance round with nothing to balance goes on to the next round
        return [balance_round $index]
    }

    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set closed [close_top_metal]
    global_route -start_incremental
    estimate_parasitics -placement
    apply_driver_swaps $swaps
    foreach {plan cell prefix} [list $wires $::env(NET_BUFFER) net_buffer $holds $::env(ROUTED_HOLD_CELL) hold_cell] {
        estimate_parasitics -placement
        apply_buffers $plan $cell $prefix
    }
    estimate_parasitics -placement
    apply_close_balance $balance
    apply_chains $trims $::env(BALANCE_BUFFER)
    apply_chains $shift $::env(SHIFT_HOLD_CELL)
    apply_antenna_diodes $diodes
    estimate_parasitics -placement
    if {[llength $recover]} {
        # Hold is judged on the extraction with the round's chains
        # estimated, and the parasitics are estimated again afterwards, since
        # the repair refuses a database edited outside its own guard
        # (EST-0104, run 034's first try)
        foreach corner {slow fast} {
            read_spef -corner $corner $build/${tag}_$corner.spef
        }
        recover_hold_cells $recover
        estimate_parasitics -placement
    }
    if {![balance_round $index]} {
        # The clock stays as the balance rounds left it; the repair acts on
        # the extracted parasitics of every net that they cover
        foreach corner {slow fast} {
            read_spef -corner $corner $build/${tag}_$corner.spef
        }
        repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
        repair_timing -setup_margin [expr {max($::env(ROUTED_SETUP_MARGIN), $::env(CLOSE_SETUP_TARGET))}] \
            -hold_margin [expr {max($::env(ROUTED_HOLD_MARGIN), $::env(CLOSE_HOLD_TARGET))}] -repair_tns 100 -verbose
    }
    place_changed $before
    trunk_pin_rule
    take_up_trunks
    global_route -end_incremental -congestion_report_file $build/reports/${tag}_congestion.rpt
    foreach blockage $closed {
        odb::dbObstruction_destroy $blockage
    }
    route_changed $route_args $::drc_report
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
        route_changed $route_args $::drc_report
    }
    return 1
}

# ----------------------------------------------------------------------------
# Antennas on the SRAM pins
# ----------------------------------------------------------------------------

# Cumulative ratio that each SRAM input pin declares behind itself in its
# LEF (ANTENNAMAXAREACAR), by master and pin
proc macro_pin_cars {} {
    set cars [dict create]
    foreach lef $::env(MACRO_LEFS) {
        set stream [open $lef]
        set text [read $stream]
        close $stream
        set macro ""
        set pin ""
        set input 0
        foreach line [split $text \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
                set input 0
            } elseif {[regexp {^\s*DIRECTION\s+INPUT} $line]} {
                set input 1
            } elseif {$input && [regexp {ANTENNAMAXAREACAR\s+(\S+)} $line -> ratio]} {
                dict set cars $macro/$pin $ratio
            }
        }
    }
    if {![dict size $cars]} {
        error "no SRAM input pin in MACRO_LEFS declares ANTENNAMAXAREACAR"
    }
    return $cars
}

# The checker counts only the metal that the router drew on a net. An SRAM
# input also carries the macro's own metal behind the pin, which the kit's
# deck reads from the GDS and the LEF gives as ANTENNAMAXAREACAR (62.72 on a
# 512x32 address pin): the A_ADDR[7] net of the branch 1 delay SRAM reads
# 167.5 in the checker and 230.9 in the strict deck (runs 028 and 031).
# Each SRAM pin's cumulative ratios in the round's antenna report are
# therefore read with that figure added, and a net over ANTENNA_NEAR% of
# the limit gets a diode at the pin, as near-limit nets do. Jumpers are no
# way out: the repair makes none on detailed routes, and on such nets taken
# up and routed globally again the router broke their connections
# (DRT-0206, run 031).
proc plan_macro_antenna_diodes {report planned} {
    set cars [macro_pin_cars]
    set near [expr {$::env(ANTENNA_NEAR) / 100.0}]
    set worst [dict create]
    set stream [open $report]
    set net ""
    set car ""
    set ratio 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (.*)$} $line -> net]} continue
        if {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
            set key $master/[string range $pin [expr {[string last / $pin] + 1}] end]
            set car [expr {[dict exists $cars $key] ? [dict get $cars $key] : ""}]
            continue
        }
        if {$car eq ""} continue
        if {[regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio]} continue
        if {![regexp {Required ratio:\s+(\S+) \(Cumulative area\)} $line -> required] || $required <= 0} continue
        set share [expr {($ratio + $car) / $required}]
        if {$share > $near && (![dict exists $worst $net] || [lindex [dict get $worst $net] 1] < $share)} {
            dict set worst $net [list $pin $share]
        }
    }
    close $stream
    set block [ord::get_db_block]
    set names [lmap entry $planned {lindex $entry 0}]
    set plan {}
    dict for {name entry} $worst {
        lassign $entry pin share
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            error "antenna report names $name, a net not in the database"
        }
        # A diode elsewhere on the net is no reason to leave the pin out: the
        # report's required ratio already counts each diode from the metal
        # that joins it (run 031: A_DIN[3] of an FFT buffer SRAM, with two
        # diodes on its net, at 97.7% alone, 209.2 in the strict reading)
        if {$name in $names} continue
        puts [format "CLOSE: antenna %-40s %-48s %.1f%% of the limit with the SRAM's own ratio" \
                  $name $pin [expr {100 * $share}]]
        lappend plan [list $name $pin]
    }
    return $plan
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------

load_stage_corners 5_3_eco
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

set drc_report $build/reports/5_4_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 \
                    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]
set session_routed 0
for {set index 1} {[close_round $index $route_args]} {incr index} {}

check_antennas -report_file $build/reports/5_4_antennas.rpt
check_placement -verbose
global_connect
save_stage 5_4_close

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set last 5_4_round$index
foreach {name suffix} {slack slack.rpt sram_clocks sram_clocks.rpt timing timing.rpt} {
    file copy -force $build/reports/${last}_$suffix $build/reports/5_4_$suffix
}
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts "Router DRC markers $violations"
report_design_area
