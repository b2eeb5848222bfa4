Read data, error and slot mends
===============================

Three cases at the ports failed on release 1.0's RTL (a3cb2be). Each became
a bench run first, and each run failed before the RTL changed.

Cases and cause
---------------

A Copy hung when the backend took write beats only while it owed no read
data. The drain's queue of finished chunks held 8, and the ingest held a
READ's last beat while the previous result was still offered, so once nine
good READs waited for their WRITEs, ``be_rd_ready`` fell until ``be_wr_``
moved. A failed READ's last beat waited in the same place, so its error
reached the merger, and the walker's stop, only after the write stall. The
third case was the slot release: the merger gave a slot back when its
completion entered the ``cq_`` output register, which holds two.

The queue now holds 65 chunks. Every queued chunk but the head, and the
result on offer, holds at least one of the 64 staging segments, so a
result never finds the queue full. The ``cq_`` output register carries
each entry's slot, and the slot goes back to intake the cycle after ``cq_``
takes the entry.

Bench
-----

``signoff run signoff/jocote_nce.toml --only design,bench -j 4`` on the
tree before the RTL changed, with the two new runs (lines from their logs):

.. code-block:: text

   MISMATCH cycle 735: cid 1: status 286, expected 281
   MISMATCH cycle 1471: q 11: the failed READ's last beat was taken at cycle 1373, after the write stall of cycles 813 to 1358; read data waited for be_wr_
   MISMATCH cycle 6347: q 10: 22 READs of a failed Copy left be_req_ more than 8 cycles after the failed READ's last beat, the last 52 cycles after it
   MISMATCH cycle 13405: Copy of 20 ranges, write data taken once no READ owes beats: hang, no transfer on any port for 2000 cycles with 1 commands outstanding
     ports: be_rd_valid 1 be_rd_ready 0 be_wr_valid 1 be_wr_ready 0 be_req_valid 0, 8 READs owe beats
   MISMATCH cycle 15986: 30 Copies and deallocates, write data taken between READs: hang, no transfer on any port for 2000 cycles with 10 commands outstanding
   BENCH FAIL                                        (write_hold)
   MISMATCH cycle 114: list burst of cid 2 carries ARID 0, the slot of cid 1, whose completion has not left cq_
   MISMATCH cycle 405: 12 entries taken while completions wait on cq_, expected 10 (8 slots and the skid)
   MISMATCH cycle 595: read 008: 00000001 resp 0, expected 00000100 resp 0
   BENCH FAIL                                        (completion_hold)

On the mended RTL all twelve runs pass, and ``make ci-function`` (lock,
design, bench, mutants, coverage) passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  mutants      2 of 2 items passed, 544 s
           note: survivor 27 (all): rtl/nce_range_fetch.sv:788 ...
           note: survivor 95 (control): rtl/nce_rd_ingest.sv:101: 'beat_last & result_busy' stuck at 0 ...
           note: survivor 109 (control): rtl/nce_range_fetch.sv:861 ...
   figures: bench_copy_in_beats_per_kcycle=871 bench_copy_out_beats_per_kcycle=874 bench_dealloc_reqs_per_kcycle=1000 bench_cpl_latency_cycles=6

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 RTL
     - Mended RTL
   * - Copy beats in / out per 1000 cycles
     - 871 / 874
     - 871 / 874
   * - Deallocates per 1000 cycles
     - 1000
     - 1000
   * - Completion latency (cycles)
     - 6
     - 6
   * - Lines / branches covered
     - 99.8% / 99.3%
     - 99.8% / 99.5%
   * - Mutants caught (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 18 of 20

Mutant 95 is new. It removes the ingest's hold of a last beat while the
previous result is offered, which the mend leaves unable to act (README,
Known limitations).

Interface figures
-----------------

Probe simulations of the mended RTL, kept outside the repository, read the
figures that the interface now gives, over the bench's runs and four more
random seeds. A failed READ's error reached the merger 5 to 13 cycles after
its last beat and a ``be_cpl_`` error 3 to 4 cycles after its transfer,
which sets the order window at 12 cycles; the reference model's window went
from 16 to 12 and every run passes with it. At most 6 requests of a command
left ``be_req_`` after its error counted. A core register read reached the
core at the fifth ``core_clk`` edge after its handshake, and a core domain
reset in effect during any of the fourth to sixth cycles after the handshake
turned its response into SLVERR.

Synthesis and gate level
------------------------

ORFS synthesis of the mended RTL gives 63,698 cells and 23,216 um2 (release
1.0: 61,281 cells). The drain's queue of 65 seven-bit entries with its
one-hot pointers is most of the difference. ``signoff run --only gatesim``
passed all twelve runs on the synthesized netlist (``synth/test=...``, 12
of 12). Its item on the final netlist could not run, since no final
database exists yet, so the check as a whole stands as an error there.

Not run
-------

Equivalence and every layout check of the mended RTL are not in this
record. The Release 1.1 build record continues with the layout.
