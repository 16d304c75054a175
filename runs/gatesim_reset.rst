Gate-level runs from random starts
==================================

Sign-off's gate-level runs start every bench run from three random states and from all
ones. Nearly every run from a random start failed at both levels, and most of the top's
still fail after the bench change below. This record covers both failures.

Outputs judged before the power-on reset
----------------------------------------

A reset synchronizer that starts at 0 passes no edge on when ``rst_n`` falls at 1 ps,
and the flops behind it keep their start value until their clock runs. The divider's
flops are cleared by the first ``clk_bit`` edge, but the bench judged ``core_phase`` in
the samples before that edge. The divider holds ``clk_core`` and ``clk_cfg`` through the
whole power-on reset, so everything behind them keeps its start value until their first
edge, 4 ``clk_bit`` cycles after ``rst_n`` rises. The bench judged those ports during
the reset, in the cycle after its release, and in the handshake monitors at that first
edge::

    BENCH FAIL [bit 1 core 0] core_phase 1 cfg_phase 1 while rst_n holds the divider
    BENCH FAIL [bit 1 core 0] s_rec_tready 0010 while its pod is in reset
    BENCH FAIL [bit 84 core 1] rvalid without a read waiting for its data

In silicon the reset acts at its level, so this comes from simulating by edges. The
bench now judges the divider's outputs from the second ``clk_bit`` edge. The ports of
``clk_core`` and ``clk_cfg`` are not judged during the power-on reset, and the monitors
skip the first edge of each clock after it; they judge from the samples after that edge.
Every later reset is judged as before: the block and domain resets of ``reset_single``
and ``reset_length``, and the reset that ends the test-mode check.

Each changed check was run against a scratch copy of the RTL, built with the bench
outside sign-off:

.. list-table::
   :header-rows: 1

   * - fault in the scratch RTL
     - run
     - first failure
   * - ``core_phase`` resets to 1
     - ``latency``, zero start and random start
     - ``[bit 2 core 0] core_phase 1 cfg_phase 0 while rst_n holds the divider``
   * - ``s_rec_tready`` high while the pod's core reset is low
     - ``reset_single``
     - ``[bit 7662 core 3788] s_rec_tready 1111 while its pod is in reset``
   * - the same
     - ``reset_length``
     - ``[bit 2005 core 960] s_rec_tready 1111 while its pod is in reset``
   * - ``s_axil_rvalid`` high while the register block's reset is low
     - ``latency``
     - ``[bit 88 core 2] rvalid without a read waiting for its data``, at the second
       ``clk_cfg`` edge after the release
   * - the same
     - ``reset_single``
     - ``AXI4-Lite awready 0 wready 0 arready 0 bvalid 0 rvalid 1 in reset``, 173 times

The ``s_rec_tready`` fault no longer fails ``latency``. It showed there only in the
power-on reset, which no longer judges that port.

Counters the power-on reset never clears
----------------------------------------

The top's runs failed register reads at 0xA84, 0xA0C, 0xA1C, 0xA6C and 0xA7C. These
are pod 1's ``POD_STATUS`` and ``CH_STATUS`` words (``record_count_q``, ``ended_q`` and
``errored_q`` in ``pod_registers``). The value read, less the value expected, is the
same for every run from one seed (``e01fa05e - d2 = e01fab47 - bbb = e01f9f8c`` for the
first seed). The third seed fails elsewhere: frames on channels that no case turns on
(channel 13 and channel 29, channel 5 of pods 1 and 3), and frames that never arrive.

The synthesized netlist fails the same reads with the same values (``read of a84
returned 4fb5d40b`` on both netlists for the second seed). The pods are simulated from
their RTL in both, so this is not a race in the top's clock tree or a fault of the
routed netlist.

A probe bound into the pods in a scratch build of the synthesized netlist showed the
cause. In pod 1, ``core_base_n`` and ``core_reset_n_q`` start at 0 and
``record_count_q`` starts at ``e01f9f8c``. The counters sit behind clock gates that
stay shut during reset. They see no reset edge, because their reset was low from the
start, and no clock edge, so ``core_reset_n_q`` rises at 457.5 ns with the count
unchanged::

    PROBE decode_engine_tb.dut.u_u_pod1.u_probe t=2 start: core_base_n 0 core_reset_n_q 0
      cfg_rst_n 0 record_count e01f9f8c control5 1a52a tready 1
    PROBE decode_engine_tb.dut.u_u_pod1.u_probe t=457500 core_base_n 1 core_reset_n_q 1
      record_count e01f9f8c control5 1a52a

Channel 5's ``CH_CONTROL`` is stuck in the same way behind ``cfg_rst_n``, so channels
come up switched on. Runs that apply a block reset while the clocks run
(``reset_single``, ``reset_length``) pass from the first two seeds. A scratch bench that
applies the power-on reset twice passed all 40 runs on the synthesized netlist. In the pod's
own gate-level runs the pods are netlists, and every run passes. There, sign-off's cell
models evaluate each flop once at time zero, which clears it if its reset starts low.
The RTL pods in the top's runs get no such evaluation (``or posedge so_power_on`` in
the netlist's flops).

The cause lies in how the flow simulates the pods inside the top. It is not in the RTL
as built in silicon, and not in the bench's expectations, so neither the RTL nor the
flow was changed. Possible fixes:

- Flow: give the RTL of a macro the same time-zero evaluation as netlist flops, or
  simulate the pods from their netlists in the top's runs.
- RTL: hold the clock gates of the pod's settings and status counters open while their
  reset is low, so that the ``clk_core`` edges under the synchronized reset clear them.
  This adds an OR gate to each of 42 enables. Other gated flops in the pod may need the
  same change, since the third seed's missing frames were not traced to a register.
- Bench, not taken: a second ``rst_n`` pulse after the power-on release. It passes every
  run, but a flop without a reset that gets loaded between the two pulses would no
  longer show a random start.

Results
-------

``signoff run signoff/decode_pod.toml --only bench,gatesim`` and the same for
``decode_engine``, at each commit of the bench. The table gives runs passed out of 40 for
each netlist: 10 runs, each from three random starts and from all ones. The earlier pod
runs are from the sign-off run of the frozen RTL with the bench of the main branch, and
the earlier top runs are from the second pass.

At c6603ac the pod's runs failed only from the third seed, on ``rvalid`` at the first
``clk_cfg`` edge, which aec0a6c leaves unjudged. On the synthesized netlist, the top's
runs that still fail all passed with the power-on reset applied twice. Their failed reads and stray frames were
traced to the counters and settings above; their missing frames were not traced. The pod's pending row for gatesim
is removed, since sign-off reports that nothing fails under it.

.. list-table::
   :header-rows: 1

   * - level and netlist
     - before
     - c6603ac
     - aec0a6c
   * - pod, synthesized
     - 10
     - 30
     - 40
   * - pod, final
     - 10
     - 30
     - 40
   * - top, synthesized
     - 12
     - 14
     - 14
   * - top, final
     - 14
     - 14
     - 14

Mutants at aec0a6c (``signoff run ... --only mutants``) are as before: the pod's draw
catches 25 of 30 and 18 of 20 in control logic, and the top's 27 of 30 and 15 of 20.

Not run: the top's runs with the pods as netlists, and either fix for the stuck
counters. The probe and the twice-reset bench were scratch builds outside sign-off, on
the synthesized netlist only.
