# ============================================================================
# eco.tcl
# ECO rounds on the routed database
# ============================================================================

# Each round extracts the routed database, decides its edits on those
# parasitics, makes them, repairs and routes the changed nets again. A round
# that finds nothing to change ends the stage, and its extraction is the
# stage's report.

source flow/common.tcl
source flow/timing.tcl
source flow/eco_round.tcl

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Mean of early and late arrival at a register's clock pin (ns), as the
# sign-off port skew reads it, and the clock that it belongs to
proc sink_arrival {pin_name corner} {
    set pin   [get_pins $pin_name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
        return [list $clock [expr {[dict get $corners $corner] * 1e9}]]
    }
    return {}
}

# Registers on paths from an input port or to an output port
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk reg_clk}} {
            lappend inputs $port
        }
    }
    set found [dict create]
    foreach {side ports point} [list -from $inputs endpoint -to [all_outputs] startpoint] {
        foreach path [find_timing_paths $side $ports -path_delay max -scenes slow -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 1e30] {
            set pin [get_property $path $point]
            if {[$pin is_top_level_port]} continue
            dict set found [[sta::sta_to_db_inst [$pin instance]] getName] 1
        }
    }
    dict keys $found
}

# Mean slow-corner arrival at the clock pins that a tree net drives, other
# than buffer inputs; empty where it drives buffers
proc leaf_arrival {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return ""
        }
        set found [sink_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow]
        if {[llength $found]} {
            lappend times [lindex $found 1]
        }
    }
    if {![llength $times]} {
        return ""
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# ----------------------------------------------------------------------------
# Port registers off the mean
# ----------------------------------------------------------------------------

# Port registers clocked more than PORT_SKEW_TARGET from their clock's mean
# arrival at the slow corner get a new leaf buffer of their own. It is fed
# from the net above the nearest leaf, within PORT_TAP_RADIUS, whose
# registers are clocked within PORT_TAP_WINDOW of the mean. Run 013's two
# misses sat on a leaf in the south band that the tree reaches through two
# crossings of the south SRAM row.
proc plan_port_taps {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set radius [expr {$::env(PORT_TAP_RADIUS) * $dbu}]
    set plan   {}
    sta::worst_slack_cmd max
    set registers [port_registers]
    foreach clock {core_clk reg_clk} {
        set mean   [mean_clock_arrival $clock slow]
        set leaves [clock_nets $clock 0]
        set groups [dict create]
        foreach name $registers {
            set iterm [[$block findInst $name] findITerm CLK]
            if {$iterm eq "NULL"} continue
            set found [sink_arrival $name/CLK slow]
            if {[lindex $found 0] ne $clock} continue
            set skew [expr {[lindex $found 1] - $mean}]
            if {abs($skew) <= $::env(PORT_SKEW_TARGET)} continue
            # A register behind a clock gate keeps its branch
            if {[lsearch -exact $leaves [$iterm getNet]] < 0} {
                puts [format "ECO: %s is %.3f ns off the %s mean behind a clock gate, left alone" $name $skew $clock]
                continue
            }
            dict lappend groups [[$iterm getNet] getName] $name
            puts [format "ECO: %s is %.3f ns off the %s mean" $name $skew $clock]
        }
        dict for {net_name names} $groups {
            set sx 0.0
            set sy 0.0
            foreach name $names {
                lassign [pin_location [[$block findInst $name] findITerm CLK]] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
            set cx [expr {$sx / [llength $names]}]
            set cy [expr {$sy / [llength $names]}]
            set best ""
            foreach net $leaves {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || [$net getName] eq $net_name} continue
                lassign [[$driver getInst] getLocation] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance > $radius || ($best ne "" && $distance >= [lindex $best 0])} continue
                set feed [[[$driver getInst] findITerm A] getNet]
                if {[sink_count $feed] >= 8} continue
                set time [leaf_arrival $net]
                if {$time eq "" || abs($time - $mean) > $::env(PORT_TAP_WINDOW)} continue
                set best [list $distance [$feed getName] [[[$driver getInst] getMaster] getName] $time [$net getName]]
            }
            if {$best eq ""} {
                puts "ECO: no leaf within $::env(PORT_TAP_RADIUS) um for [join $names {, }]"
                continue
            }
            lassign $best distance feed master time leaf
            lappend plan [list $names $feed $master [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
            puts [format "ECO: %d port registers of %s to a %s from %s, as %s (%.3f ns, %.0f um away)" \
                      [llength $names] $net_name $master $feed $leaf $time [expr {$distance / $dbu}]]
        }
    }
    return $plan
}

proc apply_port_taps {plan} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set index 0
    foreach entry $plan {
        lassign $entry names feed master cx cy
        while {[$block findInst port_tap_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] port_tap_$index]
        set net  [odb::dbNet_create $block port_tap_${index}_net]
        $net setSigType CLOCK
        $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect [$block findNet $feed]
        [$inst findITerm X] connect $net
        foreach name $names {
            set iterm [[$block findInst $name] findITerm CLK]
            $iterm disconnect
            $iterm connect $net
        }
        incr index
    }
}

# ----------------------------------------------------------------------------
# Clock pins on long wires
# ----------------------------------------------------------------------------

# Register, gate and SRAM clock pins over CLOCK_SINK_SLEW at the slow corner
# get a leaf buffer at their centroid, fed from the net they were on. Run
# 013's two pins over the sign-off bar hung straight on a level-7 net 600 um
# long, beside the leaf buffers of that net.
proc plan_sink_buffers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set plan  {}
    foreach clock {core_clk reg_clk} {
        foreach net [clock_nets $clock 1] {
            set pins {}
            set sx 0.0
            set sy 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $name] slew_max]
                if {$slew <= $::env(CLOCK_SINK_SLEW)} continue
                lassign [pin_location $iterm] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                lappend pins $name
                puts [format "ECO: %-50s %.3f ns slew on %s" $name $slew [$net getName]]
            }
            if {[llength $pins]} {
                lappend plan [list $pins [expr {$sx / [llength $pins] / $dbu}] [expr {$sy / [llength $pins] / $dbu}]]
            }
        }
    }
    return $plan
}

