Jocote-NCE interface
====================

Jocote-NCE executes NVMe Copy and Dataset Management (deallocate) commands
for the storage-emulation tile. This document gives what is seen at its ports
and registers, fully enough to verify the block from. Sizes and their
derivations are in the specification (Jocote-NCE specification).

All ports of the core side are sampled on the rising edge of ``core_clk``.
The register port is sampled on ``ctrl_clk``. Every valid/ready port follows
the usual rule: a transfer happens in a cycle where both valid and ready are
high, and a source holds valid and its payload until the transfer. Ready may
depend on nothing but state, and valid never waits for ready.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.0 GHz. Everything but the register port.
   * - ``ctrl_clk``
     - in
     - 500 MHz, from the tile divider. Its rising edges coincide with every
       other rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous at the port, synchronized inside.
   * - ``ctrl_rst_n``
     - in
     - Active low, asynchronous at the port, synchronized inside.
   * - ``scan_en``
     - in
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains, stitched in the layout. In RTL ``scan_out`` is 0.

A reset must be held low for at least 16 ``ctrl_clk`` cycles (32
``core_clk`` cycles), with both clocks running. The specification derives
this figure. Each reset takes effect 3 cycles of its domain's clock after the
port falls, and ends 3 cycles after the port rises (4 if the first
synchronizer stage resolves late). In between, every ready and valid output of
the domain's ports is low.

Reset of one domain alone:

* ``core_rst_n`` alone drops every command in flight, with no completion.
  Backend requests, read data, write data and completions that were in flight
  are forgotten, so the integration must reset the backend and the host-memory
  port together with the core. The registers keep their values, apart from
  the counters, which live in the core domain and return to 0. A register
  access that is waiting for the core when the core enters reset completes with
  SLVERR. New accesses to core registers complete with SLVERR while the core is
  in reset, with the cycles that the register port section gives.
* ``ctrl_rst_n`` alone returns the registers to their defaults. ``CTRL.ENABLE``
  becomes 0, so no new submission entry is accepted, and commands in flight run
  to completion. The register port accepts nothing while in reset.

Submission port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``sq_valid``
     - in
     - A 64-byte submission entry is offered.
   * - ``sq_ready``
     - out
     - High when the block can take an entry. Low while ``CTRL.ENABLE`` is 0.
   * - ``sq_data[511:0]``
     - in
     - The submission entry; byte i is ``sq_data[8*i+7:8*i]``, so command
       Dword n is ``sq_data[32*n+31:32*n]``.

Fields used (NVMe base and command set specifications):

.. list-table::
   :header-rows: 1

   * - Field
     - Place
     - Use
   * - Opcode
     - CDW0[7:0]
     - 09h Dataset Management, 19h Copy; any other is rejected.
   * - CID
     - CDW0[31:16]
     - Returned in the completion.
   * - NSID
     - CDW1
     - Passed to every backend request of the command.
   * - PRP1
     - CDW7:CDW6
     - Host address of the range list. Must be a multiple of 4 (Dword aligned).
       The list is contiguous in host memory.
   * - NR
     - DSM: CDW10[7:0]; Copy: CDW12[7:0]
     - Number of ranges, 0-based (1 to 256 ranges).
   * - AD
     - DSM: CDW11[2]
     - Attribute Deallocate.
   * - SDLBA
     - Copy: CDW11:CDW10
     - Starting destination LBA.
   * - Descriptor Format
     - Copy: CDW12[11:8]
     - Only format 0 is supported.

Entries are checked on intake, and the following complete at once, with no
host-memory read and no backend request:

.. list-table::
   :header-rows: 1

   * - Entry
     - Status (SCT/SC)
     - DNR
   * - Opcode other than 09h and 19h
     - 0/01h Invalid Command Opcode
     - 1
   * - Copy with a descriptor format other than 0
     - 0/02h Invalid Field in Command
     - 1
   * - DSM with AD clear
     - 0/00h Successful Completion (the other attributes are hints and are
       ignored)
     - 0

