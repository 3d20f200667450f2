Tourcoing-RXB specification
===========================

Tourcoing-RXB is the receive buffer of a pooled-memory CXL 2.0 switch. It takes
eight x8 CXL host links at 32 GT/s, checks their 68-byte flits, and queues the
CXL.io and CXL.mem messages they carry for four 256-bit memory-side streams.
The switch carries two of these blocks for sixteen host ports. The block is
built in ASAP7 at 1.125 GHz.

Each host port is one hardened partition (``rxb_port``), placed eight times in
a row along the south edge. The top level (``rxb_top``) holds the 32 queue
SRAMs, the queue controllers, the scheduler and the crossbar, and drives the
streams on the north edge, so data flows from south to north. The ports,
formats and registers are given in the Tourcoing-RXB interface document. This
document explains how the block works and derives its sizes and margins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC name
     - Source
     - Period
     - Drives
   * - ``lane_rx0`` to ``lane_rx7`` (partition), ``lane_rx<P>_<L>`` (top)
     - ``lane_clk[L]``, index ``8P+L`` at the top
     - 999.7 ps (1.0 GHz, +300 ppm)
     - write side of one lane's elastic buffer
   * - ``core_clk``
     - ``core_clk``
     - 888.8 ps
     - everything else
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - every register in shift mode

There are two modes, ``func`` and ``shift``, each with its own SDC. In
``shift`` the static input ``scan_mode`` is 1, and a clock mux at every clock
root (the top's core root and each partition's eight lane roots) selects
``scan_clk``, so every flip-flop shifts on one clock.

The lane clocks are asynchronous to each other and to ``core_clk``. Because
``core_clk`` is faster than any lane clock, an elastic buffer whose reader
runs never fills, as long as its pointer crossings keep to the bound derived
under Elastic buffer.

Resets
------

``core_rst_n`` and ``lane_rst_n[P]`` are asynchronous and active low. Every
clock domain has its own reset synchronizer, and those synchronizer flops are
the only ones with an asynchronous reset, because no ASAP7 scan flop has one.
All other logic resets synchronously, and every clock gate is forced open
while its domain is in reset.

* ``core_rst_n`` resets the whole block. Its synchronizers assert
  asynchronously and release on the clock.
* ``lane_rst_n[P]`` resets only port ``P``'s link. Each lane's write side
  takes it, together with ``core_rst_n``, through a reset synchronizer on its
  own lane clock. The core-clocked link logic takes it through a plain
  two-flop synchronizer, so both its assertion and its release are on
  ``core_clk``. An asynchronous assertion into synchronous resets could
  otherwise capture ``q_valid`` and ``q_last`` while some class or address
  bits were already cleared, and commit a corrupted message or register
  write.
* A lane's read side takes its reset from its write side's reset state,
  synchronized on ``core_clk``. A lane whose clock has not started keeps its
  read side, and the flit path behind it, in reset, so pointers never start
  from a value that no lane edge has cleared.
* While port ``P`` is in reset, and afterwards until host ``P``'s queue is
  empty, the partition holds ``q_flush``. The top drops host ``P``'s
  uncommitted entries, and committed messages drain normally. When the queue
  is empty the port applies its pending class limits, returns every limit as
  credits and accepts flits from the next SDS.
* The configuration registers are reset by ``core_rst_n`` only.

Partition data path
-------------------

The partition turns eight lane streams into queue entries. The stages and the
latency budget, from the last lane word of a flit at the partition pins to the
last entry of its message written in the queue, are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Core cycles
   * - input register and buffer write (lane clock, two edges)
     - ``rxb_lane_eb``
     - 2.3
   * - write pointer through a two-flop synchronizer, read
     - ``rxb_lane_eb``
     - 3
   * - deskew FIFO write and aligned read
     - ``rxb_deskew``
     - 2
   * - flit assembly, 256-bit words to a 544-bit flit
     - ``rxb_flit_rx``
     - 1
   * - CRC check, acknowledgement or retry
     - ``rxb_flit_rx``
     - 2
   * - unit split, class, HDM range match and hit select
     - ``rxb_unpack``, ``rxb_hdm_decode``
     - 1
   * - device address and output register at the north pins
     - ``rxb_hdm_decode``
     - 1
   * - queue write at the top
     - ``rxb_queue``
     - 1
   * - total
     -
     - 13.3, against a bound of 18

