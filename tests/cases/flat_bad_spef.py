#!/usr/bin/env python3
# ============================================================================
# flat_bad_spef.py : parasitics of the flat checks' bad case
# ============================================================================
# Writes the SPEF of flat_bad_top and flat_bad_block to the path given: the
# one port net d with 1 fF, so that the timing comes from the cells alone.

import sys

SPEF = """*SPEF "ieee 1481-1999"
*DESIGN "flat_bad"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
d I

*D_NET d 0.001
*CONN
*P d I
*CAP
1 d 0.001
*END
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: flat_bad_spef.py SPEF")
    with open(sys.argv[1], "w") as handle:
        handle.write(SPEF)


if __name__ == "__main__":
    main()
