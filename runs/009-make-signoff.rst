make signoff from clean checkouts, and the RTL check's register copies
======================================================================

Run 008 gave SIGNOFF PASS on the layout of 41083df, in a whole run started by
hand on a layout that ``make gds`` had built. This run is ``make signoff``
itself, which rebuilds every stage from a clean checkout, writes the views and
runs the sign-off command and the project checks, first on commit 33535ef and
then on 33f4a87, after the bench had gained the ``drain_first`` case and a
sweep of core resets across drains. Both rebuilt the layout of run 008 exactly
(the same final DEF, byte for byte), so the picture is that of run 008.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 and 009

Results
-------

Both ``make signoff`` runs ended in SIGNOFF FAIL on the RTL check alone, with
28 checks passed, and the project checks and views passed. On 33f4a87 (81
minutes, four threads)::

    PASS  drc          3 of 3 items passed, 4130 s
    PASS  mutants      2 of 2 items passed, 4274 s
    FAIL  rtl          5 of 6 items passed, 4332 s
            fail registers: 2861 of 24747 registers' next states differ from the RTL: u_chan_est.dmrs_word[100], ...
            note: no register of [[retimed]] reaches these, so they must be proved: ...
            note: 35 registers of the RTL have no partner: u_combiner.track_slot_copy[1], u_combiner.track_slot_copy[3], ...
            note: 712 registers of the final netlist have no partner: scan_lockup_latch, u_chan_est.dmrs_lane_copy[0]_copy1, ...
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL pusch_rx (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

The RTL check has now run five times on this one layout: it paired every
register in the two runs of run 008 and failed in run 007 and in both runs
here, each time on the same 2,861 registers. In the failing runs it read the
RTL a second time, optimised, before giving its verdict; in the passing ones
it did not. The 35 RTL registers without a partner are the odd-numbered bits
of ``track_slot_copy`` in the channel estimator and the combiner (eight equal
copies of a two-bit slot select) and the two reciprocal registers already
listed as retimed; the 2,861 that it could not prove lie behind them.
Tripling every time-out (``patience = 3``, commit 33f4a87) did not change the
result.

The copies of the slot select are listed under ``[[retimed]]`` from commit
f9975b5, as the check's own note suggests, so that what they feed rests on the
check's random runs. The project's equivalence (``make equivalence-final``)
proves the final netlist equal to the RTL in both builds.

With that entry the RTL check passed alone on the same layout
(``signoff run signoff/pusch_rx.toml -D flow=... -j 4 --only rtl`` on commit
f9975b5, 20 minutes)::

    PASS  rtl          7 of 7 items passed, 1214 s
            note: not a full proof: 1436 of 78189 compare points rest on 20000 random cycles (u_chan_est.g_antenna[0].product_ii[10], ...)

A second such run, on commit a788b3f, passed too (1,119 s). Note that the RTL check
had also passed alone on this layout without the entry (run 008), and that it
failed only within whole runs, so three passes do not yet show that it no
longer varies.

Whole run on the final configuration
------------------------------------

``signoff run signoff/pusch_rx.toml -D flow=... -j 8`` on commit a5d3ce5, on
the layout that ``make signoff`` rebuilt for 33f4a87, took 42 minutes, beside
a CI run::

    PASS  drc          3 of 3 items passed, 1946 s
    PASS  mutants      2 of 2 items passed, 2085 s
    PASS  rtl          7 of 7 items passed, 2481 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Together with the project checks of the ``make signoff`` run on the same
layout, this is the sign-off of the present configuration; it was run by hand
on that layout, not as one ``make signoff``.

Other figures
-------------

======================================  ===========================================
Figure                                  Value
======================================  ===========================================
setup, func, SS                         +25.25 ps (as run 008)
hold, FF, both modes                    +8.8 ps
static drop                             0.42% VDD, 0.47% VSS
coverage                                99.88% of lines, 99.81% of branches
mutants                                 27 of 30, 18 of 20 in control logic
survivors                               2, 10, 18, 92, 106
power, workload, TT                     79.05 mW
bench, all runs in Verilator            6.8 s
======================================  ===========================================

Mutants 32 and 102, which survived run 008, fail the new checks of the
``sizes`` and ``resets`` runs. 2, 10 and 18 are proved to change no output by
``make mutant-proofs``; 92 and 106 are judged unobservable without proof.

On the layout of run 008 the DRC deck also passed on two more draws of 115
windows each (``--only drc --seed 2`` and ``--seed 3``); how far the three
draws overlap was not counted.
