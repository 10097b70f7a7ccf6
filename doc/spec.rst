Osakaite-TCC specification
==========================

Osakaite-TCC is the spike-tagging and readout-flag core of the calorimeter
trigger concentrator. One chip covers one barrel supermodule: 68 trigger
towers in a grid of 17 (eta) by 4 (phi), each of five strips of five
crystals. We harden it as one flat level, ``tcc`` (top module ``tcc_top``), in
ASAP7 at 1.06 GHz, with 21 SRAM macros and, in run R15, 68,750 placed
standard cells (section Sizing).

Everything seen at the ports and registers is defined in the Osakaite-TCC
interface note. This document says how the block is built.

Data flow
---------

Every bunch crossing (26.4 core cycles on average, so 26 or 27) each energy
link delivers 22 words, and each tag link the matching 22 words one to four
crossings later. We align the 16 links in SRAM, read them in lock step, steer
strips through a window and crossbar to ``NB`` tower builders, and send four
primitives a cycle north. The classifier turns each finished crossing into
readout flags, which wait in the ring until a Level-1 accept sends them to
the DAQ.

::

   energy_* (W) -> tcc_align x8 --+                        +-> tcc_prim_out -> prim_* (N)
                                  +-> window, tcc_xbar -> tcc_builder x NB
   tag_*    (E) -> tcc_align x8 --+        ^                 +-> tcc_classifier -> tcc_ring -> tcc_readout -> daq_* (N)
                                     tcc_map, tcc_sequencer                          l1a (S) ^
   s_axi_* (S, cfg_clk) -> tcc_regs (settings, map staging, status)

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``tcc_align`` (x16)
     - input register, crossing framing, write address from the tag, slot
       table, tag-lane overflow FIFO, read check and spike reduction
   * - ``tcc_sequencer``
     - crossing schedule, lock-step read broadcast, settings snapshot, map
       reads and map operations, pipeline markers, gate enables
   * - ``tcc_map``
     - steering-map macro wrapper and its read register
   * - ``tcc_xbar``
     - two-step strip window (32 strips of 18 bits) and the 5-of-32 select
       for each builder
   * - ``tcc_builder`` (x ``NB``)
     - one tower a cycle: sum, spike energy, fine-grain, veto, compression
   * - ``tcc_prim_out``
     - packs up to ``NB`` towers into four lanes, queue for steps over four,
       output register
   * - ``tcc_classifier``
     - 68-tower plane, double-buffered, 3x3 flags, ring words
   * - ``tcc_ring``
     - four 256x128 macros in two pairs, write-first arbitration, written
       count
   * - ``tcc_readout``
     - L1A acceptance, ring read, event framing, 16-word asynchronous FIFO,
       reset handshake, DAQ output
   * - ``tcc_regs``
     - AXI4-Lite slave, configuration registers, map staging, status
   * - ``tcc_clocking``
     - scan clock muxes, divide-by-two, regional gates and their enable
       flops, reset synchronizers

Kit cells are named only in wrappers: ``tcc_sram_align_energy``,
``tcc_sram_align_tag``, ``tcc_sram_map``, ``tcc_sram_ring``,
``tcc_clock_gate``, ``tcc_clock_mux``, ``tcc_sync`` and ``tcc_reset_sync``.
The macro models in ``rtl/macros`` are our own, because the kit ships stubs
or models with other pins; they read the old word when a read and a write
meet on one address, which is how we use the two-port macros.

Alignment
---------

Framing
~~~~~~~

Each lane registers its link at the port (edge *p*) and frames it as the
interface note says, in the cycle after. The framing keeps the current tag,
the word count, an in-crossing gap flag, a gap counter and the unframed
state. The framed word is registered with its write address
(22\ *T* + *k*) mod *D*, computed as 16\ *T* + 4\ *T* + 2\ *T* + *k*, and
written into the macro at edge *p* + 2, so a read from edge *p* + 3 returns
it. Each stored 64-bit entry holds the link word, its error-word bit and
zeros.

Because the address follows from the tag, a crossing never moves. A short or
lost crossing leaves old entries, whose stored tag differs from the crossing
read, so the read sees them as missing without any write. An entry that
survives exactly 64 crossings with the same tag would pass this check; the
slot table below catches that case too, since the lane must have framed the
crossing since its last reset.

Each lane keeps a slot table of eight entries, indexed by the tag's low
three bits: the tag that opened the slot, a bad bit and a ready bit.
Opening crossing *T* writes the tag and clears bad, and the slot becomes
bad when the crossing gets a 23rd word or closes short. The open clears
ready, and the slot becomes ready when the cycle after the 22nd word
brings no further word of the crossing. The read of *T* marks every strip of the lane as an
error unless the slot holds *T*, is ready and is not bad. A core reset or
a ``RUN`` start clears the table.

A crossing is thus marked until it is known complete, which
covers a lost word 0, a lost word in the middle and a word sent twice
alike: each of them moves the later words, and a crossing read while its
words still arrive would otherwise pass its early steps with the
neighbouring words' strips. Word 21 arrives 21 edges after word 0, the
idle cycle after it comes one edge later, and the read check sees it one
edge after that, so word 0 of an energy link must arrive at least 23 edges
before its read. The same holds for every tag link, and the tag lanes
hold the longer wait in a deeper FIFO (section Tag-lane overflow FIFO).
Within the stated lags the energy links cost nothing more, since the tag
link of the latest energy link trails it by at least 26 cycles.

The lane drops a word that would start a crossing with the tag of the one
just closed as late only while the link has been idle fewer than 32
cycles. A six-bit counter of idle cycles, held at 32, lifts the rule, so
that a silence of any multiple of 64 crossings loses nothing.

