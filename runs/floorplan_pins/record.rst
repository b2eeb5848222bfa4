Floorplan and pin study
=======================

Release 1.1 must be placeable in R0, MX, MY and R180 with every signal pin on
a track, so each edge pair gets one pin layer (Jocote-NCE specification,
Pins). The east edge then has 1,185 backend pins on M4 alone, where release
1.0 had M4 and M6. These runs decided where the staging banks end and how the
backend pins are spread. Each placed database comes from ``make place`` of
the frozen RTL (a3cb2be), with the floorplan and pin settings named in the
table. ``make congestion`` routes it globally and writes the guides, and
``scripts/channel_use.py`` reads the use of the east channel from them (the
share of tracks that the guides cover
beside each bank's east end, and the gcells whose guides take over 75% of a
layer's tracks, the capacity at the 25% adjustment). The runs before the last
were made from copies of the flow with the one setting changed, and the
release 1.0 row from its own placed database.

Pins beside the banks
---------------------

With 1,185 pins two tracks apart the east edge needs 114 um, and the middle
band between the banks is 79.9 um, so about 370 pins sit beside the banks'
east ends and their wires turn there. The pin placer puts each pin near its
cells, and all of those landed beside the south bank until the pin
constraints split the edge (write data north, read data south, requests,
completions and handshakes at the centre).

.. list-table:: Global route of the placed design, ideal clocks, 25% adjustment
   :header-rows: 1

   * - Run
     - Banks end short of the core edge
     - Pins beside north / south bank
     - M3 use beside south bank
     - M5 use beside south bank
     - M3 / M5 gcells over 75% (north + south)
     - Overflow
   * - Release 1.0 (M4 and M6 pins)
     - 5.4 um
     - 0 / 73
     - 1.6%
     - 1.3%
     - 5 / 0
     - 0
   * - M4 only, banks as in 1.0
     - 5.4 um
     - 0 / 404
     - 37.6%
     - 22.3%
     - 177 / 75
     - 0
   * - M4 only, channel, pins left to the placer
     - 11.88 um
     - 0 / 355
     - 21.6%
     - 10.9%
     - 151 / 6
     - 0
   * - M4 only, channel, edge split (this release)
     - 11.88 um
     - 181 / 192
     - 9.9% (north 21.7%)
     - 2.7% (north 5.7%)
     - 185 / 3
     - 0

Every run has zero overflow at this stage, so the overflow total does not
tell them apart. The channel use does. With the banks where release 1.0 had
them, all turning wires run in the 7.6 um between the south bank and the die
edge, and 75 gcells of M5 and 177 of M3 are over 75%. Release 1.0 overflowed
at this very corner once the clock tree's double-width wires joined it, and
its first detailed route could not clear it. Opening the channel to 14.0 um
takes M5 to 6 such gcells, and splitting the edge takes it to 3, with the
turning wires shared about evenly between the two sides. M3 carries most of
the turns, as the router prefers the lowest vertical layer, and stays below
its capacity in the router's own count.

The placement timing moved with the pin positions. With the write stream's
handshakes in the north half, ``be_wr_ready`` was 39 ps late into the drain's
slot counters (ideal clocks); with every handshake at the centre the worst
setup slack at placement is +14.3 ps (release 1.0: +11.1 ps).

.. code-block:: text

   die 265.734 x 189.810, banks end at x 251.694, middle band 54.960 to 134.880
   east/M4/beside north bank 181
   east/M4/beside south bank 192
   east/M4/middle band 812
   north/M5/ 601
   south/M5/ 143
   west/M4/ 644

The placed design of the chosen arrangement is in ``layout.png`` beside this
record (``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py`` on
the placed database; flops coloured by unit). The drain's flops (teal) fill
the channel beside the north bank, where the write data pins sit, and the
ingest's (orange) the channel beside the south bank, where the read data
pins sit.

Clock ports
-----------

With every south pin on M5 and the two clock ports given a 2 um window at the
centre of the south edge, the pin placer stopped with PPL-0107, though the
window holds 20 slots; with 3 um it put both near the window's ends, 2.9 um
from the centre, and the floorplan check failed them. They are now placed by
hand on M5 tracks 0.48 um either side of the centre, and ``make
check-floorplan`` passes.

Mirror check
------------

The mirror check on an abstract of the pins and power-grid stages finds a
placement grid for every orientation:

.. code-block:: text

   R0    ok   x0 = 0 nm + k * 432 nm; y0 = 0 nm + k * 2160 nm
   MX    ok   x0 = 0 nm + k * 432 nm; y0 = 1350 nm + k * 2160 nm
   MY    ok   x0 = 162 nm + k * 432 nm; y0 = 0 nm + k * 2160 nm
   R180  ok   x0 = 162 nm + k * 432 nm; y0 = 1350 nm + k * 2160 nm
   RESULT PASS for the required orientations: R0 MX MY R180

With ``core_clk`` moved 8 nm off its track in a copy of the abstract it fails,
naming the pin in every orientation. The same report showed that with VDD
3.2 um east of VSS on M9 a mirror about y reversed the nets' order; the M9
straps now stand half a pitch apart (Jocote-NCE integration notes, Power).

What was not run
----------------

The study stops at global route before the clock tree. Global route after the
tree and the detailed route of the chosen floorplan are in the build record
of release 1.1.
