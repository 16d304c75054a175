Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it, working
from the requirements and the plan alone. A second round of cases came from a later
reading of the same documents. Each row gives the failing case as found, the fix that the
specification now carries, and what covers it. A cover marked *open* is not built yet and
is listed in ``signoff/pending``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last UART character of a burst (or a CAN end of frame, an I2C STOP, an SPI
       select rise on a third channel) has no edge after it, so it waits for the next
       record, possibly seconds later, and closes as an error.
     - high
     - Local timebase per pod that passes sample points and idle deadlines beyond the
       last record; chunks may carry only an event; SPI data channels are paired with
       their select channel.
     - bench ``protocols`` (last frame of every burst ended by the timebase), ``latency``
   * - R2
     - One-byte frames on 32 channels overflow the one word per cycle frame path while
       every pod is inside 16 bits per record; a short window hides it.
     - high
     - Both bounds stated (Throughput); a one-byte frame is two packet words; the record
       rate is measured over at least 10,000 cycles.
     - bench ``workload`` (``record_rate_pct``), ``frameheavy``
   * - R3
     - Start-of-frame resync travelling behind the chunk queue reaches the lane records
       late, so a false start arms a channel and the real start is decoded as data.
     - high
     - Start decisions are made per record in each lane's frame tracker, inside bit
       recovery, so the loop closes in the lane's own cycle and never passes the chunk
       queue (see *Architecture changes*).
     - bench ``protocols`` (back-to-back UART and CAN, a glitch then a start) and
       ``workload`` (eight channels of load)
   * - R4
     - ``rst_n`` restarts the divider on an arbitrary edge; no port carries the divided
       clocks' phase; a raw reset at the divider gives a runt pulse.
     - high
     - Divider held by ``rst_n`` through its own synchronizer, restart in a fixed phase;
       ``core_phase`` and ``cfg_phase`` outputs.
     - bench reset runs (phase outputs after every ``rst_n``); sign-off ``crossings``
       (open)
   * - R5
     - A pod that registers a synchronized reset as data leaves ``s_rec_tready`` high
       while ``rst_n`` stops ``clk_core``; as a scan flop it resets the pod in shift.
     - high
     - Reset synchronizers in every pod, outside the chains and forced inactive by
       ``test_mode``; ``s_rec_tready`` from a flop that the core reset clears at once.
     - bench reset runs; scan shift simulation (``make scan-shift``), passing on the routed pod
   * - R6
     - In shift mode the ``clk_bit`` trunk keeps its matching delay and hold fails on the
       record crossings; separate trunks cost OCV on every 5 ns crossing.
     - medium
     - Matching delay ahead of the ``clk_bit`` root mux; inter-clock uncertainty in the
       pod SDC (now 0.39 ns, see S5); flat timing through the hierarchy.
     - flat timing script (``make flat-timing``); the first pass fails it, because the top's
       trunks are not built as planned (2.2 to 2.9 ns of mismatch at the pod pins)
   * - R7
     - Writing each byte to the single-port context SRAM keeps it busy every cycle;
       chunks that cannot cross a frame start hold back-to-back UART at 62%.
     - medium
     - Bytes gather in a 64-bit register per channel, one SRAM write per word; a chunk
       carries up to three markers, so frame boundaries sit inside chunks.
     - bench ``workload``
   * - R8
     - The result header has no room for one hit bit per predicate plus error flags.
     - medium
     - Header carries the four trigger-line hits and a 3-bit error code; fixed bit map;
       ``m_res_tuser`` from the header.
     - bench checks every header field and ``m_res_tuser`` on every beat
   * - R9
     - A short frame after a long one on the same channel carries stale bytes that a
       predicate can hit; never-written bytes are unknown after reset.
     - medium
     - Bytes past the count are zero; a byte at or past the count never matches.
     - bench ``protocols``; four-state reset simulation (open)
   * - R10
     - Copying six words through the context SRAM and packet buffer makes the first
       latency table exactly 32 cycles.
     - medium
     - Bypass registers around empty buffers; the specification's latency limit is 28.
     - bench ``latency`` (``frame_latency_cycles``)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - ``rst_core_n`` alone clears core flops asynchronously just before a ``clk_bit``
       edge, inside the setup window of running bit-recovery flops; ``s_rec_tready`` can
       fall just before a core edge and lose a record.
     - high
     - Single-domain resets are synchronized for assertion too: close ports and
       crossings by registered disables, then clear by a registered reset. Only
       ``rst_n`` asserts asynchronously.
     - bench reset runs at every ``clk_bit`` phase of a transfer
   * - S2
     - With a free-running timebase and a configured latency, a burst of edges queued in
       the front end arrives after the timebase has passed their sample points.
     - high
     - The timebase runs only after a time mark that found the ingest empty, and stops
       at any record or any cycle with ``s_rec_tready`` low; the front end sends a mark
       whenever its queue empties.
     - bench ``protocols`` (bursts on eight channels ended by marks)
   * - S3
     - Round-robin over partial chunks starves a fast channel among slow ones, so the
       pod takes 67% of a record per cycle inside both bounds.
     - medium
     - Closed 16-bit chunks are served first; a partial chunk is served when no closed
       chunk waits or after 16 cycles.
     - bench ``workload`` (uneven channel rates in one pod)
   * - S4
     - Port budgets count from the block's own 4.6 ns mean arrival while the neighbours
       are balanced to 5.1 ns, so a 0.2 ns setup slack is really -0.3 ns and hold can
       fail at the neighbour.
     - medium
     - A second port timing run with the outside clocks at 5.1 ns, setup and hold, beside
       the locked check.
     - port timing script (``make port-timing``)
   * - S5
     - The pod's 0.25 ns inter-clock uncertainty is used up by trunk OCV (0.24 ns),
       leaving nothing for trunk mismatch.
     - medium
     - Trunk mismatch limit of 0.15 ns at the top; pod inter-clock uncertainty 0.39 ns
       (0.15 + 0.24), set before the pod is closed.
     - pod SDC; flat timing and clock report (``make clock-report``), which measure the
       mismatch; the first pass misses the 0.15 ns

