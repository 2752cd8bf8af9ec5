#!/usr/bin/env python3
"""Bianca-VLSU floorplan"""

import argparse
import gzip
import json
import math
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")

SITE = 0.054
ROW = 0.270
UTILIZATION = 0.46
ASPECT = 1.4
DIE_MARGIN = 1.08

# Core outline, fixed at RTL freeze from the 46,555 synthesized standard cells at 46% utilization
FIXED_CORE = (125.118, 175.23)

# Scan flops replace the plain ones after synthesis, so the outline counts their area
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# Macro groups: the data path runs east to west through the return buffer and the transposer
RETURN_BUFFER = "fakeregfile_64x64"
INDEX_QUEUE = "fakeregfile_128x64"
SEGMENT_TABLE = "fakeregfile_32x46"
MACRO_COUNT = {RETURN_BUFFER: 8, INDEX_QUEUE: 4, SEGMENT_TABLE: 4}

# Room for the response register between the east pins and the return buffer, and for
# hold buffers in the channel. Both keep row segments long enough for taps.
EAST_CHANNEL = 16.0
BUFFER_CHANNEL = 16.0
SEGMENT_TABLE_DEPTH = 20.0
HOLD_STRIP = 5.0
HOLD_DENSITY = 50
HALO = 1.0

# Macro pins sit on M4 every 0.144 um from 0.060 um above the macro's origin, and the M4
# tracks run every 0.048 um from 0.012 um. A macro whose origin is off that grid has its pins
# between tracks (DRT-0419), and the detailed router gave up on them (DRT-0255). Multiples of
# 2.16 um are on both the M4 grid and the rows.
MACRO_GRID = 2.16

# The CSR clock gate, in vlsu_clock_reset
CSR_GATE = "*u_csr_gate.u_icg"

# One third of the M7 tracks belongs to the top level
M7_BANDS = 5


def snap(value, grid, mode="nearest"):
    steps = value / grid
    if mode == "up":
        steps = math.ceil(steps - 1e-6)
    elif mode == "down":
        steps = math.floor(steps + 1e-6)
    else:
        steps = round(steps)
    return round(steps * grid, 4)


def lef_size(master):
    path = os.path.join(PLATFORM, "lef", master + ".lef")
    with open(path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        raise SystemExit("floorplan: no SIZE in %s" % path)
    return float(match.group(1)), float(match.group(2))


def read_stat(path):
    """Cell counts from Yosys's stat report of the synthesized netlist."""
    with open(path) as handle:
        text = handle.read()
    top = text.split("=== bianca_vlsu ===")[-1]
    counts = {}
    for count, cell in re.findall(r"^\s+(\d+)\s+[\d.Ee+-]+\s+(\w+_ASAP7_75t_\w+|fakeregfile_\w+)\s*$", top, re.M):
        counts[cell] = counts.get(cell, 0) + int(count)
    if not counts:
        raise SystemExit("floorplan: no cell counts in %s" % path)
    return counts


def liberty_areas():
    """Area of every standard cell, from the slow-corner Liberty of each Vt."""
    areas = {}
    folder = os.path.join(PLATFORM, "lib/NLDM")
    for name in sorted(os.listdir(folder)):
        if "_SS_" in name and "FAKE" not in name and re.search(r"_S?LVT_", name):
            opener = gzip.open if name.endswith(".gz") else open
            with opener(os.path.join(folder, name), "rt") as handle:
                for cell, area in re.findall(r"cell \((\w+)\) \{\s*area : ([\d.]+)", handle.read()):
                    areas[cell] = float(area)
    return areas


def outline(stat_path):
    """Core size at the starting utilization, counting the scan flops' extra area."""
    counts = read_stat(stat_path)
    areas = liberty_areas()

    macro_area = 0.0
    for master, expected in MACRO_COUNT.items():
        found = counts.get(master, 0)
        if found != expected:
            raise SystemExit("floorplan: %d instances of %s, expected %d" % (found, master, expected))
        width, height = lef_size(master)
        macro_area += expected * width * height

    cell_area = 0.0
    scan_extra = 0.0
    flops = 0
    cells = 0
    for cell, count in counts.items():
        if cell.startswith("fakeregfile"):
            continue
        if cell not in areas:
            raise SystemExit("floorplan: no Liberty area for %s" % cell)
        cells += count
        cell_area += count * areas[cell]
        base, flavour = cell.split("_ASAP7_75t_")
        if base in SCAN_TWIN:
            flops += count
            scan_extra += count * (areas["%s_ASAP7_75t_%s" % (SCAN_TWIN[base], flavour)] - areas[cell])

    core_area = (cell_area + scan_extra + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), SITE, "up")
    height = snap(width * ASPECT, ROW, "up")
    return {"cells": cells, "flops": flops, "cell_area": cell_area + scan_extra, "scan_extra": scan_extra,
            "macro_area": macro_area, "width": width, "height": height}


