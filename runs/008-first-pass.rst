First SIGNOFF PASS
==================

Run 007 failed the sign-off RTL check on 2,861 registers that it could not
pair with the RTL, although none was found to differ. This run rebuilt the
layout of the same RTL (339e000) from empty folders with ``make gds`` and ran
the RTL check alone, then the whole sign-off. The rebuilt layout is the same
as run 007's: 93,119 synthesized cells with 24,582 registers, the same clock
insertion figures to 0.01 ps, the same sign-off figures in
``runs/signoff.csv``, and a layout picture that is equal byte for byte. On it,
the RTL check paired every register and passed. Run 007's result was not
reproduced, and its cause was not found. The open row was removed from
``signoff/pending`` at commit 41083df, whose layout this is.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 008

RTL check alone
---------------

``signoff run signoff/pusch_rx.toml -D flow=build/flow9 -j 8 --only rtl``
took 16 minutes. Every item passed; the one failure was the open row, which
then had nothing under it::

    FAIL  rtl          7 of 8 items passed, 959 s
            fail pending/registers: nothing fails under the pending row pusch_rx:rtl:registers: remove the row
            note: not a full proof: 1437 of 78189 compare points rest on 20000 random cycles

Whole sign-off
--------------

``signoff run signoff/pusch_rx.toml -D flow=build/flow9 -j 8 --record`` on
commit 41083df took 40 minutes::

    PASS  slack        36 of 36 items passed, 815 s
    PASS  gatesim      14 of 14 items passed, 1041 s
    PASS  ir           2 of 2 items passed, 1945 s
    PASS  drc          3 of 3 items passed, 2054 s
    PASS  mutants      2 of 2 items passed, 2206 s
    PASS  rtl          7 of 7 items passed, 2401 s
            note: not a full proof: 1437 of 78189 compare points rest on 20000 random cycles (u_chan_est.g_antenna[0].product_ii[10], ...)
    SIGNOFF PASS pusch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  ===========================================
Figure                                  Value
======================================  ===========================================
setup, func, SS                         +25.25 ps, IDFT row 4 twiddle to product
hold, FF, both modes                    +8.8 ps
static drop                             0.42% VDD, 0.47% VSS
coverage                                99.88% of lines, 99.81% of branches
mutants                                 26 of 30 and 17 of 20 in control logic
power, workload, TT                     79.05 mW
======================================  ===========================================

The notes that the command printed stand as they are. The DRC deck ran on
115 of 572 windows, the SRAMs are black boxes with typical timing only, and
1,437 compare points of the RTL check rest on random simulation. Seven mutants
survive, as in run 007.

Project checks
--------------

``make project-checks``, ``make equivalence-final``, ``make check-floorplan
check-floorplan-fails sram-access`` and ``make views`` passed on this layout,
and each failing twin failed on its bad input. Their figures equal run 007's:
fanout 23 loads at most, SLVT 9.2% synthesized and 6.7% placed, 16 chains
flushed in 1,792 cycles, clk_core at SS 338.2 to 436.1 ps (skew 97.9 ps), and
flat timing from the views at SS in func +18.69 ps setup.
