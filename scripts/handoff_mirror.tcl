# Orientations that keep every pin on track: ABSTRACT.lef MAKE_TRACKS.tcl REPORT ORIENTATION...

lassign $argv lef_file tracks_file report_file
set required [lrange $argv 3 end]
if {![llength $required]} {
  error "no required orientations given"
}
foreach orientation $required {
  if {$orientation ni {R0 MX MY R180}} {
    error "unknown orientation $orientation"
  }
}

# The platform's site: asap7sc7p5t, 0.054 by 0.270 um. In nm throughout.
set site_x 54
set site_y 270

proc nm {microns} {
  return [expr {round($microns * 1000)}]
}

# Tracks: layer/x or layer/y -> list of {offset pitch}
set tracks {}
set channel [open $tracks_file]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*make_tracks\s+(\S+)\s+-x_offset\s+(\S+)\s+-x_pitch\s+(\S+)\s+-y_offset\s+(\S+)\s+-y_pitch\s+(\S+)} \
      $line -> layer x_offset x_pitch y_offset y_pitch]} {
    dict lappend tracks $layer/x [list [nm $x_offset] [nm $x_pitch]]
    dict lappend tracks $layer/y [list [nm $y_offset] [nm $y_pitch]]
  }
}
close $channel
if {![dict size $tracks]} {
  error "no make_tracks lines in $tracks_file"
}

# Outline and signal pins of the abstract
set channel [open $lef_file]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  error "no SIZE in $lef_file"
}
set width [nm $width]
set height [nm $height]
set pins {}
set supply_shapes {}
set supplies 0
set name ""
set supply 0
foreach line [split $text \n] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set supply 0
    set layer ""
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $name} {
    incr supplies $supply
    set name ""
    continue
  }
  if {[regexp {USE\s+(POWER|GROUND)} $line]} {
    set supply 1
  }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    if {$supply} {
      lappend supply_shapes [list $name $layer [nm $x1] [nm $y1] [nm $x2] [nm $y2]]
    } else {
      lappend pins [list $name $layer [nm $x1] [nm $y1] [nm $x2] [nm $y2]]
    }
  }
}
if {![llength $pins]} {
  error "no signal pins in $lef_file"
}

# A pin on the west or east edge is reached along its track in y, one on
# the north or south edge in x.
proc track_axis {pin} {
  global width height
  lassign $pin name layer x1 y1 x2 y2
  if {$x1 <= 0 || $x2 >= $width} {
    return y
  }
  if {$y1 <= 0 || $y2 >= $height} {
    return x
  }
  error "pin $name is not on an edge"
}

