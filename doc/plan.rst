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

======  ==============  ======================================  ==============================  ==================
Level   Module          Instances                               Routing layers                  Planned instances
======  ==============  ======================================  ==============================  ==================
top     ``xbar_core``   1                                       signals M1 to M7, supply to M9  31,200 of its own
tile    ``xbar_tile``   8, ``u_tile[0..7].u_slice``, hardened   M1 to M6                        19,300 each
======  ==============  ======================================  ==============================  ==================

An instance count is the number of placed standard cells without fill, decap and taps. The top's count
includes its port buffers, the broadcast repeaters, the clock trunk, the scan enable tree and the hold and
repair buffers of its layout. Tile ``k`` switches bits ``[8k+7:8k]`` of every beat. The planned counts
are those of the built design, 19,307 per tile and 29,415 for the top, and `Size by unit`_ gives them by
unit. They hold no spare cells. Release 1.3's base carries spare cells beside the cells that serve the
function, and its counts always state them apart: 19,223 cells and 936 spares in each tile, 29,732 cells
and 1,287 spares in the top (see `Spare cells and metal-only changes`_).

The RTL is frozen at the commit that the README names. An RTL change after it needs a reason from a
report, a review or a failing test.

The parameters are fixed in the package ``xbar_pkg``. The tile is instantiated without parameter override.

================  =====  ==========================================================================
Parameter         Value  Meaning
================  =====  ==========================================================================
``LINKS``         24     input and output links
``SLICES``        8      tiles, each switching 8 bits of the 64-bit beat
``CELL_BEATS``    8      beats per cell
``ITERATIONS``    3      iSLIP iterations per frame
``LAUNCH_DELAY``  4      cycles from the grant at the pins to beat 0 at the west pins
``BUFFER_BEATS``  28     cell buffer depth per output in beats, 20 to 28 allowed, set after the first
                         synthesis to the value nearest the estimate of 28,000 instances per tile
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
2      accept arbitration of iteration 1
3, 4   grant and accept arbitration of iteration 2, pointers of the pairs
       of iteration 1 load in cycle 3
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
accept arbiters, the grant and accept pointers, the matched flags and partners of iterations 1 and 2 and
the grant registers. The matching rule itself is given in the interface specification, section Matching.
The counter is held at 7 while ``core_ready`` is low, so the first frame starts in the cycle after
``core_ready`` rises.

In cycle 0 the request registers load ``ig_req`` with no logic between pin and register. In the same
cycle the input enables and the eligibility of each output (8 free beats and the output enabled) load
into registers that hold for the whole frame. The grant stage of iteration 1 is clocked in cycle 1 of
every frame and registers the OR of all live requests (``any_request``) beside its grants. The later
stages, accept of iterations 1 and 2 and grant of iterations 2 and 3, are clocked only in their own cycle
of a frame in which ``any_request`` is set. The matched flags are cleared in cycle 0. The pointers load
in cycle 3 from the stored match of iteration 1, which keeps them off the accept path. Only matched links
move, and those take no part in later iterations, so the later load changes no grant. The accept of
iteration 3 is not registered. It feeds the result registers directly, which load in cycle 6 of every
frame with zeros where nothing matched. A stage whose gate stayed closed holds results of an older frame,
so the result is masked with ``any_request``.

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
``rst``, loaded in every cycle. Every tile input from the band therefore comes from a register through
repeaters alone (see `Channels and die`_).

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

``CFG_BUSY`` is the mark of a word to send, or a request toggle that differs from the synchronized
acknowledge, and it is also held at 1 while the APB side's copy of either reset is up. A reset of the
core side clears its acknowledge toggle, which can then equal the request of a word that the core never
took. That cleared toggle passes the same two-flop synchronizer as the reset and changes at least one
``clk`` cycle after it, so it cannot reach the APB side first.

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

The clock enters at the band's west edge at mid-height, where a root buffer drives the band's own tree
and a centre buffer on the tiles' column line. From the centre the trunk runs north and south on M7 over
the tiles. Each side is a balanced tree of two levels with its buffers in the channels. A repeater in the
channel of the second tile out drives a branch buffer in that of the third, which feeds a near and a far
buffer one tile to either side, and each of these feeds two taps. A tap stands in front of each tile's
clock pin and drives only that pin, so that every tap sees the same load. The band's tree is built below
its own buffer and balanced across its clock gates.

The port budgets of the block count from the mean clock arrival over all its registers, those of the
eight tiles and of the band together, which is what the chip's tree is balanced to. The tiles hold 51,080
of the 54,214 registers, so the band's registers must arrive with the tiles' at every corner, or the
band's port paths lose the difference. A tile's registers see the arrival at its clock pin plus their mean
insertion in the tile, which the tile's routed layout gives at each corner in a session of its own
(207.6 ps at SS and 124.0 ps at FF from an ideal clock pin), plus the growth of the tile's latest clock
path in its timing view with the slew at the pin. The top's flow sizes the trunk's buffers and the taps
so that the eight tiles arrive together, and then delay buffers between the root and the band's buffer
balance the band against the tiles at SS and at FF. These delay buffers are SLVT cells. The tiles' path
runs through the trunk's long M7 wires, whose delay grows less from FF to SS than that of cells, and an
LVT delay line, which grows more, left the tiles 9 ps early at SS and 9 ps late at FF. The balance is set
after the tree is built, on the global routes, and on the extracted routes of the ECO stage, where the
estimates of the earlier stages differ by up to 30 ps.

Hold is repaired to 8 ps at the top and to 10 ps in the tile. The flat timing of the top with its tiles
reads a few picoseconds worse than each level alone, at the band's input ports because the flat port
reference is a register of the whole block, and inside the tiles because the pin's slew differs from the
ideal one of the tile's own analysis, so each level keeps that margin.

``apb_clk`` enters at the band's east edge and clocks only the APB block.

The own check of the layouts (``make check-physical``) measures the trees on the final layout of each
level, here those of the clean build at commit ``36a3dac``. The arrival is taken at every register of the
level at SS, and the skew is the spread of those arrivals.

=====  =============  ==============  ==========  ========
Level  Clock          Arrival at SS   Mean        Skew
=====  =============  ==============  ==========  ========
tile   ``clk``        208 to 228 ps   219 ps      20 ps
top    ``clk``        429 to 456 ps   438 ps      26 ps
top    ``apb_clk``    93 to 98 ps     95 ps       5 ps
=====  =============  ==============  ==========  ========

The worst clock slew at TT is 38 ps in the tile and 35 ps at the top. The top's ``clk`` figures cover
the band's 3,134 registers. The tiles' registers are timed through their timing views and are not among
them.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each passes a two-flop
synchronizer (``sync_2ff``) in its own domain and is then a synchronous active-high reset (``rst`` and
the APB block's reset). Both the assertion and the release are synchronized, so every flip-flop is a
plain D flip-flop and can become a scan flip-flop. The tiles take ``rst`` from the broadcast launch
registers, and each tile registers it once more on its free clock before it fans out, because it reaches
every gate enable and control register of the tile and would otherwise need a budget far shorter than one
cycle. A tile therefore enters and leaves reset two cycles after the band. The core side of both crossings
also takes its reset from a register, loaded with ``rst`` or the APB reset synchronized to ``clk``, one
cycle after ``rst``. Every clock gate's enable includes its domain's reset, so the reset reaches every
register behind a gate. The synchronizer flip-flops themselves have no reset and empty within two edges
of their clock.

A core reset alone clears the matcher (pointers to 0), the scheduler (occupancy, pending cells, credits,
overflow flags, cell count), the broadcast, the core side of both crossings with the core's copy of the
configuration, and every tile register that has a reset. A cell in progress at the egress is aborted. The
APB block keeps its registers and keeps answering transfers. Its side of both crossings restarts, and its
status snapshots read zero until the core sends new ones.

An APB reset alone returns the APB registers to their reset values and restarts both sides of both
crossings. The core keeps switching with its copy of the configuration until the word of reset values
arrives, and ``core_ready`` stays high. In release 1.1 that word disables every link, so no link is
granted from the first frame that starts with it until the enables are written again. With both resets together the result is that of the core reset
with the APB registers at their reset values.

The minimum length of each reset follows from the chain of synchronizers that must have emptied before
either side of a crossing leaves reset. A two-flop synchronizer passes a change to its output no later
than the third rising edge of its clock after the change. With ``Tc`` = 1.111 ns and ``Ta`` = 10 ns,
the longest chain of a core reset is:

=====================================================================  ===============
Step                                                                   Latest, from the
                                                                       falling edge
=====================================================================  ===============
core reset out of its synchronizer                                     3 Tc
APB side sees the core reset through its synchronizer                  3 Tc + 3 Ta
APB side clears its configuration request toggle at the next edge      3 Tc + 4 Ta
core side's synchronizer of that toggle shows the cleared value        6 Tc + 4 Ta
=====================================================================  ===============

The core side's reset must still hold then. It ends no earlier than two ``clk`` periods after ``rst_n``
rises, one in the synchronizer and one in the core side's reset register, so ``rst_n`` must stay low for
at least 4 Tc + 4 Ta = 44.4 ns. The status crossing and the acknowledge toggles empty within the same
bound. The APB reset has the mirror chain, with one more ``clk`` edge for the core side's reset register:

=====================================================================  ===============
Step                                                                   Latest, from the
                                                                       falling edge
=====================================================================  ===============
APB reset out of its synchronizer                                      3 Ta
core side sees the APB reset through its synchronizer                  3 Ta + 3 Tc
core side's reset register loads it                                    3 Ta + 4 Tc
core side clears its acknowledge toggle at the next edge               3 Ta + 5 Tc
APB side's synchronizer of that toggle shows the cleared value         6 Ta + 5 Tc
=====================================================================  ===============

The APB side's reset ends no earlier than one ``apb_clk`` period after ``apb_rst_n`` rises, so
``apb_rst_n`` must stay low for at least 5 Ta + 5 Tc = 55.6 ns.

The band's pipelines, the broadcast and the band's clock gates are cleared at the fourth ``clk`` edge
after ``rst_n`` falls at the latest. The tiles follow two edges later, at the sixth, after the broadcast
launch register and the tile's own reset register. The specified minimum of 60 ns (six ``apb_clk``
periods) for each reset covers both chains with both clocks running. A shorter pulse can leave a crossing
holding a stale toggle, after which the core keeps an older configuration.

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
matcher match          1         cycle 0, or cycles 2 and 4 with ``any_request``       matched flags
matcher accept         1         cycles 2 and 4 with ``any_request``                   partners of matched links
matcher pointers       1         cycle 3 with ``any_request``                          grant and accept pointers
matcher result, pulse  2         cycle 6, and cycles 6 and 7                           grant and match registers, grant
                                                                                       pulse
