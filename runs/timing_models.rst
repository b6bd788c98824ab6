Timing models against the layout
================================

The hand-off Liberty models of release 1.1 were written by OpenROAD's model
writer from run final-7's final database, one corner a session. The writer
ignores ``set_timing_derate``: it gave byte-identical files with and without
the flow's derates, so every arc was nominal. It also gives each output one
clock-to-output arc, which a timer uses for setup and for hold alike, and
each input the larger of its rise and fall capacitance. The models therefore
left out the early and late spread of the block's own clock latency and the
5% data-path derate, and read every port check better than the layout.

The old model check hid part of this. It allowed 3% of the clock period
either way, and for outputs it took the opposite clock edge at the reference
pin from the one OpenSTA uses.

Fix
---

``flow/handoff_lib.tcl`` now writes the nominal model, times every arc
again with the derates on the extracted layout, and pads each arc by a
constant offset, stated beside the arc and summed up by port group in the
file's header. Each output gets a latest and an earliest arc, told apart by
``sdf_cond``, and each input its rise and fall capacitance.
``flow/handoff_check.tcl`` fails a model check whose slack differs from the
layout's by more than 0.5 ps in either direction. The integration notes
(section Timing models) give the offsets for each port group and corner.

Results
-------

Both checks were run on release 1.1's final database (run final-7's build,
copied).

::

    FAIL: model slack at ring_in_strobe max is 0.35452 ns above the layout's
    FAIL: model slack at core_stop_ack max is 0.30807 ns above the layout's
    FAIL: model slack at rx_valid min is 0.26557 ns above the layout's
    handoff check: 132 port checks compared, model above layout by at most 0.35452 ns, below by at most 0.00000 ns

    handoff check: ring_in_strobe     max model   41.46406 layout   41.46405 difference  0.00001
    handoff check: 132 port checks compared, model above layout by at most 0.00002 ns, below by at most 0.00001 ns
    handoff check: pass

======  =======================================  ===============================
Corner  Release 1.1 models                       Padded models
======  =======================================  ===============================
ss      132 checks fail, up to 354.5 ps better   132 pass, within 0.02 ps
tt      132 checks fail, up to 184.4 ps better   132 pass, within 0.01 ps
ff      132 checks fail, up to 119.8 ps better   132 pass, within 0.01 ps
======  =======================================  ===============================

To see the new limit bite, one arc (rx_valid setup) of a copy of the padded
ss model was lowered by 1 ps, and the check failed on exactly that port. A
second ``make views`` gave byte-identical models.

Not checked
-----------

* The scan and reset arcs are padded in the same way, but func mode only
  bounds them, so ``views-check`` does not compare them.
* The tables are exact at the 20 fF port load. Above it their slope stays
  nominal, so with a heavier load both output arcs lean up to 5% of the
  added delay to the optimistic side.
* Whether timers other than OpenSTA and OpenROAD keep both output arcs apart
  by ``sdf_cond`` is not known.
* The clock pins' ``min_clock_tree_path`` and ``max_clock_tree_path`` stay
  nominal.
