trace-1: the fill's worst path of release 1.2.1, stage by stage
================================================================

With its metal fill extracted as floating metal, release 1.2.1's changed
block missed setup at the slow corner by 0.292 ns on the paths from
``u_axis.event_ready`` to ``u_axis.record`` (run fill-1). This run traces the
worst of them, to ``u_axis.record[285]``, on that release's layout (a clean
clone of commit 0be2bd9, rebuilt by ``make fill-timing`` of that commit) with
``make path-trace``, which times one path on the parasitics without fill and
with floating fill and lists every stage with its cell's place, fanout, load
and slew.

The net and its registers
-------------------------

``event_ready`` and the event's valid form ``accept``, which is the enable of
the axis stage's whole event record: 720 registers, each behind a two-input
select. The record feeds the vote lanes, the replay buffers and the output
head, so the placer spread it in two clusters, about 520 registers at x = 205
to 800 um and about 190 at x = 1,000 to 1,863 um, between y = 340 and 877 um.
``event_ready`` itself stands beside the stage's state register at (1,302,
425) um, with the other three loads of its output.

Why the chain
-------------

Synthesis gave ``accept`` one NOR (``_34967_``, ``sg13g2_nor2b_1``), and the
repair of the placed and the globally routed design built its fanout of 720
out of the smallest buffers and inverters, 17 of them in series on the way to
``record[285]``. That repair timed the wires on estimates with the platform's
layer resistance and without fill, and stopped as soon as every path had its
0.1 ns margin, so no stage was sized up: the flip-flop drives 112 fF over
622 um to the NOR, and single inverters drive up to 113 fF. The ECO stage
repaired on extracted routes, again without fill, and found the path at
+0.293 ns.

What each stage loses
---------------------

The whole trace is ``trace-1/path_trace_release_1.2.1.txt``.

=================================  ==================  ========  ========  ===========  ==========
Stage (output pin)                 Cell                Hop (um)  Load fF   Delay (ns)   With fill
=================================  ==================  ========  ========  ===========  ==========
``event_ready/Q``                  ``sdfrbpq_1``       --        111.8     --           slew +63 ps
``_34967_/Y`` (``accept``)         ``nor2b_1``         622       42.7      0.716        +0.119
``rebuffer1068/Y``                 ``inv_1``           8         30.1      0.409        +0.134
``rebuffer9341/Y``                 ``inv_1``           224       33.2      0.322        +0.055
``rebuffer9430/Y``                 ``inv_1``           49        113.5     0.598        +0.074
``rebuffer3761/Y``                 ``inv_1``           178       65.9      0.648        +0.060
``rebuffer9400/X`` to ``_35689_``  buffers, AOI, inv   46-99     4-43      0.08-0.42    +0.002-0.018
=================================  ==================  ========  ========  ===========  ==========

The data path arrives 0.730 ns later with the fill (8.896 against 9.626 ns),
0.442 ns of it in the first five stages, where single-strength cells drive
long wires whose slew the fill's capacitance stretches. The capture clock
arrives 0.145 ns later too, so the slack falls by 0.585 ns. The loads with
fill are 6 to 42% higher on those stages.

.. code-block:: text

   without fill .../unfilled_slow.spef: slack 0.293 ns
   floating fill .../floating_slow.spef: slack -0.292 ns
   u_axis.event_ready$_DFF_PP0_/Q  sg13g2_sdfrbpq_1  1302.5  425.2   4  111.82  122.11  slew 0.710 -> 0.773
   _34967_/Y                       sg13g2_nor2b_1     964.6  708.8   4   42.67   54.22  0.716 +0.119
   rebuffer1068/Y                  sg13g2_inv_1       960.2  712.5   2   30.13   42.84  0.409 +0.134
   path arrival 8.896 ns without fill, 9.626 ns with floating fill

Fix
---

The cause is a repair that never saw the fill or the kit's cuts, and so left
a slow chain of minimum cells on a wide fanout. The new layout's ECO stage
repairs on parasitics extracted from a copy of the routed design that
carries its fill as floating metal (``ECO_FILL_PARASITICS``), with the kit's
layer and cut resistance, and to a 0.3 ns margin. No RTL change is needed.
On the layout of release 1.3 (commit f33c67c) the same path has +2.494 ns
without fill and +2.339 ns with floating fill. The NOR drives a single
``inv_2`` beside it, which takes the fanout, and the stages that lost most to
the fill are gone. The results of every layout are in run fill-2.
