# ============================================================================
# shift_hold.tcl
# Shift-mode hold of the input ports, in a session of its own
# ============================================================================

# Called by the ECO round (eco.tcl) with SHIFT_ODB, SHIFT_SPEF (the stem of
# the corner SPEFs) and SHIFT_PLAN. The functional constraints bound the
# reset inputs by set_max_delay alone, so the flow repairs no hold on them,
# while the shift mode drives them from the tester with a zero minimum
# delay. Each endpoint of an input port that misses hold in the shift mode
# is written to the plan with its worst slack.

source flow/common.tcl
source flow/timing.tcl

read_kit_corners
read_db $::env(SHIFT_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SHIFT_SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)

# Input ports other than the clocks
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk reg_clk}} {
        lappend inputs $port
    }
}

set worst [dict create]
foreach corner {slow fast} {
    foreach path [find_timing_paths -from $inputs -path_delay min -scenes $corner -group_path_count 10000 \
                      -endpoint_path_count 1 -slack_max $::env(SHIFT_HOLD_MARGIN)] {
        set pin   [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
            dict set worst $pin $slack
        }
        puts [format "shift hold %-50s %-5s %7.3f ns from %s" $pin $corner $slack \
                  [get_full_name [get_property $path startpoint]]]
    }
}

set stream [open $::env(SHIFT_PLAN) w]
dict for {pin slack} $worst {
    puts $stream [list $pin $slack]
}
close $stream
puts "shift hold: [dict size $worst] endpoints under $::env(SHIFT_HOLD_MARGIN) ns"
