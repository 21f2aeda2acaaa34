Release 1.1
===========

Release 1.1 is commit ``f380f8e``. ``make signoff`` ran at that commit with an empty ``build/``
(``SIGNOFF_FLAGS=--record``, 8 layout threads). It built both levels of release 1.0 from the unchanged
RTL and scripts, then the ECO of release 1.1 on the routed top, signed off the tile, the release 1.0 top
and the ECO's top, and ran the own checks on both tops and the equivalence of the ECO's netlist with the
patched RTL. ``signoff run --release`` of the ECO's configuration then ran on the same build, after the
recorded figures were committed. The whole ``make signoff`` took 84 minutes. The ECO itself is recorded
in the run records, Release 1.1 ECO.

Sign-off
--------

::

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 31 passed; not applicable: antenna, rebuilt, faults

The first three lines are the recorded runs of ``make signoff``, the last the release run of the ECO's
configuration, whose ``record`` check held its main figures to ``runs/signoff.csv``. The tile's and the
release 1.0 top's recorded figures came out equal to those of release 1.0, so their rows did not change.
No fault is configured and the kit has no antenna rule.

The mutant run of the ECO's configuration, on the patched RTL with the patched testbench, drew the same
mutants as release 1.0's top and left the same four survivors (4, 98, 103 and 111), which the record
Release 1.0 explains. The draw holds no point of the changed logic, which the hand-made mutants of the
run records, Release 1.1 ECO, cover instead.

Own checks
----------

The release 1.0 top's checks gave exactly the figures of release 1.0 (run records, Release 1.0). Those of
the ECO's top:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING PASS top-with-tiles: setup WNS 74.4 ps (func ss), TNS 0.0 ps; hold WNS 7.1 ps (func ff), TNS 0.0 ps; 6 runs
   POWER PASS top-with-tiles: full 54.60 mW, idle 2.43 mW (4.5%, limit 15%), load25 19.35 mW (35.4%, limit 40%), seed 1; over seeds 1 2 3: idle 4.5 to 4.5%, load25 35.4 to 36.0%
   PHYSICAL PASS both-levels: SLVT 1.3% of 183921 instances with 8 tiles (limit 25%)
   IR MAP PASS xbar_core: VDD 2.93 mV (0.47%), VSS 4.11 mV (0.65%) over 1130776 nodes
   DROP PASS check-drop-eco: VDD 3.65 mV (0.58%), VSS 3.68 mV (0.58%) at 68.25 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)

The four-state and power runs use the patched testbench, which writes every enable before it measures,
so the power figures keep release 1.0's definitions. The top's timing views of release 1.1 were not held
to flat timing as those of release 1.0 are: their differences from release 1.0's views are listed instead
(``build/eco/reports/handoff_changes.rst``):

::

   xbar_core.lef          equal
   xbar_core_ss.lib       93 of 3263 pins differ, by at most 3.16 in the library's units (first apb_clk, apb_paddr[10], apb_paddr[11])
   xbar_core_ff.lib       93 of 3263 pins differ, by at most 1.63 in the library's units (first apb_clk, apb_paddr[10], apb_paddr[11])
   xbar_core.v            50 instances added (48 AND2x2_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_R, 1 OR2x2_ASAP7_75t_R), 0 removed, 0 of another cell
   xbar_core.func.sdc     182 lines differ of 10054

The SDC lines are the APB port budgets, whose reference register, the one nearest the mean clock arrival
of the APB clock, is another flip-flop of the same tree in the ECO's layout.

Open weaknesses
---------------

- The four top and two tile mutant survivors of release 1.0 stand as listed misses.
- The ECO's timing views are compared with release 1.0's views and not with flat timing.
- The testbench's check that an APB reset disables every link from the first frame after the reset word
  rests on the reference model alone, and in the second round of the core reset test the bench accepts
  either the old or the new written value where the model fixes which.
- The Verilator build of the testbench runs about 36 s of its 40 s.
- The power figures leave out glitch power, and the sign-off's DRC ran on a sample of windows.
