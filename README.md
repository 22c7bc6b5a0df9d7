# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_place.png" alt="Placed top level" width="240">

The picture is the placed top level of run 03: the west column with the two audio SRAMs face to face in the north
and the top logic in the south, and the four partition strips stacked to the east.

## Status

The design is **not signed off**. It has a full RTL at both levels, a passing self-checking bench, and both levels
placed at 941 ps. Clock trees, routing, GDS and the full `signoff` runs are the next work.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 941 ps at SS, 5% OCV | placed WNS 0 (worst slack +69.5 ps partition, +168.7 ps top), ideal clocks | run 03 |
| AHB-Lite clock | 4.0 ns | placed, no hclk path negative | run 03 |
| Hold at FF | 8 ps uncertainty | not analysed (no clock tree) | open |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench, `signoff --only bench` |
| Throughput | 0.56 words per cycle, no word lost | 0.5623 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 18.8% partition, 18.0% top (placed) | run 03 |
| Outline aspect | 1.2 to 1.4 | 212.2 x 287.3 um, 1.354 | run 03 |
| Partition start utilization | 56% | 55.8% (136.0 x 67.5 um core) | run 03 |
| Channels between partitions | at most 10 um | 2 um | run 03 |
| Pin edges and layers | west, east, south | 0 of 854 pins off their edge or layer | run 03 |
| Technology rules | 0 violations each | 0, 0, 0 on the placed databases (clock nets not routed yet) | run 03 |
| Static IR drop | 0.5% partition, 2.5% top | not analysed | open |
| Cells | about 26,000 per partition, 15,000 top | 29,098 and 33,752 after synthesis | run 01 |

Layout figures come from commit d11b480 and the runs named, which are described in `runs/`. Bench figures come from
`signoff run --only lock,design,bench,mutants` at both levels on the bench of commit 7b924c3, where the workload run
prints them as `FIGURE` lines. The bench passes at both levels, and so do the mutant checks: at the top, 29 of 30
mutants over all modules and 17 of 20 in control logic are caught with the default draw, and 27 of 30 with
`--seed 2`. In the partition, 27 of 30 and 18 of 20 are caught. Line coverage is 99.5% and branch coverage 98.9% (not yet in CI).

What is closed: the interface specification, the RTL of both levels, the reference model and the bench (five runs,
all passing), the constraints of both modes with their port budgets, the flow through placement at both levels with
the floorplan and scan checks and the technology-rule report, and the early sign-off checks.

What is open: clock trees, hold repair, routing, GDS and hand-off views, the full `signoff` runs, IR drop, coverage
in CI, the scan shift and four-state simulations, and flat timing. Known weaknesses of the bench: the model sums
rewritten CRC words in an ANC packet that spans an EAV group after a splice, where the design sums the received ones,
so the bench keeps splices out of ANC packets; FIFO overflow cannot be reached by any stream that the model follows,
so its logic is not exercised; surviving mutants sit in logic whose effect the specification leaves free (pairing
inside 512 cycles, set write times inside 768 cycles, read order) or in a long stamp counter.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, Icarus Verilog, the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, GNU make and Python 3.

## Use

    make test                 # what CI runs: function checks, partition through placement, early checks
    make bench                # the bench's five runs on the RTL with Verilator
    make part-place top-place # both levels through placement, databases in build/LEVEL/

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`; from an empty build folder that took about 15
minutes on the 15-core development machine.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/`, `tests/` | floorplan check, technology-rule report and their failing cases |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | run table, run records and layout pictures |