An accepted command takes one of ``NUM_CMDS`` command slots (8 in this
release) until its completion has been transferred on ``cq_``. While every
slot is in use, an entry that would need a slot waits on the port
(``sq_ready`` stays high while the entry waits in the port's two-entry skid,
then falls). Entries are taken in order, so a waiting command also holds
back entries that would be rejected. ENABLE gates only the port: an entry that
has been transferred on ``sq_`` is executed once a slot is free, even if
ENABLE falls or a ``ctrl_rst_n`` reset comes in between.

Range lists
-----------

A DSM range is 16 bytes: context attributes (bytes 0 to 3, ignored), length in
logical blocks (bytes 4 to 7, 1-based, 0 is allowed) and starting LBA (bytes 8
to 15). A Copy source range descriptor of format 0 is 32 bytes: starting LBA in
bytes 8 to 15 and number of logical blocks in bytes 16 and 17 (0-based). All
fields are little endian. The list has NR+1 entries, read from PRP1 onward.

Logical blocks are 512 bytes. Each range is split into backend requests
(chunks) of 1 to 8 blocks that never cross a multiple of 8 in LBA, neither at
the source nor, for Copy, at the destination. A Copy's destination is
contiguous: range k is written at SDLBA plus the sum of the lengths of ranges
0 to k-1.

Examples, for a DSM range of SLBA 13 and length 20: chunks at 13 (3 blocks),
16 (8), 24 (8) and 32 (1). For a Copy range of SLBA 6 and 5 blocks with its
destination at 100: source 6 to 7 and destination 100 to 101 (2 blocks, because
the source reaches 8), then source 8 to 9 and destination 102 to 103
(2 blocks, because the destination reaches 104), then source 10 and
destination 104 (1 block).

A DSM range of length 0 issues nothing. Before the first chunk of a range is
issued, its last block SLBA + blocks - 1 is checked for a carry past
2^64 - 1, and for a Copy the destination's last block too. A range that ends
exactly at LBA 2^64 - 1 is legal. On a carry the command issues nothing more
and completes with LBA Out of Range. A bad range (Host-memory port) is not
checked for a carry, so it completes with Data Transfer Error.

Host-memory port (AXI4 read master)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hm_arvalid``, ``hm_arready``
     - out, in
     - Read address handshake.
   * - ``hm_araddr[63:0]``
     - out
     - Start of the burst, a multiple of 64.
   * - ``hm_arlen[7:0]``
     - out
     - Beats minus one, at most 63. A burst never crosses a 4 KiB boundary.
   * - ``hm_arid[4:0]``
     - out
     - The command's slot.
   * - ``hm_rvalid``, ``hm_rready``
     - in, out
     - Read data handshake.
   * - ``hm_rdata[511:0]``
     - in
     - 64 bytes, byte i at ``hm_rdata[8*i+7:8*i]`` of address ARADDR + 64 *
       beat + i.
   * - ``hm_rresp[1:0]``
     - in
     - OKAY (0) or EXOKAY (1) are good; SLVERR (2) and DECERR (3) mark the
       beat bad.
   * - ``hm_rlast``
     - in
     - Last beat of a burst.
   * - ``hm_rid[4:0]``
     - in
     - ID of the burst.

ARSIZE is 64 bytes and ARBURST is INCR; the port does not drive them. Bursts of
different IDs may complete in any order, but the beats of one burst must not be
interleaved with beats of another (read data interleaving depth 1). At most 8
KiB of read data is due at any time (beats of accepted bursts not yet
returned). Bursts read only beats that hold bytes of the list. A burst may
read one beat that the previous burst of the same list also read (where a
range descriptor straddles the boundary).

A range whose bytes come from a beat with a bad response is a bad range. The
walker stops at the first bad range: ranges before it are executed, and the
command completes with Data Transfer Error (0/04h).

Backend request port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``be_req_valid``, ``be_req_ready``
     - out, in
     - Request handshake. Up to one request per cycle.
   * - ``be_req_op[1:0]``
     - out
     - 0 READ, 1 WRITE, 2 DEALLOCATE.
   * - ``be_req_tag[6:0]``
     - out
     - Tag, unique among requests in flight.
   * - ``be_req_nsid[31:0]``
     - out
     - Namespace.
   * - ``be_req_lba[63:0]``
     - out
     - First logical block.
   * - ``be_req_nlb[2:0]``
     - out
     - Blocks minus one (1 to 8 blocks).

