#!/usr/bin/env python3
"""MBIST description for hand-off, from the RTL, the MBIST check's macro table and its runs on the routed netlist."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "own_checks"))
from mbist_netlist import MACROS  # noqa: E402

PACKAGE = "rtl/lse_pkg.sv"
TAP = "rtl/top/lse_tap.sv"
CONTROLLER = "rtl/top/lse_mbist_ctrl.sv"
PARTITION_SEQUENCER = "rtl/partition/lse_mbist_sequencer.sv"
REORDER_SEQUENCER = "rtl/top/lse_reorder_bist.sv"
INTERFACE = "doc/interface.rst"


class DescriptionError(Exception):
    pass


def read(path):
    with open(os.path.join(ROOT, path)) as text:
        return text.read()


def find(pattern, path, text=None, flags=re.M | re.S):
    found = re.search(pattern, read(path) if text is None else text, flags)
    if not found:
        raise DescriptionError(f"{path} has nothing that matches {pattern}")
    return found


def instructions():
    """Instruction codes, IDCODE and each data register's length, from the package and the TAP."""
    package = read(PACKAGE)
    codes = {name: code for name, code in re.findall(r"localparam logic \[3:0\] IR_(\w+) = 4'b([01]{4});", package)}
    idcode = find(r"localparam logic \[31:0\] IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", PACKAGE).group(1).replace("_", "")
    ir_bits = int(find(r"logic \[(\d+):0\]\s+ir;", TAP).group(1)) + 1
    capture_ir = find(r"CAPTURE_IR:\s*ir_shift <= \d+'b([01]+);", TAP).group(1)
    reset_ir = find(r"always_ff @\(negedge tck or negedge trst_n\) begin\s*if \(!trst_n\) begin\s*ir <= IR_(\w+);", TAP).group(1)
    dr_bits = int(find(r"logic \[(\d+):0\] dr;", TAP).group(1)) + 1
    idcode_bits = int(find(r"dr\[(\d+)\] <= select_idcode \? tdi", TAP).group(1)) + 1
    find(r"dr\[0\] <= select_one_bit \? tdi", TAP)
    find(r"assign select_one_bit = !select_idcode && !select_status;", TAP)
    lengths = {"IDCODE": idcode_bits, "MBIST_STATUS": dr_bits}
    registers = {name: (code, lengths.get(name, 1)) for name, code in codes.items()}
    if not {"IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"} <= set(registers):
        raise DescriptionError(f"{PACKAGE} lacks an instruction code: {sorted(registers)}")
    return registers, idcode.upper(), ir_bits, capture_ir, reset_ir


def status_layout():
    """MBIST_STATUS bit by bit, and the fail map's order, from the TAP and the controller."""
    synced = find(r"\.d\s*\(\{([^}]*)\}\),\s*\.q\s*\(status_sync\)", TAP).group(1)
    flags = [name.strip().replace("status_", "") for name in synced.split(",")][::-1]
    word = find(r"assign status_word = \{status_fail_map & \{(\d+)\{status_sync\[0\]\}\}, 1'b0, status_sync\};", TAP)
    map_bits = int(word.group(1))
    if flags != ["done", "fail", "active"] or map_bits != 32:
        raise DescriptionError(f"{TAP}: status word of {flags} and a {map_bits}-bit fail map is not the one described")
    fields = find(r"fail_map <= \{([^}]*)\};", CONTROLLER).group(1)
    parts = [field.strip() for field in fields.split(",")][::-1]
    part_bits = int(find(r"input\s+logic \[NUM_PARTS-1:0\]\[(\d+):0\]\s+part_fail,", CONTROLLER).group(1)) + 1
    top_bits = int(find(r"input\s+logic \[(\d+):0\]\s+top_fail,", CONTROLLER).group(1)) + 1
    order = []
    for field in parts:
        partition = re.fullmatch(r"part_fail_q\[(\d)\]", field)
        if partition:
            order += [(int(partition.group(1)), m) for m in range(part_bits)]
        elif field == "top_fail":
            order += [("top", n) for n in range(top_bits)]
        else:
            raise DescriptionError(f"{CONTROLLER}: unknown fail map field {field}")
    if len(order) != map_bits:
        raise DescriptionError(f"{CONTROLLER}: the fail map has {len(order)} bits, the TAP reads {map_bits}")
    return flags, order


