# Tile constraint and grid checks

source flow/tile/settings.tcl
read_db $build/5_place.odb
source flow/common/platform.tcl

# check the constraints of one mode
# A name that matches nothing and any gap that check_setup finds stop the flow.
set mode $::env(FLOW_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
utl::teeStringBegin
read_sdc $sdc
set text [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*not found.*$} $text]
if {[llength $unmatched]} { error "constraints: $mode names what the design lacks:\n[join $unmatched \n]" }

utl::teeStringBegin
check_setup -verbose
set text [utl::teeStringEnd]
if {[string trim $text] ne ""} { error "constraints: check_setup finds gaps in $mode" }
puts "constraints: $sdc matches the design and leaves no gap"

# check the supply nets and every cell's supply pins
check_power_grid -net VDD
check_power_grid -net VSS
set loose 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
    }
}
if {$loose} { error "supplies: $loose supply pins of cells are on no net" }
puts "supplies: every cell's supply pins are on their nets"
