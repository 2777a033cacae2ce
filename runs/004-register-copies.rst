Register copies against the fanout limit
========================================

The specification allows no register but the reset synchronizers to drive more
than 24 loads after placement. The project's fanout check counts a register's
loads through the buffers and inverters behind it. On the placed design of run
002 it found 693 register outputs over the limit, the worst
``u_cfg_regs.drain_start`` at 422 loads through 38 buffers; most of the rest
were multiplier operands and the selects of wide buses.

Three steps followed, each judged at placement:

=========================================================  ================  =============
Change                                                     Registers over 24 Worst
=========================================================  ================  =============
none (run 002)                                             693               422
synthesis copies any register with more than 20 readers    255               416
copies in the RTL of selects, shifts and table addresses   119 to 146       about 430
(input path, context port, slot memories, register file)
copies in the drain's RTL, and synthesis copies from 16    5                 559
=========================================================  ================  =============

Synthesis makes no copy of a register behind the clock-domain crossing or in
front of a clock gate's enable, and could not part the readers of a few others,
so those were copied in the RTL, one copy for each group of readers. The sign
bits of the drain's multiplier operands now enter as a separate subtraction,
which took the operand registers off the list. Equivalence proves the copies
in two steps: the RTL against the netlist without copies, then the layout
netlist against that one, with each copy matched to its source. Both steps
passed on the final netlist of this run (``make equivalence-final``).

Left over (``signoff/pending``)::

    check_fanout: 23010 registers, 23010 outputs in use, 6 reset synchronizer flops left out
     loads   buffers  output
       559        64  u_cfg_regs.drain_start$_DFF_P_/QN
        33         2  u_align.read_ptr$_DFFE_PP_/QN
        30         6  u_cfg_regs.drain_nprb\[2\]$_DFFE_PP_/QN
        26         1  u_drain.u_idft.g_twiddle\[4\].u_twiddle.offset\[1\]\[2\]$_DFFE_PP_/QN
        25         1  u_drain.u_idft.g_twiddle\[4\].u_twiddle.offset\[3\]\[0\]$_DFFE_PP_/QN
    check_fanout: FAIL: 5 register outputs drive more than 24 loads

``drain_start`` loads the drain's configuration registers in the IDFT and the
demapper as well as its own, and those capture blocks take it as the enable of
about 230 registers. It needs copies passed into the IDFT and the demapper, a
change of their ports that was not made in this session. The twiddle table
addresses are heavy on their low bits, so a lasting fix holds part of the
address pre-decoded.

The layout of commit a68e85b, through every stage to the GDS (signal metals M4,
M6 and M7 drawn), at the flow's own timer:

.. image:: images/final-routed.png
   :width: 100%
   :alt: routed pusch_rx of run 004

===============================  ==============================================
Figure                           Value
===============================  ==============================================
synthesized cells                85,209, of them 23,015 registers
outline                          506.25 x 101.25 um, core 504.09 x 99.09 um
placed utilization               54.3%
worst setup, SS                  +14.04 ps, TNS 0
worst hold                       +7.37 ps
global route                     601 gcell edges over the adjusted capacity,
                                 all with free tracks
detailed route                   0 violations, 0 antenna violations
SLVT share                       12.2% synthesized, 8.3% placed, 11.3% routed
scan                             16 chains of 1,438 or 1,439 flops, flushed in
                                 simulation
===============================  ==============================================

The floorplan check, the SRAM pin access check, the four-state reset check, the
SLVT share and the scan flush passed on this layout; the fanout check failed as
above.

Sign-off on this layout
-----------------------

The sign-off command ran on this layout with every group but the bench's own
(lock, design, bench, coverage, mutants, which pass on the RTL) and the DRC
deck, which passed on the grid of run 003 and was not run again. From its
report::

    PASS  size         2 of 2 items passed, 90 s
    PASS  placement    4 of 4 items passed, 103 s
    PASS  structure    7 of 7 items passed, 110 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  macros       7 of 7 items passed, 227 s
    FAIL  crossings    6 of 7 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  parasitics   3 of 3 items passed, 655 s
    PASS  electrical   13 of 13 items passed, 656 s
    FAIL  slack        44 of 45 items passed, 664 s
            fail hold/shift/FF: -0.00301 ns (at least 0), u_cfg_regs.core_rdata[3]$_DFFE_PP_/QN
            to u_cfg_port.rdata_q[3]$_DFFE_PP_/D; 4 of 47176 endpoints miss, by 0.004479 ns in all
    PASS  corners      11 of 11 items passed, 664 s
    PASS  lvs          7 of 7 items passed, 680 s
    PASS  gatesim      14 of 14 items passed, 1037 s
    PASS  power        4 of 4 items passed, 1409 s
    PASS  routing      6 of 6 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 1719 s
    FAIL  rtl          5 of 6 items passed, 2112 s

The static drop was 0.40% on VDD and 0.43% on VSS. The crossings failure is
the reset entry: the check finds the pin resets reaching flops through the
test_mode bypass of the reset synchronizers in func mode. The hold miss is on
the register port's read data, which crosses from clk_core to clk_cfg and is
timed in shift mode with both clocks together. The rtl check could not pair
three reciprocal registers that synthesis joined to others, and found 40 LLR
output registers whose next states it could not match; the project's own
equivalence proves the same netlist equal to the RTL. Each is listed in
``signoff/pending``. The clocks, sdc, constrained, exceptions and goals groups
had not reported when this record was written; on the layout before the grid
change they all passed.
