Regression: reset sweep and stop-restart
========================================

The reset sweep and the stop-restart regression ran with ``make regress`` on
commit ea6e159, outside the twelve bench runs. The RTL ran in Verilator 5.046,
and the final netlist of run final-1 (commit 9a5dab9, 89,754 kit cell
instances) in Icarus Verilog 13.0 with the kit's cell models and
``-DFUNCTIONAL -DUNIT_DELAY=#1``::

    make regress REGRESS_NETLIST=<final-1 build>/final/fec_decoder.v

The netlist scenarios were developed on a final netlist from before the
parking change, which gave the same results. Their cases have no block change
during a final peel, so parking does not arise.

Results
-------

=======  =======================  ======  =========  =========  ===========
Target   Scenario                 Result  Simulated  Wall time  Content
=======  =======================  ======  =========  =========  ===========
RTL      ``regress_reset``        FAIL    53.54 ms   148 s      725 points
RTL      ``regress_stop``         PASS    8.12 ms    24 s       10 blocks
netlist  ``regress_stop_gate``    PASS    2.40 ms    670 s      3 blocks
netlist  ``regress_reset_gate``   FAIL    2.63 ms    596 s      40 points
=======  =======================  ======  =========  =========  ===========

The Verilator build took 201 s and the Icarus compile 24 s, with three
scenarios at once on a machine shared with a layout run, and the whole target
about 15 minutes. The netlist simulates at about 4 us a second, against about
360 us a second for the RTL under that load.

=============  ==========================  ========  ========  ======  ======
Crossing       Reset set                   RTL       Errors    Gates   Errors
=============  ==========================  ========  ========  ======  ======
ingress FIFO   rx, core, host, ring, all   19 each   0         4 each  0
output FIFO    rx, core, host, ring, all   17 each   0         --      --
ring request   rx, host, ring, all         109 each  0         4 each  0
ring request   core                        109       36        4       2
=============  ==========================  ========  ========  ======  ======

Every required block came out whole and equal to the model's (13 in the
sweep, 10 and 3 in the stop-restart scenarios, 2 in the short netlist sweep).
The sweep measured, from the ports, at most 5 host cycles from a core reset
to the closing word of the held block, and at most 17 host cycles from a host
reset to the presentation of the waiting block (an upper bound, because the
wait starts after the probes of the reset). Of the 109 ring resets in a
degree-table write, 98 left the write made and 11 not made.

Ring request and core reset
---------------------------

The failing points read back the new degree-table entry after a core reset
that was asserted from 1.6 ns to 423 ns after the ring_clk edge that samples
byte 4 of the write (to 435 ns in an earlier run, whose clock phases differed)::

    ERROR 46947613.3 ns [regress_reset]: ring sweep, core +1.6 ns: T[23] reads 0xa2ad after a core reset, default 0xf8f7
    ERROR 47448913.3 ns [regress_reset]: ring sweep, core +423.0 ns: T[34] reads 0xa1e7 after a core reset, default 0xfbbd
    SWEEP ring core : 109 points, 36 errors, RESULT FAIL

The interface specification says in section Resets that a ring request that
was accepted and not completed is lost after a core reset, and in section
Requests that meet that the reset wins and the table returns to its reset
values whether or not the write was made. The RTL instead makes the write
after the reset. The core half's synchroniser of the ring half's ``up`` level
is reset with the core domain, so after the release the core half reads
``up`` low, sets ``down_seen`` and raises ``ack`` again once ``up`` reads
high, without the ring half having flushed. The low ``ack`` lasts less than
one ring_clk cycle, so the ring half can miss it, keeps its request raised,
and the core half takes the request after the reset. Where the write had
already been made before the reset, it is made a second time. This also
breaks the rule of the specification, section Crossings, that a reset of
either side never creates a request. The row of Requests that meet for a
reset during a crossing transfer says that a ring request is made whole or
not at all and that the order is free, which reads as allowing the write
after the reset, so the documents disagree with each other as well. The
check follows section Resets and stays in as a listed miss. Nothing was
changed in the RTL.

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

The degree-table readback was seen to fail by the core set itself.

Resets held too short did not fail. With each reset held for one edge of its
own clock, and with no edge at all (released a quarter period after it was
asserted), the sweep gave the same result as at 4 edges, with 39 instead of
36 failing ring points. The 4-cycle minimum of the interface specification is
therefore not shown to be needed by any swept case.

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
