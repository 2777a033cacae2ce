Design review
=============

The plan's review, made before design work from the requirements and the plan
alone, worked concrete cases through it and recomputed its budgets. Each fault
that it could show is listed
here with the fix that the specification now carries and the run that covers
it. A run named here is a run of the top-level testbench (``+test=NAME``) or a
stage of the flow.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ARM executes and is acknowledged, the core resets for 4 ns while
       ``cfg_req`` is still high, and after the reset the core sees the request
       high and its acknowledge low, so ARM runs again on the reset
       configuration. Registered ready outputs stay high for the first edge of
       the reset and take a beat.
     - serious
     - The core side of the handshake is reset by the register port reset
       only. Accesses execute and are acknowledged only outside core reset.
       Ready and valid outputs are ANDed with the synchronized reset.
     - bench run ``resets``: core reset after ARM executes and before the
       request falls; core reset with ``elem_valid`` held high
   * - 2
     - ARM fresh with hops 0, 0, 1, 1. Subframe 2 is the first on hop 1 and
       filters words 72 to 143, which hold another UE's channel or X, with 56%
       weight after both DMRS updates.
     - serious
     - One fresh bit per hop and one for the accumulators, carried in the
       context image header.
     - bench run ``hopping`` against the model; gate-level simulation from
       random and all-ones starts
   * - 3
     - A subframe stops after symbol 9. Every following element is out of
       order and dropped until symbol 10 of the next subframe, which is then
       taken as the rest of the first, and STOP never completes.
     - serious
     - Symbol 0 subcarrier 0 always opens a new subframe. A subframe cut short
       is closed as broken, flagged, not counted, and ends a pending STOP.
     - bench run ``broken``: truncated and malformed subframes followed by
       clean ones
   * - 4
     - The combiner's last numerator write lands about 10 cycles after the
       last element, and DRAIN at T + 1 takes the memory first. A 1-PRB drain
       started right after a 6-PRB one overlaps its IDFT and LLR output.
     - serious
     - A slot leaves a state only when its owner's pipeline is empty, shows
       busy until then, and the interface document gives the intervals.
     - bench run ``commands``: each command in the first cycle allowed and
       one cycle earlier
   * - 5
     - The centre column held the drain, the input path and the context port,
       about 78% of the cells, in 85 x 84 um, over 100% in its north half.
     - serious
     - The column holds the drain, IDFT, demapper and port registers, capped
       at 65%. Estimator and combiner sit in the band on either side, the
       context port beside the column, and halos are counted in the length.
     - floorplan and placement stages, with utilization by region from the
       floorplan check
   * - 6
     - The neighbour takes W0 at cycle n and keeps ready high. A registered
       ready reaches the output stage at n + 1, so W0 is offered and taken
       again.
     - serious
     - ``ctx_st_ready`` drives the store stage enable directly, with a FIFO for
       the reads in flight.
     - bench run ``context``: store with random ready, image compared word
       by word
   * - 7
     - The estimate filter stepped once per DMRS symbol. Fresh, DMRS 1
       overwrote the estimate of DMRS 0; later, the old estimate kept 0.5625
       of its weight per repetition instead of 1 - 2^-k.
     - moderate
     - One update per repetition with LS the mean of the two DMRS symbols,
       done as two read-modify-writes of the same word.
     - model unit test of the filter; bench runs with k of 0 and 3
   * - 8
     - Drain latency grew with allocation size, 60 to 180 cycles, so a decoder
       scheduled by cycle count would misplace LLRs of small allocations.
     - moderate
     - One latency for every size, from a delay line of 144 - 2M elements
       after the demapper.
     - bench run ``sizes`` measures every symbol at every size and requires
       one value of at most 200
   * - 9
     - A core reset at beat 200 of a LOAD, then LOAD again, takes the old
       image's tail as the new image's head. One beat too few leaves the slot
       in CONTEXT.
     - moderate
     - ``ctx_ld_last`` frames the image. A wrong count sets an error, discards
       to the last beat and marks the image invalid.
     - bench run ``context``: short and long images, and a core reset mid-load
   * - 10
     - ARM lands at symbol 6 of the UE's first subframe, so data symbols 4 to
       11 are written fresh with old estimates and old denominators stay.
     - moderate
     - ARM waits for the slot's next subframe start, and fresh bits and the
       repetition count change only at complete subframe ends.
     - bench run ``commands``: ARM issued mid-subframe
   * - 11
     - L = 4 cannot meet the element rate: a DMRS element needs 2.25
       single-port accesses, so a subframe takes 1,188 cycles against 1,008.
     - moderate
     - ``LANES`` is 1 or 2 only, with the reason in the specification.
     - parameter check in the RTL; cell counts at L = 1 and 2 from the first
       synthesis, in the run records
   * - 12
     - The drain figure was 864 + 180, but the last symbol starts at 11M, so
       a drain ends at 11M + 180, 972 at 6 PRB.
     - minor
     - The figure is 11M + latency, bounded at 992 in the limits.
     - bench run ``workload`` prints ``FIGURE drain_cycles``

The review also checked and found sound the word maps (234 and 180 of 256
words), the 2,052-cycle subframe at L = 2, the absence of read-after-write
hazards within a slot, the 180-cycle latency sum at M = 72, the area and
outline arithmetic, pin counts per edge, bus routing along the band, a clk_cfg
reset alone, and the scan plan's use of ``scan_en``, ``test_mode`` and lockup
latches.