# ----------------------------------------------------------------------------
# Slew and capacitance on routed wires
# ----------------------------------------------------------------------------

# The macros, other than those named in own, over which or over whose halo
# the straight line between two points (dbu) passes
proc crosses_macro {x0 y0 x1 y1 own} {
    set block [ord::get_db_block]
    set halo  [expr {$::env(MACRO_HALO) * [$block getDbUnitsPerMicron]}]
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst getName] in $own} continue
        set box [$inst getBBox]
        for {set step 0} {$step <= 40} {incr step} {
            set x [expr {$x0 + ($x1 - $x0) * $step / 40.0}]
            set y [expr {$y0 + ($y1 - $y0) * $step / 40.0}]
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo &&
                $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                lappend found [$inst getName]
                break
            }
        }
    }
    return $found
}

# Nets that break a slew or capacitance limit on the extracted parasitics
# get a buffer: at the driver where a pin's slew is over, halfway to the
# loads where the driver's load is over. The repair of the round buffers on
# estimated wires, and in run 014 it left every one of its 39 violators as
# it found them: their routed wires are far longer than their Steiner trees.
# Nets with a pin on each side of an SRAM are left alone, or with
# CROSSING_NET_BUFFER at 1 get their buffer at the driver whatever the
# limit, unless they cross one of CROSSING_KEEP_MACROS: in the third attempt
# of run 014 the two halves of such a net, split south of the weight SRAM,
# held the router at 9 to 34 markers over the macro's Metal4 supply pins
# for 20 iterations, and in run 016's first try net26722, buffered at its
# driver north of the weight SRAM, held it at 3 to 5 TopMetal1 markers over
# the macro's pin edge.
proc plan_electrical_buffers {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set nets  [dict create]
    foreach {check kind} {slew slew capacitance cap} {
        set report $::build/reports/5_3_max_$check.rpt
        report_check_types -max_$check -violators > $report
        set stream [open $report]
        set lines  [split [read $stream] \n]
        close $stream
        foreach line $lines {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
            if {[catch {sta::sta_to_db_pin [get_pins $name]} iterm] || $iterm eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] eq "CLOCK"} continue
            if {$kind eq "cap" || ![dict exists $nets [$net getName]]} {
                dict set nets [$net getName] $kind
            }
        }
    }
    set plan {}
    dict for {name kind} $nets {
        set net    [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_location $driver] dx dy
        set loads {}
        set sx 0.0
        set sy 0.0
        set crossed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_location $iterm] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend crossed {*}[crosses_macro $dx $dy $x $y [list [[$driver getInst] getName] [[$iterm getInst] getName]]]
        }
        if {![llength $loads]} continue
        set share [expr {$kind eq "cap" ? 0.5 : 0.0}]
        if {[llength $crossed]} {
            set kept {}
            foreach macro [lsort -unique $crossed] {
                if {$macro in $::env(CROSSING_KEEP_MACROS)} {
                    lappend kept $macro
                }
            }
            if {[llength $kept] && $::env(CROSSING_KEPT_FIX)} {
                # Across a kept macro: a larger driver where the cell has
                # one, so that the net stays in one piece, or else a buffer
                # at the driver (a buffer on the loads' side would see the
                # same slew at its input)
                set inst   [$driver getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(sg13g2_(?:inv|buf))_[12]$} $master -> base]} {
                    lappend ::driver_swaps [list [$inst getName] ${base}_4]
                    puts [format "ECO: %-30s %-5s %d loads across %s, driver %s to %s" $name $kind [llength $loads] \
                              [join $kept {, }] $master ${base}_4]
                    continue
                }
                if {![string match sg13g2_sdf* $master]} {
                    lappend plan [list $loads [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
                    puts [format "ECO: %-30s %-5s %d loads across %s, buffer at the driver" \
                              $name $kind [llength $loads] [join $kept {, }]]
                    continue
                }
            }
            if {!$::env(CROSSING_NET_BUFFER) || [llength $kept]} {
                puts [format "ECO: %-30s %-5s %d loads across an SRAM %s, left alone" $name $kind [llength $loads] \
                          [join [lsort -unique $crossed] {, }]]
                continue
            }
            # The crossing stays in one piece, driven by the new buffer
            set share 0.0
        }
        set cx [expr {($dx + $share * ($sx / [llength $loads] - $dx)) / $dbu}]
        set cy [expr {($dy + $share * ($sy / [llength $loads] - $dy)) / $dbu}]
        lappend plan [list $loads $cx $cy]
        puts [format "ECO: %-30s %-5s %d loads, buffer at (%.1f, %.1f)" $name $kind [llength $loads] $cx $cy]
    }
    return $plan
}

