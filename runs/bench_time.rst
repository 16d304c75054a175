Bench time and the smallest timebase guard
==========================================

The bench's ten runs took 53 s together on the third pass, over the 40 s that sign-off
allows, because gate-level and mutant runs repeat them. The RTL is unchanged here.

Where the time went
-------------------

We profiled the ``latency`` run with callgrind. The bench's own code took about 1% of the
instructions. Verilator's scheduler took most of the rest: each time step of the bench
computes the whole trigger vector of the design (about a thousand gated and divided clock
edges) several times and walks the active and NBA regions once or more. The old clock
loop used four time steps a ``clk_bit`` cycle (sample, rising edge, bench edge, falling
edge), so the fixed cost was paid four times.

The simulated time itself was spread over the cases. AXI4-Lite accesses took about 22
``clk_bit`` cycles each, of which one ``clk_cfg`` cycle was the gap before the bench
offered the next access, and they made up a quarter to two thirds of the time of
``protocols``, ``config_live`` and the reset runs. The stores for the cases were sized for
65,536 records and 262,144 beats, and their random fill at start cost about 5% of a short
run.

Changes
-------

- ``clk_bit`` takes two time steps a cycle. Outputs are sampled in the step of the
  rising edge, before it, and the inputs change with the falling edge. The models have no
  delays, so every run printed exactly the same lines as before.
- Accesses of the register map check, the configuration before traffic and the counter
  check are queued back to back. Reads whose expectation comes from the shadow are
  queued after the writes they depend on have completed.
- In-stream writes before the same record go as one group. A write with the wait flag
  still starts its own group.
- The counters are read inside the 300-cycle quiet stretch after the last frame, which
  still lasts at least 300 cycles; the trigger totals are compared after it.
- The case stores hold 16,384 records and beats and 8,192 frames a slot. The largest case
  has 12,405 records and 4,606 beats, and a larger one stops the run at load.

No check, scenario or FIGURE line changed. ``record_rate_pct`` stays 100 over a window of
10,000 cycles and ``frame_latency_cycles`` stays 27. The runs with random ready patterns
(``protocols``, ``config_live``, ``backpressure``) draw their random numbers at other
cycles now, so their stall patterns differ, with the same frames.

Timebase guard run
------------------

Review item T1 asked for a run at the smallest legal guard of 64 units. The new case
``timebase_guard`` writes 64 to ``POD_CONTROL`` of every pod and puts, on UART lanes 0
to 3, glitches whose falling edge is followed by a clean time mark and whose rising edge
is the next record, accepted in the cycle after the mark (lanes 0 and 1) or one and two
cycles later (lanes 2 and 3). The first sample point of the falling edge lies just past
the rising edge, on lane 0 within 2 to 7 units of the mark's time, so a limit that ran
ahead of the record would sample the line low and start a character. Each glitch is
followed by a real character, 96 frames in all. The run checks every frame exactly, as
the other runs do, and reads the guard back from every pod.

What the run can and cannot see
-------------------------------

The run passes at 64. It also passes with a guard of 0 (a scratch copy of the bench that
writes 0 to ``POD_CONTROL``), and with a planted defect in a scratch copy of the RTL that
drops the ingest output from the timebase start condition. In this RTL a record in the
ingest's output register both blocks the start and stops a running timebase at the next
edge, so the timebase never moves before the record after the mark reaches the intake.
The derivation of 64 units in the specification is therefore conservative for this RTL,
and no legal stream shows a guard below 64.

The run fails as soon as the timebase does run ahead of a record. We delayed the glitch's
rising-edge record of lanes 0 and 1 by two cycles in a scratch copy of the case (front-end
latency jitter that the guard of 64 does not cover) and ran it with a guard of 0:

.. code-block:: text

   BENCH FAIL [bit 1834 core 875] unexpected header on channel 24: last 0 user 11
     data 01013800000007d4, expected last 0 user 11 data 0101380000000801
   BENCH FAIL [bit 1844 core 880] unexpected header on channel 0: last 0 user 11
     data 01012000000007d7, expected last 0 user 13 data 0301200000000801

The glitch at 0x7d4 was taken as a start and came out in place of the character at
0x801. With the same delayed records the run passes at guards of 16, 32 and 64, so the
present RTL has more margin than the specification asks for.

Timing
------

``tests/bench/run.sh`` with ``BENCH_NO_BUILD`` on the old and new binaries, three times each,
alternating, on the same machine while other jobs ran on it:

.. list-table::
   :header-rows: 1

   * - run
     - before (s)
     - after (s)
   * - ``protocols``
     - 9.15 / 14.11 / 12.88
     - 7.28 / 5.81 / 7.49
   * - ``workload``
     - 9.61 / 16.19 / 12.50
     - 6.10 / 8.57 / 6.57
   * - ``latency``
     - 3.23 / 3.48 / 3.79
     - 1.70 / 2.16 / 1.75
   * - ``frameheavy``
     - 4.26 / 4.49 / 5.31
     - 5.82 / 3.74 / 2.84
   * - ``heavy_bits``
     - 3.76 / 3.74 / 4.66
     - 2.66 / 3.62 / 2.31
   * - ``backpressure``
     - 9.06 / 7.56 / 9.27
     - 4.47 / 7.38 / 4.81
   * - ``config_live``
     - 6.28 / 6.96 / 8.51
     - 4.06 / 5.51 / 4.53
   * - ``reset_single``
     - 10.21 / 8.01 / 7.27
     - 4.83 / 7.07 / 4.61
   * - ``reset_length``
     - 9.38 / 10.07 / 8.98
     - 6.54 / 5.60 / 5.44
   * - ``corners``
     - 5.89 / 3.94 / 4.81
     - 2.58 / 2.23 / 3.45
   * - ``timebase_guard``
     - (new)
     - 1.68 / 1.53 / 1.19
   * - total
     - 70.84 / 78.55 / 77.99
     - 47.71 / 53.22 / 45.00

The load average was between 13 and 16 during these runs, and the old bench, which took
53 s on a quiet machine, took 71 to 79 s. The new bench takes 0.63 to 0.68 of the old
time with the new run included. The ten old runs simulate 965 us against 1,070 us.

Sign-off, ``signoff run signoff/decode_engine.toml --only design,bench -j 3``: design
and bench pass, 15 of 15 bench items, ``rtl_simulation_s`` 36.4 for the eleven runs
(``workload`` 5.7 s, ``reset_length`` 5.4, ``protocols`` 5.0, ``reset_single`` 4.1,
``backpressure`` 4.1, ``config_live`` 3.0, ``frameheavy`` 2.5, ``heavy_bits`` 2.0,
``corners`` 2.0, ``latency`` 1.5, ``timebase_guard`` 1.1).

The top's mutant check (``--only mutants -j 3``) passes in 2,119 s with 27 of 30 caught
and 14 of 20 in control logic, as before, with the same survivors (14, 16, 22, 95, 96,
98, 105, 107 and 108).

Open points
-----------

- The margin under 40 s is small on a loaded machine. The remaining time is mostly the
  scheduler's fixed cost per time step and the cases' own length (``workload`` streams
  12,400 records, ``heavy_bits`` and ``backpressure`` drain full buffers).
- Coverage and gate-level runs were not rerun on this bench, and the pod's mutant draw,
  whose bench list now has the new run too, was not rerun.
