#!/usr/bin/env python3

import argparse
import gzip
import re
import sys

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


class ExpressionError(Exception):
    pass


def translate(text):
    """Liberty boolean function to a fully parenthesized Verilog expression."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif symbol and not symbol.isspace():
            tokens.append(("op", symbol))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", "")

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = peek()
        if kind == "op" and value == "(":
            take()
            inner = or_expression()
            if take() != ("op", ")"):
                raise ExpressionError(text)
            result = "(" + inner + ")"
        elif kind == "name":
            take()
            result = value
        else:
            raise ExpressionError(text)
        while peek() == ("op", "'"):
            take()
            result = "(~" + result + ")"
        return result

    def unary():
        if peek() == ("op", "!"):
            take()
            return "(~" + unary() + ")"
        return primary()

    def xor_expression():
        result = unary()
        while peek() == ("op", "^"):
            take()
            result = "(" + result + " ^ " + unary() + ")"
        return result

    def and_expression():
        result = xor_expression()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
            elif not (kind == "name" or (kind == "op" and value in "(!")):
                break
            result = "(" + result + " & " + xor_expression() + ")"
        return result

    def or_expression():
        result = and_expression()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            result = "(" + result + " | " + and_expression() + ")"
        return result

    expression = or_expression()
    if index != len(tokens):
        raise ExpressionError(text)
    return expression


GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cells(path):
    opener = gzip.open if path.endswith(".gz") else open
    cells = []
    stack = []
    with opener(path, "rt") as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, argument = group.groups()
                entry = {"kind": kind, "name": argument.strip().strip('"'), "attributes": {}}
                if kind == "cell" and len(stack) == 1:
                    entry.update(pins=[], sequential=[])
                    cells.append(entry)
                elif kind in ("pin", "ff", "latch", "statetable") and len(stack) == 2 and stack[1]["kind"] == "cell":
                    if kind == "pin":
                        stack[1]["pins"].append(entry)
                    else:
                        stack[1]["sequential"].append(entry)
                stack.append(entry)
                if line.count("}") > line.count("{") - 1:
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and stack:
                stack[-1]["attributes"].setdefault(attribute.group(1), attribute.group(2).strip())
            for _ in range(line.count("}") - line.count("{")):
                if stack:
                    stack.pop()
    return cells


def edge_event(expression):
    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", expression)
    if not match:
        raise ExpressionError(expression)
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def write_cell(cell, out):
    pins = [pin for pin in cell["pins"] if pin["attributes"].get("direction") in ("input", "output")]
    internal = {pin["name"] for pin in cell["pins"] if pin["attributes"].get("direction") == "internal"}
    names = [pin["name"] for pin in pins]
    out.write("module %s (%s);\n" % (cell["name"], ", ".join(names)))
    for pin in pins:
        out.write("  %s %s;\n" % (pin["attributes"]["direction"], pin["name"]))
    for group in cell["sequential"]:
        attributes = group["attributes"]
        # Integrated clock gates: a latch on ENA | SE, open while CLK is low
        if group["kind"] == "statetable":
            if cell["attributes"].get("clock_gating_integrated_cell") != "latch_posedge_precontrol":
                raise ExpressionError("statetable of " + cell["name"])
            state = sorted(internal)[0] if internal else "IQ"
            out.write("  reg %s;\n" % state)
            out.write("  always @* if (!CLK) %s <= ENA | SE;\n" % state)
            continue
        # Flops and latches assign with <=, so a flop whose clock passes through buffers or a
        # clock gate still takes the old value of a register that changes on the same edge.
        state, complement = [part.strip() for part in group["name"].split(",")]
        out.write("  reg %s;\n  wire %s = ~%s;\n" % (state, complement, state))
        if group["kind"] == "ff":
            events = [edge_event(attributes["clocked_on"])]
            body = "%s <= %s;" % (state, translate(attributes["next_state"]))
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in attributes:
                    events.append(edge_event(attributes[control]))
                    body = "if (%s) %s <= %s; else %s" % (translate(attributes[control]), state, value, body)
            out.write("  always @(%s) %s\n" % (" or ".join(events), body))
        else:
            out.write("  always @* if (%s) %s <= %s;\n" % (translate(attributes["enable"]), state,
                                                          translate(attributes["data_in"])))
    for pin in pins:
        function = pin["attributes"].get("function") or pin["attributes"].get("state_function")
        if pin["attributes"]["direction"] == "output" and function:
            out.write("  assign %s = %s;\n" % (pin["name"], translate(function)))
    out.write("endmodule\n\n")


def physical_cells(path):
    """Cells of a LEF file with only supply pins, such as taps and fillers."""
    cells = {}
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                cells[macro] = True
            elif macro and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("SIGNAL", "CLOCK"):
                cells[macro] = False
            elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return [name for name, supply_only in cells.items() if supply_only]


def main():
    parser = argparse.ArgumentParser(description="Verilog models of standard cells from their Liberty functions")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose supply-only cells get empty models")
    parser.add_argument("output")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    seen = set()
    count = 0
    with open(arguments.output, "w") as out:
        out.write("// generated by scripts/scan_cell_models.py from %d Liberty files\n" % len(arguments.liberty))
        out.write("`timescale 1ns/1ps\n\n")
        for path in arguments.liberty:
            for cell in read_cells(path):
                if cell["name"] in seen:
                    continue
                seen.add(cell["name"])
                try:
                    write_cell(cell, out)
                except (ExpressionError, KeyError) as error:
                    sys.exit("scan_cell_models: %s in %s: %s" % (cell["name"], path, error))
                count += 1
        for path in arguments.lef:
            for name in physical_cells(path):
                if name not in seen:
                    seen.add(name)
                    out.write("module %s ();\nendmodule\n\n" % name)
    if count == 0:
        sys.exit("scan_cell_models: no cells read")
    print("scan_cell_models: %d cells written to %s" % (count, arguments.output))


if __name__ == "__main__":
    main()
