Back-end trial
==============

The clock tree and routing stages were first run on the placed database of
trial-3, to find what the flow must fix before a full routed run. Timing is at
ss_100C_1v60 and ff_n40C_1v95 with both corners loaded, 5% OCV and
placement or global-route parasitics.

==========================  =================  ===========  ===========  =================
Stage                       ss setup WNS/TNS   ss hold WNS  ff setup     ff hold WNS/TNS
==========================  =================  ===========  ===========  =================
placed, ideal clocks        +0.623 / 0         +0.395       +3.649       +0.120
tree built, before repair   +0.563 / 0         -0.310       +3.816       -0.246 / -11.10
after repair, 627 buffers   +0.563 / 0         +0.261       +3.816       +0.100 / 0
global route                -1.270 / -2.43     +0.165       +3.628       -0.155 / -0.364
==========================  =================  ===========  ===========  =================

==========  =========================  ==============================  ======
Clock       Skew, ss / ff (ns)         Insertion, ss / ff (ns)         Target
==========  =========================  ==============================  ======
core_clk    1.513 / 0.607              5.380 / 2.127                   missed
rx_clk      0.080 / 0.055              2.069 / 0.811                   met
host_clk    0.070 / 0.037              0.998 / 0.414                   met
ring_clk    0.211 / 0.048              1.704 / 0.639                   met
==========  =========================  ==============================  ======

Core clock tree
---------------

The tree builder put the 348 clock gates and the 20 SRAM clock pins on one
tree and the flops on another, then added five clkbuf_16 delay buffers
(1.4 ns) to the flop tree. SRAM clock pins then spread from 4.39 to 5.34 ns,
and the clock gates were clocked about 1.3 ns before their launch flops. This
is what breaks the setup of the slot clock-gate enables at global route::

    u_peeling_engine.g_slot[143] enable   -1.27 ns
    u_peeling_engine.g_slot[175] enable   -0.86 ns

The next run needs a core_clk trunk built by script from the south pin, with
the gates and SRAM clock pins on the flop tree.

Routing
-------

Global routing left 1,456 overflows after 10 congestion passes with layer
adjustments of 0.30, 0.20, 0.10, 0.05 and 0.05 on met1 to met5 (heavier
adjustments gave 4,540). 1,322 of the 1,389 reported lie in the west middle
channel (x 200 to 800 um, y 800 to 1,200 um) around the ingress, which the
floorplan made 80 um high where the physical plan derives 132 um. The router
counted 1,589 antenna violations after global routing, and the first repair
round left 859. A detailed-routing trial without antenna repair went from
72,050 to 35,574 violations in three passes, 22,000 of them met1 shorts, and
was stopped. No GDS, extraction or sign-off has run on a routed design.
