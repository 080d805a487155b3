spares-1: spare groups dense enough to be used
==============================================

A first build of the metal-only change on the database of clock-1 routed
clean and left the front end unchanged, but setup at the slow corner fell from
+0.328 to -7.301 ns, with the read-increment-write loops losing up to 1.9 ns,
and 32 slew, 12 capacitance and 4 fanout pins over their limits. The 104 spare
groups stood on a 200 um grid, and the farthest cell was 135.6 um from one.
Taking any cell out of a group then left some cells beyond 150 um of an unused
cell of that kind, so the change could only use cells far from the logic it
changes. A function's gates lay up to 1.9 mm apart, and the long taps on the
byte carry nets loaded the loops.

The groups now stand on a grid of at most 130 um pitch: 221 groups on 17 x 13
cells of 124.5 x 125.0 um, 93 of them moved off macros, with the farthest cell
88.5 um from a group. A cell beside a group that a change uses up is then
about one pitch from the next complete group.

The 117 more spare flip-flops are clock sinks, and with them the tree builder
picked a weaker root and trunk. The tree came out 0.5 ns later at its own
estimate (2.78 to 3.03 ns against 2.25 to 2.50 ns), and the project's clock
check failed the insertion delay at 3.238 ns. A ``sg13g2_buf_16`` root,
given to the tree builder, restores it. Limiting the tree to the 4, 8 and 16
sizes as well made it slower (2.52 to 2.81 ns at its own estimate), so the
tree keeps its full range of sizes.

======================================  ===================  ===================  ===================
Figure                                  clock-1              130 um pitch         130 um pitch, root
                                                                                  buffer
======================================  ===================  ===================  ===================
spare groups, farthest cell             104, 135.6 um        221, 88.5 um         221, 88.5 um
tree's own latency estimate             2.25 to 2.50 ns      2.78 to 3.03 ns      2.08 to 2.37 ns
insertion, slow, project check          2.233 to 2.691 ns    2.654 to 3.238 ns    2.015 to 2.531 ns
skew, slow, project check               0.458 ns             0.584 ns             0.516 ns
setup, slow (ECO stage)                 +0.328 ns            +0.555 ns            +0.302 ns
hold, fast (ECO stage)                  +0.073 ns            +0.062 ns            +0.068 ns
======================================  ===================  ===================  ===================

Sign-off's clocks, slack and electrical groups pass on the last database:
setup +0.294 ns at the slow corner, hold +0.048 ns at the fast corner, clock
slew 109.8 ps at the typical corner, ``clock_skew_ns`` 0.406 ns and
``port_skew_ns`` 0.174 ns. The project's spare and decap checks pass.
