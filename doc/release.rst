Jocote-NCE release 1.0
======================

Release 1.0 of Jocote-NCE, the NVMe Copy and Dataset Management
(deallocate) offload engine of the DPU's storage-emulation tile: one flat
ASAP7 block at 1.0 GHz, die 265.734 x 189.810 um, 20 SRAM macros, two clock
domains (``core_clk`` 1.0 GHz, ``ctrl_clk`` 500 MHz), handed to chip
integration as a hard block for each of the tile's four instances.

The run
-------

The final database was built by ``make final NUM_CORES=14`` from commit
4113720, whose flow inputs are those of this release (the release commit
adds records, notes and runs/signoff.csv only). ``make -j4 signoff
NUM_CORES=14`` on it ran the project's checks (hold-buffer area, SLVT share,
scan shift, four-state reset, the final clock report, the floorplan and
area reports; all passed) and the hand-off views. Sign-off was then run as
``signoff run signoff/jocote_nce.toml -j 14 --release``, since that make run
had been given ``--release`` and ``--record`` together, which the command
refuses. Its summary:

::

   PASS  lock, rebuilt, size, structure, design, bench, coverage, crossings
   PASS  equiv, placement, lvs, grid, power, electrical, parasitics, corners
   PASS  slack, gatesim, mutants, drc, ir, macros, rtl, exceptions, clocks
   PASS  constrained, sdc, routing, goals
   PASS  faults       8 of 8 items passed, 218 s
   PASS  record       19 of 19 items passed, 0 s
   N/A   frozen, antenna, levels
   SIGNOFF PASS jocote_nce: 31 passed; not applicable: frozen, antenna, levels

Figures of that run: setup slack +5.0 ps (SS), +118.4 ps (TT), +174.7 ps
(FF); hold slack +6.0 ps (SS), +7.6 ps (TT), +3.8 ps (FF), in both modes;
static IR drop 0.68% (VDD) and 0.87% (VSS); power 127.0 mW on the workload's
activity; 0 router markers; no deck marker beyond the 15 rules that stock
blocks break (80,314 such markers) in the 103 of 513 windows that the deck
ran on. A second full run with ``--record`` on the same database renewed
runs/signoff.csv. The README's table gives every target against its
measured figure.

Views
-----

``make handoff`` builds every view from the final database into
``build/jocote_nce/handoff/``; the integration notes (Views) say how each
is made. The small views are committed under ``handoff/``: the abstract
``jocote_nce.lef``, the timing models ``jocote_nce_SS.lib``,
``jocote_nce_TT.lib`` and ``jocote_nce_FF.lib``, the constraints
``jocote_nce_func.sdc`` and ``jocote_nce_shift.sdc``, the pin order
``pins.csv`` and the insertion report ``insertion_delay_SS.txt``.
Sign-off's ``rebuilt`` check held all eight equal to the ones just built
(8 of 8). The large views are not committed; the table below gives their
sizes and SHA-256 sums from the release run's hand-off folder, as printed by
``make release-views`` (scripts/release_views.sh). A rebuild on another
machine or thread count may differ in the router's choices and so in these
sums; the committed small views are the reference.

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256
   * - jocote_nce.odb
     - 282555480
     - 70122acb3dc6c3a475920adfe92308b36dc308fffd3542dade27761f3473ce94
   * - jocote_nce.gds
     - 156138446
     - 251fcd4a55977f055e2715b04e39393f3164cf2002af984299a4fc1c31209a3f
   * - jocote_nce.v
     - 10053255
     - e37c1ae9776571fb33f82d8943795473575a81716eb3445227b34f6a6b3813dd
   * - jocote_nce.spef
     - 151802051
     - 283743cbd201cb6c4ef13aaf6225d96784be96ac3596c84a3c01f3e65cae48ab

The timing models against flat timing of the extracted block
(``model_vs_flat.txt`` of ``make handoff``, 8,472 slacks at each corner):
kinder by at most 1.22 ps in setup and 0.10 ps in hold at SS, 1.17 and
0.00 ps at TT, 1.18 and 0.00 ps at FF, against a bound of 5 ps. Only R0
keeps every pin on its routing track (``mirror.txt``).

Known limitations
-----------------

- The SRAM views are typical only, so timing through the macros is derated
  by 10% and is an estimate at SS and FF; macro power is an estimate.
- The kit has no antenna rules and no device-level LVS deck: no antenna
  check was made, and LVS traced metal to the cells' and macros' pins only.
- The DRC deck ran on 103 of the die's 513 windows, drawn by the command;
  the rest of the layout was not checked by it.
- The insertion window is met with little to spare: the earliest
  ``core_clk`` pin is 0.6 ps above 270 ps and the latest 1.3 ps below
  350 ps (SS, extracted). Skew is 78.2 ps (``core_clk``) and 61.5 ps
  (``ctrl_clk``) against 80 ps.
- Hold slack at FF is +3.8 ps, the smallest margin of the block's timing;
  nothing beyond the specification's uncertainty and derates was kept for
  the tile's own effects on the block's ports.
- The clock rule's wires on M6 and M7 are three times the minimum width
  with twice the minimum spacing (64 nm), below the 72 nm that the
  technology LEF asks beside them. Sign-off's routing check found one
  neighbour at 64 nm, a gated clock net that the clock trim's route had
  moved there; the route repair stage routed it again under a rule with
  72 nm spacing, and the check passes on the final database. A
  clock rule with that spacing would remove the cause and needs a new tree
  and route.
- The detailed router's repair passes in the ECO stages reroute nets that
  the stages did not ask for (884 in the timing ECO, 75 in the route
  repair). Sign-off's LVS, routing and parasitics checks passed on the
  final database; nothing else checks those nets.
- Two mutants survive the bench (29 of 30 and 19 of 20 caught, against
  bars of 26 and 14): the range store's write pick (shown equivalent by the
  proof ``make prove-fetch-ring``) and the error-flag write enable of
  macro 1, which rests on an argument without proof (README, Known
  limitations).
- A WALK_INJECT mask that moves the walker to another legal state cannot be
  detected.
- The four-state reset check runs on the synthesized netlist, and the scan
  shift check in Verilator, which has no unknown values.
- Equivalence of RTL and netlist rests on random simulation for 8 of
  49,113 compare points, and was checked with ``scan_en`` at 0.
