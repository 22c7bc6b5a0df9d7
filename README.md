# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top of run 10 and the routed partition of run 11. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The design is **not signed off**. The RTL is frozen (see the specification, section RTL freeze) and the outline is
fixed at 222.156 x 297.72 um (298.08 um as built, see below).

The partition of record is run 11's: routed in 115 minutes to no violation, taken through fill, finish and views
without an ECO round (the round stopped on a router error, now handled), and signed off in full with 22 checks
passed. Setup (+6.7 ps), hold (+3.2 ps), clock slew, static IR drop (0.435%), the RTL comparison, DRC and LVS pass.
Slew fails at 6 pins (0.341 ns against 0.32 ns), which the ECO round mends on the extracted routes; the structure
check's one miss, the unread parity bit `abuf_rsp_data[27]`, is now listed with its reason and passed alone. Run 13,
the partition with M5 straps at the macros' row ends, split clock leaves and buffered long nets, is routed with no
violation; its ECO round met the same router error, and its signoff run with fill only failed, mostly because a net
and a buffer of the clock-leaf split shared a name, which stopped Yosys from reading its netlist (fixed in the flow).

The top's last routed build is run 10's (on run 07's views), whose first full `signoff` run failed. Its three
layout faults are traced and mended in the flow: the GDS stream lost the RVT and SLVT LEFs (run 10's DEF streamed
again passes DRC), pdngen dropped 81 of 86 VSS straps on M7 (the grid now keeps both supplies' straps, and a mesh of
5.2 um on M8/M9 read 1.95% of drop on run 10's database), and the outputs' routes jogged at the partitions' east
edge (the outputs are now level with their partition pins). Run 12 rebuilt the top with these fixes to global
routing; its first global route missed setup by 67.7 ps with the partition's per-layer adjustments, which the top no
longer uses, and the repeat with a uniform adjustment reached -22.1 ps and +9.3 ps, within the limits for detailed
routing. The open items are listed below and in `signoff/pending`.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +6.7 ps at SS (`signoff`), +17.6 ps in the flow's own extraction | run 11 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +3.2 ps worst at FF (`signoff`), +6.9 ps in the flow | run 11 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | not met without an ECO round: setup -13.2 ps at SS (5 endpoints), hold -9.0 ps at FF (22 endpoints) in `signoff`; flat in sta -34.0 ps and -21.8 ps | run 10 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 16.6% partition; 14.8% top, routed | run 11, run 10 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 298.08 um as built, 1.342, 0.36 um taller than the 297.72 um stated at RTL freeze (own target report: pass, with SLVT 14.8% and channels of 2.136 um) | run 10 |
| Partition start utilization | 56% | 55.6% (135.972 x 68.58 um core), 65.8% routed | run 11 |
| Channels between partitions | at most 10 um | 2 um | run 05 |
| Technology rules | 0 violations each | partition: padding 0, kept-free M7 tracks 0, clock layers 90 clock wires over 1 um on M2 to M4 (not met); top: padding 0, kept-free M7 tracks 0, clock layers 551 (not met) | run 11, run 10 |
| Static IR drop | 0.5% partition, 2.5% top | partition: met, 0.406% on VDD and 0.435% on VSS (28.0 mW on the workload); top: not met in run 10 (5.25% on VDD, VSS not in one piece), 1.95% and 1.74% on run 10's database with the new grid (`ir` check alone) | run 11, run 10, run 12 |
| DRC and LVS | no error beyond a stock block's | partition: both pass; top: run 10's GDS failed both (cells misplaced by the stream), its DEF streamed again passed DRC, and LVS but for the open VSS | run 11, run 10, run 12 |
| Cells | about 26,000 per partition, 15,000 top | 29,656 and 33,752 after synthesis | runs 01 and 06 |

Layout figures come from the runs named, which are described in `runs/`: run 10 is the top on run 07's partition
views (flow of commit 077539c to global routing, 5f03305 for detailed routing, fe22290 for fill and GDS), run 11 the
partition on commit e700fb7 (detailed routing on 5e07fd1, fill and views on bbe8703), run 12 the top on commit
60021f1 to global routing, and run 13 the partition on commit 29a46c1. Bench, coverage and mutant figures come from
`signoff run --only lock,design,bench,mutants,coverage` on three cores at each level for commit 8599480, not from
CI: all seven bench runs pass at both levels; at the top 30 of 30 mutants over all modules and 19 of 20 in control
logic are caught, in the partition 28 of 30 and 20 of 20; line and branch coverage are 99.7% and 99.6% from the
top's bench and 99.5% and 99.3% from the partition's, with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; the partition's flow from synthesis to GDS
and views; the project's own checks (floorplan and scan check, technology-rule report, scan shift simulation,
four-state simulation, flat timing, target report, GDS merge-log check), each shown to fail on bad inputs;
`make signoff`.

What is open:

- The partition's slew at 6 pins (run 11). The ECO round upsizes one driver, which clears them on the extracted
  routes, but its router does not finish: in run 11 it first stopped with DRT-1231 on a scan input that the round
  had not touched, and after the ECO learned to take that net's wires off and route again, it held 261 metal-spacing
  violations on M1 and M2 from its fifth pass to its 16th. Each ECO router starts from about 270 violations on a
  database that the route stage left with none (a plain router pass on the saved database, with no ECO edit, left
  261 as well, while signoff's DRC passes the GDS), and passes over the whole block at about 20 minutes a pass;
  the cause is not yet traced. Run 13 was taken through fill only for the same reason; its signoff run also missed an
  output budget by 3.6 ps (`stat_overflow[0]`).
- The top level. Run 12 has the mended grid and aligned outputs up to global routing, on run 07's views. Its first
  global route, with per-layer adjustments, missed setup by 67.7 ps on paths from the top's input registers to the
  de-embedders' clock gates; the repeat with the uniform adjustment reached -22.1 ps, on a path from an input
  register to a clock gate whose clock arrives 200 ps before the registers'. The top must be routed on the
  partition of record, since the partition's LEF obstruction moved by 0.24 um from run 07 to run 11, and a build of
  the top on run 11's views was started towards global routing; detailed routing took 290 minutes on twelve threads
  in run 10, and its ECO needs 21 GB. The top's
  last signoff run (run 10, fill only) also failed on slew (68 pins), setup (-13.2 ps), hold (-9.0 ps), routing
  (13 violations at the partitions' east edge) and levels, and its crossings, structure and SDC configuration is
  written and passed in `--only` runs.
- Flat timing of run 10 (own script, sta): setup -34.0 ps at SS across a partition boundary, hold -21.8 ps at FF
  inside the top, and 5 unconstrained endpoints in shift mode (the D pins of `u_config_crossing/in_reset` and of
  each partition's `rst_q`). Those flops take only `core_rst_n`, through the reset bypass, and the shift
  constraints left that port unclocked. It is now a `core_clk` input in shift mode, with the scan inputs' budget,
  and the synthesized netlists of both levels, timed flat in sta, have no unconstrained endpoint in either mode
  (not yet run on routed netlists). The top's scan shift passed on its final netlist (9 chains, 26,624 flops).
- The technology rule on clock layers: 90 clock wires over 1 um on M2 to M4 in run 11's routed partition (119 in
  run 07), and 551 at run 10's top, where the detailed router leaves the M5/M6 (M6/M7) guides near the pins of
  clock gates and buffers.
- Detailed routing time at the top. The partition's per-layer adjustments shortened its routing by half, but at the
  top they cost setup at global route (run 12), so the top still needs about five hours.

Known weaknesses of the bench and checks: the bench's lines are 30 to 50 times shorter than real ones, so the seven
runs that CI runs keep audio away from the switching windows, but for the inputs that the offset run splices. The
line run, with the 1125-line format's lines of 15,741 cycles, carries audio of four groups on every switching line,
but at about 16 s it does not fit the 40 s that signoff asks of all runs together, so only `make bench-long` and
`make signoff` run it. The seven runs themselves took 41.7 s (top) and 44.8 s (partition) in signoff's bench on a
machine with a load of about 21 from routing runs, and signoff notes that this slows its mutants and gate-level
runs. In the short lines a cut packet's checksum lands on the next EAV when the new source leads by more than eight
words of a sub-stream, so the switching line's packet ends nine words before the line, which keeps it in the active
part for splices within 32 words, as in a real line. CI runs signoff's mutants at both levels through
`make ci-function`, in signoff's own draw (30 over all modules and 20 in control logic, with no seed or kept module in
`signoff/`), and three of that draw survive. At the top, `waiting_copy` stuck at 0 in a fade lane shows only when a
commit comes while the lane still works on a set of its old source and a second complete set waits behind it. A set
without a fade takes four reads, and no run builds the read contention that holds a lane that long, so this stays
open. In the partition, a stuck bit of the lane arbiter's round robin changes only which lane's read is granted
first, and an inverted bit in the increment of the fade time-out counter moves its tick every 65,536 cycles by 512
cycles. The specification leaves both free (the order of a partition's reads, and a time-out anywhere from 65,536 to
131,072 cycles after the last set), so no output shows them.

Flat timing holds the test enable of clock gates at 0 in shift mode, because OpenSTA 3.1.0 drops the rising edge
through the kit's ICG when SE or ENA is held at 1. The cell's fall-only arc under ENA + SE then disables its
unconditional arc, so the registers behind the gate go untimed, and check_setup names only those whose data comes
from gated registers alone (`tests/icg_test_enable.sh` shows it and fails once the tool passes the edge). On the
synthesized netlists timed flat in shift mode, SE left at 1 takes the rising edge from all 562 gates, and
check_setup names 2,965 D pins. With SE at 0 the rising edge takes the same arc as in real shift mode, and the gates'
enable checks are timed as well, which shift mode does not need.

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off.
It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, Verilator 5, Icarus Verilog, the ASAP7
kit in `$FLOW_HOME/platforms/asap7`, GNU make and Python 3.

## Use

    make test                  # what CI runs: function checks, four-state simulation, partition through placement,
                               # floorplan and scan check, failing-input tests, early checks
    make bench                 # the bench's seven runs on the RTL with Verilator, as the signoff bench runs them
    make bench-long            # the bench's line run at the 1125-line format's line length, also in make signoff
    make part-route part-views # the partition to GDS, with its LEF and Liberty at SS, TT and FF
    make top-route             # the top to GDS, after the partition
    make signoff               # both levels from a clean checkout, signoff on each, the own checks and the long run

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`; in a fresh clone of commit f918531, from an
empty build folder and with an empty HOME, on the 15-core development machine with `FLOW_THREADS=3` while routing
runs used the other cores, it passed in 18 minutes (11 minutes on an idle machine for commit 6b779ad). The bench
has grown since: for commit 8599480 the top's function checks alone took 23.6 minutes on three cores under a load
of about 21 (bench 211 s, coverage 218 s, mutants 974 s) and the partition's 17.4 minutes, against 14.8 minutes for
the top's bench and mutants alone of commit 31aa28d earlier on the same machine, so CI is likely to run past its
20 minutes on a shared machine. CI itself was not run on this commit.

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
