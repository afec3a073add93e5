#!/usr/bin/env python3
# ECO constraint figures check

import argparse
import re
import shlex
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOLD_NS = 0.06
TRANSITION_NS = 0.8


class Unreadable(Exception):
    pass


# Join continued lines and drop comments, keeping the brace depth of each command
def commands(path):
    depth = 0
    pending = ""
    for raw in path.read_text().splitlines():
        line = pending + raw.strip()
        pending = ""
        if line.endswith("\\"):
            pending = line[:-1] + " "
            continue
        if not line or line.startswith("#"):
            continue
        yield depth, line
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise Unreadable(f"{path}: unbalanced braces")


# Read the names in [get_clocks ...], [get_ports ...] or a bare name
def names(text):
    match = re.fullmatch(r"\[\s*get_\w+\s+(.*)\]", text.strip())
    if match:
        text = match.group(1)
    return shlex.split(text.replace("{", " ").replace("}", " "))


class Figures:
    def __init__(self, root):
        self.root = root
        self.clocks = []
        self.hold = {}
        self.transition = None
        self.conditional = []
        self.files = []

    def read(self, path, depth=0):
        if not path.is_file():
            raise Unreadable(f"{path} does not exist")
        self.files.append(path)
        print(f"  reading {path}", flush=True)
        for inner, line in commands(path):
            inner += depth
            words = line.split(None, 1)
            command, rest = words[0], words[1] if len(words) > 1 else ""
            if command == "source":
                target = Path(rest.strip())
                if not target.is_absolute():
                    target = self.root / target
                elif self.root not in target.parents:
                    print(f"  skipping {target}, which is outside the project", flush=True)
                    continue
                self.read(target, inner)
            elif command == "create_clock":
                self.create_clock(rest)
            elif command == "set_clock_uncertainty":
                self.uncertainty(rest, inner, path)
            elif command == "set_max_transition":
                self.max_transition(rest, inner, path)

    def create_clock(self, rest):
        match = re.search(r"-name\s+(\S+)", rest)
        if match:
            name = match.group(1)
        else:
            ports = re.search(r"\[get_ports[^\]]*\]", rest)
            if not ports:
                raise Unreadable(f"create_clock {rest}: no name and no port")
            name = names(ports.group(0))[0]
        if name not in self.clocks:
            self.clocks.append(name)

    def uncertainty(self, rest, depth, path):
        match = re.fullmatch(r"((?:-(?:setup|hold)\s+)*)([0-9.]+)\s+(.+)", rest.strip())
        if not match or "-from" in rest or "-to" in rest:
            raise Unreadable(f"{path}: set_clock_uncertainty {rest} is a form the check does not read")
        flags, value, target = match.group(1).split(), float(match.group(2)), match.group(3).strip()
        if flags and "-hold" not in flags:
            return
        if depth > 0:
            self.conditional.append(f"set_clock_uncertainty {rest} in {path.name}")
            return
        clocks = list(self.clocks) if target == "[all_clocks]" else names(target)
        for clock in clocks:
            self.hold[clock] = value

    def max_transition(self, rest, depth, path):
        match = re.fullmatch(r"([0-9.]+)\s+\[current_design\]", rest.strip())
        if not match:
            raise Unreadable(f"{path}: set_max_transition {rest} is a form the check does not read")
        if depth > 0:
            self.conditional.append(f"set_max_transition {rest} in {path.name}")
            return
        self.transition = float(match.group(1))


def check(path, root):
    failures = 0

    def expect(condition, message):
        nonlocal failures
        print(f"  {'ok  ' if condition else 'FAIL'}  {message}", flush=True)
        failures += 0 if condition else 1

    print(f"Checking {path}", flush=True)
    figures = Figures(root)
    try:
        figures.read(path)
    except (Unreadable, OSError, ValueError) as error:
        print(f"  FAIL  the constraints cannot be read: {error}", flush=True)
        return 1
    expect(len(figures.clocks) > 0, f"the constraints create clocks ({', '.join(figures.clocks) or 'none'})")
    for clock in figures.clocks:
        value = figures.hold.get(clock)
        shown = "not set" if value is None else f"{value:g} ns"
        expect(value is not None and abs(value - HOLD_NS) < 1e-9,
               f"{clock} hold uncertainty is {shown}, against the ECO's {HOLD_NS:g} ns")
    shown = "not set" if figures.transition is None else f"{figures.transition:g} ns"
    expect(figures.transition is not None and abs(figures.transition - TRANSITION_NS) < 1e-9,
           f"max transition on the design is {shown}, against the ECO's {TRANSITION_NS:g} ns")
    expect(not figures.conditional, f"no figure is set under a condition ({'; '.join(figures.conditional) or 'none'})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the hold uncertainty and transition limit of the ECO constraints.")
    parser.add_argument("sdc", nargs="+", type=Path, help="ECO constraint files")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that source paths count from")
    args = parser.parse_args()

    failures = 0
    for path in args.sdc:
        failures += check(path.resolve(), args.root.resolve())
    if failures:
        print(f"ECO SDC FAIL: {failures} checks failed", flush=True)
        return 1
    print(f"ECO SDC PASS: {len(args.sdc)} files", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