broadcast selects      2         cycle 2, which is cycle 10 of the matched frame       select launch registers
scheduler state        1         any occupancy, a credit pulse or a match in cycle 7   per-output state
scheduler count        2         matches to add                                        cell count, in two steps
APB block              4         a write, a configuration word or a snapshot to load   enable registers, core's copy,
                                                                                       snapshot registers
=====================  ========  ====================================================  ==================================

A tile with 28 beats per output therefore has 721 gates. The root gate's enable reaches the tile pins in
cycle 9 of the matched frame. The first tile register that needs an edge for the cell is loaded at the end
of cycle 11, so two cycles remain. At the tile pins the enable falls two cycles after the cycle in which the
last nibble of the last cell is read. The root gate sits at the tile's clock root and sees the clock
earlier than the registers, so the ``clk_en`` path is short of the other inputs by the tile's insertion
delay below the root. With the tile's tree built, the path from the ``clk_en`` pin to the root gate has
144 ps of slack at SS in the tile's sign-off.

Each gate passes the rising edge that ends cycle ``c`` when its rule below holds for ``c``, and blocks
it otherwise. The rules count cycles from events at the ports, so that they can be checked from the
ports alone. ``G`` is the cycle of a grant pulse and ``t`` the cycle of a drain decision, whose cell
starts at the east pins in ``t + 3``. Frame cycles count from ``ig_frame``, and every cycle counts as
cycle 7 while ``core_ready`` is low. A frame has a live request when the matching rule of the interface
specification requests some pair in it. Occupancy is the one that the interface specification defines
for each output.

===================  ==========================================================================
Gate                 Passes the edge at the end of cycle ``c`` when
===================  ==========================================================================
tile root            some output's occupancy is above 0 in cycle ``c - 1``
tile input link i    ``c`` is ``G + 4`` to ``G + 11`` of a grant to input ``i``
tile output row j    ``c`` is ``G + 5`` to ``G + 13`` of a grant to output ``j``, or ``t + 1`` to
                     ``t + 17`` of a drain decision of output ``j``
tile buffer entry    output ``j`` writes the entry in ``c``. Beat ``b`` of a cell granted in ``G``
                     is written in ``G + 6 + b``, to the entries in turn from entry 0 after a core
                     reset, wrapping at ``BUFFER_BEATS``.
matcher request      cycle 0 of a frame
matcher grant        cycle 1, or cycles 3 and 5 of a frame with a live request
matcher match        cycle 0, or cycles 2 and 4 of a frame with a live request
matcher accept       cycles 2 and 4 of a frame with a live request
matcher pointers     cycle 3 of a frame with a live request
matcher result       cycle 6
matcher pulse        cycles 6 and 7
broadcast selects    cycle 2
scheduler state      some occupancy above 0 in ``c``, an ``eg_credit`` pulse in ``c - 1``, or a
                     grant pulse in ``c``
scheduler count      a grant pulse in ``c - 1`` for the first step, in ``c - 2`` for the second
configuration copy   the copy takes a word at the edge (see the interface specification)
===================  ==========================================================================

The root gate of a tile therefore opens at the end of cycle 9 of a matched frame. Occupancy returns to
0 at the end of cycle ``f + 14`` of the last cell, whose first cycle at the east pins is ``f``, so the
root gate passes its last edge at the end of ``f + 15`` and is closed from the end of ``f + 16``.

The APB block's gates pass edges of ``apb_clk``. The gate of ``IN_ENABLE`` or ``OUT_ENABLE`` passes the
edge that ends the access phase of a write to its register, and the snapshot gate passes the edges at
which the APB side loads a capture.

Each gate also passes every edge while its reset holds. The band's gates on ``clk`` pass the edges from
the third after ``rst_n`` falls to the second after it rises, and the tiles' gates the same span two
edges later. The gates of the enable registers pass the edges from the third after ``apb_rst_n`` falls
to the second after it rises, and the snapshot gate every edge that ends a cycle in which its side of
the crossing is in reset.

Scan
----

Every flip-flop is swapped for the scan flip-flop of the same drive and flavour (``SDFHx1``) after the
floorplan. The kit has no scan flip-flop with an asynchronous reset, which is why every reset is
synchronous. Chains stay within one clock domain and are stitched by location after the first global
placement. A synchronizer's first stage is stitched together with its second stage, so a chain never
ends on a first stage. Every gated clock runs in shift because the gates' test enable is ``scan_en``.
``scan_en`` is distributed by a buffer tree. In the tile the repair of slew and fanout builds it behind
the port buffer. At the top its loads are split by location into groups of at most 20, each with a
buffer at its centre, and the buffers are grouped by four up to the port buffer (340 buffers).

============  ===========  =====================  ======================================  ======================
Level         Domain       Chains                 Registers per chain                     Scan ports
============  ===========  =====================  ======================================  ======================
tile          ``clk``      4 per tile, 32 in all  1,596, 1,596, 1,596 and 1,597 (6,385)   ``scan_in[4k+3:4k]``
band          ``clk``      3                      1,045, 1,045 and 1,044                  ``scan_in[34:32]``
band          ``apb_clk``  1                      239                                     ``scan_in[35]``
============  ===========  =====================  ======================================  ======================

The counts are those of the scan stitching of each level. A tile's registers are divided by location
into four vertical slices of equal count, chain 0 in the west. Each chain runs north through the west
half of its slice and back south through the east half, row by row in alternate directions, so that it
starts and ends near the scan pins at the south edge. The band's ``clk`` registers are divided into three
horizontal slabs of equal count from south to north, and each chain runs through its slab in horizontal
stripes of about 2 um, an even number of them, so that it starts and ends at the east end. The
``apb_clk`` registers form one chain. Scan ports stand on the band's east edge, and the tile chains run
through the band to the tiles' south edges.

``SDFHx1`` has only an inverted output, and each register drives the next scan input from it. A bit
therefore changes polarity at every register of a chain and at every inverter between two registers. The
scan stitching reports the inversions of each chain, 1,596, 1,596, 1,610 and 1,597 along the tile
chains and one per register along the band chains. The longest chain holds 1,597 registers, so one load
takes about 16 us at the 100 MHz shift clock.

Floorplan
---------

The tile's die is 116.64 um wide and 58.32 um tall, and the top's die is 127.44 um wide and 590.76 um
tall. `Tile outline`_, `Band height`_ and `Channels and die`_ derive them. Both outlines are limits of the
design from RTL freeze on: the tile's die area may not exceed 6,803 um2 and the top's 75,290 um2, and
the sign-off measures each against its limit.

The tile is twice as wide as it is tall, sized from its synthesized area at 50% starting utilization
because its crossbar is bound by wires. Data flows from west to east. The ``in_data`` pins lie on M4
along the west edge in link order, link 0 at the south end, with the input registers in a column behind
them. The 192 input bits run north and south on vertical spines to 24 horizontal output rows, output 0 at
the south, each holding its crossbar slice, crossbar register, buffer, read multiplexer and output
register. Placement regions keep the input registers in a column 2.27 um wide behind the west pins, the
select registers in a strip of 3 rows along the south edge, and each output row in a band of 8 or 9 cell
rows. The ``out_data`` pins lie on M4 along the east edge, each output's four beside its row. The select,
drain, enable, clock, reset and scan pins lie on the south edge on M5, centred, input enables towards the
west, drain starts towards the east and the selects between them. The tile routes on M1 to M6.

The top places the eight tiles in one column with the band at mid-height. Tiles 0 to 3 lie below the band
mirrored about the x axis (MX), so that their south edge faces the band, and tiles 4 to 7 lie above it
unmirrored. Link 0 and output 0 of every tile are therefore nearest the band. Tiles 3 and 4 abut the
band, and channels separate the other tiles from each other. The band's edge rows and the channels hold
the broadcast repeaters and the clock taps. The broadcast and the clock trunk run north and south over
the tiles on M7, above the centred span of the tiles' south pins, and drop to the pins in front of each
tile's south edge. Port strips of 5.4 um along the west and east die edges hold the port buffers of
``ig_data`` and ``eg_data`` beside their tiles.

The band holds the request registers and the grant outputs along its west edge, the matcher east of them,
the scheduler and the egress control along its east edge, the APB block at its east end and the two
broadcast launch register sets along its north and south edges. Placement regions keep the request, grant
and frame registers with their port buffers within 15 um of the west pins, and each launch set within 12
rows of the tiles that it feeds.

The pins stand at these places in the floorplans of both levels:

============================================  =========================  =====  ========  ========
Pins                                          Edge                       Layer  Count     Pitch
============================================  =========================  =====  ========  ========
tile ``in_data``                              tile west, 8 per link in   M4     192       0.192 um
                                              each 2.34 um of height
tile ``out_data``                             tile east, 4 beside each   M4     96        0.192 um
                                              output row
tile selects, drains, enables, clock, reset,  tile south, centred over   M5     204       0.192 um
scan                                          39.0 um
``ig_data`` slice ``k``                       die west, level with tile  M4     192 each  as tile
                                              ``k``'s ``in_data``
``eg_data`` slice ``k``                       die east, level with tile  M4     96 each   as tile
                                              ``k``'s ``out_data``
``ig_req``, ``ig_grant_valid``,               band west, centred         M4     722       0.096 um
``ig_grant_port``, ``ig_frame``, ``clk``
``eg_valid``, ``eg_first``, ``eg_credit``,    band east, centred         M4     237       0.288 um
``core_ready``, ``rst_n``, APB, ``apb_clk``,
``apb_rst_n``, scan
============================================  =========================  =====  ========  ========

On the band's west edge each link's request bitmap stands with its grant, from link 0 at the south, with
``ig_frame`` and ``clk`` in the middle. On its east edge the scan ports come first from the south, then
each output link's valid, first and credit with ``core_ready`` and ``rst_n`` in the middle, and the APB
port at the north end beside the register block. The supply pins are on M6 in the tile and on M9 at the
top (see `Power grid and static drop`_).

Power
-----

At full load the tiles take 50.0 mW of the core's 54.6 mW, and the clock trees and gates of both levels,
22.5 mW, are its largest part. With no cell in flight the root gate of every tile is off (see `Clock
gating`_), so an idle core keeps only the clock trunk up to the tiles' root gates and the band's ungated
flip-flops running, and half of its 2.4 mW is leakage.

