Tourcoing-RXB interface
=======================

Tourcoing-RXB receives eight x8 CXL host links on its south edge and delivers
their CXL.io and CXL.mem messages on four 256-bit memory-side streams on its
north edge. This document gives everything that can be seen at the ports of
the top level (``rxb_top``) and of the port partition (``rxb_port``), and the
configuration registers. The testbench and its reference model are written
from it. Where two requests can meet on one resource, the outcome is given, or
the order is stated to be free.

Bit and byte numbering is little-endian throughout: byte ``b`` of a 256-bit
word is bits ``8b+7:8b``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - ``core_clk``
     - 1.125 GHz (888.8 ps)
     - Every core-domain register. From the switch PLL.
   * - ``lane_clk[63:0]``
     - 1.0 GHz, ±300 ppm
     - Recovered clock of lane ``8P+L`` (port ``P``, lane ``L``). Asynchronous
       to each other and to ``core_clk``. May stop (L1) or not yet run.
   * - ``scan_clk``
     - 100 MHz
     - Shift mode only.
   * - ``core_rst_n``
     - asynchronous, active low
     - Resets the whole block, including every lane write side.
   * - ``lane_rst_n[7:0]``
     - asynchronous, active low
     - Resets the link of port ``P`` only (see Resets below).

Top-level ports
---------------

