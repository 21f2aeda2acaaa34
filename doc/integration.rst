Pakokku-XBAR integration notes
==============================

Pakokku-XBAR is delivered as one hard block, ``xbar_core``, with its GDS, LEF, Liberty, netlist, SPEF and
SDC. The chip places four of them, one per fabric plane, each between the ingress blocks of its plane to
the west and the egress blocks to the east. The ports and registers are specified in the interface
specification. This document states what the blocks around the core must do, and how its clocks,
resets, supplies and scan chains are connected.

The die is a tall column with the eight tiles above and below a band at mid-height. ``ig_data`` of slice
``k`` enters on the west edge beside tile ``k`` and ``eg_data`` of slice ``k`` leaves on the east edge
beside the same tile. The request, grant and frame pins and ``clk`` are on the band's west edge. The
egress control, ``eg_credit``, ``core_ready``, the resets, the APB port, ``apb_clk`` and the scan ports
are on the band's east edge. The block's supply uses M8 and M9 over its whole area, so chip wires pass
around it.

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
running, and they may be asserted and released in any order, alone or together.

At power-up both resets are held low until both clocks run. ``core_ready`` rises no later than 6
``apb_clk`` periods after the later of the two releases, once the core has the configuration. Enable
registers written before the core leaves reset take effect when it does, because the APB block sends the
whole configuration each time the core leaves reset. A reset of the APB block alone returns the enables
to their reset values (all links enabled) and leaves traffic running. A reset of the core alone keeps the
APB registers and the APB port working.

The ingress and egress blocks start on ``core_ready``. The egress announces its slots from the first
cycle with ``core_ready`` high. The ingress sees the first ``ig_frame`` one cycle after ``core_ready``
rises.

Clock hook-up
-------------

``clk`` enters at the band's west edge at mid-height and ``apb_clk`` at the band's east edge. ``clk``
runs at 900 MHz and ``apb_clk`` at 100 MHz, with no phase relation between them and a duty cycle of 50%,
which the constraints of the block assume. In scan shift both run at 100 MHz.

The port budgets count from the mean clock arrival at the block's port registers, as the block's Liberty
view gives it. The chip's tree must present that arrival to the
ingress and egress registers within its own skew budget, because the outside share of each budget
assumes it.

===================================================  =========  ==============================
Ports                                                Kind       Outside the block
===================================================  =========  ==============================
``ig_req``, ``ig_data``                              input      at most 450 ps
``eg_credit``                                        input      at most 550 ps
``ig_grant_valid``, ``ig_grant_port``, ``ig_frame``  output     at most 500 ps
``eg_data``, ``eg_valid``, ``eg_first``,             output     at most 450 ps
``core_ready``
``apb_*``                                            both       at most 5 ns of ``apb_clk``
===================================================  =========  ==============================

Every port is timed with a ``BUFx2_ASAP7_75t_L`` driver and a load of 10 fF, so a neighbour that drives
harder or loads more must be timed again.

Power hook-up
-------------

The block is fed by bumps on a 50 um pitch over its whole area, VDD and VSS alternating in both
directions. The bumps land on the block's M9 straps, which are its supply pins in the LEF, and M9 and M8
carry the current down to M7 and the tiles. The chip's bump array must line up with those pins. The
static drop limit of 3% of the supply counts from the bumps, so the package and the bumps themselves are
outside it. The block is signed off at SS, 0.63 V and 100 C.

Scan hook-up
------------

The block has 36 chains, each with its own ``scan_in`` and ``scan_out`` bit on the band's east edge:
32 in the tiles (1,596 or 1,597 flip-flops each), 3 in the band on ``clk`` (1,045, 1,045 and 1,044) and
one in the band on ``apb_clk`` (239). ``scan_en`` selects shift and opens every clock gate through its
test enable. Shift runs at 100 MHz on both clocks, and ``scan_en`` must be low in function. Every scan
flip-flop shifts from its inverted output, so a bit changes polarity at each register of a chain and at
each inverter between two of them. The chain order and the inversions along each chain follow from the
netlist, and the scan stitching of each level reports them.

What the integrator must hold
-----------------------------

- Both resets low for at least 60 ns with both clocks running.
- Requests presented in the cycle of ``ig_frame``, each bit for a cell that no earlier grant covers.
- One cell launched for each grant pulse, beat 0 four cycles after the pulse, beats in consecutive
  cycles.
- Every nibble of a cell taken in the 16 cycles in which it streams, and a cut cell discarded.
- Credits returned only while ``core_ready`` is high, at most 31 slots per link, and at least
  ``ceil((20 + L) / 16)`` slots per link for line rate.
- All slots announced again after ``core_ready`` rises.
- The outside share of every port budget, with the block's mean clock arrival.
- ``scan_en`` low in function, and every input driven.
- The bump array aligned with the block's M9 supply pins.
