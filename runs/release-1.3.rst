Release 1.3
===========

Release 1.3 is the 900 MHz core on a base with spare cells, with release 1.1's change made on that base
in the metal and via layers alone. The base is built from release 1.0's RTL and layout scripts with one
added spare stage, 72 clusters of 13 cells in each tile and 99 in the band, and the change takes 72 of
the band's spares in 15 clusters. No cell is added, removed, resized or moved. The spare plan is in the
specification, section Spare cells and metal-only changes, and the design work in the run records, Base
with spare cells and the metal-only change.

``make signoff`` ran at commit ``329c28a`` with an empty ``build/`` (``SIGNOFF_FLAGS=--record``, 8 layout
threads, 12 sign-off threads). It built both levels of release 1.0, the ECO of release 1.1, both levels
of the 1 GHz grade, and both levels of the base with spares with the metal top on it; signed off all
eight configurations; and ran the own checks on the four tops with their tiles and the equivalence of
the ECO's, the grade's and the metal top's routed netlists with the patched RTL. It took 3 hours 57 minutes.
``signoff run --release`` of ``xbar_tile_spares`` and ``xbar_core_metal`` then ran on the same build, each
in a folder of its own, the first alongside the sign-off of the base top and the second alongside the
metal top's own checks. The commits after ``329c28a`` change only the documents, the README and these
records, which no step of the build reads.

Sign-off
--------

::

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_tile_spares: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core_spares: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

No fault is configured and the kit has no antenna rule. ``signoff/pending`` is empty. As at every top
since release 1.0, the sign-off's ``rtl`` check notes that 5 of 14,251 compare points, the scheduler's
match counter, rest on 20,000 random cycles rather than a proof (run records, Release 1.1 ECO).

The recorded figures in ``runs/signoff.csv`` did not change for any of the eight configurations: the
five earlier configurations' figures equal release 1.2.1's build, and the three new ones equal the runs
of the run records, Base with spare cells and the metal-only change. Every figure of the eight reports
is equal to those runs but the sign-off's own ``rtl_simulation_s``, the time of the testbench's 12 runs in
Verilator, which moves with the machine's load (10.1 to 15.2 s in this build, each well under the 40 s of its ``seconds``
figure). The recorded run of ``xbar_core_spares`` reports 29 checks passed where its run in the run
records reported 30: that run went without ``--record`` once the row was written, and its ``record`` check
compared the figures with it. A recording run writes the figures and does not compare them. The release runs below judge ``record``.

Own checks
----------

The own checks of the release 1.0 top, the ECO's top and the 1 GHz grade's top, each with its tiles, gave
every line of release 1.2.1's build to the last digit (run records, Release 1.2.1), and the equivalence
checker proved the ECO's and the grade's routed tops equal to the patched RTL again. Those of the metal
top with the eight tiles that carry spares, from the patched testbench:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   SCAN PASS tile: 4 chains shifted, 1596 to 1597 flip-flops, 6385 of 6385 scan flip-flops; 72 spare flip-flops off the chains, listed in build/spares/metal/checks/scan/tile_spares.txt
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops; 675 spare flip-flops off the chains, listed in build/spares/metal/checks/scan/core_spares.txt
   FLAT TIMING PASS top-with-tiles: setup WNS 76.5 ps (func ss), TNS 0.0 ps; hold WNS 2.1 ps (func ff), TNS 0.0 ps; 6 runs; parasitics: top extracted, tiles extracted; clocks propagated; clk insertion 424 to 464 ps over 54214 registers, skew 39 ps at func ss; 8028 open spare outputs without parasitics
   POWER PASS top-with-tiles: full 54.82 mW, idle 2.74 mW (5.0%, limit 15%), load25 19.40 mW (35.4%, limit 40%), seed 1; over seeds 1 2 3: idle 5.0 to 5.0%, load25 35.4 to 36.0%; at SS 0.63 V 100 C; parasitics: top extracted, tiles extracted
   PHYSICAL PASS both-levels: SLVT 1.8% of 192291 instances with 8 tiles (limit 25%); tile (final): 20159 cells, SLVT 1.4%, utilization 63.6%, clk insertion 229 to 255 ps (mean 246) over 6385 registers, skew 26 ps; top (final): 31019 cells, SLVT 4.2%, utilization 77.8%, apb_clk insertion 96 to 99 ps (mean 98) over 239 registers, skew 3 ps, clk insertion 438 to 464 ps (mean 445) over 3134 registers, skew 26 ps
   IR MAP PASS xbar_tile: VDD 1.50 mV (0.24%), VSS 1.48 mV (0.24%) over 205904 nodes
   IR MAP PASS xbar_core: VDD 2.95 mV (0.47%), VSS 4.14 mV (0.66%) over 1124998 nodes
   DROP PASS check-drop-metal: VDD 4.09 mV (0.65%; top 3.18, tile 2.21, both worsts added 5.39), VSS 4.02 mV (0.64%; top 2.88, tile 2.17, both worsts added 5.05) at 68.53 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)

