Jocote-NCE integration notes
============================

Jocote-NCE is placed as one hard block, ``jocote_nce``, in each of the four
storage-emulation tiles. This note is for the engineer who places it. What
the ports do is in the Jocote-NCE interface document, and the reasons behind
the figures are in the Jocote-NCE specification.

Tables name the run that gave their figures: ``make handoff``, ``make
clock-report-final`` or ``make signoff`` on release 1.1's final
database. The pin-grid result depends only on the pin layers and the
platform's tracks.

Placement
---------

The block is a rectangle of 265.734 by 189.810 um, which is 4,921 sites by
703 rows of the kit's ``asap7sc7p5t`` site (the outline fixed at RTL
freeze). Its pins sit on the edges as the interface document gives them. The
exact order is in the pin table.

Release 1.0 must be placed in R0. Its west and east pins are on M4 and M6,
its north and south pins on M5 and M7. A copy in R0 has every signal pin on a
routing track of the platform's grid when its lower-left corner is at a
multiple of 1.728 um in x and 8.640 um in y. No placement puts every pin of
a mirrored copy on track. The platform offsets the M4 and M6 tracks by 12 and
16 nm on pitches of 48 and 64 nm, so a mirror about x that keeps the M4 pins
on track leaves the M6 pins 8 nm off theirs. M5 and M7 behave the same under
a mirror about y.

Release 1.1 has every west and east signal pin on M4 and every north and
south signal pin on M5, on the block's own tracks and two tracks (96 nm)
apart. A copy may be placed in R0, MX, MY or R180. The table gives, for each
orientation, the positions of the copy's lower-left corner at which every
signal pin lands on a track, measured from the tile's origin, where the
platform's tracks start. The figures are those of the mirror report
(``mirror.txt``), which ``make handoff`` writes with
``scripts/handoff_mirror.tcl`` from the abstract and the platform's
``make_tracks.tcl``. The target fails if any of the four orientations has no
such position, and the report then names the pins left off track.

.. list-table:: Placement grid of the lower-left corner, release 1.1 (mirror report on the final abstract)
   :header-rows: 1

   * - Orientation
     - x0, um
     - y0, um
   * - R0
     - 0.432 k
     - 2.160 n
   * - MX
     - 0.432 k
     - 1.350 + 2.160 n
   * - MY
     - 0.162 + 0.432 k
     - 2.160 n
   * - R180
     - 0.162 + 0.432 k
     - 1.350 + 2.160 n

Here k and n are any integers. The grid keeps the corner on the kit's site
(0.054 by 0.270 um), so the tile's rows stay whole around the block, and it
assumes that the tile's rows start a whole number of sites from its origin,
as the block's own do. Each period is the least common multiple of the site
and the 48 nm pitch of M4 or M5. The mirrored offsets follow from the
outline. For example, the height is 18 nm over a multiple of 48 nm, so a
copy mirrored about x needs y0 to be 6 nm over a multiple of 48 nm, and
1.350 um (five rows) is the first row boundary where that holds. The
block's rows need not line up with the tile's beyond the site, because its
core stands 2.16 um inside the outline and its rails end there. A coarser
grid comes in only if the tile's M9 straps are to run on over the block's
supply pins, which then fixes x0 modulo 10.8 um (see Power).

The figures are those of the mirror report on release 1.1's final
abstract (``make handoff``), and equal those of the pins stage.

Nothing of the tile may be routed over the block on M1 to M7. M8 is blocked
only under the block's own horizontal supply straps, and M9 holds the supply
pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Ports timed against it
   * - ``core_clk``
     - 1.0 ns
     - tile clock
     - ``sq_``, ``cq_``, ``hm_``, ``be_``, ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``
   * - ``ctrl_clk``
     - 2.0 ns
     - tile divider, rising edges on every other ``core_clk`` rising edge
     - ``csr_``, ``scan_in[15]``, ``scan_out[15]``

Both clocks enter at the middle of the south edge. The two are timed as
synchronous, so the tile must keep their edges aligned at the block's pins
within the skew it budgets for itself. In scan shift both run at 100 MHz
with aligned edges.

The target is that every flop and SRAM clock pin of the block sees its clock
270 to 350 ps after the clock pin at SS, with the 5% derate on the early and
the late arrival, and that skew within a domain is at most 80 ps. The
insertion-delay report (``insertion_delay_SS.txt``) gives the early and late
arrivals by endpoint group, SRAMs and flops of each unit apart, for each
clock, and its last line says whether the release meets the target. The
typical and fast reports are for information.

