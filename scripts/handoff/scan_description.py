#!/usr/bin/env python3
"""Scan description of a level for hand-off, with the partitions' chains counted into the top's."""

import argparse
import re
import sys

CHAIN = re.compile(r"^chain (\d+): (scan_in\[\d+\]) to (scan_out\[\d+\]), (\d+) flops, (\d+) lockup latches, (\d+) elements$")
FLOP = re.compile(r"^  flop  (\S+)  (\S+)(?:  inverters (\d+))?$")
LATCH = re.compile(r"^  latch  (\S+)  (\S+)(?:  inverters (\d+))?$")
PARTITION = re.compile(r"^  partition  (\S+) chain (\d+)(?:  inverters (\d+))?$")
SHIFTED = re.compile(r"^\s*chain (\d+): \d+ flops traced, (\d+) shifted, (inverted|direct), (\d+) bits wrong$"
                     r"|^scan chain (\d+): (\d+) flops, (inverted|direct), (\d+) of \d+ bits wrong$")


class DescriptionError(Exception):
    pass


def read_chains(path):
    """Chains of a traced description: ports, flop and latch counts, inversions and the listing."""
    chains = {}
    chain = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            header = CHAIN.match(line)
            if header:
                index = int(header.group(1))
                chain = chains[index] = {"in": header.group(2), "out": header.group(3), "flops": 0, "latches": 0,
                                         "inverters": 0, "partitions": [], "stated": tuple(map(int, header.group(4, 5, 6))),
                                         "lines": [line]}
                continue
            element = FLOP.match(line) or LATCH.match(line) or PARTITION.match(line)
            if chain is None or not element:
                raise DescriptionError(f"{path}:{number}: unparsed line: {line.strip()}")
            chain["lines"].append(line)
            chain["inverters"] += int(element.group(3) or 0)
            if element.re is FLOP:
                chain["flops"] += 1
            elif element.re is LATCH:
                chain["latches"] += 1
            else:
                chain["partitions"].append((element.group(1), int(element.group(2))))
    if not chains:
        raise DescriptionError(f"{path} lists no chain")
    for index, chain in chains.items():
        elements = chain["flops"] + chain["latches"] + len(chain["partitions"])
        if (chain["flops"], chain["latches"], elements) != chain["stated"]:
            raise DescriptionError(f"{path}: chain {index} lists {chain['flops']} flops, {chain['latches']} latches "
                                   f"and {elements} elements, its header %d, %d and %d" % chain["stated"])
    if sorted(chains) != list(range(len(chains))):
        raise DescriptionError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_shifted(path):
    """Lengths and polarity that the scan shift check measured, by chain, from its summary or its bench's log."""
    found = {}
    with open(path) as text:
        for match in map(SHIFTED.match, text):
            if match:
                index, length, polarity, wrong = [group for group in match.groups() if group is not None]
                found[int(index)] = (int(length), polarity, int(wrong))
    if not found:
        raise DescriptionError(f"{path} has no chain result of the scan shift check")
    return found


