# Clock trim on the routed database
# The tree stage balances on estimated wires, which read within a few ps of
# extraction on the average but scatter by about 6 ps per leaf. Here every
# clock pin is measured on extracted parasitics, early leaf drivers get a
# delay cell in front and late ones a larger size, both only where free row
# space allows, and a delay chain at a root moves its whole domain. An early
# leaf with no free space near it is slowed in place (slower flavour of the
# same footprint, or one size down). Only
# the changed clock nets are routed again, and the pins are measured again.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] eco.tcl]

# One round a session: each round's route runs in a session of its own
# (eco_route.tcl), and the next round reads its result. The last round
# only measures.
set round $::env(ECO_ROUND)
set last_round 5
if {$round == 1} {
  load_stage_corners 5_3_route_eco
} else {
  load_stage_corners clock_trim/round[expr {$round - 1}]_routed
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

# Window at the slow corner, in ps, with 5 ps kept inside each end. A delay
# cell adds about 0.85 of its late delay to the early arrival, since the
# early side sees the lower derate and the lower pin capacitance.
set window_low 275.0
set window_high 345.0
set early_share 0.85

# Delay cells by late delay at the slow corner, in front of one leaf input.
# The figures are the means measured after the first trim on the routed
# database.
set pad_cells {
  23 BUFx2_ASAP7_75t_L
  33 HB1xp67_ASAP7_75t_L
  45 HB2xp67_ASAP7_75t_L
  56 HB3xp67_ASAP7_75t_L
  68 HB4xp67_ASAP7_75t_L
}

proc input_of {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

# Leaf summary: the window's headroom at each end, by clock
proc measure {label} {
  set leaves [leaf_arrivals]
  set lines {}
  foreach clock {core_clk ctrl_clk} {
    set early {}
    set late {}
    foreach leaf $leaves {
      if {[lindex $leaf 1] eq $clock} {
        lappend early [lindex $leaf 2]
        lappend late [lindex $leaf 3]
      }
    }
    set outside 0
    foreach e $early l $late {
      if {$e < 270.0 || $l > 350.0} {
        incr outside
      }
    }
    lappend lines [format "%s %s: %d leaf drivers, early %.1f to %.1f, late %.1f to %.1f, skew %.1f, %d outside 270 to 350" \
      $label $clock [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] $outside]
  }
  foreach leaf [lrange [lsort -real -decreasing -index 3 $leaves] 0 7] {
    lappend lines [format "  latest %s %s early %.1f late %.1f" [[lindex $leaf 0] getName] {*}[lrange $leaf 1 3]]
  }
  foreach leaf [lrange [lsort -real -increasing -index 2 $leaves] 0 7] {
    lappend lines [format "  earliest %s %s early %.1f late %.1f" [[lindex $leaf 0] getName] {*}[lrange $leaf 1 3]]
  }
  foreach line $lines {
    puts $line
    puts $::trim_report $line
  }
  return $leaves
}

# The pad cells, largest first, that make up at most a delay in ps
proc pad_chain {delay pad_cells} {
  set chain {}
  set cells [lreverse $pad_cells]
  while {$delay >= [lindex $pad_cells 0]} {
    foreach {master cell_delay} $cells {
      if {$cell_delay <= $delay} {
        lappend chain $master
        set delay [expr {$delay - $cell_delay}]
        break
      }
    }
  }
  return $chain
}

# A delay cell in front of one input pin, placed in free row space next to
# the pin's cell. Returns the nets to route, or nothing if no space is free.
proc pad_input {inst input master name} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm $input]
  set upstream [$iterm getNet]
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set box [$inst getBBox]
  if {![place_in_gap $pad [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]} {
    odb::dbInst_destroy $pad
    return {}
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$pad findITerm Y] connect $net
  [$pad findITerm A] connect $upstream
  [$pad findITerm VDD] connect [$block findNet VDD]
  [$pad findITerm VSS] connect [$block findNet VSS]
  return [list [$upstream getName] [$net getName]]
}

# Early and late delay in ps of one delay cell on the clock, from its input
# to its output, on the parasitics read last
proc pad_delay {inst} {
  set name [$inst getName]
  lassign [clock_arrivals $name/A] clock in_early in_late
  lassign [clock_arrivals $name/Y] clock out_early out_late
  return [list [expr {$out_early - $in_early}] [expr {$out_late - $in_late}]]
}

# Early and late arrival of the clock pins that one leaf driver feeds, on
# the parasitics read last
proc leaf_timing {inst} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set early {}
  set late {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      set term [[$iterm getMTerm] getName]
      if {([$master isBlock] && [string match *clk $term])
          || ([string match SDF* [$master getName]] && $term eq "CLK")} {
        lassign [clock_arrivals [$sink getName]/$term] clock pin_early pin_late
        lappend early $pin_early
        lappend late $pin_late
      }
    }
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# An early leaf with no free row space near it is slowed where it stands.
# The leaf, then a tree-stage delay cell that feeds it alone, go to the
# regular-Vt flavour of the same cell: footprint and pins are the same, so no
# neighbour moves. Then the leaf goes one size down, which only shrinks it.
# The nets of every swapped cell are routed again: the incremental global
# route drops their detailed wires, even for a swap of flavour alone. Each
# step is timed
# on the parasitics extracted last; a step that takes the late end over the
# window is undone. Returns {nets early late steps}.
proc slow_in_place {inst} {
  global window_low window_high
  set steps [list [list $inst vt]]
  set input_net [[$inst findITerm [input_of $inst]] getNet]
  set driver [[$input_net getFirstOutput] getInst]
  if {([string match clock_pad_* [$driver getName]] || [string match clock_trim_* [$driver getName]])
      && [llength [$input_net getITerms]] == 2} {
    lappend steps [list $driver vt]
  }
  lappend steps [list $inst down]
  set nets {}
  set done {}
  lassign [leaf_timing $inst] early late
  foreach step $steps {
    lassign $step target kind
    set old [$target getMaster]
    if {$kind eq "vt"} {
      if {![regsub {_ASAP7_75t_L$} [$old getName] {_ASAP7_75t_R} name]} continue
    } else {
      set name [resized_master [$old getName] -1]
    }
    set new [[ord::get_db] findMaster $name]
    if {$name eq [$old getName] || $new eq "NULL" || [$new getWidth] > [$old getWidth]} continue
    resize_in_place $target $new
    lassign [leaf_timing $inst] step_early step_late
    if {$step_late > $window_high} {
      resize_in_place $target $old
      break
    }
    set early $step_early
    set late $step_late
    lappend done "[$target getName] to $name"
    lappend nets {*}[signal_nets $target]
    if {$early >= $window_low} break
  }
  return [list $nets $early $late $done]
}

# A late leaf with no free space to size it is sped up where it stands: a
# delay cell that feeds it alone, then the leaf, go to the next faster
# flavour of the same footprint (regular to low Vt, low to super-low Vt).
# A step that takes the early end under the window is undone. Returns
# {nets early late steps}.
proc speed_in_place {inst} {
  global window_low window_high
  set steps {}
  set input_net [[$inst findITerm [input_of $inst]] getNet]
  set driver [[$input_net getFirstOutput] getInst]
  if {([string match clock_pad_* [$driver getName]] || [string match clock_trim_* [$driver getName]])
      && [llength [$input_net getITerms]] == 2} {
    lappend steps $driver
  }
  lappend steps $inst
  set nets {}
  set done {}
  lassign [leaf_timing $inst] early late
  foreach target $steps {
    set old [$target getMaster]
    if {![regsub {_ASAP7_75t_L$} [$old getName] {_ASAP7_75t_SL} name]
        && ![regsub {_ASAP7_75t_R$} [$old getName] {_ASAP7_75t_L} name]} continue
    set new [[ord::get_db] findMaster $name]
    if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} continue
    resize_in_place $target $new
    lassign [leaf_timing $inst] step_early step_late
    if {$step_early < $window_low || $step_late >= $late} {
      resize_in_place $target $old
      continue
    }
    set early $step_early
    set late $step_late
    lappend done "[$target getName] to $name"
    lappend nets {*}[signal_nets $target]
    if {$late <= $window_high} break
  }
  return [list $nets $early $late $done]
}

