pusch_rx interface
==================

This is what the SoC sees of pusch_rx at its pins and through its registers.
The arithmetic behind the LLR values is given in the specification, section
Arithmetic. Cycle numbers count rising edges of ``clk_core`` unless a clock is
named, and cycle n is the ``clk_core`` cycle that ends with rising edge n.

Ports
-----

Every port is registered next to its pin, except ``ctx_st_ready``, which drives
the enable of the store output stage directly. Ready and valid outputs are the
AND of their register and the synchronized reset of their domain, so they close
one edge before the logic enters reset (see Resets).

============================  =====  ======  ========  ==========================================
Port                          Dir    Width   Clock     Meaning
============================  =====  ======  ========  ==========================================
``clk_core``                  in     1                 core clock, 888.9 ps
``clk_cfg``                   in     1                 register port clock, 4 ns, asynchronous
``rst_core_n``                in     1                 core reset, active low, asynchronous assert
``rst_cfg_n``                 in     1                 register port reset, active low
``elem_valid``                in     1       clk_core  element beat offered
``elem_ready``                out    1       clk_core  element beat taken when both are high
``elem_data``                 in     128     clk_core  four antennas of 16-bit I/Q
``elem_tag``                  in     16      clk_core  see Element tag
``llr_valid``                 out    1       clk_core  LLR beat, no back-pressure
``llr_data``                  out    40      clk_core  see LLR beat
``ctx_ld_valid``              in     1       clk_core  context load beat offered
``ctx_ld_ready``              out    1       clk_core  context load beat taken when both are high
``ctx_ld_data``               in     128     clk_core  context image beat
``ctx_ld_last``               in     1       clk_core  last beat of the image
``ctx_st_valid``              out    1       clk_core  context store beat offered
``ctx_st_ready``              in     1       clk_core  context store beat taken when both are high
``ctx_st_data``               out    128     clk_core  context image beat
``ctx_st_last``               out    1       clk_core  last beat of the image
``cfg_req``                   in     1       clk_cfg   access request, four-phase
``cfg_we``                    in     1       clk_cfg   write when high
``cfg_addr``                  in     16      clk_cfg   byte address
``cfg_wdata``                 in     32      clk_cfg   write data
``cfg_ack``                   out    1       clk_cfg   access done
``cfg_rdata``                 out    32      clk_cfg   read data, valid while ``cfg_ack`` is high
``scan_en``                   in     1       both      scan shift enable
``test_mode``                 in     1                 test mode, bypasses the reset synchronizers
``scan_in``                   in     16      both      scan chain inputs
``scan_out``                  out    16      both      scan chain outputs
============================  =====  ======  ========  ==========================================

In functional operation ``scan_en`` and ``test_mode`` are low.

Element stream
--------------

Antenna ``a`` occupies ``elem_data[32a+31:32a]``, with I in the low 16 bits and
Q in the high 16 bits, both two's complement.

============  ========  ===================================================
Bits          Field     Meaning
============  ========  ===================================================
15:14         reserved  must be zero
13            hop       hop position, 0 or 1
12:11         slot      context slot, 0 to 3
10:7          symbol    0 and 1 are DMRS, 2 to 13 are data symbols in order
6:0           sc        subcarrier of the narrowband, 0 to 71
============  ========  ===================================================

The front-end FFT sends whole narrowband-subframes: symbol 0, subcarriers 0 to
71, then symbol 1 and so on up to symbol 13, 1,008 beats in all, with one slot
and one hop throughout. Every beat of the narrowband is sent. Beats outside the
slot's allocation for that hop are taken and discarded.

