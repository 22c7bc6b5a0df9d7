# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top of run 10 and the routed partition of run 16. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The partition is **signed off**; the top is **not**. The outline is fixed at 222.156 x 297.72 um, which the top is
built at. The RTL is frozen (see the specification, section RTL freeze), with one change after freeze: the
de-embedders register their inputs beside them (commit 238658c), for the top's worst setup path.

The partition of record is run 16's, with the M6 straps at 5.13 um: `signoff run --record` gave SIGNOFF PASS with 28
checks passed, with setup +18.8 ps at SS (the output budget at `stat_overflow[3]`), hold +7.9 ps at FF, worst slew
0.236 ns, 0.250% of static IR drop, and DRC and LVS passing. Detailed routing took 82 minutes to no violation and
the ECO stage found nothing to repair. Its hand-off views are built and read back (`make handoff-part`, manifest in
`runs/16-partition-handoff.rst`).

The top of record is now run 19 (commit 238658c's RTL, flow of commit 54c278f), built on run 16's abstract and,
from this run on, on its final timing views. Global-route adjustments per layer (M2 0.45, M3 0.35, M5 0.10, M6 and
M7 0) cleared the overflow over the east SRAM, where M6 is the only horizontal layer, that had kept run 18's first
global route iterating for two hours: the first global route settled in 11 iterations and the whole stage took 22
minutes, at +11.1 ps of setup and +6.2 ps of hold. The detailed route reached 0 violations in 190 minutes on twelve
threads (peak 25.2 GB). On its extraction the ECO stage found setup -13.9 ps (1 endpoint), hold -12.5 ps (171
endpoints) and 31 slew violations, and left +14.6 ps and +2.4 ps with no slew miss after one round (194 hold
buffers, 16 upsized drivers), routed to 0 violations in 80 minutes. Fill and GDS followed. The top's full `signoff`
run on this database was started at landing and is not yet judged; the top's last build through `signoff` is still
run 10. The open items are listed below and in `signoff/pending`.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +18.8 ps at SS (`signoff`), +25.6 ps in the flow's own extraction | run 16 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +7.9 ps worst at FF (`signoff`), +9.3 ps in the flow | run 16 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | not met in the last build through `signoff` (run 10): setup -13.2 ps at SS (5 endpoints), hold -9.0 ps at FF (22 endpoints); flat in sta -34.0 ps and -21.8 ps. Run 19 in the flow: +11.1 / +6.2 ps at global route, -13.9 / -12.5 ps on the extracted detailed routes before the ECO round, +14.6 / +2.4 ps after it, not yet judged by `signoff` | run 10, run 19 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 18.1% partition, routed; 16.8% top, routed | run 16, run 19 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 297.72 um, 1.340 (66,141 um2, the locked die area) | run 19 |
| Partition start utilization | 56% | 55.6% (135.972 x 68.58 um core), 64.6% routed; die 9,995 um2 against 9,996 | run 16 |
| Channels between partitions | at most 10 um | 1.944 um | run 19 |
| Technology rules | 0 violations each | partition: padding 0, kept-free M7 tracks 0, clock layers 662 wires off M5/M6 over the 0.2 um of a pin drop (31 over 1 um), 652 of them within 0.5 um of a pin, not met; top: padding 0, kept-free M7 tracks 0, clock layers 551 at the 1 um bound, not met | run 16, run 10 |
| Static IR drop | 0.5% partition, 2.5% top | partition: met, 0.250% (28.0 mW on the workload); top: not met in run 10 (5.25% on VDD, VSS not in one piece), 1.95% and 1.74% on run 10's database with the new grid (`ir` check alone) | run 16, run 10, run 12 |
| DRC and LVS | no error beyond a stock block's | partition: both pass; top: run 10's GDS failed both (cells misplaced by the stream), its DEF streamed again passed DRC, and LVS but for the open VSS | run 16, run 10, run 12 |
| Cells | about 26,000 per partition, 15,000 top | 29,656 and 33,752 after synthesis; 33,185 standard cells in the routed partition, 41,285 at the top after global route | runs 01, 06, 16 and 17 |

Layout figures come from the runs named, which are described in `runs/`: run 10 is the top on run 07's partition
views (flow of commit 077539c to global routing, 5f03305 for detailed routing, fe22290 for fill and GDS), run 12 the
top on commit 60021f1 to global routing, run 16 the partition on commit 68a6a10, run 17 the top on commit 68a6a10
run 18 the top on commit 238658c, and run 19 the top on that RTL with the flow of commit 54c278f. Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,mutants,coverage` on three cores at each level for commit 238658c's RTL, not from CI: all seven
bench runs pass at both levels; at the top 30 of 30 mutants over all modules and 19 of 20 in control logic are
caught, in the partition 28 of 30 and 20 of 20; line and branch coverage are 99.7% and 99.6% from the top's bench
and 99.5% and 99.3% from the partition's, with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; the partition, from synthesis to signoff and
its hand-off views; the project's own checks (floorplan and scan check, technology-rule report, scan shift
simulation, four-state simulation, flat timing, target report, GDS merge-log check, clock-gate case in sta, hand-off
read-back, pin map, clock insertion across the hierarchy), each shown to fail on bad inputs; `make signoff`.

What is open:

- The top level: the full `signoff` run of run 19, whose routed, ECOed and streamed database stands. Its detailed
  route took 190 minutes and the ECO's detailed route of 236 changed nets another 80 (a full first pass over the
  die), so the three hours that detailed route, ECO and signoff should take together are not met; the router's
  first three passes (134 minutes) are spent on M2 and M3 over the standard-cell area, which is not located
  further. Flat timing, the technology-rule report, the target report and `make handoff-top` have not yet run on
  run 19. The top's last signoff run (run 10, fill
  only) failed on slew (68 pins), setup (-13.2 ps), hold (-9.0 ps), routing (13 violations at the partitions' east
  edge), grid, IR, DRC, LVS and levels; its crossings, structure and SDC configuration is written and passed in
  `--only` runs.
- Flat timing of run 10 (own script, sta): setup -34.0 ps at SS across a partition boundary and hold -21.8 ps at FF
  inside the top. The 5 unconstrained endpoints in shift mode (the D pins of `u_config_crossing/in_reset` and of
  each partition's `rst_q`) took only `core_rst_n`, through the reset bypass, and the shift constraints left that
  port unclocked. It is now a `core_clk` input in shift mode, with the scan inputs' budget, and the synthesized
  netlists of both levels, timed flat in sta, have no unconstrained endpoint in either mode (not yet run on routed
  netlists). The top's scan shift passed on its final netlist (9 chains, 26,624 flops).
- The technology rule on clock layers: 662 wires off M5/M6 in run 16's partition (31 over 1 um, against 692 and 71
  at the old M6 pitch) and 551 at run 10's top. 652 of the partition's 662 lie within 0.5 um of a pin of their own
  net: they are the router's way into and out of the cells' pins (a vertical M3 piece leaving an input pin, an M4 or
  M2 jog beside it). Grouped by net, 88 of the pieces' nets run from a clock gate to the one buffer that the tree
  builder puts beside it, lie within one or two global-route cells and get no M5/M6 wire at all (193 pieces on the
  nets under 3 um); on the longer nets the trunk is on M5/M6 and 469 pieces sit at the pins (see run 16's record).
  What keeps the via stack from going straight up at those pins is not yet traced.
- Release 1.0: `signoff run --release` passes at the partition (29 checks, on run 16); the top's release run and a
  `make signoff` from a fresh clone wait for the top.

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
    make part-abstract         # the partition's LEF, from its grid database, which the top can start from
    make part-early-views      # the partition's Liberty at SS and FF from its global route, for the top's early stages
    make part-route part-views # the partition to GDS, with its Liberty at SS, TT and FF
    make top-route             # the top to GDS on the partition's final views (TOP_THREADS=12 by default;
                               # TOP_PARTITION_VIEWS=early starts it from the partition's global routes)
    make signoff               # both levels from a clean checkout, signoff on each, the own checks and the long run

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`. In a fresh clone of commit 1d22bff, with the
bench's seven runs, from an empty build folder and with an empty HOME, on the 15-core development machine with
`FLOW_THREADS=3` while routing runs used four to eight of the other cores, it passed in 19.5 minutes. The function
checks take most of it (the top's mutants 574 s, the partition's 360 s).

## Hand-off

`make handoff-part` builds the partition's hand-off set in `build/handoff/xpt_partition/` from its routed results in
`build/xpt_partition/` (run 16, whose manifest is `runs/16-partition-handoff.rst`): GDS, DEF, LEF, Liberty and SPEF
at SS, TT and FF, the netlist with and without physical cells, the SDC of the func and shift modes (the project's
SDC read on the routed database and written out whole by OpenSTA's `write_sdc`), and the scan chains. It then reads
the views back in OpenROAD, Yosys and sta, checks the netlists' and the Liberty's ports against the LEF, and holds
each Liberty arc at the ports to signoff's slack at its corner within 10 ps, before it writes a manifest of every
file with its run, commit and SHA-256. `make handoff-top` builds the top's set with its own abstract and Liberty,
but the top's set is not built yet: the top has no routed database, so the target stops on the missing
`build/muhabura_xpt/final.odb`. `tests/handoff.sh` shows each read-back check failing on a broken view.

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
