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

No whole sign-off run of T40 was made: at the top its DRC alone takes
over an hour (T39: 4,305 s), which did not fit. Sign-off's checks that
the grid change can touch were run with ``--only``, each in its own
output folder, on R21's whole sign-off report::

    signoff run signoff/mcdp_top.toml -j 8 --only placement,macros,grid,routing,antenna,lvs
    PASS  placement    3 of 3 items passed, 22 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  routing      6 of 6 items passed, 340 s
    PASS  lvs          10 of 10 items passed, 556 s
    SIGNOFF PARTIAL mcdp_top (not signed off): 6 passed; ...

    signoff run signoff/mcdp_top.toml -j 4 --only power,ir
    PASS  ir           2 of 2 items passed, 329 s
    figures: power_mw=150.94
    SIGNOFF PARTIAL mcdp_top (not signed off): 2 passed; ...

The static drop at full load is 0.3495% (4.194 mV; T39 0.369%, 4.431 mV),
and the sum with R21's 0.066% is 0.416% against 1.6%. Not run on T40:
sign-off's drc, its function, logic and record checks, the timing
checks corners, parasitics, sdc, constrained and exceptions, and ``make checks`` but the TopMetal2 check. The GDS antenna check on T40
(``make check-antenna-gds-top``, 3 threads) fails as T39's did, at the
same place and ratio (the miss ``antenna_gds_top`` of ``signoff/pending``)::

    FAIL Ant.b_Metal3: 3 gates
      gate at (2189.06, 424.66) um, ratio 203.3
      gate at (2189.57, 424.66) um, ratio 203.3
      gate at (2189.57, 426.18) um, ratio 203.3

::

    signoff run signoff/mcdp_top.toml -j 8 --only slack,clocks,electrical
    PASS  electrical   28 of 28 items passed, 123 s
    PASS  slack        63 of 63 items passed, 123 s
    PASS  clocks       24 of 24 items passed, 289 s
    figures: period_ns=7.5 setup_slack_ns=0.30583 hold_slack_ns=0.049835
    SIGNOFF PARTIAL mcdp_top (not signed off): 3 passed; ...

Setup +0.306 ns and hold +0.050 ns are T39's. T40 is therefore not
signed off, and main's top has no whole sign-off run since the grid
change.

.. image:: images/t40_mcdp_top_floorplan.png
