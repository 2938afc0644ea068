# Sector trigger

FPGA image of the sector trigger board of a SiPM Cherenkov camera, on the LFE5U-85F-8BG756.
The board receives 128 channels of 4-bit triplet codes every 8 ns bin from eight 2.5 V backplane
buses and four LVDS cables, forms 192 overlapping 7- and 19-triplet patch sums at 125 MHz,
compares each with a self-steering threshold and sends a fixed-latency trigger to the camera
master. Accepted events are framed for raw Ethernet.

The design is described in `doc/`:

| Document | Content |
|---|---|
| `doc/specification.rst` | formats, latency, loop, readout, resets |
| `doc/latency.rst` | pin-to-pin latency budget and setting timings |
| `doc/clocks_resets.rst` | clock and reset plan, clock crossings |
| `doc/interface.rst` | ports, host bus, register map, collisions |
| `doc/design.rst` | RTL hierarchy and unit ports |
| `doc/geometry.rst` | channel map and patch members (generated) |
| `doc/pinout.rst` | bank plan and pin list |
| `doc/floorplan.rst` | where each unit sits on the die, resources, room for the adjacency requirement |
| `doc/timing_budget.rst` | external interface timing |
| `doc/model_files.rst` | files between the model and the testbench |
| `doc/protocol_models.rst` | Murphi models of the handshake and frame FIFO |
| `doc/design_review.rst` | review cases, fixes and their tests |
| `doc/fault_check.rst` | planted faults that CI must catch |
| `doc/coverage.rst` | line coverage of the RTL by the testbenches |
| `doc/netlist_test.rst` | testbench run on the synthesized netlist, proof of the carry chain clean-up |


## Build and test

The test command is `make test`. It runs its stages side by side under `make -j4` (`CI_JOBS=`
sets another count), and `scripts/stage.sh` prints each stage's start, end, seconds and CPU
seconds and marks each output line with the stage's name. At the end `make test` prints the
table of all stages from `build/stages.txt`. Synthesis of the whole design starts first,
followed by the check of every port's pin and I/O standard, the pack with nextpnr against the
70 % resource ceiling, and the planted faults that need the netlist. Beside these run the short
top-level testbench cases against the model (event frames at the RGMII pins included), six at
a time once the two benches are built side by side; the planted faults of
`tests/cases/faults/table.csv` that need no netlist; the model's, the pin check's, the budget's
and the routed checks' unit tests; Verilator lint; the generated-table and flow-settings
checks; and the unit testbenches of the trigger path, the Ethernet bridge, the threshold loop
and the readout chain. A stage that fails or cannot run fails `make test`, and the other stages
still run to the end. `.ci/run` installs what it needs and calls it.

A top-level testbench run that fails on the current design is listed with its reason in
`tb/known_misses.txt`, and a resource check that fails in `syn/known_misses.txt`. Such a check
still runs in CI and must still fail, and any other failure fails the test command.
`tb/known_misses.txt` and `syn/known_misses.txt` are empty at present.

The flow runs `syn/carry_chains.py` as nextpnr's pre-pack step wherever it packs the whole
design. It disconnects carry outputs that have no load and joins short carry chains of one unit
and clock, because nextpnr otherwise spends two logic cells on each end of every chain
(`doc/design.rst`, Resources).

You need Yosys with `read_slang`, nextpnr-ecp5 with the Trellis database, Verilator 5, Icarus
Verilog, Python 3 with NumPy and pytest. `build/` holds every output.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | full-device place and route on one seed (`SEED=`, 1 unless given), with the hold and crossing checks |
| `make pnr-seeds` | four seeds side by side |
| `make stats` | model statistics of the threshold loop |
| `make queue` | readout queue simulation |
| `make model` | Murphi protocol models and their failing variants |
| `make coverage` | line coverage of the RTL by the CI cases and unit testbenches, against 90 % |
| `make netlist` | the top-level testbench on the synthesized netlist, a shortened night case |
| `make carry-proof` | the carry chain clean-up proved equal on the complete design, and a planted fault in it that must fail |
| `make reset-x` | four-state reset run of the whole design under Icarus |
| `make resources` | every unit synthesized and packed alone, against the unit table |
| `make fulllength` | readout chain at 30 kHz and through a 200 ms server stall, with the full queue |
| `make release` | all of the above and the full-length testbench cases |

