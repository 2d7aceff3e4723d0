# Spare cells used by an ECO

# Read the instance column of the table that SPARES_USED names, or nothing where it is unset
proc spares_used {} {
    if {![info exists ::env(SPARES_USED)] || $::env(SPARES_USED) eq ""} {
        return {}
    }
    set path $::env(SPARES_USED)
    set handle [open $path]
    set rows [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}]
    close $handle
    set column [lsearch -exact [split [lindex $rows 0] ,] instance]
    if {$column < 0} {
        error "spares used: $path has no instance column"
    }
    set names {}
    foreach row [lrange $rows 1 end] {
        set name [string trim [lindex [split $row ,] $column]]
        if {![regexp {^spare_[0-9]+_[a-z]+[0-9]+$} $name]} {
            error "spares used: '$name' in $path is not a spare cell"
        }
        lappend names $name
    }
    if {![llength $names]} {
        error "spares used: $path names no spare cell"
    }
    return $names
}
