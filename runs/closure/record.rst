Closure on the frozen outline
=============================

The first full sign-off (First full sign-off) ended open in five classes:
the insertion window and skew of ``core_clk``, static IR drop, two deck rules,
a few port paths in setup and hold, and ten slew pins. This pass rebuilds the
layout on the outline fixed at RTL freeze, die 265.734 x 189.810 um and core
261.414 x 185.490 um, with every fix below in one run of the flow.

Early against late arrival
--------------------------

The window is judged on the early arrival with the 0.95 derate and the late
arrival with the 1.05 derate. At about 310 ps the derates alone put the two
31 ps apart, but the first routed pass read 45 to 56 ps. One flop's clock
path expanded at SS on the extracted database of that pass shows where the
rest comes from (``report_checks -format full_clock_expanded``, once with the
derates and once with both set to 1.0):

.. list-table:: u_bridge.busy_count[0] clock pin, SS, extracted, ps
   :header-rows: 1

   * - Stage
     - Load early / late (fF)
     - Delay early / late, no derate
     - Delay early / late, derated
   * - Port to trunk output
     - 10.08 / 10.65
     - 26.68 / 28.65
     - 25.35 / 30.08
   * - H1 node (BUFx24)
     - 44.80 / 47.25
     - 71.07 / 74.71
     - 67.52 / 78.44
   * - H2 node (BUFx16f)
     - 26.90 / 29.54
     - 125.73 / 131.54
     - 119.44 / 138.12
   * - H3 node (BUFx16f)
     - 29.63 / 32.74
     - 167.94 / 176.00
     - 159.54 / 184.80
   * - H4 node (BUFx6f)
     - 8.45 / 9.63
     - 203.09 / 213.43
     - 192.93 / 224.10
   * - Delay cell and leaf (BUFx2, BUFx4)
     - 4.60 / 5.77
     - 254.90 / 268.56
     - 242.15 / 281.82
   * - Flop clock pin
     -
     - 255.51 / 269.17
     - 242.73 / 282.62

Without derates the early and late arrivals still differ by 13.7 ps. Every
stage drives a lighter load on the early side: the Liberty gives each input a
capacitance range (``rise_capacitance_range (1.69759, 2.26545)`` on the
BUFx24 input), and the early analysis takes its low end. The lighter load
gives a sharper slew too, which the next stage passes on. The derates then
take 12.8 ps off the early arrival and add 13.5 ps to the late one, 26.2 ps
in all, for 39.9 ps on this flop. Endpoints behind a clock gate with 16 flops
see more of the capacitance part, up to 56 ps in all. The report reads the
arrivals as sign-off does, so the spread is real, and the specification
(Clocks, Insertion delay) now derives the band from it: late arrivals of
326 to 350 ps for a 56 ps spread.

Clock wire model
----------------

The tree stage estimated clock wires with the M5 layer's resistance and
capacitance, and on the first routed pass its late arrivals read 28 ps later
than extraction on the average over every ``core_clk`` sink. The tree's upper
nets route on M6 and M7 under the clock rule, at lower resistance and
capacitance per micron than M5, and its leaf nets on M2 to M4. The wire
model was fitted on that pass's extraction: the late arrivals of every clock
pin were read on its SPEF and on placement estimates with nine pairs of
resistance and capacitance, and 15 ohm/um with 0.15 fF/um put the mean
within 1.8 ps (6.3 ps standard deviation). flow/clock_wire.tcl holds it for
the tree stage, the global route and the clock report.

On this pass the estimate against extraction of the routed tree, before the
trim (make clock-correlation, runs/closure/clock_correlation.txt):

::

   clock    group                          pins late_mean  late_sd late_min late_max
   core_clk all                           15235     -1.7      7.0    -15.5     18.4
   core_clk flop_u_cmd_table               1464     -8.4      2.1    -14.7     -2.0
   core_clk flop_u_drain                   3065      1.3      4.1    -12.0     17.7
   core_clk flop_u_fetch                   5871     -2.7      5.8    -14.7     17.5
   core_clk flop_u_ingest                  1205      8.2      5.2    -10.4     18.4
   ctrl_clk all                             177     -8.5      0.8    -11.0     -6.2

