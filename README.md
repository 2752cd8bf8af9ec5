# Bianca-VLSU

Bianca-VLSU is the indexed segment gather sequencer of a long-vector core. It takes decoded
indexed segment loads from issue, reads each operation's index vector from the vector register
file, sends one L1 data cache request per segment, collects the out-of-order responses in a
return buffer indexed by tag, regroups each block of segments by field and writes the fields back
to the register file, with precise first-fault trimming. It is one flat block, `bianca_vlsu`, in
ASAP7 at 850 MHz, with 16 two-port register-file macros and about 55,000 placed standard cells,
at TRANSPOSE_DEPTH 4. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`).

![Routed layout of A0 (run eco-a0-11)](runs/bianca_vlsu_a0_route.png)

**Status: A0 and B0 of the current RTL, with the transposer's width-change mend above the depth,
are signed off: SIGNOFF PASS, 29 checks each, in runs signoff-a0-9 (A0) and signoff-b0-8 (B0).
`signoff/pending` is empty. There is no release.**

The current RTL (commit 3d3c571) no longer stalls the transposer at a change of element width
when either operation has more fields than the depth. The bench's width-change run now also
measures nf 5 to 8 at depth 4, which take 2,000 requests in 4,000 cycles, the one half of one
width, where the earlier RTL gave 1,680 to 1,938 (`runs/width_change_wide.rst`). The earlier
change, which removed the stall for nf up to the depth, and the macros' check derates are
described in `runs/a0_width_change.rst`.

A0 (runs route-a0-4 and eco-a0-11, `make eco` on the kept machine) meets every target in the
table below. `make signoff-a0 SIGNOFF_ARGS=--record` (run signoff-a0-9) ran the project's own
scripts and then the sign-off run at two jobs, with the B0 stage beside it, and everything
passed. The sign-off run at two jobs needs more memory than the machine's 47 GB (see Open items).

B0 of the current RTL (run eco-b0-23, on A0 of run eco-a0-11) meets every B0 target in the table
below. `make signoff-b0 SIGNOFF_ARGS=--record` (run signoff-b0-8, 1 h 42 min) ran the ECO budget
check and its bad cases, the scan shift, check-layout and the views, and then the sign-off run at
two jobs, and everything passed. The B0 database was built in two parts, with the stage resumed
at its final repair once that repair could buffer a net that no driver size mends; one `make b0`
at a later commit (run eco-b0-24) rebuilt the same database byte for byte
(`runs/width_change_wide.rst`).

Release 1.0 needs both steppings to pass in one `make signoff` from a clean clone, and is not
declared (see Open items).

## RTL freeze

The RTL is frozen at commit 8fd527b, which registers the fault-counter events. Later RTL changes
need a reason from a report, a review or a failing test. The two since, both in the transposer,
follow failing width-change bench runs: commits ea9d855 and 45ce090 for nf up to the depth, and
commit 3d3c571 for nf above it. The core outline is fixed from the synthesis of the RTL before
them (46,555 standard cells at 46% starting utilization, height 1.4 times the width):

| Item | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 127.278 | 177.390 | 22,578 |
| Core | 125.118 | 175.230 | 21,924 |

## Targets and measured results

A0 rows are those of run signoff-a0-9 (`runs/signoff_a0_9_excerpts.txt`), on A0 of runs
route-a0-4 and eco-a0-11, together with the project's layout and floorplan checks in the same
`make signoff-a0`. B0 rows are those of run signoff-b0-8 (`runs/signoff_b0_8_excerpts.txt`), on
the B0 database of run eco-b0-23, with the ECO budget check in the same `make signoff-b0`. Runs are
listed in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps setup uncertainty, with the macros' check derates | setup slack +68.5 ps at SS, +240.2 at TT, +315.0 at FF | signoff-a0-9 |
| Hold, A0 | 5 ps uncertainty, every corner, both modes | +20.0 / +10.4 / +5.3 ps (SS / TT / FF); shift mode +5.3 at FF; 36 of 36 slack items pass | signoff-a0-9 |
| Max transition, A0 | 150 ps data, 100 ps clock | 0 pins over, worst 148.8 ps at SS (`rf_wr_reg[2]`); 13 of 13 electrical items pass | signoff-a0-9 |
| Input buffers | every input port buffered | 0 ports unbuffered | signoff-a0-9 |
| Clock tree | one tree, port registers within 30 ps of the mean, clock-pin slew at most 60 ps at TT | core_clk port registers within 11.7 ps of the mean at SS, clock-pin slew 17.0 ps at TT | signoff-a0-9 |
| Cells | about 48,000 (limit file: 96,000) | 46,877 synthesized, 54,471 placed and routed | route-a0-4, eco-a0-11 |
| Transposer depth | 4 to 8, nearest 48,000 cells | 4 (63,331 cells at 8, 49,583 at 4) | synth-depth{8,4}-first |
| Throughput, workload nf = 8 x 64 bits | at least 500 segments per 1,000 cycles at depth 4 | 500 | signoff-a0-9 |
| Throughput, nf = 4 | at least 1,000 segments per 1,000 cycles | 1,000 | signoff-a0-9 |
| Throughput across changes of element width | the rate of one width for full blocks: one segment a cycle with nf at most the depth, one half above it | 1,000 requests per 1,000 cycles in every case with nf at most 4; 2,000 per 4,000 cycles in every case with nf 5 to 8; the nf 4 and nf 8 mixes at the count of one width (2,856) | signoff-a0-9 |
| First request after first index beat | at most 7 cycles | 5 | signoff-a0-9 |
| Outline | die 22,577 to 22,579 um², height 1.4 x width | 22,578 um², core 1.4005 | check-layout in signoff-a0-9 |
| Utilization | 46% at the start | 48.2% at placement (check-floorplan-legal); 50.7% after routing, macros counted | signoff-a0-9 |
| SLVT share | at most 25% of cells | 0.3% (164 cells) | check-layout in signoff-a0-9 |
| Pins | west, east, north; south none | as planned | check-layout in signoff-a0-9 |
| M7 reserved for the top level | one third of the tracks, no power via in a band | bands over 33.3% of the core width, empty | check-layout in signoff-a0-9 |
| IR drop | at most 3% (release aim 2.8%) | 1.13% on VSS (7.94 mV), 1.09% on VDD, at 69.4 mW | signoff-a0-9 |
| DRC, LVS, routing | clean | `drc` 3 of 3, `lvs` 7 of 7, `routing` 6 of 6 (0 violations, 0 shorts, 0 opens) | signoff-a0-9 |
| Coverage | 90% of lines and branches | 100% (692 of 692 lines) and 100% (306 of 306 branches); 99.7% and 99.7% in signoff-a0-9, before the stall run's directed sequence of commit 66f2b8f | signoff-b0-8 |
| Mutants | 85% of all, 70% of control | 96.7% (29 of 30), 100% (20 of 20) | signoff-a0-9, signoff-b0-8 |
| RTL proof in a full run | passes | 6 of 6 items at 2 jobs | signoff-a0-9 |
| CI time | 20 minutes | 21.3 minutes from a clean clone, beside an 8-thread flow run; 25.0 minutes (1,500 s) in the landing CI of commit f68aa5a, 22.7 minutes (1,360 s) in that of commit 7dba5f9, 17.5 minutes (1,049 s) in that of commit c863dc6 and 19.3 minutes (1,157 s) in that of commit f959348 | CI measurement of commit b0e98d8; landings of f68aa5a, 7dba5f9, c863dc6 and f959348 |
| Hold, B0 | 10 ps uncertainty, every corner, both modes | +22.0 / +10.6 / +2.7 ps (SS / TT / FF); shift mode +2.7 at FF; 36 of 36 slack items pass | signoff-b0-8 |
| Setup, B0 | 850 MHz at SS, with the macros' check derates | +53.6 ps at SS, +233.5 at TT, +314.3 at FF | signoff-b0-8 |
| Max transition, B0 | 100 ps data, 100 ps clock | 0 pins over, worst 98.6 ps at SS (`l1_req_addr[50]`); 13 of 13 electrical items pass | signoff-b0-8 |
| B0 clock wiring | A0's clock-net wires kept exactly | all 871 clock nets with A0's wires and pins, 1,506 tree cells unchanged (ECO budget item 5); `routing` 6 of 6 and `drc` 3 of 3 pass | signoff-b0-8 and its ECO budget check |
| B0 ECO extent | keep clock tree, macros, pins and grid; buffers and delay cells at most 3% of A0's cell area; moves at most 1%; port-register insertion delay within 5 ps | 1,943 buffers and delay cells, 209.6 um² (2.71%); 57 instances moved (0.10%); insertion delay at the port registers core_clk -0.20 ps with spread -1.62 ps, csr_clk -0.49 ps; `frozen` 6 of 6 | signoff-b0-8 and its ECO budget check |
| IR drop, B0 | at most 3% | 1.14% on VSS (7.95 mV), 1.09% on VDD, at 69.6 mW | signoff-b0-8 |

## What is verified

- A0 of the current RTL (runs route-a0-4 and eco-a0-11): `make signoff-a0 SIGNOFF_ARGS=--record`
  (run signoff-a0-9) ran the project's own scripts on it, and all passed: `fourstate`,
  `check-floorplan-legal`, `scan-shift`, `check-layout`, `check-layout-bad`, `scan-shift-cut` and
  `views`. Its sign-off run gave SIGNOFF PASS with 29 checks passed and none failed or pending.
  Its figures are in `runs/signoff.csv`.
- B0 of the current RTL (run eco-b0-23): `make signoff-b0 SIGNOFF_ARGS=--record` (run
  signoff-b0-8, at commit f959348) ran the project's own B0 scripts on it, and all passed:
  `eco-budget` (six of six items), `eco-budget-bad`, `scan-shift`, `check-layout` and `views`. Its
  sign-off run gave SIGNOFF PASS with 29 checks passed and none failed or pending. Its figures
  are in `runs/signoff.csv`.
- Sign-off runs of earlier RTL, flow and databases are listed in `runs/runs.rst` and its
  records; none of their figures is used above.
- `make eco-budget`: the ECO budget check of B0 against A0 (`scripts/eco_budget.py`). On B0 of
  run eco-b0-23 all six items pass (run signoff-b0-8). It fails as it must on two damaged copies
  of A0 (`make eco-budget-bad`): one with a clock buffer moved and a buffer added fails item 5,
  and one with its clock root buffer resized fails items 5 and 6, item 6 at +23.14 ps on A0 of
  run eco-a0-11 (run signoff-b0-8). It also failed the B0 database of run eco-b0-1 on the
  clock-net wires (557 of 871 rewired) and the port-register spread. `make signoff-b0` runs every
  step even after a failure.
- `make function` (in CI): lock, design, the 12 bench runs, coverage and mutants.
- `make scan-shift`: a shift simulation of every scan chain of the final netlist in Icarus. It
  passes on variants `a0` and `b0` (runs signoff-a0-9 and signoff-b0-8; 16 chains of 496 or 497
  flops, no chain end on a synchronizer's first stage) and fails as it must on a copy with one chain cut and one flop held out of shift
  (`make scan-shift-cut`).
- `make check-layout`: outline, utilization, SLVT share, pin sides and the M7 bands on the final
  database, with the clock insertion delay and spread at the port registers as figures (the
  spread itself is judged by sign-off's clocks check). `make check-layout-bad` shows each item
  failing on a damaged copy.
- `make views`: the hand-off views of a stepping and their check (files present, LEF size and
  ports, Liberty ports and setup arcs, M7 bands open in the LEF). `make views-bad` shows the
  check failing on a damaged abstract.
- `make fourstate`: Icarus run of the RTL with no unknown control output after reset.
- `make model`: two Murphi models of the tag ring, outside CI (`model/murphi/README.rst`).

## Open items

`signoff/pending` lists every check that is not met, with its figure and reason.

- Memory of the sign-off run. At two jobs the sign-off run needs more than the machine's 47 GB
  on this design. Its own process grows to 27 GB during its placement check, while an RTL proof
  holds 17 to 20 GB. Runs signoff-a0-6 and signoff-a0-7 were killed by the kernel at that point,
  signoff-a0-7 with nothing else on the machine. Run signoff-a0-8 passed with a 40 GB swap file
  added to the machine, and used up to 12 GB of it with the B0 stage beside it. Run signoff-a0-9,
  with the B0 stage beside it, had 25 GB of it in use at the highest of a few readings. Run signoff-b0-7 used
  up to 5.3 GB of it (sampled every 30 s) with the B0 project checks beside it, and run
  signoff-b0-8, with nothing beside it, had all but 33 MiB of the machine's memory in use at
  its highest reading (sampled every 30 s) and up to 7,307 MiB of swap. `make signoff` needs
  such swap, or about 64 GB of memory, on a machine like this one; CI does not run it.
- The signed-off B0 database (run eco-b0-23) was built in two parts, since `make b0` at commit
  3083872 stopped in its first final repair at a net whose OR3x4 driver has no larger size, and
  `ECO_RESUME=repair_final make b0` at commit f4f4556 finished it. One `make b0` at commit
  687e29e, in a separate checkout with a copy of A0's build folder and without B0's (run
  eco-b0-24, 2 h 33 min), then gave the same `6_final.odb`, `6_final.def`, `6_final.v` and
  `6_final.sdc` byte for byte; its SPEF differs only in the date line, and its GDS only in the
  library's and the 123 structures' time stamps (`runs/width_change_wide.rst`). This was not a
  clean clone: A0 came from the kept build folder.
- One `make signoff` of both steppings from a clean clone has not been run, and by the runs' times
  it does not fit in a machine session of 8 hours: A0 took 2 h 11 min to the routed and filled
  design in runs route-a0-4 and eco-a0-11, `make b0` 2 h 33 min in run eco-b0-24, and the
  sign-off of A0 2 h 12 min (run
  signoff-a0-9, with the B0 stage beside it) and of B0 1 h 42 min (run signoff-b0-8), all at the
  thread counts named in `runs/runs.rst`. A0 and B0 of the current RTL were built and signed off
  over two sessions on a machine whose build directory was kept; a replaced machine starts
  empty.
- `signoff run --release` has not given a verdict on either stepping (run release-b0-1 was stopped
  after 16 passed checks).
- B0 held routes: with every clock net held as special wires (runs eco-b0-9 to eco-b0-16), the
  router kept the layer's spacing from them but not the corner-spacing and end-of-line rules, and
  run signoff-b0-4 failed `routing` (158 markers) and `drc` (52). Holding every clock net as an
  ordinary net (run eco-b0-17) failed too: the router changed the six root nets' wires to meet
  their rule against the rails and the blockages. The router's checker also reports 648 to 670
  markers without a clock net on each of these databases, which sign-off's routing check does not
  report. The same checker reads 585 markers of the same kinds on A0's signed-off database, six of
  them between a clock wire and a signal wire (`runs/eco_b0.rst`); they were not traced one by
  one.
- B0's hold slack at FF is +2.7 ps in both modes (run signoff-b0-8; +2.3 and +2.2 ps on the
  earlier RTL in run signoff-b0-7), on top of B0's 10 ps of uncertainty, from
  `u_tag_tracker.drain_nf_m1[2]` to a read enable of a return-buffer macro: the smallest margin of
  either stepping.
- B0 ECO budget item 1 is at 2.71% of A0's cell area against 3%. Most of B0's buffers come from
  the slow-corner transition repair: A0 has 2,973 pins over B0's 100 ps data limit at SS, and
  the B0 of the earlier RTL, from an A0 with 3,617, missed the item at 3.03% (run eco-b0-22).
- The router's checker read 561 markers on A0 of run eco-a0-9 (earlier RTL) that sign-off's `routing`
  check passes: 491 on one net only, which the traces show inside one net's merged metal, and 70
  between two nets at the layer's own spacing, whose LEF58 rules were not read one by one
  (`runs/build_time.rst`).
- Hand-off views: A0's LEF and Liberty models of run eco-a0-11 are committed in `handoff/a0` and
  compared by sign-off (`[[rebuilt]]`: 3 of 3 in run signoff-a0-9). B0's views were written and
  checked on run eco-b0-23's database in run signoff-b0-8, but are not committed, and B0's
  sign-off configuration has no `[[rebuilt]]` entries.
- One mutant survives (runs signoff-a0-9 and signoff-b0-8): it inverts the clock into the write
  clock gate of one index-queue SRAM, so that its writes land half a cycle late with the same
  address and data. No test at the ports can see that, since the design never reads an address
  in the cycle that writes it, and a bench check on the macro clock pins is refused by
  sign-off's design check, which keeps the bench outside the design.
- The width-change run counts requests at the L1 port, so a stall shows only once it has used
  up the tag ring's spare tags; a loss of one cycle in more than about 60 would not show in its
  window. The bench now has twelve runs, the most that sign-off takes.
- The retire unit's second report slot (`vlsu_retire.sv` lines 116 and 117, a report pushed
  while the one held is not taken) is reached once, by a directed sequence in the stall run that
  holds `retire_ready` low while two short operations complete. The bench cannot see how many
  reports the retire unit holds, so only coverage would show a timing change that misses it, as
  the transposer's change did before that sequence (99.7% in run signoff-a0-9).
- The width-change cases above the depth cannot tell a stall at nf = 5: there a block waits for
  the whole old block at one width too, and that wait still gives one half. The nf 4 and nf 8
  mixes allow one block (4 requests) below the count at one width, for the window's edge. The
  cases above the depth run only at depth 4, and no run measures nf 5 to 8 at depth 8. They
  make the width-change run about three quarters of the bench's simulated cycles (130,442), so
  each mutant and gate-level run repeats them.
- Icarus Verilog runs an unrolled form of the transposer's overwrite assertion (under
  `__ICARUS__`); every other tool reads the form that was synthesized. The four-state compile
  takes up to ten minutes on a loaded machine.
- The interface specification leaves two cases open: a counter read whose address is taken at
  the fourth core edge after a clearing write still returns the old count, and `STATUS` busy can
  read 0 after a flush while up to two requests or a write beat are still held on the ports.
- Weaknesses found and not yet answered: with both corners loaded, the flow's fast-corner
  figures inside the CSR clock domain carry the slow latency up to the CSR gate, so sign-off
  alone judges them, and the hold repair after global routing runs so too; the scan shift simulation is zero-delay and tests no capture cycle; the Liberty models time the
  CSR ports against `clk` with one late arc for hold and up to 31 ps of output wire delay left
  out; CI took 21.3 minutes from a clean clone of commit b0e98d8, with a second eight-thread flow
  run on the machine, 25.0 minutes in the landing CI of commit f68aa5a and 22.7 minutes in that
  of commit 7dba5f9, against the 20-minute aim; synthesis and global placement take 15 minutes of it.

## How to build and test

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: RTL checks with coverage and mutants, model tests, four-state check, and the flow through global placement with early sign-off and the floorplan and scan-chain check on its database. Cells are legalized only by detailed placement, so the count of cells inside the macro halos runs in `make signoff` (`make check-floorplan-legal`), while CI checks that no row enters a halo |
| `make bench` | Lock, design and bench checks on the RTL |
| `make place`, `make cts`, `make route`, `make final` | The flow's stages into `build/flow/` (variant `base`) |
| `make eco` | The A0 ECO stage on the routed database, then the finish and GDS of variant `a0` |
| `make b0` | The B0 ECO stage on variant `a0`, then the finish and GDS of variant `b0`; with `ECO_RESUME=repair_fast` or `ECO_RESUME=repair_final` in the environment, the stage resumes after its first route or at its first final repair, from the files that a stopped run left |
| `make views`, `make views VIEWS_VARIANT=b0` | The hand-off views of A0 or B0 into `build/views/` |
| `make route-image` | The routed layout picture of a variant for `runs/` |
| `make check-floorplan`, `make check-floorplan-legal`, `make check-layout` | The project's floorplan checks on the globally and the detail-placed database, and its layout checks |
| `make scan-shift` | Shift simulation of the final netlist's scan chains |
| `make early` | Constraints and taps on the placed database |
| `make model` | Murphi models of the tag ring (outside CI) |
| `make signoff` | Every stage to GDS, then `make signoff-a0` and `make signoff-b0`: the own scripts, the views, the ECO budget and the full sign-off run of each stepping at `SIGNOFF_JOBS` (2) jobs (`SIGNOFF_ARGS=--record` writes `runs/signoff.csv`) |

Each flow stage saves its database and is rebuilt only when the content of its inputs changes.
`build/` holds every generated file; the flow writes under `build/flow/`, sign-off under
`build/signoff/`.
