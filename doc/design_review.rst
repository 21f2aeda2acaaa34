Pakokku-XBAR design review
==========================

The plan of Pakokku-XBAR, a 24-link cell switch of eight bit-sliced tiles with a three-iteration iSLIP
matcher and a select broadcast in a central band, was reviewed before design work by working concrete
cases through it. Each fault below was shown with its failing case and is fixed in the specification.
Rows 1 to 9 come from the first review and rows 10 to 13 from a second one. Release 1.1, whose link
enables reset to 0 and which is made as an ECO on the routed top of release 1.0, was reviewed in the same
way against the plan's section on that release, by one reviewer who worked cases through the change, and
gave rows 14 to 18. The runs are the testbench's, named by their ``+test=`` plusarg, and those of rows 14
to 18 are runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 42 9 30 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Grants reached the pins in cycle 8, the cycle in which the next bitmap was sampled, so an ingress
       with one cell could request only every second frame. Behind an output saturated by two backlogged
       inputs its eligibility alternated in a fixed phase, and the single cell was refused for ever.
     - serious
     - Grants at the pins in cycle 7. Each bitmap leaves out the cells just granted, and every frame
       stands alone.
     - ``fairness``, with a bound on the single cell's wait
   * - 2
     - The matcher's gate closed when no request was present, but the request registers sat under it, so
       the first request after idle was never seen. The grant registers sat under it too, so a grant was
       repeated in the next empty frame and the tiles wrote 8 unreserved beats.
     - serious
     - Request registers clocked in every sampling cycle, arbiter stages gated by the registered OR of the
       requests, grant and select registers reloaded every frame with zeros.
     - ``idle_single`` (idle to one request, one grant then an empty frame)
   * - 3
     - The tile clock enable followed only held or draining cells, so after a match it could fall in
       cycles 8 to 14, before beat 0 arrived. The cell's first beats were lost in every tile while
       ``eg_valid`` still rose.
     - moderate
     - Enable held while any occupancy, reserved beats included, is above zero.
     - ``idle_single`` (isolated cells, data checked in every slice)
   * - 4
     - Gates below the root and the matcher's gates stayed closed during reset, so pointers and grant
       registers behind them kept stale or unknown values. After a core reset in mid-traffic a buffer's
       write pointer kept 13 while its read pointer returned to 0.
     - serious
     - Every gate's enable includes its domain's reset, and the minimum reset length counts the gates.
     - ``resets`` and ``reset_drain``, and the four-state simulation after reset
   * - 5
     - The configuration crossing restarted idle on a reset of either side. After a core reset alone the
       core's copy of the output enables returned to its reset value while the register kept the written
       one, and a write made before the core left reset never crossed.
     - serious
     - The APB side sends the whole word after every write and on leaving reset. The core keeps every link
       disabled until the first word after its own reset, and ``core_ready`` rises only then.
     - ``resets`` and ``reset_crossing``, with each reset alone and both, and writes before, during and after
   * - 6
     - A core reset during a cell's 16 cycles cut the cell short, and the egress contract had no rule for
       the partial cell or its slot.
     - moderate
     - ``core_ready`` falling aborts the cell. The egress discards it, counts its slot as free and
       announces it again.
     - ``reset_drain``, with the reset in each cycle of a drain
   * - 7
     - A count of flip-flops, gates and multiplexers gave a tile of 17,000 to 20,000 instances and a band
       of 19,000 to 24,000, and the depth parameter moved a tile by only 1,700. The block could not reach
       about 241,000 without padding.
     - serious
     - Count at the first synthesis, set ``BUFFER_BEATS`` nearest the planned tile, and correct the
       planned sizes with a count by unit. No padding and no cut function.
     - first synthesis, and the specification's size table
   * - 8
     - With only a root gate per tile and flat gates below it, about 980 clock sinks per tile and their
       tree ran every cycle at 25% load, since all 24 outputs are idle together in 0.1% of cycles. The
       estimate put 25% load at 53% of full-load power, against 40%.
     - serious
     - Hierarchical gating, one gate per output row over its entry gates, crossbar register and output
       stage, and one gate per input link enabled by ``in_enable``.
     - ``idle``, ``load25`` and ``workload`` power on the routed netlists (own power check)
   * - 9
     - The top's drop figure is its worst node, the band's cell rails included, so spending its whole 1.8%
       between bump and tile pin left nothing for the band's lower grid.
     - moderate
     - The top's 1.8% is spent as 1.2% from bump to M7 and 0.6% in the band's lower grid.
     - sign-off drop at both levels and the full-load drop map
   * - 10
     - Two inputs backlogged for one output at a depth of 26. The output regained 8 free beats in a cycle
       after iteration 1 and was matched in iteration 2 in every frame, so its grant pointer never moved
       and one input got every cell.
     - serious
     - Eligibility and enables sampled in cycle 0 and held for all three iterations.
     - ``fairness``, whose two backlogged inputs must alternate
   * - 11
     - After a frame without requests, the registered OR of the requests opened the arbiter gate in cycle
       2, after the grants of iteration 1 were due. The matcher ran two iterations and no pointer moved.
     - serious
     - The grant stage of iteration 1 is clocked in cycle 1 of every frame, and the later stages are gated
       by the registered OR.
     - ``idle_single`` (idle to one request, first-iteration accepts required)
   * - 12
     - No maximum credit count was agreed. A 4-bit counter and an egress with 16 slots wrap to 0 before
       the first cell, and the link never sends.
     - serious
     - At most 31 slots per link, a 5-bit counter, and a pulse beyond the maximum dropped and flagged in
       ``CREDIT_OVERFLOW``.
     - ``credits``, to the maximum and beyond, and a credit meeting a drain on every output
   * - 13
     - A grant held for the frame reads as eight grants to an ingress that takes each cycle with
       ``ig_grant_valid`` high as one, while the core has reserved space and selects for one cell.
     - serious
     - ``ig_grant_valid`` is a one-cycle pulse in cycle 7, and ``ig_grant_port`` holds for 8 cycles.
     - the grant pulse assertion in every run
   * - 14
     - The change was first stated as leaving every link disabled after either reset. The enables reset
       only with the APB block, so after a core reset alone the APB side sends the written word again and
       ``core_ready`` rises with every written link enabled.
     - serious
     - The outcome is stated for each reset. An APB reset, alone or with the core, clears both enables,
       and the core's copy disables every link from the first cycle 0 in which it holds the word of reset
       values. A core reset alone restores the written enables as ``core_ready`` rises.
     - ``resets`` and ``reset_crossing``, with each reset alone and both, the enables read back and the
       grants judged at the exact cycle
   * - 15
     - With the links reset to 0 the reset and crossing runs judged nothing. After an APB reset no input
       was enabled, so every candidate word of the crossing loops gave no grant and the model agreed, and
       the reset of both domains together met an idle core.
     - serious
     - The testbench writes the enables again after each APB reset, the crossing runs write words that
       differ from the reset word at the ports, and traffic is restarted before each reset that must
       meet it.
     - ``resets``, ``reset_drain`` and ``reset_crossing``, and the mutant run of the patched RTL
   * - 16
     - Synthesis names a register by its reset value (``$_SDFFE_PP1P_`` becomes ``$_SDFFE_PP0P_``), so a
       match by name or by function reads 48 registers removed and 48 added. Applied as read, the ECO
       swaps 48 scan flip-flops for plain ones, breaks chain 35 and changes the sinks of the clock tree.
     - serious
     - Registers are paired by their RTL names with the suffix stripped, and every placed register keeps
       its instance, name, scan connection and clock.
     - the ECO sign-off's frozen check of the clock tree and placement, the scan shift check through
       every chain (chain 35 included), and equivalence with the patched RTL
   * - 17
     - Rebuilding the 48 enable cones removes at least 96 placed cells, an AO32 and an inverter for each
       register. That fails the frozen placement and makes the ECO about 200 cells instead of about 50.
     - serious
     - The new next state is the old one ANDed with the inverse of the APB reset, which already exists,
       so one AND2 per register goes in front of its D pin, with a buffer for the 48 new loads. About 50
       cells are added and none is removed or moved.
     - the ECO's goals on cells added, removed and moved, and the frozen placement check
   * - 18
     - A driver written for release 1.0 reads the same ``ID``, writes no enables, and sees no grant on a
       release 1.1 core, with nothing to tell it why.
     - minor
     - ``ID`` bits [15:8] carry the revision, 1 in release 1.1, and the integration notes require the
       enables to be written after every APB reset in every release.
     - ``apb``, which reads ``ID``

