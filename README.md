# hopkinton-lttpr

The datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links. Each lane receives one
20-bit word per cycle, finds 128b/132b block and frame lock, is deskewed against its link, has up to two symbol
errors per RS(198,194) codeword corrected, and is sent again at one word per cycle. Eight identical hardened lane
partitions (`lttpr_lane`) sit in a column beside a top strip (`lttpr`) that holds link control, lane-remap crossbars,
training patterns, error counters and an APB4 register file. It is closed on ASAP7 at 1.0 GHz under a
long-life technology set (5% aging derate on top of OCV, 120 ps data and 60 ps clock transition limits).

![routed top level](doc/images/lttpr_routed.png)

The routed top (run 17), drawn from its GDS on the signal and trunk layers M2 to M7: the eight partitions stacked
north to south in the west column, lane 0 at the north, and the top strip along their east side with its M7 supply
straps and trunks. The placed top and partition, with their units coloured, are in `doc/images/lttpr_placed.png` and
`doc/images/lttpr_lane_placed.png`.

## Targets and results

**The design is not signed off.** The final `make signoff` (commit fc91783, runs 15 and 17 of the run table) gives
SIGNOFF OPEN at the partition, where only the mutant bar is open (25 of 30 caught against 26, the five survivors
argued in the run record Mutant check's copy of the RTL as changing no output), and SIGNOFF OPEN at the top, where
28 checks pass and only `levels`, which follows the partition, is open. Every other sign-off check passes at both
levels, and the project's own checks pass on the same databases. The two open items stand in `signoff/pending` with
their figures and causes. Release 1.0 is not declared.

RTL freeze was declared at commit b1fe23c. The RTL has changed since only for the rx gate of a disabled lane (commit
c8a549a, design review rows 26 to 30), which the idle-power measurement required. Partition figures are from run 15
and top figures from run 17, both built from a clean clone by `make signoff` and judged by its `signoff run`. Timing is
at SS (0.63 V, 100 C) for setup and FF for hold, with propagated clocks, extracted parasitics, the 5% OCV and 5% aging
derates and 30/8 ps of uncertainty. SRAM figures rest on the macros' typical-only Liberty and are estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, twelve testbench runs on the RTL | all pass | 12 of 12 at both levels, and on both netlists from four starts each (`bench` and `gatesim`, runs 15 and 17) | met |
| Latency, receive word to transmit word | at most 220 cycles | 199 cycles (`bench_latency_cycles`, runs 15 and 17) | met |
| Throughput | 1000 words per 1000 cycles | 1000 (`bench_tx_words_per_kcycle`, runs 15 and 17) | met |
| Core clock, partition, func and shift | 1.0 GHz at SS | setup +34.5 ps at SS, hold +8.2 ps at FF (run 15) | met |
| Core clock, top, func and shift | 1.0 GHz at SS | setup +8.4 ps at SS (the pclk-to-core counter read bound), hold +9.8 ps at FF; shift +15.8 ps and +9.8 ps; on the partition's timing models (run 17) | met |
| Clock slew | at most 60 ps | partition 25.4 ps (run 15); top 25.0 ps (run 17) | met |
| Data slew and capacitance | at most 120 ps | none over at either level (`electrical`, runs 15 and 17) | met |
| Partition size | about 22,000 cells | 21,825 standard cells at synthesis, `FEC_BYTES` = 6 (run 15) | met |
| Top size | about 12,000 cells | 16,817 standard cells at synthesis (run 17) | 40% over, see the plan, Sizes |
| Partition utilization and outline | 53% at the start, at most 6,474.3 um2 | 53.0%, 137.808 x 46.980 um, 6,474.2 um2 (run 15) | met |
| Die aspect, area and channels | about 1:2.4, at most 76,965 um2, channels at most 12 um | 179.28 x 429.30 um (1:2.39), 76,965 um2, channels 7.02 um, strip 33.05 um (run 17) | met |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.43% (run 15); top 1.28% fed at the bump points (run 17) | met |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels (runs 15 and 17) | met |
| Trunk-layer share | at least 90% | partition 90.3% on M5 and M6 (run 15); top 94.1% on M6 and M7 (run 17) | met |
| SLVT share | at most 28% of cells | 0% at both levels, the flow is LVT only (runs 15 and 17) | met |
| Mutants | 26 of 30 and 14 of 20 caught | partition 25 of 30 and 18 of 20; top 27 of 30 and 20 of 20 (runs 15 and 17, the run record Mutant check's copy of the RTL) | partition open |
| Coverage | 90% of lines and branches | partition 99.0% and 98.3% (run 15); top 99.0% and 98.2% (run 17) | met |
| Scan shift through every chain | each chain shifts at its length | 4 of 4 partition chains, 35 of 35 top chains with the partition in all eight places (runs 15 and 17) | met |
| Outputs after reset, four-state simulation | no control output X or Z | 0 of 119 unknown, in all three cases (`make reset-sim`, run 17) | met |
| Gated rx clocks of a disabled link | no edges from 40 cycles after the disable | 0 edges over the eight lanes in the `idle` and `enable` runs (`make rx-gate-quiet`, run 17) | met |
| Idle power ratio | idle within 15% of full load | 5.75%, 4.84 of 84.30 mW of standard-cell power at TT, on the routed netlists of runs 15 and 17 (`make idle-power`); of the idle 4.84 mW the top holds 3.27 mW, mostly its clock tree (1.25 mW) and the counters (0.96 mW), and the eight partitions 1.58 mW | met |
| Flat timing of the hierarchy | own script at SS and FF | func: setup +5.8 ps at SS, hold +8.2 ps at FF; shift: +15.8 and +8.2 ps, on the routed netlists and SPEFs of runs 15 and 17 (`make flat-timing`) | met |

## Open

- The partition's mutant bar (25 of 30 against 26) and with it the top's `levels` check. Three attempts were made:
  five bench checks at run 11, the SRAM models' per-access clock check and the `overflow` run in this build, and a
  reading of each of the five survivors left, which change no output of the partition (run record Mutant check's copy
  of the RTL). The item stays in `signoff/pending`.
- Release 1.0 is not declared, since `signoff run --release` fails on an open item.
- Found by the hand-off review and not yet changed, because each needs a new route of both levels or touches the
  stage inputs: the flow SDCs bound `scan_en` and `scan_mode` at 10 ns, looser than the shift window; the partition's
  `rx_data` budget counts from its registers' clock and the top's from the pin; the scan budgets of the two levels do
  not add up; the detailed-route and finishing stages do not list every file they source among their inputs; the
  top's floorplan check does not test the die aspect or the partitions' order; the top's clock-tree script reads
  clock arrivals through an internal procedure of the sign-off SDC library.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
partition's flow through placement with its floorplan and scan check, `signoff run --early` on both levels, and `make
rx-gate-quiet`, which runs the `idle` and `enable` runs inside a wrapper that counts the edges of every partition's
gated rx clock while its link is disabled, a probe that the sign-off testbench may not make. They run side by side on
`CI_CORES` cores (8 unless set). A clean clone of commit 72b4863 passed `.ci/run` with an empty `HOME` in 12.5 minutes
of wall time on this machine.
`make lane` and `make top` carry each level to GDS; `make tech` writes the long-life technology set. `make signoff`
rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and then the project's own checks
on the final databases, which took about three hours in the clean clone of runs 15 to 17. Each sign-off run records
its figures in `runs/signoff.csv`. `make handoff`, run on the databases of runs 15 and 17, builds the hand-off views (GDS, LEF, Liberty
per corner, netlists, SPEF, SDC per mode and the technology set) in `build/handoff` from the final databases, and
Integration, Hand-off views lists each with the check it was given. The project's own checks, outside CI,
are `make lane-scan top-scan` (scan shift simulation), `make reset-sim reset-sim-netlist` (four-state simulation after
reset), `make rx-gate-quiet-netlist` (the rx gate check of CI with the synthesized partition), `make lane-vt top-vt`
(SLVT share), `make lane-trunks top-trunks` (trunk-layer share on the routed DEF), `make idle-power` (idle against
workload power on the routed netlists), `make flat-timing` (the whole hierarchy in one timing session) and `make
exceptions` (the endpoints that each timing exception covers, in every mode and level).
They take the database or netlist from `LANE_DB`, `TOP_DB` and `LANE_NETLIST`, print a `FIGURE` line, write their
reports under `build/`, and exit nonzero on a miss. Each was seen to fail once on a bad input.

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
| `runs/` | the table of runs and a record of each run that decided something |
