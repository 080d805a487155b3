Runs
====

Each row is a run that decided something, with its record beside this file.
Slacks are in ns at the slow corner in functional mode unless the record says
otherwise; hold is the worse of the slow and fast corners. Area is the
standard-cell area without decap and fill.

===================  =======  =====================  ======  ======  ======  ========  =====  ==========
Run                  Commit   Stage reached          WNS     TNS     Hold    Overflow  DRC    Area (um2)
===================  =======  =====================  ======  ======  ======  ========  =====  ==========
place-1              cfe9591  placement              +0.444  0       -0.696  --        --     908,626
cts-1                2291e65  clock tree             +0.430  0       +0.039  --        --     --
route-1              9a2ef25  filled GDS             --      --      --      0         2,048  967,349
signoff-1            494d953  sign-off               -5.965  -185.7  -0.396  0         0      882,600
eco-1                22bcf76  ECO, sign-off          -0.357  -0.85   met     0         0      --
signoff-2            6723043  sign-off               +0.078  0       +0.044  0         0      908,566
clock-1              0514893  ECO, sign-off timing   +0.289  0       +0.047  0         --     --
signoff-3            5089187  sign-off               +0.289  0       +0.047  0         0      904,625
spares-1             a30b0a5  ECO, sign-off timing   +0.294  0       +0.048  0         --     --
signoff-4            022522b  sign-off, one fault    +0.294  0       +0.048  0         0      906,913
signoff-5            d04d55a  sign-off, PASS         +0.294  0       +0.048  0         0      906,913
metal-1              ae418b5  changed layout         +0.181  0       +0.071  0         --     906,913
signoff-6            e76f38c  sign-off, both PASS    +0.211  0       +0.054  0         0      906,913
release-1            e76f38c  release, both PASS     +0.211  0       +0.054  0         0      906,913
drc-1                e76f38c  kit deck, extra rules  --      --      --      --        2,048  --
drc-2                fec569c  sign-off DRC, extra    --      --      --      --        0      --
signoff-7            fec569c  sign-off, both PASS    +0.211  0       +0.054  0         0      906,913
release-2            fec569c  release, both PASS     +0.211  0       +0.054  0         0      906,913
place-2              48dbecb  global route           +0.787  0       +0.058  0         --     834,784
route-2              48dbecb  ECO, project checks    +0.330  0       +0.064  0         --     --
rebuild-1            72d1319  released, identical    --      --      --      --        --     --
drc-3                ff04199  sign-off, drc FAIL     --      --      --      --        3,386  --
route-3              2c75edb  ECO, project checks    +0.236  0       +0.064  0         --     --
drc-4                1bcdcfd  sign-off, drc FAIL     --      --      --      --        3,318  --
signoff-8            bc291d9  sign-off, three PASS   +0.211  0       +0.054  0         0      906,913
signoff-8 (compact)  bc291d9  sign-off, PASS         +0.204  0       +0.074  0         0      917,072
release-3            bc291d9  release, three PASS    +0.211  0       +0.054  0         0      906,913
release-3 (compact)  bc291d9  release, PASS          +0.204  0       +0.074  0         0      917,072
clock-2              8aeedb8  ECO, project checks    +0.389  0       +0.066  0         --     --
fill-1               711ba1b  fill in the timing     -0.292  -3.673  +0.048  --        --     --
signoff-9            711ba1b  sign-off, three PASS   +0.211  0       +0.054  0         0      906,913
signoff-9 (compact)  711ba1b  sign-off, PASS         +0.447  0       +0.061  0         0      917,870
release-4            711ba1b  release, three PASS    +0.211  0       +0.054  0         0      906,913
power-1              711ba1b  power breakdown        --      --      --      --        --     --
drop-1               e832ee4  static drop by layer   --      --      --      --        --     --
spares-2             e5d2534  change's taps          --      --      --      --        --     --
trace-1              0be2bd9  fill's worst path      -0.292  --      --      --        --     --
clock-3              e40ed5f  block's tree, 6 tries  +0.563  0       +0.095  0         --     --
fill-2               f33c67c  fill in the timing     +0.477  0       +0.099  --        --     --
signoff-10           f33c67c  sign-off, three PASS   +0.579  0       +0.100  0         0      936,464
signoff-10 compact   f33c67c  sign-off, PASS         +0.447  0       +0.061  0         0      917,870
release-5            f33c67c  release, three PASS    +0.579  0       +0.100  0         0      936,464
measure-1            f33c67c  enable activity        --      --      --      --        --     --
gate-1               8b79bac  compact, 9 trials      +0.387  0       +0.091  0         0      871,787
clock-4              8b79bac  compact's gated tree   +0.387  0       +0.091  0         --     --
signoff-11           19b9562  sign-off, three PASS   +0.579  0       +0.100  0         0      936,464
signoff-11 compact   19b9562  sign-off, PASS         +0.387  0       +0.091  0         0      871,787
release-6            19b9562  release, three PASS    +0.579  0       +0.100  0         0      936,464
measure-2            6b44bcb  compact at 150 MHz     -0.122  -0.35   +0.056  0         --     778,180
loop-1               1259043  placement, 150 MHz     +0.525  0       --      --        --     --
forwarding-1         95db526  bench, speed grade     --      --      --      --        --     --
route-4              5fb37dd  speed grade, 8 trials  +0.229  0       +0.062  0         --     842,215
signoff-12           068a666  sign-off, four PASS    +0.579  0       +0.100  0         0      936,464
signoff-12 fast      068a666  sign-off, PASS         +0.249  0       +0.069  0         0      942,633
release-7            068a666  release, four PASS     +0.579  0       +0.100  0         0      936,464
edges-1              e953a42  bench, port edges      --      --      --      --        --     --
request-1            31ff8f9  ECO, project checks    +0.386  0       +0.065  0         0      --
signoff-13           196d0b2  sign-off, four PASS    +0.570  0       +0.114  0         0      940,667
signoff-13 fast      196d0b2  sign-off, PASS         +0.249  0       +0.070  0         0      942,673
release-8            196d0b2  release, four PASS     +0.570  0       +0.114  0         0      940,667
===================  =======  =====================  ======  ======  ======  ========  =====  ==========

