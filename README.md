# Bianca-VLSU

Bianca-VLSU is the indexed segment gather sequencer of a long-vector core. It takes decoded
indexed segment loads from issue, reads each operation's index vector from the vector register
file, sends one L1 data cache request per segment, collects the out-of-order responses in a
return buffer indexed by tag, regroups each block of segments by field and writes the fields back
to the register file, with precise first-fault trimming. It is one flat block, `bianca_vlsu`, in
ASAP7 at 850 MHz, with 16 two-port register-file macros and about 54,000 placed standard cells,
at TRANSPOSE_DEPTH 4. The specification is in `doc/` (`plan.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`).

![Routed layout of A0 (run route-a0)](runs/bianca_vlsu_a0_route.png)

**Status: not signed off.** A0 is routed to a GDS with no routing or DRC violation, and its first
complete sign-off run (signoff-a0-1, `runs/signoff_a0.rst`) leaves four items open: hold in the
shift mode on 23 `scan_en` paths, 27 pins a few picoseconds over the slew limit with an unbuffered
`scan_en` port, the RTL proof, and the workload throughput goal. The A0 ECO stage (`make eco`)
repairs the first two in its own timing, but its first run (`runs/signoff_a0.rst`) left 66 router
shorts around the new buffers, so variant `a0`, which `signoff/bianca_vlsu_a0.toml` now reads, has
not been signed off yet. The throughput goal
follows from the transposer depth. B0 has its ECO stage (`make b0`) and configuration but has not
been built.

## RTL freeze

The RTL is frozen at commit 8fd527b, which registers the fault-counter events. Later RTL changes
need a reason from a report, a review or a failing test. The core outline is fixed from that
RTL's synthesis (46,555 standard cells at 46% starting utilization, height 1.4 times the width):

| Item | Width (um) | Height (um) | Area (um²) |
|---|---|---|---|
| Die | 127.278 | 177.390 | 22,578 |
| Core | 125.118 | 175.230 | 21,924 |

## Targets and measured results

