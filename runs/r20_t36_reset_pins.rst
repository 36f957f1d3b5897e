R20 and T36: BVALID's gate open in reset, ``irq`` on clock edges
=================================================================

Commit ``bc107ac`` makes two changes to the top's RTL, both about a reset's
assertion at the pins:

- The response table's clock gate in ``mcdp_bresp``, whose enable included
  ``axi_bvalid`` itself, is also open while ``rst_n`` or its next state is
  low. ``axi_bvalid`` clears synchronously on that gate's edges, so from an
  unknown power-up value the gate's clock stayed unknown and the clear never
  landed in a four-state simulation of the netlist.
- ``irq`` in ``mcdp_regs`` clears synchronously, on the edge after which the
  configuration reset is low, as the AXI4-Lite readies and valids do. It
  cleared on the level of the synchronizer's output before, a path delay
  after the third ``cfg_clk`` edge.

The flat timing check now also fails on a clear or preset path to ``irq``,
and its case in ``tests/cases`` gains an interrupt register that clears on
its reset's level. The partition's layout is R20's (its RTL did not change);
the top was built again from T34's build folder at 8 threads as T36. This
is not a release run.

Before the change
-----------------

On T34 (``4cf0060``'s RTL), with the checks of ``bc107ac``:

- the four-state reset check on the top's final netlist: 42 of 43 control
  outputs known, ``axi_bvalid`` unknown from cycle 0;
- the flat timing check, ``func`` at the slow corner: one path through a
  clear pin to an output, ``u_ctrl.u_cfg_reset_sync.stage[2]`` to ``irq``
  through the register's clear (+3.080 ns);
- the check's case in ``tests/cases``: fails on ``dfi0_cs_n`` to
  ``dfi3_cs_n`` and on ``irq``.

The four-state check on T36's synthesized netlist, before layout, gave 43 of
43.

T36: the top
------------

T35 (``8be310d``, the table gate open while ``rst_n`` is low) had come out
of global route with the register file's read path at -0.604 ns and kept it
through both ECO rounds (-0.730 ns). T36 has that term and ``!rst_next_n``
besides, and the miss did not return. T36's worst path into the register
file's read data at the end is +2.559 ns (``u_ctrl.u_regs.w_full`` to
``axil_rdata[6]``, slow, with the final extraction), and no ``cfg_clk``
path is among the worst at any stage. The gate term does not by itself
cost the read path its margin, then; T35's miss came with where that
build's global placement put the register file's read logic, which spreads
along the corridor (in T36 ``ar_full`` sits at x = 3,375 um and ``op_busy``
at 2,565 um). What moved it in T35 was not traced further, since T35's
database is gone.

.. list-table::
   :header-rows: 1

   * - stage
     - T34 setup / hold (ns)
     - T36 setup / hold (ns)
   * - ``4_2_func`` (after the tree, repaired)
     - -0.391 / +0.042
     - +0.265 / +0.054
   * - ``5_1_grt`` (repaired)
     - -0.045 / -0.033
     - -0.043 / -0.179
   * - ``5_3_eco`` (first round)
     - +0.306 / +0.050
     - +0.093 / +0.051
   * - ``5_4_eco`` (second round)
     - +0.316 / +0.050
     - +0.306 / +0.052
   * - final, slow / fast hold
     - +0.323 / +0.035
     - +0.306 / +0.050
   * - ``clk`` port skew, slow
     - +0.383
     - +0.331

Hold at global route is the slow corner's; both ECO rounds repaired it. The
router ended with 0 violations and 0 antenna violations after 1 round. The
flow took 78 minutes (global route 463 s, detailed route 1,336 s, the ECO
rounds 907 and 420 s, the last repair 321 s)::

    mcdp_top final_func: final, mode func
    setup WNS slow                    0.306 ns
    hold WNS fast                     0.050 ns
    cell area                        984085 um2
    slew, cap, fanout              clean
    port skew clk slow             -0.331 / +0.314 ns (717 registers)
    port skew cfg_clk slow         -0.134 / +0.113 ns (101 registers)