The mean meets the 5 ps target and the spread is 7.0 ps, 2 ps over it. The
spread differs by unit: the command table and intake read 8 ps early and the
ingest 8 ps late, each as a whole, so what is left sits in the routes of the
fourth-level nets, whose lengths a placement estimate cannot know. The clock
trim takes out this residue on the routed database.

Clock trim
----------

The trim stage (flow/clock_trim.tcl, 5_4_clock_trim) extracts the routed
database in a session of its own, reads every leaf driver's earliest early
and latest late arrival at SS, and changes only leaf drivers and the cells
in front of them. A leaf whose early end is below 272 ps gets a delay cell
(BUFx2 or a hold buffer, by the shortfall) in free row space beside it; a
leaf above 348 ps loses the tree stage's delay cell in front of it when its
early end can spare it, or gets a faster one, or goes one size up in place
or within 6 um. An early leaf with no free row space within 12 um is slowed
where it stands: the leaf, and then a tree-stage delay cell that feeds it
alone, go to the regular-Vt flavour of the same cell (same footprint and
pins, so no wire and no neighbour changes), and then the leaf goes one size
down; each step is timed on the parasitics extracted last and undone if it
takes the late end over 348 ps. Only the changed nets are routed again, and
the database is extracted and measured again; a second round runs while any
leaf is within the 2 ps kept at either end. Four attempts were made on this
pass:

- The first version, tried on the first pass's routed database, sized late
  leaves in place only and added root delay. Its detailed route after an
  in-session extraction ended with 2.9 million markers, because extraction
  drops the router's patches; extraction now runs on a copy in a session of
  its own.
- The second placed delay cells one site from their neighbours; the router
  then stopped on a flop's D pin beside one (DRT-1231). Cells now keep two
  sites and stay out of placement blockages.
- On this pass the latest leaves (up to 360 ps) were clock gates behind a
  BUFx2 that the tree stage had added on estimates, in rows with no room to
  size anything. Removing such a cell when the early end can spare it
  brought every leaf under 348.7 ps. That build (the flow of commit 6a579d1)
  still left three clock gates early, for want of free row space.
- The fourth, the build that this record's sign-off ran on, slows those
  gates in place. The trim's first round put the fetch read-data slice 1
  gate and its delay cell on the regular-Vt flavour (early 260.0 to 279.9
  ps), and the slice 3 gate, the walker's entry slice 2 gate and one staging
  buffer gate at 271.8 ps on the regular-Vt flavour alone (276.2, 275.5 and
  281.5 ps). No gate needed the size-down step. The round ended 0.1 ps inside
  the window, so the stop now uses the trim's own 2 ps margins, and a second
  round padded seven leaves between 270.1 and 272.0 ps.

.. list-table:: core_clk leaf drivers at SS, extracted (runs/closure/clock_trim.txt)
   :header-rows: 1

   * - Step
     - Early (ps)
     - Late (ps)
     - Skew (ps)
     - Leaves outside 270 to 350
   * - Routed, before the trim
     - 259.2 to 306.8
     - 307.8 to 360.2
     - 100.9
     - 234 of 1,322
   * - Third attempt, after its two rounds (no slowing in place)
     - 260.0 to 303.5
     - 308.3 to 348.7
     - 88.7
     - 3
   * - Fourth attempt, round 1: 325 delay cells, 12 removed or sized, 4 slowed in place, 662 nets routed again
     - 270.1 to 303.5
     - 312.7 to 348.6
     - 78.5
     - 0
   * - Fourth attempt, round 2: 7 delay cells, 1 removed, 15 nets routed again
     - 270.5 to 303.5
     - 312.7 to 348.7
     - 78.1
     - 0

``ctrl_clk`` ended at early 272.2 to 288.0 ps and late 316.1 to 333.7 ps
(skew 61.5 ps) with all 18 leaves inside. The router left no marker in either
round. On the final database, after the timing ECO and the final
extraction, ``make clock-report-final`` reads (handoff/insertion_delay_SS.txt):

