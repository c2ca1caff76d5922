#!/usr/bin/env python3
# ============================================================================
# monitored_design.py : design description with the interface monitors bound
# ============================================================================

import argparse
import json
import os
import re
import sys

# The monitors are bound to the partition's and the weight buffer's ports,
# which the sign-off command's bench rules do not allow, so they come in only
# through this copy of the description.
MONITOR_FILES = ["tb/ulc_fbc_monitor.sv", "tb/ulc_weight_write_monitor.sv", "tb/ulc_psum_monitor.sv", "tb/ulc_monitor_bind.sv"]


def lanes_of(description, entry, name):
    """ULC_LANES that a description's entry builds: its define, else the package's default."""
    defines = entry.get("defines", {})
    if "ULC_LANES" in defines:
        return int(defines["ULC_LANES"])
    packages = [path for path in description.get("files", []) if os.path.basename(path) == "ulc_pkg.sv"]
    if len(packages) != 1:
        sys.exit(f"monitored_design: the {name} of the description neither defines ULC_LANES nor lists "
                 f"one ulc_pkg.sv that gives its default")
    with open(packages[0]) as handle:
        default = re.search(r"^\s*`define\s+ULC_LANES\s+(\d+)\s*$", handle.read(), re.M)
    if not default:
        sys.exit(f"monitored_design: {packages[0]} gives no default for ULC_LANES")
    return int(default.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True, help="lanes of the product that the runs must build")
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        with open(args.source) as handle:
            design = json.load(handle)
        bench = design["bench"]
        files = bench["files"]
        plusargs = bench["plusargs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"monitored_design: cannot read {args.source}: {error}")

    # Design and bench must both build the product's lanes
    for entry, name in ((design, "design"), (bench, "bench")):
        lanes = lanes_of(design, entry, name)
        if lanes != args.lanes:
            sys.exit(f"monitored_design: the {name} of {args.source} builds {lanes} lanes where the product has {args.lanes}")

    # The monitors come from the bench's own folder, which is tb/ or the tb/
    # of a release's patched copy.
    benches = [name for name in files if name == "tb/ulc_tb.sv" or name.endswith("/tb/ulc_tb.sv")]
    if len(benches) != 1:
        sys.exit(f"monitored_design: {args.source} has no single tb/ulc_tb.sv among its bench files")
    folder = benches[0][:-len("tb/ulc_tb.sv")]
    monitors = [folder + name for name in MONITOR_FILES]
    if any(name in files or name.split("/")[-1] in [entry.split("/")[-1] for entry in files] for name in monitors):
        sys.exit(f"monitored_design: {args.source} already lists a monitor file")

    bench["files"] = files + monitors
    bench["plusargs"] = [f"{entry} +monitors" for entry in plusargs]
    with open(args.out, "w") as sink:
        json.dump(design, sink, indent=2)
        sink.write("\n")
    print(f"monitored_design: {args.out}, {len(plusargs)} runs with +monitors")


if __name__ == "__main__":
    main()
