#!/usr/bin/env python3
"""Map revision 1.4's fix onto the spare cells of release 1.3's final layout and write the rewiring."""

import argparse
import re
import sys
from pathlib import Path

# EXISTING NETS OF RELEASE 1.3
# Found in its final netlist and checked by the equivalence run of the fixed layout.
# Each is named with the driver pin it must have.
EXISTING = {
    "fabric_transfer": ("_023992_", "_060473_", "Y"),  # transfer, no decode error, fabric register
    "idle_running": ("_020601_", "_057132_", "Y"),     # phase IDLE, fabric domain out of reset
    "write": ("net3876", "rebuffer3876", "Y"),         # ahb_hwrite
    "address2_n": ("net3825", "rebuffer3825", "Y"),    # inverse of ahb_haddr[2]
    "id_read": ("_024014_", "_060495_", "Y"),          # ID read accepted, reset not included
    "bridge_read": ("_023995_", "_060476_", "Y"),      # bridge read data returned, out of reset
    "strobe": ("net2246", "rebuffer2246", "Y"),        # the same, buffered to the read data gates
    "strobe_buffer": ("rebuffer2246", "rebuffer2246", None),
    "chain_buffer": ("rebuffer5664", "rebuffer5664", None),  # continues the strobe, inverted twice
}
READ_DATA = "u_ahb_slave.hrdata[{bit}]$_DFF_P_"
DONE_REGISTER = "u_mbist_controller.done$_SDFF_PP0_"
FAIL_REGISTERS = ["g_template[%d].u_collar.fail_q$_DFF_P_" % k for k in range(16)] + \
    ["g_header[%d].u_collar.fail_q$_DFF_P_" % k for k in range(4)] + \
    ["g_state[%d].u_collar.fail_q$_DFF_P_" % k for k in range(2)]