::

   core_clk all endpoints                 15235   270.6   281.8   303.6   312.8   330.6   348.7    54.0
   ctrl_clk all endpoints                   177   272.7   282.5   288.7   316.5   328.4   334.2    50.1
   skew core_clk 78.2 ps (late max 348.7 - early min 270.6) ok
   skew ctrl_clk 61.5 ps (late max 334.2 - early min 272.7) ok
   Endpoints outside the window: 0
   RESULT PASS

The margin is thin at both ends: 0.6 ps at the earliest pin (a staging
buffer gate whose tree-stage delay cell the trim removed) and 1.3 ps at the
latest. At TT the skew is 63.6 ps (``core_clk``) and 44.3 ps (``ctrl_clk``),
at FF 57.0 and 35.0 ps (information).

SRAM clock pins
---------------

The SRAM clock pins keep the shared driver per quadrant with a buffer beside
each macro, rather than the own branches off the first or second H level
that the plan drew. On the extracted final database all 22 SRAM clock pins
lie inside the window at SS (make clock-report-final):

::

   clock    group                          pins early_min early_mean early_max late_min late_mean late_max  spread
   core_clk sram fakeram_256x128              2   288.4   288.6   288.7   330.0   330.1   330.3    41.5
   core_clk sram fakeram_256x64              16   272.2   287.3   303.6   312.8   329.0   347.5    43.9
   core_clk sram fakeregfile_128x64           4   279.5   284.6   289.7   322.2   329.1   336.0    46.3

Their 50 ps hold (55 ps with the macro derate) is met at FF with the rest:
sign-off's worst hold at FF is +3.9 ps, on a flop-to-flop path of the fetch
unit (runs/closure/worst_paths.txt).

Port paths, hold and slew
-------------------------

On the first pass, setup missed by 4.2 ps from ``be_req_ready`` into the
request arbiter, hold by 8.4 ps from ``scan_in[9]`` and ``scan_in[10]`` into
the bridge's scan inputs, and ten read-skid pins of the fetch unit were up to
9 ps over the slew limit. Each came from the step between global-route
parasitics and extraction: the global route's repair had met all of them.
Two things changed. Global route repairs slew and capacitance with a 10%
margin, and a timing ECO stage (flow/timing_eco.tcl, 5_5_timing_eco) repairs
slew, setup and hold on extracted parasitics at SS and FF with every
existing cell locked, legalises the new cells into free row space and routes
only their nets. A timing ECO tried on the first pass had moved neighbours
in legalisation and put 2,499 nets into the incremental route, which did not
end in 30 minutes; with the lock it moved none.

The clock trim moves clock arrivals by up to 25 ps, so the ECO runs after it.
A round repairs, legalises, routes the changed nets and extracts again, and
another round runs while any extracted slack, slew or capacitance misses
(three at most). On the final build it found (reports/timing_eco.txt):

::

   before: setup slow 5.0 fast 177.2, hold slow -6.4 fast -10.8 ps, 8 slew, 0 capacitance violations
   round 1: 381 new cells, 0 resized, 760 nets routed again
   round 1: 0 router markers, 0 antenna nets
   after round 1: setup slow 5.0 fast 177.2, hold slow 4.9 fast -1.8 ps, 0 slew, 0 capacitance violations
   round 2: 10 new cells, 0 resized, 20 nets routed again
   round 2: 0 router markers, 0 antenna nets
   after round 2: setup slow 5.0 fast 177.2, hold slow 4.9 fast 3.8 ps, 0 slew, 0 capacitance violations

The hold buffers went mostly onto scan inputs of the command table, whose
clock gates the trim had padded. After the first round one shift path of
the fetch unit's read skid (``slice1[7]`` of slice 13 into ``slice1[27]``
of slice 15, QN to SI) read -1.8 ps at FF: its launch gate had lost the
tree stage's delay cell in the trim while the capture gate has two, 41 ps
apart at FF, and the first round had repaired it on estimated wires. The
second round, on extracted wires throughout, added 10 buffers. The build
before this one ended the single round at +3.9 ps by chance.

