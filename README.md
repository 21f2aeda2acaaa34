# Pakokku-XBAR

Pakokku-XBAR is the 24-link cell-switching core of one fabric plane, in the ASAP7 PDK at 900 MHz. Ingress
blocks to the west request 64-byte cells every 8-cycle frame and stream each granted cell as 64-bit beats.
A matcher in the central band runs three iterations of iSLIP per frame, and eight hardened tiles, each an
8-bit slice of every beat, switch the cells through a 24-by-24 crossbar into per-output cell buffers. The
buffers drain 4 bits per tile and cycle to the egress blocks to the east, against one credit per cell
slot. An APB4 block on its own clock holds the link enables and the status.

![Placed top level: eight tiles in one column with the band at mid-height](runs/pictures/core-placement.png)

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the contracts
with the neighbouring blocks in `doc/integration.rst` and the review of the plan in
`doc/design_review.rst`. `runs/` holds the table of layout runs and their records.

## Status

Both levels are routed to GDS at full size. On the layouts of commit `98ba1bf` the whole sign-off gives
SIGNOFF PASS for the tile and for the top, whose verdict includes the tile's, and both runs are recorded
in `runs/signoff.csv`. The design is **not signed off**, because the project's own flat timing check
across the hierarchy misses hold by 15.8 ps at the band's input-port registers (`signoff/pending` gives
the cause). The RTL is frozen at commit `9238c7d`, and a change to it now needs a reason from a report, a
review or a failing test.

The requirements' estimate of about 241,000 instances assumed 28,000 a tile. At the largest buffer
depth (28 beats) a tile has 19,307 placed cells and the top 31,192, so the block has 185,648. The
specification's planned sizes were corrected to these counts, and nothing was added to reach a size.

## Targets and results

Figures are from the whole sign-off runs of commit `98ba1bf` (`signoff run signoff/NAME.toml`), except
where the source column names the project's own check (`make checks`) or the testbench's workload run.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| setup slack, func, SS, 1.111 ns | at least 0 | +71.9 ps | +111 ps | sign-off |
| hold slack, worst corner (FF) | at least 0 | +10.0 ps | +2.8 ps | sign-off |
| setup slack, scan shift at 100 MHz, SS | at least 0 | +6,687 ps | +4,791 ps | sign-off |
| port registers from the mean clock arrival | 30 ps | 10.3 ps | 23.2 ps | sign-off |
| clock slew at TT | 60 ps | 38.1 ps | 29.9 ps | sign-off |
| flat timing, tiles in the top, hold | at least 0 | | -15.8 ps (FF) | own check, **missed** |
| flat timing, tiles in the top, setup | at least 0 | | +99.3 ps (SS) | own check |
| SLVT share of instances | 25% | 0.6% | 4.2% (1.2% of the block) | own check |
| tile outline, starting utilization | 2:1, 50% | 116.64 x 58.32 um, 49.8% | | floorplan check |
| channels between tiles | 10 um | | 8.1 um | floorplan |
| routing layers | M6, M7 | M6 | M7, supply M9 | sign-off |
| static drop at full load | 0.6% tile, 1.8% top (3% at 1.25 times) | 0.19% | 0.65% | sign-off |
| idle power over full load | 15% | | 4.4% (2.41 of 54.50 mW) | own check |
| 25% load power over full load | 40% | | 35.7% (19.45 of 54.50 mW) | own check |
| link rate | at least 99% | | 100% | testbench |
| cut-through, west to east pins | 6 cycles | | 4 | testbench |
| grant delay | 9 cycles | | 7 | testbench |
| DRC, LVS | no class beyond a stock block's | 0, pass | 0, pass | sign-off |
| line and branch coverage | 90% | 100%, 100% | 100%, 100% | sign-off |
| mutants caught, all and control | 85%, 70% | 100%, 90% | 93%, 85% | sign-off |
| placed instances | 19,300 and 31,200 planned | 19,307 | 31,192 | sign-off |

## Building and testing

The project needs the `signoff` command (the sign-off), the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, and OpenROAD, Verilator, KLayout and
Python 3. `build/` holds every result and is made anew by make.

| Command | What it does |
|---|---|
| `make check` | the test command: lock, testbench with coverage and mutants at both levels, the tile through placement with its gate and equivalence check, early sign-off of both levels, and the floorplan check with its failing case |
| `make` | both levels from RTL to GDS, with the hand-off views in `build/tile/handoff/` and `build/core/handoff/` |
| `make signoff` | `make`, then the whole sign-off of the tile and the top, then the own checks |
| `make sim` | every testbench run in Verilator and in the four-state simulator |
| `make checks` | the own checks: four-state start, scan shift, flat timing, power ratios, Vt share and clock figures, drop map |

Open items stand in `signoff/pending`, with their figures.
