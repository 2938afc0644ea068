Line coverage
=============

The release needs the testbenches to cover at least 90 % of the RTL's lines. The measure is
Verilator's line coverage. The top-level testbench and the unit testbenches are built with
``--coverage-line``, every run writes its own coverage data, and ``verilator_coverage`` merges
them. ``scripts/coverage_report.py`` then folds the merged points into source lines, prints
each RTL file's covered and coverable lines, and compares the total with 90 %.

Running the measurement
-----------------------

You run it from the top of the checkout with::

    tb/run_coverage.sh

The script builds the top-level bench and, beside it, the unit benches of the trigger path and
the Ethernet bridge, runs every line of ``tb/ci_cases.txt`` and every unit run, up to eight at a
time, merges the data and judges them. It prints one line per run as it finishes and the table
below at the end. The whole measurement takes about four and a half minutes on eight cores, of
which the builds take about three.

=================== ===========================================================================
Option              Effect
=================== ===========================================================================
``--list FILE``     runs the top-level cases of another list (``tb/full_cases.txt``)
``-j JOBS``         runs at most JOBS compile jobs or runs at once, 2 to 8 (8 by default)
``--threshold P``   judges against P % instead of 90 %
``--report-only``   judges ``build/coverage/merged.dat`` again without building or running
=================== ===========================================================================

Everything is written under ``build/coverage/``.

========================= =====================================================================
Output                    Content
========================= =====================================================================
``top/``, ``unit/NAME/``  builds of each bench, unit run logs and coverage data
``runs/TAG/``             top-level run of one case line with its log, model check and data
``merged.dat``            merged data of every run
``annotated/``            source files annotated by ``verilator_coverage``, ``%`` on missed points
``report.txt``            per-file table, uncovered lines and the verdict
========================= =====================================================================

A top-level run is named as ``tb/run_cases.sh`` names it. Its stimulus is written into
``build/coverage/cases/TAG``, and the model check runs after the simulation, but only to label
the run. The Ethernet bridge bench reads the committed frames in ``tests/cases/eth/``, which
``tb/unit/run_eth_bridge.sh`` compares with their generator. The check fails when a tool, a source file, a run's coverage data or a line of
the merged data is missing or cannot be read, when an RTL file with always or initial blocks
has no point at all, when a point lies beyond the end of its file (data from another version
of the source), and when the total is below the threshold.

What counts as a line
---------------------

Verilator places one counter (a point) on every straight run of statements in a procedural
block (``block``), on each arm of every ``if`` and ``case`` and on each arm of a conditional
operator (``cond_then``, ``cond_else``). Each point records the source lines of its
statements. The report reads the points of the ``v_line`` and ``v_branch`` pages and adds
their counts over every instance and every run.

* A line is coverable when it lies in the line list of at least one point.
* A coverable line is covered when every point whose list contains it counted at least once.

A line that holds both arms of a branch (``if (a) x <= 1; else x <= 0;``) is therefore covered
only when both arms ran. The point that Verilator adds for the missing ``else`` of an ``if``
carries no line list and holds no statement, so it marks no line. A line counts as covered
when any instance of its module ran it, so a generate loop needs only one of its copies to
reach a branch.

Declarations, instance connections, package constants and continuous assignments without a
conditional operator have no point and are not coverable lines. Code that Verilator removes
during elaboration (an untaken generate branch, a function evaluated only for a parameter) is
not coverable either.

What is measured
----------------

Only the files listed in ``rtl/sources.f`` count. The simulation models in ``sim/ecp5/`` and
the testbench files are compiled with coverage too, but their points are not judged.
The script also builds and runs ``tb/unit/tb_threshold_loop.sv`` on every case in
``tests/cases/loop/``. The readout chain bench is not part of the measurement, so the readout's
lines count only where the top-level cases reach them.

Every run counts, whether it passes or not, so a run listed in ``tb/known_misses.txt`` adds its
coverage too. A run that ends in ``$fatal`` would normally leave no data, so the script
compiles a replacement of the Verilator runtime's ``$stop`` handler into every coverage build,
which writes the data before the run exits.

Result
------

Run ``tb/run_coverage.sh`` on commit 31d6df8, whose RTL is that of 3e377e3, with the eighteen lines of
``tb/ci_cases.txt`` and eleven runs of the unit benches of the trigger path, the Ethernet
bridge and the threshold loop. It covers 2,671 of 2,754 coverable lines
(97.0 %) and took 1,165 s on a shared machine. Files without coverable lines are left out.

============================= ======= ========= =======
File                          Covered Coverable Percent
============================= ======= ========= =======
``rtl/cdc.sv``                32      32        100.0
``rtl/prbs7_checker.sv``      15      15        100.0
``rtl/playout_buffer.sv``     5       5         100.0
``rtl/link_delay_control.sv`` 136     139       97.8
``rtl/link_clock_restart.sv`` 63      70        90.0
``rtl/link_snapshot.sv``      20      21        95.2
``rtl/link_state.sv``         99      105       94.3
``rtl/error_flags.sv``        18      18        100.0
``rtl/pin_error_counts.sv``   34      35        97.1
``rtl/bp_receiver.sv``        11      11        100.0
``rtl/cable_receiver.sv``     18      18        100.0
``rtl/link_receivers.sv``     81      81        100.0
``rtl/channel_delay_clip.sv`` 17      17        100.0
``rtl/patch_slice.sv``        64      65        98.5
``rtl/trigger_path.sv``       18      18        100.0
``rtl/threshold_loop.sv``     368     399       92.2
``rtl/frame_fifo.sv``         43      43        100.0
``rtl/event_builder.sv``      260     260       100.0
``rtl/hyperram_phy.sv``       26      26        100.0
``rtl/hyperram_queue.sv``     354     374       94.7
``rtl/event_source.sv``       70      70        100.0
``rtl/timebase.sv``           34      35        97.1
``rtl/register_file.sv``      137     139       98.6
``rtl/setting_group.sv``      12      12        100.0
``rtl/core_registers.sv``     238     240       99.2
``rtl/clock_reset.sv``        28      28        100.0
``rtl/rgmii_rx.sv``           4       4         100.0
``rtl/eth_rx.sv``             122     128       95.3
``rtl/eth_request_fifo.sv``   21      21        100.0
``rtl/eth_bridge.sv``         143     144       99.3
``rtl/eth_tx.sv``             88      88        100.0
``rtl/eth_mac.sv``            51      51        100.0
``rtl/sector_trigger_top.sv`` 41      42        97.6
Total                         2,671   2,754     97.0
============================= ======= ========= =======

The uncovered lines are mostly error and recovery branches that no case provokes: the HyperRAM
queue's training failure and drop paths, the cable clock restart's repeat after a wrong phase,
and the threshold loop's constant functions, which Verilator counts as lines.
