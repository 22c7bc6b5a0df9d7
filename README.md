# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top of run 10 and the routed partition of run 07. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section RTL freeze) and the outline is
fixed at 222.156 x 297.72 um. The partition of record is run 07's: routed to GDS with its timing views, with setup
and hold met in `signoff` (+8.4 ps and +4.1 ps). Its full `signoff` run does not pass: slew at 25 pins, clock slew
at 2 clock pins, static IR drop (0.56% and 0.64% against 0.5%) and the RTL comparison stay open. The top of run 10
is routed on run 07's views and streamed to GDS without an ECO round, and its first full `signoff` run fails on its
grid (VSS straps missing on M7), IR drop, slew, setup and hold (-13.2 ps and -9.0 ps), and on DRC and LVS, where
the GDS and the database disagree on the place of 198,838 cells (not yet traced). Run 11, the partition on the current flow, is at detailed routing. The open items are listed below and in
`signoff/pending`.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +8.4 ps at SS (`signoff`), +19.3 ps in the flow's own extraction | run 07 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +4.1 ps worst at FF (`signoff`), +8.1 ps in the flow | run 07 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | not met without an ECO round: setup -13.2 ps at SS (5 endpoints), hold -9.0 ps at FF (22 endpoints) in `signoff`; flat in sta -34.0 ps and -21.8 ps | run 10 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 16.0% partition; 14.8% top, routed | run 07, run 10 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 298.08 um as built, 1.342, 0.36 um taller than the 297.72 um stated at RTL freeze (own target report: pass, with SLVT 14.8% and channels of 2.136 um) | run 10 |
| Partition start utilization | 56% | 55.6% (135.972 x 68.58 um core), 67.2% routed | run 07 |
| Channels between partitions | at most 10 um | 2 um | run 05 |
| Technology rules | 0 violations each | partition: padding 0, kept-free M7 tracks 0, clock layers 119 trunk wires over 1 um on M2 to M4 (not met); top: padding 0, kept-free M7 tracks 0, clock layers 551 (not met) | run 07, run 10 |
| Static IR drop | 0.5% partition, 2.5% top | partition: not met, 0.559% on VDD and 0.641% on VSS at a clock buffer near the root (28.1 mW on the workload); top: not met, 5.25% on VDD at `u_part2`, VSS not in one piece | run 07, run 10 |
| DRC and LVS | no error beyond a stock block's | partition: both pass; top: not met, 198,838 cells differ between GDS and database | run 07, run 10 |
| Cells | about 26,000 per partition, 15,000 top | 29,656 and 33,752 after synthesis | runs 01 and 06 |

Layout figures come from the runs named, which are described in `runs/`; run 07 is the partition on the frozen RTL
with the flow of commit 64be920 and the ECO pass limit of commit eac345c, and run 08 the top trial of commit 64be920, run 09 the top on run 07's views with commit 077539c, run 10 its detailed routing (commit 5f03305) with fill and GDS (commit fe22290), and run 11 the partition on commit e700fb7. Bench, coverage and mutant figures come from the CI run of commit eb98320: all five bench runs pass
at both levels; at the top 29 of 30 mutants over all modules and 18 of 20 in control logic are caught, in the
partition 27 of 30 and 18 of 20; line and branch coverage are 99.5% and 98.9% from the top's bench (98.3% and 96.9%
from the partition's workload run alone), with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; the partition's flow from synthesis to GDS
and views (end to end in run 07, with the route stage split into route, extraction, ECO and finish); the project's own checks (floorplan and scan check, technology-rule report, scan shift simulation,
four-state simulation, flat timing, target report), each shown to fail on bad inputs; `make signoff`.

What is open:

- The top level (run 10). Detailed routing from run 09's global route took 290 minutes and ended with 13
  violations on M6 at the partitions' east edge (wire ends on the partitions' M6 pins against the abstract's
  bloated obstruction), which signoff's routing check also reports. The ECO stage was killed for want of memory, so
  the GDS and the signoff run are of the routed database with fill only. That run fails on: the grid and the
  partitions' supply (the partitions' VSS does not reach the top's VSS, because pdngen dropped 81 of the 86 VSS
  straps on M7, each 0.016 um from a kept-free track's obstruction, without a message), IR drop (5.25% on VDD
  against 2.5%, and VSS not in one piece), slew (68 pins, worst 0.392 ns at SS, on de-embedder nets), setup
  (-13.2 ps, from `in_data[312]` across the die to `u_part3`, a path that the early partition clock pins hurt, see
  run 09), hold (-9.0 ps at the top's input registers), routing (the 13), DRC and LVS (the GDS and the database
  disagree on the place of 198,838 cells, not yet traced) and levels (the partition's run does not pass). Its crossings and structure checks failed for want of
  entries, now written and passed in an `--only` run; its SDC check asked for the scan outputs' budget, now given.
- Flat timing of run 10 (own script, sta): setup -34.0 ps at SS across a partition boundary, hold -21.8 ps at FF
  inside the top, and 5 unconstrained endpoints in shift mode (the D pins of `u_config_crossing/in_reset` and of
  each partition's `rst_q`). The technology-rule report of the top: padding 0, kept-free M7 tracks 0, clock layers
  551. The top's scan shift passed on its final netlist (9 chains, 26,624 flops).
- The partition's full `signoff` run (run 07) leaves four checks open. Slew: 25 pins over 0.32 ns at SS, worst
  0.373 ns, on fade-lane nets; the ECO stage's `repair_design` saw only 19 of the 46 misses that its extracted
  routes showed, because it times with wire-load models there. The ECO stage now first upsizes the drivers of the
  nets that the extracted routes show over the limit, which took the 46 to 17 in a probe on run 07's routed
  database; no full run has used it yet, and the 17 on long nets still need buffering. Clock slew: 142 ps against 60 ps at 2 register clock pins at TT. IR: 0.559% and 0.641% against 0.5%,
  at a clock buffer near the root, where rows end at a FIFO macro's halo (rails likely fed from one side there). RTL comparison: 736 fade-lane registers that the check cannot pair with the
  netlist's, the four `anc_tag` registers reported as differing, and a few undecided points, the same as in run 06.
  Probes traced this to five unread flops (`rsp_data[27]` and each ANC rebuilder's `out_tag[2]`) that reached the
  scan chains; with them removed before scan, as the floorplan stage now does, the comparison and equiv passed on a
  probe database. Run 11 carries the fix and is not yet routed. Run 06's loop through `scan_out[1]` and its setup miss are gone.
- Detailed routing time. Run 07's router spent 97 minutes on its first four passes, with most violations on M2 and
  M3, which the global route had filled to 54% and 48% against 19% on M5, and then held two or three violations
  from its 15th to its 30th pass. Per-layer global-route adjustments, tried from run 07's clock-tree database, cut
  the first pass's violations by 31% and its CPU time by 21%, and are now the partition's settings. Run 11 uses
  them: its router's first two passes left 10,288 and 1,639 violations, against 14,870 and 3,459 in run 07. The ECO
  stage's router also passes over the whole block, at about 20 minutes a pass. At the top (run 10), detailed
  routing took 290 minutes on twelve threads, and from the sixth pass on each pass ran on one or two cores.
- The technology rule on clock layers: 119 clock-trunk wires over 1 um on M2 to M4 in run 07's routed partition,
  where the detailed router left the M5/M6 guides near the pins of clock gates and buffers.
- The partition's views were written from run 07, but the flow has since changed the partition's global-route
  settings, so `make part-route` rebuilds it from the clock tree on.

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
committed files. CI calls `.ci/run`, which runs `make -j3 test`; in a fresh clone of commit e700fb7, from an
empty build folder and with an empty HOME, on the 15-core development machine with `FLOW_THREADS=3` while a
twelve-thread routing run used the other cores, it passed in 20 minutes (13 minutes for commit 03bd858 beside an
eight-thread run, 11 minutes on an idle machine for commit 6b779ad).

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
