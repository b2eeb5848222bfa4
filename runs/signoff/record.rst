First full sign-off
===================

``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` ran on the final
database of the second full pass (commit 468f639: placement with the
``be_`` pins between the banks, the tree of Clock trees and repair, global and
detailed route and the route ECO of Routing). The project's own
checks ran first, then ``signoff run signoff/jocote_nce.toml`` in both modes
at every corner, which took 33 minutes. Its verdict:

.. code-block:: text

   SIGNOFF FAIL jocote_nce (not signed off): 10 passed; failed: gatesim, equiv,
   rtl, structure, crossings, placement, macros, grid, routing, antenna, power,
   lvs, corners, parasitics, clocks, record; open: ir, drc, slack, electrical;
   not applicable: frozen, rebuilt, levels, faults

Every group named under "failed" failed only on its own pending row, which
said "not run" from before the routed database existed: each item of those
groups passed, and the rows were removed afterwards. The groups with real
misses were all on the pending list (open).

Misses
------

.. list-table::
   :header-rows: 1

   * - Class
     - Figure
     - Cause
   * - Setup
     - -4.2 ps at SS in ``func``, 3 of 33,313 endpoints, from
       ``be_req_ready`` to ``u_req_arb.u_port.ready``
     - An input with a 550 ps budget, counted from the registers' mean
       clock arrival, into a flop whose leaf arrives before the mean. Global
       route had it met by estimate.
   * - Hold
     - -8.4 ps at SS, -3.8 ps at TT, -3.5 ps at FF, in both modes, 2
       endpoints, worst from ``scan_in[9]`` to the SI pin of
       ``u_bridge.crsp_rdata[13]``
     - A zero minimum input delay, counted from the mean arrival, into a
       flop whose leaf arrives 43 ps after it. Global route had repaired these
       on estimated wires with an 8 ps margin.
   * - Slew
     - 4 pins at SS (329.4 ps) and 6 at FF (321.3 ps) over 320 ps
     - Long nets in the fetch unit's read skid after routing.
   * - Insertion window
     - core_clk early 231.1 to 273.2 ps, late 269.5 to 318.0 ps, skew
       86.9 ps; 15,234 of 15,235 core endpoints outside 270 to 350 ps.
       ctrl_clk 270.2 to 330.3 ps, skew 60.1 ps, inside.
     - The tree stage balanced on placement estimates with the M5 wire.
       Routed on M4 to M7 with double width on M6 and M7, the core tree's
       long wires read about 36 ps earlier after extraction; ctrl_clk,
       mostly delay cells, moved by 7 ps.
   * - IR drop
     - 3.80% on VDD, 3.50% on VSS against 3%, worst at the tag table's
       command macro ``u_tag_table.u_tag_cmd`` (122.5, 93.7 um)
     - The macro sits in the middle of the core, where the M7 straps that
       join M6 to M8 are 32.4 um apart.
   * - DRC
     - M6.W.3 and M7.W.3, two each, at (155.6, 65.7 um), in the 103 of 513
       windows the deck ran
     - The clock rule's double width on M6 and M7 (0.064 um) is an even
       multiple of the minimum width, which the deck forbids; the first
       routed pass had already moved M5 back to the default width.

The project's own checks on the same database (``reports/checks`` and the
clock reports):

.. code-block:: text

   pass hold buffers are 5.53% of standard-cell area
   pass SLVT cells are 8.74% of standard cells
   SCAN SHIFT PASS             (16 chains, final netlist)
   RESET XCHECK PASS           (17 control bits, no unknown after reset)
   pass outline 261.954 x 187.110 um, aspect 1.400
   pass utilization 54.6%
   skew core_clk 86.9 ps (late max 318.0 - early min 231.1) FAIL
   Endpoints outside the window: 15234

The first attempt of the floorplan check stopped on the routed database
(``dbWire`` has no shape access from Tcl here); it now reads the wiring
layers from the DEF, and ``make test-check-floorplan-final`` sees it fail on
a planted M8 wire.

Figures written to runs/signoff.csv by ``--record``:

.. code-block:: text

   bench_copy_in_beats_per_kcycle=871 bench_copy_out_beats_per_kcycle=874
   bench_dealloc_reqs_per_kcycle=1000 bench_cpl_latency_cycles=6
   synth_cells=61281 die_area_um2=49014 core_area_um2=47093
   cell_area_um2=10880 wire_length_um=7.4686e+05 power_mw=124.3 period_ns=1
   setup_slack_ns=-0.004175 hold_slack_ns=-0.008424 timed_endpoints=68218
   exceptions=4 excepted_endpoints=8 max_delays_ns=1

Notes from the run that limit what it shows: the SRAM views are typical
only, so macro paths, power and drop are estimates; the kit has no antenna
rules and no LVS deck (LVS traced metal to the cells' pins only, with the
macros as their LEF pins); the DRC deck ran on a sample of windows; one set
of RC rules serves both corners; 8 of 49,113 RTL compare points rest on
random cycles, not proof.

A timing ECO that was stopped
-----------------------------

A scripted ECO on the routed database was tried for the setup, hold and
slew misses: extraction at both corners, ``repair_design``, setup and hold
repair with 5 ps margins, then routing of what changed. Repair itself
worked (2 slew buffers, 3 threshold-voltage swaps, 48 hold buffers; setup
+5.7 ps and hold +5.0 ps afterwards, with the new nets on wire-load
estimates). Legalising the 50 new cells moved their neighbours, so 2,499
nets lost their wires, and the incremental global route of those nets ran
single-threaded in its maze stage for 30 minutes without finishing. It was
stopped, and the stage is not in the flow. The next attempt should place
the new cells into existing gaps only (as the route ECO does) so that no
neighbour moves, or carry a larger hold margin at global route for the
ports.

The second sign-off run, on the same database with the pending list brought
up to date, is below.

Second run
----------

Same database and command, with the pending list holding only the misses
above (commit e948de1), 29 minutes for the sign-off after the project's
checks:

.. code-block:: text

   SIGNOFF OPEN jocote_nce (not signed off): 24 passed; open: ir, drc, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item of gatesim, equiv, rtl, structure, crossings, placement, macros,
grid, routing, lvs, corners, parasitics, power and clocks passed, and the
open items repeated the figures of the first run. runs/signoff.csv holds
this run's figures.
