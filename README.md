# Bianca-VLSU

Bianca-VLSU is the indexed segment gather sequencer of a long-vector core. It takes decoded
indexed segment loads from issue, reads each operation's index vector from the vector register
file, sends one L1 data cache request per segment, collects the out-of-order responses in a
return buffer indexed by tag, regroups each block of segments by field and writes the fields back
to the register file, with precise first-fault trimming. It is one flat block, `bianca_vlsu`, in
ASAP7 at 850 MHz, with 16 two-port register-file macros and about 50,000 standard cells, at
TRANSPOSE_DEPTH 4. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`).

![Placed layout at depth 4 (run place-depth4)](runs/bianca_vlsu_a0_place.png)

**Status: not signed off.** The design is placed with setup met at the slow corner before the
clock tree. The first clock tree run failed in hold repair (runs/cts_depth4.rst). Routing, GDS,
the B0 ECO and a full sign-off run have not been made yet, and no hand-off view exists.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps setup uncertainty | WNS +8.4 ps, TNS 0, ideal clocks | place-depth4 |
| Cells | about 48,000 (limit file: 96,000) | 49,718 placed, 46,392 synthesized | place-depth4 |
| Transposer depth | 4 to 8, nearest 48,000 cells | 4 (63,331 cells at 8, 49,583 at 4) | synth-depth{8,4}-first |
| Throughput, workload nf = 8 x 64 bits | 1,000 segments per 1,000 cycles | 500 (depth 4 halves it, see runs/depth_choice.rst) | bench, 2ffb192 |
| Throughput, nf = 4 | one segment a cycle | 1000 | bench, 2ffb192 |
| First request after first index beat | at most 7 cycles | 5 | bench, 2ffb192 |
| Starting utilization, outline | 46%, height 1.4 x width | core 125.06 x 175.23 um (1.401), 47.9% after placement | place-depth4 |
| SLVT share | at most 25% of cells | 0.1% (34 cells) | place-depth4 |
| Pins | west, east, north; south none | as planned, checked | place-depth4 |
| M7 reserved for the top level | one third of the tracks | bands over 33.3% of the core width | place-depth4 |
| Hold at FF, 5 ps uncertainty | met | -329 ps, worst over the slow and fast corners after the first clock tree; repair failed | cts-depth4 |
| Max transition, IR drop, DRC, LVS | see `doc/plan.rst` | not run | |
| B0 ECO | hold 10 ps, transition 100 ps | not run | |

## What is verified

- `signoff run signoff/bianca_vlsu_a0.toml --only lock,design,bench,coverage,mutants`: every
  check passes (11 bench runs; in the last CI draw 28 of 30 mutants and 20 of 20 control mutants
  were caught). Of the two survivors, one (a bit of the destination of a report waiting on the
  retire port) is now caught by the hazards run, shown by rerunning that run against the mutant;
  the other, a clock inverted at one macro write gate, writes the same data half a cycle early
  and changes no port in a zero-delay simulation. Coverage was run but is not yet in CI.
- `make model`: two Murphi models of the tag ring (port messages, and the tag tracker pipeline
  cycle by cycle) pass at four tags and two operation slots, and a seeded R9 fault is caught. They
  run outside CI; `model/murphi/README.rst` says what they leave out.
- `make fourstate`: Icarus run of the RTL with no unknown control output after reset.
- `make check-floorplan` and `signoff run ... --early` on the placed database (lock, placement,
  sdc, constrained and exceptions pass; run place-depth4).
- The scan shift simulation (`make scan-shift`) is written and tested on small netlists only,
  because the chains of the full design have not been simulated yet.

## Open items

`signoff/pending` lists every check that is not met, with its figure. In short: the workload
throughput goal is 500 against 1,000 at depth 4, and every check that needs a routed database is
not run yet.

## How to build and test

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus
Verilog, Python 3 with pytest, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: bench and mutants, model tests, four-state check, flow through placement, floorplan check, early sign-off (36 minutes on 15 cores) |
| `make bench` | Lock, design and bench checks on the RTL |
| `make place` | Synthesis, floorplan and placement into `build/flow/` |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make early` | Constraints and taps on the placed database |
| `make model` | Murphi models of the tag ring (outside CI) |
| `make signoff` | Every stage to GDS, the own scripts and the full sign-off run (not yet complete) |

`build/` holds every generated file; the flow writes under `build/flow/`, sign-off under
`build/signoff/`.