# SPARE KINDS
# Each function and the spare masters that give it, with the pins that its inputs take.
# A two-input function on a 22 gate takes each input on both pins of one pair.
FUNCTIONS = {
    "inv": [("INVx1", [["A"]]), ("INVx2", [["A"]])],
    "buf": [("BUFx2", [["A"]])],
    "nand2": [("NAND2x1", [["A"], ["B"]]), ("OAI22x1", [["A1", "A2"], ["B1", "B2"]])],
    "nor2": [("NOR2x1", [["A"], ["B"]]), ("AOI22x1", [["A1", "A2"], ["B1", "B2"]])],
    "aoi22": [("AOI22x1", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "oai22": [("OAI22x1", [["A1"], ["A2"], ["B1"], ["B2"]])],
    "flop": [("SDFHx1", [["D"]])],
}
OUTPUT_PIN = {"flop": "QN"}
HIGH_LAYERS = {"V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"}
SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


# LAYOUT
def read_vias(lef_paths, def_text):
    """Layers of every via that the DEF may name."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = set()
            elif name and len(words) >= 2 and words[0] == "LAYER":
                layers[name].add(words[1])
            elif name and words[:1] == ["END"]:
                name = None
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            found = set()
            if "+ LAYERS" in entry:
                index = words.index("LAYERS")
                found.update(words[index + 1:index + 4])
            for index, word in enumerate(words):
                if word in ("RECT", "POLYGON") and index + 1 < len(words):
                    found.add(words[index + 1])
            layers[words[1]] = found
    return layers


def read_def(path, lef_paths):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_layers = read_vias(lef_paths, text)

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = match.groups()
        components[plain(name)] = (master, int(x) / units, int(y) / units)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = plain(words[1])
        head = entry.split("+", 1)[0]
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        layers = set()
        routing = entry[len(head):]
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", routing):
            layers.add(match.group(1))
        for word in routing.split():
            if word in via_layers:
                layers.update(via_layers[word])
        nets[name] = {"pins": pins, "layers": layers, "def_name": words[1]}
    pin_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def read_spare_clocks(table):
    clocks = {}
    for line in Path(table).read_text().splitlines():
        words = line.split()
        if len(words) >= 6 and SPARE_NAME.match(words[1]) and words[5] in ("ahb_clk", "core_clk"):
            clocks[words[1]] = words[5]
    if not clocks:
        sys.exit(f"metal_map: no spare flop with a clock in {table}")
    return clocks


class Mapper:
    def __init__(self, components, nets, pin_net, spare_clocks):
        self.components = components
        self.nets = nets
        self.pin_net = pin_net
        self.free = {}
        for name, (master, x, y) in components.items():
            match = SPARE_NAME.match(name)
            kind = master.split("_ASAP7")[0]
            if match and any(kind == m for options in FUNCTIONS.values() for m, _ in options):
                self.free[name] = (kind, x, y, spare_clocks.get(name))
        self.used = []                        # (spare, function, role, inputs, output)
        self.operations = []
        self.changed = set()
        self.new_nets = []
        self.position = {}                    # signal -> (x, y) of its driver

    def place(self, inst):
        if inst not in self.components:
            sys.exit(f"metal_map: no instance {inst} in the layout")
        return self.components[inst][1:]

    def net_of(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is None:
            sys.exit(f"metal_map: {inst}/{pin} is on no net")
        return net

    def signal_position(self, signal):
        if signal in self.position:
            return self.position[signal]
        for inst, pin in self.nets[signal]["pins"]:
            if pin in ("Y", "QN", "Q"):
                return self.place(inst)
        sys.exit(f"metal_map: no driver of {signal}")

    def nearest(self, function, x, y, clock=None, cluster=None):
        best = None
        for master, pins in FUNCTIONS[function]:
            for name, (kind, sx, sy, sclock) in self.free.items():
                if kind != master or (clock and sclock != clock):
                    continue
                if cluster is not None and not name.startswith(cluster + "_"):
                    continue
                distance = abs(sx - x) + abs(sy - y)
                key = (distance, name)
                if best is None or key < best[0]:
                    best = (key, name, master, pins)
        if best is None:
            sys.exit(f"metal_map: no free spare for {function} near ({x:.1f}, {y:.1f})")
        return best[1], best[2], best[3]

    def cut(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        if net is not None:
            self.changed.add(net)
        self.operations.append(("disconnect", inst, pin, None))

    def join(self, inst, pin, net):
        self.changed.add(net)
        self.operations.append(("connect", inst, pin, net))

    def gate(self, function, inputs, output, role, x, y, clock=None, cluster=None):
        spare, master, pins = self.nearest(function, x, y, clock, cluster)
        kind, sx, sy, _ = self.free.pop(spare)
        if len(pins) != len(inputs):
            sys.exit(f"metal_map: {function} takes {len(pins)} inputs, {len(inputs)} given")
        self.operations.append(("net", None, None, output))
        self.new_nets.append(output)
        self.changed.add(output)
        for group, signal in zip(pins, inputs):
            for pin in group:
                self.cut(spare, pin)
                self.join(spare, pin, signal)
        if function == "flop":
            for pin in ("SI", "SE"):
                self.cut(spare, pin)
        self.join(spare, OUTPUT_PIN.get(function, "Y"), output)
        self.position[output] = (sx, sy)
        self.used.append((spare, master, role, inputs, output, sx, sy))
        return spare

    def redrive(self, inst, pin, net):
        """Move a load pin onto a new net."""
        self.cut(inst, pin)
        self.join(inst, pin, net)


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def fail_tree(mapper, leaves, repeat_um=50.0):
    """NAND2 and NOR2 tree whose output is high when no flag is set, one level at a time so
    that every flag passes the same number of gates. Leaves carry the inverted flags (the
    registers' QN), so a leaf reads 'none of its set failed'. At each level the nearest two
    nodes are joined first, on the free spare nearest the middle of the two; a node left
    over passes an inverter, and an input that has farther than repeat_um to go is first
    buffered where it starts."""
    nodes = [{"signal": net, "at": mapper.signal_position(net)} for net in leaves]
    sense = "none"
    count = 0
    levels = 0

    def make(function, inputs, role, x, y):
        nonlocal count
        count += 1
        name = f"rev14_fail_tree_{count}"
        mapper.gate(function, inputs, name, role, x, y)
        return {"signal": name, "at": mapper.position[name]}

    def near(node, x, y):
        if abs(node["at"][0] - x) + abs(node["at"][1] - y) > repeat_um:
            return make("buf", [node["signal"]], "fail OR, repeater", *node["at"])
        return node

    while len(nodes) > 1 or sense != "none":
        levels += 1
        if len(nodes) == 1:
            nodes = [make("inv", [nodes[0]["signal"]], "fail OR, inverter", *nodes[0]["at"])]
            sense = "none"
            continue
        function = "nand2" if sense == "none" else "nor2"
        waiting = list(nodes)
        joined = []
        while len(waiting) > 1:
            best = None
            for i in range(len(waiting)):
                for j in range(i + 1, len(waiting)):
                    a, b = waiting[i]["at"], waiting[j]["at"]
                    distance = abs(a[0] - b[0]) + abs(a[1] - b[1])
                    if best is None or distance < best[0]:
                        best = (distance, i, j)
            _, i, j = best
            second = waiting.pop(j)
            first = waiting.pop(i)
            x, y = mean([first["at"], second["at"]])
            first, second = near(first, x, y), near(second, x, y)
            joined.append(make(function, [first["signal"], second["signal"]], f"fail OR, {function}", x, y))
        joined += [make("inv", [node["signal"]], "fail OR, inverter", *node["at"]) for node in waiting]
        nodes = joined
        sense = "any" if sense == "none" else "none"
    print(f"metal_map: fail OR over {len(leaves)} flags, {levels} levels, {count} gates")
    return nodes[0]["signal"]


def chain_links(mapper):
    """Scan links between two rising-edge flops of one clock: (driver flop, load flop, net)."""
    links = []
    for (inst, pin), net in mapper.pin_net.items():
        if pin != "SI":
            continue
        master = mapper.components.get(inst, ("",))[0]
        if not master.startswith("SDFH"):
            continue
        drivers = [(i, p) for i, p in mapper.nets[net]["pins"] if p == "QN"]
        if len(drivers) != 1:
            continue
        driver = drivers[0][0]
        if not mapper.components.get(driver, ("",))[0].startswith("SDFH"):
            continue
        clock = mapper.pin_net.get((inst, "CLK"), "")
        driver_clock = mapper.pin_net.get((driver, "CLK"), "")
        kind = "ahb_clk" if "ahb_clk" in clock else "core_clk" if "core_clk" in clock else None
        driver_kind = "ahb_clk" if "ahb_clk" in driver_clock else "core_clk" if "core_clk" in driver_clock else None
        if kind is None or kind != driver_kind or SPARE_NAME.match(inst) or SPARE_NAME.match(driver):
            continue
        links.append((driver, inst, net, kind))
    return links


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.3's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the vias' layers")
    parser.add_argument("--spare-table", required=True, help="release 1.3's committed spare table")
    parser.add_argument("--out", required=True, help="folder for rewire.tcl, nets.txt and the spare list")
    parser.add_argument("--min-stitch-um", type=float, default=4.0,
                        help="shortest distance from a stitch's driver flop, for hold")
    parser.add_argument("--max-fanout", type=int, default=32, help="loads of a scan-enable net after the stitch")
    parser.add_argument("--constraints", help="revision 1.4's constraints, which must name the mapping's crossings")
    args = parser.parse_args()

    components, nets, pin_net = read_def(args.def_path, args.lef)
    mapper = Mapper(components, nets, pin_net, read_spare_clocks(args.spare_table))
    print(f"metal_map: {len(components)} components, {len(nets)} nets, {len(mapper.free)} spares of the kinds a fix takes in {args.def_path}")

    signal = {}
    for role, (net, driver, pin) in EXISTING.items():
        if pin is None:
            if driver not in components:
                sys.exit(f"metal_map: no instance {driver} in this layout")
        elif pin_net.get((driver, pin)) != net:
            sys.exit(f"metal_map: {net} is not driven by {driver}/{pin} in this layout")
        signal[role] = net
    if pin_net.get(("rebuffer2246", "A")) != signal["bridge_read"] or \
            nets[pin_net[("rebuffer5664", "A")]]["pins"] != [("rebuffer5663", "Y"), ("rebuffer5664", "A")] or \
            pin_net.get(("rebuffer5663", "A")) != signal["strobe"]:
        sys.exit("metal_map: the read strobe's buffers are not as in release 1.3")
    read_data = [READ_DATA.format(bit=bit) for bit in range(3)]
    old = [mapper.net_of(inst, "D") for inst in read_data]
    done_n = mapper.net_of(DONE_REGISTER, "QN")
    fails_n = [mapper.net_of(inst, "QN") for inst in FAIL_REGISTERS]

    at = mapper.place

    # READ DATA
    # The read data AND gates of bits 1 to 7 and 9 hang on the bridge's buffered read
    # strobe, whose net reaches M7, so the strobe's buffer takes the strobe ORed with the
    # fabric read instead, and the other input of each gate masks its bridge bit on a
    # fabric read. Bits 1 and 2 add their STATUS and ID terms there:
    #   bit 1: ~((returned_n | read) & ~(read & address2 & done))
    #   bit 2: ~((returned_n | read) & (read_n | (address2 & ~fail)))
    # The buffer chain that continues the strobe to the other bits is fed the strobe alone
    # again. Bit 0 loses the ID's 1 at its D input. Each gate sits on the free spare
    # nearest its load, but for those that read the AHB slave's decode, which sit by it so
    # that no net of the decode grows and one wire each crosses to the read data gates.
    gates = []
    for inst, pin in nets[signal["strobe"]]["pins"]:
        if pin == "A" and components[inst][0].startswith("AND2"):
            output = pin_net[(inst, "Y")]
            flops = [i for i, p in nets[output]["pins"] if p == "D"]
            match = re.match(r"u_ahb_slave\.hrdata\[(\d+)\]", flops[0]) if len(flops) == 1 else None
            if not match:
                sys.exit(f"metal_map: {inst} on the read strobe does not feed a read data register")
            mask = pin_net[(inst, "B")]
            inverter = [i for i, p in nets[mask]["pins"] if p == "Y"][0]
            gates.append((int(match.group(1)), inst, pin_net[(inverter, "A")]))
    bits = sorted(bit for bit, _, _ in gates)
    if not {1, 2} <= set(bits):
        sys.exit(f"metal_map: the read strobe feeds bits {bits}, not bits 1 and 2")
    print(f"metal_map: the read strobe feeds the AND gates of bits {bits}")
    and_at = mean([mapper.place(inst) for _, inst, _ in gates])

    # The fabric read and its select go first, as the read data paths from the address
    # pins are the tightest. Both are made by the AHB slave's decode and buffered once
    # towards the read data gates; the strobe's buffer takes them where they are made.
    sources = mean([mapper.signal_position(signal["fabric_transfer"]), mapper.signal_position(signal["idle_running"])])
    mapper.gate("buf", ["rev14_fabric_read_near"], "rev14_fabric_read", "fabric read, buffered to the read data gates",
                *and_at)
    mapper.gate("nand2", [signal["fabric_transfer"], signal["idle_running"]], "rev14_select_n",
                "fabric register transfer in IDLE", *sources)
    mapper.gate("nor2", ["rev14_select_n", signal["write"]], "rev14_fabric_read_near", "fabric read", *sources)
    mapper.gate("oai22", ["rev14_bridge_read_n", "rev14_bridge_read_n", "rev14_select_n", signal["write"]],
                "rev14_strobe", "bridge or fabric read strobe", *at(signal["strobe_buffer"]))
    mapper.gate("inv", [signal["bridge_read"]], "rev14_bridge_read_n", "bridge read strobe, inverted",
                *mean([at(signal["strobe_buffer"]), at(signal["chain_buffer"])]))
    mapper.redrive(signal["strobe_buffer"], "A", "rev14_strobe")
    mapper.redrive(signal["chain_buffer"], "A", "rev14_bridge_read_n")

    for bit, inst, returned_n in gates:
        if bit == 1:
            mapper.gate("oai22", [returned_n, "rev14_fabric_read", "rev14_read1_set_n", "rev14_read1_set_n"],
                        "rev14_read1", "read data bit 1: bridge bit or done", *at(inst))
            mapper.gate("nand2", ["rev14_fabric_read", "rev14_status_done"], "rev14_read1_set_n",
                        "read data bit 1: STATUS read and done", *at(inst))
            mapper.gate("nor2", [signal["address2_n"], "rev14_done_second_n"], "rev14_status_done",
                        "read data bit 1: STATUS address and done", *mapper.signal_position(signal["address2_n"]))
        elif bit == 2:
            mapper.gate("oai22", [returned_n, "rev14_fabric_read", "rev14_fabric_read_n", "rev14_status_pass"],
                        "rev14_read2", "read data bit 2: bridge bit, ID or fail", *at(inst))
            mapper.gate("inv", ["rev14_fabric_read"], "rev14_fabric_read_n", "fabric read, inverted", *at(inst))
            mapper.gate("nor2", [signal["address2_n"], "rev14_fail_second"], "rev14_status_pass",
                        "read data bit 2: STATUS address and no fail", *mapper.signal_position(signal["address2_n"]))
        else:
            mapper.gate("nor2", [returned_n, "rev14_fabric_read"], f"rev14_read{bit}",
                        f"read data bit {bit}: bridge bit masked", *at(inst))
        mapper.redrive(inst, "B", f"rev14_read{bit}")
    bit0 = at(read_data[0])
    mapper.gate("nor2", ["rev14_read0_old_n", signal["id_read"]], "rev14_read0", "read data bit 0: ID bit cleared", *bit0)
    mapper.gate("inv", [old[0]], "rev14_read0_old_n", "read data bit 0, old term inverted", *bit0)
    mapper.redrive(read_data[0], "D", "rev14_read0")

    # SYNCHRONIZERS
    # Each pair takes both fabric-domain spare flops of one cluster, the done pair the
    # cluster nearest the read data gates of bits 1 and 2, the fail pair the next.
    load = mean([mapper.signal_position(old[1]), mapper.signal_position(old[2])])
    pairs = {}
    for pair in ("done", "pass"):
        clusters = {}
        for name, (kind, x, y, clock) in mapper.free.items():
            if kind == "SDFHx1" and clock == "ahb_clk":
                clusters.setdefault(name.rsplit("_", 2)[0], []).append((x, y))
        clusters = {c: mean(p) for c, p in clusters.items() if len(p) >= 2}
        if not clusters:
            sys.exit("metal_map: no cluster with two free fabric-domain spare flops")
        pairs[pair] = min(clusters, key=lambda c: (abs(clusters[c][0] - load[0]) + abs(clusters[c][1] - load[1]), c))
        for name in [n for n in mapper.free if n.startswith(pairs[pair] + "_") and mapper.free[n][0] == "SDFHx1"]:
            mapper.free[name] = mapper.free[name][:3] + (f"{pair}_pair",)

    mapper.gate("flop", [done_n], "rev14_done_first_n", "done synchronizer, first stage",
                *at(DONE_REGISTER), clock="done_pair")
    mapper.gate("flop", ["rev14_done_first_n"], "rev14_done_second_n", "done synchronizer, second stage",
                *mapper.position["rev14_done_first_n"], clock="done_pair")

    # FAIL OR
    # The core register holds 'no collar has failed', so that the second stage's output
    # is the fail bit itself.
    # The fail OR register sits on the core_clk spare flop nearest the tree's root, and the
    # crossing's wire takes the distance to the fabric domain's cluster.
    pass_first = mapper.nearest("flop", 0, 0, clock="pass_pair")[0]
    pass_at = mapper.free[pass_first][1:3]
    pass_d = fail_tree(mapper, fails_n)
    mapper.gate("flop", [pass_d], "rev14_pass_n", "fail OR register (core_clk)", *mapper.position[pass_d],
                clock="core_clk")
    mapper.gate("flop", ["rev14_pass_n"], "rev14_pass_first", "fail synchronizer, first stage",
                *pass_at, clock="pass_pair")
    mapper.gate("flop", ["rev14_pass_first"], "rev14_fail_second", "fail synchronizer, second stage",
                *mapper.position["rev14_pass_first"], clock="pass_pair")

    # SCAN STITCHES
    # Each synchronizer goes into one chain link as a pair, so that its first stage feeds
    # its second stage alone, and the fail OR register into a link of its own. Each link
    # lies between two rising-edge flops of the group's clock, nearest the group, and the
    # group takes the scan enable of that segment.
    flops = {output: spare for spare, master, role, inputs, output, x, y in mapper.used if master == "SDFHx1"}
    groups = [(["rev14_done_first_n", "rev14_done_second_n"], "ahb_clk"),
              (["rev14_pass_first", "rev14_fail_second"], "ahb_clk"),
              (["rev14_pass_n"], "core_clk")]
    links = chain_links(mapper)
    taken = set()
    stitches = []
    for outputs, clock in groups:
        members = [flops[output] for output in outputs]
        x, y = mapper.place(members[0])
        best = None
        for driver, load_flop, net, kind in links:
            if kind != clock or net in taken or driver in taken or load_flop in taken:
                continue
            dx, dy = mapper.place(driver)
            lx, ly = mapper.place(load_flop)
            near = abs(dx - x) + abs(dy - y)
            if near < args.min_stitch_um:
                continue
            if HIGH_LAYERS & nets[net]["layers"]:
                continue
            se = pin_net.get((load_flop, "SE"))
            if se is None or HIGH_LAYERS & nets[se]["layers"]:
                continue
            if len(nets[se]["pins"]) - 1 + len(members) > args.max_fanout:
                continue
            key = (near + abs(lx - x) + abs(ly - y), net)
            if best is None or key < best[0]:
                best = (key, driver, load_flop, net, se)
        if best is None:
            sys.exit(f"metal_map: no scan link of {clock} for {members}")
        _, driver, load_flop, net, se = best
        taken.update({net, driver, load_flop})
        scan_in = net
        for spare, output in zip(members, outputs):
            mapper.join(spare, "SI", scan_in)
            mapper.join(spare, "SE", se)
            scan_in = output
        # A spare buffer on the way out of the group holds the stitch's hold time, since
        # the spare flops' leaf buffers are not balanced against the chain's flops.
        delay = f"{outputs[-1]}_scan"
        mapper.gate("buf", [scan_in], delay, "scan stitch delay", *mapper.place(load_flop))
        mapper.redrive(load_flop, "SI", delay)
        stitches.append((" ".join(members), driver, load_flop, net, se, best[0][0]))

    # CONSTRAINTS
    # The crossings' bounds name the fail OR register and the two first stages, which the
    # mapping chooses, so the constraints must name exactly those spare flops.
    if args.constraints:
        crossing = {flops[name] for name in ("rev14_pass_n", "rev14_done_first_n", "rev14_pass_first")}
        text = Path(args.constraints).read_text()
        named = set(re.findall(r"\bspare_c\d+_sdf[hl]x1_\d+", "\n".join(
            line for line in text.splitlines() if not line.lstrip().startswith("#"))))
        if named != crossing:
            sys.exit(f"metal_map: {args.constraints} names {sorted(named)}, the mapping's crossings are {sorted(crossing)}")
        print(f"metal_map: the constraints bound the crossings at {', '.join(sorted(crossing))}")

    # TAPPED NETS
    # Every net whose pins change is routed again from nothing on M2 to M5, so none may
    # have a shape on V5 or above.
    high = sorted(net for net in mapper.changed if net in nets and HIGH_LAYERS & nets[net]["layers"])
    if high:
        for net in high:
            print(f"metal_map: FAIL {net} changes pins and has shapes on {sorted(HIGH_LAYERS & nets[net]['layers'])}")
        sys.exit(f"metal_map: {len(high)} changed nets reach V5 or above; nothing written")

    # OUTPUTS
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "rewire.tcl", "w") as handle:
        handle.write("# Generated by scripts/metal_map.py; do not edit.\n")
        for operation, inst, pin, net in mapper.operations:
            if operation == "net":
                handle.write(f"metal_net {{{net}}}\n")
        for operation, inst, pin, net in mapper.operations:
            if operation == "net":
                continue
            elif operation == "disconnect":
                handle.write(f"metal_disconnect {{{inst}}} {pin}\n")
            else:
                handle.write(f"metal_connect {{{inst}}} {pin} {{{net}}}\n")
    (out / "nets.txt").write_text("".join(f"{net}\n" for net in sorted(mapper.changed)))
    with open(out / "spares_used.txt", "w") as handle:
        for spare, master, role, inputs, output, x, y in mapper.used:
            handle.write(f"{spare}\t{master}\t{x:.3f}\t{y:.3f}\t{output}\t{role}\t{' '.join(inputs)}\n")
    with open(out / "stitches.txt", "w") as handle:
        for spare, driver, load_flop, net, se, distance in stitches:
            handle.write(f"{spare}\t{driver}\t{load_flop}\t{net}\t{se}\t{distance:.1f}\n")
    tapped = sorted(net for net in mapper.changed if net in nets)
    print(f"metal_map: {len(mapper.used)} spares used, {len(mapper.free)} left, {len(mapper.new_nets)} new nets, "
          f"{len(tapped)} existing nets change pins, {len(mapper.changed)} nets to route")
    print(f"metal_map: synchronizer pairs in {pairs['done']} (done) and {pairs['pass']} (fail)")
    for spare, driver, load_flop, net, se, distance in stitches:
        print(f"metal_map: {spare} stitched between {driver} and {load_flop} ({distance:.1f} um), SE on {se}")


if __name__ == "__main__":
    main()
