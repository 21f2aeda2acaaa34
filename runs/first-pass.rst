First pass to GDS and sign-off
==============================

Both levels were carried from placement through scan stitching, clock tree, routing, ECO, fill and GDS,
and the whole sign-off was run at each level, the tile first. The layouts are those of commit
``0556059`` (top) and ``528499a`` (tile), with the testbench of ``0eb5311`` for the recorded runs.

Tile
----

The tile's four chains were stitched by location after the first global placement (1,596 to 1,597
registers each). The clock tree from the root gate through the link, row and entry gates has 470
buffers, 7 to 9 levels, with ``-max_skew 25`` and the clock wires at M5's resistance. Timing was repaired
at SS and FF after the SDC was read again with the tree built: setup went from -6.7 ps to +64.5 ps and
hold from -45.1 ps to +10.0 ps with 753 hold buffers. Detailed routing ended with no violation after 5
iterations, and the ECO stage found nothing to repair.

The first whole run failed ``bench`` and ``gatesim`` on the testbench of that time (``output 1 delivers a
cell that matches no cell sent to it`` at cycle 168 in Verilator only), which the testbench's next
version cured, and its coverage compile was ended by a process clean-up. The second could not build the
bench because a bench file was missing from the tile's design file. The third passed every check but
``record``::

   PASS  slack        30 of 30 items passed, 252 s
   PASS  clocks       10 of 10 items passed, 430 s
   PASS  drc          3 of 3 items passed, 753 s
           note: 21077 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 787 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xbar_tile: run once with --record, and commit it
   SIGNOFF FAIL xbar_tile (not signed off): 26 passed; failed: record

Top
---

The band's chains were stitched by location (1,045, 1,045 and 1,044 registers on ``clk``, 239 on
``apb_clk``), keeping each synchronizer's first stage beside its second. The placer had strung the
``scan_en`` buffers along the net; they were replaced by a tree split by location. A root buffer at the
west pin feeds a trunk on M7 with one tap in front of each tile's clock pin, and 12 delay buffers ahead
of the band's own tree balance it to the tiles' 253.5 ps insertion. Global routing overflowed by 52 on
its first pass and by none after 6 rounds.

A first quick run failed ``structure`` on 14 APB inputs that the specification leaves unread and
``crossings`` on 113 unlisted crossings, which the configuration now lists with their reasons. The first
whole run failed ``drc`` and ``lvs`` because the GDS rule depended on a DEF with no recipe of its own, so
the GDS was not streamed again after the last ECO; the final stage is now one grouped target. The second
failed ``gatesim`` on five reset runs of the final netlist and ``mutants`` at 25 of 30; the bench and
model were being edited while the run compiled them, and the same netlist passed the same tests once they
were settled. The third passed every check but ``levels`` (the tile's run was not yet recorded) and
``record``:

=============================  ==============  ==============
Figure                         Run 1           Run 3
=============================  ==============  ==============
setup slack, func, SS          +129 ps         +111 ps
hold slack, func, FF           +2.6 ps         +2.8 ps
lvs, drc                       fail, old GDS   pass, pass
bench, power, ir               error           pass
static drop, worst net         not run         0.65% of 1.8%
checks passed                  19              28
=============================  ==============  ==============

Recorded runs
-------------

The tile and then the top were signed off again on the same layouts, with the testbench of ``0eb5311``,
and their figures were written to ``runs/signoff.csv`` with ``--record``. Both give SIGNOFF PASS::

   SIGNOFF PASS xbar_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals,
     faults, record
   PASS  levels       (top) the tile's run says PASS on this GDS and RTL
   PASS  ir           2 of 2 items passed, 461 s
           note: static, with ideal supplies: VDD over its 54 pin shapes on M9; VSS over its 54 pin
           shapes on M9
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================  ===========  ===========
Figure                         Tile         Top
=============================  ===========  ===========
setup slack, func, SS          +71.9 ps     +111.2 ps
hold slack, FF                 +10.0 ps     +2.8 ps
placed cells                   19,307       31,192
cell area                      3,891 um2    3,721 um2
wire length                    173 mm       276 mm
power of the workload          5.88 mW      51.16 mW
static drop, worst net         0.19%        0.65%
=============================  ===========  ===========

The top's power counts each tile with the 5.875 mW of the tile's own run.

RTL freeze
~~~~~~~~~~

With both levels signed off on it, the RTL is frozen at commit ``9238c7d``, the last change to ``rtl/``
(a credit that meets a drain decision at the counter's maximum is kept, as the interface specification
states). From here an RTL change needs a reason from a report, a review or a failing test, and CI runs
the coverage check with the mutants.

Own checks
----------

``make checks`` on the routed netlists, SPEF and DEFs of both levels:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 3976 clk cycles
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING FAIL top-with-tiles: hold WNS -15.8 ps (func ff), TNS -13090.6 ps; setup WNS 99.3 ps
     (func ss); clk insertion 400 to 502 ps over 54214 registers, skew 102 ps at func ss
   POWER PASS top-with-tiles: full 54.50 mW, idle 2.41 mW (4.4%, limit 15%), load25 19.45 mW (35.7%,
     limit 40%) at SS 0.63 V 100 C
   PHYSICAL PASS both-levels: SLVT 1.2% of 185648 instances with 8 tiles (limit 25%)

The flat hold miss lies on the band's input-port registers, 573 from ``ig_req``, 25 from ``eg_credit`` and 3
from ``scan_in``. The port budgets count from the mean clock arrival, and in the flat view that mean is
taken over all 54,214 registers, most of them in the tiles, whose registers arrive 7 to 24 ps before the
band's at SS. The band's port registers then capture later than the reference that their 0 ps minimum
input delay counts from. Each level alone meets hold at its ports. The fix is the top's: either the
trunk delays the tiles' clock pins so that the tiles' registers arrive with the band's, or the band's
port paths get a hold margin of about 20 ps in the top's repair. Neither was run, and the item stands in
the pending list.

The power figures rest on activity from the simulator on the routed netlists of both levels, with every
tile counted eight times, and come from the timer's power report at SS with the extracted parasitics.
They leave out glitch power.

Known weaknesses
~~~~~~~~~~~~~~~~

These were found by reasoning and by the mutant runs, and no test covers them:

- A clock gate whose enable is stuck at 1 only clocks registers that load the values they hold, so no
  port shows it (top mutant 4, tile control mutants 100 and 106). Only the power check would.
- A status snapshot loaded on every APB edge rather than on its handshake gives fresher values that the
  interface specification allows, so no read shows it (top mutant 8).
- The bench bounds the crossing latencies with windows of 150 ns (a configuration word in use, a
  snapshot's age, ``core_ready`` after reset) rather than exact cycles, and accepts either the running
  nibble or 0 on ``eg_data`` at the fourth clock edge after ``rst_n`` falls.
- The power figures leave out glitch power, and the activity windows of the idle and 25% load runs
  cover under 2 us of simulated time each.

.. image:: pictures/core-band-clock.png
   :width: 400

.. image:: pictures/core-drop.png
   :width: 300

.. image:: pictures/tile-layout.png
   :width: 600
