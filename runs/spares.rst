Base with spare cells and the metal-only change
===============================================

This run built release 1.3's base from release 1.0's RTL and scripts with the added spare stage, at
both levels, in ``build/spares/``, and then made release 1.1's change on the routed base from spares
alone. Each configuration was signed off in a run of its own on that build (``signoff run ... --record``,
8 layout threads, 10 to 12 sign-off threads), and the own checks ran on the metal top with its tiles.
It is not the clean release build: release 1.3 is signed off only when one ``make signoff`` from an
empty ``build/`` passes all eight configurations.

Spare stage
-----------

The stage placed 72 clusters in the tile and 99 in the band on the first run, with no place taken more
than 1.55 um (tile) and 2.95 um (band) from its grid point. 27 of the band's clusters fell in placement
regions and joined them. The tile's chain report then failed at the final stage:

::

   Error: final.tcl, 10 scan report: 6385 of 6457 scan flip-flops lie on the chains

The 72 missing flip-flops were the tile's spares. The chain report and the own scan check now list
spare flip-flops by name, off the chains, when every input is tied low, and count only the others.
Release 1.0's tile gives the same database and the same chain report with the change (checked by
checksum on release 1.2.1's build).

Reach of the spares (``make spares-reach``, on the placed spare stage):

::

   design xbar_tile: 6385 registers, 72 clusters (72 whole), 936 spare cells, 0 used
   SPARES PASS worst register 9.366 um from a whole cluster, limit 10.0 um
   design xbar_core: 3373 registers, 99 clusters (99 whole), 1287 spare cells, 0 used
   changed: 49 registers, 2 side nets, driver reach 102.2 to 142.8 um
   SPARES PASS worst register 9.696 um from a whole cluster, limit 10.0 um, every need within reach

The tile with cluster 43 removed fails (``make spares-reach-bad``): 81 registers beyond 10 um, worst
15.289 um.

.. image:: pictures/spares-tile.png

.. image:: pictures/spares-band.png

The base against release 1.0
----------------------------

Both levels closed with release 1.0's settings, unchanged. The tile's worst setup path is release 1.0's,
``drain_start[4]`` into the row gate of row 4 (+75.5 ps against +71.9 ps). The top's is now the
matcher's accept path from ``u_matcher.accept_pointer_q[53]`` to ``ig_grant_valid[10]`` (+86.9 ps), where
release 1.0's was ``u_matcher.in_enable_q[0]`` to ``u_matcher.grant_q[569]`` (+83.7 ps), both in the
matcher's accept cone.

======================  ==============  =================  ==============  =================
Sign-off figure         Tile, 1.0       Tile with spares   Top, 1.0        Base top
======================  ==============  =================  ==============  =================
setup slack, func, SS   +71.9 ps        +75.5 ps           +83.7 ps        +86.9 ps
hold slack, worst       +10.0 ps        +9.3 ps            +3.9 ps         +5.7 ps
cell area               3,891.3 um2     3,985.8 um2        3,690.9 um2     3,842.1 um2
wire length             173,201 um      173,545 um         281,830 um      282,389 um
power at SS             5.875 mW        5.918 mW           51.24 mW        51.58 mW
======================  ==============  =================  ==============  =================

The changes come from the layout, which the fixed clusters moved: the placer spread the logic around
them, and the repairs and the clock tree then came out differently. ``xbar_tile_spares`` gave SIGNOFF
PASS (27 passed). ``xbar_core_spares`` gave every check but ``levels`` on its first run, because the
tile's configuration had no recorded row yet and so read FAIL. It ran again once the tile was recorded
and gave SIGNOFF PASS (30 passed).

Metal-only change
-----------------

The derivation on the base's synthesis gave release 1.1's report, line for line. The mapping
(``make metal-map``):

::

   registers patched: 49
   spares used: 29 and2, 4 buf, 19 inv, 19 nand2, 1 or2
   clusters touched: 15
   new nets: 72
   nets rerouted: 138 (49 old data nets, 72 new nets, 2 side nets, 15 tie nets)
   longest wire through a spare: 57.95 um (spare_97_nand2_1 for u_apb.in_enable[5]$_SDFFE_PP1P_)
   planned new wire: 1846 um

