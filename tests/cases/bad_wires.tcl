# Planted miss for the ECO stages' wire check (require_wires in the flow's
# ECO procedures): on CHECK_ODB the check must pass, and with the wire of
# one clock net destroyed it must fail and name that net. Exits 1 otherwise.
source $::env(FLOW_DIR)/eco.tcl
read_db $::env(CHECK_ODB)
if {[catch {require_wires} message]} {
  puts "FAIL the intact database: $message"
  exit 1
}
puts "pass the intact database has a wire on every signal net"
set block [ord::get_db_block]
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "FAIL no routed clock net to plant the miss on"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
if {![catch {require_wires} message] } {
  puts "FAIL require_wires passed with the wire of [$victim getName] destroyed"
  exit 1
}
if {[string first [$victim getName] $message] < 0} {
  puts "FAIL require_wires did not name [$victim getName]: $message"
  exit 1
}
puts "pass require_wires failed on the planted miss, as it must: $message"
