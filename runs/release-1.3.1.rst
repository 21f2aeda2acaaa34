Release 1.3.1
=============

Release 1.3.1 is release 1.3's product with the ``CFG_BUSY`` mend, and with the tile's hand-off
constraints written from its routed session. The tile is release 1.3's tile with spares. The top is
laid out again with release 1.3's scripts, constraints, floorplan and spare plan from the RTL that
carries release 1.1's change and the mend.

``make signoff`` ran at commit ``c8ad7e2`` in a fresh clone with an empty ``build/``
(``SIGNOFF_FLAGS=--record``, 8 layout threads, 12 sign-off threads). It built release 1.3's tile with
spares and base top, and both levels of release 1.3.1, signed off ``xbar_tile_busy`` and
``xbar_core_busy``, and ran the own checks on the top with its tiles, the equivalence of the routed top
with the patched RTL and the spare reach of both levels. It took 1 hour 3 minutes, alongside a run of
``.ci/run`` in another clone. That clone had no copy of the locked limits beside it, so the sign-off's
``lock`` check had nothing to compare in these two runs. ``signoff run --release`` of both
configurations then ran on the same build with the locked limits beside it, and judged ``lock`` and
``record`` as well. The commits after ``c8ad7e2`` change only the documents, the README, these records and
``runs/signoff.csv``, which no step of the build reads.

The fault
---------

With the core out of reset and an odd number of configuration words sent since the last core reset, an
enable write whose word leaves at a3 while ``rst_n`` falls inside its T3, 4.4 to 9.8 ns before a3, is
followed by a ``STATUS`` read whose ``PRDATA`` is ``0x0000_0001``. ``CFG_BUSY`` falls for a word that the
core never took, where the interface specification (section Registers) keeps it at 1 until at least a5.
Release 1.0's RTL fails the same way, and so does every release since.

In the configuration crossing the core side's handshake reset sets the acknowledge toggle to 0, and in
the first cycle of the core reset, before the core side's reset register is set, a load can also
toggle it while the copy takes its reset. Either way the acknowledge can equal the APB side's request
after a word that the core never took. The APB side then sees no word in flight, the mark of a word to
send is already clear, and ``busy = pending | in_flight`` falls in the first cycle in which its copy of
the core reset is up, one edge before that reset sets the mark again. The copy and the word after the
reset were right, so no configuration was lost.

The mend (``eco/busy.patch``) holds ``busy`` at 1 while the APB side's copy of either reset is up. The
cleared acknowledge passes the same two-flop synchronizer as the core reset and changes at least one
``clk`` cycle after it, so it cannot reach the APB side first. The launch of a word already waited for
the end of the handshake reset. In the status snapshot crossing, the core side's capture takes the APB
side's cleared acknowledge while the core side is out of reset only at the end of a core reset, after
its own reset cleared the request, which is the first capture that the specification asks for. It was
left as it is.

Testbench
---------

The bench took any ``CFG_BUSY`` from ``rst_n`` falling until the core reset reached the APB side. The
bench patch (``eco/busy_bench.patch``) holds every read in that window to 1 where a word waits or is
unacknowledged and takes 0 or 1 otherwise, and adds a sweep that ``reset_crossing`` runs at its end and
``+test=busy_reset`` runs alone. The sweep moves ``rst_n`` over each ``clk`` cycle of an enable write's
last cycle up to 3 ns after its word leaves, after an odd and after an even number of words since the
crossing restarted, and reads ``STATUS`` in the next transfer. A first version was a thirteenth run, and
the sign-off's design check refused it on ``xbar_tile_busy`` (``13 runs (at most 12)``).

Runs in Verilator, with release 1.1's patched RTL ("unmended") and the same RTL with the mend:

==========================================  ============================  ==================================
Run                                         Unmended                      Mended
==========================================  ============================  ==================================
``busy_reset``, 1.111 and 1.000 ns          fails, 6 of 12 even-word      passes
                                            cases at 1.111 ns
``reset_crossing``, 1.111 and 1.000 ns      fails in the sweep (cycle     passes, 13.7 s against 7.4 s
                                            4655 at 1.111 ns)             before the sweep
the other eleven runs, 1.111 and 1.000 ns   pass                          pass
``resets``, ``reset_crossing``, seeds 1-5   pass (without the sweep)      pass
four-state simulator, ``busy_reset``        fails                         passes
==========================================  ============================  ==================================

::

   bench: cycle 239: STATUS CFG_BUSY 0, expected 1 for the word in flight while a core reset begins
   bench: cycle 244: CFG_BUSY 0 in the status read after word 4, rst_n fell -8.970 ns from the word leaving

