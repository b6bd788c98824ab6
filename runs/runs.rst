Runs
====

Every run that decided something, oldest first. Slack is worst setup slack
on core_clk at ss_100C_1v60 with 5% OCV (10% on the SRAMs), ideal clocks and
placement parasitics. Runs before commit 88765d6 were made on the working tree
while the RTL was being integrated. Figures on the SRAM read paths rest on the
macros' typical-only timing view, so they are estimates.

=========  =======  ==========  ========  ========  =========  ========  ======  ===================
Run        Commit   Stage       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Cells, utilization
=========  =======  ==========  ========  ========  =========  ========  ======  ===================
trial-1    none     placement   -1.62     -1049     --         1.16 [1]  --      58,165 cells
trial-2    none     placement   +0.28     0.00      --         --        --      54,809 cells, 50.4%
trial-3    none     placement   +0.62     0.00      --         1.18 [1]  --      54,284 cells, 50%
trial-4    88765d6  placement   -0.02     -0.02     --         1.15 [1]  --      62,002 cells, 50.7%
backend-1  none     route [2]   -1.27     -2.43     -0.16      1,456     35,574  from trial-3
frozen-1   7dbeb8b  route [3]   -3.81     -4042     -0.07      901       99,470  64,622 cells, 50.1%
frozen-2   d4e1c2d  route [4]   -0.65     -108.8    +0.04      73        0       from 0.4 density
frozen-3   28eb35d  route [5]   -0.65     -61.4     +0.07      0         --      cells padded
full-1     777eb55  route [6]   -0.34     -20.4     +0.03      0         0       scripted tree
full-2     f9f3f14  final [7]   -0.045    -0.045    -0.032     --        0       repair on the routes
full-3     44b8524  final [7]   +0.110    0.00      +0.081     --        0       52% final
full-4     f837624  final [7]   +0.159    0.00      +0.061     --        0       SIGNOFF OPEN
htree-1    none     tree [8]    +0.284    0.00      +0.098     --        --      flop mean 4.46 ns
htree-2    none     tree [8]    +0.286    0.00      +0.099     --        --      skew 2.61 ns at ss
htree-3    none     tree [8]    +0.400    0.00      +0.100     --        --      flop mean 3.91 ns
route-gr1  none     route [9]   -0.313    -19.19    +0.052     0         --      0 slew violators
leaf-1     none     tree [8]    +0.375    0.00      +0.100     --        --      skew 1.21 ns at ss
full-5     f330d87  final [7]   -0.094    -0.407    +0.034     --        0       SIGNOFF FAIL, 25 passed
route-gr2  none     GR [10]     -0.009    -0.010    +0.050     0         --      setup repair at GR
final-1    9a5dab9  final [7]   +0.096    0.00      +0.034     --        0       SIGNOFF FAIL, 26 passed
final-3    9b9e038  final [7]   -0.011    -0.011    +0.053     --        0       SIGNOFF FAIL, 25 passed
eco-2      none     final [11]  +0.217    0.00      +0.082     --        --      second repair round
eco-3      0224c83  final [12]  +0.190    0.00      +0.080     --        --      pin buffers
final-4    0224c83  final [13]  +0.223    0.00      +0.082     --        0       see [13]
final-5    0572c28  final [14]  +0.223    0.00      +0.082     --        0       release 1.0
tree-4     823366f  final [15]  +0.248    0.00      +0.008     0         0       from final-5's placement
final-6    8b29be7  final [16]  +0.179    0.00      +0.020     --        0       SIGNOFF FAIL, 28 passed
round-3    197c79c  final [17]  +0.159    0.00      +0.020     --        0       SIGNOFF PASS, 30 passed
final-7    94353f0  final [18]  +0.159    0.00      +0.020     --        0       release 1.1
eco1-1     6b4a1d1  eco [19]    +0.159    0.00      +0.020     --        0       SIGNOFF FAIL (equiv)
final-8    3e2a2a7  place [20]  --        --        --         --        --      68,140 cells; stitch stop
final-9    181631c  place [20]  --        --        --         --        --      held nets at stitch
final-10   53c1d21  final [21]  +0.324    0.00      +0.101     --        0       SIGNOFF FAIL, 28 passed
final-11   954fb99  final [22]  +0.324    0.00      +0.051     --        0       release 1.2
final-12   2f8bfa4  tree [23]   -2.094    -822.5    --         --        --      68,284 cells
final-13   57e6792  final [24]  +0.341    0.00      +0.096     --        0       SIGNOFF FAIL, 27 passed
final-14   0f2fb98  final [25]  +0.342    0.00      +0.096     --        0       SIGNOFF OPEN, 29 passed
final-15   ee001f1  final [26]  +0.326    0.00      +0.092     --        0       release 1.3
=========  =======  ==========  ========  ========  =========  ========  ======  ===================

