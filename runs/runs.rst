Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at the slow corner (SS, 5% derate,
28 ps uncertainty). For runs 01 to 03 they are the flow's estimates from placement with ideal clocks. From run 04
on they are ``signoff``'s figures where a full ``signoff`` run was made, and otherwise the flow's own at the stage
reached. Hold is the worst hold slack at either corner, and DRC is the router's count or ``signoff``'s verdict.

====  ==========  =======  =============  ===========  ========  =======  ===========  ==========  =======  ===================================
Run   Date        Commit   Level          Stage        WNS (ps)  TNS      Hold         Overflow    DRC      Area
====  ==========  =======  =============  ===========  ========  =======  ===========  ==========  =======  ===================================
01    2026-12-20  4344a38  both           synthesis    not run   not run  not run      not run     no       partition 42,194 cells at FG 4, 29,074 at FG 2; top 33,752
02    2026-12-20  4344a38  xpt_partition  placement    +23.2     0        not run      not routed  no       FG 4: core 136.0 x 88.0 um, cells 7,170 um2 (60%)
03    2026-12-20  d11b480  xpt_partition  placement    +69.5     0        not run      not routed  no       FG 2: core 136.0 x 67.5 um, cells 5,497 um2 (60%)
03    2026-12-20  d11b480  muhabura_xpt   placement    +168.7    0        not run      not routed  no       212.2 x 287.3 um, 50,535 um2 with macros (84%)
04    2026-12-20  33a1d7d  xpt_partition  signoff      +11.6     0        -1.3         0           0        66%, 6,032 um2 of cells; SIGNOFF FAIL, 6 checks
04    2026-12-20  c25cfb5  xpt_partition  global rt.   -144.6    -3,626   -47.4        0           no       67%; stopped before detailed routing (fresh global route)
05    2026-12-20  33a1d7d  muhabura_xpt   global rt.   -232.7    -233     -18.8        145         no       86% with macros; clock tree 265-602 ps at SS
06    2026-12-20  a014100  xpt_partition  signoff      -36.5     -178     +2.7         0           pass     67%, 4,771 um2 of cells; SIGNOFF FAIL, 9 checks
07    2026-12-20  64be920  xpt_partition  signoff      +8.4      0        +4.1         0           pass     68%, 4,865 um2 of cells; SIGNOFF FAIL, 5 stale pending rows, 4 open
08    2026-12-20  64be920  muhabura_xpt   detail. rt.  +19.0     0        +4.4         0           16,300   83% with macros; trial on clock-tree views, stopped in pass 1
09    2026-12-20  077539c  muhabura_xpt   global rt.   +2.6      0        +9.9         0           no       83% with macros; on run 07's views; route stage unfinished
10    2026-12-21  fe22290  muhabura_xpt   signoff      -13.2     -23      -9.0         0           13       83% with macros; routed, fill only (ECO ran out of memory); SIGNOFF FAIL
11    2026-12-21  e700fb7  xpt_partition  signoff      +6.7      0        +3.2         0           pass     66%; routed in 115 min; ECO stopped (DRT-1231), fill only; SIGNOFF FAIL, slew 6 pins
12    2026-12-21  60021f1  muhabura_xpt   global rt.   -22.1     -39      +9.3         0           no       83%; grid mended, outputs aligned; -67.7 ps with per-layer adjustments
13    2026-12-21  29a46c1  xpt_partition  signoff      -3.6      -3.6     +10.2        0           pass     68%; row-end straps, split clock leaves, long nets buffered; fill only; SIGNOFF FAIL
14    2026-12-21  b078017  xpt_partition  signoff      +27.1     0        +7.0         0           pass     65%; scan chains in clock-leaf order, 1,746 hold buffers; routed in 80 min; SIGNOFF PASS
15    2026-12-21  742519a  muhabura_xpt   clock tree   +26.2     0        +7.5         0           no       81%; frozen outline, pins on the track grid, 3,213 hold buffers; global route still running
16    2026-12-21  68a6a10  xpt_partition  signoff      +18.8     0        +7.9         0           pass     65%; M6 straps at 5.13 um; 662 clock wires off M5/M6 (692 in run 14); SIGNOFF PASS
17    2026-12-21  68a6a10  muhabura_xpt   detail. rt.  -16.5     -36      +0.7         0           4        82%; root-only clock rule, global route 81 min; figures at global route; route unfinished (pass 6)
18    2026-12-21  238658c  muhabura_xpt   clock tree   +58.5     0        +7.0         not ended   no       82%; de-embedder input registers; first global route still iterating after 2 h
19    2026-12-22  54c278f  muhabura_xpt   GDS          +14.6     0        +2.4         0           0        82%; per-layer adjustments, final partition views; GR 22 min, DR 190 min, ECO 87 min; flow figures; signoff FAIL (netlist name collision, 7 DRC), its +14.6 / +5.1 ps
20    2026-12-22  6a7639f  muhabura_xpt   signoff      +14.6     0        +5.1         0           pass     82%; run 19's route, ECO again: net renamed, M7 strap ends, 20 ps hold uncertainty at partition pins; SIGNOFF PASS; clock layers 2,035
21    2026-12-22  0b365e4  xpt_partition  signoff      -7.5      -9.6     not read     0           not run  64%; fade-lane fix from synthesis; output budget missed, ECO read constraints before routes; stopped after timing
22    2026-12-22  d494980  xpt_partition  signoff      +12.9     0        +6.7         0           pass     64%; run 21's route, ECO after the extraction, 12 cells resized; SIGNOFF FAIL on IR (VSS 0.58%); clock layers 716
23    2026-12-22  0b365e4  muhabura_xpt   detail. rt.  +26.6     0        +2.7         0           0        82%; fade-lane fix, early partition views; figures at global route; DR 157 min (second try, first killed for memory)
24    2026-12-22  5b9b852  muhabura_xpt   signoff      +35.8     0        +4.9         0           pass     82%; run 23's route, ECO on run 22's views (125 hold buffers, DR 73 min); SIGNOFF FAIL: levels, record only; IR 2.03%
25    2026-12-22  f60dd27  xpt_partition  signoff      +7.6      0        +9.3         0           pass     65%; M5 straps over the halo rows; IR 0.252% (run 22: 0.58%); SIGNOFF PASS; clock layers 710
26    2026-12-23  f60dd27  muhabura_xpt   signoff      +35.8     0        +4.9         0           pass     82%; run 23's route, ECO on run 25's views (126 hold buffers); SIGNOFF PASS; flat timing met; clock layers 2,031
27    2026-12-23  5bd77a6  both           global rt.   +64.5     0        +6.5         0           no       probe: constraints read after the placement estimate; top +22.0 ps before, on run 23's tree
28    2026-12-23  5bd77a6  xpt_partition  signoff      +18.6     0        +5.6         0           pass     65%; make signoff from a clean checkout; no ECO round needed; SIGNOFF PASS; clock layers 702
28    2026-12-23  5bd77a6  muhabura_xpt   signoff      +57.5     0        +4.9         0           pass     82%; same run; DR 177 min; ECO 41 hold buffers; SIGNOFF FAIL: clock slew 87.1 ps at TT (3 pins); clock layers 1,924
29    2026-12-24  853e8bd  xpt_partition  signoff      +12.8     0        +9.1         0           pass     65%; RTL mends of d063c65; ECO without pin swaps, 1 gate cloned; SIGNOFF PASS; clock layers 656
29    2026-12-24  e9729e3  muhabura_xpt   signoff      +23.3     0        +6.3         0           pass     82%; DR 70 min, 104 hold buffers; SIGNOFF PASS; flat timing func SS -8.4 ps; clock layers 1,954
30    2026-12-24  7326182  xpt_partition  signoff      +12.8     0        +9.1         0           pass     65%; make signoff from a clean checkout, same layout as run 29; SIGNOFF PASS; hand-off set passes; clock layers 656
30    2026-12-24  7326182  muhabura_xpt   signoff      +23.3     0        +6.3         0           pass     82%; same layout as run 29; SIGNOFF PASS; flat timing met (func SS +12.8 ps); clock layers 1,954
====  ==========  =======  =============  ===========  ========  =======  ===========  ==========  =======  ===================================

