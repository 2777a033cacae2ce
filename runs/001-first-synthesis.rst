First synthesis and the lane count
==================================

Synthesis of the full RTL at commit 7d9564f, with the
team's synthesis script at the slow corner (LVT first, SLVT allowed), 888.9 ps,
registers kept by name, once with ``LANES`` = 1 and once with ``LANES`` = 2.
The counts include scan-ready flops and the clock gates but no placement
buffers.

=========  ======  =========  ===========  ====  ==================  ===============
LANES      Cells   Registers  Area (um2)   SLVT  Estimated clock     Subframe cycles
=========  ======  =========  ===========  ====  ==================  ===============
1          66,567  19,053     21,816       14%   missed by 56 ps     4,032
2          73,059  19,872     22,771       15%   missed by 60 ps     2,052
=========  ======  =========  ===========  ====  ==================  ===============

Area includes the eight SRAMs (11,236 um2). Subframe cycles are from the input
path's own test at 6 PRB with ``elem_valid`` held high.

The plan sets ``LANES`` to the value whose count lies nearest 50,000. Both lie
far above it, and ``LANES`` = 1 is the nearer. It cannot meet the specification's
throughput, though: the sign-off goal of at most 2,080 cycles per 6-PRB subframe
holds only at ``LANES`` = 2, which needs 2,052. ``LANES`` stays at 2, and the
cell count is taken as it is: the drain alone is about 39,700 cells against the
plan's 24,500, mostly the five first-stage IDFT rows with their multipliers and
partial-sum rings, the transposing buffer and the 12-point engine.

The estimated miss at both values is the same path: from the core reset
synchronizer's output through the AND gate of ``ctx_ld_ready`` to the port,
whose budget is 445 ps. The estimate sees the reset net as one wide net;
placement decides how much of it is real.

Not run here: placement, equivalence, the bench.
