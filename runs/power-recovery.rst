Power recovery levers
=====================

These runs built release 1.4's layouts in ``build/low_power/`` (``make low-power``, 8 layout threads)
and judged each lever with the power check and flat timing on the top with its eight tiles (``make
checks-low-power`` with ``check-timing check-power``), the tile's routed report of its gate enables, and
sign-off runs of single checks. None of them is the clean release build, and no configuration was
signed off whole.

A first build with release 1.3's settings gave a tile whose synthesized netlist and routed DEF are byte
for byte those of release 1.3's tile with spares, because the tile's RTL is the same in the patched
sources. Release 1.3's metal top with its tiles is therefore the reference for every lever.

Where the power goes
--------------------

The power check's runs on release 1.3's metal top were summed by class (``make power-breakdown``, record
Power breakdown of release 1.3). The tiles' clock buffers below the row gates took 14.9 of 54.8 mW at
full load, 348 buffers a tile, most of them BUFx6f and BUFx12f. They run whenever a row drains. The tree
builder's log on release 1.3's tile told why there were so many:

::

   [INFO CTS-0911] The tree is balanced: 51 ps are kept back for what cells, legalizing and routing may
   add to a tree with skew on purpose (they mostly add less), which takes up the limit of 25 ps.
   [INFO CTS-0018]     Created 407 clock buffers.
   [INFO CTS-0901]  Latency 248.7 - 264.8 ps, skew 16.1 ps, largest slew at a register 55.1 ps

The entry gates' branches are slower than the registers that a row gate drives directly, and under a
25 ps limit the builder pads the latter. The same log shows the builder making 252 of the 721 gates
SLVT to speed branches up, and the breakdown put those gates' clock pins at about twice the energy of
LVT ones.

Trials at the tree stage
------------------------

Each trial ran the tile's tree stage from release 1.3's placed database with one change and estimated
the tile's power in a timer session of its own, not part of the flow, which copies each gate's or
buffer's input activity to the new buffers below it, on the extracted parasitics where the trial was routed, from the power
check's full-load activity of tile 0 (release 1.3's routed tile reads 6.356 mW this way, against 6.283
mW in the power check). The row and root gate slacks are those of the same session, at SS.

=============================================  =======  ========  =========  =========  ====
Trial                                          Buffers  Tile, mW  Row gate   Root gate  Kept
=============================================  =======  ========  =========  =========  ====
release 1.3's settings, tree stage             407      6.237     +50.9 ps   +100.9 ps
skew limit 35 ps (40, 50 and 75 the same)      297      5.754     +55.1 ps   +120.0 ps  yes
skew limit 30 ps                               407      6.237     +50.9 ps   +100.9 ps  no
slew aim 65 ps                                 406      5.959     +55.5 ps   +81.8 ps   no
slew aim 70 ps, skew limit 50 ps               339      5.791                           no
BUFx4 and BUFx6f only                          410      6.080                           no
SLVT gates barred before the tree              530      6.218                           no
RVT buffers and gates, skew limit 50 ps        353      5.572     +11.8 ps   +43.7 ps   no
skew 35 ps, gates SLVT to LVT after the tree   297      5.699     +51.1 ps   +112.2 ps  yes
as above, buffers above the row gates RVT      297      5.699     +20.3 ps   +85.3 ps   no
as above, gates amid their registers           305      5.724     +63.8 ps   +113.4 ps  no
as above, routed                               297      5.824     +58.0 ps   +118.6 ps
as above, clock nets double-spaced, routed     297      5.807     +57.7 ps   +118.4 ps  no
as above, row tree leaves BUFx4, routed        297      5.672     +34.0 ps   +96.6 ps   no
as above, no hold buffer on the enable ports   297      5.673     +56.6 ps   +96.6 ps   yes
as above, BUFx6f above the gates, routed       297      5.633     +56.1 ps   +83.5 ps   no
=============================================  =======  ========  =========  =========  ====

Barring SLVT gates made the builder balance the slower branches with more buffers. The whole tree in
RVT with a looser limit was the lowest in power, but took the row gate's enable to +11.8 ps and the
root gate's to +43.7 ps, against bounds of about +56 ps each. Gates moved to the middle of
their registers saved gate power that the builder then spent on buffers. Double spacing on every clock
level saved 0.017 mW a tile after routing. A higher slew aim gave more buffers.