A first mapping took AND2 spares only, by distance, and used 24 clusters with wires up to 79 um through
a spare. Offering a NAND2 and an INV of one cluster beside each AND2, at 10 um more for the second
gate, cut the longest wire to 58 um and the clusters to 15. The router reconnected the spares and
routed the 138 nets in 6 s with no violation left and no antenna.

The flow's own timing showed the APB block's shift-mode port path 5.3 ps worse at FF, although no net
of it changed: the new wires load the block's clock leaves and move the mean clock arrival that the
constraints count the port budgets from. The sign-off's figures moved less (below), and only on the APB
block's paths, so the specification's timing goals give those paths the base's slack less a detour delay
of 12.7 ps and keep 1 ps for every other figure.

``xbar_core_metal`` gave SIGNOFF PASS (30 passed), with the frozen check against the routed base
passing on ports, pins, pin order, outline, clock tree and base layers:

===========================  ===========  ===========  ==========  ===========
Sign-off figure              Base top     Metal top    Change      Goal
===========================  ===========  ===========  ==========  ===========
cells added, removed,        n/a          0, 0, 0, 0               0, 0, 0, 0
resized, moved
nets routed again            n/a          138                      138
setup, func, SS              +86.875 ps   +86.875 ps   0           +85.8 ps
setup, func, TT              +369.916 ps  +369.866 ps  -0.05 ps    +368.9 ps
setup, func, FF              +408.864 ps  +408.828 ps  -0.04 ps    +407.8 ps
setup, shift, SS             +4,770.1 ps  +4,768.3 ps  -1.87 ps    +4,757.4 ps
setup, shift, TT             +4,838.0 ps  +4,838.9 ps  +0.90 ps    +4,825.2 ps
setup, shift, FF             +4,878.2 ps  +4,877.9 ps  -0.27 ps    +4,865.4 ps
hold, SS                     +22.967 ps   +22.967 ps   0           +21.9 ps
hold, TT                     +13.710 ps   +12.690 ps   -1.02 ps    +1.4 ps
hold, FF                     +5.657 ps    +5.657 ps    0           +4.6 ps
wire length                  282,389 um   283,861 um   +1,472 um
power at SS                  51.581 mW    51.557 mW    -0.024 mW
===========================  ===========  ===========  ==========  ===========

The hold figure at TT moved to the APB block's input path ``apb_pwdata[9]`` to ``u_apb.wdata_q[9]``,
which held +14.1 ps in the base: the capture clock arrives 0.7 ps later, and the port budget's reference
register changed. The shift-mode setup figures stay on ``u_apb.apb_prdata[8]`` to its port. The routed
wire added is 1,472 um against the 1,846 um planned. The paths through the touched nets, from the flow's
reports (``make metal-touched``), keep wide margins in both modes at every corner. The worst hold path
through them runs through ``spare_79_and2_1_y`` in every case. The
flow's own equivalence proved the routed metal top equal to the patched RTL, and the sign-off's
equivalence, testbench and gate simulation passed on it.

=====  ======  =================================  ================================
Mode   Corner  Worst setup through a touched net  Worst hold through a touched net
=====  ======  =================================  ================================
func   SS      +715.0 ps (``u_apb._0359_``)       +123.8 ps
func   TT      +848.5 ps (``u_apb._0359_``)       +78.4 ps
func   FF      +922.2 ps (``u_apb._0359_``)       +52.3 ps
shift  SS      +9,304.5 ps                        +123.8 ps
shift  TT      +9,522.5 ps                        +78.4 ps
shift  FF      +9,643.7 ps                        +52.3 ps
=====  ======  =================================  ================================

.. image:: pictures/metal-band.png

Used spares are in the first colour, their registers in the second, and the free spares in a third.

Own checks on the metal top
---------------------------

``make checks-metal`` ran the own checks on the metal top with the tiles that carry spares, from the
patched testbench. Its first run failed two of its seven checks on the spares themselves:

::

   FLAT TIMING FAIL top-with-tiles: 8100 of 190669 nets lack parasitics in func ss; ...
   POWER FAIL top-with-tiles: ...workload_1_instances.txt:12372: cell spare_0_and2_0 belongs to no unit; ...

