# Clock trees, then timing repair with the propagated clocks

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set start_time [clock seconds]

# Database with both corners, for hold repair at the fast one
read_db $build/3_4_detail_place.odb
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set ::flow_scan_en_free 1
read_sdc $::env(SDC_FILE)

source [file join [file dirname [info script]] clock_wire.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_nets {}

# Sinks of each clock port
foreach clock {core_clk ctrl_clk} {
  set gates($clock) {}
  set flops($clock) {}
  set macro_pins($clock) {}
  foreach iterm [[$block findNet $clock] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins($clock) $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates($clock) $inst
    } else {
      lappend flops($clock) [sink $iterm]
    }
  }
}

# SRAM branches
# Each macro gets a buffer beside its clock pin, and the buffers of each
# quadrant a common driver at their centroid, fed from the second H level.
# The clock pins are taken off the port first, so they never share a net
# with flops.
set sram_drivers {}
foreach iterm $macro_pins(core_clk) {
  dict lappend sram_drivers [$iterm getInst] $iterm
}
set sram_inputs {}
set index 0
dict for {macro pins} $sram_drivers {
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMax] + 2 * $dbu}]
  set inst [place_cell [master_for {1 BUFx4_ASAP7_75t_L 2 BUFx12f_ASAP7_75t_L} [llength $pins]] core_clk_sram_$index $x $y]
  lappend ::clock_tree_nets [drive_sinks $inst Y core_clk_sram_${index}_net [lmap pin $pins {list $pin $x $y}]]
  lappend sram_inputs [list [$inst findITerm A] $x $y]
  incr index
}
set sram_inputs [tree_level core_clk_sram_branch 2 {4 BUFx6f_ASAP7_75t_L 100 BUFx8_ASAP7_75t_L} $sram_inputs centroid]

# core_clk leaves
# Gates drive at most 16 registers within 40 um; ungated flops get a leaf
# buffer of their own in the gate's place, so every flop is six stages deep
# until the balancing below adds delay cells.
set clock_gate_sizes {6 ICGx2_ASAP7_75t_L 16 ICGx3_ASAP7_75t_L 100 ICGx5_ASAP7_75t_L}
set leaves [split_clock_gates $gates(core_clk) 16 40000]
lappend leaves {*}[leaf_buffers core_clk_leaf BUFx4_ASAP7_75t_L $flops(core_clk) 16 30000]

# core_clk H-tree, four levels of 4-way nodes, and the trunk from the port
# A fourth-level node over a dense region drives at most 16 leaf drivers:
# at 40 to 57 a BUFx24 took 70 to 76 ps and set the latest arrivals.
set level4 [tree_level core_clk_h4 8 {6 BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 20 BUFx10_ASAP7_75t_L 1000 BUFx16f_ASAP7_75t_L} $leaves centre 16]
set level3 [tree_level core_clk_h3 4 {4 BUFx12f_ASAP7_75t_L 100 BUFx16f_ASAP7_75t_L} $level4]
set level2 [tree_level core_clk_h2 2 {100 BUFx16f_ASAP7_75t_L} [concat $level3 $sram_inputs]]
set level1 [tree_level core_clk_h1 1 {100 BUFx24_ASAP7_75t_L} $level2]
set port_box [[$block findBTerm core_clk] getBBox]
set trunk [place_cell BUFx16f_ASAP7_75t_L core_clk_trunk [$port_box xCenter] [expr {[$port_box yMax] + 3 * $dbu}]]
lappend ::clock_tree_nets [drive_sinks $trunk Y core_clk_trunk_net $level1]
[$trunk findITerm A] connect [$block findNet core_clk]

# ctrl_clk tree
# Its 61 sinks sit beside the port, so a chain of delay buffers at the
# root brings its arrival into the core_clk window.
set ctrl_leaves [split_clock_gates $gates(ctrl_clk) 30 80000]
lappend ctrl_leaves {*}[leaf_buffers ctrl_clk_leaf BUFx4_ASAP7_75t_L $flops(ctrl_clk) 24 40000]
set ctrl_root [tree_level ctrl_clk_node 1 {100 BUFx8_ASAP7_75t_L} $ctrl_leaves centroid]
set port_box [[$block findBTerm ctrl_clk] getBBox]
set ctrl_x [$port_box xCenter]
set ctrl_y [expr {[$port_box yMax] + 3 * $dbu}]
for {set stage 0} {$stage < 10} {incr stage} {
  set inst [place_cell BUFx2_ASAP7_75t_L ctrl_clk_delay_$stage $ctrl_x $ctrl_y]
  lappend ::clock_tree_nets [drive_sinks $inst Y ctrl_clk_delay_${stage}_net $ctrl_root]
  set ctrl_root [list [list [$inst findITerm A] $ctrl_x $ctrl_y]]
}
[lindex $ctrl_root 0 0] connect [$block findNet ctrl_clk]

