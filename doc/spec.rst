pusch_rx specification
======================

pusch_rx is the LTE-M PUSCH receive engine of the baseband SoC, a hard macro in
ASAP7 closed at 1.125 GHz. It takes frequency-domain resource elements from the
front-end FFT, estimates the channel on the two DMRS symbols of each subframe,
combines four antennas into per-element numerators and per-subcarrier
denominators, and accumulates both in SRAM across repetitions. On command it
drains a slot through MMSE normalization, an IDFT of 12 to 72 points and a QPSK
or 16QAM demapper to the decoder. Four context slots share the datapath, and a
slot's memory image can be swapped through the context port while the others
run.

The ports, registers and commands are in the interface document. This document
gives the units, the arithmetic, the memories, the schedules, and the floorplan
and clocking.

Units
-----

===================  =======================================  =====================================================
Unit                 Modules                                  Job
===================  =======================================  =====================================================
input path           ``elem_align``, ``chan_est``,            skid buffer, tag checks, allocation window, lane split;
                     ``combiner``                             least-squares estimate and filter; combining and
                                                              accumulation
drain                ``drain``, ``recip``, ``idft``,          symbol reads, reciprocal, normalizing multiply, IDFT,
                     ``demap``                                demapping, output delay line, LLR register
slot memories        ``slot_mem`` (4)                         two SRAMs per slot with input and output registers,
                                                              owner select
context port         ``ctx_port``                             LOAD, STORE and SWAP, framing check, store FIFO
register port        ``cfg_port``, ``cfg_regs``               clk_cfg front end, handshake crossing, registers,
                                                              slot states and commands
wrappers             ``sram_sp_256x128``, ``clk_gate``,       the only modules that instantiate kit cells or macros
                     ``sync_2ff``, ``rst_sync``
===================  =======================================  =====================================================

The lane count ``LANES`` (L) is the number of antenna samples the input path
handles per cycle. It is 1 or 2. At 4 a DMRS element would need 2.25 accesses
of the single-port estimate memory per element slot of one cycle, so the
element rate of 4 / L could not be met.

Cells by unit
~~~~~~~~~~~~~

The table below counts the synthesized netlist at ``LANES`` = 2 by unit, that
of run 018 with 93,080 cells (runs 007 to 017 synthesized the same 93,119
cells). In the flat netlist only the
registers, clock gates and SRAMs keep the names of their units, so every other
cell is given the unit that most of the input pins it drives belong to, working
back from the registers. A tie goes to the unit that drives most of the cell's
inputs, and the full rule is stated in ``scripts/unit_map.py``. Copies are the
registers named as copies, ``name_copy[i]`` in the RTL and ``name_copyN`` from
synthesis. Copies that the RTL names otherwise, such as the 15 bits of
``drain_start``, count as plain registers. The wrappers hold the eight SRAMs,
the 76 clock gates, the ten synchronizer flops and five cells that the rule
gives them. Areas are the kit's LEF sizes, which give 25,778.2 um2 in all.
Synthesis reports 25,549.9 um2 because the SRAM's Liberty area is 1,375.9 um2
against 1,404.5 um2 in its LEF.

.. include:: unit_area.rst

The count corrects the plan's estimate of about 50,000 cells (51,500 by unit).
The drain is more than twice its estimate. At the first synthesis it was
already about 39,700 cells, mostly the five first-stage IDFT rows with their
multipliers and partial-sum rings, the transposing buffer and the 12-point
engine, and the whole block was 73,059 cells (run 001). The register copies
that hold every register to 24 loads then took the count to 78,705 (copies
made by synthesis, run 002), 85,209 (copies in the RTL, run 004) and 93,107
(multiplier operands as byte products, run 006). The fixes of the second
review added about 3,600 cells on the way (run 005). So about a fifth of the
final count came after the first synthesis, most of it with the copies.
``LANES`` = 1 saves about 6,500 cells (66,567 at the first synthesis) but
takes 4,032 cycles a subframe against the limit of 2,080, so ``LANES`` stays
at 2.

Arithmetic
----------

All values are two's complement integers unless called unsigned. Two
operations appear at every narrowing:

* ``rnd(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for s of 1 or more, and ``x``
  for s = 0 (round half up).
* ``sat(x, n)`` clamps x to [-2^(n-1), 2^(n-1) - 1]; ``satu(x, n)`` clamps to
  [0, 2^n - 1].

Complex values are handled as I and Q, and every rounding and saturation acts
on each part alone. A complex product (a + jb)(c + jd) is ac - bd + j(ad + bc),
exact. Sums are exact until the rounding named.

Allocation
~~~~~~~~~~

A slot's allocation is nprb PRBs (M = 12 x nprb subcarriers). On hop h it
starts at PRB ``start[h]`` of the narrowband. A beat of subcarrier c lies in the
allocation when 12 x start[h] <= c < 12 x start[h] + M, and its position is
p = c - 12 x start[h]. All memory addresses below use p.

Channel estimate
~~~~~~~~~~~~~~~~

For DMRS symbol u (0 or 1), position p and antenna a, with y the received
sample and g the conjugate DMRS value of the context for (u, p):

  LS = sat(rnd(y x g, 15), 16)

The estimate h of hop h, position p, antenna a is updated once per repetition
by two read-modify-writes of the same word. With k the slot's filter k, or 0
when the hop is fresh:

  symbol 0:  h1 = sat(h0 - rnd(h0, k) + rnd(LS0, k + 1), 16)

  symbol 1:  h2 = sat(h1 + rnd(LS1, k + 1), 16)

When the hop is fresh, h0 is taken as zero (the memory word is not used), so
h1 = sat(rnd(LS0, 1), 16). This is h + (LS - h) x 2^-k with LS the mean of the
two DMRS symbols, rounded in two steps.

Combining
~~~~~~~~~

For data symbol d (tag symbol d + 2) and position p, with h the estimates of
the subframe's hop after both DMRS updates:

  S = sum over a of conj(h_a) x y_a

  D = sum over a of (I(h_a)^2 + Q(h_a)^2)     (unsigned)

The slot's numerator shift is nshift = ceil(log2(R)) for repetition count R
(0 for R = 1, 12 for R above 2,048). The contributions and the accumulation are

  c = sat(rnd(S, 16 + nshift), 16)             numerator[d][p] = c, or sat(old + c, 16)

  q = satu(rnd(D, 1 + nshift), 32)             denominator[p] = q, or satu(old + q, 32)

taking the first form while the accumulators are fresh. Denominators are
accumulated during data symbol 0 only.

Normalization
~~~~~~~~~~~~~

For each data symbol d and position p, with N the slot's noise term:

  v = satu(denominator[p] + N, 32), and 1 where that is 0

  e = floor(log2(v)), from 0 to 31

  m = v >> (e - 15) when e >= 15, else v << (15 - e), so that 2^15 <= m < 2^16 (truncating)

  r = floor((2^31 - 1) / m), unsigned, from 32,768 to 65,535

  X[p] = sat(rnd(numerator[d][p] x r x 2^12, e), 16)

The numerator is stored at 2^-15 of the denominator's scale, so X is S / D
scaled by 2^13. For e of 12 or more this is rnd(numerator x r, e - 12), and
below that an exact left shift by 12 - e.

IDFT
~~~~

Each data symbol's M values X[0..M-1] are transformed by an M-point inverse DFT
in two stages, with M = 12P. The twiddle factors come from a quarter-wave
cosine table of 181 entries:

  C(i) = floor(32767 x cos(pi i / 360) + 0.5), for i from 0 to 180

and the other quadrants follow by symmetry, so that the table has no rounding
asymmetry. For any integer i, let j = i mod 720, then j = 720 - j if j > 360;
cosw(i) is C(j) for j <= 180 and -C(360 - j) otherwise. Then

  W(i) = cosw(i) + j cosw(i - 180)

which is 32767 x exp(j 2 pi i / 720), rounded. The table is generated by
``model/tables.py``, which also writes the RTL's copy, so both use the same
integers (C(60) = 28377, C(120) = 16384). The first stage is a P-point DFT with the twiddle
factors folded in. For n1 from 0 to P - 1 and k2 from 0 to 11:

  A = sum over k1 from 0 to P - 1 of X[12 k1 + k2] x W((n1 x (12 k1 + k2) mod M) x 60 / P)

  t[n1][k2] = sat(rnd(A, 15 + s1), 16), with s1 = 0 for P of 1 or 2, else 1

The second stage is a 12-point DFT over each column n1. For n2 from 0 to 11:

  B = sum over k2 from 0 to 11 of t[n1][k2] x W(60 x (n2 x k2 mod 12))

  z[n1 + P x n2] = sat(rnd(B, 17), 16)

Any hardware arrangement that forms these exact sums before the one rounding of
each stage is bit-exact; a factored 12-point transform with its own roundings
is not.

Demapping
~~~~~~~~~

For each output z = zi + j zq, with the slot's threshold T and LLR shift s:

* QPSK: llr0 = sat(rnd(zi, s), 6), llr1 = sat(rnd(zq, s), 6), llr2 = llr3 = 0.
* 16QAM, for u = zi and u = zq in turn: the sign bit is
  a(u) = u when abs(u) < T, 2u - T when u >= T and 2u + T when u <= -T; the
  magnitude bit is b(u) = T - abs(u). Then llr0 = sat(rnd(a(zi), s), 6),
  llr1 = sat(rnd(a(zq), s), 6), llr2 = sat(rnd(b(zi), s), 6) and
  llr3 = sat(rnd(b(zq), s), 6).

These are the exact max-log ratios of LTE's 16QAM mapping, in which b0 and b1
give the signs of I and Q and b2 and b3 choose the inner or outer level,
divided by a common factor.

Memories
--------

Each slot s owns two SRAMs of 256 words of 128 bits: the numerator memory
``u_slot_s.u_num`` and the estimate memory ``u_slot_s.u_est``. Lane l of a word
is bits 32l + 31 to 32l. A complex lane holds I in its low half and Q in its
high half.

==========  ==========  ===================================================================
Memory      Words       Contents
==========  ==========  ===================================================================
numerator   0 to 215    numerator[d][p] at word 18d + p / 4, lane p mod 4
numerator   216 to 233  denominator[p] at word 216 + p / 4, lane p mod 4, unsigned 32 bits
estimate    0 to 143    h of hop h, position p at word 72h + p, lane a for antenna a
estimate    144 to 179  conjugate DMRS of symbol u, position p at word 144 + 18u + p / 4,
                        lane p mod 4
==========  ==========  ===================================================================

Words 234 to 255 of the numerator memory and 180 to 255 of the estimate memory
are not used. The macro has no write mask, so every update is a read-modify-write
of a whole word.

A slot is in one state at a time, and its state names the owner of its
memories: IDLE owns nothing, ACTIVE gives both to the input path, DRAINING gives
the numerator memory to the drain, and CONTEXT gives both to the context port.
Since no memory ever has two clients, there is no arbitration and every
schedule below is fixed.

Every memory access takes the same path. The client issues a request (chip
enable, write enable, slot, address, data) from its own registers in cycle t.
The slot's input register takes it at the end of cycle t, the SRAM at the end
of cycle t + 1, and the slot's output register at the end of cycle t + 2. The
client selects the slot's read data in cycle t + 3 and registers it at the end
of that cycle. The read latency seen by a client is therefore four cycles, and a
write is in the memory at the end of cycle t + 1. The input and output
registers split each way between a client and an SRAM into two hops of a cycle
each, one between the client and the wrapper register and one between that
register and the SRAM, so a long wire has a cycle of its own in either hop.
Where the placer puts the wrapper registers, and so which hop carries the long
wire, is given in the section Floorplan.

Schedules
---------

Input path
~~~~~~~~~~

With L = 2 every beat takes two cycles, one per pair of antennas. During data
symbols the estimate word of each beat in the allocation is read once, and the
numerator word is read and written once per four positions, plus one more read
and write of the denominator word per four positions in data symbol 0. During
the DMRS symbols each estimate word is read and written and one DMRS word is
read per four positions. That is 9 accesses of the estimate memory for 4
positions, so the input path takes four beats in nine cycles on DMRS symbols.
Beats outside the allocation take the same time as those inside. A 6-PRB
subframe takes 2 x 72 x 9 / 4 + 12 x 72 x 2 = 2,052 cycles, as the testbench's
workload measures (run 018).

The estimate of a DMRS beat is written back 10 cycles after its read, so the
writes of a frame's beats fall in the four cycles of the next frame that carry
no read. The frame therefore runs on through the data symbols, and a subframe
opens only at its cycle 0. A frame started anywhere else could put its reads on
the last writes of the subframe before. The write would take the memory port
and the read would be lost. At L = 1 the frame is 16 cycles and the write comes
13 cycles after the read, which again keeps every write off the reads of its own
frame and the next.

The filter of a DMRS symbol 1 position reads the word written for the same
position in DMRS symbol 0 at least 72 beats earlier, and the combiner reads an
estimate at least 72 beats after its last write, so there is no hazard inside a
slot. Numerator and denominator words are touched once per subframe.

A subframe that breaks leaves the writes it has made. An estimate word is
written for every position that was taken. A numerator or denominator word is
written only once all four of its positions were taken, so a group cut short by
the break is not written. While the accumulators and the hop are fresh, such
leftovers are harmless: the fresh bits stay set until a subframe completes, so
the first complete subframe overwrites them. Otherwise the leftovers are part
of the accumulation, which no later subframe can repair: a broken subframe
that wrote a numerator or denominator word while the accumulators were not
fresh, or an estimate word of its hop while that hop was not fresh, damages
the image. The slot then stops taking subframes and the image is marked
damaged until an ARM with fresh or a good load (see the interface description,
sections Commands and Busy intervals, for the outcome and the cycle the slot
is free again).

Drain
~~~~~

The drain reads symbol d's M / 4 numerator words and M / 4 denominator words
in M cycles, starting in cycle E + 3 + d x M: in each group of four cycles it
reads numerator word 18d + g and then denominator word 216 + g. It emits one
element per cycle with no stall. The latency from a symbol's first read to its
last LLR is 180 cycles at every size, which the testbench measures for every
symbol (run 008). Each element passes the lane select, a seven-stage
reciprocal (saturating add of the noise term, leading-one normalization, exact
restoring division), a three-stage normalizing multiply, the IDFT and a
three-stage demapper to the LLR register. Since no IDFT output
exists before the last input of its symbol, the pipeline takes 36 + 2M cycles,
and a delay line of 144 - 2M cycles after the demapper makes every size take as
long as M = 72. The delay line carries only the 24 LLR bits (position, symbol
and flags are rebuilt by counters at the port), and it is kept in the
first-stage rows of the IDFT that a smaller allocation leaves idle.

The IDFT's first stage multiplies each element into the partial sums of all P
rows as it arrives, and each row keeps a ring of 12 exact partial sums. A
transposing buffer hands the rounded values to the 12-point engine column by
column. The engine splits k2 = 3a + 4b: four-point sums with factors of 1 and
j, then products by the constants 32767, 28377 and 16384 only. This is exact
because the cosine table is exactly symmetric under quarter turns, so the sums
equal those of the direct formula.

The IDFT is double-buffered: one symbol is taken in while the previous one is
transformed and emitted. A drain of 12 symbols takes 11M + 180 cycles, 972 at
6 PRB in the workload (run 008).

Context port
~~~~~~~~~~~~

LOAD writes one word per beat. STORE reads one word per cycle while its FIFO has
room for the reads in flight, so it keeps one beat per cycle against a ready
neighbour. SWAP alternates a read for the store and a write for the load on
each memory, so it moves one beat each way every two cycles.

Internal interfaces
-------------------

Memory requests
~~~~~~~~~~~~~~~

Each client drives one request bus for each memory kind it uses, straight from
its registers, and every slot memory sees every bus. ``slot_mem`` takes a
request only from the owner that its slot's state names, and only when the
request's slot field is its own.

==========================  =====  ==============================================
Signal                      Width  Meaning
==========================  =====  ==============================================
``PREFIX_req``              1      access in this cycle
``PREFIX_we``               1      write
``PREFIX_slot``             2      slot addressed
``PREFIX_addr``             8      word
``PREFIX_wdata``            128    write data
``num_rdata[s]``            128    slot s numerator read data, from its output register
``est_rdata[s]``            128    slot s estimate read data, from its output register
==========================  =====  ==============================================

The prefixes are ``ip_num``, ``ip_est`` (input path), ``dr_num`` (drain),
``cx_num`` and ``cx_est`` (context port). Clients select ``num_rdata`` or
``est_rdata`` of the slot they addressed three cycles earlier. ``slot_mem``
gets each slot's state as ``owner`` (0 IDLE, 1 input path, 2 drain, 3 context
port).