Third round
-----------

The changed parts of the plan (the items under *Architecture changes* and the rules
settled since) were reviewed by a reviewer who had no part in them, from the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A record accepted just after a clean time mark sits in the bypass register while
       the timebase starts; with a guard of 0 the limit passes a sample point before that
       record's edge, so a glitch becomes a start.
     - high
     - The bypass register counts as held; the guard must be at least 64 units, derived
       in the specification; points are passed strictly below the limit.
     - bench ``timebase_guard`` (a guard of 64 in every pod, with glitches whose rising
       edge is the record accepted 1 to 3 cycles after a clean time mark); the other
       cases use 128
   * - T2
     - After an overload the final time mark takes the last buffer slot and tready falls
       with nothing waiting, so the timebase never restarts and the last character
       waits for the next edge.
     - medium
     - Only a refused record (valid high, ready low) stops the timebase.
     - ingest unit test; bench ``heavy_bits`` and ``backpressure``
   * - T3
     - "From the next record" for a settings write reads two ways (next accepted, next
       processed), and a start marker in the bit-to-core crossing can open a frame under
       the new protocol.
     - medium
     - Defined at the ports with a free window, and software writes a quiet channel.
       An in-band restart marker is not built.
     - bench ``config_live``; the in-band marker is open
   * - T4
     - An unacknowledged CAN frame from an error-active node has a dominant ACK
       delimiter (the error flag), so it is reported as ``FRAMING``, not ``NACK``.
     - medium
     - A recessive ACK slot ends the frame with ``NACK`` (``CHECK`` after a CRC
       mismatch), and the bits after it are not read.
     - bench ``protocols`` (NACK frames followed by an error flag, one of them with a CRC
       error); frame decoder unit test
   * - T5
     - End-of-frame bits are not checked, and the interface note still listed a dominant
       end of frame as ``FRAMING``.
     - medium
     - The ACK delimiter and the seven end-of-frame bits of an acknowledged frame are
       checked; a dominant one ends the frame with ``FRAMING``, which wins over
       ``CHECK``. The interface note lists it under ``FRAMING``.
     - bench ``protocols`` (dominant third and seventh end-of-frame bits, an error flag
       after a CRC error); frame decoder unit test
   * - T6
     - What a single-domain reset delivers is not defined at the ports, and a
       configuration access in flight could be applied twice.
     - medium
     - Which frames in flight are lost is free, every delivered frame is exact and
       unique; an access in flight takes effect at most once.
     - bench ``reset_single`` and ``reset_length``
   * - T7
     - The close and clear registers of the reset sequence are not placed with respect
       to scan, so a shift through them could clear a domain.
     - medium
     - They stay out of the chains and ``test_mode`` forces them inactive.
     - scan shift simulation (``make scan-shift``), passing on the routed pod of the first pass; the stitch script keeps the reset control out of the chains
   * - T8
     - A CAN channel is armed straight after a restart, so a falling edge inside a
       running frame starts a frame that never existed.
     - low
     - None yet: bus integration after restart is not built.
     - open

Architecture changes
--------------------

- The frame tracker (start detection, false-start rejection, re-arm after a character or
  after the recessive run that ends a CAN frame) sits in each bit-recovery lane rather
  than in the framer. The plan had a command loop of one core cycle from the framer back
  to the lane; in the lane the decision is made in the same cycle as the sample that
  drives it, which is shorter than the plan's loop and removes the crossing. The framer
  still frames the bytes. The third round above reviewed this change.
