# Netlist dump for the power breakdown

set database $::env(POWER_ODB)
set output $::env(POWER_NETLIST)

# Read the routed database
puts "power netlist: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { puts "power netlist: FAIL, no block in $database"; exit 1 }

# Write one line per signal pin
set file [open $output w]
set instances 0
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set written 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set type [$net getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        puts $file "P\t$name\t[$master getName]\t[[$iterm getMTerm] getName]\t[$iterm getIoType]\t[$net getName]\t$type"
        incr pins
        set written 1
    }
    incr instances $written
    if {$instances % 50000 == 0 && $written} { puts "power netlist: $instances instances" }
}

# Top-level ports
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $file "T\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]\t[$net getSigType]"
}
close $file
puts "power netlist: $instances instances, $pins pins written to $output"