Idle power must be at most 15% of full-load power, and power at 25% load at most 40%. Each figure is the
standard-cell power of the whole core, the top with its eight tiles, at SS, 0.63 V and 100 C. It is
computed by the timer from the routed netlists and extracted parasitics of both levels and from the
activity that the simulator records on those netlists during one testbench run. Each tile keeps its own
activity.

Runs and windows
~~~~~~~~~~~~~~~~

=========  ============  ===========================================================  ==============
Figure     Run           Traffic in the window                                        Window
=========  ============  ===========================================================  ==============
full load  ``workload``  every input sends a cell every 16 cycles to its output in a  16,000 cycles
                         random permutation, with random payload
idle       ``idle``      every link enabled, no request and no APB transfer           4,000 cycles
25% load   ``load25``    every input receives a cell with probability 156 in 10,000   48,000 cycles
                         in each cycle, for an output drawn uniformly, with random
                         payload
=========  ============  ===========================================================  ==============

The window of ``workload`` and ``load25`` opens after 160 cycles of traffic, and that of ``idle`` 60
cycles after the configuration. The testbench prints the window's bounds as ``window_from_ns`` and
``window_to_ns``, and the plusarg ``+window_cycles`` sets its length. Without it the runs keep their
windows of 1,600, 640 and 1,280 cycles. Each run is simulated with seeds 1, 2 and 3. A figure is that
of seed 1, the other seeds give its spread, and the ratios of every seed must meet the limits.

The 25% load run draws its cells at random, so its power follows the number of cells that a seed
offers. Its window is long enough to hold the ratio within half a point. The full-load figure changes
with the permutation alone, and idle power is the same for every seed. The power check gave these
spreads over seeds 1 to 3 on the first-pass netlists, before the figures below were taken:

===========================================  ==============  ================
Windows (full load, idle, 25% load), cycles  Idle ratio      25% load ratio
===========================================  ==============  ================
1,600, 640, 1,280                            4.4%            35.7 to 36.9%
16,000, 4,000, 16,000                        4.4%            35.4 to 36.3%
48,000, 4,000, 48,000                        4.4%            35.5 to 35.9%
16,000, 4,000, 48,000                        4.4%            35.5 to 35.9%
===========================================  ==============  ================

Activity and power
~~~~~~~~~~~~~~~~~~

The simulator runs the testbench on the routed netlists with the kit's cell models, in four states and
without delays. Over the window it records the toggle count and the time at 0 and at 1 of every net
below the testbench's ``xbar_core`` instance. The timer takes activity only from the pins of leaf cells,
so each net's record is copied to every cell pin on the net. The timer then sums the internal, switching
and leakage power of each leaf cell from the kit's SS tables, with the extracted parasitics of the top
and of each tile instance and the 10 fF output loads of the constraints. A register's internal power
includes that of its clock pin.

The check fails when less than 95% of the pins have activity, when the activity does not cover the
window to within 2 ns, when the bench fails on the netlists, or when any seed's ratio exceeds its
limit. It also fails when the units do not add up to the total within 0.1%, or when the clock cells
found by name differ from the timer's clock group by more than 0.05% of the total.

The toggle rate of a unit is the number of transitions per output pin of its cells in a ``clk`` cycle of
1.111 ns, averaged over those pins. A free-running clock has a rate of 2.

Units
~~~~~

The units follow the instance names. A tile's logic cells without a register name belong to the unit
whose registers or clock gate enables they feed, and logic that feeds more than one unit is shared
control. The clock units hold the tree buffers and the clock gates, which form the timer's clock group.

===================================  =====================================================================
Unit                                 Cells
===================================  =====================================================================
tile clock tree and gates            the tile's ``clkbuf_*`` buffers and its 721 clock gates
input and select registers           ``g_link[*].link_q``, ``sel_valid_q``, ``sel_port_q`` and the link
                                     gates' enables
crossbar                             ``xbar_q`` and ``xbar_valid_q`` of each row and the select logic
                                     before them
cell buffers                         the entry registers, ``write_pointer`` and the entry gates' enables
output stage                         ``out_q``, ``read_pointer``, ``nibble_count``, ``active``, the read
                                     multiplexer and the row gate's enable
reset and shared control             ``rst_q``, the root gate's enable and logic shared by two units
tile port, hold and repair buffers   cells that the layout flow added in the tile
band clock trunk, trees and gates    ``clock_*`` and ``clkbuf_*`` buffers and the band's clock gates
matcher                              ``u_matcher`` without its clock gates
scheduler                            ``u_scheduler`` without its clock gates
broadcast                            ``u_broadcast`` without its clock gates
broadcast repeaters                  ``broadcast_repeater_*``
APB block                            ``u_apb`` without its clock gates
rest of the band                     port, hold, repair and slew buffers, the scan enable tree and the
                                     reset synchronizer
===================================  =====================================================================

Figures
~~~~~~~

The figures below come from the power check (``make check-power``, seeds 1 to 3) on the routed netlists
and parasitics of both levels of the clean build at commit ``36a3dac`` (run records, Closure of flat
timing and clock balance).
The windows are given in simulated time from the start of each run.

=========  ==============  ====  ================  ==========  =============  =====================
Figure     Run             Seed  Window            Power       Of full load   Seeds 1 to 3
=========  ==============  ====  ================  ==========  =============  =====================
full load  ``workload``    1     331 to 18,123 ns  54.587 mW                  54.587 to 54.713 mW
idle       ``idle``        1     220 to 4,668 ns   2.434 mW    4.5%           4.4 to 4.5%
25% load   ``load25``      1     331 to 53,707 ns  19.392 mW   35.5%          35.5 to 36.0%
=========  ==============  ====  ================  ==========  =============  =====================

Power by unit, in mW, and toggle rates, seed 1:

==================================  ==========  ======  ==========  ======  ==========  ======
Unit                                Full load   Rate    Idle        Rate    25% load    Rate
==================================  ==========  ======  ==========  ======  ==========  ======
tile clock tree and gates           21.660      0.864   0.765       0.015   8.199       0.312
input and select registers          2.505       0.139   0.012       0.000   1.393       0.033
crossbar                            4.802       0.114   0.052       0.000   1.333       0.032
cell buffers                        8.709       0.037   0.167       0.000   2.294       0.009
output stage                        8.303       0.168   0.082       0.000   2.251       0.043
reset and shared control            0.059       0.123   0.008       0.000   0.019       0.028
tile port, hold and repair buffers  3.988       0.178   0.057       0.000   1.006       0.044
band clock trunk, trees and gates   0.825       1.000   0.529       0.782   0.820       0.997
matcher                             0.863       0.021   0.394       0.001   0.698       0.007
scheduler                           0.761       0.142   0.084       0.000   0.644       0.079
broadcast                           0.155       0.083   0.087       0.001   0.101       0.019
broadcast repeaters                 0.210       0.080   0.046       0.000   0.080       0.018
APB block                           0.077       0.001   0.077       0.001   0.077       0.001
rest of the band                    1.671       0.106   0.075       0.001   0.476       0.028
core                                54.587              2.434               19.392
==================================  ==========  ======  ==========  ======  ==========  ======

The tile units are the sums over the eight tiles. Power by kind, in mW, seed 1:

=====================================  =========  ======  ========
Kind                                   Full load  Idle    25% load
=====================================  =========  ======  ========
clock trees and gates, internal        11.383     0.410   4.418
clock trees and gates, switching       10.607     0.311   4.063
clock trees and gates, leakage         0.495      0.573   0.537
registers and logic, internal          19.451     0.461   6.688
registers and logic, switching         12.055     0.021   3.069
registers and logic, leakage           0.596      0.659   0.617
core                                   54.587     2.434   19.392
=====================================  =========  ======  ========

Leakage depends on the state in which each cell spends the window, so it differs slightly between the
figures.

What the figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Glitch power. The activity comes from a simulation without delays, so the glitches that unequal path
  delays cause in the crossbar and the read multiplexers are not counted.
- Fill, decap and tap cells, which the netlists do not contain, and their leakage.
- The switching of the nets that the core's input ports drive, which belongs to the driving blocks.
  Each input has a port buffer next to its pin, so these nets are short.
- Scan shift, and any mode other than function.
- The simulated ``clk`` period is 1.112 ns, because the simulator rounds the half period to its 1 ps
  precision. The recorded activity per second is therefore 0.1% below that at 900 MHz.

Power grid and static drop
--------------------------

Bumps sit on a 50 um pitch, centred on the die, as many as fit whole pads of 16 um: 3 columns and 12
rows, 36 bumps, VDD and VSS alternating in both directions. Each bump is a pin of its net on the M9
straps under its pad, and the grid has no pins at the die edge. M8 (horizontal) and M9 (vertical) carry
no signals and form a mesh of 1.6 um straps, one VDD and VSS pair every 5.4 um, which spreads each
bump's current before it descends. M7 straps of 0.544 um, the widest that the kit allows, run north and
south over the whole die in one pair every 5.4 um. They connect to the tiles' M6 supply pins and to the
band's, the channels' and the strips' M6 straps, and leave about three quarters of the M7 tracks for the
broadcast and the clock trunk over the tiles.

The tile and the band have the same lower grid: M1 and M2 rails of 0.018 um under the cell rows, M5
(vertical) straps of 0.12 um and M6 (horizontal) straps of 0.288 um, each a VDD and VSS pair every
5.4 um. The tile's M6 straps are its supply pins. At the top the first M5 pair is placed so that each
port strip holds a whole pair, and the M6 pitch puts both nets in every channel.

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

The built depth of 28 beats tolerates three.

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

The tile's core area is its synthesized cell area over 0.5. Its height is the square root of half that,
rounded up to an even number of rows of 0.27 um, and its width is twice the height. Margins of four rows
above and below and of twice that height at each side keep the die at 2:1 as well. The floorplan of the
tile takes the cell area from the synthesized netlist, before the scan flip-flops are swapped in:

======================================  ===============================================
Quantity                                Value
======================================  ===============================================
cell area at synthesis                  3,126 um2 (16,636 cells, 6,385 flip-flops)
core area at 50%                        6,252 um2, 55.91 um tall
core                                    112.32 um by 56.16 um (2,080 sites, 208 rows)
die                                     116.64 um by 58.32 um
starting utilization                    49.8% with the well taps, by the floorplan check
``in_data`` pins                        0.192 um apart, 8 per link in 2.34 um
south pin span                          39.0 um for 204 pins at 0.192 um
======================================  ===============================================

