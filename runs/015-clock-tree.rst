Clock distribution from the diagnosis by branch, and sign-off again
===================================================================

The clock report of runs 008 to 014 gave clk_core an insertion delay of 338.2
to 436.1 ps at SS, 97.9 ps apart (11% of the period), where the tree had been
built for 30 ps and the specification quoted 19 ps. This run finds where that
spread comes from, changes the tree accordingly and signs the layout off
again with ``make signoff`` from a clean checkout.

.. image:: images/015-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 015, signal metals M4, M6 and M7

Diagnosis
---------

``scripts/clock_report.tcl`` now puts every sink of clk_core in a branch: by
kind (registers behind one of the 76 clock gates, free registers, SRAM clock
pins, and the gates' own clock pins, which are listed but left out of the
spread) and by region (the SRAM block at the west end, the centre column,
the SRAM block at the east end). On the final layout of run 014, on
extracted wires, late arrivals at SS:

=================================  ======  ==============  =====  ======  =====
Branch, run 014 layout, SS         Sinks   Insertion (ps)  Mean   Spread  Depth
=================================  ======  ==============  =====  ======  =====
behind a gate, west end            7,202   390.8 to 427.5  414.0  36.7    11-13
behind a gate, centre              10,998  401.2 to 429.5  412.8  28.2    11-13
behind a gate, east end            4,499   405.1 to 436.1  417.3  31.0    12-14
free, west end                     41      402.7 to 422.7  413.1  20.0    12-14
free, centre                       1,589   407.7 to 423.2  413.9  15.5    12-13
free, east end                     167     406.9 to 431.0  421.0  24.1    12-13
SRAM clock pins, west end          4       408.8 to 426.6  414.6  17.8    12-13
SRAM clock pins, east end          4       410.2 to 417.1  414.2  6.9     13
clock gates' own pins              76      193.5 to 386.7                 5-12
all sinks                          24,504  390.8 to 436.1          45.3
=================================  ======  ==============  =====  ======  =====

What this shows:

- The tree is balanced between its branches. The means of gated and free
  registers, of the two ends and of the SRAMs lie within 8.2 ps of each other,
  and the picture below shows that the tool's top levels already run as a
  trunk from the west pin along the core's centre line to the middle of the
  die. The spread is not between the ends or between gated and free sinks.
- At one derate the sinks lie 45.3 ps apart. The builder foresaw 20.1 ps of
  skew and 26.1 ps more from routing, and the routed tree shows both.
- The report's 97.9 ps counts from the earliest arrival under the early
  derate (0.95) to the latest under the late one (1.05). That adds about 10%
  of the insertion, 41 ps of 436 ps, on top of the spread; it is pessimism
  that CRPR takes back on every path whose registers share the tree down to
  their leaves, but it grows with the insertion.
- The insertion is long because the tree carries the clock 518 um from the
  west pin to the east end through 11 to 14 levels of LVT BUFx12f and BUFx16f,
  about 30 ps each. One clock gate (``u_drain.u_run_gate``, 6,406 registers)
  spans 362 um of the die, and several others span 150 to 280 um, but their
  branches arrive with the rest.

So the spread has two parts that a tree can change: the insertion, through
which the derates act, and what routing adds to the builder's estimate.

Trials
------

Each trial rebuilt the clock tree and every stage after it from the placed
database of run 014 (the same placement), with the flow's own final timing.
Figures are late arrivals at SS on extracted wires; "report" is the clock
report's span from the earliest early arrival.

===  ==========================================================  ===============  ======  ======  =====  =====
Run  Tree                                                        Insertion (ps)   Spread  Report  Setup  Hold
===  ==========================================================  ===============  ======  ======  =====  =====
014  LVT cells, 30 ps target (as built)                          390.8 to 436.1   45.3    97.9    +18.4  +10.1
A    SLVT cells                                                  305.6 to 336.4   30.7    69.4    +18.0  +10.1
B    SLVT cells, our trunk to the middle, trees below it and     not routed       495                        
     each gate (``-clk_nets``)
