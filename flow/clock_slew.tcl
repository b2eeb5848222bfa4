# Clock slew at the typical corner, after the clock trim
# Sign-off holds the slew at every clock pin to 60 ps at TT. The trim works
# at SS only, and a leaf driver that it slowed in place (regular-Vt flavour)
# can pass that bound while its SS slew looks like its neighbours'. Such a
# leaf goes back to the next faster flavour of the same footprint, which
# changes no wire, as long as its early end at SS stays inside the window.
# The timing ECO then repairs the paths that the earlier clock moves.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] eco.tcl]

# Slow and typical corners
read_db $build/5_4_clock_trim.odb
define_corners slow typical
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner typical $lib
}
source $::env(SET_RC_TCL)
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extracted parasitics for both corners
file mkdir $build/clock_slew
set spef $build/clock_slew/before.spef
write_db $build/clock_slew/before.odb
exec env EXTRACT_ODB=$build/clock_slew/before.odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -exit -no_init -no_splash \
  -threads $::env(NUM_CORES) [file dirname [info script]]/extract.tcl >& $build/clock_slew/before.log
file delete $build/clock_slew/before.odb
foreach corner {slow typical} {
  read_spef -corner $corner $spef
}

# Bound at TT with 3 ps kept below sign-off's, and the window's low end at
# SS with 1 ps kept
set slew_bound 57.0
set window_low 271.0

# Worst TT slew, in ps, at the clock pins that one leaf driver feeds
proc sink_pins {inst} {
  set pins {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      set sink [$iterm getInst]
      set master [$sink getMaster]
      set term [[$iterm getMTerm] getName]
      if {([$master isBlock] && [string match *clk $term])
          || ([string match SDF* [$master getName]] && $term eq "CLK")} {
        lappend pins [$sink getName]/$term
      }
    }
  }
  return $pins
}

proc typical_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    sta::redirect_string_begin
    report_slews -corner typical -digits 2 [get_pins $pin]
    set text [sta::redirect_string_end]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $text -> rise fall]} {
      error "clock slew: cannot read the slew of $pin from: $text"
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}

proc early_end {pins} {
  sta::worst_slack_cmd min
  return [tcl::mathfunc::min {*}[lmap pin $pins {lindex [clock_arrivals $pin] 1}]]
}

set report [open $reports/clock_slew.txt w]
set fixed 0
set over {}
set worst 0.0
foreach leaf [leaf_arrivals] {
  lassign $leaf inst clock early late
  set pins [sink_pins $inst]
  if {[llength $pins] == 0} continue
  set slew [typical_slew $pins]
  set worst [expr {max($worst, $slew)}]
  if {$slew <= $slew_bound} continue
  set old [$inst getMaster]
  if {![regsub {_ASAP7_75t_R$} [$old getName] {_ASAP7_75t_L} name]
      && ![regsub {_ASAP7_75t_L$} [$old getName] {_ASAP7_75t_SL} name]} {
    lappend over [format "%s %.1f ps, no faster flavour of %s" [$inst getName] $slew [$old getName]]
    continue
  }
  set new [[ord::get_db] findMaster $name]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth]} {
    lappend over [format "%s %.1f ps, no %s of the same width" [$inst getName] $slew $name]
    continue
  }
  $inst swapMaster $new
  set new_slew [typical_slew $pins]
  set new_early [early_end $pins]
  if {$new_slew > $slew_bound || $new_early < $window_low} {
    $inst swapMaster $old
    lappend over [format "%s %.1f ps, as %s %.1f ps with early end %.1f ps" \
      [$inst getName] $slew $name $new_slew $new_early]
    continue
  }
  puts $report [format "%s %s to %s: TT slew %.1f to %.1f ps, SS early %.1f to %.1f ps, late %.1f ps before" \
    [$inst getName] [$old getName] $name $slew $new_slew $early $new_early $late]
  incr fixed
}
# A worst slew of a few units means the report was not in ps
if {$worst < 10.0} {
  error "clock slew: worst clock-pin slew at TT reads $worst, not in ps"
}
puts $report [format "worst clock-pin slew at TT before: %.1f ps" $worst]
puts $report "leaf drivers over $slew_bound ps at TT: $fixed swapped, [llength $over] left"
foreach line $over {
  puts $report "left: $line"
}
close $report
if {[llength $over]} {
  error "clock slew: [llength $over] leaf drivers over $slew_bound ps at TT: [lindex $over 0]"
}

require_wires
save_stage 5_4_clock_slew
