# Muhabura-XPT

Muhabura-XPT is the clean-switch crosspoint core of a 16x16 12G-SDI router in ASAP7 at 1.0625 GHz. Each of its
sixteen outputs takes one of sixteen deserialized 12G-SDI inputs, changes source only on its standard's switching
line, rewrites line numbers, line CRCs and ANC checksums, and crossfades the embedded audio of two groups across a
switch. It is built as a top level and four identical hardened partitions, with an AHB-Lite register port on its
own 250 MHz clock.

<img src="runs/muhabura_xpt_route.png" alt="Routed top" width="360"> <img src="runs/xpt_partition_route.png" alt="Routed partition" width="480">

The pictures are the routed top and partition of run 30. At the top, the four partitions are
stacked along the east side, and the west column holds the two audio SRAMs and the top's own logic. In the
partition, the four FIFO macros sit in a row against the north edge, the stream enters on the west edge and leaves
on the east edge.

## Status

The design is **not signed off**: one target of the specification, the technology rule on clock layers, is not met
at either level, and the top's hand-off Liberty check fails (see What is open). The layout of record is run 30
(`runs/30-make-signoff-flat-reference.rst`), a `make signoff` at commit 7326182 in a fresh clone with an empty
build folder and an empty HOME, which built both levels from synthesis on the RTL with the four mends of commit
d063c65 (the order of the ST 299 ECC words, a fade's step held against a later commit, a window opening inside an
open one, an old sample older than the stamps' 1,024-unit wrap).

In run 30 both levels give SIGNOFF PASS in `signoff run --record`: the partition with 27 checks (setup +12.8 ps at
SS, hold +9.1 ps at FF, static IR drop 0.274%, 28.2 mW) and the top with 28, levels included (setup +23.3 ps, hold
+6.3 ps, clock pin slew 44.6 ps at TT against 60 ps, static IR drop 2.05% from the assumed bumps, 137.6 mW), DRC and
LVS passing at both. The project's own checks on the layout pass but one: flat timing across the hierarchy in both modes at SS and
FF, scan shift through all chains, the four-state simulation, the target reports, the clock insertion measurement
and the bench's long run. The technology-rule report fails on the clock-layer rule (656 clock wires off the clock
layers in the partition, 1,954 at the top). The partition's hand-off set passes its read-back checks and has its
manifest; the top's set fails its Liberty check (see Hand-off).

The outline is fixed at 222.156 x 297.72 um, which the top is built at. The RTL carries three changes after freeze:
the fade lane's read of the old source in the cycle of a commit (commit 5298938, for the bench run `old_sets`), and
the four mends of commit d063c65.

