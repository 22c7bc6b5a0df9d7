# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top of run 20 and the routed partition of run 16. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The partition is **signed off** (run 16). The top gave SIGNOFF PASS (run 20, 29 checks), but the design is **not
signed off** as a whole, because the project's technology rule on clock layers is not met at either level and flat
timing misses by 0.4 ps (see What is open). The
outline is fixed at 222.156 x 297.72 um, which the top is built at.

The RTL of record is commit 238658c's: the RTL frozen on 2026-12-20 with one change after freeze, the de-embedders'
input registers. The main line now carries a second change after freeze, for the failing bench run `old_sets`: a
fade lane that was still reading a set of the old source in the cycle of a commit read that word from the new
source's ring (`rtl/fade_lane.sv`). Neither level has been built on that RTL yet, so the layouts and figures below
are of the RTL before the fix.

The partition of record is run 16, with the M6 straps at 5.13 um: `signoff run --record` gave SIGNOFF PASS with 28
checks passed, with setup +18.8 ps at SS (the output budget at `stat_overflow[3]`), hold +7.9 ps at FF, worst slew
0.236 ns, 0.250% of static IR drop, and DRC and LVS passing; a second signoff run on the checkout of commit a3110fa gave the same
figures. Its hand-off views are built and read back (`make handoff-part`,
manifest in `runs/16-partition-handoff.rst`).

The top of record is run 20: run 19's detailed route (flow of commit 54c278f, on run 16's final views) with its ECO
stage repeated with the flow of commit 6a7639f. That ECO renamed a net that had an instance's name (run 19's netlist
did not read back), lengthened the M7 supply straps whose end cut had 4 nm of M7 (7 DRC errors in run 19), and
repaired hold at the partitions' inputs with 12 ps more uncertainty there, because the partition's views carry no
derate on its own paths (run 19 missed by 6.1 ps in flat timing). `signoff run --record` then passed 24 checks and
failed only on pending rows whose misses were gone: setup +14.6 ps at SS, hold +5.1 ps at FF, 1.95% static IR drop,
136.3 mW on the workload, DRC and LVS passing. A second run, after the rows were removed and the partition was
signed off again on the same checkout, gave SIGNOFF PASS with 29 checks, levels included
(`runs/20-top-eco-names-straps.rst`). Detailed routing took 190 minutes and the ECO's router 93, so item 10's target
of about three hours for routing, ECO and signoff is not met.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +18.8 ps at SS (`signoff`), +25.6 ps in the flow's own extraction | run 16 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +7.9 ps worst at FF (`signoff`), +9.3 ps in the flow | run 16 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | met in `signoff`: setup +14.6 ps at SS, hold +5.1 ps at FF, in both modes. Flat in sta (own script): setup +14.6 ps, hold +4.6 ps across the partition boundaries, and -0.4 ps at FF at 2 hclk endpoints from `ahb_hwdata[6]` into the register file, not met | run 20 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 18.1% partition, routed; 16.8% top, routed; 17.8% over the whole block | run 16, run 20 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 297.72 um, 1.340 (66,141 um2, the locked die area) | run 20 |
| Partition start utilization | 56% | 55.6% (135.972 x 68.58 um core), 64.6% routed; die 9,995 um2 against 9,996 | run 16 |
| Channels between partitions | at most 10 um | 1.944 um | run 20 |
| Technology rules | 0 violations each | padding 0 and kept-free M7 tracks 0 at both levels; clock layers not met: 662 wires off M5/M6 over the 0.2 um of a pin drop in the partition, 2,035 off M6/M7 at the top | run 16, run 20 |
| Static IR drop | 0.5% partition, 2.5% top | met: 0.250% in the partition (27.95 mW on the workload), 1.95% at the top from the assumed bumps (136.3 mW) | run 16, run 20 |
| DRC and LVS | no error beyond a stock block's | met at both levels | run 16, run 20 |
| Cells | about 26,000 per partition, 15,000 top | 29,656 and 34,138 after synthesis; 33,185 standard cells in the routed partition, 41,216 in the routed top, 173,956 over the block | runs 06, 16 and 20 |

Layout figures come from the runs named, which are described in `runs/`: run 10 is the top on run 07's partition
views (flow of commit 077539c to global routing, 5f03305 for detailed routing, fe22290 for fill and GDS), run 12 the
top on commit 60021f1 to global routing, run 16 the partition on commit 68a6a10, run 17 the top on commit 68a6a10
run 18 the top on commit 238658c, run 19 the top on that RTL with the flow of commit 54c278f, and run 20 run 19's
route with the ECO stage of commit 6a7639f. Bench, coverage and mutant figures come from `signoff run --only
lock,design,bench,mutants,coverage` on three cores at each level for commit 238658c's RTL, not from CI: all seven
bench runs pass at both levels; at the top 30 of 30 mutants over all modules and 19 of 20 in control logic are
caught, in the partition 28 of 30 and 20 of 20; line and branch coverage are 99.7% and 99.6% from the top's bench
and 99.5% and 99.3% from the partition's, with no exclusion. On the fade-lane fix, the same run gave all eight bench
runs passing at both levels, 30 of 30 and 19 of 20 mutants at the top and 28 of 30 and 20 of 20 in the partition,
with the same coverage.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; the partition, from synthesis to signoff and
its hand-off views; the project's own checks (floorplan and scan check, technology-rule report, scan shift
simulation, four-state simulation, flat timing, target report, GDS merge-log check, clock-gate case in sta, hand-off
read-back, pin map, clock insertion across the hierarchy), each shown to fail on bad inputs; `make signoff`.

