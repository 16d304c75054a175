Mutant survivors on main
========================

On the RTL of commit 9efbe13 the top's draw caught 24 of 30 mutants and 14 of 20 in
control logic, two short of the bar of 26. The RTL is unchanged here. The ``corners`` case
gets two last phases.

The netlist that the draw simulates (``mutants/mutated.v`` in the sign-off run's folder)
shows where each mutant sits.
Survivor 5 inverts remaining-time bit 20 only in the sum of block 2 that is taken
when no carry enters the block, that is when the low 14 bits of the difference borrow.
Survivor 108 sits in the carried copy of block 3, and survivor 14 in the clock invert bit
of pod 2's channel 0 alone.

Deadlines far from the last edge (5, 107, 108)
-----------------------------------------------

- 5 (pod 0, channel 1) makes the remaining time 2^20 units early or late after each
  record whose difference borrows in its low 14 bits. Lane 1 now sends 0xFF with an idle time of 0x120000 units, which ends 65,536
  units after its stop sample. After the time mark that follows the last edge (a step
  of 11 units, the second character), the deadline comes 2^20 units early, so the
  character ends ``TRUNCATED``.
- 108 (pod 2, channel 5) acts only for a step with bit 23 set. Every earlier phase has
  records of other lanes inside the slow characters, so no step came near 2^23. Lane 5
  now runs alone at 0xFFFFF units with an idle time of 0x940000 units. Its 0x00 takes
  nine low bits in one step of 0x8FFFF7 units, which the mutant reads as a passed
  deadline.
- 107 (pod 2, channel 3) loses the carry out of bit 1 of the trim, so a record up to 3
  units before the deadline counts as past it and the lane takes the sample points up
  to the deadline at once. No lane of ``deadlines`` has a margin of 1 or 2 on pod 2's
  channel 3. Lane 3 now sends 0xFF at 16 units with its stop sample a unit before the
  deadline. A toggle of lane 7 comes 3 units before the deadline, 4 or 8 units after the
  record before it, and the next start bit comes in between. The unmutated lane sees
  the start bit first and ends the character with ``FRAMING``.

SPI on every lane (14)
----------------------

Two SPI phases put data on every lane of every pod (lanes 0 to 3 and 5 with the clock on
lane 6, then lanes 4, 6 and 7 with the clock on lane 0), with the invert bits of the clock
and select channels set and data that changes between the sampling edge and the next edge
of the other kind, as in ``deadlines``. With the mutant, channel 16 samples on the wrong
edge and its bytes come out shifted by one bit.

Tracking on pod 3's lane 6 (96)
-------------------------------

The mutant makes ``seen_q`` toggle in every cycle without an edge load and clear at one,
so whether an edge updates the estimate depends on the parity of the number of
``clk_bit`` cycles since the lane's previous edge load. Records that come back to back
are two cycles apart, which would keep that parity the same at every edge and may be why
the tracking lanes of ``corners`` pass. We tried 0x55 and 0x0F on lane 6 of every pod at
the end of ``timebase_guard``, set to 190 units on a wire at 223 with tracking on,
between time marks after which the timebase runs. In the model, leaving out any one of the first eleven
updates changes the 0x0F frame, but a copy of the RTL with the mutant still passed the
run, so that traffic was not kept and 96 stays a survivor.

Survivors left
--------------

- 18 cannot be reached from the block's ports. A frame's protocol is the frame decoder's
  copy of ``CH_CONTROL`` bits 2:0, and only a lane with protocol 1 to 4 forms items, so
  no frame of protocol 0 or 5 to 7 reaches the matcher.
- 15 and 25 are of the same kinds as the earlier draw's 13 and 22 below: the timebase
  limit one unit high, and the bit reset's clear before the ports close. No traffic was
  found for them.
- 12 drops one carry of the prefix tree for the high half of the edge interval (pod 3,
  channel 4). A test needs tracking on that lane with intervals whose high halves carry
  through the dropped node, which was not tried.
- 94 inverts one node of the "more than sixteen samples" test of pod 3's lane 0, which
  only decides anything for an open CAN frame on a dominant level with more than sixteen
  samples in one record. No traffic was written for it.
- 100 lets an I2C take happen without an SCL change on pod 3's lane 2. A held bit is set
  only at an SCL rise, so a take needs SCL low without a change, and no such case was
  found.
- 110 (pod 1's intake) was not examined.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - before (9efbe13)
     - after
   * - top draw, all
     - 24 of 30
     - 26 of 30
   * - top draw, control logic
     - 14 of 20
     - 16 of 20
   * - ``corners`` records, largest pod
     - 2,445
     - 2,655
   * - ``corners`` frames
     - 1,503
     - 1,599

Copies of the RTL outside the repository, with a ``POD`` parameter passed down so that
each mutant sits in one pod and channel as drawn, were run through ``tests/bench/run.sh``
with ``BENCH_RTL``:

.. list-table::
   :header-rows: 1

   * - copy
     - ``corners``
     - ``timebase_guard``
   * - 14 (pod 2, channel 0) and 107 (pod 2, channel 3)
     - fails: bytes of channel 16 shifted, 8 headers of channel 19 wrong
     - passes
   * - 5 (plain block only), 108 (carried block only), 96 (toggling)
     - fails: 2 headers of channel 21 wrong; the run stops waiting for that frame before
       channel 1 is judged
     - passes, with and without the tracking traffic above
   * - 5 alone
     - fails: the second 0xFF of channel 1 ends ``TRUNCATED`` (header 018021000d5efb55 against 010121000d5efb55), as in the draw
     -

A first copy that inverted bit 20 in both blocks, and one that held ``seen_q`` at 0,
failed the bench before these phases, so neither is the drawn mutant. That led us to
read the draw's netlist.

The draw itself, ``signoff run signoff/decode_engine.toml --only
lock,design,bench,mutants,coverage -j 4``, gave PASS for design (14 of 14), bench (15 of
15), mutants (26 of 30 and 16 of 20, 1,748 s) and coverage (3 of 3), with no lock file to
compare with. The bench check noted 43 s for all runs, over the 40 s allowed, on a machine
at a load average near 10. ``make bench`` took 40.1 s before these phases at a load near 2
(``corners`` 3.1 s) and 50.7 s after them at a load near 9 (``corners`` 4.3 s), so the cost
of the phases was not measured on a quiet machine. The case's cycle estimate grows from
3,695 to 3,900. The pod's draw was not run again.

Earlier draw (commit 50e1f08)
-----------------------------

On the RTL and bench of commit 50e1f08 the top's draw caught 25 of 30 mutants, one short
of the bar, and 15 of 20 in control logic. The pod's draw passed with 26 of 30 and 16 of
20. The RTL is unchanged here. Two cases get new stimulus, and one of them is a new second
phase of the ``timebase_guard`` run.

Idle deadlines (7, 91, 97)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Survivors 7 and 91 sit in the carry chain of the low block that forms the remaining time
less the step (pod 1, lanes 2 and 1), and 97 in the trim comparison of pod 0, lane 0. With
7, the carry out of bit 1 is lost when the remaining time has bit 1 set and the step has
it set too, so the stored remaining time drops 4 units below its value. The deadline then
comes early, and no case had a sample point within a few units of a deadline.

The new case ``deadlines`` runs UART on lanes 0 to 3 of every pod with an idle time of
floor(U/2) + 8U plus a margin of -2 to +3 units. The stop sample of a 0xFF character lies
a margin before the deadline, so it is taken for a positive margin and lost for the others
(``TRUNCATED``). A quarter of the start bits come less than half a unit interval ahead of
the stop sample before them, which gives a lane an edge shortly before its deadline with a
sample point in between, the case that the trim decides. Toggles of lane 7 and SPI on lanes
4 to 6 bring records of every step size between each last edge and its stop sample.

Clock invert on SPI (12)
~~~~~~~~~~~~~~~~~~~~~~~~

With the protocol test stuck, a lane applies the invert bit of its clock channel whatever
its protocol, so an SPI lane samples on the wrong clock edge when its clock channel has
the bit set. The protocols case now sets the invert bits of its SPI clock and select
channels, which the specification says are taken as recorded. Its data changes on the
shifting edge, however, so both edges read the same bits. ``deadlines`` therefore runs SPI
(mode equal to the pod number) on lane 4 with the clock on lane 5 and select on lane 6,
both off with their invert bits set, and the data changes 1 to ``half - 1`` units after
the sampling edge (``half`` more in modes 1 and 3), between the sampling edge and the next
edge of the other kind.

Checks by hand
~~~~~~~~~~~~~~

A copy of the RTL outside the repository had 97 in pod 0, 7 in pod 1 and the clock invert
mutant on all eight channels of pod 2, each in its own copy of the pod's modules. The
``timebase_guard`` run failed on all three pods::

    BENCH FAIL [bit 7670 core 3793] unexpected header on channel 10: last 1 user 90
      data 00802a0000010407, expected last 0 user 90 data 00212a0000010407

with 8 errors on channel 0, 7 on channel 10 and 5 on channel 20. The ``protocols`` run
passed on that copy, as expected from its SPI timing.

Draws
~~~~~

.. list-table::
   :header-rows: 1

   * - draw
     - before (50e1f08)
     - after
   * - top, all
     - 25 of 30
     - 26 of 30
   * - top, control logic
     - 15 of 20
     - 17 of 20
   * - pod, all
     - 26 of 30
     - 26 of 30 (same survivors)
   * - pod, control logic
     - 16 of 20
     - 16 of 20 (same survivors)
   * - ``timebase_guard`` run
     - 0.96 s
     - 1.76 s
   * - bench, ``make bench``
     - 37.9 s
     - 39.1 s

The bench times were taken a few minutes apart on a machine that ran two layout flows, so
they are well above the 33.4 s of a quiet machine. The pod's sign-off bench check measured
42 s in all and noted that this is over 40 s.

The commands were ``signoff run signoff/decode_engine.toml --only
lock,design,bench,mutants -j 4`` and the same on ``signoff/decode_pod.toml``, each with its
own ``--out`` folder. Design and bench pass at both levels, and there is no lock file to
compare with. The top's mutant check passes in 1,511 s and the pod's in 705 s. Coverage
and gate-level runs were not rerun.

What stays uncaught
~~~~~~~~~~~~~~~~~~~

- 12, the clock invert mutant of pod 2, survives the draw. The drawn bit belongs to one
  channel's copy of the expression, and only lane 4 runs SPI with data that changes off the
  shifting edge. SPI with that timing on the other lanes of pod 2 should catch it. This
  was not tried.
- 16, the range test of the frame's protocol in the matcher, stuck at 1. Every frame of a
  pod carries protocol 1 to 4, and the hits are cleared between frames, so no output that
  the specification defines can change.
- 13, bit 0 of the timebase limit's low difference stuck at 1 (pod 0). The limit runs up to
  one unit high. Frames do not depend on the timebase, and only a record that arrives
  exactly at the edge of the guard would show it, which depends on the front end's
  latency in cycles and not on the specification.
- 22, the ports-closed term inverted in pod 1's bit reset. The clear then comes before the
  ports close and ends while the request is still held. The specification leaves free
  which frames in flight a single-domain reset loses, and we found no traffic that shows
  a difference beyond that. No test was written for it.
- 96, 100 and 107 in the top's control logic, and the pod's eight survivors (12, 26, 28
  and 30, and 100, 101, 103 and 106 in control logic), were not examined again. The pod's
  100, 103 and 106 are in the same deadline and trim logic as the top's 7 and 97, but on
  lanes 7, 1 and 3 and in bits 13 and 15 of the upper block, which need idle times above
  8,192 units.