Static IR drop
--------------

The first sign-off read 3.80% on VDD and 3.50% on VSS, worst at the tag
table's command macro in the middle of the core. The drop map
(runs/closure/ir_before.txt) showed that node alone at 3.8%, the next worst
at 2.5% on the east edge beyond the last M9 strap, and most of the core
between 1 and 2.3%. The tag table macro draws 1.5 mW on 281 um2, and its 44
M4 supply stripes per net met the core grid's M5 straps once each (44 vias
a net). The M7 straps that join M6 to M8 stood 32.4 um apart, and the M8 and
M9 straps 21.6 um.

The grid now has M7, M8 and M9 straps 10.8 um apart, centred in the core,
and every macro gets its own M5 straps every 1.62 um with vias down to its M4
stripes and up to M6 (220 M4 to M5 vias a net on the tag table macro). M8
and M9 carry no signals, so the denser straps cost no routing. The M7
straps cover 10% of the layer, and the global route used 11.9% of M7's
tracks.

.. list-table:: Static drop at sign-off, fed at the M9 straps
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - First sign-off (ir_before.txt)
     - 3.80%
     - 3.50%
   * - Closure pass (ir_after.txt)
     - 0.68%
     - 0.87%

The worst node is now the tag table's middle tile at 0.68% and 0.87%, well
below the 2.7% that leaves the tile its margin.

Deck rules
----------

The clock rule's wires on M6 and M7 were twice the minimum width, which the
deck's M6.W.3 and M7.W.3 forbid (no even multiple of the minimum width).
They are now three times the minimum width (96 nm), with double spacing as
before; M5 keeps the default width. The router placed them without a
marker. Sign-off's deck ran its 258 rules on 103 of the die's 513 windows,
which the command draws, with the SRAM macros as black boxes taken as their
LEF pins. It found 80,254 markers, all in 15 rules that stock blocks break
too, and none in any other rule. The windows it did not draw were not
checked.

Route repair
------------

The sign-off run on the second build's final database (``make -j4 signoff
NUM_CORES=14 SIGNOFF_ARGS=--release``, commit a3cb2be) ended SIGNOFF FAIL in
three checks, all from two nets that a detailed route had changed without
being asked to:

::

   FAIL  lvs          6 of 7 items passed, 380 s
           fail opens: 1 of 80954 nets open: net11839 (u_fetch.u_r_skid.g_slice[13].u_gate1.u_icg/CLK on V1 at 94.905 184.833 um does not reach clock_pad_88811861/Y)
   FAIL  parasitics   0 of 3 items passed, 734 s
   FAIL  routing      4 of 7 items passed, 2388 s
           fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: core_clk_h4_3_3_3_net and u_walker.g_entry_slice[2].gated_clk at 123.056 91.744 um, ...
           fail rules/Min_Area/M7: 2 in .../routing/violations.txt: net11839 at 91.472 183.504 um, net11839 at 91.472 187.984 um

The clock trim had routed ``net11839`` again when it removed a delay cell
in front of the read-skid gate; the timing ECO's route then reworked its
M5 to M6 step in a repair pass, and the M6 riser to the gate was lost. The
router reported no marker. The walker's gated clock was not on the trim's
list either: taking its gate to the regular-Vt flavour gave the router a new
cell pattern, it rerouted the net in repair, and the new M6 run lay 64 nm
from a 96 nm clock-rule wire of ``core_clk_h4_3_3_3_net``. The technology
LEF asks 72 nm beside a wire wider than 33 nm; the router held the pair to
the rule's doubled spacing of 64 nm. The earlier builds had no such pair.
Comparing the wires of every net before and after the timing ECO showed 884
nets rerouted beyond the ECO's own cells (reports/route_check.txt).

