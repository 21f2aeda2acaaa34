# Pakokku-XBAR

Pakokku-XBAR is the 24-link cell-switching core of one fabric plane, in the ASAP7 PDK at 900 MHz. Ingress
blocks to the west request 64-byte cells every 8-cycle frame and stream each granted cell as 64-bit beats.
A matcher in the central band runs three iterations of iSLIP per frame, and eight hardened tiles, each an
8-bit slice of every beat, switch the cells through a 24-by-24 crossbar into per-output cell buffers. The
buffers drain 4 bits per tile and cycle to the egress blocks to the east, against one credit per cell
slot. An APB4 block on its own clock holds the link enables and the status.

![Routed top level with its eight tiles, routing layers M1 to M7 from the GDS](runs/pictures/core-layout.png)

The full-load drop maps of both rails are `runs/pictures/full-load-drop-vdd.png` and `full-load-drop-vss.png`.

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the contracts
with the neighbouring blocks and the hand-off views in `doc/integration.rst`, and the review of the plan
in `doc/design_review.rst`. `runs/` holds the table of layout runs and their records.

## Status

Both levels are routed to GDS at full size. `make signoff` from an empty `build/` at commit `57e2786`
gave SIGNOFF PASS for the tile and for the top, whose verdict includes the tile's, and both runs are
recorded in `runs/signoff.csv`. Every own check of that build passed: four-state start, scan shift through
all 36 chains, flat timing of the top with its tiles at SS, TT and FF in both modes, power ratios over
three seeds, SLVT share, utilization, clock figures, the drop maps, the full-load drop at 1.25 times
full-load power, the top's timing views against flat timing and its LEF against the layout. The design is
signed off on that build, and `signoff/pending` is empty. Release 1.0 is commit `57e2786`: `signoff run
--release` gave SIGNOFF PASS at both levels on that build (run records, Release 1.0). The RTL is frozen at
commit `9238c7d`. Still open are the testbench's listed misses: six mutant survivors that no port
shows, five of them caught by the own clock gate check (run records, Release 1.0, Open weaknesses).

The requirements' estimate of about 241,000 instances assumed 28,000 a tile. At the largest buffer
depth (28 beats) a tile has 19,307 placed cells and the top 29,415, so the block has 183,871. The
specification's planned sizes were corrected to these counts, and nothing was added to reach a size.

## Targets and results

Figures are from the clean build at commit `57e2786`: the whole sign-off runs (`make signoff`, which runs
`signoff run signoff/NAME.toml --record`), the project's own checks of the same build (`make checks`), and
the testbench's runs within the sign-off.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| setup slack, func, SS, 1.111 ns | at least 0 | +71.9 ps | +83.7 ps | sign-off |
| hold slack, worst corner (FF) | at least 0 | +10.0 ps | +3.9 ps | sign-off |
| setup slack, scan shift at 100 MHz, SS | at least 0 | +6,687 ps | +4,767 ps | sign-off |
| port registers from the mean clock arrival | 30 ps | 10.3 ps | 14.2 ps | sign-off |
| clock slew at TT | 60 ps | 38.1 ps | 35.4 ps | sign-off |
| flat timing, tiles in the top, setup | at least 0 | | +74.4 ps (func SS) | own check |
| flat timing, tiles in the top, hold | at least 0 | | +7.1 ps (func FF); +14.0 TT, +20.0 SS | own check |
| flat clock skew, all 54,214 registers | | | 33 ps SS, 21 ps FF | own check |
| SLVT share of instances | 25% | 0.6% | 4.7% (1.3% of the block) | own check |
| tile outline, starting utilization | 2:1, 50% | 116.64 x 58.32 um, 49.8% | | floorplan check |
| die area | 6,803 um2 tile, 75,290 um2 top | 6,802 um2 | 75,286 um2 | sign-off |
| channels between tiles | 10 um | | 8.1 um | floorplan |
| routing layers | M6, M7 | M6 | M7, supply M9 | sign-off |
| static drop at full load, sign-off's activity | 0.6% tile, 1.8% top | 0.19% | 0.65% | sign-off |
| static drop at 1.25 times full load, tile added to top | 3% each rail | | VDD 0.58%, VSS 0.58% (3.65 and 3.68 mV at 68.2 mW; top 3.23 and 3.16 mV, tile 1.78 and 1.84 mV) | own check |
| full-load power, SS | | | 54.59 mW (54.59 to 54.62 over seeds 1 to 3) | own check |
| idle power over full load | 15% | | 4.5% (2.43 mW); 4.5% over seeds 1 to 3 | own check |
| 25% load power over full load | 40% | | 35.5% (19.39 mW); 35.5 to 36.0% over seeds 1 to 3 | own check |
| link rate | at least 99% | | 100% | testbench |
| cut-through, west to east pins | 6 cycles | | 4 | testbench |
| grant delay | 9 cycles | | 7 | testbench |
| DRC, LVS | no class beyond a stock block's | 0, pass | 0, pass | sign-off |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 97%, 85% | sign-off |
| placed instances | 19,307 and 29,415 planned | 19,307 | 29,415 | sign-off |

## Building and testing

The project needs the `signoff` command (the sign-off), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, and OpenROAD, Verilator, KLayout and
Python 3. `build/` holds every result and is made anew by make.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, testbench with coverage and mutants at both levels, the clock gate check in the four-state simulator with its failing case, the tile through placement with its gate and equivalence check, early sign-off of both levels, and the floorplan check with its failing case |
| `make` | both levels from RTL to GDS, with the hand-off views in `build/tile/handoff/` and `build/core/handoff/` |
| `make signoff` | `make`, then the whole sign-off of the tile and the top, then the own checks |
| `make sim` | every testbench run in Verilator and in the four-state simulator |
| `make sim-clock-gates` | every testbench run in both simulators with a probe on each clock gate, which holds every gate to the edges that the specification's clock gating rules allow; `make sim-clock-gates-bad` must fail on a copy of the RTL whose tile root gate never closes |
| `make checks` | the own checks: four-state start, scan shift, flat timing, power ratios, Vt share and clock figures, drop maps, full-load drop at 1.25 times |
| `make compare-views`, `make cell-kinds`, `make worst-paths` | the top's timing views against flat timing, the cells by kind, and the worst paths of each level |

Open items stand in `signoff/pending`, with their figures.
