# hopkinton-lttpr

The datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links. Each lane receives one
20-bit word per cycle, finds 128b/132b block and frame lock, is deskewed against its link, has up to two symbol
errors per RS(198,194) codeword corrected, and is sent again at one word per cycle. Eight identical hardened lane
partitions (`lttpr_lane`) sit in a column beside a top strip (`lttpr`) that holds link control, lane-remap crossbars,
training patterns, error counters and an APB4 register file. It is being closed on ASAP7 at 1.0 GHz under a
long-life technology set (5% aging derate on top of OCV, 120 ps data and 60 ps clock transition limits).

![placed top level](doc/images/lttpr_placed.png)

The placed top (run 12): eight partitions in grey, link A's units in red and link B's in blue at the middle of their
partitions, the counters in violet, the registers at the north end and the clock-gate bank in yellow. The partition
(run 11) is in `doc/images/lttpr_lane_placed.png`: receive logic and skew RAM at the west end, frame RAM in the middle,
syndrome, solver, correction, parity and output packer eastward.

## Targets and results

**The design is not signed off.** The partition's whole sign-off run gives SIGNOFF OPEN: 26 checks pass and only
the mutant bar is open. The top's whole run (run 12) passes 24 checks, among them timing in both modes at every
corner, LVS, routing, crossings, equivalence, gate simulation and mutants, and fails clock slew, data slew and DRC;
its IR check passed in a second run with the bump points of the final grid. Every item that is not met stands in
`signoff/pending` with its figure and cause.

RTL freeze is declared at commit b1fe23c. From then on an RTL change needs a reason from a report, a review or a
failing test. Partition figures are from run 11 (flow of commit 95a6445, RTL of b1fe23c) and its
`signoff run signoff/lttpr_lane.toml`. Top figures are from run 12 (see `runs/runs.rst` and `runs/freeze-route.rst`).
Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with propagated clocks, extracted parasitics, the 5% OCV
and 5% aging derates and 30/8 ps of uncertainty. SRAM figures rest on the macros' typical-only Liberty and are
estimates.

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, eleven testbench runs on the RTL | all pass | 11 of 11 at both levels (commit d203b08); the ten runs before `meet` also on both netlists from four starts each (partition `gatesim`) | met |
| Latency, receive word to transmit word | at most 220 cycles | 199 cycles (`bench_latency_cycles`) | met |
| Throughput | 1000 words per 1000 cycles | 1000 (`bench_tx_words_per_kcycle`) | met |
| Core clock, partition, func and shift | 1.0 GHz at SS | setup +36.4 ps, hold +7.7 ps at FF (run 11); shift held `scan_en` at 1, which stops the clock at every gate (the early sign-off run times 2,702 fewer partition endpoints with it, `runs/timing-exceptions.rst`) | func met, shift open |
| Core clock, top | 1.0 GHz at SS | setup +51.7 ps at SS, hold +3.6 ps at FF, both modes, on the partition's timing models (run 12); shift read the SDC that held `scan_en` at 1, to be rerun | func met, shift open |
| Clock slew | at most 60 ps | partition 20.6 ps at TT (run 11); top 72.1 ps at TT on 8 of 2,453 clock pins, one leaf in `u_counters` (run 12) | top open |
| Partition size | about 22,000 cells | 21,811 cells at synthesis, `FEC_BYTES` = 6 | met |
| Top size | about 12,000 cells | 16,787 cells at synthesis | 40% over, see `doc/plan.rst` |
| Partition utilization and outline | 53% at the start | 52.9%, 137.808 x 46.980 um (174 rows) | met |
| Die aspect and channels | about 1:2.4, channels at most 12 um | 179.28 x 429.30 um (1:2.39), channels 7.02 um, strip 33.05 um | met |
| Data slew | at most 120 ps | partition none over (run 11); top 24 pins at up to 147.6 ps at SS, inputs of the east-edge output buffers (run 12) | top open |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.34% (run 11); top 1.28% fed at the bump points (run 12) | met |
| Trunk-layer share | at least 90% | partition 93.3% on M5 and M6 (run 11); top 92.7% on M6 and M7 (run 12) | met |
| SLVT share | at most 28% of cells | 0% at both levels, all LVT (runs 11 and 12, `make lane-vt top-vt`) | met |
| Mutants | 26 of 30 and 14 of 20 caught | top 27 of 30 and 20 of 20; partition 24 of 30 and 18 of 20, commit 658f146 (`runs/mutant-copy.rst`) | partition open |
| Coverage | 90% of lines and branches | passes at both levels | met |
| Scan shift through every chain | each chain shifts at its length | 4 of 4 partition chains, 35 of 35 top chains with the partition in all eight places (runs 11 and 12, `make lane-scan top-scan`) | met |
| Outputs after reset, four-state simulation | no control output X or Z | 0 of 119 unknown, RTL and synthesized partition (`make reset-sim reset-sim-netlist`) | met |
| Gated rx clocks of a disabled link | no edges from 40 cycles after the disable | 46,524 edges over the eight lanes in the `idle` and `enable` runs, on the RTL and with the synthesized partition (commit 4361009, `make rx-gate-quiet rx-gate-quiet-netlist`) | open |
| Idle power ratio | idle within 15% of full load | 17.77%, 14.95 of 84.12 mW of standard-cell power at TT, on the routed netlists of runs 11 and 12 (`make idle-power`) | open |
| Flat timing of the hierarchy | own script at SS and FF | func: setup +37.2 ps at SS, hold +1.0 ps at FF; shift: +102.4 and +6.1 ps with `scan_en` held at 1, on the routed netlists and SPEFs of runs 11 and 12 (`make flat-timing`) | func met, shift open |
| DRC, LVS, routing | clean | partition clean (run 11); top LVS and routing clean, DRC 21,460 V6 spacing markers in the strip's M2-to-M7 via stacks (run 12) | top open |

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
partition's flow through placement with its floorplan and scan check, `signoff run --early` on both levels, and `make
rx-gate-quiet`, which runs the `idle` and `enable` runs inside a wrapper that counts the edges of every partition's
gated rx clock while its link is disabled, a probe that the sign-off testbench may not make. They run side by side on
`CI_CORES` cores (8 unless set).
`make lane` and `make top` carry each level to GDS; `make tech` writes the long-life technology set. `make signoff`
rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and then the project's own checks
on the final databases, which takes about three hours. `make handoff` builds the hand-off views (GDS, LEF, Liberty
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
