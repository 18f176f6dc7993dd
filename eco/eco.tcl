# ECO revision on the base's final database: 650 ps budgets and the decoder bus exit on the east edge
source flow/setup.tcl
set ::clock_tree_built 1
read_db $::env(FLOW_DIR)/final.odb
prepare_design
set_routing_layers -signal [join $::env(SIGNAL_LAYERS) -] -clock [join $::env(CLOCK_LAYERS) -]

set eco_dir $::env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/final.spef
}
report_corner_slack "eco before"

# Port paths
proc report_port_slack {stage} {
    set groups [dict create \
        samples [list -from [get_ports {sample_valid sample_data[*]}]] \
        decisions [list -to [get_ports {decision_valid decision_bits[*]}]] \
        decoder_out [list -to [get_ports {decoder_out_valid decoder_out_data[*]}]]]
    dict for {group ports} $groups {
        set setup [get_property [find_timing_paths {*}$ports -path_delay max -corner slow] slack]
        set hold [get_property [find_timing_paths {*}$ports -path_delay min -corner fast] slack]
        puts [format "eco %s: %s setup %.1f ps at SS, hold %.1f ps at FF" $stage $group $setup $hold]
    }
}
report_port_slack before

# Clock tree
# Every cell on a clock net, drivers and sinks alike, is recorded with its
# master, place and orientation. Repair may touch none of the drivers or nets.
proc clock_tree_cells {block} {
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
    }
    return $cells
}

