Thirty-four DRC draws, eleven more RTL checks and a make signoff of a5e9955
===========================================================================

The sign-off command's DRC runs its deck on a drawn sample of 115 of the die's
572 windows, and ``--seed`` draws others. Seven draws had passed on the layout
of run 008 (runs 009 and 011) without a count of how far they overlap. This
run adds the draws of seeds 8 to 34 and counts the distinct windows that all
the draws have checked, with ``scripts/drc_windows.py`` (``make drc-draws``
runs the seeds and the count; ``make drc-windows`` counts alone). The script
reads only what the command wrote: it tells windows apart by their clips'
geometry (the bounding box and shape count on every layer), and it fails on a
folder without a report, DEF or clips, on a draw that did not pass and on
draws of different layouts. Run on an empty folder and on a copy of a draw
whose report was altered to a failed DRC, it failed both times (exit 1).

The RTL, the flow and the layout are those of run 008: every draw read the
final DEF with MD5 f1057986c754243a46b8f1e7d279bead, and the picture is the
one of run 008.

.. image:: images/008-routed.png
   :width: 100%
   :alt: routed pusch_rx of runs 008 to 012

Runs
----

The draws and the separate RTL checks ran on the design files of 38d361e (the
script and the make targets came at 13830be and after; they change no design
input) and the layout in ``build/flow9``, with up to five runs side by side;
``make signoff`` and CI ran on fresh clones of a5e9955.

============  ==============================================  =================  ==========================================
Check         Command                                         Time               Verdict
============  ==============================================  =================  ==========================================
DRC           ``signoff run ... -j 3 --only drc --seed N``    27 to 33 min each  PASS for every seed; 88,357 to 95,570
              for N = 8 to 34, three or four at a time                           markers in 13 to 15 rules that stock
                                                                                 blocks break too, not judged
RTL           ``signoff run ... --only rtl``, ten times one   20 to 23 min each  PASS every time; 1,281 of 78,358
              after another (the first at ``-j 4``, the                          compare points rest on random cycles
              others at ``-j 3``), beside the draws
windows       ``scripts/drc_windows.py`` on the default draw  1.5 min            514 distinct windows of 572 (89.9%)
              and seeds 2 to 34
whole         ``make signoff THREADS=4`` from a fresh clone   79 min             SIGNOFF PASS (29 passed); every own check
              of a5e9955, its first 17 minutes beside CI                         passes; make exits 0
CI            ``.ci/run`` on a fresh clone of a5e9955,        17 min             PASS
              empty HOME
============  ==============================================  =================  ==========================================

DRC windows
-----------

The count, from ``scripts/drc_windows.py --map 52x11`` (shortened)::

    build/so-final: drc pass, 115 windows, 115 not in the folders before, DEF md5 f1057986c754243a46b8f1e7d279bead
    build/so-drc2: drc pass, 115 windows, 92 not in the folders before, DEF md5 f1057986...
    ...
    build/so-drc34: drc pass, 115 windows, 1 not in the folders before, DEF md5 f1057986...
    approximate map, 52 x 11 cells, 479 with a clip centre:
    ####################################################
    ##.###.##.###.##########################.##..##.##..
    ##.###.##.###.####.#####################.##..##.##..
    ##.###.##.###.##########################.##..##.##..
    ##.###.##.###.##########################.##..##.##..
    ##.###.##.###.##########################.##..##.##..
    ##.###.##.###.##########################.##..##.##..
    ##.###.##.###.##########################.##..##.##..
    ##..##.##.###.##########################.##..##.##..
    ##..##.##.###.##########################.##..##.##..
    ####################################################
    drc_windows: 34 passing draws checked 514 distinct windows of the die's 572 (89.9%)

The new windows per draw fell from 115 and 92 in the first two draws to 0 to 3
in each of the last fourteen. After twenty draws 75 windows were still missing,
and equal chances would then give about 15 new ones a draw, so the 58 windows
left are drawn rarely or never. The map is approximate (the clips don't name their window; see the
script), but its empty columns lie at the eight SRAMs (16.72 um wide, placed
at x = 19.1, 53.8, 88.5, 123.2, 396.4, 431.1, 465.9 and 500.6 um, from y =
10.8 to 94.8 um): the windows that no draw took lie inside the SRAMs, whose
black boxes the deck sees only as their LEF pins. One empty cell of the map
lies in logic (the 19th from the west in the top row but one); the map can't
tell whether that is a window never drawn or a clip placed in the next cell.
The DRC of the SRAMs' own layout is not
checked by any draw, as before.

One command
-----------

``make signoff`` from a fresh clone of a5e9955 (the design of 38d361e with the
new script and make targets) rebuilt the final DEF of run 008 byte for byte
(MD5 f1057986...), wrote and checked the views and passed as before::

    PASS  drc          3 of 3 items passed, 3878 s
    PASS  rtl          7 of 7 items passed, 4048 s
            note: not a full proof: 1281 of 78358 compare points rest on 20000 random cycles (...)
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pusch_rx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    project-checks: PASS
    check_floorplan: PASS
    make signoff rc=0 4745 s

The same run proved the final netlist equal to the RTL, in two proofs with
the register copies matched to their sources (``make equivalence-final``).

Its DRC took the default draw, the same 115 windows as the draw of run 009.

RTL check
---------

The ten RTL checks of the table and the one in ``make signoff`` passed, each
with the same note::

    PASS  rtl          7 of 7 items passed, 1162 s
            note: not a full proof: 1281 of 78358 compare points rest on 20000 random cycles (...)

None of them read the RTL a second time (each folder holds only the written
readings), so the optimised reading that failed four earlier runs did not
occur, and whether it passes with the clone list of run 011 is still not
known. On this layout the RTL check has now run 29 times: 25 passes and 4
failures; with the clone list, 15 passes and no failure.
