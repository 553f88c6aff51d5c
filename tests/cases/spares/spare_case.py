import argparse
import os
import re
import shutil
import sys


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout with spares")
    parser.add_argument("--chains", required=True, help="chain description of the layout")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--table", help="spare table of the layout")
    parser.add_argument("folder", help="folder that the bad input is written to")
    result = parser.parse_args()
    os.makedirs(result.folder, exist_ok=True)
    return result


def stop(text):
    sys.exit("spare case: " + text)


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.components = {}
        self.nets = {}
        self.ends = {}
        section = None
        current = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                self.ends[section] = index
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                self.components[words[1]] = index
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    self.nets[current] = [index, index]
                self.nets[current][1] = index

    def block(self, net):
        if net not in self.nets:
            stop("no net %s" % net)
        first, last = self.nets[net]
        return range(first, last + 1)

    def connections(self, net):
        text = " ".join(self.lines[index] for index in self.block(net)).split(" + ")[0]
        return re.findall(r"\( (\S+) (\S+) \)", text)

    def net_of(self, instance, pin):
        pattern = "( %s %s )" % (instance, pin)
        for net in self.nets:
            if any(pattern in self.lines[index] for index in self.block(net)):
                return net
        stop("no net holds %s %s" % (instance, pin))

    def disconnect(self, net, instance, pin):
        pattern = " ( %s %s )" % (instance, pin)
        for index in self.block(net):
            if pattern in self.lines[index]:
                self.lines[index] = self.lines[index].replace(pattern, "", 1)
                return
        stop("%s %s is not on %s" % (instance, pin, net))

    def connect(self, net, instance, pin):
        first = self.nets[net][0]
        head = "- %s " % net
        self.lines[first] = self.lines[first].replace(head, head + "( %s %s ) " % (instance, pin), 1)

    def add_net(self, net, connections):
        text = " ".join("( %s %s )" % connection for connection in connections)
        end = self.ends["NETS"]
        self.lines.insert(end, "    - %s %s + USE SIGNAL ;" % (net, text))
        for index in range(end - 1, -1, -1):
            words = self.lines[index].split()
            if words[:1] == ["NETS"]:
                self.lines[index] = "NETS %d ;" % (int(words[1]) + 1)
                break
        self.nets[net] = [end, end]
        self.ends["NETS"] = end + 1

    def add_wire(self, net, layer, x0, y, x1):
        last = self.nets[net][1]
        routed = any("+ ROUTED" in self.lines[index] for index in self.block(net))
        wire = "%s %s ( %d %d ) ( %d * )" % ("NEW" if routed else "+ ROUTED", layer, x0, y, x1)
        self.lines[last] = re.sub(r"\s*;\s*$", "\n      %s ;" % wire, self.lines[last])

    def placement(self, name):
        if name not in self.components:
            stop("no component %s" % name)
        line = self.lines[self.components[name]]
        match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        return line.split()[2], int(match.group(2)), int(match.group(3)), match.group(4)

    def move(self, name, dx, dy):
        _, x, y, _ = self.placement(name)
        index = self.components[name]
        self.lines[index] = self.lines[index].replace("( %d %d )" % (x, y), "( %d %d )" % (x + dx, y + dy), 1)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


class Chains:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")

    def rising_pair(self, clock="core_clk"):
        """Two core-clock rising-edge flops that follow each other in one chain."""
        chain = None
        previous = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] == ["chain"]:
                chain = index
                previous = None
            elif words[:1] == ["flop"] and words[1:3] == [clock, "rise"]:
                if previous is not None:
                    return chain, previous, index
                previous = index
            elif words:
                previous = None
        stop("no two rising-edge %s flops follow each other in a chain" % clock)

    def insert_flop(self, chain, after, cell, instance):
        self.lines.insert(after + 1, "flop core_clk rise %s %s -" % (cell, instance))
        words = self.lines[chain].split()
        words[5] = str(int(words[5]) + 1)
        self.lines[chain] = " ".join(words)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


def copy_chains(source, folder):
    shutil.copyfile(source, os.path.join(folder, "chains.txt"))


def read_table(arguments):
    if not arguments.table or not os.path.isfile(arguments.table):
        stop("no spare table %s" % arguments.table)
    with open(arguments.table) as handle:
        return handle.read().split("\n")
