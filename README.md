# Pakokku-XBAR

Pakokku-XBAR is the 24-link cell-switching core of one fabric plane, in the ASAP7 PDK at 900 MHz and, from
release 1.2, in a second speed grade at 1 GHz. Ingress
blocks to the west request 64-byte cells every 8-cycle frame and stream each granted cell as 64-bit beats.
A matcher in the central band runs three iterations of iSLIP per frame, and eight hardened tiles, each an
8-bit slice of every beat, switch the cells through a 24-by-24 crossbar into per-output cell buffers. The
buffers drain 4 bits per tile and cycle to the egress blocks to the east, against one credit per cell
slot. An APB4 block on its own clock holds the link enables and the status.

![Routed top level of release 1.3.1 with its eight tiles, routing layers M1 to M7 from the GDS](runs/pictures/busy-core-layout.png)

The full-load drop maps of both rails of release 1.3.1 are `runs/pictures/busy-full-load-drop-vdd.png`
and `busy-full-load-drop-vss.png`.

Release 1.1 resets the link enables `IN_ENABLE` and `OUT_ENABLE` to 0, so that no link is granted until
software enables it, and reads `ID` as `0x5842_0118`. It is made as an ECO of 50 cells on the routed top
of release 1.0, whose RTL and scripts are unchanged. The tiles are release 1.0's.

Release 1.2 adds the 1 GHz grade: release 1.1's RTL and testbench implemented again with `clk` at 1.000
ns, with the same outline, pins, layers and bumps, so that it drops into the same chip floorplan. Its
views carry the grade in their names (`build/1ghz/*/handoff/xbar_*_1ghz.*`), and it reads the same `ID`.
The 900 MHz grade stays the release for the other chips.

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the contracts
with the neighbouring blocks and the hand-off views in `doc/integration.rst`, and the review of the plan
in `doc/design_review.rst`. `runs/` holds the table of layout runs and their records.

## Status

Release 1.3.1 is commit `c8ad7e2`, and both of its levels are signed off. `make signoff` from an
empty `build/` at that commit gave SIGNOFF PASS for `xbar_tile_busy` and `xbar_core_busy`, every own
check passed on the top with its tiles, the routed top was proved equal to the patched RTL, and
`signoff run --release` passed for both on the same build (run records, Release 1.3.1). It is release 1.3's product with the
`CFG_BUSY` mend: `CFG_BUSY` is held at 1 while the APB side's copy of either reset is up, so that it no
longer reads 0 for an enable write whose word a core reset lost (interface specification, section
Registers, and specification, section Configuration and status). The mend and the bench that checks it are patches in `eco/`
that make applies to copies of the RTL, model and bench, after release 1.1's. The tile is release 1.3's
tile with spares, built again into the same layout, netlist, parasitics and views. The top is laid out
again with release 1.3's scripts, constraints, floorplan and spare plan from the RTL that carries release
1.1's change and the mend, so release 1.1's change is in its RTL and all 1,287 spares of its band are
free. Its LEF equals that of release 1.3's base top, and its ports, pins, pin order and outline pass the
sign-off's frozen check against it. The tile's hand-off constraints of both modes are now written from a
session of the routed tile, as the top's are, and name their reference pins (run records, Release
1.3.1). Release 1.3.1's views are in `build/busy/tile/handoff/` and `build/busy/core/handoff/`.

`make` and `make signoff` build and sign off release 1.3.1 alone, with release 1.3's tile and base top
for its frozen check. Earlier releases are built by `make signoff` at their own commits:

| Release | Commit | What it is | Signed off | `CFG_BUSY` fault |
|---|---|---|---|---|
| 1.0 | `57e2786` | tile and top, enables reset to all ones | yes | carries it |
| 1.1 | `f380f8e` | enables reset to 0, `ID` `0x5842_0118`, as an ECO of 50 cells on release 1.0's top | yes | carries it |
| 1.2 | `4eb1512` | the 1 GHz grade of release 1.1 | no, the grade's tile was left open | carries it |
| 1.2.1 | `01b29ec` | the 1 GHz grade with the `idle_single` run mended | yes | carries it |
| 1.3 | `329c28a` | a base with spare cells, and release 1.1's change on it in metal alone | yes | carries it |
| 1.3.1 | `c8ad7e2` | release 1.3's tile, the top again with the mend | yes | mended |
| 1.4 | none | release 1.3 laid out for lower power (`make low-power`), deferred | no | carries it |

