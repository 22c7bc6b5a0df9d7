First synthesis and the fade-lane count
=======================================

The partition was synthesized with ORFS (Yosys, ``SYNTH_HIERARCHICAL = 1``, LVT, RVT and SLVT, ``-noabc``, corner WC)
at commit 4344a38, once for each allowed value of ``FADE_GROUPS``. Only the package constant differed between the
three runs. The figures are the cell counts of ``synth_stat.txt``, macros counted as one cell each.

==================================  ==========  ==========  ==========
Partition unit (instances)          FG = 2      FG = 3      FG = 4
==================================  ==========  ==========  ==========
fade lanes (4 x FG)                 11,546      17,174      23,363
output pipelines (4)                6,540       6,545       6,559
ANC rebuilders (4)                  4,369       4,369       4,369
re-embedders (4)                    3,084       3,016       3,003
audio path, FIFO control and glue   2,252       2,491       3,617
partition ports and bus register    1,279       1,872       1,279
**partition total**                 **29,074**  **35,471**  **42,194**
==================================  ==========  ==========  ==========

A fade lane came out at about 1,440 cells against the plan's 800. Its 160 flip-flops hold the per-channel note
queue, the old-source index, the two samples and the gain, and most of its logic is the 25-bit difference, the
shift-and-add product and the stamp compare. The ANC rebuilder holds eight parsers, one for each sub-stream and
channel.

Decision
--------

``FADE_GROUPS`` is set to 2, the value whose partition count comes nearest the specification's estimate of about
26,000 cells (block implementation specification, section Function). Even so, the partition is 3,074 cells (12%)
over the estimate. No function was cut or padded to close the gap. Groups 3 and 4 pass unchanged, as the
specification allows.

The top was synthesized at the same commit with the partitions as black boxes: 33,752 cells against the
top's estimate of 15,000 (the locked ceiling is 30,000, and the size check allows 1.5 times that).

==================================  ==========
Top unit (instances)                Cells
==================================  ==========
de-embedders (16)                   20,113
ECC updates in them (16)            1,024
switching-line generator            3,354
hold and shadow banks               2,637
register file                       2,377
audio buffer ports, queues, rest    3,455
own registers and glue              792
**top total**                       **33,752**
==================================  ==========

The de-embedders are the largest overrun: each holds a packet's four samples, the ECC state of its eight bit
lanes, the previous DBN of each group and the ring index, about 265 flip-flops, against 600 cells planned.

What was not run
----------------

Timing of the unplaced netlists was not judged. The cell counts per unit come from the units that Yosys kept as
modules. Smaller units (crossbar, TRS tracker, CRC) are counted inside the output pipeline.
