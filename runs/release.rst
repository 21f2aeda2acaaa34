Release 1.0
===========

Release 1.0 is commit ``57e2786``. ``make signoff`` ran on a fresh clone with an empty ``build/`` at
that commit (``SIGNOFF_FLAGS=--record``, 8 layout threads), and ``signoff run --release`` then ran at
both levels on the same build. Every verdict was SIGNOFF PASS and every own check passed, with an empty
pending list. An earlier clean build and release run at ``3844f98``, before the testbench gaps were
closed (run records, Testbench gaps closed), had given the same verdicts and the same layout figures.

Views of the tiles with scan_en
-------------------------------

The clean build at ``36a3dac`` left one own check failing. The top's timing view read hold at
``scan_en`` 40.2 ps better at SS and 14.6 ps better at FF than flat timing of the top with its tiles,
against a tolerance of 8 ps, because the tiles' views were written with ``scan_en`` held low by the
functional mode's case analysis and so carried no arcs from it. The top's view thus missed the
enable's loads inside the tiles.

The tiles' views are now written without that case analysis, as the top's already were. The new slow
and fast views of the tile differ from the old ones only in the arcs of ``scan_en`` and in the clock pin's
tables, by under 3 fs. The top's layout takes the tile's views with both modes' case analysis on
``scan_en``, so its timing did not move, and every sign-off figure of both levels came out equal to the
build at ``36a3dac``. The comparison now passes, and it runs with the other own checks:

::

   scan       scan_en             -468.3    -0.1  -233.8   +0.0   -230.5    -0.1  -175.8   +0.0
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing

==========================  ====================  ====================
Figure                      Build ``36a3dac``     Build ``3844f98``
==========================  ====================  ====================
view less flat, hold SS     +40.2 ps (scan_en)    +1.2 ps (scan_in[31])
view less flat, hold FF     +14.6 ps (scan_en)    +1.1 ps (scan_in[31])
views check                 fail                  pass
pending list                one own row           empty
==========================  ====================  ====================

Sign-off
--------

::

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The first two lines are the recorded runs of ``make signoff``, the last two the release runs, whose
``record`` check found every main figure within 2% of ``runs/signoff.csv``. No fault is configured, so
``faults`` had nothing to judge, and the kit has no antenna rule.

=======================================  ==============  ==============
Figure                                   Tile            Top
=======================================  ==============  ==============
setup slack, func, SS                    +71.9 ps        +83.7 ps
hold slack, func, FF                     +10.0 ps        +3.9 ps
setup slack, shift, SS                   +6,687 ps       +4,767 ps
clock skew, port skew                    20.9, 10.3 ps   26.5, 14.2 ps
placed cells                             19,307          29,415
die area                                 6,802 um2       75,286 um2
DRC violations, LVS                      0, pass         0, pass
static drop, sign-off's activity         0.19%           0.65%
mutants caught, all and control          100%, 90%       97%, 85%
link rate, cut-through, grant delay      100%, 4, 7      100%, 4, 7
=======================================  ==============  ==============

The mutant runs of the release left these survivors, none of which a port shows:

::

   survivor 100 (control): rtl/xbar_tile.sv:48: rst_q stuck at 1 in 'in_enable[i] | rst_q', in the logic of g_link[2].u_link_gate.enable
   survivor 106 (control): rtl/xbar_tile_row.sv:40: g_row[4].u_row.sel_valid stuck at 1 in 'sel_valid | xbar_valid_q', in the logic of g_row[4].u_row.u_row_gate.enable
   survivor 4 (all): rtl/clock_gate.sv:8: u_tile[7].u_slice.g_row[23].u_row.u_row_gate.enable stuck at 1 at pin ENA of u_tile[7].u_slice.g_row[23].u_row.u_row_gate.u_icg
   survivor 98 (control): rtl/xbar_tile_row.sv:124: bit 3 of the value after 'nibble_count <= '0;' inverted, in the logic of u_tile[5].u_slice.g_row[11].u_row.nibble_count
   survivor 103 (control): rtl/xbar_scheduler.sv:76: '|credit_pulse' stuck at 1, in the logic of u_scheduler.state_enable
   survivor 111 (control): rtl/xbar_tile_row.sv:75: u_tile[5].u_slice.rst_q stuck at 0 in '(xbar_valid_q && write_pointer == POINTER_BITS'(e)) | rst', in the logic of u_tile[5].u_slice.g_row[2].u_row.g_entry[1].u_entry_gate.enable

Top mutant 8, the status snapshot loaded on every APB edge, is now caught by the testbench's exact
snapshot timing. The five gate survivors (4, 100, 103, 106, 111) change only which edges a clock gate
passes, which no port shows and the sign-off's testbench may not look for inside the design. The
project's own clock gate check (``make sim-clock-gates``) fails on each of them, applied by hand to a copy
of the RTL, as the record Testbench gaps closed gives. Survivor 98 is no gate, and that record gives
why no port shows it.

Own checks
----------

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 3949 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 3949 clk cycles in runs workload, resets
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING PASS top-with-tiles: setup WNS 74.4 ps (func ss), TNS 0.0 ps; hold WNS 7.1 ps (func ff), TNS 0.0 ps; 6 runs
   POWER PASS top-with-tiles: full 54.59 mW, idle 2.43 mW (4.5%, limit 15%), load25 19.39 mW (35.5%, limit 40%), seed 1; over seeds 1 2 3: idle 4.5 to 4.5%, load25 35.5 to 36.0%
   PHYSICAL PASS both-levels: SLVT 1.3% of 183871 instances with 8 tiles (limit 25%)
   IR MAP PASS xbar_core: VDD 2.93 mV (0.47%), VSS 4.11 mV (0.65%) over 1130954 nodes
   DROP PASS check-drop: VDD 3.65 mV (0.58%), VSS 3.68 mV (0.58%) at 68.24 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing
   VIEWS PASS build/core/abstract/xbar_core.lef: 3263 signal pins on M4, 36 bumps, 127.44 by 590.76 um

Repeat on a new machine
-----------------------

``make signoff`` ran again from an empty ``build/`` at commit ``1c89dac``, whose design files are those
of ``57e2786``, on a newly installed machine with the same tool versions and a later revision of the
sign-off command (8 layout threads, not recorded). Both verdicts were SIGNOFF PASS, the ``record`` check
found every main figure within 2% of ``runs/signoff.csv``, and every own check passed with the figures
above, to the last digit given:

::

   SIGNOFF PASS xbar_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FLAT TIMING PASS top-with-tiles: setup WNS 74.4 ps (func ss), TNS 0.0 ps; hold WNS 7.1 ps (func ff), TNS 0.0 ps; 6 runs
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing

The tiles' and the top's timing views are written one corner a session, from the routed layout with only
that corner's libraries loaded, so the fast views carry the fast clock-to-output; the views comparison
above holds them against flat timing at SS and FF.

Open weaknesses
---------------

- The six mutant survivors above stand as listed misses of the sign-off's testbench. Five are caught only
  by the own clock gate check, which covers the functional mode with ``scan_en`` low.
- The power figures leave out glitch power.
- The sign-off's DRC ran on a sample of windows (36 of 72 in the tile, 156 of 780 at the top).

.. image:: pictures/core-layout.png
   :width: 300

.. image:: pictures/tile-layout.png
   :width: 400
