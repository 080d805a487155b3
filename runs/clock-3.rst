clock-3: the block's clock tree laid out again
==============================================

Release 1.2.1's block carried the tree of release 1.0. By the project's clock
check with the kit's cuts its skew was 0.576 ns at the slow corner (24 ps
under the 0.6 ns limit), its insertion 2.099 to 2.675 ns and its typical slew
119.2 ps (run signoff-9). This run builds the block's tree with what the
derivative's tree taught (run clock-2) and traces what is left. Each attempt
below is a full layout of the block on the same floorplan, through the routed
repair, with the settings of the commit named and one change; the clock
figures are the project's check on the extracted routes of the frozen
database, the builder's its own estimate at the tree stage.

Attempts
--------

=====  ==========================================  ======  =================  =================  ======  ==========
Try    Settings                                    Levels  Builder (ns)       Extracted (ns)     Skew    Slew, typ
=====  ==========================================  ======  =================  =================  ======  ==========
A      leaves of 100 um, Metal4/Metal5 wire        --      --                 2.028 to 2.447     0.418   65.3 ps
       values, target 0.15 ns (commit 1ecd67d)
B      A with spare groups beside the tapped       18      2.346 to 2.480     2.545 to 3.017     0.472   59.7 ps
       registers (commit 8996eb0)
C      B with inverters in the tree                20      2.102 to 2.234     2.231 to 2.731     0.500   72.3 ps
D      B with a target of 0.2 ns                   21      1.800 to 1.974     not routed         --      --
E      B with a repeater every 600 um              10      1.365 to 1.497     1.471 to 1.865     0.394   64.4 ps
F      E with spare groups of stronger gates       10      1.454 to 1.594     1.553 to 1.907     0.353   62.3 ps
       (commit e40ed5f)
=====  ==========================================  ======  =================  =================  ======  ==========

A met every clock target but was not kept, since its spare groups, those of
the release, left taps of the change over the 150 um budget (run spares-2).
With the groups beside the tapped registers (B) the builder gave the same tree a depth of
18 and the latest registers came 17 ps over the 3.0 ns insertion limit. C
kept within the limit, but its macros' clocks came 0.43 ns after their read
registers' in bank 3 of the axis stage, and the routed repair reached only
+0.186 ns. D left -0.47 ns at global route and was not routed.

The trace of B (``make clock-trace``) shows the cause. From the clock pin to
the latest register the path held 16 repeaters above the leaf, each 0.12 to
0.18 ns and each about 300 um from the last: the builder places a repeater
every ``CTS_BUF_DISTANCE`` on its upper branches. Three branches on the way to
the south row routed 1,056, 872 and 824 um for 588, 427 and 549 um straight,
round the macros, and added about 0.4 ns there:

.. code-block:: text

   cell                master          delay  net                 loads  hpwl   routed  slew    arrival
   clkbuf_11_7_0_clk   sg13g2_buf_16   0.1518 clknet_11_7_0_clk   4      587.6  1056.0  0.1114  1.7892
   clkbuf_12_7_0_clk   sg13g2_buf_16   0.1797 clknet_12_7_0_clk   3      426.6   872.0  0.1377  2.0228
   clkbuf_14_26_0_clk  sg13g2_buf_8    0.2041 clknet_14_26_0_clk  7      548.6   823.6  0.1623  2.4593
   clkbuf_leaf_303_clk sg13g2_buf_4    0.2398 clknet_leaf_303_clk 6       65.2    96.0  0.0824  3.0171

With a repeater every 600 um (E) the tree has 10 levels and the insertion
fell by 1.1 ns; branches that route round the macros still make most of the
skew. The layout kept (F) routes the clock nets on Metal4 and Metal5 as the
earlier ones did. A non-default rule for the clock nets was not tried,
since F met both of this release's clock targets (skew at most 0.543 ns,
typical slew at most 120 ps) with margin.

Result
------

=================================  ===============  ===============
Project's clock check, slow        Release 1.2.1    Release 1.3
=================================  ===============  ===============
insertion, frozen                  2.099-2.675 ns   1.553-1.907 ns
skew, frozen                       0.576 ns         0.353 ns
typical slew at a register         119.2 ps         62.3 ps
=================================  ===============  ===============

The changed layout's figures, from the sign-off build, are in run
signoff-10. Because the insertion moved by about 0.6 ns, the chip's tree must
take the new latency from the block's rebuilt timing models; the
integration notes give it.
