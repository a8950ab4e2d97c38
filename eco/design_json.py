#!/usr/bin/env python3
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("design")
parser.add_argument("out")
args = parser.parse_args()

design = json.load(open(args.design))
copy = args.source.rstrip("/") + "/"
design["files"] = [copy + name for name in design["files"]]
design["bench"]["files"] = [copy + name for name in design["bench"]["files"]]
design["bench"]["data"] = [copy + name for name in design["bench"]["data"]]
design["model"] = copy + design["model"]

# The bench finds its vectors under the folder that +cases names.
design["bench"]["plusargs"] = [f"{plusargs} +cases={copy}tests/cases" for plusargs in design["bench"]["plusargs"]]
json.dump(design, open(args.out, "w"), indent=2)
open(args.out, "a").write("\n")
