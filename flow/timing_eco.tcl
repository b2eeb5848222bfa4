# Timing ECO on the routed database
# Electrical, setup and hold repair on extracted parasitics at both corners.
# Every cell that was there keeps its place: new and resized cells are
# legalised into free row space around them, and only their nets are
# routed again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco.tcl]
# One round a session, as in the clock trim: the round's route runs in a
# session of its own and the next round reads its result. The last round
# only measures.
set round $::env(ECO_ROUND)
set last_round 4
if {$round == 1} {
  load_stage_corners 5_4_clock_slew
} else {
  load_stage_corners timing_eco/round[expr {$round - 1}]_routed
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# scan_en stays live for hold on shift paths, and its setup is not timed,
# as in the tree stage.
set_false_path -setup -from [get_ports scan_en]

file mkdir $build/timing_eco
if {$round == 1} {
  extract_to $build/timing_eco/before.spef
  set label before
} else {
  extract_to $build/timing_eco/round[expr {$round - 1}].spef
  set label "after round [expr {$round - 1}]"
}
set report [open $reports/timing_eco.txt [expr {$round == 1 ? "w" : "a"}]]
set route_summary $build/timing_eco/round[expr {$round - 1}].route
if {[file exists $route_summary]} {
  set summary_file [open $route_summary]
  puts $report "round [expr {$round - 1}] route: [string trim [read $summary_file]]"
  close $summary_file
}
proc slack_line {label} {
  set line [format "%s: setup slow %.1f fast %.1f, hold slow %.1f fast %.1f ps, %d slew, %d capacitance violations" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $line
  puts $::report $line
}
slack_line $label

# A round: repair on the parasitics read last, legalise, and hand the
# changed nets to the route session. Returns 0 when nothing changed.
proc eco_round {round} {
  global block report reports build

  # Cells and places before repair
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair
  # The margins cover the difference between the corners timed here and the
  # typical corner, and the few ps that new wires add. Hold repair stops at
  # 1% of the cells in buffers (RSZ-0060, an error, caught), as at global
  # route, where it once went on adding a buffer an iteration with the worst
  # slack unchanged.
  global_route -start_incremental
  repair_design -slew_margin 3 -cap_margin 3
  repair_timing -setup -setup_margin 3
  if {[catch {repair_timing -hold -hold_margin 4 -max_buffer_percent 1} message]} {
    if {![string match *RSZ-0060* $message] && $message ne "RSZ-0060"} {
      error $message
    }
    puts $report "round $round: hold repair stopped at its buffer limit"
  }

  # Legalise new and resized cells only: every other cell is locked.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of every new, resized or moved cell
  set changed {}
  set new_cells 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
      set was [dict get $before $name]
      if {$was eq $now} continue
      if {[lindex $was 0] ne [lindex $now 0]} {
        incr resized
      }
    } else {
      incr new_cells
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed [$net getName]
      }
    }
  }
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      puts $report "round $round: removed $name"
    }
  }
  set changed [lsort -unique $changed]
  puts $report "round $round: $new_cells new cells, $resized resized, [llength $changed] nets routed again"
  puts "timing ECO round $round: $new_cells new cells, $resized resized, [llength $changed] nets routed again"
  if {[llength $changed] == 0} {
    global_route -end_incremental
    return 0
  }

  # The changed nets go to a route session of their own
  rip_up $changed
  global_route -end_incremental
  write_changed $changed timing_eco/round$round
  return 1
}

# A second and third round run while the extracted figures miss by any
# amount: the first round's new wires are estimates while it repairs, and on
# the second closure build one shift path of the fetch read skid came back
# at -1.8 ps hold at FF after the first round.
set met [expr {[sta::worst_slack -corner slow -max] >= 0 && [sta::worst_slack -corner fast -max] >= 0
  && [sta::worst_slack -corner slow -min] >= 0 && [sta::worst_slack -corner fast -min] >= 0
  && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if {$round == $last_round || ($round > 1 && $met) || ![eco_round $round]} {
  close $report
  require_wires
  save_stage 5_5_timing_eco
  exit
}
close $report