Cases that held in the first review: one cell takes 4 cycles from the west to the east pins, permutation
traffic at line rate keeps every output eligible, a saturated output sustains line rate at 20 and 24
beats without overrun, back-to-back cells on one input and one output, the pointer rule, the slice and
nibble widths, the lockstep of the eight tiles, the pin counts of the tile and band edges, about 200
signals on M7 over the tiles, and the broadcast to the farthest tile in about 300 ps of 700. The
``clk_en`` path into a tile's root gate had an estimated 100 to 170 ps of slack inside the tile; the
tile's sign-off, with its tree built, gives it 144 ps at SS.

The review of release 1.1 also noted that the ECO's new cells lie on paths of a top that holds by only a
few picoseconds at FF, so setup and hold are checked and repaired on every touched path.

Release 1.2 adds a 1 GHz speed grade, the design of release 1.1 implemented again with ``clk`` at
1.000 ns. It was reviewed in the same way against the plan's section on the grade, with the budgets
recomputed at 1.000 ns from the released figures, and gave rows 19 to 21. No serious fault was found. Row 22 is a
weakness of the testbench that the grade's gate simulation exposed, fixed in release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 42 9 30 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The plan named the row gates fed by ``drain_start`` as the third known risk. The risk is the tile's
       root clock gate, enabled by ``clk_en``, whose path has +144 ps at 1.111 ns and so +33 ps at
       1.000 ns, under the margin of 5% of the period. The root gate sits at the top of the tile's tree,
       so its enable loses the whole insertion delay (208 ps at SS) wherever the gate is placed.
     - minor
     - Both tile input budgets, ``clk_en`` and ``drain_start``, are split again from the flat paths at
       1.000 ns. The top's worst broadcast path keeps about +119 ps to share.
     - the tile's sign-off timing and the own flat timing check at SS, with the ``clk_en`` and
       ``drain_start`` paths reported
   * - 20
     - The plan gave 550 ps inside the block to the ingress inputs and 500 ps to the egress outputs. At
       1.000 ns the egress outputs keep 550 ps and the grants 500 ps, and ``eg_credit``, which the plan
       left out, keeps only 450 ps, the least of any port.
     - minor
     - The plan lists the time that every port group keeps inside the block at both periods.
     - the top's sign-off timing with the port budgets, and the port table at 1 GHz in the integration
       notes (section Clock hook-up)
   * - 21
     - The grade's top cell ceiling was set at 58,800, about twice the 29,415 cells of release 1.0's
       top. That relaxes the released ceiling of 34,000 and can never bind, because the kept outline
       holds about 32,000 cells at 85% utilization.
     - minor
     - The grade keeps 34,000 and budgets its repair and hold buffers against the outline, about 2,800
       cells above release 1.1.
     - the sign-off's cell count and the own utilization figure

   * - 22
     - From the gate simulation's third random start at 1.000 ns, the dense phase of ``idle_single``
       drew no frame that needs a third-iteration match, so the run failed its own coverage condition
       after every output check had passed, on the RTL as on both netlists of the grade's tile. The run
       only hoped to reach the third iteration, and the new period moved its draws.
     - minor (testbench)
     - The dense phase ends with one frame planned against the grant and accept pointers, which needs
       the third iteration whatever they hold, and the run fails with its coverage message if that frame
       makes no third-iteration match.
     - ``idle_single`` from that start and from starts 1 to 30 at both periods on the patched RTL, and a
       testbench copy without the planned frame's third input, which must fail with the coverage message

