Release 1.0
===========

Release 1.0 of fec_decoder is the design and flow of commit 0572c28: the
RTL, constraints, flow scripts, hand-off views and sign-off configuration
that the runs below read. Later commits change only documents, ``runs/`` and
the mutant proof script, which no build stage and no sign-off check reads.

The release bars are those of the installed sign-off command with
``--release``: every check runs and nothing may be open. The project's own
clock report is not a check of the sign-off command; it stays open (see
Open below).

Run rel-1: the release bars on run final-4's build
--------------------------------------------------

Command, in a checkout of commit 0572c28 whose build folder is run final-4's
finished build (its views equal the committed ones, as the ``rebuilt`` check
shows)::

    signoff run signoff/fec_decoder.toml --release -j 4 --out <own folder> -v

Placement and the tree stage of run final-5 ran beside it, so the run took
4,470 s and the twelve bench runs 70 s. The tool's lines:

::

    signoff 1.6d: fec_decoder (block, sky130hd)
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 241 s
    PASS  crossings    9 of 9 items passed, 571 s
    PASS  antenna      1 of 1 items passed, 654 s
    PASS  grid         7 of 7 items passed, 919 s
    PASS  coverage     3 of 3 items passed, 967 s
    PASS  bench        18 of 18 items passed, 1033 s
    PASS  placement    4 of 4 items passed, 1880 s
    PASS  power        6 of 6 items passed, 2273 s
    PASS  macros       11 of 11 items passed, 2336 s
    PASS  lvs          11 of 11 items passed, 2577 s
    PASS  electrical   19 of 19 items passed, 2761 s
    PASS  parasitics   3 of 3 items passed, 2762 s
    PASS  slack        48 of 48 items passed, 2766 s
    PASS  corners      12 of 12 items passed, 2767 s
    PASS  sdc          23 of 23 items passed, 3192 s
    PASS  constrained  19 of 19 items passed, 3192 s
    PASS  exceptions   3 of 3 items passed, 3192 s
    PASS  clocks       19 of 19 items passed, 3192 s
    PASS  routing      6 of 6 items passed, 3405 s
    PASS  gatesim      24 of 24 items passed, 3422 s
    PASS  ir           2 of 2 items passed, 3511 s
    PASS  drc          3 of 3 items passed, 3750 s
    PASS  rtl          6 of 6 items passed, 3956 s
    PASS  mutants      2 of 2 items passed, 4470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS fec_decoder: 31 passed; not applicable: frozen, levels, faults

With ``--release`` the record check compares every figure of the run with
``runs/signoff.csv`` (16 items, all within their tolerance). Figures of the
run, from its report:

=================================  ==========================================
Figure                             rel-1
=================================  ==========================================
Setup, func                        +0.223 ns at ss, +2.54 ns at tt, +3.50 ns at ff
Hold, func                         +0.151 / +0.157 / +0.082 ns at ss / tt / ff
Setup and hold, shift              +13.13 ns at ss; hold +0.418 / +0.157 / +0.082 ns
Static IR drop                     0.313% (5.63 mV) on VPWR, 0.304% on VGND
LVS                                595,030 instances, 86,590 nets, 102 ports compared, clean
DRC                                236 KLayout rules, no marker
Bench                              79.95 core cycles a packet (79.97 worst run)
Coverage                           99.56% lines, 98.91% branches
Mutants                            86.6% caught (26 of 30, 19 of 20 in control)
Cells in synthesis                 67,353 (63,281 without buffers and ties)
Wire                               6.474 m
Power                              137.95 mW
=================================  ==========================================

The mutant check's five survivors are answered in the verification plan
(section Mutant proofs and section Known weaknesses): four are proved
equivalent by ``make prove-mutants``; the ring synchroniser's first stage,
whose mutant reconnects one ring cycle earlier after a ring reset, has no
test, because the interface specification bounds that reconnection only from
above.

Open
----

* The project's clock report: core_clk skew 1.82 ns and insertion 4.88 ns at
  ss against 0.6 ns and 3.5 ns, ring_clk skew 0.68 ns at ss. The ring_clk
  figure comes from one clock gate: the 16 ``result_capture`` flops behind it
  arrive at 3.85 ns at ss, and the ungated register ring flops nearest the
  pin at 3.18 ns. The tree stage hangs and pads the clock gates of core_clk
  only, so that gate's branch is not balanced against its free branches.
* The twelve bench runs take 70 s under load, over the 40 s target (34.9 s in
  run final-1 on an idle machine).
