Release 1.1 build
=================

The builds of the mirrored floorplan (Floorplan and pin study) on the locked
outline, stage by stage with ``make`` at 14 threads: first from the frozen
RTL (a3cb2be), then from synthesis on the mended RTL to the release
database. What was not run is listed at the end.

Clock tree
----------

The tree stage ran unchanged apart from the clock rule, whose spacing on M6
and M7 now comes from the LEF's spacing table beside the rule's own width:

.. code-block:: text

   clock rule: widths M5 0.024 M6 0.096 M7 0.096, spacings M5 0.048 M6 0.072 M7 0.072

.. code-block:: text

   hold buffers 450.1 um2 of 10854.8 um2 standard cells (4.15%)
   slow setup worst 0.9 total 0.0 hold worst 7.4 total 0.0
   fast setup worst 165.8 total 0.0 hold worst 3.6 total 0.0

Release 1.0's tree stage gave +1.8 ps setup at SS and +7.8 / +4.7 ps hold at
SS / FF. The tree stage's own clock report (estimated wires, for
information) has 62 of 15,412 pins outside 270 to 350 ps: 54 early by at
most 0.5 ps, and the 8 flops of one read-skid leaf of the fetch
(``u_fetch.u_r_skid.g_slice[7]``, late 358.0 ps) late. The clock trim judges
the window on extracted parasitics.

Global route
------------

Global route after the tree has no overflow on any layer:

.. code-block:: text

   M2              906686        253917           28.00%             0 /  0 /  0
   M3             1233932        377864           30.62%             0 /  0 /  0
   M4             1067794        271899           25.46%             0 /  0 /  0
   M5             1163334        194704           16.74%             0 /  0 /  0
   M6             1062181        121424           11.43%             0 /  0 /  0
   M7             1085508         49243            4.54%             0 /  0 /  0
   Total          6519435       1269051           19.47%             0 /  0 /  0

Release 1.0 overflowed a few gcells at the east edge at this stage once the
tree's wide wires were in, at a 25% adjustment; with the channel it routes
at the stage's own settings with none.

Hold repair on global-route parasitics did not end on its own. With the
8 ps margin it found 2,894 endpoints, took the worst from -15.3 to -1.7 ps
(a scan input of the fetch, ``u_fetch.g_burst[10].info[19]``) by iteration
200, and then kept the worst and total slack at -1.7 and -2.8 ps while
adding a buffer an iteration, past iteration 380; ``-max_iterations 300``
did not stop it. A 6 ps margin (1,318 endpoints) took the same course. A
limit of 1% of the cells in buffers stopped it at 816 hold buffers, but
with RSZ-0060, which is an error and ended the stage. The stage now repairs
to the 6 ps margin with at most 0.5% of the cells in buffers, catches
RSZ-0060 and keeps the buffers, and the timing ECO repairs what is left on
extracted parasitics (its hold repair has the same guard at 1%).

