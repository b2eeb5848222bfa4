# Jocote-NCE

Jocote-NCE is the NVMe Copy and Dataset Management (deallocate) offload
engine of the DPU's storage-emulation tile. It takes 64-byte submission
entries, reads each command's range list from host memory over AXI4, splits
the ranges into backend requests of at most 4 KiB, moves Copy data through a
32 KiB staging buffer and posts one completion per command. It is one flat
ASAP7 block at 1.0 GHz with 20 SRAM macros, taken from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Routed layout of release 1.1, M2 to M7](runs/release_1_1/layout.png)

## Releases

| Release | Commit | Rebuild | State |
|---|---|---|---|
| 1.0 | 01d4080 | `git checkout 01d4080 && make -j4 signoff NUM_CORES=14 SIGNOFF_ARGS=--release` | signed off (SIGNOFF PASS under `--release`); R0 only |
| 1.1 | 7da4ae9 | `git checkout 7da4ae9 && make signoff SIGNOFF_ARGS=--release` | signed off (SIGNOFF PASS under `--release`); R0, MX, MY, R180 |
| 1.2 | a275872 | `git checkout a275872 && make signoff SIGNOFF_ARGS=--release` | signed off (SIGNOFF PASS under `--release`); design and database of 1.1, documents only |

Release 1.2 is the current block. Its design, flow and database are those
of release 1.1; it differs in the documents only, where the specification
gives the deallocate bound for short lists (Jocote-NCE specification,
Rates). At its commit, `make signoff SIGNOFF_ARGS=--release` ran every
project check (all passed) and ended SIGNOFF PASS (31 passed; not
applicable: frozen, antenna, levels) on release 1.1's final database. For
release 1.1, `signoff run signoff/jocote_nce.toml --release`
ended SIGNOFF PASS (31 passed; not applicable: frozen, antenna, levels) on the final database
built from commit b31c227, whose flow inputs are those of the release
commit, and every project check passed on it. Its release notes (Jocote-NCE
release 1.1, under doc/) give the run, the views with their sums, a table
against release 1.0 and the known limitations. The Makefile's defaults are
the ones the release was built with (14 threads).

Release 1.1 mends three behaviours at the ports that release 1.0 has as
defects (Known limitations):

- Read data never waits on write data. The drain's queue of finished Copy
  chunks holds 65 entries, one more than the staging segments, so the block
  takes every beat of the READs that it issued whatever `be_wr_` does. A
  backend that takes write beats only while it owes no read data hung
  release 1.0.
- A failed READ's error reaches the merger 2 to 10 cycles after its last
  beat, so the walker stops the command's requests at once. In release 1.0
  it waited behind the finished READs until `be_wr_` moved.
- A command slot is held until `cq_` has taken its completion. Release 1.0
  freed it when the completion entered the port's output register, so
  STATUS read IDLE and a new command could reuse the slot's AXI ID while two
  completions still waited on `cq_`.

The testbench's `write_hold` and `completion_hold` runs fail on release
1.0's RTL and pass on release 1.1's. The bench's rates and latency are
those of release 1.0. A slot lives about one cycle longer, which raises the
shortest deallocate list that keeps the rate at host-memory and backend
latencies of 20 cycles from 10 to 11 ranges (Jocote-NCE specification,
Rates). The layout was built again from synthesis so that the tile may
place the block in R0, MX, MY or R180:

- Every west and east signal pin is on M4 and every north and south pin on
  M5, on the platform's tracks, and the M9 supply pins stand half a pitch
  apart, so that one tile grid meets every orientation (Jocote-NCE
  integration notes, Placement and Power).
- The staging banks end 11.88 um short of the core's east edge, which opens an
  escape channel for the backend pins, and the east edge is split by
  stream (Jocote-NCE specification, Pins; Floorplan and pin study, under
  runs/).
- The clock rule's spacing on M6 and M7 is the 72 nm that the technology
  LEF asks beside its 3x-wide wires, and the route-spacing stage routes
  again any signal net that an ECO route leaves closer to them.
