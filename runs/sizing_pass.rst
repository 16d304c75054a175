Sizing pass: setup sizing in the routed-database ECO
====================================================

The RTL of the third pass again, and the databases of the tree and hold pass
(``tree_hold_pass.rst``): the top's ECO ran again from its router's database, the pod's
ECO got a third round on its result. Both went through fill, GDS, the pod's views (one
corner a session) and ``signoff``. Figures are the command's unless a line says
otherwise; the flow's own come from its extraction with the sign-off's capacitance
factors (``flow/eco_extract.tcl``).

What changed
------------

- ``flow/eco_size.tcl`` (commit 93499e4), the ECO's step ``size``: the cells on the
  paths of the endpoints that miss setup, worst path first, are tried at each larger
  drive of their own function, and keep a size that raises the worst setup slack through
  the cell and through the drivers of its inputs by 5 ps at least, without taking the
  worst hold slack through it under the hold margin or under its own value. Registers
  are sized for their output's drive; clock gates, latches, delay gates and the tree's
  cells are left alone.
- ``flow/eco_route.tcl`` (93499e4): a clock net that a skew delay cell of
  ``leaf_delay.tcl`` drives gets a buffer beside that cell; (commit d6504e5) a step
  ``clock_delay`` puts a named cell ahead of a named clock pin.
- ``flow/flow.mk`` and the ``Makefile`` (93499e4, d6504e5): each level names the steps
  of its rounds, and a level may have a third round. The top: round 1 ``split size
  fanout electrical clock hold antenna``, round 2 ``size clock_delay electrical hold
  antenna``, round 3 ``hold antenna``. The pod: rounds 1 and 2 as in the tree and hold
  pass, round 3 ``split size electrical clock hold antenna``.

Scratch sessions first sized the final databases of the tree and hold pass, with no
routing, to judge the step: the top went from -1.098 ns to -0.069 ns in the ECO's
two-corner session (the matcher's paths met; the divider path below stayed), the pod
from 1,442 endpoints under 0 ns (-1.170 ns, -353 ns in all) to 497 (-1.021 ns,
-116 ns) with 1,227 cells sized. ``report_worst_slack`` in those sessions read -3.6 ns
after the pod's sizing, where a fresh session with the same sizes read -1.021 ns: the
summary lines that the ECO prints after a step can be stale, and the extraction of the
result gives the figures.

Top
---

``make decode_engine-eco`` from the router's database of the tree and hold pass, flow
of commit 93499e4, 5 threads:

- Round 1 (fast-corner hold lists: 94 func and 134 shift endpoints under 0.05 ns): 9
  loads moved off delay gates on failing paths and 8 gates removed; 56 cells sized in
  173 tries; 10 fanout buffers; 41 slew buffers for 84 pins; clock buffers on five
  register clock nets and on the four result FIFO SRAM clock nets behind their skew
  delay cells; 136 hold gates; antenna rounds 6, 0 nets.
- Round 2 (as then committed, ``electrical hold antenna``): one slew buffer, 10 hold
  gates.

``signoff run signoff/decode_engine.toml --only lock,design,crossings,slack,clocks,
electrical,...`` on that result (``build/signoff/engine_timing``): electrical passed
(the SRAM clock pins were 0.798 and 0.728 ns), clocks passed; setup -0.119 ns at 4
endpoints: the settings registers into ``u_matcher.difference_q[141]``, through ten
``sg13g2_buf_1`` fanout buffers that the round's two-corner session had not counted as
failing, the divider's run flop into the ``clk_cfg`` divider flop (-0.069 ns, as in the
tree and hold pass; larger run flop or gates between made it worse in a scratch
session), and the result FIFO's hit-count clock gate (-0.003 ns).