## Status

Figures below name the run that made them, and each run names its commit. The `make test`
rows are from the CI run of the commit that carries this README, whose RTL is that of 3e377e3.
In it every domain reset is applied on a clock edge, and what must show a reset with the clock
stopped acts on the held request (`doc/clocks_resets.rst`, Resets). The full-device figures of the current RTL are from 3e377e3, which meets every
sign-off check on seeds 1 and 3 (known issue 1). The rows from acf1708 and earlier describe the
RTL before every reset was applied on a clock edge.

| Item | Result | Run |
|---|---|---|
| Loop statistics in the model, set points 32 and 256, star and dead board | every patch within 4.4 % of its set point (target 20 %) | `runs/model-statistics`, commit a04cb32 |
| Lid opening from the floor at the highest night-sky level | recovered 76 gates after opening | `runs/model-statistics`, commit a04cb32 |
| Queue at 30 kHz, 3 million accepts per scenario | no stale frame sent, 188 to 193 ms of hold | `runs/queue-simulation`, commit a04cb32 |
| Trigger path alone, 167 MHz target | 251.89 and 245.76 MHz on two seeds, with each limit's carry in a register of its own (172.18 and 177.87 MHz before) | `runs/ooc-core-paths`, commit c45d76b |
| Threshold loop alone, 167 MHz target | 173.28 and 183.99 MHz with router1 (161.84 and 176.80 MHz at f69ac12 in the same run) | `runs/ooc-threshold-loop-98782f6`, commit 98782f6 |
| Event builder alone, 167 MHz target | 174.28 and 176.96 MHz on two seeds with router2, with the bin copy stepped as the bin plus two (154.39 and 162.15 MHz before) | `runs/ooc-core-paths`, commit c45d76b |
| Ethernet MAC alone, 167 MHz target | 170 to 208 MHz on four seeds | `tb/unit/run_eth_bridge.sh --synth`, commit d4eddc8 |
| HyperRAM queue alone without its I/O cells, 133 MHz target | 135.1, 141.8 and 135.7 MHz on three seeds | `runs/ooc-readout-queue-mac`, commit 6f92f95 |
| MAC with the event source without the RGMII cells, 167 MHz target | sys 171.2 to 177.3 MHz, rx 175.8 to 184.2 MHz on three seeds | `runs/ooc-readout-queue-mac`, commit 6f92f95 |
| Transmit FIFO with the event source alone, its EBRs at the sites of the seed that missed, 167 MHz sys and 133 MHz hram targets | sys 168.32 to 174.06 MHz on three seeds (114.16 to 115.50 MHz before), hram 157.83 to 160.49 MHz | `runs/ooc-transmit-fifo`, commit 4124bd3 |
| Trigger path unit testbench | 361,649 checks pass, with the next-bin outputs | `make test` |
| Ethernet bridge unit testbench | 1,208 checks pass, with the queue registers | `make test` |
| Threshold loop unit testbench | 9 cases, 477,138 checks pass, with timestamp clears before gate ends and core resets of one to five cycles in the load wait; the self-test catches 6 planted faults, a register read burst among them | `make test`, self-test by `tb/unit/run_threshold_loop.sh --selftest` |
| Readout chain unit testbench | 13 of 13 runs pass byte for byte against the model, queue level and flag bit 2 exact, core resets 48 to 54 cycles after a copy start, accepts around `ACCEPT_LATENCY` changes, an hram reset with 14 records lost and counted, HyperRAM read delay 1.0 and 5.5 ns, PAUSE past high water, full queue, each reset alone; its self-test catches 25 planted faults | `make test`, self-test by `tb/unit/run_readout.sh --selftest` |
| Top-level testbench cases | 18 of 18 pass bin for bin against the model and every event frame byte for byte with its exact queue level, pin-to-pin latency 36 bins; a case fails on any assertion error of the RTL | `make test` |
| Arrival of every link against its pin timing | every arrival at a frame mark and every `ARRIVAL` register equals the core cycle that the capture range of `doc/latency.rst` gives (1,914 arrivals and 192 reads at c0ff272) | `make test` |
| Resets with the master clock stopped, at the top level | the core reset ends six core cycles before a sync mark with events at bins 0, 12 and 28 after it: every cable reads zero and masked in the frames until it has retrained, and `LINK_DOWNS` counts no down event for a link that the reset took down (`relock_near_mark`); in every stop longer than 125 bins `acc_line` reads 0, the LEDs 0100, `trig_out` 0 and `busy_out` 1 from the core reset request, at most 700 ns after the stop, until the clock returns (`stop_after_sync`, `relock` and every other stop); a core write in flight as the clock stops is refused and never written (`night +probes`). The first two fail on the RTL of 3e7f76d and the third on that of 0612075 | `make test` |
| Core reset during a copy at the top level | the stop meets a copy after 12 frame FIFO words, both events it takes are dropped and counted (`EVENTS_DROPPED` 2, and the next header), 4 frames byte for byte | `make test` (`reset_copy`) |
| Readout losses at the top level, outside CI | 5 records lost at an hram reset read back as `QUEUE_LOST` 5, the next stored frame flagged, 2 core reset drops counted, every frame byte for byte with its exact queue level | `tb/full_cases.txt` (`readout_losses_long`), commit c0ff272 |
| Planted faults | 6 of 6 caught, F01 dropped because it did not build, F02 and F07 dropped because the trigger path lost their lines | `make test` |
| Top-level full list, outside CI | 24 of 24 runs of `tb/full_cases.txt` pass: 23 at 8790417, and `night +probes +full_readback` at 042efb0, after the bench dropped the tap records that a core reset cuts (it failed nine latency checks before) | `tb/run_cases.sh --full`, RTL of 3e377e3 |
| Top-level server stall, outside CI | PAUSE held past a high water of 2 with BUSY up, then the drain, at 1.0 and 5.5 ns read delay (256,127 and 260,183 checks), every frame byte for byte | `tb/full_cases.txt` (`server_stall`), commit ccc2161 |
| Top-level resets in mid-traffic, outside CI | hram, core, sys and rx resets alone in mid-traffic at 5.5 and 1.0 ns read delay (195,449 and 195,999 checks), every frame byte for byte; the rx reset rises on the second rx edge after the receive clock returns, so the rx registers take it on the third, and falls five rx cycles after the sys domain sees the clock again, and a PAUSE frame sent in the first rx cycle after it takes effect. Before ac30705 the probe expected the rx reset with the clock stopped and failed | `tb/full_cases.txt` (`resets_mid_traffic`), commit ac30705 with the RTL of 3e377e3 |
| Readout at the stated rates, on the readout chain bench | 30,129 frames/s of 1,450 bytes, 43.69 MB/s at the RGMII pins, none lost | `runs/readout-full-length`, commit d8735f7 |
| Server stall on the readout chain bench | PAUSE held 200 ms at 30 kHz: high water after 191.0 ms, 5,725 frames held, BUSY for 9.06 ms, drained in 85.4 ms with none lost, repeated or stale | `runs/readout-full-length`, commit d8735f7 |
| Link test counts and pin offsets | injected errors on board 3 and cable 1 read back as specified before and after a clear, six pin offsets seen at their DELAYF with the links up | `make test` (cases `link_test_errors`, `pin_offsets`) |
| Phase drift without retraining | backplane 800 ps, cable 425 ps held with the links up; beyond it each link retrains and returns at the same data bins | `make test` (cases `drift_hold`, `drift_retrain`) |
| Resource ceiling, 58,500 logic cells and flip-flops | 57,472 logic cells (68.7 %) and 57,332 flip-flops (68.5 %), within (63,558 logic cells without the carry chain clean-up, at 472878f) | `make test` |
| Carry chain clean-up on a packed test design | 4,096 vectors on 565 output bits, no difference with or without the script, three planted script faults caught | `make test` (`tests/flow/test_carry_chains.py`) |
| Carry chain clean-up on the complete design | proved: 774 joins and 1,790 disconnected carry outputs leave all 203,244 inputs of the flip-flops, RAMs and I/O cells unchanged; the planted faults `join_after_constant_one`, `join_without_zeroing` and `drop_loaded_cout` fail | `make carry-proof`, commit accadde |
| Pin plan | 289 port bits on 289 balls, 40 LVDS complements free, 14 bad files rejected; 352 pin-list rows match the Trellis `iodb.json`, and 329 configured balls and 8 banks match the routed I/O stub's bitstream; 6 planted page edits caught | `make test` |
| Interface timing budgets | every external interface budgeted with its assumed figures marked. Backplane 300 ps and cable 125 ps on the shorter side of the eye with a sharp transition; -325 and -425 ps when the training sweep sees the full loss width, and -150 ps for a backplane data pin whose offset predates a retrain; every other interface positive | `tests/pins/test_timing_budget.py`, commit 0ad7bc5 |
| CI run from a clean clone (`.ci/run`, empty HOME) | 12 min 12 s on 1bed08a, whose RTL, tests and test command are those of this README, with a netlist simulation sharing the machine; 13 min 57 s at 93ad0b1 with the machine otherwise idle; the top-level cases are the longest stage; no case moved out of CI | `.ci/run`, commits 1bed08a and 93ad0b1 (stage tables of earlier commits in `runs/ci-time`) |
| Protocol models | handshake and frame FIFO pass, their four variants fail | `make model` |
| Line coverage of the RTL | 97.0 % of 2,754 coverable lines (target 90 %), with the readout | `make coverage`, commit 31d6df8 with the RTL of 3e377e3 |
| Four-state reset run | no unknown control output after reset, 88,000 checks, with the 17 core reset copies applied on a clock edge | `make reset-x`, commit 3e377e3 |
| Testbench on the synthesized netlist, with its block RAMs, RGMII requests and the readout | night case cut to 3,072 bins: 84,188 checks pass, the model check passes bin for bin, 2 of 2 event frames equal the model and `LINK_DOWNS` reads 0 on every link (the whole 6,144-bin case gave 115,600 checks and 12 of 12 frames at 6c2c76b) | `make netlist`, commit 042efb0 with the RTL of 3e377e3 |
| Registers without a reset behind an asynchronous reset | none: 10,338 loads checked, 20 waived with reasons (reset synchronizer sample stages, two rx loads behind the sys reset, the core register write strobes behind `core_up`); 1,978 loads in 531 groups on the RTL before 23ad69f | `make test` (`scripts/check_reset_loads.py`), unit tests with planted loads in `tests/flow/test_reset_loads.py` |
| Complete design on the full device, every clock at its target (core 125 MHz) | met on seeds 1 and 3 (core 136.37 and 128.01 MHz); seed 2 misses core at 121.91 MHz on a route across the die into the threshold loop's sweep, and seed 4 meets core at 131.84 MHz and misses the HyperRAM read clock at 65.29 MHz through one read sampler placed across the die | `runs/full-pnr-3e377e3`, commit 3e377e3 |
| Hold, routed complete design | met on all four seeds, 99,879 endpoints on nine clocks, worst slack 317 ps | `runs/full-pnr-3e377e3`, commit 3e377e3 |
| Clock crossings, routed complete design | every crossing of the table in `doc/clocks_resets.rst` found and within its bound on all four seeds, with both sides of the four bounds with hold in the three SDF corners | `runs/full-pnr-3e377e3`, commit 3e377e3 |
| Clock and reset routes, routed complete design | 26 nets on each seed as the route table of `doc/clocks_resets.rst` gives them | `runs/full-pnr-3e377e3`, commit 3e377e3 |
| The same before the accept lines and LEDs took the held request, the cable link views were held with their bank and core writes needed `core_up` | every clock met on seeds 1, 3 and 4 (core 131.63, 131.49 and 134.55 MHz); seed 2 missed core at 105.15 MHz on a half-cycle path of cable bank 0's clock restart; hold and routes met on all four, crossings on seeds 3 and 4 (seed 1 had the HyperRAM read words at 3.089 ns against 3.0, seed 2 the PLL lock status at 8.406 ns against 8.0) | `runs/full-pnr-169e70b`, commit 169e70b |
| The same with one accept register for the lines and the builder | every clock met on seeds 3 and 4 (core 126.29 and 127.89 MHz); seed 1 misses the cable clock of bank 7 at 107.53 MHz and seed 2 core at 117.23 MHz; hold, every crossing with both sides of the four bounds with hold, and routes met on all four | `runs/full-pnr-20ac230`, commit 20ac230 |
| The same with the reset copies kept apart, before the gate length, D and slice phase were registered by their users | met on seed 3 only (core 136.69 MHz); core 112.18, 122.20 and 119.99 MHz on the others, and the HyperRAM read words 3.042 ns against 3.0 on seed 2 | `runs/full-pnr-f908c45`, commit f908c45 |
| The same with the 17 core reset copies merged by synthesis | core missed on all four seeds: 101.92, 87.04, 91.65 and 82.22 MHz | `runs/full-pnr-23ad69f`, commit 23ad69f |
| The same before every reset was applied on a clock edge | met on seeds 1, 2 and 4: core 134.73, 126.02 and 130.26 MHz, every other clock met; seed 3 meets core at 133.12 MHz and misses the cable clock of bank 7 at 111.21 MHz; hold, crossings (without the hold side of the four bounds with hold) and routes met on all four | `runs/full-pnr-acf1708`, commit acf1708 |
| The same with the queue's word select registered, one core reset copy for all links | no seed meets every clock: core 115.98 to 120.99 MHz on seeds 2 to 4, hram missed on seeds 1 and 4 | `runs/full-pnr-0952a0d`, commit 0952a0d |
| The same with one core reset copy for all links and the old word select, one seed routed | seed 3 misses core at 122.46 MHz through that copy, and one crossing is 0.32 ns over its bound | `runs/full-pnr-f4ba953`, commit f4ba953 |
| The same with the late compare behind the arrival select | met on seed 3 only; core 121.57 to 124.41 MHz on the others, hram missed on seeds 1 and 2 | `runs/full-pnr-0c1f780`, commit 0c1f780 |
| The same before the four worst paths of 15bd831 were changed | met on seeds 1, 2 and 4 (core 130.41, 128.73 and 129.95 MHz); seed 3 misses sys at 117.41 MHz | `runs/full-pnr-15bd831`, commit 15bd831 |
| The same without the slices' carry copies | met on seeds 2, 3 and 4 (core 125.90, 128.88 and 127.44 MHz); seed 1 misses core at 117.63 MHz | `runs/full-pnr-621895f`, commit 621895f |
| The same without the builder's header register | met on seeds 1 and 4 (core 129.35 and 128.17 MHz); seeds 2 and 3 miss core at 124.86 and 119.25 MHz | `runs/full-pnr-fe361b3`, commit fe361b3 |
| The same before the long paths were registered | every clock but core met on seeds 2 and 4, core 107.8 to 118.0 MHz on four seeds | `runs/full-pnr-c3c1331`, commit c3c1331 |

