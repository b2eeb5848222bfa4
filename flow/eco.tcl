# Procedures for changes to a routed database: cells go only into free row
# space, and only the nets that change are routed again.

set ::eco_scripts [file dirname [file normalize [info script]]]

# Occupied spans of each row, by row origin
proc eco_rows {} {
  set block [ord::get_db_block]
  set ::eco_rows {}
  array unset ::eco_taken
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::eco_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::eco_taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }

  # Placement blockages count as taken: the soft ones keep the SRAM pin
  # channels free for the macros' pin wiring.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach row $::eco_rows {
      set row_y [lindex $row 0]
      if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
        lappend ::eco_taken($row_y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  foreach y [array names ::eco_taken] {
    set ::eco_taken($y) [lsort -integer -index 0 $::eco_taken($y)]
  }
}

# The free spot nearest to x y (database units) for a cell of the given
# width, two sites clear of its neighbours so that their pins keep their
# access: with one site, a flop's D pin next to a new delay cell lost its
# access point (DRT-1231). Returns {x y orient} or an empty list.
proc find_gap {x y width {reach 12000}} {
  set best {}
  set best_distance {}
  foreach row $::eco_rows {
    lassign $row row_y row_x0 row_x1 orient site
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} continue
    set spans {}
    if {[info exists ::eco_taken($row_y)]} {
      set spans $::eco_taken($row_y)
    }
    set edge $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span start end
      if {$end <= $row_x0} continue
      set start [expr {min($start, $row_x1)}]
      if {$start > $edge} {
        set low [expr {$edge + 2 * $site}]
        set high [expr {$start - 2 * $site - $width}]
        set want [expr {$x - $width / 2}]
        if {abs($want - $low) <= $reach + $width || abs($want - $high) <= $reach + $width || ($want > $low && $want < $high)} {
          set spot [expr {min(max($want, $low), $high)}]
          set spot [expr {$row_x0 + int(ceil(double($spot - $row_x0) / $site)) * $site}]
          if {$spot + $width <= $start - 2 * $site && $spot >= $low} {
            set distance [expr {abs($spot + $width / 2 - $x) + $dy}]
            if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
              set best [list $spot $row_y $orient]
              set best_distance $distance
            }
          }
        }
      }
      set edge [expr {max($edge, $end)}]
      if {$edge >= $row_x1} break
    }
  }
  return $best
}

# Put inst on a free spot near x y and mark the spot taken
proc place_in_gap {inst x y} {
  set width [[$inst getMaster] getWidth]
  set spot [find_gap $x $y $width]
  if {$spot eq ""} {
    return 0
  }
  lassign $spot gap_x gap_y orient
  $inst setOrient $orient
  $inst setLocation $gap_x $gap_y
  $inst setPlacementStatus PLACED
  lappend ::eco_taken($gap_y) [list $gap_x [expr {$gap_x + $width}]]
  set ::eco_taken($gap_y) [lsort -integer -index 0 $::eco_taken($gap_y)]
  return 1
}

# Whether inst can take a wider master in place, keeping two sites to its
# neighbours
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set grow [expr {[$master getWidth] - [$box getDX]}]
  if {$grow <= 0} {
    return 1
  }
  set site 54
  foreach span $::eco_taken([$box yMin]) {
    lassign $span start end
    if {$start == [$box xMin] && $end == [$box xMax]} continue
    if {$start < [$box xMax] + $grow + 2 * $site && $end > [$box xMin]} {
      return 0
    }
  }
  foreach row $::eco_rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y == [$box yMin] && [$box xMin] >= $row_x0 && [$box xMax] <= $row_x1} {
      return [expr {[$box xMax] + $grow <= $row_x1}]
    }
  }
  return 0
}

# Swap a master in place; the cell keeps its origin and grows to the right
proc resize_in_place {inst master} {
  set box [$inst getBBox]
  set spans {}
  foreach span $::eco_taken([$box yMin]) {
    if {[lindex $span 0] == [$box xMin] && [lindex $span 1] == [$box xMax]} {
      lappend spans [list [$box xMin] [expr {[$box xMin] + [$master getWidth]}]]
    } else {
      lappend spans $span
    }
  }
  set ::eco_taken([$box yMin]) $spans
  $inst swapMaster $master
}

