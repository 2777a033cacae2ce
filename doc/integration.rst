Integration notes
=================

These notes are for the team that places pusch_rx in the SoC. The behaviour at
the ports and registers is in the interface document; this page covers what
the macro needs from its surroundings.

Views
-----

The macro is delivered as GDS, a LEF abstract, Liberty timing views at the slow
(SS, 0.63 V, 100 C) and fast (FF) corners, the gate-level netlist, SPEF and the
SDC of each mode. The Liberty views are written from an SDC without the driving
cells of the block's own budgets, one corner a session, so that the fast view
carries fast delays only. The SRAMs inside have a typical-only Liberty, so
every SRAM figure in the views is an estimate.

Placement and pins
------------------

The outline is 5:1 with the long edges north and south. The south edge faces
the front-end FFT and carries the element stream. The north edge faces the
decoder and the buffer fabric and carries the LLR port in its middle with the
context load and store ports on either side. The register port, both clocks,
both resets and the test ports enter on the west edge. Signal pins are on M4
and M5; the supply pins are the M9 straps of the block's mesh. Signals inside
the block use M2 to M7, so the SoC may route over it on M8 and M9 only where
its own mesh leaves room.

Clocks and resets
-----------------

``clk_core`` runs at 1.125 GHz (888.9 ps) and ``clk_cfg`` at 250 MHz, with no
phase relation between them. Only the register port's four-phase handshake
crosses between them, inside the block, so the SoC needs no synchronizer at
the boundary. Port budgets count from the mean arrival of the clock at the
block's port registers: 320 ps for the element stream, 355 ps for the LLR
output, 445 ps for the context ports and 1.8 ns for the register port, each
the external share of a period. Ready and valid outputs fall as soon as their
domain's reset asserts. Both resets are active low and may be asserted at any
time; each is released through a synchronizer in its own domain.

Power
-----

The block has one supply pair, VDD and VSS. The static drop inside the block is
held to 3% of the supply per rail with each SRAM taken at 3 mW. The SoC's own
grid drop adds to it, so the SoC must budget its grid for the remainder of its
total.

Test
----

Scan shift runs at 100 MHz from the tester through 16 chains, ``scan_in[i]`` to
``scan_out[i]``, balanced to within one flop. ``scan_en`` selects shift and
``test_mode`` makes the pin resets bypass the synchronizers. Both clocks are
timed together in shift mode; a chain that changes clock domain has a lockup
latch. In functional operation ``scan_en`` and ``test_mode`` must be low.