## Known issues

1. **Full-device sign-off is met on two seeds of four.** At 3e377e3 seeds 1 and 3 meet every
   clock, hold, every crossing bound and the route table (`runs/full-pnr-3e377e3`). Seed 1 is the
   seed of `make pnr`. Seed 2 misses core at 121.91 MHz on a 6.30 ns route from the threshold
   loop's `acc_sync` register to the sweep select of loop group 1, across the die. Seed 4 misses
   the HyperRAM read clock at 65.29 MHz because the placer put one of the nine falling-edge read
   samplers across the die from its pad and from the other eight, so its half-cycle path to
   `fall_word` takes 7.66 ns, and its route from the pad, which no check times, is as long. The
   read samplers, the cable link state and the restart's `stop_late` register have no placement
   constraint, and nextpnr gives no way here to keep these groups by their pins, so the paths
   between them move from seed to seed: at 169e70b seed 1 had the HyperRAM read words crossing
   at 3.089 ns against 3.0 and seed 2 missed core at 105.15 MHz on the half-cycle path from
   `stop_early` to `stop_late`, while seeds 3 and 4 met everything. Since every reset is applied
   on a clock edge, the reset and clear logic is timed like any other path. Two earlier rounds
   found that Yosys had merged registers meant as copies, the 17 core reset copies at 23ad69f
   and the slices' phase registers until 20ac230, because `keep` on a variable, or on a process
   that assigns an unpacked array, does not reach the flip-flops. The figures hold for Yosys
   0.69 and nextpnr-ecp5 0.11.1.
