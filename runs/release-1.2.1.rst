Release 1.2.1
=============

Release 1.2.1 signs off the 1 GHz grade of release 1.2. Release 1.2 left the grade's tile SIGNOFF OPEN on
one item of its gate simulation: from the third random start at 1.000 ns, the testbench's ``idle_single``
run drew no frame that needs a third-iteration match and failed its own coverage condition. Release
1.2.1 changes that run's stimulus and nothing else. The RTL, the patches in ``eco/``, the constraints, the
layout scripts and their settings are release 1.2's.

``make signoff`` ran at commit ``01b29ec`` with an empty ``build/`` (``SIGNOFF_FLAGS=--record``, 8 layout
threads, 12 sign-off threads). It built both levels of release 1.0, the ECO of release 1.1 and both
levels of the 1 GHz grade, signed off all five configurations, and ran the own checks on the three tops
and the equivalence of the ECO's and the grade's routed tops with the patched RTL. It took 2 hours 32 minutes.
``signoff run --release`` of ``xbar_core_eco``, ``xbar_tile_1ghz`` and ``xbar_core_1ghz`` then ran on the
same build, each in a folder of its own. The ECO's release run went alongside the build's own checks of
release 1.0's top, and the grade's alongside the grade's own checks. The commits after ``01b29ec`` change only the documents, the
README and these records, which no step of the build reads.

Testbench change
----------------

The diff against release 1.2 (``4eb1512``) is in ``tb/xbar_tb.sv`` alone: two lines inside
``idle_single`` and a task ``plan_third_iteration`` with its function ``circular_before``, which only
``idle_single`` calls (87 lines added, 2 removed). The patch of release 1.1's testbench,
``eco/bench.patch``, applies to the new file with no offset and no fuzz.

After its three rounds of random dense bursts, ``idle_single`` waits until the granted cells have left and
every output has space, and then plans one frame against the grant and accept pointers that the
reference model holds. Consecutive inputs a, b and c request outputs {x, y, z}, {y, z} and {z}, chosen so
that iSLIP matches a with x in the first iteration, b with y in the second and c with z in the third. The
specification, section Testbench, gives the argument that such a frame exists for every pointer state.
The run prints that frame, and fails with its coverage message "no match made in the third iteration"
if the frame makes no third-iteration match. Every earlier check and coverage condition of the run
stays, the one at its end included.

From the start that failed in release 1.2, on the patched RTL at 1.000 ns (``make idle-single-case``):

::

   pass period 1 ns start 3: random rounds made 0 third-iteration frames; planned frame 135 (cycle 1189):
   input 15 requests outputs 17 18 20, input 16 outputs 18 20, input 17 output 20

The sweep over starts 1 to 30 at each period (``make idle-single-sweep``, in ``make check``, at
``01b29ec``):

======  ======  ======  =============================  ===================
Period  Starts  Passed  Starts whose random rounds     Third-iteration
                        made no third-iteration frame  frames of the rounds
======  ======  ======  =============================  ===================
1.111   30      30      27                             0 to 7
1.000   30      30      3                              0 to 8
======  ======  ======  =============================  ===================

The bound is one planned frame after the three random rounds. The planned frame made a third-iteration
match in all 60 runs, so no start needed more. The random rounds alone reached one in 58 of the 60 and
missed in start 27 at 1.111 ns and start 3 at 1.000 ns. The longest run took 1.91 s. The testbench copy of
``tests/cases/idle_single_two_iterations.sed``, whose random rounds queue no cells and whose planned frame
leaves out c's request, failed all six of its runs (starts 1 to 3 at both periods) with the coverage
message and none with the watchdog (``make idle-single-bad``).

The sign-off's bench times of every configuration are under Sign-off below. The 12 runs from its own
Verilator build, run again one after the other on one core in a clean CI checkout at ``01b29ec``, took
10.9 to 14.0 s, of which ``idle_single`` took 0.5 to 0.6 s.

Sign-off
--------

::

   SIGNOFF PASS xbar_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_core_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS xbar_tile_1ghz: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS xbar_core_1ghz: 30 passed; not applicable: antenna, rebuilt, faults, record

The grade's tile now passes its gate simulation, 24 of 24 items, ``idle_single`` from all four starts
on both netlists. From the third start the netlists print the same frame as the RTL:

::

   PASS  gatesim      24 of 24 items passed
   bench: idle_single: random rounds made 0 third-iteration frames
   bench: idle_single: third-iteration match in frame 135 (cycle 1189): input 15 requests outputs 17 18 20, input 16 outputs 18 20, input 17 output 20

