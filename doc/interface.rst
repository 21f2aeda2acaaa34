Pakokku-XBAR interface specification
====================================

``xbar_core`` switches 64-byte cells between 24 ingress links to the west and 24 egress links to the
east. Every 8 cycles it samples a request bitmap from each ingress link, grants at most one output to
each link and at most one link to each output, and receives each granted cell as eight 64-bit beats.
It sends each cell to its egress link as 16 cycles of 4 bits per tile, once the egress has returned a
credit for it. An APB4 slave on its own clock holds the link enables and the status. This specification
describes release 1.1, in which every link is disabled after an APB reset until software enables it, and
release 1.2, which adds a 1 GHz speed grade of the same design beside the 900 MHz grade. In both grades
every port and register behaves cycle for cycle as in release 1.1, and only the period of ``clk`` differs
(see `Speed grades`_).

The ingress, egress and scan ports are synchronous to ``clk``. The APB ports are synchronous to
``apb_clk``, which is asynchronous to ``clk``. Every functional input is sampled by a flip-flop with no
logic before it, and every functional output comes from a flip-flop. Cycle numbers below count rising
edges of ``clk``, and a value is at a pin in the cycle after the edge that launches it.

Ports
-----

Clocks and resets:

==============  =====  ===  ===============================================================
Port            Width  Dir  Meaning
==============  =====  ===  ===============================================================
``clk``         1      in   core clock in function, 1,111 ps in the 900 MHz grade and
                            1,000 ps in the 1 GHz grade, 10 ns in scan shift
``rst_n``       1      in   core reset, active low, asynchronous, see `Resets`_
``apb_clk``     1      in   APB clock, 10 ns, asynchronous to ``clk``
``apb_rst_n``   1      in   APB reset, active low, asynchronous, see `Resets`_
==============  =====  ===  ===============================================================

Ingress, to the west:

===================  =====  ===  ==========================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ==========================================================
``ig_frame``         1      out  high in cycle 0 of every frame, low in the other seven
``ig_req``           576    in   bitmap of link ``i`` at ``[24i+23:24i]``, bit ``j``
                                 requests output ``j``
``ig_grant_valid``   24     out  one-cycle pulse in cycle 7, link ``i`` is granted
``ig_grant_port``    120    out  output granted to link ``i`` at ``[5i+4:5i]``
``ig_data``          1536   in   beat of link ``i`` at ``[64i+63:64i]``
===================  =====  ===  ==========================================================

Egress, to the east:

===================  =====  ===  ==========================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ==========================================================
``eg_data``          768    out  link ``j`` at ``[32j+31:32j]``, nibble of tile ``k`` at
                                 ``[32j+4k+3:32j+4k]``
``eg_valid``         24     out  a cell is streaming on link ``j``
``eg_first``         24     out  first cycle of a cell on link ``j``
``eg_credit``        24     in   each cycle high returns one cell slot of link ``j``
``core_ready``       1      out  core out of reset with a valid configuration
===================  =====  ===  ==========================================================

APB4 slave:

===================  =====  ===  ==========================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ==========================================================
``apb_psel``         1      in   select
``apb_penable``      1      in   access phase
``apb_pwrite``       1      in   write
``apb_paddr``        12     in   byte address, ``[11:2]`` decoded, ``[1:0]`` ignored
``apb_pwdata``       32     in   write data
``apb_pstrb``        4      in   byte lanes of a write, ignored on reads
``apb_pprot``        3      in   accepted and not used
``apb_prdata``       32     out  read data
``apb_pready``       1      out  last cycle of a transfer
``apb_pslverr``      1      out  transfer refused
===================  =====  ===  ==========================================================

Scan:

===================  =====  ===  ==========================================================
Port                 Width  Dir  Meaning
===================  =====  ===  ==========================================================
``scan_en``          1      in   shift enable and test enable of every clock gate, 0 in
                                 function
``scan_in``          36     in   ``[4k+3:4k]`` chains of tile ``k``, ``[34:32]`` band chains
                                 on ``clk``, ``[35]`` band chain on ``apb_clk``
``scan_out``         36     out  as ``scan_in``
===================  =====  ===  ==========================================================

