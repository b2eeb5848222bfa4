Jocote-NCE specification
========================

Jocote-NCE is the NVMe Copy and Dataset Management (deallocate) offload engine
of the DPU's storage-emulation tile. It takes submission entries from the
emulation front end, reads each command's range list from host memory, splits
the ranges into backend requests of at most 4 KiB, moves Copy data through a
32 KiB staging buffer and posts one completion per command. The same block sits
in all four tiles of the DPU. It is one flat level, ``jocote_nce``, on ASAP7 at
1.0 GHz, with about 50,000 standard cells and 20 SRAM macros.

What is seen at the ports and registers is in the Jocote-NCE interface
document. This document gives the structure, the sizes and the margins behind
them.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Corners
     - SS, 0.63 V, 100 C with 5% OCV for setup and hold; FF for hold
   * - Clocks
     - ``core_clk`` 1.0 GHz; ``ctrl_clk`` 500 MHz, synchronous and edge
       aligned; scan shift 100 MHz
   * - Uncertainty
     - 30 ps setup, 8 ps hold
   * - Insertion delay
     - 270 to 350 ps from each clock port to every flop and SRAM clock pin,
       both domains; skew at most 80 ps
   * - Hold buffers
     - at most 10% of standard-cell area
   * - Port budgets
     - ``sq_`` and ``cq_`` 450 ps (west), ``hm_`` 500 ps (north), ``be_``
       550 ps (east), ``csr_`` 900 ps (south)
   * - Outline
     - rectangle 1.4 times as wide as tall, 53% utilization
   * - Layers
     - M1 to M7 for signals, M8 and M9 for power
   * - Static IR drop
     - at most 3% per rail
   * - Vt mix
     - SLVT at most 25% of cells
   * - Copy rate
     - one 64-byte beat in and one out every two cycles
   * - Deallocate rate
     - one backend request per cycle
   * - Completion latency
     - at most 7 cycles from the last backend completion

Data flow
---------

A command moves through the units below. Each unit is one module, named
``nce_`` and the unit.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sq_intake``
     - Port skid, decode, rejection of unsupported entries, slot allocation,
       context write
   * - ``cmd_table``
     - ``NUM_CMDS`` command contexts in flops
   * - ``range_fetch``
     - AXI4 read master, realignment of the list, the range-store ring and the
       entry stream to the walker
   * - ``range_walker``
     - Splits ranges into chunks, takes tags and segments, writes tag entries
       and issues READ and DEALLOCATE
   * - ``seg_alloc``
     - Free map of the 64 staging segments
   * - ``tag_table``
     - Free map of the 128 tags and the two tag table macros
   * - ``rd_ingest``
     - Read data into the staging buffer
   * - ``stage_buf``
     - Sixteen staging macros in two banks
   * - ``wr_drain``
     - WRITE requests and write data
   * - ``req_arb``
     - Walker and drain requests onto ``be_req_``
   * - ``cpl_merge``
     - Counts sub-requests per command and posts completions
   * - ``csr``
     - AXI4-Lite registers on ``ctrl_clk``
   * - ``ctrl_bridge``
     - Every transfer between ``ctrl_clk`` and ``core_clk``

A deallocate goes as follows. Intake takes the entry and a slot and writes the
context. The fetch reads the range list in bursts of up to 4 KiB, realigns it to
16-byte entries and writes them into the range-store ring in command order.
The walker reads the entries in the same order, splits each range into chunks
of up to 8 blocks, takes a tag per chunk, writes the tag entry, issues
DEALLOCATE and reports each issue to the merger. Each ``be_cpl_`` transfer
reads ``tag_cmd`` for the slot, decrements the slot's count and frees the tag.
When the walker has marked the command done and the count is zero, the merger
posts the completion, and the slot is freed once ``cq_`` has taken it.

