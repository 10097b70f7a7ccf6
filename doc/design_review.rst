Osakaite-TCC design review
==========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each looking for one kind of fault: ordinary
operation, limits and mode changes, and budgets. A second reading of the
plan added six cases, and the specification's changes to the plan were
reviewed once more in the same way. Each finding below has its failing
case, severity, fix, and the bench run or flow run that covers it. A bench
run is named by its plusargs (``test=NAME``); the runs are listed in
``design.json``. "Passes" in the status column means that the run exists
and passes in the sign-off's bench check at the commit named in the README;
anything else is open and says what is missing.

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - serious
     - Link 3 drops valid for one cycle at word 10. The gap opens a new
       crossing, so link 3 runs one crossing off the other 15 for ever.
     - Crossings are placed by their tag, (22T + k) mod depth, so no word
       count can move a later crossing. Short, long and gapped crossings
       are flagged.
     - bench ``test=link_errors``
     - passes
   * - R2
     - serious
     - An enable flop powers up at 0 during reset, so its region never sees
       a reset edge and ``prim_valid`` leaves reset unknown. The control
       gate can close itself for good.
     - Enables forced open under reset; the minimum reset covers them;
       control and alignment gates follow the run state with their enable
       flops on the ungated branch.
     - four-state reset run; bench ``test=run_toggle``; clock report of the
       gate enables
     - passes in R15 (``runs/r15_clean_signoff.rst``):
       ``test=run_toggle``, the four-state reset run on the RTL and the
       routed netlist, and the clock report's gate enables (every enable
       met in both modes, worst hold 41.5 ps, gate outputs within
       11.2 ps). The same report misses ``core_clk`` insertion (R32c:
       401.1 ps against 350 ps), which stands open in
       ``signoff/pending``; its skew met the limit in R32c (71.2 ps at
       SS, 79.7 ps at FF, ``runs/r32_release.rst``) and missed it in
       R33c on the current flow's placement (91.6 and 82.3 ps,
       ``runs/r33_release.rst``). In R35, a clean checkout of that
       flow (``runs/r34_release.rst``), the gate enables are met in both
       modes (least hold 36.1 ps at FF), the gate outputs lie within
       12.6 ps, and the skew reads 82.5 ps at SS and 79.9 ps at FF; R36,
       the head's patch stage on R33c's ECO database, meets it (72.5
       and 79.2 ps).
   * - R3
     - serious
     - The AXI master cannot know the divider's phase; an input launched on
       the wrong core edge arrives at 1983 ps against a capture at 1830 ps.
     - ``cfg_clk`` forwarded on ``cfg_clk_out`` and the AXI ports timed
       against it; the divider is a non-scan flop cleared through D.
     - ``func`` SDC (AXI budgets on ``cfg_clk_out``); bench
       ``test=core_reset`` (AXI transfer across a core reset)
     - passes in R15 (``runs/r15_clean_signoff.rst``):
       ``test=core_reset``, and sign-off meets setup and hold at every
       AXI port in ``func`` at SS, TT and FF, with the inputs timed on
       ``cfg_clk_out`` (worst input setup 311.5 ps at SS, worst input
       hold 13.3 ps at FF). The slack check failed on other paths
       there; in R19b (``runs/r19_release.rst``) it passes in both modes
       at every corner.
   * - R4
     - serious
     - A DAQ reset alone clears only the read pointer, so events are sent
       twice; a core reset alone jumps the Gray write pointer; an unwritten
       ring entry is sent as an event.
     - FIFO reset as one unit by a four-phase handshake; L1A refused and
       counted while either side is in reset or the FIFO lacks room;
       entries older than the written count are sent empty.
     - bench ``test=daq_reset``, ``test=core_reset``, ``test=l1a_rate``
     - passes
   * - R5
     - serious
     - The map macro has no write mask and AXI writes 32 bits, so a builder
       field is half old and half new; a threshold change mid-crossing
       builds one crossing on two scales.
     - Staging register and whole-entry commit in the crossing gap; two
       banks switched at a first read; settings taken at the first read and
       carried with the crossing.
     - bench ``test=settings``
     - passes
   * - R6
     - moderate
     - With the interleaved order four builders suffice, NB = 3 needs 23
       steps, and the 42-bit strips make the crossbar the largest unit.
     - NB from the first synthesis count; spike tags reduced before the
       window, so a strip is 18 bits.
     - first synthesis count per unit; ``FIGURE crossing_cycles``
     - recorded in runs R01 and R02
   * - R7
     - moderate
     - A read-side prefetch FIFO would read the tag macros about 12 cycles
       early, making the latency 43 cycles.
     - The 8-word FIFO stands on the write side; every macro read is in
       lock step.
     - bench ``test=workload`` (lags of one to four crossings),
       ``test=tag_lanes`` (a tag link more than three crossings ahead),
       ``FIGURE latency_cycles``
     - passes
   * - R8
     - moderate
     - A three-event FIFO of 15 entries wraps its Gray pointer with two bits
       changing.
     - 16 entries.
     - crossing check of the FIFO (sign-off ``crossings``); bench
       ``test=l1a_rate``
     - passes in R15 (``runs/r15_clean_signoff.rst``): ``test=l1a_rate``
       and the sign-off ``crossings`` check (1,078 crossings, none
       unlisted)
   * - R9
     - moderate
     - Ring pairs side by side put one macro's pins against the other's
       back, and R0 puts the clock pins at the far north.
     - Each pair faces across a 20 um logic channel, flipped so that the
       clock pin is at the south end.
     - ``scripts/check_floorplan.tcl``; global-route congestion map
     - passes in R15 (``runs/r15_clean_signoff.rst``): the floorplan
       check, and global route with 0 overflow on every layer. The first
       attempt's 116 overflows lay beside the clock root, east of the
       sequencer, not at the ring.
   * - R10
     - moderate
     - Columns flush with the west edge leave 29.6 um for 328 link pins on
       M4, 20 slots short.
     - Outer columns at least 15 um from the edge; link pins spread along
       the whole edge.
     - ``scripts/check_floorplan.tcl``; placement
     - floorplan check and placement pass

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - serious
     - ``core_rst_n`` falls 30 ps after the divider output rises; an
       asynchronous clear would end the ``cfg_clk`` high phase early and
       corrupt the configuration domain, and could glitch on release.
     - The divider is cleared through D by ``core_rst_n`` synchronized to
       ``core_clk`` on assertion and release, so every high phase lasts one
       full ``core_clk`` period.
     - bench monitor of every ``cfg_clk_out`` phase in all runs, with
       ``test=core_reset`` and ``test=all_resets`` resetting at random
       phases
     - passes
   * - S2
     - serious
     - A link pauses three cycles in mid-crossing, or loses a whole
       crossing, and then holds one crossing too many or too few for ever.
     - Tag-addressed entries: skipped tags leave stale entries that read as
       missing; late words of a closed crossing are dropped.
     - bench ``test=link_errors``
     - passes
   * - S3
     - serious
     - After a reset in mid-traffic the links start on different crossings
       and stay misaligned.
     - Links start unframed and take their first crossing at a true
       boundary; tag addressing pairs lanes by crossing, not by order.
     - bench ``test=core_reset``, ``test=all_resets``
     - passes
   * - S4
     - serious
     - New settings load at the next crossing start while the last towers
       of the previous crossing are still in the builders and classifier.
     - Settings taken at the first read travel with the crossing; each
       stage loads its own copy at the crossing's first marker.
     - bench ``test=settings``
     - passes
   * - S5
     - serious
     - One lost word moves later strips into the wrong towers without an
       error flag.
     - A gap inside a crossing marks its later words as errors; a crossing
       that closes with a count other than 22 is bad as a whole.
     - bench ``test=link_errors``
     - passes
   * - S6
     - moderate
     - A core reset alone cuts a DAQ event off without ``daq_last``, and
       the receiver merges two events.
     - The DAQ side sends an abort word with ``daq_last`` before it
       acknowledges the pointer clear.
     - bench ``test=core_reset_daq``
     - passes

