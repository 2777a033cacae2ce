Register names for the sign-off RTL check
=========================================

Run 006 failed the sign-off RTL check on registers it could not pair with the
RTL. The check pairs registers by name. The IDFT declared ``tap_row`` as an
unpacked array of ``[ROWS-1:1]`` vectors: synthesis named its bits by the
declared index, 1 to 5, and the check's reader of the RTL from 0, so each bit
met the bit beside it. The 16 ``tap_row`` bits and the 24 LLR output bits
that they select then differed in next state, and the check, its guesses
refuted, paired none of the register copies. Declared packed, the array has one
name for each bit on both sides. This was the one RTL change after the freeze,
at commit 339e000, and its reason is the sign-off report of run 006.

This run is the layout of commit a70378a through every stage to the GDS
(``make gds``), and one whole sign-off run on it with ``--record``.

.. image:: images/007-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 007

Flow
----

===============================  ==============================================
Figure                           Value
===============================  ==============================================
synthesized cells                93,119, of them 24,582 registers
outline                          518.40 x 103.68 um (5.000:1)
placed utilization               54.3%
cell area at placement           16,972 um2 without the SRAMs
global route                     280 gcell edges over the adjusted capacity by
                                 298 tracks, all with free tracks
ECO stage                        76 cells added, 4 resized, 150 nets routed
                                 again, 0 violations
detailed route                   0 violations, 0 antenna violations
worst setup, SS, func            +18.4 ps (flow timer, final stage)
worst hold, FF, func and shift   +10.1 ps (flow timer, final stage)
===============================  ==============================================

Project checks
--------------

``make project-checks``, ``make equivalence-final``, ``make check-floorplan
check-floorplan-fails sram-access`` and ``make views`` on this layout:

===============================  ==============================================
Check                            Result
===============================  ==============================================
register fanout after placement  pass: 23 loads at most
SLVT share                       pass: 9.2% synthesized, 6.7% placed
four-state reset check           pass: 5 runs, every output known and alike
scan flush                       pass: 16 chains of 1,536 flops
clock report, SS                 clk_core 338.2 to 436.1 ps, skew 97.9 ps;
                                 clk_cfg 378.8 to 436.5 ps, skew 57.7 ps
clock report, FF                 clk_core 211.4 to 277.7 ps, skew 66.3 ps;
                                 clk_cfg 234.3 to 271.9 ps, skew 37.6 ps
equivalence, final netlist       pass, both proofs
floorplan check                  pass (outline, 54.2% of a 516.24 x 101.52 um
                                 core, SRAMs upright, halos, centre column
                                 39.7%, pin sides, scan), and fails on its bad
                                 inputs (settings, a quarter-turned SRAM)
SRAM pin access                  pass
views                            pass: LEF pins, SS and FF Liberty within
                                 0.5 ps of the layout, flat timing from the
                                 netlist, SPEF and SDC
===============================  ==============================================

Sign-off on this layout
-----------------------

``signoff run signoff/pusch_rx.toml -D flow=build/flow8 -j 8 --record`` took
63 minutes. Its verdict was SIGNOFF FAIL: 27 checks passed and the RTL check
failed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 100 s
    PASS  placement    4 of 4 items passed, 130 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  grid         7 of 7 items passed, 161 s
    PASS  bench        11 of 11 items passed, 310 s
    PASS  macros       7 of 7 items passed, 349 s
    PASS  crossings    7 of 7 items passed, 426 s
    PASS  equiv        6 of 6 items passed, 500 s
    PASS  coverage     3 of 3 items passed, 664 s
    PASS  lvs          7 of 7 items passed, 875 s
    PASS  electrical   13 of 13 items passed, 969 s
    PASS  parasitics   3 of 3 items passed, 970 s
    PASS  slack        36 of 36 items passed, 981 s
    PASS  corners      11 of 11 items passed, 981 s
    PASS  power        4 of 4 items passed, 1537 s
    PASS  gatesim      14 of 14 items passed, 1606 s
    PASS  ir           2 of 2 items passed, 2007 s
    PASS  routing      6 of 6 items passed, 2792 s
    PASS  exceptions   3 of 3 items passed, 3156 s
    PASS  constrained  19 of 19 items passed, 3157 s
    PASS  clocks       16 of 16 items passed, 3158 s
    PASS  sdc          21 of 21 items passed, 3160 s
    PASS  drc          3 of 3 items passed, 3308 s
    PASS  mutants      2 of 2 items passed, 3398 s
    FAIL  rtl          5 of 6 items passed, 3779 s
            fail registers: 2861 of 24747 registers' next states differ from the RTL:
            u_chan_est.dmrs_word[100], ... and 2856 more
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared

    figures: bench_subframe_cycles=2052 bench_drain_cycles=972 bench_latency_cycles=180
    synth_cells=93111 die_area_um2=53748 core_area_um2=52409 cell_area_um2=18608
    wire_length_um=1.0942e+06 power_mw=79.047 period_ns=0.8889 setup_slack_ns=0.025252
    hold_slack_ns=0.0088 timed_endpoints=1.0106e+05 exceptions=10 excepted_endpoints=1230

Worst paths at sign-off:

- setup, func, SS: +25.25 ps, a twiddle register of IDFT row 4 to a product
  register of that row's multiplier;
- hold, FF, both modes: +8.8 ps, ``u_chan_est.g_antenna[1].filtered_q[9]`` to
  ``u_chan_est.g_write_lane[0].write_lane[57]``.

Against run 006: setup +22.97 to +25.25 ps; hold +9.0 to +8.8 ps; static drop
0.39% to 0.42% on VDD and 0.36% to 0.47% on VSS; registers that differ from
the RTL at the RTL check 40 to none; registers that the check could not pair
2,843 to 2,861, undecided 674 to 674.

The RTL check now finds no register that differs, but still pairs none of the
register copies that read ``track_slot_copy`` and the like: 35 RTL registers
and 712 netlist registers (mostly synthesis copies named ``_copyN``) have no
partner. A trial layout of the same RTL, built in another folder, passed this
item with every register paired, so the pairing depends on something that
differs between the two builds, not yet found. The row stays in
``signoff/pending``.