A beat is malformed when its reserved bits are set, its subcarrier is above 71
or its symbol is above 13. A well-formed beat with symbol 0 and subcarrier 0
always opens a new subframe. Any other beat must be the next one in the order
above, with the slot and hop of its subframe. A malformed beat, or one out of
order, is a stream error. It increments ``STREAM_ERRORS`` once, sets
``ERRORS.stream``, and it and the rest of its subframe are discarded until the
next subframe opens. The beat that causes a stream error is not counted in
``DROPPED``. Beats that arrive while no subframe is open are discarded
without a count. A subframe cut short by a new one (or by an error) is closed as
broken: it sets ``SLOT_STATUS.broken`` and is not counted as a repetition.

A malformed beat is a stream error even when no subframe is open. Beats of a
subframe that is not taken are checked too, and an out-of-order beat among them
is a stream error, but such a subframe is never reported as broken.

A subframe is taken by its slot when the slot is ACTIVE and accepting both in
the cycle its first beat is first checked and in the cycle that beat issues to
the estimator, at its place in the frame. Otherwise every beat of it is
discarded and counted in ``DROPPED``. The first check is in the second cycle
after the beat is taken when no beat waits ahead of it, and one cycle later
after a break or an error. An ARM executed before the first check takes the
subframe, and one executed in it leaves the outcome free. A STOP executed in
the cycle the first beat issues, or later, lets the subframe complete and ends
the slot after it. A command between the two drops the subframe whole.

With ``LANES`` = 2 the block takes one beat every two cycles during data
symbols and four beats every nine cycles during DMRS symbols, so a subframe
takes 2 x 72 x 9 / 4 + 12 x 72 x 2 = 2,052 cycles when ``elem_valid`` is held
high, as the testbench's workload measures in run 018 (4,032 cycles at
``LANES`` = 1, run 001). Beats are issued on a fixed grid: DMRS beats in a
free-running frame of 9 cycles (16 at L = 1) in which the beat of subcarrier c
goes at frame cycle (4 / L) x (c mod 4), and data beats every 4 / L cycles from
the end of the frame in which the subframe's last DMRS beat issues. The frame
counts from the core reset, with cycle 0 in the cycle that the release edge
begins, and it keeps running through the data symbols, so the first beat of a
subframe goes at frame cycle 0 wherever the subframe before it ended. At L = 2
a frame is not a whole number of data steps, so the data grid's phase can
differ from one subframe to the next. A DMRS beat that arrives late for its
place waits for the same place in the next frame, so gaps in the stream can
cost up to one frame each. Beats that are discarded (no subframe open, after an
error, or for a slot not taking) leave at two beats every three cycles while
``elem_valid`` is held high.

LLR beat
--------

============  ========  ===============================================================
Bits          Field     Meaning
============  ========  ===============================================================
39            first     first beat of a drain
38            last      last beat of a drain
37            qam16     the slot's modulation, 1 for 16QAM
36:35         slot      slot being drained
34:31         symbol    data symbol, 0 to 11
30:24         position  IDFT output index n, 0 to M - 1
23:18         llr3      16QAM: magnitude bit of Q; QPSK: zero
17:12         llr2      16QAM: magnitude bit of I; QPSK: zero
11:6          llr1      sign bit of Q
5:0           llr0      sign bit of I
============  ========  ===============================================================

LLRs are two's complement and positive when the bit is more likely 0. A drain
emits 12 x M beats on consecutive cycles, symbol by symbol. Within a symbol the
order is n = n1 + P x n2 with n1 from 0 to P - 1 as the outer loop and n2 from 0
to 11 as the inner one (M = 12P).

Drain timing
~~~~~~~~~~~~

Let E be the cycle in which a DRAIN command executes (see Register port). The
first numerator read of data symbol d is issued in cycle E + 3 + d x M, and the
last beat of that symbol is on the port in cycle E + 3 + d x M + 180. The
latency of 180 cycles is the same for every symbol and every allocation size,
and the decoder may schedule by it. A whole drain therefore takes 11 x M + 180
cycles from its first read to its last beat, 972 at 6 PRB. The testbench
measures both figures in run 008.

Context port
------------

The context image of a slot is 415 beats:

========  =================================================================
Beat      Contents
========  =================================================================
0         header: bits 11:0 repetitions done, bit 12 accumulators fresh,
          bit 13 hop 0 fresh, bit 14 hop 1 fresh, bit 15 damaged, other bits
          zero
1-234     numerator memory words 0 to 233
235-414   estimate memory words 0 to 179
========  =================================================================

The word contents are given in the specification, section Memories.
``ctx_ld_last`` must be high with beat 414 and only then. A load whose last
beat comes early or late sets ``ERRORS.load``, takes and discards beats up to
and including the one with ``ctx_ld_last``, and leaves the image invalid
(``SLOT_STATUS.valid`` low). LOAD and SWAP clear the slot's valid bit when they
start. A good load sets it again, takes the slot's progress and damaged bit
from the header and clears ``SLOT_STATUS.broken``; a failed load changes
neither the progress nor the broken and damaged bits. A LOAD or SWAP changes
valid, progress and damaged, or sets ``ERRORS.load``, in its first cycle not
busy, so the load half of a SWAP takes effect only when the whole SWAP ends.
The header's unused bits are ignored. A store sends the image in the same
order with ``ctx_st_last`` on beat 414 and zeros in the header's unused bits.
While ``ctx_st_ready`` is low, ``ctx_st_valid``, ``ctx_st_data`` and
``ctx_st_last`` hold.

LOAD and STORE move one beat per cycle when the neighbour keeps up. SWAP stores
the slot's image and loads a new one in the same pass, word by word, and moves
at most one beat each way every two cycles, because every memory word is read
for the store before the load overwrites it.

Register port
-------------

An access is a four-phase handshake in ``clk_cfg``. The requester raises
``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds
them until ``cfg_ack`` rises. For a read, ``cfg_rdata`` is valid while
``cfg_ack`` is high. The requester then lowers ``cfg_req``, and may raise it
again for the next access once ``cfg_ack`` has fallen.

``cfg_req`` is registered at the pin on a rising edge of ``clk_cfg`` and then
passes two ``clk_core`` flops. The access executes in the next ``clk_core``
cycle, cycle E, which ends with the third ``clk_core`` rising edge after the
``clk_cfg`` edge that registered the request. A write takes effect from the end
of cycle E, and a read returns the value of cycle E. The acknowledge then
returns through two ``clk_cfg`` flops and the ``cfg_ack`` register.

Addresses are byte addresses of 32-bit registers, decoded in full. Reads of
addresses not listed, or not a multiple of 4, return zero, and writes to them
do nothing. Bits that no table names read 0 and are ignored when written.
Every access is acknowledged. When a clearing write to ERRORS,
STREAM_ERRORS or DROPPED meets an event in the same cycle, the event is kept:
the bit is set, or the counter reads 1.

Global registers
~~~~~~~~~~~~~~~~

=======  ===============  ====  ====================================================
Address  Name             Type  Contents
=======  ===============  ====  ====================================================
0x0000   ID               RO    0x50525801
0x0004   COMMAND          WO    bits 2:0 opcode, 5:4 slot, 8 fresh (ARM only); reads 0
0x0008   ERRORS           W1C   bit 0 refused, bit 1 load, bit 2 stream, bit 3 damaged
0x000C   STREAM_ERRORS    RO    stream errors, 16 bits, saturating; a write clears it
0x0010   DROPPED          RO    beats discarded for slots not taking, 16 bits,
                                saturating; a write clears it
0x0014   STATES           RO    slot s in bits 4s+2:4s: bit 2 busy, bits 1:0 state
=======  ===============  ====  ====================================================

Per-slot registers
~~~~~~~~~~~~~~~~~~

Slot s has its registers at 0x0100 + 0x20 x s.

======  ===========  ====  ==============================================================
Offset  Name         Type  Contents
======  ===========  ====  ==============================================================
0x00    CONFIG       RW    bits 2:0 nprb (1 to 6), 5:3 start PRB of hop 0, 8:6 start PRB
                           of hop 1, 9 qam16, 12:10 filter k (0 to 7), 16:13 LLR shift