| Target (block implementation specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition | 941 ps at SS, 5% OCV | met: +12.8 ps at SS (`signoff`), +12.8 ps in the flow's own extraction | run 30 |
| Hold, partition | 8 ps uncertainty, at SS and FF | met: +9.1 ps worst at FF (`signoff`), +12.7 ps in the flow | run 30 |
| Core clock and hold, top | as above, and hclk at 4.0 ns | met in `signoff`: setup +23.3 ps at SS, hold +6.3 ps at FF, in both modes. Flat in sta (own script, both netlists): setup +12.8 ps at SS, hold +1.7 ps at FF in func mode; shift mode met | run 30 |
| Route latency | fixed, equal on all 256 routes, at most 10 cycles | 8 cycles on every route (min = max) | bench workload run |
| Throughput | 0.56 words per cycle, no word lost | 0.5625 words per cycle per output, 0 lost (40,010 cycles) | bench workload run |
| SLVT share | at most 28% of instances | 18.1% partition, routed; 17.1% top, routed | run 30 |
| Outline aspect | 1.2 to 1.4 | 222.156 x 297.72 um, 1.340 (66,141 um2, the locked die area) | run 30 |
| Partition start utilization | 56% | 55.7% (135.972 x 69.66 um core); 64.6% routed; die 9,995 um2 against 9,996 | run 30 |
| Channels between partitions | at most 10 um | 1.944 um | run 30 |
| Technology rules | 0 violations each | padding 0 and kept-free M7 tracks 0 at both levels; clock layers not met: 656 wires off M5/M6 over the 0.2 um of a pin drop in the partition, 1,954 off M6/M7 at the top | run 30 |
| Static IR drop | 0.5% partition, 2.5% top | partition met: 0.274% on VSS, 0.254% on VDD (28.2 mW on the workload); top met: 2.05% on VDD, 1.75% on VSS from the assumed bumps (137.6 mW) | run 30 |
| DRC and LVS | no error beyond a stock block's | met at both levels | run 30 |
| Cells | about 26,000 per partition, 15,000 top | partition 30,378 after synthesis and 33,814 standard cells routed; top 33,993 after synthesis and 41,222 routed | run 30 |

Layout figures come from run 30, described in `runs/30-make-signoff-flat-reference.rst`; the run table
(`runs/runs.rst`) lists the earlier runs and their records. Bench, coverage and mutant figures come from run 30's
`signoff run --record` at both levels, not from CI. All twelve bench runs pass at both levels; at the top 30 of 30
mutants over all modules and 19 of 20 in control logic are caught, in the partition 28 of 30 and 20 of 20; line and
branch coverage are 99.7% and 99.6% from the top's bench and 99.5% and 99.3% from the partition's, with no exclusion.

What is closed: the interface specification and the RTL of both levels, with the four cases of the second review
of the plan tested (findings 13 to 16 of the design review, two of them fixed); the reference model and the bench;
coverage in CI; the constraints of both modes with their port budgets; both levels from synthesis to `signoff`'s
SIGNOFF PASS in one `make signoff` from a clean checkout (run 30); flat timing across the hierarchy in both modes at
SS and FF; the partition's hand-off set with its manifest; the project's own checks (floorplan and scan check,
technology-rule report, scan shift simulation, four-state simulation, flat timing, target report, GDS merge-log
check, clock-gate case in sta, hand-off read-back, pin map, port slack tables, clock insertion across the
hierarchy), each shown to fail on bad inputs.

What is open:

- The technology rule on clock layers, at both levels: 656 wires off M5/M6 over 0.2 um in run 30's partition and
  1,954 off M6/M7 in run 30's top. In the partition, most pieces are centred within 0.6 um of a pin of their net,
  and the rest lie where the global router gave the net guides on M3 and M4; 88 of the nets run from a clock gate to
  the one buffer that the tree builder puts beside it and get no M5/M6 wire at all. Routed alone on an empty
  partition, the clock trunks still leave 639 pieces, so congestion and routing order are not the cause: the global
  router gives each pin's global-route cell (0.57 um) guides on M1 to M5, and the detailed router climbs from the pin
  wherever that cell's tracks suit it. Guides cut down to the pins are refused by the detailed router (DRT-0229), and
  via stacks built at the pins before it runs are taken for finished routing: it left the nets that had them
  unrouted (run 21's record). Global-route cells are not sized per net in this OpenROAD, so no way of making the
  router drop straight to the pins is left in the flow. This target of the specification is not met, at either
  level; `signoff` does not judge it.
- The top's hand-off set: its Liberty read-back check fails (see Hand-off), so it has no manifest.
- The partition's timing views carry no on-chip variation, because `write_timing_model` ignores
  `set_timing_derate`. The top's signoff derates their clock-to-output arcs like any cell's delay, but not their
  setup and hold arcs, so it times the paths into the partitions without the derate of their part inside. On run
  30's worst hold path across a boundary (from `u_config_crossing/shadow_fade_step[111]` into `u_part1`) the top's
  signoff reads +16.2 ps at FF and flat timing +1.7 ps. Flat timing is the check of record for those paths.
- The partitions' registers are clocked 46.6 to 76.4 ps later than the top's at SS and 25.2 to 48.9 ps at FF (means,
  `make clock-insertion` on run 30), where the tree stage aims to bring them to the top's mean. The slow view's
  insertion figure that the tree stage uses (206.8 ps) lies 26.3 ps under the partition's mean register arrival from
  its clock pin (233.1 ps), part of it the missing derate; the rest, 20 to 50 ps, is not traced. Flat timing, which sees these arrivals, passes.
- The top's input hold rests on the ECO stage (run 30's top round: 104 hold buffers). The ECO stage takes the wires
  off every net of a cell whose pins changed nets, so a cell that only gained a hold buffer before one input loses
  the wires of all its nets, and each round starts the router again from a full pass.
- Release 1.0 is not made, and no release notes are written, since the clock-layer rule is not met.

Known weaknesses of the bench and checks: the bench's lines are 30 to 50 times shorter than real ones, so the twelve
runs that CI runs keep audio away from the switching windows, but for the inputs that the offset run splices. The
line run, with the 1125-line format's lines of 15,741 cycles, carries audio of four groups on every switching line,
but at about 16 s it does not fit the 40 s that signoff asks of all runs together, so only `make bench-long` and
`make signoff` run it. The twelve runs took 53 s (top) and 58 s (partition) in run 30's signoff bench on a machine
loaded by routing runs, and signoff notes that this slows its mutants and gate-level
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
    make handoff               # both levels' hand-off sets from the routed results, with their read-back checks
    make port-slack            # the integration notes' port slack tables from each level's signoff timing check

`build/` is a link to a folder under `/var/cache` on the development machine. Every result is rebuilt from the
committed files. CI calls `.ci/run`, which runs `make -j3 test`. In a fresh clone of commit 161e61b, from an empty build folder and
with an empty HOME, on the 15-core development machine with no other run beside it, it passed in 11.0 minutes (19.8
minutes for commit b21a844 at a lowered priority while run 30's partition was routed on twelve other threads).
`make signoff` runs up to `SIGNOFF_JOBS=4` jobs side by side, each layout stage on its own pinned thread count
(`FLOW_THREADS=12` for the partition, `TOP_THREADS=12` for the top).

## Hand-off

`make handoff-part` builds the partition's hand-off set in `build/handoff/xpt_partition/` from its routed results in
`build/xpt_partition/`: GDS, DEF, LEF, Liberty and SPEF at SS, TT and FF, the netlist with and without physical
cells, the SDC of the func and shift modes (the project's SDC read on the routed database and written out whole by
OpenSTA's `write_sdc`), and the scan chains. It then reads the views back in OpenROAD, Yosys and sta, checks the
netlists' and the Liberty's ports against the LEF, and holds each Liberty arc at the ports to signoff's slack at its
corner within 10 ps of the median offset of its kind and clock, before it writes a manifest of every file with its
run, commit and SHA-256. The clock-to-output arcs are derated by signoff's late derate before that comparison,
because `write_timing_model` writes no derate and a timer that reads the view derates them. The partition's set of
run 30 passes every read-back check (largest Liberty deviation 7.4 ps, at SS), and its manifest is
`runs/30-partition-handoff.rst`.

`make handoff-top` builds the top's set from run 30 with its own abstract and Liberty. Its views read back in
OpenROAD and Yosys, their ports match the LEF and both modes' SDC read cleanly, but the Liberty check fails, so no
manifest is written: on hclk the setup arcs of `ahb_hwdata[1]` and `ahb_hsel` stand up to 54 ps off their median
at each corner, and each view's core_clk insertion range is inverted (at SS 357.8 ps at least and 310.5 ps at most)
and does not hold the clock-to-output offset (445.4 ps at SS). The check takes each input's slack from signoff's
per-endpoint report, which lists a port only where its path is an endpoint's worst; on run 26's top the worst path
from `ahb_hwdata[1]` ended at the enable of the configuration crossing's clock gate 59.7 ps short of the report's
best entry for it. `write_timing_model` counts the partitions' own minimum insertion into core_clk's
`min_clock_tree_path` but stops `max_clock_tree_path` at the partitions' clock pins, so the view's range is not the
block's; the integration notes give the insertion measured across the hierarchy instead. `ahb_hsel`'s offset is not
traced. The check stays as it is, and the top's set has no manifest. `tests/handoff.sh` shows each read-back check
failing on a broken view.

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
