Partition with M5 straps at 4.05 um and wider margins
=====================================================

The partition was built from synthesis with the flow of commit 64be920 (and the ECO stage's pass limit of commit
eac345c) on the frozen RTL, eight threads, in an empty build folder: M5 straps 4.05 um apart (2.7 um in run 06), a setup margin of 25 ps and a hold margin of 15 ps
(15 and 10 in run 06), a slew margin of 20% (10%), and the place stage's renaming of nets that bear a port's name.
A first attempt with the same settings, started in an earlier session, was cut off by the end of that session in
the 11th pass of detailed routing; this run repeated it with the same figures at every step that both reached, as
runs at a fixed thread count do.

Flow figures
------------

=========================  ==========  ==============  ============================================
Figure                     Clock tree  Global route    Detailed route
=========================  ==========  ==============  ============================================
setup worst slack at SS    +29.8 ps    +25.9 ps        see below
hold worst slack at FF     +11.4 ps    +15.0 ps        see below
register clock at SS       202-252 ps  223-337 ps      not read
utilization                66%         68%             68%
routing overflow           none        0               not applicable
router violations          none        none            see below
=========================  ==========  ==============  ============================================

Synthesis took 2 minutes, the floorplan to placement 8 minutes, the clock tree 4 minutes and global routing with
its two repair rounds 20 minutes. The clock tree stage inserted 4,338 hold buffers: 2,830 endpoints were under the
15 ps hold margin, most of them by a few picoseconds (TNS -7.3 ns over 2,830 endpoints, worst -32.4 ps at an SRAM's
write-data pin). The global route's first repair round added 203 buffers on 112 nets for slew and 36 hold buffers,
and the second 5 hold buffers. Global-route usage was 54% on M2, 48% on M3, 32% on M4, 19% on M5 and 30% on M6.

As in run 06, the global route put the latest register's clock 85 ps later than the clock tree stage's estimate did
(337 ps against 252 ps at SS). The clock-detour report lists 64 of 782 clock nets whose global routes are longer
than twice their half perimeter plus 20 um, the worst ``clknet_1_0__leaf_core_clk`` with 366.5 um of guides for a
108.9 um half perimeter.

Detailed routing
----------------

Detailed routing started about 20 minutes after the route stage began (pin access took under two minutes). Its
first pass found 14,870 violations, 8,736 of
them on M2 (4,215 end-of-line keep-out, 1,782 to be checked again, 1,524 shorts) and 3,482 on M3. The passes left
these counts::

    pass   0      1      2     3    4    5    6    7    8    9   10  11  12  13  14  15 ...
         14870  3459  3295  707  329  205  186  185  152  150  100  44  43  43   4   3  3 ...

Passes 0 to 3 took 24, 33, 25 and 15 minutes, against 98 minutes for all nine passes of run 06, and pass 14, which
went from 43 to 4, took 18. Passes 15 to 30 held two or three violations (shorts on M2 and M3, a spacing violation on
M3), at half a minute to 7 minutes a pass, and pass 31 reached none. The route stage took 242 minutes, 222 of them in
detailed routing. No antenna violation was left.