The 8,100 drivers without parasitics are the open outputs of the spare cells (6,912 in the tiles and
1,188 in the band), which drive no net. Flat timing now sets apart a listed driver of a ``spare_*`` cell
that has no net and counts the rest against its 1% allowance. The power check's units gained the tile's
and the band's spare cells, whose rows appear only where a level has spares. Both checks then passed in
a second run:

::

   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops; 675 spare flip-flops off the chains, listed in build/spares/metal/checks/scan/core_spares.txt
   FLAT TIMING PASS top-with-tiles: setup WNS 76.5 ps (func ss), TNS 0.0 ps; hold WNS 2.1 ps (func ff), TNS 0.0 ps; 6 runs; ...; 8028 open spare outputs without parasitics
   POWER PASS top-with-tiles: full 54.82 mW, idle 2.74 mW (5.0%, limit 15%), load25 19.40 mW (35.4%, limit 40%), seed 1; over seeds 1 2 3: idle 5.0 to 5.0%, load25 35.4 to 36.0%
   PHYSICAL PASS both-levels: SLVT 1.8% of 192291 instances with 8 tiles (limit 25%); tile (final): 20159 cells, SLVT 1.4%, ...; top (final): 31019 cells, SLVT 4.2%, ...
   IR MAP PASS xbar_core: VDD 2.95 mV (0.47%), VSS 4.14 mV (0.66%) over 1124998 nodes
   DROP PASS check-drop-metal: VDD 4.09 mV (0.65%; ...), VSS 4.02 mV (0.64%; ...) at 68.53 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)

Against release 1.1's top, full load rises from 54.60 to 54.82 mW and idle from 2.43 mW (4.5%) to 2.74
mW (5.0%). The spares' own leakage is 0.085 mW at SS (0.072 mW in the eight tiles, 0.013 mW in the
band). The rest comes from the base's own layout, placed, repaired and clocked again; it was not broken down by unit against release 1.1. The flat hold margin at FF is 2.1
ps, on ``ig_req[565]`` into ``u_matcher.request_q[565]``, against 7.1 ps in release 1.1. The sign-off
holds that path by 5.7 ps at the top alone.

Against release 1.1
-------------------

The metal top carries release 1.1's function on a layout of its own, so its figures differ from those
of release 1.1's top wherever the layout enters:

=============================  ======================  ======================
Figure                         Release 1.1's top       Metal top
=============================  ======================  ======================
setup slack, func, SS          +83.7 ps                +86.9 ps
hold slack, worst (FF)         +3.9 ps                 +5.7 ps
setup slack, shift, SS         +4,767 ps               +4,768 ps
placed instances               29,465                  31,019 (1,287 spares)
cell area                      3,695.3 um2             3,842.1 um2
wire length                    281,932 um              283,861 um
sign-off power at SS           51.21 mW                51.56 mW
drop at full load, sign-off    0.65%                   0.66%
full load, own check           54.60 mW                54.82 mW
idle over full load            4.5%                    5.0%
25% load over full load        35.4%                   35.4%
drop at 1.25 times full load   0.58%, 0.58%            0.65%, 0.64%
SLVT share of the top          4.7%                    4.2%
=============================  ======================  ======================

The clusters are fixed before detailed placement, so the base's logic was legalized, buffered, clocked
and repaired again around them: its slack, hold and SLVT share follow that new layout. The spares add
cells, area and leakage (0.085 mW at SS in all), and the change adds 1,472 um of wire. The testbench
figures, coverage and mutants equal release 1.1's.

``make spares-changes`` compares the hand-off views with release 1.1's. Both LEF files are equal, so the
tile's and the top's pins, their order and the outlines are release 1.1's, and so are the tile's
constraints. The GDS, netlists, parasitics and Liberty differ, as a new layout's do. The tile's netlist
has 1,058 instances that release 1.0's tile lacks (936 of them spares) and lacks 206 of its instances,
and most pins of both levels' Liberty carry other values (419 of 492 in the tile's slow view, 3,023 of
3,263 in the top's). The top's written constraints name its own instances and differ in 6,519 of 10,054
lines. The comparisons are in ``build/spares/tile/reports/handoff_changes.rst`` and
``build/spares/metal/reports/handoff_changes.rst``.

Spares used
-----------