[1] The placer's estimate of routing congestion, the average of the top 0.5%
of tiles.

[2] Global route from trial-3's placement; hold is at ff_n40C_1v95 and the
DRC figure is the router's count after three passes of a detailed-routing
trial that was stopped.

[3] Frozen netlist and outline; placement from commit 696ee6e. Figures at
global route, hold at ff_n40C_1v95; the DRC figure is the router's count after
its first pass, when the run was stopped.

[4] Placement at 0.4 density with a 140 um edge-list channel. Detailed routing
converged to no violation; antenna repair after it stopped the router
(DRT-0352) before the database was saved.

[5] Cells padded by two sites in placement; the final figures of this run are
in ``first_full_pass.rst``.

[6] ``make signoff`` from a clean checkout with the scripted core_clk tree;
global-route figures, hold at ff_n40C_1v95.

[7] Extracted figures of the final views at ss_100C_1v60, hold at
ff_n40C_1v95. full-2 to full-4 reuse full-1's tree and routing; the
sign-off figures of all four are in ``second_full_pass.rst``.

[8] Tree-stage trials on full-4's placement with placement parasitics,
after the stage's repair; the clock figures are in ``closure_trials.rst``.

[9] Buffering on the global routes of full-4's tree database; global-route
parasitics, hold at ff_n40C_1v95.

[10] Setup repair on the global routes of run full-5's tree database (the
parking change's netlist); global-route parasitics, hold at ff_n40C_1v95.

[11] A second round of the repair stage on a copy of run final-3's routed
database after its repair stage, then antenna rounds and the final stage;
the flow's extracted figures, hold at ff_n40C_1v95.

[12] One more round of the repair stage of commit 0224c83 (buffers beside
drivers that cannot drive their routed nets) on a copy of trial eco-2's final
database, then antenna rounds and the final stage; slack from
``signoff run --only electrical,slack,antenna`` on its final database, hold at
ff_n40C_1v95.

[13] ``make signoff`` on 8 threads from a clean checkout (moved from
f97ae18 to 0224c83 during placement; the views that it built committed in
3e9a463 before its sign-off ran); sign-off's extracted figures, hold at
ff_n40C_1v95.

[14] ``make signoff`` on 8 threads from a clean checkout of 0572c28, with
nothing moved or skipped; SIGNOFF PASS, and ``--release`` on its build (run
rel-2) SIGNOFF PASS. Final netlist and DEF equal final-4's.

[15] Trial of the designed clock trees: the tree stage of 823366f (working
copy) on run final-5's placement, then ``make final`` on 14 threads in its
own build folder; slack from the sign-off command on its final database
(hold is the worst of every mode and corner), which failed only on one SRAM
input's slew (0.7563 ns) and on files that the trial's folder lacks
(``runs/closure_trials.rst``, section Designed clock trees).

[16] ``make signoff`` on 14 threads from a clean checkout of 8b29be7, with
nothing moved or skipped; sign-off's extracted figures, hold the worst of
every mode and corner (shift at ff). Failed rebuilt (the committed views
were final-5's) and electrical (25 pins on two second-round buffers); the
own scripts, the clock report among them, pass (``final-6.rst``).

[17] Trial: a third repair round on a copy of run final-6's database after
its two rounds, then the final stage and the views, as ``ECO_ROUNDS = 3``
runs them; signed off in a checkout of 197c79c, which commits the third
round and the trial's views. Not a clean run of a commit (``final-6.rst``).

[18] ``make signoff`` on 14 threads from a clean checkout of 94353f0, with
nothing moved or skipped, recorded with ``--record``; sign-off's extracted
figures, hold the worst of every mode and corner (shift at ff). SIGNOFF
PASS with nothing pending, and the own scripts pass; the final netlist, DEF
and database equal round-3's. The release bars on its build, in a second
checkout of 94353f0 (run rel-3), gave SIGNOFF PASS with 31 checks passed
(``final-7.rst``). The two runs make release 1.1 (``release-1.1.rst``).

[19] ECO 1 on release 1.1's final database (``eco-1.rst``): ``make eco1``
and ``SIGNOFF_RECORD=eco1 make signoff`` on 8 threads in the main checkout,
with run final-7's release stages and the ECO built afresh. The release
configuration passed (31 checks). The ECO's sign-off at the release bars,
run again after the power workload's run name was corrected (commit
66074e8), failed equivalence on 2,331 registers: the gate patch had reused a
release net equal to the pick's valid flag for the wait condition. Not a
release.

