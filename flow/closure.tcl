# Closure on the routed database, as a change of its own
# Slew, capacitance, setup and hold are judged on the extracted parasitics of
# the routed design. With no miss, the routed database goes on unchanged.
# Otherwise they are repaired: cells that the repair leaves alone are locked
# while the new and resized ones are legalized, so only their nets lose their
# wires and are routed again.
set ::typical_corner 1
source flow/setup.tcl
source flow/clock_slew.tcl
set ::clock_tree_built 1
load_design routed

set reports $::env(FLOW_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_DIR)/routed.spef
}
report_corner_slack "closure before repair"
set clock_over [report_clock_slew "closure before repair" $::env(CLOCK_SLEW_TARGET_PS)]

# Grid vias
# The stacks from the macro mesh's M6 straps to the M8 straps were once laid
# as wide as the M8 strap, and their M7 metal broke the deck's 640 nm maximum
# width of M7 (M7.W.2). The grid script now limits them to four columns, and
# a database routed on the older grid gets the same stacks narrowed here.
set dbu [$block getDbUnitsPerMicron]
set m7 [[ord::get_db_tech] findLayer M7]
set wide {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] || [set via [$box getBlockVia]] eq "NULL"} {
                continue
            }
            foreach shape [$via getBoxes] {
                if {[$shape getTechLayer] eq $m7 && [$shape getDX] > round(0.64 * $dbu)} {
                    lappend wide [list $swire $box $via]
                    break
                }
            }
        }
    }
}
set narrow [dict create]
foreach item $wide {
    lassign $item swire box via
    set name [$via getName]
    if {![dict exists $narrow $name]} {
        set params [$via getViaParams]
        $params setNumCutCols 4
        set replacement [odb::dbVia_create $block ${name}_narrow]
        $replacement setViaGenerateRule [$via getViaGenerateRule]
        $replacement setViaParams $params
        dict set narrow $name $replacement
    }
    lassign [$box getViaXY] x y
    set type [$box getWireShapeType]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire [dict get $narrow $name] $x $y $type
}
puts "closure: [llength $wide] grid stacks narrowed to four columns"
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Misses
set misses [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0 || [sta::worst_slack_scene [sta::find_scene fast] max] < 0}] \
    hold [expr {[sta::worst_slack_scene [sta::find_scene slow] min] < 0 || [sta::worst_slack_scene [sta::find_scene fast] min] < 0}] \
    port_buffers 0 \
    clock_slew [llength $clock_over]]
foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [llength [[$port getNet] getITerms]] > 1} {
        dict incr misses port_buffers
    }
}
puts "closure: misses on the routed database: $misses"
set closure_dir $::env(FLOW_DIR)/closure
file mkdir $closure_dir
if {[lsort -unique [dict values $misses]] eq "0"} {
    puts "closure: nothing to repair, the routed database goes to the spacing rounds"
    write_db $closure_dir/routed_0.odb
    exit
}
remove_fillers

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Scan output buffers
# A chain ends on its last flip-flop's output, which also feeds logic, so
# each scan output gets a buffer of its own beside its pin.
set buffer_master [[ord::get_db] findMaster [lindex $::env(PASS_BUFFER) 0]]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || [llength [$net getITerms]] == 1} {
        continue
    }
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set output [odb::dbNet_create $block port_net_$name]
    $port disconnect
    $port connect $output
    [$buffer findITerm [lindex $::env(PASS_BUFFER) 1]] connect $net
    [$buffer findITerm [lindex $::env(PASS_BUFFER) 2]] connect $output
    set pin [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "closure: [$port getName] buffered"
}
global_connect

# Repair
# Clock nets with a pin over the slew target at TT get their second driver
# first, so that the timing repairs see the new clock arrivals.
global_route -start_incremental
set clock_nets {}
if {[llength $clock_over]} {
    set clock_nets [split_clock_nets $clock_over]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN_PS)

# Legalize the new and resized cells around the locked rest
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend touched $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
puts "closure: [llength $touched] cells added or resized"

# Rewire the nets of every cell that changed or moved
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $clock_nets {
    dict set nets $name [$block findNet $name]
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "closure: [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_closure.rpt
global_connect
detailed_route -output_drc $reports/closure_drc.rpt -verbose 1
check_antennas -report_file $reports/antennas_closure.txt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Repaired database for the spacing rounds
write_db $closure_dir/routed_0.odb
