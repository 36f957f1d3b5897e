# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top routed, run T41: the four partitions with their SRAM macros in a row, the top's cells in the corridor below them shaded by density, and the pins on the north and south edges coloured by interface (make picture)](runs/images/t41_mcdp_top_floorplan.png)

**Release 1.2 is commit `d4b77db`, and it is not signed off.** From a
clean clone of it into an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for `mcdp_chan` (run R18, 29
passed) and **SIGNOFF FAIL for `mcdp_top`** (run T28, 28 passed; failed:
`antenna` and `goals`; `runs/r18_t28_release.rst`). The top fails on one
antenna rule, `axi_wstrb[5]` on Metal2 at the hold buffer `hold27118`
(ratio 234.05 against 200), which the last timing repair's antenna rounds
did not mend, and on the two full-load goals, which three different
attempts have missed (`signoff/pending` gives the causes). Every one of the
project's own checks passed in that run and rejected its bad case, and
`make handoff` gave `PASS handoff` at both levels, but the top's views are
those of a layout that sign-off failed.

**Release 1.1 is commit `1f67b96`, and it is the last signed-off release.**
From a clean clone of it into an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` gave **SIGNOFF PASS at both levels** with the
release bars: run R16 (`mcdp_chan`, 30 passed) and run T25 (`mcdp_top`, 31
passed), and `make handoff` built every view of both levels and read each
back (`runs/r16_t25_release.rst`). Its power and IR figures were taken
from a mix of short alternating bursts that keeps each data bus busy about
53% of the time, not from full load at line rate as the specification
defines it; release 1.2's are at full load. A chip integration that needs
signed-off views today takes release 1.1's.

**Main** is release 1.2 with the changes below, none of them built into a
release yet, and **both of its levels are signed off**, though not in a
release run. `mcdp_chan` was built from an empty build folder and gave
SIGNOFF PASS with `--record` (R21, 29 passed;
`runs/r21_t37_edge_diodes.rst`). `mcdp_top` was built on R21's views and
gave SIGNOFF PASS with `--record` (T41, 30 passed;
`runs/t41_abstract_unjoined_pins.rst`). `make checks` passes on R21 and
T41, and `make checks-cases` shows every check rejecting its bad input.
Sign-off's antenna check sees no metal inside a macro, so `make
check-antenna-gds` stands in for it (the `tool:` row of `signoff/pending`),
and it passes both levels' GDS.

- Every input of an SRAM or a partition, every gate that one of them drives
  and every gate behind an input port has an antenna diode of its own
  beside it, at both levels. A diode guards a gate only from the lowest
  metal that joins the two, and the router chooses that metal. `make
  check-antenna-gds` runs the kit's antenna deck on each level's GDS with
  the macros' metal and gates, counting a diode or driver only from the
  metal that joins it.
- The partition's abstract gives an input an `ANTENNAGATEAREA` wherever the
  top's checker needs one (flow/scripts/abstract_antenna.py). The script
  follows the pin's routing inside, layer by layer. An input that reaches a
  gate and no diode on some layer gets the least of the gate area less the
  partition's own metal over 200 on those layers, so the top's checks and
  repairs hold the top's wire into it. Any other input keeps its whole gate
  area if it reaches a gate on its own layer, and gets none otherwise, so
  that the top's own gates on its net are not read as guarded below the
  layer that joins the partition's gate. The top's abstract for the SoC is
  written the same way.
- The north bus's TopMetal2 bars stand 5 um apart, as the kit's
  recommended rule TM2.bR asks beside lines wider than 5 um. Sign-off's
  deck run does not judge that rule, and `make check-tm2-wide-space` does.
- A reset's assertion changes the DFI outputs, the AXI4 and AXI4-Lite
  readies and valids and `irq` on clock edges alone. Their registers clear
  synchronously, a clock gate in front of one is open while the clear
  condition holds (the response table's gate, for `axi_bvalid`), and the
  region copies of the core's release are plain registers whose next state
  holds them low with the synchronizer, so each region's reset changes on
  clock edges and its path is timed (design review C10). The DFI outputs
  take their values in reset on the third edge at which `rst_n` is sampled
  low, one edge later than before, and the AXI4 ones on the second, as
  before; `irq` and the AXI4-Lite ones on the third `cfg_clk` edge at
  which `cfg_rst_n` is sampled low. The flat timing check enables OpenSTA's
  clear and preset arcs and fails if a path through them reaches one of
  these pins. On the synthesized netlists of release 1.2's
  RTL it fails on 294 pins (every DFI output and the ten readies and
  valids), on T34 on `irq`, and its case in `tests/cases/` fails in CI. The
  four-state reset check gave 42 of 43 control outputs known on T34
  (`axi_bvalid` unknown) and 43 of 43 on T36. The ports' data and response
  fields still clear on their reset's level, while the valids are low.
- A `CTRL` write with `APPLY` taken on the load edge of a pending apply
  stays pending (`apply_request_last` in `mcdp_regs`), in the RTL, with the
  bench's load-edge case in run `registers`. This was the functional ECO of
  `eco/`, which `make signoff`, `make handoff` and CI no longer build: its
  scripts (`eco/`, `eco.mk`, `flow/eco_function.mk`,
  `flow/scripts/eco_function.tcl`, `signoff/mcdp_top_eco.toml`) run at
  commit `b156113` on a routed top of that commit's flow (runs T29 and T31).
- The shadow copies of the settings sit beside each partition, one copy a
  partition, loaded on the same edges as the single copy at the centre was.
  The wires from that copy into `u_chan3` and `u_chan2` were T33's worst
  paths (-0.559 ns).
- The request port at the top keeps the last reads of a read stream in the
  stream's run (`ca5aae2`, design review F3), which brings sign-off's bench
  to 96.9% occupancy and 861 W and R beats per 1,000 cycles at full load
  (goals 95.4% and 848; release 1.2 read 93.2% and 827). One channel stays
  at 96.9% and 215, and the mixed traffic rises from 661 to 711 beats.
- The top leaves antennas to the router's rounds and the last repair
  (`ANTENNA_ITERATIONS = 0`), and the partition takes a second ECO round on
  the first round's extraction, as the top does.
- Run records R19, R20 and T32 to T36 (`runs/r19_t32_request_port.rst`,
  `runs/r20_t34_reset_edges.rst`, `runs/r20_t36_reset_pins.rst`).

A build repeats exactly on this host at a fixed `THREADS`, but not across
hosts. A clean build of `21d7a36` (the flow of release 1.1) on a second
machine of the same kind gave SIGNOFF PASS at both levels and every own
check passing, with other figures. Its reports equal this host's up to and
including the partition's clock tree stage, and first differ at the
partition's global route (`5_1_grt_before.txt`); the top differs from
there on, since it reads the partition's views. On this host that stage gave
the same result at other thread counts, other CPU counts, another checkout
path and environment, and with glibc's AVX2 and FMA code paths switched off,
so no flow setting was found that makes the hosts agree, and the cause is
not shown. The spread seen is below, and the worse build's margins are to be
taken as the design's. The hand-off manifest's checksums tell the builds
apart.

| figure | this host (R16, T25) | second host |
|---|---|---|
| partition setup / hold | +0.390 / +0.050 ns | +0.372 / +0.0495 ns |
| top setup / hold | +0.307 / +0.048 ns | +0.210 / +0.026 ns |
| flat timing setup / hold | +0.282 / +0.048 ns | +0.175 / +0.050 ns |
| IR drop partition / top / sum | 0.079 / 0.706 / 0.786% | 0.063 / 0.700 / 0.763% |
| idle / one channel | 13.4% / 39.5% | 13.5% / 39.6% |

Release 1.0, commit `f2d5c12`, was not signed off: its release run gave
SIGNOFF FAIL at both levels (runs R12 and T19, `runs/r11_t19_release.rst`).
Since release 1.0:

- The flow repeats a build exactly: every tool runs in the flow's own
  environment (`flow/scripts/tool_env.sh`,
  `runs/r14_t20_repeatable.rst`). T23 and T24, the same top built at 7 and
  at 8 threads, gave the same netlist and timing.
- The partition's timing views carry the SDC's on-chip variation derates in
  their setup and hold arcs, which OpenSTA's `write_timing_model` leaves
  out. Without them the top read its paths into the partitions about 5% of
  their inner path short, and run T22 failed flat timing by 0.023 ns
  where the top's own timing read +0.219 ns. T24 reads +0.282 ns flat.
- The top's reset wire is timed and repaired in the flow, its port
  registers are held near the clock's mean after the tree and in the ECO,
  and the ECO splits clock nets over Liberty's fanout limit.

## Targets

Main's build (R21 and T41, `runs/r21_t37_edge_diodes.rst` and
`runs/t41_abstract_unjoined_pins.rst`) gave these figures. It is not a
release run.
Release 1.2's are in `runs/r18_t28_release.rst`.

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | partition +0.247 ns; top +0.312 ns | sign-off of R21 and T41 (main) |
| hold, slow and fast corners | >= 0 ns | partition +0.049 ns (fast); top +0.049 ns (fast) | sign-off of R21 and T41 (main) |
| flat timing across the hierarchy | >= 0 ns | setup +0.247 ns (slow), hold +0.049 ns (fast), in `func`, `mbist` and `shift`; no path through a clear or preset pin to a DFI output, an AXI4 or AXI4-Lite ready or valid, or `irq` | `make checks` on R21 and T41 |
| clock skew at port registers | <= 0.5 ns | partition 0.432 ns; top 0.358 ns on `clk` and 0.220 ns on `cfg_clk` (slow, `func` and `mbist`; in `shift`, at 40 ns, 0.554 ns against 1.2 ns) | sign-off of R21 and T41 (main) |
| clock slew at typical | <= 150 ps | partition 86.8 ps; top 114.0 ps | sign-off of R21 and T41 (main) |
| clock and signal fanout | <= 8 (Liberty) | clean at both levels | sign-off of R21 and T41 (main) |
| full load: data-bus occupancy, lowest channel (goal) | 97.3% derived, goal 95.4% | 96.9% | bench run `workload`, sign-off of R21 and T41 (main) |
| full load: W and R beats per 1,000 cycles (goal) | 865 derived, goal 848 | 861 | bench run `workload`, sign-off of R21 and T41 (main) |
| one channel busy: occupancy and beats (goals) | 95.4% and 212 | 96.9% and 215 | bench run `one_channel`, sign-off of R21 and T41 (main) |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream`, sign-off of R21 and T41 (main) |
| sustained read stream | >= 970 beats per 1,000 cycles | 984 | bench run `read_stream`, sign-off of R21 and T41 (main) |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload`, sign-off of R21 and T41 (main) |
| idle standard-cell power | <= 15% of full load | 11.5% (15.498 of 134.500 mW) | `make checks` on R21 and T41 |
| one channel busy | <= 40% of full load | 35.3% (47.420 mW) | `make checks` on R21 and T41 |
| power at full load (typical, activity of the netlist simulation) | none | block 150.099 mW\*: standard cells 134.558 mW (clock 66.267, sequential 44.011, combinational 24.280, leakage 0.050\*), macros 15.540 mW\*; top's own cells 41.995 mW, four partitions 108.104 mW\*; 861 W and R beats per 1,000 cycles | `make checks` on R21 and T41 |
| power with one channel busy | none | block 51.298 mW\*: standard cells 47.416 mW (clock 28.060, sequential 13.129, combinational 6.230), macros 3.882 mW\*; top's own cells 20.700 mW, four partitions 30.601 mW\* | `make checks` on R21 and T41 |
| power at idle | none | block 15.521 mW\*: standard cells 15.520 mW (clock 13.550, sequential 1.900, combinational 0.069), macros 0.002 mW\*; top's own cells 10.643 mW, four partitions 4.879 mW\* | `make checks` on R21 and T41 |
| flops behind clock gates | >= 90% | 98.8% (25,083 of 25,390) | `make checks` on R21 and T41 |
| four-state reset | every control output known after reset | partition 20 of 20; top 43 of 43 | `make checks` on R21 and T41 |
| March C- on the final netlists | passes on all 16 macros, from AXI4-Lite | passed, solid and checkerboard: 13,840 cycles, 142,944 BIST accesses | `make checks` on R21 and T41 |
| SRAM enabled without an access | never | never, in the workload, one-channel, idle and MBIST runs | `make checks` on R21 and T41 |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | partition 0.066% (0.797 mV), top 0.349% (4.193 mV); sum 0.416% | sign-off of R21 and T41 (main); `check-ir-sum` |
| DRC and LVS | clean | clean at both levels | sign-off of R21 and T41 (main) |
| TopMetal2 wide space (kit's recommended TM2.bR, not judged by sign-off) | 5.0 um beside a line wider than 5.0 um over a run of more than 50 um | top: 0 places | `make check-tm2-wide-space` on T41 |
| antenna rules | none broken | sign-off's check clean at both levels; in the GDS, with the macros' metal and gates, clean at both levels | sign-off of R21 and T41 (main); `make check-antenna-gds` on R21 and T41 |
| partition utilization | 52% | 52.3% (cells and macros over the core, routed) | `check-floorplan-final` on R21 |
| partition die area (goal) | <= 1.72 mm2 | 1.624 mm2 | sign-off of R21 and T41 (main) |
| top die area and aspect (goals) | <= 10 mm2, 2.97 to 3.03 | 9.170 mm2 (5,244.96 x 1,748.32 um), 3.00 | sign-off of R21 and T41 (main) |
| partition cells | about 16,500 | 20,048 cells in synthesis (sign-off's `synth_cells`; the top 25,007) | sign-off of R21 and T41 (main) |
| sign-off power (signoff's workload, full-load window) | none | partition 27.236 mW, top 150.95 mW | sign-off of R21 and T41 (main) |
| mutants caught | >= 85% (control >= 70%) | partition 96.7% (95%), top 90.0% (90.0%) | sign-off of R21 and T41 (main) |

Figures marked \* include the 16 SRAM macros, whose power comes from their
Liberty views at the typical corner alone, and are estimates. The three
workloads and their windows are defined in the MCDP plan, section Power.

## Tools

The project needs the sign-off command `signoff`, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, and rumur
for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and
the flow reads the IHP platform files of OpenROAD-flow-scripts from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants` on both levels |
| `make chan-place`, `make top-place` | the flow of a level through placement, under `build/` |
| `make chan`, `make top` | the flow of a level to GDS, the top on the partition's views |
| `make chan-views` | the partition's abstract and its timing view at each corner |
| `make ci-place` | the partition through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |
| `make signoff` | both levels to GDS from an empty `build/`, the ECO rounds included, `signoff run --record` on each level, and `make checks checks-cases`; every step runs and the target fails at the end if one failed |
| `make check-view-derate`, `make check-view-derate-case` | the partition's view writer on a two-register block of `tests/cases/`: the view, timed at a top, must give the derated slack that the same block gives flat, and a view without the derates must fail |
| `make check-antenna-gds`, `make check-antenna-gds-case` | the kit's antenna deck on each level's GDS, SRAMs and partitions included, as a copy written at run time that counts a diode or driver only from the metal that joins it to the gate (`scripts/antenna_gds.py`); the case is a gate whose diode only Metal3 joins, which must fail, and the same gate with the diode joined by Via1, which must pass |
| `make check-tm2-wide-space`, `make check-tm2-wide-space-case` | the kit's recommended TopMetal2 rule TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50 um), which sign-off's deck run does not judge, on the top's GDS (`scripts/tm2_wide_space.py`); the cases are wide bars 2.0 um apart, which must fail, and bars 5.0 um apart, narrow bars and a short run, which must pass |
| `make checks`, `make checks-cases` | the project's own checks on the final databases, and each of them rejecting its bad input from `tests/cases/` |
| `make handoff` | the views for chip integration of both levels under `build/handoff/` (GDS, abstract, Liberty and SPEF at each corner, netlists, one SDC a mode and corner, a manifest), each read back, from the databases that `make signoff` built |
| `make model` | the Murphi models of the channel, outside CI |
| `make picture` | the routed top's floorplan (partitions, SRAM macros, the top's cells by density, pins by interface) as `build/mcdp_top/reports/6_final_floorplan.png`, from `scripts/floorplan_picture.py`; the README's picture is one such file |
| `make codes`, `make designs` | regenerate `rtl/mcdp_code_pkg.sv` with `doc/codes.rst`, and `designs/*.json` |

