Synthesis size and the choice of K
==================================

The specification plans about 36,000 cells and lets SOURCE_SYMBOLS (K) be set
from 96 to 128 to come nearest that size. Both ends were synthesised with
``flow/synth.tcl`` from the RTL of commit 88765d6, changing only the top's
default K.

=====  ======  ===============  ========  ==========================
K      Cells   Without buffers  Buffers   Chip area, macros included
=====  ======  ===============  ========  ==========================
128    62,654  59,041           3,613     3,120,338 um2
96     62,002  58,398           3,604     3,119,003 um2
=====  ======  ===============  ========  ==========================

K moves the size by only 1%, because the per-slot state (192 slots) and the
datapaths do not depend on it, and the engine keeps no source-to-slot table:
a holding or output slot carries its source index, so a lookup is a match over
the slots. K = 96 comes nearest the planned size and is the top's default. The
netlist holds 10,228 flops and 189 clock gates, and its standard cells take
0.52 mm2 against the plan's 0.45 mm2.

Both counts lie above the planned 36,000 and below the specification's
ceiling of 72,000 cells. Sign-off's size check allows 1.5 times that ceiling.

Whole-bank clock gating of the ring, deinterleaver and FIFO banks (commit
f279ad1), which the testbench runtime called for, added write selects and
brought the netlist to 66,925 cells (62,853 without buffers, 3,138,210 um2
with the macros) in the CI synthesis of commit 66baa0a.
