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
  (52% +- 3% allowed; floorplan check, 0 misses).
- Flow: the pod's ports are placed by the IO placer on its own pin plan; the port-shape
  step (`flow/pod/port_shapes.tcl`) and the ECO step `pins`, which put the travel pass's
  pod ports back where that pass's top routes end, stay in the tree outside the build
  and ran at commit 16ee985. The routed-database ECO has three rounds for the pod and four for the top.

### The layout of main: the outline pass

Both levels were laid out on main's RTL, outline and flow, from synthesis to GDS with
three ECO rounds each, and run through the command's full runs, the hand-off and
the project's own checks (`runs/outline_pass.rst`; flow of commit 64a33b2, whose only
change to the flow of commit 90a05bc is the names of the top's delayed `clk_cfg` leaves).
**The design is not signed off**: neither level has a PASS.

- The 5.1 ns insertion cap is met: the latest sink of the block is reached 4.711 ns
  after the `clk_bit` port (late arrival, slow corner; 5.295 ns on the travel pass).
  Within each pod `clk_bit` sinks spread over 0.565 ns and `clk_core` sinks over
  0.678 ns (0.8 allowed); across both domains of pod 2, 0.815 ns.
- The pod's global route has no overflow, and both levels route with 0 violations.
- Pod: setup -0.301 ns at the slow corner on 21 of 28,067 endpoints (-2.110 ns on 275 in
  the travel pass), one SRAM output at 64.32 fF against its 64 fF limit, and size
  (82,719 cells against 51,000) miss; hold passes at every corner.
  Its clocks pass (port skew 0.350 ns, 0.5 allowed; 0.713 ns on the travel pass), and
  LVS 12 of 12 and IR drop (0.071%). The pod's full run was ended by the machine's
  out-of-memory killer after 16 of its checks, beside the top's DRC; the rest were run
  with `--only`, and its DRC, gate-level runs, mutants and record were not measured on
  this layout.