# Swap a master and move the cell to the nearest free spot that takes it.
# Returns 0, with the cell as it was, if there is none.
proc relocate {inst master} {
  set box [$inst getBBox]
  set row_y [$box yMin]
  set own [list [$box xMin] [$box xMax]]
  set index [lsearch -exact $::eco_taken($row_y) $own]
  set ::eco_taken($row_y) [lreplace $::eco_taken($row_y) $index $index]
  set spot [find_gap [expr {([$box xMin] + [$box xMax]) / 2}] $row_y [$master getWidth] 6000]
  if {$spot eq ""} {
    lappend ::eco_taken($row_y) $own
    set ::eco_taken($row_y) [lsort -integer -index 0 $::eco_taken($row_y)]
    return 0
  }
  lassign $spot gap_x gap_y orient
  $inst swapMaster $master
  $inst setOrient $orient
  $inst setLocation $gap_x $gap_y
  lappend ::eco_taken($gap_y) [list $gap_x [expr {$gap_x + [$master getWidth]}]]
  set ::eco_taken($gap_y) [lsort -integer -index 0 $::eco_taken($gap_y)]
  return 1
}

proc rip_up {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "ECO: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Wires of every signal net as encoded opcodes and values, by net name
proc wire_codes {block} {
  set codes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set code {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set count [$wire length]
      for {set i 0} {$i < $count} {incr i} {
        lappend code [$wire getOpcode $i] [$wire getData $i]
      }
    }
    dict set codes [$net getName] $code
  }
  return $codes
}

# A wire code without rule entries and the flags of its points
proc wire_points {code} {
  set points {}
  foreach {op data} $code {
    set base [expr {$op & 0x1f}]
    if {$base == 3} continue
    if {$base == 4 || $base == 5} {
      set op $base
    }
    lappend points $op $data
  }
  return $points
}

