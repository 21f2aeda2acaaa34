Pakokku-XBAR integration notes
==============================

Pakokku-XBAR is delivered as one hard block, ``xbar_core``, with its GDS, LEF, Liberty, netlist, SPEF and
SDC, in two speed grades with ``clk`` at 900 MHz and at 1 GHz. Release 1.3 delivers the 900 MHz block
again on a base with spare cells, for fixes in the metal layers alone. The chip places four of them, one
per fabric plane, each between the ingress blocks of its plane to the west and the egress blocks to the
east.
The ports and registers are specified in the interface specification. This document states what the
blocks around the core must do, how its clocks, resets, supplies and scan chains are connected, and what
its hand-off views hold.

The die is a tall column with the eight tiles above and below a band at mid-height. ``ig_data`` of slice
``k`` enters on the west edge beside tile ``k`` and ``eg_data`` of slice ``k`` leaves on the east edge
beside the same tile. The request, grant and frame pins and ``clk`` are on the band's west edge. The
egress control, ``eg_credit``, ``core_ready``, the resets, the APB port, ``apb_clk`` and the scan ports
are on the band's east edge. The block's supply uses M8 and M9 over its whole area, so chip wires pass
around it. `Placement and pins`_ gives the places and layers.

Ingress contract
----------------

The ingress of link ``i`` presents its request bitmap on ``ig_req[24i+23:24i]`` in every cycle in which
``ig_frame`` is high. A request bit stands for a cell that no earlier grant covers. Grants are at the pins
in cycle 7 of the frame, one cycle before the next bitmap is sampled, so each bitmap leaves out the cells
just granted and every frame stands alone. A request that is not granted is simply made again.

``ig_grant_valid[i]`` is a pulse of one cycle, and each pulse is one grant. It commits the ingress to
launch exactly one cell towards output ``ig_grant_port[5i+4:5i]``, with beat 0 at the core's west pins 4
cycles after the pulse and the other beats in the 7 cycles that follow. ``ig_grant_port`` holds the
output for 8 cycles from the pulse. The core does not check the launch, and a cell that is not launched
on time is replaced by whatever the pins carry.

While ``core_ready`` is low no frame runs and no grant is given. Cells that were granted and not
completely delivered when ``core_ready`` falls are lost. The ingress may queue again those whose launch
had not finished.

Egress contract
---------------

A cell on egress link ``j`` streams for 16 consecutive cycles with ``eg_valid[j]`` high, starting with
``eg_first[j]``, and is never paused. The egress must take every nibble. Before streaming a cell, the core
has taken one credit of the link.

The credit counters start at zero after a core reset. Once ``core_ready`` is high the egress returns one
pulse on ``eg_credit[j]`` for each free cell slot, and afterwards one pulse for each slot that it frees.
Each cycle with ``eg_credit[j]`` high is one pulse. A link may announce at most 31 slots
(``MAX_CREDITS``), because the core's counter holds no more. A pulse beyond that is dropped and flagged in
``CREDIT_OVERFLOW``.

When ``core_ready`` falls, the core drops its credits and may cut a cell short. The egress discards a
cell whose ``eg_valid`` falls before its 16th cycle, counts its slot as free, and announces all its free
slots again after ``core_ready`` rises.

Credit loop
~~~~~~~~~~~

Let ``L`` be the egress's credit return latency, the number of cycles from a cell's last cycle at the
core's east pins to the pulse that returns its slot at the core's ``eg_credit`` pin, registers on the
wires between included. A slot then goes round the loop as follows:

================  ===================================================================
Cycle             Event
================  ===================================================================
``t``             the core decides to send a cell and takes the slot's credit
``t + 3``         first nibble at the east pins, ``eg_first`` high
``t + 18``        last nibble at the east pins
``t + 18 + L``    the credit pulse at the ``eg_credit`` pin
``t + 19 + L``    the pulse in the core's pin register, counted at the end of the cycle
``t + 20 + L``    the credit can start the next cell
================  ===================================================================

A slot is therefore away for ``20 + L`` cycles. At line rate a link starts a cell every 16 cycles, so the
slots of the link must cover that time, and an egress needs

    ``S >= ceil((20 + L) / 16)``

slots per link to sustain line rate. Fewer slots give a rate of ``16 S / (20 + L)`` of line rate.

===============  ==========
``L``, cycles    ``S``
===============  ==========
1 to 12          2
13 to 28         3
29 to 44         4
===============  ==========

With the limit of 31 slots per link, line rate holds up to ``L`` = 476 cycles. The core's own buffer does
not enter the loop. A link without credit keeps its cells in the buffer, its output stops being
eligible, and the requests wait in the ingress queues.

Reset sequencing
----------------

``rst_n`` resets the core and ``apb_rst_n`` the APB block. Both are active low and asynchronous, and
pass a two-flop synchronizer inside the block. Each must be held low for at least 60 ns with both clocks
running, and they may be asserted and released in any order, alone or together. The 60 ns are 6
periods of ``apb_clk``, and 55 periods of ``clk`` at 1.111 ns or 60 at 1.000 ns. The specification
(section Resets) derives them from the longest chain of synchronizers that a reset must clear, 44.4 ns
for ``rst_n`` and 55.6 ns for ``apb_rst_n`` at 1.111 ns, and 44.0 ns and 55.0 ns at 1.000 ns, so both
grades take the same minimum.

