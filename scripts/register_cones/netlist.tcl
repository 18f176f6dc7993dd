# Netlist side of the register cone check, cells flattened to their Liberty functions
yosys -import

# Cell functions
# The clock gates carry a state table that read_liberty cannot turn into
# logic, so they are read again as black boxes. A cell with any other output
# left undefined also ends up a black box, and its outputs then find no
# partner in the RTL.
foreach lib $::env(CONES_CELL_LIBS) {
    read_liberty -ignore_miss_func $lib
}
foreach lib $::env(CONES_CELL_LIBS) {
    read_liberty -lib -nooverwrite $lib
}

# Library flip-flops on their own, for their storage polarity
select {t:$_DFF_*} %m
write_json -selected $::env(CONES_CELL_JSON)
select -clear

foreach lib $::env(CONES_MACRO_LIBS) {
    read_liberty -lib $lib
}

read_verilog $::env(CONES_NETLIST)
hierarchy -check -top $::env(CONES_TOP)
flatten
opt_clean
write_json $::env(CONES_JSON)
