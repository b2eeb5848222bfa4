# Floorplan and scan targets on the placed database CHECK_ODB; exits 1 on a miss

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
proc pass_unless_failed {before message} {
  if {$::failures == $before} {
    pass $message
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - 1.4) > 0.01} {
  fail [format "outline aspect %.3f, target 1.4" $aspect]
} else {
  pass [format "outline %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# Utilization: cells (taps and buffers included) and macros over the core
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - 53.0) > 2.0} {
  fail [format "utilization %.1f%%, target 53%% within 2 points" $utilization]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# Macros: 20, placed, R0 or MY only
set before $failures
if {[llength $macros] != 20} {
  fail "[llength $macros] macros, expected 20"
}
foreach inst $macros {
  set orientation [$inst getOrient]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not placed"
  } elseif {$orientation ni {R0 MY}} {
    fail "macro [$inst getName] is $orientation, only R0 and MY are allowed"
  }
}
pass_unless_failed $before "[llength $macros] macros placed, R0 or MY"

# Keep-outs: no row within the halo of a macro, and a soft blockage over
# the pin channel east of every MY macro
set halo 1.08
set before $failures
foreach inst $macros {
  set box [$inst getBBox]
  set reach [expr {round(($halo - 0.01) * $dbu)}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $reach && [$row_box xMax] > [$box xMin] - $reach
        && [$row_box yMin] < [$box yMax] + $reach && [$row_box yMax] > [$box yMin] - $reach} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
  if {[$inst getOrient] eq "MY"} {
    set found 0
    foreach blockage [$block getBlockages] {
      set blockage_box [$blockage getBBox]
      if {[$blockage_box xMin] >= [$box xMax] && [$blockage_box xMin] <= [$box xMax] + $reach
          && [$blockage_box yMin] < [$box yMax] && [$blockage_box yMax] > [$box yMin]
          && [$blockage isSoft]} {
        set found 1
      }
    }
    if {!$found} {
      fail "no soft blockage over the pin channel of [$inst getName]"
    }
  }
}
pass_unless_failed $before "halos clear of rows, pin channels under soft blockages"

# Pins: edge and layer by interface, one layer per edge pair
proc expected_edge {name} {
  switch -glob -- $name {
    sq_* - cq_* { return {west M4} }
    hm_* { return {north M5} }
    be_* { return {east M4} }
    csr_* - scan_* - core_rst_n - ctrl_rst_n - core_clk - ctrl_clk { return {south M5} }
  }
  return {}
}
set pins_checked 0
set before $failures
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected [expected_edge $name]
  if {$expected eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $expected edge layers
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on {}
      if {[$box xMin] <= [$die xMin]} { lappend on west }
      if {[$box xMax] >= [$die xMax]} { lappend on east }
      if {[$box yMin] <= [$die yMin]} { lappend on south }
      if {[$box yMax] >= [$die yMax]} { lappend on north }
      if {$edge ni $on} {
        fail "port $name is on [join $on ,] ([format %.2f [microns [$box xMin]]], [format %.2f [microns [$box yMin]]]), expected $edge"
      } elseif {$layer ni $layers} {
        fail "port $name is on $layer, expected one of $layers"
      }
      if {$name in {core_clk ctrl_clk}} {
        set offset [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - [microns [$die dx]] / 2)}]
        if {$offset > 2.0} {
          fail [format "clock port %s is %.2f um from the centre of the south edge" $name $offset]
        }
      }
    }
  }
  incr pins_checked
}
pass_unless_failed $before "$pins_checked ports on their edges and layers"

# Routing layers: the flow's settings and the pins stay on M1 to M7
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set before $failures
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ni $signal_layers} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected within M1 to M7 and up to M7"
}
# A routed database has no per-shape access from Tcl here, so its wiring is
# read from the DEF written with it (CHECK_DEF).
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && ![info exists ::env(CHECK_DEF)]} {
  fail "routed database and no CHECK_DEF, so its wiring layers are not checked"
} elseif {$routed} {
  set above [exec awk {/^NETS /{inside = 1} /^END NETS/{inside = 0} inside && / (M8|M9) /{count++} END{print count + 0}} $::env(CHECK_DEF)]
  if {$above > 0} {
    fail "$above signal wiring statements on M8 or M9 in $::env(CHECK_DEF)"
  }
}
pass_unless_failed $before "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Scan chains
# Buffers and inverters that repair adds are followed through. A chain must
# reach scan_out from scan_in through SI and QN alone, stay in one clock
# domain, and not end on a flop whose D comes straight from a reset port.
proc through_pin {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc driving_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [through_pin $driver]
    if {$input eq "NULL" || [string match SDF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop without reset"
  }
}

set chains 0
set before $failures
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set loads [scan_loads [$port getNet]]
  set domains {}
  set length 0
  set last ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "chain $chain forks or stops after $length flops: [lrange $loads 0 3]"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        fail "chain $chain ends on $next"
      }
      break
    }
    if {[dict get $scan_flops [$next getName]]} {
      fail "chain $chain loops back to [$next getName]"
      break
    }
    dict set scan_flops [$next getName] 1
    dict set domains [driving_port [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set loads [scan_loads [[$next findITerm QN] getNet]]
  }
  if {$last eq ""} {
    continue
  }
  if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni {core_clk ctrl_clk}} {
    fail "chain $chain spans clocks [dict keys $domains]"
  }
  if {[driving_port [[$last findITerm D] getNet]] in {core_rst_n ctrl_rst_n}} {
    fail "chain $chain ends on the synchronizer first stage [$last getName]"
  }
  puts [format "chain %2d: %5d flops on %s" $chain $length [join [dict keys $domains] ,]]
  incr chains
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
  fail "$unchained scan flops are on no chain"
}
if {$chains == 16} {
  pass_unless_failed $before "16 chains, each in one clock domain, hold all [dict size $scan_flops] scan flops"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
