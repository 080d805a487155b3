request-1: the memory test request repair, laid out anew and as an ECO
======================================================================

A memory test request dropped configuration words that the hit port had
already taken: ``hit_ready`` comes from a register, so the port takes a word
on the edge after the request is taken, and a word can wait in the skid
buffer's second entry behind a LOCUS_WRITE. The control unit went from
WAIT_OUTPUT to START as soon as no event was partly delivered, and the flush
that START raises cleared both buffer entries and had priority over the
configuration write. Commit 481c142 makes WAIT_OUTPUT wait also for
``port_empty`` (``hit_ready`` low and both entries empty), formed in the
center stage from registers.

Function
--------

Sign-off's function checks (``signoff run ... --only
lock,design,bench,coverage,mutants -j 8``) on the frozen RTL, the changed
block's sources and the speed grade's:

==============================  ===================  ===================
Check                           before the repair    with the repair
==============================  ===================  ===================
bench, frozen RTL               14 of 15: the new    15 of 15
                                ``bist_traffic``
                                memory tests, 3
                                errors
bench, changed and speed grade  --                   15 of 15 each
mutants, all / control          --                   27 of 30 / 17 of 20
                                                     (frozen and changed),
                                                     the survivors of
                                                     run bench-3; speed
                                                     grade the five of
                                                     run forwarding-1
coverage                        --                   7 of 7
==============================  ===================  ===================

The first failing word of ``bist_traffic`` before the repair: ``event 11 word
0: predicted 7000000000000001 ... got 50003cf200000001``, a candidate of 60
center votes where the threshold of 100 allows none. The port edge bench
(run edges-1) gives the test's length with the repair.

A new layout of the repaired RTL
--------------------------------

The three layouts were first built anew from the repaired RTL at commit
481c142 with release 1.5's scripts and settings (four threads, eight for
routing). The one synthesis change moved every layout:

===============================  ===========  ===========  ===========
Stage                            Block        Derivative   Speed grade
===============================  ===========  ===========  ===========
global route, before repair      -5.202       -1.340       -0.493
global route, repaired           -3.324       +0.047       -0.020
global route overflow (first)    1            2            1
routed, floating fill            -1.489       -1.101       -1.246
ECO stage, router violations     0            949          554
ECO stage, setup / hold          +0.361 /     --           --
                                 +0.102
===============================  ===========  ===========  ===========

The derivative's and the speed grade's routed repairs left shorts on Metal5
against the supply straps, where more nets than tracks crossed, as trial F of
run gate-1 did; they rerouted 2,390 and 3,344 nets, against 756 in release
1.5's speed grade. The derivative's worst routed path ran from accumulator
bank 1's ``forward_last`` to ``u_axis.pair_clamp[2]`` through an
``a221oi_1`` that drove 0.105 pF with a 2.08 ns slew. With the ECO stage's
setup margin at 0.1 ns in place of 0.3 ns (set on the command line, as a
probe), the speed grade routed clean but kept -0.155 ns, and the derivative
still left 733 violations. On the block the routed repair closed, but the
metal-only change's plan failed on its head-select tap:

.. code-block:: text

   FAIL tap head_load on net7193 to spare_2057_568_mux/S is 161.0 um, over 150 um

The new layouts were not taken further.

The repair as an ECO
--------------------

The layouts of release 1.5 are kept, and the repair enters each by an ECO
(commit 31ff8f9): make takes ``repair/bist_request.patch`` back from a copy
of each build's sources and synthesizes that copy for the floorplan, and the
ECO stage adds five cells beside the control unit's state register before
its timing repairs (``flow/request_repair.tcl``). The speed grade's final
DEF, before the ECO stage, is byte-identical to that of a build of release
1.5 (commit b52c60b) made here; the block's and the derivative's were not
compared with such a build.

===============================  ===========  ===========  ===========
Result                           Block        Derivative   Speed grade
===============================  ===========  ===========  ===========
ECO stage, nets rerouted         5,435        1,379        781
ECO stage, router violations     0            0            0
ECO stage, setup slow            +0.386       +0.333       +0.239
ECO stage, hold fast             +0.065       +0.061       +0.062
setup with fill, floating        +0.539       +0.023       +0.088
hold with fill, fast             +0.121       +0.056       +0.078
``make equivalence``             equivalent   equivalent   equivalent
===============================  ===========  ===========  ===========

The changed block (the metal-only change on the block's new database)
plans 494 connections from 62 spare groups with every tap within 155.9 um
(the listed tap), moves or removes no cell, and keeps +0.476 ns of setup
with its fill floating and +0.118 ns of hold. Without the five cells the
speed grade's final netlist is not equivalent to the repaired RTL (the check ends with exit 1). The speed grade's setup with fill falls from release 1.5's +0.197
to +0.088 ns. Its worst path with the fill is now from
``u_center.u_config.peak_threshold[7]`` to histogram bank 6's
``take_over[0]``, +0.436 ns without the fill; the ECO stage's repairs, which
rerouted 781 nets against release 1.5's 756, routed it where the fill costs
0.348 ns. Which rerouted nets moved it was not traced.

Sign-off of these layouts is run signoff-13.