The failing reads have ``rst_n`` falling between 8.97 and 3.96 ns before a3, after an odd number of
words. The restored window check alone fails none of the twelve runs on the unmended RTL. The fault shows
in one cycle, the APB side's first in the core reset, which the bench already checked exactly, and no run
read ``STATUS`` there before the sweep. One expectation was loosened: in that cycle with no word in flight
the bench took exactly 0, and it now takes 0 or 1, which the specification allows and the mend gives.
``make busy-reset-bad`` runs the sweep on the unmended RTL in every ``make check`` and requires the first
message above. The twelve runs take 46.5 s together against 40.5 s before, on a loaded machine.

Tile hand-off constraints
-------------------------

Every tile hand-off folder held plain copies of ``constraints/xbar_tile.func.sdc`` and
``xbar_tile.shift.sdc``, which source the sign-off's helper from its install folder and take the
reference pin of every port budget from its procedure. The hand-off constraints of each mode are now
written by ``write_sdc`` from a session of the routed tile at the slow corner with its SPEF, as the top's
are:

::

   set_input_delay 600.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_row[8].u_row.g_entry[8].entry_q[3]$_DFF_P_/CLK}] [get_ports {clk_en}]

``scripts/check_sdc.py`` holds each written file to plain SDC commands without variables, and passes
both modes of the tile. ``make handoff-sdc-bad`` runs it on the project's own constraint file, which it
must fail (``line 21: source is no SDC command``). The rule applies to every tile build: release 1.0's,
the 1 GHz grade's, release 1.3's tile with spares and release 1.4's.

Layout
------

The tile was built again in ``build/busy/`` from the patched copies, whose tile RTL is release 1.0's,
with release 1.3's scripts and settings. Its synthesized netlist, DEF, GDS, routed netlist, SPEF, LEF and
Liberty views are byte for byte those of release 1.3's tile with spares in ``build/spares/tile/``.

The top's layout stages took 179 s on 8 threads in the first build, without synthesis, reports and views. Against
release 1.3's metal top:

=============================================  ==================  ==================
Figure                                         Release 1.3 metal   Release 1.3.1
=============================================  ==================  ==================
setup slack, func, SS (sign-off)               +86.9 ps            +114.2 ps
hold slack, FF (sign-off)                      +5.7 ps             +7.6 ps
setup slack, shift, SS (sign-off)              +4,768 ps           +4,772 ps
port registers from the mean arrival           9.1 ps              9.8 ps
clock slew at TT                               35.1 ps             32.1 ps
flat setup, func SS                            +76.5 ps            +100.5 ps
flat hold, func FF / TT / SS                   +2.1 / +13.8 /      +6.2 / +13.8 /
                                               +23.0 ps            +22.4 ps
flat clock skew, SS and FF                     39 and 26 ps        36 and 24 ps
placed cells, of them spares                   31,019, 1,287       30,904, 1,287
spares in use                                  72                  none
SLVT share of the top's cells                  4.2%                4.9%
full-load power, own check, seed 1             54.82 mW            54.86 mW
sign-off power                                 51.56 mW            51.16 mW
static drop at 1.25 times, VDD and VSS         0.65%, 0.64%        0.65%, 0.64%
=============================================  ==================  ==================

The top's LEF equals that of release 1.3's base top, and the sign-off's ``frozen`` check against that
base passed on ports, pins, pin order and outline. Every band register lies within 9.909 um of a whole
spare cluster (``make busy-reach``), against 9.585 um on release 1.3's metal top and the limit of 10 um.

Sign-off
--------

::

   SIGNOFF PASS xbar_tile_busy: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core_busy: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``signoff/pending`` is empty. The figures recorded in ``runs/signoff.csv`` equal those of the first build's
runs. The top's mutants are 29 of 30 caught and 17 of 20 in control logic, with the survivors 4, 98, 103
and 111 of release 1.0, and the tile's 100% and 90%, with 100 and 106. The ``rtl`` check notes that 5 of
14,251 compare points, the scheduler's match counter, rest on 20,000 random cycles, as at every top since
release 1.0.

