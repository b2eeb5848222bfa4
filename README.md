# Jocote-NCE, release 1.0

Jocote-NCE is the NVMe Copy and Dataset Management (deallocate) offload
engine of the DPU's storage-emulation tile. It takes 64-byte submission
entries, reads each command's range list from host memory over AXI4, splits
the ranges into backend requests of at most 4 KiB, moves Copy data through a
32 KiB staging buffer and posts one completion per command. It is one flat
ASAP7 block at 1.0 GHz with 20 SRAM macros, taken from SystemVerilog through
ORFS synthesis and the project's own Tcl stages.

![Routed layout, M2 to M7](runs/route/layout.png)

## Status

Release 1.0, signed off: `signoff run signoff/jocote_nce.toml --release`
ends SIGNOFF PASS (31 passed; not applicable: frozen, antenna, levels) on
the final database built from commit 4113720, and every project check
passes on it, the final clock report among them. The release notes
(Jocote-NCE release 1.0, under doc/) give the run, the hand-off views with
their sums and the known limitations; the integration notes (Jocote-NCE
integration notes) are for the engineer who places the block.

Closed: every target of the specification in the table below, at SS, TT
and FF, with nothing in signoff/pending. The closure pass
(Closure on the frozen outline, under runs/) met the insertion window and skew on extracted
parasitics (0 of 15,412 clock pins outside 270 to 350 ps), IR drop, the
deck, port timing and slew; its route repair stage routed again the two
nets that sign-off had named after the ECO routes (one open clock net, one
gated clock net 64 nm from a wide clock-rule wire on M6). Open: nothing in
the pending list; the known limitations below stand. The RTL has not
changed since its freeze (Jocote-NCE specification, RTL freeze).

"Sign-off" in the table is the release run on commit 4113720's final
database (`make -j4 signoff NUM_CORES=14` for the project's checks and
views, then `signoff run signoff/jocote_nce.toml -j 14 --release`); a second
full run with `--record` wrote runs/signoff.csv from the same database.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Copy rate | at least 500 beats in and 500 out per 1000 cycles | 871 in, 874 out | bench `workload`, sign-off |
| Deallocate rate | at least 1000 requests per 1000 cycles | 1000 (64-, 65- and 256-range lists) | bench `workload`, sign-off |
| Completion latency | at most 7 cycles | 6 | bench `latency`, sign-off |
| Command slots | 8 to 24 | 8, nearest the planned 50,000 cells | Trial synthesis and the choice of NUM_CMDS |
| Cells | about 50,000 (ceiling 100,000) | 61,281 at synthesis; 86,215 routed, taps included | sign-off, `make area-report` |
| Outline | fixed at RTL freeze, 49,935 to 50,945 um2 | 265.734 x 189.810 um (50,439 um2), 53.7% | `make check-floorplan-final` |
| Setup | WNS >= 0 in every mode and corner | +5.0 ps (SS), +118.4 ps (TT), +174.7 ps (FF), both modes | sign-off |
| Hold | >= 0 in every mode and corner | +6.0 ps (SS), +7.6 ps (TT), +3.8 ps (FF), both modes | sign-off |
| Slew | at most 320 ps | no violation at any corner | sign-off |
| Routing | no overflow, no marker | 0 overflow, 0 router markers; sign-off's routing check passes (6 of 6) | sign-off; Closure on the frozen outline |
| Insertion delay | 270 to 350 ps at every flop and SRAM clock pin | core_clk early 270.6 to 303.6, late 312.8 to 348.7 ps; ctrl_clk early 272.7 to 288.7, late 316.5 to 334.2 ps; 0 pins outside (extracted, SS) | `make clock-report-final` |
| Skew | at most 80 ps per domain | 78.2 ps (core_clk), 61.5 ps (ctrl_clk), extracted | `make clock-report-final` |
| Hold buffers | at most 10% of standard-cell area | 6.87% | `make hold-buffers` |
| SLVT share | at most 25% of cells | 8.27% | `make vt-mix` |
| Static IR drop | at most 3% per rail | 0.68% (VDD), 0.87% (VSS) | sign-off |
| DRC | no error beyond a stock block's | none in the sampled windows (103 of 513) | sign-off |
| LVS | every pin on its net | passes (7 of 7); metal traced to cell pins, the kit has no device deck | sign-off |
| Equivalence | final netlist equal to the synthesized one and the RTL | passes; 8 of 49,113 RTL points on random cycles | sign-off |
| Scan | 16 chains, each in one domain | 16 chains shift on the final netlist | `make scan-shift` |
| Reset | no unknown control output after reset | 0 of 17 | `make reset-xcheck` |
| Power | reported | 127.0 mW on the workload's activity (SRAM power estimated) | sign-off |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.3% of branches | sign-off |
| Planted faults | each caught | 8 of 8 | sign-off |
| Hand-off views | rebuild equal to the committed ones | 8 of 8 equal; models within 1.3 ps of flat timing | sign-off, `make handoff` |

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
| doc/ | Specification, interface, design review |
| runs/ | Table of runs and a record of each run that decided something |
| formal/ | Formal proofs of properties that the bench cannot reach |
| handoff/ | Hand-off views for chip integration (generated by `make handoff-update`) |
| tests/cases/ | Inputs the project's checks read, and planted faults |

