place-1: first full-size placement
==================================

The first synthesis of the full RTL (8 vote lanes) gave 43,643 cells with
8,314 registers and 0.73 mm2 of cells, against the plan's 31,000 instances
and 0.62 mm2. The die was sized from that figure at 53% starting utilization
and 1.3:1, which gives 2,169 x 1,667 um instead of the plan's 2,050 x 1,580.
The macros went into the facing pairs of the plan, with soft blockages at the
channel mouths.

Placement was timing-driven. A run without it gave +0.37 ns of worst setup
slack and 920,000 um2 of cells, and with it +0.77 ns and 902,000 um2, so it
stays on. The committed run, after port buffers and repair, reads at the slow
corner with ideal clocks, 5% OCV and 0.23 ns of uncertainty:

.. code-block:: text

   cells 51280 (scan flops 8314, other flops 0)
   cell area 908626 um2, macro area 1037388 um2, core 3557710 um2
   utilization 54.7 %
   worst setup slack 0.444 ns
   total negative slack 0.000 ns
   worst hold slack -0.696 ns
   slew, capacitance and fanout violations 4 0 0

The worst path runs from an axis bank's forwarding flag through a chain of
repair buffers into the argmax's vote compare. The hold misses are at SRAM
data-in pins and wait for the clock tree. Four SRAM data-in pins missed the
0.6 ns slew limit, driven by ``sg13g2_a221oi_1`` cells that a second repair
pass left alone; the clock-tree stage repairs them (run cts-1).

The cell count decided the lane count: the same synthesis with area settings
gave 42,355 cells with 8 lanes and 37,537 with 4, so the block was rebuilt
with 4 lanes (commit a6a8210).

=====================  ==========================
Figure                 Value
=====================  ==========================
commit                 cfe9591 (8 lanes)
synthesized cells      43,643
placed cells           51,280
worst setup slack      +0.444 ns
hold (ideal clocks)    -0.696 ns
=====================  ==========================

Not checked in this run: routing, parasitics and the test modes.
