#!/usr/bin/env python3
# ============================================================================
# equiv.py : equivalence of a layout netlist with the RTL
# ============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys


class JobError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist copy
# ----------------------------------------------------------------------------
def remove_port(text, port):
    """The netlist with an output port turned into an internal wire."""
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise JobError("netlist: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise JobError(f"netlist: no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                          rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        raise JobError(f"netlist: no output declaration of {port}")
    return text


def swap_data_inputs(text, first, second):
    """Exchanges the D nets of two registers, for the bad case."""
    def find(name):
        pattern = rf"(\\{re.escape(name)}(?:\$\S*)?\s+\([^;]*?\.D\()([^)]*)(\))"
        matches = list(re.finditer(pattern, text, re.S))
        if len(matches) != 1:
            raise JobError(f"bad case: {len(matches)} registers named {name}")
        return matches[0]
    one, two = sorted((find(first), find(second)), key=lambda match: match.start())
    return (text[:one.start(2)] + two.group(2) + text[one.end(2):two.start(2)]
            + one.group(2) + text[two.end(2):])


def read_swap(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if len(names) != 2:
        raise JobError(f"bad case: {path} names {len(names)} registers, not 2")
    return names


# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, args, libraries):
    holds = ", ".join(f"{name}: {value}" for name, value in (hold.split("=") for hold in args.hold))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        f"clock: {quoted(args.clock)}",
        f"constants: {{{holds}}}",
        "coarse_cells: true",
        "golden_x: free",
        "mode: replace",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: equiv.json",
        "log_file: equiv.log",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Prove a layout netlist equal to the RTL.")
    parser.add_argument("--synth", required=True, help="synthesis tool command")
    parser.add_argument("--equiv", required=True, help="equivalence tool command, up to the job file")
    parser.add_argument("--design", required=True, help="the level's design description (JSON)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder of the job")
    parser.add_argument("--lib", action="append", default=[], help="Liberty files")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[], help="scan outputs")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE of a held input")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600, help="wall-clock budget in seconds")
    parser.add_argument("--swap", help="bad case: two registers whose D nets are exchanged")
    args = parser.parse_args()

    expect_difference = args.swap is not None
    try:
        if not args.lib or not args.clock:
            raise JobError("no Liberty files or no clock")
        for path in [args.design, args.netlist] + args.lib:
            if not os.path.isfile(path):
                raise JobError(f"no file {path}")
        with open(args.design) as handle:
            sources = json.load(handle)["files"]
        work = os.path.realpath(args.work)
        inputs = os.path.join(work, "in")
        os.makedirs(inputs, exist_ok=True)
        for stale in ("equiv.json", "equiv.log"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        libraries = [os.path.realpath(path) for path in args.lib]

        # reference from the RTL, scan outputs left out
        command = shlex.split(args.synth) + ["ref", "--top", args.top, "-o", f"{inputs}/ref.v",
                                             "--findings", f"{inputs}/ref.findings"]
        for define in args.define:
            command += ["-D", define]
        for library in libraries:
            command += ["--lib", library]
        for box in args.blackbox:
            command += ["--blackbox", box]
        for port in args.remove_port:
            command += ["--remove-port", port]
        if run(command + sources, f"{work}/ref.log") != 0:
            raise JobError(f"the reference was not written, see {work}/ref.log")

        # netlist copy without the scan outputs
        with open(args.netlist) as handle:
            text = handle.read()
        for port in args.remove_port:
            text = remove_port(text, port)
        if expect_difference:
            text = swap_data_inputs(text, *read_swap(args.swap))
        with open(f"{inputs}/net.v", "w") as handle:
            handle.write(text)

        write_job(f"{work}/job.yaml", args, libraries)
        code = run(shlex.split(args.equiv) + ["job.yaml"], f"{work}/run.log", cwd=work)
        report = f"{work}/equiv.json"
        if not os.path.isfile(report):
            raise JobError(f"no report (exit {code}), see {work}/run.log")
        with open(report) as handle:
            result = json.load(handle)
    except (JobError, OSError, ValueError, KeyError) as error:
        print(f"equiv: cannot check: {error}")
        return 1

    verdict = result.get("verdict", "none")
    seconds = result.get("resources", {}).get("wall_s", 0.0)
    print(f"equiv: {args.top}: {verdict} (exit {code}) in {seconds:.0f} s")
    if code != 0:
        print(f"equiv: {result.get('why', '')}")
    if expect_difference:
        # Only a proven difference counts: an undecided run says nothing.
        passed = code == 1 and verdict == "NOT-EQUIVALENT"
        print(f"equiv: bad case {'refused' if passed else 'NOT refused'}")
        return 0 if passed else 1
    return 0 if code == 0 and verdict == "EQUIVALENT" else 1


if __name__ == "__main__":
    sys.exit(main())
