Closure of flat timing and clock balance
========================================

The first pass gave SIGNOFF PASS at both levels, but the flat timing of the top with its eight tiles
missed hold by 15.8 ps at FF, so the design was not signed off. This record covers the cause, the changes
to the top's clock trunk and hold margins, and the clean build that followed: ``make signoff`` from an
empty ``build/`` at commit ``36a3dac``, whose two sign-off runs were recorded with ``--record``.

Cause
-----

The flat check counts the port budgets from the mean clock arrival over all 54,214 registers of the
block, 51,080 of them in the tiles. The flat timing script now gives the insertion by register group,
and on the first-pass layouts the tiles' registers arrived well before the band's at every corner:

======  ===============  ======================  ============  ==========
Corner  Band mean, ps    Tile means, ps          All, ps       Skew, ps
======  ===============  ======================  ============  ==========
SS      478.6            411.7 to 428.9          400 to 502    102
TT      354.7            309.1 to 325.8          302 to 372    70
FF      282.1            251.7 to 267.5          244 to 295    51
======  ===============  ======================  ============  ==========

The top's clock tree stage balanced the tiles to the latest register of the tile's timing view, taken as
the largest value of its table, which is the entry at 319 ps of input slew: 253.5 ps at SS against a
mean of 207.6 ps at the tap's slew of 12 ps. The balance was also set on estimated wires, and the
extracted trunk turned out about 30 ps faster than the global-route estimate and the band's tree about
16 ps faster. The flat reference therefore lay before the band's capture edge, and the band's input-port
paths (``ig_req``, ``eg_credit``, ``scan_in``) lost the difference::

   Startpoint: ig_req[413] (input port clocked by clk)
   Endpoint: u_matcher.request_q[413]$_DFF_P_
    295.6  295.6   clock network delay (propagated)
    380.6  380.6   clock network delay (propagated)
          -15.7   slack (VIOLATED)

The trunk's taps also spread the tiles over 17 ps at SS, because the two sides and the near and far
pairs of each side have different wire lengths.

Changes
-------

- The routed tile's session at each corner writes the mean insertion of its registers from an ideal clock
  pin (207.6 ps at SS, 153.9 ps at TT, 124.0 ps at FF). The top's balance adds to each tile's pin arrival
  that mean and the growth of the tile's latest clock path with the pin's slew.
- The trunk's side buffers and the taps are sized so that the eight tiles arrive together at SS and FF.
  The side buffers keep a drive of at least ``BUFx6f`` on their long wires.
- The delay buffers between the root and the band's buffer are SLVT. With LVT delay buffers the best
  balance left the tiles 9.2 ps early at SS and 9.9 ps late at FF, because the tiles' path runs through
  the trunk's long M7 wires, whose delay grows less from FF to SS than that of LVT cells. With SLVT cells,
  which scale as the tiles' path does, the same search reached -1.0 ps at SS and -0.7 ps at FF. Each
  delay buffer then takes the size and flavour that leave the smallest miss at both corners.
- The balance is set again on the extracted routes in the ECO stage, where the taps and delay buffers are
  changed and the touched nets routed again. Hold is repaired there to 8 ps at the top, and the tile keeps
  its 10 ps.
- The top's pins lay centred on the die's edge, half outside it. They now lie inside the outline, and
  the top's abstract LEF passes its check against the layout.
- Timing-driven global placement of the top keeps none of its buffers. It had kept 3,972, and the routed
  top now has 29,415 cells instead of 31,062 in a build with the other changes, with setup at SS at
  +83.7 ps at sign-off.

After
-----

The flat view of the clean build, with both levels' extracted parasitics and propagated clocks:

======  ===============  ======================  ============  ==========
Corner  Band mean, ps    Tile means, ps          All, ps       Skew, ps
======  ===============  ======================  ============  ==========
SS      438.1            434.0 to 439.6          423 to 456    33
TT      330.0            328.6 to 332.0          321 to 342    21
FF      269.0            265.6 to 271.5          258 to 278    21
======  ===============  ======================  ============  ==========

