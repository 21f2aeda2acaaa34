1 GHz grade
===========

The 1 GHz grade of release 1.1 is built by ``make grade`` in ``build/1ghz/``: the patched RTL of release
1.1 synthesized and laid out again with ``clk`` at 1.000 ns, by the release's layout scripts, with the
grade's constraints. The figures below are those of the clean build of release 1.2 at commit
``4eb1512`` (run records, Release 1.2), with 8 layout threads. The grade's first layouts, made from the working
tree before commit ``9402a92`` while its make rules were written (marked "working" in the table of runs),
are described where they decided something.

Closure
-------

Synthesis at 1.000 ns gave 16,870 cells for the tile against 16,636 at 1.111 ns, and 17,582 for the top
against 17,276 for the same RTL at 1.111 ns: the matcher's accept cone was mapped again for the shorter
period. The worst paths at each stage, at SS:

=================================  ==================  ==================  ===========================
Stage                              Tile setup, hold    Top setup, hold     Worst top path
=================================  ==================  ==================  ===========================
placed, ideal clocks, no timing    +149.9, +7.1 ps     -122.7, +10.4 ps    accept pointer to grant
repair                                                                     port, 17 cells
after the clock tree and repair    +11.1, -43.2 ps     +81.5, +8.1 ps      accept pointer to grant
                                   before repair;                          valid
                                   +62.6, +10.1 after
global routes, after repair        +57.0, +10.0 ps     +22.0, +8.1 ps      accept cone
routed, extracted (flow)           +53.5, +7.3 ps      +32.9, +7.5 ps      accept pointer to source
                                   (hold at FF)        (hold at FF)        register, 20 cells
sign-off                           +59.3, +4.5 ps      +42.9, +4.1 ps
=================================  ==================  ==================  ===========================

The top's placed stage repairs only slew and capacitance, so its report shows the accept cone as
synthesis left it: from ``u_matcher.accept_pointer_q[48]`` to ``u_matcher.ig_grant_port[48]``, through
17 cells, with an ``INVx1`` driving 11 loads at 106 ps of slew and an ``AO32x1`` driving five at 167 ps.

::

     7   13.3  132.4  117.5  117.5 v u_matcher.accept_pointer_q[48]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
    11    6.4  106.0   76.2  193.7 ^ u_matcher._18648_/Y (INVx1_ASAP7_75t_L)
    ...
     5   10.6  167.2  120.8  691.2 ^ u_matcher._20807_/Y (AO32x1_ASAP7_75t_R)
     2    7.8  119.5  104.6  795.8 v u_matcher._22355_/Y (INVx1_ASAP7_75t_R)
    ...
                             -122.7   slack (VIOLATED)

The repairs of the clock tree stage sized and buffered that cone and moved part of it to SLVT, which
left +81.5 ps. The global routes had no overflow and +22.0 ps after
their own repair, so detailed routing started from a met design. After routing the worst path still runs
through the accept cone, now with SLVT on most of its 20 cells, four electrical buffers of about 190 ps
between them, and 67 ps of skew against it:

::

   Startpoint: u_matcher.accept_pointer_q[28]$_SDFFE_PP0P_
   Endpoint: u_matcher.out_source_q[70]$_SDFF_PP0_
   ...
        32.9   slack (MET)

The plan's further levers for this cone, more SLVT and the accept arbiters placed beside the grant
registers to remove the electrical buffers, were held back because the cone met timing without them.
The hold class is the APB port's inputs into the write data registers at FF (+7.5 ps in flat timing),
as in release 1.1.

In the tile the class that missed was the two clock gate enables from the top. With the released budgets,
600 ps for ``clk_en`` and 700 ps for ``drain_start``, the tile's global routes read:

::

   u_root_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)                    896.58  902.35   -5.77 (VIOLATED)
   g_row[21].u_row.u_row_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)     1019.11 1020.31   -1.20 (VIOLATED)

Both enables are required at the clock pin of their gate, which sits above the tree that it drives: the
root gate's path loses the tile's whole insertion. The budgets were moved to 530 ps and 590 ps from the
flat paths of the top with its tiles, which keep +228.9 ps (``clk_en``) and +203.5 ps (``drain_start``)
at SS over the whole path. The tile then keeps +74.4 ps and +63.5 ps on these paths at its budgets, and
the top about +155 ps and +140 ps.

