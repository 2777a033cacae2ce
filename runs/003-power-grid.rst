Power grid with M7 straps
=========================

The netlist and flow of commit 462db08 (register copies, clk_cfg tree delayed
to clk_core's latency), with the clock tree's net names of da448e4, taken to
GDS twice: once with the power
grid as it stood, and once with the grid of commit 8bd501a. Static IR drop,
power, the grid and routing were judged by the sign-off command on both
(groups grid, power, ir and routing, and drc on the new grid), and timing is
the flow's own.

What was wrong
--------------

The grid tied its M6 straps to the mesh by via stacks from M6 straight up to M9.
M6 and M8 both run east-west, so a stack needs its own M8 pad between the M8
straps, and a 1.6 um M8 strap wants 1 um of space around it. Of the 23 M6
straps of each net under an M9 strap, 14 lie within that distance of an M8
strap, so the power stage left out 1,288 of the 2,116 stacks, in the SRAM
footprints as well as between the rows. The 828 stacks that were built had V6
arrays at 34 nm, which the technology LEF allows and the layout deck does not
(45 nm). Their M7 pads, 1.6 um wide, also broke the deck's 640 nm limit on M7
width.

The fix
-------

M7 straps of 0.288 um now lie under the M9 straps, one under each, so every M6
strap meets M7 under every M9 strap, and each M7 strap goes up to M8 and M9
wherever it crosses an M8 strap of its net. The V6 bars are placed at a pitch of
0.34 by 0.08 um, 48 nm apart. The power stage now reports no failed vias:

=========================  ==============  ============
Vias of the grid           Old grid        New grid
=========================  ==============  ============
M6 to M9 stacks            828 of 2,116    (none)
M6 to M7                   (none)          2,116
M7 to M8                   (none)          828
M8 to M9                   828             828
V6 cut spacing             34 nm           48 nm
=========================  ==============  ============

The layout deck of the sign-off command (group drc, in 10 um windows) found
V6.S.1-2-3 and M7.W.2 markers in 87 of 98 windows of the old layout. On the new
layout the group passes::

    PASS  drc          3 of 3 items passed, 2057 s
            note: the deck ran on 100 of the die's 500 windows; --seed draws others

The straps take about 6% of the M7 tracks. Signal wire on M7 grew from
52,969 to 55,768 um, and the total from 997,923 to 1,001,490 um.

Results
-------

========================  ==================  ==================
Figure                    Old grid            New grid
========================  ==================  ==================
static drop, VDD          0.749% (5.24 mV)    0.348% (2.44 mV)
static drop, VSS          0.721% (5.05 mV)    0.358% (2.51 mV)
power (workload, TT)      76.27 mW            76.42 mW
routing                   0 violations,       0 violations,
                          opens or shorts     opens or shorts
flow setup slack          +17.23 ps           +15.18 ps
flow hold slack           +2.44 ps            +6.80 ps
cell area after routing   15,841 um2          16,187 um2
========================  ==================  ==================

From the sign-off report of the new grid::

    PASS  grid         7 of 7 items passed, 213 s
    PASS  power        4 of 4 items passed, 1347 s
    PASS  routing      6 of 6 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1653 s
            note: static, with ideal supplies: VDD over its 46 pin shapes on M9; VSS over its 46 pin shapes on M9
    drop/VDD  0.34814 % (at most 3), 2.44 mV at clkbuf_leaf_102_clk_core (440.262, 89.91)
    drop/VSS  0.35829 % (at most 3), 2.51 mV at _117655_ (440.397, 89.64)

The power includes 50.3 mW of the SRAMs, where the limits add 3 mW to each.
The worst cell moved from below slot 2's numerator SRAM to beside the north end
of slot 3's.

The straps changed the placement, and with it the clock tree and repair: the
tree has 991 buffers against 962, cell area after routing is 2.2% larger, and
setup lost 2 ps while hold gained 4 ps. Against run 002 (+14 and +8 ps),
setup is 1 ps better and hold 1.2 ps worse, and both stay positive.

The drop is measured with the block fed over the whole length of its M9
straps. The SoC's bumps will feed fewer points, and the share of the 3% that
the top level leaves to this block is not yet agreed. Not run on this layout:
the rest of the sign-off, current density, and equivalence after the final
stage.