A Copy chunk also takes one staging segment per block. The READ's beats go
into the staging buffer; at the last beat the ingest passes the tag to the
drain. The drain's queue holds 65 tags, because every waiting chunk but the
one being written holds at least one of the 64 segments, so read data never
waits on the write stream. The drain reads ``tag_seg`` and ``tag_cmd``,
computes the destination LBA (SDLBA plus the offset held in the tag entry),
issues the WRITE, streams the beats out and frees each segment after its last
beat. The WRITE's completion counts the chunk. A READ that ends in error frees
its segments, issues no WRITE and counts the chunk with that error.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Macro
     - Count
     - Organization
   * - Range store
     - ``fakeram_256x128``
     - 2
     - One ring of 512 entries of 16 bytes; position p in macro p mod 2, row
       p div 2
   * - Staging buffer
     - ``fakeram_256x64``
     - 16
     - Bank = segment bit 0; row = (segment div 2) * 8 + beat; a bank is 8
       macros side by side, one 512-bit beat per row
   * - Tag table
     - ``fakeregfile_128x64``
     - 2
     - ``tag_seg`` (eight 6-bit segments, block count, operation) and
       ``tag_cmd`` (slot, destination offset, source range index)

Sizes follow from the rates. A segment is one 512-byte block, so a chunk of 8
blocks needs 8 segments, and 64 segments are 32 KiB in two banks of 16 KiB.
Each bank is 256 rows of 512 bits, which is 8 macros of 256x64.

The tag table entry holds 8 segment numbers of 6 bits (48 bits), so one 64-bit
word per tag fits, and the slot (5 bits), destination offset (24 bits, since a
Copy has at most 256 ranges of 65,536 blocks) and range index (8 bits) fit in
the other word. Two 1R1W macros give the readers two independent ports.

The kit's SRAM views are typical only (access 218 ps, setup and hold 50 ps),
so timing derates them by 10%. The shipped model of ``fakeregfile_128x64`` has
ports that differ from its LEF and Liberty views, so the project carries its
own model.

Shared resources
----------------

Where two requests can meet on one macro, table or port, the outcome is given
in the interface document (Jocote-NCE interface, "Where requests meet").

Round robins
~~~~~~~~~~~~

The request port, the two tag table read ports and each staging bank have two
requesters. Each arbiter keeps one flag, the side to prefer. At the request
port and the tag table ports the flag is set after every grant to the side
that was not granted, so when both sides keep asking the grants alternate, and
a side that starts to ask waits behind at most one grant of the other. The
staging bank flag changes only at the last row of a segment, as the interface
document describes.

These give the bounds that the interface states for a WRITE. The drain has one
chunk at its head and loads the next only once the previous chunk's last
staging read is granted, so it asks for the request port at most once in 8
cycles and never holds back the walker for longer than one cycle in 8. A WRITE
that becomes ready during a deallocate flood waits at most one walker grant at
the request port and one merger read at ``tag_cmd``, 2 cycles in all. At
``tag_seg`` the drain's read for a chunk alone in the drain comes after that
chunk's own first-beat read by the ingest, so the flag favours the drain if a
later READ's first beat asks in the same cycle.