The endpoint is a scan input fed straight from the previous flop of its
chain in another leaf cluster. On placement parasitics at FF it meets hold
by 6.2 ps, with its capture clock 26.7 ps after the launch clock (the
capture leaf's driver has a delay cell in front, ``clock_pad_37511750``).
Why the repair adds buffers there without gain was not found.

With the guard the stage ended with 408 hold buffers, no overflow on any
layer after the repairs' incremental routes, and on global-route
parasitics a worst setup slack of +0.4 ps (SS) and a worst hold slack of
-1.8 ps (the scan input above), with no antenna violation. The design area
is 25,744 um2 (53% of the core).

Detailed route
--------------

The detailed route ended with no router marker and no antenna violation
in 1 h 10 min at 14 threads (release 1.0: 1 h 7 min, with a trial ECO route
of 8 threads running beside it for part of the time here):

.. code-block:: text

   Number of violations = 29786, 5985, 4957, 340, 49, 1, 1, 0
   Total wire length = 733733 um.
   Total number of vias = 804729.
   Detailed route: 0 router markers, 0 antenna nets

Release 1.0's first pass went 31,297, 7,196, 6,372, 821, 328, 120, 38, 33,
33, 0 over ten iterations, for 730,307 um of wire. The route ECO stage had
no marker to repair.

Clock trim
----------

On extracted parasitics of the routed tree, before the trim (leaf drivers,
SS, with the 5% derates):

.. list-table::
   :header-rows: 1

   * - Build
     - ``core_clk`` early
     - ``core_clk`` late
     - Skew
     - Leaf drivers outside 270 to 350 ps
   * - Release 1.0
     - 259.2 to 306.8
     - 307.8 to 360.2
     - 100.9
     - 234 of 1,322
   * - Release 1.1
     - 257.7 to 311.4
     - 305.5 to 363.5
     - 105.9
     - 324 of 1,284

``ctrl_clk`` read 269.0 to 285.8 early and 314.7 to 333.5 late (1.0: 266.8 to
284.4 and 311.8 to 331.9). The latest leaf is again the fetch's read-skid
gate ``u_fetch.u_r_skid.g_slice[7].u_gate1.u_icg`` (363.5 ps), whose
tree-stage delay cell the trim removed. Aiming 5 ps inside each end of the
window, the first round put 631 delay cells in front of early leaves (1.0,
aiming 2 ps inside: 325), sized 8 leaf drivers up and slowed 8 in place.

The route of that round was tried four ways on this database (14 threads
unless noted). Violations are the router's counts after each iteration.

.. list-table::
   :header-rows: 1

   * - Route
     - Violations by iteration
     - Outcome
   * - Every other net's guides held back, end iteration 10
     - 637, 184, 174, 131, 108, 98, 90, 90
     - killed by the kernel at 48 GB in the ninth iteration (stubborn tiles)
   * - The same, end iteration 8
     - the same counts
     - stopped at 41 GB in the ninth iteration
   * - The same, end iteration 7, then two further routes in the same
       session: nets within 5 um of a marker given back their guides
       (29,086 nets), then every net; in a second run, the cells under the
       markers moved (69) and the other marker nets routed again whole
     - 90 after the first route; 90 after each further route, 87 to 90 of
       them at the same positions; 96 after the moves
     - stage failed on its marker check
   * - Guides held back except for the nets with a guide within 1 um of a
       new delay cell (34,526 nets free, 41,246 held), trial session
     - 725, 183, 180, 25, then one worker of the fifth iteration ran alone
       for over 17 minutes
     - stopped

Of the 90 markers, 75 were shorts (M2 mostly), 9 end-of-line keep-outs,
3 metal spacings, 2 cut shorts and 1 end-of-line spacing; 80 named a new
delay cell's net. The one inspected in the placed database
(``clock_trim_pad_339``, a BUFx2 two sites from the cell on its right) is an M2
short on the cell's output pin with a 44-pin signal net, two of whose pins
lie on the cells beside it and above it.

The further routes could not have mended anything. A second
``detailed_route`` in the same session does not read the design again: its
log has no DRT-0150 (Reading design), and its first iteration starts from
the previous route's markers (``Completing 10% with 90 violations``). Wires
destroyed and cells moved between two routes are therefore not seen by the
second, and the moved cells' shorts stayed at the cells' old positions. A
further pass in the same session is no repair, so the ECO routes now run
the router once, with every guide, as in release 1.0, and count the nets
that it moves beyond their list.

With every guide the first round's route (1,275 nets listed) ended clean:
854, 221, 200, 38, 27, 27, 1, 0 over eight iterations in 57 minutes, of
which the fifth and sixth iterations ran on one worker alone for 17.7 and
17.3 minutes (CPU time equal to elapsed time). Beyond its list it routed 224
nets again and wrote 1,709 again with the same points and vias. The second
round's route (107 nets) went 108, 4, 4, 0, with 4 nets routed again beyond
the list. The rounds measured, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - After
     - ``core_clk`` early
     - ``core_clk`` late
     - Skew
     - Leaf drivers outside 270 to 350 ps
   * - Round 1 (631 delay cells, 8 sized up, 8 slowed)
     - 268.7 to 318.0
     - 316.2 to 372.0
     - 103.3
     - 14
   * - Round 2 (33 delay cells, 29 sized up or removed)
     - 262.3 to 298.7
     - 311.5 to 350.6
     - 88.2
     - 3

The latest leaf after round 1 (``u_fetch.u_r_skid.g_slice[14].u_gate0.u_icg``,
372.0 ps) had its delay cell 7 um away, the nearest free spot. In round 2
the earliest leaf came from the removal of a tree-stage delay cell in front
of the read skid's gate ``u_fetch.u_r_skid.g_slice[7].u_gate1.u_icg`` (late
346.8 ps): the trim judged the removal by the table's mean delay of a BUFx2
(23 ps), the cell took 35 ps from the early end, and the gate ended at
262.3 ps. The trim now times each delay cell that it may remove (clock
arrival at its output less that at its input) and removes it only if the
early end stays in the window; otherwise a faster cell takes its place.
A third round runs if a leaf is still outside the aim.