def macro_table(order, partition_netlist, top_netlist):
    """Fail map bit, instance path and macro type, checked against the controller's order and the netlists."""
    with open(partition_netlist) as text:
        partition = text.read()
    with open(top_netlist) as text:
        top = text.read()
    rows = []
    for path, index in sorted(MACROS.items(), key=lambda item: item[1]):
        owner, slot = order[index]
        inside = re.fullmatch(r"u_part(\d)\.(.*)", path)
        if (inside and int(inside.group(1)) != owner) or (not inside and owner != "top"):
            raise DescriptionError(f"fail map bit {index} is {owner} macro {slot} in {CONTROLLER}, but {path} "
                                   "in the MBIST check's table")
        name, text = (inside.group(2), partition) if inside else (path, top)
        at = text.find(f"\\{name} ")
        cell = re.fullmatch(r"\s*(\w+)\s+", text[text.rfind("\n", 0, at) + 1:at]) if at >= 0 else None
        if not cell:
            raise DescriptionError(f"{path} is not in the routed netlists")
        rows.append((index, path, cell.group(1)))
    if [row[0] for row in rows] != list(range(len(order))):
        raise DescriptionError("the MBIST check's table does not name one macro for every fail map bit")
    return rows


def march(path, last_element):
    """The elements of a sequencer as March notation, evaluated from its element table."""
    source = read(path)
    table = {}
    for name in ("has_read", "has_write", "descending", "read_value", "write_value"):
        expression = find(rf"assign {name} = (.*?);", path, source).group(1)
        if not re.fullmatch(r"[\s()|!=&element\d'dLAST_ELEMENT]+", expression):
            raise DescriptionError(f"{path}: cannot read {name} = {expression}")
        table[name] = expression
    elements = []
    for element in range(last_element + 1):
        def value(name):
            expression = re.sub(r"\d+'d(\d+)", r"\1", table[name]).replace("LAST_ELEMENT", str(last_element))
            expression = expression.replace("||", " or ").replace("|", " or ").replace("element", str(element))
            return bool(eval(expression, {"__builtins__": {}}))
        operations = ([f"r{int(value('read_value'))}"] if value("has_read") else []) + \
            ([f"w{int(value('write_value'))}"] if value("has_write") else [])
        elements.append(f"{'down' if value('descending') else 'up'}({','.join(operations)})")
    return elements


def sequencers():
    """March elements, rows and the cycles of a run, from both sequencers."""
    last = int(find(r"assign finish = .*?\(element == 3'd(\d)\)", PARTITION_SEQUENCER).group(1))
    partition = march(PARTITION_SEQUENCER, last)
    reorder = march(REORDER_SEQUENCER, int(find(r"LAST_ELEMENT = 3'd(\d);", REORDER_SEQUENCER).group(1)))
    if partition != reorder:
        raise DescriptionError(f"the sequencers run different marches: {partition} and {reorder}")
    rows = int(find(r"assign last_address = descending \? \(address == 7'd0\) : \(address == 7'd(\d+)\);",
                    PARTITION_SEQUENCER).group(1)) + 1
    buffer_bit = int(find(r"assign in_buffer = ~address\[(\d)\];", PARTITION_SEQUENCER).group(1))
    partition_cycles = len(partition) * rows * 2
    reorder_cycles = sum(rows * (element.count(",") + 1) for element in reorder)
    return partition, rows, 1 << buffer_bit, partition_cycles, reorder_cycles


