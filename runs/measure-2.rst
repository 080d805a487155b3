measure-2: the compact derivative at 150 MHz
============================================

The compact derivative of release 1.4, unchanged, was built with the speed
grade's constraints (a 6.666 ns period in ``func``, the test pins and
``rst_n`` at 3.333 ns) from synthesis to the repaired routed layout and its
fill timing, at commit 6b44bcb::

    make VARIANT=fast place classes
    make VARIANT=fast eco fill-timing fill-classes margins check-clock

The copy of the sources carried no patch of the speed grade beyond the
design's period. The class report (``flow/report_classes.tcl``) lists the
five worst setup paths of each path class, placed with an ideal clock and,
on the repaired routed layout, with the fill floating and the built tree.
The excerpts are in ``measure-2/``.

Placed and filled, by class
---------------------------

Synthesis and the placement repair ran at the new period, so the placed
figures are better than the release 1.4 slacks less 0.834 ns that the plan
expected. Every class but the SRAM read and the argmax compare chain kept
+0.5 ns or more at placement.

====================  ===============  ===============  ==========================================================
Class                 Placed, ideal    Filled, tree     Worst path with fill
====================  ===============  ===============  ==========================================================
take                  +0.735           -0.325           accumulator 3 ``forward_older`` to ``u_argmax.pair_votes``
loop registers        +0.588           -0.319           accumulator 1 ``older_word`` to ``u_axis.pair_clamp[2]``
SRAM read             +0.425           +0.135           accumulator 1 ``A_DOUT[6]`` to ``read_word[6]``
gate enables          +1.255           +0.137           ``u_scatter.merged_bank[1]`` to a gate of the scatter
scatter               +0.943           +0.265           ``u_scatter.head`` to ``bank_addr``
hit inputs            --               +0.270           ``hit_valid`` to ``u_center.u_skid.out_data``
memory test pins      +1.553           +0.329           ``u_mbist.bist_addr`` to histogram 6's ``B_BIST_ADDR``
loop write pins       +1.766           +0.386           histogram 7 ``forward_older`` to ``B_DIN[0]``
``cand_ready``        +0.695           +0.402           ``cand_ready`` to ``u_axis.u_output.spare_data``
argmax                +0.456           +0.449           ``pair_votes`` to ``half_index``
outputs               +1.809           +1.159           ``read_word`` to ``scan_out``
====================  ===============  ===============  ==========================================================

::

    corner slow without fill: setup -0.122 ns (tns -0.348), hold 0.278 ns (tns 0.000), wire capacitance 444.76 pF
    corner slow floating fill: setup -0.325 ns (tns -3.552), hold 0.275 ns (tns 0.000), wire capacitance 491.45 pF

The global route's repair reached +0.205 ns, and the detailed routes'
extraction -1.037 ns (the clamp path), which the routed repair brought to
-0.122 ns without fill. The take and the clamp are the two classes that the
layout cannot close, and both start at a vote bank's forwarding select.

The SRAM read
-------------

``make path-trace`` of accumulator 1's read (``measure-2/path_trace_read.txt``)
shows the macro's access at 5.5 ns into a 36 fF load, a ``buf_8`` 417 um
away, and the read register beside its consumers rather than beside the
macro pin. The clock report puts that macro's read clock at 1.838 ns, 93 ps
after its register's (1.745 ns), and the locus table's at 2.014 ns, the
second latest of all macro clock pins. Every macro's clock pins sit on a leaf
buffer of their own (two to four pins), 0.14 to 0.19 ns after the leaf's
input. The macros' read-port inputs keep 0.97 ns or more with fill, and
their hold 0.6 ns or more, so the read clocks can come earlier.

Memory test
-----------

The BIST pins keep +0.329 ns with fill at 150 MHz, after losing 0.53 ns to
the fill, so no register stage is added near the macro groups and the hazard
of such a stage behind the controller's gate does not arise.

What it decides
---------------

- The RTL registers the take at each bank and re-times the clamp, the
  argmax compare chain and the scatter's enqueue (its gate enables are the
  third worst class with fill).
- The tree takes each macro's read clock one buffer up (useful skew), and the
  read registers stay where placement puts them.
- The memory test keeps its controller and pins as they are.
- ``cand_ready`` and the hit inputs stay physical, with their skid registers
  at the pins (x 1,818 to 1,902 um at the east pins, 15 to 284 um at the
  west ones).
