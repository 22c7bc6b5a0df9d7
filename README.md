# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top and partition of run 29. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The design is **not signed off**. Commit d063c65 mends four faults of the RTL that are seen at the ports: the
order of the ST 299 ECC words (the de-embedder dropped every packet of a source that follows the standard), a fade
whose step a later commit changed, a window opening inside an open one that cut the merged window short, and an old
sample older than the stamps' 1,024-unit wrap that was faded in as recent. Each has a directed bench run that
fails on the RTL before the mend (`ecc_order`, `fade_step`, `window_merge`, `old_age`). The partition and the top
are laid out again on that RTL in run 29, a `make signoff` in a fresh clone with an empty build folder and an empty
HOME (`runs/29-rtl-mends-make-signoff.rst`).

In run 29 both levels give SIGNOFF PASS in `signoff run --record`: the partition with 27 checks (setup +12.8 ps at
SS, hold +9.1 ps at FF, static IR drop 0.274%, 28.2 mW) and the top with 28, levels included (setup +23.3 ps, hold
+6.3 ps, clock pin slew 44.6 ps at TT against 60 ps, static IR drop 2.05% from the assumed bumps, 137.6 mW), DRC and
LVS passing at both. The partition's ECO round showed two faults of the ECO stage, mended in commits c881933 and
853e8bd (a pin swap left the swapped nets' old wires in place, and the swap's estimate on the extracted parasitics
was false). The design is still not signed off, because two of the project's own checks fail on run 29: the
technology-rule report on the specification's rule on clock layers at both levels (656 and 1,954 clock wires off the
clock layers, see What is open), and flat timing in func mode at SS, which misses setup by 8.4 ps on an input-port
path from `scan_in[2]` into a partition's scan chain and by 0.5 ps at `in_data[296]`. Scan shift, the four-state
simulation, the target reports, the clock insertion measurement and the long bench run pass.

The outline is fixed at 222.156 x 297.72 um, which the top is built at. The RTL carries three changes after freeze:
the fade lane's read of the old source in the cycle of a commit (commit 5298938, for the bench run `old_sets`), and
the four mends of commit d063c65.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +12.8 ps at SS (`signoff`), +12.8 ps in the flow's own extraction | run 29 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +9.1 ps worst at FF (`signoff`), +12.7 ps in the flow | run 29 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | met in `signoff`: setup +23.3 ps at SS, hold +6.3 ps at FF, in both modes. Flat in sta (own script, both netlists): func at SS missed, -8.4 ps from `scan_in[2]` into `u_part1`'s scan chain and -0.5 ps at `in_data[296]`; hold +1.7 ps at FF; shift mode met | run 29 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 18.1% partition, routed; 17.1% top, routed | run 29 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 297.72 um, 1.340 (66,141 um2, the locked die area) | run 29 |
| Partition start utilization | 56% | 55.8% on the RTL before the mends (135.972 x 69.12 um core, 9,398.4 um2); 65% routed in run 29; die 9,995 um2 against 9,996 | run 25, run 29 |
| Channels between partitions | at most 10 um | 1.944 um | runs 26 and 29 (one floorplan) |
| Technology rules | 0 violations each | padding 0 and kept-free M7 tracks 0 at both levels; clock layers not met: 656 wires off M5/M6 over the 0.2 um of a pin drop in the partition, 1,954 off M6/M7 at the top | run 29 |
| Static IR drop | 0.5% partition, 2.5% top | partition met: 0.274% on VSS, 0.254% on VDD (28.2 mW on the workload); top met: 2.05% on VDD, 1.75% on VSS from the assumed bumps (137.6 mW) | run 29 |
| DRC and LVS | no error beyond a stock block's | met at both levels | run 29 |
| Cells | about 26,000 per partition, 15,000 top | partition 30,378 after synthesis and 33,814 standard cells routed; top 33,993 after synthesis | run 29 |

Layout figures come from the runs named, which are described in `runs/`: run 10 is the top on run 07's partition
views (flow of commit 077539c to global routing, 5f03305 for detailed routing, fe22290 for fill and GDS), run 12 the
top on commit 60021f1 to global routing, run 16 the partition on commit 68a6a10, run 17 the top on commit 68a6a10
run 18 the top on commit 238658c, run 19 the top on that RTL with the flow of commit 54c278f, run 20 run 19's
route with the ECO stage of commit 6a7639f, runs 21, 22 and 25 the partition on the fade-lane fix (commits 0b365e4,
d494980 and f60dd27), run 23 the top on it (commit 0b365e4, through detailed routing), and runs 24 and 26 run 23's
route through the ECO stage against the views of runs 22 and 25 (commits 5b9b852 and f60dd27). Bench, coverage and mutant figures
come from run 29's `signoff run --record` at both levels, not from CI. All twelve bench runs pass at both levels; at the top 30 of 30 mutants over all modules and 19 of 20 in control logic are
caught, in the partition 28 of 30 and 20 of 20; line and branch coverage are 99.7% and 99.6% from the top's bench
and 99.5% and 99.3% from the partition's, with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; both levels on the mended RTL from
synthesis to `signoff`'s SIGNOFF PASS in one `make signoff` from a clean checkout (run 29); the
project's own checks (floorplan and scan check, technology-rule report, scan shift simulation, four-state
simulation, flat timing, target report, GDS merge-log check, clock-gate case in sta, hand-off read-back, pin map,
clock insertion across the hierarchy), each shown to fail on bad inputs; `make signoff`.

