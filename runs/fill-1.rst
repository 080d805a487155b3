fill-1: the hand-off layouts timed with their metal fill
========================================================

Sign-off extracts the routed database, and the metal fill stands only in the
GDS. ``make fill-timing`` measures what the fill does to the timing. It reads
every fill piece of the filled GDS back (a square, or a solid piece of Metal2
or Metal3), adds the pieces to two copies of the routed DEF and extracts both
as the ECO stage extracts, with the kit's cut resistance:

- each piece as a net of its own, extracted with every coupling kept; each
  piece's coupling C to a signal net is then replaced by a grounded
  capacitance C (1 - C / Ct), where Ct is the piece's total capacitance, as
  floating metal passes it on with its other neighbours quiet
- all pieces as one grounded net, which bounds the effect from above

Both are timed with the functional constraints and propagated clocks, each
corner in a session of its own, against the same layout without fill. Part of
the capacitance between a wire and the fill beside it is counted by the
extractor as the wire's ground capacitance, which the reduction can't reach,
so the floating figure leans towards the grounded one. On a 100 x 100 um
window the extractor kept 2,572 couplings from signal nodes to fill pieces at
a coupling threshold of 0, against 623 at its default, so the floating copy
is extracted with a threshold of 0; the layout without fill times the same
either way. Sign-off's own extraction of the filled layout was not compared.
On a GDS without fill the target stops:

.. code-block:: text

   FAIL: no fill shapes in build/ring_hough_compact/gds/ring_hough.gds

Release 1.2
-----------

On release 1.2's layouts (commit bc291d9), with the derivative's solid fill
0.43 um from the wires:

=====================  ====================  ============  =============  =============
Layout                 Figure                Without fill  Floating fill  Grounded fill
=====================  ====================  ============  =============  =============
changed block          setup, slow           +0.164 ns     -0.292 ns      -0.306 ns
                       hold, fast            +0.056 ns     +0.048 ns      +0.047 ns
                       wire capacitance      499.4 pF      551.4 pF       552.8 pF
compact derivative     setup, slow           +0.187 ns     -0.074 ns      -0.081 ns
                       hold, fast            +0.040 ns     +0.047 ns      +0.047 ns
                       wire capacitance      494.6 pF      557.8 pF       561.6 pF
=====================  ====================  ============  =============  =============

The figures without fill are the project's, with the kit's cuts, and lie
below sign-off's (+0.211 and +0.204 ns), whose extraction differs in detail.
Hold changes by 0.04 ns at most and gets better on average. Setup loses
0.18 ns on average over the 1,000 worst endpoints of each group of the
changed block, and 0.585 ns on its worst path, from ``u_axis.event_ready``
to ``u_axis.record[285]``, a chain of 17 small repeaters whose wires run
beside fill for most of their length.

The derivative's solid fill
---------------------------

Of the derivative's floating share, Metal2 and Metal3 gave 14.4 and 17.3 pF,
Metal4 and Metal5 5.3 and 3.8 pF, and the other layers little. Its solid fill
was widened from the wires on copies of release 1.2's GDS, with the kit's
density deck (``run_drc.py --density_only``) on each:

==========  =====================  ==================  ====================  ===========
Keep-out    Metal2 / Metal3 fill   Metal2 / Metal3     Couplings to Metal2   Setup, slow
            (of the die)           density, deck       and Metal3 fill       (floating)
==========  =====================  ==================  ====================  ===========
0.43 um     26.1 / 23.0%           45.4 / 45.9%        31.6 pF               -0.074 ns
0.8 um      19.5 / 16.5%           38.8 / 39.5%        8.8 pF                -0.032 ns
1.05 um     16.0 / 13.8%           35.2 / 36.7%        4.1 pF                -0.016 ns
==========  =====================  ==================  ====================  ===========

The kit's global minimum on Metal2 and Metal3 is 35%, so 1.05 um is the
widest keep-out the density allows, and no keep-out closes the rest, which
comes from the squares of Metal4 and Metal5 and from capacitance across
layers. From commit 6d3d5cd the derivative's solid fill keeps 0.8 um
(``FILL_SOLID_KEEP_OUT``), which takes most of what a keep-out can take and
leaves 3.8% of density margin. The released block fills no layer whole, and
its refilled GDS is equal to the released one (KLayout's ``strmcmp``).

Release 1.2.1
-------------

``make fill-timing`` and ``make VARIANT=compact fill-timing`` on the build of
run signoff-9:

=====================  ====================  ============  =============  =============
Layout                 Figure                Without fill  Floating fill  Grounded fill
=====================  ====================  ============  =============  =============
changed block          setup, slow           +0.164 ns     -0.292 ns      -0.306 ns
                       hold, fast            +0.056 ns     +0.048 ns      +0.047 ns
compact derivative     setup, slow           +0.389 ns     +0.268 ns      +0.268 ns
                       hold, fast            +0.030 ns     +0.069 ns      +0.069 ns
=====================  ====================  ============  =============  =============

.. code-block:: text

   corner slow worst setup, floating fill: 0.268 ns at u_axis.u_argmax.half_index[1]$_DFFE_PP0P_/D
     from u_axis.u_argmax.pair_votes[0]$_DFFE_PP0P_/Q, without fill 0.403 ns
   corner slow worst setup, floating fill: -0.292 ns at u_axis.record[285]$_DFFE_PP0P_/D
     from u_axis.event_ready$_DFF_PP0_/Q, without fill 0.293 ns

The derivative keeps +0.268 ns of setup and +0.069 ns of hold with its fill.
The changed block, whose layout this release keeps as released, misses setup
at the slow corner by 0.292 ns with its fill on the paths from
``u_axis.event_ready`` to ``u_axis.record``; sign-off, which reads no fill,
passes it. This is listed as open in the README and in the integration notes.
Closing it changes the block's layout: a wider keep-out of its square fill
beside those nets, or a repair of that path with the fill in its parasitics.