proc gcd {a b} {
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Distance in nm from a point to the nearest track of a layer
proc track_distance {layer axis position} {
  global tracks
  set distance ""
  foreach grid [dict get $tracks $layer/$axis] {
    lassign $grid offset pitch
    set residue [expr {($position - $offset) % $pitch}]
    set residue [expr {min($residue, $pitch - $residue)}]
    if {$distance eq "" || $residue < $distance} {
      set distance $residue
    }
  }
  return $distance
}

# Centre of a shape along one axis, in a copy placed with its lower-left
# corner at the origin
proc placed_centre {orientation axis x1 y1 x2 y2} {
  global width height
  if {$axis eq "x"} {
    set centre [expr {($x1 + $x2) / 2}]
    if {$orientation in {MY R180}} {
      set centre [expr {$width - $centre}]
    }
  } else {
    set centre [expr {($y1 + $y2) / 2}]
    if {$orientation in {MX R180}} {
      set centre [expr {$height - $centre}]
    }
  }
  return $centre
}

# For one orientation and axis: the residues of the placement origin, modulo
# the least common multiple of the pitches and the site, at which every pin
# of that axis lands on a track. Where there is none, the origin that leaves
# the fewest pins off track (of those, the one whose worst pin is nearest
# its track) and the pins it leaves off.
proc origins {orientation axis} {
  global pins tracks site_x site_y
  set site [expr {$axis eq "x" ? $site_x : $site_y}]
  set period $site
  set needs {}
  foreach pin $pins {
    if {[track_axis $pin] ne $axis} {
      continue
    }
    lassign $pin name layer x1 y1 x2 y2
    if {![dict exists $tracks $layer/$axis]} {
      error "no tracks for $layer"
    }
    foreach grid [dict get $tracks $layer/$axis] {
      lassign $grid offset pitch
      set period [lcm $period $pitch]
    }
    lappend needs [list $name $layer [placed_centre $orientation $axis $x1 $y1 $x2 $y2]]
  }
  set found {}
  set best_origin ""
  set best_off {}
  set best_worst 0
  for {set origin 0} {$origin < $period} {incr origin $site} {
    set off {}
    foreach need $needs {
      lassign $need name layer centre
      set distance [track_distance $layer $axis [expr {$origin + $centre}]]
      if {$distance} {
        lappend off [list $name $layer $distance]
      }
    }
    if {![llength $off]} {
      lappend found $origin
      continue
    }
    set worst [tcl::mathfunc::max {*}[lmap item $off {lindex $item 2}]]
    if {$best_origin eq "" || [llength $off] < [llength $best_off] ||
        ([llength $off] == [llength $best_off] && $worst < $best_worst)} {
      set best_origin $origin
      set best_off $off
      set best_worst $worst
    }
  }
  return [list $period $found [llength $needs] $best_origin $best_off]
}

# Supply pins of one orientation, by net and layer: the first centre from
# the placed corner, the pitch and the count, along the axis the straps
# repeat in
proc supply_pattern {orientation} {
  global supply_shapes
  set centres {}
  foreach shape $supply_shapes {
    lassign $shape name layer x1 y1 x2 y2
    set axis [expr {$x2 - $x1 < $y2 - $y1 ? "x" : "y"}]
    dict lappend centres "$name $layer $axis" [placed_centre $orientation $axis $x1 $y1 $x2 $y2]
  }
  set notes {}
  foreach key [lsort [dict keys $centres]] {
    lassign $key name layer axis
    set list [lsort -integer -unique [dict get $centres $key]]
    set first [lindex $list 0]
    set pitch 0
    if {[llength $list] > 1} {
      set pitch [expr {[lindex $list 1] - $first}]
    }
    set uniform 1
    for {set index 1} {$index < [llength $list]} {incr index} {
      if {[lindex $list $index] - [lindex $list $index-1] != $pitch} {
        set uniform 0
      }
    }
    if {$uniform} {
      lappend notes [format "%s %s %s %.3f + k * %.3f um (%d)" $name $layer $axis \
        [expr {$first / 1000.0}] [expr {$pitch / 1000.0}] [llength $list]]
    } else {
      lappend notes [format "%s %s %s %.3f to %.3f um, pitch not uniform (%d)" $name $layer $axis \
        [expr {$first / 1000.0}] [expr {[lindex $list end] / 1000.0}] [llength $list]]
    }
  }
  return [join $notes {; }]
}

set lines {}
lappend lines "Orientations of [file tail $lef_file] against the tracks of the platform's [file tail $tracks_file]"
lappend lines [format "Outline %.3f x %.3f um, site %.3f x %.3f um: %s" \
  [expr {$width / 1000.0}] [expr {$height / 1000.0}] [expr {$site_x / 1000.0}] [expr {$site_y / 1000.0}] \
  [expr {$width % $site_x == 0 && $height % $site_y == 0 ? "a whole number of sites in every orientation" : "not a whole number of sites"}]]
lappend lines "[llength $pins] signal pin shapes; $supplies supply pins are straps and are not held to tracks"
lappend lines "Lower-left corner (x0, y0) at which every signal pin is on a track, on the site grid:"
lappend lines ""
set failures 0
foreach orientation {R0 MX MY R180} {
  set verdict ok
  set notes {}
  foreach axis {x y} {
    lassign [origins $orientation $axis] period found count best_origin best_off
    if {[llength $found]} {
      lappend notes [format "%s0 = %s nm + k * %d nm" $axis [join $found ,] $period]
    } else {
      set verdict none
      set named [lmap item [lrange $best_off 0 4] {
        lassign $item name layer distance
        format "%s %s %d nm" $name $layer $distance
      }]
      if {[llength $best_off] > 5} {
        lappend named "[expr {[llength $best_off] - 5}] more"
      }
      lappend notes [format "no %s0 puts every pin on track, best %s0 = %d nm leaves %d of %d off: %s" \
        $axis $axis $best_origin [llength $best_off] $count [join $named {, }]]
    }
  }
  lappend lines [format "%-5s %-4s %s" $orientation $verdict [join $notes {; }]]
  if {$orientation in $required && $verdict ne "ok"} {
    incr failures
  }
}
if {[llength $supply_shapes]} {
  lappend lines ""
  lappend lines "Supply pin centres from the lower-left corner, net, layer and axis:"
  lappend lines ""
  foreach orientation {R0 MX MY R180} {
    lappend lines [format "%-5s %s" $orientation [supply_pattern $orientation]]
  }
}
lappend lines ""
lappend lines "RESULT [expr {$failures ? "FAIL" : "PASS"}] for the required orientations: $required"
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
