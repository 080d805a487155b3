Runs
====

Each row is a run that decided something, with its record beside this file.
Slacks are in ns at the slow corner in functional mode unless the record says
otherwise; hold is the worse of the slow and fast corners. Area is the
standard-cell area without decap and fill.

============  ========  ===============  ======  =====  ======  ========  =====  ==========
Run           Commit    Stage reached    WNS     TNS    Hold    Overflow  DRC    Area (um2)
============  ========  ===============  ======  =====  ======  ========  =====  ==========
place-1       cfe9591   placement        +0.444  0      -0.696  --        --     908,626
cts-1         2291e65   clock tree       +0.430  0      +0.039  --        --     --
============  ========  ===============  ======  =====  ======  ========  =====  ==========

place-1 times hold with ideal clocks, before the tree. cts-1 uses estimated
parasitics and propagated clocks. Both are 8-lane builds; the block has 4
lanes from commit a6a8210 on. bench-1 records the first testbench and mutant
runs, which are not layout runs.