A crossing opens out of sequence only after a gap of three cycles; inside a
crossing a tag other than the current one or the next is an error word.
A corrupted tag on a word 0 still opens a false crossing. Its slot (tag
mod 8) may hold an older crossing not yet read, and its words go to the
false tag's entries, which may hold words of up to two older crossings not
yet read. Those crossings are then lost on that link too and read as
missing. We accept this, since one flipped bit then costs one link its
own crossing and at most three older ones, all flagged. At a read latency
of five crossings, ``test=tag_capacity_fault`` loses *T* - 4 (slot and
entries) and *T* - 3 (entries) to a word 0 of *T* that carries *T* + 20.

Tag-lane overflow FIFO
~~~~~~~~~~~~~~~~~~~~~~

A tag lane holds the spread between the earliest and the latest tag link
and the wait for completion: three crossings are 66 words, the latest
link's crossing is complete 23 edges after its word 0 (22 words), and a
read may begin eight edges late (eight words), 96 in all. The read is that
late when a corrupted or missing word 0 on one of the two earliest energy
links moves the crossing's confirmation, and so its read, by up to eight
edges (section Sequencer). The 64-entry macro and a 32-word FIFO of flops in
front of it give exactly that. The FIFO's head is held in a register of
its own, loaded from the slot after it on a pop, so the 32-way select ends
in a flop. The FIFO sits on the write side, so every macro
read stays in lock step with the energy lanes, and the first read of a
crossing is the same cycle in all 16 lanes.

The sequencer broadcasts the read pointer *R* = 22\ *T* + *k* (mod 1408) of
the word being read, or of the next crossing's word 0 between crossings. A
framed word with linear address *W* = 22\ *T* + *k* goes to the macro when
(*W* - *R*) mod 1408 < 64, since its entry is then free. It waits in the FIFO
when the entry still holds an unread word, and is dropped and counted as
late when (*R* - *W*) mod 1408 lies in 1 to 703. A word that finds the FIFO
full is dropped and counted, and its strips read as missing. Energy lanes
have no FIFO. An entry is used again 128 words later, at least
5 x 26 + 18 = 148 cycles on, and the earliest energy link may arrive eight
edges before the confirming edge and a read may begin four edges late, so
128 entries cover a read latency of up to 135 cycles with one edge of
margin.

The pointer leaves the sequencer with the read broadcast, two edges ahead
of the macro read that it names, so each lane judges the FIFO head and the
framed word one edge early against the *R* of its write edge and registers
only the verdicts. The macro write port then takes one word an edge: the
head when it is free, else the framed word when the FIFO is empty. The
macro would return the old word to a read at the edge of a write, but the
test against *R* lets a word in only at the edge after its entry's last
read. A late head is popped without a write, and a push is allowed into a
full FIFO at an edge at which the head leaves. The take of a crossing
comes three edges after its confirming start arrives and reaches the
pointer through the queue count two edges later, so the lanes judge
writes against it from the seventh edge after that arrival. The interface
note gives the resulting rules at the ports (section Tag-link buffering).

Read check
~~~~~~~~~~

The sequencer's read broadcast reaches each lane two edges before the
macro's read edge *r*. The macro output is checked and reduced in the cycle
after *r* and registered beside the macro at *r* + 1:

* the entry's tag must equal *T*, the slot must hold *T*, be ready and not
  be bad, and the entry's error-word bit must be clear (the slot table is
  registered, so a slot opened, completed or marked bad by the word or
  idle cycle of edge *x* is seen from the read at *x* + 1);
* in a tag lane, each strip's five crystals are reduced to a spike tag
  against the crossing's timing window;
* an energy lane sends two 17-bit strips and a tag lane two spike tags, each
  with its error bit.

Sequencer
---------

The sequencer takes a crossing when two energy lanes have started it, as
the interface note's Reading section says, under its spacing rule, and
queues ``{T, due}``, where *due* is the edge of its first read. It holds
each energy lane's latest unconfirmed start, tag and age, for eight edges.
A crossing is confirmed by a second lane, and its read counts from that
confirming start, so a corrupted or missing word 0 on one lane blocks no
true start. When several crossings are confirmed at one edge, the one
with the lowest starting lane is taken if it fits, and the others are
dropped and counted.

A crossing fits when its read can begin no more than four edges after the
read before it ends. A crossing that would begin early is queued with its
own due edge, which has then passed, so it starts at the edge after the
last step of the read before. A lone late confirmation (a lost word 0 on
one of the two earliest energy lanes moves it by up to eight edges) thus
delays the next crossing instead of dropping it. The buffers have room
for a read moved by the late confirmation or by those four edges (section
Tag-lane overflow FIFO).

The last tag taken is remembered in one register for 32 edges from the
take. Every tag dropped is remembered for 32 edges from its own drop, in a
six-bit counter per tag value, and starts of a remembered tag are
ignored. Each lane looks the memory up a cycle ahead for its next start,
as it will stand after the edge, and compares that start with the tags
dropped at the edge. The lanes of one crossing are thus not
taken or counted twice, while a tag that comes round again after a
silence of a multiple of 64 crossings is taken. Both are forgotten at
reset and at a ``RUN`` start. Starts are qualified with the lanes' own
view of ``RUN``, so that no start is taken at or before the edge at which
the lanes see a ``RUN`` start and clear their slot tables.

