Timing exceptions counted
=========================

Every exception of the partition, top and flat SDCs was counted in sta at SS on the synthesized netlists of commit
05c77b8, by the count of commit 242e027 on the SDCs of 05c77b8 and then by ``make exceptions`` on commit d9e6baa. At
the top the partition was read as the SS timing model of the partition routed from 05c77b8. No placement, routing or
sign-off was run for this record.

The count failed in mode ``shift`` at every level::

    lttpr_lane shift: set_case_analysis at lttpr_lane_shift.sdc:8 stops the clock of 567 registers
    lttpr shift: set_case_analysis at lttpr_shift.sdc:11 stops the clock of 1232 registers
    flat shift: set_case_analysis at lttpr_shift.sdc:11 stops the clock of 22824 registers
    lttpr_lane shift: max_delay at lttpr_lane_shift.sdc:43 covers no endpoint

``report_disabled_edges`` gives the cause at every clock gate::

    u_control/u_rx_gate/u_icg CLK GCLK constant SE=1
    u_control/u_rx_gate/u_icg CLK GCLK when: !ENA*!SE constant SE=1

The kit's clock gates (``ICGx1`` to ``ICGx8DC``) model CLK to GCLK with two falling arcs, under ``when`` conditions
``ENA + !ENA * SE`` and ``!ENA * !SE``, and one unconditional arc that alone has a rising edge. With ``scan_en`` held at
1 the first condition is always true, and sta then disables the unconditional arc as the default one. GCLK keeps only a
falling edge, so every rising-edge register behind a gate is unclocked. OpenROAD's timer does the same. The
sign-off's own early run on the partition's placed database of 05c77b8 times 11,230 endpoints over both modes with the
old shift SDC and 13,932 with the new one, and passes with either. At the top the gated registers include every
partition, whose clocks leave the root gates. The top's early run on its synthesized netlist times 5,889 and 5,899
endpoints with the two SDCs, so it does not show the loss there, while sessions of OpenROAD and sta on the same netlist
time 1,408 and 2,954 endpoints in shift. The routed databases of runs 11 and 12 were not reexamined.

The shift SDCs now hold only ``scan_mode`` by case analysis and time ``scan_en`` as an input with 4 ns each way. The
scan controls are timed on ``core_clk``, so a clock-pair exception from ``core_clk`` also removed their hold checks into
``rx_clk`` and ``pclk``. That was already so in the flow SDC, whose repair is meant to see those holds. The crossing
exceptions from ``core_clk`` in the shift, flow and flat SDCs therefore start from ``core_clk`` registers. All changed
SDCs load in OpenROAD through the flow's ``read_constraints`` with no unmatched name: the partition's on its
synthesized netlist and on its routed database, the top's on its synthesized netlist with the partition's LEF and
timing model, and the flat one with the partition linked as a module.

.. list-table::
   :header-rows: 1

   * - Level and SDC
     - Exception or figure
     - Before
     - After
   * - ``lttpr_lane`` shift
     - endpoints timed, setup and hold
     - 2,178 and 2,173
     - 2,917 and 2,896
   * - ``lttpr_lane`` shift
     - ``rx_clk`` to ``core_clk`` pair
     - 0
     - 51
   * - ``lttpr_lane`` flow
     - ``core_clk`` to ``rx_clk`` pair
     - 571 (from the scan controls as well)
     - 7
   * - ``lttpr_lane`` shift, routed partition of 05c77b8, ideal clocks
     - endpoints timed, setup
     - 4,312
     - 8,315 (func 5,617)
   * - ``lttpr`` shift
     - endpoints timed, setup and hold
     - 1,408 and 1,370
     - 2,954 and 2,916
   * - ``lttpr`` flow
     - ``core_clk`` to ``pclk`` pair
     - 147 (from the scan controls as well)
     - 45
   * - flat shift
     - endpoints timed, setup and hold
     - 1,296 and 1,234
     - 25,658 and 25,460
   * - flat shift
     - ``rx_clk_N`` to ``core_clk`` pairs
     - 0 each
     - 51 each

Mode ``func`` is unchanged, with 2,916, 2,945 and 25,641 endpoints timed at the three levels. Each bad case of
``tests/cases`` was seen to fail the count: a misspelt clock, an option it cannot read, an exception that covers
nothing and ``scan_en`` held at 1 in shift. A missing partition model fails it as well.

``signoff run --early`` passes lock, sdc, constrained and exceptions with the narrowed SDCs at both levels: the
partition on its placed database of 05c77b8 (13,932 endpoints timed over both modes, 252 excepted), the top on its
synthesized netlist with the partition's model (5,899 timed, 3,164 excepted).

Not run: the shift sign-off and flat timing with the new SDCs, which need a new route of both levels, since the routed
databases were repaired without the scan controls' hold into ``rx_clk`` and ``pclk``. The routed netlists, whose scan
flops add endpoints, were not counted.
