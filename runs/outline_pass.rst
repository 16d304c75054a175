Outline pass: the pod sized again, both levels laid out on the new outline
=========================================================================

The travel pass's layout (commit 16ee985) missed the 5.1 ns insertion cap, the pod's
setup, the clock skew within a pod, one capacitance limit and the pod's size, and its
global route could not clear its edges beside the chunk server. This pass sizes the
pod's outline again, splits the chunk server's marker-time register, lays both levels
out again from synthesis on the new outline, takes each through three ECO rounds, and
runs the command's full sign-off at both levels on the final databases. Figures are
the command's unless a line says otherwise; flow figures are the ECO's own extraction
with both corners loaded in one session.

Cause and change
----------------

- Congestion beside the chunk server: the marker-time OR of all eight lanes met at one
  120-bit output register, so that 960 time wires converged on it, and the travel
  pass's router detoured the OR's nets (up to 475 fF, -12.25 ns before the ECO). The
  register is now split in two halves of four lanes each and the halves are ORed after
  it (``rtl/chunk_server.sv``, commit 006fbd4): the joined value changes on the same
  edge as the single register did, so records and frames are as before (unit tests 9
  of 9, ``make bench`` 11 of 11, the function runs of CI for commit 90a05bc pass).
- Utilization: the pod's floorplan started at 57.2% on the old outline against the
  planned 52% +- 3%. The outline is now 1732.32 x 2305.80 um (core 1713.12 x
  2290.68 um, 3569 sites by 606 rows), and the floorplan starts at 52.2% (floorplan
  check, 0 misses). The top follows at 7025.28 x 2808.54 um (2.501:1).
- Flow: the pod's ports are placed by the IO placer on its own pin plan again; the
  port-shape step and the ECO step ``pins`` of the travel pass stay in the tree, outside
  the build. The pod's second ECO round gains the clock-balance step (commit 90a05bc),
  and the top's cell renaming writes the final SPEF from the renamed database. The
  top's ECO names the clk_cfg leaves that it delays as the new tree names them
  (``flow/engine/config.mk``).

Layout
------

All stages ran in this pass from synthesis, with 8 threads for the pod and 6 for the
top (4 for their final stages).

.. list-table::
   :header-rows: 1

   * - level, stage
     - figure
   * - pod, synthesis
     - 172,342 cells, of which 89,617 ABC buffers are removed at the floorplan:
       82,725 cells (13,786 flops)
   * - pod, floorplan
     - 52% (2,047,401 um2 of cells and macros), 57% after the scan swap and the grid
   * - pod, global route
     - no overflow; Metal2 at 69.4%
   * - pod, detailed route
     - 0 violations, 0 antenna violations
   * - pod, routed, before the ECO (flow)
     - setup -0.810 ns, TNS -54.4 ns; hold -0.169 ns
   * - pod, ECO round 1 (split, fanout, electrical, clock, hold, antenna)
     - setup -0.835 ns after its routes
   * - pod, ECO round 2 (unchain, split, size, electrical, clock, clock_balance, hold,
       antenna)
     - 380 cells sized; clock balance: ``clk_bit`` 8,991 sinks at a mean of 2.275 ns,
       ``clk_core`` 4,805 sinks at 2.215 ns, the branches over 0.2 ns from their mean
       moved to other taps
   * - pod, ECO round 3 (split, size, electrical, clock, hold, antenna)
     - setup -0.301 ns, TNS -1.0 ns; hold -0.129 ns with both corners in one session
   * - top, placed on the pod's views of its tree stage
     - floorplan 7025.28 x 2808.54 um
   * - top, global and detailed route
     - no overflow at global route; 0 violations after detailed route
   * - top, routed, before the ECO (flow)
     - setup -1.456 ns, TNS -24.4 ns; hold -0.227 ns
   * - top, ECO rounds 1 to 3
     - setup -0.204 ns, TNS -1.7 ns; hold -0.187 ns (flow, both corners, the pod's
       views of its tree stage); 14 clock pins delayed in round 2 (the clk_cfg divider
       flop and thirteen leaves that sat 0.50 to 0.58 ns before the domain's mean)

Sign-off
--------

The command's full runs on the final databases, the pod's with ``-j 6`` and the top's
with ``-j 4`` side by side, after the pod's final views were written in one session a
corner.

The pod (``signoff run signoff/decode_pod.toml -j 6``) did not end: the machine's
out-of-memory killer ended the command's process (9.2 GB resident) and one of its
KLayout DRC sessions (17.9 GB) while the top's DRC (19.4 GB) ran beside them. The
checks that had reported:

- passed: lock, design, structure, antenna, placement, equiv (6 of 6), grid, crossings,
  bench (15 of 15), parasitics, corners, coverage;
- size: 82,719 cells against 51,000 (listed);
- slack: setup -0.301 ns at the slow corner, 21 of 28,067 endpoints (0.985 ns in all),
  worst from ``u_registers.g_channel[6].control_q[5]`` (``clk_core``) to
  ``u_bit_recovery.u_timing.g_channel[6].related_q`` (``clk_bit``) through two
  ``sg13g2_dlygate4sd3_1`` of hold repair (1.47 ns) and an ``sg13g2_o21ai_1`` driving
  82 fF of wire to its one load at 1.25 ns slew; hold passes at every corner (listed);
- electrical: ``u_ingest.u_sram_low.u_macro/B_DOUT[0]`` at 64.32 fF against 64 fF, both
  modes, slow (listed).

The checks that had not reported were run again with ``signoff run
signoff/decode_pod.toml --only rtl,clocks,constrained,exceptions,sdc,routing,macros,power,ir,lvs -j 3``
(its own folder): rtl, exceptions, constrained, sdc, routing (0 router violations), macros
(15 of 15), power (77.7 mW), LVS (12 of 12) and IR drop (0.071%, 0.86 mV) pass; clocks
passes its 13 items (port skew 0.350 ns against 0.5, clock pin slew 122.7 ps) and fails
only on its pending row, under which nothing fails any more, so the row is removed.
DRC, the gate-level runs, mutants and record were not run on this layout.

The top (``signoff run signoff/decode_engine.toml -j 4``): ended SIGNOFF FAIL with 24 checks passed (mutants 2 of 2 among them); DRC erred on one
of its three decks, whose KLayout session the out-of-memory killer ended (the other two
pass), levels and record are open on their rows, and:

- slack: setup -0.071 ns at the slow corner (``s_rec0_tvalid`` into
  ``u_pod0/s_rec_tvalid``, 2 of 6,479 endpoints), hold -0.012 ns at the fast corner on
  one matcher scan path (``g_copy[0].copy_q[134]`` into ``g_copy[2].copy_q[134]/SCD``).
- electrical: 66 pins over the slew limit at the slow corner, on nets from the pods'
  outputs to the top's gates and antenna diodes (3.116 ns at ``_20519_/B1`` against
  2.507). The top's ECO rounds ran on the pod's views of its tree stage, which leave the
  pod's own output wires out; the final views give them, and no round ran on those.
