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
# them moved (see the passes below),
# and the number of other nets only written again with their rule on more
# paths. The router does the latter to clock nets that it does not route,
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
  set before [wire_codes $block]

  # Guides held back
  set held [dict create]
  foreach net [$block getNets] {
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

  # A marker left after the first pass widens the route. On a trial ECO a
  # new buffer's net ended in a short with a wire that ran over the
  # buffer's pin, and routing that wire again as well left the short where
  # it was. The second pass gives back the guides of every net within 5 um
  # of a marker, so that the router may move them, and routes the nets
  # outside the list that a marker names again, whole, if there are at most
  # 400. The third gives back every guide, as the stage was before. The
  # first clock trim of the mirrored floorplan still had 90 markers after
  # the first pass's eighth iteration (70 of them M2 shorts, with the wires
  # of nets outside the list fixed in place), and in its ninth (stubborn
  # tiles) the router grew to 48 GB and was killed. It did so again with an
  # end iteration of 8, which the router counts from 0, so every pass ends
  # at 7.
  set attempt 0
  set pass 0
  set added {}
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

    set more {}
    set windows {}
    if {[file exists $drc_report]} {
      set drc_file [open $drc_report]
      set text [read $drc_file]
      close $drc_file
      foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {![dict exists $listed $name] && $name ni $more} {
          lappend more $name
        }
      }
      set reach 5000
      foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
        lappend windows [list [expr {round($x0 * 1000) - $reach}] [expr {round($y0 * 1000) - $reach}] \
          [expr {round($x1 * 1000) + $reach}] [expr {round($y1 * 1000) + $reach}]]
      }
    }
    if {$pass >= 3 || [llength $windows] == 0} break
    if {[llength $more] && [llength $more] <= 400} {
      puts "ECO: pass $pass left markers on [llength $more] nets outside the list, routing them again: $more"
      lappend added {*}$more
      eco_add_nets $more
    }
    set freed 0
    foreach name [dict keys $held] {
      if {$pass == 1} {
        set near 0
        foreach guide [dict get $held $name] {
          lassign $guide layer via_layer gx0 gy0 gx1 gy1
          foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {$gx0 < $wx1 && $gx1 > $wx0 && $gy0 < $wy1 && $gy1 > $wy0} {
              set near 1
              break
            }
          }
          if {$near} break
        }
        if {!$near} continue
      }
      eco_restore_guides [$block findNet $name] [dict get $held $name]
      dict unset held $name
      incr freed
    }
    puts "ECO: pass $pass left [llength $windows] markers; pass [expr {$pass + 1}] may also move $freed nets near them"
  }

  # Guides back
  dict for {name guides} $held {
    eco_restore_guides [$block findNet $name] $guides
  }

  check_route $log $drc_report

  # Nets changed beyond the list, for the stage report
  set rerouted [llength $added]
  set rewritten 0
  dict for {name code} [wire_codes $block] {
    if {[dict exists $listed $name] || ![dict exists $before $name] || [dict get $before $name] eq $code} continue
    if {[wire_points [dict get $before $name]] eq [wire_points $code]} {
      incr rewritten
    } else {
      incr rerouted
      puts "ECO: $name routed again outside the list"
    }
  }
  return [list $rerouted $rewritten]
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
