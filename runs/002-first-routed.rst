First routed layout
===================

The full RTL of commit b03244a (before register copies) taken through every
stage of the flow: synthesis, floorplan with upright SRAMs, power grid, scan
swap, global placement, scan stitching by location, clock tree, global and
detailed routing, antenna check, fill and the GDS. Timing is the flow's own, at
the slow corner for setup and at both corners for hold, with the SDC's 5%
derates and 27 ps of setup uncertainty; the sign-off command's timing was not
run on this layout.

The floorplan changed before this run. With the SRAMs turned on their sides as
the plan had them, none of their M4 pins had an access point, and a two-SRAM
trial routed with 632 violations turned against none upright. The SRAMs now
stand upright in one row, slots 0 and 1 at the west end and slots 2 and 3 at
the east end, with the drain in the centre column. The change was reviewed
(design review, findings 13 to 15).

=====================================  ==========================================
Stage                                  Result
=====================================  ==========================================
placement                              utilization 54.5% after legalization
after the clock tree                   worst setup +21 ps
global route                           worst setup +19 ps, TNS 0, hold +18 ps;
                                       2,189 congested gcells in the report,
                                       all horizontal, at the two SRAM ends
detailed route                         0 violations; antenna 0 nets, 0 pins
final (flow timer)                     worst setup +14.13 ps, hold +8.07 ps
=====================================  ==========================================

From the final report (clock skew section)::

    Clock clk_core
     389.26 source latency u_drain.run$_DFFE_PP_/CLK ^
    -101.75 target latency u_drain.u_run_gate.u_icg/CLK ^
      27.00 clock uncertainty
    -15.16 CRPR
    --------------
     299.35 setup skew
    worst slack max 14.13
    tns max 0.00
    worst slack min 8.07

The project's checks on the placed design of this run: 16 chains of 1,241 or
1,242 flops flushed in simulation, one lockup latch where a chain crosses from
clk_core to clk_cfg; SLVT 15.5% of the synthesized cells and 7.4% of the placed
ones; and 693 register outputs over 24 loads, the worst
``u_cfg_regs.drain_start`` at 422 loads through 38 buffers. The fanout miss led
to register copies in synthesis (1,512 copies, 78,705 cells), with equivalence
now proved in two steps; their placed fanout is not yet measured.

Two faults were found by the review of this layout and fixed afterwards: the
clock tree script had hung SRAM clock pins below other units' clock gates, and
equivalence ran only before the clock tree. Not run on this layout: the
sign-off command, static IR drop, and hold at the fast corner with extracted
parasitics.
