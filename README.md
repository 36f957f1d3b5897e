# MCDP: four-channel ECC-converting DRAM controller datapath

The MCDP is the datapath of a four-channel DRAM controller for an automotive
SoC, in IHP SG13G2 at 133.3 MHz. It takes 128-bit AXI4 traffic whose data
carries SEC-DED checks with the address folded in, converts each 32-bit lane
straight into a Reed-Solomon code over GF(2^8) with two check bytes, and
stores it in four DDR-266 channels. Partial writes are merged without leaving
the code, and reads return the same way. The block is one top level,
`mcdp_top`, with four copies (`u_chan0` to `u_chan3`) of one hardened
partition, `mcdp_chan`, and 16 two-port SRAM macros.

![mcdp_top after placement, run T2](runs/images/t2_mcdp_top_place.png)

The design is **not signed off**. Both levels are placed with positive setup
slack at the slow corner, and the partition has been routed to GDS once (run
R1, on the RTL of `c3bff78`), where the sign-off command passed DRC, LVS,
routing, antennas, equivalence and crossings and failed setup by 0.81 ns.
The top is not routed yet, so most targets below are not measured.
`signoff/pending` lists every open item with its figure.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| setup, slow corner (1.08 V, 125 C), 5% OCV | >= 0 ns | partition -0.813 ns routed and extracted (53 endpoints); top +0.084 ns placed with ideal clocks | runs R1 and T2 |
| hold, slow and fast corners | >= 0 ns | partition -0.084 ns at the fast corner (35 endpoints on SRAM address pins); top not measured | run R1 |
| sustained write stream | >= 970 beats per 1,000 cycles | 979 | bench run `stream` at `ee1502a` |
| uncontended read latency | <= 12 cycles | 11 | bench run `workload` at `ee1502a` |
| idle standard-cell power | <= 15% of full load | not measured | |
| one channel busy | <= 40% of full load | not measured | |
| flops behind clock gates | >= 90% | 97.4% of the partition's flops in synthesis. The top's share is not counted yet. | synthesis at `29767fa` |
| SRAM enabled without an access | never | Each memory enable is the access itself in the RTL wrapper. Not checked on a netlist yet. | |
| static IR drop at 1.25 x full load | <= 2%, split 0.8% + 0.8% at full load | not measured | |
| partition utilization | 52% | 50.6% placed (cells and macros over the core) | run P2 |
| partition cells | about 16,500 | about 17,000 without buffers at synthesis, with `MERGE_ENTRIES` at 8 | run P2 |

## Tools

The project needs the sign-off command `signoff`, Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, KLayout, Python 3 and GNU make, and rumur
for `make model`. The IHP SG13G2 kit is read from `$PDK_ROOT/ihp-sg13g2`, and
the flow reads the IHP platform files of OpenROAD-flow-scripts from
`$FLOW_HOME/platforms/ihp-sg13g2`.

## Use

| command | what it does |
|---|---|
| `make test` | `signoff run --only lock,design,bench,mutants` on both levels |
| `make chan-place`, `make top-place` | the flow of a level through placement, under `build/` |
| `make chan`, `make top` | the flow of a level to GDS, the top on the partition's views |
| `make chan-views` | the partition's abstract and its timing view at each corner |
| `make ci-place` | the partition through placement, failing on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply |
| `make check-floorplan` | the placed partition against the floorplan and scan targets |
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

Done: the specification and its review table, the Murphi models, the RTL of
both levels, the testbench (all 11 runs pass on both levels), the mutant
check at both levels (partition 28 of 30 and 19 of 20, top 26 of 30 and 17 of
20 at `ee1502a`), coverage at both levels, placement of both levels, and one
routed partition (run R1) with a whole sign-off run.

Open: the partition's setup, hold and electrical misses of run R1; a routed
partition on the current RTL; the top's clock trees, routing and GDS; the
whole sign-off run of the top; the project's own checks on final netlists;
the power and IR figures; and RTL freeze, which is not declared.
