#!/usr/bin/env python3
"""Four-state simulation of hme in Icarus Verilog."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "fourstate_tb.sv")
DATA_OUTPUTS = {"norton_data", "ahb_hrdata"}

# Known Icarus messages that do not stop the build
NOISE = [
    ("ifnone with an edge-sensitive path is not supported", "specify paths of the kit cells are ignored"),
    ("constant selects in always_* processes are not fully supported", "always_comb blocks wake on whole vectors"),
    ("cannot be synthesized in an always_ff process", "$error in always_ff"),
]

# The reset that --drop-reset removes, in the skid buffer that drives volt_ready
DROP_FILE = "hme_skid_buffer.sv"
DROP_LINE = re.compile(r"^\s*in_ready <= 1'b0;\s*$")

failures = 0
checks = 0


def report(passed, message):
    global failures, checks
    checks += 1
    print(f"  {'ok   ' if passed else 'FAIL '} {message}", flush=True)
    if not passed:
        failures += 1
    return passed


def finish():
    if failures:
        print(f"FOURSTATE FAIL: {failures} of {checks} checks failed", flush=True)
        sys.exit(1)
    print(f"FOURSTATE PASS: {checks} checks", flush=True)
    sys.exit(0)


def stop(message):
    report(False, message)
    finish()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//.*", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-root", default=ROOT,
                        help="folder that holds the design.json sources (default: the repository)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fourstate"))
    parser.add_argument("--drop-reset", action="store_true",
                        help="simulate a copy of the RTL without the reset of the volt_ready flop")
    parser.add_argument("--timeout", type=int, default=600, help="simulation limit in seconds")
    args = parser.parse_args()

    rtl_root = os.path.abspath(args.rtl_root)
    build = os.path.abspath(args.build)
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")

    # Read the design description
    print("fourstate: sources", flush=True)
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(rtl_root, name) for name in design["files"]]
    missing = [path for path in sources if not os.path.isfile(path)]
    report(not missing, f"{len(sources)} RTL files of design.json under {rtl_root}"
           + (f" ({len(missing)} missing: {missing[:3]})" if missing else ""))
    models = [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in design["macros"]]
    models.append(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    models.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))
    models.append(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
    missing_models = [path for path in models if not os.path.isfile(path)]
    report(not missing_models, f"{len(models)} kit models (SRAM and standard cells) under {kit}"
           + (f" ({len(missing_models)} missing: {missing_models[:3]})" if missing_models else ""))
    report(os.path.isfile(TESTBENCH), f"testbench {os.path.relpath(TESTBENCH, ROOT)}")
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            stop(f"{tool} is on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    version = version[0] if version else ""
    report(" version 13." in version, f"Icarus is version 13 ({version.strip() or 'no version line'})")
    if failures:
        finish()

    # List the control outputs of the top
    top_file = os.path.join(rtl_root, "rtl", "hme.sv")
    with open(top_file) as handle:
        top_text = strip_comments(handle.read())
    outputs = re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", top_text, flags=re.M)
    controls = [name for name in outputs if name not in DATA_OUTPUTS]
    print(f"  outputs of hme: {', '.join(outputs)}", flush=True)
    report(len(controls) > 0, f"{len(controls)} control outputs to watch, data buses "
           f"{', '.join(sorted(DATA_OUTPUTS & set(outputs)))} left out")

    # Copy the RTL and remove one reset
    if args.drop_reset:
        print("fourstate: bad input, volt_ready flop without reset", flush=True)
        copy = os.path.join(build, "dropped")
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(os.path.join(copy, "rtl"))
        copied = []
        for path, name in zip(sources, design["files"]):
            target = os.path.join(copy, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
            copied.append(target)
        target = os.path.join(copy, "rtl", DROP_FILE)
        with open(target) as handle:
            lines = handle.readlines()
        kept = [line for line in lines if not DROP_LINE.match(line)]
        with open(target, "w") as handle:
            handle.writelines(kept)
        report(len(lines) - len(kept) == 1,
               f"removed {len(lines) - len(kept)} line 'in_ready <= 1'b0;' from the copy of rtl/{DROP_FILE}")
        if failures:
            finish()
        sources = copied

    # Look for port expressions that Icarus does not evaluate
    # Icarus 13 leaves a port connection stuck at X when it compares a signal with a constant
    # taken in through a wildcard package import, so such a line would hide real values.
    print("fourstate: Icarus hazards in the RTL", flush=True)
    constants = set()
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[path] = strip_comments(handle.read())
        if re.match(r"\s*package\b", texts[path]):
            constants.update(re.findall(r"\blocalparam\b[^=;]*?\b(\w+)\s*=", texts[path]))
    hazards = []
    comparison = re.compile(r"==|!=|<=|>=|(?<![<>=!])[<>](?![<>=])")
    for path, text in texts.items():
        if not re.search(r"\bimport\s+\w+::\*", text):
            continue
        local = set(re.findall(r"\b(?:localparam|parameter)\b[^=;]*?\b(\w+)\s*=", text))
        for number, line in enumerate(text.splitlines(), 1):
            connection = re.match(r"\s*\.\w+\s*\((.*)\)\s*,?\s*$", line)
            if not connection or not comparison.search(connection.group(1)):
                continue
            names = set(re.findall(r"(?<!::)\b([A-Z][A-Z0-9_]+)\b", connection.group(1)))
            if names & (constants - local):
                hazards.append(f"{os.path.relpath(path, rtl_root)}:{number}: {line.strip()}")
    for hazard in hazards:
        print(f"    {hazard}", flush=True)
    report(not hazards, f"no port connection compares with a wildcard-imported constant ({len(hazards)} found)")

    # Compile
    print("fourstate: compile", flush=True)
    os.makedirs(build, exist_ok=True)
    image = os.path.join(build, "fourstate_tb.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "fourstate_tb", "-o", image] + models + sources + [TESTBENCH]
    result = subprocess.run(command, capture_output=True, text=True, cwd=rtl_root)
    with open(os.path.join(build, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    counts = {text: 0 for text, _ in NOISE}
    errors = []
    for line in (result.stdout + result.stderr).splitlines():
        for text, _ in NOISE:
            if text in line:
                counts[text] += 1
                break
        else:
            if line.strip():
                errors.append(line.strip())
    for text, meaning in NOISE:
        if counts[text]:
            print(f"  note: {counts[text]} messages '{text}' ({meaning})", flush=True)
    for line in errors[:40]:
        print(f"    {line}", flush=True)
    report(result.returncode == 0 and os.path.isfile(image),
           f"iverilog -g2012 builds the testbench (exit {result.returncode}, {len(errors)} other messages)")
    if result.returncode != 0 or not os.path.isfile(image):
        finish()

    # Simulate
    print("fourstate: simulate", flush=True)
    started = time.time()
    log_path = os.path.join(build, "simulation.log")
    lines = []
    assertions = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=rtl_root)
        watchdog = threading.Timer(args.timeout, process.kill)
        watchdog.start()
        pending_assertion = None
        for line in process.stdout:
            log.write(line)
            line = line.rstrip("\n")
            lines.append(line)
            if line.startswith("ERROR:"):
                pending_assertion = line
            elif pending_assertion and line.strip().startswith("Time:"):
                moment = re.search(r"Time:\s*(\d+)", line)
                assertions.append((int(moment.group(1)) if moment else -1, pending_assertion))
                pending_assertion = None
            elif not line.startswith(" " * 7):
                print(f"  | {line}", flush=True)
        process.wait()
        watchdog.cancel()
        timed_out = time.time() - started >= args.timeout
    report(not timed_out and process.returncode == 0,
           f"vvp ran to its end in {time.time() - started:.1f} s (exit {process.returncode}"
           f"{', stopped at the time limit' if timed_out else ''})")

    # Judge the run
    print("fourstate: results", flush=True)
    finished = [line for line in lines if re.match(r"\S+: \$finish called at \d+ \(1ps\)", line)]
    summary = [line for line in lines if re.match(r"fourstate: \d+ checks, \d+ failed", line)]
    start = [re.match(r"fourstate: watching from (\d+) ps", line) for line in lines]
    start = [int(match.group(1)) for match in start if match]
    report(bool(finished) and bool(summary) and bool(start),
           "the testbench printed its start of watch, its summary and $finish in ps")
    bench_failures = [line for line in lines if line.startswith("  FAIL")]
    report(not bench_failures, f"testbench checks all passed ({len(bench_failures)} failed)")
    for name in controls:
        seen = [line for line in lines if re.match(rf"  (ok   |FAIL ) output {name} ", line)]
        report(len(seen) == 1, f"the testbench judged output {name}" + ("" if seen else " (no result line)"))
    if start:
        early = [entry for entry in assertions if 0 <= entry[0] < start[0]]
        late = [entry for entry in assertions if entry[0] < 0 or entry[0] >= start[0]]
        print(f"  note: {len(early)} RTL assertion messages before {start[0]} ps, while the reset had not "
              "yet reached every flop", flush=True)
        for moment, message in late[:10]:
            print(f"    {moment} ps: {message}", flush=True)
        report(not late, f"no RTL assertion fires after the end of reset ({len(late)} did)")
    print(f"  logs in {build}", flush=True)
    finish()


if __name__ == "__main__":
    main()
