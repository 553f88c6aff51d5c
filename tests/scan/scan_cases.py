#!/usr/bin/env python3

import argparse
import os
import re
import sys


def read(path):
    with open(path) as handle:
        return handle.read()


def chain_blocks(description):
    """Description as a header and one list of lines per chain."""
    header, chains = [], []
    for line in description.splitlines():
        if line.startswith("chain "):
            chains.append([line])
        elif chains:
            chains[-1].append(line)
        else:
            header.append(line)
    return header, chains


def join_blocks(header, chains):
    return "\n".join(header + [line for chain in chains for line in chain]) + "\n"


def set_counts(chain):
    flops = sum(1 for line in chain[1:] if line.startswith("flop "))
    latches = sum(1 for line in chain[1:] if line.startswith("latch "))
    chain[0] = re.sub(r"flops \d+ latches \d+", "flops %d latches %d" % (flops, latches), chain[0])


def escaped(name):
    return re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\b"


def first_lockups(chains):
    """Latches right after a chain's first flop, ahead of its falling-edge segment."""
    found = []
    for chain in chains:
        if len(chain) > 3 and chain[2].startswith("latch ") and " fall " in chain[3]:
            found.append(chain[2].split()[4])
    return found


def instance_pattern(cell, name):
    return re.compile(r"\b%s\s+%s\s*\((.*?)\);" % (re.escape(cell), escaped(name)), re.S)


def pin(connections, name):
    match = re.search(r"\.%s\(([^()]*)\)" % name, connections)
    if not match:
        sys.exit("scan_cases: pin %s not found in %s" % (name, connections))
    return match.group(1).strip()


def case_no_lockup(netlist, description):
    header, chains = chain_blocks(description)
    latches = first_lockups(chains)
    if not latches:
        sys.exit("scan_cases: no chain has a lockup latch ahead of falling-edge flops")
    for latch in latches:
        cell = re.search(r"(DLLx\w+)\s+%s" % escaped(latch), netlist).group(1)
        pattern = instance_pattern(cell, latch)
        connections = pattern.search(netlist).group(1)
        netlist = pattern.sub("BUFx2_ASAP7_75t_L %s (.A(%s), .Y(%s));" % (latch, pin(connections, "D"),
                                                                         pin(connections, "Q")), netlist)
    for chain in chains:
        chain[:] = [line for line in chain if not (line.startswith("latch ") and line.split()[4] in latches)]
        set_counts(chain)
    expect = ["chains no lockup latch between", "simulation mismatches"]
    return netlist, join_blocks(header, chains), expect


def case_latch_open_high(netlist, description):
    header, chains = chain_blocks(description)
    latches = first_lockups(chains)
    for latch in latches:
        netlist = re.sub(r"\bDLL(x\d+_ASAP7_75t_\w+)(\s+%s)" % escaped(latch), r"DHL\1\2", netlist)
    for chain in chains:
        chain[:] = [re.sub(r"\bDLL(x\d+)", r"DHL\1", line) if line.startswith("latch ") and line.split()[4] in latches
                    else line for line in chain]
    return netlist, join_blocks(header, chains), ["chains of the wrong kind", "simulation mismatches"]


def case_read_gate_open(netlist, description):
    # The read-data gates take test_mode for their enable, so they open in capture
    pattern = re.compile(r"(ICGx\w+\s+\\\S*u_read_gate\S*\s*\((?:[^;]*?))\.ENA\([^()]*\)", re.S)
    netlist, count = pattern.subn(r"\1.ENA(test_mode)", netlist)
    if count == 0:
        sys.exit("scan_cases: no read-data clock gate (u_read_gate) found")
    return netlist, description, ["simulation unknown bits"]


def case_unbalanced(netlist, description):
    header, chains = chain_blocks(description)
    moved = [line for line in chains[0][1:] if line.startswith("flop ")][-(len(chains[0]) // 10):]
    chains[0] = [line for line in chains[0] if line not in moved]
    chains[1] = chains[1][:-1] + moved + chains[1][-1:]
    set_counts(chains[0])
    set_counts(chains[1])
    return netlist, join_blocks(header, chains), ["chains are not within 5% of each other"]


def case_short_description(netlist, description):
    header, chains = chain_blocks(description)
    flops = [index for index, line in enumerate(chains[3]) if line.startswith("flop ")]
    del chains[3][flops[-2]]
    set_counts(chains[3])
    return netlist, join_blocks(header, chains), ["chains netlist and description differ", "simulation mismatches"]


def case_synchronizer_end(netlist, description):
    # The last flop of chain 5 takes its D straight from an input port, as a first stage does
    header, chains = chain_blocks(description)
    words = chains[5][-1].split()
    pattern = instance_pattern(words[3], words[4])
    connections = pattern.search(netlist).group(1)
    rewired = re.sub(r"\.D\([^()]*\)", ".D(pacer_valid)", connections)
    netlist = pattern.sub(lambda match: match.group(0).replace(connections, rewired), netlist)
    return netlist, description, ["chains is a synchronizer stage"]


def case_falling_enable_direct(netlist, description):
    netlist, count = re.subn(r"(SDFLx\w+\s+(?:\\\S+\s|\S+)\s*\((?:[^;]*?))\.SE\([^()]*\)", r"\1.SE(test_scan_en)",
                             netlist, flags=re.S)
    if count == 0:
        sys.exit("scan_cases: no falling-edge scan flop found")
    return netlist, description, ["chains SDFL cells have the wrong scan enable"]


def case_scan_enable_stuck(netlist, description):
    netlist, count = re.subn(r"(SDF[HL]x\w+\s+(?:\\\S+\s|\S+)\s*\((?:[^;]*?))\.SE\([^()]*\)", r"\1.SE(1'b1)",
                             netlist, flags=re.S)
    if count == 0:
        sys.exit("scan_cases: no scan flop found")
    return netlist, description, ["chains cells have the wrong scan enable", "simulation took no capture"]


def case_output_inverted(netlist, description):
    netlist, count = re.subn(r"\bAND2x2(_ASAP7_75t_\w+\s+scan_out_gate_0\b)", r"NAND2xp5\1", netlist)
    if count != 1:
        sys.exit("scan_cases: scan_out_gate_0 not found")
    return netlist, description, ["chains the trace reaches", "simulation mismatches"]


CASES = {
    "no_lockup": case_no_lockup,
    "latch_open_high": case_latch_open_high,
    "read_gate_open": case_read_gate_open,
    "unbalanced": case_unbalanced,
    "short_description": case_short_description,
    "synchronizer_end": case_synchronizer_end,
    "falling_enable_direct": case_falling_enable_direct,
    "scan_enable_stuck": case_scan_enable_stuck,
    "output_inverted": case_output_inverted,
}


def main():
    parser = argparse.ArgumentParser(description="Faulty copies of a stitched netlist and its chain description")
    parser.add_argument("description")
    parser.add_argument("netlist")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    netlist = read(arguments.netlist)
    description = read(arguments.description)
    # Each line of expect.txt names a check that must fail on the case (chains or simulation)
    # and a text that its log must hold.
    for name, make in CASES.items():
        case_netlist, case_description, expect = make(netlist, description)
        folder = os.path.join(arguments.folder, name)
        os.makedirs(folder, exist_ok=True)
        for file_name, text in (("fragment_engine.v", case_netlist), ("chains.txt", case_description),
                                ("expect.txt", "\n".join(expect) + "\n")):
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)
    print(" ".join(CASES))


if __name__ == "__main__":
    main()