Elastic buffer
~~~~~~~~~~~~~~

Each lane has an elastic buffer of ``EB_DEPTH`` = 6 entries (8 planned, 6 to
10 allowed, see Size). Every depth in that range holds with the bounds derived
below. An entry holds the 32 data bits, a marker bit and an SDS bit. The
write side drops every ordered-set block whatever its length, marks the first
data word after one, and also flags that word as following an SDS when the
block began with ``8'hE1``. A single marker could not tell an SDS from a SKP,
and the flit check needs to know which one it was.

The pointers count over a Gray cycle of ``2 x EB_DEPTH`` codes, taken from the
middle of a reflected Gray code so that one bit changes per step at any depth.
At depth 8 the cycle is the whole 4-bit Gray code. At depth 6 it is codes 2 to
13, and code 13 (``4'b1011``) returns to code 2 (``4'b0011``) by one bit. Both
pointer buses cross through two-flop synchronizers: the write pointer into
``core_clk``, and the read pointer back into the lane clock, where a full
buffer drops the word. The full flag is decoded from the second stage of the
read pointer's synchronizer with no register after it. The entries themselves
are read by the core through a mux, which is safe because an entry is only
read after its pointer has been synchronized.

An entry is free again only after a round trip through both crossings. Take a
word written on lane edge ``n``. Its write pointer reaches the core after the
write crossing ``Dw``, waits up to one core cycle for an edge, and passes two
more core edges before the word is read and the read pointer moves. The read
pointer reaches the lane side after the read crossing ``Dr`` and must be
caught by lane edge ``n + EB_DEPTH - 2``, so that the second stage and the
full flag release the entry in time for word ``n + EB_DEPTH``. With a word on
every lane edge and the clock phases at their worst, no word is dropped while::

    Dw + Dr + 3 x 888.8 ps <= (EB_DEPTH - 2) x 999.7 ps

Here 888.8 ps is the core period and 999.7 ps the shortest lane period
(+300 ppm). Ordered sets and idle words only leave gaps in the writes, so a
lane at full rate is the worst case. The sum of both crossings that each
depth tolerates is:

.. list-table::
   :header-rows: 1

   * - ``EB_DEPTH``
     - ``Dw + Dr`` at most (ps)
   * - 6
     - 1,332.4
   * - 7
     - 2,332.1
   * - 8
     - 3,331.8
   * - 9
     - 4,331.5
   * - 10
     - 5,331.2

A registered full flag would free each entry one lane cycle later and take
999.7 ps off every row, which leaves depth 6 only 332.7 ps.

The crossing bounds exclude clock latency, so the margin must cover what the
bounds leave out: the setup of the two first stages (about 40 ps each at the
slow corner), 80 ps of lane tree skew, 100 ps of core tree skew, and the
clocks' setup uncertainties of 30 and 27 ps, 317 ps in all. At depth 6 this
leaves 1,015 ps for the two crossings. Every Gray pointer bus, both
directions, must therefore arrive within 400 ps, with a spread of at most
80 ps between its bits. At depth 6 215 ps of the tolerance is then left
over, and at depth 8 about 2,200 ps. For example, with both
crossings at 400 ps a word written on lane edge 0 has its read pointer at the
lane side after at most 3,466.4 ps, before lane edge 4 (3,998.8 ps), which
is the latest that depth 6 allows. The write and read sides of each buffer
sit together in their lane column.

Deskew
~~~~~~

The deskew FIFO has eight entries a lane in the core domain. Lanes are aligned
on the marker across up to 4 ns. The depth follows from the worst case: a lane
that lags by 4.0 ns (four lane words, 4.5 core cycles) has its pointer sampled
up to one core cycle later, and tree and Gray-path differences between two
lanes add up to 0.8 ns, so the leading lane must hold seven words. Six
entries would just hold the 4 ns alone.

Data before the first alignment is discarded. A marker that the other lanes do
not match within the window is a deskew error, which pulses ``link_error`` and
loses framing until the next SDS.

Flit check
~~~~~~~~~~

