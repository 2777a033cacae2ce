Second review: damaged images, resets on clock edges, an ECO stage
===================================================================

The second review of the plan gave four cases (design review, cases 16 to 19).
Two needed a change of the design: a broken subframe that wrote into a
non-fresh accumulation now marks the image damaged, and the reset
synchronizers take assertion as well as release through their two flops, so
that each domain and its port gates enter reset on one timed edge. The flow
gained an ECO stage on the routed database that repairs hold in both modes at
the fast corner, and its final report now times func and shift at both
corners, each with its own extracted parasitics.

This run is the layout of commit 84987c4, through every stage to the GDS, and
a sign-off run on it that was stopped before its RTL check ended.

.. image:: images/005-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 005

Flow
----

===============================  ==============================================
Figure                           Value
===============================  ==============================================
synthesized cells                88,786, of them 24,022 registers
outline                          511.65 x 102.33 um
placed utilization               54.3%
worst setup, SS, func            +17.9 ps (flow timer, final stage)
worst hold, FF, func and shift   +10.1 ps (flow timer, final stage)
ECO stage                        67 buffers added for hold, 134 nets routed
                                 again, 0 violations
detailed route                   0 violations
===============================  ==============================================

The fanout check found two register outputs over 24 loads, both bits of a
multiplier operand (27 and 26 loads); the four-state reset check, the SLVT
share (12.3% synthesized, 7.4% placed) and the scan flush passed.

Sign-off on this layout
-----------------------

From the report (the run was stopped in its RTL check)::

    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  structure    7 of 7 items passed, 107 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  grid         7 of 7 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 376 s
    FAIL  crossings    5 of 7 items passed, 378 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg_port.rdata_q[22]
            (clk_cfg) to scan_out[8] (clk_core)
    PASS  equiv        6 of 6 items passed, 661 s
    PASS  bench        11 of 11 items passed, 731 s
    PASS  parasitics   3 of 3 items passed, 753 s
    FAIL  electrical   7 of 13 items passed, 753 s
            fail slew/func/SS: 9 pins over; worst u_rst_core.held$_DFF_PP1_/SETN 0.9671 ns (at most 0.32)
    PASS  corners      11 of 11 items passed, 763 s
    PASS  slack        36 of 36 items passed, 764 s
    PASS  macros       7 of 7 items passed, 781 s
    PASS  lvs          7 of 7 items passed, 846 s
    FAIL  gatesim      (every run on both netlists) fails from ones: BENCH ERROR 0 llr: beat
            ffffffffff outside a drain
    PASS  power        4 of 4 items passed, 2426 s
    PASS  routing      6 of 6 items passed, 2450 s
    PASS  ir           2 of 2 items passed, 2918 s
    PASS  exceptions   3 of 3 items passed, 3237 s
    PASS  constrained  19 of 19 items passed, 3242 s
    PASS  clocks       16 of 16 items passed, 3243 s
    PASS  sdc          21 of 21 items passed, 3248 s
    PASS  drc          3 of 3 items passed, 3534 s
    PASS  mutants      2 of 2 items passed, 3629 s

What it decided:

- The reset entry of crossings passes: the pin resets now reach only the
  synchronizers' first stages. The one crossing left was the end of a scan
  chain on another register-port flop than the entry named, since stitching by
  location picks the last flop; the entry now names any flop of the register
  port.
- Slack passed every item in both modes at SS, TT and FF, the shift-mode hold
  miss of run 004 included.
- The nine slew misses are the test_mode net: layout held it constant by case
  analysis, so nothing buffered its run from the west pin to the reset
  synchronizers. Placement now lifts the case analysis for the electrical
  repair alone.
- Gate-level simulation from an all-ones start failed in every run: with
  reset assertion taken on clock edges, the design runs unreset for two or
  three edges after power-up, and the bench judged the undefined LLR output
  before the reset held. The interface now says that the outputs are undefined
  until then, and the bench starts judging once the reset holds; gate-level
  simulation then passed 14 of 14 items on the netlists of a trial layout of
  the same RTL with the test_mode repair.

The RTL in the working tree changed while this run went on (the multiplier
operand copies of the next run), so its bench, coverage and mutant results and
its unfinished RTL check are not taken as results of commit 84987c4.