def measured(folder):
    """Run length and status of the fault-free and the stuck run of the MBIST check."""
    with open(os.path.join(folder, "good", "mbist.log")) as text:
        good = text.read()
    with open(os.path.join(folder, "stuck", "mbist.log")) as text:
        stuck = text.read()
    with open(os.path.join(folder, "summary.log")) as text:
        summary = text.read()
    if not re.search(r"^PASS ", summary, re.M):
        raise DescriptionError(f"the MBIST check did not pass ({folder}/summary.log)")
    length = re.search(r"^MBIST mode for (\d+) clk cycles, partition 0 sequencer done (\d+) clk cycles", good, re.M)
    status = re.search(r"MBIST_STATUS (\w+) after (\d+) scans \((\d+) clk cycles from the start\)", good)
    failing = re.search(r"MBIST_STATUS (\w+) after \d+ scans", stuck)
    fault = re.search(r"^fault: \S*?dut\.(\S+) row (\d+) bit (\d+) stuck at (\d)", stuck, re.M)
    scans = [float(time) for time in re.findall(r"^([\d.]+) ns: status scan \d+:", good, re.M)]
    if not (length and status and failing and fault and len(scans) > 1):
        raise DescriptionError(f"the MBIST check's logs in {folder} lack the run length, a status or the fault")
    return {"mode": int(length.group(1)), "sequencer": int(length.group(2)), "pass": status.group(1),
            "scan_ns": scans[1] - scans[0],
            "scans": int(status.group(2)), "to_done": int(status.group(3)), "fail": failing.group(1),
            "fault": fault.groups()}


