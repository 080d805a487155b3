drop-1: the static drop with the kit's layer resistance, layer by layer
=======================================================================

The project's drop analysis (``make ir_drop``) read 1.39% of VDD on the
changed block up to release 1.2 and 1.28% in release 1.2.1, whose layout is
the same. The difference is commit 020efcb, from which the analysis puts the
technology abstract's resistance back on every layer after the platform's
estimate settings have overwritten it. This run lists the values on both sides
and measures each layer's share of the change, on the released databases of
run signoff-9 (build of commit 711ba1b, the changed block's DEF with sha256
``b2f10967...``, the frozen block's ``ba6483c6...``) at commit e832ee4, whose
``IR_DROP_ESTIMATE_LAYERS`` leaves the named layers at the estimate's value.
Every run is fed at the supply pins alone and scaled to 1.25 times sign-off's
workload power of run signoff-9 (67.8854 mW for the changed block, 67.7818 mW
for the frozen one, as recorded in ``signoff.csv``).

Layer values
------------

The values were read from the database in a layout session and in an OpenROAD
session, once after the LEF files were read and once after the estimate
settings were sourced, in the order of the drop analysis (Liberty first). Both
tools gave the same figures. Metal layers are in ohm a square, cuts in ohm a
cut. The kit's values are the technology LEF's ``RESISTANCE``, which is what
020efcb restores. The estimate settings give each metal in resistance per
length, which the database holds as that figure times the layer's minimum
width.

=========  =============  ==================  =====================  ======
Layer      Kind           Kit (LEF)           Estimate settings      Ratio
=========  =============  ==================  =====================  ======
Metal1     routing        0.135               1.367                  10.13
Metal2     routing        0.103               0.507                  4.92
Metal3     routing        0.103               0.309                  3.00
Metal4     routing        0.103               0.126                  1.23
Metal5     routing        0.103               0.137                  1.33
TopMetal1  routing        0.021               0.021 (not set)        1
TopMetal2  routing        0.0145              0.0145 (not set)       1
Via1       cut            20                  2                      0.1
Via2       cut            20                  2                      0.1
Via3       cut            20                  2                      0.1
Via4       cut            20                  2                      0.1
TopVia1    cut            4                   0.4                    0.1
TopVia2    cut            2.2                 0.22                   0.1
=========  =============  ==================  =====================  ======

The settings state their figures in the Liberty's units (kohm). Where they are
sourced before any Liberty is read, the database gets a thousandth of the
values above (0.002 ohm a Via1 cut, 1.37e-9 ohm a square on Metal1). The
drop analysis reads its Liberty first, and so does the extraction of the ECO
stage and the views, whose corners are read before the stage. A session that
read the corners (``flow/corners.tcl``) and then the settings gave 2 ohm a
Via1 to Via4 cut and 0.4 ohm a TopVia1 cut. The 0.002 ohm given in run
clock-2, in commit 020efcb and in the comments of ``flow/common.tcl`` and
``flow/config.mk`` is therefore the figure of a session without Liberty, and
the released layout's repair was made on an extraction with 2 ohm a cut. The
design review's finding H1 now gives 2 ohm. The platform's extraction rules
hold wire resistance only, no cut, and the drop analysis does not read them.

Cause
-----

The block's grid joins each Metal1 rail to each Metal5 stripe with a stack of
two-cut vias (Via1 to Via4), and Metal5 to TopMetal1 with one to six TopVia1
cuts. The supply pins are on TopMetal1. The kit's values lower Metal1's sheet
resistance tenfold and Metal5's by a quarter, and raise every cut's tenfold.
The rails lower the worst drop more than the cuts raise it. The average drop
at the analysis power rose (17.6 to 18.0 mV on VDD) while the worst fell (27.5
to 25.2 mV), which fits cuts that add to every cell's drop and rails whose
share grows with a cell's distance from a stripe. Metal2 to Metal4 move the
drop by 0.1 mV at most, TopMetal1 and TopMetal2 keep their values, and the
grid has no TopVia2 (the DEF's via list has none).

Runs
----

Changed block, at 1.25 x 67.89 = 84.9 mW, from a layer or group switched
alone. The middle column starts from the kit's values (15.3 mV) and gives that
group the estimate's value; the right column starts from the estimate's values
(16.7 mV) and gives that group the kit's.

======================  ========================  ========================
Group switched          Kit, group at estimate    Estimate, group at kit
======================  ========================  ========================
none                    15.3 mV (1,307, 783)      16.7 mV (1,253, 608)
Metal1                  18.9 mV (1,321, 646)      13.5 mV (1,254, 760)
Metal2                  15.3 mV (1,308, 782)      16.7 mV (1,253, 608)
Metal3                  15.3 mV (1,307, 783)      16.7 mV (1,253, 608)
Metal4                  15.3 mV (1,307, 783)      16.7 mV (1,253, 608)
Metal2 to Metal4        15.4 mV (1,308, 782)      16.7 mV (1,253, 608)
Metal5                  16.5 mV (1,304, 782)      15.1 mV (1,253, 608)
Metal1 to Metal5        20.4 mV (1,321, 646)      12.2 mV (1,254, 760)
Via1                    14.9 mV (1,304, 782)      17.2 mV (1,253, 608)
Via2                    14.9 mV (1,304, 782)      17.2 mV (1,253, 608)
Via3                    14.9 mV (1,304, 782)      17.2 mV (1,253, 608)
Via4                    14.8 mV (1,304, 782)      17.4 mV (1,253, 608)
Via1 to Via4            13.3 mV (1,304, 782)      19.3 mV (1,321, 646)
TopVia1                 14.2 mV (1,307, 783)      17.9 mV (1,253, 608)
TopVia2                 15.3 mV (1,307, 783)      16.7 mV (1,253, 608)
every cut               12.2 mV (1,254, 760)      20.4 mV (1,321, 646)
TopMetal1, TopMetal2    15.3 mV (1,307, 783)      16.7 mV (1,253, 608)
every layer             16.7 mV (1,253, 608)      15.3 mV (1,307, 783)
======================  ========================  ========================

Figures are VDD's worst drop and its point in um; 12 mV is 1.0% of 1.2 V.
VSS moves the same way, 0.4 to 0.8 mV below VDD in every run. Metal1 alone
accounts for 3.2 to 3.6 mV of the fall and Metal5 for 1.2 to 1.6 mV, against
a rise of 0.4 to 0.7 mV for each of Via1 to Via4 and 1.1 to 1.2 mV for
TopVia1. The shares don't add up to the 1.4 mV between the two ends (metals
-5.1 mV, cuts +3.1 mV from the kit's side), since each change moves the
worst point. With the estimate's values the worst point is the one that
releases up to 1.2 reported, ``clkbuf_leaf_149__00661_`` at (1,253, 608) um.

.. code-block:: text

   changed block, kit's values:
   analysis at 139.7 mW, target 1.25 x 67.9 = 84.9 mW
   PASS VDD: 15.3 mV, 1.28 % of 1.2 V (limit 2.0 %), worst at _57246_ (1307, 783) um, 25.2 mV at the analysis power
   PASS VSS: 14.9 mV, 1.24 % of 1.2 V (limit 2.0 %), worst at DECAP_201_2726 (1318, 771) um, 24.5 mV at the analysis power
   changed block, every layer at the estimate's value:
   PASS VDD: 16.7 mV, 1.39 % of 1.2 V (limit 2.0 %), worst at clkbuf_leaf_149__00661_ (1253, 608) um, 27.5 mV at the analysis power
   PASS VSS: 16.1 mV, 1.34 % of 1.2 V (limit 2.0 %), worst at _57601_ (1381, 598) um, 26.6 mV at the analysis power

The frozen block gives the same figures: 15.3 mV (1.28%) on VDD at (1,325,
775) um and 14.9 mV (1.24%) on VSS with the kit's values, and 16.7 mV (1.39%)
and 16.1 mV (1.34%) at the points above with the estimate's. The estimate's runs of both blocks repeat run signoff-8's lines
to the tenth of a mV. The analysis power (139.7 mW at the default activity,
138.6 mW for the frozen block) was the same in every run, since the layer
resistance does not enter it. A layer name that the technology lacks stops
the analysis:

.. code-block:: text

   Error: ir_drop.tcl, 22 IR_DROP_ESTIMATE_LAYERS: no layer Via9 in the technology

Not checked
-----------

The compact derivative was not run again; its 1.21% of run signoff-9 was
taken with the kit's values. Sign-off's own drop (0.68%) is a separate
analysis with its own values and was not compared layer by layer. The
comments that give 0.002 ohm in ``flow/common.tcl`` and ``flow/config.mk``
are left as they are, because every stage's input stamp hashes both files and
a comment there would rebuild every stage. Why the platform's settings give
Metal1 ten times the kit's sheet resistance was not traced.