Release 1.1's ECO (`tools/eco.mk`, `flow/eco/`, `scripts/eco_patch.py`) runs at `f380f8e` and in every
release build up to `329c28a`, and release 1.3's metal change (`tools/metal.mk`, `flow/metal/`,
`scripts/spare_map.py`) at `329c28a`. Release 1.3.1 no longer needs them, and they stay in the tree
outside `make`, `make signoff` and `make check`.

Every release before 1.3.1, and the build of release 1.4, carries the `CFG_BUSY` fault, and their
testbenches miss it. With an odd number of words sent since the last core reset, an enable write whose
word leaves at a3 while `rst_n` falls within its T3 is followed by a `STATUS` read with `CFG_BUSY` at 0,
because the core side's handshake reset clears the acknowledge toggle to the value of the request of a
word that the core never took. The copy and the word after the reset are right, so only the status bit
is wrong. Those testbenches took any `CFG_BUSY` from `rst_n` falling until the core reset reached the
APB side, and no run read `STATUS` in the one cycle where the fault shows, so their sign-off runs passed.
Their tile hand-off folders, built at their commits, hold the project's constraint files, which source
the sign-off's helper from its install folder for their reference pins and cannot be read without it.

Release 1.3 is commit `329c28a`, and every level of it is signed off. It implements the 900 MHz core
again on a base with spare cells, 72 clusters of 13 cells in each tile and 99 in the band, from release
1.0's RTL and scripts with one added spare stage, and makes release 1.1's change on the routed base in the
metal and via layers alone: 72 spares in 15 clusters take the change's gates, and no cell is added,
removed, resized or moved. `make signoff` from an empty `build/` at that commit built every release and
gave SIGNOFF PASS for all eight configurations: the tile, the release 1.0 top, the ECO's top, the 1 GHz
grade's tile and top, the tile with spares (`xbar_tile_spares`), the base top (`xbar_core_spares`) and
the metal top (`xbar_core_metal`). Every own check passed on the four tops with their tiles, and the
routed netlists of the ECO's, the grade's and the metal top were proved equal to the patched RTL.
`signoff run --release` passed for `xbar_tile_spares` and `xbar_core_metal` on the same build (run
records, Release 1.3). The five earlier configurations' figures equal release 1.2.1's. Release 1.3's
views are in `build/spares/tile/handoff/` and `build/spares/metal/handoff/`, with pins and outline equal
to release 1.1's.

Release 1.2.1 is commit `01b29ec` and stays signed off. `make signoff` from an empty
`build/` at that commit built release 1.0, the ECO of release 1.1 and both levels of the 1 GHz grade,
and gave SIGNOFF PASS for all five configurations: the tile, the release 1.0 top, the ECO's top, and the
grade's tile and top. Every own check passed on the three tops, and the grade's and the ECO's routed top
netlists were proved equal to the patched RTL. `signoff run --release` passed for the ECO's top and for
both levels of the grade (run records, Release 1.2.1). The commits after `01b29ec` change only documents
and records.

Release 1.2.1 changes only the testbench's `idle_single` run. Release 1.2 (`4eb1512`) left the grade's
tile SIGNOFF OPEN because that run, from the gate simulation's third random start at 1.000 ns, drew no
frame that needs a third-iteration match and failed its own coverage condition. The run now ends its
dense phase with one frame planned against the arbiters' pointers, which needs the third iteration from
every start. The layouts and every recorded sign-off figure are release 1.2's.

Release 1.1 is commit `f380f8e` and stays signed off: its figures and those of release 1.0 came out
equal in the release 1.2, 1.2.1 and 1.3 builds. Release 1.1 resets the enables to 0 and reads `ID` as `0x5842_0118`, by
a patch of two RTL constants and a testbench patch in `eco/` that make applies to copies, and on the
routed top of release 1.0 (commit `57e2786`) 48 AND2 gates, one OR2 and one buffer are added on fillers
beside their registers. The hand-off views of the ECO's top are in `build/eco/handoff/`.

The 1 GHz grade closed with the release's layout scripts: synthesis at 1.000 ns and the flow's repairs
met the matcher's accept cone, and the tile's budgets for the clock gate enables `clk_en` and
`drain_start`, which the top sends, were moved from the flat paths to 530 and 590 ps. Its views are in
`build/1ghz/tile/handoff/` and `build/1ghz/core/handoff/`, and `build/1ghz/*/reports/handoff_changes.rst`
states their differences from release 1.1's. The top's ports, pins, pin order and outline equal release
1.0's (the sign-off's frozen check).

