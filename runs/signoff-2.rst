signoff-2: whole sign-off run on the ECO database
=================================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the layout from synthesis at
commit 6723043 and ran the whole sign-off on the ECO database and its filled
GDS, then the project's own checks. It took 50 minutes, 40 of them in the
sign-off command, and ended in SIGNOFF FAIL with 28 checks passed and one
failed. The verdict lines are in ``signoff-2/summary.txt`` and the project's
checks in ``signoff-2/project_checks.txt``; the figures are in
``runs/signoff.csv``.

.. code-block:: text

   FAIL  clocks       12 of 15 items passed
           fail slew/func/typ_1p20V_25C: 157.63 ps (at most 150),
                u_axis.u_argmax.pair_votes[5]$_DFFE_PP0P_/CLK; 4 of 8082 pins over
   PASS  slack        57 of 57 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   SIGNOFF FAIL ring_hough (not signed off): 28 passed; failed: clocks

The one miss is the clock slew at the typical corner on four flip-flops of the
argmax under one leaf buffer, 7.6 ps over the limit. The ECO stage leaves the
tree as built, and a tree built with a sink-slew target of 0.18 ns instead of
0.22 ns (a trial build beside the main one) gave the same 157.63 ps, so the
target did not reach that leaf. The item stands in ``signoff/pending``.

==============================================  =====================  =============
Figure                                          Value                    Limit
==============================================  =====================  =============
setup slack, func, slow / typ / fast (ns)       +0.078 / +1.690 /      >= 0
                                                +2.258
hold slack, worst of all modes (ns)             +0.044 (fast)          >= 0
setup slack, capture and shift, slow (ns)       +16.477                >= 0
clock insertion, slow (project check, ns)       2.246 to 2.507         <= 3.0
clock skew, slow / fast (project check, ns)     0.261 / 0.167          <= 0.6
clock slew at registers, typical (ps)           157.6 on 4 pins        <= 150
power of the workload window (mW)               68.1
static drop, sign-off, at the workload power    0.68%                  <= 1.6%
static drop, project check, at 1.25 x power     1.39% VDD, 1.34% VSS   <= 2%
decap share outside the SRAM channels           60.0%                  >= 50%
farthest cell from a spare group (um)           135.6                  <= 150
scan chains                                     8, 997 to 998 flops    equal within 1
DRC markers, router violations                  0, 0                   0
center_stage_load                               1.00                   <= 1.25
==============================================  =====================  =============

Sign-off's own ``clock_skew_ns`` figure reads 0.918 ns, against 0.261 ns from
the project's check over the clock pins of everyregister and macro. The
sign-off command does not hold that figure to a limit, and the difference has
not been traced. The scan shift, four-state reset and memory-test simulations
passed on the ECO netlist as well as on the routed netlist before the ECO.

Not run: the kit's extra DRC rules (``[decks] extra_rules = false``), checks
inside the SRAM macros, which DRC and LVS take as black boxes, and the
metal-only change of the candidate word's bit 63.
