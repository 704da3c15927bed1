Tile trial synthesis and the choice of W
========================================

The first full tile RTL was synthesized at the slow corner (SS, RVT and LVT
libraries) against 1,111 ps with 30 ps setup uncertainty, a 5 % late derate
and 667 ps port budgets, with the hierarchy kept so that each unit could be
counted. The same RTL was synthesized at W = 12, 16 and 24 by changing only
the window length in the package. Counts are cells after synthesis, before
scan, clock tree and repair.

=====================================  ========  ========  ========
Unit                                   W = 12    W = 16    W = 24
=====================================  ========  ========  ========
Branch metrics (three units)           9,164     8,741     8,630
Forward recursion                      4,087     4,317     4,365
Warm-up recursion                      4,098     4,379     4,192
Backward recursion                     3,948     4,156     4,012
Sample buffer                          2,760     3,615     5,558
Window buffer                          2,077     2,795     4,227
Level table                            1,185     1,188     1,186
Combiner                               760       750       749
Reorder buffer                         417       553       836
Control                                86        82        81
Tile level (pin flops, load select)    1,004     935       1,160
Total                                  29,586    31,511    34,996
Worst setup slack after synthesis      +3 ps     +4 ps     +4 ps
=====================================  ========  ========  ========

Note that the W = 16 counts were taken two edits before the committed RTL
(an alias removed and comments reworded). Those edits change no logic, and the
RTL was simulated again after them.

Decision
--------

W is set to 12, the value in the allowed range of 12 to 24 that comes nearest
the requirements' estimate of 25,000 cells a tile. The tile is still about
4,600 cells above that estimate, close to the plan's own unit estimate of about
32,000, so the planned size is corrected to the synthesized count and nothing
is padded or cut. At W = 12 a 16 KB wordline (SEG_LEN = 8192) needs four pads
per segment, so it takes 8,196 cycles against the requirement of 8,270, and the
soft-read-to-LLR latency is 4W + 12 = 60 cycles.

The recursion loop is the critical path at every W. It met 1,111 ps only at the
synthesizer's high effort. Before repair the forward loop arrived at 1,096 ps
against 1,044 ps required (-52 ps), the warm-up loop was at -43 ps and the
backward loop at -62 ps, with about 26 % of the loop cells in LVT. The path is
the state flop (fanout 17), the candidate adder, the pairwise sign, a one-hot
NOR3 (fanout 8) and the AND-OR select. A carry-save form of the pairwise
signs was also tried. It added about 5,000 cells and missed by 74 to 219 ps,
so the direct form was kept. Placement will show whether the loop needs SLVT
cells, which the Vt mix allows for up to a quarter of the tile.