At power-up both resets are held low until both clocks run. ``core_ready`` rises no later than 6
``apb_clk`` periods after the later of the two releases, once the core has the configuration. Enable
registers written before the core leaves reset take effect when it does, because the APB block sends the
whole configuration each time the core leaves reset. A reset of the APB block alone returns both enables
to 0. Traffic runs on with the core's copy until the word of reset values reaches it, after which no link
is granted until the enables are written again, and cells already granted are delivered. A reset of the
core alone keeps the APB registers and the APB port working, and the core takes the written enables again
one cycle before ``core_ready`` rises.

The ingress and egress blocks start on ``core_ready``. The egress announces its slots from the first
cycle with ``core_ready`` high. The ingress sees the first ``ig_frame`` one cycle after ``core_ready``
rises.

Software must write ``IN_ENABLE`` and ``OUT_ENABLE`` after every APB reset, in every release. Release 1.1
resets both to 0 and grants nothing until they are written, so that the chip can enable each link once
its ingress and egress blocks are out of reset and its serial link has trained. A link granted before its
ingress block launches cells sends whatever the pins carry to its egress and spends a credit. Release 1.0
resets both to every link enabled, so an APB reset there enables links that software had left disabled.
A driver tells the releases apart by bits [15:8] of ``ID``, which read 0 in release 1.0 and 1 in release
1.1 (``0x5842_0018`` and ``0x5842_0118``). The 1 GHz grade of release 1.2 is release 1.1's design and
reads ``0x5842_0118`` as well, so software needs no change for it. The chip tells the grades apart by
their hand-off views, whose file names carry the grade (see `Views of the 1 GHz grade`_). Release 1.3's
block carries release 1.1's change, made in metal on a base with spare cells, and reads ``0x5842_0118``
too.