2. **Some timing is not in the routed figures.** nextpnr times the carry links that
   `syn/carry_chains.py` joins between chains, which carry a constant zero. Its clock figures
   can therefore be pessimistic, and it spends placement effort on such links (one reached
   8.02 ns on seed 2 of f908c45). The crossing check cuts them, but no setup check of the
   project does. The crossing check of the four bounds with hold takes the clock arrivals that
   the SDF gives: PLL outputs are taken as aligned, the global networks have zero delay, and the
   delay of the CLKDIVF is missing, so the cable toggle's setup delay is short by it
   (`doc/clocks_resets.rst`, Checking the bounds). The path of `pll_a_locked` to the cable
   banks' restart synchronizers was 0.32 and 0.72 ns over its 8 ns bound on seed 3 of f4ba953
   and of 0952a0d and within it on every later seed, and the lock status into the register
   file's `sync_status` was 0.41 ns over its 8 ns bound on seed 2 of 169e70b; nothing holds
   these routes either.
3. **The design is close to its resource ceiling.** It packs into 57,472 logic cells and
   57,332 flip-flops against 58,500 each, so 1,028 logic cells and 1,168 flip-flops remain. A
   training that takes the clock edge in the middle of its transition added 1,771 logic cells
   in a pack of the whole design, more than the ceiling leaves, so it is not in this design
   (known issue 9).