def plan(size):
    width, height = size["width"], size["height"]
    x0 = y0 = DIE_MARGIN

    def at(x, y, mode="nearest"):
        return snap(x0 + x, SITE), snap(y0 + y, MACRO_GRID, mode)

    macros = []

    # Return buffer: two columns of four in the south-east, pins west, bank 2r east of 2r+1
    rb_width, rb_height = lef_size(RETURN_BUFFER)
    rb_pitch = snap(rb_height, MACRO_GRID, "up")
    east_x = width - EAST_CHANNEL - rb_width
    west_x = east_x - BUFFER_CHANNEL - rb_width
    slots = []
    for bank in range(8):
        row, column = divmod(bank, 2)
        slots.append(at(east_x if column == 0 else west_x, row * rb_pitch, "up") + ("R0",))
    macros.append({"group": "return_buffer", "master": RETURN_BUFFER, "slots": slots})
    rb_top = slots[-1][1] - y0 + rb_pitch

    # Index queue: one column in the north-west, flush with the west edge, pins east
    iq_width, iq_height = lef_size(INDEX_QUEUE)
    iq_pitch = snap(iq_height, MACRO_GRID, "up")
    iq_bottom = snap(y0 + height - 4 * iq_pitch, MACRO_GRID, "down") - y0
    slots = [at(0, iq_bottom + (3 - bank) * iq_pitch, "down") + ("MY",) for bank in range(4)]
    macros.append({"group": "index_queue", "master": INDEX_QUEUE, "slots": slots})

    # Segment table: two wide and two deep in the north-middle, pins east towards the tag
    # tracker and the L1 request pins, with a channel in front of the western column
    st_width, st_height = lef_size(SEGMENT_TABLE)
    st_pitch = snap(st_height, MACRO_GRID, "up")
    st_west = snap(0.52 * width, SITE)
    st_east = snap(st_west + st_width + BUFFER_CHANNEL, SITE)
    st_top = height - SEGMENT_TABLE_DEPTH
    slots = []
    for bank in range(4):
        depth, half = divmod(bank, 2)
        slots.append(at(st_west if half == 0 else st_east, st_top - (depth + 1) * st_pitch, "down") + ("MY",))
    macros.append({"group": "segment_table", "master": SEGMENT_TABLE, "slots": slots})

    # Free space in front of every macro input edge for hold buffers
    strips = []
    west_edge = west_x - HALO
    strips.append((west_edge - HOLD_STRIP, 0, west_edge, rb_top))
    strips.append((west_x + rb_width + HALO, 0, east_x - HALO, rb_top))
    strips.append((iq_width + HALO, iq_bottom, iq_width + HALO + HOLD_STRIP, height))
    st_low = st_top - 2 * st_pitch
    strips.append((st_west + st_width + HALO, st_low, st_east - HALO, st_top))
    strips.append((st_east + st_width + HALO, st_low, st_east + st_width + HALO + HOLD_STRIP, st_top))
    blockages = [tuple(round(v + (x0 if i % 2 == 0 else y0), 4) for i, v in enumerate(box)) + (HOLD_DENSITY,)
                 for box in strips]

    # Pins, listed from the start of each segment: bits in order next to the logic they serve
    die_width, die_height = width + 2 * x0, height + 2 * y0
    pins = [
        {"edge": "west", "layers": ["M4", "M6"], "from": y0 + height, "to": y0 + iq_bottom,
         "buses": ["rf_rd_req_valid", "rf_rd_req_ready", "rf_rd_req_reg", "rf_rd_req_beat",
                   "rf_rd_rsp_valid", "rf_rd_rsp_ready", "rf_rd_rsp_data"]},
        {"edge": "west", "layers": ["M4", "M6"], "from": y0 + iq_bottom - 1.0, "to": y0,
         "buses": ["rf_wr_valid", "rf_wr_ready", "rf_wr_reg", "rf_wr_beat", "rf_wr_be", "rf_wr_data"]},
        {"edge": "east", "layers": ["M4", "M6"], "from": y0, "to": y0 + rb_top,
         "buses": ["l1_rsp_data"]},
        {"edge": "east", "layers": ["M4", "M6"], "from": y0 + rb_top + 1.0, "to": y0 + height,
         "buses": ["l1_rsp_valid", "l1_rsp_tag", "l1_rsp_fault", "l1_rsp_fault_offset",
                   "l1_req_ready", "l1_req_valid", "l1_req_tag", "l1_req_size", "l1_req_addr"]},
        {"edge": "north", "layers": ["M5"], "from": x0 + iq_width + 2.0, "to": x0 + 0.46 * width,
         "buses": ["issue_valid", "issue_ready", "issue_flush", "issue_op"]},
        {"edge": "north", "layers": ["M5"], "from": x0 + 0.46 * width, "to": x0 + 0.50 * width,
         "buses": ["rst_n", "scan_en", "clk", "csr_clk_en"]},
        {"edge": "north", "layers": ["M5"], "from": x0 + 0.50 * width, "to": x0 + 0.72 * width,
         "buses": ["retire_valid", "retire_ready", "retire_id", "retire_vl", "retire_fault",
                   "retire_fault_elem", "retire_fault_addr"]},
        {"edge": "north", "layers": ["M5"], "from": x0 + 0.72 * width, "to": x0 + width - 1.0,
         "buses": ["csr_rst_n", "axil_awvalid", "axil_awready", "axil_awaddr", "axil_wvalid",
                   "axil_wready", "axil_wdata", "axil_wstrb", "axil_bvalid", "axil_bready", "axil_bresp",
                   "axil_arvalid", "axil_arready", "axil_araddr", "axil_rvalid", "axil_rready",
                   "axil_rdata", "axil_rresp"]},
    ]

    # Sixteen scan chains, each in a vertical stripe, entering and leaving at its top
    scan = []
    for chain in range(16):
        center = x0 + (chain + 0.5) * width / 16
        scan.append(("scan_in[%d]" % chain, round(center - 0.5, 4)))
        scan.append(("scan_out[%d]" % chain, round(center + 0.5, 4)))

    # The CSR clock gate sits under the clk and csr_clk_en pins
    gate = (snap(x0 + 0.49 * width, SITE), snap(y0 + height - 2 * ROW, ROW, "down"))

    # M7 bands for the top level, each a third of its period
    period = width / M7_BANDS
    bands = [(round(x0 + (i + 1 / 3) * period, 4), round(x0 + (i + 2 / 3) * period, 4)) for i in range(M7_BANDS)]

    return {
        "die": (0, 0, round(die_width, 4), round(die_height, 4)),
        "core": (x0, y0, round(x0 + width, 4), round(y0 + height, 4)),
        "macros": macros, "blockages": blockages, "pins": pins, "scan": scan,
        "csr_gate": gate, "csr_gate_name": CSR_GATE, "bands": bands, "band_period": round(period, 4),
    }


