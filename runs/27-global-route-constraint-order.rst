Global-route constraints read on estimated wires
================================================

Run 27 is a probe of commit 5bd77a6, whose global-route stage reads the constraints after the placement estimate
and whose finish stage reads them after its extraction. Up to commit c214eab both read them first, on unloaded
wires, while the tree and ECO stages read them on estimated or extracted wires. The port budgets count from the
register that ``at_mean_arrival`` finds nearest the mean clock arrival when the constraints are read, so the order
decides the reference register of every input and output budget.

The global-route stage was run twice on each level's tree database, once with the stage of commit c214eab and once
with that of commit 5bd77a6, on four threads (partition) and three threads each (top), beside each other. The
partition's database is run 25's. The top's is run 23's tree, read with run 25's partition views, so neither top
probe is the top of record. The finish stage was run again on run 25's final partition database.

Stage figures
-------------

==========================================  =====================  =====================
Figure (flow, after the stage)              Constraints first      Wires first
==========================================  =====================  =====================
partition global route, setup / hold        +27.3 / +15.0 ps       +25.7 / +15.1 ps
top global route, setup / hold              +22.0 / +8.7 ps        +64.5 / +6.5 ps
partition finish on run 25, setup / hold    +13.4 / +12.8 ps       +10.7 / +12.8 ps
==========================================  =====================  =====================

The finish stage now gives the ECO stage's +10.7 ps on the same database (signoff: +7.6 ps). The partition's
global route changed little. At the top, setup rose by 42.5 ps, most of it at the stream outputs, whose budget now
counts from another register.

Reference registers at the top
------------------------------

Both orders were read again in a session on the new global-route database, and the three candidate registers'
clock arrivals were read on it and on run 23's routed database with its extraction.

=================================================================  ==============  ==============
``core_clk`` reference register (chosen by)                        GR arrival, FF  routed, FF
=================================================================  ==============  ==============
``u_audio_buffer/g_input[13].u_deembedder/g_slot[2].words[11]``    301.8 ps        291.9 ps
(constraints first)
``u_switch_generator/g_slot[2].line_count[3]`` (wires first)       314.1 ps        308.4 ps
``u_audio_buffer/g_input[7].u_deembedder/pending_stamp[5]``        309.0 ps        295.0 ps
(the extracted routes, as in the ECO stage and signoff)
=================================================================  ==============  ==============

On the same global-route database, hold at ``in_data[195]`` from ``sdi_in_data[195]`` reads -3.0 ps with the
constraints read first and +9.2 ps with the wires first, the 12.3 ps between the two reference registers. Against
the register that the extracted routes choose, the old order read input hold 7.2 ps low on that database and the
new order reads it 5.1 ps high. The old order was therefore the cautious one for the top's input hold, so it does
not explain the ECO's misses at the ``in_data`` registers in runs 24 and 26 (-14.0 ps before the round). A session
that reads run 23's routed database as the ECO stage does found +5.0 ps as the worst hold from the stream inputs
(``in_data[236]``, 165 paths under 10 ps), against the ECO stage's -14.0 ps at ``in_data[6]``; that difference is
not traced.

What this leaves
----------------

Every stage from the tree on now reads the budgets on the wires of its own stage. Because the candidates' arrivals
shift against each other by 4.1 to 8.3 ps between the global-route estimate and the extraction, the top's input hold
after detailed routing still rests on the ECO stage. The next full build of both levels (``make signoff`` from
a clean checkout) is the first on this order, and its ECO round will show how many hold buffers that costs.
