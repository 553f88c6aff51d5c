#!/usr/bin/env python3
"""Compare the wiring of the ECO's final DEF with release 1.0's, net by net."""

import argparse
import hashlib
import sys
from collections import Counter

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# DEF READING
def statements(path, section):
    """Each statement of one DEF section, as its tokens, from '-' to ';'."""
    inside = False
    tokens = []
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section and len(words) > 1:
                    inside = True
                    found = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
                inside = False
                break
            tokens.extend(words)
            if tokens[-1] == ";":
                if tokens[0] != "-":
                    raise DefError(f"{path}: {section}: a statement starts with '{tokens[0]}'")
                yield tokens[:-1]
                tokens = []
    if not found:
        raise DefError(f"{path}: no {section} section")
    if inside or tokens:
        raise DefError(f"{path}: {section} is cut off")


def point(tokens, index, previous):
    """A routing point ( x y [ext] ) at tokens[index], with '*' taken from the previous point."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"a routing point of {len(values)} values: {' '.join(tokens[index:end + 1])}")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise DefError("a routing point starts with '*'")
            coordinates.append(previous[axis])
        else:
            coordinates.append(int(value))
    extension = int(values[2]) if len(values) == 3 else None
    return (coordinates[0], coordinates[1], extension), end + 1


def wiring_elements(tokens, status):
    """Elements of one regular wiring statement (layer, points, vias, rects) in a form that
    does not depend on the order in which the writer lists them."""
    layer = tokens[0]
    rule = ""
    style = ""
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
        if tokens[index] == "TAPER":
            rule = "TAPER"
            index += 1
        elif tokens[index] == "TAPERRULE":
            rule = "TAPERRULE " + tokens[index + 1]
            index += 2
        else:
            style = tokens[index + 1]
            index += 2
    elements = []
    previous = None
    mask = ""
    placed = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            current, index = point(tokens, index, previous)
            if previous is not None:
                ends = sorted([previous, current], key=lambda item: (item[0], item[1], item[2] or 0))
                elements.append(("wire", status, layer, rule, style, mask, tuple(ends)))
                placed = True
            previous = current
            mask = ""
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"a RECT of another form: {' '.join(tokens[index:index + 7])}")
            rect = tuple(int(value) for value in tokens[index + 2:index + 6])
            elements.append(("rect", status, layer, rule, mask, previous, rect))
            placed = True
            mask = ""
            index += 7
        elif token == "VIRTUAL":
            virtual, index = point(tokens, index + 1, previous)
            elements.append(("virtual", status, layer, previous, virtual))
            placed = True
            previous = virtual
        elif token.isidentifier() or token.replace(".", "_").isidentifier():
            orient = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
                index += 1
            if previous is None:
                raise DefError(f"via {token} before any point")
            elements.append(("via", status, layer, rule, mask, previous, token, orient))
            placed = True
            layer = "below " + token
            mask = ""
            index += 1
        else:
            raise DefError(f"an unknown token '{token}' in wiring on {tokens[0]}")
    if not placed:
        elements.append(("point", status, layer, rule, style, previous))
    return elements


def read_nets(path):
    """Nets of a DEF: pins, attributes, and the digest and counts of their wiring."""
    nets = {}
    for tokens in statements(path, "NETS"):
        name = tokens[1]
        pins = []
        attributes = []
        elements = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            pins.append(" ".join(tokens[index + 1:end]))
            index = end + 1
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"{path}: net {name}: '{tokens[index]}' where '+' was expected")
            end = index + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            keyword = tokens[index + 1]
            if keyword in WIRING:
                statement = []
                for token in tokens[index + 2:end] + ["NEW"]:
                    if token == "NEW":
                        if statement:
                            elements.extend(wiring_elements(statement, keyword))
                        statement = []
                    else:
                        statement.append(token)
            else:
                attributes.append(" ".join(tokens[index + 1:end]))
            index = end
        canonical = repr(sorted(elements, key=repr)).encode()
        nets[name] = {
            "pins": tuple(sorted(pins)),
            "attributes": tuple(sorted(attributes)),
            "digest": hashlib.sha256(canonical).hexdigest(),
            "wires": sum(1 for element in elements if element[0] == "wire"),
            "vias": sum(1 for element in elements if element[0] == "via"),
            "vias_used": {element[6] for element in elements if element[0] == "via"},
            "clock": "USE CLOCK" in attributes,
        }
    return nets


def read_special_nets(path):
    """Special nets, each as the multiset of its wiring statements."""
    nets = {}
    for tokens in statements(path, "SPECIALNETS"):
        text = " ".join(tokens[2:])
        parts = []
        for chunk in text.replace("+ ROUTED ", "NEW ").replace("+ FIXED ", "NEW FIXED ").split("NEW "):
            parts.append(chunk.strip())
        nets[tokens[1]] = Counter(parts)
    return nets


def read_vias(path):
    return {tokens[1]: " ".join(tokens[2:]) for tokens in statements(path, "VIAS")}


def output_pins(lef_paths):
    """Output pins of each master, from the LEF files."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return outputs


