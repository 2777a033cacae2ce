Bench reset windows and the input-delay check at placement
==========================================================

Two project checks guarded less than their rules, and both were restored in
one pass through the flow. The bench's port checks across a core reset now
hold ``elem_ready``, ``ctx_ld_ready``, ``llr_valid`` and ``ctx_st_valid`` low
from the second ``clk_core`` edge after ``rst_core_n`` falls through the second
edge after it rises, the cycle before the release edge, as the interface
document's section Resets states. Before, they began after the third edge and,
for the two valids, stopped after the first edge after the rise. The placement
stage now runs its constraint check with ``-no_input_delay``, and ``test_mode``,
constant by case analysis in every mode, has a nominal input delay. Then
``make signoff`` rebuilt the design from a fresh clone of be7e294 and signed
it off.

.. image:: images/017-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 017

Bench
-----

``make bench-reset-window-fails`` makes three designs from the RTL with the
sed scripts ``tests/cases/bench_reset_window_*.sed``, runs the bench's
``resets`` run on each and passes only if each ends in ``BENCH FAIL`` with the
message of the restored check. The same designs were also run once with the
port checks of 9dd3fb4, in the simulator from the RTL with seed 1:

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - Design
     - Run
     - Port checks of 9dd3fb4
     - Restored port checks
   * - ``llr_valid`` without its gate
     - ``resets``
     - FAIL, by the run's own drain-stop check
     - FAIL, ``llr_valid high 2 edges into a core reset``
   * - ``ctx_st_valid`` without its gate
     - ``resets``
     - **PASS**
     - FAIL, ``ctx_st_valid high 2 edges into a core reset``
   * - ``ctx_st_valid`` without its gate
     - ``context``
     - PASS
     - PASS
   * - store register reset to 1
     - ``resets``
     - FAIL, by the run's own store-beat check
     - FAIL, ``ctx_st_valid high 0 edges into a core reset or 2 after it``
   * - store register reset to 1
     - ``context``
     - PASS
     - FAIL, the same message

The design whose ``ctx_st_valid`` is not gated by the reset offers a store
beat on the second edge after the pin falls, and the previous checks let it
pass every run. All seven runs pass on the RTL with the restored checks, and
the sign-off command's bench, its gate-level runs of the synthesized and the
final netlist and its mutant check passed with them (below).

Placement check
---------------

The check was run on the placed database of this build with four sets of
constraints (``check_setup -verbose -no_input_delay -unconstrained_endpoints
-no_clock -multiple_clock -loops -generated_clocks``, as in
``flow/place.tcl``):

======================================================  ==============================================
Constraints                                             Findings
======================================================  ==============================================
those of be7e294                                        none
those of 9dd3fb4, without the input delay on test_mode  none
the same without ``set_case_analysis 0`` on test_mode   ``1 input port missing set_input_delay``:
                                                        test_mode
those of 9dd3fb4 without the register port's input      ``50 input ports missing set_input_delay``
delays                                                  (cfg_addr, cfg_we, cfg_wdata, cfg_req)
======================================================  ==============================================

The check fails on an input without an input delay, so the placement stage
stops on it. It leaves out a port that case analysis holds constant, which is
why ``test_mode`` passed it before it had a delay; that is listed in the
README.

Layout
------

The synthesized netlist is that of run 015 byte for byte: synthesis does not
change with the delay on ``test_mode``. On this machine, ``make final`` of
9dd3fb4 rebuilt the final DEF of run 015 byte for byte (MD5
bc18b975c37edc66ddd88ba9ca5176df), so the machine is not the cause of any
difference. With the new constraints the floorplan and the global placement
are the same, and the electrical repair after it buffers the ``test_mode`` net
a little differently (a few slew buffers move or change size). The rest of the
flow follows from there, and the final DEF differs (MD5
df4e159fd06ba110c20cdeb575020cda). The router ended with no violation.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of be7e294
beside the reference lock, in an empty build folder, exited 0 after 3,375 s.
From its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        11 of 11 items passed, 589 s
    PASS  coverage     3 of 3 items passed, 727 s
    PASS  slack        36 of 36 items passed, 844 s
    PASS  clocks       16 of 16 items passed, 1710 s
    PASS  routing      6 of 6 items passed, 1840 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1848 s
    PASS  gatesim      14 of 14 items passed, 2027 s
    PASS  rtl          7 of 7 items passed, 2707 s
            note: not a full proof: 1283 of 78358 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2806 s
    PASS  mutants      2 of 2 items passed, 2947 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pusch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project-checks: PASS
    check_floorplan: PASS
    equivalence: equivalent, final netlist against the RTL and its copies
    bench_reset_window: bench_reset_window_llr_ungated fails as it must
    bench_reset_window: bench_reset_window_store_preset fails as it must
    bench_reset_window: bench_reset_window_store_ungated fails as it must

