route-2: clock tree, routing and ECO of the compact derivative
==============================================================

The derivative went from the placement of run place-2 through scan, spares,
the clock tree, decap, routing and the ECO stage with the released scripts
and its own settings (``make VARIANT=compact eco gds views``, 3 min 1 s at
four threads).

The first whole build reached the ECO stage with +0.218 ns of setup at the
slow corner and +0.054 ns of hold at the fast one, but the clock check failed
at the slow corner in every mode:

.. code-block:: text

   func/slow: 8230 clock pins (54 of macros), insertion 2.381 to 3.018 ns, skew 0.636 ns
   FAIL func/slow: insertion delay 3.018 ns at u_axis.g_bank[1].u_bank.read_addr[7]$_DFF_PP0_/CLK, over 3.0 ns
   FAIL func/slow: skew 0.636 ns, over 0.6 ns

The 583 sinks later than 2.8 ns were nearly all in the two accumulator
channels, the farthest from the clock pin in the north row. Their path had 16
levels, all buffers of 0.13 to 0.18 ns each, and the tree builder had said
that it kept to buffers, at an estimated 21% more latency. The released tree
on the same scripts used inverters in its upper levels at 0.06 to 0.10 ns
each. With buffers and inverters named as the tree's cells, the tree came
0.4 ns earlier and the check passed with room:

===============================  =====================  =====================
Figure, slow corner              Buffers only           Buffers and inverters
===============================  =====================  =====================
tree builder's latency           2.48 to 2.77 ns        2.00 to 2.32 ns
insertion, extracted             2.38 to 3.02 ns        2.04 to 2.53 ns
skew, extracted                  0.636 ns               0.491 ns
typical slew at registers        96 ps                  88 ps
setup after the ECO stage        +0.218 ns              +0.330 ns
hold after the ECO stage (fast)  +0.054 ns              +0.064 ns
===============================  =====================  =====================

Detailed routing took its 662 violations of the first pass to 0, with two
antenna diodes placed after global routing. The wire is 2,811 mm long with
390,014 vias (3,258 mm in the released layout). The ECO stage rerouted 267
nets with no router or antenna violation. The worst setup path at the slow
corner is an accumulator bank's take flag into the register of the
saturation flag's clamp for that pair (+0.330 ns), and the worst
read-increment-write loop has +0.353 ns.

The project's checks on this build all pass (``make VARIANT=compact
signoff-layout``, before sign-off's own run):

=====================================  =====================================
Check                                  Result
=====================================  =====================================
floorplan, outline and pins            65.0%, 1.300, 2,854,937 um2
scan chains                            8 chains of 1,000 or 999 flip-flops
spare reach                            181 groups, farthest cell 90.6 um
decap outside the 7 channels           60.0% of 690,195 um2 of empty sites
clock, every mode and corner           insertion <= 2.53 ns, skew <= 0.49 ns
scan shift, four-state, memory test    PASS on the ECO netlist
equivalence of the ECO netlist         equivalent to the changed RTL
=====================================  =====================================

Metal fill covers Metal1 2.7%, Metal2 13.5%, Metal3 11.6%, Metal4 20.8%,
Metal5 30.9%, TopMetal1 21.1% and TopMetal2 31.8% of the die, the TopMetal2
fill in the cell ``ring_hough_compact_fill_TopMetal2`` and out of the five
feed corridors.

Not checked in this run: sign-off's timing, drop, DRC and LVS, which are run
signoff-8's.
