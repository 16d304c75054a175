Dolly-PDE decode engine: specification
======================================

The decode engine sits in the acquisition ASIC of a 32-channel logic analyzer, between
the capture front end and the host DMA and trigger blocks. It takes four streams of
64-bit edge records, recovers bits on 32 channels, frames UART, SPI, I2C and CAN 2.0
traffic, matches the frames against programmable predicates and sends every frame to the
host on one result stream, with four trigger lines. It is built on IHP SG13G2 as four
identical hardened pods (``decode_pod``, 8 channels each) and a top level
(``decode_engine``) that holds the shared logic. Ports, formats and registers are in the
interface note.

Data flow
---------

In each pod:

1. ``record_ingest`` (``clk_core``) takes one record per cycle from ``s_rec`` into a
   1,024-record buffer (two 1024x32 two-port SRAMs, low and high word at one address),
   with a bypass register around the empty buffer.
2. ``bit_recovery`` (``clk_bit``) takes the records and the local timebase, recovers the
   bits of each channel, decides where frames start and end, and packs each channel's
   bits and events into *chunks* of up to 16 bits.
3. ``frame_decoder`` (``clk_core``) takes one chunk per cycle, frames it by protocol,
   checks the CAN stuffing and CRC, and hands complete frames to ``packet_writer``. It
   keeps each channel's bytes in a 64-bit register and the first eight bytes of a longer
   frame in the channel's words of the 64x64 context SRAM.
4. ``packet_writer`` (``clk_core``) writes each frame into the 512x32 packet buffer and
   reads frames out on the packet stream.
5. ``pod_registers`` (``clk_core``) holds the channel settings.

At the top, ``packet_arbiter`` reads whole frames from the four packet streams in turn,
``predicate_matcher`` compares each frame with the predicates and drives the trigger
lines, ``result_fifo`` turns each frame into result beats in two 512x32 SRAMs, and
``axil_registers`` serves AXI4-Lite. ``clock_reset_unit`` divides the clocks and
synchronizes the resets.

Decoding
--------

Decoding is defined on the sequence of records of one pod and on the local timebase. It
depends on nothing else: not on the cycle in which a record arrives, nor on the other
pods. The reference model (``model/``) implements this section.

Levels
~~~~~~

Each channel has a level, taken from the records' ``level`` field and inverted when the
channel's ``invert`` bit is set. The ``level`` field of a time mark (a record with
``change`` = 0) is not read, so the levels stay as the record before it left them. A record with ``change[c]`` set is an *edge* of channel
``c`` at the record's timestamp. After reset, and after a write to the channel's
settings, a channel has seen no edge.

Sample points (UART and CAN)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A UART or CAN channel samples its level at points set by its last edge. After an edge at
time ``E`` the sample points are ``E + floor(U/2) + k U`` for ``k`` = 0, 1, 2 ..., where
``U`` is the unit-interval estimate in force at ``E``. A sample takes the level between
``E`` and the next edge. Sample points stop at the next edge, which sets new ones, and at
the idle deadline ``E + IDLE`` (``CH_IDLE``): a point at or after the deadline is never
taken. The deadline is passed by a record with a later timestamp, so an edge at exactly
the deadline comes first and sets new points. A channel that has seen no edge takes no samples.

The estimate ``U`` is ``CH_UNIT``. With tracking on (``CH_CONTROL`` bit 17), every edge
after the first updates it from the interval ``I`` to the previous edge: when
``4 |I - U| <= U``, ``U`` becomes ``U + floor((I - U) / 16)``; otherwise it is kept. The
new value applies from the next edge on; the sample points that follow the edge that
updated it still use the old one. The estimate saturates at 2^20 - 1.

Time passes a sample point ``s`` when a record with timestamp ``t > s`` is processed, or
when the local timebase passes ``s``. Samples are therefore taken in time order, and a
sample at the same time as an edge comes after the edge.

Local timebase
~~~~~~~~~~~~~~

