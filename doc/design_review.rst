Design review
=============

The architecture was reviewed against the requirements by working concrete cases through it.
Every fault that could be shown is listed below with its fix and the test or run that covers
it. Rows R1 to R15 come from the review of the plan, and rows C1 to C6 from a second reading of
the plan. The last column says whether that test exists and passes in the current tree.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 22 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - With the lid opening at the highest night-sky level, a loop at its floor sees a hit in
       every bin and almost no rising edges, so it keeps lowering the threshold.
     - serious
     - A run of 64 hit bins in a gate marks the patch saturated and steps it up by two counts,
       and thresholds reset to the upper limit.
     - Model statistics run (lid opening and star recovery), ``test_loop.py``, loop unit
       testbench with hot patches
     - statistics in the model, the RTL steps as the model in the loop unit testbench
   * - R2
     - A 2^20-bin gate expects 0.4 counts at 50 Hz, and an up/down window settles 60 % off.
     - serious
     - Integral controller on a 9.12 accumulator, gates of 2^10 to 2^28 bins chosen for at least
       32 counts. The step follows the log ratio of count to set point (see C3).
     - Model statistics run at a low and a high set point
     - statistics in the model, the RTL steps as the model in the loop unit testbench
   * - R3
     - Frozen thresholds of patches with a dead board lose their rate by orders of magnitude.
     - serious
     - Save the threshold, keep the loop running on the live members, restore on return.
     - Model statistics run with a dead board, ``test_loop.py`` save and restore, loop unit
       testbench, testbench cases ``pull_board`` and ``pull_cable``
     - passes in the model, the loop unit testbench and both testbench cases
   * - R4
     - A threshold of 511 with a carry wraps to 0 in a 9-bit compare.
     - moderate
     - 10-bit compare.
     - ``test_trigger.py`` at 511 with fractions 1/16 and 15/16, testbench case
       ``threshold_511``
     - model test and testbench case pass
   * - R5
     - Queued accepts outlive the ring, and 1 to 5 stale frames per 3 million accepts are sent.
     - serious
     - Age check at the copy start, 25-frame FIFO, BUSY when the FIFO has less room than the
       waiting accepts.
     - Queue simulation in ``runs/queue-simulation``, ``test_ring.py``
     - model only, readout not built
   * - R6
     - One bin per clock into the frame FIFO needs 20 EBRs side by side.
     - moderate
     - 288-bit FIFO in 16 EBRs, three clocks per bin.
     - Synthesis EBR count of the readout
     - readout not built
   * - R7
     - BUSY and the queue-level field need the HyperRAM state in the core.
     - serious
     - hram-to-core crossing of the high-water level, queue level written by the hram side.
     - Testbench stall with PAUSE
     - readout not built
   * - R8
     - A core reset in the middle of a frame corrupts the frame FIFO and every later slot.
     - serious
     - Whole-frame FIFOs that publish at frame ends and keep the published count through a
       reset.
     - Murphi model ``frame_fifo.m`` with two failing variants, testbench resets mid-frame
     - model checked, RTL not built
   * - R9
     - A one-bin arrival change after a relock masks the link or changes the latency.
     - serious
     - Cable clock restart with a checked CLKDIVF phase, D set to the worst arrival plus two plus
       a guard of two.
     - Testbench case ``relock`` (same latency after every relock, arrival spread)
     - passes, arrival spread 0 bins over three relocks
   * - R10
     - The latency budget left out the stages before the playout write.
     - moderate
     - Budget counted pin to pin, 71 bins from the playout read.
     - Testbench latency check with every channel delay at 15, at most 80 bins
     - passes, 37 to 38 bins
   * - R11
     - A moved frame mark gives one bad bin in 2,048 and never takes the link down.
     - moderate
     - A missing or misplaced frame mark takes the link down at once.
     - Testbench case ``mark_move``
     - passes
   * - R12
     - A request acknowledged just after its timeout completes the next request unexecuted.
     - serious
     - Tagged requests, a new request waits for the acknowledge to drop, core-up level, both
       ends reset together.
     - Murphi model ``register_handshake.m`` with two failing variants, testbench case
       ``reset_access``
     - model checked, testbench case passes
   * - R13
     - A sector that lost its clock clears BUSY and looks ready.
     - moderate
     - The core reset sets BUSY and clears the trigger outputs asynchronously.
     - Testbench case ``relock`` and the four-state reset run
     - passes in Verilator and in the four-state run of the whole design
   * - R14
     - The cost of the four uncabled cells and the slice input count were misstated.
     - minor
     - The geometry tables list the affected patches, slices take up to 50 codes.
     - ``test_geometry.py`` live member count of every patch
     - passes
   * - R15
     - Bank 4 has no DQS group or clock pin, so RWDS cannot clock the read capture.
     - minor
     - Read data captured on the hram clock at a trained phase.
     - HyperRAM model at minimum and maximum read delay, timing budget
     - budget only, controller not built
   * - C1
     - A Gray pointer that jumps a whole frame changes several bits at once and can be read as a
       value that was never written. A modulo-25 slot count has the same fault at its wrap.
     - serious
     - Pass a free-running frame count stepped by one per frame, and keep the slot address on
       each side.
     - Murphi model ``frame_fifo.m`` (word-pointer variant fails), ``test_queue.py``
     - model checked, RTL not built
   * - C2
     - A camera clock loss resets D with the core domain, so the latency changes after relock.
     - serious
     - Host settings are cleared only at power-on, and the trigger stays off until D is written.
     - Testbench case ``relock`` without a rewrite of D
     - passes, settings and latency kept through three relocks
   * - C3
     - A linear loop step overshoots by about 256 counts when a star enters a patch and blinds
       it for minutes, and a gain small enough to avoid it takes hours to come down.
     - serious
     - The step follows the log ratio of count to set point and is clamped to two counts.
     - Model statistics run (star entry against a linear step), ``test_loop.py``
     - statistics in the model, the RTL steps as the model in the loop unit testbench
   * - C4
     - The ring overwrites an event's later bins during a copy that starts with under about 30
       clocks of margin.
     - serious
     - A copy starts only with 36 clocks of margin before the oldest bin is overwritten.
     - ``test_ring.py`` at the limit and one clock below
     - model only, readout not built
   * - C5
     - A second masked link overwrites the saved threshold of a shared patch with a lowered one.
     - serious
     - Save only when a fully live patch first loses a member, restore at each return, keep
       until all members are back.
     - ``test_loop.py`` with two boards pulled in turn, loop unit testbench with overlapping
       pulls
     - passes in the model and the loop unit testbench
   * - C6
     - A register request stuck at the head of a shared FIFO delays PAUSE refreshes, and frames
       are lost during a server stall.
     - serious
     - PAUSE frames are decoded in the rx domain and reach the MAC through their own handshake.
     - Ethernet bridge unit testbench, PAUSE frames between and during request bursts
     - passes, event frames not built yet