The first three passes are where the time goes, and most of their violations are on M2 and M3, which the global route
had filled to 54% and 48% while M5 carried 19%. Run 06, with the denser straps and the smaller hold margin, had the
same first-pass count (14,933) and reached zero at its ninth pass, so the count alone does not tell the two runs
apart; the 4,338 hold buffers of the clock tree stage (run 06's count at that stage was not recorded) are one of the
differences that were not separated.

ECO
---

The routed database, extracted in a session of its own, read setup +7.5 ps and hold +8.1 ps in the flow's timing,
with 46 slew violations and one capacitance violation against the ECO's 5% margins; the registers' clock at SS
spread over 207 to 314 ps. The ECO round resized one cell and put 6 buffers on 20 nets for slew; ``repair_timing``
reported no setup or hold path to repair, although the worst setup slack was under the ECO's 10 ps margin. It took
the wires off 11 routed nets, and its detailed routing then worked over the whole block again, with 950, 453, 436,
83, 41, 41, 2, 2 and 0 violations after its nine passes, which took 60 minutes (the first two about 20 each); the
stage took 82 minutes in all. In the flow's extraction of the new routes, setup was +19.3 ps and hold +8.1 ps, with 25
slew violations left against the ECO's margin. The finish stage then wrote the netlist, DEF and SPEF, and the three
views were written one corner per session; the slow view gives 185 to 299 ps of clock-tree path.

Global-route trials from this run's clock-tree database
--------------------------------------------------------

Two trials ran the route stage from this run's clock-tree database up to the first detailed pass, with per-layer
global-route adjustments of 0.45 on M2, 0.35 on M3, 0.25 on M4 and 0.15 on M5 and M6, in place of 0.25 on every
layer:

===============================  ===============  ===============  ==========================
Figure                           This run         Layers           Layers, 10 ps hold margin
===============================  ===============  ===============  ==========================
hold buffers at the clock tree   4,338            4,338            3,162
setup / hold at global route     +25.9 / +15.0    +25.3 / +15.0    +25.2 / +10.0
register clock at SS             223-337 ps       212-268 ps       230-289 ps
global-route demand on M2        115,078          88,171           89,275
first-pass violations            14,870           10,280           10,434
first pass CPU time              3 h 04 min       2 h 25 min       2 h 17 min
wire length after first pass     257,055 um       238,004 um       236,914 um
===============================  ===============  ===============  ==========================

The first trial ran on four threads and the second on three, so only CPU time compares. The layer adjustments cut
the first pass's violations by 31% and its CPU time by 21%, and narrowed the registers' clock spread at global
route from 114 to 55 ps. The smaller hold margin removed 1,176 hold buffers (two points of
utilization) but left the first pass with as many violations, so the partition keeps its 15 ps margin, which the figures of run 06 (+2.7 ps at signoff with 10 ps)
call for.

Sign-off
--------

``signoff run --record`` gave ``SIGNOFF FAIL``: 18 checks passed, among them placement, grid, macros, routing, DRC,
LVS, crossings, design, bench, coverage, mutants, constraints, exceptions and corners. Five checks failed only because
their rows in ``signoff/pending`` no longer matched anything: structure, equivalence, netlist simulation, power and
slack now pass, so the place stage's renaming of port-named nets cured the loop through ``scan_out[1]``, and the
ECO cured run 06's setup miss. Four stayed open::

    OPEN  electrical   slew/func/SS: 25 pins over; worst .../g_lane[0].u_lane/_1836_/A 0.3734 ns (at most 0.32)
    OPEN  clocks       slew/func/TT: 142.13 ps (at most 60), .../g_lane[0].u_lane/stamp[8]$_DFF_P_/CLK; 2 of 4753
    OPEN  ir           drop/VDD: 0.55929 % (at most 0.5); drop/VSS: 0.64071 %, at clkbuf_1_0__f_core_clk
    OPEN  rtl          registers: 740 of 4730 registers' next states differ from the RTL

Setup is +8.4 ps and hold +4.1 ps at their worst corners, port skew 26.5 ps (61.1 ps in run 06), clock skew
98.9 ps, power 28.1 mW on the workload, cell area 4,865 um\ :sup:`2`, 255,380 um of wire. Of the 740 registers of
the ``rtl`` check, its list of points names 736 fade-lane registers that it could not pair with the netlist's, the
four output pipelines' ``anc_tag`` registers as differing, and three registers and four SRAM inputs as undecided;
run 06 had the same 740, so the loop was not their cause. The drop of 0.56 to 0.64% sits at a clock buffer near the
root of the tree; run 04 read 0.517% with the straps 5.4 um apart. The pending rows of the five passing checks were
removed after this run.

Project's own checks
--------------------

======================  ============================================================================================
Check                   Result
======================  ============================================================================================
technology rules        FAIL: clock wiring off M5/M6 above the leaf drivers 119, padding 0, kept-free M7 tracks 0;
                        2,465 shorter pin-access drops counted apart
scan shift              PASS: 2 chains, 2,376 and 2,377 flops, every flop inverting, no miss
targets report          PASS: SLVT 16.0% of 37,069 cells; utilization 55.6% at the floorplan, 67.2% routed (70.1%
                        with the padding sites); clock at SS 267.0 to 373.2 ps (skew 106.3 ps), at FF 127.1 to
                        201.9 ps (skew 74.9 ps)
======================  ============================================================================================

Next steps drawn from this run:

* The per-layer global-route adjustments of the first trial are now the partition's settings.
* The ECO's ``repair_design`` times with wire-load models rather than the extracted routes (``EST-0027``): a probe
  on this run's routed database counted 46 slew misses with the SPEF read, before and after the incremental global
  route was started and after reading the SPEF again, while ``repair_design`` found 19 and left 25. The slew misses
  after detailed routing need a repair that reads the extracted routes, such as upsizing the drivers of the nets
  that the SPEF shows over the limit.
* The ECO stage's detailed routing is limited to 16 passes. Its first passes over the whole block cost about as
  much as the route stage's later ones, so an ECO that touches a few nets still costs the better part of an hour.