Bit recovery may take a sample point, or pass an idle deadline, only once it is sure that
no record with an earlier time is still to come. Records give that assurance up to their
own timestamp. The local timebase gives it beyond the last record, as follows. When bit
recovery processes a time mark with timestamp ``M`` that is the last record the ingest
holds (the buffer and its bypass register included), and no record has been refused on
``s_rec`` since the mark was accepted (no cycle with ``s_rec_tvalid`` high and
``s_rec_tready`` low), the timebase starts at ``M`` and advances 8 units in every
``clk_bit`` cycle. The *limit* is then ``max(M, M + 8n - G)`` after ``n`` cycles, with
``G`` the timebase guard (``POD_CONTROL``), and the timebase passes a point ``s`` when
``s`` is below the limit. It stops as soon as another record is offered to bit
recovery, and it never starts again before the next time mark. It also stops for good,
until the next time mark, if a record is refused on ``s_rec``, because records may then
wait in the front end.

A record accepted just after the mark needs up to six ``clk_bit`` cycles to stop the
timebase, and timestamps are quantized to a core cycle (16 units), so ``G`` must be at
least 64 units plus the front end's latency jitter. Software sets it before traffic;
its reset value of 0 is not safe.

Passing a point by the timebase has the same outcome as passing it by a record, so the
frames and results do not depend on the timebase. Only their latency does.

UART
~~~~

A UART frame is one character: a start bit, 5 to 8 data bits sent least significant
first, an optional parity bit and one or two stop bits, ``N`` bits in all. The channel's
frame tracker is *armed* after reset and after each character.

- A falling edge while armed at time ``E`` is a start candidate. Its first sample (at
  ``E + floor(U/2)``, unless another edge comes first and sets new points) decides: low
  starts a character with timestamp ``E``, high is a false start and the tracker stays
  armed. The start candidate is always the last falling edge before that first sample.
- A character takes ``N`` samples, the first being the start bit, whatever edges come
  between; then the tracker is armed again.
- Data bits give byte 0 (unused high bits zero), so the frame has one byte. A low stop
  bit gives ``FRAMING``; otherwise a parity mismatch gives ``CHECK``. Even parity means
  the data bits and the parity bit hold an even number of ones.
- A character cut short by the idle deadline ends with ``TRUNCATED`` and no byte.

Frame tracker timing
~~~~~~~~~~~~~~~~~~~~

Each lane's frame tracker makes its start decisions in bit recovery, in the cycle in
which the lane processes the record or timebase step that brings the deciding sample, so
the decision applies to the very next record of the channel whatever its timing. The
tables follow one UART channel at ``U`` = 32 units, 8N1 (``N`` = 10), and one CAN channel;
records of other channels may come between.

.. list-table:: Back-to-back UART characters
   :header-rows: 1

   * - record (time)
     - samples passed
     - tracker
   * - falling edge at 1000
     - none (armed, line high)
     - start candidate at 1000
   * - rising edge at 1032
     - 1016 low
     - start bit low: START marker with time 1000, character bit 1 of 10
   * - edges inside the character
     - the data samples up to each edge
     - bits 2 to 9
   * - falling edge at 1320 (next start, no idle)
     - 1304 (stop bit, high)
     - bit 10 ends the character and arms the tracker, so the edge at 1320 is the next
       start candidate in the same step
   * - rising edge at 1352
     - 1336 low
     - START marker with time 1320

.. list-table:: False start, then a real start
   :header-rows: 1

   * - record (time)
     - samples passed
     - tracker
   * - falling edge at 2000
     - none
     - start candidate at 2000
   * - rising edge at 2005 (a 5-unit glitch)
     - none (2016 not yet reached; the edge sets new points from 2005)
     - candidate kept
   * - falling edge at 2100
     - 2021 high
     - first sample high: false start, tracker armed; the edge at 2100 is a new candidate
   * - rising edge at 2140
     - 2116 low
     - START marker with time 2100

