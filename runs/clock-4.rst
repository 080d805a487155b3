clock-4: the derivative's tree with inferred clock gates
========================================================

Release 1.3's derivative has a tree of 2,240 cells and 17 levels. By the
project's clock check its registers see the clock 2.002 to 2.490 ns after the
clock pin at the slow corner, 0.488 ns apart, against limits of 3.0 ns and
0.543 ns (run signoff-10). With the gates of run gate-1 the tree also drives
565 gate clock pins, and every register behind a gate sits one gate delay
and the gate's own branch below it. The builder balances those branches
against the ungated registers. Every trial below is that of run gate-1 with
the same letter; the builder's figures are its own estimate at the tree
stage, the extracted ones the project's check over all 8,229 or 8,230 clock
pins, gated ones included.

=====  ========================================  =====  ======  ===============  =================  ======  ==========
Trial  Settings                                  Cells  Levels  Builder (ns)     Extracted (ns)     Skew    Slew, typ
=====  ========================================  =====  ======  ===============  =================  ======  ==========
A      gates, 300 um between repeaters           3,609  19      2.292 to 2.461   2.284 to 2.711     0.426   62.0 ps
B      A at 600 um                               3,446  12      1.599 to 1.746   1.683 to 2.053     0.370   --
C'     fewer gates (C), 300 um                   --     --      --               2.145 to 2.691     0.546   77.0 ps
C      fewer gates, 600 um                       --     --      --               1.703 to 2.067     0.364   83.8 ps
E      C on release 1.3's outline                3,183  12      1.779 to 1.930   1.729 to 2.123     0.393   59.2 ps
F      E with copies of the gates by location,   3,053  11      1.723 to 1.898   not routed clean   --      --
       gates moved to their part's centre
G      E with copies of the gates by location    3,170  12      1.673 to 1.842   1.791 to 2.195     0.404   63.0 ps
G'     G, routed repair with a 20% cap margin    3,170  12      1.673 to 1.842   1.791 to 2.177     0.385   63.0 ps
=====  ========================================  =====  ======  ===============  =================  ======  ==========

At the released repeater distance of 300 um the gated tree is two levels
deeper than release 1.3's and its latest registers come 0.2 ns later, and in
C' the skew passed the limit by 3 ps. At the block's 600 um (release 1.3's
run clock-3) it has 11 or 12 levels and the insertion falls by 0.6 ns, so
the derivative now takes 600 um as well.

The trace of E (``make clock-trace``) shows the earliest register, one of the
output's holding registers, behind ``clockgate$_41`` at the eighth stage
with one leaf buffer after it, and the latest, a histogram bank's address
register, at the eleventh stage of an ungated branch. The gate costs
0.208 ns, about one repeater:

.. code-block:: text

   cell                 master          delay   net                    loads  hpwl    routed  slew    arrival
   clkbuf_leaf_22_clk   sg13g2_buf_2    0.1717  clknet_leaf_22_clk     3      120.8   122.7   0.0887  1.3496
   clockgate$_41        sg13g2_slgcp_1  0.2084  _00707_                3      50.2    52.2    0.0937  1.5590
   clkbuf_leaf_0__00707_ sg13g2_buf_2   0.1699  clknet_leaf_0__00707_  5      26.0    32.7    0.0669  1.7293

   clkbuf_7_21__f_clk   sg13g2_buf_8    0.1832  clknet_7_21__f_clk     8      286.7   707.1   0.1482  1.8900
   clkbuf_leaf_218_clk  sg13g2_buf_4    0.2306  clknet_leaf_218_clk    8      61.5    81.7    0.0771  2.1225

The copies of G and G' (101 copies of the 53 gates whose registers span
more than a leaf) leave the tree's size, wire (211 mm against 219 mm) and
insertion much as they were. G' is the layout kept; its latest pin is
an accumulator SRAM's clock and its earliest a scatter queue entry behind an
inferred gate, 0.385 ns apart at the slow corner, 0.284 ns at the typical
and 0.221 ns at the fast one.

As in release 1.3, the skew comes from upper branches that route round the
macro rows at up to twice their straight length (``clknet_7_21__f_clk``,
707 um for 287 um). The builder placed a leaf buffer behind every gate, also
where the gate's registers lie within one leaf. The tree's own cells draw
9.81 mW in E against 13.52 mW in release 1.3 (run gate-1).