The grade's first tile placed its pins anew, and the pins of its east edge moved by up to 1.3 um, so the
top's ``eg_data`` pins, which are placed level with them, moved too (512 lines of the top's LEF differed
from release 1.1's). The tile's floorplan now copies the pins from the released floorplan, and the top's
pins came out equal, which the frozen check of the top's sign-off confirms against release 1.0's routed
top. The LEFs of both levels are now equal to release 1.1's.

Threshold voltage mix
---------------------

Cells of the final netlists by unit (``make vt-mix-grade``, and the same script on release 1.1's ECO
netlist). Cells whose names the layout gave (port, repair, hold and clock buffers) count under the top
level of each netlist.

=====================================  =======  ======  =======  ======  ==================
Unit                                   Cells    LVT     RVT      SLVT    SLVT, release 1.1
=====================================  =======  ======  =======  ======  ==================
matcher                                13,425   2,201   10,088   1,136   1,249 of 13,194
scheduler                              2,390    103     2,247    40      23 of 2,370
APB block                              920      7       905      8       7 of 966
broadcast                              829      27      800      2       2 of 830
top, layout's own cells                12,367   1,877   10,357   133     116 of 12,103
top                                    29,933   4,216   24,398   1,319   1,397 of 29,465
tile output rows                       15,984   376     15,252   356
tile input links                       216      23      192      1
tile, layout's own cells               3,436    435     3,001    0
tile                                   19,637   835     18,445   357     0.6% (own check)
=====================================  =======  ======  =======  ======  ==================

SLVT is 4.4% of the top's cells, 1.8% of the tile's and 2.2% of the block's 187,029, against the limit
of 25%.

Layout
------

.. image:: pictures/grade-core-layout.png
   :width: 150

The grade's top from its GDS, with the same outline, tile column, band and pins as release 1.1. The
band's placement:

.. image:: pictures/grade-core-band-placement.png
   :width: 500

Figures
-------

=============================================  ========================  ========================
Figure                                         Release 1.1, 900 MHz      1 GHz grade
=============================================  ========================  ========================
setup slack, func, SS, tile                    +71.9 ps                  +59.3 ps
setup slack, func, SS, top                     +83.7 ps                  +42.9 ps
hold slack, worst corner (FF), tile and top    +10.0, +3.9 ps            +4.5, +4.1 ps
flat timing with the tiles, setup, SS          +74.4 ps                  +32.9 ps
flat timing with the tiles, hold, FF           +7.1 ps                   +7.5 ps
placed cells, tile and top                     19,307 and 29,465         19,637 and 29,933
block instances                                183,921                   187,029
top utilization outside the tiles              77.6%              77.7%
SLVT share of the block                        1.3%                      2.2%
clock insertion at SS, tile registers          208 to 228 ps             236 to 255 ps
clock insertion at SS, band registers          429 to 456 ps             436 to 478 ps
full load, own check, SS                       54.60 mW                  62.39 mW
idle over full load, seed 1                    4.5%                      4.7%
25% load over full load, seeds 1 to 3          35.4 to 36.0%             35.8 to 36.3%
drop at 1.25 times full load, VDD, VSS         0.58%, 0.58%              0.71%, 0.70%
drop at full load, sign-off, tile and top      0.19%, 0.65%              0.24%, 0.74%
top's views against flat timing                within 8 ps               within 1.9 ps
sign-off power of the top, its own workload    51.21 mW                  58.09 mW
DRC violations                                 0                         0
=============================================  ========================  ========================

What failed or went unchecked
-----------------------------

- The tile's gate simulation fails the testbench's ``idle_single`` run from its third random start at
  1.000 ns, on the RTL as on both netlists, because the run's dense phase then draws no frame that needs
  a third-iteration match and its coverage condition fires. The same start passes at 1.111 ns, and the
  top's gate simulation passes every start. The grade changes no testbench, so this stands in
  ``signoff/pending`` and the tile of the grade is not signed off.
- The first check of the drop maps on the grade read a limits file without the grade's name (a shell
  variable ran into the suffix), and failed. It now reads ``xbar_LEVEL_1ghz.limits.toml``.
- A sign-off of the grade's top run before the tile's own sign-off of the same GDS failed ``levels``,
  as it must, and its power figure left the tiles out. ``make signoff`` runs the tile first.
- The mutant survivors of release 1.1 stand as listed misses, and glitch power and the sign-off's DRC
  windows stay as in release 1.1.
