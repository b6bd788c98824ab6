Regression: reset sweep and stop-restart
========================================

The reset sweep and the stop-restart regression ran with ``make regress`` in
run final-4's checkout (commit 3e9a463; the RTL is that of commit 9b9e038),
outside the twelve bench runs. The RTL ran in Verilator 5.046, and the final
netlist of run final-4 (89,822 kit cell instances) in Icarus Verilog 13.0
with the kit's cell models and ``-DFUNCTIONAL -DUNIT_DELAY=#1``::

    make regress

Run final-3's netlist (89,766 instances) passed the same scenarios with the
same results before.

The netlist of the designed clock trees, trial round-3's final netlist
(91,294 kit cell instances), which run final-7 rebuilt byte for byte from
commit 94353f0, passed the netlist scenarios again. They ran with
``scripts/regress.py --only netlist --threads 2 --netlist-timeout 16000``
at the lowest scheduling priority beside run final-7's layout stages; the
RTL scenarios were not rerun, since the RTL and the cases are unchanged
since run final-4's checkout:

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
netlist  ``regress_stop_gate``    PASS    2.40 ms    3,945 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.62 ms    4,260 s    40 points
=======  =======================  ======  =========  =========  ===========

The sweep's ten sets (ingress and ring request, each for rx, core, host,
ring and all four resets) had 4 points each and 0 errors, as on run
final-4's netlist.

The netlist scenarios have no block change during a final peel, so parking
does not arise in them.

ECO 1 (release 1.2) was run with ``make eco1-regress``: the regression of
the patched source copy, whose testbench reads the ID value 0xFEC2, on the
RTL of the copy and on the ECO's final netlist (91,341 kit cell
instances), beside run eco1-1's sign-off:

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        PASS    53.40 ms   94 s       725 points
RTL      ``regress_stop``         PASS    8.12 ms    15 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    4,836 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.62 ms    5,143 s    40 points
=======  =======================  ======  =========  =========  ===========

Every sweep set had 0 errors, on the RTL and on the netlist. That netlist
is run eco1-1's, whose wait condition leaves out the check for a free slot
(see the ECO's record); no scenario of the regression showed the
difference.

Release 1.2 was run with ``make regress`` in the main checkout at commit
954fb99 (the RTL of commit 3e2a2a7) on run final-10's final netlist (89,840
kit cell instances), beside run final-11's layout stages. Run final-11
rebuilt that netlist byte for byte, so the netlist results hold for
release 1.2's netlist:

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        PASS    53.40 ms   85 s       725 points
RTL      ``regress_stop``         PASS    8.12 ms    13 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    2,268 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.62 ms    2,154 s    40 points
=======  =======================  ======  =========  =========  ===========

Every sweep set had 0 errors, on the RTL (19, 17 and 109 points a set) and
on the netlist (4 points a set). The Verilator build took 91 s and the
Icarus compile 8 s.

Release 1.3 was run with ``make regress`` in the main checkout at commit
6e5f263 (the RTL of commit 57e6792, with the regression cases regenerated
for the new list-full rule) on run final-13's final netlist (89,517 kit cell
instances), beside run final-13's views and sign-off:

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        PASS    53.41 ms   121 s      725 points
RTL      ``regress_stop``         PASS    8.12 ms    19 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    2,622 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.63 ms    2,638 s    40 points
=======  =======================  ======  =========  =========  ===========

Every sweep set had 0 errors, on the RTL (19, 17 and 109 points a set) and
on the netlist (4 points a set). The Verilator build took 97 s and the
Icarus compile 10 s.

Release 1.3 was run again with ``make regress`` in the main checkout at
commit f349800 on run final-14's final netlist (89,524 kit cell instances,
with the repair stage's repeaters), beside run final-14's sign-off:

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        PASS    53.41 ms   132 s      725 points
RTL      ``regress_stop``         PASS    8.12 ms    25 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    3,117 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.63 ms    2,904 s    40 points
=======  =======================  ======  =========  =========  ===========

Every sweep set had 0 errors, on the RTL (19, 17 and 109 points a set) and
on the netlist (4 points a set). The Verilator build took 172 s and the
Icarus compile 17 s.

Results
-------

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        PASS    53.40 ms   118 s      725 points
RTL      ``regress_stop``         PASS    8.12 ms    17 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    2,439 s    3 blocks
netlist  ``regress_reset_gate``   PASS    2.62 ms    2,707 s    40 points
=======  =======================  ======  =========  =========  ===========

The Verilator build took 150 s and the Icarus compile 11 s. The regression
ran beside run final-4's sign-off, so the wall times are long; the netlist
simulates at about 1 us a second under that load.

