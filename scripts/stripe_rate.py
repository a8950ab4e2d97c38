#!/usr/bin/env python3
"""Sustained figure of the workload's lens mesh in other bands of the frame.

The workload case (model/gen_cases.py) takes two overlapping 256 x 256 stripes from image rows 1408 to 1663, the
frame's centre band. This script builds the same pair of stripes (columns 1024 and 1248, the workload's gains,
sharpening and output ranges, the same mesh and seed) over three other bands: the frame's top 256 rows, its bottom
256 rows, and its whole height of 3072 rows. Each case is run on the RTL by a copy of the bench whose case arrays
are made large enough for the whole-height case (the bench's own arrays hold 131,072 beats), with the bench's
workload settings: input always valid, output always ready. The bench checks every output beat against the model
and prints the sustained figure. The bench also fails a run whose figure is under the requirements' 1.8 pixels a
cycle, which binds the workload itself; here such a run is reported as under 1.8, and this script fails on any
other error, on a run that does not end, and on a run that prints no figure.

With --entries N the RTL is a copy with PATCH_ENTRIES set to N, to compare entry counts on the same cases.

Usage: scripts/stripe_rate.py [--entries N] BUILD_FOLDER
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import gen_cases  # noqa: E402

# name: (first image row, rows)
BANDS = {
    "top": (0, 256),
    "bottom": (2816, 256),
    "whole": (0, 3072),
}
ARRAY_BEATS = 1 << 20


def band_case(first_row, rows):
    def case():
        data = gen_cases.case_workload()
        mesh = data["mesh"]
        stripes = [gen_cases.stripe(gen_cases.config(256, rows, x0, first_row, 3, 0, (0x1A0, 0x100, 0x180), 64,
                                                     (16, 224)))
                   for x0 in (1024, 1248)]
        return dict(seed=data["seed"], mesh=mesh, stripes=stripes)
    return case


def patched_bench(source, target):
    text = source.read_text()
    patched = text
    for name in ("MAX_RAW", "MAX_RGB"):
        patched, count = re.subn(rf"(localparam int {name} *= )\d+", rf"\g<1>{ARRAY_BEATS}", patched)
        if count != 1:
            raise SystemExit(f"stripe_rate: {name} not found once in {source}")
    target.write_text(patched)


def rtl_files(build, entries):
    files = [ROOT / "rtl" / "ldc_pkg.sv"] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "ldc_pkg.sv")
    if entries is None:
        return files
    top = build / "rtl" / "ldc.sv"
    top.parent.mkdir(parents=True, exist_ok=True)
    text, count = re.subn(r"(parameter int PATCH_ENTRIES = )\d+", rf"\g<1>{entries}", (ROOT / "rtl" / "ldc.sv").read_text())
    if count != 1:
        raise SystemExit("stripe_rate: PATCH_ENTRIES not found once in rtl/ldc.sv")
    top.write_text(text)
    return [top if f.name == "ldc.sv" else f for f in files]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--entries", type=int, choices=range(8, 17))
    parser.add_argument("build", type=Path)
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)

    for name, (first_row, rows) in BANDS.items():
        gen_cases.CASES["workload"] = band_case(first_row, rows)
        gen_cases.generate("workload", build / "cases" / name / "workload")

    bench = build / "bench" / "ldc_tb.sv"
    bench.parent.mkdir(parents=True, exist_ok=True)
    patched_bench(ROOT / "tb" / "ldc_tb.sv", bench)
    files = rtl_files(build, arguments.entries) + sorted((ROOT / "sim").glob("*.sv")) + [bench]
    binary = build / "bench" / "ldc_tb"
    subprocess.run(["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-Wno-fatal",
                    "-j", "4", "--top-module", "ldc_tb", "-Mdir", str(build / "bench"), "-o", "ldc_tb"]
                   + [str(f) for f in files], check=True, stdout=subprocess.DEVNULL)

    failed = 0
    entries = arguments.entries or re.search(r"parameter int PATCH_ENTRIES = (\d+)",
                                             (ROOT / "rtl" / "ldc.sv").read_text()).group(1)
    print(f"PATCH_ENTRIES {entries}")
    print(f"{'band':8} {'image rows':>12} {'rgb beats':>9} {'cycles':>9} {'pixels a cycle':>15}  verdict")
    for name, (first_row, rows) in BANDS.items():
        log = build / f"{name}.log"
        with log.open("w") as out:
            code = subprocess.run([str(binary), "+test=workload", f"+cases={build / 'cases' / name}",
                                   "+period_ns=1"], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
        figure = re.search(r"^FIGURE sustained_pixels_per_cycle (\S+)", text, re.M)
        cycles = re.search(r"^NOTE (\d+) rgb beats in (\d+) core cycles from the first raw beat", text, re.M)
        errors = [line for line in lines if line.startswith("ERROR")]
        under = [line for line in errors if "below the required 1.8" in line]
        ended = bool(lines) and lines[-1] in ("BENCH PASS", "BENCH FAIL: 1 errors in workload")
        if figure is None or cycles is None or not ended or len(errors) != len(under):
            verdict = f"FAIL, see {log}"
            failed += 1
        elif under:
            verdict = "pass, under 1.8"
        elif code == 0 and lines[-1] == "BENCH PASS":
            verdict = "pass"
        else:
            verdict = f"FAIL, see {log}"
            failed += 1
        beats, span = cycles.groups() if cycles else ("-", "-")
        print(f"{name:8} {first_row:5} to {first_row + rows - 1:4} {beats:>9} {span:>9} "
              f"{figure.group(1) if figure else '-':>15}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