- Top: its full run (three ECO rounds, on the pod's views of its tree stage) read setup
  -0.071 ns, hold -0.012 ns and 66 pins over the slew limit on the pods' output nets;
  a fourth ECO round on the pod's final views (`decode_engine_ECO_FOURTH_STEPS`) cleared
  the slew and hold misses (`--only slack,electrical,clocks,antenna` after it: electrical
  and clocks pass), and setup -0.079 ns at `s_rec0_tvalid` into pod 0, through two hold
  delay gates on the port's path, remains. The full run was not repeated after it.
- Own checks: flat setup -0.980 ns (an input port into pod 0's ingest), port timing,
  and the clock report's skew across the block fail; 312 drivers are partly annotated.

![Routed pod](runs/pod_routed.png)

The routed pod of the outline pass (Metal2 to TopMetal1): the ingest SRAMs and the
context SRAM in the west column, the packet buffer at the north-west corner, bit
recovery and the frame decoder to the east. The block is in `runs/engine_routed.png`,
where the pods' areas are blank: KLayout reads their abstract as an empty cell
(`make pictures`).

## Targets

Each row names the run or commit that its figure comes from. Layout figures are of the
outline pass (`runs/outline_pass.rst`: RTL of commit 006fbd4, flow of commit 64a33b2),
from the command's full runs on the final databases (slow corner 1.08 V 125 C, fast
1.32 V -40 C, extracted parasitics) unless the row says otherwise; the travel pass
(commit 16ee985) is the layout before it.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% over both phases of `workload` | pod `signoff run --only lock,design,bench,mutants,coverage`, CI of commit 90a05bc |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, same run |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11 on commit 006fbd4, 57.4 s in `make bench` on a machine loaded by layout runs (37.14 s for commit ec2e86d, also loaded); not timed on an idle machine | `make bench` |
| coverage, lines and branches | 90% | 99.2% and 98.5% (pod), 99.4% and 98.7% (top) | function runs, CI of commit 90a05bc |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 16 of 20 | top function run, CI of commit 90a05bc |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | pod function run, same CI |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 82,719 in the final netlist, 82,725 in synthesis (82,440 in the travel pass, 70,934 in the fifth); listed as `decode_pod:size` | pod full `signoff run -j 6`, outline pass |
| pod utilization | 52% +- 3% as the floorplan starts | 52.2% (57.2% on the travel pass's outline) | floorplan check, CI of commit 90a05bc; the outline pass's floorplan log gives 52% |
| pod setup, slow | >= 0 | -0.301 ns on 21 of 28,067 endpoints (a `clk_core` settings register into `u_timing`'s `related_q` through two hold delay gates and a weak gate on a long wire); -2.110 ns in the travel pass, -0.148 ns in the fifth; listed as `decode_pod:slack` | pod full run, outline pass |
| pod hold | >= 0 | passes at every corner and mode | same run |
| pod slew and capacitance, antenna | sign-off limits | one SRAM output (`u_ingest.u_sram_low.u_macro/B_DOUT[0]`) at 64.32 fF against 64, both modes, slow; listed as `decode_pod:electrical`; slew and antenna pass | same run |
| pod clocks, LVS, IR drop, DRC | sign-off limits, clean, 2% | clocks pass (port skew 0.350 ns against 0.5, clock pin slew 122.7 ps), LVS 12 of 12, IR drop 0.071% (0.86 mV), macros 15 of 15, power 77.7 mW; DRC, gate-level runs, mutants and record not measured on this layout: the pod's full run was ended by the machine's out-of-memory killer after its first 16 checks, beside the top's DRC | pod full run (first 16 checks) and `signoff run --only rtl,clocks,constrained,exceptions,sdc,routing,macros,power,ir,lvs`, outline pass |
| top setup, hold | >= 0 | after the fourth ECO round: setup -0.079 ns at the slow corner (`s_rec0_tvalid` into pod 0 through two hold delay gates, 2 endpoints), hold passes; the full run before it read -0.071 ns and hold -0.012 ns; listed as `decode_engine:slack` | top `signoff run --only slack,electrical,clocks,antenna` after the fourth round, outline pass |
| top slew and capacitance | sign-off limits | pass after the fourth ECO round; the full run before it found 66 pins over the slew limit on the pods' output nets (3.116 ns against 2.507) | same run |
| top clocks, IR drop, DRC, LVS | sign-off limits, 1%, clean | clocks 16 of 16 (`clk_cfg` port skew within its limit), IR drop 2 of 2, power 3 of 3, macros 11 of 11, routing 6 of 6; LVS 11 of 12, the pod's item erring since the pod's own run had not shown it clean (listed as `decode_engine:lvs`); mutants pass; DRC passed 2 of its 3 decks, the third's KLayout session ended by the out-of-memory killer (not listed: a miss of the machine, to be run again); the run ended SIGNOFF FAIL with 24 checks passed, levels and record open | same run |
| insertion, `clk_bit` port to the latest sink | 5.1 ns | 4.711 ns (late arrival, slow; midpoint 4.482 ns); 5.295 ns in the travel pass | `make views` (clock report), outline pass |
| skew within a pod's domains | 0.8 ns | `clk_bit` 0.565 ns, `clk_core` 0.678 ns, both domains of pod 2 0.815 ns; the block's `clk_bit` 4.157 ns and `clk_core` 1.129 ns across the top's own sinks; top `clk_cfg` 0.715 ns; trunk mismatch at the pod pins 0.134 ns at most | same |
| flat timing | >= 0 | func slow setup -0.980 ns (`s_rec0_tvalid` into pod 0's ingest; -0.042 ns inside pod 1), hold -0.260 ns slow and -0.335 ns fast (`core_phase`), shift hold -0.136 and -0.203 ns; travel pass: -1.720 ns setup | `make flat-timing`, outline pass |
| port timing, outside clocks at 5.1 ns | >= 0 | input setup -1.873 ns slow (`s_rec0_tvalid`) and -0.539 ns fast (`m_res_tready`); output hold -1.451 and -3.561 ns (`core_phase`) | `make port-timing`, outline pass |
| top outline | 2.5:1 | 2.501:1 (7025.28 x 2808.54 um) | flow notes |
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
  shallow-tree pass (twice), the balance pass, the fifth pass, the travel pass and the
  outline pass, with 0 of 22 items in the last seven of the earlier runs and in the
  outline pass's; every run failed from two or three of the three random starts on a
  frame out of pod 3 straight after the power-on reset ("unexpected header on channel
  28" at core cycle 18 or 19). The pod's own gate-level runs, with its netlists, stand
  in for it (`runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases` or written by its `*-fails` target, except the
open-path check, whose bad case was the top's first-round ECO database (a build result,
not kept; `runs/eco_signoff.rst`). The table gives the runs on the outline pass's final
databases unless a row says otherwise.

| check | command | state |
|---|---|---|
| floorplan and scan targets of the placed level | `make LEVEL-ci` (in CI for the pod, in `make signoff` for the top) | the pod passes (0 misses, 52.2% as the floorplan starts, CI of commit 90a05bc); the top passed (0 misses) when placed on main's outline at commit 006fbd4, and was not checked again in this pass |
| hand-off SDC loads alone and times as written | `make views`, `make views-check-fails` | every written SDC loads alone and times as written (6 of 6 at each level); the target then fails on the clock report's partial annotation (312 drivers with parasitics on part of their net), listed |
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists (pod 4 chains, top 20) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists of the outline pass (and in CI of commit 90a05bc) |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.980 ns (`s_rec0_tvalid` into pod 0's ingest), hold -0.260 ns slow and -0.335 ns fast (`core_phase`), shift hold -0.136 and -0.203 ns; 312 drivers partly annotated; listed |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` (in `make views`) | insertion passes (4.711 ns); fails on skew across both domains of pod 2 (0.815 ns) and across the block's top-level sinks; trunk mismatch passes; listed |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: input setup -1.873 ns slow at `s_rec0_tvalid`, output hold -3.561 ns fast at `core_phase`; listed |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases (none of 105,737 routed nets in the pod, none of 25,064 in the top) |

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
| `make LEVEL-eco`, `make LEVEL-eco-second`, `make LEVEL-eco-third` | the routed-database ECO's rounds from the router's database (three for the pod and four for the top, as the Makefile names their steps), or one round alone from the round before's result; `make LEVEL-eco-fourth` runs the top's fourth alone (the travel pass's pod ran a fourth with the port step `pins` at commit 16ee985) |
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
