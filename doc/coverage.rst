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
``rtl/threshold_loop.sv`` is not in the list yet, so its unit bench is not run. Once the file is
listed, the script also builds and runs ``tb/unit/tb_threshold_loop.sv`` on every case in
``tests/cases/loop/``.

Every run counts, whether it passes or not, so a run listed in ``tb/known_misses.txt`` adds its
coverage too. A run that ends in ``$fatal`` would normally leave no data, so the script
compiles a replacement of the Verilator runtime's ``$stop`` handler into every coverage build,
which writes the data before the run exits.

Result
------

Run ``tb/run_coverage.sh`` on the RTL of commit 237f60f, with the eight lines of
``tb/ci_cases.txt`` and the unit benches of the trigger path, the Ethernet bridge and the
threshold loop.

============================= ======= ========= =======
File                          Covered Coverable Percent
============================= ======= ========= =======
``rtl/cdc.sv``                21      21        100.0
``rtl/prbs7_checker.sv``      23      27        85.2
``rtl/playout_buffer.sv``     5       5         100.0
``rtl/link_delay_control.sv`` 132     139       95.0
``rtl/link_clock_restart.sv`` 61      68        89.7
``rtl/link_snapshot.sv``      12      12        100.0
``rtl/bp_receiver.sv``        92      105       87.6
``rtl/cable_receiver.sv``     102     110       92.7
``rtl/link_receivers.sv``     45      47        95.7
``rtl/channel_delay_clip.sv`` 17      17        100.0
``rtl/patch_slice.sv``        77      77        100.0
``rtl/trigger_path.sv``       18      18        100.0
``rtl/threshold_loop.sv``     366     396       92.4
``rtl/timebase.sv``           25      28        89.3
``rtl/register_file.sv``      100     105       95.2
``rtl/core_registers.sv``     298     317       94.0
``rtl/clock_reset.sv``        24      24        100.0
``rtl/rgmii_rx.sv``           4       4         100.0
``rtl/eth_rx.sv``             122     128       95.3
``rtl/eth_request_fifo.sv``   21      21        100.0
``rtl/eth_bridge.sv``         143     144       99.3
``rtl/eth_tx.sv``             88      88        100.0
``rtl/eth_mac.sv``            51      51        100.0
``rtl/sector_trigger_top.sv`` 29      32        90.6
**Total**                     1876    1984      94.56
============================= ======= ========= =======

``rtl/gen/geometry_pkg.sv``, ``rtl/trigger_path_pkg.sv``, ``rtl/eth_pkg.sv``,
``rtl/rgmii_tx.sv`` and ``rtl/eth_register_bridge.sv`` have no coverable line. The CRC step
function of ``eth_pkg`` runs in every frame but gets no point, because Verilator 5.046 does
not instrument the functions of a package.

Uncovered lines
---------------

The reasons below were worked out on the RTL of commit 43709e4, so their line numbers are those
of that commit. In ``rtl/threshold_loop.sv`` of 237f60f the uncovered lines 53 to 72 and 138 to
155 are functions that run only at elaboration, to derive constant tables, and lines 173 and 174
set the loop gate from a value outside 10 to 28, which no case writes.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Lines
     - Reason
   * - ``prbs7_checker.sv`` 53-55, 94, ``bp_receiver.sv`` 252-253, 264, ``cable_receiver.sv`` 267, 279
     - No case enables the link test, so no PRBS-7 error is counted and no check seeds.
   * - ``core_registers.sv`` 197-198, 283, 300, 302, 307, 324, 326, 351, ``link_delay_control.sv`` 75, 226, 232, 257
     - No case writes or reads a backplane pin or cable lane delay offset, so the links never track an offset and no tap moves after training.
   * - ``bp_receiver.sv`` 136-139, 152-156, ``cable_receiver.sv`` 171-175
     - No backplane clock pattern changes during alignment, and no link loses its clock or frame while it waits for the frame mark after training.
   * - ``link_clock_restart.sv`` 67, 134-138
     - Every cable clock restart finds the right CLKDIVF phase at the first launch.
   * - ``timebase.sv`` 81, 92-93, ``link_receivers.sv`` 235, 238
     - No case sets ``clear_timestamp`` or ``clear_errors``, and no sync mark is out of place at the core.
   * - ``core_registers.sv`` 395, 426
     - No case reads ``TIMESTAMP_LO`` or makes an unaligned core access.
   * - ``register_file.sv`` 183-187, 234, 238-246
     - No case writes ``SECTOR`` or the MAC addresses, or reads them, ``VERSION``, the receive counters or the PAUSE state.
   * - ``eth_rx.sv`` 138, 140, 145-146
     - No frame starts with a bad byte or directly with its start delimiter, and none ends or carries an error inside the preamble.
   * - ``sector_trigger_top.sv`` 409, 422-423
     - The MDIO pin is never driven, and the HyperRAM pins idle because the queue is not built.
   * - ``link_delay_control.sv`` 245, ``link_clock_restart.sv`` 144, ``bp_receiver.sv`` 174, ``cable_receiver.sv`` 192, ``eth_rx.sv`` 207-208, ``eth_bridge.sv`` 210, ``register_file.sv`` 247
     - ``default`` arms that cannot be reached from reset.
   * - ``link_delay_control.sv`` 43-47
     - ``place_base`` runs on every training, but Verilator 5.046 never counts an ``if`` arm that ends in ``return``.

The unreachable ``default`` arms and the five ``place_base`` lines stay counted as uncovered.

Limits of the measure
---------------------

Line coverage does not show that a line's result was checked, only that it ran. A point in a
generate loop is merged over its copies, so one board's receiver can cover a branch that the
other seven never take. Verilator adds the lines of an enclosing generate ``for`` to the first
branch inside it (``core_registers.sv`` 283 and 300), which makes such a line as covered as that
branch. Toggle coverage is not measured, because it made a top-level run more than twice as
slow in a trial build.
