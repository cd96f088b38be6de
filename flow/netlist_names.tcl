# NAMES IN THE WRITTEN NETLIST
# Verilog keeps instances and nets in one name space, so an instance named like a net cannot be read back (Icarus and
# Verilator stop on it). Earlier runs named each fanout-tree buffer after its net; any instance whose name is also a
# net's gets "_inst" here, before the final database and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    set new "${name}_inst"
    while {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {
        append new "_"
    }
    $inst rename $new
    incr renamed
}
puts "Instances renamed apart from nets: $renamed"
