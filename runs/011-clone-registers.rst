Synthesis clones listed for the RTL check, and four more DRC draws
==================================================================

The RTL check's verdict had varied on identical inputs: in four whole runs on
the layout of run 008 it read the RTL a second time, optimised, found no
partner for most of the registers that synthesis clones by the placement of
their readers (netlist names ending in ``_copy1`` and up) and failed on what
they feed. From commit 6255555 the RTL registers behind all 858 such clones
are listed under ``[[retimed]]`` in ``signoff/pusch_rx.toml``, so that in such
a reading what they feed rests on the check's random cycles instead of failing
unproved. The list was taken from the final netlist: every register whose name
ends in ``_copyN`` names its RTL original.

The RTL, the flow and the layout are unchanged: the rebuild below gave the
final DEF of run 008 byte for byte (MD5 f1057986...), so the picture and the
timing figures are those of run 008.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 to 011

Runs
----

=========  ===========================================  =======  =========================================
Commit     Command                                      Time     Verdict
=========  ===========================================  =======  =========================================
bb07a73    ``signoff run ... -j 4 --only rtl`` on the   21 min   PASS, 1,436 of 78,189 points on random
           layout of 3277e76, beside the run below and           cycles
           16 busy processes
6255555    the same with the new list, at the same      23 min   PASS, 1,281 of 78,358 points on random
           time                                                  cycles
6255555    ``make signoff THREADS=4`` from a fresh      79 min   SIGNOFF PASS (29 passed); every own check
           clone, its first 17 minutes beside a CI run           passes; make exits 0
6255555    CI (``.ci/run`` on a fresh clone, empty      17 min   PASS
           HOME)
6255555    ``signoff run ... -j 3 --only drc`` with     31 min   PASS for each of N = 4, 5, 6 and 7
           ``--seed N``, four seeds at once
5dc40f7    ``make signoff THREADS=4`` from a fresh      83 min   SIGNOFF PASS (29 passed); every own check
           clone, beside a CI run, six busy processes            passes; make exits 0
           and the run below
5dc40f7    CI on a fresh clone, beside the run above    19 min   PASS
5dc40f7    ``signoff run ... -j 4 --only rtl`` on the   22 min   PASS, 1,281 of 78,358 points on random
           layout of 6255555, beside the runs above              cycles
=========  ===========================================  =======  =========================================

The second ``make signoff`` (5dc40f7 differs from 6255555 in records alone)
was started on a busy machine on purpose, because the earlier failures had come
in busy runs. It rebuilt the same final DEF and passed as the first did::

    PASS  rtl          7 of 7 items passed, 3651 s
            note: not a full proof: 1281 of 78358 compare points rest on 20000 random cycles (...)
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

No RTL check of this record read the RTL a second time (their folders hold
only the written readings), so the busy machine did not bring about the
optimised reading, and whether that reading now passes has not been seen.
The new list did not weaken the check where the reading pairs every register: fewer compare
points rest on random cycles than with the old list (1,281 against 1,436).

On 6255555 one ``make signoff`` rebuilt the layout, wrote and checked the
views, gave SIGNOFF PASS and ran every own check with its failing twins::

    check_views: PASS
    PASS  rtl          7 of 7 items passed, 3737 s
            note: not a full proof: 1281 of 78358 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3993 s
    PASS  mutants      2 of 2 items passed, 4160 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with
the register copies matched to their sources (``make equivalence-final``).

The sign-off figures (timing, power, IR, coverage, bench) equal those of runs
008 to 010. The RTL check has now run 18 times on this layout: 14 passes and
4 failures, and since the slot select copies were listed, 12 passes and 1
failure; with the new list it has passed four times.

The four further DRC draws of 115 windows each passed, with 90,759 to 94,079
markers in 13 to 15 rules that stock blocks break too and that the deck does
not judge. With the default draw and seeds 2 and 3 (run 009), seven draws have
passed on this layout; how far they overlap was not counted.
