Release bars and the hand-off package, from a fresh clone of a1062d8
=====================================================================

The sign-off command has a stricter form, ``signoff run --release``, in which
nothing may be open. ``make release`` (from a1062d8) runs ``make signoff``
with that flag and then packs the hand-off views, the interface and
integration documents and the sign-off report into
``build/release/pusch_rx-COMMIT.tar.gz``, with a SHA-256 sum for each file and
the full commit name. It refuses a tree with uncommitted changes: with one line
added to the README it stopped at once with ``release: FAIL: uncommitted
changes`` (make exit 2).

The RTL, the flow and the layout are those of run 008. The rebuild gave the
final DEF of run 008 byte for byte (MD5 f1057986c754243a46b8f1e7d279bead), so
the picture and the figures are unchanged.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 to 013

Runs
----

=================================================  =======  ===========================================
Command                                            Time     Verdict
=================================================  =======  ===========================================
``make release THREADS=4`` from a fresh clone of   76 min   SIGNOFF PASS under the release bars (29
a1062d8, beside the runs below                              passed); every own check passes; the
                                                            package is written; make exits 0
``signoff run ... --release -j 4`` on the layout   31 min   no verdict: ended by the kernel's
in ``build/flow9``, at the same time                        out-of-memory killer during the IR check
``signoff run ... -j 3 --only rtl``, four runs,    21 to    PASS every time; 1,281 of 78,358 compare
two at a time, beside the two runs above           22 min   points rest on random cycles
``.ci/run`` on a fresh clone of a1062d8, empty     17 min   ``ci: PASS`` (997 s, on a new machine
HOME, alone                                                 with an empty build folder)
=================================================  =======  ===========================================

Release run
-----------

From the log of ``make release``::

    signoff run signoff/pusch_rx.toml -j 4 -D flow=build/flow --release
    PASS  slack        36 of 36 items passed, 1352 s
    PASS  ir           2 of 2 items passed, 2353 s
    PASS  rtl          7 of 7 items passed, 3758 s
    PASS  drc          3 of 3 items passed, 3795 s
    PASS  mutants      2 of 2 items passed, 3938 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with
the register copies matched to their sources (``make equivalence-final``).

The report in the package says ``"verdict": "PASS"`` and ``"release": true``,
with setup slack +25.25 ps at SS, hold slack +8.8 ps at FF, 0.47% IR drop and
79.05 mW, as in run 008. The package holds the GDS, LEF, netlist, the
functional and shift SDC, Liberty and SPEF at SS and FF, both documents and
the report (111 MB packed). Unpacked, ``sha256sum -c SHA256SUMS`` found every
file intact. The GDS differs from the one of run 008 in its header, which
carries the time of writing; its content was not compared beyond that.

The failed run
--------------

The second release run, on the layout that run 008 built, was ended by the
kernel after 31 minutes, with every check before the IR drop passed::

    PASS  power        4 of 4 items passed, 1499 s
    Killed                  signoff run signoff/pusch_rx.toml --release -j 4 -D flow=build/flow9 ...
    Out of memory: Killed process 13851 (python3) ... anon-rss:10240952kB

Each whole run holds about 10 GB in its own process from the power check on,
and two whole runs and two RTL checks together filled the machine's 47 GB. It
gives no verdict and was not repeated, since ``make release`` covers it. On
this machine two whole runs go side by side only with nothing else beside
them.

RTL check
---------

The four separate RTL checks and the one in ``make release`` passed, and none
read the RTL a second time. On this layout the check has now run 34 times: 30
passes and 4 failures; with the clone list of run 011, 20 passes and no
failure. The optimised reading that failed the four earlier runs has not
occurred since, so whether it passes with the list is still not known.