The sequencer also broadcasts the tag of the first crossing taken since
the start. Until the read pointer has reached that crossing and then moved
on 32 crossings or more past it, a tag lane counts a late word only when
its tag lies 0 to 31 crossings after that one, because older words belong
to crossings that are never read. After that it counts every late word,
since a tag compare mod 64 would otherwise leave out every other run of
32 crossings. When ``RUN`` is cleared it keeps the lanes and itself running until
its queue is empty and the last crossing taken has been read. At the
due edge minus the broadcast delay it starts 22 read steps. At step 0 it
takes the settings snapshot (map bank, spike window, builder settings, flag
thresholds) and counts the crossing.

A pipeline of markers travels with the data: ``valid``, ``first``, ``last``,
tag, crossing count and the snapshot. Each stage that uses a setting loads
its own copy when the ``first`` marker reaches it and keeps it to the
crossing's end, so a crossing is built and classified on one setting even
while the next one is read.

The map is read for step *k* two edges before the crossbar selects step *k*.
Map operations from the registers run in a cycle with no map read; they use
a four-phase request and acknowledge with ``tcc_regs``, so a core reset only
repeats an operation (which is harmless) and never loses one.

Steering and builders
---------------------

The window register holds the strips of steps *k*-1 and *k* (32 strips of
18 bits: energy 12, fine-grain 1, status 4, spike 1). Each builder selects
five of the 32 by its map fields and registers them. The builder has three
stages:

#. masking, the five-strip sum, the spike-tagged sum, the fine-grain and
   saturation and error flags;
#. the spike-dominance compare (8 x *spike* > fraction x *sum*) and veto;
#. the shift by ``LSB_SHIFT`` and the limit to 8 bits.

Steering by map means the builders never need to know the link order. The
reference model computes the map for the interleaved order. A map is legal
when it respects the window and ``NB`` towers a step and, with five or six
builders, never has more than 2 x (``NB`` - 4) towers waiting at once,
those of the previous crossing included (section Primitive output).

Primitive output
~~~~~~~~~~~~~~~~

``tcc_prim_out`` compacts the valid builder outputs of a cycle onto lanes 0
upward, in builder order, and registers them at the north edge. With ``NB``
above four a queue of 2 x (``NB`` - 4) towers keeps the order. Waiting
towers leave first, and a cycle sends towers of one crossing only, so the
next crossing's towers wait behind those of the last. Towers beyond the
queue are lost. Maps that share strips between towers can reach that, for
example three steps in a row that finish six towers each with ``NB`` = 6,
or five each with ``NB`` = 5.

Classifier and ring
-------------------

The classifier writes each built tower's energy and veto bit into the
filling plane at its tower number. The plane is cleared when the crossing's
``first`` marker arrives. When the ``last`` marker has passed, the plane
is compared against the crossing's thresholds and the results (at high, at
medium, veto for each tower) move to the second buffer with the tag and
count; the 3x3 reduction follows in the next cycle, and the ring words come
straight from that buffer,
so the next crossing, whose towers arrive five cycles later, fills the
first buffer meanwhile. The two ring words are written to pair *c* mod 2 at
address (*c* mod 512) / 2, word 0 to the pair's first macro and word 1 to
its second.

The ring keeps the written count, saturating at 512, and the index of the
last entry written. An L1A read and a ring write that meet on one pair are
ordered write first.

Readout
~~~~~~~

The L1A input is registered on the ungated root, so that it also opens the
ring gate in time. The readout checks room and state, computes the entry
index, reads the ring (or marks the event empty) and writes the five words
into a 16-entry FIFO of 65-bit words (data and last). Up to three accepted
events may wait; the room check counts their words. The FIFO uses Gray
pointers with two-stage synchronizers. The DAQ side outputs one word a
``daq_clk`` cycle while the FIFO holds one.

The reset handshake has a request and an acknowledge in each direction. A
core reset raises the core request but leaves the write pointer as it is.
The DAQ side sends an abort word if it is inside an event, clears its read
pointer and answers; the core side clears its write pointer only when it
sees that answer. A DAQ reset raises the DAQ request but leaves the read
pointer as it is. The core side drops the event it is writing, clears its
write pointer and answers; the DAQ side clears its read pointer only when
it sees that answer. A side drops its request only after its own reset has
ended and it has seen the answer on two edges, by which time its own
pointer has been clear for at least one cycle. Each side ignores the
other's pointer while any request or answer is up, so the cleared pointer
always reaches the other side no later than the request's fall. L1As are refused and
counted while a request or an answer is up.

Configuration
-------------

``tcc_regs`` runs on ``cfg_clk``, which is ``core_clk`` divided by two and
therefore synchronous to it: configuration outputs are ordinary timed paths
into the core, and the core's status into the registers likewise. Core-side
counters sit beside the events they count and are read through a
multiplexer.

The configuration reset is synchronized once, on the ungated ``core_clk``
root, on its assertion as well as its release. ``cfg_clk`` stops during a
core reset, so the registers, which reset synchronously, can only take the
reset at a later ``cfg_clk`` edge. Until then the core would act on the old
values. The one synchronized signal therefore forces every output towards
the core (settings, ``RUN``, ``CLEAR``, map request, load and entry, and
the access-pending gate request) to its reset value while it is asserted,
and a copy of it one ``core_clk`` edge later resets the registers. The
staging register is not forced: only an operation that the core issued
before it saw the reset writes it into the map, and the map takes it at
the next edge, before the delayed reset can clear it. No asynchronous
reset edge reaches the map's write data.

Clocks, resets and gating
-------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``core_clk``
     - port, south edge beside the PLL keep-out
     - 943.4 ps
     - four regional gates
   * - ``cfg_clk``
     - ``core_clk`` divided by two in ``tcc_clocking``
     - 1886.8 ps
     - forwarded on ``cfg_clk_out``
   * - ``daq_clk``
     - port, north edge
     - 3125 ps
     - asynchronous
   * - ``scan_clk``
     - port, south edge
     - 10 ns
     - shift only, muxed into every root