C    A, and the routed tree evened out in the ECO stage          310.5 to 337.4   26.9    68.1    +17.9  +10.1
D    A with a 15 ps target                                       326.5 to 355.5   29.0    72.4    +15.6  +10.1
E    A with BUFx24 cells too                                     294.2 to 334.3   40.1    80.5    +28.6  +10.0
G    A with double width and spacing on the clock nets above     306.5 to 334.2   27.8    67.3    +26.0  +10.1
     the registers
===  ==========================================================  ===============  ======  ======  =====  =====

B was stopped after the tree: the builder gave each of the 76 gated nets a
tree of its own, unbalanced against the root's, and by its own account the
registers lay 494.8 ps apart. The trunk that B builds by hand is the one that
the tool's tree already has (picture), so nothing was lost by leaving it out.
C (two rounds of evening out the routed tree) took 1.5 ps off the tree's own
reading and less off the spread, and D's tighter target bought balance with
latency (insertion up 19 ps, report up 3 ps). E's larger cells cut two levels
in places but spread the sinks wider. G is kept: it has A's insertion, the
lowest spread and report of the trials that were routed, and the best setup.

The flow now builds G (``flow/settings.tcl``, ``flow/cts.tcl``). The clk_cfg
tree is matched to the new latency by the same loop as before, now with 10
delay buffers (348 against 366 ps when the tree is built) in place of 13.

Clock tree of run 015 (red: the first four levels from the port, dark blue the
next four, light blue below, green into a clock gate, grey into a sink):

.. image:: images/015-clock-tree.png
   :width: 100%
   :alt: clk_core tree of run 015

and of runs 008 to 014, the same tree in LVT cells:

.. image:: images/015-clock-tree-before.png
   :width: 100%
   :alt: clk_core tree of runs 008 to 014

After
-----

``make signoff`` built the same final DEF as trial G (MD5
bc18b975c37edc66ddd88ba9ca5176df). By branch, at SS and FF:

=================================  ======  ==============  =====  ======  ==============  =====  ======
Branch, run 015                    Sinks   SS (ps)         Mean   Spread  FF (ps)         Mean   Spread
=================================  ======  ==============  =====  ======  ==============  =====  ======
behind a gate, west end            7,202   311.0 to 331.1  322.7  20.1    204.9 to 221.0  213.5  16.1
behind a gate, centre              10,999  310.7 to 332.6  322.5  21.9    203.1 to 219.9  212.7  16.8
behind a gate, east end            4,498   308.2 to 332.1  321.2  23.9    201.6 to 219.9  211.7  18.2
free, west end                     41      312.8 to 328.1  317.3  15.3    207.8 to 220.4  211.2  12.6
free, centre                       1,589   314.6 to 334.2  323.5  19.7    207.3 to 220.2  212.7  12.8
free, east end                     167     315.8 to 333.7  326.4  17.9    209.3 to 220.6  215.7  11.3
SRAM clock pins, west end          4       306.5 to 331.9  318.7  25.4    205.5 to 221.7  212.8  16.2
SRAM clock pins, east end          4       319.1 to 320.5  319.7  1.4     211.0 to 213.4  212.3  2.4
clock gates' own pins              76      128.0 to 296.7                 84.4 to 198.2
all sinks                          24,504  306.5 to 334.2         27.8    201.6 to 221.7         20.1
report, earliest early to latest           266.9 to 334.3         67.3    175.3 to 221.7         46.4
=================================  ======  ==============  =====  ======  ==============  =====  ======

Before, at FF, the sinks lay between 243.3 and 277.7 ps (34.4 ps) and the
report read 211.4 to 277.7 ps (66.3 ps).