Control
~~~~~~~

``cfg_regs`` holds the slot states and configuration and drives the units.
Configuration reaches each unit through registered copies kept near it.

===================  ============  ===========================================================
Signal               Direction     Meaning
===================  ============  ===========================================================
``slot_take[s]``     to input      slot s is ACTIVE and takes subframes that open now
``slot_cfg[s]``      to input      nprb, start PRB per hop, k, nshift of slot s
``slot_fresh[s]``    to input      accumulators fresh, hop 0 fresh, hop 1 fresh
``sf_open``          from input    pulse: a subframe for ``sf_slot`` opened and is taken
``sf_done``          from input    pulse: the subframe of ``sf_slot`` is complete
``sf_broken``        from input    pulse: the subframe of ``sf_slot`` was cut short
``sf_damaged``       from input    with ``sf_broken``: the subframe wrote a word that holds an
                                   accumulation
``sf_slot``          from input    slot of the pulse
``ip_busy[s]``       from input    accesses of slot s are still in flight
``stream_error``     from input    pulse: one stream error
``dropped``          from input    pulse: one beat discarded for a slot not taking
``drain_start``      to drain      pulse in cycle E + 1 of DRAIN, with ``drain_slot`` and its
                                   nprb, qam16, noise, threshold and LLR shift
