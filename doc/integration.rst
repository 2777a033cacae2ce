Integration notes
=================

These notes are for the team that places pusch_rx in the SoC. The behaviour at
the ports and registers is in the interface document; this page covers what
the macro needs from its surroundings.

Views
-----

Every view is written from the final layout into ``build/views/`` by ``make
views``, which then checks them. ``make signoff`` builds the layout from clean
stage folders, then the views, and runs the whole sign-off and the project
checks on the same build. ``make release`` does the same under the sign-off
command's release bars, with nothing open, and packs the views below, this page,
the interface document and the sign-off report into
``build/release/pusch_rx-COMMIT.tar.gz`` with their SHA-256 sums and the full
commit name. It refuses a tree with uncommitted changes.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``pusch_rx.gds``
     - The GDS of ``make gds``. The SRAMs stay empty cells, since the kit
       ships no layout for them.
   * - Abstract
     - ``pusch_rx.lef``
     - Signal pins on M4 and M5, VDD and VSS as the M9 straps. M1 to M7 are
       blocked over the whole outline, M8 and M9 only where the supply mesh
       lies.
   * - Timing
     - ``pusch_rx_SS.lib``, ``pusch_rx_FF.lib``
     - Functional mode at SS (0.63 V, 100 C) and FF, in ps and fF.
   * - Netlist
     - ``pusch_rx.v``
     - The final netlist without fill, decap and tap cells.
   * - Parasitics
     - ``pusch_rx_SS.spef``, ``pusch_rx_FF.spef``
     - Extracted with the platform's ``rcx_patterns.rules``. These hold one
       set of values, so both files are alike.
   * - Constraints
     - ``pusch_rx.func.sdc``, ``pusch_rx.shift.sdc``
     - The constraints of each mode written out flat, with the port budgets
       taken against this layout's clock tree.

Each Liberty view is written in a session with only its own corner loaded,
because with both loaded the fast view takes the slow clock-to-output. The
session reads the functional constraints without ``set_driving_cell``, so that
the top's own drivers are not counted twice. The models carry the clock tree's
delay as a clock tree path, so a top times them with propagated clocks, and
they hold no derate, since the top applies its own. Exceptions that name an
end point are left out of the models and must be stated again at the top. The SRAMs
inside have a typical-only Liberty, so every SRAM figure in the views is an
estimate.

The checks of ``make views`` are these:

- The LEF has a pin for every port of the netlist and no other, each with a
  shape, and VDD and VSS as supply pins.
- OpenSTA and Yosys read each Liberty view, whose pins are the netlist's
  ports. In OpenSTA a wrapper around the model is timed from ``clk_core`` to
  every LLR output, and each arrival must lie within 1% (or 2 ps) of the
  layout's own at that corner. The fast arrivals must stay under 0.8 of the
  slow ones.
- OpenSTA times the netlist with each corner's SPEF under each mode's SDC, in
  a fresh session. Every net with a load must carry parasitics, and every
  name in the SPEF and the SDC must be found in the netlist.

As an example, on the layout that the views were first built from, the clock
to ``llr_valid`` reads 453.6 to 544.9 ps at SS and 276.8 to 331.7 ps at FF in
the models, against 453.6 to 544.7 ps and 276.8 to 331.2 ps in the layout.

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
the external share of a period. Both resets are active low and may change at
any time. Each is sampled by a two-flop synchronizer in every domain that it
resets, for assertion and release alike, so the domain and its ready and valid
outputs enter reset together on a clock edge, the third after the pin falls.
The clocks must run while a reset is low, for at least three cycles of each
clock that it resets, and at power-up the outputs are undefined until the
reset has taken hold.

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