The mapping's list (``build/spares/metal/map/report.txt``). The wire of a gate is the Manhattan length
from the old data net's driver through its spares to the register, and that of a buffer from the
reset inverse's driver to the buffer. A NAND2 and INV pair shares one figure, 10 um of which is the
mapping's allowance for the second gate.

====================  =====  =======  ========================  ========
Spare                 Class  Cluster  Serves                    Wire, um
====================  =====  =======  ========================  ========
``spare_61_buf_0``    buf    61       ``u_apb._0359_``          19.22
``spare_62_buf_0``    buf    62       ``u_apb._0359_``          14.63
``spare_87_buf_0``    buf    87       ``u_apb._0359_``          30.24
``spare_88_buf_0``    buf    88       ``u_apb._0359_``          15.28
``spare_70_or2_0``    or2    70       ``u_apb.apb_prdata[8]``   9.1
``spare_70_and2_1``   and2   70       ``u_apb.in_enable[0]``    6.21
``spare_61_nand2_1``  nand2  61       ``u_apb.in_enable[10]``   37.92
``spare_61_inv_0``    inv    61       ``u_apb.in_enable[10]``   37.92
``spare_79_nand2_1``  nand2  79       ``u_apb.in_enable[11]``   18.96
``spare_79_inv_0``    inv    79       ``u_apb.in_enable[11]``   18.96
``spare_79_and2_1``   and2   79       ``u_apb.in_enable[12]``   6.43
``spare_97_and2_0``   and2   97       ``u_apb.in_enable[13]``   38.39
``spare_61_and2_0``   and2   61       ``u_apb.in_enable[14]``   22.63
``spare_79_and2_0``   and2   79       ``u_apb.in_enable[15]``   5.78
``spare_89_and2_1``   and2   89       ``u_apb.in_enable[16]``   40.01
``spare_71_nand2_1``  nand2  71       ``u_apb.in_enable[17]``   34.03
``spare_71_inv_1``    inv    71       ``u_apb.in_enable[17]``   34.03
``spare_80_nand2_0``  nand2  80       ``u_apb.in_enable[18]``   23.12
``spare_80_inv_0``    inv    80       ``u_apb.in_enable[18]``   23.12
``spare_80_nand2_1``  nand2  80       ``u_apb.in_enable[19]``   23.93
``spare_80_inv_1``    inv    80       ``u_apb.in_enable[19]``   23.93
``spare_88_nand2_1``  nand2  88       ``u_apb.in_enable[1]``    31.11
``spare_88_inv_0``    inv    88       ``u_apb.in_enable[1]``    31.11
``spare_88_and2_1``   and2   88       ``u_apb.in_enable[20]``   19.82
``spare_80_and2_0``   and2   80       ``u_apb.in_enable[21]``   11.72
``spare_62_and2_1``   and2   62       ``u_apb.in_enable[22]``   32.62
``spare_62_and2_0``   and2   62       ``u_apb.in_enable[23]``   29.48
``spare_69_nand2_0``  nand2  69       ``u_apb.in_enable[2]``    40.51
``spare_69_inv_1``    inv    69       ``u_apb.in_enable[2]``    40.51
``spare_70_nand2_1``  nand2  70       ``u_apb.in_enable[3]``    16.53
``spare_70_inv_0``    inv    70       ``u_apb.in_enable[3]``    16.53
``spare_88_and2_0``   and2   88       ``u_apb.in_enable[4]``    20.63
``spare_97_nand2_1``  nand2  97       ``u_apb.in_enable[5]``    57.95
``spare_97_inv_0``    inv    97       ``u_apb.in_enable[5]``    57.95
``spare_88_nand2_0``  nand2  88       ``u_apb.in_enable[6]``    32.73
``spare_88_inv_1``    inv    88       ``u_apb.in_enable[6]``    32.73
``spare_52_nand2_0``  nand2  52       ``u_apb.in_enable[7]``    49.64
``spare_52_inv_1``    inv    52       ``u_apb.in_enable[7]``    49.64
``spare_69_and2_1``   and2   69       ``u_apb.in_enable[8]``    18.58
``spare_78_and2_1``   and2   78       ``u_apb.in_enable[9]``    41.26
``spare_70_and2_0``   and2   70       ``u_apb.out_enable[0]``   4.21
``spare_61_nand2_0``  nand2  61       ``u_apb.out_enable[10]``  40.89
``spare_61_inv_1``    inv    61       ``u_apb.out_enable[10]``  40.89
``spare_79_nand2_0``  nand2  79       ``u_apb.out_enable[11]``  21.29
``spare_79_inv_1``    inv    79       ``u_apb.out_enable[11]``  21.29
``spare_97_and2_1``   and2   97       ``u_apb.out_enable[12]``  36.83
``spare_87_and2_1``   and2   87       ``u_apb.out_enable[13]``  40.18
``spare_69_nand2_1``  nand2  69       ``u_apb.out_enable[14]``  37.49
``spare_69_inv_0``    inv    69       ``u_apb.out_enable[14]``  37.49
``spare_61_and2_1``   and2   61       ``u_apb.out_enable[15]``  20.11
``spare_62_nand2_1``  nand2  62       ``u_apb.out_enable[16]``  46.83
``spare_62_inv_1``    inv    62       ``u_apb.out_enable[16]``  46.83
``spare_52_and2_1``   and2   52       ``u_apb.out_enable[17]``  37.04
``spare_89_and2_0``   and2   89       ``u_apb.out_enable[18]``  38.12
``spare_71_and2_1``   and2   71       ``u_apb.out_enable[19]``  21.06
``spare_98_and2_0``   and2   98       ``u_apb.out_enable[1]``   51.73
``spare_62_nand2_0``  nand2  62       ``u_apb.out_enable[20]``  45.75
``spare_62_inv_0``    inv    62       ``u_apb.out_enable[20]``  45.75
``spare_80_and2_1``   and2   80       ``u_apb.out_enable[21]``  12.85
``spare_71_nand2_0``  nand2  71       ``u_apb.out_enable[22]``  30.09
``spare_71_inv_0``    inv    71       ``u_apb.out_enable[22]``  30.09
``spare_71_and2_0``   and2   71       ``u_apb.out_enable[23]``  18.9
``spare_51_and2_1``   and2   51       ``u_apb.out_enable[2]``   56.92
``spare_52_and2_0``   and2   52       ``u_apb.out_enable[3]``   37.37
``spare_52_nand2_1``  nand2  52       ``u_apb.out_enable[4]``   48.99
``spare_52_inv_0``    inv    52       ``u_apb.out_enable[4]``   48.99
``spare_78_and2_0``   and2   78       ``u_apb.out_enable[5]``   45.47
``spare_98_and2_1``   and2   98       ``u_apb.out_enable[6]``   55.51
``spare_70_nand2_0``  nand2  70       ``u_apb.out_enable[7]``   17.45
``spare_70_inv_1``    inv    70       ``u_apb.out_enable[7]``   17.45
``spare_69_and2_0``   and2   69       ``u_apb.out_enable[8]``   20.14
``spare_87_and2_0``   and2   87       ``u_apb.out_enable[9]``   43.9
====================  =====  =======  ========================  ========

