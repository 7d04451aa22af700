# hopkinton-lttpr

The datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links. Each lane receives one
20-bit word per cycle, finds 128b/132b block and frame lock, is deskewed against its link, has up to two symbol
errors per RS(198,194) codeword corrected, and is sent again at one word per cycle. Eight identical hardened lane
partitions (`lttpr_lane`) sit in a column beside a top strip (`lttpr`) that holds link control, lane-remap crossbars,
training patterns, error counters and an APB4 register file. It is closed on ASAP7 at 1.0 GHz under a
long-life technology set (5% aging derate on top of OCV, 120 ps data and 60 ps clock transition limits).

![routed top level](doc/images/lttpr_routed.png)

The routed top of release 1.2 (run 40 at commit 686ae0c), drawn from its GDS on the signal and trunk layers M2 to M7:
the eight partitions stacked north to south in the west column, lane 0 at the north, and the top strip along their
east side with its M7 supply straps and trunks. The placed top and partition, with their units coloured, are in
`doc/images/lttpr_placed.png` and `doc/images/lttpr_lane_placed.png` (release 1.1).

## Release 1.2

Release 1.2 is the default build. It is **not signed off**: `make signoff` gives SIGNOFF OPEN at both levels, and the
only open check is the partition's mutant bar, which also leaves the top's `levels` check open. It has release 1.1's
function with the deskew and compensation mends (Plan, Deskew and compensation and Compensation; Interface, Deskew
and compensation protocol), and lays both levels out afresh from one set of stages, with groups of spare cells for
later fixes in metal alone (Plan, Spare cells), the partition's clock trunks kept on M5 and M6, the top's status
registers under their north pins, and the clock-network slew changes of run 35. The mends are:

- a slot whose block is not yet in every lane's buffer (lowest fill 0) deskews the link, and the compensation band
  is 2 to 3 blocks, so the far end's CB is in the buffer when its slot is announced;
- a lane asserts `deskew_held` in the cycle in which its frame start and the block behind it are in the buffer, and
  a sending lane told to skip holds at its next slot's frame start;
- the hold limit is 75 cycles, which releases every skew up to 11 blocks and never puts the lanes a frame apart;
- a lane without frame lock discards every block in its buffer, a link is released only with all four lanes' frame
  lock, and a frame start or CB inside a frame ends that frame with a fill alarm;
- a control block right after a weak frame start is a boundary block, and a data block at a miss distance after a
  frame start taken for a CB is block 1 of the frame.

Each mend has a testbench run that fails on the RTL before it and passes after (`make protocol-runs`, run record
Deskew and compensation protocol runs). The figures below come from runs 39 and 40: the flow ran by `make -k signoff`
in a clean clone of f2f2e31, and sign-off and the own checks ran after that clone was brought to 686ae0c, whose
changes touch only the testbench and documents, so no stage was rebuilt (run record Release 1.2). `make handoff`
was run on the same databases. Release 1.2's earlier builds (runs 33 to 38) are in the same record.

## Releases 1.1 and 1.0

Each earlier release is built from a checkout of its own commit, with `make signoff` there. Release 1.1 is commit
8953d22. It was an ECO on the routed top of release 1.0: its RTL and testbench changes were patches in `eco/`, and its
stages placed and routed the changed logic in free sites of the 1.0 top (Plan, Releases). After a skew buffer
overflow a link is restarted through its enable sequence, with no register write, so that it goes down once and comes
up once within 2,300 cycles (Interface, Recovery after an overflow). Its figures come from runs 25 to 27, one `make
signoff` in a clean clone of 8953d22, and runs 28 to 30 gave them again on a replaced machine (run record Release 1.1
ECO). Release 1.0 is commit 484b698, declared and not signed off for the same mutant bar (runs 18 and 20, run record
Release rebuild).

The metal-only ECO trial (`make trial-eco trial-signoff`, `trial/`, run record Metal-only ECO trial) is outside the
build and CI. It ran at commit 34d24fc on run 33's top (run 37), and has not been run on the layout of release 1.2's
runs 39 and 40.