Aligned 256-bit words hold 32 consecutive link bytes, so a 68-byte flit spans
three words and each flit starts 4 bytes later in its word than the one before
it. Eight flits fill exactly 17 words. The assembly stage shifts each flit into
a 544-bit register. The CRC-16 over bytes 0 to 65 is computed in two cycles,
and the flit's units are released only after it passes.

The sequence, acknowledgement and replay rules are in the interface document.
Two of them came out of the second review: a replay-start flit names its first
flit so that a second replay delivers nothing twice, and every SDS restart
after the first since reset enters the retry state, because a retrain without
a lane reset can lose a flit that nothing else would detect.

Unpack, decode and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit is a header or data of the current message. The header gives the
class (encoded 0 to 4) and the number of data units. Credits are checked at
the header against the whole message, so a message is either queued whole or
dropped whole. A CXL.mem header's host physical address is matched against
host ``P``'s four HDM ranges in one cycle, and the device address and target
stream follow in the next cycle, into the output register that drives the
queue write bus.

``rxb_credit`` keeps a pending count per class and returns at most one credit
a cycle. It merges dequeue notices with the credits of every message that the
partition consumes or drops, so no credit is lost when several fall in one
cycle.

Configuration writes arrive as vendor-defined messages on port 0. The
partition hands them to the top, which broadcasts them to every partition and
queue. HDM and I/O-stream registers live in the partitions and class limits in
both the partitions and the queues. The order between a configuration write
and the same host's traffic is free within the window that the interface
document gives.

Top data path
-------------

Queues
~~~~~~

Each host has four ``fakeregfile_128x64`` macros side by side, forming 128
entries of 256 bits with one write and one read a cycle. The five classes have
programmable limits (defaults 24, 16, 24, 32 and 32, summing to 128) and a
circular region each. The write comes straight from the partition's output
register. A message's entries are written beyond a shadow tail, and the tail
and the scheduler's view of the message are committed on ``q_last``.

Each class keeps a descriptor prefetch of three messages in flops (target
stream, length and whether a posted write precedes it), filled as messages
are committed. Later messages of a busy class live only in the SRAM, with the
target stream and the posted-write bit carried in the header's class field on
the way in and the class put back on the way out. When such a message heads
its class, the first of the four slices reads its header a cycle ahead of the
other three, and its stream, length and low 64 bits are registered and offered
from there. This is the parked header. The
other slices read the rest of the entry in the next cycle in which no beat is
read. While a header is parked, the first slice reads the next header of the
class, right behind a header-only message or at the address that the parked
header's length gives. The next header moves up in the cycle in which the
parked message's data is read, so header and data beats alternate without a
gap and an uncontended host with a backlog reads each entry once and drains a
beat a cycle. When the offered head of a class has stood for 15 cycles with
nothing read and its stream not about to be free, the class is the only one
of its host with messages queued and more of them wait in the SRAM, the head
itself is parked and the class's
descriptors are dropped, to be read from the SRAM again. Such a backlog then
leaves through parked headers alone. A parked header reaches the stream two
cycles sooner after its grant than a descriptor's first beat, which covers
the stream's restart, and there is no move from descriptors to parked headers
to pay. For example, 16 two-entry messages queued behind a stall leave as 32
beats in 32 cycles. A backlog of three-entry messages keeps one idle cycle at
the restart, because the stalled stream's four output entries hold only three
of its beats. The SRAM's late read data never reaches a
scheduling decision in the cycle it is read, which is what closed the top's
placed timing. A parked header's entry is freed at its grant, and every other
entry once all four slices have read it. The second review showed that
refilling descriptors by a second read per message would hold such a host at
about 60% of its line rate.
Under overload a host's read port has idle cycles, and the queue spends them
refilling descriptors of classes that hold none, so that every class keeps a
visible candidate. A header refilled that way is read twice, which costs
nothing because the port would otherwise be idle.

