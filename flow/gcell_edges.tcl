# Spacing faults across gcell edges, from the router's check on three grids
read_db $::env(GCELL_EDGES_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set prefix $::env(GCELL_EDGES_PREFIX)

# The check reports false corner and end-of-line faults where the edge of
# one of its work regions cuts a wire, and those edges move with the grid.
# Grids of 2 and 3 um from the die origin both reported pairs on the line at
# 86 um, where every pair that they reported on the base but one lay, and a
# grid moved by 1 um showed none of them. The three grids below are 2 um
# apart and moved by a third of a step each, and a pair counts when two
# grids show it.
set step [expr {2 * $dbu}]
set seen [dict create]
foreach shift {0 1 2} {
    set origin [expr {$shift * $step / 3}]
    $grid resetGrid
    $grid addGridPatternX [expr {[$die xMin] + $origin}] [expr {([$die dx] - $origin) / $step}] $step
    $grid addGridPatternY [expr {[$die yMin] + $origin}] [expr {([$die dy] - $origin) / $step}] $step
    drt::check_drc -box $::env(GCELL_EDGES_BOX) -output_file ${prefix}_$shift.rpt -marker_name gcell_edges_$shift
    set file [open ${prefix}_$shift.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (.*)} $line -> type]} {
            set nets {}
        } elseif {[regexp {srcs:(.*)} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.*)} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
                    lappend nets $name
                }
            }
        } elseif {[regexp {bbox = (.*)} $line -> bbox] && [llength $nets] == 2} {
            dict set seen "$type $bbox" $shift $nets
        }
    }
    close $file
}

# Faults between two signal nets that two grids show
set faults [open $prefix.faults w]
set artifacts 0
dict for {fault grids} $seen {
    if {[dict size $grids] < 2} {
        incr artifacts
        continue
    }
    if {![regexp {\(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $fault -> x0 y0 x1 y1]} {
        error "gcell edges: unread fault $fault"
    }
    puts $faults [list [lindex [dict values $grids] 0] {*}[lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
}
close $faults
puts "gcell edges: [expr {[dict size $seen] - $artifacts}] faults shown by two grids, $artifacts by one"