They equal the second run of the run records, Base with spare cells and the metal-only change, line for
line. The scan check lists the spare flip-flops of the tile and of the band by name, off the chains, and
shifts every chain with them left out. The four-state and power runs use the patched testbench, which
writes every enable before it measures.

The flow's own equivalence proved the routed metal top equal to the patched RTL, with the tiles compared
at their pins:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves; control_rule: off (glitches on clocks and resets are not looked for); boxes, compared at their pins alone: 8

Spare counts
------------

From the placed spare stage of this build (``make spares-reach``), equal to the counts that the
specification plans (section Spare cells and metal-only changes):

::

   design xbar_tile: 6385 registers, 72 clusters (72 whole), 936 spare cells, 0 used
   SPARES PASS worst register 9.366 um from a whole cluster, limit 10.0 um
   design xbar_core: 3373 registers, 99 clusters (99 whole), 1287 spare cells, 0 used
   changed: 49 registers, 2 side nets, driver reach 102.2 to 142.8 um
   SPARES PASS worst register 9.696 um from a whole cluster, limit 10.0 um, every need within reach

On the routed metal top, with 72 spares used, the worst register lies 9.585 um from a whole cluster.
Within the slew reach of every driver that needs them lie 136 AND2, 68 OR2 and 95 BUFx4 of the band (and
136 each of NAND2, NOR2 and INV), against needs of 64, 2 and 6, which leave more than a quarter of each
class free.

=============  ========  ===========  ==============  ===========================
Level          Clusters  Spare cells  Spares, share   Cells serving the function
                                      of instances
=============  ========  ===========  ==============  ===========================
tile           72        936          4.6%            19,223
top (band)     99        1,287        4.1%            29,732
block          675       8,775        4.6%            183,516
=============  ========  ===========  ==============  ===========================

Each cluster holds 2 NAND2x1, 2 NOR2x1, 2 INVx1, 2 AND2x2, one each of OR2x2, AOI22x1, BUFx4 and SDFHx1,
and its own TIELOx1, all LVT.

Spares used
-----------

The mapping of this build is byte for byte that of the run records, Base with spare cells and the
metal-only change, where each of the 72 spares is listed with its class, cluster and wire:

::

   registers patched: 49
   spares used: 29 and2, 4 buf, 19 inv, 19 nand2, 1 or2
   clusters touched: 15
   nets rerouted: 138 (49 old data nets, 72 new nets, 2 side nets, 15 tie nets)
   longest wire through a spare: 57.95 um (spare_97_nand2_1 for u_apb.in_enable[5]$_SDFFE_PP1P_)

The band keeps 1,215 of its 1,287 spares for later fixes, the tiles all of theirs.

Metal top
---------

The metal top's ``frozen`` check against the routed base top passed on ports, pins, pin order, outline,
clock tree and base layers, and its goals on cells added, removed, resized and moved (0 each) and on the
nets routed again (138, at most 138). Every timing goal held:

