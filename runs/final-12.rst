Run final-12: the list-full change at placement
===============================================

Run final-12 is ``SIGNOFF_RECORD=1 make signoff THREADS=12`` of commit
2f8bfa4 in a new clone beside the locked limits, with ``build/`` a link to an
empty folder. Commit 2f8bfa4 holds the list-full change of design review row
R32, with the stale check of a pop registered in the pop's read cycle from
the field mux's index and degree outputs. The run was stopped in the tree
stage's timing repair.

Synthesis gave 68,284 cells in its summary (68,150 for release 1.2), and
placement took 2,935 s. Its timing at the slow corner, with placement
parasitics, against run final-10's placement of release 1.2::

    final-12   core_clk  -1.782 ns  u_peeling_engine.update_onehot[8]_reg/Q -> u_peeling_engine.state_plane[110]_reg/D
    final-10   core_clk  -0.444 ns  u_peeling_engine.update_onehot[0]_reg/Q -> u_peeling_engine.g_fields[3].degree[80]_reg/D

====================================  ==========  ==========
Placement, ss_100C_1v60               final-10    final-12
====================================  ==========  ==========
worst setup slack                     -0.444 ns   -1.782 ns
total negative slack                  -17.6 ns    -506.0 ns
failing core_clk endpoints            133         1,027
update_onehot to state_plane          -0.231 ns   -1.782 ns
update_onehot to ripple               +0.724 ns   -0.696 ns
update_onehot to degree fields        -0.444 ns   -0.485 ns
intake_remaining to any endpoint      -0.099 ns   -0.286 ns
after the tree, before its repair     -0.449 ns   -2.094 ns
====================================  ==========  ==========

The failing endpoints were the slot states (572), the degree fields (295) and
the ripple (149). Every one of the worst paths runs from the update register
through the field mux, the degree decrement and its compare to a signal that
every slot reads. The paths from the drop rules' inputs lost only 0.19 ns.
The endpoint counts and the paths by start come from ``find_timing_paths``
in OpenROAD on the placement database, with the flow's wire parasitics and
derates.

The stale check of commit 2f8bfa4 decoded the field mux's index output to
128 lines in the pop's read cycle and ANDed them with the recovered map,
which is spread beside the drop rules. Those loads hang on the same mux that
drives the degree decrement, and the placer pulled the mux away from the
slot fields. Commit 57e6792 reads the recovered map in the check cycle
through the popped source's one-hot, which the recovered update already
decodes from a register, so nothing new hangs on the field mux. The intake
decisions wait in every check cycle of a slot of degree one, stale or not,
so the lookup stays off the long paths from a commit to the intake. Run
final-13 lays out commit 57e6792.
