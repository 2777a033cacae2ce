Release 1.0 from a fresh clone of 38a1db0
=========================================

Release 1.0 of pusch_rx is the layout of run 015 with its hand-off views,
integration notes and sign-off report. ``make release THREADS=4`` ran from a
fresh clone of 38a1db078c9113ca996988d47c1d5ccc24ecec2a in an empty build
folder, passed the sign-off command's release bars and every own check, and
wrote the package. The final DEF is that of run 015 byte for byte (MD5
bc18b975c37edc66ddd88ba9ca5176df), so the pictures of run 015 stand.

.. image:: images/015-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 015 and 016

Runs
----

=================================================  =======  ===========================================
Command                                            Time     Verdict
=================================================  =======  ===========================================
``make release THREADS=4`` from a fresh clone of   84 min   SIGNOFF PASS under the release bars (29
38a1db0, beside CI and DRC draws                            passed); every own check passes; the
                                                            package is written; make exits 0
``.ci/run`` on a fresh clone of 38a1db0, empty     20 min   ``ci: PASS`` (1,171 s), beside the release
HOME                                                        run and three DRC draws
=================================================  =======  ===========================================

From the log of ``make release`` (5,039 s in all)::

    signoff run signoff/pusch_rx.toml -j 4 -D flow=build/flow --release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1307 s
    PASS  clocks       16 of 16 items passed, 2493 s
    PASS  rtl          7 of 7 items passed, 3811 s
    PASS  drc          3 of 3 items passed, 4066 s
    PASS  mutants      2 of 2 items passed, 4241 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with the
register copies matched to their sources (``make equivalence-final``). The
clone stood beside the reference lock this time, so the lock check compared
the limits and passed, and the record check found every figure within 2% of
those that run 015 recorded.

Package
-------

``build/release/pusch_rx-1.0-38a1db078c9113ca996988d47c1d5ccc24ecec2a.tar.gz``
(111.3 MB). Its ``RELEASE`` reads ``pusch_rx 1.0`` and ``commit
38a1db078c9113ca996988d47c1d5ccc24ecec2a``. Unpacked, ``sha256sum -c
SHA256SUMS`` found all 14 other files intact:

==============================  ==========  ==================================================
File                            Size (KiB)  Contents
==============================  ==========  ==================================================
``pusch_rx.gds``                152,230     layout, the SRAMs as empty cells
``pusch_rx.lef``                96          abstract
``pusch_rx_SS.lib``             1,560       timing model at SS
``pusch_rx_FF.lib``             1,491       timing model at FF
``pusch_rx.v``                  14,194      final netlist
``pusch_rx_SS.spef``            151,650     parasitics
``pusch_rx_FF.spef``            151,650     parasitics
``pusch_rx.func.sdc``           266         functional constraints
``pusch_rx.shift.sdc``          265         scan shift constraints
``interface.rst``               20          interface document
``integration.rst``             14          integration notes
``integration_figures.rst``     12          the notes' generated tables
``signoff_report.json``         61          the sign-off report, ``"verdict": "PASS"``,
                                            ``"release": true``, nothing not run
``RELEASE``, ``SHA256SUMS``     1, 2        release name and commit, sums
==============================  ==========  ==================================================

The LEF, both Liberty models, the netlist and the functional SDC equal those
that ``make signoff`` wrote in run 015 byte for byte, so the tables of the
integration notes, which were generated from run 015's views and report,
describe the package. The report's figures are those of run 015: setup
slack +32.75 ps at SS, hold slack +7.65 ps at FF, sign-off clock skew
23.9 ps, 78.92 mW, 0.47% IR drop, 99.88% of lines and 99.81% of branches,
93,067 logic cells, 180 cycles of latency at every size, 2,052 cycles a
subframe and 972 a drain.

DRC windows
-----------

The release run's DRC took the default draw, the same 115 windows as that of
run 015. Further draws on the GDS of run 015 (``make drc-draw-N`` for seeds 2
to 14, two or three at a time beside the other runs, about 28 minutes each)
passed, and ``scripts/drc_windows.py``, the count of ``make drc-windows``,
given the sign-off folder of run 015 and the draws' folders, counts the
distinct windows that they checked:

========================================  ========  ==============  ==============
Draws                                     Seeds     New windows     Windows so far
========================================  ========  ==============  ==============
the sign-off runs' own (runs 015, 016)    default   115             115
further draws                             2 to 5    92, 58, 45, 43  353 (61.7%)
further draws                             6 to 8    32, 18, 22      425 (74.3%)
further draws                             9 to 11   15, 5, 8        453 (79.2%)
further draws                             12 to 14  7, 12, 3        475 (83.0%)
========================================  ========  ==============  ==============

The fourteen passing draws together checked 475 of the die's 572 windows
(83.0%); the last three added 3 to 12 new windows each. On the layout of runs
008 to 014, 34 draws had reached 514.

Left open or unchecked:

- The DRC windows that no draw took have not been checked.
- The SRAMs have a typical-only timing view and no layout, so their paths,
  power and drop are estimates, as the integration notes say.
- The RTL check passed again (twice on this layout now); 1,284 of its
  78,358 compare points rest on random cycles.