Cases that held in the review of release 1.2: SLVT on the matcher's accept cone gains about 137 ps
against a miss of 37 ps and also covers the next two flat paths, SLVT stays under 8% of the block even
with the whole matcher swapped, idle power stays near 6% of full load and 25% load near 37% even at the
SLVT limit of 25%, the drop at 1.25 times full load goes to about 0.65%, the reset lengths and crossings,
which are specified in nanoseconds and edges, hold at the new period, and the cycle counts at the ports
are unchanged.

Release 1.3 builds the 900 MHz core again on a base with spare cells and makes release 1.1's change on it
in the metal and via layers alone. It was reviewed in the same way against the plan's section on that
release, by one reviewer who worked its cases through the released floorplan, the record of release 1.1's
ECO, the kit's Liberty at SS and the sign-off's rules, and gave rows 23 to 28.

.. list-table::
   :header-rows: 1
   :widths: 4 42 9 30 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - A grid of 15 um in the band and about 19 um in the tile left a register about one cluster (4
       spares that can make an AND) within the 10 um reach at ``clk``. The rule of twice a 48-gate
       change within reach failed by a factor of 24 in clusters, and 43% of the tile had no cluster
       within 10 um.
     - serious
     - The rule at ``clk`` is one whole cluster within 10 um of wire of every register at both levels,
       on a checkerboard of 7.5 um. A change of release 1.1's size is promised only at ``apb_clk``.
     - ``make spares-reach`` with the reach of every register per level (worst 9.366 um in the tile and
       9.696 um in the top), and ``make spares-reach-bad``, which must fail on the tile without one
       cluster
   * - 24
     - At ``apb_clk`` the reach is set by slew, not by the 10 ns cycle, because no driver can be resized
       in metal. An INVxp33 driver reaches the 320 ps limit at about 40 um of wire, so spares anywhere in
       the band (up to about 160 um away) fail the electrical check, and within 40 um the 15 um grid held
       about 32 spares that can make an AND against 48 needed.
     - serious
     - The reach is computed per old data net's driver from the base netlist (102.2 um for the base's
       INVx1 drivers), and the spares within it are counted with a quarter of each class left. The
       register block gets a denser grid where the regular one falls short, which the 7.5 um grid does
       not.
     - the counts of spares within reach in the specification (section Spare cells and metal-only
       changes), and the metal top's slew, capacitance and timing checks in its sign-off
   * - 25
     - A goal of every slack figure within 1 ps of the base fails on the worst path in shift, an APB port
       path at +4,767 ps, which release 1.1 moved by 0.7 ps with 102 um of wire. The metal change adds
       about 3,000 um of detours in the same block.
     - serious
     - The 1 ps goal holds for figures whose worst path touches no changed net. Where the change
       lengthens the worst path, the goal is the base path's slack less the computed detour delay, and
       every limit holds.
     - the metal top's goals, and its reports of the touched paths at every mode and corner
   * - 26
     - The goals refer to the base's figures, but the base top had no sign-off configuration, so the run
       table would hold nothing to derive them from.
     - minor
     - The base top is signed off as ``xbar_core_spares`` with the top's limits.
     - the sign-off of ``xbar_core_spares`` and its recorded row
   * - 27
     - The band grid's west column (x about 8 to 13 um) falls inside the ``west_registers`` placement
       region, which keeps other cells out, so 5 of 40 clusters could not sit on their grid points.
     - minor
     - A cluster whose place lies inside a placement region joins that region (11 in
       ``west_registers``, 8 in each launch region at the top).
     - the placed spare count per region in the spare stage's log and report
   * - 28
     - The counts left out the tie-low cell of every cluster, 184 cells at the first pitch.
     - minor
     - The tie cells are in the mix and in every count, 13 cells a cluster.
     - the spare counts by type per level in the specification, and the spare cells that the reach
       check counts per level