Floorplan change: upright SRAMs
-------------------------------

The plan turned the SRAMs on their sides. On the trial floorplan their 24 nm
M4 pins could not be entered, since each needs an M4 wire in M4's own
direction, and a two-SRAM trial routed with 632 violations turned against none
upright. The SRAMs now stand upright in one row centred in the core's height,
slots 0 and 1 at the west end with pins facing east and slots 2 and 3 at the
east end with pins facing west. This change had a review of the same kind,
against the requirements and the plan alone, on the layout that it gave.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The clock tree script unplugs each SRAM clock pin and hangs it on the
       nearest leaf net, refusing only nets that a clock gate drives
       directly. Leaves below a gate were taken: slot 3's estimate memory was
       clocked through the drain's run gate, so an ACTIVE slot 3 would lose
       every estimate access. Timing cannot see it, and equivalence ran only
       before the tree.
     - serious
     - SRAM clock pins stay sinks of clk_core's own tree, which the tool
       balances with the wrapper registers, and equivalence also runs on the
       netlists after the clock tree and after routing.
     - clock tree stage; ``make equivalence-cts`` and ``make
       equivalence-final``, which proved the fault and then the fix
   * - 14
     - Nothing ties a unit to a region. The wrapper registers of slots 0 and
       1 were placed in the centre column, 240 um from their SRAM pins, and
       the channels in front of the SRAMs hold parts of the drain and the
       estimator. Timing holds (SRAM to output register 317 ps of slack,
       register to SRAM 495 ps), so the long wire sits in the SRAM's own hop
       rather than in the hop beyond the wrapper.
     - moderate
     - The specification states where the wrapper registers really sit and
       which hop carries the long wire. Fencing them into the channels is not
       done, since it would bring all five request buses past every SRAM.
     - placement record with the slack of both SRAM hops
   * - 15
     - Global route reports 3,888 horizontal gcell edges over the adjusted
       capacity, all at the two ends, 2,369 of them over an SRAM or its halo,
       where M6 is the only horizontal signal layer. Detailed routing was
       clean, but the 15% reserve is used up there.
     - minor
     - No change to the floorplan; the over-SRAM overflow is recorded with
       each routed run so that growth is seen.
     - global route record

That review found sound the pin capacity of every edge, the rows above and
below the SRAMs (12 and 15 rows after the halos) and their taps, the memory
read path at the slow corner with the SRAM's 10% derate, the clock latency and
skew to the SRAM pins at both ends, and the joint of the SRAM supply stripes
to the M5 straps. It did not check static IR drop, where 1,260 of about 1,980
supply via stacks from M6 to M9 are missing, nor hold at the fast corner.

Second review of the plan
-------------------------

A second review read the plan and the requirements and ran nothing. Each of its
four cases held for the plan; the table gives what the design does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 29 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The plan turns the numerator SRAMs by R90 and the estimate SRAMs by
       R270. In a FinFET process every gate and fin runs one way, so a
       quarter turn puts the bit cells' gates across the standard cells':
       the macro cannot be made, although routing, DRC and LVS on its
       abstract pass.
     - serious
     - Already handled by the floorplan change above: the SRAMs stand upright
       in R0 and MY. The floorplan check now also refuses any orientation but
       R0, R180, MX and MY.
     - ``make check-floorplan``, and ``make check-floorplan-fails`` with a
       quarter-turned SRAM
   * - 17
     - Only the numerator is scaled for the repetition count. With I = Q =
       8192 on four antennas each repetition adds 2^29 to a 32-bit
       denominator, which saturates at the eighth of 32, so 16QAM inner
       levels come out four times too large and are demapped as outer ones.
     - serious
     - Already handled: the specification scales each denominator
       contribution by the same shift, q = satu(rnd(D, 1 + nshift), 32), so R
       contributions of at most 2^32 / 2^nshift sum to at most 2^32 and full
       scale clips by one LSB.
     - model tests of the steady channel over 32 repetitions and of full
       scale (``make model-test``); case ``steady_reps`` bit-exact in bench
       run ``hopping``
   * - 18
     - A subframe broken after data symbol 5 of a continuing slot leaves
       numerators 6 to 11 one repetition short of the denominators, so outer
       16QAM levels land on the threshold; a break after the first DMRS
       symbol leaves a half-updated estimate. The slot still drains.
     - serious
     - A broken subframe that wrote a word of a non-fresh accumulation marks
       the image damaged and ends ACTIVE with ``ERRORS.damaged``. DRAIN and
       ARM without fresh are refused until ARM with fresh or a good load; the
       context header carries the bit.
     - bench run ``broken``: cases ``damaged_numerators``,
       ``damaged_estimate`` and ``broken_continue`` damaged, ``broken`` and
       ``harmless_hop`` not, ``rearm`` drained after ARM with fresh
   * - 19
     - Reset assertion is asynchronous: a core reset 100 ps before an edge
       drops ``ctx_st_valid`` and ``elem_ready`` inside the neighbour's setup
       window, and the register port reset clears the handshake's clk_core
       registers at an arbitrary time. Timing does not see it.
     - serious
     - The reset synchronizers take assertion through their two flops too,
       and every flop and port gate of a domain takes that registered reset,
       so each domain enters reset on one timed edge.
     - bench run ``resets``, with each reset asserted 0.1 ns before an edge;
       assertions in every run that ready, valid and ``cfg_ack`` change only on
       their clock's rising edge