set trim_report [open $reports/clock_trim.txt [expr {$round == 1 ? "w" : "a"}]]
set route_summary $build/clock_trim/round[expr {$round - 1}].route
if {[file exists $route_summary]} {
  set summary_file [open $route_summary]
  puts $trim_report "round [expr {$round - 1}] route: [string trim [read $summary_file]]"
  close $summary_file
}
set pad_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_trim_(?:root|pad)_(\d+)$} [$inst getName] -> index]} {
    set pad_count [expr {max($pad_count, $index + 1)}]
  }
}
eco_rows
file mkdir $build/clock_trim
if {$round == 1} {
  extract_to $build/clock_trim/before.spef
  set leaves [measure before]
} else {
  extract_to $build/clock_trim/round[expr {$round - 1}].spef
  set leaves [measure "round [expr {$round - 1}]"]
}

# Another round while a leaf is within the 5 ps kept at either end: the
# later stages extract again, and the first trim of release 1.0 ended 0.1 ps
# inside its 2 ps.
set outside 0
foreach leaf $leaves {
  if {[lindex $leaf 2] < $window_low || [lindex $leaf 3] > $window_high} {
    incr outside
  }
}
if {$round == $last_round || ($round > 1 && $outside == 0)} {
  close $trim_report
  require_wires
  save_stage 5_4_clock_trim
  exit
}