Review of the specification
---------------------------

The specification replaced the plan's write pointer by tag addressing and
added the read schedule, the settings snapshot and the FIFO handshake. A
review of those changes found the following.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - N1
     - serious
     - Clearing ``RUN`` closed the alignment and control gates at once, so
       crossings already taken stopped half read.
     - The lanes and the sequencer keep running until every taken crossing
       has been read.
     - bench ``test=run_toggle``
     - passes
   * - N2
     - serious
     - One corrupted tag on the earliest energy link took over the read
       schedule and dropped the true crossing.
     - A crossing is taken only when two energy links start it.
     - bench ``test=link_errors``
     - passes
   * - N3
     - moderate
     - A bad tag inside a crossing opened a new crossing, closing the true
       one and spoiling a third through its slot.
     - Inside a crossing a tag other than the current one or the next is an
       error word; a crossing opens out of sequence only after a gap.
     - bench ``test=link_errors``
     - passes
   * - N4
     - moderate
     - A core reset cleared the write pointer before the DAQ side saw the
       request, so a stale word could leave before the abort word.
     - A reset never clears a pointer directly; each side clears its own
       only after the other has answered.
     - bench ``test=core_reset_daq``
     - passes
   * - N5
     - moderate
     - Tag-lane error counters rose by 44 words at every clean start.
     - Words of crossings older than the first one taken are dropped
       uncounted.
     - bench ``test=registers`` (``LANE_ERRORS`` after a clean start)
     - passes
   * - N6
     - minor
     - A first crossing with the tag of the last one taken before a
       restart was never read.
     - A valid bit on the last tag taken, cleared at reset and ``RUN``
       start.
     - bench ``test=run_toggle`` (a restart on the last tag taken)
     - passes
   * - N7
     - minor
     - ``CLEAR`` with ``RUN`` = 0 missed counters behind closed gates.
     - Every gate stays open while an AXI access is pending, including the
       ``CLEAR`` pulse.
     - bench ``test=registers``
     - passes
   * - N8
     - minor
     - The energy buffers' read latency limit holds only for crossings at
       least 26 cycles apart.
     - The interface note states the spacing.
     - document only
     - closed
   * - N9
     - minor
     - From an unknown power-up state a regional gate's enable register can
       hold back the first edge of the core reset, so the primitive outputs
       were still unknown at the second edge in gate-level runs.
     - The interface note gives the third edge after power-up; the
       testbench judges the outputs from there. No RTL change.
     - sign-off ``gatesim`` on the synthesized and routed netlists (R15)
     - passes
   * - N10
     - minor
     - The netlist drives ``scan_out`` from the last flop of each chain, so
       the RTL's tie to 0 is not a property of the block.
     - The interface note leaves ``scan_out`` unspecified in functional use.
     - sign-off ``power`` workload on the routed netlist (R15)
     - passes

