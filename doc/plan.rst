Pakokku-XBAR specification
==========================

Pakokku-XBAR is the 24-link cell-switching core of one fabric plane. The chip carries four of them, one
per plane. Ingress blocks to the west keep a virtual output queue per link and ask for outputs with a
24-bit request bitmap once per cell time of 8 cycles. The core matches inputs to outputs with three
iterations of round-robin request, grant and accept (iSLIP), returns one grant to each matched input, and
receives each granted 64-byte cell as eight 64-bit beats in consecutive cycles. Eight identical tiles each
switch one byte of every beat through a 24-by-24 crossbar into a buffer per output, and drain that buffer
to the egress blocks to the east at 4 bits per cycle. A cell therefore enters in 8 cycles and leaves in
16. The crossbar runs at twice the link rate, and the buffers absorb the difference. The egress returns
one credit per free cell slot, and no cell leaves without one.

The top level, ``xbar_core``, holds the eight tiles in one column and its own logic in a band at
mid-height. The band contains the matcher, the scheduler, the broadcast of selects and drain commands to
the tiles, and an APB4 register block on its own clock. The tile, ``xbar_tile``, is hardened once and
placed eight times. The kit is ASAP7, the core clock is 900 MHz, and every target holds at SS, 0.63 V and
100 C.

Everything that can be observed at the ports and registers is specified in the interface specification,
and the contracts with the neighbouring blocks are in the integration notes. This document gives the
design behind them.

Levels and parameters
---------------------

======  ==============  ======================================  ==============================  =================
Level   Module          Instances                               Routing layers                  Planned instances
======  ==============  ======================================  ==============================  =================
top     ``xbar_core``   1                                       signals M1 to M7, supply to M9  17,000 of its own
tile    ``xbar_tile``   8, ``u_tile[0..7].u_slice``, hardened   M1 to M6                        28,000 each
======  ==============  ======================================  ==============================  =================

An instance count is the number of placed standard cells without fill, decap and taps. The top's count
includes its port buffers and the repeaters in the channels. Tile ``k`` switches bits ``[8k+7:8k]`` of
every beat. The planned counts are corrected by the count by unit in `Size by unit`_.

The parameters are fixed in the package ``xbar_pkg``. The tile is instantiated without parameter override.

================  =====  ==========================================================================
Parameter         Value  Meaning
================  =====  ==========================================================================
``LINKS``         24     input and output links
``SLICES``        8      tiles, each switching 8 bits of the 64-bit beat
``CELL_BEATS``    8      beats per cell
``ITERATIONS``    3      iSLIP iterations per frame
``LAUNCH_DELAY``  4      cycles from the grant at the pins to beat 0 at the west pins
``BUFFER_BEATS``  24     cell buffer depth per output in beats, set within 20 to 28 after the first
                         synthesis
``MAX_CREDITS``   31     most cell slots that one egress link may announce
``TILE_CHAINS``   4      scan chains per tile
``CORE_CHAINS``   3      scan chains of the band on ``clk``
``SCAN_CHAINS``   36     scan ports, 8 times 4 tile chains, 3 band chains on ``clk`` and 1 on ``apb_clk``
================  =====  ==========================================================================

Data path
---------

Beat ``b`` of a cell on input link ``i`` arrives on ``ig_data[64i+63:64i]``. Tile ``k`` takes bits
``[8k+7:8k]`` of it on ``in_data[8i+7:8i]``. In the tile the byte passes an input register, the crossbar
multiplexer of the output that the cell was granted, that output's crossbar register and one entry of its
cell buffer. The output stage reads the entry in two cycles, low nibble first, into an output register
that drives ``out_data[4j+3:4j]`` and, through the top's port buffer, ``eg_data[32j+4k+3:32j+4k]``.

The eight tiles receive identical selects and drain commands and hold no decision state of their own, so
they stay in lockstep. Every decision is made once, in the band.