# scan_en tree
# Placement's repair_design strings scan_en through a chain of about a
# hundred buffers, 4 ns at the slow corner. Replace the chain after the port
# buffer with a tree by location: leaves of at most 24 pins, then groups of
# eight up to one root.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_net [[$port_buffer findITerm Y] getNet]
set chain {}
set scan_sinks {}
set pending [list $scan_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend chain $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend scan_sinks [sink $iterm]
    }
  }
}
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set level [leaf_buffers scan_en_leaf BUFx4_ASAP7_75t_L $scan_sinks 24 40000 SIGNAL]
set level [leaf_buffers scan_en_0 BUFx8_ASAP7_75t_L $level 8 1000000 SIGNAL]
set stage 1
while {[llength $level] > 1} {
  set level [leaf_buffers scan_en_$stage BUFx16f_ASAP7_75t_L $level 8 1000000 SIGNAL]
  incr stage
}
[lindex $level 0 0] connect $scan_net
$port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
puts "scan_en: [llength $chain] buffers removed, [llength $scan_sinks] pins"

global_connect
detailed_placement
check_placement -verbose

# Trunk, H-tree and SRAM branches route at double spacing on M5 to M7, and
# at three times the width on M6 and M7. Leaf nets keep the default rule,
# since they reach the cells' M1 pins. Double-width M5 left 87 rect-only
# markers where it met the vias down to the buffers' pins, which the router
# did not clear in 19 passes, and the deck takes no even multiple of the
# minimum width on M4 to M7 (M6.W.3, M7.W.3).
# The spacing is never below what the LEF's spacing table asks beside a
# wire of the rule's own width: on M6 and M7 that is 72 nm beside a 3x wire,
# above the doubled 64 nm. The router keeps a neighbour at the larger of the
# two nets' rule spacings, so with 64 it placed a gated clock net 64 nm from
# a wide trunk wire, which the deck rejects.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set scale [expr {$layer eq "M5" ? 1 : 3}]
  set width [expr {$scale * [$tech_layer getWidth]}]
  set spacing [expr {max(2 * [$tech_layer getSpacing], [$tech_layer getSpacing $width 0])}]
  lappend widths $layer [expr {double($width) / $dbu}]
  lappend spacings $layer [expr {double($spacing) / $dbu}]
}
puts "clock rule: widths $widths, spacings $spacings"
create_ndr -name clock_double -width $widths -spacing $spacings
set rule [$block findNonDefaultRule clock_double]
foreach net $::clock_tree_nets {
  $net setNonDefaultRule $rule
}

# The gate copies load their enable and test-enable nets, so those nets get
# buffered again before timing repair. Clock nets are left alone.
estimate_parasitics -placement
repair_design

# Clock balancing
# Early arrivals run about 50 ps below late ones at the slow corner, more
# than the 5% derates alone would give, because the early side also takes
# the low end of each input pin's capacitance range (a quarter lower on the
# tree's buffers). The window and the 80 ps skew limit so leave the late
# arrivals of both domains one band, 326 to 346 ps. Loads
# still differ once the tree is placed, so it is evened out by measurement:
# early fourth-level nodes get a delay cell in front, leaf drivers are resized
# towards one stage delay, and then in three measured rounds leaf drivers
# above the band get one size up and those below it a delay cell sized to
# the shortfall.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set band_top 346.0
set band_width 20.0
set pad_cells {
  28 BUFx2_ASAP7_75t_L
  40 HB1xp67_ASAP7_75t_L
  54 HB2xp67_ASAP7_75t_L
  68 HB3xp67_ASAP7_75t_L
  82 HB4xp67_ASAP7_75t_L
}
set pad_count 0

# Fourth-level nodes: late arrival at their leaf drivers' inputs. Arrivals
# are searched for both sides before paths are read.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set node_arrivals {}
foreach inst [$block getInsts] {
  if {![string match core_clk_h4_* [$inst getName]]} continue
  set latest 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set latest [expr {max($latest, [lindex [clock_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 2])}]
  }
  lappend node_arrivals [list $inst $latest]
}
set latest [tcl::mathfunc::max {*}[lmap node $node_arrivals {lindex $node 1}]]
foreach node $node_arrivals {
  lassign $node inst arrival
  set shortfall [expr {$latest - 8 - $arrival}]
  if {$shortfall >= [lindex $pad_cells 0] - 4} {
    insert_pad $inst A $shortfall $pad_cells clock_pad_$pad_count
    incr pad_count
  }
}
estimate_parasitics -placement