The neighbours balance their own port flops to the block's mean register
arrival, since every port budget below counts from it. The hand-off SDC
names the register whose arrival stands for that mean (the one nearest it at
SS, TT and FF). The Liberty views give the clock pins' nominal early and late
insertion delay, without derate and with an ideal edge at the pin, as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.

.. list-table:: Insertion delay by group at SS, extracted (release 1.1, make clock-report-final)
   :header-rows: 1

   * - Clock
     - Group
     - Early, ps
     - Late, ps
   * - ``core_clk``
     - SRAM clock pins
     - 275.8 to 300.3
     - 316.1 to 344.5
   * - ``core_clk``
     - flops
     - 272.5 to 296.7
     - 320.1 to 345.0
   * - ``ctrl_clk``
     - flops
     - 275.6 to 292.4
     - 319.3 to 337.4

Skew is 72.6 ps in ``core_clk`` and 61.8 ps in ``ctrl_clk`` at SS, against
80 ps. Every pin lies inside the window, the earliest 2.5 ps and the latest
5.0 ps from its ends. At TT the arrivals lie between 207.7 and 265.5 ps
(``core_clk``, skew 57.8 ps) and 198.5 and 242.5 ps (``ctrl_clk``, 44.1 ps),
and at FF between 169.9 and 220.7 ps (50.7 ps) and 152.7 and 187.0 ps (34.3
ps), for information (``make handoff``, ``insertion_delay_TT.txt`` and
``insertion_delay_FF.txt``).

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and asynchronous at the
port. Each passes a two-stage synchronizer of its own domain. A reset must be
held low for at least 16 ``ctrl_clk`` cycles (32 ``core_clk`` cycles) with
both clocks running, and it takes effect and ends 3 cycles of the domain's
clock after the port changes (4 if the first synchronizer stage resolves
late). The interface document says what a reset of one domain alone does.
In particular, a ``core_rst_n`` reset forgets every backend and host-memory
transfer in flight, so those neighbours must be reset with it.

The wire from each reset port to its first synchronizer stage is bounded to
1 ns, so that both domains see a reset edge within a cycle of each other. The
reset ports have no hold requirement.

Port budgets
------------

Budgets hold for input and output delay alike and count from the mean clock
arrival at the block's registers. Hold is checked against an external delay
of 0 ps. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (the clocks by
``BUFx4_ASAP7_75t_R``) and outputs see 5 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Prefix
     - Edge and layers
     - Clock
     - Budget
   * - Submission
     - ``sq_``
     - west, M4 (release 1.0: M4 and M6)
     - ``core_clk``
     - 450 ps
   * - Completion
     - ``cq_``
     - west, M4 (release 1.0: M4 and M6)
     - ``core_clk``
     - 450 ps
   * - AXI4 read master
     - ``hm_``
     - north, M5 (release 1.0: M5 and M7)
     - ``core_clk``
     - 500 ps
   * - Backend request, read data, write data, completion
     - ``be_req_``, ``be_rd_``, ``be_wr_``, ``be_cpl_``
     - east, M4 (release 1.0: M4 and M6)
     - ``core_clk``
     - 550 ps
   * - AXI4-Lite registers
     - ``csr_``
     - south, M5 (release 1.0: M5 and M7)
     - ``ctrl_clk``
     - 900 ps
   * - Scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5 (release 1.0: M5 and M7)
     - both
     - half the period of the clock

The pin table (``handoff/pins.csv``) lists every pin shape with its edge, its
position along the edge, layer, centre and size, in R0. Along each edge pins
are listed from the lower or left end. In release 1.1 the east edge is split
by stream: write data and tag in the north half, read data, tag and status
in the south half, and requests, completions and both streams' valid, ready
and last within 7.5 um of the middle.

Power
-----

The block's supply pins are its vertical M9 straps, VSS and VDD in turn from
the west edge of a copy in R0. Inside, M1 and M2 rails, M5 and M6 straps,
M7 straps and horizontal M8 straps carry the supply down, and the macros
have M5 straps of their own.