[20] ``make final THREADS=12`` in a new clone of release 1.2's RTL; placement
stopped in the scan stitch (``final-10.rst``).

[21] ``make final THREADS=12`` of 53c1d21 in the same clone; the flow's
figures on the final extraction, hold at ff_n40C_1v95 in func. Its sign-off
passed 28 checks and failed rebuilt (run before the views were built) and
record (figures moved) (``final-10.rst``).

[22] ``SIGNOFF_RECORD=1 make signoff THREADS=12`` from a clean clone of
954fb99 beside the locked limits; sign-off's extracted figures, hold the
worst of every mode and corner (shift at ff). SIGNOFF PASS with 30 checks
passed and nothing pending, and the own scripts pass; the final netlist, DEF
and database equal run final-10's. Commit 01ccaed adds the recorded figures.
The release bars on its build, in a clone of 01ccaed (run rel-4), gave
SIGNOFF PASS with 31 checks passed (``final-11.rst``). The two runs make
release 1.2 (``release-1.2.rst``).

[23] ``SIGNOFF_RECORD=1 make signoff THREADS=12`` in a new clone of 2f8bfa4
(the list-full change), stopped in the tree stage's timing repair; slack
after the tree, before its repair. Placement gave -1.782 ns and -506.0 ns on
1,027 endpoints behind the field mux (``final-12.rst``).

[24] ``SIGNOFF_RECORD=1 make signoff THREADS=12`` of 57e6792 in the clone
of run final-12 with ``build/`` emptied, through the final stage; the flow's
figures on the final extraction, hold at ff_n40C_1v95 in func. The views
were then built and committed (976df12), and ``scripts/signoff_all`` ran
with ``--record`` on the same build in the clone brought to 976df12
(``final-13.rst``).

[25] ``make route final views`` of 0f2fb98 (the repair stage's repeaters) in
the main checkout, on run final-13's tree-stage database, with 8 threads; the
flow's figures on the final extraction, hold at ff_n40C_1v95 in func. The
views were committed (f349800), and ``scripts/signoff_all`` ran with
``--record`` on the same build. Open only on the mutant check's tool row.
The release bars on the same build (run rel-5) failed mutants only, with 30
checks passed (``final-14.rst``).

[26] The flow of ee001f1 in the main checkout from an empty build folder,
with 8 threads, as ``make cts``, ``make route``, ``make final`` and
``SIGNOFF_RECORD=1 make signoff``. The routing stage ran twice, because the
first one's antenna rounds put no buffer in (fixed in ee001f1).
The flow's antenna figures come from its copy of the kit's cell LEF. The
sign-off failed rebuilt alone until the views were committed, and then
passed it (``final-15.rst``). The release bars on the same build, in a
clone of 75d3891 (run rel-6), failed the mutant check alone, with 30 checks
passed and the 14 recorded figures equal. Release 1.3 is handed off from
this build without being signed off (``release-1.3.rst``).

Records: ``release-1.3.rst`` (release 1.3 and rel-6), ``final-15.rst`` (final-15), ``final-14.rst`` (final-14 and rel-5), ``final-13.rst`` (final-13), ``final-12.rst`` (final-12), ``final-11.rst`` (final-11 and rel-4), ``release-1.2.rst`` (release 1.2), ``final-10.rst`` (final-8 to final-10), ``mends-1.2.rst`` (the two mends of release 1.2), ``eco-1.rst`` (ECO 1 and run eco1-1), ``timing_models.rst`` (the timing-model check), ``release-1.1.rst`` (release 1.1), ``final-7.rst`` (final-7 and rel-3), ``final-6.rst`` (final-6 and round-3), ``release-1.0.rst`` (final-5, rel-1 and rel-2), ``closure_trials.rst`` (htree-1 to htree-3, route-gr1, the parking change, leaf-1, route-gr2, full-5, final-1 to final-4, eco-2 and eco-3, tree-4 and t2 to t14), ``regression.rst`` (the reset sweep and stop-restart regression), ``first_full_pass.rst`` (frozen-1 to frozen-3), ``second_full_pass.rst`` (full-1 to full-4), ``synthesis_size.rst`` (cell counts at K = 96 and 128),
``bench_runtime.rst`` (the limits run and the testbench's speed),
``trial_placement.rst`` (trial-1 to trial-4), ``backend_trial.rst``
(backend-1).