def tcl_list(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_list(item) for item in value) + "}"
    if isinstance(value, dict):
        return "{" + " ".join("%s %s" % (key, tcl_list(item)) for key, item in value.items()) + "}"
    if isinstance(value, float):
        return "%g" % value
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stat", required=True, help="Yosys stat report of the synthesized netlist")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--make", required=True, help="make fragment with the outline to write")
    args = parser.parse_args()

    size = outline(args.stat)
    print("floorplan: %d cells (%d flops), %.0f um2 with scan, %.0f um2 of macros" % (
        size["cells"], size["flops"], size["cell_area"], size["macro_area"]))
    print("floorplan: %.3f x %.3f um at %.0f%% utilization for this netlist" % (
        size["width"], size["height"], UTILIZATION * 100))

    # Keep the fixed outline, and report the utilization it starts at
    size["width"], size["height"] = FIXED_CORE
    start = (size["cell_area"] + size["macro_area"]) / (size["width"] * size["height"])
    print("floorplan: fixed core %.3f x %.3f um, starting utilization %.1f%%" % (
        size["width"], size["height"], start * 100))
    layout = plan(size)

    os.makedirs(os.path.dirname(os.path.abspath(args.plan)), exist_ok=True)
    with open(args.plan, "w") as handle:
        handle.write("# Bianca-VLSU floorplan plan, written by flow/floorplan.py\n")
        handle.write("set ::floorplan_plan %s\n" % tcl_list(layout))
    with open(os.path.splitext(args.plan)[0] + ".json", "w") as handle:
        json.dump(layout, handle, indent=1)
    with open(args.make, "w") as handle:
        handle.write("export DIE_AREA = %s\n" % " ".join("%g" % v for v in layout["die"]))
        handle.write("export CORE_AREA = %s\n" % " ".join("%g" % v for v in layout["core"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