.. figure:: images/t36_mcdp_top_floorplan.png

   T36's routed top (``make picture``): the four partitions with their
   macros, the top's cells in the corridor shaded by density, and the pins
   on the edges.

Sign-off
--------

The partition's sign-off was run again on R20 with ``--record``, since its
bench reads the top's RTL: SIGNOFF PASS (29 passed; not applicable: frozen,
rebuilt, levels, faults, record) with R20's figures unchanged (setup
+0.101 ns slow, hold +0.022 ns fast, 27.268 mW, 20,048 cells in synthesis).
``signoff run signoff/mcdp_top.toml -j 8 --record`` on T36 with that report
gave SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, faults,
record). Its DRC took 3,944 s.

.. list-table::
   :header-rows: 1

   * - figure
     - T34
     - T36
   * - setup, slow / hold, fast (sign-off)
     - +0.313 / +0.035 ns
     - +0.195 / +0.050 ns
   * - ``clk`` / ``cfg_clk`` port skew, slow (limit 0.5 ns)
     - 0.383 / 0.315 ns
     - 0.331 / 0.134 ns
   * - clock slew at typical
     - 114.7 ps
     - 122.3 ps
   * - sign-off power at full load
     - 150.0 mW
     - 150.6 mW
   * - static IR drop
     - 0.387% (4.645 mV)
     - 0.369% (4.428 mV)
   * - cells in synthesis, cell area
     - 24,956, 982,033 um2
     - 25,007, 984,085 um2
   * - mutants (control)
     - 90.0% (90.0%)
     - 90.0% (90.0%)

Sign-off's worst setup slack is 0.11 ns below the flow's final report
(+0.306 ns), on an input path, ``axi_bready`` into the response register's
ID. T34 showed 0.010 ns between the two. Why this input path reads worse in
sign-off than in the flow was not traced. The mutant survivors are those
of T34 (the read enable's ``issue && issue_mask[0]``, seen only at a read
enable latency of 0, among them).

The project's own checks
------------------------

``make checks`` on R20 and T36, beside the top's sign-off, then
``check-ir-sum`` on both sign-off reports:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, six sessions
     - passed: setup +0.101 ns (slow), hold +0.022 ns (fast); no path
       through a clear or preset pin to a DFI output, an AXI4 or AXI4-Lite
       ready or valid, or ``irq``, in any session; release copies to each
       channel's DFI registers +1.912, +3.076, +2.893 and +1.925 ns (slow,
       ``func``); ``cfg_clk`` to ``clk`` +0.688 ns setup (slow) and
       +0.104 ns hold (fast), ``clk`` to ``cfg_clk`` +2.481 ns setup (slow)
       and +0.214 ns hold (fast)
   * - scan shift
     - passed on every chain of both levels
   * - four-state reset
     - passed: partition 20 of 20, top 43 of 43 control outputs known for
       200 cycles after reset
   * - power ratios
     - passed: idle 11.4% (15.298 mW), one channel 35.0% (47.120 mW), of
       134.500 mW of standard cells at full load
   * - gate share
     - passed: 98.8% (25,083 of 25,390 flops)
   * - SRAM enables, March C- on the netlists, pin order, floorplans
     - passed (March C-: 13,840 cycles, 142,944 BIST accesses)
   * - IR sum
     - passed: 0.063% + 0.369% = 0.432% of the supply, at most 1.6%

Every bad case of ``make checks-cases`` failed as it must (12 cases), the
flat timing check's reset case now on ``irq`` as well as on the DFI.

Hand-off
--------

``make handoff`` on R20 and T36 (``JOBS=6``): ``PASS handoff`` at both
levels, the manifest of 38 files verified, and each hand-off bad case
failing as it must. Every one of the top's 18 timing readbacks gave
sign-off's slack within 0.001 ns (setup +0.195 ns slow, hold +0.050 ns
fast).

Not run
-------

No release run. CI's script ran on a clean clone of ``03b83d2`` with an
empty HOME and passed.
