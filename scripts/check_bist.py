#!/usr/bin/env python3

import argparse
import re
import sys

CYCLE_LIMIT = 40000                         # a whole March test, start edge to done
MACROS = ["g_template[%d].u_collar.u_macro" % k for k in range(16)] + \
         ["g_header[%d].u_collar.u_macro" % k for k in range(4)] + \
         ["g_state[%d].u_collar.u_macro" % k for k in range(2)]

FIGURE = re.compile(r"^FIGURE mbist_cycles (\d+)\s*$")
STUCK = re.compile(r"^stuck\s+\\?(\S+?)\s+bit\s+(\d+)\s+at\s+([01]):\s+fail\s+(0x[0-9a-fA-F]+|[01]+)\b")


def cannot_run(reason):
    print("FAIL  bist: cannot run, %s" % reason)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="output of the testbench's BIST and stuck-bit runs")
    arguments = parser.parse_args()

    # FIGURES AND STUCK-BIT RESULTS
    cycles = []
    results = {}
    verdicts = {}
    for log in arguments.logs:
        try:
            with open(log) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            cannot_run("the log %s can't be read (%s)" % (log, error.strerror))
        for line in lines:
            if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdicts[log] = line.strip()
            match = FIGURE.match(line)
            if match:
                cycles.append(int(match.group(1)))
                continue
            if line.startswith("stuck"):
                match = STUCK.match(line)
                if not match:
                    cannot_run("unparsed line '%s' in %s" % (line.strip(), log))
                name = match.group(1).replace("\\", "")
                if name not in MACROS:
                    cannot_run("'%s' in %s is no macro instance" % (name, log))
                fail = match.group(4)
                results.setdefault(MACROS.index(name), []).append(
                    (int(match.group(2)), int(match.group(3)), int(fail, 16 if fail.startswith("0x") else 2)))
        if log not in verdicts:
            cannot_run("%s has no verdict of the bench" % log)
    if not cycles:
        cannot_run("no log has a line 'FIGURE mbist_cycles'")

    # JUDGEMENT
    # A stuck bit on macro k must raise fail bit k alone.
    failures = []
    for log in arguments.logs:
        print("log %s: %s" % (log, verdicts[log]))
        if not verdicts[log].startswith("BENCH PASS"):
            failures.append("the bench run of %s failed (%s)" % (log, verdicts[log]))
    print("BIST runs: %s cycles" % ", ".join(str(value) for value in cycles))
    if max(cycles) >= CYCLE_LIMIT:
        failures.append("a run took %d cycles, limit %d" % (max(cycles), CYCLE_LIMIT - 1))
    flagged = 0
    for index, name in enumerate(MACROS):
        if index not in results:
            print("%2d %-34s no stuck-bit result" % (index, name))
            failures.append("macro %d (%s) has no stuck-bit result in the logs" % (index, name))
            continue
        good = True
        for bit, value, fail in results[index]:
            expected = 1 << index
            right = fail == expected
            good = good and right
            print("%2d %-34s bit %3d stuck at %d: fail %s %s" % (index, name, bit, value, format(fail, "022b"),
                  "flagged" if right else "WRONG, expected bit %d alone" % index))
        if good:
            flagged += 1
        else:
            failures.append("macro %d (%s) was not flagged on its own fail bit" % (index, name))

    for failure in failures:
        print("over: %s" % failure)
    figures = "%d cycles (limit %d), a stuck bit flagged alone on %d of %d macros" % (
        max(cycles), CYCLE_LIMIT - 1, flagged, len(MACROS))
    if failures:
        print("FAIL  bist: %s" % figures)
        sys.exit(1)
    print("PASS  bist: %s" % figures)


if __name__ == "__main__":
    main()