.. list-table:: Supply straps (flow/pdn.tcl)
   :header-rows: 1

   * - Layer
     - Width, um
     - Pitch per net, um
   * - M9 (pins, vertical)
     - 1.6
     - 10.8
   * - M8 (horizontal)
     - 1.6
     - 10.8
   * - M7 (vertical)
     - 0.544
     - 10.8
   * - M6 (horizontal)
     - 0.288
     - 5.4
   * - M5 (vertical; 1.62 over macros)
     - 0.12
     - 5.4

On M8 and M9 the first strap of the core grid is a VSS strap, centred at
the offset that the grid script gives from the core's lower-left corner
(4.212 um on M9 and 3.9 um on M8), and the core sits 2.16 um inside the
outline. On M9 each VDD strap lies 5.4 um east of a VSS strap, half the
pitch, so the two nets alternate every 5.4 um. On M8 each VDD strap lies
3.2 um north of a VSS strap. There are 24 straps of each net on M9 and 17 on
M8, each 1.6 um wide. The table gives, for a copy in each orientation, the
centre of the first strap of each net from the copy's lower-left corner.
Every further strap of the net lies 10.8 um on.

.. list-table:: First M8 and M9 strap centres from the lower-left corner, um (power-grid stage of the new floorplan)
   :header-rows: 1

   * - Orientation
     - M9 VSS, x
     - M9 VDD, x
     - M8 VSS, y
     - M8 VDD, y
   * - R0
     - 6.372
     - 11.772
     - 6.060
     - 9.260
   * - MX
     - 6.372
     - 11.772
     - 10.950
     - 7.750
   * - MY
     - 10.962
     - 5.562
     - 6.060
     - 9.260
   * - R180
     - 10.962
     - 5.562
     - 10.950
     - 7.750

The M9 pins run from 2.151 to 187.659 um in y, which is the same span in
every orientation. The M8 straps are obstructions in the abstract, not pins.
In R0 and MX they run from 5.460 to 256.432 um in x (VSS) and from 8.576 to
258.660 um (VDD), in MY and R180 from 9.302 to 260.274 um (VSS) and from
7.074 to 257.158 um (VDD). The tile's own M8 must stay clear of them.

One M9 pattern of the tile can meet the supply pins of copies in every
orientation. With the lower-left corner on the placement grid above, every
VDD pin centre of a copy in any orientation lies 0.108 um past a multiple of
0.432 um from the tile's origin, and every VSS pin 5.4 um from a VDD pin. A
tile pattern of 1.6 um straps that alternates VDD and VSS every 5.4 um, with
its VDD centres at 0.108 um past a multiple of 0.432 um, therefore meets
each copy whose x0 is chosen on that grid to the same 10.8 um phase. For
example, with tile VDD straps at 0.108 + 10.8 m um, an R0 copy goes at x0 =
10.8 j - 11.664 um and an MY copy at x0 = 10.8 j - 5.454 um. For this the
grid script puts the M9 strap centres at 0.108 um past a multiple of 0.216
um. In release 1.0 VDD lay 3.2 um east of VSS, so a mirror about y swapped
the nets' order and no one tile pattern met copies of both kinds.

These strap figures were read from the power-grid stage database of the new
floorplan (``2_4_pdn.odb``). The M9 figures equal those of the mirror report
on release 1.1's final abstract (``make handoff``); the later stages do not
change the grid.

The tile's grid must reach every M9 strap. Static drop inside the block was
found with the block fed at all its M9 straps and the macros at 2 mW per
256x64, 4 mW per 256x128 and 1.5 mW per tag table macro. The tile's own drop
adds to it, and the two together must stay within the chip's budget, of
which the block was given 3%.

.. list-table:: Static drop inside the block (release 1.1 sign-off)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Where
   * - VDD
     - 0.77% (5.36 mV)
     - tag table macro ``u_tag_table.u_tag_cmd.u_macro``, core centre
   * - VSS
     - 0.92% (6.45 mV)
     - macro clock buffer ``core_clk_sram_0``, core centre

Scan
----

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test
enable. There are 16 chains. Chains 0 to 14 hold the ``core_clk`` flops,
1,014 or 1,015 each, and chain 15 holds the 177 ``ctrl_clk`` flops. ``scan_en`` is held at 0 in functional operation and
at 1 in shift. The scan flops drive only their inverted output, so a chain of
odd length inverts the data it shifts. The order of each chain is in
``scan_chains.txt`` beside the final database.

