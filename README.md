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
`clk_cfg` divider flop. The shallow-tree pass (`runs/shallow_tree_pass.rst`) laid the
pod out again with a shallower clock tree (300 um between tree buffers, a strong buffer at
each clock pin) and the top again from its placement on the pod's new views. The
balance pass (`runs/balance_pass.rst`) added an ECO step that moves the gated branches of
the pod's clock trees nearer their domain's mean (`flow/eco_clock_balance.tcl`), ran the
pod's second and third ECO rounds again with it, and the top's third round again on the
pod's new views. Both levels went through fill, GDS and `signoff`.

Every flop and SRAM clock pin is within the 5.1 ns insertion cap (4.843 ns at most), and
the pod's clocks now pass the sign-off (port skew 0.362 ns at `clk_core`, 0.5 allowed;
0.5645 ns before) and each pod's `clk_core` sinks spread over 0.793 ns (0.8 allowed).
A pod's two domains together still spread over 0.80 to 0.96 ns, and the pods' port
registers sit about 1 ns before the 5.1 ns at which the front end and host are balanced.
The top passes setup (+0.219 ns), hold (+0.018 ns), slew and capacitance, its clocks,
DRC and LVS; its gate-level simulation is the `tool:` row, and its levels check waits
for the pod. The pod's run says SIGNOFF OPEN: everything passes but its two open rows,
`clk_bit` setup, missed by 0.912 ns (552 endpoints; the lane's carry into its `done`
register, the ingest's ready and the chunk builders), and size, a third over its cell
limit. RTL changes on branch `timing5` took the pod's setup after the tree's repair from
-0.792 to -0.353 ns, and after routing and the routed-database ECO to -0.149 ns (-4.4 ns
in all) in the flow's own extraction, against -0.912 ns on the RTL of main; that layout
has not been through fill, views or sign-off, and the branch is not merged. The table, the records and `signoff/pending` say what stands.

![Routed pod](runs/pod_routed.png)

The routed pod (Metal2 to TopMetal1) of the balance pass: the ingest SRAMs and the context
SRAM in the west column, the packet buffer at the north-west corner, bit recovery and the
frame decoder to the east. The block is in `runs/engine_routed.png`, where the pods' areas
are blank: KLayout reads their abstract as an empty cell (`make pictures`).

## Targets

Figures are from `signoff run` on the routed databases of the balance pass (slow
corner 1.08 V 125 C, fast 1.32 V -40 C, extracted parasitics) unless the source says
otherwise: the RTL of the third pass (commit 2d90ddd with the AXI4-Lite read change
reverted), the pod placed with the flow of commit 6968103, its tree and routing with that
of commit 780fb5a, its first ECO round with that of commit 4e5ed56 and its second and
third with that of commit ff46f74, the top placed with the flow of commit 6968103, laid
out from its tree with that of commit 32d6b0b and its third ECO round with that of commit
ff46f74, and the bench of commit 58a3df8. `runs/balance_pass.rst` gives the details
(`runs/balance_signoff.txt` the runs' verdicts), `runs/shallow_tree_pass.rst` the pass
before.

| target | limit | measured | source |
|---|---|---|---|
| record rate, lowest pod | 100% | 100% | bench `workload`, balance-pass sign-off at both levels |
| frame latency, uncontended | 28 cycles (locked goal 32) | 27 cycles | bench `latency`, balance-pass sign-off |
| bench runs passing | 11 of 11, under 40 s together | 11 of 11; 40.9 s in the pod's run, over 40 s, with all cores busy, and 34.7 s in the top's (37.1 s and 34.8 s in the shallow-tree pass) | balance-pass sign-off at both levels; `runs/bench_time.rst`; pending `bench_time` |
| coverage, lines and branches | 90% | 99.7% and 99.0% | top sign-off, balance pass |
| mutants caught, top draw | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | top sign-off, shallow-tree pass (not run again on the balance pass's top; same RTL and bench) |
| mutants caught, pod draw | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 | pod sign-off, balance pass |
| pod cells without buffers and ties | 34,000 planned, 51,000 at most | 68,858 | pod sign-off, balance pass |
| pod setup, slow | >= 0 | -0.912 ns (552 endpoints, TNS -114.2 ns; lane `done`, ingest ready, chunk builder); -0.911 ns, 498 and -111.2 ns in the shallow-tree pass | pod sign-off, balance pass |
| pod hold | >= 0 | passes: +0.107 ns slow, +0.021 ns fast, +0.021 ns shift fast | pod sign-off, balance pass |
| pod antenna | no violation | none | pod sign-off, balance pass |
| pod clocks (latency, skew, clock pin slew) | sign-off limits | pass: port skew 0.362 ns at `clk_core` (0.5 allowed; 0.5645 ns in the shallow-tree pass), clock skew 0.773 ns (1.090 before); clock pin slew 109 ps; register arrival 2.08 ns (`clk_bit`) and 2.25 ns (`clk_core`) from the pins | pod sign-off, balance pass |
| pod slew and capacitance | sign-off limits | pass (worst capacitance 61.4 fF at an ingest SRAM output, 64 allowed) | pod sign-off, balance pass |
| pod utilization | 52% at floorplan | 64.8% routed (the command's figure) | pod sign-off, balance pass |
| pod static IR drop | 2% | 0.06% | pod sign-off, balance pass |
| pod DRC, LVS | clean | clean (main decks, DRC 3 of 3, LVS 12 of 12; extra rule decks left out) | pod sign-off, balance pass |
| top DRC, LVS | clean | clean (main decks, DRC 3 of 3, LVS 11 of 11; extra rule decks left out), the pods as black boxes from their clean run | top sign-off, balance pass (`--only drc,lvs,levels`) |
| top setup, slow | >= 0 | passes: +0.219 ns (`m_res_tready` into the result FIFO), recovery +0.456 ns | top sign-off, balance pass |
| top hold | >= 0 | passes: +0.214 ns slow, +0.018 ns fast, +0.038 ns shift fast | top sign-off, balance pass |
| top clocks (port skew, clock pin slew) | sign-off limits | pass: port skew 0.585 ns at `clk_cfg` (0.6 allowed), 0.124 ns at `clk_core`, 0.029 ns at `clk_bit`; clock pin slew 124 ps | top sign-off, balance pass |
| top slew and capacitance | sign-off limits | pass (worst slew 2.428 ns, 2.507 allowed; the ECO judges slew against 2.25 ns) | top sign-off, balance pass |
| flat timing through the hierarchy, func slow | >= 0 | setup -0.694 ns, hold -0.204 ns (nominal wires) | `make flat-timing`, balance pass |
| insertion delay from `clk_bit` | 5.1 ns | passes: 4.843 ns at most (pods' `clk_core` sinks, slow), 4.878 ns in the shallow-tree pass | `make clock-report`, balance pass |
| skew within and between domains | 0.8 ns | 0.793 ns within each pod's `clk_core` sinks (passes; 1.044 ns before); 0.797 to 0.957 ns over a pod's two domains; 1.521 ns over the block's `clk_core` sinks; the divider flops ahead of the pods' `clk_bit` sinks | `make clock-report`, balance pass |
| trunk mismatch at the pod pins | 0.15 ns | passes: 0.124 ns (slow; 0.112 ns in the shallow-tree pass) | `make clock-report`, balance pass |
| port timing, outside clocks at 5.1 ns | >= 0 | input setup -1.368 ns slow at `s_rec0_tvalid` (-1.234 ns before), -0.592 ns fast at `m_res_tready`; output hold -1.372 ns slow, -3.530 ns fast at `core_phase` | `make port-timing`, balance pass |
| static IR drop, top | 1% | 0.12% | top sign-off, balance pass |
| top outline | 2.5:1 | 2.499:1 (6706.56 x 2683.80 um) | `runs/rtl_freeze.rst` |
| CI time | 20 minutes | 20 minutes (1,197 s) beside a 6-thread ECO run; 1,155 s for commit f200951 with the machine otherwise idle | `.ci/run` in a clean clone of commit c255ef9 |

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
  pass, the tree and hold pass, the sizing pass, the unchain pass (twice) and the
  shallow-tree pass (twice, the second time on its top after the slew-limit round), with
  the same result (0 of 22 items in each of the last four). The
  pod's own gate-level runs, with its netlists, stand in for it and pass on both
  netlists from every start (22 of 22 items in the balance pass's pod run;
  `runs/gatesim_reset.rst`).

The project's own scripts cover what the command does not measure. Each is seen to fail
on a bad case kept in `tests/cases`, except the open-path check, whose bad case was the
top's first-round ECO database (a build result, not kept; `runs/eco_signoff.rst`):

| check | command | state |
|---|---|---|
| scan shift through every chain | `make scan-shift SHIFT_LEVEL=...` | passes on both routed netlists of the balance pass (20 chains) |
| four-state reset (Icarus) | `make reset-xcheck` | passes on both synthesized netlists |
| flat timing across the hierarchy | `make flat-timing` | fails: func slow setup -0.694 ns, hold -0.204 ns slow and -0.317 ns fast (`core_phase`); the pods' crossing into `s_rec_tready` -0.31 to -0.49 ns (balance pass) |
| per-pod, per-domain clock report, trunk mismatch | `make clock-report` | fails on skew alone: 0.797 to 0.957 ns over a pod's two domains, 1.521 ns over the block's `clk_core` sinks; each pod's `clk_core` (0.793 ns), insertion (4.843 ns at most) and trunk mismatch (0.124 ns) pass (balance pass) |
| port timing with the outside at 5.1 ns | `make port-timing` | fails: input setup -1.368 ns slow at `s_rec0_tvalid`, output hold -3.530 ns fast at `core_phase` (balance pass) |
| wire paths of one point (open nets) | `make LEVEL-open-paths` | passes on both final databases of the balance pass |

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

`.ci/run` calls `make test`. Its last run, in a clean clone of commit c255ef9 with an
empty HOME, beside a 6-thread ECO run, passed in 1,197 s; that of commit f200951, with
the machine otherwise idle, in 1,155 s, and that of commit 32d6b0b took 1,434 s beside
the top's third ECO round and two sign-off runs. The pod's placement there runs
without the timing- and routability-driven modes (85 s and 144 s, against 502 s with
them in the run of commit 93b2655); the top's mutant runs set the length, with the pod's
function run beside them.

## Layout of the repository

- `rtl/`: the RTL, one module per file.
- `model/`: the reference model and the case generator; `tests/cases/`: generated cases.
- `tb/`: the block testbench; `tests/unit/`: unit tests; `tests/bench/run.sh`.
- `constraints/`: SDC by level and mode; `flow/`: the flow, by level.
- `signoff/`: sign-off configurations, locked limits and the pending list.
- `doc/`: specification, interface, integration notes and the design review.
- `runs/`: run records and the run table.
