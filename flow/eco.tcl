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

# Hand the listed nets, whose wires were destroyed, to a route session of
# their own: the database and the list go to build/STEM.odb and STEM.nets,
# and eco_route.tcl routes them. A second detailed route in one session
# works on the router's copy of the design, read by the first: it starts
# from the first one's markers and does not see wires destroyed or cells
# moved since (no DRT-0150). On release 1.1's first clock trim, 20 delay
# cells were moved and their wires destroyed between two routes, and all
# 23 of their markers stayed at the old places.
proc write_changed {nets stem} {
  file mkdir [file dirname $::build/$stem]
  write_db $::build/$stem.odb
  set list_file [open $::build/$stem.nets w]
  puts $list_file [join [lsort -unique $nets] "\n"]
  close $list_file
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

  require_wires
}

# Every signal net with two pins or more has a wire. A stage that saves a
# database without a route session in front checks this too.
proc require_wires {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted]} {
    error "ECO: [llength $unrouted] nets without wires: [lrange $unrouted 0 9]"
  }
}

# Names of the signal nets on a cell's pins
proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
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
