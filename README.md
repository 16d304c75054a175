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
RTL to GDS at both levels from a clean build. The ECO pass (`runs/eco_signoff.rst`) then
ran the routed-database ECO stage (`flow/eco_route.tcl`) on both routed databases, in two
rounds, and took the results through fill, GDS, the pod's views and full `signoff` runs,
with the kit's extra rule decks left out as a release leaves them out. DRC and LVS are
clean at both levels. The pod now passes its antenna, clock and mutant checks and hold at
the slow corner; it misses `clk_bit` setup by 1.16 ns (1,470 endpoints, from 1,848), fast
hold by 0.02 ns, the slew limit on seven clock-gate enable pins, and is a third over its
cell limit. The top meets hold at every corner (from -0.38 ns) and misses setup by
0.75 ns on its AXI4-Lite read data and 1.89 ns at the phase outputs, recovery by 0.18 ns
on `rst_n` behind a buffer that the ECO put, and its clock port skew limits.
The ECO judged on nominal extracted wires, 0.25 ns kinder than the sign-off's; its
extraction now takes the sign-off's capacitance factors, and agrees with its setup
figures, but has not been used for an ECO yet.
The table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the ECO pass: the ingest SRAMs and the context
SRAM in the west column, the packet buffer at the north-west corner, bit recovery and the
frame decoder to the east. The block is in `runs/engine_routed.png`, with the pods drawn
as their abstracts.

## Targets

Figures are from `signoff run` on the routed databases of the ECO pass (slow corner
1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says otherwise:
the RTL of the third pass (commit 2d90ddd with the AXI4-Lite read change reverted), laid
out with the flow of commit 6968103, the ECO stage of commit c2af65a on the pod and of
commit 8579193 on the top, and the bench of commit 58a3df8. `runs/eco_signoff.rst` gives
the details, `runs/fourth_pass.rst` the pass before the ECO.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, ECO-pass sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, ECO-pass sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11; 60.2 s in the pod's run and 48.2 s in the top's, each beside other runs (36.4 s in the fourth pass) | ECO-pass sign-off at both levels; `runs/bench_time.rst` |
| coverage, lines and branches | 90% | 99.7% and 99.0% | top sign-off, ECO pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | top sign-off, ECO pass |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | pod sign-off, ECO pass |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 68,858 | pod sign-off, ECO pass |
| pod setup, slow | >= 0 | -1.164 ns (1,470 endpoints, TNS -357.9 ns; lane `done`, chunk builder) | pod sign-off, ECO pass |
| pod hold | >= 0 | +0.137 ns slow; -0.018 ns fast (3 endpoints at an ingest SRAM's data input), -0.037 ns shift fast | pod sign-off, ECO pass |
| pod antenna | no violation | none | pod sign-off, ECO pass |
| pod clocks (latency, skew, clock pin slew) | sign-off limits | pass: skew 0.750 ns, clock pin slew 126 ps | pod sign-off, ECO pass |
| pod slew and capacitance | sign-off limits | 7 pins at up to 2.724 ns (2.507 allowed), one SRAM output at 65.0 fF (64 allowed) | pod sign-off, ECO pass |
| pod utilization | 52% at floorplan | 65.8% routed (the command's figure) | pod sign-off, ECO pass |
| pod static IR drop | 2% | 0.07% | pod sign-off, ECO pass |
| pod DRC, LVS | clean | clean (main decks; extra rule decks left out) | pod sign-off, ECO pass |
| top DRC, LVS | clean | clean (main decks; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, ECO pass (`--only drc,lvs,levels`) |
| top setup, slow | >= 0 | -0.754 ns (AXI4-Lite read data), -1.892 ns at the phase outputs; recovery -0.180 ns at `rst_n` | top sign-off, ECO pass |
| top hold | >= 0 | +0.155 ns slow, +0.006 ns fast | top sign-off, ECO pass |
| top slew and capacitance | sign-off limits | 31 pins at up to 2.951 ns, 4 at up to 333 fF | top sign-off, ECO pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -0.926 ns, hold -0.366 ns (nominal wires) | `make flat-timing`, ECO pass |
| insertion delay from `clk_bit` | 5.1 ns | 6.01 ns (pods' `clk_core` sinks, slow); pods' `clk_bit` 5.35 ns | `make clock-report`, ECO pass |
| skew within and between domains | 0.8 ns | 1.31 ns between a pod's `clk_bit` and `clk_core` sinks; the divider flops 4.9 ns ahead of the pods' `clk_bit` sinks | `make clock-report`, ECO pass |
| trunk mismatch at the pod pins | 0.15 ns | 0.34 ns (slow) | `make clock-report`, ECO pass |
| port timing, outside clocks at 5.1 ns | >= 0 | output hold -0.431 ns slow, -3.129 ns fast at `cfg_phase`; input setup -0.536 ns fast at `scan_in[12]`, -0.320 ns slow at `s_rec0_tvalid` | `make port-timing`, ECO pass |
| static IR drop, top | 1% | 0.14% | top sign-off, ECO pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 30 minutes (1,815 s), beside the top's rule-deck sign-off run and flow work | `.ci/run` in a clean clone of commit a9c52c6 |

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
  random start values. It was tried again with signoff 1.6d on the fourth pass and on
  the ECO pass, with the same result. The pod's own gate-level runs, with its netlists,
  stand in for it and pass on both netlists from every start (22 of 22 items in the ECO
  pass's pod run; `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases`, except the open-path check, whose bad case was the
top's first-round ECO database (a build result, not kept; `runs/eco_signoff.rst`):

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the ECO pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.926 ns, hold -0.366 ns; the pods' `clk_core` to `clk_bit` crossings -0.54 ns (ECO pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails: insertion 6.01 ns, skew 1.31 ns between a pod's two domains, trunk mismatch 0.34 ns (ECO pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: output hold -3.129 ns fast at `cfg_phase`, input setup -0.536 ns (ECO pass) |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases of the ECO pass |

## Building and testing

Tools: the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit
in `$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3.

| command | what it does |
|---|---|
| `make test` | the CI test command: the model tests, then the unit tests, `signoff run --only lock,design,bench,mutants,coverage` and the pod's flow through global placement with its level checks side by side, the floorplan check's bad case, `signoff run --early` on both levels, and the reset X-check with its bad case |
| `make bench` | builds the block bench with Verilator and runs every case |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make decode_pod-place-gp`, `make decode_engine-route` | a level through a stage; `make LEVEL-do-STEP` runs one ORFS step from the saved database before it |
| `make decode_pod-views` | the routed pod's LEF and Liberty views, one session a corner, which the top's flow reads |
| `make LEVEL-eco`, `make LEVEL-eco-second` | the routed-database ECO's two rounds from the router's database, or its second round alone from the first round's |
| `make own-checks` | the project's own checks on the final databases (table above) |
| `make signoff` | every level to GDS, the full sign-off runs and the project's own checks (hours; outside CI) |

`.ci/run` calls `make test`. Its last run, in a clean clone of commit a9c52c6 with an
empty HOME, passed in 30 minutes (1,815 s), against the 20 minutes aimed at; it shared
the machine with a sign-off run of the top's rule decks and with flow work, so the gain
of running the unit tests beside the mutant runs and the pod's flow was not measured
apart. The top's mutant runs and the pod's flow through global placement take most of it.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