A DEALLOCATE ends with one transfer on ``be_cpl_``. A READ never uses
``be_cpl_``: it always returns exactly (nlb+1)*8 beats on ``be_rd_``, in order
and with no beat of another tag in between, and its status is the
``be_rd_status`` of its last beat. A READ whose status is not 0 still returns
all its beats; their data is discarded. A WRITE takes exactly (nlb+1)*8 beats
on ``be_wr_`` and ends with one transfer on ``be_cpl_``. The beats of a WRITE
may reach the backend before or after the WRITE request, and the backend
matches them by tag. For a Copy, the WRITE of a chunk carries the same tag as
its READ. A tag is not reused until the block has taken the completion of the
request that last carried it.

Backend read data, write data and completion ports
--------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``be_rd_valid``, ``be_rd_ready``
     - in, out
     - Read data handshake.
   * - ``be_rd_tag[6:0]``
     - in
     - Tag of the READ.
   * - ``be_rd_data[511:0]``
     - in
     - 64 bytes. Beat b of the READ holds bytes 64*b to 64*b+63 of the chunk.
   * - ``be_rd_last``
     - in
     - Last beat of the READ.
   * - ``be_rd_status[10:0]``
     - in
     - {SCT, SC} of the READ, read on its last beat.
   * - ``be_wr_valid``, ``be_wr_ready``
     - out, in
     - Write data handshake.
   * - ``be_wr_tag[6:0]``
     - out
     - Tag of the WRITE.
   * - ``be_wr_data[511:0]``
     - out
     - Beat b of the WRITE, as for read data.
   * - ``be_wr_last``
     - out
     - Last beat of the WRITE.
   * - ``be_cpl_valid``, ``be_cpl_ready``
     - in, out
     - Completion handshake. Up to one per cycle.
   * - ``be_cpl_tag[6:0]``
     - in
     - Tag of a WRITE or DEALLOCATE.
   * - ``be_cpl_status[10:0]``
     - in
     - {SCT, SC}; 0 is success.

Beats of different WRITEs are not interleaved on ``be_wr_``. The write data of
a chunk equals the read data of the same chunk, beat for beat.

Completion port
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``cq_valid``, ``cq_ready``
     - out, in
     - Completion handshake.
   * - ``cq_data[127:0]``
     - out
     - The 16-byte completion queue entry, Dword n at ``cq_data[32*n+31:32*n]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:0]
     - DW0, command specific
     - For a Copy that did not complete successfully, the lowest-numbered
       source range that was not copied in full. 0 otherwise.
   * - [63:32]
     - DW1
     - 0
   * - [95:64]
     - SQ head pointer and SQ identifier
     - 0; filled in by the front end
   * - [111:96]
     - CID
     - From the submission entry
   * - [112]
     - Phase
     - 0; filled in by the front end
   * - [120:113]
     - Status Code
     - See below
   * - [123:121]
     - Status Code Type
     - See below
   * - [126:124]
     - CRD and More
     - 0
   * - [127]
     - Do Not Retry
     - 1 for Invalid Command Opcode, Invalid Field in Command and LBA Out of
       Range, else 0

Each accepted command completes exactly once, after every request that it
issued has ended. Completions of different commands may come in any order.

The status of a command is its first error in time, else success. A
``be_cpl_`` error counts at the cycle its transfer is taken. A failed READ's
error counts 2 cycles after its last ``be_rd_`` beat is taken, and up to 10
cycles after it while the staging bank serves the drain's reads or the
``tag_cmd`` port is busy. So a ``be_cpl_`` error taken in the same cycle as a
failed READ's last beat, or up to 12 cycles after it, may count first. Two
errors of one command taken further apart, and two errors of the same kind,
count in the order in which they were taken. An error that the walker finds
itself (a bad range, a carry, an illegal walker state) travels with the
walker's done mark, so it counts only once the walker has discarded the rest
of the command's ranges, which is after the last beat of the command's range
list has arrived. A backend error that arrives in between therefore wins.

Once a command's error counts, the walker issues no further request for it.
Requests that it issued before the error reached it still leave ``be_req_``:
at most 6 of them, and with ``be_req_ready`` high none later than 6 cycles
after the error counts. Requests already issued run to their end, and the
chunks of a failed Copy whose READ succeeded are still written.