Both reset pins may change at any time, since each reaches only the first stage of its synchronizer. The
block's constraints bound the path from ``rst_n`` to that stage to one ``clk`` period and the path from
``apb_rst_n`` to one ``apb_clk`` period, and give neither a hold requirement. The chip must time the
wires to both pins the same way. The Liberty views cannot hold such an exception and show both pins
with ordinary setup and hold arcs, which the chip's constraints must override (see `Limits of the
views`_).

Clock hook-up
-------------

``clk`` enters at the band's west edge at mid-height and ``apb_clk`` at the band's east edge. ``clk``
runs at 900 MHz (1.111 ns) or, in the 1 GHz grade, at 1.000 ns, and ``apb_clk`` at 100 MHz, with no phase
relation between them and a duty cycle of 50%, which the constraints of the block assume. In scan shift
both run at 100 MHz in both grades.

The port budgets below are given outside the block and count from the mean clock arrival at the band's
registers, as the block's sign-off measures it. The chip's tree must clock the ingress and egress
registers at the block's ``clk`` pin arrival plus the insertion delay of the block's port registers that
face them, within its own skew budget, because the outside share of each budget assumes it.

The outside budgets are the same in both grades, because the neighbours' clock-to-output and wire delays
do not shrink with the period, and the block's side of each budget loses the whole 111 ps:

===================================================  ======  ============  ===========  ===========
Ports                                                Kind    Outside the   Inside at    Inside at
                                                             block         1.111 ns     1.000 ns
===================================================  ======  ============  ===========  ===========
``ig_req``, ``ig_data``                              input   450 ps        661 ps       550 ps
``eg_credit``                                        input   550 ps        561 ps       450 ps
``ig_grant_valid``, ``ig_grant_port``, ``ig_frame``  output  500 ps        611 ps       500 ps
``eg_data``, ``eg_valid``, ``eg_first``,             output  450 ps        661 ps       550 ps
``core_ready``
``apb_*``                                            both    5 ns of       5 ns         5 ns
                                                             ``apb_clk``
===================================================  ======  ============  ===========  ===========

Each outside figure is a maximum. ``eg_credit`` leaves the block the least time at either period.

The block's sign-off times every port with a ``BUFx2_ASAP7_75t_L`` driver and a load of 10 fF. The
Liberty views hold their arcs as tables over the input slew and the output load, so the chip times its
own drivers and loads against them.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay runs from an edge at the clock pin to the registers, midway between the early and
the late arrival with the block's 5% derates. The table is printed by ``make compare-views`` from the
routed netlists and SPEF of both levels, timed flat with an ideal edge at each clock pin. The port
registers of the band capture from a data input or launch to a data output, and those of the tiles are
the link input registers (``ig_data``) and the row output registers (``eg_data``). The figures below are
those of the 900 MHz grade in the clean build at commit ``36a3dac`` (run records, Closure of flat timing
and clock balance), and are to be taken again from the same command whenever the top's clock trunk
changes.

=======  =====================  ======  ======  ========  =====  ======
Clock    Registers              Corner  Count   Earliest  Mean   Latest
=======  =====================  ======  ======  ========  =====  ======
clk      band, port registers   SS      794     413.1     421.4  434.7
clk      band, port registers   TT      794     312.1     318.7  327.8
clk      band, port registers   FF      794     255.2     260.9  267.1
clk      tiles, port registers  SS      2,304   405.7     415.5  425.0
clk      tiles, port registers  TT      2,304   308.9     314.0  323.3
clk      tiles, port registers  FF      2,304   249.2     256.4  267.3
clk      band, all              SS      3,134   411.1     420.2  437.6
clk      band, all              TT      3,134   309.8     318.0  330.3
clk      band, all              FF      3,134   253.1     260.5  269.8
clk      tiles, all             SS      51,080  404.9     420.1  430.0
clk      tiles, all             TT      51,080  308.9     317.5  326.5
clk      tiles, all             FF      51,080  249.2     259.5  268.9
clk      all                    SS      54,214  404.9     420.1  437.6
clk      all                    TT      54,214  308.9     317.5  330.3
clk      all                    FF      54,214  249.2     259.5  269.8
apb_clk  all                    SS      239     74.8      76.9   79.8
apb_clk  all                    TT      239     56.1      57.9   60.3
apb_clk  all                    FF      239     45.7      47.3   49.5
=======  =====================  ======  ======  ========  =====  ======

Times are in ps. The chip balances its tree against the mean of the port registers that face each
neighbour: the band's for ``ig_req``, the grants, ``ig_frame``, ``eg_valid``, ``eg_first``,
``eg_credit`` and ``core_ready``, and the tiles' for ``ig_data`` and ``eg_data``. In these layouts the two
means are 5.9 ps apart at SS, 4.7 ps at TT and 4.5 ps at FF, and the means over all registers of the
band and of the tiles lie within 0.7 ps of each other at every corner. The Liberty views carry
the spread of the insertion as the clock tree arcs of ``clk`` and ``apb_clk``, over the slew at the pin,
for a tree builder that balances against macro pins.

The 1 GHz grade has its own clock trees, and its insertion is taken the same way from its routed netlists
and SPEF (``make checks-grade``, in the clean build of release 1.2, run records, 1 GHz grade):

=======  =====================  ======  ======  ========  =====  ======
Clock    Registers              Corner  Count   Earliest  Mean   Latest
=======  =====================  ======  ======  ========  =====  ======
clk      band, port registers   SS      794     419.2     430.9  453.7
clk      band, port registers   TT      794     314.5     324.9  338.8
clk      band, port registers   FF      794     255.3     265.4  273.1
clk      tiles, port registers  SS      2,304   414.0     423.7  431.4
clk      tiles, port registers  TT      2,304   310.6     318.2  325.6
clk      tiles, port registers  FF      2,304   251.0     258.6  267.9
clk      band, all              SS      3,134   416.5     426.2  459.2
clk      band, all              TT      3,134   313.0     320.9  342.5
clk      band, all              FF      3,134   254.5     261.8  275.9
clk      tiles, all             SS      51,080  413.2     426.0  435.7
clk      tiles, all             TT      51,080  310.6     320.4  328.7
clk      tiles, all             FF      51,080  251.0     261.1  270.3
clk      all                    SS      54,214  413.2     426.0  459.2
clk      all                    TT      54,214  310.6     320.5  342.5
clk      all                    FF      54,214  251.0     261.2  275.9
apb_clk  all                    SS      239     74.0      75.5   79.2
apb_clk  all                    TT      239     55.5      56.9   59.8
apb_clk  all                    FF      239     45.2      46.4   49.1
=======  =====================  ======  ======  ========  =====  ======

In the grade the means of the band's and the tiles' port registers are 7.2 ps apart at SS, 6.7 ps at TT
and 6.8 ps at FF, and the means over all registers of the band and of the tiles lie within 0.7 ps of each
other at every corner.

Placement and pins
------------------

The block is 127.44 um wide and 590.76 um tall and is placed unmirrored (N). A mirrored block would put
the ingress pins on the east edge. The eight tiles lie in one column between port strips of 5.4 um on
each side, with the band at mid-height:

========  ===================  ========  ===================
Tile      From y to y, um      Tile      From y to y, um
========  ===================  ========  ===================
0         0.31 to 58.63        4         332.64 to 390.96
1         66.70 to 125.02      5         399.07 to 457.39
2         133.13 to 191.45     6         465.50 to 523.82
3         199.56 to 257.88     7         531.94 to 590.26
band      257.88 to 332.64
========  ===================  ========  ===================

Every signal pin is a rectangle of 0.3 um by 0.024 um on M4, centred on the west edge (x = 0) or the east
edge (x = 127.44 um). The north and south edges have no pins.

=====================================================  =====  =====  =========================  ========
Pins                                                   Edge   Count  y, um                      Pitch
=====================================================  =====  =====  =========================  ========
``ig_data``, slice ``k`` level with tile ``k``'s pins  west   1,536  2.22 to 588.35             0.192 um
``ig_req``, ``ig_grant_valid``, ``ig_grant_port``,     west   722    260.65 to 329.87           0.096 um
``ig_frame``, ``clk`` (295.31)
``eg_data``, slice ``k`` level with tile ``k``'s pins  east   768    3.18 to 587.39             0.192 um
``scan_en``, ``scan_in``, ``scan_out``                 east   73     261.28 to 282.01           0.288 um
``eg_valid``, ``eg_first``, ``eg_credit``,             east   74     282.30 to 303.32           0.288 um
``core_ready``, ``rst_n``
``apb_clk``, ``apb_rst_n`` and the APB port            east   90     303.61 to 329.24           0.288 um
=====================================================  =====  =====  =========================  ========

Within a slice the eight bits of each link lie together, link 0 nearest the band. In the band the
request bitmap of each link lies beside its grant, link 0 at the south. On the east edge each output
link's ``eg_valid``, ``eg_first`` and ``eg_credit`` lie together, 0.864 um from the next link's.

The LEF obstructs M1 to M9 and the threshold layers over the whole block, so the chip routes around it.
The pins sit on the edge, half of each outside the outline (see `Open weaknesses`_), so the chip must
keep its own shapes at least 0.15 um plus the M4 spacing away from the west and east edges. The LEF has
no antenna figures.

Power hook-up
-------------

The block is fed by bumps on a 50 um pitch over its whole area, VDD and VSS alternating in both
directions. The block holds 36 bump sites in 3 columns and 12 rows, centred on the die:

==============  ===============================================
Bump sites      Place, from the block's south-west corner
==============  ===============================================
columns         x = 13.72, 63.72 and 113.72 um
rows            y = 20.38 um and every 50 um to 570.38 um
nets            VDD at the south-west site, then alternating along every row and column (18 VDD,
                18 VSS)
pad             16 um square, centred on the site
==============  ===============================================

The supply pins in the LEF are the pieces of the block's M9 straps under each pad, 54 rectangles of
1.6 um by 16 um for each net, and the block has no supply pin at its edge. M9 and M8 form a mesh of
1.6 um straps, one VDD and VSS pair every 5.4 um, which carries the current down to M7 and the tiles.

The chip's bump array must put a bump of the right net on each of the 36 sites, so the block must be
placed with its south-west corner 13.72 um west and 20.38 um south of a VDD bump of the chip. The chip's
own M8 and M9 grid must stop outside the block, which owns both layers over its area, and the chip
connects to the block only through the bumps. The static drop limit of 3% of the supply counts from
the bumps, so the package and the bumps themselves are outside it. The top level's share is 1.8% at
full load, and its sign-off measured 0.65% with the 54 pin shapes of each net as the sources, so a
missing or moved bump is not covered. At the full-load power of 54.59 mW (the own power check in the run
records, Closure of flat timing and clock balance) the 900 MHz grade draws 86.6 mA at 0.63 V, about 4.8 mA
for each VDD bump and 6.0 mA at 1.25 times full load. The current of the 1 GHz grade follows in the same
way from its own full-load power (see `Limits of the views`_). The block is signed off at SS, 0.63 V and
100 C.

Scan hook-up
------------

The block has 36 chains, each with its own ``scan_in`` and ``scan_out`` bit on the band's east edge.
Every chain stays within one clock domain.

=====================  ===========  ==============================  ================================
Ports                  Clock        Registers per chain             Inversions per chain
=====================  ===========  ==============================  ================================
``[4k+3:4k]``, tile    ``clk``      1,596, 1,596, 1,596 and 1,597   1,596, 1,596, 1,610 and 1,597
``k`` = 0 to 7
``[34:32]``, band      ``clk``      1,045, 1,045 and 1,044          equal to the registers
``[35]``, band         ``apb_clk``  239                             239
=====================  ===========  ==============================  ================================

``scan_en`` selects shift and opens every clock gate through its test enable, and must be low in
function. Every scan flip-flop shifts from its inverted output, so a bit changes polarity at each
register of a chain and at each inverter between two of them. A bit leaves a chain inverted where the
chain's count of inversions is odd. The tile's stitching report lists the order of every tile chain
register by register with the running count of inversions. The top's report gives each band chain's
length, first and last register, and the order between them follows the netlist's scan connections.

A load shifts all 36 chains at once, with both clocks at 100 MHz, and takes 1,597 shifts (about 16 us).
The protocol is as follows:

1. Set ``scan_en`` high.
2. Shift the chains with ``clk`` and ``apb_clk`` at 100 MHz. The chains on the two clocks are
   independent, so the clocks need no phase relation.
3. Set ``scan_en`` low, give the capture edge, and set ``scan_en`` high again before the next shift.
4. Unload while loading the next pattern.

``scan_en`` reaches every scan flip-flop and clock gate through a tree of 340 buffers, so its arcs in the
slow view need about 1.56 ns of setup and 0.29 ns of hold at the ``clk`` pin (1.33 ns and 0.18 ns at FF).
It must therefore settle between the shift and capture edges at the shift period, and cannot change
within one functional period in either grade. In shift the block's constraints leave 2 ns outside the
block on every ``scan_in`` and ``scan_out`` port. A path between the two clocks is never captured
deterministically, so a pattern generator must treat the crossings' first synchronizer stages as
unknown when both clocks pulse in one capture.

Spare cells
-----------

Release 1.3's tile and top carry spare cells, so that a later functional fix can be made in the metal and
via layers alone and keep the base layers of the masks. The spares are grouped in clusters of 13 LVT
cells, each cluster two rows tall and 3.024 um wide:

==========  ==========  ===========  ============
Spare       Per         Each tile,   Top, 99
            cluster     72 clusters  clusters
==========  ==========  ===========  ============
NAND2x1     2           144          198
NOR2x1      2           144          198
INVx1       2           144          198
AND2x2      2           144          198
OR2x2       1           72           99
AOI22x1     1           72           99
BUFx4       1           72           99
SDFHx1      1           72           99
TIELOx1     1           72           99
all         13          936          1,287
==========  ==========  ===========  ============

The tile's 72 clusters lie on a checkerboard of 7.49 by 7.02 um over its core, and the top's 99 on one of
7.50 by 7.48 um over the band (y = 257.88 to 332.64 um), where every register of the top lies. The
channels and the port strips hold none. Clusters are named by number, and every spare instance is named
``spare_<cluster>_<class>_<index>``, for example ``spare_70_and2_1``, so that a script finds them by
name. Every input of a cluster is tied low to the cluster's own tie cell, on the net
``spare_<cluster>_tie``, and every output is open. The spare flip-flops have clock, data and scan inputs
tied low, so they load no clock and are on no scan chain. A metal-only fix must cut a spare's inputs
from its tie net before it connects them, and it leaves the tie cell in place.

At ``clk`` every register of both levels has one whole cluster within 10 um of wire, measured from the
register's centre to the cluster's farthest cell (at most 9.342 um in the routed tile and 9.585 um in
the routed top). A ``clk`` fix can therefore use 2 NAND2, 2 NOR2, 2 INV, 2 AND2, an OR2, an AOI22, a
BUFx4 and a flip-flop beside any register, which is a fix of a few gates. A larger ``clk`` change takes
spares from several clusters and must be checked against its paths. At ``apb_clk`` the reach is set by
the slew of the existing driver, since no driver can be resized in metal. An INVx1 driver of the APB
block reaches 320 ps at SS with about 102 um of wire and one spare input, and 136 AND2 spares lie within
that reach of every register of release 1.1's change. A change of that size, about 50 gates, fits with
a quarter of each class left over. The specification (section Spare cells and metal-only changes)
derives these figures.

In release 1.3's metal top, release 1.1's change uses 72 spares of 15 clusters of the band. The top then
keeps 1,215 free spares (179 NAND2, 198 NOR2, 179 INV, 169 AND2, 98 OR2, 99 AOI22, 95 BUFx4, 99
flip-flops and 99 tie cells), and each tile keeps all 936 of its own. The cell counts of the views state
the spares apart: a tile holds 19,223 cells that serve the function and 936 spares, and the metal top
29,804 cells that serve the function, 72 of them used spares, and 1,215 free spares. Release 1.3.1's
top carries release 1.1's change in its RTL, so all 1,287 spares of its band are free.

Hand-off views
--------------

Each build copies each level's views into a hand-off folder of its own. ``make handoff-tile
handoff-core`` builds release 1.0, with ``build/core/handoff`` for the block and ``build/tile/handoff``
for the tile. Release 1.1's top is made as an ECO on that block, and its views, under the same names, go
into ``build/eco/handoff``. It keeps the tile's views. The chip needs the block's views alone. The tile's views serve a flat analysis, in which
the block's netlist and SPEF are read with the tile's netlist and SPEF once for each of the eight tile
instances.

=======================  =========================================  =========================================
View                     Made by                                    Checked by
=======================  =========================================  =========================================
``xbar_core.gds``        the routed DEF streamed with the kit's     the sign-off's DRC and LVS
                         cell layouts and the tile's GDS
``xbar_core.lef``        the abstract of the routed database, in    ``make check-lef-core`` against the
                         the slow corner's session                  routed DEF and the bump list
``xbar_core_ss.lib``,    the timing model of the routed database    ``make compare-views`` against flat
``xbar_core_ff.lib``     with extracted parasitics, one session     timing at SS and FF
                         for each corner
``xbar_core_tt.lib``     as the other two                           not compared
``xbar_core.v``          the routed database, without fill and      the own scan shift, power and flat
                         taps, tiles as ``xbar_tile`` instances     timing checks, with the tiles' netlists
``xbar_core.spef``       extraction of the routed database with     the flat timing checks, which hold the
                         the kit's one set of rules                 unannotated drivers under 1%
``xbar_core.func.sdc``,  the block's constraints of each mode as    the slow session of the routed timing
``xbar_core.shift.sdc``  applied to the routed layout               report that wrote them
=======================  =========================================  =========================================

The tile's constraints of each mode are written in the same way, from a session of the routed tile at
the slow corner with its SPEF. Both levels' hand-off constraints therefore name the register clock pin
from which each port budget counts, and hold plain SDC commands alone, which ``scripts/check_sdc.py``
checks as the tile's are written. A timer reads them without the helper that the project's own
constraint files source.

``make check-lef-core`` compares the LEF with the routed DEF and the list of bump sites that the power
grid stage writes. It requires the outline of the die, every pin with the shapes that the DEF gives it,
signal pins on M1 to M7 only, M1 to M9 obstructed over the whole block, and supply pins on M9 alone,
each under a pad of its net and a pin of each net under every pad. It fails as it should on a LEF
without its ground pins (``make check-lef-core-bad``).

Each Liberty view is written in a session of its own, with the kit's libraries of one corner and the
tiles' own views of the same corner. The constraints are the functional ones without the driving cells
and without the case analysis on ``scan_en``, so that the model keeps the enable's arcs for shift. All
other arcs of the slow view came out the same with ``scan_en`` free as with it held low. The tile's views
are made the same way, also with ``scan_en`` free, so that the top's view counts the enable's loads inside
the tiles. The tile's slow and fast views written that way differ from those written with ``scan_en``
held low only in the arcs of ``scan_en`` itself and in the clock pin's tables, by under 3 fs.

Views of the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~

``make grade`` builds the 1 GHz grade of release 1.2. Both levels are
implemented again from release 1.1's RTL with ``clk`` at 1.000 ns, and their views are copied into
folders of their own:

=====  =============================  ======================
Level  Folder                         Files
=====  =============================  ======================
block  ``build/1ghz/core/handoff``    ``xbar_core_1ghz.*``
tile   ``build/1ghz/tile/handoff``    ``xbar_tile_1ghz.*``
=====  =============================  ======================

Each folder holds the same kinds of view as the 900 MHz grade's, with ``_1ghz`` after the level's name in
every file name: the GDS, the LEF, the Liberty views at SS, TT and FF (``xbar_core_1ghz_ss.lib``), the
netlist, the SPEF, and the constraints of the func and shift modes (``xbar_core_1ghz.func.sdc``). The
cells inside keep their module names, ``xbar_core`` and ``xbar_tile``. A chip therefore reads the views
of one grade only, and a flat analysis reads the grade's block netlist with the same grade's tile
netlist.

The outline (127.44 um by 590.76 um), the pins with their positions, order and layers, the obstructed
layers and the 36 bump sites are those of release 1.1, so the grade drops into the same chip floorplan,
and `Placement and pins`_ and `Power hook-up`_ apply to it. The grade's port budgets, clock insertion,
timing views and power are given beside those of the 900 MHz grade in `Clock hook-up`_, `Timing views
against flat timing`_ and `Limits of the views`_. The scan chains are stitched again in the grade's
build, and its stitching reports give their lengths, order and inversions.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

``make spares`` builds release 1.3. The tile with spares and the base top are
built from release 1.0's RTL and scripts with the spare stage added, and release 1.1's change is then
made on the routed base top from spares alone. The tile with spares and the metal top are the views that
a chip reads:

=========  ================================  =========================================================
Level      Folder                            Files
=========  ================================  =========================================================
block      ``build/spares/metal/handoff``    ``xbar_core_metal.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                             ``xbar_core_metal_{ss,tt,ff}.lib``
tile       ``build/spares/tile/handoff``     ``xbar_tile.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                             ``xbar_tile_{ss,tt,ff}.lib``
=========  ================================  =========================================================

The cells inside keep their module names, ``xbar_core`` and ``xbar_tile``. The tile's views carry the
same file names as release 1.0's, so a flat analysis of the metal top must read the tile's netlist and
SPEF from ``build/spares/tile/handoff`` and never from ``build/tile/handoff``. The base top's own views,
in ``build/spares/core/handoff``, show the block before the change and are not for a chip.

The outline (127.44 um by 590.76 um) and the pins with their positions, order and layers are those of
release 1.1, and the LEF pins of the metal top and of the tile with spares are shape for shape those of
release 1.1's views, and so are the obstructions. The 36 bump sites are unchanged as well, so the metal top
drops into the same chip floorplan, and `Placement and pins`_ and `Power hook-up`_ apply to it. The scan
chains are stitched again in the base's build. Their lengths are those of `Scan hook-up`_, and the
inversions of the tile's chains are 1,596, 1,598, 1,616 and 1,597 by its stitching report. The spare
flip-flops are on no chain.

Views of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~

``make`` builds release 1.3.1, release 1.3's product with the ``CFG_BUSY`` mend (interface
specification, section Registers). The tile is release 1.3's tile with spares, built again from the same RTL,
scripts and settings into the same layout, netlist, parasitics and Liberty views. The top is laid out
again with release 1.3's scripts, constraints, floorplan and spare plan from the RTL that carries release
1.1's change and the mend. A chip that takes release 1.3.1 reads:

=========  ==============================  =====================================================
Level      Folder                          Files
=========  ==============================  =====================================================
block      ``build/busy/core/handoff``     ``xbar_core_busy.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                           ``xbar_core_busy_{ss,tt,ff}.lib``
tile       ``build/busy/tile/handoff``     ``xbar_tile_busy.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                           ``xbar_tile_busy_{ss,tt,ff}.lib``
=========  ==============================  =====================================================

The cells inside keep their module names, ``xbar_core`` and ``xbar_tile``. The function, ``ID``
(``0x5842_0118``), the ports, the outline, the pins and their order, the bumps and the spare plan are
release 1.3's, so release 1.3.1 drops into the same chip floorplan. The block's LEF equals that of
release 1.3's base top, whose pins, outline and obstructions the metal change kept. The tile's GDS, LEF,
netlist, SPEF and Liberty views equal release 1.3's file for file, and its constraints are the ones
written from its routed session (see `Hand-off views`_). The block is a new layout, so its netlist,
SPEF, GDS and Liberty views must all be taken from release 1.3.1 together, and its clock latency and port
timing read from the new views. Against release 1.3's metal top, the block's sign-off setup
slack at SS is +114.2 ps against +86.9 ps, its hold slack at FF +7.6 ps against +5.7 ps, and the flat
hold slack at FF with the tiles +6.2 ps against +2.1 ps.

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

Release 1.4 is not signed off, and its build does not carry the ``CFG_BUSY`` mend of release 1.3.1. ``make low-power``
builds both levels again from the patched RTL of release 1.1 with release 1.3's constraints, floorplans
and spare clusters, and a tile clock tree of fewer and smaller buffers. The function, ``ID``
(``0x5842_0118``), the ports, the outline, the pins and their order, the bumps and the spare plan are
release 1.3's, and both LEF files are equal to release 1.3's. A chip that takes release 1.4 reads:

=========  ===================================  ============================================================
Level      Folder                               Files
=========  ===================================  ============================================================
block      ``build/low_power/core/handoff``     ``xbar_core_low_power.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                                ``xbar_core_low_power_{ss,tt,ff}.lib``
tile       ``build/low_power/tile/handoff``     ``xbar_tile_low_power.{gds,lef,v,spef,func.sdc,shift.sdc}``,
                                                ``xbar_tile_low_power_{ss,tt,ff}.lib``
=========  ===================================  ============================================================

The cells inside keep their module names, ``xbar_core`` and ``xbar_tile``. Against release 1.3 the
block's standard-cell power at full load falls from 51.6 to 45.9 mW at SS in the sign-off's run, so a
chip of four cores draws about 23 mW less. The Liberty views differ at most pins, because the block's
clock arrives at the tiles' registers by another tree and the band's trunk is balanced to it again; the
block's clock latency and its port timing must be read from the new views, not carried over. The tile's
port registers now spread over up to 45 ps at SS against 14 ps, within the same bar, which a flat
analysis sees and the block's views already hold. ``make low-power-changes`` lists the differences view
by view.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make compare-views`` places the slow and the fast Liberty view in a shell netlist and times a few ports
of every interface, and times the same ports flat, from the routed netlists and SPEF of both levels. Both
sessions take the same bare constraints: every port against the clock at its own pin with no delay
outside, a ``BUFx2_ASAP7_75t_L`` driver on every data input, 10 fF on every output, the setup and hold
uncertainty and the 5% derates. A setup slack is then the time left to the outside, and a negative hold
slack the least delay that the outside must add. The check fails where a port has no path in either
view, or where a view differs from flat timing by more than the hold uncertainty of 8 ps. The table
below is its output for the clean build at commit ``3844f98``, in ps, with the view's slack less
the flat slack in each column headed View:

=========  ==================  ========  ====  =======  =====  ========  ====  =======  =====
Interface  Port                Setup SS  View  Hold SS  View   Setup FF  View  Hold FF  View
=========  ==================  ========  ====  =======  =====  ========  ====  =======  =====
ingress    ig_req[0]           1291.2    -0.4  -326.8   +0.3   1236.4    -0.3  -226.3   +0.3
ingress    ig_req[287]         1292.7    -0.1  -326.3   +0.1   1237.4    -0.1  -228.6   +0.1
ingress    ig_req[575]         1268.6    -0.1  -314.7   +0.1   1233.0    -0.1  -221.5   +0.1
ingress    ig_data[0]          1296.6    -0.1  -332.9   +0.0   1232.5    -0.1  -223.8   +0.0
ingress    ig_data[792]        1271.7    -0.1  -311.3   +0.1   1229.1    +0.0  -225.2   +0.0
ingress    ig_data[1535]       1292.0    -0.2  -329.4   +0.0   1231.9    -0.1  -224.8   +0.0
ingress    ig_grant_valid[0]   416.7     -0.7  561.3    -0.3   701.5     -0.3  320.1    -0.2
ingress    ig_grant_valid[23]  408.1     -0.7  562.4    -0.4   698.6     -0.4  321.6    -0.2
ingress    ig_grant_port[0]    432.2     -0.6  544.4    -0.4   708.8     -0.3  313.8    -0.1
ingress    ig_grant_port[119]  406.2     -0.7  565.6    -0.4   696.2     -0.4  324.8    -0.2
ingress    ig_frame            433.9     -0.7  550.6    -0.3   715.3     -0.4  312.0    -0.2
egress     eg_data[0]          381.5     -1.3  581.0    -0.2   690.4     -0.7  327.7    -0.1
egress     eg_data[400]        371.0     -1.1  602.6    -0.5   684.0     -0.5  333.3    -0.2
egress     eg_data[767]        395.7     -1.2  572.7    -0.5   697.7     -0.6  321.7    -0.3
egress     eg_valid[0]         454.9     -0.6  531.1    -0.3   722.8     -0.4  304.2    -0.2
egress     eg_first[23]        442.9     -0.7  543.4    -0.3   717.7     -0.3  308.8    -0.2
egress     eg_credit[0]        1298.9    -0.2  -328.9   +0.1   1239.1    -0.1  -225.6   +0.1
egress     eg_credit[23]       1302.4    -0.1  -337.3   +0.1   1242.2    -0.1  -228.3   +0.1
egress     core_ready          328.7     -0.6  633.6    +0.0   659.1     -0.3  355.6    +0.0
apb        apb_psel            9942.7    -0.1  -33.8    +0.0   9962.4    -0.1  -32.2    +0.0
apb        apb_penable         9943.4    -0.1  -34.3    +0.0   9962.7    -0.1  -32.4    +0.0
apb        apb_paddr[2]        9941.6    -0.1  -32.8    +0.1   9961.6    -0.1  -31.2    +0.0
apb        apb_pwdata[0]       9933.5    -0.3  -33.4    +0.3   9959.9    -0.3  -33.0    +0.2
apb        apb_prdata[0]       9711.0    -0.1  205.5    +0.0   9837.0    -0.1  103.5    +0.0
apb        apb_pready          9703.6    +0.0  207.5    +0.0   9833.7    -0.1  105.5    +0.0
scan       scan_en             -468.3    -0.1  -233.8   +0.0   -230.5    -0.1  -175.8   +0.0
scan       scan_in[0]          994.0     -1.2  -62.2    +1.0   1082.1    -1.1  -89.8    +0.9
scan       scan_in[31]         949.5     -1.3  -23.9    +1.2   1053.1    -1.2  -64.0    +1.1
scan       scan_in[32]         1291.5    -0.1  -322.2   +0.1   1236.5    +0.0  -225.5   +0.1
scan       scan_in[35]         9923.3    -0.1  -25.1    +0.1   9954.5    -0.1  -26.6    +0.1
scan       scan_out[0]         -7.9      -1.4  941.0    -0.4   493.1     -0.6  501.4    -0.2
scan       scan_out[31]        -28.2     -1.3  956.8    -0.2   496.2     -0.6  500.1    -0.2
scan       scan_out[32]        482.2     -0.8  515.1    -0.1   731.7     -0.4  298.4    -0.1
scan       scan_out[35]        9734.7    -0.1  192.9    -0.1   9842.0    -0.2  101.5    -0.1
=========  ==================  ========  ====  =======  =====  ========  ====  =======  =====

The views agree with flat timing within 1.4 ps at every port compared. The scan ports are timed here
against the functional period of 1.111 ns, which their shift budget does not use. The check fails as it
should on a slow view from which the arcs of ``eg_credit[0]`` were deleted (``make compare-views-bad``).

The views of the 1 GHz grade are compared with the grade's flat timing in the same way, at 1.000 ns, by
``make checks-grade``. In the clean build of release 1.2 every one of the same 34 ports agrees within
1.9 ps at SS and FF (run records, 1 GHz grade).

Limits of the views
~~~~~~~~~~~~~~~~~~~

- The setup and hold arcs of the Liberty views already hold the block's 5% derates. The clock-to-output
  arcs do not, and the chip must apply its derates to the block's cell arcs as it does to its own cells.
  A trial of the comparison without the derates in the shell read the outputs 12 to 54 ps early at SS.
- The timing model leaves out every path exception with ``-to`` or ``-through``. The bounded delay and
  the false hold paths of the two reset pins are therefore missing, and both pins show ordinary setup
  and hold arcs. The exceptions between ``clk`` and ``apb_clk`` lie inside the block and need nothing
  at the chip.
- The views hold no power. The block's power at each load comes from its own runs (full load 54.59 mW,
  idle 2.43 mW, 25% load 19.39 mW at SS in the run records, Closure of flat timing and clock balance).
  The 1 GHz grade's figures are 62.39 mW at full load, 2.95 mW at idle and 22.36 mW at 25% load at SS
  (run records, 1 GHz grade).
- The SPEF and the views come from the kit's one set of extraction rules, which serves every corner.
  There is no minimum or maximum RC corner, and the coupling capacitance counts as grounded, so no
  crosstalk enters the timing.
- The typical view is made as the other two and is not compared with flat timing.
- The LEF has no antenna figures for its pins.
- The clock tree arcs give the earliest and the latest arrival over the whole block, tiles included,
  with the derates, and not the port registers' mean, which `Clock insertion`_ gives.

Open weaknesses
---------------

====================================================  ====================================================
Weakness                                              State
====================================================  ====================================================
``scan_en`` needs about 1.56 ns of setup at SS.       Capture at the functional period needs ``scan_en``
                                                      settled over a slow cycle, as `Scan hook-up`_
                                                      states.
The views hold no power and one RC corner.            As `Limits of the views`_ states.
====================================================  ====================================================

What the integrator must hold
-----------------------------

- ``clk`` at the period of the grade whose views the chip reads, 1.111 ns or 1.000 ns.
- Both resets low for at least 60 ns with both clocks running, and each reset pin timed to one period of
  its clock with no hold requirement.
- ``IN_ENABLE`` and ``OUT_ENABLE`` written after every APB reset, each link once its ingress and egress
  blocks are ready.
- Requests presented in the cycle of ``ig_frame``, each bit for a cell that no earlier grant covers.
- One cell launched for each grant pulse, beat 0 four cycles after the pulse, beats in consecutive
  cycles.
- Every nibble of a cell taken in the 16 cycles in which it streams, and a cut cell discarded.
- Credits returned only while ``core_ready`` is high, at most 31 slots per link, and at least
  ``ceil((20 + L) / 16)`` slots per link for line rate.
- All slots announced again after ``core_ready`` rises.
- The outside share of every port budget, with the neighbours' registers clocked at the ``clk`` pin's
  arrival plus the mean insertion of the block's port registers that face them.
- The block's views read one corner to a session, with the chip's derates applied to the block's arcs.
- ``scan_en`` low in function and settled over a shift period, and every input driven.
- The block placed unmirrored, with each of its 36 bump sites under a chip bump of the right net, and no chip
  metal on M8 or M9 over it.
