Sign-off in one command, and the last two mutant survivors proved
=================================================================

Run 009 signed off the present configuration in a whole run started by hand on
the layout that ``make signoff`` had rebuilt, because both ``make signoff``
runs had failed the RTL check. The requirements call the design signed off
when one ``make signoff`` run from a clean checkout gives SIGNOFF PASS and the
project's own checks pass, so this run repeats ``make signoff`` on fresh
clones. Between the runs, mutants 92 and 106 gained proofs, the interface
document states what a register port request held high through a register
port reset does, and the bench checks it.

Every rebuild gave the final DEF of run 008 byte for byte (MD5 f1057986...), so
the picture and the timing figures are those of run 008.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 to 010

Runs
----

=========  ========================================  =======  =========================================
Commit     Command                                   Time     Verdict
=========  ========================================  =======  =========================================
a8e0bd8    ``make signoff THREADS=4``, with other    69 min   SIGNOFF FAIL on rtl alone (28 passed);
           runs beside it                                     project checks pass
a8e0bd8    ``signoff run ... --only rtl`` on the     18 min   PASS, twice (1,046 s and 1,044 s)
           same layout, two at once
d473325    ``make signoff THREADS=4``, its first     73 min   SIGNOFF PASS (29 passed); project checks
           half beside the end of the run above               pass
3277e76    ``make signoff THREADS=4``, alone         75 min   SIGNOFF PASS (29 passed); every own check
                                                              passes; make exits 0
=========  ========================================  =======  =========================================

On a8e0bd8 the machine also ran the two RTL checks above, two mutant proofs
and the flow of the next ``make signoff``. The RTL check again read the RTL a
second time, optimised, and then failed::

    FAIL  rtl          5 of 6 items passed, 3562 s
            fail registers: 2667 of 24809 registers' next states differ from the RTL: u_chan_est.dmrs_word[100], ...
            note: 3 registers of the RTL have no partner: u_drain.u_recip.triple_6[1], u_drain.u_recip.triple_6[0], u_drain.u_recip.divisor_6[0]
            note: 648 registers of the final netlist have no partner: scan_lockup_latch, u_chan_est.dmrs_lane_copy[0]_copy1, ...

The netlist registers left without a partner are mostly copies that the RTL
keeps to hold fanout at 24 loads and that synthesis clones further
(``dmrs_lane_copy[0]_copy1`` and the like), which the optimised reading does
not tell apart. The passing runs use only the written reading, which pairs
them all. With the slot select copies listed as
retimed (run 009), the RTL check has now passed six times on this layout
(four times alone, in the whole run of run 009, and in the ``make signoff``
of d473325 here) and failed once, in the busiest run. Its verdict therefore
still varies on identical inputs, and we have not found what decides it.

On d473325::

    PASS  rtl          7 of 7 items passed, 3216 s
            note: not a full proof: 1436 of 78189 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3835 s
    PASS  mutants      2 of 2 items passed, 3936 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS

That ``make signoff`` did not yet include the floorplan check, SRAM pin access
and the final equivalence. They passed on its database afterwards, and from
3277e76 ``make signoff`` runs them too.

On 3277e76 one ``make signoff`` from a fresh clone, alone on the machine,
rebuilt the layout, wrote and checked the views, gave SIGNOFF PASS and ran every
own check with its failing twins, and exited with status 0::

    check_views: PASS
    PASS  rtl          7 of 7 items passed, 3501 s
    PASS  drc          3 of 3 items passed, 3752 s
    PASS  mutants      2 of 2 items passed, 3932 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with
the register copies matched to their sources (``make equivalence-final``).

This is the design's sign-off in the sense of the requirements. With it the
RTL check has passed seven times on this layout and failed once.

Mutants
-------

The mutant check drew the same 50 mutants, and the same five survive: 2, 10,
18, 92 and 106. ``make mutant-proofs`` now proves all five to change no output
within the limits that ``tests/proofs`` gives, and each failing twin ends in a
counterexample (``make mutant-proofs-fails``)::

    mutant_proof 92 port: PASS in 43 s
    mutant_proof 106 port: PASS in 2 s
    mutant_proof 106 regs: PASS in 1 s
    mutant-proofs: PASS: 2 10 18 92 106

Mutant 92 loads the register port's held fields on every ``clk_cfg`` edge of a
request, not only on its first. The proof needed a rule that the interface
had left open: a request still high when ``rst_cfg_n`` rises is raised anew,
executes once more, and must hold its fields from the release until
``cfg_ack`` rises. The interface document now says so (section Resets). The
``resets`` run checks it with a LOAD acknowledged and then held through a
register port reset, which must run exactly once more, and with a read cut
short whose address turns from ID to DROPPED during the reset, which must
return DROPPED. The run fails on a ``cfg_port`` whose request register is not
cleared by the reset. Mutant 106 is proved in two steps: the context port
requests slot 3's estimate memory only while an operation on slot 3 is open,
and ``cfg_regs`` holds that slot's owner select high over the whole of it.

Other figures
-------------

==========================================  ===========================================
Figure                                      Value
==========================================  ===========================================
bench, seven runs in Verilator, one by one  7.7 s (commands 2.95 s the longest)
mutants                                     27 of 30, 18 of 20 in control logic
coverage, timing, IR, power                 as run 008
==========================================  ===========================================

The DRC deck ran on its default draw of 115 of 572 windows in every run here.