Frame timing
------------

A frame is 8 cycles. Cycle 0 of a frame is the cycle in which ``ig_frame`` is high, and the frames follow
each other without a gap while ``core_ready`` is high. The first frame starts in the cycle after
``core_ready`` rises. Cycles beyond 7 belong to the same cell and overlap the next frames.

===========  ======================  ========================================================
Cycle        Port                    Event
===========  ======================  ========================================================
0            ``ig_frame``            high
0            ``ig_req``              sampled, and the bitmaps of other cycles ignored
7            ``ig_grant_valid``      high for each link granted in this frame, low in every
                                     other cycle
7 to 14      ``ig_grant_port``       output granted to each link, 0 for a link not granted
11 to 18     ``ig_data``             beats 0 to 7 of the cell of each granted link
15 or later  ``eg_valid``,           first cycle of the cell at the east pins, 15 when its
             ``eg_first``,           output is idle and has credit (see `Cells at the egress`_)
             ``eg_data``
===========  ======================  ========================================================

The grant delay, from cycle 0 to the grant pulse, is 7 cycles. The cut-through delay, from beat 0 at the
west pins to the first nibble at the east pins, is 4 cycles for a cell whose output is idle and has
credit.

Matching
--------

In cycle 0 the core samples, for every input ``i`` and output ``j``, the request bit ``ig_req[24i+j]``,
the input enable ``IN_ENABLE[i]`` and the eligibility of output ``j``. The enables are the core's copy
of the registers (see `Configuration`_). Output ``j`` is eligible when ``OUT_ENABLE[j]`` is set and its
occupancy in cycle 0 is at most ``BUFFER_BEATS - 8`` beats (20 at the depth of 28). The pair
``(i, j)`` is requested in this frame when the request bit, the input enable and the output's
eligibility are all set. These values hold for all three iterations of the frame.

The occupancy of output ``j`` is 0 after a core reset. It rises by 8 at the end of cycle 7 of a frame in
which ``j`` was matched. It falls by 1 at the end of each cycle ``f + 2b`` (``b`` = 0 to 7) of every cell
on link ``j`` whose first cycle at the east pins is ``f``. Both can happen in one cycle.

The matcher then runs three iterations. Circular order from a pointer ``p`` means ``p``, ``p+1`` up to 23,
then 0 up to ``p-1``.

1. Grant. Every output that is not yet matched and is requested by inputs that are not yet matched grants
   the first of those inputs in circular order from its grant pointer.
2. Accept. Every input that is not yet matched and received grants accepts the first granting output in
   circular order from its accept pointer. The input and the output are matched and take no part in the
   later iterations.
3. Pointers. In the first iteration only, each accepted pair ``(i, j)`` sets the grant pointer of ``j``
   to ``(i+1) mod 24`` and the accept pointer of ``i`` to ``(j+1) mod 24``. A grant that is not
   accepted moves no pointer. Every pointer is 0 after a core reset.

Each matched pair gives one grant pulse on ``ig_grant_valid[i]`` with ``ig_grant_port[5i+4:5i] = j``.
Each input and each output is matched at most once per frame. A request that is not granted is not
remembered.

Cells at the ingress
--------------------

A grant in a frame commits the ingress of link ``i`` to launch exactly one cell, beat ``b`` at the west
pins in cycle ``11 + b`` of that frame (``LAUNCH_DELAY`` = 4 cycles after the grant pulse). Tile ``k``
takes bits ``[8k+7:8k]`` of each beat. The core takes ``ig_data`` of a link only in those 8 cycles after
a grant, and ignores it in every other cycle and on every link without a grant. The core does not check
that a cell was launched.

Cells at the egress
-------------------

A cell on link ``j`` streams for 16 consecutive cycles ``f`` to ``f+15`` and is never paused.
``eg_valid[j]`` is high in those cycles and ``eg_first[j]`` in cycle ``f`` only. A cell may follow the
previous one of the same link directly, and ``eg_valid[j]`` then stays high. Beat ``b`` of the cell
leaves in two cycles, low nibbles first:

