T40: the north bus's bars 5 um apart (TM2.bR)
=============================================

T39's top broke the kit's recommended TopMetal2 rule TM2.bR (SG13G2 layout
rules, 5.25 TopMetal2: 5.0 um beside a line wider than 5.0 um over a
parallel run of more than 50 um) at six places on y 1,738.32 um. The
north bus's VDD bar (y 1,739.32 to 1,747.32 um, broken at each VSS tap
into six pieces) stood 2.0 um above the VSS bar (1,729.32 to 1,737.32 um),
both 8 um wide and each piece 489 to 1,016 um long. TM2.b alone asks
2.0 um, and sign-off's deck run, which passed T39, does not judge TM2.bR.

Commit ``8beed86`` draws the VSS bar 5.0 um below the VDD bar (y 1,726.32
to 1,734.32 um) and adds ``make check-tm2-wide-space``
(scripts/tm2_wide_space.py), which judges TM2.bR on the top's GDS. The
kit's KLayout deck, run with its ``topmetal2`` table and the recommended
rules on two 8 um bars 2 um apart, wrote no marker, so the check is a space
check of its own. Its cases (tests/cases/tm2_wide_space_case.py): wide
bars 2.0 um apart over 100 um, and an 8 um bar beside a 3 um one, fail; the
same bars 5.0 um apart, 4 um bars 2.0 um apart and a 40 um run pass.

The first build of ``8beed86`` stopped in the grid stage: the VSS straps
on TopMetal1 were cut at the VSS bar's new top edge, which left the cut
stack of the north strip's last VSS rail (y 1,735.02 um) unjoined
(PSM-0069). Commit ``4b58cfc`` ends the VSS straps where they ended in T39,
2 um short of the TopMetal1 VDD bar, so that TopMetal1 is drawn as in T39
and only the TopMetal2 VSS bar moved.

The run
-------

The partition was built again from an empty ``build/`` at 8 threads (R21's
flow and RTL; the stage stamps changed with a comment in diodes.tcl). Its
sign-off with ``--record`` gave SIGNOFF PASS, 29 passed, with R21's
figures: setup +0.2465 ns, hold +0.0489 ns, 27.236 mW, and 20,048 cells in
synthesis. The top was built from synthesis on its views at 8 threads
(94 minutes of stages), as T40.

.. list-table::
   :header-rows: 1

   * - stage (setup slow / hold)
     - T39 (ns)
     - T40 (ns)
   * - ``5_1_grt`` (repaired; hold slow)
     - -0.012 / -0.088
     - -0.012 / -0.088
   * - ``5_3_eco`` (hold fast)
     - +0.263 / +0.050
     - +0.263 / +0.050
   * - ``5_4_eco`` (hold fast)
     - +0.194 / +0.051
     - +0.194 / +0.051
   * - ``6_final`` (hold fast)
     - +0.151 / +0.050
     - +0.151 / +0.050

Detailed routing left no router violation and cleared its antenna
violations in one round; the final cell area is 986,370 um2, as in T39.
The final report gives port skew of 0.357 ns on ``clk`` and 0.219 ns on
``cfg_clk`` at the slow corner, as T39's.

``make check-tm2-wide-space`` on T40's GDS::

    PASS tm2_wide_space: mcdp_top: 0 places; 78 TopMetal2 polygons, 78 wide parts; TM2.bR: 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

The same check on T40's TopMetal2 with the VSS bar put back 3 um higher (a
GDS of the grid stage's TopMetal2 shapes, written for this probe and not
kept) gives T39's six places::

    FAIL tm2_wide_space: mcdp_top: 6 place(s) under the rule's space; ...
      at (263.50, 1738.32): 2.00 um over 527.00 um
      at (1068.00, 1738.32): 2.00 um over 1016.00 um
      at (2117.00, 1738.32): 2.00 um over 1016.00 um
      at (3166.00, 1738.32): 2.00 um over 1016.00 um
      at (4215.00, 1738.32): 2.00 um over 1016.00 um
      at (5000.48, 1738.32): 2.00 um over 488.96 um

Sign-off
--------

``signoff run --record`` on T40, with R21's whole sign-off report, gave
SIGNOFF PASS (30 passed; not applicable: frozen, rebuilt, faults, record).
Its DRC, which judges the moved bar and its TopVia2 cuts, took 3,873 s::

    PASS  antenna      1 of 1 items passed, 340 s
    PASS  slack        63 of 63 items passed, 347 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  lvs          10 of 10 items passed, 716 s
    PASS  drc          3 of 3 items passed, 3873 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS mcdp_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup is +0.306 ns, hold +0.050 ns, power 150.94 mW and every figure that
``runs/signoff.csv`` holds equals T39's. The static drop at full load is
0.3495% (4.194 mV; T39 0.369%, 4.431 mV), and ``make check-ir-sum`` gives
0.416% with R21's 0.066%, against 1.6%.

``make checks`` and ``make checks-cases`` on R21 and T40 (``-k -j 2``,
3 antenna threads) passed every check but one, with T39's figures (flat
timing +0.247 / +0.049 ns, idle 11.5%, one channel 35.3%, 98.8% of flops
behind a gate, 43 of 43 outputs known after reset, March C- on all 16
macros), and every bad case failed. The one failure is the GDS antenna
check of the top, at the place and ratio of T39, the miss
``antenna_gds_top``::

    FAIL Ant.b_Metal3: 3 gates
      gate at (2189.06, 424.66) um, ratio 203.3
      gate at (2189.57, 424.66) um, ratio 203.3
      gate at (2189.57, 426.18) um, ratio 203.3
    make: *** [scripts/checks.mk:373: check-antenna-gds-top] Error 1

The gate is the input of the repair buffer ``wire20878``, on the net that
also runs into ``u_chan1``'s ``dcmd_kind[2]``. Run T41 mends it in the
partition's abstract (``runs/t41_abstract_unjoined_pins.rst``).

.. image:: images/t40_mcdp_top_floorplan.png