The grade's top passes ``levels``, which reads the tile's verdict, and its frozen ports, pins, pin order
and outline against release 1.0's routed top show 0 changes. ``signoff/pending`` is empty.

Every figure of the five reports equals release 1.2's build, coverage and mutant ratios included, but
the sign-off's own ``rtl_simulation_s``, the time of the testbench's 12 runs in Verilator, which moves
with the machine's load:

==================  ==============  ================
Configuration       Release 1.2     Release 1.2.1
==================  ==============  ================
``xbar_tile``       12.0 s          9.0 s
``xbar_core``       13.3 s          9.7 s
``xbar_core_eco``   14.0 s          12.8 s
``xbar_tile_1ghz``  10.8 s          13.4 s
``xbar_core_1ghz``  9.9 s           13.0 s
==================  ==============  ================

Each stays well under the 40 s of its ``seconds`` figure, which stays as it was. The recorded figures in
``runs/signoff.csv`` did not change. The mutants drawn are the same, with the same verdicts and the same
six survivors. Three tile mutants that ``fairness`` caught before (4, 5 and 8) are now caught first by
``idle_single``, and one top mutant (20) by ``arbiters`` instead of ``random``.

Own checks
----------

Every line of the own checks on the three tops came out equal to release 1.2's build, to the last digit.
Those of the grade's top with its tiles:

::

   XSTATE PASS rtl: no control output or eg_data bit unknown after the resets, 4596 clk cycles in runs workload, resets
   XSTATE PASS netlists: no control output or eg_data bit unknown after the resets, 4596 clk cycles in runs workload, resets
   SCAN PASS core: 36 chains shifted, 239 to 1597 flip-flops, 54453 of 54453 scan flip-flops
   FLAT TIMING PASS top-with-tiles: setup WNS 32.9 ps (func ss), TNS 0.0 ps; hold WNS 7.5 ps (func ff), TNS 0.0 ps; 6 runs
   POWER PASS top-with-tiles: full 62.39 mW, idle 2.95 mW (4.7%, limit 15%), load25 22.36 mW (35.8%, limit 40%), seed 1; over seeds 1 2 3: idle 4.7 to 4.7%, load25 35.8 to 36.3%
   PHYSICAL PASS both-levels: SLVT 2.2% of 187029 instances with 8 tiles (limit 25%)
   DROP PASS check-drop-1ghz: VDD 4.47 mV (0.71%), VSS 4.43 mV (0.70%) at 77.99 mW, 1.25 x full load, limit 18.90 mV (3% of 630 mV)
   VIEWS PASS 34 ports at SS, FF within 8.0 ps of flat timing

The equivalence checker proved the ECO's and the grade's routed tops equal to the patched RTL, with the
tiles compared at their pins:

::

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0; ... control_rule: off (glitches on clocks and resets are not looked for)

Figures
-------

No layout changed. The routed DEFs and netlists of every level are byte for byte equal to release 1.2's
build, and so are the tiles' GDS. The tops' merged GDS differ only in the dates of their library and
structure records (every other record compared equal), so the layout pictures of release 1.2 stand. The
figures of the README's table are release 1.2's, now from this build: the
grade's tile at +59.3 ps of setup and +4.5 ps of hold, its top at +42.9 and +4.1 ps, 19,637 and 29,933
placed cells, 62.39 mW at full load, and the drop figures above.

The release runs, each with nothing open and its recorded figures held by the ``record`` check:

::

   SIGNOFF PASS xbar_core_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS xbar_tile_1ghz: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS xbar_core_1ghz: 31 passed; not applicable: antenna, rebuilt, faults

Not run
-------

- ``idle_single``'s sweep ran in Verilator on the patched RTL only. The netlists ran it from the gate
  simulation's four starts within the sign-off, and the four-state simulator ran it only within
  ``make sim``, which this release did not run.
- The own checks' failing cases and ``make sim`` were not run on this build. CI runs the failing cases.

Open weaknesses
---------------

- The four top and two tile mutant survivors of release 1.0 (top 4, 98, 103, 111; tile 100, 106) stand
  as listed misses in every configuration. Five are clock gate mutants that the own clock gate check
  catches, and 98 is analysed in the testbench gaps record.
- The clock gate check covers ``func`` mode only and skips 3 cycles after ``rst_n`` falls.
- The power figures leave out glitch power, and the sign-off's DRC ran on a sample of windows.
