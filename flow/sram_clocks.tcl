# ============================================================================
# sram_clocks.tcl
# SRAM clock subtrees ahead of their registers
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

load_stage_corners 4_1_cts
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {[[$inst findITerm A_CLK] getNet] ne "NULL"} {
            error "[$inst getName] already has a clock"
        }
        lappend srams $inst
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Each SRAM clock must lead the mean arrival of the registers that launch
# into the SRAM and capture its read data by SRAM_CLOCK_EARLY
set targets [sram_targets]
set groups  [sram_groups]

# ----------------------------------------------------------------------------
# Taps on the register tree
# ----------------------------------------------------------------------------

# The tree nets near the macros are all leaves, which arrive too late for a
# tap beside each SRAM. The SRAMs of the north field and of the south row
# each get a subtree instead, built by the tree builder from a root buffer
# that hangs on an earlier net of the register tree.
set radius        [expr {$::env(SRAM_TAP_RADIUS) * $dbu}]
set register_nets [clock_nets core_clk 0]

# Register tree nets with a free slot that pass within the radius of a
# point, each with the arrival at its pin nearest to the point
proc taps_near {x0 y0} {
    set nearby {}
    foreach net $::register_nets {
        if {[sink_count $net] >= $::env(CTS_CLUSTER_SIZE)} continue
        # Balance chains are timed for their own subtree
        if {[string match tree_delay_* [$net getName]]} continue
        set nearest ""
        foreach iterm [$net getITerms] {
            lassign [pin_location $iterm] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
            }
        }
        lassign $nearest distance point x y
        if {$distance > $::radius} continue
        lappend nearby [list [arrival $point slow] [$net getName] $x $y]
    }
    return $nearby
}

# The tap whose arrival comes closest to the wanted one
proc pick_tap {nearby tried wanted} {
    set pick ""
    foreach candidate $nearby {
        if {[lindex $candidate 1] in $tried} continue
        set cost [expr {abs([lindex $candidate 0] - $wanted)}]
        if {$pick eq "" || $cost < [lindex $pick 0]} {
            set pick [list $cost $candidate]
        }
    }
    lindex $pick 1
}

# Move a root buffer between taps near it to the latest tap that still
# leaves every SRAM of the group early, to within SRAM_CLOCK_TOLERANCE of
# its target; a chain of buffers in front of the subtree makes up the rest.
# The 400 um trunk spacing left every tap near the north group 5 ps or more
# late (run 022), and a lead of 0.35 ns is still inside the SRAM window.
proc tune_group {side names} {
    set root   [$::block findInst sram_clock_root_$side]
    set input  [$root findITerm A]
    lassign [$root getLocation] x y
    set nearby [taps_near $x $y]
    set tap    [[$input getNet] getName]
    set tried  [list $tap]
    set tap_arrival [arrival [$root getName]/A slow]
    set best   ""
    while {1} {
        set error_ns [expr {-[group_lag $names]}]
        puts [format "sram %-5s tap %-34s arrival %6.3f latest error %6.3f" $side $tap $tap_arrival $error_ns]
        if {$error_ns <= $::env(SRAM_CLOCK_TOLERANCE) && ($best eq "" || $error_ns > [lindex $best 0])} {
            set best [list $error_ns $tap]
        }
        if {($error_ns <= $::env(SRAM_CLOCK_TOLERANCE) && $error_ns >= -0.15) || [llength $tried] >= 8} break
        set pick [pick_tap $nearby $tried [expr {$tap_arrival - $error_ns - 0.05}]]
        if {$pick eq ""} break
        set old_tap $tap
        lassign $pick tap_arrival tap
        lappend tried $tap
        $input disconnect
        $input connect [$::block findNet $tap]
        est::estimate_parasitic_net [get_nets $old_tap]
        est::estimate_parasitic_net [get_nets $tap]
    }
    if {$best eq ""} {
        error "no tap near the $side SRAM root leaves its SRAMs early enough"
    }
    set tap [lindex $best 1]
    if {[[$input getNet] getName] ne $tap} {
        set old_tap [[$input getNet] getName]
        $input disconnect
        $input connect [$::block findNet $tap]
        est::estimate_parasitic_net [get_nets $old_tap]
        est::estimate_parasitic_net [get_nets $tap]
    }
}

# ----------------------------------------------------------------------------
# Subtrees
# ----------------------------------------------------------------------------

# Root buffer at the nearest pin of a first tap, with 1.2 ns of subtree
# assumed below it
dict for {side names} $groups {
    set sum_x 0
    set sum_y 0
    foreach name $names {
        lassign [pin_location [[$block findInst $name] findITerm A_CLK]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set nearby [taps_near [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]]
    if {![llength $nearby]} {
        error "no register tree net within $::env(SRAM_TAP_RADIUS) um of the $side SRAMs"
    }
    set mean_target [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $targets $name}]] / [llength $names]}]
    lassign [pick_tap $nearby {} [expr {$mean_target - 1.2}]] tap_arrival tap x y
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_root_$side]
    set net  [odb::dbNet_create $block sram_clock_$side]
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [$block findNet $tap]
    [$root findITerm X] connect $net
    foreach name $names {
        [[$block findInst $name] findITerm A_CLK] connect $net
    }
}

# Both subtrees in one call, because the tree builder fails on a second call
# in one session (CTS-0065)
clock_tree_synthesis -clk_nets [lmap side [dict keys $groups] {set side sram_clock_$side}] \
    -buf_list                 $::env(CTS_BUFFERS) \
    -root_buf                 $::env(CTS_ROOT_BUFFER) \
    -macro_clustering_size    1 \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -apply_ndr                none

# Each SRAM gets a buffer of its own outside the halo on its pin side, with
# a trim chain in front of it for the lead of that SRAM alone
set halo  [expr {round(($::env(MACRO_HALO) + 4) * $dbu)}]
set index 0
foreach sram $srams {
    set pin  [$sram findITerm A_CLK]
    set leaf [$pin getNet]
    lassign [pin_location $pin] x y
    set box  [$sram getBBox]
    set y    [expr {[$sram getOrient] eq "MX" ? [$box yMax] + $halo : [$box yMin] - $halo}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] sram_clock_$index]
    set net    [odb::dbNet_create $block sram_clock_pin_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $leaf
    incr index
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tuning
# ----------------------------------------------------------------------------

# Taps first, then the chains in front of each subtree and each SRAM.
# Legalizing the new buffers moves them and their wires, so the chains are
# measured and set again on the legal placement.
dict for {side names} $groups {
    tune_group $side $names
}
for {set pass 0} {$pass < 3} {incr pass} {
    balance_sram_clocks
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

foreach net [clock_nets core_clk 1] {
    if {[sink_count $net] > $::env(CTS_CLUSTER_SIZE)} {
        error "clock net [$net getName] drives [sink_count $net] pins"
    }
}

check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean clock arrival at the registers
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
estimate_parasitics -placement

save_stage 4_2_sram

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_corner_slack $build/reports/4_2_slack.rpt
report_sram_clocks  $build/reports/4_2_sram_clocks.rpt
report_clock_skew -setup -digits 3 > $build/reports/4_2_clock_skew.rpt
