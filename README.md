# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top routed, run T17: four partitions in a row and the top's logic in the corridor below them](runs/images/t17_mcdp_top_final.png)

Release 1.0 is commit `f2d5c12`, and the design is **not signed off**. One
`make signoff SIGNOFF_FLAGS=--release` from a clean clone of that commit
gave SIGNOFF FAIL at both levels:

- `mcdp_chan` (run R12): slack, setup -0.242 ns on 8 of 9,154 endpoints
  (`u_dfi.u_return.head` to `u_merge.copy_checks`), and the record, whose
  setup figure came from run R11 (+0.390 ns, SIGNOFF PASS, commit
  `f6f3492`). Between the two commits the partition's ECO and final stages
  were rewritten for the top's second round, and rerun on R11's routed
  database they gave R11's netlist and views again, so the difference
  comes from the stages before them: the flow does not repeat a build
  exactly.
- `mcdp_top` (run T19): slack, hold -0.054 ns at the fast corner on the wire
  from `rst_n` to its synchronizer; clocks, port skew 0.512 ns against 0.5
  ns on one of 716 port registers; levels, since the partition failed; and
  the record (cell area, wire length, setup and power against run T17).
  DRC, LVS, gate-level simulation, mutants, electrical, IR drop and the
  goals passed.

Of the project's own checks on the release run, flat timing fails at
-0.242 ns (the partition's path), and every other one passed, the power
ratios among them (idle 13.2%, one channel busy 39.3% of full load).
`signoff/pending` lists every open item with its figure, and the Status section below says what is
closed. The release run's `make handoff` built the 26 views of both levels
and read each back, with every slack from the views within 0.02 ns of
sign-off's (the top's setup +0.062 ns, hold -0.057 ns against -0.054 ns).

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | partition -0.242 ns (R12, 8 endpoints; R11 +0.390 ns); top +0.062 ns (T19) | release sign-off runs of R12 and T19 (`f2d5c12`), R11 (`f6f3492`) |
| hold, slow and fast corners | >= 0 ns | partition +0.042 ns (fast); top -0.054 ns (fast, `rst_n` to its synchronizer) | release sign-off runs of R12 and T19 (`f2d5c12`) |
| flat timing across the hierarchy | >= 0 ns | -0.242 ns setup slow (the partition's path), hold +0.054 ns slow and +0.023 ns fast | `make checks` in the release run, T19 on R12 (`f2d5c12`) |
| clock skew at port registers | <= 0.5 ns | partition 0.352 ns (slow); top 0.512 ns on `clk` (1 of 716 registers) and 0.366 ns on `cfg_clk` | release sign-off runs of R12 and T19 (`f2d5c12`) |
| clock slew at typical | <= 150 ps | partition 96 ps; top 124 ps | release sign-off runs of R12 and T19 (`f2d5c12`) |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream`, release sign-off run of R12 (`f2d5c12`) |
| sustained read stream | >= 970 beats per 1,000 cycles | 984 | bench run `read_stream`, release sign-off run of R12 (`f2d5c12`) |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload`, release sign-off run of R12 (`f2d5c12`) |
| idle standard-cell power | <= 15% of full load | 13.2% (14.5 of 109.7 mW, 12.6 mW of it clock) | `make checks` in the release run, T19 on R12 (`f2d5c12`) |
| one channel busy | <= 40% of full load | 39.3% (43.1 mW) | `make checks` in the release run, T19 on R12 (`f2d5c12`) |
| flops behind clock gates | >= 90% | 98.8% (partitions 99.2%, top 98.0%) | `make checks` on T16 (`f6f3492`) |
| SRAM enabled without an access | never | never, in the workload, one-channel, idle and MBIST runs | `make checks` on T16 (`f6f3492`) |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | partition 0.063% (0.76 mV), top 0.683% (8.2 mV), on VDD | release sign-off runs of R12 and T19 (`f2d5c12`) |
| partition utilization | 52% | 52.0% (cells and macros over the core, routed) | `check-floorplan-final` in the release run, R12 (`f2d5c12`) |
| partition die area (goal) | <= 1.72 mm2 | 1.624 mm2 | release sign-off run of R12 (`f2d5c12`) |
| top die area and aspect (goals) | <= 10 mm2, 2.97 to 3.03 | 9.170 mm2 (5,244.96 x 1,748.32 um), 3.00 | release sign-off run of T19 (`f2d5c12`) |
| partition cells | about 16,500 | 17,882 logic cells and 4,352 flops in synthesis (run R10), 25,423 placed with scan, tree and repair | runs R11 and R12 |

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
| `make signoff` | both levels to GDS from an empty `build/`, the ECO included, `signoff run --record` on each level, then `make checks checks-cases`; every step runs and the target fails at the end if one failed |
| `make checks`, `make checks-cases` | the project's own checks on the final databases, and each of them rejecting its bad input from `tests/cases/` |
| `make handoff` | the views for chip integration of both levels under `build/handoff/` (GDS, abstract, Liberty and SPEF at each corner, netlists, one SDC a mode, a manifest), each read back, from the databases that `make signoff` built |
| `make model` | the Murphi models of the channel, outside CI |
| `make codes`, `make designs` | regenerate `rtl/mcdp_code_pkg.sv` with `doc/codes.rst`, and `designs/*.json` |

CI (`.ci/run`) checks that the generated files match their generators, runs
`make test`, takes the partition through placement, synthesizes the top, runs
`signoff run --early` on both levels and finishes with `make
check-floorplan`. The partition's timing views come from its routed database,
which CI does not build, so the top's early check in CI cannot trace paths
into the partitions and says so in a note. `make checks` runs the project's
own checks (flat timing, scan shift, four-state reset, power ratios, clock
gate share, SRAM enables, IR sum, pin order, March C- on the netlist) on the
final databases, and `make checks-cases` shows each of them rejecting its bad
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
  (release 1.0, above), with every view of both levels read back.

Open, each in `signoff/pending` with its figure or below with its reason:

- the flow does not repeat a level exactly at a fixed thread count: R11 and
  R12 came from the same partition flow and differ from detailed routing on
  (setup +0.390 ns against -0.242 ns), so the committed record cannot stand
  for a rebuild until the cause is found;
- the partition's setup in R12 (`u_dfi.u_return.head` to
  `u_merge.copy_checks`), which a second ECO round did not move (R13);
- the top's hold on `rst_n` to its synchronizer, which the flow's
  constraints leave to sign-off with a false path, and its port skew at one
  register (0.512 ns, T19). T17 also showed a tree root buffer of a cloned
  clock gate driving 32 loads against Liberty's 8, and a port register
  behind an ECO clock-split copy in series; a split with parallel copies
  stopped the ECO (T18) and was not kept;
- flat timing across the hierarchy, at the partition's own path;
- C6 of the design review: every clock gate's test enable is `test_mode`,
  which stays high in scan capture, so no scan pattern can see a fault in a
  gate's enable logic. The fix (test enable from `scan_en`) is an RTL change
  to both levels and is not made.
- A `CTRL` write with `APPLY` on the exact `cfg_clk` edge where a pending
  apply loads is lost (interface specification, Where requests meet). Until
  the register file is changed, software waits for `CTRL[1]` to read 0.

Run records are in `runs/`; the release run is `runs/r11_t19_release.rst`.
