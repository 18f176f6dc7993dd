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

source eco/common.tcl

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

# Parasitics of the moved port nets
# Their extracted wires still run to the north edge, so they are estimated
# from the placement for the repair, while every other net keeps its
# extracted parasitics.
estimate_parasitics -placement
spef_without $::env(FLOW_DIR)/final.spef $port_nets $eco_dir/held.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/held.spef
}
report_corner_slack "eco with the moved pins"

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

set tile [expr {round(0.5 * $dbu)}]
set over_change [dict create]
foreach box $changed_boxes {
    set over_change [box_tiles $over_change $box $tile 0]
}
set near_tile [expr {round(1.0 * $dbu)}]
set near_route [guide_tiles [dict values $nets] $near_tile]

set held [hold_wiring $block $over_change $tile $near_route $near_tile]
route_held $held $reports/eco_drc.rpt

# Routed database for the rounds
# Each round of repair runs in a session of its own: a second detailed route
# in one session stopped with DRT-0053 or DRT-0218.
set file [open $eco_dir/nets.txt w]
puts $file [dict keys $nets]
close $file
write_db $eco_dir/routed_0.odb
