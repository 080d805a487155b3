rebuild-1: the released design rebuilt with the settings-driven scripts
=======================================================================

The floorplan, pin and routing-band scripts took the released arrangement
from their own code until commit 52500e4, which turned the macro rows, the
south row's clearance, the middle band's pairs, the scan pins in the south
row's gaps, the tree's cells and the fill cells' prefix into settings with
the released values as defaults. The released design was built on commit
6ab17f1 (release 1.1's scripts) and again, in a second checkout, on the
scripts of commit 72d1319, from synthesis through the metal-only change and
the views (``make eco gds eco-layout eco-gds views``, four threads both).

Every DEF and view came out byte for byte the same. The filled GDS files
differ only in the time stamp of their header, and KLayout's layout
comparison found their cells and shapes identical (702 cells each).

=============================  =====================  ==============
File                           SHA-256, first digits  Rebuild
=============================  =====================  ==============
floorplan DEF                  f690543c7c8e7490       identical
global placement DEF           bfd241b1910898bf       identical
placed DEF                     bce25b8fbfa237c9       identical
scan DEF                       0cbbcf8c6175ba34       identical
spares DEF                     f53c4c0e94c5a8eb       identical
clock-tree DEF                 1fe9adae4b820d33       identical
global route DEF               d4c7f4763143fdc9       identical
detailed route DEF             f622e5c55d8499ad       identical
final DEF                      b0d3b02184477158       identical
ECO DEF (frozen database)      ba6483c65334a55f       identical
changed layout DEF             b2f109676f890b21       identical
LEF abstract                   8d4659c05689d5f9       identical
Liberty, slow corner           111a75439066796d       identical
Liberty, typical corner        5f569e6b1927fae3       identical
Liberty, fast corner           607ba64ac8383a39       identical
frozen filled GDS              --                     same geometry
changed filled GDS             --                     same geometry
=============================  =====================  ==============

The committed views equal the rebuilt ones, so sign-off's ``[[rebuilt]]``
items of the changed configuration hold. Both released configurations are
signed off again on a clean checkout in run signoff-8.