Each root has a clock multiplexer that selects ``scan_clk`` when
``scan_mode`` is high. The AXI master runs on ``cfg_clk_out``, so the
divider's phase needs no agreement with the outside.

The divider is a non-scan flop on the ungated core root. Its clear enters
through D from ``core_rst_n`` synchronized to ``core_clk`` on both its
assertion and its release, so every high phase of ``cfg_clk`` lasts one full
``core_clk`` period and a reset never cuts a pulse short or makes the divider
metastable. A core reset stops ``cfg_clk`` low, which freezes the
configuration domain and the AXI master on ``cfg_clk_out`` together.

The core and DAQ resets are asserted asynchronously and released through a
two-stage synchronizer of kit flops with an asynchronous clear. The
configuration reset passes both ways through a two-stage synchronizer on
``core_clk`` (section Configuration). Logic flops
reset synchronously, since ASAP7's scan flop has no reset pin. The minimum
reset length of 16 cycles covers the synchronizer (two cycles), the gate
enable flop (one), two edges at the gated flops, the divider's clear, and
the deepest pipeline that the reset must flush (the primitive output is
cleared directly, so no data survives).

Regional gates
~~~~~~~~~~~~~~

``core_clk`` enters beside the keep-out. The clock multiplexer, the root
buffer, the divider and four regional gates sit in one cluster there.

.. list-table::
   :header-rows: 1

   * - gate
     - flops behind it
     - enable
   * - alignment
     - the 16 lanes and their macros
     - ``RUN``, a taken crossing not yet read, an AXI access pending, or
       reset held
   * - builders
     - window, crossbar, builders, primitive output
     - a crossing in the build pipeline, computed a cycle ahead, an AXI
       access pending, or reset held
   * - ring
     - classifier, ring, core side of the readout
     - a crossing being classified or written, an L1A or event in the
       readout, a handshake, an AXI access pending, or reset held
   * - control
     - sequencer and map
     - ``RUN``, a taken crossing not yet read, an AXI access or map
       operation pending, or reset held

"An AXI access pending" lasts from the first valid of a transfer until
four ``cfg_clk`` cycles after its response, which covers the ``CLEAR``
pulse, so counters behind any gate see it.

The gates see the clock about 250 ps before the leaf flops, so each enable
is one flop beside its gate, on the ungated root, with no logic after it.
Every enable flop is forced open while the synchronized core reset is
asserted. The builders gate closes only after the pipeline has drained and
``prim_valid`` has returned to zero. The L1A input flops and the
synchronizers into the core side are on the ungated root. In shift mode
every gate is opened through its test enable, tied to ``scan_en``.

Pipeline and latency
--------------------

Cycle 0 is the read edge *r* of word 0. The last word is read at *r* + 21.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - where
   * - *r*
     - macro read
     - west and east columns
   * - *r* + 1
     - read check, spike reduction, register beside the macro
     - columns
   * - *r* + 2
     - transport register on each bus
     - between columns and centre
   * - *r* + 3
     - window register
     - centre
   * - *r* + 4
     - crossbar select register
     - centre
   * - *r* + 5 to *r* + 7
     - builder stages
     - centre
   * - *r* + 8
     - packing register
     - centre
   * - *r* + 9
     - output register
     - north edge

The receiver samples a step's primitives at *r* + *k* + 10, so the last
primitive of a crossing leaves at *r* + 31, against the 36 that the trigger
latency allows. The five cycles in reserve are for pipeline registers that
placement may ask for, each to be entered here and in the interface note.
The crossing occupies the primitive output for 22 cycles, since step 0
already finishes towers 0 to 2.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - count
     - macro
     - words x bits
     - size (um)
   * - energy alignment
     - 8
     - ``fakeregfile_128x64``
     - 128 x 64, 1R1W
     - 8.36 x 33.6
   * - tag alignment
     - 8
     - ``fakeregfile_64x64``
     - 64 x 64, 1R1W
     - 8.36 x 28.0
   * - steering map
     - 1
     - ``fakeram7_64x256``
     - 64 x 256, 1RW
     - 33.25 x 46.8
   * - flag ring
     - 4
     - ``fakeram_256x128``
     - 256 x 128, 1RW
     - 16.72 x 84.0

The macro area is 11,293 um2. Every macro has a typical view only, so every
timing figure that rests on one is an estimate and carries a 10% derate.

Floorplan
---------

The outline is a 1.4:1 rectangle, wider than tall, sized so that cells and
macros fill 52% of the core less the keep-out at the floorplan. The PLL
keep-out (30 x 25 um) is centred on the south edge.

* Energy buffers: two columns of four near the west edge, mirrored so that
  their pins face east. Tag buffers: two columns of four near the east
  edge, pins facing west. The outer column stands at least 15 um from the
  edge, so the strip along the edge takes the link pins and input
  registers.
* Every macro's pin edge faces logic or a channel; channels between columns
  are at least 15 um.
* Map: south centre, west of the keep-out, flush with the core edge.
* Ring: two pairs along the north edge with the primitive corridor between
  them. The two macros of a pair face each other across a channel of about
  20 um that holds their logic, flipped so that the clock pin is at the
  south end.
* Crossbar, window and builders in the centre, classifier and readout north
  of them, sequencer and registers south.
* Pins: energy links west, tag links east, primitives and DAQ north, AXI,
  L1A, clocks, resets and scan south, ``core_clk`` beside the keep-out.

