T4: the top with its clock-gate enables from local registers
============================================================

T4 is the top on the RTL of ``0f62c3c``, whose gates take their enables from
registers beside them, with the bridge's registers toward the register file
on a two-cycle path to ``cfg_clk`` (see that commit for the reason). The flow
is that of ``648baa7`` and the partition views are those of run R6. Only the
top's RTL and SDC differ from T3, so its figures are set against T3's at the
same stages.

.. list-table::
   :header-rows: 1

   * - stage
     - T3 setup WNS / TNS (ns)
     - T4 setup WNS / TNS (ns)
     - T4 hold, slow and fast (ns)
   * - clock tree, repaired in ``func``
     - -3.150 / -105.7
     - -0.821 / -1.8
     - +0.044 and +0.047
   * - global route, hold repaired
     - -2.300 / -180.2
     - -0.907 / -43.3
     - +0.063 and -0.049

Synthesis gave 7,712 flops (20 more than T3) and the same 276 clock gates.
Global routing took 9 minutes (22 in T3) and ended without overflow on its
first pass, since the timing repair after the tree added fewer buffers
(51,221 cells and 1,017,742 um2 at global route, 50,673 and 1,020,371 in T3).

The enables that failed in T3 are now short. What is left at global route:

::

    -0.907  g_port[3].u_gate.u_cell/GATE   <- g_port[3].write_coming
    -0.831  u_ctrl.u_errlog.count[4]/D     <- u_ctrl.u_bridge.late_half
    -0.597  g_port[1].read_count[6]/D      <- u_read_order.skid_valid
    -0.570  u_bresp.head[5]/D              <- axi_bready
    -0.358  u_ctrl.u_regs.axil_rdata[29]/D <- u_ctrl.u_regs.op_busy

The first is one register to its own gate, so the miss is the gate's early
clock (it sits at the root of the port's branch) and the distance between
the two, which placement can close by keeping the register beside the gate.
The error log counters and ``read_count`` are logic depth across the
corridor.

Detailed routing of T4 was started from this global route; the corridor's
congestion is the same as in T3, so the router is expected to stall in the
same way. Its outcome is in the run table.