# Each entry names an instance and the master that it takes
proc apply_driver_swaps {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry name master
        if {![[$block findInst $name] swapMaster [[ord::get_db] findMaster $master]]} {
            error "$name does not take $master"
        }
    }
}

# Each entry of the plan takes its load pins to a new buffer at the location
proc apply_buffers {plan cell prefix} {
    set index 0
    foreach entry $plan {
        lassign $entry pins cx cy
        while {[[ord::get_db_block] findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set loads {}
        foreach pin $pins {
            lappend loads [get_pins $pin]
        }
        insert_buffer -buffer_cell $cell -load_pins $loads -location [list $cx $cy] \
            -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
        incr index
    }
}

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------

# Endpoints that miss hold at the fast corner on the round's extraction get
# ROUTED_HOLD_CELL in front of them, one for each ROUTED_HOLD_STAGE (ns) of
# the miss plus ROUTED_HOLD_MARGIN, where their setup slack at the slow
# corner leaves HOLD_CELL_SETUP_ROOM for each cell. In run 015 the repair
# found u_adapt_engine.stage_valid[2] at -0.006 ns, then read it at +0.05 ns
# without a change, and left it through two rounds: it judges its own
# estimate, not the extraction. Misses that need more than
# HOLD_CELL_LIMIT cells, or lack the setup room, are left to the repair.
proc plan_hold_cells {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set plan  {}
    # The path ends of one search are gone once the next search runs (a
    # crash in Properties::getProperty otherwise), so the misses are read
    # out first
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} continue
        lappend misses $pin [get_property $path slack]
    }
    foreach {pin slack} $misses {
        set name  [get_full_name $pin]
        # An SRAM whose clock this round moves is judged again after it
        if {[get_full_name [$pin instance]] in $::sram_clock_changed} {
            puts [format "ECO: %-46s hold %.3f ns, its SRAM clock moves this round" $name $slack]
            continue
        }
        set count [expr {int(ceil(($::env(ROUTED_HOLD_MARGIN) - $slack) / $::env(ROUTED_HOLD_STAGE)))}]
        set setup 1e30
        foreach late [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1 \
                          -endpoint_path_count 1] {
            set setup [get_property $late slack]
        }
        if {$count > $::env(HOLD_CELL_LIMIT) || $setup < $count * $::env(HOLD_CELL_SETUP_ROOM)} {
            puts [format "ECO: %-46s hold %.3f ns, setup %.3f ns, left to the repair" $name $slack $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [pin_location $iterm] x y
        set load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        for {set cell 0} {$cell < $count} {incr cell} {
            lappend plan [list [list $load] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
        puts [format "ECO: %-46s hold %.3f ns, setup %.3f ns, %d delay cells" $name $slack $setup $count]
    }
    return $plan
}

# ----------------------------------------------------------------------------
# SRAM clock lead
# ----------------------------------------------------------------------------

# An SRAM whose clock leads its registers by less or more than
# SRAM_LEAD_WINDOW at the slow corner has its own trim chain set back to
# SRAM_CLOCK_EARLY. The group chains stay, since they move every SRAM of a
# row.
proc plan_sram_trims {} {
    set block [ord::get_db_block]
    set plan  {}
    lassign $::env(SRAM_LEAD_WINDOW) low high
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name  [$inst getName]
        set times [lmap pin [partner_clock_pins $name] {arrival $pin slow}]
        set lead  [expr {[tcl::mathop::+ {*}$times] / [llength $times] - [arrival $name/A_CLK slow]}]
        if {$lead >= $low && $lead <= $high} continue
        set buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
        set prefix [$buffer getName]_trim
        set before [chain_length $prefix]
        set want   [expr {$before + round(($lead - $::env(SRAM_CLOCK_EARLY)) / $::env(BALANCE_STAGE))}]
        if {$want < 0 && $before == 0} {
            set retap [plan_sram_retap $name $buffer $lead]
            if {[llength $retap]} {
                lassign $retap buffer_name net_name expected
                lappend ::sram_retaps [list $buffer_name $net_name]
                lappend ::sram_clock_changed $name
                # A trim chain takes up what the new net gives beyond the
                # lead wanted
                set count [expr {max(0, round(($expected - $::env(SRAM_CLOCK_EARLY)) / $::env(BALANCE_STAGE)))}]
                if {$count > 0} {
                    puts [format "ECO: %-46s trim 0 to %d buffers on the new net" $name $count]
                    lappend plan [list $buffer_name/A $prefix $count]
                }
            }
            continue
        }
        set count  [expr {max(0, $want)}]
        puts [format "ECO: %-46s lead %.3f ns, trim %d to %d buffers" $name $lead $before $count]
        if {$count != $before} {
            lappend plan [list [$buffer getName]/A $prefix $count]
            lappend ::sram_clock_changed $name
        }
    }
    return $plan
}

# An SRAM that leads by too little with no trim left to take out has its
# clock buffer moved up its tree: to the net above the one that feeds it,
# or higher, whichever gives the lead nearest SRAM_CLOCK_EARLY, on a net
# with room under the fanout limit of 8. The new arrival is read at the
# buffer input that the path passes on that net. In run 015 the estimate
# SRAM's clock arrived 0.45 ns later after detailed routing than on the
# global-route estimate, its trim was already gone, and it led its
# registers by 0.160 ns.
proc plan_sram_retap {sram buffer lead} {
    set name    [$buffer getName]
    set here    [arrival $name/A slow]
    set best    {}
    set through $buffer
    for {set level 0} {$level < 4} {incr level} {
        set feed   [[$through findITerm A] getNet]
        set driver [$feed getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set above  [[[$driver getInst] findITerm A] getNet]
        set time   [arrival [[$driver getInst] getName]/A slow]
        set gain   [expr {$here - $time}]
        set new    [expr {$lead + $gain}]
        if {[sink_count $above] < 8 &&
            ($best eq "" || abs($new - $::env(SRAM_CLOCK_EARLY)) < abs([lindex $best 1] - $::env(SRAM_CLOCK_EARLY)))} {
            set best [list [$above getName] $new]
        }
        set through [$driver getInst]
    }
    if {$best eq ""} {
        puts [format "ECO: %-46s lead %.3f ns, no trim left and no net above with room" $sram $lead]
        return {}
    }
    puts [format "ECO: %-46s lead %.3f ns, no trim left, %s to %s (lead about %.3f ns)" $sram $lead $name {*}$best]
    list $name {*}$best
}

proc apply_sram_retaps {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry name net_name
        set iterm [[$block findInst $name] findITerm A]
        $iterm disconnect
        $iterm connect [$block findNet $net_name]
    }
}

proc apply_chains {plan cell} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry pin prefix count
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set_delay_chain [$inst findITerm [string range $pin [expr {$slash + 1}] end]] $prefix $count $cell
    }
}

# ----------------------------------------------------------------------------
# Shift-mode hold of the input ports
# ----------------------------------------------------------------------------

# The shift mode is timed in a session of its own (shift_hold.tcl) on the
# round's extraction. Each endpoint that misses gets a chain of delay cells
# in front of it, SHIFT_HOLD_STAGE counted for each at the fast corner, to
# reach SHIFT_HOLD_MARGIN.
proc plan_shift_chains {odb spef} {
    set plan_file [file rootname $spef]_shift.plan
    set ::env(SHIFT_ODB)  $odb
    set ::env(SHIFT_SPEF) [file rootname $spef]
    set ::env(SHIFT_PLAN) $plan_file
    file delete $plan_file
    if {[catch {exec openroad -threads 4 -no_init -exit flow/shift_hold.tcl >& [file rootname $spef]_shift.log} message]} {
        error "shift-mode timing of $odb failed, see [file rootname $spef]_shift.log: $message"
    }
    set stream [open $plan_file]
    set entries [split [string trim [read $stream]] \n]
    close $stream
    set plan {}
    foreach entry $entries {
        if {$entry eq ""} continue
        lassign $entry pin slack
        if {$slack >= 0} continue
        set prefix hold_delay_[regsub -all {[^A-Za-z0-9]+} [file dirname $pin] _]
        set before [chain_length $prefix]
        set count  [expr {$before + int(ceil(($::env(SHIFT_HOLD_MARGIN) - $slack) / $::env(SHIFT_HOLD_STAGE)))}]
        puts [format "ECO: %-46s shift hold %.3f ns, %d to %d delay cells" $pin $slack $before $count]
        lappend plan [list $pin $prefix $count]
    }
    return $plan
}

# ----------------------------------------------------------------------------
# Antennas near the limit
# ----------------------------------------------------------------------------

# Gate pins whose ratio on the routed wires is above ANTENNA_NEAR (%) of the
# limit on some layer, one entry a net with the worst pin first. The repair
# after each route acts only on nets that break the rule, so a net that ends
# just under it gets no diode: in run 018 the input of fanout28116 read 199.65
# of 200, and the kit's deck, counting a diode only from the metal that joins
# it, found it and two more nets over. A net that already has a diode is not
# left out: the checker, like the deck, counts a diode at a gate only from
# the metal that joins them, so a gate that reads near the limit is near it
# whatever diodes the net has elsewhere (run 031: A_DIN[3] of a delay SRAM
# at 97.7% with two diodes that joined it only at Metal5, 209.2 in the
# strict reading).
proc plan_antenna_diodes {report} {
    check_antennas -verbose -report_file $report
    set near [expr {$::env(ANTENNA_NEAR) / 100.0}]
    set worst [dict create]
    set stream [open $report]
    set net ""
    set pin ""
    set ratio 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^Net: (.*)$} $line -> net]} continue
        if {[regexp {^  Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {area ratio:\s+(\S+)} $line -> ratio]} continue
        if {![regexp {Required ratio:\s+(\S+)} $line -> required] || $required <= 0} continue
        set share [expr {$ratio / $required}]
        if {$share > $near && (![dict exists $worst $net] || [lindex [dict get $worst $net] 1] < $share)} {
            dict set worst $net [list $pin $share]
        }
    }
    close $stream
    if {$net eq ""} {
        error "antenna report $report lists no net"
    }
    set block [ord::get_db_block]
    set plan {}
    dict for {name entry} $worst {
        lassign $entry pin share
        set db_net [$block findNet $name]
        if {$db_net eq "NULL"} {
            error "antenna report names $name, a net not in the database"
        }
        puts [format "ECO: antenna %-48s %-40s %.1f%% of the limit" $name $pin [expr {100 * $share}]]
        lappend plan [list $name $pin]
    }
    return $plan
}

