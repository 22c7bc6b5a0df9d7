Release run of make signoff from a clean checkout
=================================================

Run 28 is ``make signoff`` in a fresh clone of commit 5bd77a6, with an empty build folder and an empty HOME, on the
15-core development machine with the Makefile's thread counts (eight for the partition's stages, twelve for the
top's) and nothing else routing beside it. It started at 03:21 UTC on 2026-12-23. It is the first full build of
both levels with the global-route stage reading the constraints after its placement estimate (run 27).

Partition
---------

The partition was rebuilt from synthesis. Its floorplan, grid, scan and placement databases came out byte-identical
to run 25's, and from the global route on it differs by the new constraint order.

=============================  ====================  ====================
Figure                         Run 25                This run
=============================  ====================  ====================
global route, setup / hold     +27.3 / +15.0 ps      +25.7 / +15.1 ps
detailed route                 0 violations          0 violations, 73.0 min
ECO stage                      12 cells resized      no miss against its margins, no round
signoff setup (worst)          +7.6 ps               +18.6 ps
signoff hold at FF             +9.3 ps               +5.6 ps
static IR drop, VDD / VSS      0.252% / 0.250%       0.252% / 0.250%
power on the workload          28.0 mW               28.0 mW
clock wires off M5/M6          710                   702
=============================  ====================  ====================

From the empty build folder to the partition's final database took 1 h 41 min, and its ``signoff run --record``
about 16 minutes more::

    SIGNOFF PASS xpt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``lock`` check is not applicable in a clone that stands alone, because the locked limits are compared only where
their source folder exists. The worst hold path at FF now lies inside the partition, at a fade lane's flag register
(+5.6 ps). The project's flat timing in func mode at FF, run on this partition with run 26's top in place of this
run's (whose partition pins are the same), read +1.8 ps of hold in all and +5.2 ps across the partition
boundaries, as it did on run 25's partition.

Top
---

The top started at 05:18, on the partition's abstract and final views. Global routing ended with setup +52.0 ps and
hold +9.7 ps (run 23: +26.6 ps and +2.7 ps), and the detailed route started at 06:20.

The detailed route's passes left 12,915, 1,908, 1,407, 171 and 46 violations (run 23: 13,588, 2,072, 1,547, 175 and
34), and it ended with 0 violations and 0 antenna violations after 176.9 minutes (run 23: 156.6). The ECO stage then
found setup +57.3 ps, hold -5.1 ps and 4 slew violations against its margins (run 26: +23.0 ps, -14.0 ps and 10),
inserted 4 buffers for slew and 41 hold buffers (run 26: 126), the worst last at a scan input of the audio buffer's
SRAM write register, and touched 95 nets, 50 of them routed nets to route again. The router restart ended at 0 violations, and the
stage read setup +57.5 ps and hold +5.2 ps.

Verdicts
--------

``make signoff`` ended after 8 h 15 min of wall time with a peak resident set of 25.7 GB (the top's router), and
listed two misses::

    muhabura_xpt: signoff did not pass
    make stopped on an error

``signoff run --record`` at the top passed 27 checks and failed one::

    FAIL  clocks       14 of 16 items passed, 518 s
          fail slew/func/TT: 87.142 ps (at most 60), u_audio_buffer/g_queue[3].u_queue/g_entry[3].address[8]$_DFF_P_/CLK; 3 of 7834 pins over
          fail slew/shift/TT: 87.142 ps (at most 60), u_audio_buffer/g_queue[3].u_queue/g_entry[3].address[8]$_DFF_P_/CLK; 3 of 7834 pins over
    SIGNOFF FAIL muhabura_xpt (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its figures: setup +57.5 ps, hold +4.9 ps, 136.5 mW, levels passing on this run's partition report. Three clock pins
of one audio queue entry's registers see an 87.1 ps clock edge at TT against the 60 ps limit; the cause is not
traced yet. The make stopped on an error because the technology-rule report fails at both levels: 702 clock wires
off M5/M6 in the partition and 1,924 off M6/M7 at the top, padding and kept-free M7 tracks 0. Every other own check
passed: scan shift on both levels (2 and 9 chains), the four-state simulation, flat timing in both modes at SS and
FF, both target reports, and the clock insertion measurement. The long bench run ``line`` passed in 19.0 s.

Partition figures from ``signoff``, as ``signoff run --record`` wrote them to this clone's ``runs/signoff.csv``::

    setup_slack_ns=0.018582 hold_slack_ns=0.005583 power_mw=27.992 cell_area_um2=4647.7 die_area_um2=9995.2
    synth_cells=30245 bench_latency_cycles_min=8 bench_latency_cycles_max=8 bench_words_lost=0

The technology-rule report on the partition's final database, run by hand in the clone, counted::

    cell padding, five or more signal pins              0
    clock wiring off M5/M6 above leaf drivers         702
    wires on kept-free M7 tracks                        0
