#!/usr/bin/env python3
"""Write the south-edge pin order of emuwren_csb, west to east, one port bit a line."""

import sys


def bits(name, low, high):
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def south_edge_order():
    # Link control
    order = ["tr_m0_valid", "tr_m0_credit", "tr_m1_valid", "tr_m1_credit",
             "tr_d_valid", "tr_d_credit", "tr_ready"]

    # Trace port bytes: channel 0 byte k, channel 1 byte k, then data bytes 2k and 2k+1
    for k in range(16):
        order += bits("tr_m0_data", 8 * k, 8 * k + 7)
        order += bits("tr_m1_data", 8 * k, 8 * k + 7)
        order += bits("tr_d_data", 16 * k, 16 * k + 15)
    order += bits("tr_d_tag", 0, 31)

    # Report channel
    order += ["rpt_valid"] + bits("rpt_data", 0, 127)
    return order


def main():
    output = sys.argv[1] if len(sys.argv) > 1 else "pins/emuwren_csb.south.txt"
    order = south_edge_order()
    with open(output, "w") as file:
        file.write("# emuwren_csb south edge, west to east; written by pins/south_edge.py\n")
        file.write("# Trace port in its own order (channel 0, channel 1 and data bytes interleaved), then reports\n")
        for name in order:
            file.write(name + "\n")


if __name__ == "__main__":
    main()
