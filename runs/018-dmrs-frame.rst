DMRS frame across data symbols
==============================

The bench's new ``cuts`` run found a fault of the input path at ``LANES`` = 2.
A subframe cut short 0 to 3 data beats after its DMRS symbols, and followed a
few cycles later by the first beat of another, could lose an estimate read of
the new subframe, whose image then came out wrong with nothing flagged. The
grid in ``elem_align`` now keeps the DMRS frame running through the data
symbols, as the interface document describes it, and a subframe opens only at
frame cycle 0. The RTL change is at 08c28e5, and ``make signoff`` rebuilt the
block from a fresh clone of 0a91b67 and signed it off.

.. image:: images/018-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 018

Cause
-----

``chan_est`` writes the estimate of each DMRS beat 10 cycles after its read,
so the four writes of one 9-cycle frame land in the four cycles of the next
frame that carry no read (frame cycles 2, 4, 6 and 8). The grid left DMRS mode
at the end of a subframe's last DMRS frame and, in data mode, let the first
beat of a new subframe issue at any data phase 0, restarting the frame there.
A frame restarted 2, 4, 6 or 8 cycles after that end put its DMRS read, or one
of its estimate reads, on one of the old frame's writes. The write took the
memory port, the read was lost, ``chan_est``'s assertion of one request per
cycle failed, and the new beat was filtered against a stale word. At
``LANES`` = 1 (a frame of 16 cycles, writes 13 cycles after the read) the
writes and the reads of a restarted frame fall on different cycles modulo 4.

The mend keeps the frame count running in data mode too, next to a data phase
that starts at the frame's end as before. A subframe that opens in data mode
waits for frame cycle 0, as one that opens in DMRS mode always did, which adds
at most one frame after a gap. Back-to-back subframes take 2,052 cycles, 228
frames, so the next first beat falls on frame cycle 0 without a wait, and the
workload figure does not move.

Tests
-----

The ``cuts`` run (commit be5f9be) cuts a hop 1 subframe whose allocation
reaches subcarrier 71, with 0 to 3 data beats sent and ``elem_valid`` low for 0
to 14 cycles in front of the breaking beat, by a whole hop 0 subframe of the
same slot, of another ACTIVE slot, or by a malformed beat with that subframe
right behind it: 180 cuts, each followed by a STORE compared with the case
``dmrs_cut``. In the simulator from the RTL with seed 1:

=========================================  ===================================================
RTL                                        ``cuts``
=========================================  ===================================================
be5f9be, before the mend                   BENCH FAIL, 63 of 180 images wrong, each with a
                                           failed assertion at ``chan_est.sv`` line 503
be5f9be, design assertions off             BENCH FAIL, the same 63 images wrong
``grid_restart.sed`` on the mended RTL     BENCH FAIL, the same 63 (``make
                                           bench-grid-restart-fails``)
08c28e5, mended                            BENCH PASS, 180 cuts, 0 images wrong
=========================================  ===================================================

The 63 are the same for all three ways of cutting: 0 data beats with gaps of 2
to 8 cycles, 1 with 0 to 6, 2 with 0 to 4 and 3 with 0 and 1. In Verilator, as
the sign-off command builds the bench, the run before the mend stops at the
first assertion. The other seven runs pass on the mended RTL.

``make bus-proof`` joins ``elem_align`` to ``chan_est`` from a core reset,
with every input free, and proves ``chan_est``'s two assertions with PDR:

==========================================  ========================================  ======
Task                                        Result                                    Time
==========================================  ========================================  ======
``lanes2``, mended grid                     PASS                                      7 s
``lanes1``, mended grid                     PASS                                      3 s
``lanes2_neg``, grid of ``grid_restart``    counterexample, ``chan_est.sv`` line      4.5 min
                                            503, step 1083
==========================================  ========================================  ======

Two further tasks were run by hand and are not part of the make targets: the
unmended ``elem_align`` of be5f9be at ``LANES`` = 2 gives a counterexample at
the same assertion (step 985), and the unmended grid at ``LANES`` = 1 proves,
as the cause above says. A ``chan_est`` whose ``LANES`` = 1 write delay was
set to 12 instead of 13 gave a counterexample in seconds, so the ``lanes1``
task is not vacuous. ``mutant-proof-2``, whose ``align`` task reads
``elem_align``, still proves, and its twin still fails.

The take-check and STOP rules and the busy intervals of the interface
document were not changed. The ``commands`` run, which replays each interval
and places STOP from 8 cycles before to 14 after the first beat of a
subframe, and the ``broken`` run pass on the mended RTL. The ``LANES`` = 1
busy figures were not measured again.

Layout
------

