Mutant survivors on main
========================

On the RTL and bench of commit 50e1f08 the top's draw caught 25 of 30 mutants, one short
of the bar, and 15 of 20 in control logic. The pod's draw passed with 26 of 30 and 16 of
20. The RTL is unchanged here. Two cases get new stimulus, and one of them is a new second
phase of the ``timebase_guard`` run.

Idle deadlines (7, 91, 97)
--------------------------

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
------------------------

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
--------------

A copy of the RTL outside the repository had 97 in pod 0, 7 in pod 1 and the clock invert
mutant on all eight channels of pod 2, each in its own copy of the pod's modules. The
``timebase_guard`` run failed on all three pods::

    BENCH FAIL [bit 7670 core 3793] unexpected header on channel 10: last 1 user 90
      data 00802a0000010407, expected last 0 user 90 data 00212a0000010407

with 8 errors on channel 0, 7 on channel 10 and 5 on channel 20. The ``protocols`` run
passed on that copy, as expected from its SPI timing.

Draws
-----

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
-------------------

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
