#!/usr/bin/env python3
"""Four-state reset check of bianca_vlsu in Icarus Verilog."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
BENCH = HERE / "fourstate_tb.sv"
ICG_MODEL = HERE / "icg_model.v"
MODULE_RE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
COMPILE_TIMEOUT = 1200


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<18} {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1



def declared_modules(path):
    return MODULE_RE.findall(path.read_text())


def source_list(replacements):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    files += [ROOT / "rtl" / "macros" / f"{name}.sv" for name in design["macros"]]

    # Swap in a replacement for the file that declares the same module
    for replacement in replacements:
        modules = declared_modules(replacement)
        matches = [i for i, path in enumerate(files)
                   if path.exists() and set(declared_modules(path)) & set(modules)]
        if len(matches) != 1:
            raise SystemExit(f"error: {replacement} replaces {len(matches)} design files, not one")
        print(f"replace {files[matches[0]].relative_to(ROOT)} with {replacement}", flush=True)
        files[matches[0]] = replacement
    return files


def compile_bench(files, build, results):
    missing = [str(path) for path in files + [BENCH, ICG_MODEL] if not path.exists()]
    if missing:
        results.item("sources", False, "missing " + " ".join(missing))
        return None
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        results.item("compile", False, "iverilog or vvp is not on PATH")
        return None

    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"compile with {version[0] if version else 'iverilog'}", flush=True)
    image = build / "fourstate.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "fourstate_tb", "-o", str(image)]
    command += [str(path) for path in files] + [str(ICG_MODEL), str(BENCH)]
    (build / "compile.cmd").write_text(" ".join(command) + "\n")
    # Icarus takes up to ten minutes to elaborate the transposer on a loaded machine
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=COMPILE_TIMEOUT, cwd=ROOT)
    except subprocess.TimeoutExpired:
        results.item("compile", False, f"timed out after {COMPILE_TIMEOUT} s")
        return None
    log = done.stdout + done.stderr
    (build / "compile.log").write_text(log)

    # Icarus prints a 'sorry' for every constant select in an always_* block; they only widen
    # the sensitivity list, so they are counted but not shown
    lines = [line for line in log.splitlines() if line.strip()]
    sorry = [line for line in lines if "sorry: constant selects" in line]
    problems = [line for line in lines if "error" in line.lower() or "assert" in line.lower()
                or "internal" in line.lower()]
    if done.returncode != 0 or not image.exists():
        for line in (problems or lines)[-8:]:
            print("    " + line, flush=True)
        results.item("compile", False, f"iverilog exit {done.returncode}, log in {build / 'compile.log'}")
        return None
    results.item("compile", True, f"{len(files)} design files, {len(sorry)} sensitivity notes")
    return image


def run_bench(image, build, results, timeout):
    command = ["vvp", "-n", str(image)]
    (build / "run.cmd").write_text(" ".join(command) + "\n")
    log_path = build / "run.log"
    checks = []
    assertions = []
    done_line = None
    start = time.monotonic()

    # Stream the run so that its progress shows
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=ROOT)
        try:
            for line in process.stdout:
                log.write(line)
                line = line.rstrip("\n")
                if time.monotonic() - start > timeout:
                    process.kill()
                    results.item("run", False, f"timed out after {timeout} s")
                    return
                if line.startswith("CHECK "):
                    checks.append(line.split(" ", 3))
                elif line.startswith("ERROR:"):
                    assertions.append(line)
                    print("    " + line, flush=True)
                elif line.startswith("DONE "):
                    done_line = line
                else:
                    print("    " + line, flush=True)
        finally:
            process.wait()

    for fields in checks:
        name, verdict = fields[1], fields[2]
        detail = fields[3] if len(fields) > 3 else ""
        results.item(name, verdict == "PASS", detail)
    results.item("assertions", not assertions, f"{len(assertions)} assertion failures")
    ok = done_line is not None and process.returncode == 0 and checks
    results.item("run", bool(ok), done_line or f"no DONE line, vvp exit {process.returncode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "verif" / "fourstate",
                        help="output folder")
    parser.add_argument("--replace", type=Path, action="append", default=[],
                        help="a file that stands in for the design file declaring the same module")
    parser.add_argument("--timeout", type=int, default=300, help="simulation time-out in seconds")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    results = Results()
    files = source_list([path.resolve() for path in args.replace])
    image = compile_bench(files, args.build, results)
    if image is not None:
        print("run the reset and traffic sequence", flush=True)
        run_bench(image, args.build, results, args.timeout)
    return results.close()


if __name__ == "__main__":
    sys.exit(main())
