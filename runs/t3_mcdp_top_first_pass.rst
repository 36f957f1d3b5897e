T3: the top's first pass through the clock tree and global routing
==================================================================

T3 took ``mcdp_top`` with four copies of the partition from synthesis
through placement, the clock trees, repair and global routing, on the RTL of
``da308cd`` and the flow of ``9a43648``, and then from its global route to
GDS and a whole sign-off run with the flow of ``a45fa90``. Placement read the partition's views of
run R4. Run R5 rewrote them during T3's clock tree stage, so the later
stages read R5's views, which differ from R4's only by the ECO inside the
partition. A first
detailed route was stopped in its sixth round, and a second one from the
same global route ended on purpose after five rounds (see below).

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

Detailed routing, GDS and sign-off
----------------------------------

The router's rounds stalled in the corridor. From the same global route, 12
threads gave the same counts as 8, at 8 to 13 minutes a round:

::

    [INFO DRT-0195] Start 4th optimization iteration.
        Completing 100% with 13469 violations.
        Completing 60% with 13098 violations.     (round 5, stopped)

Thirty-two rounds at that pace would have taken about five hours with no
sign that the count would reach zero, so the top's first pass now ends the
router after round 4, skips the routing stage's antenna rounds and the ECO
(``ROUTE_ANTENNA_ROUNDS = 0``, ``ECO_REPAIR = 0`` in ``flow/mcdp_top.mk``;
each would run the router over the same violations again), and goes on to
fill, extraction and GDS. Routing took 63 minutes, extraction 25 s, fill and
the final database 73 s and the GDS 17 s. 12,145 router violations remain
(about 10,000 shorts and 2,139 spacing). Of the 11,543 that sign-off's
routing check lists, 98% lie between x = 1,719 and 3,315 um and all below
y = 315 um, which is the corridor's middle third, and 48 nets break an
antenna rule.

The final netlist did not load in Yosys at first: the clock alignment
buffers' output nets had their buffers' names (``cfg_clk_align_0`` as both a
wire and a cell, 32 pairs). The flow now names those nets ``*_out``
(``648baa7``). T3's final database was patched by a script that
renames the 32 nets, writes the database and netlist again and re-extracts;
nothing else in it changed.

.. image:: images/t3_mcdp_top_route.png

The first picture is the routed top without its supply nets. The partitions
show as their abstracts (hatched), and the north edge's wires come down the
three channels. In the corridor below them, the wires toward the centre add
up to a wedge that is solid across its middle third. The second picture is
the corridor from x = 2,200 to 2,800 um at full height (330 um), where
hardly a track is left.

.. image:: images/t3_mcdp_top_corridor.png

Sign-off (``signoff run`` whole, partition views and GDS of run R6, the
partition's whole run R6 for the check ``levels``) failed on these, each with
its figure in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -3.930 ns (741 of 16,488 endpoints, TNS -517 ns), hold -0.539
       ns slow and -0.199 ns fast, recovery -0.200 ns, every mode
   * - routing, lvs
     - 6,532 shorts in the router's checker, 251 in LVS
   * - antenna
     - 48 nets over the ratio (worst 276 against 200)
   * - electrical
     - 6 pins over the slew limit (2.899 ns against 2.507 ns)
   * - clocks
     - port register skew up to 1.03 ns (limit 0.5 ns), clock slew at
       typical up to 1,244 ps on ``cfg_clk`` registers (limit 150 ps)
   * - crossings
     - 1,147 crossings of the register bridge not listed; the configuration
       does not yet say that ``clk`` and ``cfg_clk`` keep a fixed phase
   * - structure
     - four constant response bits and eight unread inputs not listed
   * - gatesim
     - the partition's RTL assertion ``a_gate_open`` fires at 4 ns from a
       random start in the top's gate-level runs (seeds ``seed2``,
       ``seed3``, ``ones``), because the partition's assertions are not held
       off until the first reset as the top's are

Bench, coverage, mutants, equivalence, rtl, the grid, IR drop, power, the
SDC, exceptions and constraint checks passed. The project's own checks on
the final netlists of T3 and R6:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - setup -3.480 ns slow (TNS -312 ns), +2.106 ns fast; hold -0.385 ns
       slow, -0.213 ns fast; FAIL
   * - power, from netlist simulation with parasitics
     - full load 121.3 mW of cells; idle 21.6 mW (17.8%, limit 15%), of
       which 19.9 mW is clock; one channel 53.9 mW (44.5%, limit 40%); FAIL
   * - scan shift
     - all 10 chains (7,483 and 209 flops at the top, 2,176 in each
       partition chain); PASS
   * - four-state reset
     - 20 and 43 control outputs known after reset; PASS
   * - gate share
     - 98.9% (partitions 99.2%, top 98.3%); PASS
   * - SRAM enables
     - never without an access in the workload, one-channel, idle and
       MBIST runs; PASS
   * - March C- on the netlist
     - all 16 macros; PASS
   * - pin order
     - 928 south and 131 north pins in table order; PASS once the check
       followed hold delay cells (it had called four DFI inputs misplaced)

The idle figure was an estimate of 11.6% on the placed netlist without the
top's tree. Nearly all of the idle power is now the clock network above the
gates (19.9 of 21.6 mW at idle): the top's tree reaches its registers at
5.0 to 6.9 ns at the slow corner.
