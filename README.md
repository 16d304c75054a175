# Dolly-PDE decode engine

A 32-channel serial-bus protocol decode engine for the acquisition ASIC of a logic
analyzer, on IHP SG13G2. It takes four streams of 64-bit edge records from the capture
front end, recovers bits on every channel, frames UART, SPI, I2C and CAN 2.0 traffic
(with the CAN CRC-15 checked), matches frames against ten programmable predicates that
drive four trigger lines, and sends every frame to the host on one AXI4-Stream. It is
built as four identical hardened pods (`decode_pod`, 8 channels, four SRAMs each) and a
top level (`decode_engine`) with the shared logic and two more SRAMs, 18 in all.
`clk_bit` runs at 200 MHz; `clk_core` (100 MHz) and `clk_cfg` (50 MHz) are divided from
it inside the block.

**The design is not signed off.** The RTL was frozen at commit c4b66cf
(`runs/rtl_freeze.rst`); since then RTL changes with a reason from the reports went in,
each pass laid out at both levels and run through `signoff` (`runs/README.rst`).

### What main holds

- RTL: the function of commit 4e4e341 (settings travel with the restart flag;
  `runs/travel_pass.rst`), with the chunk server's marker-time output register split
  in two halves of four lanes each, ORed after the register (commit 006fbd4). Unit
  tests 9 of 9 and `make bench` 11 of 11 pass on it; the function runs of CI for commit
  90a05bc give record rate 100%, latency 27 cycles, coverage 99.2%/98.5% (pod) and
  99.4%/98.7% (top), mutants 27 of 30 (pod) and 26 of 30 (top).
- Outline: the pod 1732.32 x 2305.80 um (core 1713.12 x 2290.68 um), the top
  7025.28 x 2808.54 um (2.501:1). The pod's floorplan starts at 52.2% utilization
  (52% +- 3% allowed), and the floorplan check of the placed pod in CI of commit 90a05bc
  has 0 misses.
- Flow: the pod's ports are placed by the IO placer on its own pin plan; the port-shape
  step (`flow/pod/port_shapes.tcl`) and the ECO step `pins`, which put the travel pass's
  pod ports back where that pass's top routes end, stay in the tree outside the build
  and ran at commit 16ee985. The routed-database ECO has three rounds at each level.

Main's RTL and outline have not finished a layout yet: the figures below, where a row
does not say otherwise, are those of the **last finished layout, the travel pass
(commit 16ee985)**, whose RTL is that of commit 4e4e341 without the split register,
on the old outline (pod 1652.64 x 2199.96 um, top 6706.56 x 2683.80 um), with the
pod's ports at the top's shapes.

### The last finished layout (travel pass, commit 16ee985)

