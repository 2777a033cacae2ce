Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow
corner, hold at the fast corner, from the flow's own timer unless the record
says sign-off. Areas are the standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - 7d9564f
     - synthesis
     - -60 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,535
   * - `002 <002-first-routed.rst>`_
     - b03244a
     - GDS
     - +14 (flow)
     - 0
     - +8 (flow)
     - 2,189 congested gcells at global route
     - 0
     - not recorded
   * - `003 <003-power-grid.rst>`_
     - 8bd501a
     - GDS
     - +15 (flow)
     - 0
     - +7 (flow)
     - 1,194 gcell edges over capacity at global route
     - 0
     - 16,187
   * - `004 <004-register-copies.rst>`_
     - a68e85b
     - GDS
     - +14 (flow)
     - 0
     - +7 (flow)
     - 601 gcell edges over capacity at global route
     - 0
     - not recorded
   * - `005 <005-second-review.rst>`_
     - 84987c4
     - GDS, sign-off stopped in its RTL check
     - +17.9 (flow); met at sign-off
     - 0
     - +10.1 (flow); met at sign-off
     - not recorded
     - 0
     - 16,249 (placed)
   * - `006 <006-rtl-freeze.rst>`_
     - 2462b6e
     - GDS, whole sign-off
     - +16.1 (flow)
     - 0
     - +10.1 (flow)
     - 194 gcell edges over the adjusted capacity at global route, all with free tracks
     - 0
     - 16,947 (placed)
   * - `007 <007-register-names.rst>`_
     - a70378a
     - GDS, whole sign-off
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - 280 gcell edges over the adjusted capacity at global route, all with free tracks
     - 0
     - 16,972 (placed)
   * - `008 <008-first-pass.rst>`_
     - 41083df
     - GDS, whole sign-off, SIGNOFF PASS
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - 280 gcell edges over the adjusted capacity at global route, all with free tracks
     - 0
     - 16,972 (placed)
   * - `009 <009-make-signoff.rst>`_
     - 33f4a87, a5d3ce5
     - ``make signoff``: every check but rtl; then SIGNOFF PASS with the copies listed as retimed
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `010 <010-one-command.rst>`_
     - a8e0bd8, d473325, 3277e76
     - ``make signoff``: SIGNOFF PASS and every own check in one command (d473325, 3277e76); rtl failed once (a8e0bd8)
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `011 <011-clone-registers.rst>`_
     - 6255555, 5dc40f7
     - ``make signoff`` (twice): SIGNOFF PASS and every own check, with the synthesis clones listed for the RTL check; four more DRC draws pass
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `012 <012-drc-windows.rst>`_
     - 38d361e, a5e9955
     - sign-off DRC and RTL checks on the layout of run 008: 27 more DRC draws pass (514 of 572 windows checked in all), ten RTL checks pass; ``make signoff`` of a5e9955: SIGNOFF PASS and every own check
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `013 <013-release.rst>`_
     - a1062d8
     - ``make release``: SIGNOFF PASS under the release bars, every own check, the hand-off package; a second release run ended by the out-of-memory killer; four RTL checks pass
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `014 <014-new-machine.rst>`_
     - 45d3a0d
     - ``make release`` on a replaced machine with empty build folders: SIGNOFF PASS under the release bars, every own check, the same DEF, the hand-off package; two RTL checks pass
     - +18.4 (flow); +25.25 at sign-off
     - 0
     - +10.1 (flow); +8.8 at sign-off
     - as run 008 (the same layout)
     - 0
     - 16,972 (placed)
   * - `015 <015-clock-tree.rst>`_
     - b8093f7
     - clock tree by branch, trials from the placement of run 014, the SLVT tree with double-width nets; ``make signoff --record`` from a clean checkout: SIGNOFF PASS, every own check
     - +26.0 (flow); +32.75 at sign-off
     - 0
     - +10.1 (flow); +7.65 at sign-off
     - 468 tracks over the adjusted capacity on 425 edges, none over the real one (298 on 280 before)
     - 0
     - 18,370.9 (final)
   * - `016 <016-release-1.0.rst>`_
     - 38a1db0
     - ``make release`` of release 1.0 from a fresh clone: SIGNOFF PASS under the release bars, every own check, the DEF of run 015, the 1.0 package; CI passes
     - +26.0 (flow); +32.75 at sign-off
     - 0
     - +10.1 (flow); +7.65 at sign-off
     - as run 015 (the same layout)
     - 0
     - 18,370.9 (final)
   * - `017 <017-reset-checks.rst>`_
     - be7e294
     - the bench's port checks across a core reset and the placement stage's input-delay check restored, test_mode given an input delay; ``make signoff --record`` from a fresh clone beside the reference lock: SIGNOFF PASS, every own check
     - +28.0 (flow); +32.23 at sign-off
     - 0
     - +10.1 (flow); +7.83 at sign-off
     - 399 tracks over the adjusted capacity on 357 edges, none over the real one
     - 0
     - 18,382.7 (final)
   * - `018 <018-dmrs-frame.rst>`_
     - 0a91b67
     - the DMRS frame runs free through the data symbols (RTL change at 08c28e5), bench run ``cuts`` and the estimate memory proof; ``make signoff --record`` from a fresh clone beside the reference lock: SIGNOFF PASS, every own check
     - +23.0 (flow); +35.48 at sign-off
     - 0
     - +10.1 (flow); +6.87 at sign-off
     - 696 tracks over the adjusted capacity on 645 edges, none over the real one
     - 0
     - 18,142.0 (final)
