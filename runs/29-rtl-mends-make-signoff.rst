Four RTL mends through make signoff
===================================

Run 29 is ``make signoff`` in a fresh clone with an empty build folder and an empty HOME, on the RTL of commit
d063c65, which mends four faults seen at the ports: the order of the ST 299 ECC words in the de-embedder and the
re-embedder, the step of a fade that a later commit changed, a window opening inside an open one that cut the merged
window short, and an old sample older than the stamps' 1,024-unit wrap that was faded in as recent. The fade lane
(the partition) gains a held step for each output and a 3-bit age count for each lane's two records (113 flops),
and the switch generator (the top) keeps the later end of two windows (68 flops). Both levels are built again from
synthesis, the partition on 12 threads and the top on 12, with independent jobs side by side (``make -j4``).

The clone followed the main line to commit e9729e3 while it ran. Between d063c65 and c07897a only the bench, the
design files' bench lists and the documents changed, before any stage read them. Commits c881933 and 853e8bd
changed the ECO stage, and the run was stopped and started again at the partition's ECO each time, from the same
detailed route. Commit e9729e3 added the clock slew repair to the ECO stage while the top was in detailed routing,
before its ECO stage read the script; on the partition it finds no clock pin over its limit (36.5 ps at most at SS),
so the partition's ECO round would be the same.

ECO stage
---------

The partition's detailed route ended at 0 violations in 29.1 minutes, and its ECO stage found setup at -11.1 ps on
output 3's ``stream_data[9]`` and ``stream_data[1]`` (a 17-load buffer after ``stream_sub[1]``, then a chain of wire
buffers). ``repair_timing`` mended them on its estimate by swapping the inputs of two cells::

    [INFO RSZ-0043] Swapped pins on 2 instances.
    ECO: 0 nets touched, 0 routed nets to route again

The stage compared each cell's master, location and orientation only, so it kept the old wires, which then ended on
the pins that the nets had left. It now keeps each signal pin with its net and routes again the nets of a cell
whose pins changed (c881933). In that round the router rerouted 3 nets, and the extracted routes read -7.1 ps: the
parasitics read from the route stage's SPEF name each net's pins, so after a swap both nets are timed on the other
pin's wires, and the estimate of +13.7 ps was false. The ECO's setup repair now swaps no pins (853e8bd). It then
cloned one gate, touched 27 nets, rerouted 22 to 0 violations, and read setup +12.8 ps and hold +12.7 ps on the
extracted routes.

Partition
---------

=============================  ====================  ====================
Figure                         Run 28                This run
=============================  ====================  ====================
cells after synthesis          30,245                30,378
global route, setup / hold     +25.7 / +15.1 ps      +3.6 / +15.0 ps
detailed route                 0 violations, 73.0    0 violations, 29.1 min
                               min on 8 threads      on 12 threads
ECO stage                      no round              1 gate cloned, 22 nets rerouted
signoff setup (worst)          +18.6 ps              +12.8 ps
signoff hold at FF             +5.6 ps               +9.1 ps
static IR drop, VSS / VDD      0.250% / 0.252%       0.274% / 0.254%
power on the workload          28.0 mW               28.2 mW
cell area                      4,648 um2             4,718 um2
=============================  ====================  ====================

``signoff run --record`` passed::

    SIGNOFF PASS xpt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The worst setup path runs from ``slot[7]`` to output 3's ``stream_data[9]`` (+12.8 ps), and the worst hold path at
FF from a fade lane's sample register to its FIFO macro's write data (+9.1 ps). Bench, coverage and mutants passed on
the twelve runs, which took 60 s in all on the loaded machine. Two mutants survive, as in run 25: a stuck bit of the
lane arbiter's round robin and an inverted bit in the time-out counter's increment.

Top
---

The top's synthesis ran beside the partition's stages. Its floorplan, technology-rule, grid and scan stages ran at
01:02 UTC in the run that was stopped for commit 853e8bd, on the partition's views from the ECO round with the pin
swaps, and were not run again, because the flow reruns the top's stages up to detailed routing only when the
partition's abstract changes, not its views. From placement on, the top read the partition's final views. The tree
split two clock leaf nets whose registers spread over more than 35 um.