Figures of run signoff-a0-1 unless another run is named. Runs are listed in `runs/runs.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 850 MHz (1,176 ps) at SS, 5% OCV, 35 ps setup uncertainty | setup slack +37.8 ps at SS, +201.1 at TT, +292.5 at FF | signoff-a0-1, fbf6abb |
| Hold, A0 | 5 ps uncertainty, every corner, both modes | func +18.0 / +9.3 / +3.3 ps (SS / TT / FF); shift -40.2 ps at SS on 23 `scan_en` paths | signoff-a0-1, fbf6abb |
| Max transition, A0 | 150 ps data, 100 ps clock | 27 pins over at SS, worst 158.6 ps | signoff-a0-1, fbf6abb |
| Clock tree | one tree, port registers within 30 ps of the mean, clock-pin slew at most 60 ps at TT | clocks check passes | signoff-a0-1, fbf6abb |
| Cells | about 48,000 (limit file: 96,000) | 46,555 synthesized, 54,060 placed | signoff-a0-1, fbf6abb |
| Transposer depth | 4 to 8, nearest 48,000 cells | 4 (63,331 cells at 8, 49,583 at 4) | synth-depth{8,4}-first |
| Throughput, workload nf = 8 x 64 bits | 1,000 segments per 1,000 cycles | 500 (depth 4 halves it, see `runs/depth_choice.rst`) | signoff-a0-1, fbf6abb |
| Throughput, nf = 4 | one segment a cycle | 1,000 | signoff-a0-1, fbf6abb |
| First request after first index beat | at most 7 cycles | 5 | signoff-a0-1, fbf6abb |
| Starting utilization, outline | 46%, height 1.4 x width | 46.0%, 1.4005; 51.0% after routing | place-a0, signoff-a0-1 |
| SLVT share | at most 25% of cells | 0.2% (112 cells) | check-layout on route-a0 |
| Pins | west, east, north; south none | as planned | check-layout on route-a0 |
| M7 reserved for the top level | one third of the tracks, no power via in a band | bands over 33.3% of the core width, empty | check-layout on route-a0 |
| IR drop | at most 3% | 2.96% (20.7 mV) at 69.0 mW | signoff-a0-1, fbf6abb |
| DRC, LVS, routing | clean | 0 DRC, LVS passes, 0 router violations | signoff-a0-1, fbf6abb |
| Coverage | 90% of lines and branches | 100% and 100% | signoff-a0-1, fbf6abb |
| A0 ECO stage | shift hold, slew, `scan_en` port buffer | own timing: setup +38.0 ps, hold +18.6 / +5.4 ps (SS / FF), no slew miss; 66 router shorts left | eco-a0-1, f54b810 |
| B0 ECO | hold 10 ps, transition 100 ps | not built yet | |

## What is verified

- `signoff run signoff/bianca_vlsu_a0.toml` in full (run signoff-a0-1): every check except slack,
  electrical, rtl and goals passes. `signoff/pending` lists what is open, with its figure.
- `make function` (in CI): lock, design, the 11 bench runs, coverage and mutants. In run
  signoff-a0-1, 27 of 30 mutants and 20 of 20 control mutants were caught.
- `make scan-shift`: a shift simulation of every scan chain of the final netlist in Icarus. It
  passes on run route-a0 (16 chains of 496 or 497 flops, no chain end on a synchronizer's first
  stage) and fails as it must on a copy with one chain cut and one flop held out of shift
  (`make scan-shift-cut`).
- `make check-layout`: outline, utilization, SLVT share, pin sides and the M7 bands on the final
  database, with the clock insertion delay and spread at the port registers as figures (the
  spread itself is judged by sign-off's clocks check). `make check-layout-bad` shows each item
  failing on a damaged copy.
- `make fourstate`: Icarus run of the RTL with no unknown control output after reset.
- `make model`: two Murphi models of the tag ring, outside CI (`model/murphi/README.rst`).

## Open items

`signoff/pending` lists every check that is not met, with its figure and reason.

- The workload throughput goal is 500 against 1,000 at depth 4 (`runs/depth_choice.rst`).
- The shift-mode hold, the slew and the `scan_en` port buffer are repaired in the A0 ECO stage's
  own timing, but its incremental route left 66 shorts, so variant `a0` waits for a clean route
  and a sign-off run.
- The RTL proof has not finished: its Yosys read of the flat RTL took over 15 minutes and about
  19 GB. `patience = 3` is set in both configurations.
- B0 is not built, and no hand-off views (abstract LEF, Liberty) are written.
- Weaknesses found and not yet answered: the flow repairs hold with `scan_en` held at 0, so only
  the ECO stage repairs the shift paths; with both corners loaded, the flow's fast-corner
  figures inside the CSR clock domain carry the slow latency up to the CSR gate, so sign-off
  alone judges them; IR drop is 2.96% against a 3% limit, so the ECO's extra cells leave little
  room; the scan shift simulation is zero-delay and tests no capture cycle; CI takes over 30
  minutes against the 20-minute aim, since it places the design.

## How to build and test

Tools needed: the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog, Python 3 with pytest, and Debian's `rumur` for `make model`.

| Command | What it does |
|---|---|
| `bash .ci/run` | The CI test command: RTL checks with coverage and mutants, model tests, four-state check, flow through placement, floorplan, scan and layout checks, early sign-off |
| `make bench` | Lock, design and bench checks on the RTL |
| `make place`, `make cts`, `make route`, `make final` | The flow's stages into `build/flow/` (variant `base`) |
| `make eco` | The A0 ECO stage on the routed database, then the finish and GDS of variant `a0` |
| `make check-floorplan`, `make check-layout` | The project's floorplan and layout checks |
| `make scan-shift` | Shift simulation of the final netlist's scan chains |
| `make early` | Constraints and taps on the placed database |
| `make model` | Murphi models of the tag ring (outside CI) |
| `make signoff` | Every stage to GDS, the own scripts and the full sign-off run |

Each flow stage saves its database and is rebuilt only when the content of its inputs changes.
`build/` holds every generated file; the flow writes under `build/flow/`, sign-off under
`build/signoff/`.