``drain_done``       from drain    pulse: the last LLR of the drain is on the port
``ctx_start``        to context    pulse in cycle E + 1, with ``ctx_op`` (1 LOAD, 2 STORE, 3 SWAP),
                                   ``ctx_slot`` and that slot's header fields
``ctx_done``         from context  pulse: the operation is complete and its last access made
``ctx_load_ok``      from context  with ``ctx_done``: the loaded image is valid
``ctx_header``       from context  with ``ctx_done`` after a good load: the header fields
===================  ============  ===========================================================

The input path takes ``slot_fresh`` of its slot when a subframe opens and holds
it for that subframe. ``cfg_regs`` changes the fresh bits and the repetition
count only on ``sf_done``. The input path also notes whether the subframe has
issued a DMRS beat inside the allocation (an estimate write) or the fourth
position of a numerator group (a numerator write), and raises ``sf_damaged``
with ``sf_broken`` when such a write met a fresh bit that was clear. The header
fields of ``ctx_start`` and ``ctx_header`` include the damaged bit.
``drain_start`` is a set of register copies, one for each region of the drain
that it loads, and ``drain_nprb`` has one copy for the drain and one for the
IDFT.

Clocks, resets and test
-----------------------

``clk_core`` (888.9 ps) clocks everything but the clk_cfg side of the register
port, which runs on ``clk_cfg`` (4 ns) with no phase relation. Only the register
handshake crosses: the request level into clk_core through ``sync_2ff``, with
address, data and direction held by the clk_cfg side until the acknowledge
returns, so they cross as qualified data; and the acknowledge level and the
held read data back the same way.