The stage was run again with both changes. Its first round went as the
first (route 847, 221, 200, 34, 23, 23, 1, 1, 0; 302 nets routed again
beyond the list, 1,708 written again; after it 268.7 to 317.8 early, 316.2
to 372.2 late, 15 leaves outside). In its second round seven late leaves
sat behind a delay cell with no faster one (a BUFx4 of the tree stage, or
a BUFx2 whose removal would have taken the early end below the aim); four
of them were over 350 ps (up to 354.3 ps) and were left as they were.

That run's second round (measured removal)
ended at 268.2 to 308.2 early and 316.7 to 360.7 late, skew 92.5 ps, with
11 leaf drivers outside the window, which is worse than after its first
round on the late side. Swapping a delay cell for a BUFx4 did not make a
leaf earlier: the three drive leaves of the drain and command table that
were swapped in place went from 345.5 to 346.0 ps to 348.5 to 348.9 ps,
and a swap that also moved the cell to free space took the read skid's
gate ``u_fetch.u_r_skid.g_slice[15].u_gate1.u_icg`` from 352.1 to 360.7 ps.
The swap for a BUFx4 is now taken out: a late leaf loses its delay cell
if the measured delay leaves the early end at or above 270 ps, and its
driver is sized up otherwise, so no delay cell is moved further from its
leaf. The first round's delay cells are still chosen by the table's mean
delays, and many leaves end above 345 ps on the late side; keeping more
room there when a delay cell is picked has not been tried. The run was
stopped in its third round, and the stage has to run again.

