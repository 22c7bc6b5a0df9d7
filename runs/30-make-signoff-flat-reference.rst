Flat timing's port reference, the hand-off Liberty check and make signoff
=========================================================================

Run 29 laid out the four RTL mends, and both levels gave SIGNOFF PASS, but the project's flat timing missed setup
in func mode at SS by 8.4 ps (from ``scan_in[2]`` into ``u_part1``'s scan chain) and by 0.5 ps (at ``in_data[296]``),
and the hand-off sets were not built from it. Run 30 finds the cause of the flat miss in the script, mends the
hand-off Liberty check after a miss that the partition's set of run 29 showed, and runs ``make signoff`` at commit
7326182 in a fresh clone with an empty build folder and an empty HOME. The hand-off sets are built from its routed
results, in the same clone after it pulled commit b21a844, which changes only scripts, tests and documents; the port
slack script there carried the change of the commit after it, which creates the output folder.

Flat timing's port reference
----------------------------

The constraints set each port's external delay against a reference register that signoff's ``at_mean_arrival``
picks: the register clock pin nearest the mean clock arrival. A session of the run 29 netlists in sta, with the
script's reads and a probe after the parasitics, measured the two references at SS, as the midpoint of the early and
late arrival that ``at_mean_arrival`` takes:

====================================================  =========  ====================
Registers of ``core_clk``                             Pins       Mean arrival
====================================================  =========  ====================
top, standard cells                                   6,449      457.3 ps
top, SRAMs                                            2          466.1 ps
partitions, standard cells                            19,444     511.8 ps
partitions, SRAMs                                     16         524.0 ps
all, as the flat session took them                    25,911     498.2 ps
====================================================  =========  ====================

Signoff at the top reads the partitions and the SRAMs as blocks of the database, and ``at_mean_arrival`` leaves the
instances of block masters out, so its reference is the top's own register nearest 457.3 ps
(``u_audio_buffer/g_input[0].u_deembedder/index[2]``, 457.3 ps). In sta the flat session has no database, so the
helper found no block and took the mean over all 25,911 pins. It also took its pin when the constraints were read,
before the parasitics, and the pin nearest the mean on unannotated wires was the FIFO macro clock pin of
``u_part1``'s output 0, at 549.5 ps on the extracted wires (587.5 ps late). The reference thus lay 92.2 ps after
signoff's, 40.9 ps from the register set and 51.3 ps from the order of reading. In shift mode the pick was also made
while the constraints held the clock gates' test enables at 1, with the gated registers untimed.

The script now reads the parasitics before the constraints as well as after them, as signoff does; narrows the
helper's register list to the top's own standard cells once the constraints have sourced it; and holds the gate test
enables at 0 before the pick (commit 7326182). On run 29's netlists it then takes the same reference pins as
signoff's effective constraints name, at SS and FF in both modes, and all four sessions pass:

=====================  ==================  ==================
Session                Before the mend     After
=====================  ==================  ==================
func, setup at SS      -8.4 ps             +12.8 ps
func, hold at FF       +1.7 ps             +1.7 ps
shift, setup at SS     +5,518.0 ps         +5,518.0 ps
shift, hold at FF      +1.7 ps             +1.7 ps
=====================  ==================  ==================

The failing-input tests gained a case with a slow clock branch at the top and late partition registers, in which the
budgets pass by about 20 ps against the top's register nearest its mean. The script before the mend misses setup
there (exit 1), and so does a copy of the mended script that reads the parasitics only after the constraints (on
``dout``) or does not narrow the register list (on ``din``); a copy of the case with 32 ps more input delay fails
the mended script.

Hand-off Liberty check
----------------------

Built from run 29 with the hand-off of commit 7326182, the partition's set failed its Liberty check on one output:
``abuf_req_addr[4]`` stood 10.2 ps off the median offset of the outputs at SS, over the 10 ps tolerance. In sta on
the partition's netlist the flow's and signoff's extractions give the same 43.5 ps of slack there. The view's arc at
4 fF is 459.6 ps against 490.6 ps of arrival to the port, and the other outputs read alike, each about 5% under its
arrival plus a nearly constant 7 ps. ``write_timing_model`` ignores ``set_timing_derate``: on the flat-timing case's
partition it wrote the same view with and without the 5% derates, where the path to ``q_out`` read 85.13 and 89.38
ps. A timer that reads the view derates its clock-to-output arcs as any cell's delay (the constraints'
``set_timing_derate`` covers cell and net delays, not timing checks), so the check now multiplies each clock-to-output
arc by signoff's late derate before it compares it (commit b21a844). The partition's largest output deviation is
then 7.4 ps at SS, 4.4 at TT and 3.5 at FF, and its check passes. ``tests/handoff.sh`` gained a derated case that
fails on the check before the mend.

