T39: the partition's inputs as gates at the top
===============================================

T37's GDS broke the antenna rule on one net, ``u_chan2``'s input
``wd_word[25]`` into the hold buffer ``hold14307`` (Metal4, ratio 569.2
against 200). At the top, the pin's Metal2 stub climbs to 266 um of Metal4,
and the router joined the top's diode beside the pin (``edge_diode_1357``)
through a 9 um jog on Metal5. Inside the partition, the diode beside the
hold buffer (``edge_diode_378``) is joined through Metal5 as well. Below
Metal5 the gate therefore carried the top's wire with no diode, and neither
level's ``check_antennas`` could see it: the partition's abstract had no
antenna values, so the top treated the pin as no gate at all.

Commit ``6dbd2d6`` gives each input of the abstract an ``ANTENNAGATEAREA``
(flow/scripts/abstract_antenna.py). The script follows each input's routing
inside the partition, layer by layer. On every layer where the partition's
metal joins the pin to a gate but to no diode, it takes the gate area less
the partition's metal over 200. The pin gets the smallest of these figures,
or its whole gate area where no layer is exposed. OpenROAD's checker
ignores ``ANTENNAPARTIALMETALAREA`` on a macro's pin (tried on T37: setting
it changed no ratio), so the metal has to come out of the gate area.

The partition is R21, whose stages did not run again apart from its views.
The top was built from its floorplan at 8 threads on those views, as T39,
and signed off with ``--record``. This is not a release run.

The figures
-----------

On R21, 210 inputs reach a gate, and 72 of them are exposed on some layer.
None needed the floor of a tenth of its gate area, and the smallest figure
is 0.036 um2. ``wd_word[25]`` is exposed on Metal4 alone (12.1 um2 of
metal against 0.1092 um2 of gate), which gives 0.0487 um2. Applied to T37's
routed top, ``check_antennas`` finds that net at 1097.5 and three others::

    Net: net21422 Pin: u_chan2/wd_word[25] (mcdp_chan) Metal4 Cumulative area ratio: 1097.45
    Net: net24874 Pin: u_chan3/dfi_rddata[41] (mcdp_chan) Metal2 Cumulative area ratio: 375.78
    Net: net21285 Pin: u_chan3/wd_word[25] (mcdp_chan) Metal2 Cumulative area ratio: 450.32
    Net: net16890 Pin: u_chan0/dcmd_addr[7] (mcdp_chan) Metal3 Cumulative area ratio: 266.06

A first version took the partition's whole wire on the net as the metal,
from its routed length, which put 52 inputs at the floor and found 89
violating nets on T37. A top built on it was stopped in its first ECO
round. The router's five antenna rounds had left 25 nets, all at partition
pins on Metal2 or Metal3, such as ``u_chan0/wd_word[1]`` at 559.6 with
6.1 um2 of the top's Metal2, where the partition joins its gate and diode
only at Metal5. The wire graph replaced that estimate.

The run
-------

.. list-table::
   :header-rows: 1

   * - stage
     - T37 setup / hold (ns)
     - T39 setup / hold (ns)
   * - ``5_1_grt`` (repaired)
     - -0.012 / -0.088
     - -0.012 / -0.088
   * - before the first ECO round, extracted
     - -0.704 / -0.058
     - -0.697 / -0.058
   * - ``5_3_eco`` (first round)
     - +0.262 / +0.050
     - +0.263 / +0.050
   * - ``5_4_eco`` (second round)
     - +0.196 / +0.050
     - +0.194 / +0.051
   * - final, slow / fast hold
     - +0.153 / +0.047
     - +0.151 / +0.050

Placement and global routing were the same as T37's, since nothing before
the antenna checks reads the gate areas. Global route's estimate showed 78
antenna violations (T37: 72), and detailed routing ended with 0 router
violations and 61 antenna violations (T37: 59), which the first antenna
round cleared, as in T37. The ECO rounds
found 6 and 7 and cleared each in one round, and the last repair found 1,
cleared it, and buffered one driver over the slew limit. The final layout
holds 2,258 diodes (T37: 2,256).

.. figure:: images/t39_mcdp_top_floorplan.png

   T39's routed top (``make picture``).

Sign-off
--------

``signoff run --record`` on T39, with R21's report, gave SIGNOFF PASS (30
passed; not applicable: frozen, rebuilt, faults, record). The antenna check
no longer notes the partition's inputs as unchecked, as it did on T37 with
signoff 1.6d (``not checked, for want of ANTENNAGATEAREA in the LEF: the
inputs of mcdp_chan``). Its DRC took 4,305 s.

.. list-table::
   :header-rows: 1

   * - figure
     - T37
     - T39
   * - setup, slow / hold, fast (sign-off)
     - +0.307 / +0.047 ns
     - +0.306 / +0.050 ns
   * - ``clk`` / ``cfg_clk`` port skew, slow (limit 0.5 ns)
     - 0.357 / 0.221 ns
     - 0.357 / 0.219 ns
   * - clock slew at typical
     - 114.0 ps
     - 114.0 ps
   * - slew, signal pins
     - 2 pins over (2.721 against 2.507 ns)
     - clean
   * - sign-off power at full load
     - 150.95 mW
     - 150.94 mW
   * - static IR drop
     - 0.369% (4.430 mV)
     - 0.369% (4.431 mV)
   * - GDS antenna check
     - 1 net (Metal4, 569.2)
     - 1 gate (Metal3, 203.3)

``make checks`` on R21 and T39: every check passes. Flat timing reads
+0.247 ns of setup (slow) and +0.049 ns of hold (fast) in ``func``,
``mbist`` and ``shift``,
idle power 11.5% and one channel 35.3% of full load, 98.8% of the flops
behind a clock gate, 20 of 20 and 43 of 43 control outputs known after
reset, March C- passing on all 16 macros, no SRAM enable without an access,
and an IR sum of 0.436%. ``make checks-cases`` saw all 13 bad cases fail as
they must.

GDS antenna check
-----------------

``make check-antenna-gds-top`` on T39's GDS (40 min at 3 threads) fails on
one gate, where T37's failed on ``wd_word[25]`` at 569.2::

    FAIL Ant.b_Metal3: 3 gates
      gate at (2189.06, 424.66) um, ratio 203.3
      gate at (2189.57, 424.66) um, ratio 203.3
      gate at (2189.57, 426.18) um, ratio 203.3

The three gates are the input of ``wire20878``, a repair buffer
(``sg13g2_buf_4``) on ``net20875``. The same net runs into
``u_chan1``'s ``dcmd_kind[2]``, whose gate the partition joins only at
Metal5, together with its diode, so the abstract gives that pin its whole
gate area of 0.1807 um2. The top's ``check_antennas`` counts that area from
Metal2 up and read the buffer's Metal3 ratio as 128.7, while on Metal3 the
GDS holds the buffer's gate alone. The figure that guards the pin's own
gates thus flatters every other gate on its net below the layer that joins
it, and no single figure serves both. A diode joined to each partition
input at the pin's own layer would guard the pin on every layer and could
be stated to the top as a diode area. It is not built, and
``signoff/pending`` lists the miss. The partition's GDS (R21) passes.

Not run
-------

``make handoff`` was not run whole on R21 and T39. Its step that writes the
top's abstract, which now goes through the same script, was run on T39.