## Targets and results

The figures are those of release 1.2, runs 39 (partition) and 40 (top) at commit 686ae0c. The open items stand in
`signoff/pending` with their figures and causes. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with
propagated clocks, extracted parasitics, the 5% OCV and 5% aging derates and 30/8 ps of uncertainty. SRAM figures rest
on the macros' typical-only Liberty and are estimates. RTL freeze was declared at commit b1fe23c. The RTL has changed
since for the rx gate of a disabled lane (commit c8a549a, design review rows 26 to 30), in release 1.1 for the restart
after an overflow (rows 31 to 36), and in release 1.2 for the copy of the link-up state that drives `status_link_up`
(rows 43 to 45) and for the deskew and compensation mends (rows 1, 23 and 33).

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, twelve testbench runs on the RTL | all pass | 12 of 12 at both levels, and on both netlists from four starts each (`bench` and `gatesim`, runs 39 and 40) | met |
| Deskew and compensation protocol | every input that the documents allow, at rated clocks | 7 of 7 protocol runs pass (`make protocol-runs` at 149341e and in CI), each seen to fail on the RTL before the mends | met |
| Recovery after an overflow | one link-down and one link-up, within 2,300 cycles, no register write | one of each in every recovery (`overflow`, runs 39 and 40), and 1,010 to 1,295 cycles in 144 recoveries at up to 11 blocks of skew (`make recovery-sweep` at f2f2e31) | met |
| Latency, receive word to transmit word | at most 220 cycles | 206 cycles in the workload, 214 in `ppm`, 215 at most (`cbcorrupt`), sign-off bench of run 39 | met |
| Throughput | 1000 words per 1000 cycles | 1000 (`bench_tx_words_per_kcycle`, runs 39 and 40) | met |
| Core clock, partition, func and shift | 1.0 GHz at SS | setup +36.1 ps at SS, hold +7.6 ps at FF; shift +212.8 and +7.6 ps (run 39) | met |
| Core clock, top, func and shift | 1.0 GHz at SS | setup +4.0 ps at SS (`status_frame_lock[2]` to `status_link_up` of link B), hold +12.7 ps at FF; shift +183.6 and +12.7 ps; on the partition's timing models (run 40) | met |
| Clock slew at register and macro clock pins | at most 60 ps | partition 35.7 ps, top 27.8 ps at TT, sign-off's `clocks` (runs 39 and 40) | met |
| Clock slew at every pin of the clock network, SS | at most 60 ps | partition 50.8 ps, top 48.1 ps (`make lane-clock-slew top-clock-slew` on the final layouts of runs 39 and 40); sign-off cannot judge it, see Open | met by the own check |
| Data slew and capacitance | at most 120 ps | none over at either level (`electrical`, runs 39 and 40) | met |
| Partition size | about 22,000 cells | 21,875 standard cells at synthesis, `FEC_BYTES` = 6 (run 39) | met |
| Top size | about 12,000 cells | 16,878 standard cells at synthesis (run 40) | 41% over, see the plan, Design |
| Partition utilization and outline | 53% at the start, at most 6,474.3 um2 | 137.808 x 46.980 um, 6,474.2 um2 (run 39) | met |
| Die aspect, area and channels | about 1:2.4, at most 76,965 um2, channels at most 12 um | 179.28 x 429.30 um (1:2.39), 76,965 um2 (run 40) | met |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.40% (run 39); top 1.28% fed at the bump points (run 40) | met |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels, global route without overflow (runs 39 and 40) | met |
| Trunk-layer share | at least 90% | partition 95.5% on M5 and M6, top 94.2% on M6 and M7 (runs 39 and 40) | met |
| Spare cells | 1% to 2% of cells, every cell within the 31 um reach of each kind | partition 300 (1.38%, farthest cell 26.6 um), top 366 (1.70%, 28.6 um), runs 39 and 40 | met |
| SLVT share | at most 28% of cells | 0% at both levels, the flow is LVT only (runs 39 and 40) | met |
| Mutants | 26 of 30 and 14 of 20 caught | partition 24 of 30 and 18 of 20 (run 39); top 27 of 30 and 19 of 20 (run 40) | partition open |
| Coverage | 90% of lines and branches | partition 98.1% and 97.5% (run 39); top 98.5% and 97.7% (run 40) | met |
| Scan shift through every chain | each chain shifts at its length | every chain of the partition and of the top with the partition in all eight places (runs 39 and 40) | met |
| Outputs after reset, four-state simulation | no control output X or Z | 0 unknown in all three cases (`make reset-sim`, runs 39 and 40) | met |
| Gated rx clocks of a disabled link | no edges from 40 cycles after the disable | 0 edges over the eight lanes in the `idle` and `enable` runs (`make rx-gate-quiet`, runs 39 and 40) | met |
| Idle power ratio | idle within 15% of full load | 5.78%, 4.92 of 85.17 mW of standard-cell power at TT on the routed netlists (`make idle-power`, runs 39 and 40) | met |
| Flat timing of the hierarchy | own script at SS and FF | func: setup +4.0 ps at SS, hold +7.6 ps at FF; shift: +183.6 and +7.6 ps, on the routed netlists and SPEFs (`make flat-timing`, runs 39 and 40) | met |

