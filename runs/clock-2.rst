clock-2: the derivative's clock slew and skew traced to their causes
===================================================================

Release 1.2's derivative signed off with a typical clock slew of 148.4 ps at
``u_center.u_locus_table.read_data[37]`` and a slow-corner skew of 0.568 ns,
where the project's clock check read 116 ps at most and the tree builder's own
skew was 113 ps. This run traces both differences on release 1.2's layout
(commit bc291d9, the build of run signoff-8), fixes their causes, and lays the
derivative out again (commit 8aeedb8). The released block's layout is not
changed.

Slew: the parasitics
--------------------

Sign-off and the project's check read the same 8,176 register clock pins in
the same three modes at the typical corner; sign-off's slew check leaves the
macro clock pins out, as the project's does. Sign-off takes the larger of the
rising and falling slew, the project's check took the rising one alone. At the
worst pin the rising slew is the larger (148.36 against 144.01 ps), so the
transition does not explain the difference. The layout's session of the clock
report, given sign-off's typical SPEF in place of the project's, reads 148.39
ps at that pin, so the parasitics do:

=====================================  ==============  ===============
``clknet_leaf_78_clk`` (typical)       project's SPEF  sign-off's SPEF
=====================================  ==============  ===============
capacitance                            0.1889 pF       0.1900 pF
resistance, sum of the net's resistors 497 ohm         1,041 ohm
slew at ``read_data[37]/CLK``          105.6 ps        148.4 ps
=====================================  ==============  ===============

The platform's estimate settings, which every stage sources when it reads its
DEF, overwrite the resistance of the technology's layers in the database:
after them Via1 to Via4 read 0.002 ohm a cut instead of the kit's 20 ohm, and
TopVia1 0.0004 ohm instead of 4. Every extraction of the project had taken
those values, so its SPEF files, the ECO stage's repair, the clock check, the
margins and the hand-off SPEF left the cuts out. Sign-off sets the kit's cut
values before it extracts. From commit 020efcb the project's extraction and
its drop analysis put the abstract's values back first. The released layout's
ECO stage keeps its old extraction (``ROUTED_EXTRACTION_CUTS = estimate``), so
that its databases rebuild unchanged, and its routed, ECO and views
extractions after that take the kit's values. The clock check reads both
transitions from commit ee1b449, and its planted fault ``clock_fall_slew_high``
(a falling slew of 200 ps at ``u_control.bist_done``) fails it. The check
before that commit, given the same report without its falling column, passed:

.. code-block:: text

   new check: FAIL func/typ: falling slew 200.0 ps at u_control.bist_done$_DFFE_PP0P_/CLK, over 151 ps
   old check: func/typ: largest slew at a register 150 ps (u_axis.g_bank[1].u_bank.read_word[16]...)
              clock check passed

(run on the derivative's reports of the first row below, with a limit of 151
ps, since that layout was itself over 150 ps). With the kit's cuts in its
repair and its check, the released tree of the derivative failed at 150.3 ps.

Slew: the leaf
--------------

``clkbuf_leaf_78_clk`` (``sg13g2_buf_16``) stood at (542, 1096) um, above the
locus table (y = 971 to 1,090 um). Five of its eight loads were histogram bank
registers beside it, and three, the read-data registers of bits 32, 33 and 37,
stood below the table at y = 952 to 960 um. The net's straight length is 196
um and its route 996 um, round the table's east end on Metal4 and Metal5. The
ten pins over 119 ps after the first repair all hung from such leaves: each
drove registers on both sides of a macro (the locus table, the accumulator
pairs A0/A1, the argmax registers beside A2/A3), on routes of 788 to 1,150 um.
The tree builder groups sinks by distance, and a leaf may span 200 um, more
than any macro's height (118 um). The derivative's leaves now span 100 um at
most (``CTS_CLUSTER_DIAMETER``).

Skew: stage by stage
--------------------

``make clock-trace`` lists the clock path of the latest and of the earliest
clock pin with each net's straight (``hpwl``) and routed length, on the tree
stage's estimates and on the extracted routes. On release 1.2's layout, at the
slow corner:

================================  ==============  =================
Path                              builder's view  extracted
================================  ==============  =================
``read_data[37]/CLK``, latest     2.341 ns        2.685 ns
``spare_1218_679_flop/CLK``       2.315 ns        2.087 ns
skew of the two                   0.026 ns        0.598 ns
================================  ==============  =================

Two causes stand out. On the latest path, five nets route two to five times
their straight length round the locus table (``clknet_5_0_0_clk`` 261 to 600
um, ``clknet_7_2_0_clk`` 154 to 883 um, ``clknet_11_4_0_clk`` 258 to 1,037 um
and the leaf, 196 to 996 um), which adds 0.19 ns of wire delay and slows the
edges into the next stage. On the earliest path every net routes within 20%
of its straight length, and the extracted path is 0.23 ns earlier than the
builder's: the estimates give clock wires the platform's clock values (2.49
ohm and 0.145 fF a um), four times the resistance of the Metal4 and Metal5
that the clock is routed on. Spare flip-flops and macro clock pins are sinks
that the builder balances like the others; in the trees of this run an
earliest pin was a spare flip-flop or a macro's ``A_BIST_CLK``, each on a
short direct path.