.. list-table:: Back-to-back CAN frames
   :header-rows: 1

   * - bits
     - tracker
   * - dominant edge while armed
     - START marker with the edge's time; bits passed from the start-of-frame bit on
   * - frame up to the ACK slot (dominant)
     - recessive run never reaches 10, because stuffing caps it at 5 and the ACK slot is
       dominant
   * - ACK delimiter, seven end-of-frame bits, two intermission bits
     - ten recessive samples: armed after the second intermission sample, so a start of
       frame on the third intermission bit is taken
   * - next dominant edge
     - START marker; the frame decoder has already ended the previous frame on its last
       end-of-frame bit

CAN
~~~

Recessive is high (after ``invert``). The frame tracker is armed after reset and after
ten recessive samples in a row; while armed the channel passes no bits to the framer. A
dominant edge while armed at time ``E`` starts a frame with timestamp ``E``; its first
sample is the start-of-frame bit. An idle deadline arms the tracker too.

The framer reads the bits from the start of frame on. Stuffing covers the start of frame
up to the last CRC bit: after five equal bits in a row (stuff bits included), the next
bit is a stuff bit and is dropped, also when the five end with the last CRC bit; a stuff bit equal to the five before it is a stuff
error, and the frame ends there with ``STUFF``. The destuffed fields are, for a standard
frame: start of frame, identifier (11), RTR, IDE (0), r0, DLC (4), data, CRC (15); for
an extended frame: start of frame, identifier A (11), SRR, IDE (1), identifier B (18),
RTR, r1, r0, DLC (4), data, CRC (15). Data is ``8 min(DLC, 8)`` bits, none when RTR is
set. After the CRC come the CRC delimiter, the ACK slot, the ACK delimiter and seven end
of frame bits, none stuffed.

- The CRC is CRC-15 with generator x^15 + x^14 + x^10 + x^8 + x^7 + x^4 + x^3 + 1
  (0x4599), initial value 0, over the destuffed bits from the start of frame to the end
  of the data field. A mismatch with the received CRC gives ``CHECK``.
- The frame ends on the first of these bits, with the code given:

  - a dominant CRC delimiter, ACK delimiter or end-of-frame bit (``FRAMING``)
  - a recessive ACK slot (``NACK``)
  - the seventh end-of-frame bit when it is recessive (``OK``)

  A CRC mismatch turns ``NACK`` or ``OK`` into ``CHECK``.
- An unacknowledged frame ends at its ACK slot because the bits after it are not the
  frame's own. An error-active transmitter starts its error flag on the ACK delimiter,
  and after a CRC that ends in recessive bits the tracker can re-arm inside the end of
  frame. In an acknowledged frame the dominant slot keeps the recessive run below
  ten up to the last end-of-frame bit, so all eight bits after the slot are checked.
- The end of frame has no edge, so a CAN channel needs an idle time of more than 7.5
  unit intervals. With less, an acknowledged frame ends ``TRUNCATED`` inside its end of
  frame, with all its bytes.
- The bytes are: byte 0 = ``{IDE, RTR, 0, 0, DLC}``; for a standard frame bytes 1 and 2
  = ``{00000, ID[10:8]}`` and ``ID[7:0]``; for an extended frame bytes 1 to 4 =
  ``{000, ID[28:24]}``, ``ID[23:16]``, ``ID[15:8]``, ``ID[7:0]`` with
  ``ID[28:18]`` = identifier A; then the data bytes in order. A frame has 3 or 5 bytes
  plus its data bytes.
- A frame cut short (idle deadline, or a new start of frame before its end) ends with
  ``TRUNCATED``; its count is 0 before the DLC is complete, and otherwise the header
  bytes plus the data bytes complete so far. A stuff or form error keeps the bytes that
  were complete before it, counted the same way.

