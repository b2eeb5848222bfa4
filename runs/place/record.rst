Placement at NUM_CMDS 8
=======================

The first layout of the release configuration, from a clean build with
``make place congestion NUM_CORES=8`` (12 min 53 s from RTL to the placed
database, 48 s for the global route). The RTL is that of the commit that adds
this record. Clocks are ideal, the corner is SS with 5% OCV and 30 ps of
setup uncertainty, and the mode is ``func``.

The outline comes from the synthesized area and the allowances that the
floorplan script adds for the scan swap, taps, port buffers and repair:

.. code-block:: text

   cell area 8559.0 um2, scan growth 1121.8 um2, taps 85.6 um2, port buffers 187.4 um2, repair 387.2 um2, macros 14606.6 um2
   die 261.954 x 187.110 um, core 257.634 x 182.790 um, aspect 1.400
   planned utilization 53.0%

After detailed placement the design area reads 24,772 um2 at 53% of the core.

Timing
------

.. code-block:: text

   tns max 0.0
   worst slack max 11.1
   worst slack min 13.8

The worst setup path runs from the ``be_wr_ready`` input (550 ps budget)
through the drain's output-buffer accounting to ``u_drain.places_used[2]``,
with 11.1 ps to spare. The next are the fetch's realignment shifter
(``rx_offset`` to the previous-beat register, 23.8 ps) and scan outputs.
Repair buffered 585 nets for slew (2,441 buffers) and resized 642 cells; no
slew, capacitance or fanout limit is left.

Congestion
----------

Global routing of the placed design on M2 to M7 with a 25% adjustment:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              866249        233532           26.96%             0 /  0 /  0
   M3             1182552        372287           31.48%             0 /  0 /  0
   M4              908963        208746           22.97%             0 /  0 /  0
   M5             1032645        178684           17.30%             0 /  0 /  0
   M6              797450        134628           16.88%             0 /  0 /  0
   M7              870580         35212            4.04%             0 /  0 /  0
   Total          5658439       1163089           20.55%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 797600 um

There is no overflow. The clock nets are still ideal and unbuffered, so the
clock tree will add its own wiring on M5 to M7.

Checks
------

``make check-floorplan`` passes (outline 1.400, utilization 53%, 20 macros in
R0 or MY, halos and channel blockages in place, every port on its edge and
layer, routing layers M2 to M7, 16 chains: 15 on ``core_clk`` of 1,014 to
1,015 flops and one on ``ctrl_clk`` of 177). On a copy with a macro turned
R180, ``hm_arvalid`` moved to the south edge on M4 and the first flop of chain
15 moved onto ``core_clk``, it fails with four misses (the R180 macro also
breaks its halo).

``signoff run --early`` on the placed database gives SIGNOFF PARTIAL with
lock, placement (taps), exceptions, constrained and sdc passing in both modes,
67,188 timed endpoints and four exceptions (the two reset inputs, bounded by
``set_max_delay`` with the hold check cut).

Not run here: the clock tree, hold at FF, routing and everything after it.

Placement at the current RTL
----------------------------

The figures above are from the RTL of the commit that added this record.
Since then the completion counters changed (they count transfers on ``cq_``),
and a clean ``make place congestion NUM_CORES=8`` on that RTL (9 min 21 s from
RTL to the placed database) gives, with ideal clocks at SS:

.. code-block:: text

   tns max -1677.6
   worst slack max -75.8
   worst slack min 13.5
   Design area 25041 um^2 53% utilization.
   Total          5630982       1181392           20.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 809065 um

The worst paths now run from the core reset synchronizer's output
(``u_core_reset.rst_n``) through its buffer tree and a NOR gate to the
``be_cpl_ready`` output (550 ps budget), -75.8 ps and -70.5 ps, then
internal reset-fanout paths near -39 ps. The clock-tree stage's repair
closes them (Clock trees and repair: +1.8 ps at SS with propagated clocks). The
database is identical, byte for byte, to the one that Clock trees and repair
and Routing start from.