- lvs: 11 of 12 items; the pod's item erred with "nothing shows that this macro is
  clean", since the pod's own run, which shows it, had not ended when the top's reached
  it.
- gatesim: 0 of 22 items, on the listed ``tool:`` row: every run fails from two or
  three of the three random starts with "unexpected header on channel 28" at core
  cycle 18 or 19.
- passed: size, design, structure, equiv, crossings, parasitics, bench, antenna,
  placement, corners, rtl, clocks (16 of 16), constrained, exceptions, sdc, grid,
  coverage, routing, macros (11 of 11), power, ir.

Own checks and hand-off
-----------------------

``make views`` wrote the hand-off of both levels; every written SDC loads alone and
times as written (6 of 6 at each level). The target then fails on the clock report's
partial annotation (312 drivers with parasitics on part of their net).

- Clock report (slow corner): the latest sink of the block is reached 4.711 ns after
  the ``clk_bit`` port (late arrival; midpoint 4.482 ns), within the 5.1 ns cap. Each
  pod's ``clk_bit`` sinks spread over 0.565 ns and its ``clk_core`` sinks over
  0.678 ns; both domains of pod 2 together over 0.815 ns, the others 0.678 to 0.726 ns.
  The pods' clock pins see ``clk_bit`` at 2.032 to 2.146 ns and ``clk_core`` at 2.071 to
  2.193 ns; the pods' own trees add 2.25 to 2.34 ns. The top's ``clk_core`` sinks sit at
  a mean of 3.42 ns against the pods' 4.09 to 4.22 ns (block ``clk_core`` skew
  1.129 ns), and the top's ``clk_bit`` divider flops on the early root make the block's
  ``clk_bit`` skew 4.157 ns. Top ``clk_cfg`` 0.715 ns.
- Flat timing: func slow setup -0.980 ns (``s_rec0_tvalid`` into pod 0's ingest), the
  pod's own worst path at -0.042 ns inside pod 1; hold -0.260 ns slow and -0.335 ns
  fast at ``core_phase``; shift hold -0.136 and -0.203 ns.
- Port timing with the outside at 5.1 ns: input setup -1.873 ns slow at
  ``s_rec0_tvalid``, output hold -3.561 ns fast at ``core_phase``.
- Scan shift passes on both routed netlists (pod 4 chains, top 20); the four-state
  reset run passes on both synthesized netlists; open paths: none of 105,737 routed
  nets in the pod and none of 25,064 in the top.

Pictures: ``runs/pod_routed.png`` and ``runs/engine_routed.png`` (``make pictures``).

The top's fourth ECO round
--------------------------

A fourth round (size, electrical, hold, antenna; ``decode_engine_ECO_FOURTH_STEPS``) ran
on the top's third-round database with the pod's final views: 119 pins over the slew or
capacitance limit got 39 buffers, and the round routed clean. ``signoff run
signoff/decode_engine.toml --only slack,electrical,clocks,antenna -j 3`` on the result:
electrical passes (its pending row is removed), clocks 16 of 16, antenna pass, hold
passes at every corner, and setup reads -0.079 ns at ``s_rec0_tvalid`` into
``u_pod0/s_rec_tvalid`` (2 endpoints), through two ``sg13g2_dlygate4sd3_1`` that the
flow's hold repair put on the port's path. The full run was not repeated after the round.

Not done in this pass
---------------------

- No full run of the top after its fourth round.
- No round for the pod's remaining setup path, whose two hold gates sit on a
  ``clk_core`` to ``clk_bit`` crossing, or for the SRAM output at 64.32 fF.
- The record check's ``--record`` run was not made, since size and slack still miss.
