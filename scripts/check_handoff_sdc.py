#!/usr/bin/env python3
# ============================================================================
# check_handoff_sdc.py : hand-off constraints stand alone
# ============================================================================

import argparse
import re
import sys

# Commands that a resolved constraint file may hold
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_sense", "set_sense", "set_ideal_network", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_input_transition", "set_load", "set_fanout_load", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_disable_timing", "set_timing_derate", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_data_check", "group_path",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_max_area",
    "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
}

# Commands that may stand in brackets, as object queries
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "list",
}

# Commands that read another file
READERS = {"source", "include", "read_sdc", "load", "package", "open"}


def commands(text):
    """Commands with the line each starts on, continuation lines joined."""
    line_number = 0
    start = 0
    pending = ""
    for line_number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = line_number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def words_in_brackets(command):
    """First word of every bracket outside braces."""
    depth = 0
    words = []
    for index, char in enumerate(command):
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(0, depth - 1)
        elif char == "[" and depth == 0:
            match = re.match(r"\s*(\S+)", command[index + 1:])
            words.append(match.group(1).rstrip("]") if match else "")
    return words


def outside_braces(command):
    depth = 0
    kept = []
    for char in command:
        if char == "{":
            depth += 1
        elif char == "}":
            depth = max(0, depth - 1)
        elif depth == 0:
            kept.append(char)
    return "".join(kept)


def check(path, clocks, cases):
    misses = []
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        return [f"cannot read: {error.strerror}"], 0

    created = set()
    case_values = {}
    count = 0
    for number, command in commands(text):
        stripped = command.strip()
        if not stripped or stripped.startswith("#"):
            continue
        count += 1
        word = stripped.split()[0]
        if word in READERS:
            misses.append(f"line {number}: {word} reads another file: {stripped[:80]}")
            continue
        if word not in SDC_COMMANDS:
            misses.append(f"line {number}: unparsed command '{word}'")
            continue
        for query in words_in_brackets(stripped):
            if query in READERS:
                misses.append(f"line {number}: {query} reads another file inside brackets")
            elif query not in QUERIES:
                misses.append(f"line {number}: unparsed query '[{query}'")
        if "$" in outside_braces(stripped):
            misses.append(f"line {number}: variable substitution, which needs another script")
        if word == "create_clock":
            name = re.search(r"-name\s+\{?([^\s}]+)", stripped)
            if name:
                created.add(name.group(1))
        if word == "set_case_analysis":
            found = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s}\]]+)", stripped)
            if found:
                case_values[found.group(2)] = found.group(1)

    if count == 0:
        misses.append("no constraints")
    for clock in clocks:
        if clock not in created:
            misses.append(f"clock {clock} is not created")
    for port, value in cases:
        if case_values.get(port) != value:
            misses.append(f"case analysis of {port} is {case_values.get(port, 'not set')}, not {value}")
    return misses, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--clock", action="append", default=[], help="clock that each file must create")
    parser.add_argument("--case", action="append", default=[], help="PORT=VALUE held by case analysis")
    args = parser.parse_args()

    cases = []
    for item in args.case:
        port, _, value = item.partition("=")
        cases.append((port, value))

    failed = False
    for path in args.sdc:
        misses, count = check(path, args.clock, cases)
        for miss in misses:
            print(f"miss: {path}: {miss}")
        verdict = "FAIL" if misses else "pass"
        print(f"check_handoff_sdc: {path}: {count} commands, {len(misses)} misses: {verdict}")
        failed = failed or bool(misses)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