4. **The loop keeps its saved thresholds and pending steps in flip-flops**, not in RAM as a
   serial engine would. The specification restores up to 192 saved thresholds and loads all 192
   pending steps in one bin, which a RAM visited one patch per clock cannot do. The counts,
   scaler snapshots and accumulators are in RAM and are visited one patch per clock. This is
   the largest part of the loop's overrun below.
5. **The unit table's estimates are exceeded** by the receivers (+29 %), the loop (+193 %) and
   the clocks, timestamps and registers (+36 %) at 75cd574, with their causes in
   `doc/design.rst`, Resources. The unit figures were not measured again on the final code.
6. **Not built yet:** the later adjacency requirement.
7. **Readout runs on the chain bench.** The full-length runs use the readout chain bench,
   because the top level is too slow for 200 ms, and run one seed each. The queue meets
   133 MHz out of context with 0.12 ns to spare on two of three seeds, limited by the select of
   its 288-bit word register.
8. **Assumed interface figures.** The accept pair's sampling point is fixed at build time by an
   80-tap DELAYF whose tap is an assumed 25 ps, and each 1 % of tap error moves it by 20 ps. The
   interface timing budgets in `doc/timing_budget.rst` rest on assumed device and board
   figures, each naming the data sheet, simulation or test that must replace it, because
   nextpnr does not time the pads. The HyperRAM device figures and the PLL B phase step are
   assumed too.
