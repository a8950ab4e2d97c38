#!/usr/bin/env python3
import argparse
import csv
import os
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERILATOR_FLAGS = ["--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal", "--top-module", "ldc_tb"]


def stop(message):
    sys.exit(f"bench_probes: {message}")


def read_table(path):
    rows = []
    with open(path, newline="") as table:
        for row in csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"):
            for key in ("name", "file", "run", "from", "to", "finding"):
                if not row.get(key):
                    stop(f"{path}: row {row} has no {key}")
            rows.append(row)
    names = [row["name"] for row in rows]
    if len(set(names)) != len(names):
        stop(f"{path}: names repeat")
    return rows


def unescape(text):
    return text.encode().decode("unicode_escape")


# SCRATCH COPY
# The bug goes into a copy of the RTL, so the sources stay as they are. An edit that does not match
# exactly once is an error, never a pass.
def plant(probe, folder):
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    target = folder / probe["file"]
    if not target.is_file():
        stop(f"{probe['name']}: no file {probe['file']}")
    text = target.read_text()
    old = unescape(probe["from"])
    new = unescape(probe["to"])
    if text.count(old) != 1:
        stop(f"{probe['name']}: '{probe['from']}' occurs {text.count(old)} times in {probe['file']}")
    target.write_text(text.replace(old, new))
    package = folder / "rtl" / "ldc_pkg.sv"
    others = sorted(path for path in (folder / "rtl").glob("*.sv") if path != package)
    return [package] + others + sorted((ROOT / "sim").glob("*.sv")) + sorted((ROOT / "tb").glob("*.sv"))


def build(probe, folder, jobs):
    files = plant(probe, folder)
    log = folder / "build.log"
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "-Mdir", str(folder / "obj"), "-o", "ldc_tb"]
    with open(log, "w") as out:
        code = subprocess.call(command + [str(path) for path in files], stdout=out, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "ldc_tb"
    if code != 0 or not binary.is_file():
        return None, f"build failed (exit {code}), see {log}"
    return binary, None


# ONE RUN
# Judged as the bench's own runner judges it: the last line of the run's own is BENCH PASS and no line
# says BENCH FAIL or reports a failed assertion. A run past the time limit counts as a hang.
def run(probe, binary, folder, cases, limit):
    plusargs = ["+" + item for item in probe["run"].split(",")]
    if cases:
        plusargs.append(f"+cases={cases}")
    log = folder / f"{probe['run']}.log"
    start = time.time()
    try:
        with open(log, "w") as out:
            code = subprocess.call([str(binary)] + plusargs + ["+period_ns=1"], stdout=out, stderr=subprocess.STDOUT,
                                   cwd=ROOT, timeout=limit)
    except subprocess.TimeoutExpired:
        return "hang", f"no end within {limit} s", time.time() - start
    lines = [line.rstrip() for line in open(log, errors="replace")]
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    failed = any("BENCH FAIL" in line for line in lines) or any("assertion failed" in line.lower() for line in lines)
    if code == 0 and own and own[-1] == "BENCH PASS" and not failed:
        return "pass", "", time.time() - start
    first = next((line for line in lines if "ERROR" in line or "FAIL" in line or "%Error" in line), own[-1] if own
                 else "no output")
    return "fail", first[:150], time.time() - start


def probe_one(probe, arguments):
    folder = arguments.build / probe["name"]
    binary, problem = build(probe, folder, arguments.jobs_per_build)
    if problem:
        return probe, "error", problem, 0.0
    verdict, detail, seconds = run(probe, binary, folder, arguments.cases, arguments.limit)
    return probe, verdict, detail, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=ROOT / "tb" / "probes.tsv")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "probes")
    parser.add_argument("--only", nargs="*", default=[])
    parser.add_argument("--cases", help="vectors folder for +cases, such as an earlier release's tests/cases")
    parser.add_argument("--expect", choices=("fail", "pass"), default="fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--jobs-per-build", type=int, default=2)
    parser.add_argument("--limit", type=int, default=300)
    arguments = parser.parse_args()
    arguments.build = arguments.build.resolve()
    if arguments.cases:
        arguments.cases = str(Path(arguments.cases).resolve())
        if not Path(arguments.cases).is_dir():
            stop(f"no folder {arguments.cases}")

    probes = read_table(arguments.table)
    if arguments.only:
        unknown = set(arguments.only) - {probe["name"] for probe in probes}
        if unknown:
            stop(f"unknown probes {sorted(unknown)}")
        probes = [probe for probe in probes if probe["name"] in arguments.only]
    if not probes:
        stop("no probes to run")
    if not shutil.which("verilator"):
        stop("verilator is not installed")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda probe: probe_one(probe, arguments), probes))

    # REPORT
    # With the default expectation a probe is met when its run fails or hangs; with --expect pass, when
    # the run passes, which shows a blind spot of older vectors.
    unmet = 0
    print(f"{'probe':28} {'finding':8} {'run':38} {'verdict':7} {'s':>6}  detail")
    for probe, verdict, detail, seconds in results:
        met = verdict in ("fail", "hang") if arguments.expect == "fail" else verdict == "pass"
        if verdict == "error" or not met:
            unmet += 1
        print(f"{probe['name']:28} {probe['finding']:8} {probe['run']:38} {verdict:7} {seconds:6.1f}  "
              f"{'' if met else 'UNMET '}{detail}")
    print(f"bench probes: {len(results) - unmet} of {len(results)} as expected ({arguments.expect})")
    return 1 if unmet else 0


if __name__ == "__main__":
    sys.exit(main())