What is open:

- The technology rule on clock layers, at both levels: 662 wires off M5/M6 over 0.2 um in run 16's partition and
  2,035 off M6/M7 in run 20's top (627 of its 671 trunk nets; 1,615 of the pieces centred within 0.5 um of a pin
  of their net). In the partition, 88 of the nets run from a clock gate to the one buffer that the tree builder puts
  beside it and get no M5/M6 wire at all; on the longer nets the pieces sit at the pins. Routed alone on an empty
  partition, the clock trunks still leave 639 pieces, so congestion and routing order are not the cause: the global
  router gives each pin's global-route cell (0.57 um) guides on M1 to M5, and the detailed router climbs from the
  pin wherever that cell's tracks suit it. Guides cut down to the pins are refused by the detailed router
  (DRT-0229). What is left is to build the drops outside the detailed router, or to route these nets on smaller
  global-route cells (see run 16's record); neither is built, so the design is not signed off.
- Flat timing of run 20 (own script, sta): hold -0.4 ps at FF in func mode at two `hclk` endpoints, from
  `ahb_hwdata[6]` into the register file, where signoff's own extraction gives the top +5.1 ps. Everything else
  passes in both modes at both corners, the partition boundaries included (+4.6 ps of hold, +16.9 ps of setup).
- Routing time: the top's detailed route took 190 minutes and the ECO's router 93 (a full pass over the die for
  311 nets), against about three hours for routing, ECO and signoff together. The router's first three passes are
  spent on M2 and M3 over the standard-cell area, which is not located further.
- The fade-lane fix after freeze (`rtl/fade_lane.sv`, for the bench run `old_sets`) is in the main line but in no
  layout yet: both levels must be built again from synthesis, which also brings the tree stage's net names and the
  grid's 20-cut M7-M8 arrays that run 20's ECO stage had to repair.
- Release 1.0 is not made. `signoff run --release` passes at the partition (29 checks, on run 16); at the top it
  would fail on the open clock-layer rule. A `make signoff` from a fresh clone rebuilds the partition (about 2 hours
  on eight threads), then the top (about 6 hours, 4.7 of them in detailed routing and the ECO) and both signoff runs,
  which is longer than the eight hours that a session on this machine allows, so it has not been run.

Known weaknesses of the bench and checks: the bench's lines are 30 to 50 times shorter than real ones, so the eight
runs that CI runs keep audio away from the switching windows, but for the inputs that the offset run splices. The
line run, with the 1125-line format's lines of 15,741 cycles, carries audio of four groups on every switching line,
but at about 16 s it does not fit the 40 s that signoff asks of all runs together, so only `make bench-long` and
`make signoff` run it. The eight runs took 41 s (top) and 46 s (partition) in signoff's bench on a machine with a load
of 11 to 15 from routing runs, and signoff notes that this slows its mutants and gate-level
runs. In the short lines a cut packet's checksum lands on the next EAV when the new source leads by more than eight
words of a sub-stream, so the switching line's packet ends nine words before the line, which keeps it in the active
part for splices within 32 words, as in a real line. CI runs signoff's mutants at both levels through
`make ci-function`, in signoff's own draw (30 over all modules and 20 in control logic, with no seed or kept module in
`signoff/`), and three of that draw survive. At the top, `waiting_copy` stuck at 0 in a fade lane shows only when a
commit comes while the lane still works on a set of its old source and a second complete set waits behind it. Reaching it
needs the lane to hold one unfaded set of four reads for at least about 135 cycles: the second set's checksum comes
at least 124 cycles after the first's, and the model takes the commit as ordered only 48 cycles after a packet.
About 40 directed variants (other outputs fading or not, packet orders, input lags, write bursts) held a set for at
most 103 cycles, because under full load a lane gets about one read in six of its partition's, so every lane had
taken the waiting set before the commit came. The survivor stays listed; the run `old_sets`, written while trying,
found the commit-cycle read fault of the fade lane instead. In the partition, a stuck bit of the lane arbiter's round robin changes only which lane's read is granted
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
    make bench                 # the bench's eight runs on the RTL with Verilator, as the signoff bench runs them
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
file with its run, commit and SHA-256. `make handoff-top` builds the top's set with its own abstract and Liberty;
it has not yet been run on run 20's database. `tests/handoff.sh` shows each read-back check failing on a broken view.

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
