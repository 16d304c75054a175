Mutants on the third RTL pass
=============================

On the RTL of the third pass the top's draw caught 27 of 30 mutants but only 12 of 20 in
control logic, below the bar of 14. The pod's draw caught 25 of 30 (26 needed) and 18 of
20. The RTL is unchanged here. Two generated cases get new stimulus, and each catches one
of the top's control survivors.

Survivors before
----------------

From ``signoff run signoff/decode_engine.toml --only mutants`` on commit b2486f5::

    survivor 100 (control): rtl/chunk_builder.sv:122: '2'(m) < append_markers && slot == 2'(s)'
      stuck at 0 ... in the logic of u_pod2.u_bit_recovery.g_lane[3].u_builder.joined_position
    survivor 109 (control): rtl/chunk_server.sv:62: 'open_used[candidate]' inverted,
      in the logic of u_pod0.u_bit_recovery.u_server.flush_chosen

The other control survivors were 95, 96, 98, 105, 107 and 108 (below), and the survivors
in the whole draw were 14, 16 and 22.

Flush grant in pod 0 (109)
--------------------------

With the select inverted, the chunk server grants the flush to the first lane whose open
chunk is empty, so a lane with a partial chunk never gets the grant and its chunk leaves
only when the chunk timeout runs out, 32 ``clk_bit`` cycles after its first item. The
output is still correct, only late. The frames of the ``latency`` case on pod 0 took at
most 26 cycles with this mutant, against the limit of 28, because none of them was close
to the limit before its last chunk waited.

In the ``latency`` case, pod 0 now also sends the I2C frame that ends in a NACK and that
its timebase completes, in step with the same frame on pod 3. Next to pod 3's frame it
sits near the limit, and the mutant pushes it over::

    BENCH FAIL [bit 8144 core 4031] frame 25 on channel 6 took 39 clk_core cycles

The frame was first tried on its own after the last step, and then next to pod 1's and
pod 2's frames; in those places it stayed at 26 cycles with the mutant. Without a
mutant the worst latency of the case goes from 25 to 27 cycles, which is still inside the
limit of 28.

Third marker position in pod 2, lane 3 (100)
--------------------------------------------

The mutated condition is the one for the first marker of an item landing in slot 2, the
third marker of a chunk. With it stuck, that slot keeps the position it held, which is 0
after every renewal, so the mutant shows whenever a chunk takes its third marker as the
first marker of a later item at a nonzero position. No case did this on lane 3: in
``corners`` that lane is the I2C clock while six I2C lanes collect markers.

``corners`` gets a fifth phase between the CAN and the slow UART phases: back-to-back 5N1
characters at 16 units on lanes 0 to 6 of every pod at once. With seven lanes waiting,
the flush grant comes round to each lane slowly enough that a chunk collects a START, its
STOP and the next START from three records::

    BENCH FAIL [bit 8402 core 4160] unexpected header on channel 19: last 1 user 91
      data 0180330000011f72, expected last 0 user 11 data 0101330000011f72

The phase adds 39 records to the busiest pod (1,431) and about 40 estimated cycles, so
the case's budget goes from 1,400 records and 1,800 cycles to 1,450 and 1,850.

Checks of the change
--------------------

Before each sign-off run, every mutant that had been caught by ``latency`` or
``corners`` in either draw was run again on the new cases with the old mutated benches,
and all of them still failed. No case other than those two changed; ``make cases``
rewrites the same files.

.. list-table::
   :header-rows: 1

   * - draw
     - before (b2486f5)
     - after
   * - top, all
     - 27 of 30
     - 27 of 30
   * - top, control logic
     - 12 of 20
     - 14 of 20
   * - pod, all
     - 25 of 30
     - 25 of 30 (unchanged)
   * - pod, control logic
     - 18 of 20
     - 18 of 20 (unchanged)
   * - top bench, worst latency
     - 25 cycles
     - 27 cycles
   * - top coverage, lines and branches
     - 99.6% and 98.9%
     - 99.71% and 98.99%

The commands were ``signoff run signoff/decode_engine.toml --only
lock,design,bench,coverage``, then ``--only mutants`` on the same file and on
``signoff/decode_pod.toml``, each with its own ``--out`` folder and ``-j 4``. The design,
bench and coverage checks pass, and there is no lock file to compare with. The top's
mutant check passes in 1,823 s; the pod's stays open in 874 s, under its entry in
``signoff/pending``. The pod's own bench and coverage checks were not rerun here; its
mutant runs pass with no mutant on.

What stays uncaught
-------------------

Not observable at any output, by inspection of the RTL:

- 105, ``2'(m) < append_markers`` stuck at 1 in ``append_start`` (pod 1, lane 5), and
  pod 98, ``slot == 2'(s)`` stuck at 1 in the same expression (lane 4). Both add writes
  of the START time to slots of the open time buffer that hold no marker yet. A START
  that lands in that slot later writes its own time after the extra one, and a slot of
  another kind or an unused slot has kind 0, whose time the chunk server clears on
  output.
- 107, ``push`` inverted in the intake's ``head_load`` (pod 1). The head then loads from
  the record port in every idle cycle and not in the cycle of the push. The record port
  is a ``clk_core`` register and the push comes in the second ``clk_bit`` cycle of a
  ``clk_core`` cycle, so the head already holds the pushed record.
- 95, ``out_valid_q`` stuck at 1 in the ingest's ``pop`` (pod 2). The change shows only
  when the output register, skid, read data and pending read are all empty while records
  wait in the SRAM. No sequence was found that reaches that state, since a read starts
  whenever fewer than three records sit behind the SRAM.

Not reached by any case yet:

- 108, ``active_e`` forced on for every UART edge (pod 3, lane 7), and 98, the I2C take
  forced on whenever the clock is low and a bit is held (pod 3, lane 2). Neither was
  traced to an output.
- 96, one propagate bit of the sample comparison's carry tree stuck at 1 (pod 0, lane
  5). A case would need times that differ just across that group of bits.
- In the whole draw, 14 (the protocol range check of predicate 0's selector stuck at 1),
  16 (``control_q`` without reset, loaded before any reader) and 22 (pod 1's
  ``ports_closed`` inverted in the bit-domain reset request). These were not worked on,
  as the whole draw passes.
- The pod's own survivors of the whole draw are the ones already listed under
  ``decode_pod:mutants`` in ``signoff/pending``: the fourth CAN stuff scan's history bit
  17 and the identifier bit 17 merge in the fourth segment (a 16-bit chunk never puts
  a frame's bit 17 in that segment), ``control_q`` and ``crc_continue`` without reset,
  and ``item_start_q`` stuck at 1. Its control survivors are 98 (above) and 104,
  ``staged_d`` stuck at 1 on lane 3, which stages items with no bits and no markers;
  it was not traced to an output.

The bench runs took 53 s in all in the sign-off bench check, against the budget of 40 s.
They took 52 to 57 s in the third pass's runs before this change, so the overrun was
already there; the new phase adds about a second to ``corners``. Shortening the bench is
not part of this record.