set clock_before [clock_tree_cells $block]
set clock_nets {}
set clock_drivers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    if {![$net isDoNotTouch]} {
        lappend clock_nets [$net getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
            lappend clock_drivers [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_nets $clock_nets]
set_dont_touch [get_cells $clock_drivers]
puts "eco: [dict size $clock_before] cells on clock nets recorded, [llength $clock_nets] clock nets and [llength $clock_drivers] drivers held"

# Cells before the change
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_global_routing_layer_adjustment [join $::env(SIGNAL_LAYERS) -] $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Decoder bus exit
# The 145 pins go up the east edge in bit order, four M4 tracks apart, and
# end 1 um below the north-east corner, beside the second register stage.
# They take the size of the decision pins on the same edge. The output
# buffers stay where they are: moved to the edge, they would leave the long
# wire to the flops' INVx1 in place of a BUFx2.
set pin_layer [$tech findLayer $::env(PIN_LAYER_EAST_WEST)]
set die [$block getDieArea]
set pin_box [[$block findBTerm decision_valid] getBBox]
set pin_depth [expr {[$pin_box dx] / double($dbu)}]
set pin_width [expr {[$pin_box dy] / double($dbu)}]
set pin_names [lsort -dictionary [lmap port [get_ports {decoder_out_valid decoder_out_data[*]}] {get_full_name $port}]]
set tracks [[$block findTrackGrid $pin_layer] getGridY]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set pin_step 4
set pin_top [expr {[$die yMax] - round(1.0 * $dbu)}]
set track [expr {[lsearch -sorted -integer -bisect $tracks [expr {$pin_top - [llength $pin_names] * $pin_step * $track_pitch}]] + 1}]

foreach name $pin_names {
    set y [lindex $tracks $track]
    if {$y > $pin_top || $y < [$die yMax] / 2} {
        error "eco: no room for $name on the north half of the east edge"
    }
    place_pin -pin_name $name -layer [$pin_layer getName] -placed_status -pin_size [list $pin_depth $pin_width] \
        -location [list [expr {[$die xMax] / double($dbu) - $pin_depth / 2}] [expr {$y / double($dbu)}]]
    incr track $pin_step
}

# The incremental global router does not follow pin moves, so each port is
# connected again to mark its net.
set port_nets {}
foreach name $pin_names {
    set port [$block findBTerm $name]
    set net [$port getNet]
    $port disconnect
    $port connect $net
    lappend port_nets $net
}
puts [format "eco: %d decoder_out pins on %s of the east edge from y %.3f to %.3f um" [llength $pin_names] [$pin_layer getName] \
    [expr {[[[$block findBTerm [lindex $pin_names 0]] getBBox] yMin] / double($dbu)}] \
    [expr {[[[$block findBTerm [lindex $pin_names end]] getBBox] yMax] / double($dbu)}]]

# Repair under the ECO constraints
# Only the sample, decision and decoder bus ports have new budgets or new
# wires, so repair is held to the nets between those ports and their boundary
# registers, and every other net is left alone for the run. Misses elsewhere
# belong to the base. On a base with open slew misses, repair of the whole
# design buffered flop outputs whose scan paths then missed hold by 16 ps
# once extracted, since the split nets kept their old parasitics until then.
set port_path_nets [dict create]
foreach port [get_ports {sample_valid sample_data[*]}] {
    set waiting [list [[$block findBTerm [get_full_name $port]] getNet]]
    while {[llength $waiting]} {
        set net [lindex $waiting end]
        set waiting [lrange $waiting 0 end-1]
        dict set port_path_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend waiting [$output getNet]
                    }
                }
            }
        }
    }
}
foreach port [get_ports {decision_valid decision_bits[*] decoder_out_valid decoder_out_data[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {$net ne "NULL"} {
        dict set port_path_nets [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
set other_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $port_path_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend other_nets $net
    }
}
puts "eco: repair held to [dict size $port_path_nets] nets of the port paths"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN_PS)
foreach net $other_nets {
    $net setDoNotTouch 0
}

# Legalize the new and resized cells around the locked rest
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changed cells by kind
set changes [dict create added {} resized {} moved {}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set kind [regsub {_ASAP7_75t_\w+$} $master {}]
    if {![dict exists $before $name]} {
        dict lappend changes added $kind
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
        dict lappend changes resized $kind
    } elseif {[lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
        dict lappend changes moved $kind
    }
}
dict for {change kinds} $changes {
    set tally [dict create]
    foreach kind $kinds {
        dict incr tally $kind
    }
    set text [join [lmap kind [lsort [dict keys $tally]] {format "%s %d" $kind [dict get $tally $kind]}] ", "]
    puts "eco: cells $change [llength $kinds][expr {$text eq {} ? {} : " ($text)"}]"
}
set removed 0
dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
puts "eco: cells removed $removed"

# Clock tree check
set clock_after [clock_tree_cells $block]
set clock_changes {}
dict for {name state} $clock_before {
    if {![dict exists $clock_after $name]} {
        lappend clock_changes "$name removed"
    } elseif {[dict get $clock_after $name] ne $state} {
        lappend clock_changes "$name now [dict get $clock_after $name], was $state"
    }
}
dict for {name state} $clock_after {
    if {![dict exists $clock_before $name]} {
        lappend clock_changes "$name added"
    }
}
if {[llength $clock_changes]} {
    foreach change [lrange $clock_changes 0 19] {
        puts "eco: clock-tree cell $change"
    }
    error "eco: [llength $clock_changes] clock-tree cells changed"
}
puts "eco: no clock-tree cell changed ([dict size $clock_after] cells compared by master, location and orientation)"
unset_dont_touch [get_nets $clock_nets]
unset_dont_touch [get_cells $clock_drivers]

# Nets to route again
set nets [dict create]
set changed_boxes {}
foreach net $port_nets {
    dict set nets [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    lappend changed_boxes [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
global_connect

# Held wiring
# The detailed router reworks the whole die on every pass, and moves
# neighbours and clock trunks as it goes. Every other routed net is therefore
# made special for the run, with a copy of its wires as special wires, which
# the router takes as fixed. Its own wire is detached meanwhile, because the
# router clears the wires of every net when it writes its result. Its
# global-route guides are set aside, since the router would try to join them
# to pins that it no longer routes, and its pins lose their preferred access
# points, which the router would find stale.
#
# Two kinds of net stay free. Nets with wires on M1 or M2 over a new or
# resized cell: held, they blocked the new pins with shorts that no pass of
# the router could remove. Nets with wires within a micron of the guides of
# the nets being routed: the router checks end-of-line and corner spacing only
# against regular wires, and held there, neighbors and a clock net met the new
# exit wires in eight spacing faults that only sign-off's routing check saw.
proc box_tiles {tiles box tile margin} {
    for {set x [expr {[$box xMin] / $tile - $margin}]} {$x <= [$box xMax] / $tile + $margin} {incr x} {
        for {set y [expr {[$box yMin] / $tile - $margin}]} {$y <= [$box yMax] / $tile + $margin} {incr y} {
            dict set tiles $x,$y 1
        }
    }
    return $tiles
}

proc guide_tiles {nets tile} {
    set tiles [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set tiles [box_tiles $tiles [$guide getBox] $tile 1]
        }
    }
    if {![dict size $tiles]} {
        error "eco: the nets to route have no global-route guides"
    }
    return $tiles
}

proc hold_wiring {block over_change tile near_route near_tile} {
    set start [clock seconds]
    set held [dict create]
    set free 0
    set near 0
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set shapes [odb::dbWirePathItr]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set copies {}
        set over 0
        $shapes begin [$net getWire]
        while {!$over && [$shapes getNextPath $path]} {
            while {[$shapes getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set level [[$via getBottomLayer] getRoutingLevel]
                    lappend copies [list $via {*}[$shape getViaXY]]
                } else {
                    set level [[$shape getTechLayer] getRoutingLevel]
                    # A special wire needs an even width, so an odd patch grows by 1 nm.
                    if {[$shape getDX] >= [$shape getDY]} {
                        lappend copies [list [$shape getTechLayer] $x0 $y0 $x1 [expr {$y1 + ($y1 - $y0) % 2}] $::odb::dbSBox_HORIZONTAL]
                    } else {
                        lappend copies [list [$shape getTechLayer] $x0 $y0 [expr {$x1 + ($x1 - $x0) % 2}] $y1 $::odb::dbSBox_VERTICAL]
                    }
                }
                for {set x [expr {$x0 / $tile}]} {$level <= 2 && !$over && $x <= $x1 / $tile} {incr x} {
                    for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
                        if {[dict exists $over_change $x,$y]} {
                            set over 1
                            break
                        }
                    }
                }
                for {set x [expr {$x0 / $near_tile}]} {!$over && $x <= $x1 / $near_tile} {incr x} {
                    for {set y [expr {$y0 / $near_tile}]} {$y <= $y1 / $near_tile} {incr y} {
                        if {[dict exists $near_route $x,$y]} {
                            set over 2
                            break
                        }
                    }
                }
            }
        }
        if {$over == 1} {
            incr free
            continue
        } elseif {$over == 2} {
            incr near
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach copy $copies {
            if {[llength $copy] == 3} {
                odb::dbSBox_create $swire {*}$copy STRIPE
            } else {
                odb::dbSBox_create $swire {*}[lrange $copy 0 4] STRIPE [lindex $copy 5]
            }
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set held [$net getName] [list $net [$net getWire] $guides]
        $net clearGuides
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        [$net getWire] detach
        $net setSpecial
    }
    puts "eco: [dict size $held] nets held, $free left free over changed cells and $near near the nets to route, in [expr {[clock seconds] - $start}] s"
    return $held
}

proc release_wiring {net wire guides} {
    foreach copy [$net getSWires] {
        odb::dbSWire_destroy $copy
    }
    $net clearSpecial
    $wire attach $net
    # A guide that loses its pin flag stops the next router run (DRT-0218).
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1 congested jumper on_pin
        set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $copy setIsJumper $jumper
        $copy setIsConnectedToTerm $on_pin
    }
}

# The router stops after its fifth pass: on this design the passes after it
# grew past 20 GB without removing the last violations.
proc route_held {held report} {
    set start [clock seconds]
    detailed_route -output_drc $report -droute_end_iter 4 -verbose 1
    puts [format "eco: detailed routing took %.1f min" [expr {([clock seconds] - $start) / 60.0}]]
    set violations 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type:*" $line]} {
            incr violations
        }
    }
    close $file
    puts "eco: $violations routing violations left ([file tail $report])"

    dict for {name entry} $held {
        release_wiring {*}$entry
    }
    dict for {name entry} $held {
        if {[[lindex $entry 0] getWire] eq "NULL"} {
            error "eco: held net $name lost its wires"
        }
    }
}

set tile [expr {round(0.5 * $dbu)}]
set over_change [dict create]
foreach box $changed_boxes {
    set over_change [box_tiles $over_change $box $tile 0]
}
set near_tile [expr {round(1.0 * $dbu)}]
set near_route [guide_tiles [dict values $nets] $near_tile]

set held [hold_wiring $block $over_change $tile $near_route $near_tile]
route_held $held $reports/eco_drc.rpt

# Faults across gcell edges
# The router judges spacing inside the gcells that it works on, so an
# end-of-line or corner fault that spans a gcell edge can pass unseen. On the
# first run of this script, sign-off found four such faults around the new
# routes that the router had reported clean. Its own check on two coarser
# grids finds them over the region of the new routes, and both nets of every
# pair that both grids show are routed again.
# The check runs in a session of its own on a copy of the database: run in
# this one, it left the router's whole design loaded, and the next detailed
# route worked over the whole die for more than 20 minutes a pass.
proc spacing_faults {box prefix} {
    write_db $prefix.odb
    exec env GCELL_EDGES_ODB=$prefix.odb GCELL_EDGES_BOX=$box GCELL_EDGES_PREFIX=$prefix \
        openroad -exit -no_init -threads $::env(THREADS) -log $prefix.log eco/gcell_edges.tcl > /dev/null
    file delete $prefix.odb
    set faults {}
    set file [open $prefix.faults]
    while {[gets $file line] >= 0} {
        lassign $line nets x0 y0 x1 y1
        lappend faults [list $nets [odb::new_Rect $x0 $y0 $x1 $y1]]
    }
    close $file
    return $faults
}

set region_x [lmap key [dict keys $near_route] {lindex [split $key ,] 0}]
set region_y [lmap key [dict keys $near_route] {lindex [split $key ,] 1}]
set region [list [expr {([tcl::mathfunc::min {*}$region_x] - 2) * $near_tile}] \
                 [expr {([tcl::mathfunc::min {*}$region_y] - 2) * $near_tile}] \
                 [expr {([tcl::mathfunc::max {*}$region_x] + 3) * $near_tile}] \
                 [expr {([tcl::mathfunc::max {*}$region_y] + 3) * $near_tile}]]
puts "eco: region of the new routes [lmap value $region {expr {$value / double($dbu)}}] um"

# Each round holds every net but the pairs and those that cross the micron
# tiles of a fault. The router rips up and routes again every free net that
# still has wires: with the neighbors along the pairs' whole guides free, as
# for the new routes, over 3,000 nets and a first pass of more than 25
# minutes, and with those within three microns of a fault, 916 nets and more
# than 20. A fault that the pairs' new wires make against a held net is left
# to the next round.
for {set round 1} {$round <= 5} {incr round} {
    set start [clock seconds]
    set faults [spacing_faults $region $reports/eco_gcell_edges_$round]
    set pairs [lsort -unique [lmap fault $faults {lindex $fault 0}]]
    puts "eco: round $round: [llength $faults] spacing faults across gcell edges ([join $pairs {, }]), found in [expr {[clock seconds] - $start}] s"
    if {![llength $faults]} {
        break
    }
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
        break
    }
    set held [hold_wiring $block [dict create] $tile $near_fault $near_tile]
    route_held $held $reports/eco_drc_$round.rpt
}
if {[llength $faults]} {
    puts "eco: [llength $faults] spacing faults across gcell edges are left after five rounds"
}
set unrouted {}
dict for {name net} $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] nets have no wires after routing, for example [lindex $unrouted 0]"
}
check_antennas -report_file $reports/antennas_eco.txt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ECO database
# Both are written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def

# Timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/final.spef
}
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/eco_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_hold_fast.txt
report_corner_slack "eco after"
report_port_slack after
report_design_area
