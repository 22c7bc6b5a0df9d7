# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The picture is the routed partition of run 06: the four FIFO macros in a row against the north edge, the stream
entering on the west edge and leaving on the east edge.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section RTL freeze) and the outline is
fixed at 222.156 x 297.72 um. The partition is routed to GDS with its timing views and has had two full `signoff` runs (runs 04 and 06), neither
of which passes. The top has been taken through its clock tree and a first global route on an earlier netlist only, so it has no GDS
and no full `signoff` run yet. The open items are listed below and in `signoff/pending`.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | not met: -36.5 ps at SS, 9 of 9,750 endpoints (`signoff`); -26.8 ps in the flow's own extraction | run 06 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +2.7 ps worst (`signoff`), +4.8 ps at FF in the flow | run 06 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | not met: -18.8 ps of hold after the clock tree, registers' clock spread over 337 ps; not routed | run 05 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 16.6% partition; 16.0% top after its clock tree | run 06, run 05 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 297.72 um, 1.340 (fixed at RTL freeze, not yet built) | specification |
| Partition start utilization | 56% | 55.6% (135.972 x 68.58 um core) | run 06 |
| Channels between partitions | at most 10 um | 2 um | run 05 |
| Technology rules | 0 violations each | partition: not shown, the report stops with an error on the routed database (see `signoff/pending`); top: not routed | run 06 |
| Static IR drop | 0.5% partition, 2.5% top | partition: not run in run 06, because the netlist simulation that gives its power fails; 0.517% in run 04, before the denser M5 straps; top: not analysed | run 06 |
| DRC and LVS | no error beyond a stock block's | partition: both pass; top: not routed | run 06 |
| Cells | about 26,000 per partition, 15,000 top | 29,656 and 33,752 after synthesis | runs 01 and 06 |

Layout figures come from the runs named, which are described in `runs/`; run 06 is the partition on the frozen RTL
(commit a014100). Bench, coverage and mutant figures come from the CI run of commit eb98320: all five bench runs pass
at both levels; at the top 29 of 30 mutants over all modules and 18 of 20 in control logic are caught, in the
partition 27 of 30 and 18 of 20; line and branch coverage are 99.5% and 98.9% from the top's bench (98.3% and 96.9%
from the partition's workload run alone), with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; the partition's flow from synthesis to GDS
and views; the project's own checks (floorplan and scan check, technology-rule report, scan shift simulation,
four-state simulation, flat timing, target report), each shown to fail on bad inputs; `make signoff`.

What is open:

- The top level. Its clock tree put the registers' clock at 265 to 602 ps (mean 516 ps) and left hold misses on
  scan paths, and its first global route overflowed by 145 over the east SRAM (run 05). The west column is now 80 um
  wide, which leaves a channel there. A clock structure that keeps the partitions and the clock gates from
  stretching the register tree is the next work, then routing, GDS and the top's full `signoff` run.
- Flat timing and the top's scan shift and technology-rule reports wait for the routed top.
- The partition's full `signoff` run (run 06) fails nine checks. Six of them (structure, equivalence, RTL
  equivalence, netlist simulation, power, IR) come from one fault: the last flop of scan chain 1 drives a net named
  `scan_out[1]` that is not the port's net, and the netlist writer joins it to the port, which makes a loop. The
  placement stage now renames such nets after port buffering, which removed the loop from a placed database; the
  routed partition has not been rebuilt with it yet. The other three are timing after detailed routing: setup -36.5 ps at 9
  endpoints, slew up to 0.52 ns at 92 pins, and clock slew up to 150 ps at 15 clock pins with port skew of 61 ps,
  where the global route's estimate had shown none of them. An ECO stage on the routed database is the next step.
- The route stage stopped at `write_verilog` after saving the routed database in run 06 (cause not found); the rest
  ran from that database in a session of its own. The technology-rule report and the scan shift tracer fail on the
  routed partition (see `signoff/pending`).

Known weaknesses of the bench and checks: the model sums rewritten CRC words in an ANC packet that spans an EAV
group after a splice, where the design sums the received ones, so the bench keeps splices out of ANC packets; FIFO
overflow cannot be reached by any stream that the model follows, so its logic is not exercised; four of the five
bench runs still keep audio away from the switching windows, because the bench's lines are 30 to 50 times shorter
than real ones, and only the offset run carries audio on the switching line; the partition's own signoff bench runs
only the workload, so the directed tests reach the partition through the top's bench; surviving mutants sit in logic
whose effect the specification leaves free (pairing inside 512 cycles, set write times inside 768 cycles, read order),
in a long stamp counter, and in the TRS preamble tracking of skewed sub-streams, which no source of the bench makes.
Flat timing holds the test enable of clock gates at 0 in shift mode, because OpenSTA passes no clock edge through a
gate whose test enable is 1.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, Icarus Verilog, the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, GNU make and Python 3.

## Use

    make test                  # what CI runs: function checks, four-state simulation, partition through placement,
                               # floorplan and scan check, failing-input tests, early checks
    make bench                 # the bench's five runs on the RTL with Verilator
    make part-route part-views # the partition to GDS, with its LEF and Liberty at SS, TT and FF
    make top-route             # the top to GDS, after the partition
    make signoff               # both levels from a clean checkout, signoff on each, and the own checks

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`; in a fresh clone of commit 6b779ad, from an
empty build folder and on an otherwise idle 15-core development machine, it passed in 11 minutes.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tb/` | reference model and the top-level bench |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and the project's Tcl stages |
| `scripts/`, `tests/` | the project's own checks (floorplan and scan, technology rules, scan shift, four-state, flat timing, targets) and their failing cases |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `runs/` | run table, run records and layout pictures |
