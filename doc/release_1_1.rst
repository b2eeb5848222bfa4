Jocote-NCE release 1.1
======================

Release 1.1 of Jocote-NCE, the NVMe Copy and Dataset Management
(deallocate) offload engine of the DPU's storage-emulation tile: one flat
ASAP7 block at 1.0 GHz, die 265.734 x 189.810 um, 20 SRAM macros, two clock
domains (``core_clk`` 1.0 GHz, ``ctrl_clk`` 500 MHz). It replaces release
1.0 in each of the tile's four instances and may be placed in R0, MX, MY or
R180.

What changed
------------

Three behaviours at the ports differ from release 1.0, whose RTL had them
as defects:

- Read data never waits on write data. The drain's queue of finished Copy
  chunks holds 65 entries, so the block takes every beat of the READs that
  it issued whatever ``be_wr_`` does. Release 1.0 hung with a backend that
  takes write beats only while it owes no read data.
- A failed READ's error reaches the completion merger 2 to 10 cycles after
  its last beat, and the walker stops the command's requests then. In
  release 1.0 the error waited behind the finished READs until ``be_wr_``
  moved, so a later backend error could become the status.
- A command slot is held until ``cq_`` has taken its completion. Release
  1.0 freed it when the completion entered the port's output register.

The Jocote-NCE interface (Completion port, Submission port) gives the
figures that a testbench needs. The layout was built again from synthesis
on a new floorplan, whose pins and supply straps meet one tile grid in all
four orientations (Jocote-NCE integration notes, Placement).

The run
-------

The final database was built stage by stage with ``make`` at 14 threads
from commit b31c227, whose flow inputs are those of this release (later
commits add records, notes, comments, runs/signoff.csv and the hand-off
views only).
The project's checks (hold-buffer area, SLVT share, scan shift, four-state
reset, the final clock report, the floorplan and area reports) all passed
on it, and ``make handoff`` built the views. A full sign-off run with
``--record`` renewed runs/signoff.csv, and then
``make signoff SIGNOFF_ARGS=--release`` ran the project's checks again (all
passed) and ``signoff run signoff/jocote_nce.toml -j 14 --release``, which
took 33 minutes. Its summary:

::

   PASS  lock, rebuilt, size, structure, equiv, crossings, design, bench, coverage
   PASS  lvs, placement, mutants, grid, electrical, parasitics, corners, slack, power
   PASS  ir, drc, macros, gatesim, rtl, exceptions, constrained, clocks, sdc, routing, goals
   PASS  faults       8 of 8 items passed, 191 s
   PASS  record       19 of 19 items passed, 0 s
   N/A   frozen, antenna, levels
   SIGNOFF PASS jocote_nce: 31 passed; not applicable: frozen, antenna, levels

``make signoff`` also prints the tree stage's clock report, an estimate on
the database before routing and the trim, for information. It reads some
flops at 269.6 ps early and ends with RESULT FAIL, which the make target
ignores by design; the window is judged on the final database.

The Release 1.1 build record (under runs/) follows each stage of the build,
the runs that failed and what changed after them.

Release 1.0 against release 1.1
-------------------------------

Both columns are sign-off figures of the release run, or the project's own
checks on the release's final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, SS / TT / FF
     - +5.0 / +118.4 / +174.7 ps
     - +10.2 / +122.3 / +168.5 ps
   * - Hold slack, SS / TT / FF
     - +6.0 / +7.6 / +3.8 ps
     - +5.2 / +7.0 / +3.3 ps
   * - ``core_clk`` insertion at SS, early / late
     - 270.6 to 303.6 / 312.8 to 348.7 ps
     - 272.5 to 300.3 / 316.1 to 345.0 ps
   * - Skew, ``core_clk`` / ``ctrl_clk``
     - 78.2 / 61.5 ps
     - 72.6 / 61.8 ps
   * - Cells at synthesis
     - 61,281
     - 63,678
   * - Standard-cell area (sign-off)
     - 11,190 um2
     - 11,462 um2
   * - Hold buffers, share of standard-cell area
     - 6.87%
     - 5.09%
   * - SLVT share of cells
     - 8.27%
     - 7.41%
   * - Wire length
     - 731,464 um
     - 757,772 um
   * - Static IR drop, VDD / VSS
     - 0.68 / 0.87%
     - 0.77 / 0.92%
   * - Power on the workload
     - 127.0 mW
     - 127.7 mW
   * - Timed endpoints
     - 68,416
     - 70,500
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 18 of 20
   * - Coverage, lines / branches
     - 99.8 / 99.3%
     - 99.8 / 99.5%
   * - Nets routed beyond the timing ECO's list
     - 884
     - 134
   * - Orientations on one tile grid
     - R0
     - R0, MX, MY, R180

