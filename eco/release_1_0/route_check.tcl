# Route repair after the timing ECO
# The ECO's detailed route repairs markers by ripping up and routing again
# nets that it was not asked to route. On the second closure build that left
# one clock net of the fetch read skid open: its M6 riser to the gate's pin
# was dropped, which sign-off's LVS and parasitics checks found, and the
# clock trim's route had moved a gated clock net next to a wide clock-rule
# wire on M6 (sign-off's routing check). The nets in
# flow/reroute_nets.txt, each with the finding that named it, are routed
# again here from fresh guides. The stage also counts the nets whose wires
# the ECO's route changed beyond its own cells, as information: each of them
# was rerouted by the router's repair and is not checked here for opens.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
load_stage 5_5_timing_eco
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# The listed nets are routed under a rule of their own on M6 and M7: minimum
# width, and the spacing that the technology LEF asks beside the clock
# rule's wires there (three times the minimum width). The router holds a
# net's neighbours to the larger of the two nets' rule spacings, and the
# clock rule's doubled spacing (64 nm) is below the 72 nm that the LEF's
# spacing table gives for wires over 33 nm wide: after the clock trim a
# gated clock net ran 64 nm from such a wire for 11 um, which sign-off's
# routing check found. A global-route layer adjustment of 1.0 on M6 and M7
# did not keep that net off M6 (the closure record, Route repair).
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
puts "route repair: rule leaf_wide_spacing, widths $widths, spacings $spacings"
create_ndr -name leaf_wide_spacing -width $widths -spacing $spacings
set leaf_rule [$block findNonDefaultRule leaf_wide_spacing]

# A net's wire as its encoded opcodes and values
proc wire_code {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set code {}
  set count [$wire length]
  for {set i 0} {$i < $count} {incr i} {
    lappend code [$wire getOpcode $i] [$wire getData $i]
  }
  return $code
}

# Wires of every net, and cells with master and place, of a block
proc snapshot {block} {
  set wires {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set wires [$net getName] [wire_code $net]
  }
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [list $wires $cells]
}

# Nets whose wires differ between two snapshots and whose cells are all
# unchanged
proc collateral {was now block} {
  lassign $was was_wires was_cells
  lassign $now now_wires now_cells
  set nets {}
  dict for {name code} $now_wires {
    if {![dict exists $was_wires $name] || [dict get $was_wires $name] eq $code} continue
    set net [$block findNet $name]
    set touched 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set cell [$inst getName]
      if {![dict exists $was_cells $cell] || [dict get $was_cells $cell] ne [dict get $now_cells $cell]} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      lappend nets $name
    }
  }
  return $nets
}

# The clock trim's database as the reference
set reference [odb::dbDatabase_create]
odb::read_db $reference $build/5_4_clock_trim.odb
set was [snapshot [[$reference getChip] getBlock]]
set now [snapshot $block]
set touched [collateral $was $now $block]

set report [open $reports/route_check.txt w]
puts $report "nets whose wires the timing ECO's route changed beyond its own cells: [llength $touched] (information)"

# The listed nets
set nets {}
set list_file [open [file join [file dirname [info script]] reroute_nets.txt]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  regexp {^(\S+)} $line -> name
  if {[$block findNet $name] eq "NULL"} {
    close $report
    error "route repair: no net $name in the timing ECO's database"
  }
  lappend nets $name
  [$block findNet $name] setNonDefaultRule $leaf_rule
}
close $list_file

set was [snapshot $block]
global_route -start_incremental
rip_up $nets
global_route -end_incremental
set markers [route_changed route_check $reports/route_check_drc.rpt]
set now [snapshot $block]
set others [lsearch -all -inline -not -exact [collateral $was $now $block] {}]
set others [lmap name $others {expr {$name in $nets ? [continue] : $name}}]
puts $report "[llength $nets] listed nets routed again from fresh guides ([join $nets {, }]), $markers router markers"
puts $report "nets whose wires this route changed beyond the list: [llength $others] (information)"
foreach name $others {
  puts $report "  $name"
}
close $report
save_stage 5_6_route_check
