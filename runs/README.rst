Runs
====

Every run that decided something, in order. The function runs (``signoff run --only
lock,design,bench,mutants`` on the top) are listed after the layout runs. Slack is the worst setup slack at the slow
corner (1.08 V, 125 C) with placement parasitics unless a record says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - stand-in pod
     - pod
     - global placement
     - see record
     -
     - not run
     - not run
     - not run
     - stand-in logic
     - pod_standin.rst
   * - first RTL
     - pod
     - global placement
     - clk_bit -6.32, clk_core -4.52
     -
     - not run
     - not run
     - not run
     - 64.6% of 1591.20 x 2116.80 um
     - pod_first.rst
   * - CI target, RTL of 21:00
     - pod
     - global placement
     - clk_bit -1.78, clk_core +0.22
     -
     - not run
     - not run
     - not run
     - 74,423 cells without ABC buffers
     - pod_ci.rst
   * - CI target, second outline
     - pod
     - global placement
     - clk_bit -1.93, clk_core +1.29
     -
     - not run
     - not run
     - not run
     - 63.5% of 1652.64 x 2199.96 um
     - pod_ci2.rst
   * - level checks on seeded faults
     - pod
     - checks
     -
     -
     -
     -
     -
     -
     - pod_checks.rst
   * - top, stand-in pod abstract
     - top
     - global placement
     - clk_core -0.20 (run 4)
     -
     - not run
     - not run
     - not run
     - 29,196 cells in the strip
     - engine_first_pass.rst
   * - top on the placed pod's abstract, 10 predicates
     - top
     - global placement
     - clk_bit +1.80, clk_core +0.45, clk_cfg +2.00
     -
     - not run
     - not run
     - not run
     - 16,370 cells of its own, die 6706.56 x 2683.80 um
     - engine_pod_views.rst
   * - CI target after the bit recovery rework
     - pod
     - global placement
     - clk_bit -4.12, clk_core -0.52
     - -5,582
     - not run
     - not run
     - not run
     - 60.3% of 1652.64 x 2199.96 um, 68,100 cells
     - pod_ci3.rst
   * - resize and detailed placement
     - pod
     - detailed placement
     - clk_bit -4.92, clk_core -0.41
     - -5,865
     - not run
     - not run
     - not run
     - 90,610 instances
     - pod_ci3.rst
   * - first pass, hold-only repair
     - pod
     - GDS, sign-off ended in DRC (out of memory)
     - -7.05 (signoff, func slow)
     - see record
     - -0.22 (fast)
     - 0
     - 0 routing violations; DRC no verdict
     - 68,498 cells, 66% of the core
     - first_pass.rst, pod_route_first.rst
   * - first pass, setup-only repair
     - top
     - GDS, sign-off ended in DRC (out of memory)
     - -3.06 (signoff, func slow)
     - see record
     - -2.18 (slow)
     - 0
     - 0 routing violations; DRC no verdict
     - 2,961 flops, 6706.56 x 2683.80 um
     - first_pass.rst, engine_clock_tree.rst
   * - clock trunks, trial on the first pass's placement
     - top
     - clock tree
     - -4.02 (ports and resets; -0.50 between flops)
     - -35.95
     - +0.03 (slow), +0.02 (fast)
     - 0, with ``SKIP_INCREMENTAL_REPAIR=1`` (see record)
     - not run
     - pod pins 1.96 ns, top sinks 4.29 to 4.66 ns
     - engine_clock_trunks.rst
   * - two-cycle lane step
     - pod
     - global placement
     - clk_bit -1.19, clk_core -0.35
     - -262
     - not run
     - not run
     - not run
     - bit recovery 43,426 cells (own synthesis)
     - commit 3f20c6f
   * - second pass, frozen RTL
     - pod
     - GDS, full sign-off run
     - -2.53 (signoff, func slow)
     - -853
     - -0.076 (slow), -0.047 (fast)
     - 0
     - 0 routing violations
     - 67,438 cells, 64.9% of the core
     - second_pass.rst, rtl_freeze.rst
   * - second pass, frozen RTL, clock trunks
     - top
     - GDS, sign-off without drc, macros, levels
     - -3.21 (signoff, func slow)
     - see record
     - -0.084 (slow)
     - 0
     - 0 routing violations
     - 25,625 cells, 86.6% of the core
     - second_pass.rst
   * - third-pass RTL (intake stage, lane partial sum)
     - pod
     - global placement
     - clk_bit -0.86, clk_core -0.52
     - -297.6
     - not run
     - not run
     - not run
     - 56% after repair
     - rtl_third_pass.rst
   * - second pass, full sign-off runs (extra rule decks left out)
     - pod, top
     - GDS, full sign-off run
     - -2.53 (pod), -3.21 (top)
     - -853 (pod)
     - -0.076 (pod), -2.47 (top, shift output)
     - 0
     - pod clean; top front-end deck out of memory
     - as above
     - second_pass.rst, signoff.csv
   * - third pass, first pod try (RTL a7eefd3)
     - pod
     - global route, stopped on congestion after repair
     - -1.13 after the tree, -1.58 in repair at global route
     - -361 after the tree
     - not read
     - GRT-0116 after repair
     - not run
     - not read
     - third_pass.rst
   * - third pass (RTL 2d90ddd, flow 2adf6ef)
     - pod
     - detailed route, stopped by the flow's 2 h limit in antenna repair
     - -0.846 at global route
     - -309
     - +0.104
     - 0
     - 0 violations after the first detailed route, then 1 antenna violation a round
     - not read
     - third_pass.rst
   * - third pass, top with the registered AXI4-Lite read
     - top
     - global route, stopped
     - not read
     -
     - not read
     - about 13,900 congested tiles after 45 extra iterations
     - not run
     - 4,655 floorplan buffers
     - third_pass.rst
   * - third pass, top without it
     - top
     - global route
     - -2.93 (pod 3 chain ends), -1.91 (phase outputs); read data +0.67
     - see record
     - -0.143
     - 0
     - not run
     - 4,435 floorplan buffers
     - third_pass.rst
   * - fourth pass (RTL of the third pass, flow 6968103), sign-off
     - pod
     - GDS, full sign-off run
     - -1.159 (extracted)
     - -630
     - -0.107
     - 0
     - clean (main decks); one antenna net at 214.6 against 200
     - 68,858 cells, buffers and ties aside
     - fourth_pass.rst, signoff.csv
   * - fourth pass, sign-off
     - top
     - GDS, sign-off run without drc, lvs and levels, then those alone
     - -1.889 (phase outputs), -0.444 (read data)
     - see record
     - -0.378
     - 0
     - see record
     - 17,971 synthesized cells
     - fourth_pass.rst, signoff.csv
   * - routed-database ECO on the fourth pass's databases (not routed)
     - pod
     - timing steps on the saved routed database; route stopped (DRT-1010), and inside
       the detailed route step the router crashed in pin access
     - -1.015 to -0.905 (flow extraction, before routing the changes)
     - -361 to -152
     - 229 gates for the 229 endpoints under 0.05
     - 0 before the ECO
     - not routed
     - 309 cells new or moved
     - eco_pass.rst
   * - routed-database ECO on the fourth pass's databases (not routed)
     - top
     - timing steps on the saved routed database; route stopped (DRT-1010)
     - -1.878 (phase outputs, flow extraction)
     - -7.1 to -6.4
     - 216 gates, 12 endpoints left
     - 0 before the ECO
     - not routed
     - 235 cells new or moved
     - eco_pass.rst
   * - routed-database ECO in rounds, extraction in its own session, first try with the resizer's repair
     - pod
     - round 1 routed (611 nets), antenna rounds 31 to 1
     - -1.015 to -2.561 (flow extraction after routing; single-drive fanout buffers)
     - -361 to -681
     - -0.163 to -0.631 (SRAM B_ADDR[8] after its slew repair)
     - 0
     - 0 violations
     - 309 cells new or moved
     - eco_rounds.rst
   * - routed-database ECO in rounds, own fanout and slew steps
     - top
     - round 1 routed (465 nets), antenna rounds 13, 3, 0; round 2 stopped (DRT-0206)
     - -1.879 (phase outputs), read data +0.32, matcher -0.63 (flow extraction)
     - -7.1 to -7.6
     - -0.452 to -0.232 (a port); 216 gates, 9 endpoints left
     - 0
     - 0 violations
     - 265 cells new or moved
     - eco_rounds.rst
   * - routed-database ECO in rounds, own fanout and slew steps
     - pod
     - round 1 routed (611 nets), antenna rounds 30, 3, 0; round 2 not finished
     - -1.015 to -0.912 (flow extraction)
     - -361 to -157
     - -0.163 to -0.223 (SRAM B_ADDR[8]); 230 gates in round 1
     - 0
     - 0 violations at each route
     - 292 cells new or moved
     - eco_rounds.rst
   * - ECO pass, pod (two rounds, ECO c2af65a), fill, GDS, views, full sign-off
     - pod
     - GDS; SIGNOFF FAIL (rows left over for antenna, clocks, mutants, which pass)
     - -1.164 (sign-off); -0.913 on the flow's nominal wires
     - -357.9
     - +0.137 slow, -0.018 fast (3 endpoints)
     - 0
     - clean (main decks)
     - 68,858 cells, 65.8%
     - eco_signoff.rst
   * - ECO pass, top (two rounds, ECO 8579193), fill, GDS, sign-off without decks
     - top
     - GDS; SIGNOFF PARTIAL
     - -0.754 read data, -1.892 phase outputs, recovery -0.180 (sign-off)
     - see record
     - +0.155 slow, +0.006 fast
     - 0
     - see README
     - 16,263 cells
     - eco_signoff.rst
   * - tree and hold pass, pod (ECO again from the router's database, fast-corner hold
       lists), fill, GDS, views, full sign-off
     - pod
     - GDS; SIGNOFF OPEN (size, slack, electrical)
     - -1.170 (sign-off)
     - -353.2
     - +0.210 slow, +0.030 fast, +0.0295 shift fast
     - 0
     - clean (main decks)
     - 68,858 cells, 65.9%
     - tree_hold_pass.rst
   * - tree and hold pass, top (clock tree, route and ECO again), fill, GDS, sign-off
     - top
     - GDS; SIGNOFF FAIL on a pending row left for clocks, which pass; open slack,
       electrical, gatesim (tool)
     - -0.659 (sign-off; settings into the matcher)
     - -2.97
     - passes at every corner
     - 0
     - clean (main decks)
     - 16,263 cells
     - tree_hold_pass.rst
   * - sizing pass, pod (third ECO round: setup sizing, electrical), fill, GDS, views, full
       sign-off
     - pod
     - GDS; SIGNOFF OPEN (size, slack)
     - -1.000 (sign-off)
     - -120.4
     - +0.208 slow, +0.036 fast, +0.030 shift fast
     - 0
     - clean (main decks)
     - 68,858 cells, 66.1%
     - sizing_pass.rst
   * - sizing pass, top (ECO again from the router's database with sizing and a clock
       delay at the clk_cfg divider), fill, GDS, sign-off
     - top
     - GDS; open gatesim (tool) and levels (the pod's OPEN)
     - +0.045 (sign-off)
     - 0
     - +0.216 slow, +0.037 fast, +0.037 shift fast
     - 0
     - clean (main decks)
     - 16,263 cells
     - sizing_pass.rst
   * - unchain pass, pod (third ECO round again: the resizer's buffer chains out, sizing,
       electrical), fill, GDS, views, full sign-off
     - pod
     - GDS; SIGNOFF OPEN (size, slack)
     - -1.003 (sign-off)
     - -119.3
     - +0.201 slow, +0.036 fast, +0.030 shift fast
     - 0
     - clean (main decks)
     - 68,858 cells, 66.0%
     - unchain_pass.rst
   * - unchain pass, top (second and third ECO rounds again, ``sg13g2_buf_4`` as the
       clk_cfg divider's clock delay), fill, GDS, sign-off
     - top
     - GDS; open gatesim (tool) and levels (the pod's OPEN)
     - +0.045 (sign-off)
     - 0
     - +0.216 slow, +0.037 fast, +0.037 shift fast
     - 0
     - clean (main decks)
     - 16,263 cells
     - unchain_pass.rst
   * - pod's next layout (300 um tree buffer distance, pin buffers, chains out at the
       tree), from the sizing pass's placement
     - pod
     - routed (no DRC or antenna violation); its ECO is the shallow-tree pass's
     - -0.820 after the tree (placement parasitics)
     - -121.8
     - +0.112 (slow, placement parasitics)
     - 0 at global route
     - not run
     - not measured
     - unchain_pass.rst
   * - fifth-pass RTL (lane edge terms and carry selects, one-hot marker times in the
       server, builder writes without the split point), run 5
     - pod
     - global placement
     - clk_bit -0.53 (lane tracker), clk_core -0.85 (frame decoder, RTL unchanged)
     - -28.0
     - not run
     - not run
     - not run
     - 148,748 cells synthesized
     - rtl_fifth_pass.rst
   * - shallow-tree pass, pod (the next layout's three ECO rounds), fill, GDS, views, full
       sign-off
     - pod
     - GDS; SIGNOFF FAIL (clocks: port skew 0.5645 ns at clk_core; size, slack open)
     - -0.911 (sign-off)
     - -111.2
     - +0.108 slow, +0.031 fast, +0.031 shift fast
     - 0
     - clean (main decks)
     - 68,858 cells, 64.8%
     - shallow_tree_pass.rst
   * - shallow-tree pass, top (from its placement on the pod's new views, three ECO rounds,
       the third again with the electrical step and then with its slew limit), fill, GDS,
       sign-off
     - top
     - GDS; open gatesim (tool) and levels (the pod's FAIL); electrical passes once its
       row is gone
     - +0.219 (sign-off)
     - 0
     - +0.214 slow, +0.031 fast, +0.038 shift fast
     - 0 at global route
     - see record
     - 16,263 cells
     - shallow_tree_pass.rst
   * - balance pass, pod (second and third ECO rounds again, the second moving 5 leaf
       buffers and 13 clock gates), fill, GDS, views, full sign-off
     - pod
     - GDS; SIGNOFF OPEN (size, slack); clocks pass (port skew 0.362 ns)
     - -0.912 (sign-off)
     - -114.2
     - +0.107 slow, +0.021 fast, +0.021 shift fast
     - 0
     - clean (main decks)
     - 68,858 cells, 64.8%
     - balance_pass.rst
   * - balance pass, top (third ECO round again on the pod's new views), fill, GDS,
       sign-off without mutants and gatesim
     - top
     - GDS; PARTIAL, 25 passed
     - +0.219 (sign-off)
     - 0
     - +0.214 slow, +0.018 fast, +0.038 shift fast
     - 0 at global route
     - see record
     - 16,263 cells
     - balance_pass.rst
   * - fifth-pass RTL (branch timing5 with main merged), pod layout in a folder of its
       own
     - pod
     - detailed route, no violation; routed-database ECO (three rounds)
     - -0.353 after the tree's repair, -0.149 after the ECO (flow's extraction)
     - -123.5, -4.4
     - not measured
     - 0
     - 0 router violations
     - see record
     - balance_pass.rst
   * - fifth pass, pod (fifth-pass RTL merged; fourth ECO round for hold with the smaller
       delay gates on trial), fill, GDS, views, full sign-off
     - pod
     - GDS; SIGNOFF OPEN (size, slack); mutants 26 of 30 and 20 of 20 with the new bench
     - -0.148 (sign-off)
     - -4.41
     - +0.106 slow, +0.018 fast, +0.028 shift fast
     - 0
     - clean (main decks)
     - 70,908 cells, 66.1%
     - fifth_pass.rst
   * - fifth pass, top (again from synthesis on the pod's new views; third ECO round with
       the slew chain and a buffer after the clk_bit root mux), fill, GDS, layout checks
     - top
     - GDS; SIGNOFF OPEN (gatesim ``tool:`` row, levels), 28 passed
     - +0.335 (sign-off)
     - 0
     - +0.195 slow, +0.043 fast, +0.043 shift fast
     - 0 at global route
     - see record
     - 16,263 cells
     - fifth_pass.rst
   * - settings-write restart as an event in the chunk stream, RTL of main against the
       restart RTL
     - pod
     - floorplan
     - see record (floorplan, ideal clocks, no wires)
     -
     - not run
     - not run
     - not run
     - 70,934 and 69,891 cells without buffers and ties
     - restart_event.rst
   * - repair pass, repaired RTL (commit e54f824) with the new crossing uncertainty
     - pod
     - fourth ECO round (fill and GDS after it)
     - -0.859 after the fourth round (flow's extraction); -0.658 after the tree
     - -154.2 after the tree
     - -0.137 mixed corners after the fourth round (flow)
     - 0 at global route
     - 0 after detailed route
     - 81,423 cells in synthesis
     - repair_pass.rst
   * - repair pass, on the pod's tree-stage views
     - top
     - third ECO round
     - -0.096 (flow's extraction)
     -
     - -0.110 mixed corners (flow)
     - 0 at global route
     - 0 after detailed route
     - see record
     - repair_pass.rst
   * - restart-point pass, trial of the top's ECO chain on the repair pass's top and pod
       views with this pass's ECO changes (a copy of the top's build folder)
     - top
     - fourth ECO round
     - +0.131 (``--only slack``)
     -
     - -0.015 fast (``--only slack``)
     - 0 at global route
     - 0 after detailed route
     - see record
     - restart_point_pass.rst
   * - restart-point pass, RTL of commit 05a01fa
     - pod
     - third ECO round, fill, GDS and views
     - -1.259 (sign-off, slow); -4.267 after the second round (flow); -0.267 after the tree
     - -23.2 after the third round (flow)
     - -0.256 fast (sign-off)
     - 1 edge at global route, cleared by detailed route
     - 0 after detailed route
     - 81,054 cells in the final netlist
     - restart_point_pass.rst
   * - restart-point pass, the repair pass's routed top on this pass's final pod views
     - top
     - third ECO round, fill, GDS, renamed cells
     - +0.137 (sign-off, slow)
     -
     - +0.018 (sign-off)
     - 0 at global route (repair pass)
     - 0 after detailed route
     - see record
     - restart_point_pass.rst
   * - travel pass, RTL of commit 4e4e341
     - pod
     - fourth ECO round (ports to the top's shapes), fill, GDS and views
     - -2.113 (sign-off, slow); -12.250 after routing and -3.396 after the second round
       (flow); -0.205 after the tree
     - -119.0 after the third round (flow)
     - +0.024 fast (sign-off)
     - 4 edges at global route, cleared by detailed route
     - 0 after detailed route
     - 82,440 cells in the final netlist
     - travel_pass.rst
   * - travel pass, the repair pass's routed top on this pass's final pod views
     - top
     - third ECO round, fill, GDS, renamed cells; GDS again on the pod with its ports
       moved back
     - +0.148 (sign-off, slow)
     -
     - +0.020 (sign-off)
     - 0 at global route (repair pass)
     - 0 after detailed route
     - see record
     - travel_pass.rst
   * - outline pass, RTL of commit 006fbd4 on the new outline, flow of commit 64a33b2
     - pod
     - third ECO round, fill, GDS and views
     - -0.301 (sign-off, slow); -0.810 after routing (flow)
     - -1.0 after the third round (flow)
     - passes at every corner (sign-off)
     - 0 at global route
     - 0 after detailed route
     - 82,719 cells in the final netlist
     - outline_pass.rst
   * - outline pass, the top laid out again on the pod's views of its tree stage
     - top
     - third ECO round, fill, GDS; signed off on the pod's final views
     - -0.071 (sign-off, slow); -1.456 after routing (flow)
     - -1.7 after the third round (flow)
     - -0.012 fast (sign-off)
     - 0 at global route
     - 0 after detailed route
     - see record
     - outline_pass.rst


.. list-table:: Function runs
   :header-rows: 1

   * - commit
     - bench
     - mutants, all
     - mutants, control logic
     - note
   * - a76553d
     - 9 of 9 runs pass
     - 23 of 30
     - 9 of 20
     - survivors in lanes of particular pods that no case used for their protocol
   * - ab9bed6
     - 9 of 9 runs pass
     - 23 of 30
     - 14 of 20
     - cases rotate every protocol over every lane of every pod; survivors listed in
       ``signoff/pending``
   * - c4b66cf
     - 9 of 9 runs pass (``tests/bench/run.sh``), latency 26, record rate 100
     - not rerun
     - not rerun
     - two-cycle lane step and CAN end-of-frame rules merged; the mutant draw of this
       RTL is not measured yet
   * - 2d90ddd
     - 10 of 10 runs pass at both levels, latency 25, record rate 100
     - pod 25 of 30, top 27 of 30
     - pod 18 of 20, top 12 of 20 (15 needed)
     - timing branch merged, two-cycle intake step, lane partial-sum register, registered
       AXI4-Lite read selection
   * - e5b9cae
     - 10 of 10 runs pass at the top, latency 27, record rate 100
     - pod 25 of 30, top 27 of 30
     - pod 18 of 20, top 14 of 20
     - ``latency`` and ``corners`` reach the flush grant of pod 0 and the third marker
       of pod 2, lane 3; ``mutants_third_pass.rst``
   * - 0ff1bd4
     - 11 of 11 runs pass at the top, latency 27, record rate 100, 36.4 s
     - top 27 of 30
     - top 14 of 20
     - bench in two time steps a cycle, queued register accesses, run
       ``timebase_guard`` at a guard of 64; ``bench_time.rst``
   * - 876301e
     - 11 of 11 runs pass at both levels, latency 27, record rate 100
     - pod 25 of 30, top 27 of 30
     - pod 18 of 20, top 14 of 20
     - full sign-off runs of the fourth pass; ``fourth_pass.rst``
   * - 58a3df8
     - 11 of 11 runs pass at both levels, latency 27, record rate 100; 60.2 s in the
       pod's run and 48.2 s in the top's, each beside other runs
     - pod 26 of 30, top 27 of 30
     - pod 18 of 20, top 15 of 20
     - the corners case catches pod survivor 3; ECO-pass sign-off runs,
       ``eco_signoff.rst``
   * - 5bbfd0d
     - 11 of 11 runs pass (``make bench``), latency 27, record rate 100, 49.4 s
     - not run
     - not run
     - fifth-pass RTL; ``rtl_fifth_pass.rst``
   * - cecd133
     - 11 of 11 runs pass at both levels, latency 27, record rate 100; 37.1 s in the
       pod's run (on 4e5ed56, with the same RTL and bench) and 34.8 s in the top's
     - pod 26 of 30, top 27 of 30
     - pod 18 of 20, top 15 of 20
     - shallow-tree pass sign-off runs, ``shallow_tree_pass.rst``
   * - ff46f74
     - 11 of 11 runs pass at both levels, latency 27, record rate 100; 40.9 s in the
       pod's run (all cores busy) and 34.7 s in the top's
     - pod 26 of 30, top not run
     - pod 18 of 20, top not run
     - balance pass sign-off runs, ``balance_pass.rst``
   * - f8d12f2
     - 11 of 11 runs pass at both levels, latency 27, record rate 100; 36.6 s in the
       pod's run and 36.8 s in the top's
     - pod 26 of 30, top 25 of 30
     - pod 20 of 20, top 13 of 20 (14 needed)
     - fifth-pass RTL; reset runs keep the channel settings, a lane 7 tracking phase in
       ``corners``; ``fifth_pass.rst``
   * - 5bd3719
     - 11 of 11 runs pass at both levels, latency 27, record rate 100; 36.2 s in the
       pod's run and 37.6 s in the top's (CI)
     - pod 26 of 30, top 26 of 30
     - pod 20 of 20, top 15 of 20
     - a second tracking phase in ``corners`` (lanes 0, 5 and 3); ``fifth_pass.rst``
   * - 5be163d
     - 11 of 11 runs pass (``make bench``), latency 27, 26.0 s
     - not run
     - not run
     - settings-write restart as an event in the chunk stream; ``restart_event.rst``
   * - 6191f28
     - 11 of 11 runs pass at both levels; 39.1 s in ``make bench`` and 42 s in the pod's
       run, both on a loaded machine (37.9 s for the bench of 50e1f08 the same way)
     - pod 26 of 30, top 26 of 30
     - pod 16 of 20, top 17 of 20
     - new ``deadlines`` phase of the ``timebase_guard`` run (UART stop samples at their
       idle deadlines, SPI data off the shifting edge); ``mutant_survivors.rst``
   * - 323b623
     - 11 of 11 runs pass (``make bench``), 37.2 s
     - not run
     - not run
     - settings taken at one restart point, ``config_live_c`` and the lane settings
       check; ``restart_point_pass.rst``
   * - 9efbe13
     - 11 of 11 runs pass at both levels (CI), latency 27, record rate 100
     - pod 28 of 30, top 24 of 30 (26 needed)
     - pod 15 of 20, top 14 of 20
     - the restart-point RTL's first draw at the top; ``restart_point_pass.rst``
   * - 49eabd0
     - 11 of 11 runs pass at both levels (CI); 45.1 s in ``make bench`` for 77c0079 on a
       loaded machine
     - pod 28 of 30, top 26 of 30
     - pod 15 of 20, top 16 of 20
     - ``corners`` phases for the top's survivors 5, 14, 107 and 108;
       ``mutant_survivors.rst``
   * - 6d2869b
     - 11 of 11 runs pass at both levels (CI); 37.76 s in ``make bench`` on a loaded
       machine
     - pod 27 of 30, top 26 of 30
     - pod 15 of 20, top 16 of 20
     - settings carried with the restart flag, ``config_live_d``; the draws are new with
       the RTL; ``travel_pass.rst``