The second and third rounds route in the same session as the first, and a
second ``detailed_route`` in one session works on the router's own copy of
the design (above). A net whose cell was resized or moved in a later round
could keep a stale wire that the router's counts and the check for nets
without wires do not see; sign-off's LVS is the check that would. A trial
session on the placed first-round database (guides held back, first route
to iteration 1: 184 markers) then moved 20 delay cells under markers,
destroyed their nets' wires, disconnected and connected again each of
their pins, and routed again: all 23 markers of the moved cells' nets
stood at their old positions after the second route's first iteration
(361 markers in all, 171 at the first route's positions). Each round and
each route now runs in a session of its own (Second build, below).

The timing ECO that followed the two-round trim, on the database with the
three leaves outside, was stopped in its first route: its hold repair found
1,298 endpoints and stopped at its limit of 1% of the cells in buffers
(RSZ-0060, 827 hold buffers), and 1,669 nets were to be routed. No figure
of it is used.

ECO routes
----------

The clock trim and the timing ECO route their changed nets on the routed
database. In release 1.0 the timing ECO's route changed the wires of 884
nets beyond the 760 that it routed. A trial on release 1.0's clock-trim
database (12 buffers added in front of flops and 2 resized, 28 nets to
route, 6 threads) compared every net's wire with the wire before the route,
after each of the router's iterations:

.. list-table::
   :header-rows: 1

   * - Router stage
     - Markers
     - Nets outside the list with new points or vias
   * - Incremental global route
     - 
     - 0 (no other net's guides changed)
   * - Iterations 0 to 2
     - 111, 14, 11
     - 0
   * - Iteration 3, the first repair iteration
     - 0
     - 26

The first three iterations route only nets without wires; from the fourth
the router repairs a marker by routing again every net in it that has
guides. Release 1.0's 884 split into 543 nets routed again (25 of them clock
nets) and 341 whose wire data was rewritten with the same points and vias
(clock nets whose rule the router writes on more paths).

Holding back the guides of every net outside the list stops that, and with
it the router's only way to clear a marker that a new cell's pins leave
against a wire that runs over them: on the trial one short stayed, and on
the first clock trim of this build 90 (Clock trim, above). The repair of
other nets is therefore where the markers are, at the new cells' pins, and
the route keeps every guide. What the stage can do is make the rerouting
visible and stop on any defect: each ECO route compares every net's wire
before and after and reports the nets routed again beyond its list and
those only written again, and it ends with the router's own violation
count, its marker report and a count of nets without wires, and fails the
stage on any of them. That check failed, as it must, on the trial's
database with one unlisted net's wire destroyed, on the short above, and on
a log without a violation count. Fewer new cells in crowded rows would mean
fewer such markers; the placement of delay cells (two sites clear of their
neighbours, nearest free spot within 12 um) is unchanged from release 1.0.

Second build: the mended RTL
----------------------------

The stages ran again from synthesis on the mended RTL (Read data, error and
slot mends), with ``make clock-trim`` at 14 threads, on a new machine with an
empty build folder. Each round of the clock trim and of the timing ECO now
runs in an OpenROAD session of its own, and so does each round's route
(``flow/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - First build (frozen RTL)
     - Second build (mended RTL)
   * - Synthesis, cells
     - 
     - 63,698 (23,216 um2)
   * - Placement, setup with ideal clocks
     - +14.3 ps
     - +4.4 ps, design area 25,222 um2 (52%)
   * - Clock tree: hold buffers, SS setup / hold, FF hold
     - 4.15%, +0.9 / +7.4, +3.6 ps
     - 4.36%, +1.0 / +9.4, +5.0 ps
   * - Global route: overflow, setup, hold
     - 0, +0.4, -1.8 ps
     - 0, +0.5, +2.9 ps (426 hold buffers, stopped at the 0.5% limit)
   * - Detailed route: violations by iteration
     - 29786, 5985, 4957, 340, 49, 1, 1, 0 (1 h 10 min)
     - 31422, 6073, 5226, 295, 4, 1, 1, 0 (40 min)
   * - Wire length, vias
     - 733,733 um, 804,729
     - 756,633 um, 842,271
   * - Window before the trim (``core_clk``, SS, extracted)
     - 257.7 to 311.4 early, 305.5 to 363.5 late, 324 of 1,284 outside
     - 259.7 to 302.9 early, 304.8 to 353.7 late, 187 of 1,296 outside

``ctrl_clk`` read 275.6 to 290.2 early and 319.3 to 337.4 late before the
trim. The first round put 346 delay cells in front of early leaves (the
first build: 631), removed or sized up 17 late ones and slowed 2 in place,
and handed 709 nets to the route. The farthest delay cell stands 9.9 um
from its leaf.

The route session stopped twice with DRT-1231 on a pin of a net that was
not in its list: on the scan-enable pins of two fetch flops, whose nets the
router had started to route again in its first iteration, and then on a
scan input of the command table in the third iteration. None of the three
flops has a new cell near it. The stage ripped up the named nets and routed
again in a new session; the pins whose nets were ripped up routed without
error there. Each such stop costs a route from its first iteration.

The third route session ended clean: 291, 64, 43, 0 over four iterations
in 16 minutes, with 712 nets listed (the first round's 709 and the three
ripped up), no marker and no antenna violation. Beyond its list it routed
52 nets again and wrote 2,161 again with the same points and vias (the
first build's first round: 224 and 1,709). The second round measured, on
extracted parasitics, ``core_clk`` at 269.7 to 300.3 ps early and 316.1 to
348.1 ps late, skew 78.4 ps, with one leaf driver 0.3 ps below 270 ps
(``u_drain.g_landing[2].g_slice[1].u_gate.u_icg_split1``); ``ctrl_clk`` was
unchanged.

The later rounds undid each other. Round 2 removed the delay cells of five
leaves above 345 ps, judging each removal against 270 ps, and added 12
cells (route: 30 nets, 2 routed again beyond the list); the removals left
those leaves between 271.9 and 274.9 ps early, so round 3 put a delay cell
back in front of each (route: 10 nets), and the stage ended where round 1
had: 269.7 to 300.3 ps early, 316.1 to 348.1 ps late, skew 78.4 ps, one
leaf 0.3 ps early. That leaf was never changed: at 326.2 ps late it had
18.8 ps of room to the 345 ps aim, less than the smallest delay cell, and
the trim then did nothing. A removal is now judged against the 275 ps aim,
and a leaf with no room for a delay cell is slowed in place (regular-Vt
flavour, then one size down), as one without free space already was. The
trim runs again with these rules. The build took 2 h 59 min from synthesis
to the end of the trim, and the trim about 1 h 26 min of it, of which the
first route's three sessions took 45 minutes.

The trim with these rules ran again from the routed database (1 h 24 min).
Its first round put in 346 delay cells, sized up or removed 16 and slowed
61 leaves in place, most of them 271 to 275 ps early with too little late
room for a BUFx2; its route stopped twice with DRT-1231 on the same two
pins as before and then ended clean (720 nets, 251 routed again beyond the
list). After it ``core_clk`` read 271.2 to 300.3 ps early and 316.1 to
350.0 ps late, skew 78.8 ps. The second round (14 delay cells, 7 sized up,
53 nets) brought the early end to 275.0 ps and left the read skid's gate
``u_fetch.u_r_skid.g_slice[2].u_gate1.u_icg_split1`` at 350.1 ps late,
with no room to size it. The third round only slowed two leaves in place,
and here the measured effect had the wrong sign: the input port's gate
``u_ingest.u_port.g_slice[3].u_gate0.u_icg_split1``, taken from
``ICGx4_ASAP7_75t_L`` to ``ICGx4_ASAP7_75t_R``, timed at 286.4 ps early on
the parasitics of the round before, but the next extraction put its flops
at 269.5 ps, 5.5 ps earlier than before the swap. The saved database holds
the swap; why the extracted arrival fell was not found. The stage ended
with 2 leaf drivers outside the window (269.5 ps early, 350.1 ps late) and
skew 80.6 ps, so the trim still misses the window on this build, by 0.5
and 0.1 ps.

Timing ECO, final stage and a trial sign-off on the first trim's database
------------------------------------------------------------------------

While the trim ran again, the timing ECO, the final stage, the project's
checks and a sign-off run were tried on a copy of the first trim's
database (the one with a leaf 0.3 ps early), in a scratch checkout, with
6 threads for the ECO and the final stage. These figures are of that
database and not of the release; they show how the later stages behave on
the mended RTL.

.. code-block:: text

   before: setup slow -5.1 fast 170.7, hold slow -16.1 fast -8.3 ps, 12 slew, 0 capacitance violations
   round 1: 786 new cells, 2 resized, 1572 nets routed again
   round 1 route: 1572 nets listed, no router markers, 0 antenna nets; beyond the list 151 nets routed again and 5 written again
   after round 1: setup slow 16.3 fast 170.5, hold slow 11.6 fast 3.8 ps, 0 slew, 0 capacitance violations

Hold repair added 785 buffers, under its 1% limit, and one round met every
figure, so the second session only measured and wrote the stage's
database. The route ended clean in its own session (1313, 204, 141, 0
by iteration) with 151 nets routed again beyond its list, against 543 in
release 1.0's timing ECO. The ECO took 51 minutes and the final stage 5.

The project's checks on that final database: hold buffers 5.08% of the
standard-cell area, SLVT 7.40% of the cells, 16 scan chains shifting, no
unknown control output after reset, and the floorplan check passing. The
final clock report fails on the three flops of the leaf left early by the
trim (269.7, 269.7 and 270.0 ps), with ``core_clk`` at 269.7 to 300.3 ps
early and 316.1 to 348.7 ps late, skew 79.0 ps, and ``ctrl_clk`` at 275.6
to 292.4 and 319.3 to 337.4 ps, skew 61.8 ps.

``signoff run signoff/jocote_nce.toml -j 8`` on that copy (37 minutes)
ended SIGNOFF FAIL with 27 checks passed. Three failed. ``rebuilt`` failed
because no hand-off view had been built. ``faults`` failed because the late
clock pin's check fails without its fault on a database whose window
already fails. ``record`` failed because runs/signoff.csv holds release
1.0's figures. Everything else passed, including:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   setup_slack_func_SS_ns 0.016405   hold_slack_func_SS_ns 0.011643
   setup_slack_func_FF_ns 0.169953   hold_slack_func_FF_ns 0.00381
   ir_drop_pct 0.92   power_mw 127.7   cell_area_um2 11460.8   wire_length_um 757838


Third trim: every swapped cell routed again
-------------------------------------------

The earlier leaf in the second trim came from missing wires, not from the
cell. The third round had only swapped the flavour of two gates and saved
its database without a route session, since a flavour swap keeps the
cell's footprint and pins. An OpenROAD session that swaps the master
alone keeps the wires, but the saved database of that round had no wire
on any of the 8 nets of the two swapped gates (their clock input, enable,
scan enable and gated clock). The incremental global route drops the
detailed wires of every net on a cell that it sees change, so the next
extraction read those nets with no wire at all, and the leaf came out
5.5 ps earlier. The new wire check (``require_wires``) fails on that
database and names the 8 nets:

.. code-block:: text

   FAIL the intact database: ECO: 8 nets without wires: {u_ingest.u_port.g_slice\[3\].gclk0_split1} net6580 {u_drain.u_port.g_slice\[5\].gclk0_split1} scan_en_leaf_705_net scan_en_leaf_1004_net net13628 net14169 net21760

The trim now lists the nets of every swapped cell for its route session,
and both ECO stages check that every signal net has a wire before they
save. A late leaf with no free space to size it goes to the next faster
flavour of the same footprint, its own delay cell first. The trim may
take a fifth round, whose session only measures. ``make clock-trim`` then
ran again from the routed database at 14 threads (80 minutes, three
rounds with routes and a fourth that measured):

.. code-block:: text

   before core_clk: 1296 leaf drivers, early 259.7 to 302.9, late 304.8 to 353.7, skew 94.0, 187 outside 270 to 350
   round 1: 346 delay cells, 18 leaf drivers sized up, 61 slowed in place, 0 changes without free space
   round 1 route: 927 nets listed, no router markers, 0 antenna nets; beyond the list 51 nets routed again and 2103 written again
   round 1 core_clk: 1296 leaf drivers, early 271.2 to 300.3, late 316.1 to 348.1, skew 76.9, 0 outside 270 to 350
   round 2: 14 delay cells, 8 leaf drivers sized up, 1 slowed in place, 0 changes without free space
   round 2 core_clk: 1296 leaf drivers, early 275.0 to 300.3, late 316.1 to 347.5, skew 72.5, 0 outside 270 to 350
   round 3: 0 delay cells, 2 leaf drivers sized up, 1 slowed in place, 0 changes without free space
   round 3 route: 8 nets listed, no router markers, 0 antenna nets; beyond the list 0 nets routed again and 5 written again
   round 3 core_clk: 1296 leaf drivers, early 275.1 to 300.3, late 316.1 to 345.0, skew 69.9, 0 outside 270 to 350
   round 3 ctrl_clk: 18 leaf drivers, early 275.6 to 290.2, late 319.3 to 337.4, skew 61.8, 0 outside 270 to 350

The read skid's gate that had stayed at 350.1 ps went to 337.0 ps with its
delay cell at ``BUFx2_ASAP7_75t_SL`` and itself at ``ICGx3_ASAP7_75t_SL``.
Three more late leaves were sped up by their delay cells alone. The round 1 route
stopped twice with DRT-1231 on the same scan pins as before, and the
stops added 3 nets to its list.

.. list-table::
   :header-rows: 1

   * - Trim
     - core_clk early
     - core_clk late
     - Skew
     - Outside 270 to 350
   * - First (removal judged at 270 ps)
     - 269.7 to 300.3
     - 316.1 to 348.1
     - 78.4
     - 1
   * - Second (new rules, flavour swaps not routed)
     - 269.5 to 300.3
     - 316.1 to 350.1
     - 80.6
     - 2
   * - Third (every swap routed, late leaves sped up)
     - 275.1 to 300.3
     - 316.1 to 345.0
     - 69.9
     - 0

Clock slew at TT and a wire beside a wide clock wire
----------------------------------------------------

The timing ECO (one round, 856 new cells) and the final stage ran on the
third trim's database, and a sign-off run with ``--record`` on that final
database ended SIGNOFF FAIL with 27 checks passed. Besides ``rebuilt``
(views not built yet), two checks failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.232 ps (at most 60), u_cmd_table.g_entry[1].g_slice[4].slice[15]$_DFF_P_/CLK; 5 of 15924 pins over
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: core_clk_sram_branch_0_1_net and hm_rdata[187] at 102.520 178.976 um

The 17 flops of ``u_cmd_table.g_entry[1].g_slice[4]`` hang on a gate that
the trim had slowed in place (``ICGx3_ASAP7_75t_L`` to ``_R``) to lift its
early end from 272.4 ps. Its slew at SS (88.3 ps) was within the spread of
its neighbours, and the trim does not time TT. The second failure is a
wire of the timing ECO: the input of hold buffer ``hold22856`` ran on M6
64 nm above a 96 nm wide clock wire, where the LEF's spacing table asks
72 nm beside any wire over 32 nm wide. The router reported no marker.

Two stages were added, and the timing ECO and the final stage ran again:

- ``flow/clock_slew.tcl`` times the trimmed database at TT and SS. A leaf
  whose clock pins exceed 57 ps at TT goes to the next faster flavour of
  the same footprint, if its early end at SS stays at 271 ps or more, so
  no wire changes. It fails on a leaf that it cannot mend. It swapped two
  gates, and its TT reading of the worst pin equals sign-off's:

  .. code-block:: text

     u_cmd_table.g_entry\[1\].g_slice\[4\].u_gate.u_icg_split1 ICGx3_ASAP7_75t_R to ICGx3_ASAP7_75t_L: TT slew 61.2 to 53.9 ps, SS early 283.0 to 272.4 ps, late 342.3 ps before
     u_fetch.g_chunk\[1\].g_slice\[5\].u_gate.u_icg ICGx4_ASAP7_75t_R to ICGx4_ASAP7_75t_L: TT slew 57.3 to 50.3 ps, SS early 284.9 to 273.9 ps, late 341.5 ps before

- ``flow/route_spacing.tcl`` runs ``scripts/wide_spacing.py`` on the
  timing ECO's database and routes every net that it names again under a
  rule with 72 nm spacing on M6 and M7, as release 1.0's route repair
  did. On the failed final DEF it named ``hm_rdata[187]`` alone, 64 nm
  from ``core_clk_sram_branch_0_1_net``, the place that sign-off gave. On
  the new timing ECO's database it found no net, so nothing was routed.

.. list-table::
   :header-rows: 1

   * - Timing ECO
     - Before (SS setup / hold, FF hold)
     - New cells
     - After (SS setup / hold, FF hold)
     - Beyond the route's list
   * - On the trim alone
     - -17.8 / -13.7, -8.6 ps
     - 856
     - +6.6 / +5.0, +3.7 ps
     - 150
   * - On the clock slew stage
     - -17.8 / -15.0, -8.2 ps
     - 788
     - +10.2 / +3.7, +3.7 ps
     - 134

Release database and sign-off
-----------------------------

On the clock slew stage's database the timing ECO met every figure in one
round, and the final stage, the project's checks and the hand-off views
followed. The clock report on the final database passes:

.. code-block:: text

   core_clk all endpoints                 15769   272.5   283.4   300.3   316.1   332.8   345.0    56.5
   ctrl_clk all endpoints                   177   275.6   284.2   292.4   319.3   329.9   337.4    50.1
   skew core_clk 72.6 ps (late max 345.0 - early min 272.5) ok
   skew ctrl_clk 61.8 ps (late max 337.4 - early min 275.6) ok
   Endpoints outside the window: 0
   RESULT PASS

The project's checks gave hold buffers 5.09% of the standard-cell area,
SLVT 7.41% of the cells, 16 chains shifting and no unknown control output
after reset. The mirror check passes in all four orientations on the final
abstract. A full sign-off run with ``--record`` (``-j 8``, 33 minutes)
ended SIGNOFF PASS with 30 checks passed and renewed runs/signoff.csv:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   slew/func/TT: 55.089 ps (at most 60), u_cmd_table.g_entry[6].g_slice[4].slice[21]$_DFF_P_/CLK; 0 of 15924 pins over
   setup_slack_func_SS_ns 0.010198   hold_slack_func_SS_ns 0.005206
   setup_slack_func_FF_ns 0.168491   hold_slack_func_FF_ns 0.003297
   ir_drop_pct 0.921   power_mw 127.7   cell_area_um2 11461.6   wire_length_um 757772

The release run under ``--release`` is given in the release notes
(Jocote-NCE release 1.1, The run).

What was not run
----------------

The release database was built stage by stage on this machine: synthesis to
the routed database in one session, and the clock trim, the clock slew
stage, the timing ECO, the route-spacing stage and the final stage in a
later one, each from the committed scripts and the stage before. A full
``make signoff`` from an empty build folder has not been run in one go, so
its run time and its results at another thread count are not known. The
first builds' databases (frozen RTL) and the trims that ended outside the
window were not carried to sign-off.
