R1: the partition routed, and its first whole sign-off run
==========================================================

R1 took ``mcdp_chan`` from placement to GDS on the RTL of ``c3bff78`` (before
the formatter's clock gate and DESELECT landed), with the clock tree, repair
in ``func`` and ``shift``, global and detailed routing, antenna repair, fill
and the GDS. Detailed routing took 21 minutes on 8 threads and ended with no
router violation and no antenna violation. The flow's own figures at each
stage, slow corner with 5% OCV:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, slow and fast (ns)
     - cells
   * - clock tree, before repair
     - -0.872
     - -4.250
     - -2.558
     - 26,106
   * - clock tree, repaired in ``func``
     - +0.090
     - 0
     - +0.118 and +0.050
     - 26,593
   * - global route, repaired
     - -0.030
     - -0.030
     - +0.138 and +0.050
     - 26,713
   * - routed, filled and extracted
     - -0.363
     - -3.010
     - -0.021 and -0.083
     - 26,817

The clock tree reaches the 4,180 registers at 2.17 to 2.67 ns at the slow
corner and 0.98 to 1.20 ns at the fast one.

The sign-off command then ran on this database (``signoff run
signoff/mcdp_chan.toml``, stopped before ``rtl``, ``goals``, ``levels``, ``faults`` and ``record`` had reported).
These lines are its own:

::

    PASS  drc          3 of 3 items passed, 963 s
    PASS  lvs          11 of 11 items passed, 432 s
    PASS  routing      6 of 6 items passed, 399 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  crossings    4 of 4 items passed, 62 s
    FAIL  structure    4 of 6 items passed, 25 s
            fail constant_output: ... dfi_cs_n
            fail unread_input: ... dcmd_bank[0], dcmd_bank[1]
    FAIL  slack        52 of 63 items passed, 501 s
            fail setup/func/slow_1p08V_125C: -0.81279 ns (at least 0), u_merge.stage_old$_DFF_P_/Q to u_merge.g_entry[4].g_word[3].data_q[43]$_DFF_P_/D; 53 of 8806 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.083716 ns (at least 0), u_rb.read_address[1]$_DFFE_PN0P_/Q to u_rb.u_rb32.g_256x32.u_macro/B_ADDR[1]; 35 of 8806 endpoints miss
    FAIL  electrical   6 of 28 items passed, 500 s
            fail slew/func/slow_1p08V_125C: 166 pins over; worst ANTENNA_79/A 2.965 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_rb.u_rb32.g_256x32.u_macro/B_DOUT[5] 82.59 fF (at most 64)
            fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_rconv.stage2_clk/X 16 (at most 8)
    FAIL  gatesim      0 of 22 items passed, 500 s
    ERROR power, ir    the workload fails on the final netlist

Diagnosis:

- ``gatesim``, ``power`` and ``ir`` fail because the bench had meanwhile
  learned to require DESELECT between commands, which this netlist, built
  from the older RTL, does not drive. ``structure`` flags the same
  ``dfi_cs_n`` as a constant output. Both go with the current RTL.
- ``dcmd_bank`` is unread by design (MRS and EMRS take their bank from the
  command kind) and is now allowed in the partition's configuration with
  that reason.
- The setup miss is one register, ``u_merge.stage_old``, that selects the old
  word's bytes for every merge entry's data at once. Its fanout grew with the
  routed wire. The fix belongs in the RTL: a copy of the select per entry
  group, or a pipeline register nearer the entries.
- The hold misses sit on the return buffer's address pins, where the macro's
  own hold time is large at the fast corner. The flow's hold margin must
  cover the macro pins.
- The capacitance misses are SRAM outputs that drive more than 64 fF of wire
  to their output registers. Those registers must be placed against the
  macro's pins, as the plan's Floorplan section asks, which the placement did
  not do.
- The slew misses are on antenna diodes of long nets, and the fanout misses
  on the first buffers of gated clock branches, where the tree builder
  skipped the branch behind a gate.

.. image:: images/r1_mcdp_chan_final.png

The picture is the final routed partition, with the macro column at the
west edge and the logic drawn to the south-edge pins. Not done in R1: the
``rtl`` check (stopped), the project's own checks, and the top's routing.