Still open are the testbench's listed misses: four mutant survivors at the top and two in the tile that
no port shows, five of them caught by the own clock gate check (run records, Release 1.0, Open
weaknesses, and Release 1.1), and the same six in release 1.3.1's runs. In a core reset the bench takes
`CFG_BUSY` at 0 or 1 after an APB edge at which the APB side may or may not already be in reset, and the
`busy_reset` sweep moves `rst_n` in steps of one `clk` period, so where it falls within a step depends on
the start (run records, Release 1.3.1). The power figures leave out glitch power, and the sign-off's DRC runs on a
sample of windows. On the metal top of release 1.3 the flat hold margin at FF is 2.1 ps, against 7.1 ps
on release 1.1's top, and its timing views are compared with release 1.1's rather than held to flat
timing (run records, Release 1.3, Not run and Open weaknesses). On release 1.3.1's top it is 6.2 ps.

The requirements' estimate of about 241,000 instances assumed 28,000 a tile. At the largest buffer
depth (28 beats) a tile has 19,307 placed cells and the top 29,415, so the block has 183,871. The
specification's planned sizes were corrected to these counts, and nothing was added to reach a size.
In the 1 GHz grade the tile has 19,637 placed cells and the top 29,933, 187,029 in all. Release 1.3's tile has 19,223 cells that serve the function and 936 spare cells, and its top 29,732 and 1,287, so the block holds 183,516 cells that serve the function and 8,775 spares, 192,291 in all. Release 1.3.1's top has 29,617 cells that serve the function and 1,287 spares, so its block holds 183,401 and 8,775, 192,176 in all.

## Targets and results

The column of release 1.3.1's top is from its clean build at commit `c8ad7e2` (run records,
Release 1.3.1), whose tile equals release 1.3's tile with spares and gave the same figures. The other
figures are from the clean build of release 1.3 at commit `329c28a`: the whole sign-off runs (`make
signoff`, which runs `signoff run signoff/NAME.toml --record`), the project's own checks of the same
build, and the testbench's runs within the sign-off. The five earlier configurations' figures equal the
clean builds of release 1.2.1 at `01b29ec` and release 1.2 at `4eb1512`, and those of the tile, the
release 1.0 top and the release 1.1 top equal the clean builds of release 1.0 at `57e2786` and release
1.1 at `f380f8e`. The 1 GHz columns are the grade's, at 1.000 ns. The two columns of release 1.3 are the
tile with spares and the metal top, whose figures equal the runs of their first build (run records, Base
with spare cells and the metal-only change).