- Each round of the clock trim and of the timing ECO, and each ECO route,
  runs in an OpenROAD session of its own. Each ECO route reports the nets
  that the router moved beyond its list and fails on any router violation,
  marker or net without wires.
- The clock slew stage holds every clock pin to the sign-off slew bound at
  TT after the trim, which works at SS.

The scripts of release 1.0's route repair, which the new layout does not
need, are kept under eco/release_1_0/ and run at commit 01d4080.

## Targets and results of release 1.1

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate | at least 500 beats in and 500 out per 1000 cycles | 871 in, 874 out | bench `workload`, sign-off |
| Deallocate rate | at least 1000 requests per 1000 cycles | 1000 (64-, 65- and 256-range lists) | bench `workload`, sign-off |
| Completion latency | at most 7 cycles | 6 | bench `latency`, sign-off |
| Command slots | 8 to 24 | 8, nearest the planned 50,000 cells | Trial synthesis and the choice of NUM_CMDS |
| Cells | about 50,000 (ceiling 100,000) | 63,678 at synthesis; 86,618 routed, taps included | sign-off, `make area-report` |
| Outline | fixed at RTL freeze, 49,935 to 50,945 um2 | 265.734 x 189.810 um (50,439 um2), 54.3% | `make check-floorplan-final` |
| Setup | WNS >= 0 in every mode and corner | +10.2 ps (SS), +122.3 ps (TT), +168.5 ps (FF) functional; shift mode +949 ps or more | sign-off |
| Hold | >= 0 in every mode and corner | +5.2 ps (SS), +7.0 ps (TT), +3.3 ps (FF), both modes | sign-off |
| Slew | at most 320 ps; clock pins at most 60 ps at TT | no violation at any corner; clock pins 55.1 ps at most (TT) | sign-off |
| Routing | no overflow, no marker | 0 overflow, 0 router markers; sign-off's routing check passes (6 of 6) | sign-off |
| Insertion delay | 270 to 350 ps at every flop and SRAM clock pin | core_clk early 272.5 to 300.3, late 316.1 to 345.0 ps; ctrl_clk early 275.6 to 292.4, late 319.3 to 337.4 ps; 0 pins outside (extracted, SS) | `make clock-report-final` |
| Skew | at most 80 ps per domain | 72.6 ps (core_clk), 61.8 ps (ctrl_clk), extracted | `make clock-report-final` |
| Hold buffers | at most 10% of standard-cell area | 5.09% | `make hold-buffers` |
| SLVT share | at most 25% of cells | 7.41% | `make vt-mix` |
| Static IR drop | at most 3% per rail | 0.77% (VDD), 0.92% (VSS) | sign-off |
| DRC | no error beyond a stock block's | none in the sampled windows (103 of 513) | sign-off |
| LVS | every pin on its net | passes (7 of 7); metal traced to cell pins, the kit has no device deck | sign-off |
| Equivalence | final netlist equal to the synthesized one and the RTL | passes; 10 of 50,719 RTL points on random cycles | sign-off |
| Scan | 16 chains, each in one domain | 16 chains shift on the final netlist | `make scan-shift` |
| Reset | no unknown control output after reset | 0 of 17 | `make reset-xcheck` |
| Power | reported | 127.7 mW on the workload's activity (SRAM power estimated) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.5% of branches | sign-off |
| Planted faults | each caught | 8 of 8 | sign-off |
| Hand-off views | rebuild equal to the committed ones | 8 of 8 equal; models within 1.1 ps of flat timing | sign-off, `make handoff` |
| Orientations | R0, MX, MY and R180 on one tile grid | every signal pin on its track in all four | `make handoff` (mirror report) |