Views
-----

``make handoff`` writes the views into ``build/jocote_nce/handoff/`` from the
final database, and ``make handoff-update`` copies the small ones into
``handoff/``, where sign-off holds them equal to the built copies. The views
committed under ``handoff/`` are release 1.1's. The mirror report
(``mirror.txt``) requires all four orientations, so it fails on release
1.0's abstract.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - Routed database
     - ``jocote_nce.odb``
     - The final stage's OpenROAD database, with the clock trim's and the
       timing ECO's cells in place.
   * - Layout
     - ``jocote_nce.gds``
     - The final stage's GDS, cells merged by KLayout.
   * - Netlist
     - ``jocote_nce.v``
     - The final stage's netlist, without fill and tap cells.
   * - Parasitics
     - ``jocote_nce.spef``
     - OpenRCX on the final database with the platform's rules. The platform
       has one set of rules, so this one file serves SS, TT and FF, and it
       equals the per-corner files that sign-off extracts for itself.
   * - Abstract
     - ``jocote_nce.lef``
     - ``write_abstract_lef`` with every used layer blocked, then M8 cut back
       to the supply straps and M9 to the supply pins
       (``scripts/handoff_lef.tcl``).
   * - Timing
     - ``jocote_nce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``write_timing_model`` in one session for each corner on the extracted
       database, functional mode, from the hand-off SDC without its driving
       cells, port delays and loads (``scripts/handoff_model.tcl``). The
       setup and hold values are then taken again with the block's own
       derates (5%, and 10% on the macros), since a timer derates no check
       arc, and counted from the arrivals that a top computes at the pins
       with the specification's drivers (``scripts/handoff_view.tcl``).
       Clock-to-output arcs stay nominal and take the tile's own cell derate.
       Each has a second arc with the early delay, marked
       ``min_delay_flag``, which a timer takes for hold.
   * - Constraints
     - ``jocote_nce_func.sdc``, ``jocote_nce_shift.sdc``
     - The project's constraints of each mode with the shared file inlined
       and the reference register written in, read back in a fresh session
       against the constraints that sign-off reads (``scripts/handoff_sdc.tcl``).
   * - Pin order
     - ``pins.csv``
     - From the final database (``scripts/handoff_pins.tcl``).
   * - Insertion delay
     - ``insertion_delay_SS.txt``
     - The project's clock report on the extracted database.

The Liberty views are held to flat timing of the extracted block at each
corner (``model_vs_flat.txt``). Both are timed with the hand-off SDC, with
the budgets counted from the clock at the block's pins, and every port's
setup and hold slack is compared. A view may be harsher than flat timing,
and kinder by at most 5 ps. The check values hold exactly for the
specification's drivers (``BUFx2_ASAP7_75t_R`` on inputs and
``BUFx4_ASAP7_75t_R`` on clocks). A stronger or weaker driver, or a long
wire of the tile's, changes how the slew into the block's own wire adds to
its delay, which a scalar check value cannot follow.

.. list-table:: Liberty view against flat timing, most kinder at any port (release 1.1, make handoff)
   :header-rows: 1

   * - Corner
     - Setup, ps
     - Hold, ps
     - Ports
   * - SS
     - 1.08
     - 0.13
     - 8,472 slacks
   * - TT
     - 1.04
     - 0.00
     - 8,472 slacks
   * - FF
     - 1.02
     - 0.00
     - 8,472 slacks

What was not checked
--------------------

- The SRAM macros have typical views only. Every corner's view and the
  insertion report use them with a 10% derate, so timing through the macros
  is an estimate at SS and FF.
- The kit has no antenna rules, so no antenna check was made on the block,
  and the abstract carries no antenna figures. Nets that the tile routes to
  the block's pins are not covered either.
- The kit has no device-level LVS deck. LVS traced the metal to the cells'
  and macros' pins only.
- The DRC deck ran on a sample of windows of the die, not the whole layout.
- The views cover the functional mode only. Scan shift is timed by the
  shift-mode SDC on the flat netlist, not by a view.
- The pin-grid check covers signal pins. The M9 supply pins are not held to
  tracks. The mirror report gives where they fall in each orientation, but
  their match with the tile's grid is for the tile to check.
- The M8 strap positions were taken from the power-grid stage, not from
  the final abstract.
