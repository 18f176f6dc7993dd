# Copy of the final database with a real end-of-line fault: a new net's M2
# wire starts 20 nm past the end of an M2 wire near the middle of the die
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set m2 [[ord::get_db_tech] findLayer M2]
set die [$block getDieArea]
set x_middle [expr {([$die xMin] + [$die xMax]) / 2}]
set y_middle [expr {([$die yMin] + [$die yMax]) / 2}]

set end {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {$end eq "" && [$shapes getNextPath $path]} {
        while {[$shapes getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia] && [$shape getTechLayer] eq $m2 && [$shape getDX] > 200
                    && abs([$shape xMax] - $x_middle) < 5000 && abs([$shape yMin] - $y_middle) < 5000} {
                set end [list [$net getName] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
                break
            }
        }
    }
    if {$end ne ""} {
        break
    }
}
if {$end eq ""} {
    error "gcell edges bad: no M2 wire near the middle of the die"
}
lassign $end victim x y
set net [odb::dbNet_create $block damage_net]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m2 ROUTED
$encoder addPoint [expr {$x + 20}] $y
$encoder addPoint [expr {$x + 220}] $y
$encoder end
puts "gcell edges bad: damage_net starts 20 nm past the M2 end of $victim at ($x, $y)"
set file [open $::env(DAMAGE_BOX) w]
puts $file [list [expr {$x - 10000}] [expr {$y - 10000}] [expr {$x + 10000}] [expr {$y + 10000}]]
close $file
write_db $::env(DAMAGE_ODB)
