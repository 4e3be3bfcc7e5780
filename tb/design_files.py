#!/usr/bin/env python3
"""Rewrite the RTL file lists of design.json and designs/lse_partition.json from rtl/."""

import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def ordered(folder):
    """The folder's sources, packages first, then by name."""
    files = sorted((ROOT / folder).glob("*.sv")) + sorted((ROOT / folder).glob("*.v"))
    packages = [path for path in files if re.search(r"^\s*package\s+\w+", path.read_text(), re.M)]
    return [path.relative_to(ROOT).as_posix() for path in packages + [path for path in files if path not in packages]]


def present(names):
    return [name for name in names if (ROOT / name).is_file()]


def main():
    common = present(["rtl/lse_pkg.sv"]) + ordered("rtl/common")
    partition = ordered("rtl/partition") + present(["rtl/lse_partition.sv"])
    top = ordered("rtl/top") + present(["rtl/chibaite_lse.sv"])
    bench = ["tb/lse_model_pkg.sv", "tb/lse_pins.sv", "tb/lse_bench_pkg.sv", "tb/chibaite_lse_tb.sv"]

    design_path = ROOT / "design.json"
    design = json.loads(design_path.read_text())
    design["files"] = common + partition + top
    design["bench"]["files"] = bench
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    block_path = ROOT / "designs" / "lse_partition.json"
    block = json.loads(block_path.read_text())
    block["files"] = common + partition
    block["bench"]["files"] = top + bench
    block["bench"]["plusargs"] = design["bench"]["plusargs"]
    block_path.write_text(json.dumps(block, indent=2) + "\n")

    print(f"{len(design['files'])} RTL files at the top, {len(block['files'])} in the partition")
    return 0


if __name__ == "__main__":
    sys.exit(main())