Pipeline
--------

Cycle 0 of a frame is the cycle in which ``ig_frame`` is high and the request bitmaps are sampled. A new
frame starts every 8 cycles, so cycles 8 to 15 of one frame are cycles 0 to 7 of the next. A register
holds a value in the cycle after the edge that loads it. The table follows one cell whose output is idle
and has credit.

=====  ==================================================================  =======================================================
Cycle  Band                                                                Tiles
=====  ==================================================================  =======================================================
0      requests, input enables and output eligibility sampled
1      grant arbitration of iteration 1, OR of all requests registered
2      accept arbitration of iteration 1, pointers of accepted pairs load
3, 4   grant and accept arbitration of iteration 2
5, 6   grant and accept of iteration 3, grant and match registers load
7      grant pulse at the west pins, 8 beats reserved per matched output
8      occupancy above zero raises the tile clock enable
9                                                                          ``clk_en`` at the tile pins, root gates open
10     select and input-enable launch registers load
11     cell counted as pending at the end of the cycle                     beat 0 at the west pins, selects at the tile pins
12     drain decided                                                       beat 0 in the input register, select registers hold
13                                                                         ``drain_start`` at the pins, beat 0 in the crossbar
                                                                           register
14     ``eg_valid`` and ``eg_first`` registers load                        beat 0 in the buffer, nibble 0 read
15                                                                         nibble 0 at the east pins
=====  ==================================================================  =======================================================

Each arbitration is a 24-input round-robin pick and takes one cycle. The grant delay from sampling to the
grant at the pins is 7 cycles against the specification's limit of 9, and the cut-through delay from beat 0
at the west pins to nibble 0 at the east pins is 4 cycles against a limit of 6.

Matcher
-------

``xbar_matcher`` holds the frame counter (``phase``, 0 to 7), the request registers, 24 grant and 24
accept arbiters, the grant and accept pointers, the matched flags of iterations 1 and 2 and the grant
registers. The matching rule itself is given in the interface specification, section Matching. The
counter is held at 7 while ``core_ready`` is low, so the first frame starts in the cycle after
``core_ready`` rises.

In cycle 0 the request registers load ``ig_req`` with no logic between pin and register. In the same
cycle the input enables and the eligibility of each output (8 free beats and the output enabled) load
into registers that hold for the whole frame. The grant stage of iteration 1 is clocked in cycle 1 of
every frame and registers the OR of all live requests (``any_request``) beside its grants. The later
stages, accept of iterations 1 and 2, grant of iterations 2 and 3, and the pointers, are clocked only in
their own cycle of a frame in which ``any_request`` is set. The accept of iteration 3 is not registered.
It feeds the result registers directly, which load in cycle 6 of every frame with zeros where nothing
matched. A stage whose gate stayed closed holds results of an older frame, so the result is masked with
``any_request``.

Each arbiter finds the first request at or after its pointer with two parallel prefix-OR trees, one
over the requests at or after the pointer and one over all requests, and gives a one-hot result.

Scheduler
---------

``xbar_scheduler`` keeps per output:

- the occupancy in beats, reserved and held (0 to ``BUFFER_BEATS``), raised by 8 at the end of cycle 7
  of a matched frame and lowered by 1 at the end of each cycle in which a beat's high nibble is read,
- the pending count of cells matched and not yet started, raised at the end of cycle 11 of the matched
  frame,
- the 5-bit credit counter and its sticky overflow flag,
- a copy of the tile's drain state (issued, active, nibble count), from which it drives ``eg_valid`` and
  ``eg_first`` through port registers.

An output is offered to the matcher (``out_space``) while its occupancy is at most
``BUFFER_BEATS - 8``. A drain is decided in a cycle in which ``core_ready`` is high, the output has a
pending cell and a credit, no drain was decided in the previous cycle, and the running cell, if any, has
reached nibble 14. The decision (``drain_cmd``) enters the broadcast launch registers at the end of the
same cycle. Cells of one output therefore start at least 16 cycles apart and run back to back when
pending and credited. The scheduler also holds ``core_ready`` and the count of matched cells.