==================  =================================================
Cycle               ``eg_data[32j+4k+3:32j+4k]`` for every tile ``k``
==================  =================================================
``f + 2b``          beat bits ``[8k+3:8k]``
``f + 2b + 1``      beat bits ``[8k+7:8k+4]``
==================  =================================================

While ``eg_valid[j]`` is low, ``eg_data[32j+31:32j]`` holds its value from the last cycle of the previous
cell, and it is 0 after a core reset until the first cell.

Cells of one output leave in the order of their grants. The core starts a cell with a drain decision in
cycle ``t``, and the cell's first cycle at the east pins is ``f = t + 3``. The decision is made in the
earliest cycle ``t`` that meets all of these conditions:

- ``t`` is at least cycle 12 of the frame in which the cell was granted,
- the previous cell of the output has its first cycle at most ``f - 16``, and no earlier cell of the
  output is still waiting,
- ``core_ready`` is high in cycle ``t``,
- the credit count of the link is above 0 in cycle ``t``.

A cell whose decision is made in cycle 12 of its frame has found its output idle with credit, and its
first nibble leaves in cycle 15.

Credits
~~~~~~~

The credit count of each link is a 5-bit counter, 0 after a core reset. A cycle in which ``eg_credit[j]``
is high is a pulse. A pulse in cycle ``p`` is counted at the end of cycle ``p+1`` when ``core_ready`` is
high in cycle ``p+1``, and is otherwise ignored. A counted pulse can start a cell whose first cycle is
``p+5`` or later. Each drain decision takes one credit at the end of its cycle. A pulse counted in the
cycle of a drain decision of the same link leaves the count unchanged.

The count never exceeds ``MAX_CREDITS`` (31). A pulse counted while the count is 31 and no drain of the
link is decided in that cycle is dropped, and sets ``CREDIT_OVERFLOW[j]`` from the next cycle until the
next core reset. The link goes on with 31 credits. The egress must announce at most 31 slots per link.

Configuration
-------------

``IN_ENABLE[i]`` allows input link ``i`` to be granted, and ``OUT_ENABLE[j]`` allows output link ``j`` to
be granted. Both registers reset to 0 with the APB block and keep their values through a core reset. The
core works with its own copy of both registers. After a core reset the copy is invalid, every link counts
as disabled and ``core_ready`` is low. The copy becomes valid with the first configuration word that
arrives after the core's reset, and ``core_ready`` rises in the next cycle.

The APB side sends the whole word {``OUT_ENABLE``, ``IN_ENABLE``} after every write to either register,
even one with ``PSTRB`` = 0, and each time its side of the crossing leaves reset. A word leaves at a rising
edge of ``apb_clk``:

- after a write, at the edge that ends the cycle in which the write's ``PREADY`` is high,
- after a reset, at the third rising edge of ``apb_clk`` after ``apb_rst_n`` rises or after the core
  leaves reset, whichever is later,
- in either case no earlier than three ``apb_clk`` cycles after the previous word left, so that a write
  made while a word is unacknowledged is sent then.

A word carries the registers as they are in the cycle that ends at the edge at which it leaves. A write
that takes effect at that same edge is not in the word and leaves with the next one. While the core is
out of reset the acknowledgement returns within three ``apb_clk`` cycles, so a word that waits leaves
exactly at the third rising edge of ``apb_clk`` after the previous one.

The core's copy takes the word at the third rising edge of ``clk`` after the edge at which it left, and a
change applies from the first cycle 0 in which the copy holds it. After several writes in quick
succession the copy may skip intermediate values and ends at the last one. A word that leaves after
``rst_n`` falls and before the core's reset reaches the APB side is lost, and the word sent after that
reset takes its place. A word that leaves at or before the second rising edge of ``apb_clk`` after
``apb_rst_n`` falls is still taken by the copy, and the word of reset values follows it. Cells already
granted are launched, switched and drained as usual, and a disabled output still drains what it holds and
counts its credits.

After a reset
~~~~~~~~~~~~~

Let ``W`` be the edge at which the first word after a reset leaves, the third rising edge of ``apb_clk``
after ``apb_rst_n`` rises or after the core leaves reset, whichever is later. The core leaves reset at the
second rising edge of ``clk`` after ``rst_n`` rises.