Own checks
----------

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4400 clk cycles in runs workload, resets
   SCAN PASS tile: 4 chains shifted, 1596 to 1597 flip-flops, 6385 of 6385 scan flip-flops; 72 spare flip-flops off the chains, listed in build/busy/checks/scan/tile_spares.txt
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops; 675 spare flip-flops off the chains, listed in build/busy/checks/scan/core_spares.txt
   FLAT TIMING PASS top-with-tiles: setup WNS 100.5 ps (func ss), TNS 0.0 ps; hold WNS 6.2 ps (func ff), TNS 0.0 ps; 6 runs; parasitics: top extracted, tiles extracted; clocks propagated; clk insertion 423 to 459 ps over 54214 registers, skew 36 ps at func ss; 8100 open spare outputs without parasitics
   POWER PASS top-with-tiles: full 54.86 mW, idle 2.76 mW (5.0%, limit 15%), load25 19.43 mW (35.4%, limit 40%), seed 1; over seeds 1 2 3: idle 5.0 to 5.0%, load25 35.4 to 36.0%; at SS 0.63 V 100 C; parasitics: top extracted, tiles extracted
   PHYSICAL PASS both-levels: SLVT 1.9% of 192176 instances with 8 tiles (limit 25%); tile (final): 20159 cells, SLVT 1.4%, ...; top (final): 30904 cells, SLVT 4.9%, utilization 77.8%, ...
   IR MAP PASS xbar_tile: VDD 1.48 mV (0.24%), VSS 1.47 mV (0.23%) over 205904 nodes
   IR MAP PASS xbar_core: VDD 2.92 mV (0.46%), VSS 4.10 mV (0.65%) over 1125392 nodes
   DROP PASS check-drop-busy: VDD 4.09 mV (0.65%; top 3.16, tile 2.21, both worsts added 5.38), VSS 4.02 mV (0.64%; top 3.46, tile 2.17, both worsts added 5.63) at 68.57 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing
   VIEWS PASS build/busy/core/abstract/xbar_core.lef: 3263 signal pins on M4, 36 bumps, ..., 127.44 by 590.76 um
   SPARES PASS worst register 9.909 um from a whole cluster, limit 10.0 um

The full-load power over seeds 1 to 3 is 54.86 to 54.87 mW. The spare reach passes on the placed and
routed layouts of both levels, 9.342 um in the routed tile and 9.909 um in the routed top. The flow's own
equivalence proved the routed top equal to the patched RTL, with the tiles compared at their pins:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...; boxes, compared at their pins alone: 8

The written hand-off constraints of both tiles in the build passed ``scripts/check_sdc.py``. The layouts
of the clean build equal the first build's (DEF, netlists, SPEF and LEF byte for byte, GDS apart from
its dates), and the committed pictures (``make record-pictures-busy``) are of the first build.

Release runs
------------

::

   SIGNOFF PASS xbar_tile_busy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core_busy: 31 passed; not applicable: antenna, rebuilt, faults

Local CI
--------

``.ci/run`` on a fresh clone of ``c8ad7e2`` with an empty ``HOME`` ended with exit 0 after 2,060 s, at a
lower priority beside the clean build. Its failing cases failed as they must, among them the sweep on
the unmended RTL (``STATUS CFG_BUSY 0, expected 1 for the word in flight while a core reset begins``).

Not run
-------

- The hand-off views of release 1.3.1 were not compared with release 1.3's by ``compare_handoff.py``,
  whose release 1.3 metal views ``make`` no longer builds. The tile's views were compared byte for byte,
  and the top's LEF with the base top's.
- The top's spare reach of a change of release 1.1's size at ``apb_clk`` was not measured, since the
  change is in the RTL. All 1,287 band spares are free.
- ``make sim`` runs release 1.0's RTL and bench, which do not hold the sweep, and was not run.
- The earlier releases were not built again. Their figures stand in their run records.

Open weaknesses
---------------

- The four top and two tile mutant survivors of release 1.0 (top 4, 98, 103, 111; tile 100, 106) stand
  in release 1.3.1's runs as listed misses.
- In the core reset window the bench takes 0 or 1 after an APB edge at which the APB side may or may not
  already be in reset, so a wrong 0 there is not seen.
- The sweep moves ``rst_n`` in steps of one ``clk`` period from the falling edge of ``clk``, so where it
  falls within a step depends on the random start. The unmended RTL failed in every start tried.
- The sweep's coverage condition is met by the odd-word sweep too, where the unmended RTL already holds
  ``CFG_BUSY``. The failure depends on falls between about 9.8 and 3.9 ns before a3.
- The clock gate check covers ``func`` mode only and skips 3 cycles after ``rst_n`` falls. The power
  figures leave out glitch power, and the sign-off's DRC runs on a sample of windows.
- A change at ``clk`` of release 1.1's size is not promised by the spare plan.