0x04    REPS         RW    bits 11:0 repetition count R (1 to 4095)
0x08    NOISE        RW    noise term added to every denominator, unsigned
0x0C    THRESHOLD    RW    bits 15:0 16QAM threshold T, unsigned
0x10    STATUS       RO    bits 1:0 state, 2 busy, 3 valid, 4 broken, 5 accumulators
                           fresh, 6 hop 0 fresh, 7 hop 1 fresh, 8 stop pending,
                           9 damaged, 27:16 repetitions done
======  ===========  ====  ==============================================================

States are 0 IDLE, 1 ACTIVE, 2 DRAINING and 3 CONTEXT. A configuration is
valid when nprb is 1 to 6, each start PRB plus nprb is at most 6, and R is at
least 1. Writes to CONFIG, REPS, NOISE and THRESHOLD of a slot that is not IDLE,
or is busy, are refused: they set ``ERRORS.refused`` and change nothing.

Commands
~~~~~~~~

A command is a write to COMMAND. It executes in cycle E if the slot's state
and the block allow it; otherwise it is refused, sets ``ERRORS.refused`` and
changes nothing. A busy slot refuses every command.

=======  ==  ====================================  ===========================================
Command  Op  Allowed when                          Effect
=======  ==  ====================================  ===========================================
ARM      1   IDLE, image valid, configuration      ACTIVE. With fresh, repetitions done is
             valid, and with fresh or with         cleared, all three fresh bits are set and
             repetitions done below R and the      broken and damaged are cleared. The slot
             image not damaged                     takes subframes that open from cycle E + 1
                                                   on.
STOP     2   ACTIVE                                stop pending: the slot ends after the
                                                   subframe in progress, or two cycles
                                                   later if none is open
DRAIN    3   IDLE, image valid, configuration      DRAINING; 12 symbols are drained
             valid, accumulators not fresh, image
             not damaged, no other slot DRAINING
LOAD     4   IDLE, no slot in CONTEXT              CONTEXT; one image is taken from ctx_ld
STORE    5   IDLE, no slot in CONTEXT              CONTEXT; the image is sent on ctx_st
SWAP     6   IDLE, no slot in CONTEXT              CONTEXT; store and load in one pass
=======  ==  ====================================  ===========================================

Opcodes 0 and 7 are refused.

An ACTIVE slot counts a repetition at the end of each complete subframe, when
it also clears the accumulators' fresh bit and the fresh bit of that hop. When
repetitions done reaches R, or at the end of a subframe with stop pending, the
slot stops taking subframes and returns to IDLE once its last memory access has
been made. A broken subframe changes neither count nor fresh bits, and ends a
pending stop like a complete one. When STOP meets no open subframe, the slot
ends two cycles later, unless the first beat of a subframe issues in cycle E:
that subframe completes and the slot ends after it. A subframe whose first beat
was checked but issues after cycle E is dropped whole (see Element stream).

A broken subframe damages the image when it wrote a word that holds an
accumulation: a numerator or denominator word while the accumulators were not
fresh, or an estimate word of its hop while that hop was not fresh (while they
are fresh, the first complete subframe overwrites such leftovers). The slot
then sets ``SLOT_STATUS.damaged`` and ``ERRORS.damaged``, takes no further
subframe, and returns to IDLE after its last memory access, in the cycle that
the table of busy intervals gives. Repetitions done keeps its value. While
damaged is set, DRAIN and ARM without fresh are refused; ARM with fresh clears
it, and a good load takes it from the image header. A store writes it into the
header, so a damaged image stays damaged when it is loaded again.

Busy intervals
~~~~~~~~~~~~~~