The tile clock enable is high while any output's occupancy is above zero, and during reset. Occupancy
rises at the end of the match cycle and returns to zero at the end of the cycle in which the last nibble
of the last cell is read, which covers every tile register update of every cell.

Broadcast
---------

``xbar_broadcast`` holds two identical launch register sets, one at the band's north edge for tiles 4 to
7 and one at its south edge for tiles 0 to 3. Each set carries ``sel_valid``, ``sel_port`` and
``in_enable``, loaded at the end of cycle 10 of every frame and held for 8 cycles (at the tile pins in
cycles 11 to 18), with zeros where nothing matched. It also carries ``drain_start``, ``clk_en`` and
``rst``, loaded in every cycle. Every tile input from the band therefore comes straight from a register.

Tile
----

``xbar_tile`` contains:

- per input link, an 8-bit input register under its own clock gate (enable ``in_enable[i]``),
- the select registers along the south edge, loaded in every cycle under the root gate,
- per output ``j`` one row (``xbar_tile_row``): the crossbar multiplexer (24 to 1, 8 bits), the
  crossbar register and its valid flag, ``BUFFER_BEATS`` buffer entries of 8 bits each under its own
  gate, the write pointer, the read multiplexer, the read pointer, the nibble counter, the active flag and
  the 4-bit output register.

Data registers (input, crossbar and buffer entries) have no reset. The output register resets to 0 and
holds its last nibble while the row is idle. Pointers wrap at ``BUFFER_BEATS``. A ``drain_start`` in the
cycle of a cell's last nibble starts the next cell without a gap.

A buffer entry is written at the end of the cycle in which the crossbar register holds the byte, and
read no earlier than the next cycle. It is written again only after both nibbles of its previous beat have
been read, because the scheduler offers an output to the matcher only with 8 free beats, counting
reservations. The buffer therefore never overruns and a read never meets a write of the same entry.

Configuration and status
------------------------

``xbar_apb`` runs on ``apb_clk`` and holds the register map, its own reset synchronizer and both
crossings. The configuration word {``OUT_ENABLE``, ``IN_ENABLE``} (48 bits) crosses to ``clk`` as a
mirror, and the status {``core_ready``, cell count, credit overflow} (57 bits) crosses back as snapshots.
Each crossing is a toggle request through ``sync_2ff`` with the word held still until a toggle
acknowledge returns through another ``sync_2ff``. The receiving side loads the word when its synchronized
request changes, which the sign-off's crossing check calls a qualified scheme.

=================================  ===============  ================================================
Signal                             Direction        Scheme
=================================  ===============  ================================================
``rst_n``                          pin to ``clk``   reset synchronizer
``apb_rst_n``                      pin to APB       reset synchronizer
core reset                         ``clk`` to APB   synchronizer, restarts the APB side of both
                                                    crossings and clears the status snapshots
APB reset                          APB to ``clk``   synchronizer, restarts the core side of both
                                                    crossings
configuration request toggle       APB to ``clk``   synchronizer
configuration word (48 bits)       APB to ``clk``   held data, qualified by the request toggle
configuration acknowledge toggle   ``clk`` to APB   synchronizer
status request toggle              ``clk`` to APB   synchronizer
status word (57 bits)              ``clk`` to APB   held data, qualified by the request toggle
status acknowledge toggle          APB to ``clk``   synchronizer
=================================  ===============  ================================================

The APB side sends the whole configuration word after every write to ``IN_ENABLE`` or ``OUT_ENABLE`` and
whenever its side of the crossing leaves reset. A write while a word is in flight marks the word to be
sent again when the acknowledge returns. The core side keeps its copy through an APB reset and clears it
only with its own reset. The core's copy is valid (``cfg_valid``) from the first word after the core's
reset, and ``core_ready`` rises in the next cycle.

