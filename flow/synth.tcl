# ============================================================================
# synth.tcl
# Yosys synthesis to the slow-corner cell library
# ============================================================================

yosys -import

set build      $::env(FLOW_BUILD)
set slow_lib   $::env(SLOW_LIB)
set dont_use   {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# Cells and macros as black boxes
read_liberty -lib $slow_lib
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty -lib $lib
}

# Elaboration
read_slang --top $::env(DESIGN) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(DESIGN)

# Generic synthesis. Before flattening, the wire each register drives is
# marked, so that the flattened net, and the flip-flop named after it below,
# keeps the register's own name (u_input_join.pair_position) rather than the
# name of the top-level net it drives (pair_position); output ports keep
# their names.
#
# Register arrays are mapped to flip-flops at once, word by word as the RTL
# names them: inside synth, memory_share and opt_mem_widen widened the host
# regenerator's line by 8 and mapped it back as registers of 256 bits, whose
# bit names collided with other bits of the RTL (run 010). Every flip-flop is
# then split into single bits and kept, so that neither opt_merge nor the FSM
# recoder merges or recodes registers: the unreset operand-source register of
# the channel estimator was recoded one-hot with a guessed reset state
# (run 010). The two cost 47 flip-flops.
synth -top $::env(DESIGN) -run begin:coarse
yosys proc
yosys memory_collect
yosys memory_map
yosys setattr -set rtl_register 1 {t:$*dff*} {%x:+[Q]} {t:$*dff*} %d
yosys simplemap {t:$*dff*}
yosys setattr -set keep 1 {t:$_*DFF*}
synth -top $::env(DESIGN) -flatten {*}$::env(SYNTH_OPTIONS) -run coarse:
opt_clean -purge

# Register names follow the RTL so that equivalence and scan reports read well
splitnets
yosys rename -wire t:*DFF*

# Flip-flops and logic
dfflibmap -liberty $slow_lib {*}$dont_use
opt
setundef -zero
abc -script $::env(ABC_SCRIPT) -liberty $slow_lib {*}$dont_use -D $::env(ABC_PERIOD_PS)
splitnets
opt_clean -purge

# Constant drivers, a single cell for each value until the floorplan splits them
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# Reports and netlist
check -assert -mapped
tee -o $build/reports/1_synth_stat.txt stat -liberty $slow_lib {*}[concat {*}[lmap lib $::env(MACRO_SLOW_LIBS) {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