=============  ==========================  ========  ========  ======  ======
Crossing       Reset set                   RTL       Errors    Gates   Errors
=============  ==========================  ========  ========  ======  ======
ingress FIFO   rx, core, host, ring, all   19 each   0         4 each  0
output FIFO    rx, core, host, ring, all   17 each   0         --      --
ring request   rx, core, host, ring, all   109 each  0         4 each  0
=============  ==========================  ========  ========  ======  ======

Every required block came out whole and equal to the model's. The sweep
measured, from the ports, at most 5 host cycles from a core reset to the
closing word of the held block, and at most 17 host cycles from a host reset
to the presentation of the waiting block (an upper bound, because the wait
starts after the probes of the reset). Of the 109 ring resets in a
degree-table write, 98 left the write made and 11 not made.

Ring request and core reset (fixed)
-----------------------------------

On commit ea6e159 the sweep failed 36 of the 109 core-reset points in a ring
write on the RTL, and 2 of 4 on run final-1's netlist. The failing points
read back the new degree-table entry after a core reset that was asserted
from 1.6 ns to 423 ns after the ring_clk edge that samples byte 4 of the
write::

    ERROR 46947613.3 ns [regress_reset]: ring sweep, core +1.6 ns: T[23] reads 0xa2ad after a core reset, default 0xf8f7
    ERROR 47448913.3 ns [regress_reset]: ring sweep, core +423.0 ns: T[34] reads 0xa1e7 after a core reset, default 0xfbbd
    SWEEP ring core : 109 points, 36 errors, RESULT FAIL

The interface specification says in section Resets that a ring request that
was accepted and not completed is lost after a core reset, and in section
Requests that meet that the reset wins. The core half's synchroniser of the
ring half's ``up`` level was reset low with the core domain, so after the
release the core half read ``up`` low, set ``down_seen`` and raised ``ack``
again as soon as ``up`` read high, a few core cycles later. The ring half
needs two ring_clk cycles to see ``ack`` fall and flush, so its request was
still raised when the core half had connected again, and the core half took
it after the reset. Commit 9b9e038 makes that synchroniser reset high: the
core half then waits until it has seen ``up`` fall, which the ring half does
on the edge where it flushes its request (specification, section
Crossings). Every point of the sweep passes on the RTL and on the netlists of
runs final-3, final-4 and final-7 since.

Failure checks
--------------

Each check was seen to fail on a bad input:

=========================================  ==========================================
Bad input                                  What failed
=========================================  ==========================================
one expected word of ``regress_stop``      "block 0x3001 word 1 (source 0, word 0):
changed, and of ``regress_stop_gate``      expected 0xdeadbeef, seen 0xf948b4a6" on
                                           the RTL, "seen 0xbffcd924" on the netlist
an rx_clk stop replaced by an rx reset     "RESTART changed from 1 to 2", "PKT_BAD
                                           changed", the case error for a byte within
                                           4 edges of the reset, and missing blocks
one ingress record left out                "took 918 bytes across the point, expected
                                           402 to 467" and "2 restart marks across
                                           the point, expected 1"
lower byte bound raised to the upper one   "took 462 bytes across the point, expected
                                           465 to 465"
a ring output point made a host point      "the waiting block was never presented",
with a waiting block                       and the held block never came out
close and present limits of 2 and 5 host   "closed 5 host cycles after the core
cycles                                     reset, limit 2" and "presented 16 host
                                           cycles after the host reset, limit 5"
a case without ``expect.hex``              the script stops before building
a time-out of 3 s                          "timed out after 3 s", exit status 1
=========================================  ==========================================

The degree-table readback was seen to fail on the RTL and the netlist of
commit ea6e159, before the register ring's change (above).

Resets held too short did not fail. With each reset held for one edge of its
own clock, and with no edge at all (released a quarter period after it was
asserted, ``--plusargs reset_edges=1`` and ``reset_edges=0``), the RTL sweep
of commit 9b9e038 passed every point, as at 4 edges. The 4-cycle minimum of
the interface specification is therefore not shown to be needed by any swept
case.

Not checked
-----------

* The netlist ran the stop-restart scenario and a short reset sweep of the
  ingress FIFO and the ring request (four offsets of each set), because of
  its speed. The output FIFO sweep and the full sweep ran on the RTL alone.
* Each crossing was swept over one transfer, from one start state, with the
  offsets of one seed.
* The output sweep holds ``m_axis_tready`` low to fill the FIFO, so it does
  not sweep a transfer that meets an empty FIFO.
* The ring sweep runs with the stream paused, and the output sweep with no
  bytes arriving.
