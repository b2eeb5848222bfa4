# Global route of the placed design, for the congestion map before the tree

source [file join [file dirname [info script]] setup.tcl]
load_stage 3_4_detail_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

global_route -congestion_iterations 30 \
  -congestion_report_file $reports/congestion.rpt \
  -allow_congestion -verbose

# The log carries the overflow table; the report lists congested gcells only.
if {![file exists $reports/congestion.rpt]} {
  set empty [open $reports/congestion.rpt w]
  close $empty
}

# Guides and the staging banks' extent, for the use of the east channel
# (scripts/channel_use.py)
write_guides $reports/congestion_guides.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set bank_east 0
set south_top 0
set north_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set bank_east [expr {max($bank_east, [$box xMax] / double($dbu))}]
  if {[$box yMax] / double($dbu) < $die_height / 2} {
    set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
  }
}
set channel [open $reports/congestion_banks.txt w]
puts $channel [format "die %.3f %.3f banks_east %.3f south_top %.3f north_bottom %.3f" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] $die_height $bank_east $south_top $north_bottom]
close $channel
