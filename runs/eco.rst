Release 1.1 ECO
===============

Release 1.1 resets ``IN_ENABLE`` and ``OUT_ENABLE`` to 0 and reads ``ID`` as ``0x5842_0118``. The change
was made as an ECO on the routed top of release 1.0 (``make route-eco``), from a build at commit
``f380f8e`` whose release 1.0 databases equal those of release 1.0 to the last figure. The record below is
of the clean build at that commit (run records, Release 1.1).

Patch
-----

The RTL patch changes two constants of the APB block. Synthesis of the patched RTL with the released
script gave 17,276 cells against the release's 17,376: the matcher and the scheduler came out differently
mapped with the same function, so the patch could not be read off a netlist difference. Paired by RTL
name and simulated from the same 65,536 random states, 49 of the 3,373 registers changed their next
state. The derivation's report:

::

   registers paired by name: 3373
   random vectors: 65536
   registers with a new next state: 49
     48 x AND2 of the old next state and an existing net (AND2x2_ASAP7_75t_R)
     1 x OR2 of the old next state and an existing net (OR2x2_ASAP7_75t_R)
     buffer eco_buffer_0 (BUFx4_ASAP7_75t_R) on u_apb._0359_ for 48 new loads
   cells added: 50
   patches proved on every input of their cones: 49 of 49
   no existing net equals any new next state, so every changed register needs a cell
   u_apb.apb_prdata[8]$_SDFF_PP0_: or with u_apb._0736_ (20 inputs, proved)
   u_apb.in_enable[0]$_SDFFE_PP1P_: and with u_apb._0359_ (4 inputs, proved)

``u_apb._0359_`` is the inverter on the APB reset synchronizer's output, that is the reset's existing
inverse, and ``u_apb._0736_`` is the read term of ``ID`` that already sets the bits that read 1 in release
1.0. The changed cells are ``eco_buffer_0`` and ``eco_cell_0`` to ``eco_cell_48``, and the changed nets
are the 49 old data nets of the registers, which now end at a new cell, the 49 new data nets and the
buffer's output, and the two existing nets ``u_apb._0359_`` and ``u_apb._0736_`` with their new loads:
101 nets, listed in ``build/eco/reports/touched_nets.txt``. No smaller patch serves, because no net of the
released layout equals any of the 49 new next states, so each register needs one new cell, and the 48
loads on the reset's inverse would otherwise hang on a net that repair had sized for its old loads.

Placement and routing
---------------------

Each new cell went onto the nearest run of fillers wide enough for it, at most 1.32 um from its target
(the buffer, at the centroid of its 48 loads) and 0.27 to 0.78 um for the gates. 168 fillers were
removed and 29 put back into the gaps beside the new cells. The touched nets lost their wires and were
routed incrementally, with no violation, in 6 seconds of the router. The touched paths, on the
extraction at each corner:

::

   eco: touched paths at ss, worst setup slack 815.0 ps, design 74.4 ps
   eco: touched paths at ss, worst hold slack 116.9 ps, design 8.1 ps
   eco: touched paths at ff, worst setup slack 959.4 ps, design 74.4 ps
   eco: touched paths at ff, worst hold slack 48.1 ps, design 8.1 ps

No repair was needed. The sign-off's power figure moved by 0.03 mW because the patched testbench's
workload, which first writes the enables, measures a window 21 ns later. The picture shows the band around the patch, the new cells in green and the
registers that they feed in yellow:

.. image:: pictures/eco-band.png
   :width: 500

Sign-off of the ECO
-------------------

The frozen check against the released layout and the goals, from the ECO's sign-off in the clean build:

::

   PASS  frozen       6 of 6 items passed
         ports, pins, pin_order, outline, clock_tree, placement: 0 changes
         cells_added 50, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 101
   PASS  goals        21 of 21 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 5 of 14251 compare points rest on 20000 random cycles (u_scheduler.match_count[0], ...)

The five points that rest on random cycles are the scheduler's match counter, as in release 1.0. The
flow's own equivalence checker, run on the ECO's routed netlist against the patched RTL with the tiles
as black boxes at the end of ``make signoff``, proved every point:

::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for); boxes,
   compared at their pins alone: 8

==========================================  ==================  ==================
Figure                                      Release 1.0         Release 1.1 ECO
==========================================  ==================  ==================
setup slack, func, SS                       +83.7 ps            +83.7 ps
hold slack, func, SS, TT, FF                +19.5, 13.3, 3.9    +19.5, 13.3, 3.9
setup slack, shift, SS                      +4,767.2 ps         +4,766.5 ps
hold slack, shift, FF                       +3.9 ps             +3.9 ps
flat timing with the tiles, setup, SS       +74.4 ps            +74.4 ps
flat timing with the tiles, hold, FF        +7.1 ps             +7.1 ps
placed cells of the top                     29,415              29,465
cell area of the top                        3,690.9 um2         3,695.3 um2
wire length                                 281,830 um          281,932 um
vias                                        254,850             255,163
DRC violations                              0                   0
sign-off power, its own workload            51.24 mW            51.21 mW
full load, own check, SS                    54.59 mW            54.60 mW
idle, 25% load over full load, seed 1       4.5%, 35.5%         4.5%, 35.4%
25% load over full load, seeds 1 to 3       35.5 to 36.0%       35.4 to 36.0%
drop at 1.25 times full load, VDD, VSS      0.58%, 0.58%        0.58%, 0.58%
==========================================  ==================  ==================

What failed or went unchecked
-----------------------------

- The first sign-off of the ECO listed the removed fillers under the frozen table's exceptions. The
  sign-off does not count fill as placement, so the exception matched nothing and failed. It was taken
  out.
- The touched-path check reads the libraries' unit, picoseconds, and at first converted it again; the
  first log gave slacks of 10^14 ps. The stage now prints the figures as read.
- The setup repair of the touched-path stage, a swap to the fastest flavour, never ran, since nothing
  missed. A hold miss on a touched path stops the stage instead of being mended.
- The testbench's mutant draw holds no point in the changed logic. Six mutants made by hand in it (an
  enable bit or register left at its old reset, the enable gate without its reset, the old ``ID``, no
  reset word sent) were all caught by the patched bench.