Round 2 again with commit d6504e5 (``make decode_engine-eco-second``): 9 cells sized (the
``difference_q`` paths' buffers and an ``sg13g2_a21oi_1`` that drove 143 fF), an
``sg13g2_dlygate4sd1_1`` ahead of ``u_clock_reset.cfg_divider_q``'s clock pin, which
takes the ``clk_cfg`` domain about 0.22 ns later, one slew buffer (``pkt_tdata[34]``
at pod 2), 10 hold gates; round 3 (hold lists of 1 func and 0 shift endpoints): one hold
gate. Antenna: no net over the ratio in either. Wall time 21 minutes for both rounds
with their extractions and hold lists, as for round 1.

Pod
---

``make decode_pod-eco-third`` on the ECO result of the tree and hold pass, flow of
commit 93499e4, 8 threads, 82 minutes with its extractions: no load could leave its delay gate; 1,227 cells
sized in 6,492 tries (the session's endpoints under 0 ns 1,442, then 579, then 497);
one slew buffer at the lower ingest SRAM's ``B_DOUT[12]``; hold lists of 2 func and 0
shift endpoints under 0.05 ns, one gate, one endpoint left at +0.019 ns whose setup
could not take a gate; 2,852 nets routed again, then antenna rounds of 4, 2 and 0 nets.
Flow extraction: setup -1.000 ns, TNS -120.4 ns.

Sign-off
--------

Both levels with ``--record`` side by side, the pod at 8 threads and the top at 5
threads with every check but ``drc``, ``lvs`` and ``levels``, which ran after the pod's
run on its GDS:

.. list-table::
   :header-rows: 1

   * - level
     - command
     - verdict
     - time
   * - pod
     - ``signoff run signoff/decode_pod.toml -j 8 --record``
     - **SIGNOFF OPEN**: 26 passed; open: size, slack
     - 44 min
   * - top
     - ``signoff run signoff/decode_engine.toml -j 5 --record --only`` every check but
       ``drc``, ``lvs`` and ``levels``
     - PARTIAL: 26 passed; open: gatesim (the ``tool:`` row)
     - 37 min
   * - top
     - ``signoff run signoff/decode_engine.toml --only drc,lvs,levels -j 2``
     - PARTIAL: DRC (3 of 3) and LVS (11 of 11) pass on the main decks, the pods as black
       boxes from their clean run; levels open, since the pod's run says OPEN
     - 44 min

The pod, slow corner unless stated:

- Setup -1.000 ns func slow, 603 of 24,045 endpoints, -120.4 ns in all (from -1.170 ns,
  1,442 and -353.2 ns): lane 3's ``partial_carry[5]`` to its ``done`` register, then the
  chunk builders' ``queue_bits`` and ``open_bits`` and the ingest's ``s_rec_tready``.
  Typical and fast corners meet setup (+0.792 and +1.180 ns).
- Hold passes in both modes at every corner: +0.208 ns slow, +0.036 ns func fast,
  +0.030 ns shift fast (``s_rec_tdata[52]`` into the upper ingest SRAM).
- Electrical passes: the lower ingest SRAM's ``B_DOUT[12]`` (65.9 fF against 64 in the
  tree and hold pass) drives a buffer beside the SRAM.
- Clocks pass: skew 0.740 ns, clock pin slew 126 ps, port skew 0.186 ns at ``clk_bit``
  and 0.428 ns at ``clk_core``.
- Antenna, DRC, LVS, gate-level simulation (22 of 22), crossings, equivalence pass;
  mutants 26 of 30 and 18 of 20; utilization 66.1% (65.9%); IR drop 0.066%; bench 11 of
  11 in 43 s; power 95.1 mW on the workload run at typical.
- Size 68,858 cells (51,000 at most), unchanged: sizing changes no cell count.

The top:

- Setup passes at every corner and mode: +0.045 ns recovery at the ``clk_core`` divider
  flop from the divider's reset synchronizer, +0.092 ns setup from the divider's run
  flop into the ``clk_core`` divider flop, +0.107 ns in ``clk_core`` at the result FIFO's
  hit-count clock gate; the matcher's paths from the settings registers, -0.659 ns in
  the tree and hold pass, are off the worst list.
- Hold passes: +0.216 ns slow, +0.037 ns fast in both modes.
- Electrical passes: the result FIFO's lower SRAM clock pins, at 0.798 and 0.728 ns in
  the tree and hold pass, are behind their new buffers.
- Clocks pass: port skew 0.553 ns at ``clk_cfg`` (0.6 allowed), 0.100 ns at
  ``clk_core``, 0.032 ns at ``clk_bit``, 0.527 ns at ``scan_clk`` in shift; clock pin
  slew 130 ps at typical. The clock delay takes the ``clk_cfg`` registers about 0.22 ns
  later (their mean arrival is 5.05 ns at slow); the port budgets follow the mean, and
  the port skew is as in the tree and hold pass.
- Bench 11 of 11 in 45 s; coverage 99.7% and 99.0%; mutants 27 of 30 and 15 of 20;
  equivalence, crossings, antenna, routing, IR drop (0.13%) pass; gate-level simulation
  0 of 22, the ``tool:`` row, as in the earlier passes.
- Power 15.2 mW on the workload run at typical, the pods left out (their views carry no
  power); the tree and hold pass's run had given 394.6 mW. The two result FIFO SRAMs now
  take 0.42 mW each; the earlier run's breakdown was not kept, and the cause of the
  difference is not established.

Own checks
----------

``make -k own-checks`` on both final databases, beside the top's rule-deck run:

- Reset X-check and scan shift (20 chains) pass; no wire path of one point at either
  level (91,313 and 25,208 routed nets).
- Flat timing (nominal wires): func slow setup -0.832 ns at a chunk builder's
  ``queue_bits`` in pod 0, TNS -256 ns (from -0.931 and -572); hold -0.202 ns slow and
  -0.224 ns fast at the ``m_res_tdata`` ports, -0.340 ns fast at ``cfg_phase``; shift
  hold -0.073 ns slow, -0.190 ns fast; the pods' crossings -0.03 to -0.34 ns (from
  -0.18 to -0.51).