The outline is computed by the floorplan from the synthesized netlist. For
the RTL of section RTL freeze with its mends, the standard cells take
15,321.3 um2 and the macros 11,293.8 um2 (run R42). Divided by 0.52 and
with the 750 um2 keep-out added, this asks for a core of 51,933 um2. At
1.4:1 the height is 192.60 um, rounded to 713 rows of 0.27 um
(192.510 um), and the width is 1.4 times that, 269.514 um on the 0.054 um
site grid. The cells and macros then fill 52.05% of the core less the
keep-out. A 2.16 um margin on every side gives a die of
273.834 x 196.830 um, or 53,899 um2.

Power
-----

Followpin rails on M1 and M2, a mesh on M5 and M6, and straps above for the
block pins. Signals stay on M1 to M7. The static IR-drop target is 2% a
rail, with 1.2 mW for each 64-bit-wide macro and 3 mW for each wider one
(34.2 mW of macros), fed at stated feed points.

We feed the block from a 40 um micro-bump array with 20 um pads, as many
as fit on the die and centred on it, VDD and VSS alternating in both
directions. On the die of section Floorplan that is 7 by 5, 18 bumps of
VDD and 17 of VSS, about 6.5 mA each at the estimate below. Each pad lands on the
three or four M9 straps of its net under it. The landing points are
generated from the floorplan (``make feeds``) into ``flow/power/feeds.toml``,
which the flow's final report and the sign-off both read as their sources.

The M1 and M2 rails and the M6 mesh (0.288 um every 5.4 um) are the
platform's. M5 (0.12 um) runs every 2.7 um, because the rails are about
28 ohm/um and a 0.1 mA flop cluster midway between via stacks 5.4 um apart
drops 3.7 mV, against 1.9 mV at 2.7 um. M7 straps of 0.288 um follow the
M6 pitch, since the four-cut arrays between M6 and M7 are the narrowest
part of the path. M8 and M9 carry no signals and take 1.6 um straps every
5.4 um per net. The grid blocks 17% of the M5 tracks, 16% of M6 and 17% of
M7.

With 34.2 mW of macros and an estimated 46 mW of cells (``report_power``
at TT with an input activity of 0.2, on the R13 clock-tree database), the
flow's static drop estimate is 9.8 mV (1.4%) on VDD and 8.5 mV (1.2%) on
VSS, against 14 mV. About 2.4 mV of it is the spread from the bumps, and
most of the rest is in the rails. At 1.5 times the cell power it is
11.9 mV. The worst point is the row ends just west of the first ring
macro, where the rows stop short of an M5 via stack.

Design for test
---------------

Full scan. The flow swaps every logic flop for a scan flop and stitches 16
chains by location, none crossing clock trees and none ending on a
synchronizer's first stage. Reset synchronizers, synchronizers and the
divider stay off the chains. Clock gates have a test enable tied to
``scan_en``; in shift mode every root takes ``scan_clk``. The scan ports
stand in the RTL with ``scan_out`` tied low.

Test plan
---------

The testbench (``tb/tcc_tb.sv``) drives every port from the interface note
and predicts every output with its own model of the block. Primitives are
checked at the edge at which they leave, DAQ words as they leave on
``daq_clk``, and registers and counters through AXI reads. Where the note
leaves an outcome open (a setting written near a first read, a refused L1A
counted or not at the reset release) the model keeps each allowed outcome.
The workload run prints its stimulus and each crossing's result, and
``model/tcc_model.py check LOG`` replays it against the reference model.

Every run is named by its plusargs. The runs that pass are in the bench
list of ``design.json``, which the sign-off runs. That list holds twelve
runs, the most that the sign-off takes, so a further test is chained onto
an existing run with ``next=NAME[,NAME]``. Each chained test follows all
three resets at their minimum length. Every run passes on the present
RTL, so no run is listed as a miss.

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload,seed=1``
     - 70 crossings at random tag lags of one to four crossings, random
       settings and L1As; ``FIGURE latency_cycles`` and ``crossing_cycles``
   * - ``test=link_errors,next=tag_lanes``
     - dropped, extra and mistagged words, gaps and pauses, a lost crossing,
       a corrupted word 0 on the earliest link; the next crossing is clean;
       then four rounds in which each tag link in turn arrives 76 edges
       before its read, so that words 20 and 21 wait in the FIFO between two
       reads, and a crossing under a tag from before the first one taken is
       dropped without being counted; then tag links outside the stated
       lags: four links with no lag, whose first words arrive before the
       first crossing is taken, a tag crossing that loses word 21 and one
       with a 23rd word on links read 23 edges after word 0, and tag link 0
       128 edges ahead of its reads, so that its FIFO stays full, with its seventh crossing opened under a tag from before
       the first one taken, whose late words meet the full FIFO and must not
       be counted
   * - ``test=core_reset,next=early_fault``
     - core reset in mid-crossing with lagged tag links and an AXI write
       held open, an L1A at the release; then a core reset from each of 14
       edges after the first valid of an AXI write, an AXI read and a map
       commit; then early_fault (below)
   * - ``test=cfg_reset,next=map_reset``
     - configuration reset in mid-traffic with a write in flight, reads in
       the first cycle after it; then a configuration reset from each of 14
       edges after the first valid of an AXI write, an AXI read and a map
       commit, each followed by a read in the first cycle after the reset;
       then map commits waiting for the gap after a crossing's reads, cut by
       a configuration reset at each of seven edges around the commit, or by
       a core reset with a configuration reset inside it, each entry read
       back old or new
   * - ``test=daq_reset,next=triple_confirm,tag_capacity,tag_capacity_fault``
     - DAQ reset in mid-event with an L1A at the release; then a DAQ reset
       from each of 14 ``daq_clk`` cycles after an L1A, and from each of 16
       ``daq_clk`` cycles into the handshake of a core reset; then
       triple_confirm, tag_capacity and tag_capacity_fault (below)
   * - ``test=core_reset_daq,next=tag_word_loss``
     - core reset in mid-event (abort word), empty events from a fresh ring;
       then a core reset from each of 40 edges after an L1A, and from each
       of 76 edges into the handshake of a DAQ reset, each followed by an
       event that must arrive whole; then tag_word_loss (below)
   * - ``test=all_resets,seed=3,verilator+rand+reset+2``
     - from a random power-up state: three rounds of all resets together,
       then each reset alone, every one at its minimum length at a random
       edge of random traffic
   * - ``test=l1a_rate,next=margins``
     - L1As at the fastest rate, empty ring, L1As next to a ring write;
       then all resets together at their minimum length, the read-latency
       margin, a dropped crossing, tag words late for their read and L1As
       around the core reset release
   * - ``test=settings,next=run_toggle,run_restart``
     - setting, map and bank writes near first reads; then ``RUN`` cleared
       with crossings queued, restarts in traffic and on the last tag taken;
       then ``RUN`` set again in a drain, with word 0 of the next crossing
       one edge before the write's B response or at it, which must not be
       framed
   * - ``test=silence_wrap,next=late_tag_count``
     - silences of 63 and 127 crossings, whose first crossing repeats the
       last tag, and a repeated tag after 31 and 32 idle cycles; then a tag
       link 30 edges behind its reads for 130 crossings, every late word
       counted
   * - ``test=incomplete_crossings,next=lone_start,double_confirm``
     - an energy link and two tag links read 23 edges after their word 0
       that lose word 0, lose a middle word with the later words early, or
       repeat a word, each crossing marked from its first read step; then a corrupted or
       missing word 0 on a lone earliest energy link, and on the first link
       after a ``RUN`` start and after a silence; then two crossings
       confirmed at one edge, one taken and the other counted as dropped
   * - ``test=registers,next=false_overlap,late_first_word``
     - reset values, strobes, errors, simultaneous read and write, map load
       back, ``MAP_BUSY``, ``CLEAR``; then a corrupted word 0 on an energy
       link whose false crossing overwrites the previous crossing's entries,
       each at the edge of its read, which still returns the old word; then
       three tag links that lose word 0, the latest of them read 23 edges
       after it, every strip of those crossings flagged

