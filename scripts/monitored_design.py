#!/usr/bin/env python3
# ============================================================================
# monitored_design.py : design description with the interface monitors bound
# ============================================================================

import argparse
import json
import sys

# The monitors are bound to the partition's and the weight buffer's ports,
# which the sign-off command's bench rules do not allow, so they come in only
# through this copy of the description.
MONITOR_FILES = ["tb/ulc_fbc_monitor.sv", "tb/ulc_weight_write_monitor.sv", "tb/ulc_monitor_bind.sv"]


def main():
    parser = argparse.ArgumentParser()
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