Cases that held in the review of release 1.3: the mix covers release 1.1's change by count, and the cell
ceilings hold. One BUFx4 on the 48 new loads gives about 190 ps of slew against 320 ps. Tied spare
flip-flops pass the sign-off's clock and constraint checks, are not compared by its equivalence checks,
and stay out of the gate simulation. Open spare outputs stay far below the count of pins allowed without
activity. The frozen check of the base layers compares masters and places with the fill and holds when
spares are used in place, and that of the clock tree holds while no spare flip-flop is used. The
derivation on the base finds the same 49 registers, and the scan stitching runs before the spare stage.
The review's estimate of spare leakage, about 75 nW a cluster, is half of the kit's Liberty figure of
149 nW, which still leaves the idle ratio at about 4.6%.

Release 1.4 lays release 1.3's product out again for lower power at the same clock. It was reviewed in
the same way against the plan's section on power recovery, by one reviewer who worked the levers through
the figures of releases 1.0 to 1.3, and gave rows 29 to 33. The locked goal of the tile was changed
before release as row 30 asks.

.. list-table::
   :header-rows: 1
   :widths: 4 42 9 30 15

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The tree was bounded only by the root gate's enable, skew and slew. The row gates' ``drain_start``
       enables have about +72 ps at 1.111 ns, so 16 ps more delay from a row gate to its registers takes
       the 5% placed margin, and 73 ps fails setup. The flat hold between tile and band registers is
       +2.1 ps at FF, and a tile tree 25 ps longer at FF, matched by the band's trunk, fails it by 0.4 ps
       under 5% derate.
     - serious
     - The tree's bounds are stated in numbers: about 16 ps below the row gates at SS, about 88 ps
       below the root gate, and about 20 ps of tile insertion at FF unless the boundary hold is
       recovered first. The row gates stay low, and the part of the tree above the gates is shortened.
     - the row and root gate enable slacks and flat timing at every corner after each lever, in the run
       records of release 1.4
   * - 30
     - The top's sign-off power is the band's 4.213 mW plus eight tiles. Tiles exactly 10% below
       release 1.3 (5.325 mW) with the band unchanged give 46.81 mW, over the top's 46.40 mW. In the own
       check the tiles carry 50.2 of 54.8 mW, so 10% on the tiles alone gives 49.8 mW against 49.34.
     - serious
     - The tile's goal is (46.40 - 4.213) / 8 = 5.27 mW, 10.9% below, and the band's clock trunk, port
       buffers and repeaters are measured as levers too.
     - the ``power_mw`` goals of ``xbar_tile_low_power`` and ``xbar_core_low_power``, and the power check
   * - 31
     - A logic lever would first downsize the APB block's drivers, which have nanoseconds of slack. They
       set the slew reach of the ``apb_clk`` spares, one drive step down about halves it, and the quarter
       of spare margin is gone at a 13% cut. The same clusters rule out a denser grid, and the reach
       measured again had no pass criterion.
     - serious
     - The APB block keeps release 1.3's drives and threshold voltages. Release 1.3's criterion,
       release 1.1's change within reach with a quarter of each class left, is the pass criterion.
     - the spare reach check on the low-power top
   * - 32
     - The 25% load risk was stated the wrong way round. Savings in the part that runs at both loads
       lower the ratio, savings that scale with load raise it to about 37% at the worst seed, and a saving
       at full load alone puts the worst seed at 40.0%. The ratios were to be measured only after tree
       changes.
     - minor
     - The risk is stated in its right direction, and both ratios are measured over three seeds after
       every lever.
     - the power check after each lever, in the run records of release 1.4
   * - 33
     - Both new configurations locked release 1.0's limits and a power goal with no ``[frozen]`` table,
       so a top with two pins swapped on one side would pass sign-off and CI.
     - minor
     - The top's configuration has a ``[frozen]`` table against release 1.3's routed metal top that
       keeps ports, pins, pin order and outline. It is kept out of the locked file because its start
       follows the implementation.
     - the ``frozen`` check of ``xbar_core_low_power``