The same fact bears on the top: the top's signoff derates the partition views' clock-to-output arcs but not their
setup and hold arcs, so it times the paths into the partitions without the derate of their part inside. On the
worst hold path across a boundary, from ``u_config_crossing/shadow_fade_step[111]`` to ``u_part1``'s
``fade_step[47]`` register, the top's signoff reads +16.2 ps at FF and flat timing +1.7 ps.

Layout
------

``make signoff`` started at 05:37 UTC. The partition's results are the same files as run 29's (``final.def``,
``final.v`` and the three timing views have the same SHA-256), and its ECO round again cloned one gate, touched 27
nets and rerouted 22. The top's stages gave the same timing reports through global routing, and its detailed route
the same violation counts pass by pass (see below).

The top's detailed route left 38 and then 34 violations in its late passes, as in run 29, and ended at 0. Its ECO
round upsized 5 clock or slew drivers, added 104 hold buffers, touched 1,183 nets and rerouted 1,075; the router's
first attempt stopped on a pin without an access point, as in run 29, and the second ended at 0 violations. Every
figure of both levels' signoff reports is the same as run 29's.

Verdicts
--------

``make signoff`` ended at 09:23 UTC after 3 h 46 min, with a peak resident set of 25.7 GB (the top's router). It ran
beside the hand-off builds of run 29 and a CI run, which took cores from it; run 29 took 3 h 07 min from its last
start. ``signoff run --record`` passed at both levels::

    SIGNOFF PASS xpt_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS muhabura_xpt: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition reads setup +12.8 ps at SS and hold +9.1 ps at FF, the top setup +23.3 ps and hold +6.3 ps, clock pin
slew 44.6 ps at TT, and static IR drop 0.274% (partition) and 2.05% (top). Flat timing passed in all four sessions
with the figures above, taking at each the reference pins of signoff's effective constraints. Scan shift (2 and 9
chains), the four-state simulation, the target reports, the clock insertion measurement and the bench's long run
passed. ``make`` listed one miss, ``make stopped on an error``, for the technology-rule report, which fails at both
levels on the clock layers: 656 clock wires off M5/M6 in the partition and 1,954 off M6/M7 at the top, with padding 0
and kept-free M7 tracks 0.

Hand-off
--------

``make handoff`` in the same clone, after it pulled commit b21a844, built both sets from run 30's routed results. The
partition's set passes every read-back check (Liberty: largest deviation 7.4 ps at SS on the outputs, 3.8 ps on the
inputs), and its manifest is ``runs/30-partition-handoff.rst``. The top's set reads back in OpenROAD and Yosys, its
ports match the LEF and both modes' SDC read cleanly, but its Liberty check fails on 8 items: at each corner the
setup arcs of ``ahb_hwdata[1]`` and ``ahb_hsel`` on hclk stand up to 54.2 ps off their median, and the view's
``core_clk`` insertion range is inverted (SS: 357.8 ps at least, 310.5 ps at most) and does not hold the
clock-to-output offset (445.4 ps at SS). The top's core_clk arcs and its hclk outputs (clock-to-output arcs
derated) stand within 10 ps of their medians. No manifest is written for the top.

Port slack tables
-----------------

``scripts/port_slack.py`` (commit 5769eed) writes the integration notes' tables of worst slack per port group at SS
and FF from each level's signoff timing tables, where they were copied by hand before; ``make port-slack`` ran it on
this run's signoff output (``doc/slack/``).
