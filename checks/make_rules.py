#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="dry-run make goals and their sub-makes, and fail on a rule with two recipes")
parser.add_argument("--make", default="make")
parser.add_argument("--out", required=True)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900)
parser.add_argument("--tool", action="append", default=[], help="a command that a dry run must not start")
parser.add_argument("--case", nargs=3, action="append", metavar=("NAME", "MIN_MAKES", "ARGUMENTS"), required=True)
options = parser.parse_args()

# each goal is judged as typed, so nothing of a calling make leaks in
environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
environment["MAKE_RULES_TRACE"] = "1"
os.makedirs(options.out, exist_ok=True)

# Make runs a recipe line that calls make even in a dry run, with all else on that line. The tools of the
# flow are replaced by stand-ins that log the call and fail, except for a version query or an inline script.
stand_ins = os.path.join(options.out, "stand_ins")
os.makedirs(stand_ins, exist_ok=True)
for tool in options.tool:
    real = shutil.which(tool)
    passed = "--version|-version|-V" + ("|-c" if tool.startswith("python") else "")
    with open(os.path.join(stand_ins, tool), "w") as script:
        script.write(f'#!/bin/sh\ncase "$1" in {passed}) exec {shlex.quote(real or "false")} "$@" ;; esac\n'
                     f'echo "{tool} $*" >> "$MAKE_RULES_CALLS"\necho "make-rules: {tool} was called in a dry run" >&2\nexit 1\n')
    os.chmod(os.path.join(stand_ins, tool), 0o755)
environment["PATH"] = stand_ins + os.pathsep + environment.get("PATH", "")

redefined_pattern = re.compile(r"warning: (?:overriding|ignoring old) recipe for target [`'](.+)'")
trace_pattern = re.compile(r"^make-rules: level (\d+)")


def run(case):
    name, least, arguments = case
    log = os.path.join(options.out, re.sub(r"[^A-Za-z0-9_.-]", "_", name) + ".log")
    calls = log[:-4] + ".calls"
    open(calls, "w").close()
    try:
        with open(log, "w") as output:
            status = subprocess.run([options.make, "-n", *shlex.split(arguments)], stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(environment, MAKE_RULES_CALLS=os.path.abspath(calls)),
                                    timeout=options.timeout).returncode
    except subprocess.TimeoutExpired:
        return f"FAIL {name}: make -n did not finish in {options.timeout} s, see {log}"
    except OSError as error:
        return f"FAIL {name}: make -n did not start: {error}"
    with open(log, errors="replace") as output:
        lines = output.read().splitlines()
    levels = [int(match.group(1)) for match in map(trace_pattern.match, lines) if match]
    redefined = sorted({match.group(1) for match in map(redefined_pattern.search, lines) if match})
    with open(calls) as called:
        started = sorted({line.split()[0] for line in called if line.strip()})
    faults = []
    if status != 0:
        faults.append(f"make -n exited {status}: " + " | ".join(lines[-3:]))
    if started:
        faults.append(f"the dry run started {' '.join(started)} (see {calls})")
    if len(levels) < int(least):
        faults.append(f"{len(levels)} makes traced, at least {least} expected")
    if redefined:
        faults.append(f"{len(redefined)} targets with two recipes: {' '.join(redefined)}")
    if faults:
        return f"FAIL {name}: " + "; ".join(faults) + f", see {log}"
    return f"PASS {name}: {len(levels)} makes, levels 0 to {max(levels)}, {len(lines)} lines, no rule redefined"


with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
    results = list(pool.map(run, options.case))
for result in results:
    print(result)
failed = sum(result.startswith("FAIL") for result in results)
if failed:
    print(f"FAIL make rules: {failed} of {len(results)} goals")
    sys.exit(1)
print(f"PASS make rules: {len(results)} goals")