place-1 times hold with ideal clocks, before the tree. From signoff-1 on, the
slacks are sign-off's, with extracted parasitics, and DRC counts the kit's
deck's markers; route-1's 2,048 lie inside the kit's 256x64 SRAM layout, which
sign-off treats as a black box. cts-1 uses estimated
parasitics and propagated clocks. Both are 8-lane builds; the block has 4
lanes from commit a6a8210 on. bench-1 to bench-3 record the testbench, mutant
and coverage runs, which are not layout runs. clock-1 and spares-1 ran
sign-off's clocks, slack and electrical groups only. signoff-4 and signoff-5
ran ``make signoff`` on a clean checkout, and signoff-6 did so for the
frozen design and the design after the metal-only change (its row gives the
changed design). metal-1 gives the project's timing of the changed layout.
drc-1 counts the kit's deck's markers on the changed GDS, all inside the
kit's 256x64 SRAM layout; its extra rules did not finish. drc-2 ran sign-off's
drc check alone, with the kit's extra rules, on both configurations' GDS
files (of the same geometry as release 1.0's). signoff-7 ran ``make signoff``
on a clean checkout with the extra rules in both configurations' DRC, and
release-2 is release 1.1 on its build.

place-2, route-2 and route-3 are runs of the compact derivative
``ring_hough_compact``: place-2 gives its placed and globally routed timing,
route-2 its tree, routing and ECO stage, and route-3 the layout that stands,
with its memory test controller guided beside the test pins; their slacks are
the project's own at the ECO stage. rebuild-1 rebuilt the released design
with the settings-driven scripts and found every database and view the same.
drc-3 is a whole sign-off of the derivative's earlier layout that failed on
the kit's filler rules, stopped before the released configurations ended, and
drc-4 one of route-3's layout that failed on fill off the drawing grid.
signoff-8 ran ``make signoff`` on a clean checkout for the frozen design, the
changed design and the derivative (the first row gives the changed design,
the second the derivative), and release-3 is release 1.2 on its build.

clock-2 traces the derivative's clock slew and skew and lays its tree out
anew (slacks the project's at the ECO stage); fill-1 gives the changed
block's timing with its fill as floating metal (the derivative's is in its
record); signoff-9 and release-4 are release 1.2.1, and power-1 the power by
group and unit on that build. drop-1 gives the project's static drop of
release 1.2.1's layouts with the kit's and the estimate settings' layer
resistance, one layer at a time.

spares-2 brings every tap of the change within budget but one, trace-1
traces the fill's worst path of release 1.2.1, and clock-3 lays the block
out again with six trees (its slacks the project's, for the changed layout
of the tree kept). fill-2 gives the project's fill timing of the new layout,
with the fill floating. signoff-10 and release-5 are release 1.3.

measure-1 measures how often each register with an enable loads on the
workload, in release 1.3's derivative. gate-1 puts clock gates into the
derivative by synthesis and lays it out in nine trials, and clock-4 gives
their trees; the slacks of both rows are sign-off's timing check on the
trial kept, run on its own build.
signoff-11 and release-6 are release 1.4; the block's rows equal
signoff-10's, since its layout is unchanged.

measure-2 times the compact derivative of release 1.4 at 150 MHz by path
class, placed and with its fill, before the speed grade's RTL changes; its
row gives the project's timing of the ECO stage without fill. loop-1 gives
the placed effect of the speed grade's loop, take and argmax patch,
forwarding-1 the bench case that makes the accumulator banks forward, and
route-4 the speed grade's layout trials, its row the trial kept (E1) at the
ECO stage, with the placed cell area.
signoff-12 and release-7 are release 1.5; the block's and the compact
derivative's rows equal signoff-11's, since their layouts are unchanged, and
the speed grade's row is its own.

edges-1 counts the edges at the ports after reset, a memory test request
and an empty event, on the RTL with the memory test request repair. request-1 lays the repair out anew
on all three layouts, which was not taken further, and then adds it by the
ECO stage to release 1.5's layouts; its row gives the block's ECO stage.
signoff-13 and release-8 are release 1.6, with the repair in every layout;
their block rows are the changed layout's, as for signoff-12.
