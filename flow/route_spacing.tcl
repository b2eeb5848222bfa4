# Signal wires beside the clock rule's wide wires
# The technology LEF asks 72 nm beside M6 and M7 wires over 32 nm wide, and
# the clock rule's wires there are three times the minimum width. The
# router keeps that spacing while it routes the clock, but the timing ECO's
# route has left a hold buffer's input 64 nm from a clock wire that stayed
# in place. Each net that scripts/wide_spacing.py finds on the routed
# database goes under a rule with that spacing on M6 and M7 and is routed
# again in a session of its own.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
load_stage 5_5_timing_eco
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Nets too close to a wide wire
file mkdir $build/route_spacing
write_def $build/route_spacing/before.def
exec python3 [file dirname [info script]]/../scripts/wide_spacing.py $build/route_spacing/before.def \
  $build/route_spacing/nets.txt 2> $reports/route_spacing.txt
file delete $build/route_spacing/before.def
set list_file [open $build/route_spacing/nets.txt]
set nets [split [string trim [read $list_file]] "\n"]
close $list_file
set nets [lsearch -all -inline -not -exact $nets {}]
puts "route spacing: [llength $nets] nets too close to a wide wire"
if {[llength $nets] == 0} {
  require_wires
  save_stage 5_6_route_spacing
  exit
}

# Minimum width and the LEF's spacing beside a wire three times as wide
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set width [$tech_layer getWidth]
  lappend widths $layer [expr {double($width) / $dbu}]
  lappend spacings $layer [expr {double([$tech_layer getSpacing [expr {3 * $width}] 0]) / $dbu}]
}
puts "route spacing: rule wide_spacing, widths $widths, spacings $spacings"
create_ndr -name wide_spacing -width $widths -spacing $spacings
set rule [$block findNonDefaultRule wide_spacing]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route spacing: no net $name"
  }
  $net setNonDefaultRule $rule
}

global_route -start_incremental
rip_up $nets
global_route -end_incremental
write_changed $nets route_spacing/round1