After any frame end the framer ignores bits until the tracker's next start of frame.
The CAN tracker is a plain recessive-run counter. The ACK delimiter, the end of frame
and the first two intermission bits of an acknowledged frame (ten recessive bits after
the ACK slot) re-arm it in time for a start of frame on the third intermission bit, which
a node with a message waiting may send (CAN Specification 2.0, Part B, section 3.2.5,
Interframe spacing). In legal traffic a run of ten recessive bits begins only at an ACK
delimiter or at an error or overload delimiter. After a frame that ends early, the tracker
re-arms on the tenth recessive sample that follows, for example in the intermission after
an error flag and its delimiter.

SPI
~~~

The SPI data channel ``c`` names its clock channel (``CH_CONTROL`` bits 6:4) and select
channel (bits 9:7); those two channels are set to protocol 0. Only the data channel's
``invert`` applies, and only to the data; the clock and select channels are taken as
recorded. Select is active low. The sampling edge is rising when CPOL equals
CPHA and falling otherwise. In each record, in this order:

- select falling starts a frame with the record's timestamp;
- a sampling edge of the clock while select is low after this record takes one bit: the
  data channel's level before this record;
- select rising ends the open frame.

Bits are gathered most significant first into bytes. A frame that ends with a partial
byte drops it and has ``TRUNCATED``; a frame of more than 16 bytes keeps the first 16 and
has ``OVERLONG``. The idle deadline of an SPI channel is ``IDLE`` after the last edge of
its data, clock or select channel; passing it with a frame open ends the frame with
``TRUNCATED``.

I2C
~~~

The I2C data channel ``c`` is SDA and names its SCL channel (bits 6:4), set to protocol
0. In each record, in this order:

- SDA falling while SCL is high and unchanged in this record is a START: it ends an open
  frame (a repeated START) and starts a frame with the record's timestamp;
- SCL rising while a frame is open samples SDA's level before this record as a
  pending bit; SCL falling in a later record makes the pending bit a bit of the frame;
- SDA rising while SCL is high and unchanged is a STOP and ends the open frame.

A START or STOP discards a pending bit, because every STOP and repeated START is led by
an SCL rise that carries no data.

Bits come in groups of nine: eight data bits, most significant first, then the
acknowledge bit (low = ACK). Each complete group gives one byte. An acknowledge bit high
on the first byte gives ``NACK``. A frame that ends inside a group drops the group and has
``TRUNCATED`` (which wins over ``NACK`` and ``OVERLONG``); more than 16 bytes gives
``OVERLONG``. The idle
deadline is ``IDLE`` after the last edge of SDA or SCL; passing it with a frame open ends
the frame with ``TRUNCATED``. A START followed by a STOP gives a frame of no bytes.

Frame timestamp
~~~~~~~~~~~~~~~

A frame's timestamp is the time of the edge that started it: the UART start edge, the
CAN start-of-frame edge, the SPI select falling edge, the I2C START.

Error precedence
~~~~~~~~~~~~~~~~

Where this section gives two codes for one frame, the first that the frame meets in time
is kept, except as stated for a UART character (a low stop bit wins over parity), for
CAN at the end of frame and for I2C.

A CAN frame meets its CRC mismatch at the last CRC bit, but ``CHECK`` is given only to
a frame that ends on its ACK slot or its last end-of-frame bit. A frame that ends later
by ``STUFF`` (the stuff bit after the CRC), ``FRAMING`` or ``TRUNCATED`` keeps that code,
and ``CHECK`` wins over ``NACK``.

Matching
--------

A frame of channel ``ch`` (0 to 31), protocol ``pr``, count ``n`` and bytes
``b[0..15]`` hits predicate ``p`` when ``CONTROL.match_enable`` is set, the predicate is
enabled, bit ``ch`` of its channel mask is set, bit ``pr - 1`` of its protocol mask is
set, and for each byte ``i`` from 0 to 3 whose mask byte ``m_i`` is not zero,
``offset + i < n`` and ``b[offset + i] & m_i == v_i & m_i``. A byte at or past the count
never matches. Hit bit ``k`` of the header is the OR of the hits of the predicates whose
trigger line is ``k``. A frame is matched against the predicate registers as they stand
in the cycle in which its header enters the compare stage; a write that lands while
frames are in flight applies to a frame either wholly or not at all.

