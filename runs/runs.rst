Runs
====

Each row is a run that decided something. WNS and TNS are setup figures at the slow corner (SS, 5% derate,
28 ps uncertainty) as the flow estimates them from placement, with ideal clocks, so they are estimates until the
clock tree and extraction exist. Hold, routing overflow and DRC wait for the clock tree and routing.

====  ==========  =======  =============  ===========  ========  =======  ===========  =========  =====  ===================================
Run   Date        Commit   Level          Stage        WNS (ps)  TNS      Hold         Overflow   DRC    Area
====  ==========  =======  =============  ===========  ========  =======  ===========  =========  =====  ===================================
01    2026-12-20  4344a38  both           synthesis    not run   not run  not run      not run    no     partition 42,194 cells at FG 4, 29,074 at FG 2; top 33,752
02    2026-12-20  4344a38  xpt_partition  placement    +23.2     0        not run      not routed no     FG 4: core 136.0 x 88.0 um, cells 7,170 um2 (60%)
03    2026-12-20  d11b480  xpt_partition  placement    +69.5     0        not run      not routed no     FG 2: core 136.0 x 67.5 um, cells 5,497 um2 (60%)
03    2026-12-20  d11b480  muhabura_xpt   placement    +168.7    0        not run      not routed no     212.2 x 287.3 um, 50,535 um2 with macros (84%)
====  ==========  =======  =============  ===========  ========  =======  ===========  =========  =====  ===================================

Records: :doc:`01-first-synthesis`, :doc:`03-first-placement`. Run 02 is described in the record of run 03.
