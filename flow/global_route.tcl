# Global route, then repair on its parasitics at both corners

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners 4_1_cts

# Placement estimates use the clock-tree stage's wire for clock nets. With
# the platform's 51 ohm/um, the wire-heavy core_clk H-tree read about 70 ps
# later at FF than the tree stage had balanced it, and 2,125 hold misses
# appeared that global-route parasitics do not show (worst -4.4 ps there).
source [file join [file dirname [info script]] clock_wire.tcl]

# Signals on M2 to M7, clocks from M4; M8 and M9 carry the supply only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The east edge carries about 1,200 be_ pins, and with the
# clock tree's double-width wires their escape overflowed a few gcells at
# a 25% adjustment. M4 to M7 run at under 30% use, so they keep more of
# their tracks.
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# Without -allow_congestion the stage stops on any overflow.
global_route -congestion_iterations 30 \
  -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Electrical repair
# The margins cover the step to extracted parasitics: four read-skid pins
# of the fetch unit came out 3% over the slew limit on the first pass.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/global_route_congestion_design.rpt

# Timing repair
# scan_en is held at 0 here. Its net reaches every flop and clock gate, and
# the tree stage repairs it with scan_en live; with a skewed tree its setup
# and hold windows close, and repair then spends half an hour on every flop.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -verbose

# Hold at both corners on the global route's parasitics. Only a few
# endpoints miss there (-4.4 ps at worst at FF after the tree stage), so the
# repair is short; the margin covers the step to extracted parasitics. The
# incremental route starts first, or it misses the new buffers' nets and
# crashes in detailed_placement.
# On the first build of the mirrored floorplan the repair took the worst
# endpoint from -15.3 to -1.7 ps by iteration 200 (a scan input of the
# fetch), and from there worst and total slack stayed put while it added a
# buffer an iteration; -max_iterations did not stop it. The buffer limit,
# 0.5% of the cells, ends it with RSZ-0060, which is an error, so the
# repair is caught and its buffers are kept. The timing ECO repairs what is
# left on extracted parasitics. The 6 ps margin leaves 1,318 endpoints to
# repair against 2,894 at 8 ps.
global_route -start_incremental
estimate_parasitics -global_routing
if {[catch {repair_timing -hold -hold_margin 6 -max_buffer_percent 0.5 -verbose} message]} {
  if {![string match *RSZ-0060* $message] && $message ne "RSZ-0060"} {
    error $message
  }
  puts "Hold repair stopped at its buffer limit: $message"
}
detailed_placement
global_route -end_incremental \
  -congestion_report_file $reports/global_route_congestion_timing.rpt

# Antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt

# Timing after global route, functional mode, at each corner
estimate_parasitics -global_routing
set report $reports/global_route_timing.txt
file delete $report
foreach corner {slow fast} {
  tee -file $report -append "report_checks -scenes $corner -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1"
  tee -file $report -append "report_checks -scenes $corner -path_delay min -group_path_count 3 -digits 1"
}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_design_area}

save_stage 5_1_global_route