Each reset pin is sampled by a two-flop ``rst_sync`` in its own domain, for
assertion and release alike, and a third ``rst_sync`` brings the clk_cfg reset
into clk_core for the core side of the handshake. Every other flop has a
synchronous reset from the synchronizer's output or none, because ASAP7 has no
scan flop with an asynchronous reset, and the port gates AND that output into
their ready and valid. A domain's logic therefore enters reset with the third
rising edge after the pin falls and leaves it with the third after the pin
rises, while its port gates close with the second, one edge before the logic,
so that no beat is taken on the entry edge. Every change is on a timed clock
edge, and no reset reaches running logic or a port between edges. The
clocks run while a reset pin is low. With ``test_mode`` high the
synchronizer's flops are preset to 1 and the pin resets pass straight to the
logic, so the tester drives every reset from the pins.

Clock gates are ``clk_gate`` wrappers around the kit's integrated clock gate,
with its test enable on ``scan_en``. The input path, the drain, the context port
and each slot's wrapper registers are gated, and the configuration banks of the
drain, the IDFT and the demapper load through gates of their own.

The registers that would drive more than 24 loads are copied in the RTL, one
copy for each region they feed: the per-slot configuration, the slot owner
selects, the drain's start pulse and configuration, the IDFT's stage and
twiddle-address registers, and the multiplier operands of the estimator, the
combiner, the normalization and the IDFT's first stage. The combiner's and
the first stage's products are formed as four byte products, with a copy of
each operand for each byte of the other, and the estimator's are split over
the bytes of the DMRS value, with a copy of the sample for each. The copies
stay on the scan chains and are proved by equivalence.