# One diode a net, placed at the gate pin and legalised with the other new cells
proc apply_antenna_diodes {plan} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    set index 0
    foreach entry $plan {
        lassign $entry name pin
        while {[$block findInst antenna_near_$index] ne "NULL"} {
            incr index
        }
        set slash [string last / $pin]
        set inst  [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$inst eq "NULL" || $iterm eq "NULL"} {
            error "antenna pin $pin not in the database"
        }
        lassign [pin_location $iterm] x y
        set diode [odb::dbInst_create $block $master antenna_near_$index]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$block findNet $name]
        incr index
    }
}

# ----------------------------------------------------------------------------
# Tree balance on the extraction
# ----------------------------------------------------------------------------

# Delay of one balance cell on this extraction, the mean over the chain cells
# in the tree. On run 023's first extraction a cell took about twice the 0.08
# ns of the placement estimate, and chains set at that figure overshot the
# window by up to 1 ns.
proc balance_stage {} {
    set delays {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match tree_delay_* [$inst getName]]} continue
        set name [$inst getName]
        lappend delays [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                              [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    if {![llength $delays]} {
        return $::env(TREE_BALANCE_STAGE)
    }
    expr {max($::env(TREE_BALANCE_STAGE), [tcl::mathop::+ {*}$delays] / [llength $delays])}
}

# Cells to add in front of early subtrees, and to take off the chains in
# front of late ones, each entry an instance and a count of cells. Antenna
# diodes on the routed clock nets are traced as sinks, and the early ones on
# the trunks would each get a chain, so they are left out.
proc plan_routed_balance {low high} {
    set block [ord::get_db_block]
    set stage [balance_stage]
    set plan  {}
    foreach entry [plan_core_balance $low $high] {
        lassign $entry inst shift
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
        lappend plan [list $inst [expr {max(1, int($shift / $stage + 0.25))}]]
    }
    dict for {inst range} $::tree_range {
        lassign $range child_low child_high
        if {$child_high <= $high + $stage / 2} continue
        set prefix tree_delay_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
        for {set count 0} {[$block findInst ${prefix}_$count] ne "NULL"} {incr count} {}
        set cells [expr {min($count, int(($child_high - $high) / $stage + 0.5), int(($child_low - $low) / $stage))}]
        if {$cells >= 1} {
            lappend plan [list $inst [expr {-$cells}]]
        }
    }
    puts [format "ECO: balance cell %.3f ns, %d chains to change" $stage [llength $plan]]
    return $plan
}

proc apply_routed_balance {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry inst cells
        set prefix tree_delay_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
        for {set count 0} {[$block findInst ${prefix}_$count] ne "NULL"} {incr count} {}
        set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue]}}] 0]
        set_delay_chain $input $prefix [expr {max(0, $count + $cells)}] $::env(TREE_BALANCE_CELL)
    }
}

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# Fanout is left out: sta::max_fanout_violation_count crashes in this
# version (signal 11 in CheckFanouts::check), and repair_design keeps it
proc electrical_count {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# Cells that the edits and repairs left alone are locked while the new and
# resized ones are legalised, so that routed cells stay where they are
proc place_changed {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# TopMetal1 is the only vertical layer over an SRAM. Its wires take 3.28 um
# (width and spacing 1.64 um) on a 2.28 um track pitch, so the global router
# counts three or four tracks in a 7.2 um GCell where two wires fit. Over
# the weight SRAM the full route had left no room, and in run 016 the nets
# of driver buffers were given straight crossings there, which held the
# detailed router on TopMetal1 spacing markers. A blockage on TopMetal1 over
# each macro in CROSSING_CLOSED_MACROS sends changed nets round the macro
# while they are routed globally. It is removed before the detailed route,
# so the wires already over the macro stay legal.
proc close_top_metal {} {
    set block     [ord::get_db_block]
    set layer     [[ord::get_db_tech] findLayer TopMetal1]
    set blockages {}
    foreach name $::env(CROSSING_CLOSED_MACROS) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "CROSSING_CLOSED_MACROS names $name, which is not in the database"
        }
        set box [$inst getBBox]
        lappend blockages [odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $blockages
}

# Signal nets named at the markers of the router's last report
proc marker_nets {report} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set stream [open $report]
    foreach line [split [read $stream] \n] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        # split, not list parsing, keeps the escaped brackets of odb names
        foreach source [split [string trim $sources]] {
            if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                dict set nets $name 1
            }
        }
    }
    close $stream
    dict keys $nets
}