Four chained tests drive the late reads, the drop memory and the tag lanes
that read a crossing only once it is complete. Each of them fails on the
RTL before those mends (commit 5f3272b). A fifth, tag_capacity_fault,
fails on the RTL before the tag queue grew from 28 to 32 words (commit
5bb577d).

* ``early_fault``: ``READ_LATENCY`` 60, tag links 23 edges before their
  read. Two energy links deliver word 0 at edge *e*, or one of them at
  *e* + 1, and the other six at *e* + 5 to *e* + 8. The first of the two
  carries tag *T* + 20 in word 0 of crossing *T*, or sends nothing for *T*,
  after spacings of 26 and 27, in twelve rounds and on the first crossing
  after two ``RUN`` starts. *T* + 1 must be read and built, up to four
  edges late, with only the faulty link's strips of *T* flagged and
  ``SEQ_DROPPED`` at zero. The model reads 36 of the 138 crossings late.
* ``triple_confirm``: crossings 50 edges apart. At crossing *T* links 0
  and 1 carry *T* + 20, links 2 and 3 carry *T* + 40 and links 4 and 5
  carry *T*, and links 6 and 7 deliver *T* two edges later. *T* + 20 is
  read, and ``SEQ_DROPPED`` rises by two, since the late starts of *T* meet
  its drop memory. The run has two such crossings. Then links 0 and 1 start
  a crossing that was dropped beside a take again, one edge after the next
  crossing is taken, and those starts must be ignored too, since a take
  leaves the drop memory as it is.
* ``tag_word_loss``: ``READ_LATENCY`` 34 and every tag link 23 edges
  before its read. Even tag words carry a spike and odd ones none, with a
  spike window of 3 to 12 and ``SPIKE_FRACTION`` 0. Tag links lose word 0,
  lose a middle word with the later words one edge early, or send a word
  twice. Every tower is built from its own strips or carries the strip
  error bit. At this margin the 23rd word of a repeated word already marks
  its crossing bad before the read, so the repeats pass on the older RTL
  too and the lost words fail there.
* ``tag_capacity``: tag lags spread over 79 edges (crossings of 26, 26 and
  27), the latest link 23 edges before its read, and energy link 0's word 0
  corrupted on every other crossing, so that the next crossing is read
  three or four edges late. No tag word is dropped or counted. The
  earliest links hold up to 28 words waiting, which an 8-word queue could
  not.
* ``tag_capacity_fault``: tag lags spread over 80 edges and then 81, from a
  lag of 26, with ``READ_LATENCY`` 129 and then 130, so that the latest link
  arrives 23 edges before its read. Two energy links *a* and *b* deliver
  word 0 at edge *e*, or *b* at *e* + 1, and the other six at *e* + 8 in the
  80-edge spread and at *e* + 5 to *e* + 8 in the 81-edge one. After five
  clean crossings, *a* or *b* carries tag *T* + 20 in word 0 of crossing
  *T*, or sends nothing for *T*, and five clean crossings follow. Each
  spread has four segments, one for each fault kind on each of the two
  links, with three such crossings each. *T* is read up to eight edges late
  and *T* + 1 up to four. No tag word is dropped or counted, ``SEQ_DROPPED``
  stays at zero and all 196 crossings are read. Only the faulty link reads
  as missing, at *T* and, for the wrong tag, at *T* - 4 and *T* - 3, whose
  slot and entries the false crossing takes before they are read. The
  earliest link holds up to 30 words waiting. With 28-word queues the run
  loses five words on tag link 0 at 80 edges and six on tag link 5 at 81,
  each counted in ``LANE_ERRORS`` and flagged as a strip error.

