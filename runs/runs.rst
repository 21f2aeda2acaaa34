Layout runs
===========

Every run that decided something, at SS with 5% derates and 33 ps of setup uncertainty. Placement rows
are from the flow's placement reports with ideal clocks; routed rows are from the sign-off, with
extracted parasitics. WNS and TNS are setup in the functional mode, hold is the worst hold slack over
SS, TT and FF. Overflow is global routing's, DRC the violations that the sign-off judges. Cell area is the
placed standard cells without fill and taps. The pictures in ``pictures/`` are small copies of the
flow's own, made by ``make record-pictures``.

==========================  =======  =====  ===================  ========  ======  =========  ========  =====  ==============  ==============================
Run                         Commit   Level  Stage reached        WNS, ps   TNS     Hold, ps   Overflow  DRC    Cell area, um2  Record
==========================  =======  =====  ===================  ========  ======  =========  ========  =====  ==============  ==============================
first placement             fbe5fda  tile   placement            +127.6    0       +8.0       none      n/a    about 3,700     `Trial netlist and placement`_
first placement             b10a949  top    placement            +70.9     0       +15.5      none      n/a    n/a             `Trial netlist and placement`_
chains stitched             528499a  tile   placement            +152.6    0       +6.4       none      n/a    about 3,700     `Trial netlist and placement`_
repeaters placed            0556059  top    placement            +161.1    0       +17.7      none      n/a    n/a             `Trial netlist and placement`_
routed, sign-off 3          528499a  tile   GDS, sign-off        +71.9     0       +10.0      0         0      3,891           `First pass to GDS and sign-off`_
routed, sign-off 1          0556059  top    GDS, sign-off        +129      0       +2.6       0         stale  3,721           `First pass to GDS and sign-off`_
routed, sign-off 3          0556059  top    GDS, sign-off        +111      0       +2.8       0         0      3,721           `First pass to GDS and sign-off`_
recorded sign-off           0eb5311  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `First pass to GDS and sign-off`_
recorded sign-off           0eb5311  top    GDS, SIGNOFF PASS    +111.2    0       +2.8       0         0      3,721           `First pass to GDS and sign-off`_
trunk balanced, trial       c192977  top    GDS, sign-off        +85.5     0       +3.8       0         0      3,728           `Closure of flat timing and clock balance`_
clean build, recorded       36a3dac  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Closure of flat timing and clock balance`_
clean build, recorded       36a3dac  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Closure of flat timing and clock balance`_
clean build, recorded       3844f98  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.0`_
clean build, recorded       3844f98  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.0`_
release                     3844f98  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.0`_
release                     3844f98  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.0`_
clean build, recorded       57e2786  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.0`_
clean build, recorded       57e2786  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.0`_
release                     57e2786  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.0`_
release                     57e2786  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.0`_
clean build, repeat         1c89dac  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.0`_
clean build, repeat         1c89dac  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.0`_
clean build, recorded       f380f8e  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.1`_
clean build, recorded       f380f8e  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.1`_
ECO of release 1.1          f380f8e  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.1 ECO`_
release, ECO                f380f8e  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.1`_
1 GHz, released budgets     working  tile   global routes        -5.8      -7.0    +10.3      none      n/a    n/a             `1 GHz grade`_
1 GHz, pins placed anew     working  top    GDS, routed          +28.0     0       +6.8       0         n/a    n/a             `1 GHz grade`_
1 GHz, pins copied          9402a92  tile   GDS, sign-off        +59.3     0       +4.5       0         0      3,932           `1 GHz grade`_
1 GHz, pins copied          9402a92  top    GDS, sign-off        +42.9     0       +4.1       0         0      3,726           `1 GHz grade`_
clean build, recorded       4eb1512  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.2`_
clean build, recorded       4eb1512  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.2`_
clean build, ECO            4eb1512  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.2`_
clean build, 1 GHz          4eb1512  tile   GDS, SIGNOFF OPEN    +59.3     0       +4.5       0         0      3,932           `Release 1.2`_
clean build, 1 GHz          4eb1512  top    GDS, SIGNOFF OPEN    +42.9     0       +4.1       0         0      3,726           `Release 1.2`_
release, 1 GHz              4eb1512  tile   GDS, release FAIL    +59.3     0       +4.5       0         0      3,932           `Release 1.2`_
release, 1 GHz              4eb1512  top    GDS, release FAIL    +42.9     0       +4.1       0         0      3,726           `Release 1.2`_
clean build, recorded       01b29ec  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.2.1`_
clean build, recorded       01b29ec  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.2.1`_
clean build, ECO            01b29ec  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.2.1`_
clean build, 1 GHz          01b29ec  tile   GDS, SIGNOFF PASS    +59.3     0       +4.5       0         0      3,932           `Release 1.2.1`_
clean build, 1 GHz          01b29ec  top    GDS, SIGNOFF PASS    +42.9     0       +4.1       0         0      3,726           `Release 1.2.1`_
release, ECO                01b29ec  top    GDS, release PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.2.1`_
release, 1 GHz              01b29ec  tile   GDS, release PASS    +59.3     0       +4.5       0         0      3,932           `Release 1.2.1`_
release, 1 GHz              01b29ec  top    GDS, release PASS    +42.9     0       +4.1       0         0      3,726           `Release 1.2.1`_
base with spares            fb372a5  tile   GDS, SIGNOFF PASS    +75.5     0       +9.3       0         0      3,986           `Base with spares`_
base with spares            fb372a5  top    GDS, SIGNOFF PASS    +86.9     0       +5.7       0         0      3,842           `Base with spares`_
metal-only change           fb372a5  top    GDS, SIGNOFF PASS    +86.9     0       +5.7       0         0      3,842           `Base with spares`_
clean build, recorded       329c28a  tile   GDS, SIGNOFF PASS    +71.9     0       +10.0      0         0      3,891           `Release 1.3`_
clean build, recorded       329c28a  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,691           `Release 1.3`_
clean build, ECO            329c28a  top    GDS, SIGNOFF PASS    +83.7     0       +3.9       0         0      3,695           `Release 1.3`_
clean build, 1 GHz          329c28a  tile   GDS, SIGNOFF PASS    +59.3     0       +4.5       0         0      3,932           `Release 1.3`_
clean build, 1 GHz          329c28a  top    GDS, SIGNOFF PASS    +42.9     0       +4.1       0         0      3,726           `Release 1.3`_
clean build, spares         329c28a  tile   GDS, SIGNOFF PASS    +75.5     0       +9.3       0         0      3,986           `Release 1.3`_
clean build, spares         329c28a  top    GDS, SIGNOFF PASS    +86.9     0       +5.7       0         0      3,842           `Release 1.3`_
clean build, metal          329c28a  top    GDS, SIGNOFF PASS    +86.9     0       +5.7       0         0      3,842           `Release 1.3`_
release, spares             329c28a  tile   GDS, release PASS    +75.5     0       +9.3       0         0      3,986           `Release 1.3`_
release, metal              329c28a  top    GDS, release PASS    +86.9     0       +5.7       0         0      3,842           `Release 1.3`_
low power, lever 1          (draft)  tile   GDS, flow report     +56.9     0       +9.3       n/a       n/a    n/a             `Power recovery levers`_
low power, lever 2          7a13998  tile   GDS, single checks   +61.5     0       +8.9       0         n/a    3,964           `Power recovery levers`_
low power, lever 2          7a13998  top    GDS, single checks   +135.3    0       +6.8       0         n/a    n/a             `Power recovery levers`_
low power, lever 3          (draft)  tile   GDS, single checks   +55.2     0       +8.1       n/a       n/a    n/a             `Power recovery levers`_
low power, lever 2          7a13998  tile   GDS, SIGNOFF PASS    +61.5     0       +8.9       0         0      3,964           `Power recovery levers`_
low power, lever 2          7a13998  top    GDS, SIGNOFF PASS    +135.3    0       +6.8       0         0      3,821           `Power recovery levers`_
low power, band slew        (draft)  top    GDS, flat timing     +90.5     0       -0.4 flat  n/a       n/a    n/a             `Power recovery levers`_
release 1.3.1, first build  2f76c18  tile   GDS, sign-off        +75.5     0       +9.3       0         0      3,986           `Release 1.3.1`_
release 1.3.1, first build  2f76c18  top    GDS, sign-off        +114.2    0       +7.6       0         0      3,831           `Release 1.3.1`_
clean build, recorded       c8ad7e2  tile   GDS, SIGNOFF PASS    +75.5     0       +9.3       0         0      3,986           `Release 1.3.1`_
clean build, recorded       c8ad7e2  top    GDS, SIGNOFF PASS    +114.2    0       +7.6       0         0      3,831           `Release 1.3.1`_
==========================  =======  =====  ===================  ========  ======  =========  ========  =====  ==============  ==============================

The low-power rows come from the sign-off, from single checks of it or, for lever 1, from the flow's
routed report, and those marked (draft) ran from a tree script that was not committed, as their record
says. The rows with SIGNOFF PASS are whole sign-off runs of a working build, not of the clean build.

Runs of the testbench alone, which changed no layout, are recorded in `Testbench gaps closed`_.

.. _Trial netlist and placement: trial-placement.rst
.. _First pass to GDS and sign-off: first-pass.rst
.. _Closure of flat timing and clock balance: closure.rst
.. _Testbench gaps closed: testbench-gaps.rst
.. _Release 1.0: release.rst
.. _Release 1.1: release-1.1.rst
.. _Release 1.1 ECO: eco.rst
.. _1 GHz grade: grade-1ghz.rst
.. _Release 1.2: release-1.2.rst
.. _Release 1.2.1: release-1.2.1.rst
.. _Base with spares: spares.rst
.. _Release 1.3: release-1.3.rst
.. _Power recovery levers: power-recovery.rst
.. _Release 1.3.1: release-1.3.1.rst