The scan flip-flops, the port buffers, the clock tree and the hold and repair buffers raise the
utilization to 62.1% in the final layout (the tile's sign-off).

Band height
~~~~~~~~~~~

The band's west edge carries 576 ``ig_req`` pins, 24 ``ig_grant_valid``, 120 ``ig_grant_port``,
``ig_frame`` and ``clk``, 722 pins in all. On every second M4 track (0.096 um), which leaves one free
track between pins, they need 69.3 um. With 2.7 um at each end and rounded up to whole rows the band is
74.79 um tall (277 rows). The east edge carries 237 pins, and at 0.288 um (every sixth M4 track) they
fit the same height. The band's logic needs far less, so the height is set by the pins and the matcher
gets room for its wiring. After detailed placement the band holds 22,350 cells in 30.4% of its area
(the top's placement log).

Channels and die
~~~~~~~~~~~~~~~~

Each channel between two tiles is 8.1 um tall (30 rows), within the 10 um limit. Tiles 3 and 4 abut the
band, whose edge rows serve them as a channel would, so the column has six channels. Each launch register
of the broadcast drives a chain of repeaters, one in front of each of its four tiles, the first in the
band's edge rows and the others in the channels. Each repeater drives its tile's pin and the next
repeater, one tile further on M7. Each launch set has 194 registers, so the two sets drive 1,552
repeaters. The clock tap of a tile stands beside them, and the remaining rows serve the drops to the
tile's south pins and the hold and repair buffers. After detailed placement the channels and port strips
hold 3,706 cells (the top's placement log). Over a tile, M7 carries at most the 194 nets of one broadcast
set, the scan nets of the tiles beyond and the clock trunk.

The die is 127.44 um wide, the tile and a port strip of 5.4 um (100 sites) on each side. It is
590.76 um tall: 8 tiles of 58.32 um, 6 channels of 8.1 um, the band of 74.79 um, one row below the
column and two above it. The bump array then has 3 columns and 12 rows.

Boundary budgets
~~~~~~~~~~~~~~~~

Budgets are given outside the block or the tile, from the mean clock arrival at the port registers. The
time inside is the period less the outside budget and the setup uncertainty.

===================================================  ======  ==========  =======================
Path                                                 Kind    Outside     Inside
===================================================  ======  ==========  =======================
``ig_req``, ``ig_data`` at the top                   input   450 ps      628 ps
``eg_credit`` at the top                             input   550 ps      528 ps
``ig_grant_valid``, ``ig_grant_port``, ``ig_frame``  output  500 ps      578 ps
``eg_data``, ``eg_valid``, ``eg_first``,             output  450 ps      628 ps
``core_ready``
``apb_*`` against ``apb_clk``                        both    5 ns        4,967 ps
``scan_in``, ``scan_out`` at the top, in shift       both    2 ns        7,967 ps
``scan_in``, ``scan_out`` at the top, in function    both    100 ps      978 ps, 9,867 ps for
                                                                         chain 35
``rst_n``                                            async   0           one period into its
                                                                         synchronizer
``apb_rst_n`` against ``apb_clk``                    async   5 ns        one period into its
                                                                         synchronizer
tile ``in_data``                                     input   600 ps      478 ps
tile ``out_data``                                    output  600 ps      478 ps
tile ``sel_valid``, ``sel_port``, ``in_enable``,     input   700 ps      378 ps
``drain_start``, ``rst``
tile ``clk_en``                                      input   600 ps      478 ps, less the root's
                                                                         early clock
tile ``scan_en``, ``scan_in``, ``scan_out``,         both    3 ns        6,967 ps
in shift
tile ``scan_en``, ``scan_in``, ``scan_out``,         both    600 ps      478 ps
in function
===================================================  ======  ==========  =======================

Scan chain 35 shifts on ``apb_clk`` and takes its budgets against that clock. The path from ``rst_n``
or ``apb_rst_n`` to the first stage of its synchronizer is bounded by one period of its own clock in the
mode, 1,111 ps or 10 ns for ``rst_n`` and 10 ns for ``apb_rst_n``.

The top's share of an ``ig_data`` or ``eg_data`` path, from its pin to the tile pin, is the difference of
the two budgets, 150 ps, for one port buffer and the wire from the strip. ``core_ready`` goes to the
egress and takes the egress budget. The scan ports run straight to the tiles' chains. In shift the top's
2 ns leaves 1 ns of the tile's own 3 ns for the wires across the band, and in function the top's nominal
100 ps leaves most of the tile's 600 ps for the wire to the farthest tile. At the top's sign-off the worst
broadcast path, from a launch register through its repeaters into a tile's timing view, has 230 ps of
slack at SS. Placed slack at SS is held within 5% of the period (56 ps) before routing, with scan
flip-flops and clock gates in place. SLVT cells are at most 25% of the instances. Most cells are RVT
(24,429 of the 29,465 of release 1.1's top), and LVT and SLVT cells stand where a path needs their
speed.

Size by unit
~~~~~~~~~~~~

A count of flip-flops, clock gates and multiplexers put a tile at 17,000 to 20,000 instances, against an
estimate of 28,000. ``BUFFER_BEATS`` was therefore set to 28 after the first synthesis, the value of its
range nearest that estimate, and the planned sizes were corrected to the counts below. No logic was added
to reach a size and no function was cut. The synthesis column is the synthesis report by unit of each
level, the top's without its eight tile instances. The placed column counts the standard cells of the final layout that sign-off checked, without
fill and taps, by instance name. Its totals are the sign-off figure ``placed_cells``.

===========================================  ==========  =====  =========  ======
Tile unit                                    Flip-flops  Gates  Synthesis  Placed
===========================================  ==========  =====  =========  ======
output rows, 24 of 252 flip-flops            6,048       696    15,760     15,750
input links                                  192         24     216        216
select registers                             144                144        144
reset register, root gate, tile-level logic  1           1      516        476
port buffers                                                               491
clock tree                                                                 470
hold buffers                                                               927
repair buffers (timing, slew)                                              833
tile                                         6,385       721    16,636     19,307
===========================================  ==========  =====  =========  ======

===================================  ==========  =====  =========  ======
Top unit                             Flip-flops  Gates  Synthesis  Placed
===================================  ==========  =====  =========  ======
matcher                              2,045       7      13,194     13,194
scheduler                            584         3      2,370      2,370
APB block and crossings              354         4      966        966
broadcast                            388         2      830        830
reset synchronizer, top-level logic  2                  8          7
port buffers                                                       3,243
broadcast repeaters                                                1,552
clock trunk, delays and trees                                      178
scan enable tree                                                   378
hold buffers                                                       2,431
repair buffers (slew, length)                                      4,266
top                                  3,373       16     17,368     29,415
===================================  ==========  =====  =========  ======

The gates are clock gates. One beat of depth adds 192 flip-flops and 24 gates to a tile. The broadcast's
two launch sets are equal and both are counted. The block holds 8 times 19,307 plus 29,415, that is
183,871 placed instances, against about 241,000 in the Pakokku-XBAR requirements.

Testbench
---------

The testbench drives the core's ports from a bench class that holds the reference model. The model
computes each frame's matching from the sampled requests, the enables and the outputs' space, and the
bench checks every grant, every delivered beat and every register read against it. The testbench has
twelve runs, chosen by ``+test=``, and each run ends with coverage conditions that fail it when its
stimulus missed the case that it exists for.

From ``rst_n`` falling until the end of the APB side's first cycle in the core reset, the bench accepts
``CFG_BUSY`` at 1 in every read, and at 0 only where no word waits or is unacknowledged. The run
``reset_crossing`` ends with the sweep that ``+test=busy_reset`` runs alone. The sweep reads ``STATUS``
in the transfer after an enable write while ``rst_n`` falls in the write's last cycle, at each ``clk``
cycle from the start of that cycle to 3 ns after its word leaves, once after an odd and once after an
even number of words since the crossing restarted. Every such read must give ``0x0000_0003``, and the
run fails if a sweep made no read in which a word held ``CFG_BUSY``. ``make check`` runs the sweep on
the RTL without the ``CFG_BUSY`` mend, where it must fail on the first of those reads.

``idle_single`` covers the matcher's gated stages coming out of idle. It sends eight single cells, each
after 30 to 60 idle cycles, then twelve bursts of ten random cells in frames that alternate with empty
frames, then a dense phase. The run fails unless some frame after an empty frame made a first-iteration
accept and some frame made a match in the third iteration.

The dense phase is three rounds in which 16 random inputs each queue six cells to random outputs, 8 to
24 cycles apart. Random rounds reach the third iteration only when the pointers leave enough contention.
From the gate simulation's third random start at 1.000 ns they reach none, so the phase ends with one
frame planned for the third iteration. Once the granted cells have left and every output has space, no
frame requests, so the grant and accept pointers hold the values that the model shows. The bench then
picks consecutive inputs a, b and c and outputs x, y and z, and a requests {x, y, z}, b requests {y, z}
and c requests {z}, with the pointers placing them as follows:

=========  =================================================  ==============================
Iteration  Grants                                             Accepts
=========  =================================================  ==============================
1          x, y and z grant a (a comes before b from the      a accepts x (x comes first
           grant pointers of y and z, b before c from z's)    from a's accept pointer)
2          y and z grant b                                    b accepts y (y comes before z
                                                              from b's accept pointer)
3          z grants c                                         c accepts z
=========  =================================================  ==============================

Such a frame exists for every pointer state. With x at a's accept pointer, any two other outputs whose
grant pointers are neither b nor c serve as y and z, the one nearer b's accept pointer as y. The start
inputs k and k + 2 rule out disjoint pairs of pointer values. If k leaves fewer than two such outputs,
at least 22 of the 24 grant pointers lie in its pair and so outside the pair of k + 2, which then leaves
at least 21. The bench searches every start input and output, from random first ones, and the run fails
if none fits.

The bound is this one frame. The run fails with its coverage message, "no match made in the third
iteration", when the planned frame makes no third-iteration match, and it still fails at its end when no
frame made one. It prints the planned frame with its requests. ``make check`` runs ``idle_single`` on the
patched RTL from the third random start at 1.000 ns and from starts 1 to 30 at 1.111 ns and 1.000 ns, and
a copy of the testbench whose random rounds queue no cells and whose planned frame leaves out c's request
must fail with the coverage message in all six of its runs.

Release 1.1
-----------

Release 1.0 brought every link up enabled, because ``IN_ENABLE`` and ``OUT_ENABLE`` reset to all ones. A
chip enables its links one at a time, as each ingress and egress block leaves reset and its serial link
trains, and a link granted before its ingress block launches cells sends a cell of stale data to its
egress and spends a credit. Release 1.1 resets both registers to 0 and reads 1 in bits [15:8] of ``ID``.
Nothing else changes at the ports. The change reaches the core through the configuration mirror as any
write does, so the core's copy disables every link once it holds the word of reset values, and a core
reset alone still restores the written enables.

The change is made as an ECO on the routed top of release 1.0. The released RTL, constraints and flow
scripts stay as they are, and make rebuilds the release 1.0 databases of both levels from them. The RTL
change (two constants of the APB block) and the testbench change are patches that make applies to copies
in ``build/eco/``. The tiles, their layout and their views are release 1.0's.

The functional patch is derived, not written by hand. The patched RTL is synthesized with the released
script, and its registers are paired with those of the released synthesis by their RTL names, with the
suffix that synthesis adds stripped, since that suffix holds the reset value
(``u_apb.in_enable[0]$_SDFFE_PP1P_`` becomes ``..._PP0P_``). Both netlists are simulated from the same
65,536 random states, drawn at four densities so that long decodes are met, and 49 of the 3,373 registers
change their next state. For each, the smallest of a short list of forms is sought that turns the old
next state into the new one with nets that the released netlist already has, and the form found is proved
on every value of the inputs of its cones (at most 20).

==============================  ==========================================================  =========
Registers                       Patch                                                       Cells
==============================  ==========================================================  =========
``IN_ENABLE``, ``OUT_ENABLE``   AND2 of the old next state and the inverse of the APB       48
(48)                            reset, which the released netlist already has
``PRDATA[8]``                   OR2 of the old next state and the term that already sets    1
                                the bits of ``ID`` that read 1
the 48 new loads                one buffer on the inverse of the APB reset                  1
==============================  ==========================================================  =========

No existing net carries any of the 49 new next states, so every changed register needs at least one new
cell, and the buffer keeps the 48 new loads off the reset's existing net. Rebuilding the enable cones from
the patched synthesis would remove an AO32 and an inverter for each register and move the cells around
them. Every register keeps its instance, name, scan connection and clock, so the chains and the clock tree
are those of release 1.0.

The patch is applied to the routed database between the start and the end of incremental global routing.
Each new cell takes the nearest run of fillers wide enough for it, within four rows of its load, and the
rest of that run is filled again, so no kept cell moves. The nets whose pins changed (49 old data nets, 50
new outputs and the two existing nets that feed the new cells) lose their wires and are routed again.
Setup and hold of every path through these nets are then checked at SS and FF on the extracted layout. A
setup miss there would be mended by the fastest flavour of the new cells on the path, which keeps their
footprint. The touched paths keep at least 815 ps of setup at SS and 48 ps of hold at FF, so no repair was
needed, and the design's worst slacks are those of release 1.0 (run records, Release 1.1 ECO).

The ECO's top holds 29,465 placed instances, the 29,415 of release 1.0 and the 50 new cells. The ECO has
its own sign-off configuration with the top's limits, a frozen table against the released
layout (ports, pins and their order, outline, clock tree, and the placement of every kept cell) and goals
on its size and on its timing against release 1.0.

Speed grades
------------

Release 1.2 adds a 1 GHz grade of release 1.1 for the chips of the faster fabric, whose planes run ``clk``
at 1.000 ns. The 900 MHz grade stays the released product for the other chips, and ``make grade``
builds the 1 GHz grade. The grade is release 1.1's design implemented again from its RTL, the released RTL with the patch of release
1.1, in build folders of its own (``build/1ghz/``). Its testbench is release 1.1's, run at the grade's
period, so every port and register behaves cycle for cycle as in release 1.1, ``ID`` included.

What stays is what the chip and its software see: the RTL and the testbench, the outlines (tile
116.64 x 58.32 um, top 127.44 x 590.76 um), the top's pins with their positions, order and layers, the
tile column with its band and channels, the routing layers (M6 in the tile, M7 at the top) and the supply
on M8 and M9 with its bumps, the share of the drop between the levels (1.8% top, 0.6% tile), the limit of
25% SLVT instances, the definitions of the power figures, the uncertainties and derates, APB and scan
shift at 100 MHz, and the external port budgets in picoseconds, since the neighbours' clock-to-output and
wire delays do not shrink with the period. The tile's pins are copied from the released floorplan, so
that the top's ``ig_data`` and ``eg_data`` pins, which face them, stay in place.

What changes is the constraints at 1.000 ns, the tile's budgets for the two clock gate enables that come
from the top, and whatever the layout's own repairs choose at the new period: sizes, buffers and the
threshold voltage mix. The layout scripts and their settings are the release's. The grade has its own
constraints (``constraints/LEVEL_1ghz.*.sdc``, with the top's shift constraints shared) and sign-off
configurations, ``xbar_tile_1ghz`` and ``xbar_core_1ghz``, whose limits are release 1.1's with the
period of ``clk`` at 1.000 ns in ``func``. The top keeps its ceiling of 34,000 cells.

Budgets at both periods
~~~~~~~~~~~~~~~~~~~~~~~

As in `Boundary budgets`_, the time inside is the period less the outside budget and the setup
uncertainty. Every port of the block loses the whole 111 ps inside. ``eg_credit`` keeps the least.

===================================================  ======  ==============  ==============  ==============
Path                                                 Kind    Outside         Inside at       Inside at
                                                                             1.111 ns        1.000 ns
===================================================  ======  ==============  ==============  ==============
``ig_req``, ``ig_data`` at the top                   input   450 ps          628 ps          517 ps
``eg_credit`` at the top                             input   550 ps          528 ps          417 ps
``ig_grant_valid``, ``ig_grant_port``, ``ig_frame``  output  500 ps          578 ps          467 ps
``eg_data``, ``eg_valid``, ``eg_first``,             output  450 ps          628 ps          517 ps
``core_ready``
``apb_*`` against ``apb_clk``                        both    5 ns            4,967 ps        4,967 ps
``scan_in``, ``scan_out`` at the top, in function    both    100 ps          978 ps          867 ps
tile ``in_data``, ``out_data``                       both    600 ps          478 ps          367 ps
tile ``sel_valid``, ``sel_port``, ``in_enable``,     input   700 ps          378 ps          267 ps
``rst``
tile ``drain_start``                                 input   700 ps, 590 ps  378 ps          377 ps
                                                             at 1.000 ns
tile ``clk_en``                                      input   600 ps, 530 ps  478 ps          437 ps
                                                             at 1.000 ns
tile scan ports in function                          both    600 ps          478 ps          367 ps
===================================================  ======  ==============  ==============  ==============

In shift both grades keep the budgets of `Boundary budgets`_ (2 ns at the top, 3 ns at the tile), and
the paths from ``rst_n`` into its synchronizer and between the clocks are bounded by one period of
``clk``, 1,000 ps in the grade's ``func`` mode.

Clock gate enables of the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_en`` enables the tile's root gate and ``drain_start`` the row gates. Each enable is required at its
gate's clock pin, which lies above the tree that the gate drives, so the path inside the tile loses the
tree's insertion below the gate: all of it (208 ps at SS) for the root gate, wherever the gate is
placed, and the part below the row gates for those. At 1.000 ns with the released budgets the tile's
layout missed on both, by 5.8 ps at the root gate and 1.2 ps at a row gate on the global routes, and the
whole path from the broadcast's launch register to the gate had time to spare. The two budgets were
therefore moved outward from the flat paths: ``drain_start`` from 700 to 590 ps and ``clk_en`` from 600
to 530 ps, which leaves both levels a margin. The other broadcast inputs keep 700 ps.

==================  ===========  ==============  =====================  ======================
Enable              Budget       Whole path,     Tile alone, at its     Left to the top
                                 flat, SS        budget, SS
==================  ===========  ==============  =====================  ======================
``clk_en``          530 ps       +228.9 ps       +74.4 ps               about +155 ps
``drain_start``     590 ps       +203.5 ps       +63.5 ps               about +140 ps
==================  ===========  ==============  =====================  ======================

The whole-path figures are the worst path through each of these tile pins in the own flat timing check
of the grade's top with its tiles (``build/1ghz/checks/timing/func_ss_paths_boundary.txt``). The tile's
figures are from its routed report (``build/1ghz/tile/reports/routed_func_paths.txt``). The top's share
is the difference, since the two levels time the tile's clock from different references. The row gates
stay where the tile's floorplan puts them, one in each output band.

Closure at 1.000 ns
~~~~~~~~~~~~~~~~~~~

Synthesis at 1.000 ns maps the matcher's accept cone for the shorter period, so the grade's top starts
from another netlist than release 1.1's (17,582 cells against 17,276 for the same RTL at 1.111 ns). The placed top, before any timing
repair and with ideal clocks, misses by 122.7 ps on that cone, from the accept pointers to the grant
registers, through 17 cells whose high-fanout nets are still unbuffered. The repairs of the clock tree
stage size and buffer that cone and swap some of it to SLVT, which leaves +81.5 ps after the tree and
+22.0 ps on the global routes, with no overflow, before detailed routing. After routing the top has
+32.9 ps at SS and the tile +53.5 ps. The plan's other levers, more SLVT on the accept cone and the
accept arbiters placed beside the grant registers, were not needed and were not applied. SLVT ends at
1.8% of the tile's cells, 4.4% of the top's and 2.2% of the block.

Hold does not scale with the period, so it is repaired to the same margins as in release 1.1: the top
holds by 4.1 ps at FF in its sign-off and by 7.5 ps in the flat timing of the top with its tiles.

Size and power
~~~~~~~~~~~~~~

The grade's tile has 19,637 placed cells and its top 29,933, against 19,307 and 29,465 in release 1.1,
so the block holds 187,029 instances. The top's 468 extra cells are repair and hold buffers, within the
34,000 of its ceiling and at 77.7% utilization of its free area.

Dynamic power grows with the clock. With release 1.1's workloads and definitions, the own power check
gives 62.39 mW at full load at SS (54.60 mW at 900 MHz), 4.7% at idle and 35.8% at 25% load (35.8 to
36.3% over seeds 1 to 3), and the drop at 1.25 times full load is 0.71% on VDD and 0.70% on VSS with the
tile's drop added to the top's, against the limit of 3%.

Spare cells and metal-only changes
----------------------------------

Release 1.1's change needed new base layers, because release 1.0 has no spare cells and its 50 new cells
took the place of fillers. Release 1.3 is the 900 MHz core on a base that carries spare cells in every
tile and in the band, so that a later fix of a few gates at ``clk``, or one of release 1.1's size at
``apb_clk``, can be made in the metal and via layers alone. The base is built from release 1.0's RTL
with release 1.0's scripts and one added stage, ``spares``, in build folders of its own
(``build/spares/``). Release 1.1's change is then made again on the routed base from spares alone. That
metal top is the product of the release: release 1.1's function and ``ID`` on base layers that keep
every spare that the change did not use. Releases 1.0 to 1.2.1 stay as they are, and the 1 GHz grade
keeps its base without spares.

The tile with spares keeps the module name ``xbar_tile`` and is signed off as ``xbar_tile_spares`` with
the tile's limits. The base top is signed off as ``xbar_core_spares`` with the top's limits, so that its
recorded figures give the metal top's goals, and the metal top is signed off as ``xbar_core_metal``.
Clocks, modes, ports, pins, outlines, layers, bumps and budgets are release 1.0's. The figures in this
section are those of the base built for release 1.3 and of its metal top, unless another source is
named.

Cluster
~~~~~~~

Every spare belongs to a cluster of 13 LVT cells (``_ASAP7_75t_L``) of one fixed mix. Each class is
there for a kind of fix:

==========  =====  =========  ======================================================================
Cell        Count  Width, um  Use
==========  =====  =========  ======================================================================
NAND2x1     2      0.324      any two-input function with the inverters, an AND2 as NAND2 and INV
NOR2x1      2      0.324      an OR2 as NOR2 and INV, and the inverted forms
INVx1       2      0.162      a polarity, and the second gate of a NAND2 or NOR2 pair
AND2x2      2      0.324      a next state gated by an enable or a reset in one cell, the commonest
                              fix of a register and release 1.1's form
OR2x2       1      0.324      a bit forced to 1, as release 1.1's ``ID`` bit
AOI22x1     1      0.540      a 2-to-1 multiplexer or an AND-OR term, with an inverter
BUFx4       1      0.378      new loads on an existing net, or a long wire
SDFHx1      1      1.350      a new state bit, in the scan flip-flop that every register of the
                              design uses
TIELOx1     1      0.162      the low level for every spare input of the cluster
==========  =====  =========  ======================================================================

The gates have the smallest drive that the flow allows. Its don't-use list bars the kit's xp33, xp5,
xp67 and x1p cells for their pin access, so x1 is the smallest NAND2, NOR2 and INV, and AND2x2 and
OR2x2 are the kit's smallest AND2 and OR2. The buffer is an x4 because a fix that adds loads to a net
needs the drive. LVT is fast enough for a fix on a ``clk`` path and does not count against the limit
of 25% SLVT instances.

A cluster takes two rows. The upper row holds NAND2, NAND2, NOR2, NOR2, INV, INV, AND2, AND2 and OR2,
and the lower row AOI22, SDFH, TIELO and BUFx4, centred under it. One site (0.054 um) separates
neighbouring cells, so the cluster is 56 sites (3.024 um) wide and two rows of 0.270 um (0.540 um) tall,
and its lower row is 48 sites wide. The cell widths add up to 5.022 um, so a cluster holds 1.356 um2
of cells. No cell centre lies more than 1.49 um of wire from the cluster's centre.

Ties and names
~~~~~~~~~~~~~~

Every input of a cluster is tied to the output of the cluster's own tie-low cell, on the net
``spare_<n>_tie`` of cluster ``n``, and every output is left open. The spare flip-flop has CLK, D, SE
and SI tied low, so it adds no clock load and is in no scan chain. The own scan check lists every spare
flip-flop by name as off the chains, and the chain lengths of `Scan`_ are unchanged.

Instances are named ``spare_<cluster>_<class>_<index>``, with the classes ``nand2``, ``nor2``, ``inv``,
``and2``, ``or2``, ``aoi22``, ``buf``, ``flop`` and ``tie`` and an index of 0 or 1
(``spare_70_and2_1``, for example). Scripts find the spares by this name, and the reach check fails on a
``spare_*`` cell that does not follow it or is not of its class's LVT cell. A fix that uses a spare cuts
the spare's inputs from the tie net and connects them to its own nets. The tie cell and the cluster's
other spares stay on the tie net.

Placement
~~~~~~~~~

The stage ``spares`` runs between global placement, which includes the scan stitching, and detailed
placement. It therefore comes before the port buffering and the repair of slew and fan-out, which run at
detailed placement, and before the clock tree, the timing repairs and the fill. Each cluster takes the
nearest free place, two rows by 56 sites, within 20 rows of its grid point, measured along the wires
from the point to the cluster's centre. A place is free when no fixed cell, tap, macro, hard blockage
or cluster already placed covers it. The cluster is fixed there, and its cells and its tie net are marked
dont-touch, so that the repairs neither size, buffer nor move them.

A placement region keeps other cells out, so at the top a cluster whose place lies inside a region
becomes a member of that region (design review, row 27). The tile's regions are released after global
placement, and no tile cluster joins one.

=================================  =========  ==================================================
Spare stage                        Tile       Top
=================================  =========  ==================================================
clusters                           72         99
largest offset from its point      1.55 um    2.95 um
mean offset                        0.13 um    0.45 um
clusters in a placement region     none       11 in ``west_registers``, 8 in ``south_launch``,
                                              8 in ``north_launch``
=================================  =========  ==================================================

The largest offsets at the top lie beside the fixed broadcast repeaters in the band's edge rows, near
x = 72 um, and along the east edge, where the edge taps take the last sites (up to 2.82 um). The stage's
report (``build/spares/LEVEL/reports/spares.txt``) lists every cluster's grid point, place, offset and
region.

Grid and reach at clk
~~~~~~~~~~~~~~~~~~~~~

A fix at ``clk`` must stay short to fit a cycle of 1.111 ns, so every register of both levels has one
whole cluster within 10 um of wire (design review, row 23). A register's reach to a cluster is the
Manhattan distance from the register's centre to the centre of the cluster's farthest cell.

The grid points lie on a checkerboard. Lines are ``py`` apart, the points on a line ``2 px`` apart, and
alternate lines are shifted by ``px``. The covering radius of such a grid along the wires is the mean of
the two pitches, ``(px + py) / 2``, and a square grid with the same radius needs twice the points. A
register's reach is then at most the covering radius, plus 1.49 um from a cluster's centre to its
farthest cell, plus the cluster's offset from its point. The pitches aim at 7.5 um, which leaves 2.5 um
of the 10 um for the cluster's extent and its offset. Each level's cell
area is divided into the fewest columns and lines that keep both pitches at or under 7.5 um, and grid
points near an edge are moved inward so that the whole cluster fits. The tile's grid covers its core.
Every register of the top lies in the band, and the channels and strips hold only repeaters, port
buffers and clock taps, so the top's grid covers the band alone.

=====  ===============================================  ============  ================  ========
Level  Cell area, um                                    Pitch, um     Points            Clusters
=====  ===============================================  ============  ================  ========
tile   core, (2.16, 1.08) to (114.48, 57.24)            7.49 by 7.02  9 lines of 8      72
top    band, (0, 257.88) to (127.44, 332.64)            7.50 by 7.48  11 lines of 9     99
=====  ===============================================  ============  ================  ========

The covering radius is 7.25 um in the tile and 7.49 um in the band. With the largest offsets the bound
comes to 10.3 um in the tile and 11.9 um in the band. It is reached only by a register at a hole of the
grid beside a cluster pushed away from it, and the offsets are small and point every way, so the rule is
held on the placed layouts rather than on the bound. ``make spares-reach`` (``scripts/spare_reach.py``)
measures every register of each level on the placed layout of the spare stage, and again on the routed
metal top:

====================  ==========  ==========
Reach of a register   Tile        Top
====================  ==========  ==========
0 to 2 um             55          33
2 to 4 um             826         433
4 to 6 um             1,824       917
6 to 8 um             2,755       1,400
8 to 10 um            925         590
over 10 um            0           0
registers             6,385       3,373
worst, spare stage    9.366 um    9.696 um
worst, routed         9.342 um    9.585 um
====================  ==========  ==========

The routed figures come from the same script run on the routed tile and on the routed top, which gives
9.585 um on the base and on the metal top alike. On a raster of 0.1 um over the placed clusters, no point
of the tile's core lies further than 9.62 um from a whole cluster, so a tile register meets the rule
wherever it is placed. In the band, points along the east edge (x above 120 um) and in a small patch
near x = 80 um lie up to 10.9 um from one, and no register stands there. ``make spares-reach-bad``
removes one cluster in the middle of the tile's placed layout and must fail. It does, with 81 registers
between 10 and 20 um and the worst at 15.29 um.

Within 10 um of wire every register therefore has 2 NAND2, 2 NOR2, 2 INV, 2 AND2, an OR2, an AOI22, a
BUFx4 and a flip-flop, which makes a fix of a few gates. A ``clk`` change of release 1.1's size, about
50 gates, takes spares from several clusters, is checked against its paths and is not promised.

Reach at apb_clk
~~~~~~~~~~~~~~~~

At ``apb_clk`` the reach is set by slew, not by the 10 ns cycle (design review, row 24). No driver can be
resized or added in metal, so the existing driver of each old data net must drive the wire out to its
spare within the kit's max_transition of 320 ps at SS. The driver's output transition table at SS, read
at the worst input slew that the limit allows (320 ps), gives the load at which its output slew reaches
320 ps. That load, less one spare input and divided by the platform's estimate of signal wire
capacitance, 0.173 fF/um, is the driver's reach. The spare input is the largest among the gates and the
buffer, the B input of NOR2x1 at 0.985 fF.

=========================================  ======================  ========  ======================  ========
Net                                        Driver at the spare     Reach     Driver on the routed    Reach
                                           stage                             base
=========================================  ======================  ========  ======================  ========
49 old data nets                           ``INVx1_ASAP7_75t_R``   102.2 um  ``INVx1_ASAP7_75t_R``   102.2 um
``u_apb._0736_``, second input of the OR2  ``NOR2x1_ASAP7_75t_R``  102.7 um  ``NOR2x1_ASAP7_75t_R``  102.7 um
``u_apb._0359_``, inverse of the APB       ``INVx1_ASAP7_75t_SL``  142.8 um  ``INVx1_ASAP7_75t_L``   125.2 um
reset
=========================================  ======================  ========  ======================  ========

``INVx1_ASAP7_75t_R`` reaches 320 ps at 18.66 fF. The design review's estimate of 40 um was for an
INVxp33 driver, a size that the flow never uses, and the same method gives it 30 um.

The change needs 48 AND functions, one OR2 and buffers for 48 new loads, which the mapping puts on four
BUFx4 of at most 16 loads each. With a quarter of each class left over, 48 AND functions made from AND2
alone need 64 AND2, the OR2 needs 2, and the four buffers need 6. A spare counts when it lies within the
reach of the drivers of all its users: every changed register's old data net, for the OR2 also
``u_apb._0736_``, and for the buffers the reset's inverse.

========  ============  ============  ======
Spare     In the band   Within reach  Needed
========  ============  ============  ======
NAND2x1   198           136
NOR2x1    198           136
INVx1     198           136
AND2x2    198           136           64
OR2x2     99            68            2
AOI22x1   99            68
BUFx4     99            95            6
SDFHx1    99            68
========  ============  ============  ======

The counts are those of the placed spare stage (``build/spares/core/reports/spare_reach.txt``). On the
routed base, where the reset's inverse has an LVT driver, 89 buffers lie within its reach and the other
counts are the same. The regular grid holds 2.1 times the AND2 needed, before the 136 NAND2 and INV that
can make an AND as a pair, 34 times the OR2 and 16 times the buffers, so the register block gets no
denser grid.

Counts, area and leakage
~~~~~~~~~~~~~~~~~~~~~~~~

Tie cells are part of the mix and of every count (design review, row 28):

==========  ===========  ==========  ===========  ==========  =====
Spare       Per cluster  Tile, 72    Eight tiles  Band, 99    Block
                         clusters                 clusters
==========  ===========  ==========  ===========  ==========  =====
NAND2x1     2            144         1,152        198         1,350
NOR2x1      2            144         1,152        198         1,350
INVx1       2            144         1,152        198         1,350
AND2x2      2            144         1,152        198         1,350
OR2x2       1            72          576          99          675
AOI22x1     1            72          576          99          675
BUFx4       1            72          576          99          675
SDFHx1      1            72          576          99          675
TIELOx1     1            72          576          99          675
all         13           936         7,488        1,287       8,775
==========  ===========  ==========  ===========  ==========  =====

The routed layouts of release 1.0 and of the base for release 1.3 compare as follows. Cells are counted
from the routed DEF without fill and taps, and the utilization of the top counts its cells, taps and
tiles over its core, as its routed report does. The band's utilization counts the cells and taps in the
band's 127.44 by 74.76 um.

===============================  ===========  ===========  ===========  ===========
Figure                           Tile, 1.0    Tile, 1.3    Top, 1.0     Top, 1.3
===============================  ===========  ===========  ===========  ===========
cells serving the function       19,307       19,223       29,415       29,732
spare cells                      0            936          0            1,287
placed instances                 19,307       20,159       29,415       31,019
spares, share of instances                    4.6%                      4.1%
cell area                        3,891.3 um2  3,985.8 um2  3,690.9 um2  3,842.0 um2
spares, share of cell area                    2.4%                      3.5%
utilization                      62.1%        63.6%        77.6%        77.8%
band utilization                                           34.2%        35.8%
cell ceiling                     38,600       38,600       34,000       34,000
===============================  ===========  ===========  ===========  ===========

A tile's spares take 97.6 um2, 1.5% of its core, and the band's 134.2 um2, 1.4% of the band. The repairs
of the base placed 84 fewer cells in the tile and 317 more in the top than those of release 1.0. The
block holds 8 times 20,159 plus 31,019, that is 192,291 placed instances, of which 8,775 (4.6%) are
spares with 915.3 um2 of cells, 1.2% of the die. The routed reports of the levels (``routed_func*.txt``)
count 72 and 99 cells fewer than this table, because they leave the tie cells out with the taps. The
sign-off's ``placed_cells`` includes them, and both levels stay within their ceilings.

Leakage is taken from the kit's SS LVT Liberty, whose unit is 1 pW. Each cell's entry without a
condition equals the mean of its state entries. With every input tied low the gates sit in one state.
The spare flip-flop holds whatever it powered up with, so it keeps the mean.

==========  =====  ===========  ===============
Spare       Count  Mean, nW     Tied low, nW
==========  =====  ===========  ===============
NAND2x1     2      7.24         2.77
NOR2x1      2      8.96         7.01
INVx1       2      4.83         3.51
AND2x2      2      15.13        13.70
OR2x2       1      13.12        17.01
AOI22x1     1      15.86        5.54
BUFx4       1      22.56        26.98
SDFHx1      1      25.34        25.34
TIELOx1     1      0.002        0.002
cluster     13     149.2        128.9
==========  =====  ===========  ===============

A tile's spares therefore leak 10.7 uW, the band's 14.8 uW, and the top with its eight tiles 100.7 uW,
by the mean figures. Added to the idle power of `Figures`_ (2.434 mW) this estimate moves the idle
ratio from 4.5% to 4.6%. The power, drop and SLVT figures of release 1.3 are those that its own checks
measure on the metal top with its tiles. There the spares leak 0.085 mW at SS, close to the tied-low
estimate, and idle power is 5.0% of full load: the rest of the rise comes from the base's own layout,
whose repairs and clock tree were built again around the clusters (run records, Base with spare cells and
the metal-only change).

Metal-only change
~~~~~~~~~~~~~~~~~

The change starts from the routed base top with its spares (``build/spares/core/final``) and the
abstract of the tile with spares. The base's synthesis is release 1.0's, so release 1.1's derivation
applies, and it is run again on the base. Its report is the same as release 1.1's: 3,373 registers
paired by name, 65,536 random states, and 49 registers with a new next state. The 48 enables take an AND2
with the APB reset's inverse ``u_apb._0359_``, ``u_apb.apb_prdata[8]`` takes an OR2 with
``u_apb._0736_``, and one buffer on ``u_apb._0359_`` carries the 48 new loads. Every form is proved on
every input of its cone.

The mapping (``scripts/spare_map.py``) makes every new gate from free spares within the reach of its
old data net's driver (`Reach at apb_clk`_). An AND function takes an AND2 spare, or a NAND2 and an INV
of one cluster. The OR2 takes an OR2 spare, or a NOR2 and an INV. Each offer is scored by its wire, the
Manhattan length from the old net's driver through the spares to the register, and a pair counts 10 um
longer for its second gate's delay. The offers are taken greedily, shortest wire first, each register
and each spare once. The 48 new loads are then split by location into groups of at most 16, each split
halving a group by count across its longer side, and each group takes the free BUFx4 nearest its centre
within the reach of the reset inverse's driver.

=========================================  =================================================================
Result                                     On the routed base
=========================================  =================================================================
registers reconnected                      49
AND functions from an AND2                 29
AND functions from a NAND2 and an INV      19
OR2 from an OR2                            1
buffers for the 48 new loads               4 (clusters 61, 62, 87 and 88)
spares used                                72: 29 AND2, 19 NAND2, 19 INV, 1 OR2, 4 BUFx4
clusters touched                           15: 51, 52, 61, 62, 69, 70, 71, 78, 79, 80, 87, 88, 89,
                                           97 and 98
new nets                                   72: 49 gate outputs, 19 between a NAND2 and its INV,
                                           4 buffer outputs
nets routed again                          138: 49 old data nets, 72 new nets, 2 side nets,
                                           15 tie nets
longest wire through a spare               57.95 um, ``spare_97_nand2_1`` with ``spare_97_inv_0`` for
                                           ``u_apb.in_enable[5]``
=========================================  =================================================================

The mapping's report is ``build/spares/metal/map/report.txt``. The used spares' tie connections are cut,
and only the touched nets are routed again. Nothing takes a filler's place, and every cell and filler of
the base stays where it is. The metal top therefore holds the same 31,019 placed instances as the base:
29,732 kept cells, 72 spares that now serve the function and 1,215 spares still free (179 NAND2, 198
NOR2, 179 INV, 169 AND2, 98 OR2, 99 AOI22, 95 BUFx4, 99 SDFHx1 and 99 TIELOx1).

The sign-off of the metal top holds a frozen table against the routed base that keeps ``ports``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and ``base_layers``. Its locked goals allow 0 cells added,
removed, resized or moved, and its own goal at most 138 nets routed again. The sign-off proves the metal top equal to the
patched RTL and runs the patched testbench on its netlist, as for release 1.1. Setup and hold of every path
through a touched net are reported at every mode and corner (``build/spares/metal/reports/``).

Timing goals of the metal top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slack figure of the metal top, setup or hold in one mode at one corner, whose worst path touches no
changed net stays within 1 ps of the figure recorded for ``xbar_core_spares``. Where the change lengthens
the worst path of a figure, the goal is the base path's slack less the delay of the detour computed here,
and every limit of the top holds as well (design review, row 25).

The change adds its wire inside the APB block, among the block's clock tree leaves and port nets, and
the coupling to them moves the block's paths although none of them passes a changed net. Release 1.1's
change added 102 um of wire to the same block (the sign-off's wire length rose from 281,830 to 281,932
um) and moved the block's worst port path, the shift-mode setup path from ``u_apb.apb_prdata[8]`` to
its port, by 0.7 ps. The mapping plans 1,846 um of new wire: each data net's detour through its spares
less its old direct wire, each buffer's star to its gates and each side net's branch to its spares, as
Manhattan lengths (``build/spares/metal/map/report.txt``). At release 1.1's ratio the detour delay of an
APB block path is 1,846 x 0.7 / 102 = 12.7 ps, which is taken at every corner because the slow corner's
ratio is the largest.

The APB block's paths are the worst shift-mode setup paths at every corner, and its port inputs
(``apb_pwdata`` into ``u_apb.wdata_q``) lie within 0.4 ps of the worst hold path at TT. Those figures
keep the base's APB path slack less 12.7 ps. Every other figure keeps the base's figure less 1 ps. The
base figures are those that the sign-off recorded for ``xbar_core_spares``.

====================  ===========  =========================================================  ===========
Figure                Base         Worst path of the base, or its APB block path              Goal
====================  ===========  =========================================================  ===========
setup, func, SS       +86.9 ps     ``u_matcher.accept_pointer_q`` to ``ig_grant_valid``       +85.8 ps
setup, func, TT       +369.9 ps    ``eg_credit[4]`` to ``u_scheduler.credit_pulse``           +368.9 ps
setup, func, FF       +408.9 ps    ``eg_credit[4]`` to ``u_scheduler.credit_pulse``           +407.8 ps
setup, shift, SS      +4,770.1 ps  ``u_apb.apb_prdata[8]`` to its port (APB)                  +4,757.4 ps
setup, shift, TT      +4,838.0 ps  ``u_apb.apb_prdata[8]`` to its port (APB)                  +4,825.2 ps
setup, shift, FF      +4,878.2 ps  ``u_apb.apb_prdata[8]`` to its port (APB)                  +4,865.4 ps
hold, SS, both modes  +23.0 ps     ``u_matcher.grant_q`` to ``u_matcher.grant_q``             +21.9 ps
hold, TT, both modes  +13.7 ps     ``apb_pwdata[9]`` to ``u_apb.wdata_q[9]`` (APB), +14.1 ps  +1.4 ps
hold, FF, both modes  +5.7 ps      ``ig_req[565]`` to ``u_matcher.request_q[565]``            +4.6 ps
====================  ===========  =========================================================  ===========

The goals are in the metal top's sign-off configuration. The touched-path reports give setup and hold of
every path through a changed net in both modes at SS, TT and FF.

Power recovery
--------------

Release 1.4 is release 1.3's product, release 1.1's function on a base with spare cells, laid out again
for lower power at 900 MHz. Its function, constraints, limits, floorplans, pins, spare plan and clocks
are release 1.3's. It is synthesized from the patched copies of release 1.1's RTL and checked with the
patched testbench, as the 1 GHz grade is, so ``ID`` reads ``0x5842_0118``. The tile is signed off as ``xbar_tile_low_power`` and the top
as ``xbar_core_low_power``, each with release 1.0's limits and a power goal.

=========================================  ===============  ==========
Figure                                     Release 1.3      Goal
=========================================  ===============  ==========
own power check, full load, top and tiles  54.82 mW         49.34 mW
idle and 25% load, of full load            5.0%, 36.0%      15%, 40%
sign-off ``power_mw``, tile                5.918 mW         5.27 mW
sign-off ``power_mw``, top                 51.557 mW        46.40 mW
=========================================  ===============  ==========

The top's sign-off figure is the band's own power plus eight times the tile's own run (the sign-off's
``macro_power_mw``): 4.215 + 8 x 5.918 = 51.557 mW. The tile's goal was set from a band of 4.213 mW:
with the band unchanged the tile must reach (46.40 - 4.213) / 8 = 5.27 mW, 10.9% below release 1.3. A band that saves more
eases the top but not the tile's goal.

Where the power is
~~~~~~~~~~~~~~~~~~

The power check's runs on release 1.3's metal top were summed by class of cell (``make power-breakdown``,
run record Power breakdown of release 1.3, which also lists the 100 nets and cells with the most power).
Figures are in mW at SS, seed 1, tiles summed over all eight.

==========================================  =========  =====  ========
Class                                       Full load  Idle   25% load
==========================================  =========  =====  ========
tile clock, root gate and the tree above    2.016      0.082  2.016
the gates (46 buffers a tile)
tile row gates (24 a tile)                  1.163      0.067  0.501
tile buffers below the row gates (348 a     14.886     0.142  4.080
tile)
tile entry and link gates (696 a tile)      3.503      0.520  1.373
tile, other clock cells                     0.155      0.150  0.151
tile registers, clock pins                  6.617      0.007  2.537
tile registers, data pins and outputs       8.198      0.000  2.062
tile hold buffers                           0.840      0.022  0.218
tile setup repair buffers                   2.531      0.023  0.629
tile port buffers                           0.655      0.015  0.169
tile logic, spares and register leakage     9.706      0.399  2.758
band clock trunk, trees and gates           0.840      0.545  0.834
band registers, clock pins and data         1.335      0.412  1.181
band port buffers                           1.159      0.010  0.292
band slew, length, hold and setup repair    0.482      0.056  0.173
band repeaters, logic, scan enable, spares  0.654      0.204  0.344
APB block                                   0.082      0.082  0.082
core                                        54.820     2.737  19.400
==========================================  =========  =====  ========

The tile's clock tree and gates take 21.7 mW, and 14.9 mW of it is in the buffers below the row gates,
which run whenever a row drains, at nearly every cycle of full load. Their leaves are BUFx6f and
larger. The switching of the tile's clock nets is 2.7 mW on wire and 7.3 mW on pins: each tile has 2,991
fF of clock wire and 4,966 fF of clock pins, of which the 721 gates' clock pins, 2.1 fF each, are a
third. The registers' clock pins take 6.6 mW, 44% of the tiles' register power. The hold buffers take
0.84 mW, of which 0.10 mW is on scan paths, and the setup repair buffers mostly drive the crossbar's long
input nets (28 pF of wire in all). The band's clock takes 0.84 mW, of which 0.16 mW is the trunk to the
tiles.

The sign-off's own figures by kind, from its runs on release 1.3:

============================  ===========  ===============
Figure, mW                    Tile         Top, own cells
============================  ===========  ===============
internal                      3.387        2.245
switching                     2.392        1.706
leakage                       0.138        0.263
clock                         2.588        0.833
sequential                    1.794        1.343
combinational                 1.536        2.039
macro (eight tiles)                        47.342
total (``power_mw``)          5.918        51.557
============================  ===========  ===============

Bounds of the tile's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Four bounds hold the tile's tree. Each is measured after every lever.

- The row gates' enables from ``drain_start`` have +72.1 ps at SS in the routed tile of release 1.3
  (the sign-off's worst setup path, +75.5 ps). The placed margin of 5% is 56 ps, so the delay from a row
  gate to its registers may grow by about 16 ps.
- The root gate's enable from ``clk_en`` has +106.8 ps at SS. It may lose about 50 ps.
- The flat hold at the tile-to-band boundary is +2.1 ps at FF on release 1.3's metal top. The band's
  trunk is balanced to the tile's insertion, and with 5% derate on both unshared branches each picosecond
  of matched growth at FF costs about 0.1 ps of hold, so the tile's insertion may grow by about 20 ps at
  FF. A tile whose insertion shrinks costs no hold.
- The sign-off's clock slew limit is 60 ps at TT (41.7 ps on release 1.3's tile), and its port skew
  limit is 55.6 ps (13.9 ps at SS).

Levers
~~~~~~

Each lever was judged on the earliest database that shows it, the tile's tree stage, with the timer's
power on the power check's full-load activity of one tile (estimates marked), and the chosen ones again
on the routed layouts with the power check itself. Savings are for the whole core unless marked.

=====================================  ===============  ==============  ===========================  =====================
Lever                                  Full load        25% load        Cost                         Bound
=====================================  ===============  ==============  ===========================  =====================
tree skew limit 35 ps, not 25 ps       -3.8 mW (est.)   -1.1 mW (est.)  110 fewer buffers a tile,    port skew, hold
                                                                        insertion 40 ps shorter
gates out of SLVT after the tree       -0.4 mW (est.)   -0.2 mW (est.)  row branches move by a few   row gate enable
                                                                        ps
leaves below the row gates as BUFx4    -1.2 mW (est.)   -0.4 mW (est.)  row gate enable -24 ps       row gate enable
no hold buffer on the enable port      none             none            hold mended on the register  hold of the branches
nets                                                                    branches, +21 ps on the row
                                                                        gate enable
BUFx6f between the root gate and the   -0.1 mW          -0.1 mW         root gate enable -11 ps,     port skew (fails the
other gates                                                             port skew 45 to 52 ps        margin)
band tree slew aim 55 ps, not 37.5 ps  +0.02 mW         +0.02 mW        98 band buffers for 142,     flat hold (fails)
                                                                        flat hold -0.4 ps at FF
RVT tree and gates                     -5.3 mW (est.)   -1.5 mW (est.)  insertion +75 ps at SS, row  row and root gate
                                                                        gate enable -39 ps, root     enables (fails)
                                                                        -57 ps
double-spaced clock nets at every      -0.1 mW (est.)   none            wiring room                  routing
level
gates at the middle of their loads     none (est.)      none            legalizer moves              none
slew aim 65 to 70 ps                   +0.2 to +0.8 mW  more            more buffers, slower edges   clock slew
                                       (est.)                           at the gates
=====================================  ===============  ==============  ===========================  =====================

The first four are taken. Smaller buffers above the gates saved 0.14 mW in the power check but left the
tile's port skew 3 ps inside its limit. A slower slew aim in the band's tree took 44 of its 142 buffers
away but let the band's registers spread, raised their clock pins' power by more than it saved, and
failed flat hold by 0.4 ps at FF. The RVT tree would give the most, but the slower gates and buffers
below the row gates lengthen the row gate's branch by about twice its bound. Gates moved to the middle
of their registers saved gate power that the tree builder then spent on buffers, and double spacing on the clock
nets saved a tenth of a milliwatt per core for wiring room in a wire-bound tile. A higher slew aim makes
the builder use more, smaller buffers and slows the edges at the gates, whose internal power rises.
The APB block keeps release 1.3's drives and threshold voltages, because its drivers set the slew
reach of the ``apb_clk`` spares.

Savings in the part that runs at both loads, the tree above the row gates and leakage, lower the 25%
load ratio. Savings that scale with load, below the row gates and in the data path, lower the 25% load
figure by about a quarter as much as full load, so they raise the ratio, to about 37% at the worst seed
for the whole 10%. A saving at full load alone would put the worst seed at 36.0 / 0.9 = 40.0%. Both
ratios are measured over seeds 1 to 3 after every lever.

Figures of the levers taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four levers taken give these figures on the low-power layouts (run records, Power recovery levers).
They come from the power check, flat timing and whole sign-off runs of a working build, not from the
clean release build.

=======================================  ===============  ===============  ==============
Figure                                   Release 1.3      Release 1.4      Limit or goal
=======================================  ===============  ===============  ==============
own power check, full load, seed 1       54.820 mW        49.015 mW        49.34 mW
idle, of full load                       5.0%             4.5%             15%
25% load, seeds 1 to 3                   35.4 to 36.0%    35.7 to 36.3%    40%
tile's sign-off power                    5.918 mW         5.212 mW         5.27 mW
top's sign-off power                     51.557 mW        45.902 mW        46.40 mW
tile's buffers below the row gates       14.894 mW        9.760 mW
row gate enable, SS, routed tile         +72.1 ps         +63.6 ps         +56 ps placed
root gate enable, SS, routed tile        +106.8 ps        +103.6 ps        about +56 ps
tile port skew, SS                       13.9 ps          45.3 ps          55.6 ps
tile clock slew, TT                      41.7 ps          50.5 ps          60 ps
AND2 spares within reach of release      136              120              64
1.1's change at ``apb_clk``
flat hold, FF                            +2.1 ps          +2.5 ps          0
=======================================  ===============  ===============  ==============

The band's power in the power check is within 0.02 mW of release 1.3's, so the whole saving is the
tiles'. The top's sign-off figure is its own 4.203 mW and eight tiles: 4.203 + 8 x 5.212 = 45.90 mW
against its goal of 46.40 mW. The 25% load ratio rose by 0.3 points at the worst seed, as the risk above says, because most of the saving lies
below the row gates and scales with load.

The low-power top's netlist already holds release 1.1's change, so the spare reach check restates the
change there. The ECO derivation from that netlist back to release 1.0's RTL finds the same 49 registers
and proves the existing nets that serve as its side terms, and the change keeps its own forms on them.
Its drivers are cells of the patched RTL's logic, and the shortest reach falls from 102.2 to 97.9 um.