The resets are covered as follows. The minimum length is 16 cycles of the
reset's own clock, and every reset that the table names is held for exactly
that.

.. list-table::
   :header-rows: 1

   * - case
     - ``core_rst_n``
     - ``cfg_rst_n``
     - ``daq_rst_n``
   * - alone in mid-traffic
     - ``core_reset``
     - ``cfg_reset``
     - ``daq_reset``
   * - access in the first cycle after it ends
     - ``core_reset`` (L1A, AXI transfer held), ``l1a_rate,next=margins``
       (L1A at edges -1, 0 and +2 of the release)
     - ``cfg_reset`` (AXI read)
     - ``daq_reset`` (L1A)
   * - minimum length, alone
     - ``core_reset``, ``all_resets``
     - ``cfg_reset``, ``all_resets``
     - ``daq_reset``, ``all_resets``
   * - minimum length, together
     - ``all_resets``, ``l1a_rate,next=margins``, ``daq_reset`` (core and
       DAQ overlapping)
     - ``all_resets``, ``l1a_rate,next=margins``
     - ``all_resets``, ``daq_reset``
   * - random start state
     - ``all_resets``
     - ``all_resets``
     - ``all_resets``
   * - each cycle of an AXI transfer or map commit
     - ``core_reset``
     - ``cfg_reset``
     - not applicable
   * - each cycle of the FIFO pointer-clear handshake
     - ``core_reset_daq`` (handshake of a DAQ reset)
     - not applicable
     - ``daq_reset`` (handshake of a core reset)
   * - each cycle of a DAQ event
     - ``core_reset_daq``
     - not applicable
     - ``daq_reset``

A map commit cut by a configuration reset may be carried out or dropped,
and the testbench accepts either, but never a mix of old and new fields.

Known misses and gaps:

* ``core_rst_n`` is asserted asynchronously into the core, and only the
  configuration reset passes through a synchronizer on its fall. A core
  reset that falls close to an edge during a map write can leave the
  write's registers split between their reset and their new values and so
  corrupt that entry. Software that resets the core during a map operation
  should write the map again.
* A tag link at a lag of zero loses the first words of the first crossing
  after a silence of the links that moves the crossing number on by about
  half the tag range or more (the interface note, section Tag-link
  buffering, gives the range and the words). Those words arrive before
  the crossing becomes the next one to be read, so they are judged against
  the read pointer of the crossing before, and against it they are late.
  After a silence that moves the crossing number on by 62 to 64, an entry
  that still holds a word of one of the last three crossings before the
  silence carries the same tag, and the read takes it as present, unmarked.
* ``test=core_reset_daq`` with its sweep of the DAQ reset's handshake was a
  listed miss (``+sweep=daq_handshake``) until the testbench's L1A rule was
  corrected. Its last step, a core reset 75 edges into the handshake of a
  DAQ reset, is released at edge 18643 (the first edge at which
  ``core_rst_n`` is sampled high); the model counted the L1A at edge 18644
  as refused, and ``L1A_REFUSED`` read 0. The readout's reset is still high
  at edges 18643 and 18644 and low from 18645 (read with a monitor in a
  scratch copy of the testbench), so the two-stage synchronizer holds the
  L1A at 18644 in reset, where it is neither accepted nor counted. The
  interface note (section Resets) leaves the first and the second such edge
  open; the model's rule left only the first, a rule older than the note's
  present wording. The model now leaves both open, the sweep runs in
  ``test=core_reset_daq`` without a plusarg, and the run passes.
* The read check sees a framing change one edge after the word or idle
  cycle that makes it, because the slot table is a register. The interface
  note (section Reading) gives that edge for every framing change, the
  testbench's model follows it, and ``test=tag_lanes`` checks it on a
  short crossing and a 23-word one.
* Two more cases where the model and the RTL differed now follow the
  interface note (section Tag-link buffering) and are driven by
  ``test=tag_lanes``. The model judged a new tag word against the read
  pointer of its arrival edge and drained its FIFO without limit, where
  the RTL decides two edges later and writes one waiting word an edge, so
  the two differed once a tag link ran more than three crossings ahead of
  its reads. It also treated the tag words that arrive before the
  first crossing is taken (a lag of zero crossings) as never written,
  where the RTL writes them. With the former model the run fails at each
  of the three points.
* ``NB`` of 5 and 6 cannot run in the sign-off bench, because the bench may
  not override a parameter and the RTL takes ``NB`` from no define.
  ``NB=5 scripts/bench.sh`` (or 6) builds a copy of ``tcc_top`` with that
  count and runs the workload, settings and link-error runs on a map that
  finishes up to ``NB`` towers in a step, so that the packer queue holds
  one tower at ``NB`` = 5 and two at 6. The results are in the table below.
* ``scripts/bench.sh`` simulates the kit cells from ``tb/tcc_cells.sv``,
  zero-delay models of their Liberty functions, as the sign-off does. With
  the kit's Verilog models the bring-up after power-on ends seven edges
  earlier, so ``daq_clk`` meets every later reset at another phase, and
  the handshake sweep then passes.

.. list-table::
   :header-rows: 1

   * - run (``scripts/bench.sh``)
     - ``NB`` = 5
     - ``NB`` = 6
   * - ``test=workload,seed=5,map=bursty``
     - pass, ``latency_cycles`` 31, ``crossing_cycles`` 22
     - pass, ``latency_cycles`` 31, ``crossing_cycles`` 21
   * - ``test=settings,map=bursty``
     - pass
     - pass
   * - ``test=link_errors,map=bursty``
     - pass
     - pass

