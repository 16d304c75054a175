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
(`runs/rtl_freeze.rst`); since then RTL changes with a reason from the reports went in
(registered clock-gate enables, a two-cycle intake step and the lane's partial-sum
register, `runs/rtl_third_pass.rst`). The fourth pass (`runs/fourth_pass.rst`) took that
RTL to GDS at both levels, the ECO pass (`runs/eco_signoff.rst`) ran the routed-database
ECO (`flow/eco_route.tcl`) on both, and the tree and hold pass
(`runs/tree_hold_pass.rst`) laid the top out again from its placement and took the ECO's
hold from sessions with the fast corner alone. The sizing pass (`runs/sizing_pass.rst`)
added setup sizing to the ECO (`flow/eco_size.tcl`): the top's ECO ran again from its
router's database, with a clock delay ahead of the `clk_cfg` divider flop, and the pod's
ECO got a third round. The unchain pass (`runs/unchain_pass.rst`) added a step that takes
the resizer's buffer chains out of failing paths to the pod's third round, and ran the
top's second and third rounds again with a smaller clock delay cell ahead of the
`clk_cfg` divider flop. Both levels went through fill, GDS and `signoff`. The pod's next
layout, with a shallower clock tree (300 um between tree buffers, a strong buffer at each
clock pin), has started from its placed database (`build/pod_tree`): its tree step
brought the registers' estimated clock arrival about 0.7 ns earlier, and it routed
without a violation; its ECO is the next pass's.

The top now passes every check that the command runs on it but the `tool:` row of its
gate-level simulation, and its levels check, which waits for the pod: setup +0.045 ns,
hold +0.037 ns, slew and capacitance, every clock check, DRC and LVS (two runs, the rule
decks apart: PARTIAL, with gatesim and levels open).
The pod passes hold at every corner and mode, slew and capacitance, its clocks, antenna,
DRC and LVS (SIGNOFF OPEN); it misses `clk_bit` setup by 1.00 ns (634 endpoints; the
lane's carry into its `done` register, the ingest's ready and the chunk builders), and
is a third over its cell limit. The project's own checks of the clock tree, flat timing
and port timing still fail. The table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the unchain pass: the ingest SRAMs and the context
SRAM in the west column, the packet buffer at the north-west corner, bit recovery and the
frame decoder to the east. The block is in `runs/engine_routed.png`, where the pods' areas
are blank: KLayout reads their abstract as an empty cell (`make pictures`).

## Targets

