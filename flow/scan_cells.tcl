# Scan twin of a flop master: the same drive where the library has it, else the nearest

proc scan_twin {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> stem drive]} { return "" }
    if {![dict exists $::scan_pairs $stem]} { return "" }
    set twin_stem [dict get $::scan_pairs $stem]
    set db [ord::get_db]
    set best ""
    foreach size {1 2 4 8} {
        set twin [$db findMaster ${twin_stem}_$size]
        if {$twin eq "NULL" || $twin eq ""} continue
        if {$best eq "" || abs($size - $drive) < abs($best_size - $drive)} {
            set best $twin
            set best_size $size
        }
    }
    return $best
}
