Runs final-8 to final-10: release 1.2's layout
==============================================

Release 1.2's RTL (commit 3e2a2a7) is laid out by the flow of release 1.1 on
the frozen outline, in a new clone with ``build/`` a link to an empty folder,
with ``make final THREADS=12``. Runs final-8 and final-9 stopped in the
placement stage, and each stop led to a change of ``flow/place.tcl``.

Run final-8: buffered synchronizer
----------------------------------

Synthesis gave 68,140 cells by the sign-off's count (68,150 in the synthesis
summary), and the scan stage 10,493 scan flops. Placement stopped in the
scan stitch after global placement::

    Synchronizer first stages: 98
    Error: place.tcl, 55 scan: synchronizer first stage u_output_unit.port_idle_sync.stage_1_reg has no second stage that only it feeds

The output unit's new idle synchronizer has its first stage's source, the
host-side ``port_idle`` flop, near the east port, and its second stage feeds
the take logic beside the peeling engine. The timing-driven placer pulled the
two stages apart, and the repair inside global placement buffered the wire
between them. The same global placement, repeated with a report after it,
showed the stages 496 um apart with a ``buf_2`` between them::

    DEBUG u_output_unit.port_idle_sync.stage_1_reg at 3003862 809940
    DEBUG u_output_unit.port_idle_sync.stage_2_reg at 2507882 846067
    DEBUG load place48643 A sky130_fd_sc_hd__buf_2 at 2780933 814516

A buffer between the stages takes settling time from the first stage and
breaks the rule that a first stage feeds only its second. The placement now
holds the nets between synchronizer stages from repair during global
placement and its repair, and moves a first stage that lies more than 20 um
from its second beside it before legalization (physical plan, section Scan).

Run final-9: held nets refused the stitch
-----------------------------------------

With the nets held, four first stages were moved, and the stitch then
stopped::

    Synchronizer stage u_output_unit.port_idle_sync.stage_1_reg moved beside u_output_unit.port_idle_sync.stage_2_reg
    Synchronizer first stages moved: 4
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_ingress.fifo.g_wr_gray_sync\[0\].wr_gray_bit_sync.stage_1

The stitch connects each second stage's scan input to the net between the
stages. The nets are now released while the stitch runs and held again after
it, and released before the placement is saved, since the later stages'
antenna repair would be refused in the same way. A stitch of the scan
database with the release in place gave twelve chains of 874 or 875 flops
(10,493 in all) and 128 synchronizer flops in 54 synchronizers that feed only
their own next stage.

Run final-10
------------

Run final-10 is ``make final THREADS=12`` of commit 53c1d21 in the same
clone, from the synthesis, floorplan and scan databases of run final-8, which
the change does not touch. Global placement left four first stages more than
20 um from their second stages, and they were moved beside them::

    Synchronizer stage u_ingress.fifo.g_wr_gray_sync\[3\].wr_gray_bit_sync.stage_1_reg moved beside u_ingress.fifo.g_wr_gray_sync\[3\].wr_gray_bit_sync.stage_2_reg
    Synchronizer stage u_ingress.fifo.g_wr_gray_sync\[4\].wr_gray_bit_sync.stage_1_reg moved beside u_ingress.fifo.g_wr_gray_sync\[4\].wr_gray_bit_sync.stage_2_reg
    Synchronizer stage u_output_unit.port_idle_sync.stage_1_reg moved beside u_output_unit.port_idle_sync.stage_2_reg
    Synchronizer stage u_output_unit.u_fifo.up_sync.stage_1_reg moved beside u_output_unit.u_fifo.up_sync.stage_2_reg
    Synchronizer stages checked: 100 flops in 40 synchronizers feed only their own next stage
    Scan chains: 12, flops 10493, lockup latches 14

Stage figures, with the flow's own timing reports (slow corner ss_100C_1v60,
fast corner ff_n40C_1v95, func mode; hold at ff):

==========================  ========  ========  ========  ===================
Stage                       Time (s)  Setup     Hold      Notes
==========================  ========  ========  ========  ===================
placement                   2,636     -0.444    +0.124    ideal clocks, 51%
                                                          utilization
tree stage                  893       +0.363    +0.101    after its repair;
                                                          core_clk 2.61 to
                                                          3.37 ns at ss
routing, at global route    --        -0.719    +0.081    0 overflow
routing, after its repair   --        +0.298    +0.081    global-route
                                                          parasitics
routing, total              2,502     --        --        0 violations,
                                                          6.178 m of wire
routed, extracted           --        +0.241    +0.062    before the repair
                                                          rounds
==========================  ========  ========  ========  ===================

Placement's worst path at ss runs from the walk's target register
(``update_onehot``) through the degree update into a slot's degree field,
and the tree stage's setup repair clears it.
