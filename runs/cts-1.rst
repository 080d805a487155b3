cts-1: scan chains, spares, clock tree and decap
================================================

The stages after placement were built in one pass on the 8-lane design:
stitching into eight chains by placement, spare groups, the clock tree with
repair at both corners, and decap.

The first timing after the tree missed by about 3 ns. The reset and the scan
enable each reached their 8,314 loads through repair chains of about 20
buffer levels. Both were rebuilt as buffer trees of four levels with a fanout
of at most 8 (1,189 and 1,190 buffers), and the reset bypass mux, which drives
the reset tree, was moved to the middle of its loads.

``rst_n`` and ``bist_start`` were first constrained from the mean clock
arrival. Once the tree existed, that arrival added about 3 ns on the launch
side, while ``-ignore_clock_latency`` removed the latency at capture, so the
3.75 ns bound lost 3 ns. Both now take an input delay of 0 from the clock's
source.

The tree's insertion at the slow corner was 3.07 ns with the builder's default
buffer distance, over the 3.0 ns limit. A root buffer distance of 300 um
brought it to 2.32 ns.

===============================  ==============  ==============
Figure                           slow            fast
===============================  ==============  ==============
clock insertion (ns)             2.015 to 2.322  0.975 to 1.272
clock skew (ns)                  0.307           0.297
setup WNS, func (ns)             +0.430          +2.256
hold WNS, func (ns)              +0.268          +0.039
===============================  ==============  ==============

Other figures: eight chains of 1,040, 1,040 and six of 1,039 flops; 104
spare groups, the worst cell 134.5 um from a group; decap in 60.0% of the
empty row sites outside the channels; 54,236 cells with decap, 56.3%
utilization. The clock figures are the tree's own delays with estimated
parasitics and without the 5% derate. Commit 2291e65 (8 lanes).

The flow SDC left ``test_mode`` free at 3.75 ns, and its recovery path through
the reset bypass missed by 1.66 ns, which no sign-off mode has because every
mode holds ``test_mode`` by case analysis. The flow now times it from the
clock edge (commit after 2291e65).

Not checked: routed parasitics, DRC, and the scan shift itself.
