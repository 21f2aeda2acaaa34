Release 1.2
===========

Release 1.2 is commit ``4eb1512``. ``make signoff`` ran at that commit with an empty ``build/``
(``SIGNOFF_FLAGS=--record``, 8 layout threads, 12 sign-off threads). It built both levels of release 1.0,
the ECO of release 1.1 and both levels of the 1 GHz grade, signed off all five configurations, and ran
the own checks on the three tops and the equivalence of the ECO's and the grade's routed tops with the
patched RTL. It took 2 hours 22 minutes. ``signoff run --release`` of both grade configurations then ran
on the same build. The grade's closure is recorded in the run records, 1 GHz grade.

Sign-off
--------

::

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN xbar_tile_1ghz (not signed off): 26 passed; open: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN xbar_core_1ghz (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

The figures of release 1.0's tile and top and of the ECO's top came out equal to those that
``runs/signoff.csv`` held, so their rows did not change. The grade's rows are new.

The grade's tile passed every check but one item of the gate simulation:

::

   FAIL  gatesim      22 of 24 items passed
         fail synth/test=idle_single: fails from seed3: ... bench: cycle 1212: no match made in the third iteration
         fail final/test=idle_single: fails from seed3: ... bench: cycle 1212: no match made in the third iteration

The testbench's ``idle_single`` run ends with a coverage condition: some frame must have made a match in
the third iteration. Its dense phase draws its requests from ``$urandom``, and the gate simulation's third
start reseeds it. With that seed and the grade's period the draws never need a third iteration. The
testbench built from the RTL fails the same way with the same seed at 1.000 ns and passes with it at
1.111 ns, and seeds 1 and 2 pass at 1.000 ns, so the layout is not the cause. The top's gate simulation
of the same testbench passes all 24 items, since its netlist draws another random sequence. The grade
changes no testbench, so the item stands in ``signoff/pending``. The grade's top inherits it through
``levels``, which reads the tile's own verdict:

::

   OPEN  levels       xbar_tile: build/signoff/xbar_tile_1ghz/report.json says OPEN (listed at the block's level)
   PASS  frozen       ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes

Everything else of the grade's top passed: setup +42.9 ps at SS in ``func`` and hold +4.1 ps at FF
(``ig_data[204]`` into a tile's ``in_data``), port skew 27 ps at most against 50, clock slew 31 ps at TT,
drop 0.53% and 0.74% at full load against 1.8%, coverage 100% of lines and branches, mutants 97% and 85%
with the survivors of release 1.1, DRC with no violation, and the frozen ports, pins, pin order and outline
of release 1.0's routed top.

``signoff run --release`` of the grade's configurations, where nothing may be open, failed on that item
alone. In the top's run the ``record`` check held all 21 of its figures to the recorded ones:

::

   SIGNOFF FAIL xbar_tile_1ghz (not signed off): 27 passed; failed: gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL xbar_core_1ghz (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

Own checks
----------

The checks of release 1.0's top and of the ECO's top gave the figures of release 1.1 to the last digit.
Those of the grade's top with its tiles:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 4596 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4596 clk cycles in runs workload, resets
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING PASS top-with-tiles: setup WNS 32.9 ps (func ss), TNS 0.0 ps; hold WNS 7.5 ps (func ff), TNS 0.0 ps; 6 runs
   POWER PASS top-with-tiles: full 62.39 mW, idle 2.95 mW (4.7%, limit 15%), load25 22.36 mW (35.8%, limit 40%), seed 1; over seeds 1 2 3: idle 4.7 to 4.7%, load25 35.8 to 36.3%
   PHYSICAL PASS both-levels: SLVT 2.2% of 187029 instances with 8 tiles (limit 25%)
   IR MAP PASS xbar_core: VDD 3.33 mV (0.53%), VSS 4.67 mV (0.74%) over 1129398 nodes
   DROP PASS check-drop-1ghz: VDD 4.47 mV (0.71%), VSS 4.43 mV (0.70%) at 77.99 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing
   VIEWS PASS build/1ghz/core/abstract/xbar_core.lef: 3263 signal pins on M4, 36 bumps, 127.44 by 590.76 um

The flat timing holds +252.7 ps of setup at TT and +23.4 and +12.2 ps of hold at SS and TT. The flow's
equivalence checker proved the grade's routed top equal to the patched RTL, with the tiles compared at
their pins:

::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes,
   compared at their pins alone: 8

Hand-off views
--------------

The grade's views are in ``build/1ghz/tile/handoff/`` and ``build/1ghz/core/handoff/`` as
``xbar_tile_1ghz.*`` and ``xbar_core_1ghz.*``. ``make grade-changes`` lists their differences from
release 1.1's (``build/1ghz/core/reports/handoff_changes.rst`` and the tile's beside it). The LEFs of
both levels are equal to release 1.1's, since the tile's pins are copied and the top's pins face them.
The other views differ, because both levels were laid out again:

::

   xbar_core.lef     equal
   xbar_core_ss.lib  2735 of 3263 pins differ, by at most 3.22e+03 in the library's units
   xbar_core.v       3020 instances added (964 BUFx2_ASAP7_75t_R, 353 BUFx3_ASAP7_75t_R, ...), 2552 removed
   xbar_tile.lef     equal

Open weaknesses
---------------

- The grade's tile gate simulation miss above, and with it the grade's top through ``levels``.
- The four top and two tile mutant survivors of release 1.0 stand as listed misses in both grades.
- The power figures leave out glitch power, and the sign-off's DRC ran on a sample of windows.
