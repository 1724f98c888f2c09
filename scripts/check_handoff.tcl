# ============================================================================
# check_handoff.tcl
# Port slacks and annotation of the hand-off views in sta
# ============================================================================
#
# Called by check_handoff.py with CHECK_VIEW (flat or model), CHECK_DIR,
# CHECK_CORNER, CHECK_LIBS and, for the model, CHECK_WRAPPER.

set view    $::env(CHECK_VIEW)
set handoff $::env(CHECK_DIR)
set corner  $::env(CHECK_CORNER)
set design  machakos_div

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Flat netlist with its parasitics
# ----------------------------------------------------------------------------

if {$view eq "flat"} {
    read_verilog $handoff/$design.v
    link_design $design
    read_spef $handoff/${design}_$corner.spef
    read_sdc $handoff/${design}_func_$corner.sdc

    # Drivers without parasitics, with the reason each may stand
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> count] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        error "cannot read report_parasitic_annotation"
    }
    puts "annotation partial $partial"
    set listed 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        incr listed
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [$pin net]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net in {NULL {}}} {
            puts "annotation open_output $name"
        } elseif {[llength [get_pins -quiet -of_objects $net]] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
            puts "annotation unloaded_port $name"
        } else {
            puts "annotation missing $name"
        }
    }
    if {$listed != $count} {
        error "report_parasitic_annotation counts $count drivers and lists $listed"
    }
}

# ----------------------------------------------------------------------------
# Timing model in a one-instance wrapper
# ----------------------------------------------------------------------------

# The SDC's derates act on the model's clock-to-output arcs as they act on
# every cell and net of those paths in the flat netlist
if {$view eq "model"} {
    read_liberty $handoff/${design}_$corner.lib
    read_verilog $::env(CHECK_WRAPPER)
    link_design handoff_wrapper
    read_sdc $handoff/${design}_func_$corner.sdc
}

if {$view ni {flat model}} {
    error "unknown view $view"
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# Clock pins and pins held by case analysis have no budget of their own
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::is_clock_src $pin] || [sta::pin_sim_logic_value $pin] in {0 1}} continue
    puts [format "slack %s %s %s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
$pins finish