Throughput
----------

- Each pod takes one record per ``clk_core`` cycle as long as its channels together pass
  at most 16 bits per record to the framer, or a gap exceeds the idle time. A lane takes
  up to 16 sample points of its channel in one step of two ``clk_bit`` cycles, and a
  record that passes a deadline costs it no extra cycle. A record that brings more bits
  stalls ingest for the extra cycles; the
  1,024-record buffer absorbs bursts.
- The frame path from the arbiter onwards carries one packet word per ``clk_core`` cycle
  for the whole block. A one-byte frame is two words. Beyond that bound the packet
  buffers fill, then the framers stall, then ingest, and ``s_rec_tready`` falls; no frame
  is lost or duplicated.

Latency
-------

Without contention, a frame's last result beat is valid on ``m_res`` at most 28
``clk_core`` cycles after the cycle in which the record that completes the frame is
accepted on ``s_rec``, with ``m_res_tready`` high. For a frame that no record completes,
the count starts in the cycle in which the local timebase passes its last sample point.
The trigger pulse comes before the header beat.

.. list-table:: Uncontended path, in ``clk_core`` cycles
   :header-rows: 1

   * - step
     - cycles
   * - ingest bypass register
     - 1
   * - crossing into bit recovery, intake step, lane, frame tracker, item register
     - 3 to 4
   * - chunk builder, flush grant and chunk server, crossing back to ``clk_core``
     - 3
   * - frame decoder (input, scan, decode, frame register) to the first packet word
     - 5 to 6
   * - arbiter, matcher, result FIFO bypass to the last result beat
     - 7 to 10 for a two-word frame, up to 14 for a six-word frame
   * - total, two-word frame / six-word frame
     - 19 to 24 / 27 to 28

The intake's time step takes two ``clk_bit`` cycles, because its subtraction is
registered between the low and the high bits. The six-word figure reaches the limit only
when that second cycle lands in the worst phase of the crossing back to ``clk_core``. A
lane's step takes two ``clk_bit`` cycles, because the comparisons of the sample count are
registered between them. Bit recovery then holds each lane's item for one ``clk_bit``
cycle and registers the flush grant. These registers cost a cycle in each of its two
rows. The local timebase starts one ``clk_bit`` cycle after its time mark, within the
same rows.
Two-word frames take 19 to 21 cycles for I2C, 20 to 22 for SPI and up to 24 for
UART. The bench's latency run measures the worst
case over every protocol.

Settings writes
---------------

A settings write takes effect in the pod between the write's acceptance on AXI4-Lite
and its response. Records accepted on ``s_rec`` before the write was issued are decoded
with the old settings, and records accepted after its response with the new ones;
records accepted in between, and records still inside the pod, may be decoded with
either, so the order is free there. Software therefore changes a channel's settings
while that channel, and the clock and select channels it names, are quiet and no frame
of it is open. Frames of other channels are not disturbed. The restart acts in bit recovery just
ahead of the first record that the lanes take after the write reaches them, and a flag
carries it with the channel's next chunk to the frame decoder. Every frame that earlier
records complete is delivered, the frame open at that point is dropped without a
result, and decoding from that record on starts as after reset with the new setting.
A channel's frames are therefore those of the old setting up to one record and those of
the new setting from that record on.

Every stage that reads a channel's settings takes them at that restart point. Bit
recovery copies the channel's ``CH_CONTROL``, ``CH_UNIT`` and ``CH_IDLE`` as the restart
is taken. The flagged chunk carries the protocol and UART format of that copy, and the
frame decoder loads them as it takes the chunk, so chunks that left the lanes before the
restart are decoded with the setting they were framed with. This holds for every write,
also while the flag of an earlier restart of the channel is still on its way to the
decoder. A restart that reaches the lanes while the channel's flag still waits for its
first item joins that flag, whose chunk then carries the newer setting. An I2C channel
takes the invert bit of its SCL channel at its own restart, so a write to the SCL
channel alone does not change the I2C channel, which sees the new bit only after a write
to its own settings. Software therefore writes the SCL channel first. After every reset
the first record restarts every channel in the same way, which takes up the settings
that a domain reset leaves in the registers.

