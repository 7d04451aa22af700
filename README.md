# hopkinton-lttpr

The datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links. Each lane receives one
20-bit word per cycle, finds 128b/132b block and frame lock, is deskewed against its link, has up to two symbol
errors per RS(198,194) codeword corrected, and is sent again at one word per cycle. Eight identical hardened lane
partitions (`lttpr_lane`) sit in a column beside a top strip (`lttpr`) that holds link control, lane-remap crossbars,
training patterns, error counters and an APB4 register file. It is closed on ASAP7 at 1.0 GHz under a
long-life technology set (5% aging derate on top of OCV, 120 ps data and 60 ps clock transition limits).

![routed top level](doc/images/lttpr_routed.png)

The routed top of release 1.3 (run 44 at commit da900f5), drawn from its GDS on the signal and trunk layers M2 to M7:
the eight partitions stacked north to south in the west column, lane 0 at the north, and the top strip along their
east side with its M7 supply straps and trunks. The placed top and partition, with their units coloured, are in
`doc/images/lttpr_placed.png` and `doc/images/lttpr_lane_placed.png` (release 1.1).

## Release 1.3

Release 1.3 is the default build. It is **not signed off**: `make signoff` gives SIGNOFF OPEN at both levels, and the
only open check is the partition's mutant bar, which also leaves the top's `levels` check open. It has release 1.2's
function with four mends of frame lock, compensation and training (run record Release 1.3), and lays both levels out
afresh from the same stages, because the partition gained one output port. The mends are:

- the lanes report the kind of the block behind each slot's block on `comp_next_cb`, only the last CB of a run is
  dropped, and every lane sends the block behind a dropped CB as a frame start, whatever its own copy holds
  (Interface, Deskew and compensation protocol);
- a frame start tag followed directly by another boundary tag (a frame start or a CB) is taken for a CB, so a lane
  neither hunts nor holds at a CB corrupted into a weak frame start (Plan, Line format and Deskew and compensation);
- the frame start taken behind a weak one ends the run of misses, so weak CBs before clean frame starts keep frame
  lock (Interface, Frame lock);
- the training generator sends its own CB only at a frame boundary, so a link that goes down more than 16 frames
  after the last CB completes the frame in flight first (Interface, Training pattern).

Each mend has a run of `make protocol-runs` that fails on the RTL before it and passes on the mended RTL (`cbdrop`,
`fsdrop`, `holdweak`, `weakrun`, `traindown`). The second mend was widened after a review of the mended plan to a
frame start tag followed by a CB tag (design review row 50, commit a4ffba3). The figures below come from runs 43 and
44: the flow ran by `make -k lane-final lane-views top-final` in a clean clone with the RTL of a4ffba3, and sign-off,
the own checks and `make handoff` ran after that clone was brought to da900f5, which has the same RTL, constraints and
flow, so no stage was rebuilt. Runs 41 and 42 laid out the RTL of 11ab8e4 before the review, with the same verdicts
(run record Release 1.3).

## Releases 1.2, 1.1 and 1.0

Each earlier release is built from a checkout of its own commit, with `make signoff` there. Release 1.2 is commit
0a0baa7, with the deskew and compensation mends and the first layout with spare cells (runs 39 and 40, run record
Release 1.2). Release 1.1 is commit
8953d22. It was an ECO on the routed top of release 1.0: its RTL and testbench changes were patches in `eco/`, and its
stages placed and routed the changed logic in free sites of the 1.0 top (Plan, Releases). After a skew buffer
overflow a link is restarted through its enable sequence, with no register write, so that it goes down once and comes
up once within 2,300 cycles (Interface, Recovery after an overflow). Its figures come from runs 25 to 27, one `make
signoff` in a clean clone of 8953d22, and runs 28 to 30 gave them again on a replaced machine (run record Release 1.1
ECO). Release 1.0 is commit 484b698, declared and not signed off for the same mutant bar (runs 18 and 20, run record
Release rebuild).

The metal-only ECO trial (`make trial-eco trial-signoff`, `trial/`, run record Metal-only ECO trial) is outside the
build and CI. It ran at commit 34d24fc on run 33's top (run 37), and has not been run on the layouts of runs 39 to 42.

## Targets and results

