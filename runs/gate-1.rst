gate-1: clock gates inferred by synthesis in the compact derivative
===================================================================

Release 1.3's derivative draws 67.996 mW on the overlap workload at the
typical corner (run signoff-10), 41% of it in the clock pins of its 8,166
scan flip-flops. Release 1.4 must bring it to 57.8 mW or less with every
other target, the outline and the floorplan unchanged. Run measure-1 found
12.6 mW to gain from clock gates on the registers that already have an
enable in the RTL. This run puts those gates in by synthesis, with no RTL
change, and lays the derivative out with them. Each trial below is a full
layout through the routed repair at four threads; power is sign-off's power
check on the trial's own build (``signoff run --only bench,parasitics,power``),
slack sign-off's timing check where it was run and the routed repair's report
elsewhere, and the clock figures the project's check.

Synthesis
---------

With a gate cell named, synthesis gated nothing in the whole design (its
note is quoted in ``tools/README.rst``), while each of the scatter, the
argmax, the output and the axis stage alone took gates. The cause is the
reset input's maximum delay in the functional constraints
(``set_max_delay 3.75 -from rst_n``), which bounds the scan capture path
through the reset bypass. Through the bypass every register's clear lies on
that exception, and synthesis keeps the enable select of any register whose
clear is excepted. Without that one line the same run gave 1,098 gates; with
the line but without the false hold path it still gave none. Synthesis now
drops the path exceptions of ``rst_n`` (``SYNTH_UNTIMED_EXCEPTIONS``) and
times the reset input at the full period. The layout and sign-off keep the
maximum delay.

The gate is ``sg13g2_slgcp_1``, the cell of the RTL's own gates. Synthesis
ties its test enable low, and the floorplan puts it on ``scan_en`` with the
flip-flops' scan enables. The gate drives at most eight clock pins within its
Liberty fanout limit, so nearly every gate holds seven or eight registers
(294 and 204 of 565), and a limit of 32 bits behind one gate changed nothing.
A minimum of 8 bits leaves out what 4 bits leaves out (run measure-1).

Trials
------

=====  ===============================================  =====  ========  =======  ======  ======  =================  ======
Trial  Settings                                          Gates  Power     Setup    Hold    Fill    Insertion (slow)   Skew
=====  ===============================================  =====  ========  =======  ======  ======  =================  ======
A      every enable of 8 bits or more, skid registers    661    54.091    +0.598   +0.084  +0.173  2.284 to 2.711     0.426
       ungated, released tree (300 um), commit 6970191
B      A, a repeater every 600 um                        661    --        -0.069   --      --      1.683 to 2.053     0.370
C      B, groups of measure-1 left ungated               565    --        +0.307   --      --      1.703 to 2.067     0.364
C'     C at 300 um                                       565    --        --       --      --      2.145 to 2.691     0.546
D      C on release 1.3's outline, commit bf6a046        565    --        +0.004   --      --      --                 --
E      D, routed repair on the fill's parasitics,        565    53.942    +0.390   +0.052  +0.147  1.729 to 2.123     0.393
       commit d992f79
G'     E, gates copied by location, capacitance margin   666    54.493    +0.387   +0.091  +0.023  1.791 to 2.177     0.385
       of 20% in the routed repair, commit 8b79bac
=====  ===============================================  =====  ========  =======  ======  ======  =================  ======

Power is in mW, slack in ns (setup at the slow corner, hold at the fast one),
and the fill column is the setup slack with the metal fill floating. A met
every target, but its die had shrunk by 4%: the floorplan sizes the core from
the netlist's cell area at 65%, and the gates replace most of the enable
selects (27,707 synthesized cells against release 1.3's 38,620). The
derivative now keeps release 1.3's outline (``DIE_SIZE``,
1,926.72 x 1,481.76 um), which the floorplan check holds. B and C take the
block's repeater distance; at 300 um the gated tree had 19 levels and C' came
3 ps over the release's skew target of 0.543 ns (run clock-4). C leaves ungated the groups
that measure-1 found to cost more than they save, and the configuration and
memory test registers, whose own gates stay shut on the workload.