A route repair stage (flow/route_check.tcl, 5_6_route_check) reads the
nets to route again from flow/reroute_nets.txt, each with the finding that
named it, rips them up, routes them from fresh guides, and reports the nets
its own route changes beyond the list. Its first version set a global-route
layer adjustment of 1.0 on M6 and M7 to keep the listed nets below M6. On
this build:

::

   nets whose wires the timing ECO's route changed beyond its own cells: 884 (information)
   2 listed nets routed again from fresh guides (net11839, u_walker.g_entry_slice\[2\].gated_clk), 0 router markers
   nets whose wires this route changed beyond the list: 22 (information)
   (22 net names follow)

That closed the open, but the spacing pair stood at the same place (Sign-off
below): the incremental route kept the gated clock on M6. The second version
gives the listed nets a rule of their own on M6 and M7, minimum width and
the spacing that the technology layer gives beside a wire three times the
minimum width (72 nm, read from the LEF's spacing table), so that the router
holds their neighbours, the clock rule's wires among them, to 72 nm. On this
build (``make final NUM_CORES=14``, commit 4113720):

::

   route repair: rule leaf_wide_spacing, widths M6 0.032 M7 0.032, spacings M6 0.072 M7 0.072
   2 listed nets routed again from fresh guides (net11839, u_walker.g_entry_slice\[2\].gated_clk), 0 router markers
   nets whose wires this route changed beyond the list: 75 (information)
   [INFO DRT-0267] cpu time = 03:15:42, elapsed time = 00:16:10, memory = 20896.15 (MB), peak = 22627.01 (MB)

The gated clock's long M6 run now lies at y = 93.712 um (x 118.800 to
128.556 um), 2 um from the clock-rule wire; a 1.4 um stub stays at
y = 91.856 um, 128 nm from it (odb::dumpDecoder4Net on the repaired
database). The final clock report is unchanged by the repair: core_clk
early 270.6 to 303.6 ps, late 312.8 to 348.7 ps, skew 78.2 ps; ctrl_clk
skew 61.5 ps; 0 pins outside.

Sign-off
--------

The full run on the second build's final database, before the route
repair (``make -j4 signoff NUM_CORES=14 SIGNOFF_ARGS=--release``, commit
a3cb2be), summary lines:

::

   PASS  lock, rebuilt, size, structure, design, bench, crossings, coverage, equiv
   PASS  placement, grid, power, electrical, corners, slack, macros, gatesim, mutants
   PASS  ir, drc, rtl, exceptions, clocks, constrained, sdc, goals
   PASS  faults       8 of 8 items passed, 225 s
   PASS  record       19 of 19 items passed, 0 s
   FAIL  lvs          6 of 7 items passed, 380 s
   FAIL  parasitics   0 of 3 items passed, 734 s
   FAIL  routing      4 of 7 items passed, 2388 s
   N/A   frozen, antenna, levels
   SIGNOFF FAIL jocote_nce (not signed off): 28 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, levels

The faults check now catches the clock report's planted late flop, since
the clean database passes the report. Setup was +5.0, +116.9 and +174.9 ps
and hold +7.6, +7.6 and +3.8 ps at SS, TT and FF; IR drop 0.68% and 0.87%;
power 127.0 mW; the deck ran on 103 of 513 windows with no marker beyond
the 15 stock rules.

On the repaired database, ``signoff run signoff/jocote_nce.toml -j 10
--only routing,lvs,parasitics,slack,electrical,drc``:

::

   PASS  lvs          7 of 7 items passed, 234 s
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  slack        36 of 36 items passed, 387 s
   PASS  drc          3 of 3 items passed, 723 s
   FAIL  routing      (one pair) rules/Metal_Spacing/M6: core_clk_h4_3_3_3_net and u_walker.g_entry_slice[2].gated_clk at 123.056 91.744 um
   figures: wire_length_um=7.3145e+05 period_ns=1 setup_slack_ns=0.004978 hold_slack_ns=0.003766

The open is fixed; the spacing pair is reported at the same place, so the
layer adjustment did not take the gated clock off M6 in the incremental
route.