global_route -start_incremental
set changed {}
set pads 0
set resized 0
set slowed 0
set blocked 0

# Root delay per domain: the latest leaf keeps 2 ps to the window's top
# after it, and the earliest leaves are brought up by their own pads.
foreach clock {core_clk ctrl_clk} {
  set late_max [tcl::mathfunc::max {*}[lmap leaf $leaves {
    if {[lindex $leaf 1] ne $clock} continue
    lindex $leaf 3
  }]]
  set root($clock) [expr {$window_high - $late_max}]
  set chain {}
  if {$root($clock) >= [lindex $pad_cells 0]} {
    set chain [pad_chain $root($clock) $pad_cells]
  }
  set root($clock) 0.0
  set first [[[$block findBTerm $clock] getNet] getITerms]
  set target [lindex [lmap iterm $first {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
  foreach master $chain {
    set nets [pad_input $target [input_of $target] $master clock_trim_root_$pad_count]
    if {[llength $nets]} {
      lappend changed {*}$nets
      set target [$block findInst clock_trim_root_$pad_count]
      set root($clock) [expr {$root($clock) + [lindex $pad_cells [expr {[lsearch $pad_cells $master] - 1}]]}]
      incr pads
    } else {
      incr blocked
    }
    incr pad_count
  }
  puts $trim_report [format "round %d %s: root delay %.1f ps (%s)" $round $clock $root($clock) $chain]
}

# Leaf drivers: the smallest pad that lifts the early end into the window
# without pushing the late end out of it; a leaf over the top goes one
# size up, in place or moved to free space within 6 um.
foreach leaf $leaves {
  lassign $leaf inst clock early late
  set early [expr {$early + $early_share * $root($clock)}]
  set late [expr {$late + $root($clock)}]
  if {$late > $window_high} {
    # A delay cell in front of the leaf, of the tree stage or an earlier
    # round, is removed if the early end stays at the aim, or else the leaf
    # driver goes one size up. Removals judged at 270 ps left early ends
    # between 270 and 275 ps on the second build, and the next round put a
    # delay cell back in front of each. The cell's own delay is measured: the
    # table's means read 23 ps for a BUFx2 that took 35 ps from the early
    # end of the read skid's gate, which then ended at 262.3 ps, below the
    # window, in the first trim of the mirrored floorplan. A swap for a
    # BUFx4 made no leaf earlier there: three swapped in place went from
    # 345.5-346.0 to 348.5-348.9 ps, and one also moved to free space from
    # 352.1 to 360.7 ps.
    set input_net [[$inst findITerm [input_of $inst]] getNet]
    set driver [[$input_net getFirstOutput] getInst]
    set target $inst
    set master [[ord::get_db] findMaster [resized_master [[$inst getMaster] getName] 1]]
    if {([string match clock_trim_* [$driver getName]] || [string match clock_pad_* [$driver getName]])
        && [llength [[[$driver findITerm Y] getNet] getITerms]] == 2
        && $early - [lindex [pad_delay $driver] 0] >= $window_low} {
      set target $driver
      set upstream [[$target findITerm A] getNet]
      set output [[$target findITerm Y] getNet]
      set leaf_input [$inst findITerm [input_of $inst]]
      puts $trim_report [format "round %d: %s late %.1f, %s removed" $round [$inst getName] $late [$target getName]]
      $leaf_input disconnect
      odb::dbInst_destroy $target
      odb::dbNet_destroy $output
      $leaf_input connect $upstream
      lappend changed [$upstream getName]
      incr resized
      continue
    }
    if {$master ne [$target getMaster] && [fits_in_place $target $master]} {
      puts $trim_report [format "round %d: %s late %.1f, %s to %s" $round [$inst getName] $late [$target getName] [$master getName]]
      resize_in_place $target $master
      foreach iterm [$target getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend changed [[$iterm getNet] getName]
        }
      }
      incr resized
    } elseif {$master ne [$target getMaster] && [relocate $target $master]} {
      puts $trim_report [format "round %d: %s late %.1f, %s to %s, moved to free space" $round [$inst getName] $late [$target getName] [$master getName]]
      foreach iterm [$target getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend changed [[$iterm getNet] getName]
        }
      }
      incr resized
    } else {
      lassign [speed_in_place $inst] nets sped_early sped_late steps
      if {[llength $steps]} {
        puts $trim_report [format "round %d: %s late %.1f, no room to size %s, sped up in place (%s): early %.1f late %.1f" \
          $round [$inst getName] $late [$target getName] [join $steps ", "] $sped_early $sped_late]
        lappend changed {*}$nets
        incr resized
      } else {
        puts $trim_report [format "round %d: %s late %.1f, no room to size %s and no faster flavour" $round [$inst getName] $late [$target getName]]
        incr blocked
      }
    }
    continue
  }
  if {$early >= $window_low} continue
  set need [expr {($window_low - $early) / $early_share}]
  set room [expr {$window_high - $late}]
  set choice {}
  foreach {delay master} $pad_cells {
    if {$delay >= $need - 3 && $delay <= $room + 3} {
      set choice $master
      break
    }
  }
  if {$choice eq ""} {
    foreach {delay master} $pad_cells {
      if {$delay <= $room + 3} {
        set choice $master
      }
    }
  }
  # A leaf whose late end has no room for the smallest delay cell is
  # slowed in place: on the second build one stayed at 269.7 ps early
  # because a BUFx2 would have taken its late end from 326.2 to about 349 ps.
  if {$choice eq ""} {
    lassign [slow_in_place $inst] nets slowed_early slowed_late steps
    if {[llength $steps]} {
      puts $trim_report [format "round %d: %s early %.1f late %.1f, no delay cell fits, slowed in place (%s): early %.1f late %.1f" \
        $round [$inst getName] $early $late [join $steps ", "] $slowed_early $slowed_late]
      lappend changed {*}$nets
      incr slowed
    } else {
      puts $trim_report [format "round %d: %s early %.1f late %.1f, no delay cell fits and no slower cell" $round [$inst getName] $early $late]
      incr blocked
    }
    continue
  }
  set nets [pad_input $inst [input_of $inst] $choice clock_trim_pad_$pad_count]
  set pad [$block findInst clock_trim_pad_$pad_count]
  if {$pad ne "NULL"} {
    set from [$inst getBBox]
    set to [$pad getBBox]
    puts $trim_report [format "round %d: %s early %.1f late %.1f, %s %s at %.1f um" $round [$inst getName] \
      $early $late [$pad getName] $choice [expr {(abs([$to xMin] - [$from xMin]) + abs([$to yMin] - [$from yMin])) / double($dbu)}]]
  }
  incr pad_count
  if {[llength $nets]} {
    lappend changed {*}$nets
    incr pads
  } else {
    lassign [slow_in_place $inst] nets slowed_early slowed_late steps
    if {[llength $steps]} {
      puts $trim_report [format "round %d: %s early %.1f late %.1f, no free space, slowed in place (%s): early %.1f late %.1f" \
        $round [$inst getName] $early $late [join $steps ", "] $slowed_early $slowed_late]
      lappend changed {*}$nets
      incr slowed
    } else {
      puts $trim_report [format "round %d: %s early %.1f late %.1f, no free space and no slower cell" $round [$inst getName] $early $late]
      incr blocked
    }
  }
}
puts $trim_report "round $round: $pads delay cells, $resized leaf drivers sized up, $slowed slowed in place, $blocked changes without free space"
puts "clock trim round $round: $pads delay cells, $resized sized up, $slowed slowed in place, $blocked without space"
if {[llength $changed] == 0} {
  global_route -end_incremental
  close $trim_report
  require_wires
  save_stage 5_4_clock_trim
  exit
}

# The changed nets go to a route session of their own
set changed [lsort -unique $changed]
rip_up $changed
global_route -end_incremental
write_changed $changed clock_trim/round$round
puts $trim_report "round $round: [llength $changed] nets to route"
close $trim_report