| Target | Limit | Tile | Top, release 1.0 | Top, release 1.1 | Tile, 1 GHz | Top, 1 GHz | Tile with spares (releases 1.3 and 1.3.1) | Top, release 1.3 (metal) | Top, release 1.3.1 | Source |
|---|---|---|---|---|---|---|---|---|---|---|
| setup slack, func, SS, 1.111 ns (1.000 ns in the 1 GHz grade) | at least 0 | +71.9 ps | +83.7 ps | +83.7 ps | +59.3 ps | +42.9 ps | +75.5 ps | +86.9 ps | +114.2 ps | sign-off |
| hold slack, worst corner (FF) | at least 0 | +10.0 ps | +3.9 ps | +3.9 ps | +4.5 ps | +4.1 ps | +9.3 ps | +5.7 ps | +7.6 ps | sign-off |
| setup slack, scan shift at 100 MHz, SS | at least 0 | +6,687 ps | +4,767 ps | +4,767 ps | +6,738 ps | +4,772 ps | +6,681 ps | +4,768 ps | +4,772 ps | sign-off |
| port registers from the mean clock arrival | 30 ps | 10.3 ps | 14.2 ps | 14.2 ps | 9.1 ps | 27.2 ps | 13.9 ps | 9.1 ps | 9.8 ps | sign-off |
| clock slew at TT | 60 ps | 38.1 ps | 35.4 ps | 35.4 ps | 32.6 ps | 31.0 ps | 41.7 ps | 35.1 ps | 32.1 ps | sign-off |
| flat timing, tiles in the top, setup | at least 0 |  | +74.4 ps (func SS) | +74.4 ps (func SS) |  | +32.9 ps (func SS) |  | +76.5 ps (func SS) | +100.5 ps (func SS) | own check |
| flat timing, tiles in the top, hold | at least 0 |  | +7.1 ps (func FF); +14.0 TT, +20.0 SS | +7.1 ps (func FF); +14.0 TT, +20.0 SS |  | +7.5 ps (func FF); +12.2 TT, +23.4 SS |  | +2.1 ps (func FF); +13.8 TT, +23.0 SS | +6.2 ps (func FF); +13.8 TT, +22.4 SS | own check |
| flat clock skew, all 54,214 registers |  |  | 33 ps SS, 21 ps FF | 33 ps SS, 21 ps FF |  | 46 ps SS |  | 39 ps SS, 26 ps FF | 36 ps SS, 24 ps FF | own check |
| SLVT share of instances | 25% | 0.6% | 4.7% (1.3% of the block) | 4.7% (1.3% of the block) | 1.8% | 4.4% (2.2% of the block) | 1.4% | 4.2% (1.8% of the block) | 4.9% (1.9% of the block) | own check |
| tile outline, starting utilization | 2:1, 50% | 116.64 x 58.32 um, 49.8% |  |  | same outline |  | same outline |  | | floorplan check |
| die area | 6,803 um2 tile, 75,290 um2 top | 6,802 um2 | 75,286 um2 | 75,286 um2 | 6,802 um2 | 75,286 um2 | 6,802 um2 | 75,286 um2 | 75,286 um2 | sign-off |
| channels between tiles | 10 um |  | 8.1 um | 8.1 um |  | 8.1 um |  | 8.1 um | 8.1 um | floorplan |
| routing layers | M6, M7 | M6 | M7, supply M9 | M7, supply M9 | M6 | M7, supply M9 | M6 | M7, supply M9 | M7, supply M9 | sign-off |
| static drop at full load, sign-off's activity | 0.6% tile, 1.8% top | 0.19% | 0.65% | 0.65% | 0.24% | 0.74% | 0.24% | 0.66% | 0.65% | sign-off |
| static drop at 1.25 times full load, tile added to top | 3% each rail |  | VDD 0.58%, VSS 0.58% at 68.2 mW | VDD 0.58%, VSS 0.58% at 68.3 mW |  | VDD 0.71%, VSS 0.70% at 78.0 mW |  | VDD 0.65%, VSS 0.64% at 68.5 mW | VDD 0.65%, VSS 0.64% at 68.6 mW | own check |
| full-load power, SS |  |  | 54.59 mW (54.59 to 54.62 over seeds 1 to 3) | 54.60 mW (54.60 to 54.62) |  | 62.39 mW (62.32 to 62.40 over seeds 1 to 3) |  | 54.82 mW (54.82 to 54.84 over seeds 1 to 3) | 54.86 mW (54.86 to 54.87 over seeds 1 to 3) | own check |
| idle power over full load | 15% |  | 4.5% (2.43 mW); 4.5% over seeds 1 to 3 | 4.5% (2.43 mW); 4.5% over seeds 1 to 3 |  | 4.7% (2.95 mW); 4.7% over seeds 1 to 3 |  | 5.0% (2.74 mW); 5.0% over seeds 1 to 3 | 5.0% (2.76 mW); 5.0% over seeds 1 to 3 | own check |
| 25% load power over full load | 40% |  | 35.5% (19.39 mW); 35.5 to 36.0% over seeds 1 to 3 | 35.4% (19.35 mW); 35.4 to 36.0% over seeds 1 to 3 |  | 35.8% (22.36 mW); 35.8 to 36.3% over seeds 1 to 3 |  | 35.4% (19.40 mW); 35.4 to 36.0% over seeds 1 to 3 | 35.4% (19.43 mW); 35.4 to 36.0% over seeds 1 to 3 | own check |
| link rate | at least 99% |  | 100% | 100% |  | 100% |  | 100% | 100% | testbench |
| cut-through, west to east pins | 6 cycles |  | 4 | 4 |  | 4 |  | 4 | 4 | testbench |
| grant delay | 9 cycles |  | 7 | 7 |  | 7 |  | 7 | 7 | testbench |
| DRC, LVS | no class beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | sign-off |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | sign-off |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 97%, 85% | 97%, 85% | 100%, 90% | 97%, 85% | 100%, 90% | 97%, 85% | 97%, 85% | sign-off |
| placed instances | 19,307 and 29,415 planned | 19,307 | 29,415 | 29,465 | 19,637 | 29,933 | 20,159, of them 936 spares | 31,019, of them 1,287 spares (72 in use) | 30,904, of them 1,287 spares (none in use) | sign-off |
| ECO: cells added, removed, resized, moved | at most 50, 0, 0, 0 (own goals) |  |  | 50, 0, 0, 0 |  |  |  | 0, 0, 0, 0 (locked goals of 0) | | sign-off |
| ECO: nets routed again | at most 101 (own goal) |  |  | 101 |  |  |  | 138 (own goal 138) | | sign-off |