The largest insertion fell from 436.1 to 334.2 ps at SS. The spread at one
derate is 27.8 ps at SS and 20.1 ps at FF, within the aim of 50 ps. The
report's span, which adds the early and late derates of the insertion, is
67.3 ps at SS and misses the aim; at FF it is 46.4 ps. What limits it is the
insertion: about 32 ps of the 67.3 ps at SS are the derates acting on 334 ps,
and the tree cannot be much shorter than 11 levels from the west pin to the
east end of a 518 um die. The specification's Clocking section now states
these figures and the reason for the structure.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of
b8093f7 in an empty build folder rebuilt every stage, wrote and checked the
views, and exited 0 after 4,852 s. From its log::

    PASS  slack        36 of 36 items passed, 1272 s
    PASS  clocks       16 of 16 items passed, 2470 s
    PASS  ir           2 of 2 items passed, 2535 s
    PASS  routing      6 of 6 items passed, 2958 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  rtl          7 of 7 items passed, 3696 s
            note: not a full proof: 1284 of 78358 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 3965 s
    PASS  mutants      2 of 2 items passed, 4177 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pusch_rx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    project-checks: PASS
    check_floorplan: PASS

The same run proved the final netlist equal to the RTL, in two proofs with the
register copies matched to their sources (``make equivalence-final``). The
figures it recorded are committed in ``runs/signoff.csv``.

=====================================  =====================  =====================
Sign-off figure                        Runs 008 to 014        Run 015
=====================================  =====================  =====================
setup slack, func at SS                +25.25 ps              +32.75 ps
hold slack, FF (func and shift)        +8.80 ps               +7.65 ps
clock skew (sign-off's figure)         36.4 ps                23.9 ps
clock slew at the registers            33.2 ps                25.9 ps
clk_core mean arrival, func, SS / FF   389.7 / 244.8 ps       301.8 / 200.9 ps
power at the workload                  79.05 mW               78.92 mW
of it in the clock network             6.12 mW                6.07 mW
leakage                                1.39 mW                1.46 mW
static IR drop, worst rail             0.47%                  0.47%
placed standard cells                  117,181                113,660
standard-cell area                     18,607.7 um2           18,370.9 um2
utilization                            57.4%                  56.9%
SLVT share of the final cells          16.5%                  19.1%
wire length                            1,094,154 um           1,098,354 um
global route over the adjusted         298 tracks on 280      468 tracks on 425
capacity (none over the real one)      edges                  edges
DRC and router violations              0                      0
=====================================  =====================  =====================

The worst setup path at SS now runs inside the IDFT's 12-point engine
(``pair_diff_i[1][1]`` to ``product_diff_q[23]``, +32.8 ps), where it ran
from the twiddle registers into the row multipliers before (+25.3 ps). The
worst hold path at FF is the write data of slot 3's estimate memory
(``est_wdata[92]`` into the SRAM, +7.7 ps), an estimate, since the SRAM has a
typical timing view only. With the shorter, better balanced tree the flow
put in 10,991 hold buffers against 14,165 and 8,200 timing repair buffers
against 8,482, which accounts for the 3,521 fewer placed cells. The
double-width clock nets take more tracks: after global routing 468 tracks on
425 gcell edges lie over the adjusted capacity, against 298 on 280 before,
none over the real capacity, and detailed routing ended with no violation.

Left open or unchecked:

- The lock check was not applicable in this run, because the clone stood in a
  folder with no reference lock beside it; the copy of the limits in the
  repository, with the goal on the die area, was read and its goals passed.
- The router checked the double-width clock nets against the technology's
  spacing, not against the doubled spacing of their rule.
- The DRC deck ran on its own draw of 115 windows. Four more draws on the same
  GDS (seeds 2 to 5, ``make drc-draws``) passed, and the five together checked
  353 of the die's 572 windows (61.7%); on the layout of runs 008 to 014, 34
  draws had reached 514.
- The RTL check passed; 1,284 of its 78,358 compare points rest on random
  cycles (1,281 before).
