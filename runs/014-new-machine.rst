The release rebuilt on a replaced machine, from a fresh clone of 45d3a0d
=========================================================================

The machine was replaced between runs 013 and 014, and its build folders were
empty. ``make release`` of 45d3a0d (which differs from a1062d8 in records
alone) rebuilt every stage from committed files, passed the sign-off
command's release bars and every own check, and wrote the hand-off package.
The final DEF is that of run 008 byte for byte (MD5
f1057986c754243a46b8f1e7d279bead), so the picture and the figures are
unchanged.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 to 014

Runs
----

=================================================  =======  ===========================================
Command                                            Time     Verdict
=================================================  =======  ===========================================
``.ci/run`` on a fresh clone of a1062d8, empty     17 min   ``ci: PASS`` (997 s), alone on the machine
HOME
``make release THREADS=4`` from a fresh clone of   75 min   SIGNOFF PASS under the release bars (29
45d3a0d                                                     passed); every own check passes; the
                                                            package is written; make exits 0
``signoff run ... -j 3 --only rtl``, two runs on   19 min   PASS both times; 1,281 of 78,358 compare
the layout that ``make release`` built, beside it           points rest on random cycles
=================================================  =======  ===========================================

Release run
-----------

From the log of ``make release`` (4,512 s in all)::

    signoff run signoff/pusch_rx.toml -j 4 -D flow=build/flow --release
    PASS  slack        36 of 36 items passed, 1324 s
    PASS  power        4 of 4 items passed, 1871 s
    PASS  ir           2 of 2 items passed, 2685 s
    PASS  drc          3 of 3 items passed, 3626 s
    PASS  rtl          7 of 7 items passed, 3642 s
    PASS  mutants      2 of 2 items passed, 3857 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with
the register copies matched to their sources (``make equivalence-final``).

The report in the package says ``"verdict": "PASS"`` and ``"release": true``
and lists nothing as not run. Its figures are those of runs 008 and 013:
setup slack +25.25 ps at SS and hold slack +8.8 ps at FF (func and shift),
0.47% IR drop, 79.05 mW, 99.88% of lines and 99.81% of branches, 93,067 logic
cells, 180 cycles of latency at every size, 2,052 cycles a subframe and 972 a
drain. Unpacked, ``sha256sum -c SHA256SUMS`` found all files intact; the
package is ``pusch_rx-45d3a0d.tar.gz`` (111 MB) and its ``COMMIT`` names
45d3a0d0cf40626e97df62894b6e9171a95cae69.

RTL check
---------

The two separate RTL checks and the one in ``make release`` passed; the
folders of all three hold only the written readings, so none read the RTL a
second time. On this layout the check has now run 37 times: 33 passes and 4
failures; with the clone list of run 011, 23 passes and no failure. The
optimised reading that failed the four earlier runs has still not occurred
since, so whether it passes with the list is still not known.
