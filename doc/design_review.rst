Jocote-NCE design review
========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. Each finding below came with a
failing case worked through the plan. A second round of cases (S1 to S5) was
raised later against the plan and checked against the design as built. The
runs named in the last column are testbench runs (``+test=NAME``) or flow
runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Deallocate of 256 one-request ranges with a separate window of 32
       entries per slot hides only about 25 cycles of host latency, so at 200
       cycles the rate falls to about 150 per 1,000 cycles.
     - high
     - One 512-entry ring in walk order, filled in command order as far ahead as
       space allows, with up to 8 KiB of reads outstanding. The rate holds for a
       host latency of up to about 400 cycles.
     - ``workload`` (host latency 256 cycles)
   * - R2
     - Two single-port store macros must take one read and one write each
       cycle; if every command starts at entry 0 of macro 0, lists of 1 and 3
       ranges reach only 500 and 750 requests per 1,000 cycles.
     - medium
     - Entries go by ring position (p mod 2), positions run on across
       commands, and each macro is scheduled on its own.
     - ``workload`` (32- and 33-range lists), ``limits``
   * - R3
     - Command switches cost two idle cycles, and slot occupancy limits short
       commands by Little's law.
     - medium
     - The walker loads the next command's context ahead. The specification
       derives the smallest command for the rate (58 ranges at the 8 slots of
       this release, 26 at 16).
     - ``workload``
   * - R4
     - A single port register with ready from a flop passes one transfer every
       two cycles on ``be_req_`` and ``be_cpl_``.
     - low
     - Every valid/ready port has a two-entry skid with ready from a flop.
     - ``workload`` (871 beats in and 874 out per 1,000 cycles); port paths
       in the first full sign-off met at TT and FF, and at SS all but
       ``be_req_ready`` into the request port, -4.2 ps (open)
   * - R5
     - A tag freed when ``be_cpl_`` is accepted can be reissued and its
       ``tag_cmd`` entry rewritten before the merger reads it, so the first
       command never completes.
     - medium
     - A tag is freed only when the merger's ``tag_cmd`` read returns; the
       backend latency bound for the deallocate rate is 120 cycles.
     - ``workload`` (backend latency 120 cycles), ``random``; both pass on
       the RTL and on the final netlist (gate-level runs of the first full
       sign-off)
   * - R6
     - A reset of one domain alone leaves the bridge's toggle pairs
       disagreeing, so an access is repeated, lost or answered with other data.
     - high
     - Both halves of the bridge reset from either domain's reset; a pending
       core access completes with SLVERR.
     - ``resets``
   * - R7
     - A range past LBA 2^64 - 1 wraps to LBA 0 and deallocates or writes
       there.
     - high
     - The walker checks the last block of a range (and of its destination)
       for a carry before the first chunk, and stops with LBA Out of Range.
     - ``limits``
   * - R8
     - A command that ends with no backend completion (zero-length ranges, a
       list read error, an early abort) never completes, and intake stops
       after ``NUM_CMDS`` of them.
     - high
     - The merger completes a command once it is marked done and nothing is
       outstanding, with no sub-request too. Bad list beats mark their ranges.
     - ``errors``
   * - R9
     - An illegal-state abort during segment allocation leaks the tag and up
       to eight segments; an abort while idle aborts a stale slot; parity alone
       passes a three-hot state.
     - medium
     - The walker holds its tag and a segment mask and returns them; recovery
       with no command active only counts; the check flags any vector that is
       not exactly one-hot. A flip to another legal state is a listed
       limitation.
     - ``inject`` on RTL and on every netlist
   * - R10
     - A flop behind a clock gate whose enable is in reset never sees the edge
       its synchronous reset needs.
     - low
     - ``nce_clock_gate`` opens during reset; the reset length counts that edge.
     - ``resets``; gate-level runs from three random starts and all ones on
       the final netlist (pass); four-state reset simulation, 0 of 17
       control bits unknown (pass), first full sign-off
   * - R11
     - A binary H-tree reaches about 450 ps at the slow corner, past the
       350 ps window.
     - high
     - One trunk buffer, four levels of 4-way H nodes in LVT or SLVT, and the
       ICG as leaf driver of at most about 30 flops.
     - Clock tree run with the insertion report by endpoint group: 268.3 to
       356.2 ps on estimated wires (Clock trees and repair), 231.1 to 318.0 ps
       extracted (open, First full sign-off)
   * - R12
     - Aiming SRAM pins at 270 ps and flops at 350 ps puts both outside the
       window once the 5% OCV is applied, and SRAM hold fails at FF.
     - medium
     - The window is checked on derated arrivals (nominal 284 to 333 ps); SRAM
       pins aim at about 300 ps and flops at about 320 ps; SRAM input hold
       buffers are budgeted inside the 10% limit.
     - Insertion report (SRAM pins 242 to 311 ps extracted, open);
       hold-buffer area 5.53% of standard cells (pass), first full sign-off
   * - R13
     - M6 and M8 both run horizontally, so without M7 straps the M9 pins never
       reach M6 and the grid is open.
     - low
     - Vertical M7 straps with M6-M7 and M7-M8 via arrays.
     - Placement run in CI (passes); the sign-off grid check passes on the
       final database, and the static drop is 3.80% on VDD against 3%
       (open, First full sign-off)
   * - S1
     - A slot reused after an early error, while its old list reads are still
       in flight, takes the old command's beats as its own ranges.
     - high
     - The walker marks a command done only after taking every entry of its
       list, so all its beats have arrived before the slot can be freed.
     - ``reuse``
   * - S2
     - A list at a Dword offset that is not a multiple of 16 is decoded from the
       wrong bytes.
     - high
     - PRP1 is any multiple of 4; the fetch realigns entries across beats and
       marks an entry bad if any of its beats was bad.
     - ``limits`` (all 16 Dword offsets)
   * - S3
     - The plan does not say how a READ ends; a backend that completes READs on
       ``be_cpl_`` makes the merger count the chunk before its WRITE.
     - medium
     - A READ never uses ``be_cpl_``; it always returns all its beats with its
       status on the last beat. Only WRITE and DEALLOCATE complete on
       ``be_cpl_``.
     - ``errors``, ``workload``
   * - S4
     - Keeping only the first error reports a higher range than one that
       failed later, so the host takes a failed range as copied.
     - medium
     - The merger keeps the first error's status and, separately, the lowest
       range index among failed chunks and the first range not issued in full;
       DW0 carries that index.
     - ``errors``
   * - S5
     - With each macro used every cycle, odd-length lists of 33 ranges lose
       about one request in 67.
     - medium
     - Each range-store macro is scheduled on its own each cycle, with small
       queues, so a single-entry write leaves the other macro free.
     - ``workload`` (33-range lists)

