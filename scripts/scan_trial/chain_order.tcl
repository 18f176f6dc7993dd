# Scan-in driver of every flip-flop in a stitched database
read_db $::env(TRIAL_CHAINED_ODB)
set block [ord::get_db_block]
set out [open $::env(TRIAL_ORDER) w]
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    set net [$scan_in getNet]
    set source ""
    foreach port [$net getBTerms] {
        set source [list port [$port getName]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set source [list flop [[$iterm getInst] getName]]
        }
    }
    if {$source eq ""} {
        error "scan trial: [$inst getName] has no scan-in driver"
    }
    puts $out [list [$inst getName] {*}$source]
}
close $out
