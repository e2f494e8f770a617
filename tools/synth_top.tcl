# Top synthesis with the tile as a black box

# The shared script ends by summing cell areas, and the tile's black box has none, so it counts as zero.
rename get_property shared_get_property
proc get_property {object name} {
    set value [shared_get_property $object $name]
    if {$name eq "area" && $value eq ""} { return 0.0 }
    return $value
}

source [file join [file dirname [info script]] synth.tcl]
