Trial netlist and placement at full size
========================================

The first synthesis and placement of both levels, with ``BUFFER_BEATS`` set from the cell count, at
commit ``528499a`` and its parents. Timing is at SS with ideal clocks, 5% derates and 33 ps of setup
uncertainty, as the placement reports of the flow give it (``make place-tile place-core``).

Buffer depth from the first count
---------------------------------

The tile was synthesized at three depths without timing constraints:

=============  ========  ===========  ===========
Depth, beats   Cells     Flip-flops   Clock gates
=============  ========  ===========  ===========
20             15,280    4,848        529
24             16,954    5,616        625
28             18,824    6,384        721
=============  ========  ===========  ===========

One beat adds about 443 cells. Even at 28 beats the tile is well short of the planned 28,000, so
``BUFFER_BEATS`` was set to 28, the value nearest the plan, and the planned sizes in the specification
were corrected with the count by unit. No logic was added.

Synthesis with the flow's settings (registers kept, SS libraries, 1,111 ps) gave 16,636 cells for the
tile and 17,376 for the band with the eight tiles as black boxes:

==================  ======  ==========  ======  ======
Unit                Cells   Registers   Gates   Logic
==================  ======  ==========  ======  ======
tile rows (24)      15,760  6,048       696     9,016
tile input links    216     192         24      0
tile selects        144     144         0       0
tile other          516     1           1       514
matcher             13,194  2,045       7       11,142
scheduler           2,370   584         3       1,783
APB block           966     354         4       608
broadcast           830     388         2       440
==================  ======  ==========  ======  ======

Placement
---------

========  =====================  ============  ==========  =======  ========  =====
Level     Stage                  WNS func, ps  WNS shift   Hold     Cells     SLVT
========  =====================  ============  ==========  =======  ========  =====
tile      detailed placement     +152.6        +6,797      +6.4     18,001    0.0%
top       detailed placement     +161.1        +4,795      +17.7    26,056    4.6%
========  =====================  ============  ==========  =======  ========  =====

Both levels meet the placed target (WNS no worse than -56 ps) with margin. The first top placement,
before the broadcast repeaters were placed by script, missed by 40 ps at tile 0: the placer had built
chains of 17 buffers from the launch registers. With one repeater placed in front of each tile's select
pins the worst arrival at a tile pin is 341 ps of the 700 ps budget. The matcher's accept path from the
pointers through the third iteration into the grant registers is the deepest logic of the band, about 23
levels, and arrives at 964 ps before the clock tree.

Without guides the tile's placer put each output row in a cluster in no order. Regions for the input
column, the select strip and the 24 rows guide the first global placement, and are released before
buffering and legalization.

.. image:: pictures/tile-placement.png
   :width: 600

Not run at this stage: clock tree, routing and extraction. The figures above are from the placement
reports after the scan chains were stitched by location; the first placement, with the scan flip-flops
swapped but not chained, gave +127.6 ps (tile) and +70.9 ps (top).