Figures are from `signoff run` on the routed databases of the unchain pass (slow corner
1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says otherwise:
the RTL of the third pass (commit 2d90ddd with the AXI4-Lite read change reverted), the
pod laid out with the flow of commit 6968103, its ECO's first two rounds with that of
commit 95672e8 and its third with that of commit c068ea7, the top laid out again from
its placement with the flow of commit 95672e8 and its ECO run with those of commits
93499e4 (first round), 7691b62 (second) and 2ae600d (third), and the bench of commit
58a3df8. `runs/unchain_pass.rst` gives the details (`runs/unchain_signoff.txt` the runs'
verdicts), `runs/sizing_pass.rst` the pass before.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, unchain-pass sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, unchain-pass sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11; 46.9 s in the pod's run and 47.8 s in the top's, side by side (36.4 s in the fourth pass) | unchain-pass sign-off at both levels; `runs/bench_time.rst` |
| coverage, lines and branches | 90% | 99.7% and 99.0% | top sign-off, unchain pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | top sign-off, unchain pass |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | pod sign-off, unchain pass |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 68,858 | pod sign-off, unchain pass |
| pod setup, slow | >= 0 | -1.003 ns (634 endpoints, TNS -119.3 ns; lane `done`, ingest ready, chunk builder), -1.000 ns, 603 and -120.4 ns in the sizing pass | pod sign-off, unchain pass |
| pod hold | >= 0 | passes: +0.201 ns slow, +0.036 ns fast, +0.030 ns shift fast | pod sign-off, unchain pass |
| pod antenna | no violation | none | pod sign-off, unchain pass |
| pod clocks (latency, skew, clock pin slew) | sign-off limits | pass: skew 0.741 ns, clock pin slew 126 ps, port skew 0.428 ns at `clk_core` | pod sign-off, unchain pass |
| pod slew and capacitance | sign-off limits | pass (worst capacitance 56.8 fF at an ingest SRAM output, 64 allowed) | pod sign-off, unchain pass |
| pod utilization | 52% at floorplan | 66.0% routed (the command's figure) | pod sign-off, unchain pass |
| pod static IR drop | 2% | 0.07% | pod sign-off, unchain pass |
| pod DRC, LVS | clean | clean (main decks; extra rule decks left out) | pod sign-off, unchain pass |
| top DRC, LVS | clean | clean (main decks; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, unchain pass (`--only drc,lvs,levels`) |
| top setup, slow | >= 0 | passes: +0.045 ns (recovery at the `clk_core` divider flop), +0.091 ns setup | top sign-off, unchain pass |
| top hold | >= 0 | passes: +0.216 ns slow, +0.037 ns fast, +0.037 ns shift fast | top sign-off, unchain pass |
| top clocks (port skew, clock pin slew) | sign-off limits | pass: port skew 0.553 ns at `clk_cfg`, 0.032 ns at `clk_bit`; clock pin slew 134 ps | top sign-off, unchain pass |
| top slew and capacitance | sign-off limits | pass | top sign-off, unchain pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -0.782 ns, hold -0.202 ns (nominal wires) | `make flat-timing`, unchain pass |
| insertion delay from `clk_bit` | 5.1 ns | 5.59 ns (pods' `clk_core` sinks, slow); pods' `clk_bit` 5.14 ns; the top's `clk_cfg` 5.05 ns (5.12 ns in the sizing pass) | `make clock-report`, unchain pass |
| skew within and between domains | 0.8 ns | 1.13 ns between a pod's `clk_bit` and `clk_core` sinks; the divider flops 4.8 ns ahead of the pods' `clk_bit` sinks | `make clock-report`, unchain pass |
| trunk mismatch at the pod pins | 0.15 ns | 0.163 ns (slow) | `make clock-report`, unchain pass |
| port timing, outside clocks at 5.1 ns | >= 0 | output hold -0.729 ns slow, -3.252 ns fast at `cfg_phase`; input setup -0.203 ns fast at `scan_in[9]`, -0.040 ns slow at `m_res_tready` | `make port-timing`, unchain pass |
| static IR drop, top | 1% | 0.13% | top sign-off, unchain pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 21 minutes (1,260 s), beside the pod's next ECO at 8 threads; the top's mutant runs set the length | `.ci/run` in a clean clone of commit 0d08dc4 |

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
  pass, the tree and hold pass, the sizing pass and the unchain pass, with the same
  result (0 of 22 items in the last). The pod's own gate-level runs, with its netlists,
  stand in for it and pass on both netlists from every start (22 of 22 items in the
  unchain pass's pod run; `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases`, except the open-path check, whose bad case was the
top's first-round ECO database (a build result, not kept; `runs/eco_signoff.rst`):

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the unchain pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.782 ns, hold -0.202 ns slow and -0.341 ns fast (`m_res_tdata`, `cfg_phase`); the pods' crossings -0.04 to -0.35 ns (unchain pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails: insertion 5.59 ns (pods' `clk_core`), skew 1.13 ns between a pod's two domains, trunk mismatch 0.163 ns; the top's `clk_cfg` is back under 5.1 ns at 5.05 ns (unchain pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: output hold -3.252 ns fast at `cfg_phase`, input setup -0.203 ns (unchain pass) |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases of the unchain pass |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: the model tests, the content-dates self-test, then the unit tests, `signoff run --only lock,design,bench,mutants,coverage` and the pod's flow through global placement (without the placer's timing- and routability-driven modes, which the level checks and the early run do not judge) with its level checks side by side, the floorplan check's bad case, `signoff run --early` on both levels, and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make LEVEL-eco`, `make LEVEL-eco-second`, `make LEVEL-eco-third` | the routed-database ECO's rounds from the router's database (two, or three where the level names a third), or one round alone from the round before's result |
| `make own-checks` | the project's own checks on the final databases (table above) |
| `make pictures` | the layout pictures in `runs/` from the final DEFs |
| `make decode_pod-cts-probe` | the pod's clock tree alone on its placed database at other distances between buffers (estimates, `runs/unchain_pass.rst`) |
| `make signoff` | every level to GDS, the full sign-off runs and the project's own checks (hours; outside CI) |

Every `make` first gives each tracked file whose content is unchanged the date that it
had when it was recorded (`scripts/content_dates.py`, manifest `build/content_dates.json`),
so that a checkout or a build folder brought back leaves the stages alone and a stage
is redone when its inputs' content changes, not their dates.

`.ci/run` calls `make test`. Its last run, in a clean clone of commit 0d08dc4 with an
empty HOME, passed in 21 minutes (1,260 s), against the 20 minutes aimed at, beside the
pod's next ECO at 8 threads; that of commit c068ea7 took 1,396 s beside a detailed
route and the top's rule-deck run. The pod's placement there took 85 s and 144 s without
the timing- and routability-driven modes (502 s with them in the run of commit 93b2655);
the top's mutant runs set the length, with the pod's function run beside them.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