The figures are those of release 1.3, runs 43 (partition) and 44 (top) at commit da900f5. The open items stand in
`signoff/pending` with their figures and causes. Timing is at SS (0.63 V, 100 C) for setup and FF for hold, with
propagated clocks, extracted parasitics, the 5% OCV and 5% aging derates and 30/8 ps of uncertainty. SRAM figures rest
on the macros' typical-only Liberty and are estimates. RTL freeze was declared at commit b1fe23c. The RTL has changed
since for the rx gate of a disabled lane (commit c8a549a, design review rows 26 to 30), in release 1.1 for the restart
after an overflow (rows 31 to 36), and in release 1.2 for the copy of the link-up state that drives `status_link_up`
(rows 43 to 45) and for the deskew and compensation mends (rows 1, 23 and 33), and in release 1.3 for the lock and
compensation mends (rows 46 to 49).

| Target | Limit | Measured | State |
|---|---|---|---|
| Function, twelve testbench runs on the RTL | all pass | 12 of 12 at both levels, and on both netlists from four starts each (`bench` and `gatesim`, runs 43 and 44) | met |
| Deskew and compensation protocol | every input that the documents allow, at rated clocks | 12 of 12 protocol runs pass (`make protocol-runs` at da900f5), each seen to fail on the RTL before its mend (157149b for the first seven, 0a0baa7 for `cbdrop`, `fsdrop`, `holdweak`, `weakrun` and `traindown`, f48ae21 for the run-of-CBs trials of `holdweak`) | met |
| Recovery after an overflow | one link-down and one link-up, within 2,300 cycles, no register write | one of each in every recovery (`overflow`, runs 43 and 44), and 1,010 to 1,295 cycles in 144 recoveries at up to 11 blocks of skew (`make recovery-sweep` at f2f2e31, not run again) | met |
| Latency, receive word to transmit word | at most 220 cycles | 206 cycles in the workload, 214 in `ppm`, 215 at most (`cbcorrupt`), sign-off bench of run 43 | met |
| Throughput | 1000 words per 1000 cycles | 1000 (`bench_tx_words_per_kcycle`, runs 43 and 44) | met |
| Core clock, partition, func and shift | 1.0 GHz at SS | setup +28.5 ps at SS, hold +8.1 ps at FF; shift +243.4 and +8.1 ps (run 43) | met |
| Core clock, top, func and shift | 1.0 GHz at SS | setup +15.5 ps at SS (`scan_out[31]` from partition 7; +16.7 ps between registers, `fill[18]` to `status_link_up` of link B), hold +11.3 ps at FF; shift +180.5 and +11.3 ps; on the partition's timing models (run 44) | met |
| Clock slew at register and macro clock pins | at most 60 ps | partition 31.0 ps, top 32.2 ps at TT, sign-off's `clocks` (runs 43 and 44) | met |
| Clock slew at every pin of the clock network, SS | at most 60 ps | partition 44.3 ps, top 53.0 ps (`make lane-clock-slew top-clock-slew` on the final layouts of runs 43 and 44); sign-off cannot judge it, see Open | met by the own check |
| Data slew and capacitance | at most 120 ps | none over at either level (`electrical`, runs 43 and 44) | met |
| Partition size | about 22,000 cells | 21,892 standard cells at synthesis, `FEC_BYTES` = 6 (run 43) | met |
| Top size | about 12,000 cells | 16,710 standard cells at synthesis (run 44) | 39% over, see the plan, Design |
| Partition utilization and outline | 53% at the start, at most 6,474.3 um2 | 137.808 x 46.980 um, 6,474.2 um2 (run 43) | met |
| Die aspect, area and channels | about 1:2.4, at most 76,965 um2, channels at most 12 um | 179.28 x 429.30 um (1:2.39), 76,965 um2 (run 44) | met |
| Static IR drop | 0.8% partition, 1.7% top | partition 0.39% (run 43); top 1.28% fed at the bump points (run 44) | met |
| DRC, LVS, routing | no class beyond a stock block's | clean at both levels, global route without overflow (runs 43 and 44) | met |
| Trunk-layer share | at least 90% | partition 94.8% on M5 and M6, top 94.1% on M6 and M7 (runs 43 and 44) | met |
| Spare cells | 1% to 2% of cells, every cell within the 31 um reach of each kind | partition 300 (1.37%, farthest cell 26.6 um), top 366 (1.72%, 28.8 um), runs 43 and 44 | met |
| SLVT share | at most 28% of cells | 0% at both levels, the flow is LVT only (runs 43 and 44) | met |
| Mutants | 26 of 30 and 14 of 20 caught | partition 24 of 30 and 17 of 20 (run 43); top 27 of 30 and 19 of 20 (run 44) | partition open |
| Coverage | 90% of lines and branches | partition 98.1% and 97.5% (run 43); top 98.5% and 97.7% (run 44) | met |
| Scan shift through every chain | each chain shifts at its length | every chain of the partition and of the top with the partition in all eight places (runs 43 and 44) | met |
| Outputs after reset, four-state simulation | no control output X or Z | 0 unknown in all three cases (`make reset-sim`, runs 43 and 44) | met |
| Gated rx clocks of a disabled link | no edges from 40 cycles after the disable | 0 edges over the eight lanes in the `idle` and `enable` runs (`make rx-gate-quiet`, runs 43 and 44) | met |
| Idle power ratio | idle within 15% of full load | 5.88%, 5.00 of 84.94 mW of standard-cell power at TT on the routed netlists (`make idle-power`, runs 43 and 44) | met |
| Flat timing of the hierarchy | own script at SS and FF | func: setup +16.7 ps at SS, hold +7.8 ps at FF; shift: +180.5 and +7.8 ps, on the routed netlists and SPEFs (`make flat-timing`, runs 43 and 44) | met |