============  ==================  ==================  ==================  ==================
Mode, corner  Setup before, ps    Setup after, ps     Hold before, ps     Hold after, ps
============  ==================  ==================  ==================  ==================
func SS       +99.3               +74.4               -14.6               +20.0
func TT       +334.2              +365.8              -15.7               +14.0
func FF       +405.7              +408.4              -15.8               +7.1
shift SS      +4,785.5            +4,756.2            -14.6               +20.0
shift TT      not run             +4,828.5            not run             +14.0
shift FF      +4,880.1            +4,870.2            -15.8               +7.1
============  ==================  ==================  ==================  ==================

In the flat view the worst hold on a tile's register is +36.5 ps at SS, +20.6 ps at TT and +7.6 ps at
FF, and on a band register +20.0, +14.0 and +7.1 ps. The top alone holds by +3.9 ps at FF, on
``ig_data`` into the tiles' pins, where the tile's timing view gives a hold requirement of 98 ps; flat,
the same paths reach the tiles' link registers with more than 7.6 ps.

Sign-off of the clean build
---------------------------

Both whole runs passed, the tile first::

   PASS  slack        30 of 30 items passed, 101 s
   PASS  clocks       10 of 10 items passed, 396 s
   PASS  drc          3 of 3 items passed, 431 s
   PASS  ir           2 of 2 items passed, 512 s
   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

   PASS  slack        36 of 36 items passed, 105 s
   PASS  ir           2 of 2 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 814 s
   PASS  drc          3 of 3 items passed, 897 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run with ``--record``. The own checks of the same build:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 3976 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 3976 clk cycles in runs workload, resets
   SCAN PASS tile: 4 chains shifted, 1596 to 1597 flip-flops, 6385 of 6385 scan flip-flops
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING PASS top-with-tiles: setup WNS 74.4 ps (func ss), TNS 0.0 ps; hold WNS 7.1 ps (func ff), TNS 0.0 ps; 6 runs
   POWER PASS top-with-tiles: full 54.59 mW, idle 2.43 mW (4.5%, limit 15%), load25 19.39 mW (35.5%, limit 40%), seed 1;
     over seeds 1 2 3: idle 4.4 to 4.5%, load25 35.5 to 36.0%; at SS 0.63 V 100 C
   PHYSICAL PASS both-levels: SLVT 1.3% of 183871 instances with 8 tiles (limit 25%); tile: SLVT 0.6%, utilization 62.1%,
     clk skew 20 ps; top: SLVT 4.7%, utilization 77.6%, clk insertion 429 to 456 ps (mean 438), skew 26 ps
   IR MAP PASS xbar_tile: VDD 1.15 mV (0.18%), VSS 1.21 mV (0.19%) over 209902 nodes
   IR MAP PASS xbar_core: VDD 2.93 mV (0.47%), VSS 4.11 mV (0.65%) over 1130954 nodes
   DROP PASS check-drop: VDD 3.65 mV (0.58%; top 3.23, tile 1.78, both worsts added 5.02), VSS 3.68 mV (0.58%;
     top 3.16, tile 1.84, both worsts added 5.00) at 68.23 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)

The whole ``make signoff`` took 43.6 minutes on 15 cores. The pictures in ``pictures/`` are those of this
build: the routed top from its GDS (``core-layout.png``), the placement and clock pictures, the drop maps
of the sign-off's runs and the full-load drop maps of both rails at 1.25 times full-load power
(``full-load-drop-vdd.png``, ``full-load-drop-vss.png``).