- Clock report: insertion 5.59 ns at the pods' ``clk_core`` sinks and 5.16 ns at their
  ``clk_bit`` sinks, as before; the top's ``clk_cfg`` sinks now at 5.12 ns, over the
  5.1 ns, which the ECO's clock delay ahead of the ``clk_cfg`` divider flop (about
  0.22 ns) caused: the sign-off's setup was bought with 20 ps of this own target.
  Each pod's ``clk_bit`` to ``clk_core`` skew 0.95 to 1.13 ns; trunk mismatch +0.163 ns
  (from +0.18).
- Port timing with the outside clocks at 5.1 ns: output hold -0.735 ns slow and
  -3.255 ns fast at ``cfg_phase``; input setup -0.046 ns slow at ``m_res_tready`` and
  -0.206 ns fast at ``scan_in[9]``.

Pictures: ``pod_routed.png`` and ``engine_routed.png`` (Metal2 to TopMetal1, from the
final DEFs of this pass).

Next work
---------

- The pod's setup is the lane's ``partial_carry`` to ``done`` path: 21 gates on a 5 ns
  ``clk_bit`` cycle, launched from a gated branch of the tree 0.33 ns after the
  ``done`` register's clock. Sizing has taken what it can; the rest is RTL (a register
  in the lane's carry chain or a second cycle for ``done``) or useful skew at ``done``.
- The pod's size is structural: bit recovery and the frame decoder are twice their
  planned size.
- The ``clk_cfg`` insertion: a scratch session on the final database with the slow
  corner alone, swapping the delay cell ahead of the ``clk_cfg`` divider flop, gave the
  divider path's setup +0.168 ns with ``sg13g2_dlygate4sd1_1`` (as built), +0.066 ns
  with ``sg13g2_buf_1``, +0.073 ns with ``buf_2`` and +0.101 ns with ``buf_4``
  (recovery +0.283, +0.180, +0.188, +0.216 ns). ``buf_4`` keeps the path above the
  block's worst setup (+0.092 ns) with about 0.07 ns less delay, which would bring the
  ``clk_cfg`` sinks back under 5.1 ns; that session did not update the generated
  clock's latency after a swap, so the insertion itself was not measured. Not run:
  it needs the top's second and third ECO rounds, its sign-off and its rule decks
  again.
