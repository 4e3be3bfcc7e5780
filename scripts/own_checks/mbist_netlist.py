#!/usr/bin/env python3
"""March C- on all 32 macros through the TAP, in simulation of the top's netlist, fault-free and with a stuck bit."""

import argparse
import hashlib
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import MACRO_MODELS, CheckError, flavour_models, simulate  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "mbist_netlist_tb.sv")
# The testbench imports the instruction codes and IDCODE from the RTL package.
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "rtl",
                       "lse_pkg.sv")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+?)\b")
MACRO_ROWS = {"fakeregfile_128x64": 128, "fakeregfile_64x64": 64}

# Fail map bit of each macro, as MBIST_STATUS reports it (bit 4 + index)
PARTITION_MACROS = ["u_store.g_key[0].u_ram.u_macro", "u_store.g_key[1].u_ram.u_macro",
                    "u_store.u_line_ram.u_macro"] + [f"u_buffer.g_macro[{m}].u_ram.u_macro" for m in range(4)]
MACROS = {f"u_part{p}.{name}": 7 * p + m for p in range(4) for m, name in enumerate(PARTITION_MACROS)}
MACROS.update({f"u_reorder_window.g_bank[{n}].u_ram.u_macro": 28 + n for n in range(4)})

# The stuck macro takes the place of the model under its name and keeps the
# model itself, renamed, for the storage, so the fault-free behaviour is the
# committed model's. The instance is matched on its path without escapes,
# which reads the same in the RTL and in a netlist. The fault and the fail map
# that the testbench expects come as defines from the first file of the run.
STUCK_MODEL = """// {name} with one bit of one row stuck, for the MBIST check
module {name} (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [{top}:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [{top}:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] cells_rdata;
  logic [{top}:0]  read_row;
  bit          stuck;

  {name}_cells u_cells (
    .rclk      (rclk),
    .ren_in    (ren_in),
    .raddr_in  (raddr_in),
    .rdata_out (cells_rdata),
    .wclk      (wclk),
    .wen_in    (wen_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in)
  );

  // stuck when this instance is the one named
  initial begin
    string here;
    string path;
    string target;
    here = $sformatf("%m");
    path = "";
    for (int i = 0; i < here.len(); i++)
      if (here[i] != "\\\\" && here[i] != " ")
        path = {{path, here.substr(i, i)}};
    target = `MBIST_STUCK_MACRO;
    stuck = path.len() >= target.len() && path.substr(path.len() - target.len(), path.len() - 1) == target;
    if (stuck)
      $display("fault: %s row %0d bit %0d stuck at %0d", path, `MBIST_STUCK_ROW, `MBIST_STUCK_BIT,
               `MBIST_STUCK_VALUE);
  end

  always_ff @(posedge rclk) begin
    if (ren_in)
      read_row <= raddr_in;
  end

  always_comb begin
    rdata_out = cells_rdata;
    if (stuck && read_row == `MBIST_STUCK_ROW)
      rdata_out[`MBIST_STUCK_BIT] = `MBIST_STUCK_VALUE;
  end

endmodule
"""


def stuck_models(folder, macro, row, bit, value, expected):
    """The fault's defines, the committed models renamed, and a stuck macro under each model's name."""
    os.makedirs(folder, exist_ok=True)
    defines = os.path.join(folder, "stuck_fault.sv")
    with open(defines, "w") as out:
        out.write(f'`timescale 1ns/1ps\n`define MBIST_STUCK_MACRO "{macro}"\n`define MBIST_STUCK_ROW {row}\n'
                  f"`define MBIST_STUCK_BIT {bit}\n`define MBIST_STUCK_VALUE 1'b{value}\n"
                  f"`define MBIST_EXPECT_FAIL_MAP 32'h{expected:08x}\n")
    paths = [defines]
    for model in MACRO_MODELS:
        name = os.path.splitext(os.path.basename(model))[0]
        with open(model) as source:
            text, count = re.subn(rf"\bmodule\s+{name}\b", f"module {name}_cells", source.read())
        if count != 1:
            raise CheckError(f"{model} does not declare module {name} once")
        renamed = os.path.join(folder, f"{name}_cells.sv")
        with open(renamed, "w") as out:
            out.write(text)
        wrapper = os.path.join(folder, f"{name}_stuck.sv")
        top = (MACRO_ROWS[name] - 1).bit_length() - 1
        with open(wrapper, "w") as out:
            out.write(STUCK_MODEL.format(name=name, top=top))
        paths += [renamed, wrapper]
    return paths


