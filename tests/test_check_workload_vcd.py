"""Self-test of scripts/check_workload_vcd.py on small hand-made dumps."""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORTS = os.path.join(ROOT, "tests", "cases", "workload_ports.sv")
SCOPE = "tb.dut"
HALF_PS = 556
START_PS = 6045944
CYCLES = 20
END_PS = START_PS + CYCLES * 2 * HALF_PS
CODES = {"clk": "!", "data": '"', "ready": "#"}
WIDTHS = {"clk": 1, "data": 4, "ready": 1}


def dump(ports=("clk", "data", "ready"), clock_moves=True, dumpoff=True):
    """A dump in the simulator's form: data counts up at each falling edge, ready stays high."""
    lines = ["$date unknown $end", "$timescale 1 ps $end", "$scope module tb $end", "$scope module dut $end"]
    for name in ports:
        width = WIDTHS[name]
        lines.append(f"$var wire {width} {CODES[name]} {name}{f' [{width - 1}:0]' if width > 1 else ''} $end")
    lines += ["$upscope $end", "$upscope $end", "$enddefinitions $end", f"#{START_PS}", "$dumpvars"]
    values = {"clk": "0", "data": "b0000", "ready": "1"}
    lines += [f"{values[name]}{' ' if name == 'data' else ''}{CODES[name]}" for name in ports]
    lines.append("$end")
    time = START_PS
    for cycle in range(CYCLES):
        time += HALF_PS
        lines.append(f"#{time}")
        if clock_moves and "clk" in ports:
            lines.append(f"1{CODES['clk']}")
        time += HALF_PS
        lines.append(f"#{time}")
        if clock_moves and "clk" in ports:
            lines.append(f"0{CODES['clk']}")
        if "data" in ports:
            lines.append(f"b{(cycle + 1) % 16:b} {CODES['data']}")
    if dumpoff:
        lines += ["$dumpoff"] + [f"x{CODES[name]}" if WIDTHS[name] == 1 else f"bx {CODES[name]}" for name in ports]
        lines += ["$end", f"#{END_PS + 2600000}"]
    return "\n".join(lines) + "\n"


def log(from_ns=6046, to_ns=round(END_PS / 1000), verdict="BENCH PASS"):
    return f"FIGURE sustained_from_ns {from_ns}\nFIGURE sustained_to_ns {to_ns}\n{verdict}\n"


class CheckWorkloadDump(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="workload_vcd_")
        self.run_folder = os.path.join(self.folder, "run")
        os.makedirs(self.run_folder)
        self.design = os.path.join(self.folder, "design.json")
        with open(self.design, "w") as out:
            json.dump({"clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}]}, out)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def check(self, dump_text, log_text=None):
        if dump_text is not None:
            with open(os.path.join(self.run_folder, "workload_ports.vcd"), "w") as out:
                out.write(dump_text)
        with open(os.path.join(self.run_folder, "workload_ports.log"), "w") as out:
            out.write(log_text if log_text is not None else log())
        command = [sys.executable, os.path.join(ROOT, "scripts", "check_workload_vcd.py"), "--run", self.run_folder,
                   "--out", self.folder, "--design", self.design, "--level", "workload_ports", PORTS, SCOPE]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, code, output, words):
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL", output)
        self.assertIn(words, output)
        self.assertFalse(os.path.exists(os.path.join(self.folder, "workload_ports.vcd")))
        self.assertFalse(os.path.exists(os.path.join(self.folder, "window.txt")))

    def test_good_dump_is_cut_at_the_window_end(self):
        code, output = self.check(dump())
        self.assertEqual(code, 0, output)
        self.assertIn(f"clk {CYCLES} rising edges at 1.112 ns", output)
        with open(os.path.join(self.folder, "workload_ports.vcd")) as text:
            cut = text.read()
        self.assertNotIn("$dumpoff", cut)
        self.assertEqual([line for line in cut.splitlines() if line.startswith("#")][-1], f"#{END_PS}")
        with open(os.path.join(self.folder, "window.txt")) as text:
            window = text.read()
        self.assertIn(f"dump_from_ps {START_PS}\n", window)
        self.assertIn(f"dump_to_ps {END_PS}\n", window)
        with open(os.path.join(self.folder, "workload_ports.toggles.tsv")) as text:
            rows = [line.split("\t") for line in text.read().splitlines()[1:]]
        toggles = {row[0]: int(row[3]) for row in rows}
        # data counts up in 4 bits, clk rises and falls each cycle
        self.assertEqual(toggles, {"clk": 2 * CYCLES, "data": sum(bin(n % 16 ^ (n + 1) % 16).count("1") for n in range(CYCLES)),
                                   "ready": 0})

    def test_stuck_clock_fails(self):
        self.assert_fails(*self.check(dump(clock_moves=False)), "clk rises 0 times")

    def test_missing_clock_fails(self):
        self.assert_fails(*self.check(dump(ports=("data", "ready"))), "ports missing from the dump ['clk']")

    def test_dump_without_dumpoff_fails(self):
        self.assert_fails(*self.check(dump(dumpoff=False)), "has no $dumpoff")

    def test_empty_dump_fails(self):
        self.assert_fails(*self.check(""), "no complete header")

    def test_missing_dump_fails(self):
        self.assert_fails(*self.check(None), "wrote no dump")

    def test_window_apart_from_the_bench_fails(self):
        self.assert_fails(*self.check(dump(), log(from_ns=5000)), "the bench's window at 5000 ns")

    def test_failed_run_fails(self):
        self.assert_fails(*self.check(dump(), log(verdict="BENCH FAIL: 1 errors")), "did not end with BENCH PASS")


if __name__ == "__main__":
    unittest.main()