## Open

- The partition's mutant bar (24 of 30 against 26) and with it the top's `levels` check. Five survivors are those of
  earlier releases, which change no output of the partition (run record Mutant check's copy of the RTL). The sixth
  holds at 0 the `boundary` term of the read side's discard of a stray data block, and no port difference was found in
  the twelve sign-off runs or the seven protocol runs (run record Release 1.2). The item stays in `signoff/pending`.
- Clock slew inside the clock network. The long-life set limits clock nets to 60 ps. Sign-off's `electrical` check
  takes the SDC's clock-path limit at register and macro clock pins only, as OpenSTA does, and judges the tree's own
  buffer and gate pins against the 120 ps data limit, so it cannot judge the target. The project's own
  `scripts/clock_net_slew.tcl` stands in and reads 50.8 ps (partition) and 48.1 ps (top) at SS. The item stands in
  `signoff/pending` as a `tool:` row.
- The protocol runs are outside sign-off's bench, which takes at most twelve runs and may not read inside the design,
  so sign-off's coverage, mutant and gate-level checks do not run them. `skiphold` has no margin to spare (lanes hold
  at 159 and 160 cycles against 160), and `fsweak` runs only at `FEC_BYTES` = 6.
- Known weaknesses that no check fails on:
  - the top's setup at SS is +4.0 ps, on the release term that the mends added to the link control, and the path was
    not traced further;
  - the top's hand-off SDC refers the port budgets to one register for all three corners, where sign-off picks one
    at each corner, and reads hold at FF 0.3 ps below sign-off on run 40 (Integration, Hand-off views);
  - the recovery bound rests on a scrambled payload and error-free headers and frame starts (Plan, Recovery after an
    overflow), and its deskew row at up to 11 blocks of skew is checked only at the 144 points of `make
    recovery-sweep`, which came up within 1,295 cycles.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on the partition and on
the top, `make protocol-runs` (the seven deskew and compensation runs, built with a monitor of the partitions' ports),
the partition's flow through placement with its floorplan and scan check, `signoff run --early` on the
partition and on the top's synthesis, and `make rx-gate-quiet`, which runs the `idle` and `enable` runs inside a
wrapper that counts the edges of every partition's gated rx clock while its link is disabled, a probe that the
sign-off testbench may not make. They run side by side on `CI_CORES` cores (8 unless set). A clean clone of commit
5696380 of release 1.1 passed `.ci/run` with an empty `HOME` in 17 minutes with `CI_CORES=8` alone on this machine,
one of commit b33eb98 of release 1.2 in 28 minutes with `CI_CORES=6` beside sign-off runs, one of 46fcf0b in 15
minutes with `CI_CORES=8`, and CI passed commit f2f2e31, the first with `make protocol-runs`, in 13 minutes.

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
