Design review
=============

The architecture was reviewed against the requirements by working concrete cases through it.
Every fault that could be shown is listed below with its fix and the test or run that covers
it. Rows R1 to R15 come from the review of the plan, rows C1 to C6 from a second reading of
the plan, row A1 from the first full-device runs, rows A2 and A3 from the runs of 15bd831, and
rows L1 to L9 from the review of the threshold loop's storage. The last column says whether
that test exists and passes in the current tree.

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
     - Queue simulation in ``runs/queue-simulation``, ``test_ring.py``, readout chain testbench
       run ``outlive``
     - passes, 9 late and 13 overflow drops of ``outlive`` match the model frame for frame
   * - R6
     - One bin per clock into the frame FIFO needs 20 EBRs side by side.
     - moderate
     - 288-bit FIFO in 16 EBRs, three clocks per bin.
     - Synthesis EBR count of the readout
     - passes, the frame FIFO maps to 16 DP16KD
   * - R7
     - BUSY and the queue-level field need the HyperRAM state in the core.
     - serious
     - hram-to-core crossing of the high-water level, queue level written by the hram side.
     - Readout chain testbench run ``pause`` (high water 8), top-level case ``server_stall``
       (high water 2, PAUSE frames at the pins)
     - passes, the level reaches 26, BUSY rises with the high-water flag and every queue level
       in the headers agrees with the HyperRAM traffic
   * - R8
     - A core reset in the middle of a frame corrupts the frame FIFO and every later slot.
     - serious
     - Whole-frame FIFOs that publish at frame ends and keep the published count through a
       reset.
     - Murphi model ``frame_fifo.m`` with two failing variants, readout chain testbench runs
       ``reset_core``, ``reset_hram`` and ``reset_sys``, top-level case ``resets_mid_traffic``
     - passes, no partial record is seen after a reset mid-copy, mid-burst or mid-frame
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
     - HyperRAM model at minimum and maximum read delay (1.0 and 5.5 ns) in the readout chain
       testbench and in the top-level cases ``server_stall`` and ``frames_margin``, timing budget
     - passes in the readout chain testbench, the read phase trains to steps 2 and 24
   * - C1
     - A Gray pointer that jumps a whole frame changes several bits at once and can be read as a
       value that was never written. A modulo-25 slot count has the same fault at its wrap.
     - serious
     - Pass a free-running frame count stepped by one per frame, and keep the slot address on
       each side.
     - Murphi model ``frame_fifo.m`` (word-pointer variant fails), ``test_queue.py``, one-bit
       assertion on every published Gray count in ``frame_fifo``
     - passes, and the frame FIFO built with a word pointer fails the assertion in the readout
       chain testbench's self-test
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
     - ``test_ring.py`` at the limit and one clock below, readout chain testbench run
       ``margin``
     - passes, the copy at 36 clocks of margin is sent and the one at 35 dropped, counted and
       flagged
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
     - Ethernet bridge unit testbench, PAUSE frames between and during request bursts,
       readout chain testbench run ``pause``
     - passes, event frames wait whole through the PAUSE stall and drain without a loss
   * - A1
     - The loop's state in flip-flops (17,110) takes the design without the readout to 83 % of
       the flip-flops, and the placer does not finish.
     - serious
     - Pending thresholds share the scaler block register, late copies and per-patch flags
       are dropped. Saved and pending thresholds stay in flip-flops, because the specification
       restores and loads up to 192 patches in one bin.
     - Out-of-context synthesis of the loop, full-device packing
     - the loop synthesizes to 14,280 flip-flops (17,110 before) at 75cd574, and the complete
       design, readout included, packs within the 70 % ceiling (56,358 flip-flops at 15bd831);
       saved and pending thresholds still stay in flip-flops
   * - A2
     - Seed 3 places one of the transmit FIFO's three EBRs 74 columns from the other two. Its
       read data leave it 4.26 ns after the clock and pass two LUTs of the select among the
       EBRs before the output register, 8.52 ns, and sys misses at 117.41 MHz.
     - serious
     - With ``OUTPUT_STAGE`` the FIFO keeps one bank per EBR and registers each bank's read
       data in the fabric before the select. The read latency stays at 3 clocks.
     - Out-of-context run with the EBRs pinned to the sites of seed 3
       (``runs/ooc-transmit-fifo``), readout chain bench, CI cases ``frames_margin`` and
       ``frames_eth``
     - sys at 168.3 to 174.1 MHz against 167 MHz out of context (114.2 to 115.5 before), frames
       byte for byte; the full device is not yet routed again
   * - A3
     - ``core_rst`` drives logic through a DCCA, which needs one of the eight global networks
       that can reach logic, and it gets one only by the order in which nextpnr gives out the
       networks. No run checks that order.
     - moderate
     - The last stage of the core reset synchronizer is copied per unit group on local routing,
       with an asynchronous preset from the request. ``scripts/pnr_summary.py`` checks the route
       of every clock and reset net against the table in :doc:`clocks_resets`.
     - ``tests/signoff/test_pnr_routes.py``, the summary on the routed designs of 15bd831, CI
       cases, four-state reset run
     - the check passes its tests and fails each 15bd831 seed on ``core_rst`` alone, as
       expected; the four-state run passes and fails with copies that assert synchronously;
       the copies are not yet routed on the full device
   * - L1
     - A reset that starts in G + 249 to G + 252 cancels the load in the RTL, while the model,
       run four bins past the last hits, keeps it. 428 threshold checks fail.
     - serious
     - ``reset()`` takes the bins processed only for their thresholds, and both sides cancel
       for R <= G + 252.
     - Loop unit case ``reset_near_load`` (R = G + 1, G + 2, G + 21 and G + 248 to G + 254)
     - passes in the loop unit testbench
   * - L2
     - A three-cycle reset that ends before G + 252 would not cancel a load timed in cycles.
     - serious
     - A reset in any cycle from G + 1 to G + 252 drops the pending load.
     - Loop unit case ``reset_near_load`` (16-cycle resets inside the wait)
     - passes, a reset shorter than the wait's rest is not run
   * - L3
     - A reset at G + 21 leaves the sweep running until about G + 210, so a gate end after the
       reset is skipped and every patch stays behind the model. 2,698 checks fail.
     - serious
     - A reset stops the sweep and cancels the step as well as the load, by setting every
       ``acc_sync``. The model sets every accumulator to its threshold shifted left by 8.
     - Loop unit case ``reset_near_load`` (gate end 67 bins after a reset at G + 21)
     - passes in the loop unit testbench, which fails on the previous loop
   * - L4
     - A gate end whose label falls in the reset cycles would be stepped with cleared counts.
     - moderate
     - Block and gate ends are taken only in cycles with ``rst`` low, and the scalers' reset
       follows the hits through one register.
     - Loop unit case ``reset_near_load`` (gate end inside the reset cycles)
     - passes in the loop unit testbench
   * - L5
     - With ``read_mask`` all down in a reset, a fully live patch would save at the reset and
       then skip the sweep of a running gate step.
     - moderate
     - Saves, restores, host writes and the enable rise whose inputs arrive with ``rst`` high
       are dropped.
     - Loop unit cases ``main`` and ``reset_near_load`` (pulls across resets)
     - passes in the loop unit testbench
   * - L6
     - A restore between the sweep's read of a patch and its pending write would lose its
       ``acc_sync`` if the sweep cleared it with the write.
     - serious
     - The sweep clears ``acc_sync`` in its read cycle, and a host write, restore, rise or
       cancel sets it one cycle after the event, so the mark always wins.
     - Loop unit case ``main`` (returns during sweeps)
     - passes in the loop unit testbench
   * - L7
     - A host write for bin G + 257 reaches the threshold in the load cycle, before its
       ``replaced`` flag, and the load would overwrite it.
     - serious
     - A host write, restore or enable in the load cycle takes precedence over the load.
     - Loop unit case ``main`` (write at gate 6 + 257)
     - passes in the loop unit testbench
   * - L8
     - The new loop still leaves the device at about 80 % of its flip-flops.
     - serious
     - None within the specified timing. The options are spreading restores and the gate load
       over several bins, or dropping the trigger path's threshold copies and other units'
       flip-flops. The slices now compare straight from the loop's threshold registers, and
       the loop reads registers through its sweep multiplexer.
     - Out-of-context synthesis of the loop, full-device packing in ``make pack``
     - the device is at 67.4 % of its flip-flops and 68.3 % of its logic cells at 15bd831,
       within the ceiling; the loop's saved and pending values stay in flip-flops
   * - L9
     - A ``SCALER`` read in the 210 bins after a gate end mixes two gates, and a read of the
       word being written meets the write on the other RAM port.
     - minor
     - The write data are passed around the RAM on an address match, and the collisions table
       of the interface lists both cases.
     - Loop unit case ``jump`` reads patches 0 to 5 in the cycles of their writes
     - passes, and fails without the pass-around
