RTL freeze: operand copies, the test_mode net, a whole sign-off run
====================================================================

Run 005 left two register outputs over the fanout limit, both operand bits of
a multiplier whose partial-product gates synthesis builds differently from run
to run. The multipliers of the IDFT's first stage and of the combiner now take
their operands as byte products, and the estimator's as two, each part with
its own register copy of the operand; the twiddle addresses, quadrants and
shifts got more copies. The RTL is frozen at that commit, 3f491e6.

Run 005 also showed the test_mode net unbuffered, since every mode holds it
constant. Placement and the ECO stage now lift the case analysis for the
electrical repair alone, and on the routed wires the ECO buffered that net
and four more.

This run is the layout of commit 2462b6e through every stage to the GDS
(``make gds``), and one whole sign-off run on it with ``--record``.

.. image:: images/006-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 006

Flow
----

===============================  ==============================================
Figure                           Value
===============================  ==============================================
synthesized cells                93,107, of them 24,571 registers
outline                          518.40 x 103.68 um (5.000:1), core 516.24 x
                                 101.52 um
placed utilization               54.2%; centre column 39.7%
cell area at placement           16,947 um2 without the SRAMs
global route                     194 gcell edges over the adjusted capacity by
                                 205 tracks, all with free tracks
ECO stage                        64 cells added (10 buffers by the electrical
                                 repair, 54 for hold), 1 resized, 120 nets
                                 routed again, 0 violations
detailed route                   0 violations, 0 antenna violations
worst setup, SS, func            +16.1 ps (flow timer, final stage)
worst hold, FF, func and shift   +10.1 ps (flow timer, final stage)
===============================  ==============================================

Project checks
--------------

``make project-checks``, ``make equivalence-final``, ``make check-floorplan
check-floorplan-fails sram-access`` and ``make views`` on this layout:

===============================  ==============================================
Check                            Result
===============================  ==============================================
register fanout after placement  pass: 24 loads at most
                                 (``u_cfg_regs.drain_start[10]``), 23 outputs
                                 over 20
SLVT share                       pass: 9.9% synthesized, 6.4% placed
four-state reset check           pass: 5 runs, every output known and alike
scan flush                       pass: 16 chains of 1,535 or 1,536 flops
clock report, SS                 clk_core 312.5 to 408.3 ps, skew 95.8 ps;
                                 clk_cfg 343.9 to 406.6 ps, skew 62.7 ps
clock report, FF                 clk_core 197.7 to 249.4 ps, skew 51.7 ps;
                                 clk_cfg 218.8 to 257.2 ps, skew 38.5 ps
equivalence, final netlist       pass, both proofs
floorplan check                  pass, and fails on its bad inputs (settings,
                                 a quarter-turned SRAM)
views                            pass: LEF pins, SS and FF Liberty within
                                 0.5 ps of the layout, flat timing from the
                                 netlist, SPEF and SDC
===============================  ==============================================

The clock figures are rising-edge latencies from the clock pins to the
earliest and latest sink, on wires extracted in the report's own session.

Sign-off on this layout
-----------------------

``signoff run signoff/pusch_rx.toml -D flow=build/flow7 -j 8 --record``
(the flow folder of this layout) took 65 minutes. Its verdict was SIGNOFF
FAIL, 27 passed and the RTL check failed::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 104 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  structure    7 of 7 items passed, 153 s
    PASS  placement    4 of 4 items passed, 156 s
    PASS  grid         7 of 7 items passed, 188 s
    PASS  macros       7 of 7 items passed, 354 s
    PASS  crossings    7 of 7 items passed, 402 s
    PASS  bench        11 of 11 items passed, 732 s
    PASS  equiv        6 of 6 items passed, 738 s
    PASS  coverage     3 of 3 items passed, 761 s
    PASS  parasitics   3 of 3 items passed, 918 s
    PASS  electrical   13 of 13 items passed, 918 s
    PASS  slack        36 of 36 items passed, 935 s
    PASS  corners      11 of 11 items passed, 935 s
    PASS  lvs          7 of 7 items passed, 1040 s
    PASS  power        4 of 4 items passed, 2275 s
    PASS  gatesim      14 of 14 items passed, 2445 s
    PASS  routing      6 of 6 items passed, 2608 s
    PASS  ir           2 of 2 items passed, 2759 s
    PASS  exceptions   3 of 3 items passed, 2835 s
    PASS  constrained  19 of 19 items passed, 2837 s
    PASS  clocks       16 of 16 items passed, 2838 s
    PASS  sdc          21 of 21 items passed, 2839 s
    PASS  drc          3 of 3 items passed, 3264 s
    PASS  mutants      2 of 2 items passed, 3325 s
    FAIL  rtl          5 of 6 items passed, 3854 s
            fail registers: 2883 of 24749 registers' next states differ from the RTL:
            u_drain.llr_data[0], u_drain.llr_data[10], ... and 2878 more
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared

    figures: bench_subframe_cycles=2052 bench_drain_cycles=972 bench_latency_cycles=180
    synth_cells=93099 die_area_um2=53748 core_area_um2=52409 cell_area_um2=18571
    wire_length_um=1.1056e+06 power_mw=79.002 period_ns=0.8889 setup_slack_ns=0.022972
    hold_slack_ns=0.009015 timed_endpoints=1.0102e+05 exceptions=10 excepted_endpoints=1230

Worst paths at sign-off:

- setup, func, SS: +22.97 ps, ``u_drain.num_delay[7][18]`` to
  ``u_drain.u_normalize.product_q[23]``, the normalization's multiply;
- hold, FF, both modes: +9.0 ps, ``u_slot_3.est_wdata[83]`` to the write data
  of slot 3's estimate SRAM;
- hold in shift at FF on the register port's read data, -3.0 ps in run 004, is
  met.

Before and after, against run 004 at sign-off: setup at SS +20.6 to +22.97
ps; hold at FF -3.0 ps (shift) to +9.0 ps; electrical 7 of 13 items in run 005
to 13 of 13; crossings 5 of 7 in run 005 to 7 of 7; fanout from 2 registers
over 24 to none; cells 85,209 to 93,107; die 506.25 x 101.25 um to 518.40 x
103.68 um.

Coverage was 99.88% of lines and 99.81% of branches; the static drop 0.39% on
VDD and 0.36% on VSS; power 79 mW on the workload run at TT. The mutant check
passed with seven survivors, which the README lists.

The RTL check could not pair 2,843 registers of the final netlist with the
RTL, left 674 undecided and found 40 whose next states differ:
``u_drain.llr_data[23:0]`` and 16 bits of ``u_drain.u_idft.tap_row``. The same
40 differed in run 004, before the latest register copies; the rest grew with
those copies. The project's equivalence of the same final netlist against the
RTL passed in both proofs. The row stays in ``signoff/pending`` until the
cause is found.
