Partition on the frozen RTL
===========================

The partition was rebuilt from synthesis on the frozen RTL of commit a014100 (the review fixes, ``test_mode`` removed,
the fade lanes' state encoding kept) with the flow of that commit, eight threads, and then judged by
``signoff run --record``. It is the first partition with two repair rounds at global route, a 10 ps hold margin, a
10% slew and capacitance margin, and M5 straps 2.7 um apart.

Flow figures
------------

=========================  ==========  ==============  ===============
Figure                     Clock tree  Global route    Detailed route
=========================  ==========  ==============  ===============
setup worst slack at SS    +21.0 ps    +16.3 ps        -26.8 ps
setup TNS at SS            0           0               -97.7 ps
hold worst slack at FF     +6.8 ps     +9.9 ps         +4.8 ps
register clock at SS       202-252 ps  228-341 ps      216-308 ps
utilization                not read    67%             67%
routing overflow           none        0               not applicable
router violations          none        none            0 after 9 passes
=========================  ==========  ==============  ===============

The core is 135.972 x 68.58 um at 55.6% start utilization. The global route's first repair round inserted 1,026
hold buffers and its second 20 more. Global-route usage was 54% on M2, 48% on M3 and 32% or less above. Detailed
routing took 98 minutes, with 14,933, 2,792, 2,666, 165, 10, 5, 3, 3 and 0 violations, against 10,599 and 1,683 in
the first two passes of run 04. The denser M5 straps and the extra hold buffers are the likely reasons, and were
not separated.

The global route's estimate put some registers' clock 90 ps later than the placement estimate did (341 ps against
252 ps at SS), and repair at global route worked against that estimate. After detailed routing the latest register
is at 308 ps, and setup misses by 26.8 ps on paths that the global-route repair had left with +16 ps.

The route stage saved ``final.odb`` and ``final.def`` and then stopped::

    [WARNING STA-0101] object 'ach' not found.
    [ERROR STA-0565] write_verilog requires one positional argument.

The same commands, run on ``final.odb`` in a session of their own, wrote the netlist, extracted the SPEF and wrote the
reports, and the GDS and the three views were then made as ``make`` makes them. The cause of the error in the route
session was not found, so ``make part-route`` from a clean checkout is not yet shown to finish.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``: 18 checks passed (among them placement, grid, routing, DRC, LVS, crossings,
constraints, the bench on the RTL, coverage and mutants) and nine failed::

    FAIL  structure  loop: 1 combinational loops ... (output2180, place1153); drivers: scan_out[1]
    FAIL  equiv      registers: 27 of 4753 registers' next states differ from the synthesised netlist
    FAIL  rtl        registers: 740 of 4730 registers' next states differ from the RTL
    FAIL  gatesim    final/test=workload: output 12 ... expected 284, seen 104
    ERROR power      the workload test=workload fails on the final netlist
    ERROR ir         the workload test=workload fails on the final netlist
    FAIL  slack      setup/func/SS: -0.036452 ns, 9 of 9750 endpoints miss
    FAIL  electrical slew/func/SS: 92 pins over; worst ...g_lane[1].u_lane/_1765_/A 0.5233 ns (at most 0.32)
    FAIL  clocks     port_skew/func/SS/core_clk: 0.061135 ns (at most 0.04705); slew/func/TT: 150.33 ps (at most 60)

Hold passed at +2.7 ps. The first six failures have one cause. In the netlist, the last flop of chain 1 drives
``scan_out[1]``, which a repair buffer and the output buffer then drive back to the port::

    BUFx2_ASAP7_75t_L place1153 (.A(scan_out[1]), .Y(\scan_out[1]1152 ));
    ...  .QN(scan_out[1]),
    assign scan_out[1] = \scan_out[1]2178 ;

In the database the flop drives a net named ``scan_out[1]`` that is not the port's net, and the netlist writer
writes that name as the port's bit, which closes a loop and shorts the flop's output. The fix is to rename, after
scan stitching and port buffering, every net whose name is a port bit's but which is not on that port. The other
three failures are timing after detailed routing, which the global route's estimate had not shown, and call for an
ECO stage on the routed database.

Figures recorded in ``runs/signoff.csv``: 29,656 cells after synthesis, die 9,995.2 um\ :sup:`2`, cell area
4,771 um\ :sup:`2`, 247,400 um of wire, setup -36.5 ps, hold +2.7 ps.

Project's own checks
--------------------

======================  ============================================================================================
Check                   Result
======================  ============================================================================================
targets report          PASS: SLVT 16.6% of 35,651 cells; utilization 55.6% at the floorplan, 66.2% routed (69.1%
                        with the padding sites); clock at SS 270.9 to 361.0 ps (skew 90.0 ps, with the func
                        constraints' driving cell on the clock port), at FF 136.7 to 205.3 ps (skew 68.5 ps)
technology rules        FAIL: the report stopped with an error in its M7 check, which calls a method that
                        ``dbShape`` does not have on a via; before that its clock-layer rule listed wires of
                        ``core_clk`` and ``delaynet_9_core_clk`` on M2 to M4, not yet told apart from the via stacks
                        that reach the cells' M1 pins
scan shift              FAIL: chain 0 traced through 2,376 flops; the tracer stopped on chain 1 with "too many
                        nested evaluations"; no pattern was shifted
four-state simulation   PASS on the frozen RTL, 18 of 18 checked outputs known after reset
flat timing             not run: the top is not routed
======================  ============================================================================================