The row tree's leaves as BUFx4 cost 24 ps on the row gate's enable. Its path showed why:

::

   700.0  947.2 v input external delay
     2.2  949.4 v drain_start[8] (in)
    30.2  979.7 v hold7510/Y (BUFx2_ASAP7_75t_R)
    23.1 1002.8 v input6261/Y (BUFx6f_ASAP7_75t_L)
    60.1 1062.9 v g_row[8].u_row._0665_/Y (OR5x2_ASAP7_75t_SL)

A hold buffer on the port net delayed the enable together with the row's ``active`` register, whose
hold it mended. With the enable port nets kept from hold repair the buffer goes on the register's
branch, and the enable took back 21 ps.

Levers on the routed layouts
----------------------------

Each lever was built at both levels and checked on the top with its tiles. Power is the power check's
at SS, seed 1 for the classes and seeds 1 to 3 for the ratios. Lever 1 ran from the tree script with
its first two steps alone, lever 2 at commit ``7a13998``, and lever 3 from lever 2's script with one
step added.

- Lever 1: tree skew limit 35 ps and the builder's SLVT gates taken to LVT before repair.
- Lever 2: lever 1, the leaves below the row gates as BUFx4, and no hold buffer on the gate enables'
  port nets.
- Lever 3: lever 2, and the BUFx8 and BUFx12f between the root gate and the other gates as BUFx6f.

Power by class, full load and 25% load, in mW:

=================================================  ===============  ===============  ===============
Class                                              Release 1.3      Lever 1          Lever 2
=================================================  ===============  ===============  ===============
tile tree above the row gates, root and row gates  3.326 / 2.664    3.677 / 2.753    3.468 / 2.697
tile buffers below the row gates                   14.894 / 4.084   10.984 / 2.992   9.760 / 2.649
tile entry and link gates                          3.503 / 1.373    2.768 / 0.905    2.768 / 0.905
tile registers                                     15.010 / 4.787   15.013 / 4.787   14.976 / 4.778
tile hold, repair and port buffers                 4.026 / 1.016    4.101 / 1.032    4.147 / 1.051
tile logic and spares                              9.511 / 2.570    9.523 / 2.568    9.358 / 2.535
band clock                                         0.840 / 0.834    0.737 / 0.732    0.806 / 0.801
band and APB block, other                          3.712 / 2.072    3.731 / 2.091    3.731 / 2.084
core                                               54.820 / 19.400  50.535 / 17.858  49.015 / 17.500
=================================================  ===============  ===============  ===============

The own checks and the enables:

=================================  ==============  ==============  ==============  ==============
Figure                             Release 1.3     Lever 1         Lever 2         Lever 3
=================================  ==============  ==============  ==============  ==============
full load, seed 1                  54.820 mW       50.535 mW       49.015 mW       48.883 mW
full load, seeds 1 to 3            54.82 to 54.84  50.54 to 50.55  49.02 to 49.03  48.88 to 48.90
idle, of full load                 5.0%            4.3%            4.5%            4.5%
25% load, seeds 1 to 3             35.4 to 36.0%   35.3 to 35.9%   35.7 to 36.3%   35.3 to 35.9%
flat setup, SS, ps                 +76.5           +97.0           +124.0          +90.5
flat setup, TT, ps                 +368.7          +371.9          +360.3          +358.2
flat setup, FF, ps                 +408.9          +409.5          +402.1          +401.5
flat hold, SS, ps                  +23.0           +22.5           +23.9           +25.3
flat hold, TT, ps                  +13.8           +14.8           +14.6           +12.0
flat hold, FF, ps                  +2.1            +4.7            +2.5            +2.0
row gate enable, SS, routed tile   +72.1 ps        +56.9 ps        +63.6 ps        +64.2 ps
root gate enable, SS, routed tile  +106.8 ps       +117.5 ps       +103.6 ps       +93.0 ps
tile sign-off power                5.918 mW        not run         5.212 mW        5.197 mW
tile sign-off port skew, SS        13.9 ps         not run         45.3 ps         52.4 ps
=================================  ==============  ==============  ==============  ==============

The 25% load ratio fell with lever 1, whose saving below the row gates scales with load, but whose
SLVT gates taken to LVT cut leakage and the part that runs at both loads. Lever 2's saving below the
row gates, at full load mostly, raised it by 0.4 points.

