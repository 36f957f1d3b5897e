T3: the top's first pass through the clock tree and global routing
==================================================================

T3 took ``mcdp_top`` with four copies of the partition from synthesis
through placement, the clock trees, repair and global routing, on the RTL of
``da308cd`` and the flow of ``9a43648``. Placement read the partition's views of
run R4. Run R5 rewrote them during T3's clock tree stage, so the later
stages read R5's views, which differ from R4's only by the ECO inside the
partition. Detailed
routing started at 17:36 and was stopped after its fourth round, which left
16,695 violations (73,393, 35,125 and 33,419 before it).
Extraction, the ECO, fill, the GDS and the top's sign-off run are not done.

The flow's figures at each stage, slow corner with 5% OCV:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS (ns)
     - hold WNS, slow and fast (ns)
     - cells (buffers)
     - cell area (um2)
   * - placed, ideal clocks
     - -0.887 / -12.3
     - not judged
     - 40,344 (10,950)
     - 831,295
   * - clock tree, repaired in ``func``
     - -3.150 / -105.7
     - +0.047 and +0.044
     - 47,910 (18,224)
     - 992,832
   * - global route, hold repaired
     - -2.300 / -180.2
     - -0.118 and -0.091
     - 50,673 (19,373)
     - 1,020,371

The clock tree puts the top's registers at 5.1 to 6.4 ns at the slow corner,
and each partition's clock pin at about 3.3 ns, so that the partition's own
2.46 ns of insertion lands on the top's mean. ``cfg_clk`` needed 19 buffers
to reach the core tree's latency at the register bridge.

Routing capacity was the first obstacle. The earlier layer adjustments left
4,481 edges over after one global-route pass (2,774 on Metal3, 1,408 on
Metal5) across most of the corridor, and 50 more rounds, each freeing one
clock net's non-default rule, had not converged after 25 minutes. With less
taken away from each layer, default rules on the clock nets and the rebuffer
chains gone (83 buffers), global routing finished with no overflow:

::

    Metal2          288417        137671           47.73%             0 /  0 /  0
    Metal3          583125        307051           52.66%             0 /  0 /  0
    Metal4          414904         70539           17.00%             0 /  0 /  0
    Metal5          604451        173114           28.64%             0 /  0 /  0
    Total          1954465        688663           35.24%             0 /  0 /  0

The hold repair's buffers then congested the corridor's centre, and the
antenna repair's second round stopped on it (GRT-0232). The flow now lets
the top go on with what the antenna repair leaves, for the repair after
detailed routing.

.. image:: images/t3_mcdp_top_grt.png

The picture is the routing congestion after global routing: the corridor's
centre third, around the AXI4 pins, is the most crowded.

Timing causes, from the reports at global route:

- ``g_port[0].u_width_wr.in_ready`` to ``g_port[3].u_gate`` (-2.30 ns): the
  new port gate's enable takes the fold stage's ``done_valid``, which
  depends on every port's ``in_ready`` across the corridor. The enable must
  come from a register beside the gate, as the plan asks for every gate.
- ``u_ctrl.u_bridge.status_ready`` to ``u_ctrl.u_regs.axil_rdata`` (-1.86
  ns): a core-to-register path of the bridge, timed as a single core cycle
  on clocks whose trees differ by up to 1 ns at that block.
- Clock-gate enables in the read ordering and the width converters (-1.3
  to -1.7 ns at the clock tree): the gates sit near the root, about 1.5 ns
  ahead of the registers that launch their enables.

Not run: extraction, the ECO, the GDS, the sign-off run, flat timing and the
project's other checks on a final top netlist.
