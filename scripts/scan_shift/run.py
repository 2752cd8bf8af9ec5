#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist."""

import argparse
import glob
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import liberty  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]
RESULTS = ROOT / "build" / "flow" / "results" / "asap7" / "bianca_vlsu" / "base"
FINAL = ["6_final.v", "6_final.odb"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


class CheckError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


# Netlist

# Physical-only masters (taps, fillers, decaps) carry no signal pin and are left out
WRITE_NETLIST = """read_db {database}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signal 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        set signal 1
      }}
    }}
    if {{!$signal}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {verilog}
"""


def find_netlist(path, build):
    """The Verilog netlist to check: a .v as given, else written from a database. A results
    folder stands for its final netlist."""
    if path.is_dir():
        candidates = [path / name for name in FINAL if (path / name).exists()]
        if not candidates:
            raise CheckError(f"no final netlist in {path} (neither {' nor '.join(FINAL)} exists): "
                             "run the flow to the end, or name a stitched netlist or database")
        path = candidates[0]
    if not path.exists():
        raise CheckError(f"{path} does not exist")
    if path.suffix != ".odb":
        return path

    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH, so the database cannot be written as Verilog")
    verilog = build / (path.stem + ".v")
    verilog.unlink(missing_ok=True)
    script = build / "write_netlist.tcl"
    script.write_text(WRITE_NETLIST.format(database=path, verilog=verilog))
    print(f"write {verilog.name} from {path}", flush=True)
    done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                          capture_output=True, text=True, timeout=900)
    (build / "write_netlist.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not verilog.exists():
        raise CheckError(f"openroad could not write {verilog}, see write_netlist.log")
    return verilog


def pick_top(modules, name):
    if name:
        if name not in modules:
            raise CheckError(f"no module {name} in the netlist")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise CheckError(f"{len(tops)} top modules; name one with --top")
    return tops[0]


# Cell models

def liberty_files(cell_names, liberty_dir, corner):
    flavours = set()
    for name in cell_names:
        suffix = name.rsplit("_", 1)[-1]
        if name.endswith(f"_ASAP7_75t_{suffix}") and suffix in FLAVOURS:
            flavours.add(FLAVOURS[suffix])
    files = []
    for flavour in sorted(flavours):
        found = sorted(glob.glob(str(liberty_dir / f"asap7sc7p5t_*_{flavour}_{corner}_nldm_*.lib*")))
        files += [path for path in found if "FAKE" not in path]
    return files


def icg_model(cell):
    if cell.clock_gate != "latch_posedge_precontrol" or set(cell.pins) != {"CLK", "ENA", "SE", "GCLK"}:
        raise CheckError(f"{cell.name}: clock gate of an unexpected kind ({cell.clock_gate})")
    return f"""module {cell.name} (input CLK, input ENA, input SE, output GCLK);
  reg iq;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      iq = ENA | SE;
    else if (CLK !== 1'b1 && iq !== (ENA | SE))
      iq = 1'bx;
  assign GCLK = CLK & iq;
endmodule
"""


def latch_model(cell):
    latch = cell.latch
    pins = ", ".join(f"{direction} {pin}" for pin, direction in cell.pins.items())
    outputs = []
    for pin in cell.outputs():
        function = cell.functions[pin].strip()
        if function == latch["state"]:
            outputs.append(f"  assign {pin} = state;")
        elif function == latch["inverse"]:
            outputs.append(f"  assign {pin} = ~state;")
        else:
            raise CheckError(f"{cell.name}: output {pin} = {function} is not the latch state")
    enable = latch["enable"].strip()
    active = "1'b0" if enable.startswith("!") else "1'b1"
    enable_pin = enable.lstrip("!").strip()
    data = latch["data_in"].strip()
    if enable_pin not in cell.pins or data not in cell.pins:
        raise CheckError(f"{cell.name}: latch enable {enable} or data {data} is not a plain pin")
    body = "\n".join(outputs)
    return f"""module {cell.name} ({pins});
  reg state;
  always @({enable_pin} or {data})
    if ({enable_pin} === {active})
      state = {data};
    else if ({enable_pin} !== ~{active} && state !== {data})
      state = 1'bx;
{body}
endmodule
"""


def write_models(top, cells, build, results):
    """Cell models: Yosys's from Liberty for logic and flops, own ones for clock gates and latches."""
    used = sorted({instance.cell for instance in top.instances})
    from_liberty = [name for name in used if name in cells
                    and cells[name].clock_gate is None and cells[name].latch is None]
    own = [icg_model(cells[name]) for name in used if name in cells and cells[name].clock_gate]
    own += [latch_model(cells[name]) for name in used if name in cells and cells[name].latch]

    # A macro takes the project's model; a cell without any pin in use gets an empty shell
    models = []
    for name in used:
        if name in cells:
            continue
        model = ROOT / "rtl" / "macros" / f"{name}.sv"
        if model.exists():
            models.append(model)
            continue
        connected = [instance for instance in top.instances if instance.cell == name
                     and any(net.strip() for net in instance.pins.values())]
        if connected:
            raise CheckError(f"no model for cell {name}")
        own.append(f"module {name} ();\nendmodule\n")

    own_path = build / "own_cells.v"
    own_path.write_text("// Own models of clock gates, latches and physical cells\n\n" + "\n".join(own))
    models.append(own_path)

    if from_liberty:
        if shutil.which("yosys") is None:
            raise CheckError("yosys is not on PATH")
        library_path = build / "liberty_cells.v"
        files = sorted({str(cells[name].source) for name in from_liberty})
        script = [f"read_liberty -ignore_miss_func {path}" for path in files]
        script.append("select " + " ".join(from_liberty))
        script.append(f"write_verilog -noattr -selected {library_path}")
        (build / "liberty_cells.ys").write_text("\n".join(script) + "\n")
        done = subprocess.run(["yosys", "-q", "-s", str(build / "liberty_cells.ys")],
                              capture_output=True, text=True, timeout=600)
        (build / "liberty_cells.log").write_text(done.stdout + done.stderr)
        if done.returncode != 0 or not library_path.exists():
            raise CheckError("yosys could not write the cell models, see liberty_cells.log")
        models.append(library_path)
    results.item("models", True, f"{len(from_liberty)} cells from Liberty, {len(own)} own, "
                 f"{len(models) - 1 - bool(from_liberty)} macro models")
    return models


# Chains

class Graph:
    """Connectivity of the top module, with assigned nets merged."""

    def __init__(self, top, cells):
        self.top = top
        self.cells = cells
        self.parent = {}
        for left, right in top.aliases:
            if left and right:
                self.union(left, right)
        self.loads = {}
        for instance in top.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, expression in instance.pins.items():
                net = netlist.net_name(expression)
                if net is not None and cell.pins.get(pin) == "input":
                    self.loads.setdefault(self.find(net), []).append((instance, pin))
        self.outputs = {}
        for bit in top.port_bits("output"):
            if bit.startswith("scan_out["):
                self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def union(self, first, second):
        self.parent[self.find(first)] = self.find(second)


SCAN_POLARITY = {}


def scan_polarity(cell):
    """Inversion from SI to each output of a scan flop with SE high, or None for any other cell."""
    if cell.name not in SCAN_POLARITY:
        SCAN_POLARITY[cell.name] = flop_polarity(cell)
    return SCAN_POLARITY[cell.name]


def flop_polarity(cell):
    if cell.ff is None or "SI" not in cell.pins or "SE" not in cell.pins:
        return None
    found = {}
    for output in cell.outputs():
        try:
            found[output] = liberty.polarity(cell, output, "SI", {"SE": 1})
        except (ValueError, KeyError) as error:
            raise CheckError(f"{cell.name}: {error}")
    return found


BUFFER_POLARITY = {}


def buffer_polarity(cell):
    """Inversion of a one-input, one-output logic cell, or None for any other cell."""
    if cell.name not in BUFFER_POLARITY:
        BUFFER_POLARITY[cell.name] = gate_polarity(cell)
    return BUFFER_POLARITY[cell.name]


def gate_polarity(cell):
    if cell.sequential() or cell.clock_gate or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
        return None
    output = cell.outputs()[0]
    if output not in cell.functions:
        return None
    return liberty.polarity(cell, output, cell.inputs()[0], {})


def follow(graph, net, parity, target="SI", depth=0):
    """Ends reached from a net through buffers and inverters, at a scan flop's target pin or
    a scan output: (kind, object, parity) each."""
    ends = []
    root = graph.find(net)
    for bit in graph.outputs.get(root, []):
        ends.append(("port", bit, parity))
    for instance, pin in graph.loads.get(root, []):
        cell = graph.cells[instance.cell]
        if pin == target and scan_polarity(cell):
            ends.append(("flop", instance, parity))
            continue
        inversion = buffer_polarity(cell)
        if inversion is None or depth > 64:
            continue
        output_net = netlist.net_name(instance.pins.get(cell.outputs()[0], ""))
        if output_net is not None:
            ends += follow(graph, output_net, parity ^ inversion, target, depth + 1)
    return ends


def trace_chain(graph, index):
    """Flops of chain index in order, and the parity from scan_in to scan_out."""
    flops = []
    seen = set()
    net = f"scan_in[{index}]"
    parity = 0
    while True:
        ends = follow(graph, net, parity)
        if not ends:
            where = flops[-1].name if flops else net
            raise CheckError(f"chain stops after {where}: no SI pin or scan_out port is reached")
        if len(ends) > 1:
            names = ", ".join(end[1] if end[0] == "port" else end[1].name for end in ends[:4])
            raise CheckError(f"chain forks after {flops[-1].name if flops else net} into {names}")
        kind, target, parity = ends[0]
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise CheckError(f"chain ends at {target}")
            return flops, parity
        if target.name in seen:
            raise CheckError(f"chain loops back to {target.name}")
        seen.add(target.name)
        flops.append(target)

        # Go on from the output that reaches the next SI or the scan output
        polarities = scan_polarity(graph.cells[target.cell])
        onward = []
        for output, inversion in polarities.items():
            output_net = netlist.net_name(target.pins.get(output, ""))
            if inversion is None or output_net is None:
                continue
            if follow(graph, output_net, 0):
                onward.append((output_net, parity ^ inversion))
        if not onward:
            raise CheckError(f"chain stops after {target.name}: no SI pin or scan_out port is reached")
        if len(onward) > 1:
            raise CheckError(f"{target.name}: {len(onward)} outputs lead on, not one")
        net, parity = onward[0]


def first_stages(graph, port):
    """Synchronizer first stages on an input port: flops whose D the port reaches through
    buffers and inverters, and whose own output reaches another flop's D the same way."""
    if port not in graph.top.ports or graph.top.ports[port] != "input":
        raise CheckError(f"the top has no input {port}")
    stages = []
    for kind, flop, _ in follow(graph, port, 0, "D"):
        if kind != "flop":
            continue
        cell = graph.cells[flop.cell]
        seconds = []
        for output in cell.outputs():
            output_net = netlist.net_name(flop.pins.get(output, ""))
            if output_net is not None:
                seconds += [end[1] for end in follow(graph, output_net, 0, "D") if end[0] == "flop"]
        if seconds:
            stages.append((flop, seconds))
    return stages


# Patterns

def patterns(chains, longest):
    """Per chain and cycle, the bit driven into scan_in: alternating for the longest chain,
    then a single one at an offset of the chain's own, then zeros that bring it all out."""
    streams = []
    for chain in range(chains):
        alternating = [(cycle + chain) & 1 for cycle in range(longest)]
        marker = [0] * (chains + 2)
        marker[chain + 1] = 1
        streams.append(alternating + marker + [0] * (longest + 1))
    return streams


def measure(seen, sent, longest):
    """Delay and inversion from scan_in to scan_out that explain every bit seen, or None.

    seen[cycle] is sampled after cycle rising edges, so a chain of n flops shows sent[cycle - n].
    Any delay up to longest + 1 keeps the marker and the closing zeros inside the compared
    window, so at most one delay and inversion can match."""
    inverse = sent.translate(str.maketrans("01", "10"))
    for delay in range(longest + 2):
        window = seen[delay:]
        for parity, expected in ((0, sent), (1, inverse)):
            if window == expected[:len(window)]:
                return delay, parity
    return None


def write_bench(top, clock, scan_enable, chains, cycles, build, period_ns):
    inputs = {}
    for port, direction in top.ports.items():
        if direction == "input":
            inputs[port] = top.widths.get(port)
    for required in (clock, scan_enable, "scan_in"):
        if required not in inputs:
            raise CheckError(f"the top has no input {required}")
    if "scan_out" not in top.ports or top.ports["scan_out"] != "output":
        raise CheckError("the top has no output scan_out")

    # Hold every other input low
    connections = [f"    .{clock}(clk)", f"    .{scan_enable}(1'b1)",
                   "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    for port, width in inputs.items():
        if port in (clock, scan_enable, "scan_in"):
            continue
        size = 1 if width is None else width[1] - width[0] + 1
        connections.append(f"    .{port}({size}'d0)")
    ports = ",\n".join(connections)

    # Drive scan_in at the falling edge and sample scan_out a quarter period later, well
    # away from the rising edge, so that the sample never races the flops
    bench = build / "scan_shift_tb.v"
    bench.write_text(f"""// Scan shift bench

`timescale 1ns / 1ps

module scan_shift_tb;
  reg clk = 1'b0;
  reg [{chains - 1}:0] scan_in = {chains}'d0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] stream [0:{cycles - 1}];
  integer cycle;

  {top.name} dut (
{ports}
  );

  always #({period_ns / 2}) clk = ~clk;

  initial begin
    $readmemb("{build / 'stream.mem'}", stream);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stream[cycle];
      #({period_ns / 4});
      $display("O %0d %b", cycle, scan_out);
      if (cycle % 200 == 199) $display("shifted %0d of {cycles} cycles", cycle + 1);
      #({3 * period_ns / 4});
    end
    $display("DONE");
    $finish;
  end
endmodule
""")
    return bench


def simulate(sources, build, timeout):
    image = build / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)] + [str(path) for path in sources]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    print(f"compile {len(sources)} files", flush=True)
    done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    (build / "compile.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not image.exists():
        tail = (done.stdout + done.stderr).strip().splitlines()[-5:]
        raise CheckError("iverilog failed: " + " | ".join(tail))

    observed = {}
    finished = False
    start = time.monotonic()
    with open(build / "run.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("O "):
                _, cycle, bits = line.split()
                observed[int(cycle)] = bits
            elif line.startswith("DONE"):
                finished = True
            else:
                print("    " + line.rstrip(), flush=True)
            if time.monotonic() - start > timeout:
                process.kill()
                raise CheckError(f"simulation timed out after {timeout} s")
        process.wait()
    if not finished or process.returncode != 0:
        raise CheckError(f"simulation ended early (vvp exit {process.returncode}), see run.log")
    return observed


# Checks

def check_chain(results, index, entry, seen, sent, longest):
    """Compare scan_out with scan_in, delayed by the traced length and inverted by its parity."""
    found = measure(seen, sent, longest) if seen else None
    shifted = "no delay of scan_in explains scan_out"
    if found:
        delay, parity = found
        shifted = f"scan_out follows scan_in {plural(delay, 'cycle')} later, {'inverted' if parity else 'not inverted'}"
    if isinstance(entry, str):
        results.item(f"chain {index}", False, f"{entry}; {shifted}")
        return

    flops, parity = entry
    length = len(flops)
    if found == (length, parity):
        results.item(f"chain {index}", True, f"{plural(length, 'flop')}, {'inverting' if parity else 'not inverting'}, "
                     f"{len(seen) - length} bits at scan_out as sent")
        return
    wrong = [cycle for cycle in range(length, len(sent))
             if cycle >= len(seen) or seen[cycle] != str(int(sent[cycle - length]) ^ parity)]
    detail = f"traced {plural(length, 'flop')}, but {shifted}"
    if wrong:
        cycle = wrong[0]
        got = seen[cycle] if cycle < len(seen) else "?"
        want = int(sent[cycle - length]) ^ parity
        detail += f"; {len(wrong)} of {len(sent) - length} bits wrong, first in cycle {cycle} ({got}, expected {want})"
    results.item(f"chain {index}", False, detail)


def check_synchronizers(results, graph, chains, ports):
    """No synchronizer first stage may sit at either end of a chain."""
    where = {}
    for index, entry in chains.items():
        if isinstance(entry, tuple):
            for position, flop in enumerate(entry[0]):
                where[flop.name] = (index, position + 1, len(entry[0]))
    problems = []
    found = []
    for port in ports:
        try:
            stages = first_stages(graph, port)
        except CheckError as error:
            problems.append(str(error))
            continue
        if not stages:
            problems.append(f"no synchronizer first stage found on {port}")
        for flop, seconds in stages:
            if flop.name not in where:
                problems.append(f"{flop.name} ({port}) is in no chain")
                continue
            chain, position, length = where[flop.name]
            print(f"synchronizer on {port}: first stage {flop.name}, second {seconds[0].name}"
                  + (f" and {len(seconds) - 1} more" if len(seconds) > 1 else "")
                  + f", chain {chain} position {position} of {length}", flush=True)
            found.append(flop.name)
            if position in (1, length):
                end = "first" if position == 1 else "last"
                problems.append(f"{flop.name} ({port}) is the {end} flop of chain {chain}")
    if problems:
        results.item("synchronizers", False, "; ".join(problems))
    elif not ports:
        results.item("synchronizers", True, "no synchronizer input named")
    else:
        results.item("synchronizers", True, f"{plural(len(found), 'first stage')} on {', '.join(ports)}, "
                     "none at a chain end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", type=Path, default=RESULTS,
                        help="stitched netlist (.v or .odb), or a flow results folder for its final netlist")
    parser.add_argument("--top", help="top module (default: the one no other module instantiates)")
    parser.add_argument("--chains", type=int, default=16, help="number of scan chains")
    parser.add_argument("--max-spread", type=int, default=1, help="longest minus shortest chain allowed")
    parser.add_argument("--synchronized", default="csr_rst_n,rst_n",
                        help="inputs whose synchronizer first stage must not end a chain (comma separated)")
    parser.add_argument("--clock", default="clk", help="clock input")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable input")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--corner", default="TT", help="Liberty corner of the cell functions")
    parser.add_argument("--period-ns", type=float, default=10.0, help="shift clock period")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "verif" / "scan_shift")
    parser.add_argument("--timeout", type=int, default=3600, help="time-out of each tool in seconds")
    args = parser.parse_args()

    started = time.monotonic()
    results = Results()
    args.build.mkdir(parents=True, exist_ok=True)
    build = args.build.resolve()
    try:
        path = find_netlist(args.netlist.resolve(), build)
        print(f"read {path}", flush=True)
        top = pick_top(netlist.read_modules(path), args.top)
        used = {instance.cell for instance in top.instances}
        files = liberty_files(used, args.liberty_dir, args.corner)
        if not files:
            raise CheckError(f"no Liberty files for these cells in {args.liberty_dir}")
        cells, sources = liberty.read_cells(files, used)
        for name, cell in cells.items():
            cell.source = sources[name]
        results.item("netlist", True, f"{top.name}: {len(top.instances)} instances, "
                     f"{len(used)} cell types, {len(files)} Liberty files")
    except (CheckError, ValueError, OSError, subprocess.TimeoutExpired) as error:
        results.item("netlist", False, str(error))
        return results.close()

    # Trace every chain
    graph = Graph(top, cells)
    chains = {}
    for index in range(args.chains):
        try:
            flops, parity = trace_chain(graph, index)
            if not flops:
                raise CheckError("scan_in reaches scan_out through no flop")
            chains[index] = (flops, parity)
            print(f"chain {index}: {plural(len(flops), 'flop')}, "
                  f"{'inverting' if parity else 'not inverting'}", flush=True)
        except (CheckError, ValueError) as error:
            chains[index] = str(error)
            print(f"chain {index}: {error}", flush=True)
    traced = {index: entry for index, entry in chains.items() if isinstance(entry, tuple)}
    with open(build / "chains.txt", "w") as handle:
        for index, entry in chains.items():
            if isinstance(entry, str):
                handle.write(f"chain {index}: {entry}\n")
                continue
            handle.write(f"chain {index}: {plural(len(entry[0]), 'flop')}\n")
            handle.writelines(f"  {flop.name}\n" for flop in entry[0])

    # Every scan flop belongs to one chain
    chained = {flop.name for entry in traced.values() for flop in entry[0]}
    sequential = [instance.name for instance in top.instances
                  if instance.cell in cells and cells[instance.cell].sequential()]
    outside = [name for name in sequential if name not in chained]
    results.item("chained", not outside,
                 f"{len(sequential) - len(outside)} of {len(sequential)} flops in the chains"
                 + (f", {len(outside)} outside, first {outside[0]}" if outside else ""))

    # Chains balanced
    lengths = [len(entry[0]) for entry in traced.values()]
    if len(traced) < args.chains:
        results.item("balance", False, f"only {len(traced)} of {args.chains} chains traced")
    else:
        spread = max(lengths) - min(lengths)
        results.item("balance", spread <= args.max_spread,
                     f"{min(lengths)} to {max(lengths)} flops per chain, spread {spread}, at most {args.max_spread}")

    ports = [port.strip() for port in args.synchronized.split(",") if port.strip()]
    check_synchronizers(results, graph, chains, ports)

    # Shift the patterns through
    longest = max(lengths, default=1)
    streams = patterns(args.chains, longest)
    cycles = len(streams[0])
    observed = {}
    try:
        models = write_models(top, cells, build, results)
        with open(build / "stream.mem", "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(args.chains))) + "\n")
        bench = write_bench(top, args.clock, args.scan_enable, args.chains, cycles, build, args.period_ns)
        print(f"shift {cycles} cycles through {args.chains} chains, longest traced {longest}", flush=True)
        observed = simulate([path] + models + [bench], build, args.timeout)
        results.item("simulation", len(observed) == cycles, f"{len(observed)} of {cycles} cycles")
    except (CheckError, subprocess.TimeoutExpired) as error:
        results.item("simulation", False, str(error))

    # Compare each scan output with its input
    for index in range(args.chains):
        position = args.chains - 1 - index
        seen = "".join(observed[cycle][position] if len(observed.get(cycle, "")) == args.chains else "?"
                       for cycle in range(cycles)) if len(observed) == cycles else ""
        sent = "".join(str(bit) for bit in streams[index])
        check_chain(results, index, chains[index], seen, sent, longest)

    print(f"time {time.monotonic() - started:.0f} s", flush=True)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