## Open

- The partition's mutant bar (24 of 30 against 26) and with it the top's `levels` check. Five survivors are those of
  earlier releases, which change no output of the partition (run record Mutant check's copy of the RTL). The sixth
  holds at 0 the `boundary` term of the read side's discard of a stray data block, and no port difference was found in
  the twelve sign-off runs, nor in the twelve protocol runs with the RTL of f48ae21 (run records Release 1.2 and 1.3). The item stays in
  `signoff/pending`.
- Clock slew inside the clock network. The long-life set limits clock nets to 60 ps. Sign-off's `electrical` check
  takes the SDC's clock-path limit at register and macro clock pins only, as OpenSTA does, and judges the tree's own
  buffer and gate pins against the 120 ps data limit, so it cannot judge the target. The project's own
  `scripts/clock_net_slew.tcl` stands in and reads 44.3 ps (partition) and 53.0 ps (top) at SS. The item stands in
  `signoff/pending` as a `tool:` row, and signoff 1.6d judged it the same way again in runs 41 to 44.
- The protocol runs are outside sign-off's bench, which takes at most twelve runs and may not read inside the design,
  so sign-off's coverage, mutant and gate-level checks do not run them. `skiphold` has no margin to spare (lanes hold
  at 159 and 160 cycles against 160), `fsweak` runs only at `FEC_BYTES` = 6, and `cbdrop` sends no CB for about 125
  frames before its CB runs, so that its drop falls at the first CB of a run.
- Known weaknesses that no check fails on:
  - the sign-off bench does not catch the control mutant that inverts `next_comp` in the partition's `comp_next_cb`
    after a slot with no pop (survivor 96 of runs 41 and 43), a slot that follows an add or an idle block time;
  - a lane that loses frame lock while its link sends discards its next frame start with the rest of its short
    frame, so the other lanes time out, three times in `holdweak`, before the link is released again;
  - the top's worst register path at SS, +16.7 ps, runs from link B's registered fill levels to `status_link_up`
    through the relock terms of the link control, and was not traced further;
  - hold at FF is +8.1 ps in the partition and +11.3 ps at the top, and was +5.6 and +5.5 ps on runs 41 and 42 from
    the same stages, so the margin varies by a few ps between layouts;
  - the top's hand-off SDC refers the port budgets to one register for all three corners, where sign-off picks one
    at each corner. On run 44 it reads the same worst slacks as sign-off, but on run 42 it read hold at FF 1.45 ps
    more optimistically on the `scan_in[33]` input (Integration, Hand-off views);
  - the recovery bound rests on a scrambled payload and error-free headers and frame starts (Plan, Recovery after an
    overflow), and its deskew row at up to 11 blocks of skew is checked only at the 144 points of `make
    recovery-sweep`, which came up within 1,295 cycles.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on the partition and on
the top, `make protocol-runs` (the twelve deskew, compensation and framing runs, built with a monitor of the partitions'
ports), the partition's flow through placement with its floorplan and scan check, `signoff run --early` on the
partition and on the top's synthesis, and `make rx-gate-quiet`, which runs the `idle` and `enable` runs inside a
wrapper that counts the edges of every partition's gated rx clock while its link is disabled, a probe that the
sign-off testbench may not make. They run side by side on `CI_CORES` cores (8 unless set). A clean clone of commit
5696380 of release 1.1 passed `.ci/run` with an empty `HOME` in 17 minutes with `CI_CORES=8` alone on this machine,
one of commit b33eb98 of release 1.2 in 28 minutes with `CI_CORES=6` beside sign-off runs, one of 46fcf0b in 15
minutes with `CI_CORES=8`, CI passed commit f2f2e31, the first with `make protocol-runs`, in 13 minutes, and
commit 0a0baa7 in 15 minutes.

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
