# hopkinton-lttpr

The datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links. Each lane receives one
20-bit word per cycle, finds 128b/132b block and frame lock, is deskewed against its link, has up to two symbol
errors per RS(198,194) codeword corrected, and is sent again at one word per cycle. Eight identical hardened lane
partitions (`lttpr_lane`) sit in a column beside a top strip (`lttpr`) that holds link control, lane-remap crossbars,
training patterns, error counters and an APB4 register file. It is closed on ASAP7 at 1.0 GHz under a
long-life technology set (5% aging derate on top of OCV, 120 ps data and 60 ps clock transition limits).

![routed top level](doc/images/lttpr_routed.png)

The routed top of release 1.1 (run 21, whose layout runs 24 and 27 reproduced), drawn from its GDS on the signal and trunk
layers M2 to M7: the eight partitions stacked north to south in the west column, lane 0 at the north, and the top
strip along their east side with its M7 supply straps and trunks. The placed top and partition, with their units coloured, are in `doc/images/lttpr_placed.png` and
`doc/images/lttpr_lane_placed.png`.

## Release 1.2

Release 1.2 is the default build and is **in progress, not signed off**. It has release 1.1's function and lays both
levels out afresh from one set of stages, with groups of spare cells for later fixes in metal alone (Plan, Spare
cells). Release 1.1's RTL, testbench and model changes are ordinary files in `rtl/`, `tb/` and `model/`, and the
ECO-on-1.0 stages have left the build. Besides the spares, release 1.2 keeps the partition's clock trunks clear of the
M6 strap pairs, so that the global router keeps them on M5 and M6 (run 31), and places the top's status registers
under their north pins, with `status_link_up` driven by a copy of the link-up state (run 32). The RTL change is equal
at the ports, by Yosys `equiv_induct`, and the top's testbench, coverage and mutant checks pass on it in CI. Two
reviews of the changes are rows 37 to 45 of the design review.

The first rebuild (run 33, a clean clone of f3abcdd) routed both levels, but the partition's sign-off stopped on a
tie net and a tie cell of one name, which a Verilog netlist cannot hold. Commit 4748ab6 names them apart, and the
partition built again from run 33's placement at that commit (run 34) gives SIGNOFF OPEN with only the mutant bar
open, as in release 1.1. The clock-tree changes made after it (run 35) have not been through a full build. A full `make
signoff` of release 1.2 from one commit has not been run yet, so the figures in the table of targets are release
1.1's, and what release 1.2 has measured so far is below and in the run record Release 1.2.

| Release 1.2 figure | Target | Measured so far |
|---|---|---|
| Partition sign-off | SIGNOFF PASS | OPEN, 27 checks pass, only the mutant bar open (25 of 30 against 26, the same draw); setup +40.6 ps at SS, hold +8.1 ps at FF, clock slew 19.4 ps, IR 0.41% (run 34) |
| Spare cells, partition | 1% to 2% of cells, every cell within the 31 um reach of each kind | 300 spares, 1.37%, farthest cell 26.8 um (run 34) |
| Spare cells, top | as above | 366 spares, 1.98% at placement, farthest cell 28.8 um (on the placed 1.1 top) |
| Partition trunk-layer share | at least 90%, aim 92% | 95.2% (run 34), 90.3% in release 1.1 |
| Top status outputs | met, fixed at the cause | +309 ps at the clock-tree stage (run 32), +14.5 ps in release 1.1 at sign-off |
| Clock slew at every pin of the clock network | at most 60 ps | release 1.1 reads 70.8 ps (partition) and 102.0 ps (top) at SS; 47.5 ps (partition, extracted) and 51.0 ps (top, global route) in the trial of run 35, see Open |

## Releases 1.1 and 1.0

Each earlier release is built from a checkout of its own commit, with `make signoff` there. Release 1.1 is commit
8953d22. It was an ECO on the routed top of release 1.0: its RTL and testbench changes were patches in `eco/`, and its
stages placed and routed the changed logic in free sites of the 1.0 top (Plan, Releases). After a skew buffer
overflow a link is restarted through its enable sequence, with no register write, so that it goes down once and comes
up once within 2,300 cycles (Interface, Recovery after an overflow). Its figures come from runs 25 to 27, one `make
signoff` in a clean clone of 8953d22, and runs 28 to 30 gave them again on a replaced machine (run record Release 1.1
ECO).