def interface_disagreements(registers, idcode, partition_cycles):
    """What the interface specification states differently."""
    text = read(INTERFACE)
    problems = []
    for name, (code, bits) in registers.items():
        row = re.search(rf"\* - 4'b{code}\s*\n\s*- {name}\s*\n\s*- (\d+)", text)
        if not row:
            problems.append(f"{name} (4'b{code}) is not in the instruction table")
        elif int(row.group(1)) != bits:
            problems.append(f"{name} has {row.group(1)} data register bits there, {bits} in the TAP")
    if f"32'h{idcode[:4]}_{idcode[4:]}" not in text:
        problems.append(f"the IDCODE 32'h{idcode} is not stated")
    if f"= {partition_cycles:,} cycles" not in text:
        problems.append(f"the sequencer's {partition_cycles:,} cycles are not stated")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--runs", required=True, help="the MBIST check's output folder")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        registers, idcode, ir_bits, capture_ir, reset_ir = instructions()
        flags, order = status_layout()
        macros = macro_table(order, arguments.partition_netlist, arguments.top_netlist)
        elements, rows, buffer_rows, partition_cycles, reorder_cycles = sequencers()
        run = measured(arguments.runs)
        problems = interface_disagreements(registers, idcode, partition_cycles)
    except (DescriptionError, OSError, ImportError) as error:
        print(f"FAIL MBIST description: {error}")
        return 1

    control = registers["MBIST_CTRL"]
    status = registers["MBIST_STATUS"]
    map_start = len(flags) + 1
    top_macros = [row for row in macros if not row[1].startswith("u_part")]
    pass_value = 1 << flags.index("done")
    fault_path, fault_row, fault_bit, fault_value = run["fault"]
    fault_index = MACROS[fault_path]
    fail_value = pass_value | 1 << flags.index("fail") | 1 << (map_start + fault_index)
    width = (status[1] + 3) // 4
    lines = [
        "# chibaite_lse MBIST",
        "",
        f"March C- runs on all {len(macros)} macros at once, in clk, and is started and read back through",
        f"the TAP on tck, trst_n, tms, tdi and tdo. The TAP's flops are reset by trst_n alone.",
        "",
        "Instructions (IR of {} bits, shifted least significant bit first; Capture-IR loads {}'b{},".format(
            ir_bits, ir_bits, capture_ir),
        f"Test-Logic-Reset selects {reset_ir})",
        f"  {'code':<8}{'instruction':<15}{'DR bits':>7}  data register",
    ]
    notes = {"IDCODE": f"captures 32'h{idcode}",
             "MBIST_CTRL": "bit 0 the start level; Capture-DR loads the present level, Update-DR sets it",
             "MBIST_STATUS": "capture only, below; Update-DR has no effect",
             "BYPASS": "captures 0; every code not listed selects it too"}
    for name, (code, bits) in sorted(registers.items(), key=lambda item: item[1][0]):
        lines.append(f"  {ir_bits}'b{code:<5}{name:<15}{bits:>7}  {notes.get(name, '')}")
    lines += [
        "",
        f"MBIST_STATUS ({status[1]} bits)",
        f"  bit {flags.index('done')}   done, the run has ended",
        f"  bit {flags.index('fail')}   fail, some macro failed",
        f"  bit {flags.index('active')}   active, the controller drains, tests or clears",
        f"  bit {len(flags)}   0",
        f"  bits {status[1] - 1}:{map_start}  fail map, bit {map_start} + k set when macro k failed; 0 unless done is 1",
        "",
        "Sequence at the TAP (each tck rising edge takes tms and tdi; tdo changes at the falling edge)",
        "  1. Pulse trst_n low, or clock tck five times with tms = 1, then once with tms = 0 to reach",
        "     Run-Test/Idle.",
        f"  2. IR scan of {ir_bits}'b{control[0]} (MBIST_CTRL): tms 1, 1, 0, 0, then the {ir_bits} code bits from bit 0",
        f"     with tms = 1 on the last, then tms 1, 0.",
        f"  3. DR scan of 1: tms 1, 0, 0, then tdi = 1 with tms = 1, then tms 1, 0. Update-DR raises the",
        "     start level at the falling edge of tck. The controller first drains the engine (keys already",
        "     taken finish and their results leave, so res_ready must be given), then starts every",
        "     sequencer.",
        f"  4. IR scan of {ir_bits}'b{status[0]} (MBIST_STATUS).",
        f"  5. DR scans of {status[1]} bits, tdi = 0, until bit 0 (done) reads 1. Bit 2 (active) is 1 until then.",
        "  6. Take fail and the fail map from that same scan.",
        f"  7. IR scan of {ir_bits}'b{control[0]}, DR scan of a single 0. Update-DR drops the start level, and done, fail",
        "     and the fail map clear. The engine was cleared as by rst_n at the end of the run, so its",
        "     registers must be written again before CTRL.enable is set.",
        "",
        f"Macros (k is the fail map bit, MBIST_STATUS bit {map_start} + k)",
        f"  {'k':>2}  {'instance':<46}type",
    ]
    lines += [f"  {index:>2}  {path:<46}{cell}" for index, path, cell in macros]
    lines += [
        "",
        "Elements, the same in every sequencer, with all-0 and all-1 data",
        "  " + "  ".join(elements),
        f"  up runs rows 0 to {rows - 1} and down runs rows {rows - 1} to 0. Every macro follows one",
        f"  address sequence, and the {buffer_rows}-row macros take part in rows 0 to {buffer_rows - 1} only.",
        f"  A partition's sequencer takes 2 cycles an address, {partition_cycles} cycles in all, and the",
        f"  top's ({len(top_macros)} macros) one operation a cycle, {reorder_cycles} cycles.",
        "",
        "Run length in clk cycles, measured on the routed top netlist with an idle engine",
        f"  {run['mode']:>5}  macros in MBIST mode (u_part0.mbist_mode high), all sequencers included",
        f"  {run['sequencer']:>5}  a partition's sequencer, from its start to its done",
        f"  {run['to_done']:>5}  from the Update-DR that raised the start level to the end of status scan",
        f"         {run['scans']}, the first to read done. Scans came every {run['scan_ns']:.0f} ns, which bounds "
        "this figure's accuracy.",
        "  The drain before the run lasts until the engine is empty, and the clear after it four cycles.",
        "",
        "Expected result",
        f"  pass: MBIST_STATUS = {status[1]}'h{pass_value:0{width}X} (done, no fail, fail map 0), measured "
        f"{run['pass'].upper()}",
        f"  one failing macro k: {status[1]}'h3 | 1 << ({map_start} + k). For example macro {fault_index} "
        f"({fault_path}),",
        f"  with row {fault_row} bit {fault_bit} stuck at {fault_value} in simulation: {status[1]}'h"
        f"{fail_value:0{width}X}, measured {run['fail'].upper()}",
    ]
    if run["pass"].upper() != f"{pass_value:0{width}X}" or run["fail"].upper() != f"{fail_value:0{width}X}":
        problems.append(f"measured status {run['pass']} and {run['fail']} differ from the layout of MBIST_STATUS")
    if problems:
        lines += ["", "Disagreements with the interface specification"] + [f"  {problem}" for problem in problems]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    if problems:
        print(f"FAIL MBIST description: {'; '.join(problems)}")
        return 1
    print(f"PASS MBIST description: {len(macros)} macros, {len(elements)} elements, {run['mode']} clk cycles "
          f"in MBIST mode, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