Release 1.0's figures are in its release notes (Jocote-NCE release 1.0),
and the release 1.1 notes set the two side by side.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `jocote_nce.sv` is the top |
| macros/ | Simulation models of the three kit macros (the kit's own register-file model has other ports) |
| model/ | Transaction-level reference model used by the testbench |
| tb/ | Self-checking top-level testbench |
| constraints/ | SDC by mode (`func`, `shift`) and a shared file |
| flow/ | ORFS synthesis settings and the layout stages in Tcl |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| doc/ | Specification, interface, integration notes, design review, release notes of each release |
| runs/ | Table of runs and a record of each run that decided something |
| formal/ | Formal proofs of properties that the bench cannot reach |
| handoff/ | Hand-off views for chip integration (generated by `make handoff-update`) |
| tests/cases/ | Inputs the project's checks read, and planted faults |
| eco/release_1_0/ | Release 1.0's route repair stage, outside the build; it runs at commit 01d4080 |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, GNU make and Python 3. Sign-off is the `signoff` command installed on the machine; the
project configures it in signoff/ and does not wrap or copy it.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make global-route`, `make detail-route`, `make route`, `make clock-trim`, `make clock-slew`, `make timing-eco`, `make route-spacing`, `make final` | Flow stages; each writes a database under build/jocote_nce/ and runs again when the content of its inputs changes. The clock trim, the clock slew stage, the timing ECO and the route-spacing stage work on the routed database and route only the nets they change |
| `make test-require-wires`, `make test-wide-spacing` | Planted misses for the ECO stages' wire check and the route-spacing stage's finder |
| `make congestion`, `python3 scripts/channel_use.py` | Global route of the placed design and the use of the east escape channel from its guides |
| `make clock-report`, `make clock-report-final`, `make clock-report-corners`, `make own-checks` | Insertion delay by endpoint group after the tree and on extracted parasitics (SS judged, TT and FF for information); hold-buffer area, SLVT share, scan shift and four-state reset checks |
| `make clock-correlation` | The tree stage's clock arrivals against extraction of the routed tree, by endpoint group |
| `make handoff`, `make handoff-update` | Hand-off views from the final database (Jocote-NCE integration notes, Views); the second copies the small ones into handoff/ |
| `make release-views` | Sizes and SHA-256 sums of the large hand-off views, the table of the release notes (Jocote-NCE release 1.1, Views) |
| `make check-floorplan-final`, `make area-report`, `make picture-final` | Outline, utilization, pins, layers and chains on the final database; areas by kind; picture of the routed GDS |
| `make check-floorplan` | Holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff` | Rebuilds everything to the final database at 14 threads and runs the project's checks, the hand-off views and the full sign-off |
| `make prove-fetch-ring` | Proves that no two entries of a range-store chunk register wait for the same macro |

`build/` is ignored by git; make it a link to a scratch folder if the
checkout sits on a small disk.

## Known limitations

- A WALK_INJECT mask that moves the walker to another legal state cannot be
  detected; the walker then behaves as that state dictates.
- The four-state reset check runs on the synthesized netlist, because
  Icarus 13 rejects a generate-loop part select in the fetch RTL. The scan
  shift check runs in Verilator, which has no unknown values.
- The SRAM views are typical only, so timing around the macros is derated by
  10% and its figures are estimates.
- Release 1.0 has three defects at the ports that release 1.1 mends: a Copy hangs
  when the backend takes write beats only while it owes no read data (or
  only between READs), a failed READ's error is taken late while write data
  is held so that a later `be_cpl_` error can become the status and more
  READs are issued, and a slot is freed when its completion enters the
  `cq_` output register rather than when `cq_` takes it.
- Three mutants survive the bench in release 1.1 (29 of 30 and 18 of 20
  are caught; the sign-off draw's 27 and 109 in the fetch, and 95 in the
  ingest). Mutant 95 removes the ingest's hold
  of a READ's last beat while the previous result is still offered. With
  the drain's 65-entry queue and the merger's failed-read register both
  always taking a result in the cycle it is offered, and at least 8 beats
  between two last beats, the hold can no longer act, so no test at the
  ports can see the mutant. This rests on that reasoning; no proof was
  written.
- Release 1.0: two mutants survive the bench (29 of 30 and 19 of 20 are caught, against
  bars of 26 and 14). The three that changed a round-robin preference are
  caught by the latency run's arbitration trials (tag-segment port, backend
  request arbiter) and by the workload's floor of 800 beats per 1000 cycles
  (staging-bank choice). The survivors change nothing that the ports can see:
  - A stuck bit in the range store's write pick (mutant 27) only matters when
    two entries of one chunk register wait for the same macro. The proof
    `make prove-fetch-ring` (abc pdr, on the fetch alone with its inputs
    free) shows that consecutive entries of a chunk register never do, from
    any state after a reset, so the mutant is equivalent.
  - A stuck write enable of macro 1's error flags (mutant 109) loads a
    row's flag while that row's write is held back by a read, and the write
    loads the same flag again before the row is read. This rests on the
    ring's position bookkeeping and has no proof. The same property on the
    fetch alone with its inputs left free fails (abc pdr finds a trace of 22
    cycles with a one-edge reset and read beats chosen by the solver), and
    the host-memory read environment that a proof needs (beats only for
    bursts in flight, in their count) was not written.