Resets
------

``rst_n`` clears every flop at once (asynchronous assertion) and is released per domain
through a two-flop reset synchronizer. It also holds the clock divider, so ``clk_core``
and ``clk_cfg`` stay low while it is asserted and restart without a short pulse, in a
fixed phase to ``clk_bit``. The pod settings (``CH_CONTROL``, ``CH_UNIT``, ``CH_IDLE``, ``POD_CONTROL``) are cleared by ``rst_n`` alone. ``CONTROL`` and the ``PRED_*`` registers are cleared by ``rst_n`` and ``rst_cfg_n``. The status counters (``CH_STATUS``, ``POD_STATUS``, ``FRAME_COUNT``, ``HIT_COUNT``) are cleared by ``rst_n`` and ``rst_core_n``.

``rst_bit_n``, ``rst_core_n`` and ``rst_cfg_n`` act on running domains, so their
assertion is synchronized as well as their release. In the domain's own clock, the
request passes a two-flop synchronizer; in the next cycle the domain closes its ports
and its outgoing crossings with registered disables; in the cycle after that its flops
are cleared by a registered reset. Release runs the other way round: the flops are
released first and the ports open last. Every change that another domain sees therefore
comes from a register and is timed. The close and clear registers, like the
synchronizers, stay out of the scan chains, and ``test_mode`` forces their outputs
inactive.

At the ports, which of the frames in flight a single-domain reset loses is free,
because records and chunks inside the pod are dropped wherever they stand. Every frame
that is delivered is exactly the model's frame, none is delivered twice, and frames of
one channel keep their order. A configuration access in flight when
``rst_cfg_n`` or ``rst_core_n`` falls takes effect at most once, and whether it does is
free.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it clears
     - what the other side sees
   * - ``rst_bit_n``
     - bit recovery in every pod: lanes, frame trackers, timebase, chunks
     - ``s_rec_tready`` low; the ingest buffer is emptied; every open frame in the
       framers is dropped without a result; frames already complete are delivered
   * - ``rst_core_n``
     - ingest, framer, packet buffer, packet stream in every pod; arbiter, matcher,
       result FIFO at the top
     - ``s_rec_tready`` and ``m_res_tvalid`` low; every frame in flight is lost; bit
       recovery's lanes and chunks are cleared too, because the frames they feed are
       gone; the status counters are cleared, and the settings, ``CONTROL`` and
       the ``PRED_*`` registers are kept
   * - ``rst_cfg_n``
     - the AXI4-Lite slave, ``CONTROL`` and the ``PRED_*`` registers
     - AXI4-Lite ready and valid outputs low; an access in flight is dropped without a
       response; predicates read as disabled, so frames matched meanwhile have no hits

A single-domain reset closes its domain's ports within 16 ``clk_bit`` cycles after the
reset port falls, and keeps them closed until after the port rises. A transfer taken in
those first cycles counts as taken before the reset.

Every reset port must be held low for at least 64 ``clk_bit`` cycles (16 ``clk_cfg``
cycles). That covers the two-flop synchronizers, the close and clear steps, the divider
restart and the configuration handshake in the slowest clock. A port accepts no transfer
while the logic behind it is in reset, and the first transfer after a reset ends may come
in the first cycle in which ready is high.

Sizing
------