## Tools

The build needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus
Verilog, KLayout, GNU make and Python 3. Sign-off is the `signoff` command installed on the machine; the
project configures it in signoff/ and does not wrap or copy it.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make synth`, `make place`, `make cts`, `make route`, `make clock-trim`, `make timing-eco`, `make final` | Flow stages; each writes a database under build/jocote_nce/. The clock trim and the timing ECO work on the routed database with extracted parasitics and route only the nets they change; the route repair stage (`5_6_route_check`) routes the nets listed in flow/reroute_nets.txt again from fresh guides |
| `make clock-report`, `make clock-report-final`, `make clock-report-corners`, `make own-checks` | Insertion delay by endpoint group after the tree and on extracted parasitics (SS judged, TT and FF for information); hold-buffer area, SLVT share, scan shift and four-state reset checks |
| `make clock-correlation` | The tree stage's clock arrivals against extraction of the routed tree, by endpoint group |
| `make handoff`, `make handoff-update` | Hand-off views from the final database (Jocote-NCE integration notes, Views); the second copies the small ones into handoff/ |
| `make release-views` | Sizes and SHA-256 sums of the large hand-off views, the table of the release notes (Jocote-NCE release 1.0, Views) |
| `make check-floorplan-final`, `make area-report`, `make picture-final` | Outline, utilization, pins, layers and chains on the final database; areas by kind; picture of the routed GDS |
| `make check-floorplan` | Holds the placed database and the flow settings to the floorplan and scan targets |
| `make signoff` | Rebuilds everything to the final database and runs the project's checks and the full sign-off |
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
- Two mutants survive the bench (29 of 30 and 19 of 20 are caught, against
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
- Only R0 keeps every pin of the block on its routing track; a mirrored
  copy has its M4 and M6 (or M5 and M7) pins 8 nm off one set of tracks
  (Jocote-NCE integration notes, Placement).
- The insertion window is met with little to spare: the earliest
  `core_clk` pin is 0.6 ps above 270 ps and the latest 1.3 ps below 350 ps
  (SS, extracted). Four clock gates with no free row space beside them were
  slowed in place by taking the regular-Vt flavour of the same cell.
- The clock rule's wires on M6 and M7 are three times the minimum width
  with twice the minimum spacing (64 nm), but the technology LEF asks 72 nm
  beside a wire wider than 33 nm, and the router holds neighbours to the
  rule's spacing. After the clock trim one gated clock net ran 64 nm from
  such a wire; the route repair stage routed it again under a rule of its
  own with 72 nm spacing on M6 and M7. A clock rule with that spacing would
  remove the cause, and needs a new tree and route.
- The detailed router's repair passes in the ECO stages reroute nets that
  the stages did not ask for (884 in the timing ECO). One of them came back
  open on the second closure build. The route repair stage routes the nets
  that sign-off named again from fresh guides (flow/reroute_nets.txt, each
  with its finding), and its own route changed 75 nets more; the other
  rerouted nets rely on sign-off's LVS, routing and parasitics checks, which
  pass on the final database.