A host offers the scheduler one class head a cycle. The queue goes round the
classes from the one after the class granted last, and it prefers a head that
waits for no unread message on another stream and whose stream is about to be
free. A stream is about to be free when it has a free output entry, holds no
message with three beats still to read, and either had its ``mem<S>_ready``
high in the cycle before or has an empty output buffer. In such a state the
arbiter takes a message of any length once the stream is idle, and a head that
is not parked already while the stream reads its last beat, unless the ready
falls first. A host therefore never keeps offering a message that its stream
refuses for want of space, and a head held for a stalled stream does not stand
in front of a head of another class for an idle stream, even when the stalled
stream has room for some of the head's beats.
For example, when a class 1 message waits
for a stalled ``IO_STREAM`` and a class 3 message arrives for an empty stream,
the class 3 head is offered at once, whichever class was granted last. A
parked header is offered in place of the head while its stream is about to be
free or no other head is offered. Otherwise it stands aside, and a header that
the first slice has read behind it is given back to the SRAM, so a class 3
message that arrives behind a header parked for a stalled stream is offered at
once as well. The upper slices read the parked header again if a beat of
another message has been read in the meantime. The grant of a parked header
does not move the round, so the class after it is still the one after the
class granted last before it.

Ordering
~~~~~~~~

Nothing passes an earlier posted CXL.io write of the same host, and each class
reaches the memory side in order. The ordering point is acceptance at the
stream output, not the SRAM read, because a stalled stream would otherwise let
a later message out on another stream first.

A message can be granted once every earlier message of its class and every
earlier posted write of its host has been granted. A message on the same
stream as the one it follows needs nothing more, since each stream path keeps
order. One on another stream is granted at once but held at the head of its
output buffer until the earlier message's last beat is accepted, and it is
valid in the cycle after that acceptance. For this, each output buffer shows
the other three whether its head is a last beat and which message it carries,
and a follower whose awaited message stands at the head of another stream is
released by that stream's ``mem<S>_ready`` in the cycle of the take. For
example, a host that queues one-beat requests alternating between streams 0
and 1 has one of them taken in every cycle once both streams run. Each
``rxb_stream_out`` also registers a report of every accepted last beat for
the queues, and registers the other three streams' reports beside its own
waits from their heads and readies, so that the wires across the die end at a
register and the compares that clear a wait are local. The second review showed that
waiting for acceptance before the grant would give a host that alternates
streams one beat in six cycles.

A message follows a posted write when one was committed after the previous
message of its class, and its header keeps a bit for that. Such a message
waits for the latest posted write committed before it, and a message without
the bit waits only for the message before it in its class, which carries the
order on. A posted write that reaches the partition after the message is
never waited for. Each class names one posted write, the one before its
latest message with the bit, so when several such messages of a class are
queued, the older ones wait for the newest one's write. For example, when a
host sends P1, M1, P2 and M2, with M1 and M2 of one class, M1 is granted only
after P2 and held until P2 is accepted. The order stays correct, but M1 then
waits for P2's stream as well.

Scheduler and crossbar
~~~~~~~~~~~~~~~~~~~~~~

Each of the four streams has a round-robin arbiter over the eight hosts'
eligible class heads for that stream. Each host serves one stream a cycle, and
a granted message holds its stream until its last beat. The read data is
registered beside its SRAMs and crosses to the stream through a distributed
AND-OR crossbar into a four-entry output buffer per stream that takes the late
``mem<S>_ready`` directly. Each buffer works out its valid for both values of
its own ready, which picks between them at the register, and the readies of
the other streams pass one OR and one AND before that pick, because the paths
from the ready pins are the top's tightest.

The arbiter counts output-buffer space from grant to acceptance, so no beat is
ever lost. While a stream's ``mem<S>_ready`` was low in the cycle before, it
grants only a message whose beats all fit in its free entries, because the
picked host would otherwise wait with its read side held and none of its other
classes could be offered. With the ready high it grants as soon as it is idle
or reading the last beat of its message.

A parked header can only be granted by an idle stream, because it leaves from
the SRAM output one or two cycles after its grant. When the host whose turn
comes next in a stream's round offers a parked header, the stream grants no
other host at its last beat, goes idle and then takes the parked header. A
head is parked only while its stream is stalled or full, since its standing
time restarts whenever the stream is about to be free. A host that only waits
its turn on a stream that other hosts keep busy therefore offers its head from
descriptors, which the stream takes at a last beat like any other, and the
stream takes a beat every cycle. A backlog that was parked behind a stall
keeps draining through parked headers once the stream runs, and there each of
its headers that other hosts compete with costs the stream an idle cycle. With
no other host offering, nothing changes and a lone backlog still drains a beat
a cycle.