With the route repair's own spacing rule (commit 4113720), ``signoff run
signoff/jocote_nce.toml -j 8 --only routing,lvs,parasitics`` on the new
final database:

::

   PASS  lvs          7 of 7 items passed, 257 s
   PASS  parasitics   3 of 3 items passed, 400 s
   FAIL  routing      6 of 7 items passed, 729 s
           fail pending/rules/Metal_Spacing/M6: nothing fails under the pending row jocote_nce:routing:rules/Metal_Spacing/M6: remove the row

The row was removed from signoff/pending. The release run on that database
(``make -j4 signoff NUM_CORES=14`` for the project's checks and views, all
passing, then ``signoff run signoff/jocote_nce.toml -j 14 --release``):

::

   PASS  lock, rebuilt, size, structure, design, bench, coverage, crossings
   PASS  equiv, placement, lvs, grid, power, electrical, parasitics, corners
   PASS  slack, gatesim, mutants, drc, ir, macros, rtl, exceptions, clocks
   PASS  constrained, sdc, goals
   PASS  routing      6 of 6 items passed, 2193 s
   PASS  faults       8 of 8 items passed, 218 s
   PASS  record       19 of 19 items passed, 0 s
   N/A   frozen, antenna, levels
   SIGNOFF PASS jocote_nce: 31 passed; not applicable: frozen, antenna, levels

Setup +5.0, +118.4 and +174.7 ps and hold +6.0, +7.6 and +3.8 ps at SS, TT
and FF; IR drop 0.68% and 0.87%; power 127.0 mW. The make run had been
given ``--release --record`` together, which the command refuses ("write it
in a run of your own"), so sign-off was started again with ``--release``
alone, and a further full run with ``--record`` wrote runs/signoff.csv.

.. list-table:: Each class before and after, sign-off figures at SS unless named
   :header-rows: 1

   * - Class
     - First sign-off
     - Closure pass, second build
   * - Insertion window, core_clk (extracted)
     - early 231.1 to 273.2, late 269.5 to 318.0 ps, 15,234 pins outside
     - early 270.6 to 303.6, late 312.8 to 348.7 ps, 0 pins outside
   * - Skew, core_clk / ctrl_clk
     - 86.9 / 60.1 ps
     - 78.2 / 61.5 ps
   * - Static IR drop, VDD / VSS
     - 3.80% / 3.50%
     - 0.68% / 0.87%
   * - Deck rules beyond a stock block's
     - M6.W.3 and M7.W.3, 2 each
     - none
   * - Setup, worst
     - -4.2 ps (SS)
     - +5.0 ps (SS)
   * - Hold, worst
     - -8.4 ps (SS), -3.8 ps (TT), -3.5 ps (FF)
     - +7.6 ps (SS), +7.6 ps (TT), +3.8 ps (FF)
   * - Slew over 320 ps
     - 4 pins (SS), 6 pins (FF)
     - none
   * - Hold buffers
     - 5.53% of standard-cell area
     - 6.87%
   * - SLVT cells
     - 8.74%
     - 8.27%
   * - Scan chains shifting on the final netlist
     - 16 of 16
     - 16 of 16
   * - Outline
     - 261.954 x 187.110 um, 54.6%
     - 265.734 x 189.810 um, 53.7%
   * - Routing check
     - passes
     - passes after the route repair (6 of 6)

What is left
------------

- Nothing in signoff/pending. The cause of the M6 pair stays: the clock
  rule's spacing on M6 and M7 (64 nm) is below the LEF's 72 nm beside its
  own wires, and only the nets that sign-off names get the route repair's
  rule. A clock rule with three times the minimum spacing there needs a new
  tree and route, and was not built.
- The clock trim does not put the nets of a cell that it swaps to another
  flavour on its own routing list; the router's repair reroutes them
  unasked, as it did with the walker's gated clock.
- The ECO routes changed 884 nets beyond their own cells and the route
  repair 75 more; sign-off's LVS, routing and parasitics checks pass on the
  final database, and nothing else checks those nets.