=================  =========================  ==================================================
Reset              Enable registers           Core's copy
=================  =========================  ==================================================
APB alone          0 from the third rising    keeps its word until it takes the word of reset
                   edge of ``apb_clk`` after  values at the third rising edge of ``clk`` after
                   ``apb_rst_n`` falls        ``W``, and ``core_ready`` stays high. From the
                                              first cycle 0 in which it holds that word no link
                                              is granted until the enables are written.
core alone         keep their values          invalid and 0 from the third rising edge of
                                              ``clk`` after ``rst_n`` falls, until it takes the
                                              written values at the third rising edge of ``clk``
                                              after ``W``. ``core_ready`` rises one cycle later.
both               0                          as for the core alone, with the reset values.
                                              ``core_ready`` rises with every link disabled,
                                              and frames run without a grant until the enables
                                              are written.
=================  =========================  ==================================================

A write to ``IN_ENABLE`` or ``OUT_ENABLE`` can meet the first word after a reset. In the cases below its
setup phase (T1, see `APB transfers`_) is in the first ``apb_clk`` cycle after the reset pin rises, or
after both pins rise for the resets together. Let ``a1``, ``a2`` and so on be the rising edges of
``apb_clk`` after that rise, so that T1 runs from ``a1`` to ``a2``. In every case the transfer has one
wait state, the register takes the write at ``a3``, and ``PREADY`` is high from ``a3`` to ``a4``. ``W`` is
``a3`` after an APB reset alone. After a core reset, alone or with the APB reset, ``W`` is ``a3`` when the
core leaves reset before ``a1``, and ``a4`` otherwise. The copy takes each word at the third rising edge of
``clk`` after it leaves.

- APB reset alone. The word of reset values leaves at ``a3`` without the write, and every link is
  disabled from the first cycle 0 in which the copy holds it. The word with the write leaves at ``a6``.
- Core reset alone, ``W`` = ``a3``. The first word carries the values written before the reset, and
  ``core_ready`` rises with them at the fourth rising edge of ``clk`` after ``a3``. The word with the
  write leaves at ``a6``.
- Core reset alone, ``W`` = ``a4``. The first word carries the write, and ``core_ready`` rises with it at
  the fourth rising edge of ``clk`` after ``a4``. It is the only word for the write.
- Both together, ``W`` = ``a3``. The first word carries 0 in both registers, and ``core_ready`` rises at
  the fourth rising edge of ``clk`` after ``a3`` with every link disabled. The word with the write leaves
  at ``a6``.
- Both together, ``W`` = ``a4``. The first word carries the write and 0 in the other register, and
  ``core_ready`` rises with it at the fourth rising edge of ``clk`` after ``a4``. It is the only word for
  the write.

After an APB reset the register that was not written stays 0, so no link is granted until it is written
as well.

APB transfers
-------------

The slave samples every APB input at every rising edge of ``apb_clk``. Every transfer takes exactly one
wait state:

=====  ===========  =============  ===========  =======================================
Cycle  ``PSEL``     ``PENABLE``    ``PREADY``   Phase
=====  ===========  =============  ===========  =======================================
T1     1            0              0            setup
T2     1            1              0            access, a write takes effect at its end
T3     1            1              1            ``PRDATA`` and ``PSLVERR`` valid
=====  ===========  =============  ===========  =======================================

The next transfer may start in the cycle after T3. ``PREADY`` is high only in the last cycle of a
transfer. ``PRDATA`` and ``PSLVERR`` are 0 in every cycle in which ``PREADY`` is low, and ``PRDATA`` is 0
for writes and refused transfers. Reads ignore ``PSTRB`` and no transfer depends on ``PPROT``.

In general the slave answers a transfer in cycle ``X+2``, where ``X`` is the first cycle of the transfer
that is followed by a cycle in which the APB block is out of reset, and it answers each transfer once.
For a transfer outside reset ``X`` is T1. See `Resets`_ for a transfer that meets an APB reset.

Registers
---------