The plan had a pipeline register in the crossbar, a five-stage loop and six
entries. The register was left out to stay within the top's cell
ceiling, so the loop has four stages (grant, SRAM read, read register, output
buffer) and four entries keep a stream busy every cycle, because the space
count takes an accepted beat in the same cycle. An uncontended message is
valid on its stream five cycles after its last entry is written.

Throughput
~~~~~~~~~~

A lane delivers 4 bytes a nanosecond, so a port delivers a flit every 2.125
lane-clock nanoseconds, which is one flit every 2.4 core cycles. The partition
accepts a flit every 2.125 core cycles. A flit carries at most two units, so
a port at line rate writes at most 0.84 entries a cycle, and eight ports write
6.7 entries a cycle against four stream beats, which oversubscribes the
streams about 1.6 to 1. With every stream ready, the streams must carry at
least 90% of four beats a cycle.

Power
-----

Each partition gates its core clock at its root once its port is in L1 and no
unit is in flight. The credit logic, the configuration registers and their
input registers are clocked ahead of the root gate, each behind its own enable
gate, so a dequeue notice or a configuration write is never lost in L1. The
top gates each host's queue logic and the stream stages when they are idle.

With all ports in L1 and ``core_clk`` running, standard-cell power must be at
most 15% of the sustained full-load run, leakage included. SLVT cells are
therefore kept to the critical paths, at most 28% of cells.