- The sign-off run's DRC deck ran on 103 of the die's 513 windows, drawn
  by the command; the rest was not checked, and the SRAM macros are black
  boxes taken as their LEF pins. The kit
  has no antenna rules and no device-level LVS deck, so those checks traced
  metal to the cells' and macros' pins only.
- The own checks' self-tests stand as faults in the sign-off configuration
  and run with every sign-off (8 of 8 caught).
- In release 1.0 the insertion window is met with little to spare: the earliest
  `core_clk` pin is 0.6 ps above 270 ps and the latest 1.3 ps below 350 ps
  (SS, extracted). Four clock gates with no free row space beside them were
  slowed in place by taking the regular-Vt flavour of the same cell.
- Release 1.0 only: the block may be placed in R0 alone, the clock rule's
  spacing on M6 and M7 (64 nm) is below the LEF's 72 nm beside its wide
  wires, and the ECO routes rerouted nets that they were not asked to
  route (884 in the timing ECO); its route repair stage routed the nets
  that sign-off named again. Release 1.1 removes the first two at their
  cause. Its route-spacing stage finds any signal wire that an ECO route
  leaves closer than 72 nm to a wide clock wire on M6 or M7 and routes it
  again; it reads wire segments and patches only, not via enclosures.
- In release 1.1 the clock trim works at SS only. A gate that it slows in
  place (regular-Vt flavour) can take its flops' clock slew at TT over
  sign-off's 60 ps, which happened on 5 flops in the first final database.
  The clock slew stage, which times TT, takes such a gate back to its
  faster flavour; two gates went back, and their flops are the earliest
  of the window (272.5 and 273.9 ps at SS, extracted). The trim itself
  does not yet bound TT slew.
- Release 1.1: the ECO routes still let the router move nets beyond
  their list where a new or moved cell leaves a marker. The cause was found
  (from its fourth iteration the router repairs a marker by routing again
  every net in it that has guides), but holding the other nets' guides
  back left 90 markers that no later route could clear on the first clock
  trim of release 1.1 (Release 1.1 build, Clock trim and ECO routes). Each
  ECO route therefore runs once with every guide, reports the nets that it
  moved beyond its list, and fails the stage on any router violation,
  marker or net without wires. A second detailed route in one OpenROAD
  session does not read the design again, so each round of the clock trim
  and the timing ECO, and each route, runs in a session of its own; the
  detailed-route stage's antenna repair, which has not had to act, still
  routes again in its own session. Opens are checked by the router's own
  connectivity check on the nets that it routed and by that count; there is
  no geometric open check of the project's own. The router rewrites the
  wire data of some clock nets that it does not route (2,103 in the trim's
  first round), with the same points and vias; the stage counts them apart
  and the cause is not known.
- Release 1.1: the clock trim's first route stops twice in pin access
  (DRT-1231) on scan pins with no new cell near them
  (`u_fetch.g_chunk[0].g_slice[13].slice[31]` SE,
  `u_fetch.g_kept[6].g_slice[1].slice[29]` SE,
  `u_cmd_table.g_entry[0].g_slice[3].slice[22]` SI), and the timing ECO's
  once (`u_walker.seg_mask[34]` SI). Each stop rips up that net and routes again in a new session,
  which costs a route from its first iteration. The cause is not known.