Release 1.0 is declared, and it is **not signed off**. The partition's mutant bar is missed by one mutant (25 of 30
caught against 26), and with it the top's `levels` check. Three attempts were made on it, and the five survivors change
no output of the partition (run record Mutant check's copy of the RTL). Every other sign-off check passes at both
levels, and the project's own checks pass on the same databases. Release 1.0 is commit 484b698. Its figures come
from runs 18 and 20 of the run table. The partition (run 18) was rebuilt from a clean clone of commit 270f6ca by `make
signoff`, and the top (run 20) in the same clone at commit 5e11def, whose top grid adds one VSS strap (run record
Release rebuild). No file that a stage reads has changed since 5e11def.

## Targets and results

The figures are those of release 1.1, from the clean rebuild of runs 25 to 27 at commit 8953d22. `make signoff` gives SIGNOFF OPEN at the
partition, where only the mutant bar is open, and SIGNOFF OPEN at release 1.1's top, where 29 checks pass, `frozen`
and `equiv` among them, and only `levels` is open. The open items stand in `signoff/pending` with their figures and
causes. The partition's figures equal release 1.0's (run 18), and the top of release 1.0 gave run 20's figures.
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with propagated clocks, extracted parasitics, the 5% OCV and
5% aging derates and 30/8 ps of uncertainty. SRAM figures rest on the macros' typical-only Liberty and are estimates.
RTL freeze was declared at commit b1fe23c. The RTL has changed since for the rx gate of a disabled lane (commit c8a549a,
design review rows 26 to 30), in release 1.1 for the restart after an overflow (rows 31 to 36), and in release 1.2 for
the copy of the link-up state that drives `status_link_up` (rows 43 to 45).

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, twelve testbench runs on the RTL | all pass | 12 of 12 at both levels, and on both netlists from four starts each (`bench` and `gatesim`, runs 25 and 27) | met |
| Recovery after an overflow | one link-down and one link-up, within 2,300 cycles, no register write | one of each in every recovery, up again 1,151 to 1,315 cycles after going down in three recoveries (`overflow`, run 27), and 1,039 to 1,283 cycles in 144 recoveries at up to 11 blocks of skew (`make recovery-sweep`, commit eb7df97) | met |
| Latency, receive word to transmit word | at most 220 cycles | 199 cycles in the workload, 209 at most (`ppm`), runs 25 and 27 | met |
| Throughput | 1000 words per 1000 cycles | 1000 (`bench_tx_words_per_kcycle`, runs 25 and 27) | met |
| Core clock, partition, func and shift | 1.0 GHz at SS | setup +34.5 ps at SS, hold +8.2 ps at FF (run 25) | met |
| Core clock, top, func and shift | 1.0 GHz at SS | setup +14.5 ps at SS on the `status_lane_lock[6]` output budget (+15.5 ps in release 1.0), +19.6 ps between registers; hold +11.4 ps at FF (+11.8 ps); shift +19.6 and +11.4 ps; on the partition's timing models (run 27) | met |
| Clock slew at register and macro clock pins | at most 60 ps | partition 25.4 ps (run 25); top 34.4 ps (run 27) | met |
| Clock slew at every pin of the clock network, SS | at most 60 ps | partition 70.8 ps on 9 pins of the gated rx clock, top 102.0 ps on 35 leaf-buffer inputs (`make lane-clock-slew top-clock-slew` on the final layouts of runs 25 and 27); within 60 ps at FF | missed, see Open |
| Data slew and capacitance | at most 120 ps | none over at either level (`electrical`, runs 25 and 27) | met |
| Partition size | about 22,000 cells | 21,825 standard cells at synthesis, `FEC_BYTES` = 6 (run 25) | met |
| Top size | about 12,000 cells | 16,862 standard cells at synthesis (run 27) | 41% over, see the plan, Design |
| Partition utilization and outline | 53% at the start, at most 6,474.3 um2 | 53.0%, 137.808 x 46.980 um, 6,474.2 um2 (run 25) | met |
| Die aspect, area and channels | about 1:2.4, at most 76,965 um2, channels at most 12 um | 179.28 x 429.30 um (1:2.39), 76,965 um2, channels 7.02 um, strip 33.05 um (run 27, kept by `frozen`) | met |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.43% (run 25); top 1.27% fed at the bump points (run 27) | met |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels (runs 25 and 27) | met |
| Trunk-layer share | at least 90% | partition 90.3% on M5 and M6 (run 25); top 92.6% on M6 and M7 (run 27) | met |
| SLVT share | at most 28% of cells | 0% at both levels, the flow is LVT only (runs 25 and 27) | met |
| Mutants | 26 of 30 and 14 of 20 caught | partition 25 of 30 and 18 of 20 (run 25); top 27 of 30 and 20 of 20 (run 27) | partition open |
| Coverage | 90% of lines and branches | partition 99.0% and 98.3% (run 25); top 99.2% and 98.4% (run 27) | met |
| Scan shift through every chain | each chain shifts at its length | 4 of 4 partition chains, 35 of 35 top chains with the partition in all eight places (runs 25 and 27) | met |
| Outputs after reset, four-state simulation | no control output X or Z | 0 of 119 unknown, in all three cases (`make reset-sim`, run 27) | met |
| Gated rx clocks of a disabled link | no edges from 40 cycles after the disable | 0 edges over the eight lanes in the `idle` and `enable` runs (`make rx-gate-quiet`, run 27) | met |
| Idle power ratio | idle within 15% of full load | 5.76%, 4.86 of 84.33 mW of standard-cell power at TT on the routed netlists (`make idle-power`, runs 25 and 27); of the idle 4.86 mW the top holds 3.28 mW, mostly its clock tree (1.25 mW) and the counters, and the eight partitions 1.58 mW | met |
| Flat timing of the hierarchy | own script at SS and FF | func: setup +9.7 ps at SS (+11.0 ps in release 1.0), hold +8.2 ps at FF; shift: +19.6 and +8.2 ps, on the routed netlists and SPEFs (`make flat-timing`, runs 25 and 27) | met |

## Open

- Release 1.2 has not yet been built and judged by one `make signoff` from one commit, nor its views by `make
  handoff`, and its top has not been judged by the sign-off command.
- The metal-only ECO trial (`make trial-eco trial-signoff`, run record Metal-only ECO trial) ran on run 33's top,
  whose tie nets still had their cells' names, so `frozen` and `equiv` passed only on copies with the nets renamed,
  and the trial's whole sign-off was not run. Its patch left 18 slew misses (worst -2.42 ps) on one reused net that
  took four spare inputs, which should get a spare `BUFx2` of its own.
- Clock slew inside the clock network. The long-life set limits clock nets to 60 ps. Sign-off's `electrical` check
  takes the SDC's clock-path limit at register and macro clock pins only, as OpenSTA does, and judges the tree's own
  buffer and gate pins against the 120 ps data limit, so it passed release 1.1. The project's own
  `scripts/clock_net_slew.tcl` stands in: on release 1.1's final layouts it reads 70.8 ps at SS on the partition's
  gated rx clock (the rx clock gate's output net and the leaf buffers after it) and 102.0 ps at the inputs of leaf
  buffers on two upper nets of the top's delayed branch, and under 60 ps at FF. The clock-tree stages now size every
  clock gate up, buffer clock wires longer than 40 um in the partition and split the top's upper tree nets to five
  leaves a buffer. In a trial on the first rebuild's databases (run 35), the partition then read 47.5 ps on its
  extracted layout and the top 51.0 ps at global route, with the partition's hold at FF down from +8.35 to +5.85 ps.
  A full rebuild has not confirmed it, and the item stands in `signoff/pending` as a `tool:` row.
- The partition's mutant bar (25 of 30 against 26) and with it the top's `levels` check. Three attempts were made:
  five bench checks at run 11, the SRAM models' per-access clock check and the `overflow` run, and a reading of each of
  the five survivors left, which change no output of the partition. The partition's RTL is unchanged in release 1.2,
  so the row stands as listed, with the same draw. The item stays in `signoff/pending`.
- Known weaknesses that no check fails on:
  - the top's hand-off SDC reads 1.9 ps less setup at SS than sign-off, because one SDC refers the port budgets to one
    register for all three corners, where sign-off picks one at each corner (Integration, Hand-off views);
  - the recovery bound rests on a scrambled payload and error-free headers and frame starts (Plan, Recovery after an
    overflow), and its deskew row at up to 11 blocks of skew is checked only at the 144 points of `make
    recovery-sweep`, which came up within 1,283 cycles;
  - partition hold at FF fell from +8.35 to +5.85 ps with the clock-network changes of run 35, and the path was not
    traced; flat timing of the hierarchy has not been run on release 1.2.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on the partition and on
the top, the partition's flow through placement with its floorplan and scan check, `signoff run --early` on the
partition and on the top's synthesis, and `make rx-gate-quiet`, which runs the `idle` and `enable` runs inside a
wrapper that counts the edges of every partition's gated rx clock while its link is disabled, a probe that the
sign-off testbench may not make. They run side by side on `CI_CORES` cores (8 unless set). A clean clone of commit
5696380 of release 1.1 passed `.ci/run` with an empty `HOME` in 17 minutes with `CI_CORES=8` alone on this machine,
one of commit b33eb98 of release 1.2 in 28 minutes with `CI_CORES=6` beside sign-off runs, and one of 46fcf0b in 15
minutes with `CI_CORES=8`.

`make lane` and `make top` carry each level to GDS, and `make tech` writes the long-life technology set. The stages
are synthesis, floorplan, power grid, placement, spares, clock tree, global and detailed routing, post-route repair and
finishing. `make signoff` rebuilds everything from a clean checkout to GDS, runs the sign-off command on both levels,
and then the project's own checks on their final databases. Each sign-off run records its figures in
`runs/signoff.csv`. `make handoff`, run after `make signoff`, builds the hand-off views (GDS, LEF, Liberty per corner,
netlists, SPEF, SDC per mode, spare lists and the technology set) in `build/handoff`, and Integration, Hand-off views
lists each with the check it was given. The project's own checks, outside CI, are `make lane-scan top-scan` (scan
shift simulation), `make reset-sim reset-sim-netlist` (four-state simulation after reset), `make
rx-gate-quiet-netlist` (the rx gate check of CI with the synthesized partition), `make lane-vt top-vt` (SLVT share),
`make lane-trunks top-trunks` (trunk-layer share on the routed DEF), `make lane-spares top-spares` (spare count, mix,
ties and distance against the reach from `make spare-reach`), `make lane-clock-slew top-clock-slew` (slew at every
pin of the clock network), `make idle-power` (idle against workload power on the routed netlists), `make
flat-timing` (the whole hierarchy in one timing session), `make exceptions` (the endpoints that each timing exception
covers, in every mode and level) and `make recovery-sweep` (recovery after an overflow at skews up to 11 blocks, which
`make signoff` does not run). They take the database or netlist from `LANE_DB`, `TOP_DB` and `LANE_NETLIST`, print a
`FIGURE` line, write their reports under `build/`, and exit nonzero on a miss. Each was seen to fail once on a bad
input.

Tools the project needs, all used where they are installed: the `signoff` command (sign-off of every check it makes;
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts (read in place from `$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Path | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification, floorplan and clocking), `interface.rst` (ports, line format, registers), `design_review.rst`, `integration.rst` |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench, SRAM models and the clock-gate cell model for local simulation |
| `model/` | the Python reference model and its tests |
| `tests/cases/` | reference cases written by `model/gen_cases.py` |
| `constraints/` | SDC by level and mode (`func`, `shift`, and the flow's own) |
| `flow/`, `scripts/` | one Yosys or OpenROAD script per stage, the long-life technology set, the floorplan check, and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, and `pending` |
| `trial/` | the RTL change of the metal-only ECO trial, which is no release |
| `runs/` | the table of runs and a record of each run that decided something |
