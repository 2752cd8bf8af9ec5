#!/usr/bin/env python3
"""Broken copy of a stitched netlist for the scan shift check."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))

import liberty  # noqa: E402
import netlist  # noqa: E402
import run  # noqa: E402

PLAIN_NAME = re.compile(r"[A-Za-z_][\w$]*")


def rewire(text, instance, pin, value):
    """The netlist text with one pin of one instance tied to a constant."""
    written = instance if PLAIN_NAME.fullmatch(instance) else "\\" + instance + " "
    found = list(re.finditer(r"(?<=\s)" + re.escape(written) + r"\s*\(", text))
    if len(found) != 1:
        raise run.CheckError(f"{len(found)} statements for instance {instance}")
    start = found[0].end()
    end = text.index(";", start)
    statement, count = re.subn(r"\.\s*" + pin + r"\s*\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        raise run.CheckError(f"{instance} has {count} {pin} connections")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="stitched netlist (.v or .odb) or a flow results folder")
    parser.add_argument("--out", type=Path, required=True, help="broken netlist to write")
    parser.add_argument("--cut", type=int, default=5, help="chain whose middle flop takes SI tied low")
    parser.add_argument("--hold", type=int, default=11, help="chain whose middle flop takes SE tied low")
    args = parser.parse_args()

    build = args.out.resolve().parent
    build.mkdir(parents=True, exist_ok=True)
    try:
        path = run.find_netlist(args.netlist.resolve(), build)
        print(f"read {path}", flush=True)
        top = run.pick_top(netlist.read_modules(path), None)
        used = {instance.cell for instance in top.instances}
        liberty_dir = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms" / "asap7" / "lib" / "NLDM"
        cells, _ = liberty.read_cells(run.liberty_files(used, liberty_dir, "TT"), used)
        graph = run.Graph(top, cells)

        text = path.read_text()
        for chain, pin in ((args.cut, "SI"), (args.hold, "SE")):
            flops, _ = run.trace_chain(graph, chain)
            position = len(flops) // 2
            target = flops[position].name
            text = rewire(text, target, pin, "1'b0")
            print(f"chain {chain}: {pin} of {target} (flop {position + 1} of {len(flops)}) tied low", flush=True)
    except (run.CheckError, ValueError, OSError) as error:
        print(f"cut_chain: {error}", flush=True)
        return 1

    args.out.write_text(text)
    print(f"wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