Records: :doc:`01-first-synthesis`, :doc:`03-first-placement`, :doc:`04-first-partition-layout`,
:doc:`05-first-top-layout`, :doc:`06-partition-frozen-rtl`, :doc:`07-partition-strap-pitch`, :doc:`08-top-trial`,
:doc:`09-top-routed-views`, :doc:`10-top-routed`, :doc:`11-partition-dead-logic`, :doc:`12-top-grid-outputs`,
:doc:`13-partition-row-ends`, :doc:`14-partition-scan-order`, :doc:`15-top-frozen-outline`,
:doc:`16-partition-m6-pitch`, :doc:`17-top-root-ndr`,
:doc:`18-top-deembedder-registers`, :doc:`19-top-layer-adjustments`, :doc:`20-top-eco-names-straps`,
:doc:`21-partition-fade-fix`, :doc:`22-partition-eco-constraints`, :doc:`23-top-fade-fix`,
:doc:`24-top-eco`, :doc:`25-partition-halo-straps`, :doc:`26-top-signoff`,
:doc:`27-global-route-constraint-order`, :doc:`28-release-make-signoff`, :doc:`29-rtl-mends-make-signoff`, :doc:`30-make-signoff-flat-reference`. Run 02 is described in
the record of run 03, and the second row of run 04 (the first run on the review fixes) in the record of run 04. The
setup figure of run 05 is a path that no mode has (see its record). ``runs/signoff.csv`` holds the figures that
``signoff run --record`` wrote for run 30 (``xpt_partition`` and ``muhabura_xpt``, the same as run 29's), run 10 (``top10n``, the top's
configuration copied with that build's database) and run 13 (``part13``, the partition's configuration copied with
that build's files). Run 12 shows the flow's own figures for its repeated global route.
