Partition with straps over the halo rows
========================================

Run 25 is the partition of record. It was built from the grid on commit f60dd27, on eight threads, with the top's
ECO stage (runs 24 and 26) on twelve beside it. The only change against run 22 is the grid: run 22's signoff had
failed static IR on VSS (0.58% against 0.5%) at the root clock buffer ``clkbuf_1_0__f_core_clk``, at the east end of
a row that a FIFO macro's halo shortens. The rows beside a macro already get an M5 strap pair at their ends
(``add_macro_edge_straps``), but the seven rows of the halo band under each macro (y 27.27 to 29.16 um) did not, and
the buffer's VSS rail reached the nearest VSS strap 3.2 um away along the M1/M2 rails.

``add_halo_row_straps`` (``flow/scripts/halo_straps.tcl``) now extends the macro-edge straps over those rows, with
via stacks to the rails, wherever no strap of a supply crosses the halo rows within 2 um of their ends: 7 extensions
and 21 via stacks over the four macros. The extension joins the strap beside the macro, which reaches the M6 straps.
The top's grid database rebuilt with the new grid script is byte-identical to run 23's, and the partition's abstract
is unchanged, so the top was not rebuilt.

The build ran in a second checkout, whose synthesis gave the same netlist apart from the source paths in its
attributes; the floorplan database came out byte-identical to run 22's, so the run starts in effect at the grid.

Layout
------

=============================  ====================  ====================
Figure (flow)                  Run 22                This run
=============================  ====================  ====================
setup / hold after the tree    +27.2 / +11.6 ps      +27.2 / +11.6 ps
setup / hold at global route   +9.5 / +15.2 ps       +27.3 / +15.0 ps
detailed route                 65.3 min, 0           68.0 min, 0 violations
router passes (violations)     11,232, 2,006,        7,601, 1,667, 1,345, 89, 0
                               1,480, 54, 6, 5, 5, 0
ECO round                      12 cells resized      1 cell to a faster Vt; router restart 25.1 min
setup / hold after the ECO     +14.5 / +10.6 ps      +10.7 / +12.8 ps
=============================  ====================  ====================

The tree is the same as run 22's (the same figures after the tree stage), so the root buffer still stands at the
row end; the global route differs, since the via stacks take M2 to M4 resources at the row ends.

Signoff
-------

``signoff run --record`` on six cores, beside the top's ECO stage::

    PASS  ir           2 of 2 items passed, 1187 s
    SIGNOFF PASS xpt_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ====================  ====================
Figure (``signoff``)           Run 22                This run
=============================  ====================  ====================
setup at SS                    +12.9 ps              +7.6 ps
hold at FF                     +6.7 ps               +9.3 ps
static IR drop, VDD / VSS      0.46% / 0.58%         0.252% / 0.250%, at a FIFO macro
power on the workload          28.0 mW               28.0 mW
DRC / LVS                      pass                  pass (0 violations)
placed cells                   33,426                33,399
=============================  ====================  ====================

The worst drop is now at the macro of output 0's FIFO (28.3, 50.1 um), as in run 16 (0.250%). The root buffer's VSS
pin reads 1.40 mV (0.20%), against 4.05 mV in run 22; the median over the 128,787 VSS pins is 0.16 mV.

Own checks on the routed database: scan shift passed (2 chains of 2,374 flops), the target report passed (55.8%
utilization at the floorplan, 64.4% final, 18.6% SLVT, 33,399 standard cells, insertion delay at SS 257.3 to
301.3 ps with a mean of 278.0 ps, skew 44.0 ps), and the technology-rule report counted padding 0, kept-free M7
tracks 0 and 710 clock wires off M5/M6 (run 22: 716); the clock-layer rule stays open, as in runs 16 and 21.
