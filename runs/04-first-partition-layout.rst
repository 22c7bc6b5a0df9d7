First partition layout and sign-off
===================================

The partition was taken from placement through the clock tree, routing, GDS and its three timing views, on the RTL
of commit 33a1d7d with the layout stages that were later committed in 94c2902, with eight threads. ``signoff run``
then judged it in full, from a checkout of 33a1d7d so that the RTL matched the netlist.

Flow figures
------------

=========================  ==========  ==============  ===============
Figure                     Clock tree  Global route    Detailed route
=========================  ==========  ==============  ===============
setup worst slack at SS    +25.5 ps    +15.9 ps        +11.6 ps
hold worst slack at FF     +3.8 ps     +3.5 ps         +1.7 ps
register clock at SS       204-261 ps  221-278 ps      205-265 ps
utilization                64%         not reported    66%
routing overflow           none        0               not applicable
router violations          none        none            0 after 8 passes
=========================  ==========  ==============  ===============

Detailed routing took most of the 89 minutes of the routing stage. Its passes reported 10,599, 1,683, 958, 36, 4, 2, 2
and 0 violations. Global-route usage was 49% on M2, 45% on M3 and 26% or less above.

Sign-off
--------

The verdict was ``SIGNOFF FAIL``, with 21 checks passed and these failed::

    FAIL  structure  unread_input: test_mode; drivers: scan_out[0], scan_out[1]
    FAIL  electrical slew/func/SS: 2 pins over; worst g_output[3].u_output/place1449/A 0.3222 ns (at most 0.32)
    FAIL  slack      hold/func/SS: -0.001265 ns, abuf_note_input[6] to note_input[6]$_DFF_P_/D
                     hold/func/FF: -0.000875 ns, ...product[11]$_SDFF_PN0_/QN to ...gain[6]$_SDFFE_PN0P_/SI
    FAIL  ir         drop/VDD: 0.517 % (at most 0.5); drop/VSS: 0.504 % (at most 0.5)
    FAIL  rtl        registers: 1017 of 4657 registers' next states differ from the RTL

Setup passed at both corners (worst +11.6 ps), and so did equivalence, crossings, DRC, LVS, the grid, routing,
clocks, constraints, the bench on the netlist, coverage and mutants. Power on the top's workload was 27.8 mW.

Causes and fixes
----------------

================  ==================================================  ==================================================
Check             Cause                                               Fix for the next run
================  ==================================================  ==================================================
structure         ``test_mode`` had no load in the partition, whose   The port was removed from the partition and its
                  clock gates take ``scan_en``.                       constraints.
structure         Synthesis had put a tie and two buffers in front    ``scan.tcl`` removes the whole dead chain when it
                  of each ``scan_out``, and the scan stage left them  drives the port from the last flop.
                  behind as a second driver of the port's net.
electrical        Two pins at 0.7% over the slew limit after          ``repair_design`` with a 10% slew and capacitance
                  detailed routing.                                   margin.
slack             Two hold paths 1 ps short, after the one repair     A 10 ps hold margin (was 8) and a second repair
                  round at global route.                              round on the routes that the first one left.
ir                M5 straps 5.4 um apart, so the rails between them   M5 straps 2.7 um apart.
                  carried too much current.
rtl               Synthesis re-encoded the fade lanes' state machine, The state register keeps its encoding
                  so their 24 state flops had no partner in the RTL   (``fsm_encoding`` none).
                  and every register behind them differed.
================  ==================================================  ==================================================

First run on the new RTL
------------------------

The first run on the RTL with the review fixes of commit c25cfb5 (before its removal of ``test_mode``), with a hold
margin of 15 ps, met timing after its first repair round at
global route (setup +15.3 ps, 467 hold buffers) and then routed every net again from scratch. The route stage stopped
before detailed routing::

    Error: route.tcl, 72 Timing at global route is too far from met for detailed routing: setup -144.6 ps, hold -47.4 ps

With the same database, the placement estimate put the registers' clock at 214 to 246 ps, while the fresh global
route put it at 222 to 324 ps, so the new routes had detoured clock and data nets alike. ``route.tcl`` now routes
only the moved nets again after each repair round and runs two rounds. The next run reached global route with setup
+16.2 ps and hold +10.0 ps, and was stopped there to take in the RTL and grid fixes above.