CI (`.ci/run`) checks that the generated files match their generators, runs
`make test`, the flat timing check's reset case (`make
check-flat-timing-reset-case`, which needs no build), the GDS antenna
check's case, the TopMetal2 wide-space check's cases and the view derate check with its bad case, takes the partition through placement, synthesizes the top, runs
`signoff run --early` on both levels and finishes with `make
check-floorplan`. The partition's timing views come from its routed database,
which CI does not build, so the top's early check in CI cannot trace paths
into the partitions and says so in a note. `make checks` runs the project's
own checks (flat timing, scan shift, four-state reset, power ratios, clock
gate share, SRAM enables, IR sum, pin order, March C- on the netlist,
antenna rules on the GDS, TopMetal2 wide space on the top's GDS) on the final databases, and `make checks-cases` shows each of them rejecting its bad
input from `tests/cases/`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, its reference model and the DDR-266 model |
| `murphi/` | protocol models of the channel's ordering and merge rules |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the open items (`pending`) |
| `designs/` | design descriptions for the sign-off command, written by `scripts/gen_designs.py` |
| `doc/` | the plan, the interface specification, integration notes, port budgets, the design review and the test plan |
| `runs/` | the run table, run records and layout pictures |
| `scripts/` | generators and the project's own checks |
| `tests/cases/` | bad inputs that the project's own checks must reject |

## Status

Done:

- the specification, its review table (the first review, S1 to S6, and C1 to
  C20 from a reading of the revised clock, reset and power sections), the
  Murphi models, the RTL of both levels and the testbench (12 runs, passing
  on both levels), coverage and mutants at both levels in CI;
- the partition routed at 52% and signed off on a clean build (run R11,
  SIGNOFF PASS, commit `f6f3492`), and earlier on one `build/` (run R10);
- the top's outline (5,244.96 x 1,748.32 um, corridor 435.64 um), its clock
  spine and root delay, the per-region core reset release, routability-driven
  placement with the corridor pull-back, and the top routed without a router
  or antenna violation (runs T13 to T19);
- the clock trees' balancing chains rebuilt of `sg13g2_buf_2` between
  `sg13g2_buf_16` ends, which brought idle power from 18.2% to 13.6% of full
  load and one channel busy from 42.6% to 39.7% (T16 on R11);
- the ECO's second round on its own extraction for the top (T17: from
  -0.379 ns to +0.200 ns in the flow, +0.272 ns in sign-off);
- the top's clock slew, 124 ps at typical in the release run (T13 read
  169 ps);
- `make signoff` and `make handoff` from a clean clone with `--release`
  (release 1.0, above), with every view of both levels read back; and again
  for release 1.1 (R16 and T25, commit `1f67b96`), with SIGNOFF PASS at
  both levels and `PASS handoff` at both;
- a flow that repeats a build exactly from any checkout and shell (tools
  in the flow's own environment, R14);
- the partition's setup on `u_dfi.u_return.head` to `u_merge.copy_checks`
  (a buffer beside each slow driver in the ECO) and its sign-off, SIGNOFF
  PASS with `--record` (R14);
- the top's reset wire timed and repaired in the flow, and its port
  registers held near the clock's mean (T21: -0.377 to +0.316 ns at the slow
  corner in the flow);
- the partition's views with the SDC's derates in their check arcs, and
  flat timing across the hierarchy passing on them (T24: +0.282 ns);
- one clean `make signoff` of commit `7156478` with SIGNOFF PASS at both
  levels and every own check passing (R15, T24, with `--record`);
- `make handoff` with one SDC a mode and corner, each resolved in a session
  of that corner as sign-off resolves it: on T24's build every one of the
  36 timing readbacks of both levels gave sign-off's slack to the
  picosecond, and the tolerance is now 0.005 ns (one SDC a mode had missed
  0.02 ns on 4 of the top's 18);

- full load at line rate in long phases, one channel busy, and sign-off's
  power and IR on the full-load window at both levels (R17, T26, T27), the
  top's timing closed on it by a last repair with the clock tree frozen
  (T27), and release 1.2's release run (R18 and T28: the partition signed
  off, the top not);
- the functional ECO of the register file's apply request as a stage on a
  released routed top, with its own sign-off level and checks (T29 on
  release 1.2's top), and the fix itself taken into the RTL since;
- the full-load goals met on sign-off's bench by the request port's change
  (R19);
- a core reset's assertion changing the DFI outputs and the AXI4 and
  AXI4-Lite readies and valids on clock edges alone, with the flat timing
  check failing any path through a clear or preset pin to them, and the
  settings' shadow copies beside the partitions: both levels built again
  and signed off with `--record` (R20 and T34);
- `axi_bvalid` known after reset in a four-state netlist simulation (the
  response table's gate open while the clear condition holds) and `irq`
  cleared on clock edges, the flat timing check failing a clear path to
  `irq` too: the top built again and both levels signed off with
  `--record` (R20 and T36);
- an antenna diode beside every input of an SRAM or a partition, every gate
  that one drives and every gate behind an input port, at both levels, and
  the GDS antenna check with the macros' metal and gates (R21 and T37);
- a gate area on each input of the partition's and the top's abstracts,
  from the partition's routing layer by layer: the top built again on R21
  and signed off with `--record` (T39);
- the north bus's VDD and VSS bars 5 um apart, as the kit's recommended
  rule TM2.bR asks of lines wider than 5 um, and an own check of that rule
  on the top's GDS (T40);
- no gate area in the partition's abstract for an input whose gates the
  partition joins, with their diodes, only above the pin's own layer: the
  top built again on R21, both levels signed off with `--record` and every
  own check passing, the GDS antenna check of the top included (T41);

Open (besides the `tool:` row of `signoff/pending`):

- the views' setup and hold arcs are scalars, taken at the ideal input slew
  of the view's session, so the top reads paths into a partition short by
  what a slow input edge adds inside (0.02 ns on the view derate check's
  block); flat timing times the real slew;
- the tree stage's `split_clock_fanout` finds load pins by name and misses
  names with escaped brackets; the ECO's split stands in for it at the top;
- the ECO repairs setup by sizing, with placement estimates for the nets it
  changes: the register file's read path runs along the corridor and reads
  up to 1.5 ns worse once extracted (T16, and T21's first ECO), so the top
  takes two ECO rounds (T24: -0.708 ns before them, +0.259 ns after). The
  second round's changes to the clock tree are timed by estimate too, and
  in T26 a balancing delay it took out left a 1.46 mm clock wire and
  -0.080 ns of hold. A last repair with the tree frozen closes the top
  (T27), but the rounds that change the tree still time their clock wires
  by estimate;
- the top's margins move between builds of one commit: T27, an incremental
  build of `d4b77db`'s flow, read clock slew 149.46 ps (limit 150) and
  `clk` port skew 0.483 ns (limit 0.5); release 1.2's clean build reads
  121.8 ps and 0.445 ns, with setup +0.094 ns against T27's +0.150 ns. The
  stage stamps leave the thread count out, so a stage made at another count
  is kept. One more term in a gate enable (T35 against T34) moved the
  register file's read path from meeting setup to -0.730 ns after both ECO
  rounds; T36, with that term and one more, closed with that path at
  +2.559 ns, so the term alone does not cost the margin, and the top's
  closure is fragile to where placement puts that read logic after small
  netlist changes. T37 (new partition views and edge diodes) read that
  path at +1.183 ns at global route and -0.704 ns once extracted, and its
  first ECO round closed it;
- the request port's and the formatter's pass limits are seen by
  `ordering` only when removed, not when raised, the tail bound of 16 reads
  only through the full-load figures, and no run holds `rready` or
  `bready` low (test plan, Not covered); the source comments of
  `mcdp_top_req.sv` and `mcdp_dfi.sv` describe `write_busy` and the
  formatter's intake more loosely than the RTL acts;
- design review F3: the request port's 16-read bound holds for any read
  while AR is idle (one long burst too), its eight-cycle wait lengthens a
  write's wait in read runs without a gain there, `read_more` keeps the
  long D path of `read_coming`, and its counters are not sized from the
  limits. A version that fixes the first two gave the same full load on a
  scratch bench and is not made, since it starts the top's closure again;
- C6 of the design review: every clock gate's test enable is `test_mode`,
  which stays high in scan capture, so no scan pattern can see a fault in a
  gate's enable logic. The fix (test enable from `scan_en`) is an RTL change
  to both levels and is not made.
- A `CTRL` write with `APPLY` on the exact `cfg_clk` edge where a pending
  apply loads is lost in releases 1.1 and 1.2 (interface specification,
  Registers, DRAM commands and MBIST). Main's RTL keeps it pending; until a
  release carries it, software waits for `CTRL[1]` to read 0.
- `make -n signoff` does not only print: its recipe is one shell block that
  calls `$(MAKE)`, so make runs the whole block, sign-off runs included.

Run records are in `runs/`, with the run table `runs/runs.rst`. The release
run of release 1.1 is `runs/r16_t25_release.rst`, that of release 1.0
`runs/r11_t19_release.rst`, and the runs between them are in
`runs/r14_t20_repeatable.rst` and `runs/r15_t24_clean_signoff.rst`. The
first whole run at full load in long phases is `runs/r17_t26_full_load.rst`,
the run that closed the top's timing on it `runs/r17_t27_timing_eco.rst`,
the release run of release 1.2 `runs/r18_t28_release.rst`, the
functional ECO on release 1.2's top `runs/t29_eco_function.rst`, the
request port's change `runs/r19_t32_request_port.rst`, main's build with
the reset edges and the settings beside the partitions
`runs/r20_t34_reset_edges.rst`, the top built again with `axi_bvalid`'s
gate open in reset and `irq` cleared on clock edges
`runs/r20_t36_reset_pins.rst`, and main's top, signed off after the north
bus's gap and the abstract's gate areas, `runs/t41_abstract_unjoined_pins.rst`
(with T39 and T40 in `runs/t39_abstract_gate_areas.rst` and
`runs/t40_tm2_bus_gap.rst`).