# Detailed route of the listed nets, whose wires were destroyed. Returns the
# number of other nets routed again, which is zero unless a marker needed
# a cell moved or a net routed again (see the passes below), the number of
# other nets only written again with their rule on more paths, and the
# number of cells moved off markers. The router does the latter to clock nets that it does not route,
# so far on M1 and M2 only, where the clock rule keeps the default width.
#
# The router's first three iterations route only nets without wires, but
# the later ones repair a marker by routing again every net in it that has
# route guides. The guides of every other net are therefore held back during
# the route and put back after it.
#
# On a routed block the router can stop in pin access with DRT-1231 on a pin
# of a net that was not touched; that net joins the list, its wire goes, and
# the router runs again.
proc route_changed {nets stem drc_report} {
  set block [ord::get_db_block]
  set listed [dict create]
  foreach name $nets {
    dict set listed $name 1
  }
  set original $listed
  set before [wire_codes $block]

  # Guides held back
  set held [eco_hold_guides $listed]

  # A marker left after a pass moves the cell under it. The first clock
  # trim of the mirrored floorplan left 90 markers after its first pass, 80
  # of them M2 shorts on a pin of a new delay cell, and they stayed where
  # they were, to the position, when a second pass let the router move
  # every net within 5 um of them (29,086 nets) and a third every net. A
  # short inside a cell that routing cannot clear was also the one marker
  # of release 1.0's second routed pass, which moving the cell cured. So
  # each further pass moves every standard cell under a marker that has a
  # pin on one of the marker's nets to the nearest free spot (two sites
  # clear, as new cells are placed), routes the nets of its pins again,
  # and routes again whole the marker's other nets outside the list where
  # no cell could be moved. Three passes at most; every pass ends at
  # iteration 7. In release 1.1's first clock trim the router's ninth
  # iteration (stubborn tiles) grew to 48 GB and was killed, and with an
  # end iteration of 8, which the router counts from 0, it ran and grew
  # again.
  set attempt 0
  set pass 0
  set moved {}
  while {1} {
    incr pass
    while {1} {
      incr attempt
      set log $::build/${stem}_attempt$attempt.log
      set command [list detailed_route -droute_end_iter 7 -output_drc $drc_report -verbose 1]
      if {![catch {tee -file $log $command} message]} {
        break
      }
      set log_file [open $log]
      set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log_file]]
      close $log_file
      if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt >= 8} {
        error "ECO: detailed route stopped with $message on attempt $attempt"
      }
      set more {}
      foreach {match pin} $pins {
        regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
        set inst [$block findInst $inst_name]
        lappend more [[[$inst findITerm $term_name] getNet] getName]
      }
      puts "ECO: attempt $attempt stopped in pin access, ripping up $more"
      eco_add_nets $more
    }

    set markers {}
    if {[file exists $drc_report]} {
      set drc_file [open $drc_report]
      set markers [eco_markers [read $drc_file]]
      close $drc_file
    }
    if {$pass >= 3 || [llength $markers] == 0} break

    # Every guide back while the cells move, so that the incremental global
    # route starts from the stage's own routes; held again after it
    dict for {name guides} $held {
      eco_restore_guides [$block findNet $name] $guides
    }
    set held [dict create]
    global_route -start_incremental
    lassign [eco_move_off_markers $markers $moved] cells nets others
    lappend moved {*}$cells
    set others [lmap name $others {expr {[dict exists $listed $name] ? [continue] : $name}}]
    if {[llength $others] > 400} {
      error "ECO: pass $pass left markers on [llength $others] nets outside the list with no cell to move"
    }
    puts "ECO: pass $pass left [llength $markers] markers; [llength $cells] cells moved, their [llength $nets] nets and [llength $others] other marker nets routed again"
    foreach name [concat $nets $others] {
      dict set listed $name 1
    }
    rip_up [lsort -unique [concat $nets $others]]
    global_route -end_incremental
    set held [eco_hold_guides $listed]
  }
  # Guides back
  dict for {name guides} $held {
    eco_restore_guides [$block findNet $name] $guides
  }

  check_route $log $drc_report

  # Nets beyond the stage's list, for the stage report: those routed again
  # on purpose (nets of moved cells, marker nets without a cell to move,
  # pins without access), and any other whose wire changed. Nets whose
  # wire was only written again with the same points count apart.
  set beyond [dict create]
  foreach name [dict keys $listed] {
    if {![dict exists $original $name]} {
      dict set beyond $name 1
    }
  }
  set rewritten 0
  dict for {name code} [wire_codes $block] {
    if {[dict exists $original $name] || [dict exists $beyond $name] || ![dict exists $before $name] || [dict get $before $name] eq $code} continue
    if {[wire_points [dict get $before $name]] eq [wire_points $code]} {
      incr rewritten
    } else {
      dict set beyond $name 1
      puts "ECO: $name routed again outside the list"
    }
  }
  set rerouted [dict size $beyond]
  puts "ECO: $rerouted nets routed beyond the list, [llength $moved] cells moved off markers"
  return [list $rerouted $rewritten [llength $moved]]
}

# Guides of every net outside the list, held back: a dict of net name to
# guide records, with the nets' guides cleared
proc eco_hold_guides {listed} {
  set held [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $listed [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {[llength $guides]} {
      dict set held [$net getName] $guides
      $net clearGuides
    }
  }
  return $held
}

# Markers of a router report: a list of {nets x y}, the marker's nets and
# its centre in database units
proc eco_markers {text} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  foreach {match srcs x0 y0 x1 y1} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set nets {}
    foreach {net_match name} [regexp -all -inline {net:(\S+)} $srcs] {
      if {$name ni {VDD VSS}} {
        lappend nets $name
      }
    }
    lappend markers [list $nets [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y0 + $y1) / 2 * $dbu)}]]
  }
  if {[llength $markers] != [regexp -all -line {^violation type:} $text]} {
    error "ECO: [regexp -all -line {^violation type:} $text] markers in the router's report, [llength $markers] read"
  }
  return $markers
}

