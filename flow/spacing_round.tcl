# One round of repair of spacing faults across gcell edges over the whole die
source flow/setup.tcl
source flow/held_routing.tcl

set round_dir $::env(ROUND_DIR)
set label $::env(ROUND_LABEL)
set round $::env(ROUND)
set reports $round_dir/reports
file mkdir $reports
set routed $round_dir/routed_[expr {$round - 1}].odb
read_db $routed
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(0.5 * $dbu)}]
set near_tile [expr {round(1.0 * $dbu)}]
set die [$block getDieArea]

set start [clock seconds]
set faults [spacing_faults $routed [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $reports/gcell_edges_$round]
set pairs [lsort -unique [lmap fault $faults {lindex $fault 0}]]
puts "$label: round $round: [llength $faults] spacing faults across gcell edges over the die ([join $pairs {, }]), found in [expr {[clock seconds] - $start}] s"
foreach fault $faults {
    lassign $fault names box
    puts [format "$label: round $round: %s at (%.3f %.3f) - (%.3f %.3f) um" $names \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
}
if {![llength $faults]} {
    file copy -force $routed $round_dir/routed.odb
    exit
}
if {$round > $::env(ROUNDS)} {
    puts "$label: [llength $faults] spacing faults across gcell edges are left after $::env(ROUNDS) rounds"
    file copy -force $routed $round_dir/routed.odb
    exit
}

# Each round holds every net but the pairs and those that cross the micron
# tiles of a fault. The router rips up and routes again every free net that
# still has wires: with the neighbors along the pairs' whole guides free, as
# for the ECO's new routes, over 3,000 nets and a first pass of more than 25
# minutes, and with those within three microns of a fault, 916 nets and more
# than 20. A fault that the pairs' new wires make against a held net is left
# to the next round.
set again [dict create]
set near_fault [dict create]
foreach fault $faults {
    lassign $fault names box
    set near_fault [box_tiles $near_fault $box $near_tile 0]
    foreach name $names {
        set net [$block findNet $name]
        if {[$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set again $name $net
        }
    }
}
puts "$label: round $round: [dict size $again] nets routed again"
if {![dict size $again]} {
    error "$label: round $round: every fault is on clock nets, which stay as they are"
}
set held [hold_wiring $block [dict create] $tile $near_fault $near_tile]
route_held $held $reports/spacing_drc_$round.rpt
write_db $round_dir/routed_$round.odb