Earlier releases
----------------

With the spare stage and the changed chain report in the tree, make rebuilt release 1.0, release 1.1's
ECO and both levels of the 1 GHz grade on release 1.2.1's build. Only the two tiles' final stages ran
again, and the routed databases, DEFs, netlists and parasitics of every earlier level, the tile's GDS and
the grade tile's chain report kept their checksums.

``make spares`` then ran in a fresh clone with an empty ``build/`` and 8 layout threads. It gave the
same DEFs and netlists of the tile with spares, the base top and the metal top, the same parasitics of
the metal top and the same spare mapping, byte for byte, in 9 minutes. It stopped at the comparison of
the views, which needs release 1.0's and release 1.1's views; that target now builds them first.

Release bars
------------

``signoff run --release`` ran on this build for ``xbar_tile_spares`` (SIGNOFF PASS, 28 passed) and
``xbar_core_metal`` (SIGNOFF PASS, 31 passed), each with a folder of its own. They are trial runs: the
release is judged on the clean build.

Not run
-------

The clean ``make signoff`` of all eight configurations from an empty ``build/`` has not run, so release
1.3 is not yet signed off, and the release runs above are to be repeated on that build.
They ran later at ``329c28a``: all eight configurations and both release runs gave SIGNOFF PASS, with
every figure of this run reproduced (run records, Release 1.3).
