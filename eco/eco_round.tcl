# One round of repair of spacing faults across gcell edges on the ECO's routed database
source flow/setup.tcl
source eco/common.tcl

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
set round $::env(ECO_ROUND)
set routed $eco_dir/routed_[expr {$round - 1}].odb
read_db $routed
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round(0.5 * $dbu)}]
set near_tile [expr {round(1.0 * $dbu)}]
set file [open $eco_dir/region.txt]
set region [gets $file]
close $file

set start [clock seconds]
set faults [spacing_faults $routed $region $reports/eco_gcell_edges_$round]
set pairs [lsort -unique [lmap fault $faults {lindex $fault 0}]]
puts "eco: round $round: [llength $faults] spacing faults across gcell edges ([join $pairs {, }]), found in [expr {[clock seconds] - $start}] s"
if {![llength $faults]} {
    file copy -force $routed $eco_dir/routed.odb
    exit
}

# Each round holds every net but the pairs and those that cross the micron
# tiles of a fault. The router rips up and routes again every free net that
# still has wires: with the neighbors along the pairs' whole guides free, as
# for the new routes, over 3,000 nets and a first pass of more than 25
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
puts "eco: round $round: [dict size $again] nets routed again"
if {![dict size $again]} {
    error "eco: round $round: every fault is on clock nets, which stay as they are"
}
set held [hold_wiring $block [dict create] $tile $near_fault $near_tile]
route_held $held $reports/eco_drc_$round.rpt
write_db $eco_dir/routed_$round.odb
