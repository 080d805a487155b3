route-1: routing, fill and the GDS
==================================

The first routing ran on the 8-lane clock-tree database (cts-1). The global
router's overflow was all vertical, in the 40 um gaps of the south macro row
(x of about 675 to 715 and 1,418 to 1,458 um) and in the 7.5 um margin east of
the A2/A3 pair, whose channel has no east opening. The layer adjustments were
read from the congestion map and set in two parts: the macro rows and 50 um
beside them keep more capacity, and the middle band keeps the usual values.

=====================================================  ========
Global-route adjustments (Metal2 / Metal3 / Metal4 /   Overflow
Metal5)
=====================================================  ========
0.65 / 0.5 / 0.15 / 0.15 everywhere                    3,006
0.2 everywhere                                         588
rows 0.05 / 0.3 / 0 / 0.1, band 0.65 / 0.5 / 0.15      0
/ 0.15, 50 um margin
=====================================================  ========

Detailed routing took the 972 violations of its first pass to 0. Antenna
repair placed 9 diodes after global routing and the router's own cure took
the antenna nets from 78 to 0; the final database holds 34 diodes. The wire
is 3,258 mm long with 425,545 vias. Sign-off's placement, macros, grid,
routing and antenna groups passed on this database.

Metal fill brought every layer over its density rule; the kit's density deck
found no marker (Activ 37.0%, Metal1 37.6%, Metal2 38.2%, TopMetal1 39.8%,
TopMetal2 37.2%). The front-end layers meet their rules without fill, Activ
only 2 points over its 35% minimum. TopMetal2 carries fill only because its
density rule is checked on the block; the chip must cut that fill under its
straps.

The kit's DRC deck without the extra rules found one rule broken, 2,048
``metal1_pin_Offgrid`` markers, all inside the kit's own
``RM_IHPSG13_1P_256x64_c2_bm_bist`` layout (1,024 Metal1 pin vertices off the
5 nm grid, counted once in the cell and once at the top). Nothing in the
block's own wiring can change them.

The static drop at the routed design's vectorless power (150 mW, an
estimate) was 27.3 mV on VDD and 27.8 mV on VSS; at 1.25 times that power it
is 2.85% and 2.90%, over the 2% limit. The worst points lie in the A0/A1
channel. The grid passes if the workload's power is under about 103 mW, which
the workload's own power from sign-off decides.

Timing after routing was not closed here. The same stages on the 4-lane build
(0 overflow, 0 router and antenna violations) read -3.7 ns of setup and
-2.1 ns of hold at global routing, while that build's clock-tree stage had
read +0.87 and +0.25 ns, because the placement estimate misses the detours around the SRAM
rows, which block Metal1 to Metal4 (run signoff-1).
