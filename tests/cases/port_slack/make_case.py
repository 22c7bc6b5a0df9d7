#!/usr/bin/env python3
"""Write a small signoff timing folder of xpt_partition for tests/port_slack.sh: one port of each group, with one
setup and one hold row each at SS and FF in functional mode. The slack of a row is the port's index in tenths of a
ns at SS and twice that at FF, so that the table's figures are known."""
import os
import sys

folder = sys.argv[1]
inputs = ["rst_n", "scan_in[0]", "in_data[0]", "abuf_note_valid", "abuf_rsp_data[0]", "sw_commit", "cfg_output[0]"]
outputs = ["scan_out[0]", "abuf_req_addr[0]", "stat_fade[0]", "out_data[0]"]
for corner, scale in (("SS", 1), ("FF", 2)):
    path = os.path.join(folder, "timing", "func", corner)
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "sta.tsv"), "w") as handle:
        handle.write("sdc\tcreate_clock\t-name\tcore_clk\t-period\t0.941000\tports:core_clk\n")
        for name in ["core_clk"] + inputs:
            handle.write(f"port\t{name}\tinput\t0\t0\t0\tbuffer input/A\n")
        for name in outputs:
            handle.write(f"port\t{name}\toutput\t0\t0\t0\tbuffer output/Y\n")
        for index, name in enumerate(inputs, 1):
            for side, check in (("max", "setup"), ("min", "hold")):
                handle.write(f"slack\t{side}\t{check}\t0\t{0.1 * index * scale:.6f}\tr{index}/D\t{name}\n")
        for index, name in enumerate(outputs, 11):
            for side, check in (("max", "setup"), ("min", "hold")):
                handle.write(f"slack\t{side}\t{check}\t0\t{0.1 * index * scale:.6f}\t{name}\tr{index}/CLK\n")
        handle.write("slack\tmax\tsetup\t0\t-0.500000\tr99/D\tr98/CLK\n")
