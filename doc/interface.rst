Osakaite-TCC interface
======================

This note gives everything that can be seen at the ports and registers of
``tcc_top``. A testbench written from it alone must be able to predict every
output. Unit internals are in the specification.

Conventions
-----------

* Edge *n* is the *n*-th rising edge of ``core_clk``. Every ``core_clk``
  input is sampled at a rising edge, and every ``core_clk`` output changes
  only after one. A word "arrives at edge *n*" when the block samples it
  there; an output "leaves at edge *n*" when a receiver samples it there.
* Bit fields are written ``[msb:lsb]``. Reserved register bits read 0 and
  ignore writes.
* "Counted" means that a saturating 16-bit counter of the status registers
  is incremented.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 943.4 ps
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - configuration reset, active low
   * - ``cfg_clk_out``
     - out
     - 1
     -
     - ``core_clk`` divided by two; the AXI4-Lite master runs on it
   * - ``energy_valid``
     - in
     - 8
     - ``core_clk``
     - one bit a link
   * - ``energy_data``
     - in
     - 320
     - ``core_clk``
     - link *l* at ``[40l+39:40l]``
   * - ``tag_valid``
     - in
     - 8
     - ``core_clk``
     - one bit a link
   * - ``tag_data``
     - in
     - 448
     - ``core_clk``
     - link *l* at ``[56l+55:56l]``
   * - ``prim_valid``
     - out
     - 4
     - ``core_clk``
     - one bit a lane
   * - ``prim_data``
     - out
     - 48
     - ``core_clk``
     - lane *i* at ``[12i+11:12i]``
   * - ``prim_tower``
     - out
     - 28
     - ``core_clk``
     - lane *i* at ``[7i+6:7i]``
   * - ``prim_crossing``
     - out
     - 6
     - ``core_clk``
     - crossing tag of the primitives on the lanes
   * - ``l1a``
     - in
     - 1
     - ``core_clk``
     - Level-1 accept, one cycle a trigger
   * - ``daq_clk``
     - in
     - 1
     -
     - DAQ clock, 320 MHz, asynchronous to ``core_clk``
   * - ``daq_rst_n``
     - in
     - 1
     - asynchronous
     - DAQ reset, active low
   * - ``daq_valid``, ``daq_last``
     - out
     - 1, 1
     - ``daq_clk``
     - word strobe, last word of an event
   * - ``daq_data``
     - out
     - 64
     - ``daq_clk``
     - event word
   * - ``s_axi_*``
     - in/out
     -
     - ``cfg_clk_out``
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``PROT``
   * - ``scan_clk``, ``scan_mode``, ``scan_en``
     - in
     - 1 each
     -
     - scan shift clock and controls; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in/out
     - 16 each
     - ``scan_clk``
     - scan chains; ``scan_out`` is 0 in the RTL and shows the last flop of each chain in the netlist, so its value in functional use is not specified

``scan_mode`` and ``scan_en`` must be low in functional use. The AXI4-Lite
ports are ``s_axi_awaddr``, ``awvalid``, ``awready``, ``wdata``, ``wstrb``,
``wvalid``, ``wready``, ``bresp``, ``bvalid``, ``bready``, ``araddr``,
``arvalid``, ``arready``, ``rdata``, ``rresp``, ``rvalid`` and ``rready``,
all with the ``s_axi_`` prefix.

Link words
----------

Each of the eight energy links and eight tag links carries one word a cycle
when its valid bit is high. Global strip *n* (0 to 339, tower *n*/5) travels
on link *n* mod 8 of both kinds, in slot *n*/8. Word *k* (0 to 21) of a
crossing holds slots 2\ *k* (strip A) and 2\ *k*\ +1 (strip B). Word 21 of
links 4 to 7 and strip B of every word 21 carry no strip. A map position
that names one of them takes its bits as sent and checks them like a
strip.

