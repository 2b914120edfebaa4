# Bad input for the IR check: the database with the VDD pin at the middle of the north edge removed
set database $::env(IR_DB)
set output $::env(IR_BAD_DB)
source flow/setup.tcl
source flow/settings.tcl

read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set removed 0
foreach pin [[$block findBTerm $supply(power)] getBPins] {
  set box [$pin getBBox]
  if {[$box yMax] == [$die yMax] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) < $supply_pin_width * [$block getDbUnitsPerMicron]} {
    odb::dbBPin_destroy $pin
    incr removed
  }
}
if {$removed != 1} {
  error "found $removed $supply(power) pins at the middle of the north edge, expected one"
}
file mkdir [file dirname $output]
write_db $output
puts "removed the $supply(power) pin at the middle of the north edge, wrote $output"
