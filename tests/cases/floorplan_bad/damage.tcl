# Damaged copy of the placed design, one fault for each rule of the floorplan check
read_db $::env(FLOW_DIR)/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Decoder exit on the north half of the east edge
place_pin -pin_name decoder_out_valid -layer M4 -force_to_die_boundary \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {0.8 * [$die yMax] / $dbu}]]

# Slot macro with its pin edge turned west
set macro [$block findInst u_table_read.u_slot0_ram2.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus LOCKED

# Cell inside a macro keep-out
set box [[$block findInst u_table_read.u_slot1_ram1.u_macro] getBBox]
set victim [[[$block findBTerm decision_valid] getNet] getITerms]
set cell [[lindex $victim 0] getInst]
$cell setLocation [expr {[$box xMax] + 100}] [expr {[$box yMin] + 1080}]

# det_clk chain with a fab_clk flop at its head
set head [[lindex [[[$block findBTerm scan_in\[0\]] getNet] getITerms] 0] getInst]
while {![string match SDFH* [[$head getMaster] getName]]} {
    set output [lindex [lmap iterm [$head getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set head [[lindex [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getInst]
}
set clock [$head findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm fab_clk] getNet]

# Half of the RVT cells moved to SLVT
set count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(\w+_ASAP7_75t_)R$} $name -> stem] && [incr count] % 2 == 0} {
        $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    }
}

# Signal wire on M8
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create [[$block findBTerm decision_valid] getNet]]
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint [expr {20 * $dbu}] [expr {20 * $dbu}]
$encoder addPoint [expr {40 * $dbu}] [expr {20 * $dbu}]
$encoder end

# Supply strap on M5 over the standard cells
set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $strap [$tech findLayer M5] [expr {100 * $dbu}] [expr {40 * $dbu}] \
    [expr {100 * $dbu + 120}] [expr {60 * $dbu}] STRIPE

# Die and core a tenth lower
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + 9 * [$die dy] / 10}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 9 * [$core dy] / 10}]]

write_db $::env(FLOW_DIR)/floorplan_bad.odb
