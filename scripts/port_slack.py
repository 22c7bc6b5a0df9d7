#!/usr/bin/env python3
"""Port-group slack tables for the integration notes, from signoff's timing check.

Reads timing/MODE/CORNER/sta.tsv of one level's signoff output folder, in which each 'slack' row gives one endpoint's
worst path: side (max or min), check, slack in ns, endpoint and startpoint. A row counts for an input group when its
startpoint is an input port of the group, and for an output group when its endpoint is an output port of it. Max-side
checks (setup, recovery) give the setup columns and min-side checks (hold, removal) the hold columns. Each figure is
the worst slack of the group's rows, and the endpoint count is that of the max side at SS.

Writes an RST table to --out. Stops with status 1, and writes nothing, on a missing file, a slack row that does not
parse, a group without rows in any column, or a port of the level that no group takes.
"""

import argparse
import csv
import os
import re
import sys

# Groups of each level: label, mode, direction and a pattern on the port name
GROUPS = {
    "muhabura_xpt": [
        ("stream inputs", "func", "input", r"sdi_in_.*"),
        ("stream outputs", "func", "output", r"sdi_out_.*"),
        ("genlock", "func", "input", r"genlock_.*"),
        ("AHB-Lite inputs", "func", "input",
         r"(ahb_hsel|ahb_haddr\[\d+\]|ahb_htrans\[\d+\]|ahb_hwrite|ahb_hsize\[\d+\]|ahb_hwdata\[\d+\]|ahb_hready|hresetn)"),
        ("AHB-Lite outputs", "func", "output", r"(ahb_hrdata\[\d+\]|ahb_hreadyout|ahb_hresp)"),
        ("scan inputs", "func", "input", r"scan_in\[[0-7]\]"),
        ("scan outputs", "func", "output", r"scan_out\[[0-7]\]"),
        ("scan chain 8", "func", "both", r"scan_(in|out)\[8\]"),
        ("core reset, shift", "shift", "input", r"core_rst_n"),
    ],
    "xpt_partition": [
        ("``rst_n``", "func", "input", r"rst_n"),
        ("``scan_in``", "func", "input", r"scan_in\[\d+\]"),
        ("``in_*``", "func", "input", r"in_.*"),
        ("``abuf_note_*``", "func", "input", r"abuf_note_.*"),
        ("``abuf_rsp_*``", "func", "input", r"abuf_rsp_.*"),
        ("``sw_*``", "func", "input", r"sw_.*"),
        ("``cfg_*``", "func", "input", r"cfg_.*"),
        ("``scan_out``", "func", "output", r"scan_out\[\d+\]"),
        ("``abuf_req_*``", "func", "output", r"abuf_req_.*"),
        ("``stat_*``", "func", "output", r"stat_.*"),
        ("``out_*``", "func", "output", r"out_.*"),
    ],
}

# Ports that carry no timed path of their own: clocks and the mode pins that the constraints hold
UNGROUPED = r"(core_clk|hclk|test_mode|scan_en|core_rst_n)"

COLUMNS = [("max", "SS"), ("max", "FF"), ("min", "SS"), ("min", "FF")]


class Failure(Exception):
    pass


def read_rows(path):
    """Return the slack rows and the ports {name: direction} of one sta.tsv."""
    if not os.path.isfile(path):
        raise Failure(f"no timing table {path}")
    slacks, ports = [], {}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if not row:
                continue
            if row[0] == "slack":
                if len(row) != 7 or row[1] not in ("max", "min"):
                    raise Failure(f"{path}:{number}: slack row does not parse: {row}")
                try:
                    value = float(row[4]) * 1000.0
                except ValueError:
                    raise Failure(f"{path}:{number}: slack {row[4]!r} is no number")
                slacks.append((row[1], value, row[5], row[6]))
            elif row[0] == "port":
                if len(row) < 3 or row[2] not in ("input", "output", "inout"):
                    raise Failure(f"{path}:{number}: port row does not parse: {row}")
                ports[row[1]] = row[2]
    if not slacks:
        raise Failure(f"{path}: no slack rows")
    if not ports:
        raise Failure(f"{path}: no port rows")
    return slacks, ports


def matches(pattern, name):
    return re.fullmatch(pattern, name) is not None


def group_rows(slacks, ports, pattern, direction):
    """Rows of one group: by startpoint for its inputs, by endpoint for its outputs."""
    taken = []
    for side, value, endpoint, startpoint in slacks:
        start_in = ports.get(startpoint) == "input" and matches(pattern, startpoint)
        end_out = ports.get(endpoint) == "output" and matches(pattern, endpoint)
        if (direction in ("input", "both") and start_in) or (direction in ("output", "both") and end_out):
            taken.append((side, value))
    return taken


def table(level, signoff, run):
    groups = GROUPS[level]
    tables, all_ports = {}, {}
    for mode in sorted({group[1] for group in groups}):
        for corner in ("SS", "FF"):
            slacks, ports = read_rows(os.path.join(signoff, "timing", mode, corner, "sta.tsv"))
            tables[(mode, corner)] = slacks
            all_ports.update(ports)
    loose = [name for name in sorted(all_ports)
             if not matches(UNGROUPED, name) and not any(matches(g[3], name) for g in groups)]
    if loose:
        raise Failure(f"{len(loose)} ports in no group: {', '.join(loose[:5])}")

    lines = []
    for label, mode, direction, pattern in groups:
        cells = []
        count = None
        for side, corner in COLUMNS:
            rows = [value for row_side, value in group_rows(tables[(mode, corner)], all_ports, pattern, direction)
                    if row_side == side]
            if not rows:
                raise Failure(f"group {label}: no {side} rows in {mode} mode at {corner}")
            if (side, corner) == ("max", "SS"):
                count = len(rows)
            cells.append(f"{min(rows):+,.1f} ps")
        lines.append((label, f"{count:,}", *cells))

    head = ("Group", "Endpoints", "Setup, SS", "Setup, FF", "Hold, SS", "Hold, FF")
    widths = [max(len(row[i]) for row in [head] + lines) for i in range(len(head))]
    rule = "  ".join("=" * width for width in widths)
    out = [f".. Generated by scripts/port_slack.py from {run}'s signoff timing check of {level}; do not edit.", "",
           rule, "  ".join(head[i].ljust(widths[i]) for i in range(len(head))).rstrip(), rule]
    for row in lines:
        out.append("  ".join(row[i].ljust(widths[i]) for i in range(len(row))).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True, choices=sorted(GROUPS))
    parser.add_argument("--signoff", required=True, help="signoff's output folder of the level")
    parser.add_argument("--run", required=True, help="the run that the table names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text = table(args.level, args.signoff, args.run)
    except Failure as failure:
        print(f"PORT SLACK FAIL: {failure}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    print(f"PORT SLACK PASS: {args.level}, wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
