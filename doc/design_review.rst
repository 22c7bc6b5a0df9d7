Design review
=============

The plan in :doc:`specification` was read against the block implementation specification before any design work,
in three independent readings: one for ordinary operation, one for limits, errors and mode changes, and one for the
budgets. Each reading worked concrete cases through the plan and recorded only faults that a case could show.
Findings 1 to 10 came from these readings and were fixed in the plan before the RTL was written. Findings 11 and 12
were found in later work. Findings 13 to 16 came from a second reading of the plan against the requirements, with
the RTL in place, and each was run as a directed test on the design as it stood. Each failing case describes the
plan as it stood before its fix.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 29 23

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Output 0 is on input 9, which has no cable, and a switch to input 4 waits for ever for an EAV that never comes.
       The same happens after a core reset whose default source is dark.
     - high
     - The generator opens a commit window, and an output whose source shows no EAV inside it commits at the
       window's end.
     - bench runs ``test=fade`` (switches away from a dark input and from an input without TRS) and ``test=creset`` (first switch after a core reset, from a dark default input)
   * - 2
     - A source whose EAV leads the reference by more than about 19 cycles commits on the line after the switching
       line. With the line count stepping at the strobe, its LN is one low on every line.
     - medium
     - The window opens a programmed offset before the nominal EAV and spans about a line. The slot's line number
       steps half a line before each nominal EAV and is written at the output's own next EAV.
     - bench run ``test=offset``
   * - 3
     - A commit after sub-stream 0's XYZ (word 12 of the 32-word EAV group) makes a new source one word ahead lose
       sub-stream 1's XYZ, and one word behind repeat sub-stream 0's XYZ.
     - medium
     - The output commits after a word of the old source's sub-stream 3 and keeps valid low until the new source
       presents a sub-stream 0 word. The word was CR1 at first and is an active word since finding 13, and the
       specified tolerance rose from 16 to 32 words either way.
     - bench runs ``test=fade`` (two switch rounds between sources 16 words apart, every TRS checked) and ``test=basic``
   * - 4
     - Group 1 packets in sub-streams 0 and 1 both write the same ring entries, so an output channel alternates
       between two programs.
     - medium
     - Only sub-stream 0, which carries the input's 16 channels, is de-embedded and re-embedded. Audio in sub-streams
       1 to 3 passes unchanged.
     - bench run ``test=fade`` (audio packets in all four sub-streams)
   * - 5
     - ``hresetn`` alone resets the slot definitions while traffic runs. A live write of a slot's line from 7 to 569
       can be sampled half-changed as 57 and fire a spurious window.
     - high
     - Every value that the core uses sits in ``core_clk`` shadow registers loaded only by the commit handshake, and
       ``hresetn`` alone changes no output.
     - bench run ``test=fade`` (``hresetn`` alone in mid-traffic, a full configuration written without a commit)
   * - 6
     - A write one edge after ``hresetn`` rises completes with OKAY while the slave is still in reset, and is lost. A
       commit while ``core_rst_n`` is held never gets its acknowledge and hangs the fabric.
     - medium
     - The slave inserts wait states until its synchronized reset releases. A commit during a core reset gets ERROR
       and cancels any handshake in flight, and a status bit reports a core reset since the last commit.
     - bench runs ``test=creset`` (COMMIT during a core reset, access after it) and ``test=fade`` (transfer in the first cycle after ``hresetn``)
   * - 7
     - A second commit at g = 0.33 of an A to B fade restarts the lane at g = 0 with B as the old source, so the
       output jumps by 0.67(A - B).
     - medium
     - An output does not arm while its fade runs. Its pending selection takes the first switching line after the
       fade ends, and the status shows the fade running.
     - bench run ``test=fade``
   * - 8
     - The plan's own breakdown gives about 28,800 cells at ``FADE_GROUPS`` = 4 with the hold buffers, 60% of a
       127 x 63 um strip sized for 26,000 before the padding rule.
     - medium
     - Strips of about 136 x 63 um and an outline of about 210 x 260 um. The first synthesis sets ``FADE_GROUPS``
       and the strip size, and the outline is fixed at RTL freeze.
     - the cell count per unit at first synthesis and the utilization of the first placed partition, in the run
       records under ``runs/``
   * - 9
     - At about 1.35 W/mm\ :sup:`2`, one source point per bump gives about 2.3% of drop at the top against a 2%
       share, while a partition uses about 0.2% of its 1%.
     - medium
     - The limit is split 0.5% to each partition and 2.5% to the top, and each bump is modelled as source points
       spread over its pad.
     - the sign-off ``ir`` check at both levels
   * - 10
     - With every south-edge pin on M5, the clock root nets have wiring on M5, which the top's M6 and M7 clock rule
       forbids.
     - medium
     - ``core_clk`` and ``hclk`` are on M7 at the south edge, off the kept-free tracks, each partition's
       ``core_clk`` pin is on M6, and the clock root nets are limited to the rule's layers.
     - the technology-rule report's clock-layer count on both routed databases (not met on the routed partition of
       run 07: 119 clock-trunk wires over 1 um on M2 to M4, apart from the shorter pin-access drops; the top is not
       routed yet)
   * - 11
     - With two chains in each partition, the eight planned scan chains leave the ``hclk`` flip-flops no chain of
       their own, so one chain would mix the two clock domains.
     - medium
     - A ninth chain holds the ``hclk`` flip-flops. Chains 0 to 7 run through the partitions' chains and then the
       top's ``core_clk`` flip-flops.
     - the floorplan and scan check in CI, which traces each of the nine chains and its clock domain, and the scan
       shift simulation, which flushes every chain of a routed netlist (it passes on the routed partition of run
       07 and has not yet run on a routed top)
   * - 12
     - AHB-Lite asks for HREADYOUT high during reset, which contradicts holding transfers off until the slave's
       synchronized reset releases.
     - low
     - None to the behaviour. The block holds ``ahb_hreadyout`` low while its slave is in reset, because no port may
       accept a transfer then, and :doc:`integration` tells the chip team.
     - bench runs ``test=fade`` and ``test=creset`` (transfers in the first cycle after each reset)
   * - 13
     - In 1125-line formats ST 299 allows audio in the HANC of switching line 7. With the commit just after the old
       source's sub-stream 3 CR1, a new source 16 words ahead loses the ADF and DID of a packet that starts right
       after its EAV group. The output carries a packet without its header, and the next packet of that group
       drops one sample set.
     - medium
     - The output commits just after its commit word, the eighth valid word of sub-stream 3 after an SAV in the
       words that it takes, in the active part of the switching line. The switching line's HANC then comes whole from the old source and the next line's,
       which carries no audio, from the new one. The tolerance is 32 words either way, and a window opened HALF
       plus the EAV-to-commit cycles after the strobe is centred on the commit point.
     - bench run ``test=offset`` (outputs 12 to 15 switch four times between sources 16 and 32 words ahead and
       behind, each with a packet right after its EAV group on the switching line; packet roles, re-embedded
       sample order, FIFO depth and every TRS checked). The test failed on the design before the fix.

   * - 14
     - An output fades to a source that carries group 1 only, so its second lane never gets a sample set. If the fade
       ended only on the lanes' sets, it would run for ever, and since an output does not arm during a fade, the
       output would stay on that source until a core reset.
     - none
     - No fault. Each lane also ends its fade after 131,072 cycles without a set, FADE reads 1 until the last lane
       ends, and the output then arms and switches at the next switching line.
     - bench run ``test=fade`` (outputs 8 and 15 fade to input 4, which has no group 2, and outputs 3, 7, 8 and 15 to
       an input without audio; each fade times out and the following switch lands)
   * - 15
     - Another slave holds HREADY high as ``hresetn`` rises, and the manager addresses this block at the next
       ``hclk`` edge. The synchronized reset still holds the slave, so the address phase is captured by no
       flip-flop. The data phase then ends with OKAY, a write is lost and a read returns the value of address 0.
     - high
     - The slave's address-phase flip-flops are cleared by ``hresetn`` itself and keep a transfer captured during
       the synchronized reset. Its data phase waits until the reset releases. ``hresetn`` must rise synchronously to
       ``hclk`` and is timed as an AHB-Lite input.
     - bench run ``test=fade`` on a bus with a default slave (a write, a read and a bad-size transfer in the cycle in
       which ``hresetn`` rises, and a write and a read in the next cycle). The test failed on the design before the
       fix.
   * - 16
     - COMMIT A is written, a map entry is changed in the next cycle and COMMIT B follows while A's handshake runs. If
       B were dropped or merged into A, the new route would never go on air although the bus said OKAY.
     - none
     - No fault. A COMMIT or CLEAR while BUSY is 1 gets wait states until the handshake ends, then starts its own
       with the configuration of its own time.
     - bench run ``test=fade`` (back-to-back COMMIT, map write and COMMIT at two phases of ``hclk`` against
       ``core_clk``, and a CLEAR behind a COMMIT)