Views
-----

``make handoff`` builds every view from the final database into
``build/jocote_nce/handoff/``, and the integration notes (Views) say how
each is made. The small views are committed under ``handoff/``: the abstract
``jocote_nce.lef``, the timing models ``jocote_nce_SS.lib``,
``jocote_nce_TT.lib`` and ``jocote_nce_FF.lib``, the constraints
``jocote_nce_func.sdc`` and ``jocote_nce_shift.sdc``, the pin order
``pins.csv`` and the insertion report ``insertion_delay_SS.txt``.
Sign-off's ``rebuilt`` check held all eight equal to the ones just built.
The large views are not committed. The table below gives their sizes and
SHA-256 sums from the release run's hand-off folder, as printed by
``make release-views``. A rebuild at another thread count may differ in the
router's choices and so in these sums, and the committed small views are
the reference.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - jocote_nce.odb
     - 281864043
     - c2d31df0d97d4373a81b6a1a26dd5e62ffeb00476b288f2e279d4a1b363e55ae
   * - jocote_nce.gds
     - 155930200
     - 6360c0efc1e0e31657e82f79d3e4aed56cc010c69f43f1313cbd15e82319736f
   * - jocote_nce.v
     - 10421595
     - a1bb5d8d281f933dabcdd4dce40f3a570390309382724bd6767d062e557666c5
   * - jocote_nce.spef
     - 152014149
     - d1cab509c483cf6162d30ef633a225278d8a1913c84b5f87c0eba76d4bfe21c5

The timing models against flat timing of the extracted block
(``model_vs_flat.txt`` of ``make handoff``, 8,472 slacks at each corner)
are kinder by at most 1.08 ps in setup and 0.13 ps in hold at SS, 1.04 and
0.00 ps at TT, and 1.02 and 0.00 ps at FF, against a bound of 5 ps. The
mirror report (``mirror.txt``) finds every signal pin on its track in R0,
MX, MY and R180.

Known limitations
-----------------

- The SRAM views are typical only, so timing through the macros is derated
  by 10% and is an estimate at SS and FF. Macro power is an estimate.
- The kit has no antenna rules and no device-level LVS deck. No antenna
  check was made, and LVS traced metal to the cells' and macros' pins only.
- The DRC deck ran on a sample of the die's windows, drawn by the command.
  The rest of the layout was not checked by it.
- Hold slack is +3.7 ps at SS and at FF, the smallest margin of the
  block's timing. Nothing beyond the specification's uncertainty and
  derates was kept for the tile's own effects on the block's ports.
- Two leaf clock gates run 2.5 and 3.9 ps above the window's 270 ps at SS.
  They had been slowed to the regular-Vt flavour to lift their early end,
  which took their flops' clock slew at TT over 60 ps, and the clock slew
  stage took them back.
- The ECO routes move nets beyond their lists where a new cell leaves a
  router marker (134 nets in the timing ECO). Sign-off's LVS, routing and
  parasitics checks passed on the final database.
- Three mutants survive the bench (29 of 30 and 18 of 20 caught, against
  bars of 26 and 14): the range store's write pick (shown equivalent by
  ``make prove-fetch-ring``), the error-flag write enable of macro 1, and
  the ingest's hold of a READ's last beat, which the 65-entry queue leaves
  unable to act. The last two rest on arguments without proof (README,
  Known limitations).
- No proof covers the interface's 12-cycle order window for a failed READ
  or its bound of 6 requests after an error. The testbench's model applies
  the order window on every run, and the ``write_hold`` run fails a READ
  that leaves more than 8 cycles after the failed READ's last beat.
- A WALK_INJECT mask that moves the walker to another legal state cannot be
  detected.
- The four-state reset check runs on the synthesized netlist, and the scan
  shift check in Verilator, which has no unknown values.
