# CI time from a clean clone

Every run below is `.ci/run` on a fresh `git clone` with an empty `HOME`, started as
`env -i PATH=$PATH HOME=<empty> bash -c 'time .ci/run'` on the 15-core machine. The machine was
shared with other work throughout, so each table gives the load average (one-minute value,
sampled every 30 s) with the run's own processes included. On a loaded machine a stage's wall
time follows its share of the cores, so the runs of 2af58e8 and later also give each stage's
CPU seconds.

## Before: f69ac12 and 9968105

`make test` ran the Python tests, the flow settings check and lint one after another, then
`make -j2` with synthesis, the pins check, the pack and the planted faults in one recipe and
the simulations in the other. The simulations built the top-level bench at Verilator's default
`-Os`, then the Ethernet-host bench, then ran the cases eight at a time and the four unit
testbenches one after another. There was no stage timer. The figures come from the order of the
output and from the times of the files in `build/`.

| Stage | 9968105, otherwise idle (s) | f69ac12, load 11 to 31 (s) |
|---|---|---|
| apt-get and pip | 9 | 10 |
| Python tests | 239 | 319 |
| Lint | 25 | 34 |
| Synthesis | 449 | 534 |
| Pins, pack and ceiling | 34 | 39 |
| Planted faults, after the pack | 313 | 328 |
| Top-level bench build, `-Os` | 816 | 994 |
| Ethernet-host bench build, after it | 607 | stopped after 306 |
| Top-level cases, after both builds | 620 | not reached |
| Unit testbenches, after the cases | 553 | not reached |
| Whole run | 2,874 (47 min 54 s) | stopped at 27 min 45 s |

The simulation recipe was the long chain: 43 minutes from the end of lint, of which 24 minutes
were the two bench builds. Synthesis and its checks ended after 13 minutes and then waited.
The run of f69ac12 was stopped during the second bench build to free the machine for the runs
below.

## Where the time went

| Cause | Fix | Gain |
|---|---|---|
| The bench C++ was compiled at `-Os` | `-CFLAGS -O1` in `tb/build_sim.sh` | one build 3.8 min against 15.7 min under the same load, 354 s of CPU |
| The two benches were built one after the other | built side by side in `tb/run_cases.sh` | one build time instead of two |
| The unit testbenches waited for the cases | every stage is its own target under `make -j4` | they end before synthesis |
| The planted faults waited for synthesis | `--without-netlist` beside it, `--netlist-only` after it | only the `pins` rows (7 s) follow the pack |
| The Python tests and lint ran before synthesis | stages of their own beside it | 4 1/2 min off the front of the run |
| The readout vectors were written one case at a time | three at a time beside the two bench builds | 3 1/2 min of serial Python |
| Verilator's build joined the job pool of `make -j4` | `scripts/stage.sh` drops `MAKEFLAGS` | the stages started 5 1/2 min late in the first run of the new order |

The `-O1` build does not slow the cases down. The `night` case ran at the same time on both
binaries in 191 s of CPU at `-O1` and 195 s at `-Os` (309 and 318 s of wall time).

## After: 2af58e8

`make test` runs 16 stages under `make -j4`, the cases four at a time. The load average was
31 to 41 for the first 28 minutes and 18 to 33 afterwards (mean 30.2). The run passed in
44 min 23 s, with 106 min of user and 3 min of system CPU.

| Stage | Start | End | Wall (s) | CPU (s) |
|---|---|---|---|---|
| faults-units | 17:37:18 | 17:42:34 | 316 | 686 |
| model-test | 17:37:18 | 17:57:10 | 1,192 | 297 |
| synth | 17:37:18 | 18:06:24 | 1,746 | 632 |
| cases (bench builds 929 s, then 14 runs) | 17:37:18 | 18:21:34 | 2,656 | 4,065 |
| lint | 17:42:34 | 17:45:22 | 168 | 35 |
| geometry, pin-table, flow-check | 17:45:22 | 17:45:28 | 6 | 1 |
| unit-readout | 17:45:28 | 17:55:58 | 630 | 458 |
| unit-loop | 17:55:58 | 18:02:45 | 407 | 170 |
| unit-trigger-path | 17:57:10 | 18:00:05 | 175 | 106 |
| unit-eth-bridge | 18:00:05 | 18:01:44 | 99 | 58 |
| faults-netlist | 18:06:24 | 18:06:31 | 7 | 10 |
| pins | 18:06:24 | 18:06:33 | 9 | 5 |
| pack, utilisation | 18:06:24 | 18:07:21 | 57 | 36 |

