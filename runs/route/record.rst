Routing
=======

The first two attempts did not reach a routed database; the third did (see
the last section).

Stock tree
----------

The first attempt used the stock ``clock_tree_synthesis`` as a stand-in, on a
database from before the ``scan_en`` constraint fix. The stand-in tree left
225 ps of skew on ``core_clk``. Repair at global route with ``scan_en`` live
tried to fix setup and hold at 16,000 to 19,000 SE pins at once, and was
stopped after 33 minutes. Hold repair on global-route parasitics estimated
each buffer's nets again, at about 90 iterations a minute on 4,857 endpoints,
and was stopped too. One attempt crashed in ``grt::GlobalRouter::addDirtyNet``
during ``detailed_placement``, because the hold buffers went in before
``global_route -start_incremental``.

The fourth attempt passed global route in 16 min 37 s (2.9 GB) with no
overflow: M2 28%, M3 34%, M4 26%, M5 20%, M6 20% and M7 5% of capacity, and
873 mm of wire. The technology LEF has no antenna rules, so the antenna check
is empty. After global route the stand-in tree gave -315 ps of setup at SS
and -43.5 ps of hold at FF. Detailed routing reached 60% of its first pass
in 20 minutes, with 17,662 markers and 25 GB, and ended with the session that
ran it. That attempt's setup and hold figures say more about the stand-in
tree than about routing.

Balanced tree
-------------

The second attempt used the balanced tree of Clock trees and repair. Its first global
route overflowed five gcells on M4 and M6 at the east edge, where about 1,200
``be_`` pins escape next to the tree's double-width wires:

.. code-block:: text

   M4             906143        257256           28.39%             1 /  0 /  2
   M6             794109        152106           19.15%             1 /  0 /  3
   Total          5629333       1337917           23.77%             2 /  0 /  5
   [ERROR GRT-0116] Global routing finished with congestion.

M4 to M7 were below 30% use, so their layer adjustment went from 25% to 10%
(M2 and M3 keep 25%). The rerun had no overflow:

.. code-block:: text

   M2              860198        239072           27.79%             0 /  0 /  0
   M3             1175277        373411           31.77%             0 /  0 /  0
   M4             1020315        251742           24.67%             0 /  0 /  0
   M5             1175733        213324           18.14%             0 /  0 /  0
   M6             1030217        156503           15.19%             0 /  0 /  0
   M7             1136910         43894            3.86%             0 /  0 /  0
   Total          6398650       1277946           19.97%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 874206 um

Setup repair on global-route parasitics fixed 10 endpoints (WNS -8.0 ps to
+0.4 ps). On the same parasitics, 2,125 endpoints missed hold at FF, the worst
at -66.2 ps on ``u_bridge.inject_mask``, a ``ctrl_clk`` to ``core_clk``
transfer. This was first read as the two trees scaling differently between
the corners (``ctrl_clk`` runs through a chain of delay buffers at its root,
``core_clk`` through the H-tree); the next section shows that it came from the
clock wire estimate instead. Repair inserted 2,577 hold buffers (+0.7% area) and ended at +5.0 ps.
The incremental global route that follows then ran single-threaded for 40
minutes after disabling the double-width rule on one H-tree net (GRT-0273)
without finishing, and was stopped.

The plan after that attempt was to give the ``ctrl_clk`` root delay the same
cell mix as the ``core_clk`` H-tree, and to cover hold at FF in the tree stage
with a margin for global-route parasitics.

Global route with the tree stage's clock wire
---------------------------------------------

The 2,125 hold misses above were read on placement parasitics in the global
route's session, which had not set the clock wire that the tree stage uses
(``set_wire_rc -clock -layer M5``). The platform's clock wire is 51 ohm/um, so
the wire-heavy ``core_clk`` H-tree read about 70 ps late at FF there. A probe
on the same tree database at FF gave:

.. code-block:: text

   placement parasitics, platform clock wire   hold -66.3 ps   TNS -7,787 ps
   placement parasitics, M5 clock wire         hold  +4.7 ps   TNS 0
   global-route parasitics                     hold  -4.4 ps   TNS -23.3 ps

So the two trees do track across the corners, and the ``ctrl_clk`` root was
left as it is. ``flow/global_route.tcl`` now sets the tree stage's clock wire
and repairs hold on the global route's own parasitics with an 8 ps margin.
Run ``make route`` stage ``global_route`` on the tree database of
Clock trees and repair (4 threads, about 10 minutes): no overflow (19.97% use, 874 mm
as before), 7 buffers from electrical repair, setup repair on 10 endpoints,
1,084 hold buffers (+0.3% area) for 1,079 endpoints under the margin, nearly
all scan inputs. The incremental route after them finished. From
``reports/global_route_timing.txt``:

.. code-block:: text

   slow  setup worst   +0.4 ps   hold worst  +8.8 ps
   fast  setup worst +192.8 ps   hold worst  +3.3 ps
   tns max 0.0
   Design area 25643 um^2 55% utilization.

Detailed route of the first full pass
-------------------------------------

Detailed route of that global route (12 threads) ran 19 passes in 77
minutes and settled between 137 and 168 markers from the fourteenth pass on
(32,995 after the first, 1,168 after the fifth, 338 after the tenth). It was
stopped there, since the RTL had changed in the meantime (Logic checks before the final database).
The report after the fifteenth pass:

.. code-block:: text

   87 violation type: Rect Only
   24 violation type: Lef58EolKeepOut
   18 violation type: Metal Spacing
   16 violation type: Short
    7 violation type: Lef58SpacingEndOfLine
    4 violation type: Lef58CutSpacingTable

Every rect-only marker was on M5, on a trunk or H-tree net with the
double-width rule, where the wide wire met a via down towards a buffer pin.
Every other marker lay in one corner, x 254 to 256 um and y 60 to 70 um: the
east edge just above the south staging bank. The ``be_`` pins ran the whole
east edge, so those beside the banks escaped through the 7.5 um strip
between the east macros and the die edge and met the middle band's logic
there (nets such as ``be_rd_data[376]`` and the input buffers' outputs).

Changes for the next pass: ``be_`` pins only between the two banks (4 um
along each bank's end), the clock rule at default width on M5 with double
spacing (M6 and M7 keep double width), and at most 30 router passes.

Second full pass: global route
------------------------------

The placement with the ``be_`` pins between the banks and the tree of
Clock trees and repair (third placement) went through global route at 8 threads
(commit a898364): no overflow at 19.64% use, 864 mm of wire, four buffers
from electrical repair, setup repair on 23 endpoints, and hold repair on
2,073 endpoints under the 8 ps margin (+0.6% area). No antenna violations
before detailed route. From ``reports/global_route_timing.txt``:

.. code-block:: text

   worst slack max 3.8
   worst slack min 5.2
   tns max 0.0
   Design area 25728 um^2 55% utilization.

The first global-route pass left one-track overflows at x 94 to 116 um and
y 176 to 184 um, under the ``hm_`` pins over the fetch unit's read skid,
which the extra iterations cleared.

Second full pass: detailed route
--------------------------------

Detailed route of that global route at 12 threads took 62 minutes (16.7 GB
peak) and ended its 30 passes with one marker. Markers after each pass:

.. code-block:: text

   30754 8110 6421 1292 643 453 385 338 285 204 109 94 44 21 21 21
   4 4 4 4 4 3 3 3 3 3 3 2 2 1

None of the first pass's causes came back: no rect-only markers on the M5
clock wires, and nothing at the east edge. After the fifth pass the markers
sat at x 80 to 120 um and y 160 to 187 um, the same spot under the ``hm_``
pins that the global route had cleared with its extra iterations. The last
one was a short on M2 at (105.12, 179.86) between ``net8539`` and
``net8590``. 747 mm of wire and 827,010 vias, no antenna violations.

The remaining marker is cleared by a scripted stage, flow/route_eco.tcl,
which rips up every signal net that the router's report names and routes
those nets again on their guides (5_3_route_eco).

The first ECO run ripped up only the two nets and routed them again: the
short came back at the same place after ten passes. The marker lies inside
``input8594`` between its own output and the neighbouring buffer's, so the
stage now moves a cell under a marker that has a pin on a marked net to the
nearest gap in its row with two free sites either side (13.1 um east here,
towards its loads), reroutes its nets through an incremental global route,
and then routes. Each run of the router on the routed block stopped once in
pin access (DRT-1231 on ``u_drain.g_landing[2].g_slice[2].value[20]/SE``),
and the stage rips up that pin's net too and starts again. Second attempt:

.. code-block:: text

   route ECO: 1 markers, 2 signal nets
   route ECO: input8594 moves from 104976 to 118098
   route ECO: attempt 1 stopped in pin access, ripping up scan_en_leaf_964_net
   Number of violations = 37, 9, 4, 0
   Route ECO: 0 router markers, 0 antenna nets
