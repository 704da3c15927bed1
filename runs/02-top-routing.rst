Top level: from placement to a clean route
==========================================

Runs P1 to P6 took the top from its first placement with the tile's real
views to a routed layout with no router violations. The tile outline stayed
at 89.154 x 89.100 um, and the die at 418.716 x 413.640 um.

Pin access
----------

The first route (P3) stopped with DRT-0073 on 2,289 tile pins. The tile's
abstract covered M1 to M6 completely and its pins were 0.084 um long, so the
router found no access point. With the cover pulled back 0.5 um in a scratch
copy it routed, but left 2,017 violations, almost all within 1.2 um of a tile
edge.

We changed the tile's pins and its abstract together (P4). Every pin is now
0.8 um long. Data pins are on M6, at least 1.2 um apart, and the scan pins
stay on M4 at the height of their chains. The abstract keeps exact shapes in a
1.0 um band along the west and east edges on M4 to M6, so the top's router can
reach each pin, and covers the rest. The tile still routes clean inside and
passed sign-off's routing, drc and lvs checks after the change.

Congestion and loose cells
--------------------------

P4 put every net longer than 60 um on M5 to M7. Only M6 runs east to west in
that range, so the south and west strips flooded and detailed routing ended
with about 130,000 violations. The picture of one failing path also showed
1,121 top-level cells (mostly inverters behind scan flops) with no region,
which the placer had put in far corners of the die.

P5 assigns each such cell to the strip of its driver and restricts the layer
rule to nets longer than 120 um, on M4 to M7. It routed with 0 violations and
no overflow. P6 also removed the two smallest buffers from repair. Worst slack
improved but total slack and the number of failing tile paths got worse, so it
was not adopted.

=========================  ==========  ==========
Figure                     P3          P5
=========================  ==========  ==========
Router violations          2,017       0
WNS at the last stage      -723 ps     -266 ps
TNS                        -555 ns     -102 ns
IR drop VDD / VSS          --          0.71 / 1.31 %
=========================  ==========  ==========

Sign-off on P5
--------------

``signoff run signoff/icd_top.toml --only slack,electrical,clocks,placement,macros,grid,routing``
passed every group but slack. Setup in func mode at SS missed by 89 ps at
worst, on 352 endpoints (-8.846 ns in all). Hold met at FF in both modes
(+11 ps). The failing endpoints have three causes, all in the top's RTL:

* llr_ready drives the output buffer's data select and clock gate directly
  (324 endpoints),
* the synchronised core reset fans out to the clock gates of the west strip
  (25 endpoints),
* sr_valid feeds the input stage's idle check (3 endpoints).

Not run on P5: power, ir, antenna, drc and lvs of sign-off. The top's abstract
opens only its west and east bands, so the south-edge pins of the top's own
LEF are still covered.