# Fourth-level nodes towards a stage delay of at most 55 ps
# The nodes were sized for their leaf count, before the gate copies and the
# leaf sizing loaded them. One BUFx6f node drove 12 leaves in 79 ps with a
# 111 ps slew and put 232 flops late in the third placement.
proc size_slow_nodes {pattern limit {leaf_late {}} {floor 0}} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set input [lindex [clock_arrivals [$inst getName]/A] 2]
    set latest 0
    set earliest_leaf 1e9
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set latest [expr {max($latest, [lindex [clock_arrivals [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] 2])}]
      if {[dict exists $leaf_late [$iterm getInst]]} {
        set earliest_leaf [expr {min($earliest_leaf, [dict get $leaf_late [$iterm getInst]])}]
      }
    }
    set master [[$inst getMaster] getName]
    if {$latest - $input > $limit && $earliest_leaf > $floor && [resized_master $master 1] ne $master} {
      replace_cell [$inst getName] [resized_master $master 1]
      lappend resized $inst
    }
  }
  estimate_parasitics -placement
  return $resized
}
puts "fourth-level nodes sized up: [llength [size_slow_nodes *clk_h4_* 55]]"

# Leaf drivers towards a stage delay of 35 to 55 ps
foreach leaf [leaf_arrivals] {
  lassign $leaf inst clock early late
  set master [[$inst getMaster] getName]
  set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set stage [expr {$late - [lindex [clock_arrivals [$inst getName]/$input] 2]}]
  if {$stage > 55} {
    replace_cell [$inst getName] [resized_master $master 1]
  } elseif {$stage < 35} {
    replace_cell [$inst getName] [resized_master $master -1]
  }
}
estimate_parasitics -placement

# Leaf drivers outside the band
foreach round {1 2 3} {
  set pads {}
  foreach leaf [leaf_arrivals] {
    lassign $leaf inst clock early late
    set shortfall [expr {$band_top - $band_width / 2 - $late}]
    set master [[$inst getMaster] getName]
    if {$round == 1 && $late > $band_top + 2} {
      replace_cell [$inst getName] [resized_master $master 1]
    } elseif {$late < $band_top - $band_width && $late + [lindex $pad_cells 0] <= $band_top + 2} {
      lappend pads [list $inst $shortfall]
    }
  }
  estimate_parasitics -placement
  foreach pad $pads {
    lassign $pad inst shortfall
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    insert_pad $inst $input $shortfall $pad_cells clock_pad_$pad_count
    incr pad_count
  }
  estimate_parasitics -placement
}
puts "clock balancing: $pad_count delay cells"
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree's mean arrival once it exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is left live here only so that shift paths get hold repair.
# Sign-off holds it constant in both modes, so its own setup is never timed
# there, and repairing its 16,000 pins to half a period would only add
# buffers: drop its setup in this session.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Timing repair, setup first, then hold at both corners
set cells_before [llength [$block getInsts]]
repair_timing -setup
repair_timing -hold -hold_margin 5

# Leaf drivers outside the band after repair
# Repair and legalisation move leaves: one of 16 fetch flops read 314 ps
# late and 270 ps early after it in the first full pass, and 48 command-table
# flops read up to 354 ps late in the second. Leaves below the band get a
# delay cell and leaves above it one size up, and setup and hold are then
# repaired again.
estimate_parasitics -placement
set pads {}
set resizes {}
set leaf_late {}
foreach leaf [leaf_arrivals] {
  lassign $leaf inst clock early late
  dict set leaf_late $inst $late
  if {$late > $band_top + 2} {
    lappend resizes $inst
  } elseif {$late < $band_top - $band_width && $late + [lindex $pad_cells 0] <= $band_top + 2} {
    lappend pads [list $inst [expr {$band_top - $band_width / 2 - $late}]]
  }
}
foreach pad $pads {
  lassign $pad inst shortfall
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  insert_pad $inst $input $shortfall $pad_cells clock_pad_$pad_count
  incr pad_count
}

# Resizing before insert_buffer leaves the parasitics inconsistent (EST-0104).
# A slow fourth-level node whose leaves all sit in the upper half of the band
# or above is sized up, and any other late leaf gets the next size itself.
estimate_parasitics -placement
set nodes [size_slow_nodes *clk_h4_* 55 $leaf_late [expr {$band_top - $band_width / 2}]]
foreach inst $resizes {
  set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  if {[lsearch $nodes [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]] < 0} {
    replace_cell [$inst getName] [resized_master [[$inst getMaster] getName] 1]
  }
}
puts "leaf drivers outside the band after repair: [llength $pads] padded, [llength $resizes] late, [llength $nodes] fourth-level nodes sized up"
if {[llength $pads] || [llength $resizes]} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup
  repair_timing -hold -hold_margin 5
}
detailed_placement
check_placement -verbose

# Hold buffers against the standard-cell area
set hold_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
estimate_parasitics -placement
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage 4_1_cts

# Figures at each corner, in ps
set summary [open $reports/cts_repair.txt w]
puts $summary [format "hold buffers %.1f um2 of %.1f um2 standard cells (%.2f%%)" $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
foreach corner {slow fast} {
  puts $summary [format "%s setup worst %.1f total %.1f hold worst %.1f total %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
puts $summary [format "cells added by repair %d" [expr {[llength [$block getInsts]] - $cells_before}]]
puts $summary [format "stage run time %d s" [expr {[clock seconds] - $start_time}]]
close $summary
