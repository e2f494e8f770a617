# Design rule violations of a database

set database $::env(DRC_DB)
set report $::env(DRC_REPORT)
set table [file rootname $report].tsv
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# check the whole layout
# The count at the end of detailed routing leaves out faults among fixed shapes, such as supply straps against
# obstructions, so the stored layout is checked again as it is.
read_db $database
set block [ord::get_db_block]
puts "drc_list: checking $database"
drt::check_drc -output_file $report

# read the violations back
set violations {}
set file [open $report]
set rule ""
set sources ""
set listed 0
while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*\S)} $line -> rule]} {
        incr listed
        continue
    }
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> \
        x1 y1 x2 y2 layer]} {
        lappend violations [list $rule $layer $x1 $y1 $x2 $y2 [string trim $sources]]
    }
}
close $file
if {[llength $violations] != $listed} {
    error "drc_list: read [llength $violations] of the $listed violations in $report"
}
puts "drc_list: [llength $violations] violations"

# shapes that touch a box
# A shape counts when it lies on the marker's layer, or is a via with a layer of that name, and reaches to within
# one database unit of the marker's box. An empty layer name takes every layer.
proc microns {value} { format %.3f [ord::dbu_to_microns $value] }
proc box_text {box} {
    return "([microns [$box xMin]] [microns [$box yMin]]) ([microns [$box xMax]] [microns [$box yMax]])"
}
proc via_of {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return $via
}
proc touches {box layer_name x1 y1 x2 y2} {
    set low_x [expr {[ord::microns_to_dbu $x1] - 1}]
    set low_y [expr {[ord::microns_to_dbu $y1] - 1}]
    set high_x [expr {[ord::microns_to_dbu $x2] + 1}]
    set high_y [expr {[ord::microns_to_dbu $y2] + 1}]
    if {[$box xMax] < $low_x || [$box xMin] > $high_x || [$box yMax] < $low_y || [$box yMin] > $high_y} {
        return 0
    }
    if {$layer_name eq ""} { return 1 }
    if {[$box isVia]} {
        set via [via_of $box]
        return [expr {$layer_name in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
    }
    return [expr {[[$box getTechLayer] getName] eq $layer_name}]
}
proc shape_text {net_name box} {
    if {[$box isVia]} { return "$net_name via [[via_of $box] getName] [box_text $box]" }
    return "$net_name [string tolower [$box getWireShapeType]] [box_text $box]"
}

# supply shapes at each marker
# Each supply net named by a marker is walked once, and only its shapes inside the area of all markers are compared
# with each of them.
set shapes [dict create]
set nets {}
foreach violation $violations {
    foreach source [lindex $violation 6] {
        if {[regexp {^net:(.+)$} $source -> net_name] && $net_name ni $nets} { lappend nets $net_name }
    }
}
if {[llength $violations] > 0} {
    set area_x1 [tcl::mathfunc::min {*}[lmap violation $violations { lindex $violation 2 }]]
    set area_y1 [tcl::mathfunc::min {*}[lmap violation $violations { lindex $violation 3 }]]
    set area_x2 [tcl::mathfunc::max {*}[lmap violation $violations { lindex $violation 4 }]]
    set area_y2 [tcl::mathfunc::max {*}[lmap violation $violations { lindex $violation 5 }]]
}
foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![touches $box "" $area_x1 $area_y1 $area_x2 $area_y2]} continue
            set index 0
            foreach violation $violations {
                lassign $violation rule layer_name x1 y1 x2 y2 sources
                if {"net:$net_name" in $sources && [touches $box $layer_name $x1 $y1 $x2 $y2]} {
                    dict lappend shapes $index [shape_text $net_name $box]
                }
                incr index
            }
        }
    }
}

# obstructions at each marker
set index 0
foreach violation $violations {
    lassign $violation rule layer_name x1 y1 x2 y2 sources
    if {[lsearch -glob $sources obstruction*] >= 0} {
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[touches $box $layer_name $x1 $y1 $x2 $y2]} { dict lappend shapes $index "obstruction [box_text $box]" }
        }
    }
    incr index
}

# list each violation with its shapes
set out [open $table w]
puts $out [join {rule layer x1 y1 x2 y2 sources shapes} "\t"]
set index 0
foreach violation $violations {
    lassign $violation rule layer x1 y1 x2 y2 sources
    set found {}
    if {[dict exists $shapes $index]} { set found [dict get $shapes $index] }
    incr index
    puts [format "drc_list: %3d  %-16s %-4s (%s %s) (%s %s)  %s" $index $rule $layer $x1 $y1 $x2 $y2 $sources]
    foreach shape $found { puts "drc_list:        $shape" }
    puts $out [join [list $rule $layer $x1 $y1 $x2 $y2 $sources [join $found "; "]] "\t"]
}
close $out

# count by rule and layer
set counts [dict create]
foreach violation $violations {
    dict incr counts "[lindex $violation 0] on [lindex $violation 1]"
}
dict for {kind count} $counts { puts "drc_list: $count x $kind" }
puts "drc_list: table in $table"

# verdict
if {[llength $violations] > 0} {
    puts "drc_list: FAIL, [llength $violations] violations in $database"
    exit 1
}
puts "drc_list: PASS, no violations in $database"
