Release 1.1 ECO
===============

Release 1.1 restarts a link through its enable sequence after a skew buffer overflow, instead of deskewing it again on
full buffers (Plan, Recovery after an overflow). The change lies in the top's link control and sequencer, so the
partition keeps its release 1.0 netlist, layout and views. It was made as an ECO on the routed top of release 1.0
(Plan, Release 1.1 ECO). Run 21 developed the ECO stages on the final database of run 20. Runs 22 to 24 rebuilt
everything from a clean clone, with ``make signoff`` at 8 threads.

Patch
-----

The new RTL differs from the old in 16 register inputs, all in ``u_clock_control`` (the count, state, lane release
and link reset flops of both links), and adds 10 registers (``fill_alarm[3:0]`` and ``restart`` in each link
control). The two syntheses and the routed netlist agreed on that set::

    eco_patch: 16 endpoints changed, 86 cells added, 10 registers added, 0 removed, 95 routed nets reused

A first version compared the cones' structure and not their function. It found 843 changed endpoints, most of them
in link B's crossbar, training generator and checker, whose functions the comparison by vectors finds unchanged.
Their cones reach into the sequencer and the link control, whose modules were synthesized again, and the cells there
differ while the functions do not. A second version reused any routed net of the same function, and took some from
other units, such as an inverted reset from the counters, which left long new wires. The patch now reuses nets of the
same unit only.

Apply stage
-----------

The first apply placed the two ``restart`` flops between each link control and the sequencer and routed clean, but
the post-route repair stage then found pins on four nets over the 120 ps slew limit under the extracted routes::

    u_link_control_a/fill[14]$_SDFF_PP0_/SI  120.00  184.91  -64.91 (VIOLATED)
    u_link_control_a/restart$_SDFF_PP0_/QN  120.00  184.16  -64.16 (VIOLATED)
    u_link_control_b/_444_/Y              120.00  142.03  -22.03 (VIOLATED)

An x1 scan flop drove the request 40 um to the sequencer and the scan input of a register 44 um away, and a reused
net of link B's control had gained four loads. Its repair would have destroyed every wire and routed the whole top
again. The apply stage now repairs the patched nets itself, in two passes. The first buffers long and slow nets on
estimated parasitics. The second, after an incremental route and an extraction, repairs slew, setup and hold with no
margin. Every net that the patch left alone, and every 1.0 cell that no patched net loads, is dont_touch during both.
A first try marked every 1.0 cell dont_touch, and ``repair_design`` stopped on a net it could not buffer
(RSZ-3006), since buffering ahead of some loads must reconnect them. A second try left ``::clock_tree_built`` unset,
so the sign-off SDC library timed the port budgets as before the tree, and repair saw 141 setup and 517 hold
misses. The run of record found one setup miss of 0.12 ps after the first pass, on a path from the core reset
through the sequencer's inverted link reset to link A's pattern checker, and one buffer cleared it::

    cells added 128, removed 46, resized 0, moved 0
    nets routed 265 in the first pass, 2 in the second
    after the first pass: setup WNS -0.12 ps and TNS -0.12 ps at SS, hold WNS 11.40 ps at FF, 0 slew violations

The 1.0 post-route repair stage that follows found nothing to repair and passed the database on.

Own checks
----------

``make reset-sim`` failed on the first 1.1 RTL, because ``lttpr.v`` used ``link_restart`` ahead of its declaration,
which Icarus refuses and Verilator and Yosys accept::

    build/lttpr_eco/rtl/lttpr.v:381: error: Unable to bind wire/reg/memory `link_restart' in `reset_sim_tb.dut'

The declaration now comes first. The synthesized netlist and the patch did not change.

Clean rebuild (runs 22 to 24)
-----------------------------

A clean clone of commit d6122c1 built the partition and release 1.0's top with ``make -k -j3 signoff-lane top-final
THREADS=8``. The clone was then brought to commit ae0c217, whose changes touch no input of a 1.0 stage, and ``make -k
-j3 signoff THREADS=8`` built the ECO and ran both sign-offs and every own check. Make rebuilt no 1.0 stage there. The
partition's sign-off (run 22) gave every figure of run 18 but the simulation time, and the 1.0 top (run 23) came out
with the final netlist and DEF of run 20, byte for byte. The ECO (run 24) reproduced run 21's final DEF byte for byte,
and its ``[frozen]`` exceptions equal the committed ones.