Every path between the two clocks is bounded at 1,111 ps. The receiving side loads a held word two of
its own periods after the first synchronizer stage can have captured the toggle, which is more than the
bound in either direction.

Clocks
------

=============  ===========  ===============  ===========  ===================================
Clock          Port         Function mode    Shift mode   Relation
=============  ===========  ===============  ===========  ===================================
``clk``        ``clk``      1,111 ps         10 ns        band and tiles
``apb_clk``    ``apb_clk``  10 ns            10 ns        asynchronous to ``clk``
=============  ===========  ===============  ===========  ===================================

Uncertainty is 33 ps for setup and 8 ps for hold in every mode, with derates of 5% early and late on
cells and nets. The modes are ``func`` and ``shift``. Case analysis holds ``scan_en`` at 0 in ``func``
and at 1 in ``shift``. There is no divided, generated or forwarded clock.

The clock enters at the band's west edge at mid-height. A buffered trunk runs to the centre of the column
and then north and south on M7 over the tiles, with a tap in each channel that feeds the clock pin of the
tile whose south edge faces that channel. The band's own tree hangs from the same trunk. The tree is
balanced to the registers, counting each tile's insertion delay from its timing view, because the port
registers of all eight tiles and of the band must lie within 30 ps of the mean clock arrival at the port
registers. ``apb_clk`` enters at the band's east edge and clocks only the APB block.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each passes a two-flop
synchronizer (``sync_2ff``) in its own domain and is then a synchronous active-high reset (``rst`` and
the APB block's reset). Both the assertion and the release are synchronized, so every flip-flop is a
plain D flip-flop and can become a scan flip-flop. The tiles take ``rst`` from the broadcast launch
registers, one cycle later than the band. Every clock gate's enable includes its domain's reset, so the
reset reaches every register behind a gate. The synchronizer flip-flops themselves have no reset and
empty within two edges of their clock.

A core reset alone clears the matcher (pointers to 0), the scheduler (occupancy, pending cells, credits,
overflow flags, cell count), the broadcast, the core side of both crossings with the core's copy of the
configuration, and every tile register that has a reset. A cell in progress at the egress is aborted. The
APB block keeps its registers and keeps answering transfers. Its side of both crossings restarts, and its
status snapshots read zero until the core sends new ones.

An APB reset alone returns the APB registers to their reset values and restarts both sides of both
crossings. The core keeps switching with its copy of the configuration until the word of reset values
arrives, and ``core_ready`` stays high. With both resets together the result is that of the core reset
with the APB registers at their reset values.

The minimum length of each reset follows from the chain of synchronizers that must have emptied before
either side of a crossing leaves reset. A two-flop synchronizer passes a change to its output no later
than the third rising edge of its clock after the change. With ``Tc`` = 1.111 ns and ``Ta`` = 10 ns,
the longest chain of a core reset is:

=========================================================================  ===============
Step                                                                       Latest, from the
                                                                           falling edge
=========================================================================  ===============
core reset out of its synchronizer, band registers cleared at the next      3 Tc
edge, tiles one edge later through the broadcast
APB side sees the core reset through its synchronizer                      3 Tc + 3 Ta
APB side clears its configuration request toggle at the next edge          3 Tc + 4 Ta
core side's synchronizer of that toggle shows the cleared value            6 Tc + 4 Ta
=========================================================================  ===============

The core's reset must still hold then. It ends no earlier than one ``clk`` period after ``rst_n`` rises,
so ``rst_n`` must stay low for at least 5 Tc + 4 Ta = 45.6 ns. The status crossing and the acknowledge
toggles empty within the same bound. The APB reset has the mirror chain, with ``Ta`` and ``Tc``
exchanged, and needs 5 Ta + 4 Tc = 54.4 ns. The pipelines, the broadcast and the clock gates are cleared
within 5 Tc of either reset. The specified minimum of 60 ns (six ``apb_clk`` periods) for each reset
covers both figures with both clocks running. A shorter pulse can leave a crossing holding a stale toggle,
after which the core keeps an older configuration.

Clock gating
------------

Clock power follows load through a hierarchy of gates. Every gate is the kit's integrated clock gate
behind the ``clock_gate`` wrapper, with its test enable on ``scan_en`` and its domain's reset in its
enable.

=====================  ========  ====================================================  ==================================
Gate                   Count     Enable, besides reset                                 Clocks
=====================  ========  ====================================================  ==================================
tile root              1         ``clk_en``                                            everything in the tile
tile input link        24        ``in_enable[i]``                                      the link's input register
tile output row        24        select valid, crossbar valid, ``drain_start`` or      entry gates, crossbar register,
                                 active                                                output stage
tile buffer entry      24 times  crossbar valid and write pointer at the entry         one entry
                       depth
matcher request        1         cycle 0                                               request, enable and eligibility
                                                                                       registers
matcher grant          1         cycle 1, or cycles 3 and 5 with ``any_request``       grant registers
matcher accept         1         cycles 2 and 4 with ``any_request``                   matched flags
matcher pointers       1         cycle 2 with ``any_request``                          grant and accept pointers
matcher result, pulse  2         cycle 6, and cycles 6 and 7                           grant and match registers, grant
                                                                                       pulse
broadcast selects      2         cycle 2, which is cycle 10 of the matched frame       select launch registers
scheduler state        1         any occupancy, a credit pulse or a match in cycle 7   per-output state
scheduler count        2         matches to add                                        cell count, in two steps
APB block              4         a write, a configuration word or a snapshot to load   enable registers, core's copy,
                                                                                       snapshot registers
=====================  ========  ====================================================  ==================================

A tile with 24 beats per output therefore has 625 gates. The root gate's enable reaches the tile pins in
cycle 9 of the matched frame. The first tile register that needs an edge for the cell is loaded at the end
of cycle 11, so two cycles remain. At the tile pins the enable falls two cycles after the cycle in which the
last nibble of the last cell is read. The root gate sits at the tile's clock root and sees the clock earlier than the registers, so
the ``clk_en`` path is short of the other inputs by the tile's insertion delay below the root, and its
slack is checked once the tile's tree is built.

Scan
----

Every flip-flop becomes a scan flip-flop (``SDFHx1``). The kit has no scan flip-flop with an asynchronous
reset, which is why every reset is synchronous. Chains stay within one clock domain and are stitched by
location after the first global placement. A chain never ends on the first stage of a synchronizer. Every
gated clock runs in shift because the gates' test enable is ``scan_en``, and ``scan_en`` is distributed by
a buffer tree of its own.

============  ===========  ===========================  =========================  ======================
Level         Domain       Chains                       Flip-flops per chain       Scan ports
============  ===========  ===========================  =========================  ======================
tile          ``clk``      4 per tile, 32 in all        about 1,404 at 24 beats    ``scan_in[4k+3:4k]``
band          ``clk``      3                            about 1,040                ``scan_in[34:32]``
band          ``apb_clk``  1                            about 250                  ``scan_in[35]``
============  ===========  ===========================  =========================  ======================

A tile's flip-flops are divided into four chains of equal length by height, each over six output rows
with the input and select registers beside them, and each chain runs a serpentine through its part and
returns to its scan pins at the south edge. The band's ``clk`` flip-flops are divided into three chains by
position from west to east. Scan ports stand on the band's east edge, and the tile chains are routed
through the band to the tiles' south edges. With the longest chain at about 1,404 flip-flops, one load
takes about 14 us at the 100 MHz shift clock.

Floorplan
---------

The tile is twice as wide as it is tall, sized from its synthesized area at 50% starting utilization
because its crossbar is bound by wires. Data flows from west to east. The ``in_data`` pins lie on M4
along the west edge in link order, link 0 at the south end, with the input registers in a column behind
them. The 192 input bits run north and south on vertical spines to 24 horizontal output rows, output 0 at
the south, each holding its crossbar slice, crossbar register, buffer, read multiplexer and output
register. The ``out_data`` pins lie on M4 along the east edge in output order. The select, drain, enable,
clock, reset and scan pins lie on the south edge on M5, centred, with the select registers along that
edge. The tile routes on M1 to M6.

The top places the eight tiles in one column with the band at mid-height. Tiles 0 to 3 lie below the band
mirrored about the x axis (MX), so that their south edge faces the band, and tiles 4 to 7 lie above it
unmirrored. Link 0 and output 0 of every tile are therefore nearest the band. Channels separate the tiles
from each other and from the band, and hold the broadcast repeaters and the clock trunk taps. The
broadcast and the clock trunk run north and south over the tiles on M7, above the centred span of the
tiles' south pins, and drop to the pins in the channel that each tile's south edge faces. Narrow port
strips along the west and east die edges hold the port buffers of ``ig_data`` and ``eg_data`` beside
their tiles.

The band holds the request registers and the grant outputs along its west edge, the matcher east of them,
the scheduler and the egress control along its east edge, the APB block at its east end and the two
broadcast launch register sets along its north and south edges.

========================================  =======================  =========  ========  ==============
Pins                                      Edge                     Layer      Count     Pitch
========================================  =======================  =========  ========  ==============
tile ``in_data``                          tile west                M4         192       6 tracks
tile ``out_data``                         tile east                M4         96        12 tracks
tile selects, drains, enables, clock,     tile south, centred      M5         204       4 tracks
reset, scan
``ig_data`` slice ``k``                   die west, beside tile k  M4         192 each  6 tracks
``eg_data`` slice ``k``                   die east, beside tile k  M4         96 each   12 tracks
``ig_req``, ``ig_grant_valid``,           band west                M4         722       3 tracks
``ig_grant_port``, ``ig_frame``, ``clk``
``eg_valid``, ``eg_first``,               band east                M4         237       3 tracks
``eg_credit``, ``core_ready``,
``rst_n``, APB, ``apb_clk``,
``apb_rst_n``, scan
========================================  =======================  =========  ========  ==============

Power grid and static drop
--------------------------

Bumps sit on a 50 um pitch over the whole block, VDD and VSS alternating in both directions, and land on
M9 straps. M9 (vertical) and M8 (horizontal) straps run in VDD and VSS pairs under each bump column and
row, 1.6 um wide. M7 straps run north and south in pairs, 0.544 um wide, and connect to the tiles' M6
supply pins and to the band's and the channels' M6 straps. The tile and the band have the same lower
grid, M1 and M2 rails under the cell rows and M5 (vertical) and M6 (horizontal) straps. The tile's M6
straps are its supply pins. The widths are starting values, and the static drop decides the pitches.

The Pakokku-XBAR requirements allow 3% of the supply per rail at 1.25 times full-load power. Static drop scales with
current, so the limit is 2.4% at full-load power, the power at which the drop is measured. Drops of the
two levels add, and the budget is shared between them:

======================================  =======  ==================
Share                                   Drop     At 0.63 V
======================================  =======  ==================
whole block, 1.25 times full load       3.0%     18.9 mV
whole block, full load                  2.4%     15.1 mV
top level, its worst node               1.8%     11.3 mV
top, bump to M7                         1.2%     7.6 mV
top, band's lower grid                  0.6%     3.8 mV
tile, pin to cell                       0.6%     3.8 mV
======================================  =======  ==================

The top's figure is its worst node, the band's cell rails included, so its share is spent as 1.2% from
bump to M7 and 0.6% in the band's lower grid. A tile pin then sees at most 1.2% and a tile cell at most
1.8%. The two limits alone bound every cell at 1.8% plus 0.6%, which is the 2.4% of the block.

Sizes and margins
-----------------

Buffer depth
~~~~~~~~~~~~

The crossbar can bring an output one cell every 8 cycles while the output drains one every 16, so a busy
output can take a cell in only one frame of two in the long run, and the buffer holds the difference. For
back-to-back cells on a saturated output, the next cell must be pending in the cycle in which the
running one reaches nibble 14. A cell whose drain is decided in cycle ``t`` releases its beats at the end of cycles
``t+3``, ``t+5`` up to ``t+17``. The next cell must be matched in a frame whose cycle 0 is at most
``t+4``, because it becomes pending in cycle 12 of that frame and is needed in ``t+16``. At that cycle 0
at most one beat of the running cell has been released, so the output must hold 8 + 7 beats and still
have 8 free, which needs 15 beats.

Beyond that, the drain frees 4 beats per frame, so every 4 further beats let the output miss one more
frame in a row (through a conflict in the matcher or a pause in requests) without a gap on its link.
A depth ``D`` tolerates ``floor((D - 15) / 4)`` missed frames:

=========  ========================
Depth      Missed frames tolerated
=========  ========================
20         1
24         2
28         3
=========  ========================

The buffer is not part of the credit loop. A cell waits for credit in the buffer, the output then stops
being eligible, and requests back up into the ingress queues, so nothing is lost. The credit loop is
closed by the egress's own slots, whose number the integration notes derive. Eligibility is sampled in
cycle 0 and held for the frame, so an output that becomes eligible in mid-frame waits for the next frame,
and its grant pointer moves with every first-iteration accept.

Latency margins
~~~~~~~~~~~~~~~

======================  ======  ======  ======
Figure, in cycles       Design  Limit   Margin
======================  ======  ======  ======
grant delay             7       9       2
cut-through             4       6       2
======================  ======  ======  ======

Tile outline
~~~~~~~~~~~~

The tile's core area is its cell area over 0.5, its height is the square root of half that, rounded up
to whole rows of 0.27 um, and its width is twice the height, rounded to whole sites of 0.054 um. The
outline below rests on an area mapping of the RTL without timing, with the scan flip-flops and the port
buffers added, and is an estimate until the first synthesis replaces it:

======================================  ===============================================
Quantity                                Estimate
======================================  ===============================================
cell area, area mapping at 24 beats     2,661 um2 (16,954 cells, 5,616 flip-flops)
scan flip-flops in place of plain ones  +409 um2 (5,616 times 0.073 um2)
port buffers                            +36 um2 (491 times 0.073 um2)
cell area                               3,106 um2
core area at 50%                        6,212 um2
outline                                 111.78 um by 55.89 um (2,070 sites, 207 rows)
``in_data`` pitch                       0.288 um (6 M4 tracks), 55.3 um for 192 pins
south pin span                          39.2 um for 204 pins at 0.192 um
======================================  ===============================================

Band height
~~~~~~~~~~~

The band's west edge carries 576 ``ig_req`` pins, 24 ``ig_grant_valid``, 120 ``ig_grant_port``,
``ig_frame`` and ``clk``, 722 pins in all. On M4 at a pitch of 3 tracks (0.144 um), which leaves two free
tracks between pins for the nets that turn along the edge, they need 104 um. With 2 um at each end the
band is 108 um tall (400 rows). The band's logic needs far less, so the height is set by the pins and the
matcher gets room for its wiring.

Channels and die
~~~~~~~~~~~~~~~~

Each channel is 9.99 um tall (37 rows), within the 10 um limit. A channel beyond the first on each side
holds one repeater for each of the 194 broadcast nets, the repeaters of the scan nets and the clock tap,
about 230 cells, which take about 3% of its area. The remaining room serves the drops to the tile's
south pins and the hold buffers of the shift mode. Over a tile, M7 carries at most the 194
nets of one broadcast set, 9 scan nets for each tile beyond and the clock trunk, about 222 signals,
against about 1,700 M7 tracks over a 111.78 um tile, less those of the supply straps.

With the tile estimate above and port strips of 5.4 um on each side, the die is about 122.6 um wide and
635.0 um tall (8 tiles of 55.89 um, the band of 108 um and 8 channels of 9.99 um). The bump array then
has 3 columns and 13 rows.

Boundary budgets
~~~~~~~~~~~~~~~~

Budgets are given outside the block or the tile, from the mean clock arrival at the port registers. The
time inside is the period less the outside budget and the setup uncertainty.

====================================================  ======  ==============  ==========================
Path                                                  Kind    Outside         Inside
====================================================  ======  ==============  ==========================
``ig_req``, ``ig_data`` at the top                    input   450 ps          628 ps
``eg_credit`` at the top                              input   550 ps          528 ps
``ig_grant_valid``, ``ig_grant_port``, ``ig_frame``   output  500 ps          578 ps
``eg_data``, ``eg_valid``, ``eg_first``,              output  450 ps          628 ps
``core_ready``
``apb_*`` against ``apb_clk``                         both    5 ns            4,967 ps
``scan_in``, ``scan_out`` in shift                    both    5 ns            4,967 ps
``rst_n``, ``apb_rst_n``                              async   1,111 ps bound  into their synchronizers
tile ``in_data``                                      input   600 ps          478 ps
tile ``out_data``                                     output  600 ps          478 ps
tile ``sel_valid``, ``sel_port``, ``in_enable``,      input   700 ps          378 ps
``drain_start``
tile ``clk_en``                                       input   600 ps          478 ps, less the root's
                                                                              early clock
====================================================  ======  ==============  ==========================

The top's share of an ``ig_data`` or ``eg_data`` path, from its pin to the tile pin, is the difference of
the two budgets, 150 ps, for one port buffer and the wire from the strip. ``core_ready`` goes to the
egress and takes the egress budget. The broadcast from a launch register to the farthest tile takes
about 300 ps of its 700 ps. Placed slack at SS is held within 5% of the period (56 ps) before routing,
with scan flip-flops and clock gates in place. SLVT cells are at most 25% of the instances. LVT is the
main flavour, and RVT recovers leakage on paths with slack.

Size by unit
~~~~~~~~~~~~

The flip-flop and gate counts follow from the RTL. The cell counts are from an area mapping without
timing, kept registers, port buffers or repeaters. The first synthesis gives the figures that set
``BUFFER_BEATS`` nearest the planned tile and corrects the planned sizes.

====================================  ==========  ========  ================  =======================
Unit                                  Flip-flops  Gates     Cells, area map   First synthesis
====================================  ==========  ========  ================  =======================
tile root gate                                    1
tile input registers                  192         24
tile select registers                 144
tile rows, 24 of 220 flip-flops       5,280       600
tile at 20 beats                      4,848       529       15,280            from the first synthesis
tile at 24 beats                      5,616       625       16,954            from the first synthesis
tile at 28 beats                      6,384       721       18,824            from the first synthesis
matcher                               2,045       6         13,092            from the first synthesis
scheduler                             584         3         2,562             from the first synthesis
broadcast                             388         2         803               from the first synthesis
APB block and crossings               362         4         911               from the first synthesis
top port buffers                                            about 3,260       from the first synthesis
channel repeaters                                           about 1,200       from the first placement
====================================  ==========  ========  ================  =======================

One beat of depth adds 192 flip-flops, 24 gates and about 443 cells to a tile. The broadcast's two sets
are equal, and the area mapping counted them once where they match. At these counts the block is near 8
times 17,500 plus 22,000, about 160,000 instances, against about 241,000 in the Pakokku-XBAR
requirements.