The counters CPL_COUNT and ERR_COUNT count completions as they are transferred
on ``cq_``, and read the new value from the second ``core_clk`` cycle after the
transfer.

.. list-table::
   :header-rows: 1

   * - Cause
     - Status (SCT/SC)
   * - Backend READ, WRITE or DEALLOCATE error
     - The backend's status, passed through
   * - Range list beat with SLVERR or DECERR
     - 0/04h Data Transfer Error
   * - Range past LBA 2^64 - 1
     - 0/80h LBA Out of Range
   * - Illegal walker state
     - 0/06h Internal Error

For a Copy with any error, DW0 is the lowest range index among the ranges with
a failed chunk and the first range that was not issued in full.

Completion latency: with ``cq_ready`` high and no other completion waiting, the
completion of a command whose last request ends on ``be_cpl_`` is seen on
``cq_valid`` at most 7 cycles after the ``be_cpl_`` transfer. When the walker
is still taking the command's ranges at that transfer (ranges of length 0,
or ranges discarded after an error), the bound counts from the walker's done
mark instead, which follows the command's last range. The walker takes one
such range per cycle once the list's beats have arrived, so a DSM of one range
and 255 empty ones completes about 255 cycles after its only ``be_cpl_``
transfer.

Where requests meet
-------------------