The top's sign-off of release 1.1 passed every check but ``levels``, which follows the partition, and ``frozen``
gave the ECO's own count of changes::

    PASS  frozen       7 of 7 items passed, 136 s
    PASS  equiv        6 of 6 items passed, 86 s
    SIGNOFF OPEN lttpr_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (release 1.0)
     - Run 24 (release 1.1)
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 128, 46, 0, 0
   * - nets routed again (``frozen``)
     -
     - 367
   * - setup at SS, worst path
     - +15.5 ps (``status_lane_lock[6]`` output)
     - +14.5 ps (the same output)
   * - setup at SS between registers
     - +19.6 ps
     - +19.6 ps
   * - hold at FF, worst path
     - +11.8 ps (link B's checker into a link control scan input)
     - +11.4 ps (link B's checker into ``u_link_control_b/lock_loss[0]``'s scan input)
   * - clock slew at TT
     - 29.6 ps
     - 34.4 ps, at ``u_link_control_b/restart``
   * - static IR drop
     - 1.27%
     - 1.27%
   * - mutants, coverage
     - 27 of 30, 20 of 20; 99.0% and 98.2%
     - 27 of 30, 20 of 20; 99.2% and 98.4%
   * - standard cells at synthesis
     - 16,817
     - 16,862

The project's own checks, run by the same ``make signoff`` on the partition of run 22 and the top of run 24, all
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (runs 18 and 20)
     - Release 1.1 (runs 22 and 24)
   * - scan shift, partition and top chains
     - 4 of 4, 35 of 35
     - 4 of 4, 35 of 35 (chains 32 and 33 at 1,157 flops, inverting)
   * - four-state outputs after reset
     - 0 of 119 unknown
     - 0 of 119 unknown
   * - gated rx clock edges of a disabled link
     - 0
     - 0
   * - SLVT share
     - 0%
     - 0%
   * - trunk-layer share, partition and top
     - 90.3%, 92.7%
     - 90.3%, 92.6%
   * - idle over workload power
     - 5.74% (4.84 of 84.31 mW)
     - 5.76% (4.86 of 84.33 mW)
   * - flat timing, func setup at SS and hold at FF
     - +11.0 ps, +8.2 ps
     - +9.7 ps, +8.2 ps (the same ``status_lane_lock[6]`` output path)

The new ``restart`` register of link B took its clock from the nearest register on the root clock, 47 um away, and
its clock pin has the top's worst clock slew. It is within the 60 ps limit, and it is listed in the README's open
items. The status output stays the top's worst setup path, 1.0 ps closer to its budget, and the worst hold path is
still a scan input in link B's control, 0.4 ps closer.

``make handoff`` then built every view in the same clone and passed every check, with both sign-off reports OPEN and
their inputs unchanged::

    signed_inputs: build/signoff/lttpr_lane/report.json OPEN, 38 inputs
    signed_inputs: build/signoff/lttpr_eco/report.json OPEN, 49 inputs

The partition's views and the top's abstract are the files of release 1.0, the partition's SPEF but for its date line.

Rebuild at one commit (runs 25 to 27)
-------------------------------------

Runs 22 to 24 were built in a clone that was brought from one commit to another between the 1.0 stages and the ECO.
A clean clone of commit 8953d22, which also moves the reference model's change into ``eco/model.patch``, was then
built by one ``make -k -j3 signoff THREADS=8`` in 3 h 9 min, with an exit status of 0. Every stage was built in that
clone from its committed files::

    SIGNOFF OPEN lttpr_lane (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lttpr_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record

The partition (run 25), the 1.0 top (run 26) and the ECO (run 27) gave the final netlists and DEFs of runs 22 to 24
byte for byte, and so did the ECO's synthesis, its patch and its ``[frozen]`` exceptions. Every figure of both
sign-off reports equals that of runs 22 and 24 but the RTL simulation time, and ``runs/signoff.csv`` came out
unchanged. The own checks of the same run gave the figures of the table above: scan shift 4 of 4 and 35 of 35
chains, 0 of 119 outputs unknown after reset, 0 gated rx clock edges, 0% SLVT, trunk-layer shares of 90.3% and 92.6%,
flat timing of +9.7 and +8.2 ps in ``func`` and +19.6 and +8.2 ps in ``shift``, and an idle power ratio of 5.76%
(4.86 of 84.33 mW).

``make handoff`` then passed in the same clone in 6.5 minutes, with both reports OPEN and their 38 and 49 inputs
unchanged. Its views equal those of the rebuild of runs 22 to 24, except for the dates in the two SPEF headers and in
the top GDS's library and cell records (123 records, every other byte equal).

Rebuild on a replaced machine (runs 28 to 30)
---------------------------------------------

The machine of runs 25 to 27 was replaced by a new one of the same kind, with nothing kept under ``/var/cache``. A
clean clone of commit 8aa5e27, whose stage inputs are those of 8953d22, was built there by one ``make -k -j3 signoff
THREADS=8`` in 4 h 59 min, with an exit status of 0, while CI ran on a second clone for its first 30 minutes::

    SIGNOFF OPEN lttpr_lane (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lttpr_eco (not signed off): 29 passed; open: levels; not applicable: lock, antenna, faults, record

The partition (run 28), the 1.0 top (run 29) and the ECO (run 30) wrote ``runs/signoff.csv`` unchanged, so each of
its 57 sign-off figures equals that of runs 25 and 27, and the ECO's patch again added 128 cells (10 registers, 86
logic cells and 32 repair buffers) and removed 46. The netlists and DEFs of runs
25 to 27 were on the replaced machine and could not be compared byte for byte. The own checks gave the same figures:
scan shift 4 of 4 and 35 of 35 chains, 0 of 119 outputs unknown after reset, 0 gated rx clock edges, 0% SLVT,
trunk-layer shares of 90.3% and 92.6%, flat timing of +9.7 and +8.2 ps in ``func`` and +19.6 and +8.2 ps in
``shift``, and an idle power ratio of 5.76% (4.86 of 84.33 mW). ``make handoff`` then passed in the same clone in 16 minutes, with both reports OPEN and their 38 and
49 inputs unchanged, and the top's ``func`` hand-off session read setup at SS of +12.61 ps again (section below).

Hand-off session
----------------

The top's hand-off session read 1.8 ps less setup at SS than sign-off in release 1.0, and 1.9 ps less on release 1.1.
Both time the same path, the ``status_lane_lock[6]`` output, with the same data arrival. Only the required time
differs, because the budgets count from different reference registers. Sign-off loads one corner a session and picks
the register nearest the mean clock arrival at that corner. The hand-off session loads SS, TT and FF and picks the one
nearest the mean at all three, since it writes one SDC for every corner.

.. list-table::
   :header-rows: 1

   * - Session (release 1.1, runs 21 and 24)
     - Reference register, ``core_clk``
     - Setup at SS
   * - sign-off
     - ``u_remap_a/tx_data[59]``
     - +14.52 ps
   * - hand-off, SS, TT and FF
     - ``u_counters/g_counter[1].value[4]``
     - +12.61 ps
   * - hand-off, SS alone
     - ``u_remap_a/tx_data[59]``
     - +14.52 ps

On release 1.0 the same test gave +15.47 ps with SS alone against +13.64 ps with three corners, and sign-off's own
script with the hand-off's reference registers forced gave +13.64 ps. One SDC can match sign-off at one corner only,
so the hand-off SDC is kept as it is. It is pessimistic at SS and TT and within 0.5 ps of sign-off at FF (Integration,
Hand-off views).

Recovery sweep
--------------

The ``overflow`` run has its late lane 110 bits behind the others, so its recoveries never wait for a deskew
time-out, although the recovery bound counts one. ``make recovery-sweep`` (at commit eb7df97, with the RTL and
testbench of commit 8953d22) built the 1.1 testbench with ``eco/recovery_sweep.patch`` and ran one recovery of link A
at each of 12 bit offsets of the lanes, with each lane in turn late by 660, 1,386 and 1,452 bits. All 144 runs passed,
with one fall and one rise of ``status_link_up`` each and the frames after the recovery compared::

    skew 660 bits: 48 runs with a recovery, 1039 to 1250 cycles
    skew 1386 bits: 48 runs with a recovery, 1092 to 1257 cycles
    skew 1452 bits: 48 runs with a recovery, 1072 to 1283 cycles
    FIGURE recovery_max_cycles 1283

The worst recovery is 1,283 cycles against the 2,298 that the bench allows. The same sweep on the RTL of release 1.0
failed in all 144 runs, as it should, with up to 14 falls of the link in one recovery and lanes sending data before
the link was up::

    ERROR at 11433.5 ns: after an overflow: link A went down 14 times and came up 14 times, expected once each

The sweep holds the payload scrambled and the headers free of errors, as the bound assumes. It is not part of
``make signoff`` and was run once, outside the clean rebuild.
