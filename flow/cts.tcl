# ============================================================================
# cts.tcl
# Clock trees from both pins and the trunk rule
# ============================================================================

source flow/common.tcl
source flow/timing.tcl

load_stage_corners 3_4_place
read_constraints $::env(FUNC_SDC)
set_wire_parasitics
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the 13 SRAMs a macro tree of their own,
# balanced against nothing. Their clock pins are taken off here and hung on
# the register tree by the next stage, ahead of their own registers.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_CLK]
    if {[[$pin getNet] getName] ne "core_clk"} {
        error "[$inst getName] is clocked from [[$pin getNet] getName], not core_clk"
    }
    $pin disconnect
    lappend srams $inst
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# One tree from each clock pin. Leaves take at most eight sinks, because the
# kit's fanout limit of 8 holds on clock nets too. The trunk buffers stand
# CTS_BUFFER_DISTANCE apart, and the leaves get no dummy loads, which switch
# every cycle and did not narrow the spread of the arrivals.
clock_tree_synthesis \
    -buf_list                     $::env(CTS_BUFFERS) \
    -root_buf                     $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_buffer       $::env(CTS_LEAF_BUFFER) \
    -sink_clustering_size         $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers     $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets \
    -dont_use_dummy_load \
    -apply_ndr                    none

# ----------------------------------------------------------------------------
# First buffers at the pins
# ----------------------------------------------------------------------------

# The tree builder leaves its first buffer far inside the core, and the pin's
# driver would have to carry the whole trunk. The first buffers move to the
# bottom row at their pins, so that each trunk is driven from there.
set core_bottom [[$block getCoreArea] yMin]
foreach port {core_clk reg_clk} {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    dict set pin_sites $port [list [expr {([$box xMin] + [$box xMax]) / 2}] $core_bottom]
}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    [$iterm getInst] setLocation {*}[dict get $pin_sites core_clk]
}

# ----------------------------------------------------------------------------
# Wide gated nets
# ----------------------------------------------------------------------------

# The tree builder left the small gated nets of the CORDICs (119 and 48
# sinks) on a single root buffer with 16 or more sinks (run 022). The sinks
# of any clock net over CTS_CLUSTER_SIZE are split, in rows from south to
# north, among leaf buffers at their centroids.
proc split_wide_net {net} {
    set block [ord::get_db_block]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 2 $sinks]
    set size  $::env(CTS_CLUSTER_SIZE)
    set count 0
    for {set first 0} {$first < [llength $sinks]} {incr first $size} {
        set group [lsort -integer -index 1 [lrange $sinks $first [expr {$first + $size - 1}]]]
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        set name "clock_split_[regsub -all {[^A-Za-z0-9]} [$net getName] _]_$count"
        set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
        set leaf_net [odb::dbNet_create $block ${name}_net]
        $leaf_net setSigType CLOCK
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        [$leaf findITerm A] connect $net
        [$leaf findITerm X] connect $leaf_net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        incr count
    }
    puts "split [$net getName]: [llength $sinks] sinks on $count leaf buffers"
}

for {set pass 0} {$pass < 3} {incr pass} {
    set wide {}
    foreach port {core_clk reg_clk} {
        foreach net [clock_nets $port 1] {
            if {[sink_count $net] > $::env(CTS_CLUSTER_SIZE)} {
                lappend wide $net
            }
        }
    }
    if {![llength $wide]} break
    foreach net $wide {
        split_wide_net $net
    }
}

# ----------------------------------------------------------------------------
# Register tree balance
# ----------------------------------------------------------------------------

# The tree builder balances the gated subtrees against the free ones only
# coarsely, and the trunk to the far end of channel A arrives late. Early
# subtrees are delayed into the window of the skew budget.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

balance_core_tree

# ----------------------------------------------------------------------------
# Register clock insertion delay
# ----------------------------------------------------------------------------

# The two clocks come from one source and every crossing is timed as a
# synchronous path, but the register clock tree is far shallower than the
# core tree. A chain of buffers at the reg_clk pin brings its mean register
# arrival to that of core_clk once that tree is balanced, so that the
# crossings see no skew between the two means.
balance_reg_clk [dict get $pin_sites reg_clk]

# ----------------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------------

# Each clock pin drives the first buffer of its tree over a net of twice the
# default width and spacing on every layer
create_ndr -name clock_trunk -width {Metal1:TopMetal2 *2} -spacing {Metal1:TopMetal2 *2}
foreach port {core_clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set loads [lmap iterm [$net getITerms] {$iterm getInst}]
    puts [format "trunk %-8s -> %s" $port [lmap inst $loads {$inst getName}]]
}

# ----------------------------------------------------------------------------
# Tree checks
# ----------------------------------------------------------------------------

# Fanout of every net of both trees, gated branches included
set worst_fanout 0
foreach port {core_clk reg_clk} {
    foreach net [clock_nets $port 1] {
        set worst_fanout [expr {max($worst_fanout, [sink_count $net])}]
        if {[sink_count $net] > $::env(CTS_CLUSTER_SIZE)} {
            error "clock net [$net getName] drives [sink_count $net] pins"
        }
    }
}
puts "Largest clock fanout $worst_fanout"

detailed_placement
check_placement -verbose

save_stage 4_1_cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $build/reports/4_1_clock_skew.rpt
report_clock_latency -digits 3 >> $build/reports/4_1_clock_skew.rpt