# Detailed route of the changed nets; where markers stay, the wires of the
# nets at them are taken up and routed again, up to ROUTE_RETRIES times. In
# run 016 the first round's route ended its 40 iterations with 2 markers,
# TopMetal1 spacing between signal nets over the weight SRAM, and its next
# call held 3 for 20 iterations.
proc route_changed {route_args report} {
    detailed_route {*}$route_args
    for {set retry 0} {$retry < $::env(ROUTE_RETRIES)} {incr retry} {
        set names [marker_nets $report]
        if {![llength $names]} {
            return
        }
        puts "ECO: [llength $names] nets at router markers taken up and routed again: [join $names {, }]"
        set block [ord::get_db_block]
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "router marker on $name, a net not in the database"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        take_up_trunks
        global_route -end_incremental
        detailed_route {*}$route_args
    }
}

# ----------------------------------------------------------------------------
# Trunk rule at small buffer pins
# ----------------------------------------------------------------------------

# The two-cut Via1 of the trunk rule needs 0.70 um of Metal1 along the pin.
# The ECO stage's balance chain put an sg13g2_buf_2 (input 0.385 x 0.380
# um) at the core_clk root against the next cell, and the via's Metal1
# reached that cell's Metal1 (6 spacing markers the router could not clear,
# run 031). A trunk whose first-level pins cannot all hold the via inside
# their shape therefore takes a rule of the same widths and spacings whose
# two-cut vias start at Via2, and the Via1 on each buffer pin is then the
# pin access point's own. The ECO and closing rounds apply it after each
# placement change and before the trunks are routed again, so that the
# ECO stage's own route already keeps it (run 031 applied it only at the
# start of the closing stage, and 5_3 ended with the markers and a default
# width Metal2 piece at the buffer).
proc trunk_pin_rule {} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set via   [$tech findVia [lindex $::env(TRUNK_VIAS) 0]]
    set width 0
    set height 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "Metal1"} {
            set width  [$box getDX]
            set height [$box getDY]
        }
    }
    if {$width == 0} {
        error "[lindex $::env(TRUNK_VIAS) 0] has no Metal1 shape"
    }
    set rule ""
    foreach port {core_clk reg_clk} {
        set net [[$block findBTerm $port] getNet]
        set small {}
        foreach iterm [$net getITerms] {
            set holds 0
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer box
                if {[$layer getName] eq "Metal1" && [$box dx] >= $width && [$box dy] >= $height} {
                    set holds 1
                }
            }
            if {!$holds} {
                lappend small [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
        if {![llength $small]} continue
        if {$rule eq ""} {
            set rule clock_trunk_pins
            if {[$block findNonDefaultRule $rule] eq "NULL"} {
                create_ndr -name $rule -width {Metal1:TopMetal2 *2} -spacing {Metal1:TopMetal2 *2}
                foreach name [lrange $::env(TRUNK_VIAS) 1 end] {
                    [$block findNonDefaultRule $rule] addUseVia [$tech findVia $name]
                }
            }
        }
        set held [$net getNonDefaultRule]
        if {$held ne "NULL" && [$held getName] eq $rule} continue
        assign_ndr -ndr $rule -net [$net getName]
        # Taken up inside the round's incremental global route, so that the
        # net is routed again under its new rule
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: trunk [$net getName] takes rule $rule, pins too small for a two-cut Via1: [join $small {, }]"
    }
}

# Returns 1 when the round changed the database
proc routed_round {index route_args} {
    set build $::build
    set tag   5_3_round$index
    write_db $build/$tag.odb
    read_extracted $build/$tag.odb $build/$tag.spef
    # The SDC is read again on the extracted parasitics, as sign-off reads
    # it: its port budgets take the reference pin of the mean clock arrival
    # when read, and read on the placement estimate they put host_ready 0.34
    # ns early in run 014
    read_constraints $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    report_corner_slack $build/reports/${tag}_slack.rpt
    report_sram_clocks  $build/reports/${tag}_sram_clocks.rpt
    set report $build/reports/${tag}_timing.rpt
    report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
    report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

    set misses     [corner_misses]
    set electrical [electrical_count]
    set taps       [plan_port_taps]
    set sinks      [plan_sink_buffers]
    set ::driver_swaps {}
    set wires      [plan_electrical_buffers]
    set swaps      $::driver_swaps
    set ::sram_retaps {}
    set ::sram_clock_changed {}
    set trims      [plan_sram_trims]
    set retaps     $::sram_retaps
    set shift      [plan_shift_chains $build/$tag.odb $build/$tag.spef]
    set holds      [plan_hold_cells]
    # The balance window is set on the first round's extraction
    if {![info exists ::routed_window]} {
        set ::routed_window [tree_window $::env(TREE_BALANCE_PERCENTILE) $::env(ROUTED_BALANCE_WINDOW)]
    }
    set balance    [plan_routed_balance {*}$::routed_window]
    set diodes     [plan_antenna_diodes $build/reports/5_3_antenna_ratios.rpt]
    puts "ECO: round $index, $misses corner checks with negative slack, $electrical electrical violations,\
          [llength $taps] port taps, [llength $sinks] sink buffers, [llength $wires] net buffers,\
          [llength $trims] SRAM trims, [llength $retaps] SRAM taps, [llength $shift] shift-mode hold chains,\
          [llength $holds] hold cells, [llength $balance] tree balance chains,\
          [llength $diodes] nets above $::env(ANTENNA_NEAR)% of the antenna limit"
    if {$index > $::env(ROUTED_ECO_ROUNDS) ||
        $misses + $electrical + [llength $taps] + [llength $sinks] + [llength $wires] + [llength $trims] +
        [llength $retaps] + [llength $shift] + [llength $holds] + [llength $swaps] + [llength $balance] +
        [llength $diodes] == 0} {
        return 0
    }

    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    set closed [close_top_metal]
    global_route -start_incremental
    # A placement estimate clears the estimator's state (EST-0104 otherwise),
    # and each kind of edit is made on a fresh one
    estimate_parasitics -placement
    apply_port_taps $taps
    apply_sram_retaps $retaps
    apply_driver_swaps $swaps
    foreach {plan cell prefix} [list $sinks $::env(CTS_LEAF_BUFFER) clock_sink $wires $::env(NET_BUFFER) net_buffer \
                                    $holds $::env(ROUTED_HOLD_CELL) hold_cell] {
        estimate_parasitics -placement
        apply_buffers $plan $cell $prefix
    }
    estimate_parasitics -placement
    apply_chains $trims $::env(BALANCE_BUFFER)
    apply_chains $shift $::env(SHIFT_HOLD_CELL)
    apply_routed_balance $balance
    apply_antenna_diodes $diodes
    estimate_parasitics -placement
    # The extracted parasitics then replace the estimate on every net that
    # they cover
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${tag}_$corner.spef
    }
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -cap_margin $::env(ROUTED_CAP_MARGIN)
    repair_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
        -repair_tns 100 -verbose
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
# Rounds
# ----------------------------------------------------------------------------

load_stage_corners 5_2_droute
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]

set drc_report $build/reports/5_3_route_drc.rpt
set route_args [list -output_drc $drc_report -drc_report_iter_step 5 \
                    -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1]
for {set index 1} {[routed_round $index $route_args]} {incr index} {}

check_antennas -report_file $build/reports/5_3_antennas.rpt
check_placement -verbose
global_connect
save_stage 5_3_eco

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The last round's extraction is the stage's
set last 5_3_round$index
foreach {name suffix} {slack slack.rpt sram_clocks sram_clocks.rpt timing timing.rpt} {
    file copy -force $build/reports/${last}_$suffix $build/reports/5_3_$suffix
}
file copy -force [file rootname $build/$last.spef]_shift.log $build/reports/5_3_shift_hold.rpt
set violations 0
if {[file exists $drc_report]} {
    set stream [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $stream]]
    close $stream
}
puts "Router DRC markers $violations"
report_design_area