## Building and testing

The project needs the `signoff` command (the sign-off), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, and OpenROAD, Verilator, KLayout and
Python 3. `build/` holds every result and is made anew by make.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, the bench with coverage and mutants on both levels of release 1.3.1, `idle_single` on the patched RTL from its once-failing start, over 30 starts at each period and on a testbench copy that must fail, the clock gate check in the four-state simulator with its failing case, release 1.3.1's tile through placement with its gate and equivalence check, early sign-off of both levels, the floorplan check with its failing case, the tile's spare reach with its failing case, the tile's hand-off constraint check with its failing case, the `busy_reset` sweep on the RTL without the mend, which must fail, and the low-power configurations read with their design files |
| `make` | release 1.3's tile with spares and its base top in `build/spares/`, then both levels of release 1.3.1 from RTL to GDS in `build/busy/`, with the hand-off views in `build/busy/tile/handoff/` and `build/busy/core/handoff/` |
| `make signoff` | `make`, then the whole sign-off of `xbar_tile_busy` and `xbar_core_busy`, the own checks on the top with its tiles, the equivalence of the routed top with the patched RTL, and the spare reach of both levels |
| `make busy`, `make checks-busy`, `make equivalence-busy`, `make busy-reach`, `make busy-reset-bad`, `make handoff-sdc-bad` | release 1.3.1 alone, its own checks, the equivalence of its routed top with the patched RTL, its spare reach, the `busy_reset` sweep on the RTL without the mend, which must fail, and the hand-off constraint check on the project's own constraint file, which must fail |
| `make grade`, `make checks-grade`, `make equivalence-grade`, `make vt-mix-grade` | the 1 GHz grade alone, its own checks, the equivalence of its routed top with the patched RTL, and its cells by unit and threshold voltage |
| `make sim` | every testbench run in Verilator and in the four-state simulator |
| `make idle-single-case`, `make idle-single-sweep`, `make idle-single-bad` | `idle_single` on the patched RTL from the third random start at 1.000 ns, from starts 1 to 30 at 1.111 ns and 1.000 ns (summary in `build/idle_single/sweep.txt`), and on a testbench copy whose planned frame cannot reach the third iteration, which must fail with the coverage message |
| `make sim-clock-gates` | every testbench run in both simulators with a probe on each clock gate, which holds every gate to the edges that the specification's clock gating rules allow; `make sim-clock-gates-bad` must fail on a copy of the RTL whose tile root gate never closes |
| `make route-eco`, `make checks-eco` | the ECO of release 1.1 alone, and the own checks on its layout, outside `make` |
| `make spares`, `make checks-metal`, `make equivalence-metal` | release 1.3, outside `make`: the tile and top with spare cells in `build/spares/`, release 1.1's change made on that base from spares alone, with the views in `build/spares/*/handoff/`; the own checks on the metal top, and the equivalence of its routed netlist with the patched RTL |
| `make spares-reach`, `make spares-reach-bad`, `make metal-map-bad`, `make spares-changes` | every register's distance to a whole spare cluster at both levels and the spares within reach of the change, the same check on a tile without one cluster, which must fail, the spare mapping with drivers that reach no spare, which must fail, and release 1.3's views against release 1.1's |
| `make low-power`, `make checks-low-power`, `make equivalence-low-power`, `make low-power-reach`, `make low-power-changes` | release 1.4: the low-power tile and top in `build/low_power/` with their views against release 1.3's, their own checks, the equivalence of the routed top with the patched RTL, and the spare reach of the tile and of release 1.1's change at the top, each with its failing case |
| `make power-breakdown CHECKS_DIR=...` | the power check's runs of one build summed by class of cell, as in the run record Power breakdown of release 1.3 |
| `make checks` | the own checks: four-state start, scan shift, flat timing, power ratios, Vt share and clock figures, drop maps, full-load drop at 1.25 times |
| `make compare-views`, `make cell-kinds`, `make worst-paths` | the top's timing views against flat timing, the cells by kind, and the worst paths of each level |

Open items stand in `signoff/pending`, with their figures.
