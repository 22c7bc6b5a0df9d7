Partition with the M6 straps at 5.13 um, signed off
==================================================

The partition was built again from its grid stage with the flow of commit 68a6a10, on eight threads. The only
change that reaches it is the M6 strap pitch, 5.13 um in place of 5.4 um, which run 14's probe had judged at global
route. Placement, the tree and the hold buffers after it (1,746) are those of run 14, since nothing before the grid
changed and the placer does not see M6. This is the partition of record, and the top's run 17 is built on its
abstract.

Clock trunks off the clock layers
---------------------------------

At 5.4 um a strap pair (0.672 um) drifted through the 0.57 um global-route rows and, where it covered a whole row,
the global router put clock trunks on M4 and M2. At 5.13 um every pair stands at the same place in its rows. The
technology-rule report on the routed database, at the report's bound of 0.2 um for a pin drop and, for comparison,
at the old bound of 1 um:

==========================================  ==========  ==========
Clock wiring off M5/M6 above leaf drivers   Run 14      This run
==========================================  ==========  ==========
longer than 0.2 um                          692         662
longer than 1 um                            71          31
==========================================  ==========  ==========

The report's sample at the 1 um bound names the delay chain that the tree builder puts ahead of the register tree
(``delaynet_1_core_clk``, four M4 wires of 7.7 to 13.5 um), which follows its global-route guides on M4. A probe read
every one of the 662 wires against the pins of its own net:

=====================================  =======  =========  =========
Wire off M5/M6, over 0.2 um            Touches  Within      Farther
                                       a pin    0.5 um
=====================================  =======  =========  =========
M2, horizontal                         36       107        0
M3, vertical                           186      63         0
M4, horizontal                         129      131        10
=====================================  =======  =========  =========

So 652 of the 662 are the router's way into or out of a cell pin, not trunk wiring: a vertical M3 piece of a few
tenths of a micron leaving a buffer's input pin, or an M4 or M2 jog of up to 1.5 um beside it. The first nets that
the probe listed are short trunks from a clock gate to the buffers beside it (the CRC and ANC banks'
``bank_clock``), where the two pins stand less than a micron apart and any route up to M5 and down again needs such
pieces. The rule is not met. What keeps the via stack from going straight up at the pin (neighbouring pins, rails or
other nets' wires) was not traced in this run.

A later probe on the same routed database (session of commit 54c278f) grouped the 260 clock nets above the leaf
drivers by the span of their pins. Only 15 have no piece off M5/M6 over 0.2 um:

==================  ====  =================  ============================  ===========
Span of the pins    Nets  Nets with a piece  Of those, with no M5/M6 wire  Pieces over
                          over 0.2 um                                      0.2 um
==================  ====  =================  ============================  ===========
under 1 um          77    77                 76                            132
1 to 3 um           25    23                 13                            61
3 to 10 um          61    53                 0                             119
10 um and more      97    92                 0                             350
==================  ====  =================  ============================  ===========

So two causes stand behind the count. Of the 102 nets whose pins span under 3 um, 88 run from a clock gate to the
one BUFx12f that the tree builder puts beside it as the root of the gated branch. They lie within one or two
global-route cells and get no guide on M5/M6, so the detailed
router connects them on M2 to M4 (193 pieces). On the longer nets the trunk is on M5/M6 and the pieces sit at the
pins (469), where the router takes the via stack up over a jog. The first needs those buffers placed at their sinks'
centre, or the gate driving its leaf buffers directly; the second needs the pins' access points traced, which this
probe did not do.

Two further probes on this run's global-route database (session of commit 6a7639f) tested what the router does at
the pins. In the first, every net but the 260 clock trunks was disconnected from its pins and had its guides
removed, and the trunks were routed in detail alone, on four threads (24 minutes, 0 violations). With nothing else
routed, the clock-layer count was 639 pieces on 237 nets, against 662 on 245 in the full route. Congestion and the
order in which the router takes the nets are therefore not the cause.

The guides show where the pieces come from. The global router gives each pin's global-route cell (0.57 um square)
a guide on every layer from M1 to M5, and the trunk's guides on M6 and M5 start from that cell. Inside it the
detailed router is free to run on M2 to M4, and it leaves the pin sideways and climbs where the cell's tracks suit
it: in the sample of ``clknet_leaf_16_core_clk`` the clock gate's pin lies at x 80.04 to 80.58 um, its cell at
80.37 to 80.94 um, and the route leaves it over 0.96 um of M4. The power straps are not the cause either: 22% of
the pieces sit at a pin under an M5 strap and 26% under an M6 strap, against 20% and 23% of all trunk pins.

The second probe cut the trunks' guides below M5 down to each pin's box and 0.06 um around it, so that only a
straight stack would fit. The detailed router refused such guides (``DRT-0229 genGuides_split split_indices is
empty on M5``) and reported the short gate-to-buffer nets, which had no guide on M5 or M6 left, as unconnected
(``DRT-0218``). It takes guides in whole global-route cells. A straight drop therefore needs either a route of the
drops outside the detailed router (each trunk pin given a via stack from M1 to M5 at an access point before the
router runs, and held), or global-route cells no larger than a pin's surroundings for these nets. Neither is built.

Detailed route and signoff
--------------------------

Detailed routing took 82 minutes to no violation (run 14: 80), and the ECO stage found nothing to repair. The full
``signoff run --record`` gave::

    SIGNOFF PASS xpt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===============================  ====================  ====================
Figure (``signoff``)             Run 14                This run
===============================  ====================  ====================
setup at SS                      +27.1 ps              +18.8 ps
hold at FF                       +7.0 ps               +7.9 ps
worst slew                       0.248 ns              0.236 ns
static IR drop                   0.262%                0.250%
clock slew / port skew           23.3 / 20.5 ps        24.4 / 19.1 ps
power on the workload            27.9 mW               28.0 mW
===============================  ====================  ====================

The worst setup path is now the output budget at ``stat_overflow[3]`` (+18.8 ps); the worst internal path is
+22.6 ps. The flow's own extraction gave +25.6 ps and +9.3 ps after the ECO stage.

A later ``signoff run signoff/xpt_partition.toml --release`` on the same build (commit 8a76cbc, with the top's
detailed route on twelve of the machine's fifteen cores) gave the same figures and passed the release bars::

    SIGNOFF PASS xpt_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check compared the run with this run's recorded figures (19 of 19 items).

.. image:: xpt_partition_route.png
   :width: 640
