# Layout boxes for the picture

set database $::env(LAYOUT_DB)
set output $::env(LAYOUT_BOXES)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $output w]

# Write the die, the rows and every instance
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $channel "row [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([$master isCore] ? "cell" : "other")}]
    if {$kind eq "cell" && [string match TAPCELL* [$master getName]]} {
        set kind other
    }
    set box [$inst getBBox]
    puts $channel "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [lindex [split [$inst getName] .] 0]"
}
close $channel
