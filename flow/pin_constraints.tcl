# Pin edges and layers by interface, for every place_pins run

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]

# Submission and completion, west edge
set_io_pin_constraint -pin_names {sq_* cq_*} -region left:*

# Host memory, north edge over the range store
set_io_pin_constraint -pin_names {hm_*} -region top:0-[expr {0.45 * $die_width}]

# Backend streams, east edge
# The whole edge is open. Pins in the middle band go straight in, and the
# rest sit beside the banks' east ends, where the escape channel between
# the banks and the edge takes their wires to the middle band. Left to
# itself the pin placer put all 355 of those beside the south bank, twice
# what the channel is sized for, so the write stream takes the north half
# and the read stream the south half, with requests and completions at the
# centre. Each half then turns about 177 wires. The handshakes of the two
# streams join the centre too: in the north half be_wr_ready reached the
# drain's slot counters 39 ps late at placement.
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]
set centre [expr {$die_height / 2}]
set control_half 7.5
set_io_pin_constraint -pin_names {be_req_* be_cpl_* be_wr_valid be_wr_ready be_wr_last be_rd_valid be_rd_ready be_rd_last} \
  -region right:[expr {$centre - $control_half}]-[expr {$centre + $control_half}]
set_io_pin_constraint -pin_names {be_wr_data* be_wr_tag*} -region right:[expr {$centre + $control_half}]-$die_height
set_io_pin_constraint -pin_names {be_rd_data* be_rd_tag* be_rd_status*} -region right:0-[expr {$centre - $control_half}]

# Registers, scan and resets, south edge, with both clocks at its centre
set_io_pin_constraint -pin_names {csr_* scan_* core_rst_n ctrl_rst_n} -region bottom:*

# Clock ports
# They stand on M5 tracks ten tracks (0.96 um) apart either side of the
# edge's centre, placed by hand: with a 2 um window for the two of them the
# pin placer stopped with PPL-0107, though the window holds 20 slots.
set track_x0 0.012
set track_pitch 0.048
set centre_track [expr {round(($die_width / 2 - $track_x0) / $track_pitch)}]
foreach name {core_clk ctrl_clk} offset {-10 10} {
  set x [expr {$track_x0 + ($centre_track + $offset) * $track_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0.042] -pin_size {0.024 0.084} -force_to_die_boundary
}

# One layer per edge pair, so that a mirrored copy keeps every pin on its
# track: M4 on the west and east edges, M5 on the north and south edges
set pin_layers {-hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks}