.. list-table:: Energy word (40 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[11:0]``
     - strip A energy
   * - ``[12]``
     - strip A fine-grain flag
   * - ``[13]``
     - strip A masked
   * - ``[14]``
     - strip A saturated
   * - ``[16:15]``
     - strip A front-end error
   * - ``[33:17]``
     - strip B, same layout
   * - ``[39:34]``
     - crossing tag (crossing number mod 64)

.. list-table:: Tag word (56 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[24:0]``
     - strip A, crystal *c* (0 to 4) at ``[5c+4:5c]``: timing code
       ``[5c+3:5c]``, spike flag ``[5c+4]``
   * - ``[49:25]``
     - strip B, same layout
   * - ``[55:50]``
     - crossing tag

A tag that jumps between crossings is a link fault. The crossing is still
framed, and its tag words are kept, or dropped and counted, by the rules
of section Tag-link buffering.

Crossing framing
~~~~~~~~~~~~~~~~

Each link is framed on its own:

* A crossing starts with the first word after three or more cycles without
  a word, or with a word whose tag is the current crossing's tag plus one
  (mod 64). That word is word 0.
* Inside a crossing (fewer than three idle cycles before it), a word whose
  tag is neither the current tag nor the current tag plus one is an error
  word of the current crossing: it is stored in its place, marked as an
  error, and the crossing goes on.
* Words are numbered in order of arrival. Word *k* of crossing *T* is stored
  at entry (22\ *T* + *k*) mod *D* of the link's buffer, where *D* is 128 for
  an energy link and 64 for a tag link. The position of a crossing in the
  buffer follows from its tag alone, so a lost or extra word can never move
  a later crossing.
* A 23rd word makes the crossing bad at once; it and every later word of
  the crossing are dropped and counted, so a 23-word crossing adds two to
  the lane's count (one bad crossing, one dropped word).
* A word that would start a crossing with the same tag as the crossing just
  closed is a late word of that crossing, as long as the link has been idle
  for fewer than 32 cycles. It is dropped and counted, and so are the
  following words until the tag changes. After a closed crossing any other
  tag starts the next crossing, and after 32 or more idle cycles any tag
  does.
* A gap of one or two cycles inside a crossing marks every later word of
  that crossing as an error word.
* A crossing that closes with a count other than 22 (short, or a word past
  the 22nd) is a bad crossing: every word of it reads as an error, and it is
  counted once.
* After a core reset, and after ``RUN`` is set, a link is unframed. It drops
  its words without counting them until it sees a tag change or a gap of
  three cycles; the word that follows is word 0 of its first crossing. A
  link therefore never starts in the middle of a crossing. The tag change or
  gap must come after ``RUN`` is seen set, and a word in the cycle in which
  ``RUN`` is first seen set is dropped. A start that arrives at or before
  the edge at which the links see ``RUN`` set is never taken, also on a
  link that is still framing the crossings of a drain.
* After a core reset the links see ``RUN``, if it is set, as newly set at
  the third or fourth edge at which ``core_rst_n`` is sampled high, and the
  rule for a ``RUN`` start applies from there.

Reading
~~~~~~~

The block reads the 16 buffers in lock step. A crossing *T* is confirmed at
edge *e*\ :sub:`0`\ (*T*) by the rules below. With the energy links within
eight edges of each other, this is the edge at which word 0 of *T* arrives
on the second energy link. The first read of *T* (word 0 of every link)
takes place at edge *e*\ :sub:`0`\ (*T*) + ``READ_LATENCY``, or at
*e*\ :sub:`0`\ (*T*) + 7 if that is later, unless the read before it
ends after that edge (see below). Word *k* is read at that edge + *k*.
This is the first alignment read of the crossing, from which the latency
figure counts.

* A word that arrives at edge *p* can be read from edge *p* + 3. A read at
  edge *p* + 2 or earlier returns the entry's old content.
* A link's crossing reads as good only once it is known complete, when its
  22nd word has arrived and the next cycle has brought no further word of
  it. The reads see this from the edge after that cycle. A crossing whose
  words arrive without a gap from edge *p* is therefore complete for the
  reads from edge *p* + 23. This holds for energy and tag links alike.
* The read latency must be set so that word 0 of every link arrives at
  least 23 edges before its read, that is ``READ_LATENCY`` at least 23 plus
  the latest link's lag behind *e*\ :sub:`0`\ (*T*), energy or tag.
* A strip has an alignment error when its word is missing (the entry holds
  another crossing's tag), is an error word, or belongs to a bad crossing
  or to a crossing not yet known complete, or when the link
  did not frame crossing *T* at all. An energy-link error zeroes the
  strip's energy, fine-grain flag, masked and saturated bits and sets its
  front-end error to 3. A tag-link error clears the strip's spike tag and
  sets its front-end error to 3.
* Each energy link holds its latest start that has not been confirmed,
  with its tag, for eight edges after the edge at which it arrived (the
  eighth included). A newer start on the same link replaces it. A crossing
  with tag *X* is confirmed at edge *c* when two links start *X* at *c*, or
  when one link starts *X* at *c* and another holds a start of *X*. Starts
  that arrive at the edge that confirms a crossing are compared with the
  crossing taken before that edge.
* A held start that no other link confirms is forgotten after its eighth
  edge. A corrupted or missing word 0 on one link moves *e*\ :sub:`0`\ (*T*)
  only when that link is one of the two earliest to deliver it, and then by
  up to eight edges. The next crossing is then read up to four edges late
  by the rule below, so it is not lost.
* A tag equal to the last crossing taken, or to any crossing dropped, is
  not taken again within 32 edges of that take or drop. Its starts are
  ignored and not held. After a core reset or a ``RUN`` start no tag counts
  as taken or dropped.
* A read begins at least 22 edges after the previous read began. A crossing
  whose read would begin earlier is read exactly 22 edges after the
  previous read began, when that is at most four edges late. When it would
  be later still, the crossing is dropped and counted in ``SEQ_DROPPED``.
  At most eight crossings wait to be read, and a ninth is dropped and
  counted. The count is taken at edge *e*\ :sub:`0`\ (*T*) + 3, and a
  crossing whose first read is at that edge or earlier no longer counts as
  waiting. A dropped crossing is counted once, however many links start
  it.
* When several crossings are confirmed at one edge, the one whose
  lowest-numbered starting link at that edge is lowest is taken, if it
  fits. Every other one is dropped, counted once and remembered as
  dropped.
* Link crossings are at least 26 cycles apart (the trigger rules give 26 or
  27). The read latency limits below assume that spacing.
* A tag link holds at most 96 words that have arrived and not yet been
  read (64 entries and 32 waiting). The tag links' lags may therefore
  spread over at most three crossings (earliest to latest, at 26 or 27
  cycles a crossing), with the read latency set to the latest link's lag
  plus 23 and a read up to eight edges late, as when a corrupted or
  missing word 0 on one of the two earliest energy links moves
  *e*\ :sub:`0`\ (*T*). Which words a tag link keeps is given in section
  Tag-link buffering.
* An energy buffer holds 128 words. The next word to use the entry of word
  *k* of a crossing comes 128 words later on the same link (word *k* + 18
  of the fifth crossing on, or a word of the sixth), at least
  5 x 26 + 18 = 148 cycles after word *k*. The earliest energy link may
  deliver word 0 up to eight edges before *e*\ :sub:`0`\ (*T*) and a read
  may begin four edges late, so with one edge of margin the read latency
  must stay at or below 148 - 8 - 4 - 1 = 135 cycles.
* The framing reaches the read check one edge after the word or idle cycle
  that it acts on. A crossing opened at edge *x* is seen by the reads from
  edge *x* + 1. A crossing that becomes bad at edge *x* (it closes short
  at its third idle cycle or at the next crossing's word 0, or its 23rd
  word arrives) reads as bad from the read at edge *x* + 1. A crossing
  read up to edge *x* was not yet known complete, unless a word after one
  or two idle cycles made it bad.
* A link whose word 0 carries a corrupted tag opens a false crossing. It
  loses the true crossing, the crossing not yet read in the false tag's
  slot, if any, and the crossings not yet read whose entries the false
  crossing's words overwrite, up to two (see the specification, section
  Framing).

Tag-link buffering
~~~~~~~~~~~~~~~~~~

Each tag link writes its 64-entry buffer through a queue of 32 waiting
words, so that it can run up to three crossings ahead of its reads. We
write *W* = 22\ *T* + *k* (mod 1408) for the linear address of word *k* of
crossing *T*, and *R*\ (*x*) for the linear address that the block reads
at edge *x*:

* During a crossing's read, *R*\ (*x*) is the word read at edge *x*.
  Between reads it is word 0 of the next crossing to be read. A taken
  crossing *T* becomes the next one at edge *e*\ :sub:`0`\ (*T*) + 7.
  Until then *R* stays at word 0 of the crossing after the last one read.
* After a core reset, *R* is undefined until the first crossing taken
  becomes the next one. Clearing and setting ``RUN`` leaves *R* as it is.
  A ``RUN`` start empties the queue.

At edge *x* the entry of word *W* is free when (*W* - *R*\ (*x*)) mod 1408
is below 64, that is, when the word that it held was read at edge *x* - 1
or earlier. While *R* is undefined every entry is free. *W* is late when
(*R*\ (*x*) - *W*) mod 1408 lies in 1 to 703. At each edge *x*:

#. The oldest waiting word is written if its entry is free, or dropped if
   it is late. At most one waiting word leaves at an edge.
#. The word that arrived at edge *x* - 2 is then written if no word was
   waiting before the edge and its entry is free. It is dropped if it is
   late. Otherwise it joins the queue, unless 32 words are still
   waiting, in which case it is dropped and counted.

A word written at edge *x* is read from edge *x* + 1 on, and a strip whose
word was dropped reads as missing.

Every late word of a crossing that is read is counted. Words of crossings
before the first crossing *F* taken since the core reset or ``RUN`` start
are dropped without being counted, since they are never read. Until *R*
has reached *F* and then moved on to crossing *F* + 32 or beyond (mod 64),
the two kinds are told apart by the tag. A late word is then counted only
when its tag lies 0 to 31 crossings after *F* (mod 64), and only from edge
*e*\ :sub:`0`\ (*F*) + 5. After that every late word is counted.

These rules hold outside the stated lags too. A tag link that delivers
crossing *T* together with its energy words (a lag of zero) has the words
that arrive up to edge *e*\ :sub:`0`\ (*T*) + 4, before *T* becomes the
next one, judged against the *R* of the crossing before. They are written
or queued as usual while *R* is undefined, or when *T* lies fewer than 32
crossings after the crossing that *R* names (mod 64), as in steady
traffic. After a silence of the links that moves the crossing number on
by 33 to 64 (mod 64), *T* lies 32 to 63 crossings after it, and those
words (word 0 excepted at 32) are late by the rule above. They are
dropped and their strips read as missing, five words when the tag link's
word 0 arrives at *e*\ :sub:`0`\ (*T*). When *T* has the tag of one of the
last three crossings before the silence, an entry that still holds that
crossing's word is read as that word, unmarked. A tag link more than three
crossings ahead of its reads keeps the words that the queue admits and
loses the others, each counted once.

Primitive output
----------------

Each strip leaving alignment carries its energy, fine-grain flag, masked and
saturated bits, front-end error and spike tag. A strip is spike-tagged when
one of its crystals has its spike flag set and a timing code below
``SPIKE_LO`` or above ``SPIKE_HI``.

The steering map says which strips make up which tower at each read step
(section Steering map). Each tower is built from its five strips:

* A masked strip counts as absent: no energy, fine-grain, spike, saturation
  or error.
* *sum* is the 15-bit sum of the energies. *spike* is the sum of the
  spike-tagged strips' energies.
* The tower is spike-dominated when 8 x *spike* > ``SPIKE_FRACTION`` x
  *sum*. Its energy is then zero and its spike veto bit is set.
* The fine-grain bit is set when a strip with energy above ``FG_THRESHOLD``
  has its fine-grain flag set.
* The energy is *sum* shifted right by ``LSB_SHIFT`` and limited to 255.
* The saturated bit is set when a strip is saturated or the shifted sum
  exceeds 255, whether or not the tower is vetoed.
* The strip error bit is set when a strip has a non-zero front-end error.

.. list-table:: Primitive (12 bits)
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - compressed energy
   * - ``[8]``
     - fine-grain
   * - ``[9]``
     - spike veto
   * - ``[10]``
     - saturated
   * - ``[11]``
     - strip error

The towers that finish in a read step leave together, ten edges after that
step's read, on lanes 0 upward in the map's builder order. A lane without a
tower has ``prim_valid`` low and zero ``prim_data`` and ``prim_tower``.
``prim_crossing`` carries the crossing tag while any lane is valid, and 0
otherwise. With the interleaved map the primitives of one crossing leave over
22 consecutive edges, and its last primitive leaves 31 edges after its first
alignment read. With four builders no step can finish more than four towers.
With five or six, towers past the fourth of a step wait in order and leave
in the following cycles. Waiting towers of one crossing leave first when
the next crossing's towers are due, and the next crossing's towers wait
behind them. At most 2 x (``NB`` - 4) towers may wait at once, those of the
previous crossing included. Towers beyond that are lost, so a map that
needs more is not legal (with ``NB`` = 6, for example, three steps in a row
that finish six towers each).

Steering map
------------

The map has two banks of 32 entries of 256 bits; entry *k* of the active
bank steers read step *k* (0 to 21). Entry *k* of bank *b* is map address
32\ *b* + *k*, the ``ENTRY`` of ``MAP_CTRL``. Builder *b* (0 to ``NB``-1) takes
``[33b+32:33b]`` of the entry:

.. list-table::
   :header-rows: 1

   * - bits (from 33\ *b*)
     - field
   * - ``[0]``
     - valid
   * - ``[7:1]``
     - tower number (0 to 67)
   * - ``[12:8]``, ``[17:13]``, ``[22:18]``, ``[27:23]``, ``[32:28]``
     - window positions of the five strips

Window positions 0 to 15 name the strips of step *k*-1 and 16 to 31 those of
step *k*. Within a step, index *j* = 0 to 7 is strip A of link *j* and *j* =
8 to 15 strip B of link *j*-8. At step 0, positions 0 to 15 read as absent
strips. Bits above the builders in use are stored but do nothing.

The map is written and read through a 256-bit staging register
(``MAP_DATA0`` to ``MAP_DATA7``, bits ``[32i+31:32i]`` in ``MAP_DATAi``). A
write of ``MAP_CTRL`` with ``LOAD`` = 0 commits the staging register to map
entry ``ENTRY``; with ``LOAD`` = 1 it copies the entry into the staging
register. ``BUSY`` stays set until the operation is done, and clears within
ten edges once no crossing is being read. The map is
single-ported, so an operation waits for a cycle in which no crossing is
being read. A crossing's 22 reads therefore all see the map either before or
after a commit, never both. Software loads the inactive bank and then
changes ``CTRL.BANK``, which takes effect at the next first read.

Settings
--------

``BANK``, ``SPIKE_LO``, ``SPIKE_HI``, ``SPIKE_FRACTION``, ``FG_THRESHOLD``,
``LSB_SHIFT``, ``FLAG_MEDIUM`` and ``FLAG_HIGH`` are taken once for each
crossing, at its first alignment read, and travel with it through every
stage, so that a crossing is built and classified on one setting. A register
write whose B response is offered (``bvalid`` rises) at least four edges
before the first read of a crossing applies to it; one whose response is
offered at or after that read applies from the next crossing. Between the
two, either may hold, but the whole crossing uses one.
``READ_LATENCY`` is taken when the crossing is taken (at its confirmation),
``L1A_OFFSET`` when the L1A arrives. A ``READ_LATENCY`` write applies to a
crossing when its B response is offered at or before edge
*e*\ :sub:`0`\ (*T*), and not when it is offered at
*e*\ :sub:`0`\ (*T*) + 2 or later. At *e*\ :sub:`0`\ (*T*) + 1 either may
hold. ``L1A_OFFSET`` is taken as it stands before the L1A's edge, so a
response offered at that edge or later applies from the next L1A. A write
of ``CTRL`` (``RUN``, ``BANK``) takes effect at the edge at which its B
response is offered (after which ``bvalid`` is high). The links see
``RUN`` set or cleared one or two edges later.

Readout flags and DAQ events
----------------------------

Once the last tower of a crossing is built, each of the 68 towers gets a
readout flag from the compressed energies of the crossing (a tower that the
map did not build has energy 0 and no spike). For a tower built twice in
one crossing, the classifier and the ring keep the last one built, which
within a step is the one of the higher builder. Tower *t* sits at eta *t*/4,
phi *t* mod 4 of the 17 x 4 grid; neighbours outside it count as zero.

.. list-table::
   :header-rows: 1

   * - flag
     - condition (first that holds)
   * - 3
     - energy at or above ``FLAG_HIGH``
   * - 2
     - a neighbour of the 3 x 3 at or above ``FLAG_HIGH``
   * - 1
     - energy at or above ``FLAG_MEDIUM``
   * - 0
     - otherwise

The flags, the towers' spike veto bits and the crossing's number go into the
ring as two 128-bit words:

.. list-table::
   :header-rows: 1

   * - word, bits
     - content
   * - 0, ``[2t+1:2t]``
     - flag of tower *t*, 0 to 63
   * - 1, ``[7:0]``
     - flags of towers 64 to 67
   * - 1, ``[75:8]``
     - spike veto of tower *t* at bit 8 + *t*
   * - 1, ``[81:76]``
     - crossing tag
   * - 1, ``[97:82]``
     - crossing count (crossings read since the core reset, from 0)
   * - 1, ``[127:98]``
     - zero

The ring holds the last 512 crossings. Crossing count *c* lies in entry *c*
mod 512. A crossing's entry is written 31 edges after its first alignment
read (the edge at which, with the interleaved map, its last primitive
leaves), so an L1A that arrives at the next edge or later sees it as offset
1.

An L1A that arrives at edge *n* and is accepted reads the entry written
``L1A_OFFSET`` crossings back: offset 1 is the last crossing written before
edge *n*. If the offset is 0, or more than the number of crossings written
since the core reset, the event is marked empty and its data words are zero.
An L1A is accepted when the core side is out of reset, the FIFO handshake is
idle (``STATUS.DAQ_READY``), and the 16-word FIFO has room for this event
beside the events already accepted. Otherwise it is refused and counted in
``L1A_REFUSED``; no event is sent. The trigger rules space L1As by at least
79 cycles, at which no L1A is ever refused.

An event is five 64-bit words on ``daq_clk``, in order, with ``daq_last`` on
the fifth. Words of one event may be separated by idle cycles. The header
of an accepted event leaves within 20 ``core_clk`` cycles plus 4
``daq_clk`` cycles of its L1A.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - ``[63:60]`` = 4'hA, ``[48]`` empty, ``[37:32]`` crossing tag,
       ``[31:16]`` crossing count, ``[15:0]`` event number (L1As accepted
       since the core reset, from 0); other bits zero; tag and count zero
       when empty
   * - 1 to 4
     - ring word 0 ``[63:0]``, word 0 ``[127:64]``, word 1 ``[63:0]``, word
       1 ``[127:64]``
   * - abort
     - ``[63:60]`` = 4'hF, other bits zero, with ``daq_last``; sent only
       when a core reset cuts an event short (section Resets)

Registers
---------

Byte addresses; every register is 32 bits. Writes honour ``WSTRB``. Reads
and writes are handled one at a time; when both are requested in the same
cycle, the write is taken first, so the read returns the new value. When
no transfer is in progress, ``awready`` and ``wready`` (``arready`` for a
read) rise in the ``cfg_clk`` cycle after the valids, and the response is
offered at the edge of the handshake. An
address that is not in the table, and a write to a read-only register, get
``SLVERR``; such a read returns 0 and such a write changes nothing. All
other accesses get ``OKAY``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x7CC0_0100
     - block identifier and revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - ``[0]`` RUN, ``[1]`` BANK, ``[2]`` CLEAR (write 1 clears the counters
       of 0x084 to 0x0FC; reads 0)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - ``[0]`` MAP_BUSY, ``[1]`` DAQ_READY
   * - 0x00C
     - ``READ_LATENCY``
     - RW
     - 120
     - ``[7:0]`` cycles
   * - 0x010
     - ``SPIKE_WINDOW``
     - RW
     - 0x0000_00F0
     - ``[3:0]`` SPIKE_LO, ``[7:4]`` SPIKE_HI
   * - 0x014
     - ``SPIKE_FRACTION``
     - RW
     - 4
     - ``[3:0]`` eighths; 8 and above never suppress
   * - 0x018
     - ``FG_THRESHOLD``
     - RW
     - 0
     - ``[11:0]``
   * - 0x01C
     - ``LSB_SHIFT``
     - RW
     - 0
     - ``[2:0]``
   * - 0x020
     - ``FLAG_THRESHOLD``
     - RW
     - 0x0000_8020
     - ``[7:0]`` FLAG_MEDIUM, ``[15:8]`` FLAG_HIGH
   * - 0x024
     - ``L1A_OFFSET``
     - RW
     - 1
     - ``[8:0]`` crossings back
   * - 0x030
     - ``MAP_CTRL``
     - RW
     - 0
     - ``[5:0]`` ENTRY, ``[8]`` LOAD, ``[31]`` BUSY (read only); a write
       starts an operation
   * - 0x040 to 0x05C
     - ``MAP_DATA0`` to ``MAP_DATA7``
     - RW
     - 0
     - staging register
   * - 0x080
     - ``CROSSINGS``
     - RO
     - 0
     - ``[15:0]`` crossings read since the core reset (wraps)
   * - 0x084
     - ``L1A_ACCEPTED``
     - RO
     - 0
     - ``[15:0]``
   * - 0x088
     - ``L1A_REFUSED``
     - RO
     - 0
     - ``[15:0]``
   * - 0x08C
     - ``SEQ_DROPPED``
     - RO
     - 0
     - ``[15:0]``
   * - 0x0C0 to 0x0FC
     - ``LANE_ERRORS0`` to ``15``
     - RO
     - 0
     - ``[15:0]`` dropped words and bad crossings; 0 to 7 energy links, 8
       to 15 tag links

While ``MAP_BUSY`` is set, writes to ``MAP_CTRL`` and ``MAP_DATA*`` get
``SLVERR`` and change nothing. Counters saturate at 0xFFFF, except
``CROSSINGS``, which wraps. The counters live in the core domain: a core
reset clears them and a configuration reset does not. A counter shows an
event within eight edges, and ``CROSSINGS`` counts a crossing up to four
edges before its first read. ``CLEAR`` holds the counters of 0x084 to 0x0FC at
zero for the eight edges after the edge at which its B response is offered, and events
counted in those edges are lost.

When ``RUN`` is cleared, a crossing with *e*\ :sub:`0`\ (*T*) two or more
edges before the B response is taken, and a later one is not. The links
keep framing and writing until every crossing already taken has been read
and built, and after that they drop their words without counting them. Setting ``RUN``
again unframes every link (section Crossing framing).

Resets
------

``core_rst_n`` and ``daq_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer on their own clocks. The logic behind
each leaves reset at the second or third rising edge of its clock after
the reset input rises.

``cfg_rst_n`` is taken through a two-stage synchronizer on ``core_clk``,
on its fall as well as on its rise. From the third ``core_clk`` edge at
which ``cfg_rst_n`` is sampled low, the core sees every configuration
output (``RUN``, ``BANK``, the settings, ``L1A_OFFSET``, ``CLEAR`` and the
map request) at its reset value. The synchronized reset, delayed by one
more ``core_clk`` edge, resets the configuration registers and the AXI
slave at the next ``cfg_clk`` edge, which is the second or third
``cfg_clk`` edge after ``cfg_rst_n`` falls. From that edge the registers
and the AXI outputs hold their reset values. A write whose B response was
offered before that edge has taken effect, except for a map operation
that the core has not yet issued (below). The registers and the AXI slave
leave reset at the second or third ``cfg_clk`` edge after ``cfg_rst_n``
rises, and the core sees the registers again from the third ``core_clk``
edge at which ``cfg_rst_n`` is sampled high.

Each reset must be held low for at least 16 cycles of its own clock while
that clock runs. ``cfg_clk`` runs only while the core is out of reset, so a
``cfg_rst_n`` that ends together with ``core_rst_n`` must stay low for 16
``cfg_clk_out`` cycles after ``core_rst_n`` rises.

No port accepts a transfer while the logic behind it is in reset:
``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low from
the edge at which the registers take their reset values until they leave
reset, ``daq_valid`` stays low during a DAQ reset, and during a core reset
the links are ignored, L1As are refused without being counted, and
``prim_valid`` is low at every edge from the second after ``core_rst_n``
falls. After power-up, when the state is unknown, this holds from the
third edge, because a regional clock gate's enable register may hold back
the first. A refused L1A is counted from the third edge at which
``core_rst_n`` is sampled high; at the first and second such edges it may
or may not be counted, since the release passes through the two-stage
synchronizer.

A handshake that the AXI master completes between the fall of
``cfg_rst_n`` and the edge at which the registers take their reset values,
that edge included, gets no response. The AXI4-Lite master must therefore
be reset with ``cfg_rst_n``, as ``ARESETn`` resets both sides of an AXI4
interface.

An access in the first cycle after a reset ends waits, as the handshakes
allow, until the logic is out of reset: an AXI master keeps its valid high,
a link word is dropped by the framing rule and an L1A is refused.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Clears alignment, sequencing, builders, classifier, ring count, the
       core side of the readout and every counter. The map and ring contents
       stay, but entries from before the reset are never sent (the written
       count restarts at 0). ``cfg_clk`` and ``cfg_clk_out`` stop low within
       four ``core_clk`` cycles, after a full high phase of one
       ``core_clk`` period; no shortened pulse is ever produced. They restart
       within four cycles after the core leaves reset. The configuration
       registers and any AXI transfer in progress stay as they are and
       continue when the clock restarts; a pending map operation is carried
       out after the reset unless a configuration reset reaches it first.
       The FIFO handshake then runs (below).
   * - ``cfg_rst_n``
     - Returns every configuration register and the AXI slave to reset,
       clears the staging register and drops a map operation that the core
       has not yet issued. An operation already issued is carried out
       whole, so a cut commit leaves the entry either old or new. The core
       keeps running; crossings taken after the reset use the reset values
       (``RUN`` = 0, so no new crossing is taken).
   * - ``daq_rst_n``
     - Clears the DAQ side of the FIFO; the FIFO handshake then runs. Events
       in the FIFO, the event being written and accepted events not yet
       written are lost. They stay counted in ``L1A_ACCEPTED`` and their
       event numbers are not reused.

The FIFO between the core and DAQ sides is reset as one unit. A reset of
either side clears both FIFO pointers through a four-phase handshake, and
neither side restarts until both have seen it. A reset never clears a
pointer directly: each side clears its own pointer only once the other side
has answered, so neither side ever sees the other's pointer jump while it
still reads it. While it runs,
``STATUS.DAQ_READY`` is low and every L1A is refused and counted.
``DAQ_READY`` rises within 80 ``core_clk`` edges after the last reset
ends. If a core
reset finds the DAQ side in the middle of an event (header sent, ``daq_last``
not yet), the DAQ side first sends one abort word with ``daq_last`` and only
then clears its pointer, so that every started event ends with ``daq_last``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - map commit or load, map read of a crossing
     - the crossing's reads go first; the operation waits for the gap
   * - ring write of a crossing, ring read for an L1A, same macro pair
     - the write goes first; the read follows one cycle later and sees the
       written entry
   * - AXI read and write in the same cycle
     - the write first
   * - AXI write of a setting, first read of a crossing
     - as in section Settings
   * - ``BANK`` change, crossing in progress
     - from the next first read
   * - L1A, FIFO without room for a whole event
     - refused and counted
   * - tag-link word, 32 words waiting and none leaving
     - dropped and counted; the strip reads as missing
   * - tag-link word, waiting words of the same link
     - the oldest waiting word first, one an edge, and a new word is written
       straight away only when none was waiting (section Tag-link
       buffering)
   * - read of a tag-link entry, write of the word 64 places later
     - the write at the edge after the read at the earliest
   * - read of a crossing, framing that completes it or makes it bad
     - on an energy link, reads before the edge after the idle cycle that
       completes it are marked; on either kind, reads from the edge after
       the word or idle cycle that makes it bad are marked
   * - crossing start, eight crossings waiting or a read in progress
     - dropped and counted in ``SEQ_DROPPED``
   * - two crossings confirmed at one edge
     - the one started by the lowest-numbered link is taken if it fits, and
       the other is dropped and counted
   * - map operation, configuration reset
     - carried out whole if the core has issued it, else dropped
   * - AXI handshake, configuration reset
     - no response once ``cfg_rst_n`` has fallen (section Resets)
   * - ``CLEAR`` and a counter increment in the same cycle
     - the clear wins