Under this load every single-threaded stage took four to five times its CPU time (synthesis
1,746 s for 632 s, the Python tests 1,192 s for 297 s). The cases were the long chain, and for
their last 14 minutes they ran alone with four of the eight cores in use, so the cases now run
six at a time.

## After: efffdee

The same stage order as 2af58e8 (efffdee only changes a message of `tb/run_faults.sh`). For its
first 12 minutes the last cases of 2af58e8 shared the machine, and for its last 20 minutes the
run of d115402 did. The load average was 18 to 34 (mean 27.0). The run passed in 35 min 54 s,
with 106 min of user CPU.

| Stage | Start | End | Wall (s) | CPU (s) |
|---|---|---|---|---|
| faults-units | 18:09:30 | 18:14:25 | 295 | 714 |
| model-test | 18:09:30 | 18:20:06 | 636 | 296 |
| synth | 18:09:30 | 18:26:59 | 1,049 | 644 |
| cases (bench builds 565 s, then 14 runs) | 18:09:30 | 18:45:09 | 2,139 | 3,947 |
| lint | 18:14:25 | 18:15:55 | 90 | 37 |
| geometry, pin-table, flow-check | 18:15:55 | 18:15:59 | 4 | 1 |
| unit-readout | 18:15:59 | 18:20:12 | 253 | 485 |
| unit-loop | 18:20:06 | 18:23:22 | 196 | 179 |
| unit-trigger-path | 18:20:12 | 18:21:18 | 66 | 113 |
| unit-eth-bridge | 18:21:18 | 18:22:03 | 45 | 60 |
| faults-netlist | 18:26:59 | 18:27:07 | 8 | 11 |
| pins | 18:26:59 | 18:27:10 | 11 | 4 |
| pack, utilisation | 18:26:59 | 18:28:03 | 64 | 34 |

Again the cases ran alone for their last 17 minutes, four at a time.

## After: d115402

The cases run six at a time. For its first 20 minutes the last cases of efffdee shared the
machine. The load average was 16 to 35 (mean 27.0). The run passed in 25 min 46 s, with 96 min
of user and 3 min of system CPU.

| Stage | Start | End | Wall (s) | CPU (s) |
|---|---|---|---|---|
| faults-units | 18:25:48 | 18:29:52 | 244 | 657 |
| model-test | 18:25:48 | 18:38:14 | 746 | 283 |
| synth | 18:25:48 | 18:47:22 | 1,294 | 588 |
| cases (bench 505 s, Ethernet-host bench 598 s, then 14 runs) | 18:25:48 | 18:51:23 | 1,535 | 3,623 |
| lint | 18:29:52 | 18:31:10 | 78 | 29 |
| geometry, pin-table, flow-check | 18:31:10 | 18:31:13 | 3 | 1 |
| unit-readout | 18:31:13 | 18:37:35 | 382 | 411 |
| unit-loop | 18:37:35 | 18:42:42 | 307 | 153 |
| unit-trigger-path | 18:38:14 | 18:40:01 | 107 | 94 |
| unit-eth-bridge | 18:40:01 | 18:41:06 | 65 | 49 |
| faults-netlist | 18:47:22 | 18:47:28 | 6 | 9 |
| pins | 18:47:22 | 18:47:31 | 9 | 4 |
| pack, utilisation | 18:47:22 | 18:48:19 | 57 | 31 |

The `frames_eth +eth_host` run started with the others at 18:34:13, waited 93 s for its bench
and ended at 18:49:16 after 903 s, two minutes before the last run. The other runs took 145 to
602 s. Synthesis, the pack and its checks ended three minutes before the cases.

## What the runs do not show

No run was made with the machine otherwise idle, because other work kept the load average
between 16 and 41 all afternoon. The 25 min 46 s of d115402 are therefore at the limit of
twenty-five minutes only under a load of about twice the machine's cores. On an idle machine
the long chain is expected to be the cases: about 3 minutes for the bench builds and, from the
runs of 9968105 (13 runs of 115 to 248 s and the Ethernet-host run of 413 s, eight at a time),
about 9 minutes for 14 runs six at a time, so about 12 to 13 minutes in all, against 8 1/2 for
synthesis, the pack and its checks. This is an estimate, not a measurement. The early minutes
run more than eight processes (synthesis, two bench builds of three jobs each, two planted
fault copies and the Python tests), and the last ones six.