The tile's sign-off runs of lever 2 (``signoff run signoff/xbar_tile_low_power.toml --only
slack,electrical,clocks`` and ``--only power``):

::

   slack setup/func/SS 0.061531 ns (at least 0), drain_start[23] to g_row[23].u_row.u_row_gate.u_icg/ENA
   slack hold/func/FF 0.00892 ns (at least 0), g_row[16].u_row.g_entry[23].entry_q[6]$_DFF_P_/QN to ...
   clocks port_skew/func/SS/clk 0.045303 ns (at most 0.05555), g_link[3].link_q[3]$_DFF_P_/CLK at 0.1964
   clocks slew/func/TT 50.482 ps (at most 60), g_row[3].u_row.active$_SDFFE_PP0P_/CLK
   power total 5.212 mW on the run test=workload, mode func, corner SS

The port skew rose from 13.9 to 45.3 ps of the 55.6 ps limit. The row registers now arrive later
through the BUFx4 leaves, while the link registers, under their own gates, do not, and the link
registers set the minimum. The top's run of lever 2 (``--only slack,electrical,clocks,frozen``) passed
with setup +135.3 ps at SS and hold +6.8 ps at FF, and no change in ports, pins, pin order or outline
against release 1.3's metal top.

Lever 3 saved 0.13 mW in the power check and 0.015 mW in the tile's sign-off run, and took the tile's
port skew to 52.4 ps, 3 ps inside the limit, and the root gate's enable 10.6 ps lower. It was not kept,
and the tree script is lever 2's.

The band's tree
---------------

The band's tree is built with the builder's default slew aim, which its log gives as 37.5 ps, and it
used 142 buffers under a 30 ps skew limit. With the tile's aim of 55 ps on lever 2's tiles, it used 98:

::

   [INFO CTS-0018]     Created 98 clock buffers.
   [INFO CTS-0901]  Latency 173.3 - 230.4 ps, skew 57.0 ps, largest slew at a register 55.7 ps

The band's registers spread over 57 ps, and flat timing failed hold at FF:

::

   FLAT TIMING FAIL top-with-tiles: hold WNS -0.4 ps, TNS -0.4 ps in func ff; hold WNS -0.4 ps, TNS
   -0.4 ps in shift ff

The power check gave 49.039 mW at seed 1, against lever 2's 49.015 mW, because the slower edges raised
the band registers' clock pin power by more than the buffers saved. The top's own sign-off slack run
passed on its views of the tiles, which do not show the band's spread against the tiles. The band's
tree stays release 1.3's.

Pictures
--------

The tile's clock gates (red) and tree buffers (blue) over its other routed cells, release 1.3 with 407
tree buffers and lever 2 with 297:

.. image:: pictures/spares-tile-tree.png

.. image:: pictures/low-power-tile-tree.png

The low-power top with its tiles, from the merged GDS of lever 2:

.. image:: pictures/low-power-core-layout.png

Whole sign-off of lever 2
-------------------------

Both configurations were then signed off whole on lever 2's layouts (``signoff run
signoff/xbar_tile_low_power.toml --record`` and the same for ``xbar_core_low_power``, 8 and 10 threads),
which also wrote their rows of ``runs/signoff.csv``. This was a build of the working tree, not the clean
release build.

::

   SIGNOFF PASS xbar_tile_low_power: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core_low_power: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars were then run on the same build (``signoff run ... --release``), which also compare
the recorded figures:

::

   SIGNOFF PASS xbar_tile_low_power: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core_low_power: 31 passed; not applicable: antenna, rebuilt, faults

The top's power is its own cells' 4.203 mW and eight tiles of 5.212 mW: 45.902 mW against the goal of
46.40 mW and release 1.3's 51.557 mW. Its frozen check found no change in ports, pins, pin order or
outline against release 1.3's metal top. The flow's equivalence checker proved the routed low-power top
equal to the patched RTL (``make equivalence-low-power``), and the tile's spare reach passed on the
placed and routed tile, worst register 9.342 um from a whole cluster, and failed on the tile with one
cluster removed (``make low-power-reach``).

Margins against release 1.3, from the sign-off runs of both builds (tiles ``xbar_tile_spares`` and
``xbar_tile_low_power``, tops ``xbar_core_metal`` and ``xbar_core_low_power``), the power check's flat
timing and the tile's gate enable report (``reports/gate_enables.txt``), in ps:

=============================  ====================  ====================  ==========
Margin                         Release 1.3           Release 1.4           Bar
                               SS / TT / FF          SS / TT / FF
=============================  ====================  ====================  ==========
tile setup                     +75.5 / +159.6 /      +61.5 / +151.0 /      0
                               +207.0                +202.0
tile hold                      +26.8 / +15.3 / +9.3  +31.1 / +17.9 / +8.9  0
tile port skew                 13.9 / 10.9 / 9.3     45.3 / 31.6 / 24.3    55.6
tile clock slew, TT            41.7                  50.5                  60
top setup                      +86.9 / +369.9 /      +135.3 / +361.8 /     0
                               +408.8                +406.1
top hold                       +23.0 / +12.7 / +5.7  +23.8 / +14.4 / +6.8  0
top port skew                  9.1 / 6.3 / 6.3       22.2 / 16.6 / 12.2    55.6
top clock slew, TT             35.1                  31.8                  60
flat setup                     +76.5 / +368.7 /      +124.0 / +360.3 /     0
                               +408.9                +402.1
flat hold                      +23.0 / +13.8 / +2.1  +23.9 / +14.6 / +2.5   0
row gate enable, setup         +72.1 / +158.0 /      +63.6 / +151.7 /      0
                               +206.7                +200.8
root gate enable, setup        +106.8 / +217.7 /     +103.6 / +214.4 /     0
                               +277.1                +273.4
=============================  ====================  ====================  ==========

The tile's port skew is the margin spent most: the row registers now arrive later through the BUFx4
leaves, the link registers do not, and 10 ps of the bar are left at SS.

The other own checks on the low-power top with its tiles (``make checks-low-power``) passed on the same
build:

::

   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   SCAN PASS tile: 4 chains shifted, 1596 to 1597 flip-flops, 6385 of 6385 scan flip-flops; 72 spare flip-flops off the chains
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops; 675 spare flip-flops off the chains
   PHYSICAL PASS both-levels: SLVT 0.9% of 192772 instances with 8 tiles (limit 25%)
   IR MAP PASS xbar_tile: VDD 1.13 mV (0.18%), VSS 0.91 mV (0.14%) over 207604 nodes
   IR MAP PASS xbar_core: VDD 2.60 mV (0.41%), VSS 3.65 mV (0.58%) over 1125828 nodes
   DROP PASS check-drop-low-power: VDD 3.45 mV (0.55%), VSS 3.19 mV (0.51%) at 61.27 mW, 1.25 x full load
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing

The spare flip-flops are listed by name in ``build/low_power/checks/scan/``. The views comparison first
failed on the low-power top with 8,172 of 191,078 nets without parasitics, the open outputs of the spare
cells. It now leaves them out as flat timing does. No earlier top with spares had run it.

The spare reach of release 1.1's change at ``apb_clk`` needs the change's registers and side nets in
the low-power top, whose netlist, synthesized from the patched RTL, already holds the change. The ECO
derivation run from that netlist back to release 1.0's RTL (``make low-power-reach-core``) found the
same 49 registers and proved two existing nets for the side terms, the APB reset synchronizer's output
and a net of the ``ID`` decode. With release 1.1's forms on them, release 1.3's criterion holds:

::

   changed: 49 registers, 2 side nets, driver reach 97.9 to 359.6 um, shortest u_apb._1203_ (OAI22x1_ASAP7_75t_R) on u_apb._0694_
   class  per_cluster  free  every_register  any_register  used  users  every_user  needed
   and2             2   198             120           137     0     48         120      64
   or2              1    99              60            69     0      2          68       2
   buf              1    99              60            69     0      1          99       6
   SPARES PASS worst register 9.396 um from a whole cluster, limit 10.0 um, every need within reach

On release 1.3's base, 136 AND2 spares were within reach of every user, with the shortest reach 102.2 um
from an INVx1. Here the drivers of the changed registers are OAI22x1 cells of the patched RTL's logic,
whose reach is 97.9 um, and 120 remain, so the change keeps more than a quarter of the class. With a
wire load that leaves 1 um of reach the check fails, and the restated change fails when one register is
missing from the derivation.

Not run
-------

The clean build of all ten configurations was not run, and the release runs ran on the working build
only.
