Design review
=============

The architecture was reviewed against the requirements by working concrete cases through it.
Every fault that could be shown is listed below with its fix and the test or run that covers
it. The letter of a row says where the fault was found: R in the review of the plan, C in a
second reading of the plan, A in the full-device runs, L in the threshold loop, B in the
interface timing budgets and the pin plan, P in the flow, T in the worst paths of the
full-device runs, Q in the readout's losses, E in the checks of the top-level testbench and V
in the CI run. The last column says whether that test exists and passes in the current tree.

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
       reset. Every domain reset is applied on a clock edge, so the kept counts and slot bases
       load all of their bits or none as a reset asserts.
     - Murphi model ``frame_fifo.m`` with two failing variants, readout chain testbench runs
       ``reset_core``, ``reset_hram`` and ``reset_sys``, top-level case ``resets_mid_traffic``,
       ``scripts/check_reset_loads.py`` on the whole design (``make test``, unit tests in
       ``tests/flow/test_reset_loads.py``)
     - passes, no partial record is seen after a reset mid-copy, mid-burst or mid-frame, and no
       register without a reset loads behind an asynchronous reset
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
       byte for byte; sys met on all four seeds at acf1708, 140.13 to 160.41 MHz
       (``runs/full-pnr-acf1708``)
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
       at acf1708 all 18 copies are on local routing and the check passes on all four seeds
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
     - Loop unit cases ``reset_near_load`` (16-cycle resets inside the wait) and ``reset_short``
       (row L11)
     - passes in both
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
   * - B1
     - A backplane clock edge just beyond tap 124 leaves the trained point at tap 64, 60 taps
       (1,500 ps) from that edge and 500 ps off centre, while the budget counted 400 ps of
       centring loss peak to peak (200 ps a side).
     - moderate
     - The budget is counted on the shorter side of the eye with the 500 ps of the RTL, which
       leaves 300 ps with a sharp transition.
     - ``tests/pins/test_timing_budget.py`` (model of the sweep and ``place_base``)
     - passes
   * - B2
     - The sweep takes the edge at the first unclean tap, so a transition that it sees 1,400 ps
       wide with its first unclean tap at 64 gives a = 62 and b = 127, only 35 taps (875 ps)
       from the middle of the transition. A cable transition seen 1,100 ps wide puts the point
       575 ps off centre, inside the transition.
     - serious
     - None in the RTL yet. The budget shows -325 ps (backplane) and -425 ps (cable). Taking the
       edge in the middle of the transition, by sweeping on until the clock pin reads clean again,
       and centring the cable between both edges would remove the loss.
     - ``tests/pins/test_timing_budget.py``; no testbench case, because the serializer models
       have sharp edges
     - open, listed in the known issues
   * - B3
     - Data offsets learned with the backplane clock edge at a = 62 (b = 127, up to 17 taps early
       in the eye) are reloaded after a relock that finds the edge one sweep step later (a = 66,
       b = 0, up to 16 taps late), so a move of the edge by about one tap shifts every data pin by
       about 33 taps (825 ps). Over all placement rows b moves by up to 37 taps (925 ps).
     - serious
     - None in the RTL yet. The budget shows -150 ps. A readable base tap with the link test
       repeated after every retrain, or a base placed at a fixed distance from the edge, would
       remove the loss.
     - ``tests/pins/test_timing_budget.py``
     - open, listed in the known issues
   * - B4
     - The pin plan said ``phy_mdio`` has a pull-up, but the LPF sets no pull mode and the
       bitstream keeps the device's default pull-down, so MDIO idles high only through a board
       pull-up.
     - minor
     - The pinout page gives the pull-down and asks for the board pull-up, and the termination of
       every ball is compared with the bitstream. The LPF is unchanged.
     - ``test_pin_list_matches_bitstream`` in ``tests/pins``
     - passes
   * - B5
     - nextpnr-ecp5 writes the VCCIO bits only in banks where a port drives a ball, so the
       input-only banks 0, 1 and 6 carry no VCCIO setting in the bitstream.
     - minor
     - The bank table gives the bits as written and the check compares them with the bitstream.
       Whether the unset bits change the input thresholds is not known from the Trellis database.
     - ``test_pin_list_matches_bitstream`` in ``tests/pins``
     - passes, effect on the inputs unchecked
   * - L10
     - A ``CONTROL.clear_timestamp`` three bins before a label of 2^k - 1 makes that bin a gate
       end, but the window that clears ``replaced`` was taken from the label seven bins earlier
       and missed it. Host writes and restores earlier in that gate kept ``replaced``, so the
       load dropped their steps. 14,508 threshold checks fail.
     - moderate
     - The window is taken from bits 9:0 of the look-ahead label, which a clear never changes,
       and marks every 1,024th bin. The specification states that a write or restore stays on
       its side of the gate end whose own label ends the gate.
     - Loop unit case ``jump_gate_end`` (clears that make or remove a gate end, three, four and
       six bins before it and in its bin), ``test_loop.py`` timestamp clear before a gate end
     - passes, and the case fails on the previous window
   * - L11
     - No core reset shorter than the rest of the load wait was run, because every reset of the
       loop unit cases lasted 16 cycles.
     - minor
     - The loop vectors take a reset length per run, and the specification states that a reset
       of any length cancels a step whose load it precedes.
     - Loop unit case ``reset_short`` (resets of one to five cycles from G + 1 to G + 253 and
       over a block end)
     - passes, and 11,175 threshold checks fail on a loop whose reset leaves the pending load
   * - L12
     - The sweep's register reads were bounded at 18 per sweep only by an argument, so nothing
       showed that reads never delay the load.
     - minor
     - Simulation checks in ``threshold_loop`` report a 19th read in one sweep and a load that
       falls due while pending values are still being written.
     - Every simulation of the loop, loop unit self-test ``sweep_reads`` (reads in 64
       consecutive cycles of one sweep)
     - no unit case fires either check, and the self-test sees both fire
   * - L13
     - A simulation check in the RTL that fails in a top-level case does not fail it, because
       the case script sets a high Verilator error limit and reads only the testbench's summary
       and the model check.
     - moderate
     - ``tb/run_case.sh`` fails a case on any ``%Error`` line in its simulation log.
     - ``night +bad=rtl_assertion`` in ``tb/run_bad_checks.sh``, which raises an assertion
       error outside the testbench's checks
     - passes, and the planted error fails the case
   * - P1
     - The pre-pack clean-up joins 774 carry chains and disconnects 1,790 carry outputs of the
       complete design, and none of these changes was simulated or proved. The netlist test
       runs the netlist before packing, and the packed test design has 32 joins in twelve
       adders, so a join that is wrong only on the complete design would reach the bitstream.
     - moderate
     - The clean-up writes the netlist before and after its changes when asked, and a SAT miter
       of the two, cut at every cell but LUT4 and CCU2C, proves them equal on the complete
       design.
     - ``make carry-proof``, which also requires the planted fault ``join_after_constant_one``
       to fail; ``tests/flow/test_carry_chains.py`` runs the proof and its three planted faults
       on the test design
     - proved at accadde; the three planted faults fail the proof on the complete design and
       on the test design
   * - T1
     - The carry select of a limit (four LUT levels) is placed by the carry register of its row
       and leaves up to 2.8 ns of routing to the limit adder, the worst core path of seed 4
       (7.70 ns).
     - minor
     - The selected carry goes into a register of its own, the adder only adds one to the
       integer part, and the compare takes the carry in the low bit of the doubled limit.
     - Trigger path unit testbench, all CI top-level cases, trigger path out of context
     - passes, 361,649 unit checks and 14 CI cases; the trigger path alone reaches 251.89 MHz
       on seed 1, 172.18 MHz before (``runs/ooc-core-paths``); the carry select is not the
       worst core path of any seed of 0c1f780 and acf1708
   * - T2
     - The arrival register of board 4 takes the core bin and is placed by the counter, 6.4 ns
       of routing from the link state that enables it, the worst core path of seed 2 (7.77 ns).
     - minor
     - Each link captures its arrival from its own copy of the core bin a cycle late and passes
       the copy through in the cycle after the capture.
     - All CI top-level cases (``link_test_errors``, ``drift_retrain``, ``pull_board``),
       ``link_state`` out of context
     - passes, 14 CI cases; ``link_state`` alone drops from 219 to 174 MHz, still above
       167 MHz (``runs/ooc-core-paths``); on the full device the arrival select became the
       worst core path (row T6)
   * - T3
     - The visit flag of a link's error flags decodes a binary pin index in seven LUT levels,
       the worst core path of seed 3 (7.60 ns).
     - minor
     - The scan index copy moves into ``error_flags``, and the visit is a one-hot token that
       moves one pin per cycle.
     - All CI top-level cases (``link_test_errors``), ``error_flags`` out of context
     - passes, 14 CI cases and a one-off random comparison with the previous flags, which is
       not kept in the tree; ``error_flags`` alone reaches 285 MHz,
       228 MHz before (``runs/ooc-core-paths``); not the worst core path of any seed of
       0c1f780 and acf1708
   * - T4
     - The builder's core bin copy passes its increment, the clear's select and two adders
       before the precomputed offsets, the worst core path of seed 1 (7.67 ns).
     - minor
     - The copy holds the core bin plus two, so the increment leaves that path.
     - All CI top-level cases, event builder out of context
     - passes, 14 CI cases; the builder alone reaches 174.28 and 176.96 MHz, where it failed
       at 154.39 and 162.15 MHz (``runs/ooc-core-paths``); not the worst core path of any
       seed of 0c1f780 and acf1708
   * - T5
     - The load select of the HyperRAM queue's 288-bit word register is placed by the frame
       FIFO and also feeds the burst window logic by the HyperRAM balls, so the worst hram path
       crosses the die twice (3.75 ns out, 3.04 ns back, 10.5 ns in all), 95.37 and 92.46 MHz
       against 100 MHz on seeds 1 and 2 at 0c1f780.
     - moderate
     - The word register's enable and load select are flip-flops set a clock ahead from the
       next state of the window and drive only the word register. The window keeps its own
       registered load step.
     - Readout chain unit testbench, top-level cases ``frames_margin`` and ``frames_eth``, a
       Yosys induction proof against the previous RTL, queue out of context
     - passes at febf984: 13 of 13 readout runs and both cases byte for byte, every register
       and output proved equal to f4ba953; the queue alone reaches 154.49 to 163.59 MHz against
       133 MHz, 110.34 to 144.86 MHz before; on the full device the double crossing is gone at
       0952a0d and hram is met on all four seeds at acf1708 (109.67 to 125.27 MHz)
   * - T6
     - At 0c1f780 the late flag of a link compares the output of the new arrival select, so the
       capture flag, the select, a 12-bit adder and three LUTs lie on one path, the worst core
       path of every seed and a miss on three (8.04 to 8.23 ns, ``runs/full-pnr-0c1f780``).
     - moderate
     - The copied and the held arrival are each compared before the select, and the select is
       written as gates so that Yosys does not move it back in front of one shared compare.
     - All CI top-level cases, full-device runs
     - passes; at acf1708 the late compare is still the worst core path, 7.42 to 7.93 ns,
       and every clock is met on seeds 1, 2 and 4 (``runs/full-pnr-acf1708``)
   * - T7
     - One copy of the core reset for all twelve links drives about 3,500 reset inputs along
       three edges of the die; on seed 3 at f4ba953 its path to the far receivers (5.45 ns of
       routing, then a LUT into a synchronous reset) is the worst core path, 122.46 MHz
       (``runs/full-pnr-f4ba953``).
     - moderate
     - Each link takes a copy of its own and the receivers' shared logic a thirteenth, 18
       copies in all, every one preset by the request and released on the same edge.
     - All CI top-level cases, four-state reset run, full-device runs
     - passes, 16 CI cases and the four-state reset run (88,000 checks); at acf1708 no reset
       path is the worst core path of a seed and core is met on all four seeds
   * - Q1
     - An hram reset with records in the HyperRAM loses them without a count, so the server
       cannot tell them from events that were never accepted.
     - moderate
     - The queue follows the records released from the frame FIFO and not yet read back, adds
       them at the reset to ``QUEUE_LOST`` (hram domain, to sys through the queue copy), and
       sets flag bit 2 in the next frame that it stores.
     - Readout unit case ``reset_hram_stored`` (records held by PAUSE), checks ``queue_lost``
       and ``lost_flag``
     - passes in the readout chain bench, 14 records lost and counted and the next frame
       flagged; both checks fail on their planted faults
   * - Q2
     - A core reset discards the waiting accepts and the copy in progress without counting
       them.
     - moderate
     - The builder keeps both numbers in registers without a reset and adds them to the
       dropped event count (``EVENTS_DROPPED``, header and flag bit 0) three cycles after the
       reset.
     - Readout unit cases ``reset_core`` and ``reset_publish``, check ``counters``
     - passes in the readout chain bench, 27 events dropped by seven resets in
       ``reset_publish``
   * - Q3
     - The model sent a record that a core reset in the five cycles between the end of its
       copy and its publish drops in the RTL, and applied an ``ACCEPT_LATENCY`` write one
       cycle before the builder does.
     - moderate
     - The specification fixes the publish in cycle S + 53 and the latency of the cycle before
       the accept, which is the RTL's behaviour, and the model follows both.
     - Readout unit cases ``reset_publish`` (core resets 48 to 54 cycles after a copy start,
       check ``publish_reset``) and ``latency_write`` (accepts in the cycle before, of and
       after each change, check ``latency_edge``), ``test_readout_case.py``
     - passes in the readout chain bench, and each check fails on its planted fault
   * - Q4
     - The queue level in the frame header was checked only against bounds.
     - minor
     - The queue moves whole records one at a time, so the specification gives the exact
       level in terms of the HyperRAM bursts, and both checks apply that rule to the bursts
       seen at the device model.
     - Check ``queue_level`` of every readout unit case, ``frame_level`` of the top-level
       cases
     - passes in the readout chain bench and the top-level CI cases, and fails on its planted
       fault
   * - E1
     - The top-level testbench logged every link's arrival but compared it with nothing, so a
       capture stage gained or lost, or an ``ARRIVAL`` register that reads another link, passed
       every case.
     - moderate
     - Every arrival measured at a frame mark, and every ``ARRIVAL`` read at the end, is
       checked against the core cycle that the capture range of :doc:`latency` gives for the
       link's latency, skew and drift.
     - Checks ``arrival_expected`` and ``arrival_register`` in every top-level case, and
       ``+bad=arrival_expected`` in ``tb/run_bad_checks.sh``
     - passes in the 16 CI cases at c0ff272 (1,914 arrivals at frame marks, 192 registers), and
       fails with the expectation one bin late (96 failures on ``night``)
   * - E2
     - No top-level case put a core reset into a copy. The case writer left out accepts near a
       master clock stop, and the testbench recorded the core reset where it asserted, about
       125 bins after the core clock had stopped, so the model would have finished a copy that
       the stopped design never finished.
     - moderate
     - Accepts placed before a stop on purpose are kept, and the core reset is recorded at the
       first core cycle that the stopped clock never ran.
     - Top-level cases ``reset_copy`` (CI) and ``reset_copy_long`` (after an accept FIFO
       overflow)
     - ``reset_copy`` passes at c0ff272: the stop meets the copy after 12 frame FIFO words, the
       reset drops that event and the waiting one and counts both (``EVENTS_DROPPED`` 2, and the
       next frame's header), and the other 4 frames equal the model byte for byte
   * - E3
     - The top-level testbench never read ``QUEUE_LOST``, and compared ``EVENTS_DROPPED`` only
       with the model's own drop count, so a design and a model that both left a core reset's
       discards out of the count passed.
     - minor
     - The testbench reads ``QUEUE_LOST`` at the end of every case, and the checker requires
       ``EVENTS_DROPPED`` to equal the events that were not sent and ``QUEUE_LOST`` the frames
       that never arrived.
     - Checks ``readout_dropped`` and ``queue_lost`` of every top-level case, case
       ``readout_losses`` (CI) and ``readout_losses_long`` (records stored in the HyperRAM)
     - ``readout_losses_long`` passes: 2 events dropped by the core reset and counted, 5 records
       lost at the hram reset and read back from ``QUEUE_LOST``, the next frame flagged; the run
       of ``reset_copy`` on the RTL before the count fails ``readout_dropped``
   * - V1
     - A clean-clone CI run took 47 min 54 s against its twenty minutes. The top-level bench
       compiled at ``-Os`` for 13.6 minutes and the Ethernet-host bench for 10.1 more before
       the first case, and the unit testbenches waited for the cases and the planted faults for
       synthesis.
     - moderate
     - Every CI stage is its own make target under ``make -j4`` with its time printed. Both
       benches build side by side at ``-O1``, the faults that need no netlist run beside
       synthesis, and the cases run six at a time.
     - Clean-clone ``.ci/run`` with the stage table of ``make test`` (``runs/ci-time``)
     - passes; 25 min 46 s at d115402 under a load average of 27 on the shared 15-core
       machine, not yet measured on an idle one
   * - V2
     - Under ``make -j4`` Verilator's build joins make's job pool, so the two bench builds ran
       with about one compile each and held back the start of lint and the unit stages for
       5 1/2 minutes.
     - minor
     - ``scripts/stage.sh`` drops ``MAKEFLAGS``, so every stage keeps its own job count.
     - Clean-clone ``.ci/run`` (``runs/ci-time``)
     - passes, every stage starts when a make job is free