What is open:

- Flat timing across the hierarchy in func mode at SS (own script, run 29): setup -8.4 ps from `scan_in[2]` to the
  scan input of `u_part1/g_output[0].u_output/u_crc.g_bank[0].bank[34]`, through six hold buffers that the top's ECO
  round added against hold at `u_part1/scan_in[0]`, and -0.5 ps at `in_data[296]`. The script puts these input-port
  paths' external delay on a reference clock pin at 587.5 ps, an SRAM clock pin of `u_part1`, where signoff counts
  the port budgets from a mean core_clk arrival of 457.3 ps and passes them. The flat session's `at_mean_arrival` averages over the registers of both levels, and the
  partitions' registers sit later in the tree (mean 548.7 ps against the top's 491.3 ps at SS in the flow's figures),
  which would account for part of the 130 ps; the rest is not traced. Run 26 passed this check on the RTL before the mends.
- Run 28's top missed the clock slew limit at TT on a leaf net below one audio queue entry's clock gate. The top's
  tree now splits leaf nets whose registers spread over more than 35 um, and the ECO stage upsizes the driver of any
  clock pin over 55 ps at SS (commit e9729e3); run 29's top reads 44.6 ps at most at TT.
- The technology rule on clock layers, at both levels: 656 wires off M5/M6 over 0.2 um in run 29's partition (710
  in run 25, 662 in run 16) and 1,954 off M6/M7 in run 29's top (2,031 in run 26) (run 20: 2,035 on 627 of its 671 trunk nets; 1,615 of the pieces
  centred within 0.5 um of a pin of their net). In run 25's partition, 661 of the 710 pieces are centred within 0.6 um
  of a pin of their net (562 of them 0.2 to 0.6 um long) and 49 lie farther (131 um of them on M4), where the global
  router gave the net guides on M3 and M4 (`clknet_1_1__leaf_core_clk`, with 14.27 um on M3, has 55 of its 119
  guides there). In the partition, 88 of the nets run from a clock gate to the one
  buffer that the tree builder puts beside it and get no M5/M6 wire at all; on the longer nets the pieces sit at the
  pins. Routed alone on an empty partition, the clock trunks still leave 639 pieces, so congestion and routing
  order are not the cause: the global router gives each pin's global-route cell (0.57 um) guides on M1 to M5, and
  the detailed router climbs from the pin wherever that cell's tracks suit it. Guides cut down to the pins are
  refused by the detailed router (DRT-0229), and via stacks built at the pins before it runs are taken for finished
  routing: it left the nets that had them unrouted (run 21's record). Global-route cells are not sized per net in
  this OpenROAD, so no way of making the router drop straight to the pins is left in the flow. This target of the
  specification is not met, at either level; `signoff` does not judge it.
- The top's input hold rests on the ECO stage. Since commit 5bd77a6 the global-route stage reads the constraints after
  its placement estimate, so that `at_mean_arrival` takes its reference register on estimated wires, as the tree
  stage does. Runs 25 and 26 were built before that change. On run 23's tree the two orders take reference registers
  12.3 ps apart at FF, and the old order was the cautious one for input hold, so it does not explain the ECO's
  misses of up to 14 ps at the top's `in_data` registers in runs 24 and 26; a session that reads the routed database
  as the ECO stage does found +5.0 ps there, and that difference is not traced (`runs/27-global-route-constraint-order.rst`).
- Routing time: on twelve threads the top's detailed route took 70.1 minutes in run 29 (run 28: 176.9, run 23:
  156.6), and the partition's 29.1 (run 28: 73.0 on eight threads). An ECO round starts the router again from a full
  pass (run 29's top: 3,052 violations after the first). The ECO stage takes the wires off every net of a cell whose
  pins changed nets, so a cell that only gained a hold buffer before one input loses the wires of all its nets: run
  29's top round rerouted 1,075 nets for 104 hold buffers and 5 upsized drivers.
- The top's hand-off set: its Liberty read-back check fails (see Hand-off), so it has no manifest.
- Release 1.0 is not made, and no release notes are written, since the own checks above fail. Run 29's `make
  signoff` took 3 h 07 min from its last start (4 h 19 min from the first, with two restarts at the partition's ECO
  stage), running independent jobs side by side (`SIGNOFF_JOBS=4`), where run 28 took 8 h 15 min with the jobs one
  after another (`runs/28-release-make-signoff.rst`, `runs/29-rtl-mends-make-signoff.rst`). The hand-off sets below
  are built from runs 25 and 26, on the RTL before the mends; run 29's are not built.

Known weaknesses of the bench and checks: the bench's lines are 30 to 50 times shorter than real ones, so the twelve
runs that CI runs keep audio away from the switching windows, but for the inputs that the offset run splices. The
line run, with the 1125-line format's lines of 15,741 cycles, carries audio of four groups on every switching line,
but at about 16 s it does not fit the 40 s that signoff asks of all runs together, so only `make bench-long` and
`make signoff` run it. The twelve runs took 56 s (top) and 60 s (partition) in signoff's bench on a machine with a
load of 11 to 15 from routing runs, and signoff notes that this slows its mutants and gate-level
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
131,072 cycles after the last set), so no output shows them. The reference model still finds an output's commit
word on its active source's own words, where the RTL counts it in the words that the output takes; the two differ only
when an output arms again in the window in which it has just committed and spliced, which no bench run does. No run
loads a new FADE_STEP in exactly the cycle of the commit that starts a fade, where each output's held step takes the
step that the switch control judged.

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
    make bench                 # the bench's twelve runs on the RTL with Verilator, as the signoff bench runs them
    make bench-long            # the bench's line run at the 1125-line format's line length, also in make signoff
    make part-abstract         # the partition's LEF, from its grid database, which the top can start from
    make part-early-views      # the partition's Liberty at SS and FF from its global route, for the top's early stages
    make part-route part-views # the partition to GDS, with its Liberty at SS, TT and FF
    make top-route             # the top to GDS on the partition's final views (TOP_THREADS=12 by default;
                               # TOP_PARTITION_VIEWS=early starts it from the partition's global routes)
    make signoff               # both levels from a clean checkout, signoff on each, the own checks and the long run

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`. In a fresh clone of commit 2a31745, with the
bench's twelve runs, from an empty build folder and with an empty HOME, on the 15-core development machine at a
lowered priority while the top of run 29 was routed on twelve other threads, it passed in 10.5 minutes.
`make signoff` runs up to `SIGNOFF_JOBS=4` jobs side by side, each layout stage on its own pinned thread count
(`FLOW_THREADS=12` for the partition, `TOP_THREADS=12` for the top).

## Hand-off

`make handoff-part` builds the partition's hand-off set in `build/handoff/xpt_partition/` from its routed results in
`build/xpt_partition/` (run 25, whose manifest is `runs/25-partition-handoff.rst`): GDS, DEF, LEF, Liberty and SPEF
at SS, TT and FF, the netlist with and without physical cells, the SDC of the func and shift modes (the project's
SDC read on the routed database and written out whole by OpenSTA's `write_sdc`), and the scan chains. It then reads
the views back in OpenROAD, Yosys and sta, checks the netlists' and the Liberty's ports against the LEF, and holds
each Liberty arc at the ports to signoff's slack at its corner within 10 ps of the median offset of its kind and
clock, before it writes a manifest of every file with its run, commit and SHA-256. The partition's set passes every
read-back check. `make handoff-top` builds the top's set from run 26 with its own abstract and Liberty; its views
read back in OpenROAD and Yosys, their ports match the LEF and both modes' SDC read cleanly, but the Liberty check
fails, so no manifest is written: on core_clk the setup and hold arcs of 2 to 8 of 384 inputs stand 10 to 17 ps off
their median, on hclk the arcs of 1 to 3 ports per kind stand up to 64 ps off (`ahb_hwdata[0]`, `ahb_hsel`,
`scan_out[8]`, `ahb_hresp`), hclk's clock-to-output offset lies under its clock insertion (185.2 ps against 198.0 to
271.0 ps at SS), and the fast view gives core_clk a minimum insertion above its maximum. Part of it has been
traced in sta on run 26's routed top with signoff's SS extraction. The check takes each input's slack from signoff's
per-endpoint report, which lists a port only where its path is an endpoint's worst. The worst path from
`ahb_hwdata[1]` ends at the enable of the configuration crossing's clock gate with +1,584.9 ps, where the report's
best entry for it reads +1,644.6 ps, which accounts for 59.7 of its 64.1 ps. The scan inputs over 10 ps end at the
partitions' scan pins, where the partitions' own setup and hold arcs take the place of a top register's. The hclk
outputs over 10 ps start on other branches of hclk's tree than most (`scan_out[8]` behind the crossing's clock gate,
292.1 ps of insertion at SS, and `ahb_hresp` behind the register branch's seven delay buffers, 309.6 ps), and the
size of their offsets is not explained. In the fast view, `write_timing_model` counts the partitions' own minimum
insertion into core_clk's `min_clock_tree_path` (258.5 ps, close to the earliest partition clock pin at 150.6 ps plus
the partition view's 107.1 ps) but stops `max_clock_tree_path` at the partitions' clock pins (179.8 ps, the latest
pin's 188.7 ps without the 5% late derate); the integration notes give the insertion measured across the hierarchy
instead. hclk's clock-to-output offset is not traced. The check
stays as it is, and the top's set has no manifest. `tests/handoff.sh` shows each read-back check failing on a broken
view.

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