The block has internal resources that two requests can reach in one cycle.
None of them changes what is seen at the ports beyond the order of requests of
different commands, which is free, and the delays bounded below. The outcome
in each case:

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - ``tag_seg`` read port
     - ingest (first beat of a READ) and drain (start of a WRITE)
     - Round robin: the side that did not have the last read goes first, and
       the other waits one cycle. Both outcomes are correct. A WRITE whose
       chunk is alone in the drain is not delayed by the first beat of a later
       READ, because the ingest had the last read (the chunk's own first beat).
   * - ``tag_cmd`` read port
     - merger (a completion) and drain
     - Round robin, as above. The tag is freed only when the merger's read
       returns (review finding R5).
   * - One tag entry
     - walker write and a reader
     - Never in the same cycle: a tag's entry is written no later than the
       cycle in which its request leaves the walker, and no reader names a tag
       before the backend has answered it. A read of a word written in the same
       cycle would return the old contents.
   * - Backend request port
     - walker (READ, DEALLOCATE) and drain (WRITE)
     - Round robin: the side that did not have the last grant goes first. A
       WRITE that is ready waits behind at most one walker request, and a
       walker request behind at most one WRITE. With ``be_req_ready`` and
       ``be_wr_ready`` high and no other chunk in the drain, a WRITE leaves
       ``be_req_`` at most 2 cycles later than it would with an idle walker,
       even while a DEALLOCATE issues on every cycle (one cycle at this port
       and one at the ``tag_cmd`` port).
   * - Staging bank
     - ingest write and drain read
     - The bank alternates between the two by segment: the side that holds
       the bank keeps it until the last row of its segment, so each waits at
       most 8 grants. Read data comes two cycles after the grant. (Alternating
       every cycle let the two fall into step on one bank at half a beat per
       cycle each.)
   * - Range-store macros
     - fetch write and walker read
     - Each macro is scheduled on its own in every cycle, so a single write
       never blocks the other macro. An entry that reaches the head of the
       ring before it has been written goes straight to the walker.
   * - Segment and tag free maps
     - allocation and frees in one cycle
     - Both take effect; a freed entry can be allocated again the next cycle.
   * - Slot counter
     - an issue and a completion in one cycle
     - Both count.
   * - Register port
     - a read and a write
     - The write is served first.
   * - Core registers
     - an access and a core reset
     - The access completes with SLVERR if the core is in reset during its
       fourth to sixth ``core_clk`` cycle (Register port), else with OKAY.
   * - Register values between the clocks
     - a ``ctrl_clk`` write and the ``core_clk`` logic that reads it
     - ``CTRL.ENABLE`` reaches intake one ``core_clk`` cycle after the
       ``ctrl_clk`` edge that writes it. A core register access takes a fixed
       number of cycles and is answered in order; the core acts once on each
       access, because it detects the change of a toggle that stays stable
       for two ``core_clk`` cycles.

Register port (AXI4-Lite, ``ctrl_clk``)
---------------------------------------

Standard AXI4-Lite slave signals ``csr_aw*``, ``csr_w*``, ``csr_b*``,
``csr_ar*``, ``csr_r*`` with 12-bit addresses and 32-bit data. Addresses are
word addresses (bits 1:0 are ignored). ``csr_wstrb`` selects bytes of writable
fields. One access is served at a time. A write waits once both its address
and its data have arrived; when a read and a write wait together, the write
goes first. Each access ends with OKAY (0), SLVERR (2) or DECERR (3). An
address that is not in the map ends with DECERR, writes nothing and reads 0. A
write to a read-only register is ignored and ends with OKAY, also while the
core is in reset. A read that ends with SLVERR returns 0. Bits not named in
the table read 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 00h
     - ID
     - RO
     - 4E434531h
     - Block identifier
   * - 04h
     - CTRL
     - RW
     - 0
     - Bit 0 ENABLE: intake of submission entries
   * - 08h
     - STATUS
     - RO, core
     - 1
     - Bit 0 IDLE (no slot in use); bits 12:8 number of slots in use
   * - 0Ch
     - SEG_FREE
     - RO, core
     - 64
     - Free staging segments (0 to 64). A segment is free once its last
       beat has been read out of staging.
   * - 10h
     - TAG_FREE
     - RO, core
     - 128
     - Free tags (0 to 128)
   * - 14h
     - CPL_COUNT
     - RO, core
     - 0
     - Completions posted on ``cq_``, modulo 2^32
   * - 18h
     - ERR_COUNT
     - RO, core
     - 0
     - Completions posted with a status other than 0, modulo 2^32
   * - 1Ch
     - WALK_INJECT
     - RW, core writes
     - 0
     - Bits 7:0: a write XORs this mask into the walker's state register
       once. A read returns the last value written.
   * - 20h
     - WALK_ILLEGAL
     - RO, core
     - 0
     - Bits 15:0: illegal walker states seen, saturating

Registers marked core are read from, or written into, the ``core_clk`` domain.
With no other access in progress, a core access reaches the core at the fifth
``core_clk`` edge after its handshake (for a write, the later of the address
and data handshakes), and its response is offered on ``csr_b`` or ``csr_r``
8 ``core_clk`` cycles after the handshake. The access ends with SLVERR, and
has no effect, when the core domain is in reset during any of the fourth to
sixth ``core_clk`` cycles after the handshake (the domain is in reset from 3
cycles after ``core_rst_n`` falls until 3 or 4 cycles after it rises).
Otherwise it ends with OKAY, with the value read, even when the core enters
reset before the response reaches the port. The other registers answer in
every case. Reads of WALK_INJECT are answered by the register port from its
own copy, as for ID and CTRL, also while the core is in reset; only a write
with ``csr_wstrb[0]`` set is a core access. A write to WALK_INJECT with
``csr_wstrb[0]`` low changes nothing and ends with OKAY.

Walker state and injection
--------------------------

The walker's state register is one-hot over eight states; bit k is state k:

.. list-table::
   :header-rows: 1

   * - Bit
     - State
   * - 0
     - IDLE: no command
   * - 1
     - CMD: loading the command context
   * - 2
     - RANGE: taking the next range entry and checking it
   * - 3
     - ALLOC: taking staging segments for a Copy chunk, one per cycle
   * - 4
     - ISSUE: issuing chunks
   * - 5
     - SKIP: discarding the rest of a failed command's ranges
   * - 6
     - DONE: reporting the command as walked
   * - 7
     - WAIT: waiting for a tag, a segment or the request port

Any value that is not exactly one-hot is illegal. On an illegal value outside
IDLE's successor states, the walker returns the tag and the segments that it
holds for the chunk in progress, ends the command with Internal Error (ranges
not yet walked are discarded as in SKIP), and goes to IDLE. An illegal value
seen while no command is active aborts nothing. A command is active from when
the walker takes its first range until its done mark, so an illegal value
before the first range aborts nothing and the command runs normally. Either way WALK_ILLEGAL counts
it. A mask that moves the state to another legal state cannot be seen by the
check, and the walker then behaves as that state dictates; this is a listed
limitation.