def totals(chains, partition):
    """Each chain's flops, latches and inversions, partition segments included."""
    for chain in chains.values():
        chain["total"] = chain["flops"]
        chain["total_latches"] = chain["latches"]
        chain["flips"] = chain["flops"] + chain["inverters"]
        for instance, index in chain["partitions"]:
            if partition is None or index not in partition:
                raise DescriptionError(f"chain {chain['in']} runs through {instance} chain {index}, "
                                       "which the partition's description does not list")
            inner = partition[index]
            chain["total"] += inner["flops"]
            chain["total_latches"] += inner["latches"]
            chain["flips"] += inner["flops"] + inner["inverters"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="the level's traced scan chains")
    parser.add_argument("--level", required=True)
    parser.add_argument("--partition", help="the partition's traced scan chains, for the top")
    parser.add_argument("--shifted", help="the scan shift check's log of this level, to compare lengths with")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        partition = read_chains(arguments.partition) if arguments.partition else None
        totals(chains, partition)
        shifted = read_shifted(arguments.shifted) if arguments.shifted else None
    except (DescriptionError, OSError) as error:
        print(f"FAIL scan description {arguments.level}: {error}")
        return 1

    count = len(chains)
    top = arguments.level != "lse_partition"
    clock = "tck" if top else "clk"
    functional = "clk and cfg_clk" if top else "clk"
    lines = [
        f"# {arguments.level} scan chains",
        "",
        "Scan ports",
        f"  scan_in[{count - 1}:0]   chain k enters at scan_in[k]",
        f"  scan_out[{count - 1}:0]  chain k leaves at scan_out[k]",
        "  scan_en       1 to shift, 0 to capture",
        "  test_mode     1 in shift and capture",
        f"  shift clock   {clock}" + ("" if top else ", which the top drives from tck in shift"),
        "",
        "Shift procedure",
        f"  1. With {'clk, cfg_clk and tck' if top else 'clk'} stopped low, set test_mode = 1 and scan_en = 1.",
        f"  2. Drive the next bit of every chain on scan_in and pulse {clock}. Each rising edge moves every",
        f"     chain one flop on, so a chain of N flops takes N {clock} cycles to load or to unload.",
        f"  3. For capture, set scan_en = 0 with {clock} stopped, pulse {functional}, then shift again.",
        "  Each scan flop passes its data on through its inverting output (QN), and lockup latches",
        "  add no cycle. A bit therefore leaves a chain inverted when 'inverts' below is odd, and the",
        "  value stored in a flop is inverted whenever an odd number of inversions lies before it.",
    ]
    if top:
        lines += ["  The partitions' clk pins take tck through the top's multiplexers while test_mode and",
                  "  scan_en are high, so one tck drives every chain."]
    lines += ["", "Chains"]
    columns = f"  {'chain':>5}  {'flops':>5}  {'latches':>7}  {'inverts':>7}  route"
    lines.append(columns + ("   shift check" if shifted else ""))
    disagree = []
    for index in sorted(chains):
        chain = chains[index]
        route = " + ".join([f"{instance} chain {inner}" for instance, inner in chain["partitions"]]
                           + ([f"{chain['flops']} {'top ' if top else ''}flops"]
                              if chain["flops"] or not chain["partitions"] else []))
        row = f"  {index:>5}  {chain['total']:>5}  {chain['total_latches']:>7}  {chain['flips']:>7}  {route}"
        if shifted:
            length, polarity, wrong = shifted.get(index, (None, "missing", None))
            agrees = length == chain["total"] and polarity == ("inverted" if chain["flips"] % 2 else "direct") \
                and wrong == 0
            row += f"   {length} {polarity}{'' if agrees else ' (disagrees)'}"
            if not agrees:
                disagree.append(index)
        lines.append(row)
    flops = sum(chain["total"] for chain in chains.values())
    latches = sum(chain["total_latches"] for chain in chains.values())
    lengths = [chain["total"] for chain in chains.values()]
    lines.append(f"  {count} chains of {min(lengths)} to {max(lengths)} flops, {flops} scan flops, "
                 f"{latches} lockup latches")

    lines += ["", "Lockup latches"]
    for index in sorted(chains):
        lines += [f"  chain {index}: {line.split()[1]} on {line.split()[2]}" for line in chains[index]["lines"]
                  if LATCH.match(line)]
    for index in sorted(partition or {}):
        lines += [f"  every partition's chain {index}: {line.split()[1]} on {line.split()[2]}"
                  for line in partition[index]["lines"] if LATCH.match(line)]
    if latches == 0:
        lines.append("  none")

    lines += ["", "Elements of each chain, from scan_in to scan_out"]
    if top:
        lines.append("(the elements of a partition chain are in the partition's own description)")
    lines.append("")
    for index in sorted(chains):
        lines += chains[index]["lines"] + [""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))

    if disagree:
        print(f"FAIL scan description {arguments.level}: chains {', '.join(map(str, disagree))} disagree with "
              f"the scan shift check")
        return 1
    checked = ", lengths and polarity as the scan shift check found" if shifted else ""
    print(f"PASS scan description {arguments.level}: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{flops} scan flops, {latches} lockup latches{checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
