# Router markers left after detailed route: rip up the nets they name and
# route those again on their guides

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
load_stage 5_2_detail_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Signal nets named by the markers
set drc_file [open $reports/detail_route_drc.rpt]
set markers [read $drc_file]
close $drc_file
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
  if {$name ni {VDD VSS} && $name ni $names} {
    lappend names $name
  }
}
puts "route ECO: [regexp -all -line {^violation type:} $markers] markers, [llength $names] signal nets"

# A cell under a marker with a pin on one of its nets moves to the nearest
# gap in its row. The one marker of the second routed pass, an M2 short
# inside an input buffer between its output and its neighbour's, came back
# in the same place after both nets were routed again.
proc move_to_gap {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set site 54
  set reach 20000
  set taken {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} continue
    lappend taken [list [$other_box xMin] [$other_box xMax]]
  }
  set row_box {}
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= [$box xMin] && [$candidate xMax] >= [$box xMax]} {
      set row_box $candidate
    }
  }
  if {$row_box eq ""} {
    error "route ECO: no row under [$inst getName]"
  }
  set best {}
  foreach offset [lsort -integer [lmap step [lsort -integer -unique [concat \
      [lmap interval $taken {expr {[lindex $interval 1] + 2 * $site}}] \
      [lmap interval $taken {expr {[lindex $interval 0] - 2 * $site - $width}}]]] {set step}]] {
    set x $offset
    if {$x < [$row_box xMin] || $x + $width > [$row_box xMax] || ($x - [$row_box xMin]) % $site} continue
    if {abs($x - [$box xMin]) < $width + 2 * $site} continue
    set clear 1
    foreach interval $taken {
      if {[lindex $interval 0] < $x + $width + 2 * $site && [lindex $interval 1] > $x - 2 * $site} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($x - [$box xMin]) < abs($best - [$box xMin]))} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "route ECO: no gap for [$inst getName]"
  }
  puts "route ECO: [$inst getName] moves from [$box xMin] to $best"
  $inst setLocation $best [$box yMin]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

if {[llength $names]} {
  if {![grt::have_routes]} {
    error "5_2_detail_route holds no guides for the ECO"
  }
  global_route -start_incremental
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $markers] {
    set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set on_marker 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
          set on_marker 1
        }
      }
      if {$on_marker} {
        lappend names {*}[move_to_gap $inst]
      }
    }
  }
  set names [lsort -unique $names]
  rip_up $names
  global_route -end_incremental

  # The marked nets are routed in a session of their own (eco_route.tcl),
  # which writes 5_3_route_eco.
  write_changed $names route_eco/round1
  exit
}

puts "Route ECO: no router markers, [check_antennas] antenna nets"
if {![design_is_routed]} {
  error "Route ECO left unrouted nets"
}

save_stage 5_3_route_eco
