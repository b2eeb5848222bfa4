# Outline, macro placement and keep-outs

source [file join [file dirname [info script]] setup.tcl]
load_stage 1_synth

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Area to place
# Kept for the report only: the outline is fixed, and the planned figure
# shows how much room the scan netlist leaves in it.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_area [expr {$scan_area + ([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set placed_area [expr {$cell_area + $scan_area + $macro_area}]

# Outline
# Fixed at RTL freeze (Jocote-NCE specification, RTL freeze): the frozen
# 25,728 um2 at 53% of the core, 1.4 times as wide as tall. The core sits
# 2.16 um (8 rows) inside the die on every side, for the pins. The core is
# 687 rows of 0.27 um and 4,841 sites of 0.054 um.
set margin 2.16
set row_height 0.27
set site_width 0.054
set core_height [expr {687 * $row_height}]
set core_width [expr {4841 * $site_width}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set report [open $reports/floorplan.txt w]
puts $report [format "cell area %.1f um2, scan growth %.1f um2, macros %.1f um2" \
  $cell_area $scan_area $macro_area]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts $report [format "utilization before repair and tree %.1f%%" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
close $report

# Macros by kit name, ordered by instance name
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Macro spacing
# Pins of every kit macro are on M4 along its west edge. A pair is mirrored
# (MY then R0) so that both pin edges face one channel, which carries the
# pin wiring and the hold buffers. The backs of two pairs sit two halos apart.
set channel 8.64
set band 10.8
set edge 5.4

# East escape channel
# Every east pin is on M4, two tracks apart, and the 1,185 backend pins
# need 114 um of edge. The middle band gives about 80 um, so the rest sit
# beside the banks' east ends and their wires turn there onto M5 and M7
# to reach the middle band. The banks stand this far from the core's east
# edge (Jocote-NCE specification, Floorplan).
set east_channel 11.88
set core_x [expr {$margin}]
set core_y [expr {$margin}]
set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# Staging buffer
# Slice m of bank b is the macro g_bank[b].g_macro[m]. Bank 0 runs along the
# north side and bank 1 along the south side of the east part of the core,
# each inset by a band of rows for port logic and the clock entry, with
# slice m of both banks in the same column.
set staging [macros_of fakeram_256x64]
if {[llength $staging] != 16} {
  error "expected 16 fakeram_256x64 staging macros, found [llength $staging]"
}
lassign [macro_size [lindex $staging 0]] stage_width stage_height
set pair_width [expr {2 * $stage_width + $channel}]
set bank_width [expr {4 * $pair_width + 3 * 2 * $macro_halo}]
set bank_x [expr {$core_right - $east_channel - $bank_width}]
set channels {}
foreach inst $staging {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> bank slice]} {
    error "no bank and slice in the name [$inst getName]"
  }
  set pair [expr {$slice / 2}]
  set x [expr {$bank_x + $pair * ($pair_width + 2 * $macro_halo) + ($slice % 2) * ($stage_width + $channel)}]
  set y [expr {$bank == 0 ? $core_top - $band - $stage_height : $core_y + $band}]
  set orientation [expr {$slice % 2 ? "R0" : "MY"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  if {$slice % 2 == 0} {
    lappend channels [list [expr {$x + $stage_width}] $y [expr {$x + $stage_width + $channel}] [expr {$y + $stage_height}]]
  }
}

# Range store
# The two ring macros stand as one mirrored pair in the north-west, under
# the hm_ pins and west of staging bank 0.
set store [macros_of fakeram_256x128]
if {[llength $store] != 2} {
  error "expected 2 fakeram_256x128 range store macros, found [llength $store]"
}
lassign [macro_size [lindex $store 0]] store_width store_height
set store_right [expr {$core_x + $edge + 2 * $store_width + $channel}]
if {$store_right + 2 * $macro_halo > $bank_x} {
  error [format "range store ends at %.2f um and meets staging bank 0 at %.2f um: the core is too narrow" $store_right $bank_x]
}
set y [expr {$core_top - $band - $store_height}]
foreach inst $store orientation {MY R0} side {0 1} {
  set x [expr {$core_x + $edge + $side * ($store_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
lappend channels [list [expr {$core_x + $edge + $store_width}] $y [expr {$core_x + $edge + $store_width + $channel}] [expr {$y + $store_height}]]

# Tag table
# The pair stands in the middle band at the centre of the core, between the
# walker and allocators on its west and the ingest and drain on its east.
set tags [macros_of fakeregfile_128x64]
if {[llength $tags] != 2} {
  error "expected 2 fakeregfile_128x64 tag table macros, found [llength $tags]"
}
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_x [expr {$core_x + $core_width / 2 - $tag_width - $channel / 2}]
set y [expr {$core_y + $core_height / 2 - $tag_height / 2}]
foreach inst $tags orientation {MY R0} side {0 1} {
  set x [expr {$tag_x + $side * ($tag_width + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
lappend channels [list [expr {$tag_x + $tag_width}] $y [expr {$tag_x + $tag_width + $channel}] [expr {$y + $tag_height}]]

foreach inst [concat $staging $store $tags] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop a halo short of every macro. The pin channels get soft
# blockages: global placement keeps logic out of them, and repair and the
# detailed placer can still put the hold buffers of SRAM inputs there. A
# partial blockage would be hard to the detailed placer.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach box $channels {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

save_stage 2_1_floorplan