The static IR-drop limit of 3% per rail is shared as 0.5% inside a partition
and 2.5% in the top grid, because current concentrates at the top (each
host's four SRAMs draw 8 mW in about 50 x 34 um at 2.0 mW a macro), while a
partition's own drop from its M6 pins is small. Bumps are assumed on a 50 um
pitch, supply and ground alternating, with a pair over each host's SRAM
group. Each is modelled as a 16 um square pad on the top straps, which feeds
every M9 strap of its net that passes under it. The top's M8 and M9 mesh has
a 1.6 um strap of each rail every 5.4 um on both layers, so that each bump
lands on two or three straps of its rail. With a strap every 10.8 um, a bump
could land on one, and the mesh set the worst drop of top route 9: the sign-off
power analysis of that run gives each SRAM about 8.2 mW, four times the
2.0 mW estimated above, and the 32 SRAMs over half of the top's power, all in
the band of the SRAM rows. Below the mesh, M5 carries
a pair every 2.7 um in both levels, because the M1 and M2 rails are thin. In
the top's first layouts the M5 pairs stood 5.4 um apart, and the dense cells
beside the SRAM pins dropped up to 27.7 mV, 4% of the supply.

Size
----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Cells (estimate)
   * - ``rxb_port``
     - 8 x ``rxb_lane_eb``
     - 8,000
   * - ``rxb_port``
     - ``rxb_deskew``
     - 5,000
   * - ``rxb_port``
     - ``rxb_flit_rx``
     - 8,000
   * - ``rxb_port``
     - ``rxb_unpack``, ``rxb_hdm_decode``, ``rxb_credit``, ``rxb_port_pm``
     - 7,000
   * - ``rxb_top``
     - 8 x ``rxb_queue``
     - 6,500
   * - ``rxb_top``
     - ``rxb_xbar``, 4 x ``rxb_stream_out``
     - 13,500
   * - ``rxb_top``
     - ``rxb_sched``, ``rxb_cfg``
     - 1,000
   * - ``rxb_top``
     - hold delay cells at the SRAM inputs
     - 3,000

The statement of work plans 27,000 cells a partition and 17,000 of the top's
own, 233,000 placed in all. ``EB_DEPTH`` moves the size most, by about 690
cells a partition per entry: on the present RTL a partition synthesizes to
25,875 cells at ``EB_DEPTH`` 6 and 27,251 at 8. Placed at 8, a partition held
29,884 cells at the first synthesis, so eight partitions alone would pass
233,000. ``EB_DEPTH`` is therefore 6, the smallest allowed depth, which the
full flag and the crossing bounds of Elastic buffer keep safe, and the planned
sizes are corrected to the measured ones:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
   * - ``rxb_port`` (``EB_DEPTH`` 6)
     - 27,000
     - 25,875
     - 29,501 routed (partition route 16), 1,132 of them hold cells
   * - ``rxb_top``, own logic
     - 69,000
     - 69,383
     - 153,424 routed (top route 37), 21,266 of them hold cells

The top's own logic was first estimated at 17,000 cells and synthesized to
51,576 at first. Most of it is the 256-bit datapath: the crossbar's AND-OR
over eight hosts for four streams, the read registers and the output buffers,
and the queues' ordering state grew it further. Its planned size is now the
measured 69,000, and the size check allows half as much again. Routing then
adds the crossbar's repeaters and the hold cells, so the measured total is
389,392 cells (8 x 29,501 + 153,384, without taps, fillers and decaps) rather
than 233,000.

Floorplan
---------

The outline follows from the utilization targets: 58% in a partition and 52%
at the top, with an aspect ratio of 4:1 and the partitions in a row on the
south edge. The plan's first estimate was a partition of about 86 x 86 um and
a top core of about 742 x 186 um. The measured areas replace it:

* A partition places 5,065 um2 of cells (synthesis, scan flops, taps and
  repair). At 58% that is a core of 8,733 um2, taken as 93.42 x 93.42 um, in a
  die of 95.58 x 95.58 um.
* The top holds eight partitions and 32 SRAMs (82,073 um2 of macros) and
  7,377 um2 of its own cells. At 52% that is a core of 172,486 um2, taken as
  830.7 x 207.6 um, in a die of 832.9 x 209.8 um (4:1).
* The partitions stand 101.52 um apart, which leaves channels of 5.94 um.

* Partitions are placed R0 in a row along the south edge, port 0 to the west,
  6 um apart. Each partition's lane pins sit directly above the matching
  top-level pins.
* Inside a partition, eight lane columns along the south edge each hold one
  lane's input registers, buffer and synchronizers under its pins. Deskew and
  flit check fill the middle band, and unpack, decode and the output register
  sit at the north edge with the core clock pin and the root clock gate at its
  centre.
* Above each partition come its queue controller (a 12 um band), its four
  SRAMs as two face-to-face pairs (MY beside R0, pins facing an 8 um channel
  that holds the write and read registers), the crossbar band (about 45 um)
  and the stream output buffers at the north edge. Stream pins are grouped at
  the centre of the north edge, so no crossbar path is longer than half the
  die.
* Partitions route on M1 to M6 with their supply pins on M6. The top routes up
  to M7 and adds M7 straps over the partitions and an M8 and M9 mesh.

Clock trees
-----------

The core tree runs from the ``core_clk`` pin at the centre of the north edge.
Skew must stay within 100 ps from the top root to the partitions' flops, and
insertion within 600 ps. Outputs limit the insertion further. A stream output
register launched 600 ps after the pin, with 450 ps of output delay and 27 ps
of uncertainty, would need 1,077 ps against a period of 888.8 ps. The budget
from the ``core_clk`` pin is therefore about 300 ps for the stream output
registers and at most 400 ps for every other core flop, the ``link_*`` output
registers included (400 + 350 + 27 leaves 112 ps for clock-to-output and
wire).

The SRAM views ask 50 ps of hold on every input. The SRAM clock pins are taken
off the tree ahead of the registers that feed them, which the write side's
setup can afford, and delay cells meet the rest.

Each lane tree stays within its column, with at most 350 ps of insertion from
the partition pin and 80 ps of skew.

As built, the partition's core tree reaches its 5,636 flops about 210 ps after
the ``core_clk`` pin with about 10 ps of skew at the slow corner. Each lane
tree starts at a buffer on its ``lane_clk`` pin, passes the lane's root mux
and reaches its 260 flops within 50 to 230 ps. Because the top times ``rx_*``
at its pins, ahead of that tree, the partition holds its lane input registers
against data that changes 120 ps before their mean clock arrival, and the hold
delay is built inside the partition.

At the top a BUFx24 root and BUFx12f, BUFx8 and BUFx4 trunk buffers up to
100 um apart carry the clock to the clock gates and flops of the top's own
logic. The SRAMs' and the partitions' clock pins are taken off before the tree
is built, so that the builder balances the top's registers alone. Afterwards
each face-to-face pair of SRAMs hangs on a BUFx12f fed from the nearest ungated
trunk buffer that leads the mean register arrival by 120 to 200 ps, and each
partition pin on a chain of BUFx12f repeaters, at most 80 um apart, from the
ungated trunk buffer that best meets the mean register arrival less the
partition's own 210 ps. Left on the tree, the partitions' pins were leaves of
the register tree at about 480 ps and their flops sat up to 190 ps after the
top's.

As built (top route 7, slow corner), the top's flops are clocked 478 to 583
ps after the root pin and the partitions' flops 462 to 575 ps, so the core
insertion meets its 600 ps and the skew reads 121 ps against 100. The end
partitions are the latest, about 90 ps after the centre ones: their pins lie
about 400 um from the root, and no trunk buffer near them leads early enough.
The fast corner meets both limits (361 ps, 88 ps).

Test
----

Mux-D scan covers every flip-flop but the reset synchronizers. The chains are
stitched after global placement, by location within each clock tree. A
partition has nine trees: ``core_clk`` with its gated branches, and the eight
lane roots behind their clock muxes. The top's own flip-flops are all on its
core tree. Where a chain passes from one tree to another it goes through a
lockup latch (``DLLx1``, transparent while its clock is low), clocked from the
launching flop's tree and placed beside it. Every synchronizer's first stage is
followed in its chain by its own second stage, so no chain ends on a first
stage. In a partition each chain first runs through two of the lane trees, from
the west, and then ends on a stripe of the core tree. The top then times every
partition's ``scan_out`` in shift against ``core_clk``, whose pin the top
drives from its own core tree. The ASAP7 scan flop has only ``QN``, so the data
inverts at every flop.

===========  ==============  ===============  ====================================
Chains       ``scan_in``     Flops a chain    Lockup latches
===========  ==============  ===============  ====================================
Partition P  4P+3 to 4P      1,929            8 (two in each chain: from its
                                              first lane tree to its second, and
                                              from there into the core tree)
Top          39 to 32        1,527 or 1,528   none
===========  ==============  ===============  ====================================

At the top, every ``scan_out`` port is driven through an AND2 with
``scan_mode``, which the stitch adds. Outside scan mode the ports are held
low: they carry no functional data, and the chains of the west partitions end
about 850 um from the east-edge pins, further than a functional path may reach
within the crossings' 700 ps bound. ``scan_clk`` reaches the top's root clock
mux and the eight partitions' ``scan_clk`` pins over chains of ``BUFx12f``
repeaters at most 80 um apart, one chain for each pin.

A full load takes 1,929 ``scan_clk`` cycles, 19.3 us at 100 MHz. The shift
mode is held by case analysis (``scan_mode`` = 1, ``scan_en`` = 1), and the
tester holds the lane data (``rx_*``) low during shift. The shift simulation
(``make scan-sim-port``, ``make scan-sim-top``) loads a pattern through every
chain of the stitched netlists and checks every bit that comes out.

Protocol models
---------------

The replay, credit and ordering rules above were model-checked in Murphi before the flit check and scheduler RTL. The message model (``model/rxb_link.m``) holds one host link with CRC errors, retrains, a lossy retry request, the retry timer and limit, credits for two classes, queue commit, a lane reset and L1. The pipeline model (``model/rxb_sched.m``) runs the scheduler cycle by cycle with two hosts, two streams, the five-cycle loop, 6-entry output buffers and free ready stalls. ``make model`` runs both (outside CI), and the README of the protocol models gives their sizes, run times and what they leave out.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The port may reopen after a lane reset only when host P's queue is empty and no dequeue notice for host P is still on its way to the partition. The model found a run in which an entry is dequeued, the lane reset comes before the notice arrives, and the port reopens with the full class limits. The late notice then returns one credit more than the queue holds. The queue-empty condition must therefore reach the partition no earlier than the last dequeue notice, so that this notice is ignored while the port is still closed.

A retry request raised again by the retry timer can reach the host after the replay it asked for has already started. The host then sends a second replay start outside the retry state, with R below E. The receiver must discard replayed flits below E in this case too, or the message is queued twice.

Dequeue notices keep arriving and credits keep being returned on the link while the port is in L1, because the credit logic keeps its clock. Credits go back at most one a cycle, so the pending count of a class holds the whole class limit, up to the largest limit that can be programmed, not only the few credits that are normally waiting.

A dropped overrun header must also drop the data units that follow it in later flits. The drop state is kept across flits until the message's last unit and is cleared by a lane reset.

In the scheduler, a follower on another stream records at its grant how many last-beat acceptances it still needs on that stream, counting up to its last predecessor there. An acceptance on that stream in the grant cycle itself must be counted. A count that is one too long holds the follower's valid for ever once the other stream goes idle (a deadlock). Because every granted message holds at least one entry of its stream's space count, at most 6 messages are outstanding on a stream, so each wait counter is 0 to 6. With four streams a follower keeps one such counter for each of the three other streams.

Class order needs the same wait as posted-write order. Two posted writes of one host to streams 0 and 1 with stream 0 stalled would otherwise reach the memory side in the wrong order.

What was decided in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Only CXL.io and CXL.mem flits are counted. A receiver that also counted NULL flits disagreed with the host's numbering after the first NULL flit.
- A replay start received outside the retry state is handled as one inside it.
- After the retry limit, ``link_error`` is raised and the timer keeps raising ``link_retry``.
- A host is modelled as replaying from the oldest flit it still holds when a retry request is older than its last ack, and it keeps acknowledged flits until a replay in progress has sent them.
- An overrun is detected only against the credits that the partition believes the host holds. A host that overruns by less than the credits still on their way cannot be told from a legal host.
- Dequeue notices that arrive while the port is closed are ignored, because the full limits are advertised at reopen.
- L1 is entered only with every flit acknowledged and the receiver out of the retry state. The credit logic and configuration registers keep their clock in L1.
- A message that holds its stream reads its next beat ahead of any new grant to its host on another stream.
- The scheduler model checks deadlock locally. With every stream ready and nothing arriving, something must move in every cycle, and every move brings the system closer to empty. Rumur's own liveness proof did not finish on this model within 5 minutes.

Testbench cases from the counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample, and each case that the models must reach, is a testbench case:

- A retrain destroys flit 1 and the retry timer raises ``link_retry`` a second time. The second request reaches the host after the replay has started, the host replays again from R below E, and every message is queued exactly once.
- An entry of host P is dequeued and ``lane_rst_n[P]`` falls before its dequeue notice reaches the partition. After reopen the host holds exactly the class limits in credits.
- A configuration write consumed on port 0 is broadcast while port 0 is in L1 with its root clock gated. The register holds the new value after wake-up.
- An entry of host P is dequeued while port P is in L1. The credit is returned after wake-up.
- After a CRC error a retrain destroys the replay-start flit. The retry timer raises ``link_retry`` again and the link recovers without a lane reset.
- A NULL flit between two protocol flits does not advance the sequence count. The next protocol flit is acknowledged with the next sequence number.
- A lane reset falls between the two flits of one message. The uncommitted entry is dropped, a complete message queued before it drains, and the port reopens with full credits.
- A two-unit message of a class beyond its credits is dropped whole with ``link_error``, including its data unit in the next flit, and no credit is returned for it.
- One host sends two posted writes, the first to stream 0 and the second to stream 1, with ``mem0_ready`` low. The second write is not accepted before the first.
- A posted write to stream 1 is followed by a read to stream 0 with ``mem1_ready`` low. The read is held at the head of stream 0 until the write's last beat is accepted.
- One host sends one-beat CXL.mem requests alternating between streams 0 and 1, with every stream ready. Each request is granted in the cycle after the previous one.
- A posted write to stream 0 is followed by a posted write to stream 1, and stream 0 is stalled for a few cycles. The second write's valid rises in the cycle after the first write's last beat is accepted, and both queues drain.
- Two hosts send two-beat writes to stream 1 with ``mem1_ready`` low. At most 6 beats are granted to stream 1 before the first acceptance, and no beat is lost.

Verification
------------

The reference model and the self-checking testbench (tb/) were written from
the interface document alone, apart from the RTL. Ordering and
link replay were model-checked in Murphi (model/) before the scheduler and
flit-check RTL. Sign-off is the installed ``signoff`` command, run on each
level's configuration in signoff/, with the specification's limits copied
unchanged. The project's own scripts measure what that command does not: flat
timing across the hierarchy, Gray-bus path and spread, core and lane insertion
and skew, idle power, SLVT share, utilization, channel widths, latency, shift
simulation through every chain and a four-state reset simulation.
