T29: the functional ECO on release 1.2's routed top
===================================================

T29 is the functional ECO of ``eco/`` (the register file's apply request,
design review F2) made on release 1.2's routed top, T28. It was run from a
clone of commit ``72b2f8b`` whose build folder is release 1.2's own (``build`` linked to the release run's folder), so that the ECO
read T28's database, R18's partition views and R18's sign-off report as
the release left them: ``make eco ECO_SOURCE=HEAD`` (the clone's RTL,
bench and design descriptions are ``d4b77db``'s), then
``signoff run signoff/mcdp_top_eco.toml -j 6 --record`` and ``make -k -j 2
eco-checks eco-checks-case`` side by side, then ``make eco-check-ir-sum``,
as ``make signoff`` runs them. It is not a release: release 1.3 is to be
built from a clean checkout.

The reason
----------

With the ECO's bench patch and without its RTL patch, sign-off's bench on
``d4b77db`` fails run ``registers`` alone::

    test=registers  fail  BENCH FAIL: cycle 5378: apply race, write on edge L: CTRL reads REF_EN 1
                          and no apply pending, but channel 0 issued no REF in 1200 cycles

(channels 0 to 3 alike; ``make eco-bench-case``). With both patches all 12
runs pass (``make eco-bench``: ``PASS bench 16 of 16 items passed``), the
load-edge case writing on edges L-1, L and L+1.

What the ECO changed
--------------------

The patched copy's synthesis has 7,754 registers against the release's
7,753. ``eco_cones.py compare`` proved 6,453 next states equal, found 1,299
more equal on 65,536 random patterns (over 16 inputs), and matched one
register that the two syntheses name otherwise
(``u_axi_write.u_burst.beat_addr[1]``) by its output net. Only
``apply_pending`` changes and ``apply_request_last`` is added::

    PASS compare: only the ECO's 2 registers differ

The ECO stage (686 s at 4 threads) read T28's ``6_final.odb``:

- added: the scan flop ``u_ctrl.u_regs.apply_request_last$_DFF_PN0_``
  (``sg13g2_sdfrbpq_1``) on ``clknet_eco_2229162``, the clock leaf of
  ``apply_pending``, after it in the ``cfg_clk`` chain (209 to 210 flops);
  the gates ``nand2``, ``nand3``, ``inv``, ``nand2``, ``o21ai`` and ``inv``
  of the new next state and of ``apply_request``, which no net of the
  released top carries alone; and 2 delay cells (``sg13g2_dlygate4sd3_1``)
  on ``apply_pending``'s D pin, whose hold read -0.344 ns once the old next
  state's hold buffers had gone;
- removed: ``_29399_`` (inv), ``_29400_`` (nand3), ``_29401_`` (o21ai) of
  the old next state, and its hold buffers ``hold26482`` and ``hold26483``;
- no released cell moved or resized. Each new cell took the free site that
  the fewest released Metal1 and Metal2 wires cross within 10 um of its
  legal one (none for the gates and delay cells, one for the flop);
- routed: 21 nets on the pins of the new cells, and 5 freed with the
  removed ones (26), with no router violation. No antenna round ran: the
  ECO's own nets pass, and the one violation of the start
  (``axi_wstrb[5]``) is left as it was.

The flow's final timing, before and after:

| figure | T28 (release 1.2) | T29 (ECO) |
|---|---|---|
| setup, slow / fast | +0.094 / +2.537 ns | +0.094 / +2.537 ns |
| hold, slow / fast | +0.068 / +0.050 ns | +0.068 / +0.050 ns |
| cells, cell area | 43,790, 990,336 um2 | 43,794, 990,419 um2 |
| ``cfg_clk`` scan chain | 209 flops | 210 flops |

.. image:: images/t29_mcdp_top_eco_region.png

The picture shows the region from x 1,566 to 1,845 um and y 327 to 418 um,
the new cells lit and the rerouted nets drawn.

Sign-off of the ECO level
-------------------------

``signoff/mcdp_top_eco.toml`` includes the top's locked limits, the top's
full-load goals and the ECO's own goals, and freezes ports, pins, pin order,
outline, placement and the clock tree against T28's ``6_final.odb``::

    PASS  frozen       7 of 7 items passed, 194 s
    PASS  equiv        6 of 6 items passed, 151 s
    PASS  rtl          6 of 6 items passed, 569 s
    FAIL  antenna      0 of 1 items passed, 99 s
    PASS  lvs          10 of 10 items passed, 680 s
    PASS  slack        63 of 63 items passed, 376 s
    PASS  bench        16 of 16 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 1689 s

``frozen`` reported 0 changes to ports, pins, pin order, outline, placement
and the clock tree, beyond the names its ``except`` lists (the new flop, the
three removed gates and the two removed hold buffers), and no listed name
that matched no change. ``equiv`` compared the ECO's netlist with the
patched RTL's synthesis. ``antenna`` fails on T28's own violation,
``axi_wstrb[5]`` at ``hold27118/A``, which the ECO leaves as it was
(``signoff/pending``). Every other check passed (design,
size, structure, crossings, placement, grid, parasitics, electrical,
corners, coverage, routing, macros, power, exceptions, clocks, constrained,
sdc, ir, gatesim). The goals: ``cells_added`` 9 (at most 9) and
``cells_moved`` 0 pass; ``nets_rerouted`` reads 27 on the layouts that the
frozen check wrote (13 nets changed, 9 new, 5 gone) against 26, since the
router moved one released net, ``_06806_``, aside (``signoff/pending``);
the full-load goals stay open as at the top.

``drc`` ran the full deck (this run records rather than applying the
release bars) and passed: ``PASS  drc  3 of 3 items passed, 3868 s``. The
run ended::

    SIGNOFF FAIL mcdp_top_eco (not signed off): 28 passed; failed: antenna, goals; not applicable: lock, rebuilt, faults, record

``goals`` failed on ``nets_rerouted`` (27, at most 26) and the two full-load
goals. The clone's ``signoff/pending`` had the full-load rows of the ECO
level but not yet its antenna and ``nets_rerouted`` rows, which were added
after the run; with them, every check that failed is on the pending list.
``--record`` wrote the level's 26 figures into ``runs/signoff.csv``, which
this commit carries.

The project's own checks on the ECO's netlist, with the patched bench
(``make eco-checks``), all passed::

    PASS flat_timing: func_slow: setup 0.068 ns, hold 0.068 ns
    PASS flat_timing: func_fast: setup 2.478 ns, hold 0.050 ns
    PASS scan: scan_in[1] to scan_out[1]: 210 flops, clocks ['cfg_clk'], complete
    PASS power: idle: standard cells 14.798 mW, 11.0% of full load (134.400 mW), at most 15%
    PASS power: one_channel: standard cells 47.420 mW, 35.3% of full load (134.400 mW), at most 40%
    PASS gate_share: 24892 of 25182 flops behind a gate (98.8%, at least 90%)
    PASS march_netlist: the mbist run passed, with BIST accesses at all 16 macros
    PASS bench_registers: run registers passed on the 6_final netlists

with scan shift through all 12 chains (the ``cfg_clk`` chain at 210 flops),
four-state reset, SRAM enables in four runs, pin order and the top's
floorplan check.

The case (``make eco-checks-case``): T28's released netlist under the
patched bench fails ``registers`` at the load edge, as it must::

    FAIL bench_registers: run registers on the 6_final netlists: BENCH FAIL: cycle 5378: apply race,
        write on edge L: CTRL reads REF_EN 1 and no apply pending, ...
    the released netlist failed the bench's load-edge case, as it must

The IR sum of the ECO level (``make eco-check-ir-sum``), on the ECO's
sign-off report and R18's: ``PASS ir_sum: 0.457% of the supply, at most
1.6%``.
