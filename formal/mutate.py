#!/usr/bin/env python3
# ============================================================================
# mutate.py : mutated copy of an RTL module for a proof
# ============================================================================

import re
import sys

# ----------------------------------------------------------------------------
# Mutations
# ----------------------------------------------------------------------------
# Each proof has the survivor's own change ("proof") and a change in the same
# place that does show at the outputs ("bad"), which the proof must refuse.
# A line is matched token by token, so only its spacing may differ from here.
MUTATIONS = {
    "collector_reset": {
        "source": "rtl/ulc_lane_collector.sv",
        "module": "ulc_lane_collector",
        "proof": ("if (!reset_n) done_stage <= '0;",
                  "if (!reset_n && lane != 3)\n          done_stage <= '0;"),
        "bad":   ("done_stage <= {done_stage[2:0], issue & lane_last};",
                  "done_stage <= {done_stage[2:0], issue & (lane_last ^ (lane == 3))};"),
    },
    "lane_issue": {
        "source": "rtl/ulc_mac_lane.sv",
        "module": "ulc_mac_lane",
        "proof": ("assign issue_valid = issue & mac_valid;",
                  "assign issue_valid = (issue | (LANE == 2)) & mac_valid;"),
        "bad":   ("assign mac_first = antenna < 3'(LANES);",
                  "assign mac_first = antenna < 3'(LANES) && LANE != 2;"),
    },
    "lane_issue_l4": {
        "source": "rtl/ulc_mac_lane.sv",
        "module": "ulc_mac_lane",
        "proof": ("assign issue_valid = issue & mac_valid;",
                  "assign issue_valid = (issue | (LANE == 2)) & mac_valid;"),
        "bad":   ("assign mac_first = antenna < 3'(LANES);",
                  "assign mac_first = antenna < 3'(LANES) && LANE != 2;"),
    },
    "lane_reset_l4": {
        "source": "rtl/ulc_mac_lane.sv",
        "module": "ulc_mac_lane",
        "proof": ("operand_valid <= 1'b0;",
                  "operand_valid <= (LANE == 3) ? issue_valid : 1'b0;"),
        "bad":   ("operand_valid <= issue_valid;",
                  "operand_valid <= issue_valid && !(LANE == 3 && cycle == CYCLE_BITS'(CYCLES - 1));"),
    },
    "pipe_gate_l4": {
        "source": "rtl/ulc_expansion.sv",
        "module": "ulc_expansion",
        "proof": ("(fbc_valid_reg | second_pass | operand_valid | product_valid | scan_mode)",
                  "(1'b1)"),
        "bad":   ("(fbc_valid_reg | second_pass | operand_valid | product_valid | scan_mode)",
                  "(fbc_valid_reg | second_pass | operand_valid | scan_mode)"),
    },
    "write_gate_l4": {
        "source": "rtl/ulc_weight_ram.sv",
        "module": "ulc_weight_ram",
        "proof": ("(write_enable | scan_mode)",
                  "(write_enable)"),
        "bad":   ("(write_enable | scan_mode)",
                  "(scan_mode)"),
    },
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTATIONS or sys.argv[2] not in ("proof", "bad"):
        sys.exit(f"usage: mutate.py {{{','.join(MUTATIONS)}}} {{proof,bad}} OUTPUT")
    proof, case, output = sys.argv[1:]
    mutation = MUTATIONS[proof]
    find, replace = mutation[case]

    with open(mutation["source"]) as handle:
        text = handle.read()

    # Module name
    header = re.compile(r"^module\s+" + re.escape(mutation["module"]) + r"\b", re.M)
    if len(header.findall(text)) != 1:
        sys.exit(f"mutate: module {mutation['module']} not found once in {mutation['source']}")
    text = header.sub("module " + mutation["module"] + "_mutant", text)

    # The change itself
    pattern = re.compile(r"\s+".join(re.escape(token) for token in find.split()))
    count = len(pattern.findall(text))
    if count != 1:
        sys.exit(f"mutate: {count} matches of '{find}' in {mutation['source']}, expected 1")
    text = pattern.sub(lambda match: replace, text)

    with open(output, "w") as handle:
        handle.write(text)
    print(f"mutate: {mutation['source']}: '{find}' -> '{' '.join(replace.split())}'")


if __name__ == "__main__":
    main()