=============================  ==============  ==============  ==============  ==============
Figure                         Tile before     Tile after      Top before      Top after
=============================  ==============  ==============  ==============  ==============
setup slack, func, SS          +71.9 ps        +71.9 ps        +111.2 ps       +83.7 ps
hold slack, worst (FF)         +10.0 ps        +10.0 ps        +2.8 ps         +3.9 ps
clock skew at SS               20.9 ps         20.9 ps         32.7 ps         26.5 ps
port registers from the mean   10.3 ps         10.3 ps         23.2 ps         14.2 ps
placed cells                   19,307          19,307          31,192          29,415
cell area                      3,891 um2       3,891 um2       3,721 um2       3,691 um2
static drop at 1 times         0.19%           0.19%           0.65%           0.65%
flat hold, worst               -15.8 ps                        +7.1 ps
=============================  ==============  ==============  ==============  ==============

The tile was rebuilt from the same scripts and came out identical, cell for cell.

Cells added by the layout
-------------------------

From ``make cell-kinds`` on the final databases of the clean build:

==================================  ==============  ==============
Kind                                Tile            Top
==================================  ==============  ==============
input and output port buffers       491             3,243
broadcast repeaters                                 1,552
clock trunk, delay buffers, tree    470             178
scan enable tree                    302             378
hold buffers                        927             2,431
placement and setup repair          531             0
slew, load and length repair        0               4,266
tie cells                           0               0
from synthesis                      16,586          17,367
placed cells                        19,307          29,415
==================================  ==============  ==============

The top's synthesis count is its 17,376 cells less the eight tile instances and one tie cell that the
layout took out, and the tile's 16,636 less 50 that the layout took out.

Hold buffers at the top fell from 2,715 to 2,431, with a hold margin of 8 ps in place of 3. Of them 2,126
lie on ``ig_req`` into ``u_matcher.request_q``, where the port reference's clock path and the capture
path share the root and the band's delay buffers, and the 5% derates on that shared path get no
reconvergence credit on a port path (26 ps at FF). The slew, load and length repair (4,266) is what
repair_design adds on global routes to nets into the tiles and along the broadcast chains, most of it on
nets that the tool reports as needing sharper edges at the tiles' pins. The placer's own timing buffers,
which the repair had to work around, are gone. Nothing else in the table comes from a cause that the
layout could remove without a change to the budgets between the levels.

Worst paths
-----------

From ``make worst-paths`` on the sign-off and flat reports of the clean build (slack in ps):

Tile alone:

=====  ======  =====  ========  ==================================================  =====================================================  =====  =======================  ============================================================================================================================================
Mode   Corner  Check  Slack ps  Startpoint                                          Endpoint                                               Logic  Buffers                  Limited by
=====  ======  =====  ========  ==================================================  =====================================================  =====  =======================  ============================================================================================================================================
func   SS      setup  71.9      ``drain_start[4]``                                  ``g_row[4].u_row.u_row_gate.u_icg/ENA``                1      2 (1 hold, 1 port)       input delay 702, clock skew -139 (9 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), 1 logic cell 54
func   SS      setup  78.5      ``drain_start[21]``                                 ``g_row[21].u_row.u_row_gate.u_icg/ENA``               1      1 (1 port)               input delay 704, clock skew -139 (9 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), 1 logic cell 62
func   SS      setup  80.5      ``drain_start[23]``                                 ``g_row[23].u_row.u_row_gate.u_icg/ENA``               1      1 (1 port)               input delay 707, clock skew -141 (15 of derate on the shared clock path to clkbuf_2_2__f__0362_, CRPR 0), 1 logic cell 70
func   FF      setup  207.9     ``drain_start[4]``                                  ``g_row[4].u_row.u_row_gate.u_icg/ENA``                1      2 (1 hold, 1 port)       input delay 701, clock skew -78 (5 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), 1 logic cell 29
func   FF      setup  207.9     ``drain_start[21]``                                 ``g_row[21].u_row.u_row_gate.u_icg/ENA``               1      1 (1 port)               input delay 703, clock skew -78 (5 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), 1 logic cell 35
func   FF      setup  211.7     ``drain_start[23]``                                 ``g_row[23].u_row.u_row_gate.u_icg/ENA``               1      1 (1 port)               input delay 704, clock skew -80 (8 of derate on the shared clock path to clkbuf_2_2__f__0362_, CRPR 0), 1 logic cell 38
func   SS      hold   34.1      ``sel_port[67]``                                    ``sel_port_q[67]$_SDFF_PP0_/D``                        1      2 (1 hold, 1 port)       clock skew +37 (9 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), padded by 1 hold buffer 26, uncertainty and hold time 14
func   SS      hold   35.1      ``sel_port[64]``                                    ``sel_port_q[64]$_SDFF_PP0_/D``                        1      2 (1 hold, 1 port)       clock skew +37 (9 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), padded by 1 hold buffer 28, uncertainty and hold time 16
func   SS      hold   35.1      ``sel_port[65]``                                    ``sel_port_q[65]$_SDFF_PP0_/D``                        1      2 (1 hold, 1 port)       clock skew +37 (9 of derate on the shared clock path to u_root_gate.u_icg, CRPR 0), padded by 1 hold buffer 28, uncertainty and hold time 15
func   FF      hold   10.0      ``g_row[4].u_row.g_entry[8].entry_q[3]$_DFF_P_``    ``g_row[4].u_row.g_entry[9].entry_q[0]$_DFF_P_/SI``    0      0                        clock skew +24 (14 of derate on the shared clock path to g_row[4].u_row.u_row_gate.u_icg, CRPR 14), uncertainty and hold time 15
func   FF      hold   10.7      ``g_row[12].u_row.g_entry[13].entry_q[4]$_DFF_P_``  ``g_row[12].u_row.g_entry[18].entry_q[7]$_DFF_P_/SI``  0      0                        clock skew +27 (15 of derate on the shared clock path to g_row[12].u_row.u_row_gate.u_icg, CRPR 15), uncertainty and hold time 16
func   FF      hold   11.1      ``g_row[4].u_row.g_entry[2].entry_q[0]$_DFF_P_``    ``g_row[4].u_row.g_entry[4].entry_q[6]$_DFF_P_/SI``    0      0                        clock skew +23 (14 of derate on the shared clock path to g_row[4].u_row.u_row_gate.u_icg, CRPR 14), uncertainty and hold time 16
shift  SS      setup  6686.6    ``sel_port_q[29]$_SDFF_PP0_``                       ``scan_out[0]``                                        0      2 (1 port, 1 synthesis)  output delay 3000, 1 port buffer 72, 1 buffer 68
shift  FF      hold   10.0      ``g_row[4].u_row.g_entry[8].entry_q[3]$_DFF_P_``    ``g_row[4].u_row.g_entry[9].entry_q[0]$_DFF_P_/SI``    0      0                        clock skew +24 (14 of derate on the shared clock path to g_row[4].u_row.u_row_gate.u_icg, CRPR 14), uncertainty and hold time 15
=====  ======  =====  ========  ==================================================  =====================================================  =====  =======================  ============================================================================================================================================

Top alone:

=====  ======  =====  ========  ================================================  ================================================  =====  ==================  ===================================================================================================================================
Mode   Corner  Check  Slack ps  Startpoint                                        Endpoint                                          Logic  Buffers             Limited by
=====  ======  =====  ========  ================================================  ================================================  =====  ==================  ===================================================================================================================================
func   SS      setup  83.7      ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[569]$_SDFF_PP0_/D``           18     6 (6 electrical)    18 logic cells 580, 6 electrical buffers 264, clock skew -68 (40 of derate on the shared clock path to clock_band16779, CRPR 40)
func   SS      setup  89.4      ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[571]$_SDFF_PP0_/D``           18     6 (6 electrical)    18 logic cells 574, 6 electrical buffers 264, clock skew -68 (40 of derate on the shared clock path to clock_band16779, CRPR 40)
func   SS      setup  114.9     ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[574]$_SDFF_PP0_/D``           18     6 (6 electrical)    18 logic cells 545, 6 electrical buffers 260, clock skew -65 (40 of derate on the shared clock path to clock_band16779, CRPR 40)
func   FF      setup  409.4     ``eg_credit[6]``                                  ``u_scheduler.credit_pulse[6]$_DFF_P_/D``         0      4 (3 hold, 1 port)  input delay 551, 3 hold buffers 52, clock skew -36 (26 of derate on the shared clock path to clkbuf_leaf_2_clock_band16780, CRPR 0)
func   FF      setup  409.4     ``eg_credit[19]``                                 ``u_scheduler.credit_pulse[19]$_DFF_P_/D``        0      5 (4 hold, 1 port)  input delay 551, 4 hold buffers 57, clock skew -35 (26 of derate on the shared clock path to clkbuf_leaf_2_clock_band16780, CRPR 0)
func   FF      setup  409.7     ``eg_credit[7]``                                  ``u_scheduler.credit_pulse[7]$_DFF_P_/D``         0      5 (4 hold, 1 port)  input delay 551, 4 hold buffers 54, clock skew -36 (26 of derate on the shared clock path to clkbuf_leaf_2_clock_band16780, CRPR 0)
func   SS      hold   19.4      ``u_matcher.accept_pointer_q[97]$_SDFFE_PP0P_``   ``u_broadcast.north_drain_start[17]$_DFF_P_/SI``  0      0                   clock skew +68 (40 of derate on the shared clock path to clock_band16779, CRPR 40), uncertainty and hold time 18
func   SS      hold   24.8      ``u_matcher.accept_pointer_q[48]$_SDFFE_PP0P_``   ``u_matcher.in_port_q[32]$_SDFF_PP0_/SI``         0      0                   clock skew +67 (46 of derate on the shared clock path to clkbuf_leaf_1_clock_band16780, CRPR 46), uncertainty and hold time 16
func   SS      hold   25.6      ``u_matcher.accept_pointer_q[118]$_SDFFE_PP0P_``  ``u_matcher.match_out_src[77]$_SDFF_PP0_/SI``     0      0                   clock skew +69 (46 of derate on the shared clock path to clkbuf_leaf_1_clock_band16780, CRPR 46), uncertainty and hold time 16
func   FF      hold   3.9       ``ig_data[1293]``                                 ``u_tile[1].u_slice/in_data[165]``                0      1 (1 port)          uncertainty and hold time 98
func   FF      hold   4.1       ``ig_data[1100]``                                 ``u_tile[1].u_slice/in_data[140]``                0      1 (1 port)          uncertainty and hold time 98
func   FF      hold   4.1       ``ig_data[1294]``                                 ``u_tile[1].u_slice/in_data[166]``                0      1 (1 port)          uncertainty and hold time 98
shift  SS      setup  4767.2    ``u_apb.apb_prdata[11]$_SDFF_PP0_``               ``apb_prdata[11]``                                1      1 (1 port)          output delay 5000, 1 port buffer 53, 1 logic cell 27
shift  FF      hold   3.9       ``ig_data[1293]``                                 ``u_tile[1].u_slice/in_data[165]``                0      1 (1 port)          uncertainty and hold time 98
=====  ======  =====  ========  ================================================  ================================================  =====  ==================  ===================================================================================================================================

Flat, the top with its eight tiles:

=====  ======  =====  ========  ================================================  ================================================  =====  ==================  =========================================================================
Mode   Corner  Check  Slack ps  Startpoint                                        Endpoint                                          Logic  Buffers             Limited by
=====  ======  =====  ========  ================================================  ================================================  =====  ==================  =========================================================================
func   SS      setup  74.4      ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[569]$_SDFF_PP0_/D``           19     6 (6 electrical)    19 logic cells 587, 6 electrical buffers 268, clock skew -68
func   SS      setup  79.9      ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[571]$_SDFF_PP0_/D``           19     6 (6 electrical)    19 logic cells 582, 6 electrical buffers 268, clock skew -68
func   SS      setup  100.6     ``u_matcher.in_enable_q[0]$_SDFF_PP0_``           ``u_matcher.grant_q[555]$_SDFF_PP0_/D``           19     6 (6 electrical)    19 logic cells 560, 6 electrical buffers 264, clock skew -67
func   FF      setup  408.4     ``eg_credit[6]``                                  ``u_scheduler.credit_pulse[6]$_DFF_P_/D``         1      4 (3 hold, 1 port)  input delay 551, 3 hold buffers 52, clock skew -37
func   FF      setup  408.4     ``eg_credit[19]``                                 ``u_scheduler.credit_pulse[19]$_DFF_P_/D``        1      5 (4 hold, 1 port)  input delay 551, 4 hold buffers 57, clock skew -36
func   FF      setup  408.5     ``eg_credit[7]``                                  ``u_scheduler.credit_pulse[7]$_DFF_P_/D``         1      5 (4 hold, 1 port)  input delay 551, 4 hold buffers 54, clock skew -37
func   SS      hold   20.0      ``u_matcher.accept_pointer_q[97]$_SDFFE_PP0P_``   ``u_broadcast.north_drain_start[17]$_DFF_P_/SI``  1      0                   clock skew +68, uncertainty and hold time 19
func   SS      hold   24.5      ``u_matcher.accept_pointer_q[48]$_SDFFE_PP0P_``   ``u_matcher.in_port_q[32]$_SDFF_PP0_/SI``         1      0                   clock skew +68, uncertainty and hold time 16
func   SS      hold   25.7      ``u_matcher.accept_pointer_q[118]$_SDFFE_PP0P_``  ``u_matcher.match_out_src[77]$_SDFF_PP0_/SI``     1      0                   clock skew +70, uncertainty and hold time 16
func   FF      hold   7.1       ``ig_req[277]``                                   ``u_matcher.request_q[277]$_DFF_P_/D``            1      4 (3 hold, 1 port)  padded by 3 hold buffers 40, clock skew +34, uncertainty and hold time 15
func   FF      hold   7.3       ``ig_req[423]``                                   ``u_matcher.request_q[423]$_DFF_P_/D``            1      4 (3 hold, 1 port)  padded by 3 hold buffers 46, clock skew +38, uncertainty and hold time 16
func   FF      hold   7.3       ``ig_req[342]``                                   ``u_matcher.request_q[342]$_DFF_P_/D``            1      4 (3 hold, 1 port)  padded by 3 hold buffers 40, clock skew +34, uncertainty and hold time 15
shift  SS      setup  4756.2    ``u_apb.apb_prdata[11]$_SDFF_PP0_``               ``apb_prdata[11]``                                1      1 (1 port)          output delay 5000, 1 port buffer 53, 1 logic cell 28
shift  FF      hold   7.1       ``ig_req[277]``                                   ``u_matcher.request_q[277]$_DFF_P_/D``            1      4 (3 hold, 1 port)  padded by 3 hold buffers 40, clock skew +34, uncertainty and hold time 15
=====  ======  =====  ========  ================================================  ================================================  =====  ==================  =========================================================================

Logic counts the cells on the data path, and buffers are given apart by the step that made them. A
port's skew counts from the register that its delay is counted from.

Setup keeps more than 5% of the period (55.6 ps) at every level: 71.9 ps in the tile, on ``drain_start``
into a row gate's enable, where the input budget of 700 ps and the root gate's place early in the tree
leave one cell of logic; 83.7 ps at the top and 74.4 ps flat, on the matcher's accept and grant loop of
18 to 19 cells. Hold margins lie below 5% of the period, as they do by nature. Were more needed at the
band's input ports, the next step would be to shorten the shared clock path between the port reference
and the band's registers, by moving the delay buffers from the band's branch into the tiles' trunk, which
would need as many delay buffers again on every tile's branch.

What was not checked
--------------------

``make compare-views`` fails on ``scan_en``, whose hold the top's timing view reads 40.2 ps better at SS
than flat timing, because the tiles' views carry no arcs from ``scan_en``; it stands in the pending list.
The next build closed it (run records, Release 1.0).
The sign-off judged no antenna rule, which the kit does not have.