=======  ===================  ======  ===============  ==============================================
Offset   Name                 Access  Reset            Fields
=======  ===================  ======  ===============  ==============================================
0x000    ``ID``               RO      ``0x5842_0118``  ``[31:16]`` "XB", ``[15:8]`` revision (1),
                                                       ``[7:0]`` link count (24)
0x004    ``IN_ENABLE``        RW      0                ``[23:0]`` input link ``i`` may be granted
0x008    ``OUT_ENABLE``       RW      0                ``[23:0]`` output link ``j`` may be granted
0x00C    ``STATUS``           RO      ``0x0000_0002``  ``[0]`` ``READY``, ``[1]`` ``CFG_BUSY``
0x010    ``CELL_COUNT``       RO      0                cells matched since the core's reset, modulo
                                                       2\ :sup:`32`
0x014    ``CREDIT_OVERFLOW``  RO      0                ``[23:0]`` a credit pulse of link ``j`` was
                                                       dropped at the maximum
=======  ===================  ======  ===============  ==============================================

Release 1.0 reset both enable registers to ``0x00FF_FFFF``, which enabled every link with the first
word after an APB reset, and its ``ID`` reads ``0x5842_0018`` (revision 0).

Bits not listed read 0, and writes to them are ignored. ``PSTRB[0]`` to ``PSTRB[2]`` select bits
``[7:0]``, ``[15:8]`` and ``[23:16]`` of a write to ``IN_ENABLE`` or ``OUT_ENABLE``, and ``PSTRB[3]``
changes nothing. Offsets 0x018 to 0xFFC are unmapped. A transfer is refused with ``PSLVERR`` = 1 and has
no effect when it accesses an unmapped offset or writes a read-only register.

``CFG_BUSY`` is 1 while a configuration word waits to be sent or has not been acknowledged by the core,
that is from the cycle after the access phase of a write to ``IN_ENABLE`` or ``OUT_ENABLE`` until the
second rising edge of ``apb_clk`` after the edge at which its word left. It is 1 during every reset of
either side from the third rising edge of ``apb_clk`` after ``apb_rst_n`` falls or after the core enters
reset, and it may rise as soon as ``rst_n`` falls.

``READY``, ``CELL_COUNT`` and ``CREDIT_OVERFLOW`` are snapshots of ``core_ready``, the cell count and the
overflow flags, all three from one capture. A frame's matches are in the cell count from cycle 2 of the
next frame. The core captures the three values at a rising edge of ``clk``, as they are in the cycle that
this edge ends, and the APB side loads the capture at the third rising edge of ``apb_clk`` after it. The
first capture after a reset is at the fourth rising edge of ``clk`` after ``rst_n`` rises or after the APB
block leaves reset, whichever is later, and each further capture is at the third rising edge of ``clk``
after the previous load. A read returns the last load at or before the rising edge that starts its access
phase (T2), so a read of two registers may see two captures, and the values are less than 7 ``apb_clk``
periods old at T3. The snapshots read 0 from the third rising edge of ``apb_clk`` after the core enters
reset until the first load after it leaves reset.

Resets
------

``rst_n`` and ``apb_rst_n`` must each be held low for at least 60 ns (six ``apb_clk`` periods), with both
clocks running. Each can be asserted and released in any cycle, alone or with the other. The times below
hold when the change does not fall in the setup window of the first synchronizer flip-flop, as in
simulation. Otherwise the change is seen one edge later.

=============================  ====================================================================
Event                          Seen at the ports
=============================  ====================================================================
``rst_n`` falls                The core enters reset at the second rising edge of ``clk``. From the
                               third: ``core_ready``, ``ig_frame``, ``ig_grant_valid``, ``eg_valid``
                               and ``eg_first`` low, ``ig_grant_port`` 0. From the fifth: ``eg_data``
                               0. A cell in progress is cut short. At the third and fourth edges
                               ``eg_data`` takes the nibbles that it would take if ``rst_n`` had
                               stayed high.
``rst_n`` low                  ``ig_req``, ``ig_data`` and ``eg_credit`` are ignored. The APB slave
                               answers as usual. The snapshots read 0 and ``CFG_BUSY`` reads 1 from
                               the third rising edge of ``apb_clk`` after the core enters reset.