=====================================  =====================  =====================
Sign-off figure                        Run 015                Run 017
=====================================  =====================  =====================
setup slack, func at SS                +32.75 ps              +32.23 ps
hold slack, FF (func and shift)        +7.65 ps               +7.83 ps
clock skew (sign-off's figure)         23.9 ps                24.9 ps
clock slew at the registers            25.9 ps                25.7 ps
clk_core mean arrival, func, SS / FF   301.8 / 200.9 ps       299.9 / 200.2 ps
power at the workload                  78.92 mW               78.95 mW
of it in the clock network             6.07 mW                6.07 mW
static IR drop, worst rail             0.47%                  0.48%
placed standard cells                  113,660                114,296
standard-cell area                     18,370.9 um2           18,382.7 um2
utilization                            56.9%                  56.9%
SLVT share of the final cells          19.1%                  18.4%
wire length                            1,098,354 um           1,099,644 um
global route over the adjusted         468 tracks on 425      399 tracks on 357
capacity (none over the real one)      edges                  edges
DRC and router violations              0                      0
RTL check, points on random cycles     1,284 of 78,358        1,283 of 78,358
=====================================  =====================  =====================

The worst setup path at SS runs from the IDFT's twiddle register
``g_twiddle[4].w_cos[0]`` into the row multiplier ``g_row[4].product_ic[22]``
(+32.2 ps), and the worst hold path at FF is the write data of slot 3's
numerator memory (``num_wdata[98]`` into the SRAM, +7.8 ps), an estimate, since
the SRAM has a typical timing view only. The clock report gives clk_core's
sinks at SS from 302.7 to 331.1 ps (28.3 ps apart) and at FF from 199.6 to
220.6 ps (21.0 ps), and the span from the earliest early to the latest late
arrival at SS as 67.7 ps, still over the aim of 50 ps. The worst register
fanout is 23 loads.

The same script of static timing, run on the views of both layouts (final
netlist, SS parasitics and functional constraints), gives the SRAM hops that
the specification quotes, both at slot 0's estimate memory:

==================================  ========  ========
Least slack at SS, func             Run 015   Run 017
==================================  ========  ========
from an SRAM to its register        213.7 ps  196.8 ps
from a register to an SRAM          370.1 ps  388.7 ps
==================================  ========  ========

The integration tables were generated again from the views and report of
this run (``make integration-figures``). Their generator first stopped on the
Test interface, whose shift constraints now gave two input delays (scan
inputs and ``test_mode``); it now leaves a port held by case analysis out of
an interface's budget, and its failing twin still fails on each bad input.

Busy intervals at LANES = 1
---------------------------

The interface document's busy table now gives figures for ``LANES`` = 1. They
were measured with a copy of the bench that sets the parameter and replays
each case with a STATUS read placed one cycle later each time, from the image
of ``damaged_numerators`` on slot 2, and checked against ``LANES`` = 2, where
every figure of the document came out again. This copy is not committed.

=========================================================  ==========  ==========
First cycle not busy, cycles after                          LANES = 2   LANES = 1
=========================================================  ==========  ==========
the last beat, allocation ending before subcarrier 71      7           9
the last beat, allocation ending at subcarrier 71          22          26
the last beat, slot ended by a pending STOP                6           8
the breaking beat of a damaging break (after a gap)        7           7
the last data beat inside the allocation, damaging break   22          26
the last DMRS beat's issue, damaging break                 17          22
the breaking beat of a harmless break with STOP pending    6           6
=========================================================  ==========  ==========

DRC windows
-----------

The sign-off run took the default draw of 115 windows. Further draws on the
GDS of this run (``make drc-draw-N``, seeds 2 to 14, up to four at a time at
three threads, 21 to 28 minutes each) passed, and ``make drc-windows`` counts
the distinct windows that they and the sign-off run checked:

========================================  ========  ==================  ==============
Draws                                     Seeds     New windows         Windows so far
========================================  ========  ==================  ==============
the sign-off run's own                    default   115                 115
further draws                             2 and 3   92, 57              264 (46.2%)
further draws                             4 to 7    46, 42, 33, 18      403 (70.5%)
further draws                             8 to 10   20, 16, 6           445 (77.8%)
further draws                             11 to 14  8, 7, 12, 4         476 (83.2%)
========================================  ========  ==================  ==============

Fourteen passing draws checked 476 of the die's 572 windows (83.2%) of this
layout; the last four added 4 to 12 new windows each. The other 96 have not
been checked.

CI
--

``.ci/run`` on a fresh clone of 58e5524 with an empty HOME passed in 763 s,
with the bench's reset-window twin among its steps (3 s). The machine was
replaced before this run by one with Debian 13, where ``.ci/run`` on 9dd3fb4
had passed too (689 s).

Left open or unchecked
----------------------

- The bench runs with ``LANES`` = 2 only, so no committed run checks the
  ``LANES`` = 1 figures above.
- The placement check leaves out inputs held by case analysis.
- The ``resets`` run's own checks still allow an element beat, or the last
  LLR or store beat, on the third edge after the pin falls, and the
  ``cfg_ack`` check starts at the third ``clk_cfg`` edge of a register port
  reset, one edge later than the document; these were left as they are.
- The router checked the double-width clock nets against the technology's
  spacing, not against the doubled spacing of their rule.
- The RTL check passed; 1,283 of its 78,358 compare points rest on random
  cycles.