The pod was laid out again from synthesis and taken through three ECO rounds, and a
fourth put 143 of its ports back where the top's routes end. On the final pod the
command reads setup -2.110 ns at the slow corner on 275 endpoints (the intake's limit
registers and clock gate, the chunk server's marker-time OR and the rest of bit
recovery's long wires), passes hold at every corner, and misses the `clk_core` port skew
at four ingest registers (0.713 ns, 0.5 allowed) and the capacitance limit at one scan
output gate that the port move left at 314.6 fF. Before the ECO the marker-time OR
drove detoured wires of up to 475 fF through the congestion beside the chunk server
(-12.25 ns), which main's outline and split register address.

The pod's full sign-off run on its final database ends SIGNOFF OPEN: 24 checks pass (DRC,
LVS, IR drop, gate-level runs, bench, coverage and mutants among them), and size, slack,
clocks, electrical and record are open and listed. The top's full run on the final pair
ends SIGNOFF FAIL with 28 checks passed (DRC 3 of 3, LVS 11 of 11, IR drop 0.10%,
macros, slack +0.148 ns, clocks, electrical, bench, coverage and mutants 26 of 30);
gatesim (a `tool:` row) and levels (which waits for the pod's PASS) are open, and record
failed on figures that moved from the fifth pass's record. The project's own checks on
the final databases fail flat timing (-1.720 ns), the clock report (insertion 5.295 ns
against the 5.1 ns cap, skew 1.322 ns within a pod's `clk_bit` sinks) and port timing,
and pass the rest.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the travel pass: the ingest SRAMs and the
context SRAM in the west column, the packet buffer at the north-west corner, bit recovery
and the frame decoder to the east. The block is in `runs/engine_routed.png`, where the
pods' areas are blank: KLayout reads their abstract as an empty cell (`make pictures`).
Both are drawn from the travel pass's final databases.

## Targets

Each row names the commit that its figure comes from. Rows on main's RTL and outline
(commits 006fbd4 and 90a05bc) come first; layout figures are of the last finished
layout, the travel pass (commit 16ee985: the RTL of commit 4e4e341 with the bench of
commit 6d2869b, the old outline, the pod's ports at the top's shapes; `runs/travel_pass.rst`),
from the command's runs on the final databases (slow corner 1.08 V 125 C, fast 1.32 V
-40 C, extracted parasitics). Earlier passes' figures name their pass.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% over both phases of `workload` | pod `signoff run --only lock,design,bench,mutants,coverage`, CI of commit 90a05bc |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, same run |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11 on commit 006fbd4, 57.4 s in `make bench` on a machine loaded by layout runs (37.14 s for commit ec2e86d, also loaded); not timed on an idle machine | `make bench` |
| coverage, lines and branches | 90% | 99.2% and 98.5% (pod), 99.4% and 98.7% (top) | function runs, CI of commit 90a05bc |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | top function run, CI of commit 90a05bc |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | pod function run, same CI |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | main: 82,725 in synthesis (commit 006fbd4, ABC's buffers removed). Travel pass: 82,440 in the final netlist, 82,463 in synthesis (70,934 in the fifth pass); listed as `decode_pod:size` | pod synthesis, main; pod full `signoff run -j 6`, travel pass |
| pod utilization | 52% +- 3% as the floorplan starts | main: 52.2%, 0 misses. Travel pass (old outline): 57.2% | floorplan check, CI of commit 90a05bc |
| pod setup, slow | >= 0 | travel pass: -2.110 ns (275 of 27,828 endpoints; the intake's limit clock gate and `limit_q`, the chunk server's marker-time OR at -1.39 ns); -0.148 ns in the fifth pass | pod full run, travel pass: SIGNOFF OPEN, 24 checks passed, size, slack, clocks, electrical and record open and listed |
| pod hold | >= 0 | travel pass: pass, +0.022 ns at the worst corner and mode | same run |
| pod slew and capacitance, antenna | sign-off limits | travel pass: one pin over the capacitance limit in shift mode at the slow corner (`scan_out_gate_2/X`, 314.6 fF against 300, left by the port move), listed as `decode_pod:electrical`; slew and antenna pass | same run |
| pod clocks | sign-off limits | travel pass: 10 of 13; `clk_core` port skew 0.713 ns slow (0.5 allowed) at four ingest port registers (`u_ingest.rec_valid`); listed as `decode_pod:clocks` | same run |
| pod static IR drop, DRC, LVS | 2%, clean | travel pass: 0.08% (1.0 mV), DRC 3 of 3 and LVS 12 of 12 on the main decks; gate-level runs 22 of 22, bench 15 of 15, coverage and mutants pass | same run |
| top setup, hold, clocks, slew | sign-off limits | travel pass: pass; setup +0.148 ns, hold +0.020 ns (shift, fast), `clk_cfg` port skew 0.494 ns (0.6 allowed), clock pin slew 116.3 ps, electrical and antenna clean | top `signoff run --only slack,clocks,electrical,antenna` on the final database, travel pass |
| top IR drop, DRC, LVS | 1%, clean | travel pass: 0.10% (1.2 mV), DRC 3 of 3 and LVS 11 of 11 on the main decks, macros 11 of 11; the run ended SIGNOFF FAIL with 28 checks passed, gatesim (`tool:`) and levels open, record failed (listed) | top full `signoff run -j 4` on the final database, travel pass |
| top floorplan (outline, pin sides, halos, layers) | the plan | main: 0 misses on the new outline | `make decode_engine-check` on the top placed from main's pod views |
| insertion, skew, flat timing, port timing | 5.1 ns; 0.8 ns; >= 0 | travel pass: insertion 5.295 ns, skew 1.322 ns within a pod's `clk_bit` sinks and 0.984 ns within its `clk_core` sinks, trunk mismatch 0.065 ns (0.15 allowed), flat setup -1.720 ns, port input setup -1.475 ns; listed | own checks on the final databases, travel pass |
| top outline | 2.5:1 | main: 2.501:1 (7025.28 x 2808.54 um). Travel pass: 2.499:1 (6706.56 x 2683.80 um) | flow notes |
| CI time | 20 minutes | 1,250 s for commit 90a05bc, passed (1,715 s in a clean clone beside the pod's ECO); not timed on an idle machine | `.ci/run` in a clean clone, empty HOME |

## Sign-off

The project's sign-off is the installed `signoff` command, configured in
`signoff/decode_pod.toml` and `signoff/decode_engine.toml` with the locked limits beside
them. Only SIGNOFF PASS at both levels signs the design off. What is not met yet stands
in `signoff/pending`, under `LEVEL:check` for the command's checks and under plain keys
for the project's own checks.

Two settings and one open item concern the command itself:

- Both configurations leave out the kit's extra rule decks (`decks.extra_rules = false`),
  as a release does over 10,000 cells. Two of them ran flat on one thread for over
  2 h 10 min on the pod without ending. Every verdict notes it.
- `decode_engine:gatesim` is a `tool:` row. At the top, the command simulates the
  hardened pods as their RTL, which gets none of the time-zero evaluation that its
  netlist flops get, so flops behind clock gates that stay shut in reset keep their
  random start values. It was tried again with signoff 1.6d on the fourth pass, the ECO
  pass, the tree and hold pass, the sizing pass, the unchain pass (twice), the
  shallow-tree pass (twice), the balance pass, the fifth pass and this pass, with 0 of
  22 items in the last six of the earlier runs and in this pass's; every run failed from two or
  three of the three random starts on a frame out of pod 3 straight after the power-on
  reset. The pod's own gate-level runs, with its netlists, stand in for it and pass 22 of
  22 items in this pass's pod run (`runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases` or written by its `*-fails` target, except the
open-path check, whose bad case was the top's first-round ECO database (a build result,
not kept; `runs/eco_signoff.rst`). The table gives the runs on the travel pass's final
databases (commit 16ee985), with the pod's ports at the top's shapes, unless a row says
otherwise.

| check | command | state |
|---|---|---|
| floorplan and scan targets of the placed level | `make LEVEL-ci` (in CI for the pod, in `make signoff` for the top) | main: the pod passes (0 misses, 52.2% as the floorplan starts, CI of commit 90a05bc); the top passes (0 misses) |
| hand-off SDC loads alone and times as written | `make views`, `make views-check-fails` | travel pass: every written SDC loads alone and times as written (12 of 12); the target then fails on the clock report's partial annotation (377 drivers with parasitics on part of their net) |
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | travel pass: passes on both routed netlists (pod 4 chains, top 20) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists (CI of commit 90a05bc, main's RTL; travel pass) |
| flat timing across the hierarchy | `make flat-timing` | travel pass: fails, func slow setup -1.720 ns (the pods' intake), hold -0.208 ns slow (`m_res_tdata[26]`) and -0.370 ns fast (`core_phase`); 377 drivers partly annotated |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | travel pass: fails on insertion (5.295 ns) and skew (1.322 ns within a pod's `clk_bit` sinks, 0.984 ns `clk_core`); trunk mismatch passes (0.065 ns) |
| port timing with the outside at 5.1 ns | `make port-timing` | travel pass: fails, input setup -1.475 ns slow at `s_rec0_tvalid`, output hold -3.474 ns fast at `m_res_tdata[26]` |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | travel pass: passes on both final databases |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: the model tests, the floorplan check's bad cases, the runners' stand-in testbenches and the content-dates self-test, then side by side the unit tests, `signoff run --only lock,design,bench,mutants,coverage` at both levels (the top with `-j` set by `FLOW_CORES`, the pod with `-j 4`) and the pod's flow through global placement (without the placer's timing- and routability-driven modes, which the level checks and the early run do not judge) with its level checks, then `signoff run --early` on both levels and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make LEVEL-eco`, `make LEVEL-eco-second`, `make LEVEL-eco-third` | the routed-database ECO's rounds from the router's database (three at each level, as the Makefile names their steps), or one round alone from the round before's result; `make LEVEL-eco-fourth` serves a level that names a fourth round, which neither does now (the travel pass's pod ran a fourth with the port step `pins` at commit 16ee985) |
| `make own-checks` | the project's own checks on the final databases (table above) |
| `make pictures` | the layout pictures in `runs/` from the final DEFs |
| `make decode_pod-cts-probe` | the pod's clock tree alone on its placed database at other distances between buffers (estimates, `runs/unchain_pass.rst`) |
| `make views` | the hand-off of both levels under `build/handoff/` from the final databases: GDS, netlist, LEF, extracted wires per corner, and for each mode and corner the sign-off SDC written out resolved with a timing view written from it in a session of its own, then the clock report; every written SDC is loaded alone in `sta` on the handed-over files and must time as where it was written (`make views-check-fails` runs its bad copies) |
| `make signoff` | every level to GDS, with the top's level checks and floorplan check (`make decode_engine-ci`) once it is placed, the hand-off, then the full sign-off runs and the project's own checks (hours; outside CI) |

Every `make` first gives each tracked file whose content is unchanged the date that it
had when it was recorded (`scripts/content_dates.py`, manifest `build/content_dates.json`),
so that a checkout or a build folder brought back leaves the stages alone and a stage
is redone when its inputs' content changes, not their dates.

`.ci/run` calls `make test`. It passed for commit 90a05bc in 1,250 s, and in a clean
clone of the same commit with an empty HOME in 1,715 s beside the pod's ECO rounds; both
are over the 20 minutes aimed at. The top's and the pod's mutant draws set the length,
with the pod's flow through global placement beside them. A run on an idle machine has
not been timed since the pod's draw came into CI.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
