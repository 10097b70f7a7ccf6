R02: first placement at 943.4 ps
================================

The RTL with the first cell cuts (one-hot selects) went through floorplan
and placement: 76,735 cells after synthesis, 79,771 placed, core 243.8 x
174.2 um at 51.9% utilization, 7.6% SLVT. Scan flops were in place (13,483
swapped, 31 synchronizer and divider flops kept off the chains).

Timing at SS after placement, ideal clocks::

   worst slack max -317.66
   tns max -329707.31
   u_sequencer/candidate_valid -> u_sequencer/queue_due[*]   -317.7 ps
   g_tag.u_align/g_fifo.pointer_tag_q -> error_count[*]        -206.5 ps
   g_tag.u_align/g_fifo.pointer_tag_q -> fifo_slot[*]          -113.5 ps
   u_xbar/tower_strips -> u_builder/sum_1[*]                    -56.0 ps

Diagnosis. The worst path was about 25 logic levels in one cycle: the
two-link confirmation of a crossing start (pairwise tag compares of eight
lanes), the spacing rule and the queue write. The tag-lane FIFO admission
test ((W - R) mod 1408 against the read pointer) fed both the FIFO writes
and the error counter in the same cycle. Builder stage 1 summed five
strips and compared the fine-grain threshold behind the crossbar register.

Fix (commit 935e42e). A register stage in front of the confirmation, with
the due edge computed one cycle shorter so that the first read stays at
e0 + READ_LATENCY; the admission test one edge early against the next read
pointer, with registered flags and a registered count event; masked
strips zeroed before the window and a carry-save sum in the builder. The
bench gave the same result on every run before and after.