=============================  ====================  ====================
Figure                         Run 28                This run
=============================  ====================  ====================
tree, setup / hold             not recorded          +23.8 / +5.1 ps
global route, setup / hold     +52.0 / +9.7 ps       +38.7 / +5.7 ps
global route                   29.8 min              14.3 min
detailed route                 0 violations, 176.9   0 violations, 70.1 min
                               min
ECO stage, before the round    +57.3 / -5.1 ps,      +22.9 / -20.7 ps, 5 slew
                               4 slew violations     violations, 0 clock pins
                                                     over 55 ps at SS
ECO round                      41 hold buffers       104 hold buffers, 5 drivers
                                                     upsized
=============================  ====================  ====================

The detailed route's passes left 13,408, 2,350, 1,669, 132 and 38 violations, then 34, 2 from the seventh pass to
the twenty-second, and 0. The worst hold miss before the ECO round was at ``u_part1/scan_in[0]`` (-20.7 ps against
the ECO's 5 ps margin), and 95 endpoints were under the margin. The round touched 1,183 nets and rerouted 1,075.
That count is higher than the new cells alone need: since commit c881933 the stage takes every net of a cell whose
pins changed nets, and a cell that only gained a hold buffer before one of its inputs is such a cell, so all its
other nets lose their wires too. Only the pins whose net changed need it, and the stage does not yet tell them
apart.

The router's first attempt stopped after four minutes on a pin without an access point (DRT-1231, the scan enable of
a de-embedder word register), whose net lost its wires too, and the second attempt ended at 0 violations. The
stage took 48.8 minutes and read setup +23.3 ps and hold +2.8 ps against its 5 ps margin. It found no clock pin over
55 ps at SS, so the new clock slew repair did nothing here.

Verdicts
--------

``make signoff`` ended at 04:13 UTC, 3 h 07 min after its last start and 4 h 19 min after the first, with a peak
resident set of 25.9 GB (the top's router). ``signoff run --record`` passed at both levels::

    SIGNOFF PASS xpt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS muhabura_xpt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================  ====================  ====================
Top figure from signoff        Run 28                This run
=============================  ====================  ====================
setup, worst (SS)              +57.5 ps              +23.3 ps
hold, worst (FF)               +4.9 ps               +6.3 ps
clock pin slew at TT           87.1 ps, 3 pins over  44.6 ps, 0 of 7,902 over
static IR drop, VDD / VSS      not recorded          2.05% / 1.75%
power on the workload          136.5 mW              137.6 mW
=============================  ====================  ====================

The worst setup path ends at the enable of a de-embedder's clock gate and the worst hold path at the input register
of ``sdi_in_data[294]``. Bench, coverage, mutants, gate-level simulation, equivalence, DRC and LVS passed at both
levels; the top's mutant survivor is the fade lane's ``waiting_copy``, as before.

``make`` listed one miss, ``make stopped on an error``, for two of the project's own checks:

- The technology-rule report fails at both levels on the clock layers: 656 clock wires off M5/M6 in the partition and
  1,954 off M6/M7 at the top, with padding 0 and kept-free M7 tracks 0.
- Flat timing fails in func mode at SS::

      u_part1/g_output[0].u_output/u_crc.g_bank[0].bank[34]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L) 1387.4 1395.8   -8.4 (VIOLATED)
      in_data[296]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1316.4 1316.9   -0.5 (VIOLATED)

  The first path starts at ``scan_in[2]`` and passes six hold buffers that the top's ECO round added against hold at
  ``u_part1/scan_in[0]``, and a hold buffer inside the partition. Both are input-port paths. The script puts their
  external delay on a reference clock pin at 587.5 ps (an SRAM clock pin of ``u_part1``), where signoff counts the
  port budgets from a mean core_clk arrival of 457.3 ps at SS and passes both. Flat timing passes in func mode at FF
  (hold +1.7 ps) and in shift mode at both corners. The flat session's ``at_mean_arrival`` averages over the registers of both
  levels, whose partition registers sit later in the tree (548.7 ps against the top's 491.3 ps at SS in the flow's
  figures), which would account for part of the 130 ps between the two references; the rest is not traced.

Scan shift (2 and 9 chains), the four-state simulation, both target reports, the clock insertion measurement and the
long bench run ``line`` (11.8 s) passed. The design is therefore not signed off: the technology rule on clock layers
stays pending with its figures, and the flat-timing miss is new and open.