=====================  ===========  ===========  ============
Figure                 Base top     Metal top    Goal
=====================  ===========  ===========  ============
setup, func, SS        +86.875 ps   +86.875 ps   +85.8 ps
setup, func, TT        +369.916 ps  +369.866 ps  +368.9 ps
setup, func, FF        +408.864 ps  +408.828 ps  +407.8 ps
setup, shift, SS       +4,770.1 ps  +4,768.3 ps  +4,757.4 ps
setup, shift, TT       +4,838.0 ps  +4,838.9 ps  +4,825.2 ps
setup, shift, FF       +4,878.2 ps  +4,877.9 ps  +4,865.4 ps
hold, SS               +22.967 ps   +22.967 ps   +21.9 ps
hold, TT               +13.710 ps   +12.690 ps   +1.4 ps
hold, FF               +5.657 ps    +5.657 ps    +4.6 ps
=====================  ===========  ===========  ============

The goals are those of the specification: 1 ps below the base top's recorded figure, and for the APB
block's paths, which the change lengthens, the base's slack less a detour delay of 12.7 ps.

Hand-off views
--------------

The views of release 1.3 are the tile's in ``build/spares/tile/handoff/`` and the metal top's in
``build/spares/metal/handoff/``: GDS, LEF, Liberty at SS, TT and FF (each corner written in a session of
its own), netlist, SPEF and the constraints of both modes. Every file equals the build of the run
records, Base with spare cells and the metal-only change, byte for byte, but the metal top's merged GDS,
whose library and structure records differ only in their dates (11,727,931 records compared, the
library header and 227 structure headers differ). ``make spares-changes`` compares them with release
1.1's:

::

   =======================  ========================================================================================================================================================================================================
   View                     Against release 1.1
   =======================  ========================================================================================================================================================================================================
   ``xbar_tile.gds``        differs, 41199560 and 41657504 bytes
   ``xbar_tile.lef``        equal
   ``xbar_tile_ss.lib``     419 of 492 pins differ, by at most 516 in the library's units (first clk, clk_en, drain_start[0]), and the tables of 73 pins changed in size (first out_data[0], out_data[10], out_data[11])
   ``xbar_tile_tt.lib``     396 of 492 pins differ, by at most 599 in the library's units (first clk, clk_en, drain_start[0]), and the tables of 96 pins changed in size (first out_data[0], out_data[10], out_data[11])
   ``xbar_tile_ff.lib``     398 of 492 pins differ, by at most 691 in the library's units (first clk, clk_en, drain_start[0]), and the tables of 94 pins changed in size (first out_data[0], out_data[10], out_data[11])
   ``xbar_tile.v``          1058 instances added (144 AND2x2_ASAP7_75t_L, 144 INVx1_ASAP7_75t_L, 144 NAND2x1_ASAP7_75t_L, 144 NOR2x1_ASAP7_75t_L, 93 BUFx4_ASAP7_75t_L and 389 of 19 other cells), 206 removed, 1529 of another cell
   ``xbar_tile.spef``       19687 nets against 19699: 2 new, 14 gone, 19685 of another total capacitance (names of the parasitics' own index, so a changed name map moves them all)
   ``xbar_tile.func.sdc``   equal
   ``xbar_tile.shift.sdc``  equal
   =======================  ========================================================================================================================================================================================================

   =======================  ===================================================================================================================================================================================================================
   View                     Against release 1.1
   =======================  ===================================================================================================================================================================================================================
   ``xbar_core.gds``        differs, 117021070 and 117919686 bytes
   ``xbar_core.lef``        equal
   ``xbar_core_ss.lib``     3023 of 3263 pins differ, by at most 3.09e+03 in the library's units (first apb_clk, apb_paddr[0], apb_paddr[10]), and the tables of 240 pins changed in size (first apb_prdata[0], apb_prdata[10], apb_prdata[11])
   ``xbar_core_tt.lib``     2957 of 3263 pins differ, by at most 2.56e+03 in the library's units (first apb_clk, apb_paddr[0], apb_paddr[10]), and the tables of 306 pins changed in size (first apb_prdata[11], apb_prdata[2], apb_prdata[3])
   ``xbar_core_ff.lib``     3104 of 3263 pins differ, by at most 2.82e+03 in the library's units (first apb_clk, apb_paddr[0], apb_paddr[10]), and the tables of 159 pins changed in size (first apb_prdata[0], apb_prdata[10], apb_prdata[12])
   ``xbar_core.v``          3424 instances added (706 BUFx2_ASAP7_75t_R, 377 BUFx3_ASAP7_75t_R, 320 BUFx6f_ASAP7_75t_R, 249 BUFx5_ASAP7_75t_R, 198 AND2x2_ASAP7_75t_L and 1574 of 27 other cells), 1870 removed, 6102 of another cell
   ``xbar_core.spef``       33101 nets against 32663: 438 new, 0 gone, 32563 of another total capacitance (names of the parasitics' own index, so a changed name map moves them all)
   ``xbar_core.func.sdc``   6519 lines differ of 10054
   ``xbar_core.shift.sdc``  6519 lines differ of 10054
   =======================  ===================================================================================================================================================================================================================

Both LEF files equal release 1.1's, so the pins, their order and the outlines of the tile and the top are
release 1.1's, and so are the tile's constraints. The other views differ, as those of a new layout do;
the run records, Base with spare cells and the metal-only change, give the reasons.

Against release 1.1
-------------------

The figures of the tile with spares and of the metal top that moved against release 1.1's, and why, are
those of the run records, Base with spare cells and the metal-only change, section Against release 1.1,
since this build reproduced them. In short: the fixed clusters made the placer, the repairs and the
clock tree build the base's layout again around them, so setup (+75.5 against +71.9 ps in the tile,
+86.9 against +83.7 ps at the top), hold (+9.3 against +10.0 ps, +5.7 against +3.9 ps), SLVT share
(4.2 against 4.7% at the top) and flat hold at FF (+2.1 against +7.1 ps) follow that layout; the spares
add 936 cells a tile and 1,287 at the top, 915.3 um2 of cells in the block and 0.085 mW of leakage at
SS; and the change adds 1,472 um of wire. Full load rises from 54.60 to 54.82 mW, idle from 4.5% to
5.0% of it, and the drop at 1.25 times full load from 0.58% to 0.65% (VDD) and 0.64% (VSS).

The spare and change pictures that this build drew equal those of the first build byte for byte, so the
committed pictures of the run records, Base with spare cells and the metal-only change, stand.

Release runs
------------

``signoff run --release`` ran on this build for the two configurations that release 1.3 hands off, each
in a folder of its own, with nothing open and the ``record`` check holding the recorded figures:

::

   SIGNOFF PASS xbar_tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core_metal: 31 passed; not applicable: antenna, rebuilt, faults

Not run
-------

- The metal top's timing views were not held to flat timing, as release 1.0's are. Their differences from
  release 1.1's are listed above instead, as for release 1.1's ECO.
- Of the own checks' failing cases only the spare mapping's ran on this build (``make spares`` runs it,
  and it failed as it must). ``make check`` and ``make sim`` were not run on this build; CI runs ``make
  check``, the other failing cases among them.
- No ``--release`` run was repeated for the five earlier configurations, whose release runs of release
  1.2.1 stand and whose figures this build reproduced.

Open weaknesses
---------------

- The four top and two tile mutant survivors of release 1.0 (top 4, 98, 103, 111; tile 100, 106) stand
  as listed misses in every configuration. Five are clock gate mutants that the own clock gate check
  catches, and 98 is analysed in the testbench gaps record.
- The clock gate check covers ``func`` mode only and skips 3 cycles after ``rst_n`` falls.
- The power figures leave out glitch power, and the sign-off's DRC ran on a sample of windows.
- The metal top's flat hold margin at FF is 2.1 ps, against 7.1 ps on release 1.1's top. It passes; the
  sign-off holds the same path by 5.7 ps at the top alone.
- A change at ``clk`` of release 1.1's size is not promised by the spare plan: only one whole cluster
  lies within 10 um of each register.