A slot that leaves ACTIVE is IDLE and busy until the input path has finished.
DRAINING and CONTEXT last until the cycle given below, in which the slot is
IDLE and not busy. A command may execute in the first cycle that the slot is
not busy. Figures for ``LANES`` = 1 are given in parentheses where they
differ.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Transition
     - First cycle not busy
   * - ACTIVE to IDLE
     - The cycle after the last numerator or estimate write of the final
       subframe is in the memory: 22 (26) cycles after its last element beat
       is taken when the allocation ends at subcarrier 71, else 7 (9) cycles
       after it, or 6 (8) when a pending STOP ends the slot.
   * - ACTIVE to IDLE by a STOP alone
     - E + 4 when the STOP meets no open subframe, unless a subframe's first
       beat issues in cycle E (see Commands).
   * - ACTIVE to IDLE after a damaging break
     - The later of 7 cycles after the beat that breaks the subframe is
       taken, 22 (26) cycles after the subframe's last data beat inside the
       allocation is taken, and 17 (22) cycles after its last DMRS beat inside
       the allocation issues (see Element stream). A harmless break that ends
       a pending STOP frees the slot by the same rule, with 6 cycles after the
       breaking beat in place of 7.
   * - DRAINING to IDLE
     - The cycle after the last LLR beat is on the port, E + 3 + 11 x M + 181.
   * - LOAD
     - The third cycle after the beat with ``ctx_ld_last`` is taken, for a
       good and a failed load alike, E + 419 when the neighbour sends without
       gaps.
   * - STORE
     - The second cycle after the last beat is taken.
   * - SWAP
     - The later of the two, E + 838 without gaps.

``ctx_ld_ready`` is high only while a LOAD or SWAP still expects beats of its
image.

Resets
------

Each reset pin is asynchronous to the block's clocks. It is sampled by a
two-flop synchronizer in every domain that it resets, and both its assertion and
its release take effect on rising edges of that domain's clock. The domain's
logic enters reset with the third rising edge after the pin falls and leaves it
with the third after the pin rises, one edge later in either case when the first
sample misses. Its port gates (``elem_ready``, ``ctx_ld_ready``, ``llr_valid``,
``ctx_st_valid`` and ``cfg_ack``) close with the second rising edge after the
pin falls, so no beat is taken on the entry edge. The clock must run while the
pin is low, and the pin must stay low for at least three cycles of every clock
that it resets (``rst_cfg_n``: three ``clk_cfg`` cycles). A reset of one domain
alone returns that domain to its reset state while the other keeps running. At
power-up the outputs are undefined until the reset has taken hold.

A core reset returns every slot to IDLE with its image invalid, returns CONFIG,
REPS, NOISE and THRESHOLD to zero, clears the counters and error bits, leaves
every STATUS bit clear, discards beats in flight and ends any drain, load or
store at once. No port takes or offers a transfer while the logic behind it is
in reset: ``elem_ready``, ``ctx_ld_ready``, ``llr_valid`` and ``ctx_st_valid``
change only on rising edges of ``clk_core`` and are low from the second rising
edge after the pin falls through the release edge. ``elem_ready`` and
``ctx_ld_ready`` may rise in the first cycle after release, the cycle that the
release edge begins. The SRAM contents are not cleared, but are unusable until
reloaded.

The core side of the register handshake is reset by the register port reset,
not by the core reset. An access is executed and newly acknowledged only while
the core is out of reset. An access that executed before a core reset keeps its
acknowledge and does not execute again. A request raised during a core reset
executes once, within four cycles after the reset is released.

A register port reset lowers ``cfg_ack`` and clears the handshake on both sides,
each side on an edge of its own clock. An access cut short by it may or may not
have executed; the order is free, and the requester must start the access again
after the reset. A request that is still high when ``rst_cfg_n`` rises counts as
raised anew: it executes once more, even if it had been acknowledged before the
reset, and the requester must hold its fields from the release of ``rst_cfg_n``
until ``cfg_ack`` rises.