D's routed repair stopped at +0.004 ns on the argmax's compare chain, from
``u_axis.u_argmax.pair_votes[0]`` to ``half_votes[0]``. The launching
register stands 460 um from its compare logic (as it did in release 1.3) and
drives 0.267 pF with a 1.47 ns clock-to-output, and it is clocked 0.27 ns
after the capturing register, each behind a gate of its own under the axis
stage's gate. The repair's estimate had closed the path at +0.302 ns before
the changed nets were routed again. With the repair reading the layout's
metal fill, as the block's does (E), the path keeps +0.390 ns at sign-off
and +0.147 ns with the fill.

=====================================  =============  ==========
Group (mW), typical corner             release 1.3    trial E
=====================================  =============  ==========
macros                                 21.584         21.584
clock network                          13.538         10.970
registers                              28.191         17.110
combinational                          4.837          4.309
total                                  68.150         53.974
sign-off                               67.996         53.942
=====================================  =============  ==========

The release 1.3 column is run power-1's breakdown of the same layout. In E
the tree has 3,183 cells (9.806 mW, against 2,240 and 13.522 mW), the 565
gates draw 1.178 mW and the repair buffers 1.945 mW. In G', the layout kept,
the groups are 11.545, 17.094 and 4.305 mW and the total 54.528 mW (sign-off
54.493 mW): the tree has 3,170 cells (10.180 mW) and the 666 gates and copies
draw 1.349 mW. The 4,063 registers
behind the inferred gates have their clock 8.6% of the cycles on the
workload: the scatter's queue entries 15.4%, the axis vote's queues 6.5%,
the argmax 2.0%, and the event record and the output's holding registers
under 0.1%.

Sign-off's checks on G' (``--only bench,parasitics,power,slack,clocks,electrical,equiv,rtl,structure,crossings``):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 67 s
   PASS  slack        57 of 57 items passed, 68 s
   PASS  clocks       15 of 15 items passed, 116 s
   PASS  power        3 of 3 items passed, 123 s
   power_mw=54.493 setup_slack_ns=0.38668 hold_slack_ns=0.090957

and the breakdown's groups (``make VARIANT=compact power-breakdown``):

.. code-block:: text

   group                                  cells   internal  switching   leakage      total  share
   macros                                    15     21.583      0.000    0.0017     21.584  39.6%
   clock network                           3842      6.079      5.464    0.0013     11.545  21.2%
   registers                               8176     16.147      0.942    0.0056     17.094  31.3%
   combinational                         140375      1.299      2.975    0.0310      4.305   7.9%
   total                                 152408     45.108      9.381    0.0396     54.528 100.0%

Copies by location
------------------

In E, 53 of the 565 gates have registers that span more than a leaf's
100 um, the widest 799 um. The tree builder was allowed to copy them and
made no copy. The tree stage then copies them
itself (``CTS_CLONE_GATES``): each group of a gate's registers that spans
more than 100 um is halved along its longer side until every part fits, and
each part beyond the largest gets a copy of the gate at its centre, on the
same clock, enable and test enable. That gave 101 copies of the 53 gates.
With the gates also moved to the centre of their largest part (F), the
routed repair left 583 router violations, all shorts on Metal5 with the
supply straps where more nets than tracks crossed, and the extraction refused
the layout. With each gate left in place and only its copies moved (G), the
layout routed clean and sign-off's timing passed (+0.434 ns, +0.088 ns), but
sign-off's extraction read 307.7 fF on one net, ``_22889_/Y``, an inverter
160 um from its loads, against a limit of 300 fF, which the routed repair
had seen under its 10% margin. G' repairs with a 20% margin, and every check
that was run on it passes. It is the layout kept. The copies cost 0.55 mW
against E, and leave 0.023 ns of setup with the fill floating against E's
0.147 ns. That path runs from histogram bank 7's ``forward_last`` to
``u_center.pair_clamp[3]`` and loses 0.387 ns to the fill (+0.410 ns without
it); the solid Metal2 and Metal3 fill of the derivative lies beside its
wires.

Not checked: the activity of a gated layout by register group, since the
measurement script finds enables from their selects, which the gates
replace (``make enable-activity`` fails on E with 927 of 5,232 enables
resolved).