# Moves each standard cell under a marker that has a pin on one of the
# marker's nets to the nearest free spot other than its own. Cells in
# done are not moved again. Returns the moved cells' names, the nets of
# their pins, and the nets of markers under which no cell moved.
proc eco_move_off_markers {markers done} {
  set block [ord::get_db_block]
  eco_rows
  set by_row [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend by_row [[$inst getBBox] yMin] $inst
  }
  set cells {}
  set nets {}
  set others {}
  foreach marker $markers {
    lassign $marker names x y
    set moved_here 0
    dict for {row_y insts} $by_row {
      if {$y < $row_y || $y > $row_y + 270} continue
      foreach inst $insts {
        set box [$inst getBBox]
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set pins {}
        set on_marker 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          lappend pins [$net getName]
          if {[$net getName] in $names} {
            set on_marker 1
          }
        }
        if {!$on_marker} continue
        if {[$inst getName] in $cells || [$inst getName] in $done} {
          set moved_here 1
          continue
        }
        if {[eco_move_cell $inst]} {
          lappend cells [$inst getName]
          lappend nets {*}$pins
          set moved_here 1
        }
      }
    }
    if {!$moved_here} {
      lappend others {*}$names
    }
  }
  return [list $cells [lsort -unique $nets] [lsort -unique $others]]
}

# Moves inst to the nearest free spot, two sites clear of its neighbours,
# that is not its own. Returns 0, with the cell where it was, if none is
# within 6 um.
proc eco_move_cell {inst} {
  set box [$inst getBBox]
  set width [$box getDX]
  set own [list [$box xMin] [$box xMax]]
  set spot [find_gap [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $width 6000]
  if {$spot eq ""} {
    return 0
  }
  set index [lsearch -exact $::eco_taken([$box yMin]) $own]
  if {$index >= 0} {
    set ::eco_taken([$box yMin]) [lreplace $::eco_taken([$box yMin]) $index $index]
  }
  lassign $spot gap_x gap_y orient
  puts "ECO: [$inst getName] moves from ([$box xMin] [$box yMin]) to ($gap_x $gap_y)"
  $inst setOrient $orient
  $inst setLocation $gap_x $gap_y
  lappend ::eco_taken($gap_y) [list $gap_x [expr {$gap_x + $width}]]
  set ::eco_taken($gap_y) [lsort -integer -index 0 $::eco_taken($gap_y)]
  return 1
}

# Nets that join the list of route_changed: guides back, wires destroyed
proc eco_add_nets {names} {
  upvar listed listed held held
  set block [ord::get_db_block]
  foreach name $names {
    dict set listed $name 1
    if {[dict exists $held $name]} {
      eco_restore_guides [$block findNet $name] [dict get $held $name]
      dict unset held $name
    }
  }
  rip_up $names
}

# The router's own counts after an ECO route: the violations after its last
# iteration and the markers in its report, and nets left without wires. Any
# of them fails the stage, as does a log without the count. The router
# checks the connectivity of every net that it routed and stops with
# DRT-0206 on a break.
proc check_route {log drc_report} {
  set log_file [open $log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $log_file]]
  close $log_file
  if {[llength $counts] == 0} {
    error "ECO: no violation count in $log"
  }
  set violations [lindex $counts end]
  if {![file exists $drc_report]} {
    close [open $drc_report w]
  }
  set drc_file [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $drc_file]]
  close $drc_file
  if {$violations > 0 || $markers > 0} {
    error "ECO: detailed route ended with $violations violations, $markers markers in $drc_report"
  }

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "ECO: [llength $unrouted] nets without wires after the route: [lrange $unrouted 0 9]"
  }
}

# Saved guides back on a net. A new guide goes to the head of the net's
# list, so they are created in reverse to keep their order.
proc eco_restore_guides {net guides} {
  foreach guide [lreverse $guides] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $to_term
  }
}

# Extracted parasitics, read for both corners. Extraction rewrites the
# wires that it reads and drops the router's patches, and a detailed route
# after it left 2.9 million markers, so it runs on a copy of the database in
# a session of its own.
proc extract_to {spef} {
  set copy [file rootname $spef].odb
  write_db $copy
  exec env EXTRACT_ODB=$copy EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
    -threads $::env(NUM_CORES) $::eco_scripts/extract.tcl >& [file rootname $spef].log
  file delete $copy
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
