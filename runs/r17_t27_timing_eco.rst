R17 and T27: the top's last timing repair with the clock tree frozen
=====================================================================

T27 is the top of commit ``f0854f1`` (``mcdp_top``), built in the build
folder of R17 and T26 and judged by one ``make signoff THREADS=8`` with
``--record``. Only the top's new stages were built: the extraction of the
second ECO round's database and the timing repair on it
(``flow/scripts/eco_timing.tcl``), then fill, GDS and the flow's final
timing, by the flow's make at 8 threads just before, from the same
scripts. ``make signoff`` found every stage up to date. R17 is the same
build as in ``runs/r17_t26_full_load.rst``, judged again. Commit ``f366465``, which corrects a comment of that script, gave a
byte-identical database when the stage was run again.

Cause
-----

T26 missed hold by 0.080 ns at the fast corner on 21 endpoints, from
``u_axi_write``'s AW skid register to its burst's wrap mask. The second ECO
round had estimated +0.050 ns there. The miss was in the capture clock. The
second round took six balancing delays out of the tree ahead of the AW
skid's port registers (``trim_late_port_delays``), and with
``delaybuf_240_clk`` gone, ``clkbuf_leaf_29_clk`` hung straight off
``delaybuf_254_clk`` 1.46 mm away. The repair timed that net by its
placement estimate. Extracted, the wire took the burst state clock from
1.948 ns to 2.132 ns at the fast corner::

    5_3_eco, extracted    0.212    1.948 ^ clkbuf_leaf_29_clk/X (sg13g2_buf_16)
    5_4_eco, extracted    0.469    2.132 ^ clkbuf_leaf_29_clk/X (sg13g2_buf_16)
     Wire capacitance: 0.263 (delaynet_254_clk, loads leaf_27, leaf_29, leaf_6)

Setup missed by 0.013 ns on the bridge's ``cfg_rdlat[0]`` copy to
``u_chan3``, a register and eleven ``sg13g2_buf_16`` across 3.2 mm, and by
0.011 ns on the register file's read response to ``axil_rresp[1]``. The
register drives 0.11 pF, and it can't be sized without a new clock wire.

Fix
---

A last repair runs on the second round's own extraction with the clock tree
left as routed. Clock nets are marked dont touch, registers and clock cells
keep their sizes, and every cell that the repair does not add or resize is
locked around detailed placement. Each path that sizing leaves failing gets
a buffer beside its slowest gate, or beside its launching register when
the rest of the path is buffers. Hold repair then runs as in the other
rounds. An earlier try put dont touch on the registers as well, and hold
repair stopped at once (RSZ-3009 on ``u_bresp.axi_bvalid``). Another held
only the clock cells in place, and the legalizer moved other cells by up to
94 um, so that 1,542 nets were rerouted.

::

    [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
    timing ECO: 1 drivers buffered on failing paths
    [INFO RSZ-0046] Found 96 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 37 hold buffers.
    timing ECO: 204 nets rerouted, 0 of them clock nets
    [INFO DRT-0199]   Number of violations = 0.

The stage took 734 s. Sizing brought the read response to +0.528 ns, and
the one failing path left was ``cfg_rdlat[0]``, which got an
``sg13g2_buf_8`` beside its register. The stage added 95 cells: 93
``sg13g2_dlygate4sd3_1`` (RSZ-0032 counts 37 hold buffers), the driver
buffer and one antenna diode. The clock arrivals in the stage report are those of T26 to the
picosecond.

Verdicts
--------

``make signoff`` ended with exit status 0 after 1 hour 31 minutes. The
partition passed, and the top is open on the two full-load goals alone
(``signoff/pending``)::

    SIGNOFF PASS mcdp_chan: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        63 of 63 items passed, 230 s
    PASS  drc          3 of 3 items passed, 3860 s
    SIGNOFF OPEN mcdp_top (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

Every own check passed, and each of the bad cases of ``tests/cases``
failed its check, as it must::

    PASS flat_timing: func_slow: setup 0.136 ns, hold 0.064 ns
    PASS flat_timing: func_fast: setup 2.429 ns, hold 0.021 ns
    PASS power: idle: standard cells 14.898 mW, 11.1% of full load (134.400 mW), at most 15%
    PASS power: one_channel: standard cells 47.620 mW, 35.4% of full load (134.400 mW), at most 40%
    PASS gate_share: 24892 of 25181 flops behind a gate (98.9%, at least 90%)
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS ir_sum: 0.453% of the supply, at most 1.6%

Both levels wrote their figures to ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - T26
     - T27
   * - setup, slow corner
     - -0.013 ns, ``cfg_rdlat[0]`` to ``u_chan3``
     - +0.150 ns, ``cfg_rdlat[1]`` to ``u_chan3``
   * - hold, fast corner
     - -0.080 ns, AW skid to ``wrap_mask[0]``
     - +0.021 ns, AW skid to ``u_bresp.g_burst[26].id[0]``
   * - flat timing, setup / hold
     - -0.017 / -0.080 ns
     - +0.136 / +0.021 ns
   * - cells, cell area
     - 44,067, 995,006 um2
     - 44,162, 996,563 um2
   * - wire length
     - 4,890,060 um
     - 4,897,769 um
   * - power at full load
     - 149.203 mW
     - 149.251 mW
   * - IR drop, VSS / VDD
     - 0.37% / 0.30%
     - 0.367% / 0.299%

Two margins are thin. The top's clock slew reads 149.46 ps at the typical
corner against 150 ps, and the port skew of ``clk`` 0.483 ns at the slow
corner against 0.5 ns. Both come from the tree that the second ECO round
left, which this repair did not change.

Not checked
-----------

No release run was made of this commit. ``make handoff JOBS=4`` on this
build (commit ``7b7b157``, where only a comment and documents changed since
``f0854f1``) gave ``PASS
handoff`` at both levels, and its three bad cases failed, as they must. The
full-load goals stay pending with their cause.

.. image:: images/t27_mcdp_top_final.png

The picture below shows the die from x 1,300 to 1,520 um and y 0 to 420 um
with the repair's new cells highlighted: the delay cells at the AW skid and
the burst registers near the south edge, and the buffer beside the bridge's
``cfg_rdlat[0]`` register at the top right.

.. image:: images/t27_mcdp_top_eco_region.png