``rst_n`` rises                The core leaves reset at the second rising edge of ``clk``.
                               ``core_ready`` rises at the fourth rising edge of ``clk`` after the
                               first configuration word leaves the APB side, one cycle after the
                               copy takes it (see `Configuration`_), which is less than 6
                               ``apb_clk`` periods after the later of ``rst_n`` and ``apb_rst_n``
                               rising. ``ig_frame`` follows in the next cycle. After a core
                               reset alone the word carries the enables as they were written.
``apb_rst_n`` falls            From the third rising edge of ``apb_clk``: ``PREADY``, ``PSLVERR`` and
                               ``PRDATA`` 0, and the registers at their reset values. The core keeps
                               switching with its copy and ``core_ready`` stays high.
``apb_rst_n`` low              No transfer is answered. A transfer in progress is held with
                               ``PREADY`` low.
``apb_rst_n`` rises            The APB block leaves reset at the second rising edge of ``apb_clk``.
                               A transfer whose T1 is in the first cycle after ``apb_rst_n`` rises
                               completes with one wait state. A transfer held through the reset has
                               ``PREADY`` high in the second cycle out of reset. The word of reset
                               values leaves at the third rising edge of ``apb_clk`` after the rise,
                               and the copy takes it at the third rising edge of ``clk`` after that.
                               From the first cycle 0 in which the copy holds it no link is granted
                               until the enables are written (see `After a reset`_).
both                           As ``rst_n``, with the APB registers at their reset values, so
                               ``core_ready`` rises with every link disabled.
=============================  ====================================================================

Where requests meet
-------------------

=================================================  ===================================================
Case                                               Outcome
=================================================  ===================================================
several inputs request one output in a frame       at most one is granted by `Matching`_, and the
                                                   others request again
one input requests several outputs                 at most one grant, by `Matching`_
two cells for one output in consecutive frames     they leave in grant order, first cycles at least
                                                   16 apart
a credit pulse counted in the cycle of a drain     the count is unchanged, and a count of 31 stays 31
decision of the same link                          without an overflow
a credit pulse counted at a count of 31 without    dropped, ``CREDIT_OVERFLOW[j]`` set
a drain
a write and a read of one buffer entry             never in one cycle, an entry is read from the cycle
                                                   after its write and written again only after both
                                                   nibbles were read
an APB write to a read-only register while the     the write is refused with ``PSLVERR`` and has no
core updates it                                    effect, and the update goes on
an APB read of a snapshot in the cycle in which    the last load at or before the rising edge that
a new snapshot arrives                             starts the read's access phase (T2)
a write to an enable register while a word is      the word is sent again when the core acknowledges,
in flight                                          and the copy ends at the last value
a configuration change during a cell               the cell is not affected, the change applies from
                                                   the next cycle 0 after the copy changes
a grant and a disable of the same link             the grant stands and the cell is switched
requests while ``core_ready`` is low or before     ignored
the first ``ig_frame``
credit pulses not counted by `Credits`_            ignored, including those before ``core_ready``
                                                   rises, apart from the cycle just before it
``ig_data`` of a link without a grant              ignored
a core reset during a cell                         the cell is cut short, ``eg_valid`` falls, and the
                                                   link's credits are lost with the count
an APB transfer during an APB reset                held with ``PREADY`` low and answered after it
a write that takes effect at the edge at which a   not in that word, and sent with the next word,
configuration word leaves                          three ``apb_clk`` cycles later while the core is
                                                   out of reset
a word that leaves before ``apb_rst_n`` falls or   taken by the copy, and followed by the word of
at the first or second rising edge of ``apb_clk``  reset values
after the fall
an APB reset alone during traffic                  grants go on with the old copy until the first
                                                   cycle 0 in which the copy holds the word of reset
                                                   values, which leaves at the third rising edge of
                                                   ``apb_clk`` after ``apb_rst_n`` rises and arrives
                                                   at the third rising edge of ``clk`` after that.
                                                   Cells granted before are delivered.
an enable write with T1 in the first ``apb_clk``   taken at ``a3``. The word of reset values leaves
cycle after ``apb_rst_n`` rises                    at ``a3`` without it, and the write leaves at
                                                   ``a6`` (see `After a reset`_)