9. **The backplane and cable budgets are negative in the worst case.** The training takes the
   clock edge at the first tap that shows the transition, so a transition that the sweep sees
   w wide leaves the point a further w/2 off centre. With a sharp transition the shorter side
   keeps 300 ps (backplane) and 125 ps (cable); with w at the full loss width it is -325 ps and
   -425 ps, and the cable clock lane sits inside its own transition (review row B2). Offsets are
   reloaded, not relearned, at a retrain, and the backplane base can move up to 37 taps within
   the eye between trainings, which costs a data pin 150 ps (row B3). A training that takes the
   middle of the transition brought the two margins to 350 ps and 125 ps in its model, but its
   twelve copies need 1,771 logic cells against the 1,028 that the ceiling leaves, so it waits
   for one training engine shared by the twelve links. The receivers do not track phase: with a sharp transition
   a drift beyond 800 ps (backplane) or 425 ps (cable) takes the link down to retrain, which
   takes up to about 1,500 bins plus the wait for the next frame mark. A data pin that drifts
   against its own clock pin corrupts codes without taking the link down. Only the sharp-edge
   figures are covered by a testbench case.
10. **Loop limits:** a jump of timestamp bits 7:0 without a core reset is outside the model. The
   simulation checks of the loop (more than 18 register reads in one sweep, a load due while
   pending values are still being written) rest on register accesses at least 12 core cycles
   apart, which `core_registers` gives by construction and no check watches.
11. **Readout limits at the top level:** a core reset is placed only by stopping the master
    clock, so it always meets a stopped core clock; a reset with the clock running and one in
    the five cycles before a publish are covered by the readout chain bench only. No top-level
    case places an accept in the first cycle of a new `ACCEPT_LATENCY`, because a host write
    cannot be timed to a core cycle. The CI case `readout_losses` resets hram before the queue
    stores anything, so records are lost only in `readout_losses_long`, outside CI, and the
    16-bit wrap of `QUEUE_LOST` is not tested. The builder merges a core reset's losses into
    the dropped count with an OR, which relies on the core reset lasting at least three cycles.
