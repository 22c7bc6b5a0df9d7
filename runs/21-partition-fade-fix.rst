Partition on the fade-lane fix
==============================

Run 21 builds the partition from synthesis on commit 0b365e4: the fade-lane fix after freeze (commit 5298938), the
tree stage's delay-net names, and the hold uncertainty at partition clock pins moved into its own procedure, which
does nothing in the partition. The build folder of the earlier session was gone, so every stage ran from an empty
folder on eight threads, with the top's stages on twelve beside it from the partition's global route on.

Layout
------

=============================  ====================  ====================
Figure (flow)                  Run 16                This run
=============================  ====================  ====================
setup / hold after the tree    not recorded          +27.2 / +11.6 ps
setup / hold at global route   not recorded          +9.5 / +15.2 ps
detailed route                 82 min, 0 violations  65.3 min, 0 violations
ECO rounds                     0                     0
setup / hold, final            +25.6 / +9.3 ps       +20.7 / +10.6 ps
standard cells                 33,185                33,426 (18.6% SLVT)
=============================  ====================  ====================

The router's violations after each pass were 11,232, 2,006, 1,480, 54, 6, 5, 5 and 0. The first three passes take
13.0, 22.7 and 14.0 of the 65 minutes: the detailed router tears up and routes every net in them, whatever the
count. After the second pass 1,074 of the 2,006 violations were on M2 and 614 on M3, and 708 lay in the westmost
20 um, where the west pins come in.

Own checks on the routed database: scan shift passed (2 chains of 2,374 flops), the target report passed (55.8%
utilization at the floorplan, 64.4% final, 18.6% SLVT, insertion delay at SS 270.8 to 318.3 ps, skew 47.5 ps), and the
technology-rule report counted padding 0, kept-free M7 tracks 0 and 716 clock wires off M5/M6 (run 16: 662).

Signoff
-------

``signoff run`` (stopped after the timing groups) failed on the output budget::

    FAIL  slack        35 of 36 items passed, 517 s
          fail output_setup/func/SS: -0.007506 ns (at least 0), abuf_req_addr[5]$_DFF_P_/QN to abuf_req_addr[5];
          2 of 123 endpoints miss, by 0.009627 ns in all

The flow's ECO stage read +20.9 ps on the same path, with the same data arrival (607.5 ps). The difference is the
reference. The partition's constraints count port budgets from ``at_mean_arrival``, which takes the register whose
clock arrival is nearest the mean when the constraints are read, and the ECO stage read them before the extracted
routes. Without wires it took ``u_lane/stamp[8]`` of a fade lane, behind a clock gate, which stands 28 ps after the
slow corner's mean on the extracted routes; signoff reads its constraints on its own extraction and took a register
at the mean. The flow therefore saw 28 ps more setup at every output than signoff, and 28 ps less at every input.
Read after the routes, the constraints take ``u_crc.g_bank[0].bank[19]``, within 0.5 ps of the mean at both corners,
and the same session reads -5.1 ps at ``abuf_req_addr[5]``. The ECO stage now reads the routes first (commit
d494980), and the partition is built again from its clock tree (run 22). The global-route stage reads the
constraints before its first estimate too; it is left as it is until the top's routed database of run 23 has been
through its ECO, since changing it would send that top back to global routing.

A first attempt, 30 ps off every output budget in the layout constraints (commit 974a585, reverted), rested on a
wrong reading: that with both corners loaded ``at_mean_arrival`` takes a register that suits neither. A build on it was
started and stopped in detailed routing; it has no run number.

Clock wiring off the clock layers
---------------------------------

Run 16's record left one way open: build each trunk pin's drop from M1 to M5 before the detailed router runs. A
probe on this run's global route gave 536 of the 1,051 trunk pins a via stack (VIA12 and VIA23 at an M2 track inside
the pin, an M3 piece to the next M4 track, an M4 piece to the next M5 track, VIA45), each clear of the supply
straps and of other nets' stacks; the other pins had no such place. With the other nets cleared, as in run 16's
probe:

=============================  ====================  ====================
Trunks routed alone            Without stacks        With stacks
=============================  ====================  ====================
violations after the 1st pass  255                   1,987 (1,966 min-area, on the stacks' pads)
trunk wiring after the pass    4,200 um              243 um
end                            routed                DRT-0206 (checkConnectivity) on 3 nets
=============================  ====================  ====================

The detailed router takes a net that already has wires for routed: it neither joined the stacks to the trunks nor
mended their pads' area. A drop built ahead of the router therefore cannot stand in for its own pin access, and the
clock-layer rule stays open with run 16's diagnosis. Probe scripts were not kept in the repository.