def read_list(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


# CHECK
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release 1.0's final DEF")
    parser.add_argument("--revision", required=True, help="the ECO's final DEF")
    parser.add_argument("--routed", required=True, help="nets that the ECO routed, one a line")
    parser.add_argument("--removed-cells", required=True, help="cells that the ECO removed, with their masters")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the removed cells' outputs")
    parser.add_argument("--show", type=int, default=5, help="names shown for each failed item")
    arguments = parser.parse_args()

    try:
        release = read_nets(arguments.release)
        revision = read_nets(arguments.revision)
        release_special = read_special_nets(arguments.release)
        revision_special = read_special_nets(arguments.revision)
        release_vias = read_vias(arguments.release)
        revision_vias = read_vias(arguments.revision)
        routed = {words[0] for words in read_list(arguments.routed)}
        removed_cells = read_list(arguments.removed_cells)
        outputs = output_pins(arguments.lef)
    except (OSError, DefError, ValueError, IndexError) as error:
        print(f"FAIL wiring: cannot run: {error}")
        return 2

    failures = []

    def item(passed, text, names=()):
        names = sorted(names)
        shown = ", ".join(names[:arguments.show]) + (f" and {len(names) - arguments.show} more" if len(names) > arguments.show else "")
        print(f"{'PASS' if passed else 'FAIL'}  {text}" + (f": {shown}" if names and not passed else ""))
        if not passed:
            failures.append(text)

    def same_wiring(name):
        old = release[name]
        new = revision.get(name)
        if new is None or old["digest"] != new["digest"] or old["attributes"] != new["attributes"]:
            return False
        return all(release_vias.get(via) == revision_vias.get(via) for via in old["vias_used"])

    # REMOVED NETS
    # The patch stage lists the cells it removed, and the nets that they drove in release 1.0 go with them.
    pin_net = {}
    for name, net in release.items():
        for pin in net["pins"]:
            pin_net[pin] = name
    removed = set()
    unknown = []
    for words in removed_cells:
        if len(words) != 2 or words[1] not in outputs or not outputs[words[1]]:
            unknown.append(" ".join(words))
            continue
        for pin in outputs[words[1]]:
            if f"{words[0]} {pin}" in pin_net:
                removed.add(pin_net[f"{words[0]} {pin}"])
    if unknown:
        print(f"FAIL wiring: cannot run: no output pin known for {len(unknown)} removed cells, such as {unknown[0]}")
        return 2

    # CLOCK NETS
    clocks = sorted(name for name, net in release.items() if net["clock"])
    changed = [name for name in clocks if not same_wiring(name)]
    wires = sum(release[name]["wires"] for name in clocks)
    vias = sum(release[name]["vias"] for name in clocks)
    item(len(clocks) > 0 and not changed,
         f"clock nets: {len(clocks) - len(changed)} of {len(clocks)} wired as in release 1.0 "
         f"({wires} wire segments, {vias} vias)", changed)
    listed_clocks = [name for name in clocks if name in routed or name in removed]
    item(not listed_clocks, f"clock nets on the ECO's lists: {len(listed_clocks)}", listed_clocks)

    # NETS OFF THE LISTS
    others = sorted(name for name in release if name not in routed and name not in removed)
    changed = [name for name in others if not same_wiring(name)]
    item(len(others) > 0 and not changed,
         f"nets off the ECO's lists: {len(others) - len(changed)} of {len(others)} wired as in release 1.0", changed)
    repinned = [name for name in others if name in revision and release[name]["pins"] != revision[name]["pins"]]
    item(not repinned, f"nets off the ECO's lists with other pins: {len(repinned)}", repinned)
    special_changed = [name for name in release_special if release_special[name] != revision_special.get(name)]
    item(len(release_special) > 0 and not special_changed and set(release_special) == set(revision_special),
         f"special nets: {len(release_special) - len(special_changed)} of {len(release_special)} as in release 1.0",
         special_changed + sorted(set(revision_special) - set(release_special)))

    # NETS ON THE LISTS
    both = routed & removed
    item(not both, f"nets both routed and removed: {len(both)}", both)
    missing = [name for name in routed if name not in revision or revision[name]["wires"] + revision[name]["vias"] == 0]
    new = [name for name in routed if name not in release]
    item(not missing, f"routed nets: {len(routed) - len(missing)} of {len(routed)} present and wired in the revision "
         f"({len(new)} new, {len(routed) - len(new)} from release 1.0)", missing)
    kept = [name for name in removed if name in revision]
    item(len(removed) == len({words[0] for words in removed_cells}) and not kept,
         f"removed nets: {len(removed) - len(kept)} of {len(removed)}, driven by the {len(removed_cells)} removed cells "
         f"in release 1.0, gone from the revision", kept)
    added = [name for name in revision if name not in release and name not in routed]
    item(not added, f"nets in the revision only and not routed by the ECO: {len(added)}", added)
    lost = [name for name in release if name not in revision and name not in removed]
    item(not lost, f"nets gone from the revision and not removed by the ECO: {len(lost)}", lost)

    if failures:
        print(f"FAIL wiring: {len(failures)} items failed, first: {failures[0]}")
        return 1
    print(f"PASS wiring: {len(clocks)} clock nets and {len(others)} nets off the ECO's lists as in release 1.0; "
          f"{len(routed)} routed and {len(removed)} removed nets as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