Scan uses 16 chains balanced to within one flop, stitched by location after
the first global placement. The reset synchronizers are the only non-scan
flops. A chain that changes clock domain gets a lockup latch.

Floorplan
---------

The outline is 5:1 with the long edges north and south, at 54% utilization
(standard cells, taps and SRAMs over the core), and it was fixed at RTL freeze.
The floorplan script sizes the core from the synthesized netlist: the cell area
after the scan swap, grown by 3.5% for placement buffers and repair (the growth
measured on the first full netlist), plus the taps and the eight SRAMs of
1,404.5 um2 each, divided by 0.54. For the netlist of runs 007 to 014 (93,119
cells) it finds 14,558.9 um2 of cells, 1,791.6 um2 more after the scan swap,
218.7 um2 of taps and 11,235.8 um2 of SRAMs (floorplan log of run 014). This
gives a core of 516.24 x 101.52 um (376 rows) in a die of 518.40 x 103.68 um
(53,748 um2, 5.000:1), the outline of runs 006 to 014. The placed design fills
54.2% of the core (floorplan check, run 007). The clock tree and the hold and
repair buffers raise that to 56.5% in the final layout (sign-off report of run
018).

The SRAMs stand upright in one row, with slots 0 and 1 at the west end
(mirrored, pins facing east) and slots 2 and 3 at the east end (pins facing
west). On their sides, as first planned, their 24 nm M4 pins cannot be entered,
because each needs an M4 wire in M4's own direction. The row is placed at
y = 10.80 um, the multiple of 2.16 um (a multiple of both the row height and
the M4 pitch) nearest the middle of the core, which leaves 9.72 um of core below
the SRAMs and 7.80 um above them. Each SRAM has a channel of 18 um of rows in front of its pins (14 um is
the least that takes taps), and the register port gets one more channel at the
west edge. The rows below and above the SRAMs, 28 and 21 rows outside the 2 um
halos, join the ends with the middle (layout of run 014).

The centre column lies between the channels in front of slot 1's and slot 2's
SRAMs, from the east edge of the innermost west SRAM plus its channel to the
west edge of the innermost east SRAM less its channel. On the layout of run 014
that is x = 157.95 to 378.41 um, 220.47 um wide. The column is meant for the
drain, IDFT and demapper under the LLR pins. A partial placement blockage caps
its density at 65% during global placement so that its routes fit. It is
removed before legalization, because the legalizer counts the taps under it as
faults, and the floorplan check measures the placed density instead, between
the SRAM halos (x = 141.95 to 394.41 um): 39.7% (runs 006 and 007). Between the
channels alone the placed density is 37.1% (layout of run 014).