Defects found after the RTL freeze
----------------------------------

The defects below were found in the frozen RTL and mended in it, which is
the only RTL change since the freeze (specification, section RTL freeze).
Each bench run named here drives the failing case. The runs were added
with the mends, so their status holds from the commit that the README
names for the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - D1
     - serious
     - A map commit waiting for the gap after a crossing's reads is cut by
       a configuration reset, alone or after a core reset, and the entry
       is written as zeros. From power-up the first map writes answer with
       an unknown ``bresp`` and the first primitives are unknown.
     - ``cfg_rst_n`` is synchronized on ``core_clk`` on both edges. While
       it is asserted the core sees every configuration output at its
       reset value, and the registers reset one core edge later, so a cut
       commit is carried out whole or dropped.
     - bench ``test=map_reset``; the four-state check
       ``scripts/check_reset_x.sh``, whose ordinary run after reset fails
       on the synthesized netlist of the RTL before the mend (AXI outputs
       unknown from 583 ns, ``CROSSINGS`` read as unknown) but not on that
       RTL itself
     - passes
   * - D2
     - serious
     - Energy link 3 leads the others by six edges and its word 0 of
       crossing *T* carries a wrong tag or is missing. *T* is read six
       edges late and the 22-edge rule drops *T* + 1 on every link. After
       a start, a wrong tag on the first link blocks a crossing whose
       links arrive one edge apart.
     - Each energy link holds its latest unconfirmed start for eight
       edges, and a crossing is confirmed, and its *e*\ :sub:`0`
       set, by its second start.
     - bench ``test=lone_start``
     - passes
   * - D3
     - serious
     - After a silence that moves the crossing number on by 64 (or a
       multiple), the first crossing repeats the last tag taken and is
       dropped word by word as late on every link.
     - A repeated tag is late only within 32 idle cycles of the link, and
       the sequencer remembers a taken or dropped tag for 32 edges.
     - bench ``test=silence_wrap``
     - passes
   * - D4a
     - serious
     - An energy link read four edges after its word 0 loses word 0,
       loses a middle word with the later words early, or repeats a word.
       Its crossing is marked only from its close or its 23rd word, so the
       steps read before carry the neighbouring word's strips unmarked.
     - An energy lane reads a crossing as good only once it is known
       complete, and word 0 of every energy link must arrive 23 edges
       before its read.
     - bench ``test=incomplete_crossings`` (energy links)
     - passes
   * - D4b
     - serious
     - The same faults on a tag link give wrong spike flags, vetoes and
       energies without the error mark.
     - The mend of D9: a tag lane reads a crossing only once it is
       complete.
     - bench ``test=incomplete_crossings`` (tag links),
       ``test=late_first_word``
     - passes
   * - D5
     - moderate
     - ``RUN`` is set again during a drain, one edge before or at the edge
       of word 0 of the next crossing. The crossing is taken and read with
       every strip in error, gets a ring entry and is counted.
     - Starts are qualified with the lanes' own view of ``RUN``, so none
       is taken at or before the edge at which the lanes see it set.
     - bench ``test=run_restart``
     - passes
   * - D6a
     - minor
     - Two links start a wrong tag at the edge at which the other six
       start crossing *T*. The crossing of the lowest-numbered links is
       taken, and the other is neither taken nor counted in
       ``SEQ_DROPPED``.
     - Every other crossing confirmed at that edge is dropped and counted
       once, and remembered as dropped (D8).
     - bench ``test=double_confirm``
     - passes
   * - D6b
     - minor
     - A tag link that trails its reads counts in ``LANE_ERRORS`` only the
       late words whose tag lies 0 to 31 crossings after the first crossing
       taken (mod 64), about half of them over a long run.
     - The start-up window ends once the read pointer has moved 32
       crossings past the first crossing taken; every late word of a
       crossing that is read is counted from then on.
     - bench ``test=late_tag_count``
     - passes
   * - D7
     - serious
     - Two energy links deliver word 0 of crossing *T* at edge *e* and
       the other six at *e* + 5 to *e* + 8, and the first link's word 0
       carries a wrong tag or is missing. *T* is confirmed up to eight
       edges late, and the 22-edge rule drops *T* + 1 on every link, in
       34 of 48 such cases and right after a ``RUN`` start.
     - A crossing whose read would begin up to four edges too early is
       read 22 edges after the previous one. The energy buffer limit falls
       to ``READ_LATENCY`` 135 to keep that margin.
     - bench ``test=early_fault``, which fails before the mend with 794
       errors
     - passes
   * - D8
     - minor
     - Three crossings are confirmed at one edge and two are dropped, but
       only one of them is remembered. Two later links start the other
       one again, and it is dropped and counted a second time. The same
       happens to a dropped tag started again after the next take, which
       cleared the memory.
     - Every dropped tag is remembered for 32 edges from its own drop, and
       a take no longer clears that memory.
     - bench ``test=triple_confirm``, where ``SEQ_DROPPED`` read 6 for 4
       before the mend
     - passes
   * - D9
     - serious
     - A tag link read 23 edges after its word 0 loses word 0 or a middle
       word. Its crossing reads as present from its open, so the first
       steps give towers built from the neighbouring word's spike flags
       without the error bit.
     - A tag lane reads a crossing only once it is complete, like an
       energy lane. Its queue grows from 8 words, so that three
       crossings of tag-lag spread still fit at the 23-edge margin (D10
       gives its size).
     - bench ``test=tag_word_loss`` (7 errors before the mend) and
       ``test=tag_capacity`` (lags over 79 edges, up to 28 words waiting;
       370 errors before the mend)
     - passes
   * - D10
     - serious
     - Tag lags spread over 80 or 81 edges, and one of the two earliest
       energy links gives crossing *T* a wrong or missing word 0. *T* is
       read up to eight edges late, and words of later crossings find the
       earliest tag link's 64 entries and 28 queue places full. They are
       dropped and counted, and their towers carry the strip error bit.
     - The tag lanes' queue grows to 32 words, so that a lane holds 96
       words, the three crossings of spread, the 23-edge wait and a read
       eight edges late.
     - bench ``test=tag_capacity_fault`` (13 errors with a 28-word queue,
       11 words dropped on the earliest tag links)
     - passes