The reference model is transaction level and does not arbitrate, so the
testbench checks these bounds in its latency run. A one-block Copy whose READ
ends during a deallocate flood of 1,024 one-request ranges must issue its
WRITE no more than 2 cycles later than the same Copy alone (9 cycles after
the READ's last beat, in both cases). A Copy of two one-block chunks, with the
second READ's first beat 0 to 20 cycles after the first READ's last beat, must
issue its first WRITE at the same delay in all 21 trials.

Range-list alignment
~~~~~~~~~~~~~~~~~~~~

PRP1 may be any multiple of 4. The fetch reads whole 64-byte beats and shifts
each pair of consecutive beats by the list's offset to rebuild whole entries.
Bursts are split at entry boundaries, so a burst never needs a beat of
another burst; a beat that holds the end of one entry and the start of the next
can be read by two bursts. The exception is an entry that straddles a 4 KiB
boundary of host memory, since no burst crosses one: the fetch joins that
entry from the last beat of one burst and the first beat of the next. A range is bad if any of its bytes came from a beat
with a bad response.

Slot reuse
~~~~~~~~~~

A slot's AXI ID is its number, so a slot must never be reused while a burst
of its old command is due. The walker marks a command done only after it has
taken every entry of the list from the ring, including the entries that it
discards after an error, and those entries exist only once every beat of the
list has arrived. The slot is freed after the done mark, so no read of the old
command is in flight when the slot is reused.

Completion latency
------------------

The latency runs from the edge at which the last ``be_cpl_`` transfer is
accepted to the edge at which ``cq_valid`` is first seen high.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - ``be_cpl_`` port skid
     - 1
   * - ``tag_cmd`` request, granted in the same cycle
     - 1
   * - Read data captured
     - 1
   * - Slot counter update
     - 1
   * - Completion select and context read
     - 1
   * - ``cq_`` port skid
     - 1
   * - Total as built
     - 6

Each cycle in which the drain holds the ``tag_cmd`` port adds one. The bound is 7, so one cycle is left for a repeater stage across the die or
one cycle of contention.
The testbench measures this in its latency run (``FIGURE cpl_latency_cycles``).

Rates
-----

Copy. The requirement is one 64-byte beat in and one out every two cycles.
A segment holds 8 beats, so at that rate one segment is filled every 16
cycles, and 64 segments cover a round trip (walker issue to last beat out) of
64 * 16 = 1,024 cycles. With the workload's backend latency of 120 cycles and 8
beats in and out per segment, the round trip is about 120 + 2 * 16 + 20 = 172
cycles, well inside the bound.

The staging banks change sides by segment, which pushes the ingest and the
drain onto opposite banks. As built, the workload moves 871 beats in and 874
out per 1,000 cycles. With the turn passed on every cycle the two streams fall
into step on one bank, and the same workload moves 652 in and 653 out (the
bench's workload run with mutant 4 of the sign-off draw, which makes that
change). The testbench holds the workload to at least 800 beats each way, so
that a change of the turn rule is seen, besides the 500 that the target
requires.

Deallocate. One request per cycle needs a tag for each cycle of the tag's
life. A tag leaves the pool when the walker takes it and returns when the
merger's ``tag_cmd`` read comes back: about 3 cycles from the walker to the
port, the backend latency L, and about 4 cycles in the merger. With 128 tags,
L + 7 must stay at or below 128, so the rate holds for L up to about 120
cycles.

The ring feeds the walker one entry per cycle. The fetch keeps up to 8 KiB
(512 entries) of read data due and fills the 512-entry ring as far ahead as
space allows, so the rate holds while the host-memory latency H plus the
burst and pipeline slack (about 100 entries) stays within the ring, that is
for H up to about 400 cycles.

Command size. A slot is held from intake until its completion has left. For a
command of N one-request ranges at one request per cycle, that is about H + N +
L + o cycles, where o covers the list read's issue, the walker, the port
registers, the merger and the completion port. A new command starts every N
cycles, so ``NUM_CMDS`` slots keep the rate while

    (H + L + o) / N + 1 <= NUM_CMDS

The pipeline gives o of about 27 cycles: a workload at 8 slots with lists of
56 ranges reached 976 requests per 1,000 cycles, which means a slot life of
8 * 56 / 0.976 = 459 cycles against H + N + L = 432. At H = 256 and L = 120
this gives N >= 58 ranges at 8 slots (26 at 16 slots, 18 at 24 slots). At H =
L = 20 the design needs N >= 11 at 8 slots, since a 10-range command's slot
lives right at the 8 * 10 = 80 cycles that the rate allows.

``NUM_CMDS`` is 8 in this release. It was chosen from the trial synthesis as
the value nearest the planned 50,000 cells (see runs/). The workload runs
back-to-back deallocates of 64 and of 65 ranges and of 256 ranges at H = 256
and L = 120 (the odd length keeps the ring's two macros out of step), and of
10, 11 and 13 ranges at H = L = 20.

The measured figures are in the README's table of results, with the run that
gave them.

Resets
------

Each reset passes ``nce_reset_sync``: two synchronizer flops and one flop
that drives the domain's reset tree. Every other flop resets synchronously,
because no ASAP7 scan flop has an asynchronous reset, and each clock gate is
held open while its domain is in reset so that gated flops see edges.

The minimum reset length is the longest of these chains, counted in the slower
clock:

.. list-table::
   :header-rows: 1

   * - Step
     - ``ctrl_clk`` cycles
   * - Port reset to the synchronized reset (3 flops), ``ctrl_clk``
     - 3
   * - Synchronized reset held so every flop, gated ones included, sees one
       edge
     - 1
   * - The other domain's reset reaching the bridge half on the other clock
     - 1
   * - Margin for the slowest edge alignment of the port reset
     - 1
   * - Sum
     - 6

The specified minimum is 16 ``ctrl_clk`` cycles (32 ``core_clk`` cycles),
which covers the sum with a margin of 10 cycles. The testbench applies resets
at exactly that length.

Clocks and timing
-----------------

``core_clk`` and ``ctrl_clk`` are synchronous: ``ctrl_clk`` comes from the tile
divider and rises on every other rising edge of ``core_clk``. Paths between
them are timed as single-cycle paths (1 ns worst case, from a ``core_clk`` edge
between two ``ctrl_clk`` edges). Values that cross are levels that stay
stable for at least two ``core_clk`` cycles, and the core side detects toggles
so that it acts once per access. There is no synchronizer on data and no
timing exception between the clocks.

In the ``shift`` mode both clock ports run at 100 MHz and ``scan_en`` is 1.
Uncertainty is 30 ps for setup and 8 ps for hold in both modes.

Insertion delay
~~~~~~~~~~~~~~~

Every flop and SRAM clock pin must see an arrival of 270 to 350 ps from its
clock port at the slow corner, in both domains, with at most 80 ps of skew
within a domain. The check uses the early and the late arrival with the 5%
derate, so a nominal arrival must lie between 270 / 0.95 = 284 ps and 350 /
1.05 = 333 ps (review finding R12).

The tree is a trunk buffer from the port at the middle of the south edge to the
die centre, four levels of 4-way H-tree nodes in LVT or SLVT buffers, and an
ICG as the leaf driver of at most about 30 flops. Each stage costs about 55 to
65 ps at the slow corner including its wire, so six stages land near 320 ps. A
binary H-tree doubles the node count to eight levels and reaches about 450 ps,
so it is not used (review finding R11). SRAM clock pins load about 25 fF each,
against about 0.5 fF for a flop, so they get their own balanced branches off the
first or second H level. SRAM pins aim at about 300 ps and flops at about 320
ps. The ``ctrl_clk`` tree is small and gets placed delay at its root to land in
the same window.

The trunk, the H-tree and the SRAM branches route under a clock rule on M5 to
M7: minimum width on M5 and three times the minimum on M6 and M7 (96 nm), and
twice the minimum spacing, or the spacing that the technology LEF's table
asks beside a wire of the rule's width where that is more. On M6 and M7 the
table asks 72 nm beside a 96 nm wire, against 64 nm for twice the minimum,
and the router keeps a neighbour at the larger of the two nets' rule
spacings, so a rule with 64 nm let it place a wire where the deck rejects
it.

The early arrival of a pin lies 45 to 56 ps below its late one at the slow
corner, against about 31 ps that the derates alone give at 310 ps. The rest
is the library's input capacitance range: the early side of the analysis
takes the low end of each pin's range, which is about a quarter below the
high end on the tree's buffers (BUFx24 input 1.70 against 2.27 fF), so every
stage drives a lighter load with a sharper slew. On one flop of the first
routed pass the two parts were 26.2 ps of derate and 13.7 ps of capacitance
range (Closure on the frozen outline, Early against late arrival).

With a spread ``s`` between early and late arrival, a pin meets the window
when its late arrival lies between 270 + ``s`` and 350 ps, and a domain meets
the skew limit when its late arrivals span at most 80 - ``s`` ps. At the
largest spread of 56 ps the late arrivals of both domains must therefore lie
in one band of 24 ps, 326 to 350 ps. The tree stage aims at 326 to 346 ps on
estimated wires, and the clock trim on the routed database moves each leaf
driver and each root into the band on extracted parasitics, 5 ps inside
either end where the spread allows it (at a spread of 56 ps that leaves a band
of 14 ps). This leaves no room for the planned 20 ps lead of the SRAM pins,
so every endpoint aims at the same band, and the SRAM hold is bought with
buffers.

Hold
~~~~

The SRAMs need 50 ps of hold (55 ps with the 10% derate) at every corner.
Their clock pins aim at the same insertion band as the flops that feed them
(Insertion delay), so the clock gives them no lead, and about 1,750 SRAM input
pins take their hold from buffers (16 * 74 on the staging macros, 2 * 138 on
the range store, 2 * 144 on the tag table). At two or three small buffers a pin that is about 4,000 buffers, about
400 um2, inside the budget of 10% of the standard-cell area (about 1,000 um2).

Floorplan
---------

::

                          north: hm_
  +------------------------------------------------------------------+
  | RS0 RS1  |  port rows                                       |    |
  | (range   |  B0 B0 | B0 B0 | B0 B0 | B0 B0   staging bank 0  |    |
  |  store)  |  bank 0 read registers                           | e  |
 W| fetch    |  walker  seg_alloc  TAG TAG   ingest  drain  be_ regs |E
  | intake   |  cmd table                                       | s  |
  | cpl_merge|  bank 1 read registers                           | c  |
  | csr      |  B1 B1 | B1 B1 | B1 B1 | B1 B1   staging bank 1  |    |
  |          |  port rows, clock entry                          |    |
  +------------------------------------------------------------------+
                  south: csr_, scan_, clocks, resets

The staging banks are rows of eight macros along the north and south sides of
the east two thirds, inset by a band of standard-cell rows for the port logic
and the clock entry. Macros are never rotated, since their pins are on M4 along
one edge; pairs are mirrored (R0 and MY) to face a shared pin channel. The
512-bit write data is registered at the east edge and runs along the middle
band to slice i of both banks. The range store sits in the north-west under
the ``hm_`` pins, the tag table in the middle beside the walker and allocators,
and intake, command table and merger in the west near ``sq_`` and ``cq_``.
Both banks end 11.88 um short of the core's east edge, which leaves the escape
channel (``esc`` above) derived under Pins.

Signals use M1 to M7, and M8 and M9 carry power only.

Pins
~~~~

The block is one design in four tiles, and the tile floorplan mirrors it.
Every signal pin of an edge pair is on one layer, M4 on the west and east
edges and M5 on the north and south edges, so that a copy in R0, MX, MY or
R180 has every pin on a track of the platform's grid (Jocote-NCE integration
notes, Placement). With two layers per pair this cannot be had. The platform
offsets M4 by 12 nm on a 48 nm pitch and M6 by 16 nm on 64 nm, and a mirror
about x that keeps the M4 pins on track puts the M6 pins 8 nm off, for any die
size and origin (and likewise M5 and M7 under a mirror about y). One layer
per pair needs only that the die's width and height are multiples of 6 nm,
which 265.734 by 189.810 um are.

Pins stand two tracks apart (96 nm) and 2.16 um clear of the corners. The
table gives the pins of each edge against the slots that its layer offers.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layer
     - Length (um)
     - Slots
   * - West
     - ``sq_``, ``cq_``
     - 644
     - M4
     - 185.5
     - 1,932
   * - North
     - ``hm_``
     - 601
     - M5
     - 117.4 (the west 45%)
     - 1,223
   * - East
     - ``be_req_``, ``be_rd_``, ``be_wr_``, ``be_cpl_``
     - 1,185
     - M4
     - 185.5
     - 1,932
   * - South
     - ``csr_``, ``scan_``, clocks, resets
     - 143
     - M5
     - 261.4
     - 2,723

The east edge is the hard one. The middle band between the two banks is
79.9 um tall and takes 832 pins, so at least 353 sit beside the banks' east
ends. Their port registers sit in the middle band and beside it, so each of
those wires turns from M4 onto a vertical layer between the banks and the
edge, and runs to the band. The vertical layers that take them are M3 (27.8
tracks per um), M5 (20.8) and M7 (15.6). M3 also serves the cells of the
channel's rows, and the power straps take about 6% of M5 and 9% of M7, so we
count on M5 and M7 alone, about 31 tracks per um after the global router's
10% reserve, and let these wires take half of them, since the channel's port
logic and its clock wires need the rest. Left to itself, the pin placer put
all 355 pins beside the south bank. The pin constraints therefore give the
write data and tag (519 pins) the north half of the edge, the read data, tag
and status (530) the south half, and requests, completions and the two
streams' handshakes (136) a 15 um span at the centre, so that about 177
wires turn beside each bank. With the handshakes in the north half,
``be_wr_ready`` reached the drain's slot counters 39 ps late at placement.
At 15.5 tracks per um they need 11.4 um, so the banks end 11.88 um (220
sites) short of the core's east edge, which with the 2.16 um pin margin
gives 14.0 um of channel. M3, and M6 over the macros, which block only M1
to M4, are a reserve. In release 1.0 the banks ended 5.4 um short, and its
pins beside the banks had M6 as well as M4 (Floorplan and pin study, under
runs/, compares the two at global route).

The two clock ports are placed by hand on M5 tracks 0.48 um either side of
the middle of the south edge. Given a 2 um window for the two of them, the
pin placer stopped with PPL-0107, though the window holds 20 slots.

Power
~~~~~

M1 and M2 rails, M5 and M6 straps over the core and the macros (5.4 um per
net), vertical M7 straps that join M6 to M8 (both horizontal, review finding
R13), and M8 and M9 straps, the upper three 10.8 um apart per net. The block's
supply pins are its M9 straps. Each macro has its own M5 straps every 1.62
um, so that its M4 supply stripes get several vias each: the tag table macro
draws 1.5 mW on 281 um2, and with the core's M5 straps alone it was the worst
node of the first grid at 3.8%. Static drop is at most 3% per rail with the
macros at 2 mW per 256x64, 4 mW per 256x128 and 1.5 mW per tag table macro,
and the block aims at about 2.7% to leave the tile a margin.

Scan
----

Every flop is a scan flop, and every clock gate has its test enable on
``scan_en``. There are 16 chains, each within one clock domain, stitched by
placement, and no chain ends on a synchronizer's first stage.

Walker state
------------

The walker's control state is one-hot over eight states with a check that
flags any vector that is not exactly one-hot, which includes a parity check.
The state register is kept out of re-encoding in synthesis, so the check and
the recovery exist in every netlist. Background on this choice is in the
discussion "Safe FSM" in the reference documents. The register
``WALK_INJECT`` XORs a mask into the state once, so the recovery is exercised
in RTL and in every netlist. A mask that moves the state to another legal state
cannot be detected; this is a known limitation.

RTL freeze
----------

The RTL is frozen at commit a3cb2be, the last change to rtl/ (error flags
of the range fetch as registers of their generate blocks). From here on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit.

The areas measured on the final database of the first full sign-off
(``make area-report``, First full sign-off) are below. Fill and decap
cells are left out.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Area (um2)
   * - Logic
     - 31,936
     - 3,244.8
   * - Scan flops
     - 15,390
     - 5,609.7
   * - Clock gates
     - 954
     - 276.8
   * - Clock-tree buffers and delay cells
     - 960
     - 95.0
   * - Signal buffers and inverters
     - 16,174
     - 1,052.5
   * - Hold buffers
     - 8,253
     - 601.6
   * - Tap cells
     - 8,276
     - 241.3
   * - Standard cells
     - 81,943
     - 11,121.8
   * - Macros
     - 20
     - 14,606.6
   * - Standard cells and macros
     -
     - 25,728.3

The die is 261.954 x 187.110 um and the core 257.634 x 182.790 um
(47,092.9 um2), so the routed design fills 54.6% of the core. At 53% and
1.4:1, with the same 2.16 um core margin, that area gives a die of
265.734 x 189.810 um and a core of 261.414 x 185.490 um. The floorplan
stage sized the outline from the synthesized netlist with a 4% allowance
for repair, and the tree, hold repair and port buffers took 1.6 points more
than that.