Attempts
--------

Each row is a layout of the derivative built from the tree stage on, with the
kit's cuts in repair and check; skew and insertion are the slow corner's,
slew the typical one's, from the project's check over every register and
macro clock pin. The builder's skew is its own figure (its log of one trial
was not kept). Rows marked with an
overflow were routed as probes with the global route's zero-overflow gate
left out, to judge the tree only; no such layout is used.

=====================================  ========  =========  ========  ===============  ========  ========
Tree                                   target    builder's  skew      insertion        slew      overflow
=====================================  ========  =========  ========  ===============  ========  ========
release 1.2's tree                     0.15 ns   113 ps     0.580 ns  2.107-2.687 ns   150.3 ps  0
balanced again on the global routes    0.15 ns   113 ps     0.525 ns  2.247-2.772 ns   226.8 ps  0
the same, target 0.3 ns                0.3 ns    not kept   0.680 ns  2.520-3.200 ns   169.1 ps  0
built on the extraction rules          0.15 ns   101 ps     0.384 ns  2.035-2.419 ns   144.1 ps  3
the same, target 0.3 ns                0.3 ns    245 ps     0.850 ns  2.109-2.959 ns   189.1 ps  2
leaves of 100 um at most               0.15 ns   133 ps     0.395 ns  2.037-2.432 ns   60.3 ps   3
the same, target 0.2 ns                0.2 ns    167 ps     0.440 ns  1.913-2.353 ns   60.3 ps   3
the same, target 0.3 ns                0.3 ns    238 ps     0.561 ns  2.100-2.661 ns   65.1 ps   0
100 um leaves and extraction rules     0.15 ns   117 ps     0.517 ns  1.883-2.400 ns   70.4 ps   3
100 um leaves, Metal4/Metal5 wires     0.15 ns   108 ps     0.488 ns  2.002-2.490 ns   64.1 ps   0
the same, target 0.3 ns                0.3 ns    251 ps     0.597 ns  1.999-2.596 ns   61.6 ps   0
=====================================  ========  =========  ========  ===============  ========  ========

Balancing the tree again on the global routes (the layout tool's own tree
repair, with a 0.15 ns skew and 0.12 ns slew aim) judged the tree by the
global route's estimates, which carry the detours but little of the cuts'
resistance; the extracted slew got worse. Estimates from the extraction rules
(the layout tool's forecast of extraction, which leads wires round the
macros) made the builder see the detours, but its leaves still crossed the
macros. The layout that stands has leaves of 100 um at most and clock wires
estimated with the values of Metal4 and Metal5 (``CLOCK_WIRE_LAYERS``); its
builder target stays at 0.15 ns, since the released 0.3 ns gave 0.597 ns.

The layout that stands
----------------------

``make VARIANT=compact eco check-clock`` at commit 8aeedb8 (the trial of the
row above gave the same figures):

.. code-block:: text

   [INFO CTS-0901]  Latency 1896.3 - 2004.1 ps, skew 107.8 ps, largest slew at a register 84.3 ps, wire 188871 um
   overflow 0
   eco slow: setup 0.389 ns (tns 0.000), hold 0.243 ns (tns 0.000)
   eco fast: setup 2.366 ns (tns 0.000), hold 0.066 ns (tns 0.000)
   func/slow: 8230 clock pins (54 of macros), insertion 2.002 to 2.490 ns, skew 0.488 ns
     (latest u_center.u_locus_table.read_data[57]$_DFF_PP0_/CLK, earliest spare_71_68_flop/CLK)
   func/typ: largest slew at a register 64.1 ps, rising (u_center.u_config.locus_data[57]$_DFFE_PP0P_/CLK)

The builder's view of the earliest pin now agrees with extraction (2.037
against 2.002 ns). The builder's skew still lies 0.38 ns under the extracted
one, and the latest path shows why: four of its nets route round macro rows,
``clknet_6_3_0_clk`` 491 to 926 um, ``clknet_7_3_0_clk`` 225 to 471 um,
``clknet_10_3_0_clk`` 181 to 352 um and ``clknet_12_7_0_clk`` 532 to 1,451
um, and take the path from 2.076 ns in the builder's view to 2.490 ns. This
remaining gap is listed in the README. The derivative's slew (64.1 ps) and
skew (0.488 ns) keep more margin than the block's; sign-off's figures of this
layout are run signoff-9's.

The released block, whose layout is unchanged, now reads with the kit's cuts
0.548 ns of skew, 2.075 to 2.623 ns of insertion and 111.5 ps of typical slew
in the project's check of the frozen layout.
