# RTL side of the register cone check, flat and bit-level
yosys -import

# Clock gate and macros stay black boxes
foreach lib [concat $::env(CONES_CELL_LIBS) $::env(CONES_MACRO_LIBS)] {
    read_liberty -lib $lib
}

# Elaboration as in synthesis
set parameters {}
if {[info exists ::env(NUM_TAPS)] && $::env(NUM_TAPS) ne ""} {
    lappend parameters -G NUM_TAPS=$::env(NUM_TAPS)
}
read_slang --top $::env(CONES_TOP) --keep-hierarchy --ignore-assertions {*}$parameters {*}$::env(CONES_RTL_FILES)
hierarchy -check -top $::env(CONES_TOP)
yosys proc
memory_collect
memory_map
opt_clean
attrmvcp -copy -attr keep
flatten

# Enables and synchronous resets become logic in front of plain flip-flops.
dffunmap
techmap

# Constant registers
# Synthesis removes registers whose next state is constant, so the same
# clean-up runs here. Registers with equal next states stay apart (keep),
# because synthesis merged only some of them, and the check finds those
# merges by proof.
setattr -set keep 1 {t:$_DFF_*}
opt -nodffe -nosdff
write_json $::env(CONES_JSON)