def run_case(files, folder, seconds):
    """One run; returns the exit code, the log, the status line, the macro lines and the seconds taken."""
    begun = time.monotonic()
    code, log = simulate(files, "mbist_netlist_tb", folder, "mbist", seconds)
    taken = time.monotonic() - begun
    status = re.search(r"^.*MBIST_STATUS (\w+) after (\d+) scans.*$", log, re.M)
    macros = re.findall(r"^macro +(\d+) (.*?): (pass|FAIL)", log, re.M)
    return code, log, status, macros, taken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="the top's netlist and the partition's, or the RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--stuck", default="u_part2.u_store.u_line_ram.u_macro:100:37:1",
                        metavar="MACRO:ROW:BIT:VALUE", help="the fault of the second run")
    parser.add_argument("--seconds", type=int, default=3600)
    arguments = parser.parse_args()
    label = "MBIST through the TAP"

    try:
        macro, row, bit, value = arguments.stuck.rsplit(":", 3)
        if macro not in MACROS:
            raise CheckError(f"{macro} is none of the 32 macros")
        rows = 64 if "u_buffer" in macro else 128
        if not (0 <= int(row) < rows and 0 <= int(bit) < 64 and value in ("0", "1")):
            raise CheckError(f"row {row}, bit {bit} or value {value} is outside the macro")
        flavours = set()
        inputs = []
        for path in arguments.files:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
            with open(path, "rb") as source:
                content = source.read()
            flavours |= set(FLAVOUR.findall(content.decode(errors="replace")))
            written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
            inputs.append(f"  input {path}: written {written}, sha256 {hashlib.sha256(content).hexdigest()[:16]}")
        cells = flavour_models(flavours, os.path.join(arguments.out, "cells"))
        # an RTL run lists the package itself, and it must be compiled once
        design = cells + [path for path in arguments.files if os.path.abspath(path) != PACKAGE]
        bench = [PACKAGE, BENCH]
        expected = 1 << MACROS[macro]

        good = run_case(bench + MACRO_MODELS + design, os.path.join(arguments.out, "good"), arguments.seconds)
        stuck_files = stuck_models(os.path.join(arguments.out, "stuck", "models"), macro, row, bit, value, expected)
        faulty = run_case(stuck_files + bench + design, os.path.join(arguments.out, "stuck"), arguments.seconds)
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # both runs judged from their logs
    lines = list(inputs)
    failed = False
    for case, folder, (code, log, status, macros, taken), wanted in (
            ("fault-free", "good", good, 0), (f"stuck {arguments.stuck}", "stuck", faulty, expected)):
        failing = [int(index) for index, _, verdict in macros if verdict == "FAIL"]
        shown = ", ".join(f"{index} ({name})" for index, name, verdict in macros if verdict == "FAIL")
        lines.append(f"  {case}: MBIST_STATUS {status.group(1) if status else 'not read'}"
                     f"{f' after {status.group(2)} scans' if status else ''}, {len(macros)} macros reported, "
                     f"failing: {shown or 'none'}, {taken:.0f} s")
        placed = len(re.findall(r"^fault: ", log, re.M))
        reached = f"MBIST NETLIST RESULT fail_map={wanted:08x} as expected" in log
        if placed != (1 if wanted else 0):
            lines.append(f"  {case}: the fault was placed in {placed} macros (log {arguments.out}/{folder}/mbist.log)")
            failed = True
        elif code != 0 or not reached or len(macros) != 32 or failing != [i for i in range(32) if wanted >> i & 1]:
            errors = [line for line in log.splitlines() if re.search(r"error|fatal", line, re.I)]
            lines += [f"    {line}" for line in errors[:8]]
            lines.append(f"  {case}: wrong result (exit {code}, log {arguments.out}/{folder}/mbist.log)")
            failed = True
    if failed:
        lines.append(f"FAIL {label}")
    else:
        lines.append(f"PASS {label}: all 32 macros pass March C-, and a stuck bit in {macro} fails that macro "
                     f"alone (fail map bit {MACROS[macro]})")
    print("\n".join(lines))
    with open(os.path.join(arguments.out, "summary.log"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
