clock-1: the clock tree on its routed wires
===========================================

Run signoff-2 failed sign-off's clock slew at the typical corner on four
clock pins under one argmax leaf, and read a ``clock_skew_ns`` of 0.918 ns
where the project's clock check read 0.261 ns. Both come from one cause. The
tree is built and balanced on placement estimates, which run straight across
the SRAMs, while its routes must go round them, because the SRAMs block
Metal1 to Metal4 and Metal5 runs east-west only.

Diagnosis
---------

Sign-off's figure is the spread of the late clock arrival, with the 5% derate,
over the 8,082 register clock pins on its own extraction of the ECO database.
It ran from 2.179 ns (``u_axis.u_output.cand_data[40]``) to 3.096 ns
(``u_center.g_bank[1].u_bank.add_increment[2]``) at the slow corner, in each of
the three modes. The project's check saw none of this because it read the
clock-tree stage's DEF with placement estimates and without the derate. It
now reads the final database with its extracted wires, in every mode, at
every corner, over every register and macro clock pin, with the constraints'
derate, and on the same ECO database it read 0.948 ns and 3.176 ns, so the two
agree within the 54 macro clock pins that only the project's check counts.

The late register sits in the channel between the locus table and histogram
bank 1. Its clock path holds five tree nets that cross the locus table or
run round it:

==========================  ==============  ==========  ==============  ===========
Net                         Driver          Span (um)   Routed (um)     Load (pF)
==========================  ==============  ==========  ==============  ===========
``clknet_10_2_0_clk``       buf_2           147         834             0.149
``clknet_12_2_0_clk``       buf_8           354         1,311           0.213
``clknet_13_5_0_clk``       buf_16          330         994             0.147
``clknet_14_15__f_clk``     buf_16          573         1,388           0.251
``clknet_leaf_112_clk``     buf_8           205         941             0.145
==========================  ==============  ==========  ==============  ===========

``clkbuf_10_2_0_clk`` sits at (469, 1119) um, just south of the locus table
(x 128 to 912 um, y 1,130 to 1,249 um), and drives ``clkbuf_11_2_0_clk`` at
(480, 1255) um, just north of it. The tree builder put the branch point on the
macro, and the legaliser moved the two buffers to either side, so the route
runs 340 um west round the macro's end and back. Its slew at the slow corner
was 0.475 ns. The argmax leaf of the slew miss, ``clknet_leaf_160__00661_``,
spans 359 um and is routed over 1,098 um.

Trials
------

Each trial rebuilt the flow from the clock tree, with the project's clock
check on the ECO database. Insertion and skew are at the slow corner; the
limits are 3.0 ns and 0.6 ns.

=============================================================  ===============  ========  ===========
Trial                                                          Insertion (ns)   Skew      ECO setup
=============================================================  ===============  ========  ===========
as in signoff-2                                                2.228 to 3.176   0.948     +0.126
clock nets routed first, at most 1.5 times their span          unchanged        --        --
tree evened out on the global routes (``repair_clock_tree``)   2.611 to 3.174   0.563     +0.303
clock nets on Metal4 and Metal5                                2.225 to 3.092   0.866     +0.362
Metal4 and Metal5, and the tree evened out                     2.873 to 3.379   0.506     +0.460
Metal4 and Metal5, tree buffers sized, and evened out          2.841 to 3.343   0.502     +0.265
Metal4 and Metal5, and tree buffers sized on the routes        2.233 to 2.691   0.458     +0.328
=============================================================  ===============  ========  ===========

Routing the clock nets first, with a length limit, left every route as it
was, because the macro, not the other nets, forces the detour. Evening out
the tree balances it by delaying the early branches, which takes
the insertion delay over 3.0 ns. What serves is to make the detours cheap.
The clock nets keep to Metal4 and Metal5, whose resistance is about a quarter
of Metal2's, and after the first global route every tree buffer is sized up,
one size at a time, until its output slew on the global routes is at most
0.14 ns at the slow corner. That took seven size steps. The clock nets keep
the layer range in the ECO stage as well.

Before and after
----------------

The project's clock check over all 8,136 register and macro clock pins, with
the derate, is the same in the func, capture and shift modes.

========================  ==========================  ==========================
Corner                    signoff-2 database          this fix
========================  ==========================  ==========================
slow, insertion and skew  2.228 to 3.176, 0.948 ns    2.233 to 2.691, 0.458 ns
typical                   1.370 to 1.957, 0.587 ns    1.373 to 1.681, 0.308 ns
fast                      0.904 to 1.276, 0.371 ns    0.906 to 1.120, 0.214 ns
========================  ==========================  ==========================

Sign-off's clocks, slack and electrical groups on the new database:

=============================  ==========================  ==================
Figure                         signoff-2 database          this fix
=============================  ==========================  ==================
clock slew, typical            157.6 ps, 4 pins over       123.3 ps
``clock_skew_ns``              0.918                       0.439
``port_skew_ns``               0.208                       0.223
setup, slow                    (not run)                   +0.289 ns
hold, fast                     (not run)                   +0.047 ns
=============================  ==========================  ==================

The row for the typical-corner slew left signoff/pending. Sign-off's skew is
now 0.439 ns against the project's 0.458 ns: the project's figure includes the
SRAM clock pins, whose early arrivals set its lower end, so it is the one the
integration notes quote. Both are read with the 5% derate on every arrival,
which the chip's own timing will also apply.