Port ``P`` uses lane indices ``8P`` to ``8P+7``, and every per-lane bus keeps
that order (lane ``i`` of ``rx_data`` is bits ``32i+31:32i``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Description
   * - ``rx_data[2047:0]``
     - in
     - lane ``i``
     - 32 bits a lane, descrambled and block aligned; first symbol in bits 7:0.
   * - ``rx_valid[63:0]``
     - in
     - lane ``i``
     - The lane word is valid.
   * - ``rx_start[63:0]``
     - in
     - lane ``i``
     - First word of a 128b/130b block.
   * - ``rx_sync[127:0]``
     - in
     - lane ``i``
     - Sync header with ``rx_start`` (bits ``2i+1:2i``): ``2'b10`` data block,
       ``2'b01`` ordered-set block.
   * - ``pm_l1[7:0]``
     - in
     - async
     - Port ``P`` is in L1 and its lane clocks may stop.
   * - ``link_ack[7:0]``
     - out
     - core
     - One-cycle pulse: a flit was accepted; its sequence number is on
       ``link_ack_seq``.
   * - ``link_ack_seq[63:0]``
     - out
     - core
     - Bits ``8P+7:8P``: the last good sequence number of port ``P``.
   * - ``link_retry[7:0]``
     - out
     - core
     - One-cycle pulse: replay request, from the flit after ``link_ack_seq``.
   * - ``link_credit[7:0]``
     - out
     - core
     - One-cycle pulse: one credit returned for the class on
       ``link_credit_class``.
   * - ``link_credit_class[23:0]``
     - out
     - core
     - Bits ``3P+2:3P``: class of the returned credit (0 to 4).
   * - ``link_error[7:0]``
     - out
     - core
     - One-cycle pulse: fatal link error, retrain requested.
   * - ``mem<S>_valid``
     - out
     - core
     - Stream ``S`` (0 to 3) holds a beat.
   * - ``mem<S>_ready``
     - in
     - core
     - The memory side takes the beat in this cycle.
   * - ``mem<S>_data[255:0]``
     - out
     - core
     - One queue entry: a header or 32 bytes of data.
   * - ``mem<S>_first``, ``mem<S>_last``
     - out
     - core
     - First (header) and last beat of a message. A header-only message has
       both.
   * - ``mem<S>_host[2:0]``
     - out
     - core
     - Host (port) that sent the message.
   * - ``mem<S>_class[2:0]``
     - out
     - core
     - Message class (0 to 4).
   * - ``scan_mode``, ``scan_en``
     - in
     - static
     - Test mode select and shift enable. Both 0 in functional mode.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - ``scan_clk``
     - Scan chains. Bits ``4P+3:4P`` belong to partition ``P``, bits 39:32
       to the top's own registers.

The stream outputs change only on ``core_clk``. A beat is transferred in a
cycle where ``mem<S>_valid`` and ``mem<S>_ready`` are both 1. Once
``mem<S>_valid`` is 1 it stays 1, with all stream outputs stable, until the
beat is taken. The beats of one message follow each other on one stream, with
no beat of another message between them, although ``mem<S>_valid`` may be 0
between them.

Partition ports
---------------

``rxb_port`` has the south ports of one port (``lane_clk[7:0]``,
``rx_data[255:0]``, ``rx_valid[7:0]``, ``rx_start[7:0]``, ``rx_sync[15:0]``,
``lane_rst_n``, ``pm_l1``, ``link_ack``, ``link_ack_seq[7:0]``,
``link_retry``, ``link_credit``, ``link_credit_class[2:0]``, ``link_error``),
``core_clk``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
``scan_in[3:0]``, ``scan_out[3:0]``, and these, all on ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``port_id[2:0]``
     - in
     - Port number, tied at the top.
   * - ``q_valid``
     - out
     - An entry for this host's queue.
   * - ``q_class[2:0]``, ``q_first``, ``q_last``
     - out
     - Class of the entry, and whether it is the header and the last entry of
       its message.
   * - ``q_target[1:0]``
     - out
     - Memory-side stream of the message (valid with ``q_first``).
   * - ``q_data[255:0]``
     - out
     - The entry (header as delivered to the memory side, or data).
   * - ``q_flush``
     - out
     - The port is closed (link in reset or waiting to reopen). The top drops
       this host's uncommitted entries and ignores ``q_valid``. The queue takes
       the fall of ``q_flush`` as the reopening and applies the same class
       limits there as the partition.
   * - ``q_empty``
     - in
     - This host's queue holds no entry, and every ``deq_valid`` for its
       entries has already been given, so a notice can never arrive after
       the port reopens. It may rise in the cycle of the last ``deq_valid``.
   * - ``deq_valid``, ``deq_class[2:0]``
     - in
     - One entry of this host's queue was read and freed.
   * - ``cfg_valid``, ``cfg_addr[8:0]``, ``cfg_data[31:0]``
     - in
     - Configuration write, broadcast by the top to every partition.
       Ignored in the first two core cycles after ``core_rst_n`` rises.
   * - ``cfgo_valid``, ``cfgo_addr[8:0]``, ``cfgo_data[31:0]``
     - out
     - Configuration write received in-band; only port 0 drives it, other
       ports hold it at 0.

Lane interface
--------------

Each lane carries a stream of 128b/130b blocks, 32 bits a lane clock while
``rx_valid`` is 1. A block starts with ``rx_start`` = 1 and lasts until the
next ``rx_start``. A data block (``rx_sync`` = ``2'b10``) is four words of
16 flit bytes. An ordered-set block (``rx_sync`` = ``2'b01``) is dropped
whole by the elastic buffer, whatever its length, and the first data word
after it is marked for deskew. An ordered-set block whose first symbol is
``8'hE1`` is an SDS, after which flit framing restarts. An SDS is always
followed by a data block. SKP ordered sets
(first symbol ``8'hAA``) are 8 to 24 symbols long, in steps of 4. Words with
``rx_valid`` = 0 are ignored.

The link's bytes are striped across the lanes byte by byte: link byte ``n``
of the stream after an SDS is symbol ``n div 8`` of the data stream of lane
``n mod 8``. Lanes may be skewed against each other by up to 4 ns at the
pins. The eight lanes of a port always send ordered sets at the same position
in their streams.

Flits
-----

A flit is 68 bytes. The first flit after an SDS starts at the first data byte
after it, and each further flit follows the previous one directly.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - Protocol ID: ``8'h00`` NULL, ``8'h01`` link control, ``8'h02`` CXL.io,
       ``8'h03`` CXL.mem. Any other value is handled as NULL.
   * - 1
     - CXL.io and CXL.mem flits: bit 0, unit 0 present; bit 1, unit 1 present.
       Link-control flits: control type, ``8'h01`` replay start.
   * - 2
     - Link-control replay start: ``R``, the sequence number of the first
       replayed flit.
   * - 2-33
     - Unit 0.
   * - 34-65
     - Unit 1.
   * - 66-67
     - CRC-16, bits 15:8 in byte 66 and bits 7:0 in byte 67.

The CRC uses the polynomial ``x^16 + x^15 + x^14 + x^13 + x^12 + x^6 + x^4 +
x + 1`` (``0x1F053``, written ``0xF053`` without the top term). It is computed
over bytes 0 to 65, byte 0 first and bit 7 of each byte first, with the
register starting at ``16'hFFFF`` and no final inversion. A bitwise
reference::

    crc = 16'hFFFF
    for each byte b in 0..65, for each bit i from 7 down to 0:
        feedback = crc[15] ^ byte[b][i]
        crc = {crc[14:0], 1'b0}
        if (feedback) crc = crc ^ 16'hF053

Sequence numbers, acknowledgement and replay
--------------------------------------------

Only CXL.io and CXL.mem flits (protocol flits) carry sequence numbers, which
count modulo 256 from 0 after each reset of the link. NULL and link-control
flits are never counted, acknowledged or replayed. The receiver keeps ``E``,
the next expected sequence number.

* A protocol flit with a good CRC, received in the normal state, is accepted:
  ``E`` advances, ``link_ack`` pulses and ``link_ack_seq`` shows the flit's
  number. Its units are then released (store and forward).
* A flit with a bad CRC, of any protocol, enters the retry state:
  ``link_retry`` pulses with ``link_ack_seq`` = ``E-1`` (the last good
  number, 255 after reset). Every flit but a replay start is then dropped.
  In the retry state a flit with a bad CRC is dropped and raises no new
  request.
* A link-control replay start with a good CRC sets the number of the next
  protocol flit to ``R`` and leaves the retry state. Replayed flits whose
  number is below ``E`` (``E-R`` flits, counted modulo 256, at most 128) are
  discarded without an acknowledgement, and the flit numbered ``E`` is
  accepted. A replay start in the normal state is handled the same way, so a
  second replay after a repeated request delivers nothing twice. A replay
  start with ``R`` ahead of ``E`` (``R-E`` between 1 and 127) pulses
  ``link_error`` and keeps the retry state. In the normal state it pulses
  ``link_error`` and changes nothing else.
* A retry timer pulses ``link_retry`` again, with the same number, when no
  replay start arrives within ``RETRY_TIMEOUT`` core cycles (512) of the
  previous request. The fourth request without a replay start
  (``RETRY_LIMIT``) and every later one also pulse ``link_error``, and requests
  go on.
* Flit framing restarts at every SDS. The partial flit is discarded. Every
  restart after the first since the port opened enters the retry state as a
  CRC error does, unless the link is in it already, because flits may have
  been lost in the retrain. An SDS that arrives while the port is closed is
  ignored and does not count as the first. Leaving L1 is such a restart, so
  the host replays from the flit after ``link_ack_seq``.
* A deskew error (a lane marker that the other lanes do not match within
  4 ns) pulses ``link_error``. Framing is then lost until the next SDS.
  One late lane can give one or two pulses.

Units and messages
------------------

A unit is 32 bytes. A message is one header unit followed by zero to two data
units, which are the next present units of the link, in the same flit or in
later ones. NULL, link-control and rejected flits carry no units. A unit is a
data unit whenever the current message still expects data.

Header fields (bytes of the unit):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - byte 0, bits 2:0
     - Class: 0 CXL.io posted, 1 CXL.io non-posted, 2 CXL.io completion,
       3 CXL.mem request, 4 CXL.mem request with data.
   * - byte 0, bits 4:3
     - Length: data units that follow (0 to 2).
   * - byte 0, bit 7
     - Miss flag. 0 on the link; set by the block on the memory side.
   * - byte 1
     - Opcode. For class 0, ``8'h7F`` is a vendor-defined message.
   * - bytes 4-5
     - Vendor-defined message: register address, bits 8:0.
   * - bytes 8-11
     - Vendor-defined message: register data.
   * - bytes 8-14
     - CXL.mem (classes 3 and 4): host physical address, bits 51:0 (byte 14
       bits 7:4 are not part of it).

All other bits are carried unchanged. A header whose class is 5 to 7, whose
length is 3, or whose class does not belong to its flit's protocol (0 to 2 in
a CXL.io flit, 3 or 4 in a CXL.mem flit) is malformed: it is dropped alone and
``link_error`` pulses. It consumes no credit and none comes back for it.
The units after it are taken as new headers.

Message handling in the partition:

* Credits. The host holds credits per class, one per queue entry. At each
  header the partition checks that the host holds ``1 + length`` credits of
  the class. If it does, they are consumed. If not, the message is dropped
  whole, no credit comes back for it, and ``link_error`` pulses.
* A vendor-defined message on port 0 is a configuration write. It is consumed,
  its credit joins the credits waiting to go back when its header is
  checked, and the write leaves on ``cfgo_*``. On any other port it is
  dropped and its credit joins the credits waiting to go back when its header
  is checked, without
  ``link_error``. Either way it reaches no queue.
* CXL.io messages (classes 0 to 2) go to the host's I/O stream (register
  ``IO_STREAM``) unchanged.
* CXL.mem messages (classes 3 and 4) are decoded by the host's four HDM
  ranges. Range ``r`` hits when it is enabled and ``BASE <= A < BASE + SIZE``,
  where ``A`` is address bits 51:28 and the sum is 25 bits wide. The lowest
  hitting range wins. On a hit, address bits 51:28 become
  ``A - BASE + DEV_BASE`` (modulo 2^24), bits 27:0 are kept, and the message
  goes to the range's target stream. On a miss the address is kept, the miss
  flag is set and the message goes to stream 0.
* Every other message is written to the host's queue, one entry a cycle,
  header first.

Memory side
-----------

Each message appears on the stream that its header chose, as ``1 + length``
beats, with ``mem<S>_host`` and ``mem<S>_class`` on every beat. The header
beat carries the header as decoded above. "Accepted before" means that a
message's first beat is taken in or before the cycle in which the earlier
message's last beat is taken. The block guarantees, for the messages of one
host:

1. No message is accepted before an earlier message of its class.
2. No message is accepted before a posted CXL.io write (class 0) whose header
   reached the partition earlier.
3. Beyond these two rules the order between messages is free, and there is no
   order between hosts.

Every message that is written to a queue and committed comes out exactly
once. A stream whose ``mem<S>_ready`` stays 1 takes a beat every cycle while
committed messages of one host that may go wait for it, and is never idle for
32 cycles while such a message has waited 32 cycles. The four streams together
carry at least 90% of four beats a cycle with all eight ports at line rate
whose messages spread evenly over the four streams. An uncontended message
(an empty, ready stream, and every message that it follows accepted) has its
first beat valid at the stream
``QUEUE_TO_STREAM`` = 5 core cycles after its last entry is written to the
queue.

Credits and dequeue
-------------------

One credit is one queue entry. When a port opens, it returns every class
limit as credits. After that, each entry read from the host's queue returns
one credit, and so does each entry of a message that the partition consumes
or drops (configuration writes, vendor-defined messages on ports 1 to 7).
Credits are returned at most one a cycle, in any order between classes. No
credit is lost when several fall in one cycle, and none is returned for a
message dropped for a credit overrun.

Configuration registers
-----------------------

Writes arrive as vendor-defined messages on port 0 and are applied to every
partition and to the queues. There is no read path. ``cfg_addr[8:6]`` selects
the host ``h`` and ``cfg_addr[5:0]`` the register. Unused addresses are
ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Reset
   * - ``4r+0`` (r = 0 to 3)
     - ``HDM_BASE[r]``
     - 23:0, address bits 51:28 (256 MB units)
     - 0
   * - ``4r+1``
     - ``HDM_SIZE[r]``
     - 23:0, in 256 MB units
     - 0
   * - ``4r+2``
     - ``HDM_DEV_BASE[r]``
     - 23:0, device address bits 51:28
     - 0
   * - ``4r+3``
     - ``HDM_CTRL[r]``
     - bit 0 enable, bits 2:1 target stream
     - 0
   * - ``6'h10``
     - ``CLASS_LIMIT_A``
     - bits 8c+7:8c, limit of class c for c = 0 to 3
     - 24, 16, 24, 32
   * - ``6'h11``
     - ``CLASS_LIMIT_B``
     - bits 7:0, limit of class 4
     - 32
   * - ``6'h12``
     - ``IO_STREAM``
     - bits 1:0, stream of CXL.io messages
     - 0

Bits outside the fields are ignored.

HDM and ``IO_STREAM`` writes take effect for every header whose flit ends
at the lane pins 16 core cycles or more after the configuration flit, and
never for one whose flit ends 16 core cycles or more before it. At
``rxb_port`` the 16 cycles count from the cycle in which ``cfg_valid`` is 1.
For headers
in between, the old or the new value of each register may be used, but one
header always sees one consistent set of registers. Class
limits are held pending and applied the next time the host's port reopens,
both in the partition and in the queue. The sum is checked at the reopening:
a set of limits whose sum exceeds 128 is not applied, and the previous limits
stay. A class-limit write within 16
cycles of a reopening may or may not apply at that one.

Resets and L1
-------------

* ``core_rst_n`` resets everything, configuration registers included, and
  empties the queues.
* ``lane_rst_n[P]`` resets port ``P``'s link: its lane write sides, elastic
  buffer read sides, deskew, flit and message state, credit counts and retry
  state. Its configuration registers and the rest of the block keep running.
  The partition asserts ``q_flush`` at once and the top drops host ``P``'s
  uncommitted entries (those of a message whose last entry never arrived).
  Committed messages of host ``P`` drain normally. ``lane_rst_n`` must stay
  low for at least two core cycles. A configuration write whose flit ends
  less than 30 core cycles before ``lane_rst_n[0]`` falls may be lost.
* A lane whose clock has not started keeps its read side, and the flit path
  behind it, in reset. The port opens only once every lane has left reset.
* While a port is closed it accepts no flit, sends no acknowledgement, credit
  or retry (``link_error`` can still pulse for a deskew error), and ignores ``deq_valid``. ``link_ack_seq`` shows 255 from the
  start of a lane reset. In the first microsecond after a port opens, lanes
  that left reset at different times can still give a deskew error
  (``link_error``), after which the host starts the link again with an SDS. It reopens when its link is out of
  reset and ``q_empty`` is 1: pending class limits are applied, every class
  limit is returned as credits, and flits are accepted from the next SDS on.
* ``pm_l1[P]`` = 1 lets the partition gate its receive path once no unit is in
  flight. Dequeues and configuration writes during L1 are never lost, and
  credits keep being returned. Lane state is kept while the lane clocks are
  stopped. After ``pm_l1[P]`` falls, the port takes an SDS whose first word
  reaches the pins 8 core cycles or more after the first lane clock edge.

Latency
-------

From the lane clock edge that launches the last lane word of a flit at the
partition pins to the last entry of its message written in the queue takes at
most 18 core cycles when nothing else competes. Measured at the top, this is the first beat's valid at the
stream less ``QUEUE_TO_STREAM``.

Scan
----

In shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every clock root selects
``scan_clk`` and every flip-flop but the reset synchronizers shifts. Chains run
from ``scan_in[k]`` to ``scan_out[k]``. In functional mode both inputs are 0.
