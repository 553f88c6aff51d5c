import argparse
import fnmatch
import re
import sys

TOP = "fragment_engine"


def remove_output(text, name):
    header = re.search(r"\bmodule\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"no module {TOP} in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"{name} is not a port of {TOP}")
    kept = ",\n    ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {name}")
    return text


def tie_pin(text, cell_pattern, pin, value):
    instance = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    count = 0

    def tie(match):
        nonlocal count
        if not fnmatch.fnmatchcase(match.group(2), cell_pattern):
            return match.group(0)
        pins, found = connection.subn(f".{pin}(1'b{value})", match.group(4))
        if found != 1:
            sys.exit(f"{match.group(2)} has no single pin {pin}")
        count += 1
        return match.group(1) + match.group(2) + match.group(3) + pins + match.group(5)

    text = instance.sub(tie, text)
    if count == 0:
        sys.exit(f"no instance of {cell_pattern} to tie {pin}")
    print(f"tied {pin} to {value} on {count} instances of {cell_pattern}", file=sys.stderr)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--tie", action="append", default=[], metavar="CELL/PIN=VALUE")
    arguments = parser.parse_args()

    text = sys.stdin.read()
    for name in arguments.remove_output:
        text = remove_output(text, name)
    for rule in arguments.tie:
        match = re.fullmatch(r"(.+)/(\w+)=([01])", rule)
        if match is None:
            sys.exit(f"--tie {rule}: not CELL/PIN=VALUE")
        text = tie_pin(text, *match.groups())
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
