# Detailed route of one ECO round's changed nets, in a session of its own

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco.tcl]
set ::clock_tree_built 1
set stem $::env(ECO_STEM)
set output [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "${stem}_routed"}]
load_stage $stem
set block [ord::get_db_block]

if {![grt::have_routes]} {
  error "ECO: $stem holds no guides"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)

set list_file [open $build/$stem.nets]
set listed [dict create]
foreach name [split [string trim [read $list_file]] "\n"] {
  dict set listed $name 1
}
close $list_file
set before [wire_codes $block]

# One route with every guide, as in release 1.0. From its fourth iteration
# the router mends a marker by routing again every net in it that has
# guides, so nets beyond the list move where a new or moved cell's pins
# leave a marker. Holding back the other nets' guides left 90 markers that
# no iteration cleared on release 1.1's first clock trim, and freeing only
# the nets within 1 um of the new cells stalled one worker for over 17
# minutes. The nets moved beyond the list are counted instead.
set log $build/[string map {/ _} $stem]_route.log
set drc_report $reports/[string map {/ _} $stem]_drc.rpt
set command [list detailed_route -droute_end_iter 10 -output_drc $drc_report -verbose 1]
if {[catch {tee -file $log $command} message]} {
  # The router can stop in pin access with DRT-1231 on a pin of a net that
  # was not touched. That net joins the list, its wire goes, and the route
  # runs again in a new session.
  set log_file [open $log]
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $log_file]]
  close $log_file
  if {$message ne "DRT-1231" || [llength $pins] == 0} {
    error "ECO: detailed route of $stem stopped with $message"
  }
  set more {}
  foreach {match pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [$block findInst $inst_name]
    lappend more [[[$inst findITerm $term_name] getNet] getName]
  }
  puts "ECO: stopped in pin access, ripping up $more for the next session"
  rip_up $more
  write_db $build/$stem.odb
  set list_file [open $build/$stem.nets a]
  puts $list_file [join $more "\n"]
  close $list_file
  close [open $build/$stem.retry w]
  exit 3
}

check_route $log $drc_report
if {![design_is_routed]} {
  error "ECO: $stem left unrouted nets"
}

# Nets beyond the list whose wire changed: routed again, or only written
# again with the same points and vias (clock nets, whose rule the router
# writes on more paths)
set rerouted 0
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
set summary "[dict size $listed] nets listed, no router markers, [check_antennas] antenna nets; beyond the list $rerouted nets routed again and $rewritten written again"
puts "ECO: $stem: $summary"
set summary_file [open $build/$stem.route w]
puts $summary_file $summary
close $summary_file

save_stage $output
