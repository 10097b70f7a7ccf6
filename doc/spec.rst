Osakaite-TCC specification
==========================

Osakaite-TCC is the spike-tagging and readout-flag core of the calorimeter
trigger concentrator. One chip covers one barrel supermodule: 68 trigger
towers in a grid of 17 (eta) by 4 (phi), each of five strips of five
crystals. We harden it as one flat level, ``tcc`` (top module ``tcc_top``), in
ASAP7 at 1.06 GHz, with about 50,000 placed cells and 21 SRAM macros.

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
three bits: the tag that opened the slot and a bad bit. Opening crossing *T*
writes ``{T, 0}``; closing it with a count other than 22 sets bad. The read
of *T* marks every strip of the lane as an error unless the slot holds *T*
and is not bad. A core reset or a ``RUN`` start clears the table.

A crossing opens out of sequence only after a gap of three cycles; inside a
crossing a tag other than the current one or the next is an error word.
A corrupted tag on a word 0 still opens a false crossing, and its slot
(tag mod 8) may hold an older crossing not yet read, which is then lost on
that link too. We accept this, since one flipped bit then costs one link at
most two crossings, both flagged.

Tag-lane overflow FIFO
~~~~~~~~~~~~~~~~~~~~~~

A tag lane holds the spread between the earliest and the latest tag link:
three crossings are 66 words, plus the read margin, about 70. The 64-entry
macro and an 8-word FIFO of flops in front of it give 72. The FIFO sits on
the write side, so every macro read stays in lock step with the energy
lanes, and the first read of a crossing is the same cycle in all 16 lanes.

The sequencer broadcasts the read pointer *R* = 22\ *T* + *k* (mod 1408) of
the word being read, or of the next crossing's word 0 between crossings. A
framed word with linear address *W* = 22\ *T* + *k* goes to the macro when
(*W* - *R*) mod 1408 < 64, since its entry is then free. It waits in the FIFO
when the entry still holds an unread word, and is dropped and counted as
late when (*R* - *W*) mod 1408 lies in 1 to 703. A word that finds the FIFO
full is dropped and counted, and its strips read as missing. Energy lanes
have no FIFO: 128 entries cover the latency of up to 147 cycles.

Read check
~~~~~~~~~~

The sequencer's read broadcast reaches each lane two edges before the
macro's read edge *r*. The macro output is checked and reduced in the cycle
after *r* and registered beside the macro at *r* + 1:

* the entry's tag must equal *T*, the slot must hold *T* and not be bad, and
  the entry's error-word bit must be clear;
* in a tag lane, each strip's five crystals are reduced to a spike tag
  against the crossing's timing window;
* an energy lane sends two 17-bit strips and a tag lane two spike tags, each
  with its error bit.

Sequencer
---------

The sequencer takes a crossing when two energy lanes have started it, as
the interface note's Reading section says, under its spacing rule, and
queues ``{T, due}``, where *due* is the edge of its first read. It keeps one
candidate (tag, edge) for a start that no second lane has confirmed yet, and
a valid bit on the last tag taken, cleared at reset and at a ``RUN`` start.
It broadcasts the linear address of the first crossing taken since the
start, so that the tag lanes count late words only for crossings that are
read. When ``RUN`` is cleared it keeps the lanes and itself running until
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
reference model computes the map for the interleaved order; any map that
respects the window and ``NB`` towers a step is legal.

Primitive output
~~~~~~~~~~~~~~~~

``tcc_prim_out`` compacts the valid builder outputs of a cycle onto lanes 0
upward, in builder order, and registers them at the north edge. With ``NB``
above four a queue of up to two steps' excess keeps the order.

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

Each domain's reset is asserted asynchronously and released through a
two-stage synchronizer of kit flops with an asynchronous clear. Logic flops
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

The outline is computed by the floorplan from the synthesized netlist. At
RTL freeze the standard cells take 9,492 um2 and the macros 11,294 um2.
Divided by 0.52 and with the 750 um2 keep-out added, this asks for a core
of 40,722 um2. At 1.4:1 the height is 170.55 um, rounded to 632 rows of
0.27 um (170.64 um), and the width is 238.896 um on the 0.054 um site grid.
The cells and macros then fill 51.94% of the core less the keep-out. A
2.16 um margin on every side gives a die of 243.216 x 174.960 um, or
42,553 um2.

Power
-----

Followpin rails on M1 and M2, a mesh on M5 and M6, and straps above for the
block pins. Signals stay on M1 to M7. The static IR-drop target is 2% a
rail, with 1.2 mW for each 64-bit-wide macro and 3 mW for each wider one
(34.2 mW of macros), fed at stated feed points.

We feed the block from a 40 um micro-bump array with 20 um pads, 6 by 4
over the block and centred on it, VDD and VSS alternating in both
directions (12 bumps a rail, about 9.6 mA each). Each pad lands on the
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

Sizing
------

``NB`` (4 to 6) is set from the first synthesis count per unit; the
Implementation runs record says which count led to which choice.

RTL freeze
----------

The RTL is frozen at the RTL of commit 2180877, with ``NB`` = 4. Later
changes were to the flow, the constraints, the testbench and the checks.
From the freeze on, an RTL change needs a reason from a report, a review
or a failing test, and is entered in the design review table. The die
area of 42,553 um2 (243.216 x 174.960 um) is the goal that the outline is
held to from here.
