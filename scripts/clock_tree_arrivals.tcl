# ============================================================================
# clock_tree_arrivals.tcl
# Arrival, depth and gate of every core_clk sink
# ============================================================================
#
# TREE_DB=build/flow/4_1_cts.odb TREE_OUT=arrivals.tsv \
#     openroad -threads 4 -no_init -exit scripts/clock_tree_arrivals.tcl
#
# Placement parasitics with clock wires on Metal4 and Metal5, or the slow
# corner's SPEF of a routed database given as TREE_SPEF, slow corner.
# One line a tree cell or sink: kind, instance, master, depth, gate, arrival
# (ns), x and y (um).

proc fail {message} {
    puts "TREE_ARRIVALS FAIL $message"
    exit 1
}

foreach name {TREE_DB TREE_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {![file exists $::env(TREE_DB)]} {
    fail "$::env(TREE_DB) not found"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 512x32 64x64 256x32} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(TREE_DB)
if {[info exists ::env(TREE_SPEF)]} {
    read_spef $::env(TREE_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layers {Metal4 Metal5}
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Breadth first from the pin, through buffers, inverters and clock gates
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set out    [open $::env(TREE_OUT) w]
set sinks  0
set queue  [list [list [[$block findBTerm core_clk] getNet] 0 free]]
while {[llength $queue]} {
    lassign [lindex $queue 0] net depth gate
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    "[$inst getName]/[[$iterm getMTerm] getName]"
        set time   [get_property [get_pins $pin] arrival_max_rise]
        lassign [$iterm getAvgXY] found x y
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set kind   buffer
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$depth + 1}] $gate]
            }
        } elseif {[string match sg13g2_*lgcp* $master]} {
            set kind gate
            lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}] [$inst getName]]
        } else {
            set kind sink
            incr sinks
        }
        puts $out [format "%s\t%s\t%s\t%d\t%s\t%.3f\t%.0f\t%.0f" $kind [$inst getName] $master $depth $gate \
                       $time [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $out
if {$sinks == 0} {
    fail "no sink below core_clk"
}
puts "TREE_ARRIVALS $sinks sinks written to $::env(TREE_OUT)"
