Testbench gaps closed
=====================

The first pass left three weaknesses in the testbench, each with a surviving mutant: clock gates whose
enable is stuck at 1 (top mutant 4, tile control mutants 100 and 106), the status snapshot loaded at
every ``apb_clk`` edge (top mutant 8), and crossing latencies that the bench held only to windows of
150 ns, with either the running nibble or 0 accepted on ``eg_data`` at the fourth ``clk`` edge after
``rst_n`` falls. The RTL was not changed.

Specification
-------------

The interface specification now gives every crossing in edges of each clock: the edge at which a
configuration word leaves the APB side, the third ``clk`` edge at which the core's copy takes it, and
``core_ready`` one cycle later. It also gives the edges at which the core captures a status snapshot
and the APB side loads it, which capture a read returns, and the value of ``eg_data`` at the third and
fourth edges of a core reset. The plan's section on clock gating gains the edges that each gate passes,
counted from grant pulses, drain decisions and occupancy, which all follow from the ports.

Bench and model
---------------

The bench counts the rising edges of both clocks and predicts each crossing exactly. Only edges of the
two clocks that fall within 0.5 ps of each other leave a choice of two edges. The model takes the
configuration words in the cycles that this gives, requires ``core_ready`` in exactly one cycle, and
compares ``eg_data`` at every edge of a core reset with no value allowed besides the specified one. A
snapshot read must return the last load before its access phase.

Clock gates are not visible at the ports and the sign-off's bench may not look inside the design. The
project's own runs (``make sim-clock-gates``) therefore bind a probe to the kit's gate cell and hold every
one of the 5,768 tile gates and 16 band gates to the plan's rules at every edge. A tile gate that passes
an edge it should block fails, as does a band gate or root gate that passes or blocks the wrong edge. A
tile gate must also pass every edge of its tile's reset. ``make sim-clock-gates-bad`` runs the check on a
copy of the RTL whose root gates never close (``tests/cases/root_gate_open.sed``) and requires it to
fail on the root gate. Both are part of ``make check``.

Results
-------

``signoff run --only lock,design,bench,coverage,mutants -j 6`` passed at both levels:

::

   PASS  mutants      2 of 2 items passed, 746 s         (xbar_core)
   PASS  mutants      2 of 2 items passed, 173 s         (xbar_tile)
   figures: bench_link_rate_pct=100 bench_grant_delay_cycles=7 bench_cut_through_cycles=4

=====  ===========  ================================================  ==========================================
Level  Mutant       Change                                            Why no port shows it
=====  ===========  ================================================  ==========================================
top    4, all       enable of the row gate of tile 7, output 23,      the extra edges load zeros into an idle
                    stuck at 1                                        crossbar register and leave the rest still
top    98, control  bit 3 of the next nibble count inverted in        the count still reaches 15 at the 16th
                    tile 5, output 11                                 nibble and bit 0 is unchanged, so the
                                                                      cell is read as before
top    103,         credit term of the scheduler's state gate         the extra edges only advance the nibble
       control      stuck at 1                                        count of idle outputs, which a drain
                                                                      start clears
top    111,         reset term of the gate of entry 1 of tile 5,      buffer entries have no reset and are
       control      output 2, stuck at 0                              written before they are read
tile   100,         reset term of the gate of input link 2 stuck at   the extra edges load input bytes that no
       control      1                                                 select takes
tile   106,         select term of the row gate of output 4 stuck     as top mutant 4
       control      at 1
=====  ===========  ================================================  ==========================================

Top mutant 8 is now caught by the ``random`` run. At the top the bench caught 29 of 30 mutants of the
general draw and 17 of 20 of the control draw, after three proved equivalent were redrawn. In the tile
it caught 30 of 30 and 18 of 20.

The own clock gate check fails on each of the five gate survivors, applied by hand to a copy of the RTL
and run through ``idle_single`` and ``resets`` in the four-state simulator. Mutant 111 fails on the edges
of the tile's reset, the others on the first edge that their gate passes outside its rule. Mutant 98 is
no gate, and no test can tell it from the design.

The port checks were also tried on copies of the RTL with one fault each. A snapshot gate that is always
open fails the ``apb``, ``resets`` and ``random`` runs on the snapshot read. A configuration copy that
loads at every edge fails every run on the cycle of ``core_ready``. Tiles that take the band's reset one
edge early fail five runs on ``eg_data`` at the fourth edge.

``make sim`` and ``make sim-clock-gates`` pass every run in Verilator and in the four-state simulator.
The 12 runs take about 35 s together in Verilator, against the sign-off's limit of 40 s.

Open
----

The gate check covers the function mode with ``scan_en`` low. In the three cycles after ``rst_n`` falls,
before the tiles' reset starts, the tile gates are not checked, and during that reset they are only
required to pass every edge. The power figures still leave out glitch power.