12. **Some RTL rules rest on construction, not on a check.** The link receivers' copies of the
    scan index stay in step because they are restarted by the same clear and reset; the playout
    buffers carry `no_rw_check`, and a read meets a write on one address only while the link is
    down or late, when its channels are masked; the event builder relies on the timebase
    holding `accept` low during a core reset (`doc/design.rst`). The carry chain clean-up is
    proved on the complete design by `make carry-proof`, outside CI; the proof covers the
    script's changes to the netlist but not nextpnr's packing of them, which is simulated only
    on a packed test design (`tests/flow/test_carry_chains.py`).
13. **Global clock networks.** The design uses ten global networks. Seven of them have loads
    (EBR clock ports, edge clock buffers) that nextpnr 0.11 serves only from the first eight
    networks. The core reset needs none, because its last synchronizer stage is copied per unit
    group on local routing. nextpnr gives out the networks in an order it does not document, and
    if two of the three instantiated DCCAs came before the last of the seven clocks, that clock
    would lose its network; `scripts/pnr_summary.py` fails such a seed against the route table
    in `doc/clocks_resets.rst`.
14. **CI time varies with the load on the machine.** A clean-clone `.ci/run` with an empty
    HOME took 12 min 12 s on commit 1bed08a with its eighteen top-level cases, 10 min 28 s on
    0d62a5f with sixteen, 14 min 05 s on f908c45 while four place-and-route runs shared the
    machine, 13 min 57 s on 93ad0b1 with the machine otherwise idle, and 12 to 15 minutes on
    earlier commits (`runs/ci-time` has the stage tables of the first runs). The top-level
    cases are the longest stage (723 s at 1bed08a), ahead of synthesis (608 s), so the run
    stays within the twenty-minute aim but has little room for more cases.
15. **Board-level settings.** `phy_mdio` has no pull setting and keeps the device's weak
    pull-down, so the board must fit the MDIO pull-up. nextpnr leaves the VCCIO bits unset in
    the input-only banks 0, 1 and 6, and the effect on their inputs is not known from the
    Trellis database.
16. **The cable capture exceeds the latency budget's stated range.** Measured cable captures
    reach 5.1 bins against the 4.25 to 5 bins of `doc/latency.rst`, so the arrival check
    accepts the cable cycle within half a bin of 4.625 bins.
17. **Runs not made again on the final code:** the unit resource table (75cd574) and the event
    builder's and the loop's out-of-context runs name the commits they come from.
18. **Resets with a clock stopped.** A core reset raises STOP and the reset of each cable bank's
    CLKDIVF and IDDRX2F cells on the same core edge, so the divider is reset while its edge clock
    still runs and can cut a cable clock pulse short. The bank stays in reset through its restart
    and the core's view of its links is held meanwhile, so no effect was found, but the
    simulation models no cut pulse. The reset load check does not trace the resets of I/O and
    clock cells (IDDRX2F, CLKDIVF, IDDRX1F, ODDRX1F), so the cable registers without a reset that
    load from the IDDRX2F cells are not checked against it. `trig_out` and `acc_line` show the
    reset with the clock stopped through the asynchronous reset mode of their output cells,
    which nextpnr leaves at the device default, and no check reads it back. When the oscillator
    fails, the clock monitor stops with it and keeps its last verdict, so a loss of the master
    clock is then seen only through PLL A's lock. When PLL B stops, the RGMII transmit pins and
    `hr_cs_n` keep their levels until the sys and hram clocks return, so a frame in flight leaves
    cut and the HyperRAM sees CS# low for longer than 4 us, while the hram reset counts its
    stored records as lost. In the simulation PLL A unlocks 8 ns after the master clock stops,
    so the clock monitor's path to the core reset (at most 640 ns) is not exercised at the top
    level. The case writer's expected tap and frame files after a relock show the cables
    unmasked from the first frame mark after the stop; only the checker's self-tests read them,
    and the checker requires every cable to be masked after a core release until the first frame
    mark at least 100 bins later.