Synthesis gives 93,080 cells and 24,555 registers, against 93,119 and 24,582:
the grid has one register more (the data phase), and synthesis makes 28 fewer
copies of wide registers for fanout, most of them in the drain and the
channel estimator.
The flow from synthesis took 3 minutes and gave the same final DEF twice, in a
working tree and in the sign-off clone (MD5
8d96a872401451ed1e28cab401a95efc). The router ended with no violation. Global
route left 696 tracks over the adjusted capacity on 645 gcell edges, against
399 on 357, none over the real capacity.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` from a fresh clone of 0a91b67
beside the reference lock, in an empty build folder, exited 0 after 4,139 s.
From its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 806 s
    PASS  slack        36 of 36 items passed, 930 s
    PASS  bench        12 of 12 items passed, 1274 s
    PASS  routing      6 of 6 items passed, 1604 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1686 s
    PASS  clocks       16 of 16 items passed, 1965 s
    PASS  gatesim      16 of 16 items passed, 2463 s
    PASS  drc          3 of 3 items passed, 3183 s
    PASS  rtl          7 of 7 items passed, 3380 s
            note: not a full proof: 1434 of 79090 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 3402 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pusch_rx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    project-checks: PASS
    check_floorplan: PASS
    equivalence: equivalent, final netlist against the RTL and its copies
    bench_reset_window: bench_reset_window_llr_ungated fails as it must
    bench_reset_window: bench_reset_window_store_preset fails as it must
    bench_reset_window: bench_reset_window_store_ungated fails as it must
    bench_grid_restart: the cuts run fails as it must
    bus_proof lanes2: PASS
    bus_proof lanes1: PASS
    bus_proof lanes2_neg: fails as it must

=====================================  =====================  =====================
Sign-off figure                        Run 017                Run 018
=====================================  =====================  =====================
setup slack, func at SS                +32.23 ps              +35.48 ps
hold slack, FF                         +7.83 ps (both modes)  +6.87 ps (shift),
                                                              +8.98 ps (func)
clock skew (sign-off's figure)         24.9 ps                25.3 ps
clock slew at the registers            25.7 ps                32.2 ps
clk_core mean arrival, func, SS / FF   299.9 / 200.2 ps       296.2 / 196.3 ps
power at the workload                  78.95 mW               78.49 mW
of it in the clock network             6.07 mW                6.14 mW
static IR drop, worst rail             0.48%                  0.37%
placed standard cells                  114,296                111,690
standard-cell area                     18,382.7 um2           18,142.0 um2
utilization                            56.9%                  56.5%
SLVT share of the final cells          18.4%                  15.8%
wire length                            1,099,644 um           1,087,890 um
DRC and router violations              0                      0
RTL check, points on random cycles     1,283 of 78,358        1,434 of 79,090
worst register fanout                  23 loads               24 loads
=====================================  =====================  =====================

The bench now has eight runs; the ``cuts`` run made the gate-level runs take
2,463 s against 2,027 s. The mutant check caught 27 of 30 and 18 of 20, with
the same five survivors (2, 10, 18, 92 and 106), each proved by ``make
mutant-proofs``. In a run of the sign-off command's lock, design, bench and
mutant groups on a working tree of 94afccc with the mend and without the
``cuts`` run, mutant 2 was set aside by the command's rule instead; that
analysis does not always finish.

The worst register fanout is now 24 loads, the limit, on two bits of the
register port's ``drain_start``. The clock report gives clk_core's sinks at SS
from 303.2 to 331.8 ps (28.6 ps apart) and at FF from 198.2 to 223.6 ps (25.5
ps), and the span from the earliest early to the latest late arrival at SS as
70.4 ps, over the aim of 50 ps.

The SRAM hops that the specification quotes were measured with OpenSTA on the
views of this run (final netlist, SS parasitics, functional constraints with
their derates), taking for each SRAM the worst path through its outputs and
the worst path into its inputs::

    foreach ram [get_cells -hierarchical *u_ram] {
      set outs [get_pins -of_objects $ram -filter "direction == output"]
      set ins [get_pins -of_objects $ram -filter "direction == input"]
      puts "[get_full_name $ram] [get_property [lindex [find_timing_paths -through $outs] 0] slack] \
          [get_property [lindex [find_timing_paths -to $ins] 0] slack]"
    }

The least slack out of an SRAM is 240.0 ps and into one 337.0 ps, both at slot
0's estimate memory. Run 017 gave 196.8 and 388.7 ps with a script that was
not committed, so the two pairs may not be measured exactly alike. The integration tables and the table of cells by unit were
generated again from this run's views, report and netlist, and the README's
placement picture was drawn again.

DRC windows
-----------

The sign-off run's own DRC draw passed, and so did further draws of the
command on the built layout (``make drc-draw-N``, three threads each, about
20 minutes), seeds 2 to 13. ``make drc-windows`` counts what they checked
together::

    build/signoff/pusch_rx: drc pass, 115 windows, 115 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc2: drc pass, 115 windows, 93 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc3: drc pass, 115 windows, 60 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc4: drc pass, 115 windows, 43 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc5: drc pass, 115 windows, 45 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc6: drc pass, 115 windows, 32 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc7: drc pass, 115 windows, 17 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc8: drc pass, 115 windows, 19 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc9: drc pass, 115 windows, 11 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc10: drc pass, 115 windows, 7 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc11: drc pass, 115 windows, 8 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc12: drc pass, 115 windows, 10 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    build/so-drc13: drc pass, 115 windows, 8 not in the folders before, DEF md5 8d96a872401451ed1e28cab401a95efc
    drc_windows: 13 passing draws checked 468 distinct windows of the die's 572 (81.8%)

Landing checks
--------------

``.ci/run`` on a fresh clone of 638e1ff with an empty HOME passed in 782 s
(the sign-off command's quick groups 464 s, ``bench-grid-restart-fails`` 3 s,
``bus-proof`` 19 s).

Not done
--------

No release was cut from this layout. 104 of the 572 windows have not been
checked on this layout. The ``LANES`` = 1 busy figures were not measured
again, and the bench still runs at ``LANES`` = 2 only.
