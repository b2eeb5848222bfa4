# An abstract with one signal pin 8 nm off its track: GOOD.lef BAD.lef PIN

lassign $argv good_file bad_file target
set channel [open $good_file]
set text [read $channel]
close $channel
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
  error "no SIZE in $good_file"
}

# The pin moves along its edge, across the tracks of its layer: in y on the
# west and east edges, in x on the north and south edges.
set pin ""
set changed 0
set out {}
foreach line [split $text \n] {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
    set pin ""
  }
  if {$pin eq $target && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    if {$x1 <= 0 || $x2 >= $width} {
      set y1 [expr {$y1 + 0.008}]
      set y2 [expr {$y2 + 0.008}]
    } else {
      set x1 [expr {$x1 + 0.008}]
      set x2 [expr {$x2 + 0.008}]
    }
    set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x1 $y1 $x2 $y2 $tail]
    incr changed
  }
  lappend out $line
}
if {$changed != 1} {
  error "moved $changed shapes of $target, expected one"
}
set channel [open $bad_file w]
puts -nonewline $channel [join $out \n]
close $channel
