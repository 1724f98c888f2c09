# ============================================================================
# extract.tcl
# Parasitics of a stored routed database, in a session of its own
# ============================================================================

# Called by read_extracted (timing.tcl) with EXTRACT_ODB and EXTRACT_SPEF.
# The cut layers take the resistance that the technology LEF gives them.

source flow/common.tcl

read_kit
read_db $::env(EXTRACT_ODB)

set tech [[ord::get_db] getTech]
set stream [open $::env(TECH_LEF)]
set layer ""
set cuts 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
        set layer $name
        set is_cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set is_cut 1
    } elseif {$layer ne "" && $is_cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [$tech findLayer $layer] setResistance $ohms
        puts [format "cut %-8s %6.2f ohm" $layer $ohms]
        incr cuts
        set is_cut 0
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $stream
if {$cuts == 0} {
    error "no cut layer resistance read from $::env(TECH_LEF)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