Sizing
------

Builder count
~~~~~~~~~~~~~

``NB`` may be 4 to 6, and the RTL is frozen with ``NB`` = 4, the smallest
count that keeps a crossing to 22 cycles on the primitive output. With the
interleaved link order, read step *k* brings global strips 16\ *k* to
16\ *k* + 15, so tower *t* is complete at step (5\ *t* + 4) / 16, rounded
down. Steps 4, 9, 14 and 19 complete four towers, step 21 completes tower
67 alone, and the other 17 steps complete three each:

   4 x 4 + 17 x 3 + 1 = 68 towers in 22 steps.

Four builders build every tower in the step of its last read. The towers of
step *k* leave at *r* + *k* + 10 (section Pipeline and latency), so the
crossing occupies the output from *r* + 10 to *r* + 31, 22 cycles.

Three builders build at most 3 x 22 = 66 towers in 22 steps, so 68 towers
need 68 / 3 = 22.7, that is 23 steps. The fourth tower of step 4 waits for
step 5, which then has four again, and the backlog grows to two towers
after step 9. Tower 51, whose first strip arrives at step 15, is then built
at step 17, so the window would have to hold three steps (48 strips) and
the crossing would occupy the output for 23 cycles. Five or six builders
build nothing more for this order. They serve only link orders whose towers
complete in bursts, at the cost of more crossbar selects.

Cell count
~~~~~~~~~~

The plan estimated about 50,000 placed cells. The measured counts of run
R15 (``make signoff`` on a clean checkout, the frozen RTL) are:

.. list-table::
   :header-rows: 1

   * - stage
     - standard cells
     - what the stage adds
   * - synthesis
     - 66,537 (14,179 flops), and the 21 macros
     - the flow's flat synthesis
   * - floorplan and placement
     - 68,750
     - port buffers (1,047), repair buffers for slew and long wires, and a
       tie cell for every tied input (1,459), less the 6,541 buffers of
       synthesis that the placer removes
   * - routing
     - 75,003
     - clock buffers, 642 clones of the small clock gates and 1,327 hold
       buffers

The count per unit comes from a hierarchical synthesis of the frozen RTL
(commit 2180877) with the flow's script and settings, every module kept as
its own level
(ORFS ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``). Its
total is 71,640 cells with the 21 macros, 5,082 more than the flat
synthesis, since no optimization crosses a unit boundary.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells each
     - flops each
     - cells in all
     - share
   * - ``tcc_align``, tag lane
     - 8
     - 2,824
     - 803
     - 22,592
     - 31.5%
   * - ``tcc_xbar``
     - 1
     - 15,186
     - 1,272
     - 15,186
     - 21.2%
   * - ``tcc_align``, energy lane
     - 8
     - 1,007
     - 261
     - 8,056
     - 11.2%
   * - ``tcc_classifier``
     - 1
     - 5,982
     - 879
     - 5,982
     - 8.4%
   * - ``tcc_builder``
     - 4
     - 1,464
     - 109
     - 5,856
     - 8.2%
   * - ``tcc_readout``
     - 1
     - 3,590
     - 1,340
     - 3,590
     - 5.0%
   * - ``tcc_regs``
     - 1
     - 3,381
     - 419
     - 3,381
     - 4.7%
   * - ``tcc_sequencer``
     - 1
     - 3,142
     - 568
     - 3,142
     - 4.4%
   * - ``tcc_map``
     - 1
     - 1,887
     - 514
     - 1,887
     - 2.6%
   * - ``tcc_ring``
     - 1
     - 1,244
     - 278
     - 1,244
     - 1.7%
   * - ``tcc_prim_out``
     - 1
     - 598
     - 172
     - 598
     - 0.8%
   * - clocking, synchronizers, wrappers and macros
     -
     -
     -
     - 126
     - 0.2%

Two units explain most of the excess over the estimate. A tag lane holds
its overflow FIFO in flops, so at the freeze, with eight words, it had 803
flops against an energy lane's 261 and was 2.8 times its size. The mends
grew the FIFO to 32 words of 62 bits, 1,488 flops more in each tag lane,
and the flat synthesis of the mended RTL gives 96,741 cells (run R42,
section RTL freeze). The hierarchical count has not been made again. The crossbar holds the
transport registers, the 32-strip window and the five selected strips of
each builder, and makes its 20 selects of 18 bits from 32 positions out of
AND-OR logic, because ASAP7 has no 2:1 multiplexer cell. These two take 37,778 cells, 53% of the count.
Flops are 21% of the flat count, and every logic flop becomes a scan flop.

Nothing was padded or cut to reach a size. The RTL holds exactly the units
above with ``NB`` = 4, no logic was added to approach the estimate and
none was removed to meet it. The die is sized from the synthesized area
(section Floorplan), so the larger count shows in the outline and not in
the utilization.

RTL freeze
----------

The RTL was frozen at the RTL of commit 2180877, with ``NB`` = 4. Since
then it has changed only by the mends entered in the design review,
section Defects found after the RTL freeze. Other changes were to the
flow, the constraints, the testbench and the checks. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test,
and is entered in the design review table.

At the freeze the standard cells took 9,492 um2 and the die was
243.216 x 174.960 um (42,553 um2). The flow's synthesis of the mended RTL
(run R42) gives 15,321.3 um2 of standard cells (96,741 cells and the 21
macros), most of the growth in the tag lanes' 32-word queues, and the
outline follows from it at 52% (section Floorplan). The die of
53,899 um2 meets the outline goal of at most 55,000 um2.