an enable write with T1 in the first ``apb_clk``   taken at ``a3``. The first word leaves at ``a3``
cycle after ``rst_n`` rises                        with the older values when the core leaves reset
                                                   before ``a1``, and the write follows at ``a6``.
                                                   Otherwise it leaves at ``a4`` with the write.
an enable write with T1 in the first ``apb_clk``   taken at ``a3``. The first word leaves at ``a3``
cycle after both reset pins rise together          with 0 in both registers when the core leaves
                                                   reset before ``a1``, and the write follows at
                                                   ``a6``. Otherwise it leaves at ``a4`` with the
                                                   write and 0 in the other register.
=================================================  ===================================================

Speed grades
------------

The 900 MHz and 1 GHz grades are built from the same RTL, so every count of ``clk`` cycles or edges in
this specification holds in both, and the time that it stands for shrinks with the period:

========================  ===========  ========  ========  =============================================
Interval                  ``clk``      900 MHz   1 GHz     Span
========================  ===========  ========  ========  =============================================
period                    1 cycle      1.111 ns  1.000 ns
grant delay               7 cycles     7.78 ns   7.00 ns   from cycle 0 to the grant pulse
cut-through               4 cycles     4.44 ns   4.00 ns   from beat 0 at the west pins to the first
                                                           nibble at the east pins
frame                     8 cycles     8.89 ns   8.00 ns   from one sampling of ``ig_req`` to the next
cell                      16 cycles    17.78 ns  16.00 ns  at the east pins, and the interval between the
                                                           cells of one link at line rate
configuration word        third edge   3.33 ns   3.00 ns   from the edge at which it leaves to the copy
                                                           taking it
``core_ready`` rising     fourth edge  4.44 ns   4.00 ns   from the edge at which the first word after a
                                                           core reset leaves
first status capture      fourth edge  4.44 ns   4.00 ns   from the later of ``rst_n`` rising and the
                                                           APB block leaving reset
next status capture       third edge   3.33 ns   3.00 ns   from the load of the previous capture
========================  ===========  ========  ========  =============================================

A count of edges starts at an event that is not an edge of ``clk``, so the time given for it is an upper
bound, and the interval can be up to one period shorter.

Figures stated in ``apb_clk`` cycles or in nanoseconds are the same in both grades. These are the APB
transfers, the three ``apb_clk`` cycles between configuration words, ``CFG_BUSY``, the load of a status
capture at the third rising edge of ``apb_clk``, the age of the snapshots (less than 7 ``apb_clk``
periods at T3), the rise of ``core_ready`` less than 6 ``apb_clk`` periods after the later reset release,
and the scan shift period of 10 ns. Some of these bounds include ``clk`` cycles, which only get shorter
at 1 GHz, and they hold there as well. The minimum reset length of 60 ns (see `Resets`_) is the same in
both grades. Rounded up, it is 55 ``clk`` periods at 1.111 ns and 60 at 1.000 ns, and six ``apb_clk``
periods in both.

``ID`` reads ``0x5842_0118`` in both grades, since the grade is not visible at the registers. The
testbench figures below are counted in cycles and are held to the same limits in both grades.

Testbench figures
-----------------

The testbench prints each figure on a line ``FIGURE name value``. Sign-off holds the workload run's
``link_rate_pct`` to at least 99, and the largest ``cut_through_cycles`` and ``grant_delay_cycles`` of any
run to at most 6 and 9.

=========================  ========================================================================
Figure                     Definition
=========================  ========================================================================
``link_rate_pct``          For each egress link, the number of cells whose ``eg_first`` falls in
                           the measured window, times 16, over the window's length in cycles,
                           times 100. The figure is the lowest over the 24 links. The window
                           starts once every link has started a cell and lasts at least 1,600
                           cycles.
``cut_through_cycles``     The largest number of cycles from beat 0 of a cell at the west pins to
                           its ``eg_first`` cycle, over the cells that found their output idle with
                           credit.
``grant_delay_cycles``     The largest number of cycles from a cycle with ``ig_frame`` high to the
                           grant pulses of that frame.
=========================  ========================================================================