Nothing else is fenced, and the placer spreads the units as the picture in the
README shows. On the placed design of run 014 the drain has 53% of its cells in
the column and 47% at the west end around the SRAMs of slots 0 and 1. The
channel estimator (90% of its cells) and the combiner (66%) sit at the east end
around the SRAMs of slots 2 and 3, and the context port (90%) and the register
port (99%) in the column. The wrapper registers of slots 0, 1 and 3 lie mostly
near the column, where their clients are, and those of slot 2, whose SRAMs are
the nearest to the column on the east, beside its SRAMs. For the outer SRAMs the
long wire therefore lies in the hop between the SRAM and its wrapper register.
At SS in func mode, with 5% OCV, the path from an SRAM to its output register
has at least 240 ps of slack and the path from an input register to its SRAM at
least 337 ps, both at slot 0's estimate memory, the one farthest from the column
(static timing of the final netlist with its extracted parasitics, layout of run
018). Both are estimates, because the SRAM has a typical timing view only.

Pins follow the data flow: the element stream on the south edge, the LLR port
in the middle of the north edge with the context load and store ports on either
side of it, and the register port, clocks, resets and test ports on the west
edge.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 straps every
2.16 um, M6 straps every 4.32 um, and M7 straps of 0.288 um centred under the
M9 straps, which join every M6 strap to the mesh of 1.6 um straps every
10.8 um on M8 and M9. The M9 straps are the block's supply pins. The M7 straps
are needed because M6 and M8 both run east-west: a stack from M6 straight to
M9 needs an M8 pad beside the M8 strap, and a wide M8 strap leaves no room for
most of them. Over each SRAM, M5 straps every 2.304 um cross its M4 supply
stripes.

Clocking
--------

``clk_core`` enters on the west edge and reaches its 24,477 sinks through one
buffered tree of SLVT BUFx12f and BUFx16f cells, built from the west pin for
30 ps of skew with its wires estimated on M5. The tree's top levels run from
the pin along the core's centre line to the middle of the die, and branch
there to the two SRAM ends and the centre column, as the picture in the
record of run 015 shows. Every clock net above the registers is routed on M5 to M7 at double
width and spacing. The SRAM clock pins are sinks of the same tree as the
registers beside them and never hang below a clock gate. The branches behind
the 76 clock gates are balanced against the free registers by the tree
builder, which does this only when it builds the whole tree from the pin.

We aim at a spread of at most 50 ps at SS. On the routed layout of run 018
the sinks' insertion delay at SS lies between 303.2 and 331.8 ps (28.6 ps
apart), and the means of the branches differ by at most 10.9 ps:

=================================  ======  ==============  ==============
Branch at SS (run 018)             Sinks   Insertion (ps)  Mean (ps)
=================================  ======  ==============  ==============
behind a clock gate, west end      7,175   303.2 to 330.4  316.9
behind a clock gate, centre        10,978  307.3 to 331.8  316.2
behind a clock gate, east end      4,518   304.5 to 329.2  319.2
free registers, west end           28      312.0 to 319.9  317.0
free registers, centre             1,604   308.0 to 320.9  314.9
free registers, east end           166     311.7 to 319.8  314.2
SRAM clock pins, west end          4       312.2 to 317.4  314.7
SRAM clock pins, east end          4       306.0 to 312.8  308.3
=================================  ======  ==============  ==============

The clock report of ``make clock-report`` counts from the earliest arrival
under the early derate to the latest under the late one, 261.4 to 331.8 ps
(70.4 ps), above the aim. Of that, about 32 ps is the 5% early and 5% late
derate on the insertion itself, which clock reconvergence pessimism removal
takes back on every path whose registers share the tree down to their
leaves. The derate part grows with the insertion, which is why the tree uses
SLVT cells: with LVT cells the same tree took 390.8 to 436.1 ps, and the
report read 97.9 ps. The insertion cannot shrink much further, because the
tree has to carry the clock 518 um from the west pin to the east end, through
11 to 13 levels of about 25 ps each.

A trunk of our own from the west pin to the middle of the die, with the tree
built below it and below each clock gate, was tried in run 015 and not kept.
The builder then gave each gate a tree of its own, unbalanced against the
rest, and registers lay 495 ps apart.

``clk_cfg`` has a tree of its own at the west end, where the register port's
clk_cfg side sits. Ten buffers in series ahead of its root delay it to
clk_core's mean latency (348 against 366 ps when the tree is built), because
the two clocks are timed together in shift mode and hold on the paths between
them would fail without it.