Floorplan for mirrored placement
--------------------------------

Release 1.1 puts every signal pin of an edge pair on one layer and opens an
escape channel along the east edge (Jocote-NCE specification, Pins). The new
floorplan was checked against the specification before it was routed, by a
reviewer who had no part in it, on the scripts and on a placed database of
the first pin arrangement. F7 came from the mirror check of the power-grid
stage's abstract.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - With the clock ports in a 3 um window the floorplan check fails both
       (2.92 and 2.94 um from the centre of the south edge, against 2 um),
       and a 2 um window stopped the pin placer (PPL-0107).
     - high
     - Both clock ports are placed by hand on M5 tracks 0.48 um either side
       of the centre; the check keeps 2 um.
     - ``make check-floorplan`` (CI)
   * - F2
     - The escape derivation assumed about 177 turning wires beside each
       bank, but the pin placer put all 355 beside the south bank, which by
       the derivation's own rule needs 23.8 um of channel against 14.0.
     - high
     - The write stream takes the north half of the east edge, the read
       stream the south half, requests and completions the centre. The
       derivation counts M5 and M7 and keeps M3 and M6 over the macros as a
       reserve.
     - Floorplan and pin study (pins by side, channel use at global route)
   * - F3
     - The banks move 6.48 um west, which narrows the room west of bank 0 to
       25.1 um and puts 456 of the 601 ``hm_`` pins over bank 0, where
       release 1.0's only global-route overflow was. At placement
       ``be_wr_ready`` to ``u_drain.places_used`` missed setup by 26.8 ps
       (release 1.0 at the same stage: +7.4 ps).
     - medium
     - None in the floorplan; repair after the tree and global route must
       close the path, and the north band is watched after the tree.
     - Global route after the tree (overflow, timing report); sign-off setup
   * - F4
     - The clock trim's aim of 5 ps inside each end of the window leaves a
       band of 16 ps for late arrivals at release 1.0's spread, and the
       specification still said 2 ps.
     - low
     - The specification states the 5 ps aim and what limits it.
     - ``make clock-report-final``
   * - F5
     - Port paths with the new pin positions against hold at FF.
     - none
     - Port paths only get longer; placement-stage hold at FF was 13.7 ps,
       release 1.0 13.8 ps.
     - Sign-off hold at FF
   * - F6
     - The integration notes, the pin table and a comment of the global
       route still described pins on M4 and M6 and R0 only.
     - low
     - Updated; the pin table is regenerated by ``make handoff``.
     - ``make handoff`` (views rebuilt equal to the committed ones)
   * - F7
     - With VDD 3.2 um east of VSS on M9, a mirror about y reverses the
       nets' order, and no one M9 pattern of the tile meets copies in R0 and
       in MY.
     - medium
     - VDD and VSS stand 5.4 um apart on M9, with every strap centre 0.108 um
       past a multiple of 0.216 um, so one tile pattern meets every
       orientation.
     - Mirror report (supply pin lines), Jocote-NCE integration notes, Power

Cases at the ports after release 1.0
------------------------------------

Three cases failed at the ports on release 1.0's RTL, each with its own
bench run that fails there (Read data, error and slot mends, under runs/).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - A backend that takes write beats only while it owes no read data (or
       only between READs) hangs a Copy: once nine finished READs wait for
       their WRITEs, ``be_rd_ready`` falls and waits on ``be_wr_``.
     - high
     - The drain's queue holds 65 chunks, one more than the staging
       segments, so the ingest's result is always taken.
     - ``write_hold`` (both backends)
   * - D2
     - With write data held, a failed READ's error waits behind finished
       READs, so a later ``be_cpl_`` error becomes the status and the
       walker issues more READs of the failed command.
     - medium
     - The same queue; the error reaches the merger 2 to 10 cycles after the
       READ's last beat, and the interface gives the order window.
     - ``write_hold`` (inputs a and b)
   * - D3
     - With ``cq_ready`` low, a slot goes back to intake when its completion
       enters the two-entry ``cq_`` output register: twelve entries are taken
       where ten may be (eight slots and the submission skid), STATUS reads
       IDLE, and a new command's burst carries the ARID of a waiting
       completion.
     - medium
     - Each output register entry carries its slot, which is freed when
       ``cq_`` takes the entry.
     - ``completion_hold``