``PREDICATES`` is 10. The first synthesis of the top's own logic gave 18,300 cells at
12 predicates and 23,100 at 16 (without ABC's buffers), about 1,200 cells a predicate,
so 10 comes nearest the planned 16,000 cells. A pod came out at about 68,000 cells
against the planned 17,000 (34,000 in the locked limits), mostly in bit recovery (about
37,600 in its own synthesis) and the frame decoder (about 17,300); the run records give
the figures.

Floorplan
---------

The block is a 2.5:1 rectangle with data flowing from south to north. The four pods
stand in a row along the south edge, ``u_pod0`` at the west, with plain channels of
20.16 um between them, over a band of six rows that holds the record ports' buffers. A
strip along the north edge holds the top's logic and its two SRAMs, pins facing the
logic. Record ports sit on the south edge under their pod; ``clk_bit`` and ``scan_clk``
sit at the middle of the north edge with ``m_res_*`` and ``trigger[3:0]`` beside them,
``s_axil_*`` to the east, and the resets, ``test_mode``, ``scan_en`` and the top's own
chain ends (``scan_in[19:16]``, ``scan_out[19:16]``) to the west. Each pod's chain ends
sit on the north edge straight above the pod's own scan pins.

- The pod outline follows from its first synthesis at 52% utilization of cells and
  macros over the core. The pod came out at twice its planned size, so the outline is
  1732.32 x 2305.80 um against the 1.25 x 1.67 mm first planned.
- The top's width is four pods and three channels plus the ring margins; the strip takes
  whole rows up to the height that gives 2.5:1, 7025.28 x 2808.54 um with the present
  pod.
- Inside a pod, the two ingest SRAMs are stacked in the west column with their pin edges
  facing a 100 um channel that holds the ingest logic, the context SRAM sits above them
  with its pins facing the framer, and the packet buffer takes the north-west corner.
  Bit recovery and the framer fill the area to the east. Macros are never turned by 90
  degrees, because their pins are on Metal2 along one long edge. Halos of 10 um and soft
  blockages keep the placer out of the channels between SRAMs.

The flow notes (sections *Outline*, *Floorplan* and *Port budgets*) give the
derivations.

Clock structure and power
-------------------------

- The top runs matched trunks of ``clk_bit`` and ``clk_core`` from ``clock_reset_unit``
  at the centre of the north strip to the four pods' clock pins at the centre of each
  pod's north edge. Each pod builds its own trees from its two clock pins, balanced to
  each other. ``clk_cfg`` stays in the top.
- Insertion budget at the slow corner: 2.4 ns from the ``clk_bit`` port to the pod pins
  and 2.2 ns inside a pod, 4.6 ns against the 5.1 ns limit at every flop and SRAM clock
  pin. The two trunks may differ by at most 0.15 ns at the pod pins. The pod's SDC
  allows 0.39 ns for the trunks between ``clk_bit`` and ``clk_core`` (that 0.15 ns plus
  5% of the 2.4 ns of uncommon trunk) on top of the capture domain's own uncertainty:
  its crossings carry 0.69 ns of setup uncertainty into ``clk_core``, 0.54 ns into
  ``clk_bit`` and 0.44 ns of hold uncertainty both ways.
- Pod grid: Metal1 rails, Metal5 straps across the SRAMs' Metal4 supply pins, TopMetal1
  straps, which are the pod's supply pins. Top grid: its own TopMetal1 straps and
  TopMetal2 straps over the whole block joining the pods' TopMetal1. Signals use Metal1
  to Metal5 at both levels.
- The 3% static IR-drop limit is shared as 2.0% inside a pod and 1.0% at the top.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
   * - ``clk_bit``
     - port
     - 5 ns
     - 150 / 50 ps
   * - ``clk_core``
     - divide-by-2 flop in ``clock_reset_unit``
     - 10 ns
     - 300 / 50 ps
   * - ``clk_cfg``
     - divide-by-4 flop in ``clock_reset_unit``
     - 20 ns
     - 600 / 50 ps
   * - ``scan_clk``
     - port
     - 40 ns
     - 600 / 50 ps

In ``shift`` mode (``test_mode`` = 1, ``scan_en`` = 1) the three clock roots select
``scan_clk`` through clock muxes and the dividers are bypassed. The three functional
clocks are synchronous, with no false or multicycle path among them.
