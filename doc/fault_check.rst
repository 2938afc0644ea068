Planted-fault check
===================

The planted-fault check shows that the checks of ``make test`` catch real faults in the design,
its constraints and its flow settings. Every fault is one changed line, drawn by
``scripts/plant_faults.py`` from a fixed list of operators and kept as a row of
``tests/cases/faults/table.csv``. ``tb/run_faults.sh`` plants each row's fault in its own copy of
the checkout, runs the row's detector in that copy and fails unless the detector fails. The
checkout itself is never changed.

Running the check
-----------------

You run the check with::

    tb/run_faults.sh -j 2

A row whose detector is ``pins`` needs the synthesized netlist of ``make synth`` in
``build/syn``. The other detectors build and run their own testbench or read the flow files,
so ``make test`` runs their rows beside synthesis with ``--without-netlist`` (stage
``faults-units``) and the ``pins`` rows after it with ``--netlist-only`` (stage
``faults-netlist``). Each part holds the whole table to the rules on the rows to be run (at
least three, one of them in the constraints or the flow settings), then runs and judges only
its own rows and keeps its lists in ``build/faults/units`` or ``build/faults/netlist``.
``make faults`` runs both parts.

For each row the script copies the files that ``git ls-files`` lists (as they are on disk) into
``build/faults/<id>/``, replaces the row's line with its replacement and runs the detector inside
the copy, with the log in ``build/faults/<id>.log``. Each detector that a row uses is also run
once on an unplanted copy in ``build/faults/baseline_<detector>/``, and it must pass there. A
detector that fails without a fault cannot show that it caught one, so its rows then count as
failed.

The script prints one line per row as it finishes, then one verdict per row and the closing
line ``N passed, M failed``. It exits non-zero when any row to be run is not caught, when a
row's line cannot be found or its planted copy does not build, when a detector cannot run,
times out or fails on the unplanted copy, when fewer than three rows are to be run, or when
none of them is in the constraints or the flow settings. ``--table FILE`` runs another table
(for example a scratch copy), and ``-j`` sets how many copies run at once. Each unit testbench
compiles with up to four jobs of its own, so ``-j 2`` is the default.

Table
-----

The table is a CSV file with one row per drawn fault.

=========== ===============================================================================
Column      Content
=========== ===============================================================================
id          ``F01``, ``F02`` and so on, in the order drawn
seed        seed of the draw, which repeats the draw on the same file contents
file        file of the fault, relative to the checkout
line        line number at the draw
original    the line as it was drawn, exactly
operator    operator that made the fault
replacement the line that replaces it in the copy, exactly
detector    detector that must catch the fault
state       outcome, see below
=========== ===============================================================================

=============================== ================================================================
State                           Meaning
=============================== ================================================================
``drawn``                       drawn and not run yet, run by the check
``caught``                      caught on its first run, run by the check
``missed``                      not caught on its first run, run by the check and failing
``equivalent: REASON``          shown to behave exactly like the design, not run
``dropped: does not build``     the planted copy does not compile, not run
``dropped: line gone``          the line no longer exists in the file, not run
=============================== ================================================================

A row's line is looked up at its line number first. When that line reads differently but the
original text is on exactly one other line of the file, the row follows it there and the
verdict names the new line. When the text is on no line of the file, the row must be marked
``dropped: line gone``. When it is on several other lines, the check fails until the row is
resolved, because the planted line would be a guess.

Drawing rows
------------

You draw rows with::

    python3 scripts/plant_faults.py draw --detector trigger_path --count 2

The script collects every line of the detector's files on which some operator applies, picks
one of these lines at random, then one of the operators that apply to it, then one of that
operator's replacements. A seed is drawn for each row and recorded in it, and ``--seed`` sets
it instead. Rows are appended with state ``drawn`` and never rewritten, and a draw that repeats
an existing row is drawn again.

The rules for the table are:

* The table is committed with its new rows in state ``drawn`` before any of them is run.
* After the first run, the state of each new row is set to ``caught`` or ``missed`` with
  ``python3 scripts/plant_faults.py set-state F07 caught``. Nothing else in a row changes.
* A missed row stays in the table and keeps the check failing until the checks catch it.
* A row that is shown to be equivalent is marked ``equivalent: REASON`` with the argument in a
  sentence, and another row is drawn for the same detector.
* A row leaves the set of runs only as ``dropped: does not build`` or ``dropped: line gone``.
  It stays in the file.

``python3 scripts/plant_faults.py show`` prints every row with its two lines.

Operators
---------

=============== ================== ====================================================================
Operator        Files              Change
=============== ================== ====================================================================
``compare``     SystemVerilog      ``==`` and ``!=`` swapped, ``<`` to ``>=``, ``>=`` to ``<``, ``>`` to
                                   ``<=``, ``<=`` inside parentheses to ``>``
``constant``    SystemVerilog      a decimal integer or a sized literal changed by one, within its width.
                                   Widths and dimensions in declarations and cast widths are left alone
``logic``       SystemVerilog      binary ``&`` and ``|`` swapped, ``&&`` and ``||`` swapped
``condition``   SystemVerilog      the condition of an ``if`` inverted, ``if (c)`` to ``if (!(c))``
``negate``      SystemVerilog      a declared signal on the right of a non-blocking assignment replaced
                                   by ``~signal``
``site``        LPF                the ball of a ``LOCATE COMP`` changed to another ball of the same bank
                                   that no ``LOCATE`` names, LVDS complement balls included
``io_type``     LPF                ``IO_TYPE`` of an ``IOBUF`` changed to another standard that the pin
                                   check knows
``frequency``   LPF                a ``FREQUENCY`` value changed by one in its unit
``drop_option`` flow settings      one option and its value removed from a flow command
=============== ================== ====================================================================

The SystemVerilog operators skip comments, strings, port and module headers, preprocessor
lines and lines with assertions or display tasks, and act only on what one line holds. A
non-blocking assignment that continues on the next line takes no ``negate``. The flow commands
are those of the flow settings check below, continuation lines included.

Detectors
---------

================ ========================================================== ======================================
Detector         Files                                                      Command in the copy
================ ========================================================== ======================================
``trigger_path`` ``rtl/trigger_path.sv``, ``rtl/patch_slice.sv``,           ``tb/unit/run_trigger_path.sh``
                 ``rtl/channel_delay_clip.sv``, ``rtl/trigger_path_pkg.sv``
``eth_bridge``   ``rtl/eth_*.sv``, ``rtl/rgmii_rx.sv``, ``rtl/rgmii_tx.sv`` ``tb/unit/run_eth_bridge.sh``
``pins``         ``constraints/sector_trigger.lpf``                         ``scripts/check_pins.py`` on the
                                                                            checkout's netlist, then
                                                                            ``scripts/gen_pins.py --check``
``flow``         ``syn/synth.tcl``, ``Makefile``, ``scripts/run_pnr.sh``    ``scripts/plant_faults.py check-flow``
================ ========================================================== ======================================

A unit testbench catches a fault when its script fails after the simulation has started. A
compile failure marks the row as not building instead, and a failure before the build means
the detector could not run.

The ``pins`` detector does not synthesize the copy. The LPF is no input of synthesis, so the
copy's netlist is the checkout's ``build/syn/sector_trigger_top.json``. The detector checks this
by recomputing the synthesis key of ``scripts/run_synth.sh`` over the copy and comparing it
with ``build/syn/key``, and it cannot run when they differ. The fault is caught when either
``check_pins.py`` or ``gen_pins.py --check`` fails, and the verdict names which. Because the
LPF is generated, ``gen_pins.py --check`` fails on any edit of it, so a row caught by the
generator check alone shows a fault that the pin check on its own would pass.

Time limits are 300 s for ``trigger_path`` and ``eth_bridge``, 120 s for ``pins`` and 60 s for
``flow``. A detector that runs into its limit is stopped and its row fails.

Flow settings check
-------------------

``python3 scripts/plant_faults.py check-flow`` holds the synthesis and place-and-route commands
to the flow's settings. Each command must appear exactly once in its file and carry these
settings:

====================== ================ ===========================================================
File                   Command          Settings
====================== ================ ===========================================================
``syn/synth.tcl``      ``read_slang``   ``-v $cells``, ``--empty-blackboxes``, ``-f rtl/sources.f``,
                                        ``--top $top``
``syn/synth.tcl``      ``synth_ecp5``   ``-nowidelut``, ``-top $top``, ``-json build/syn/$top.json``
``Makefile``           ``DEVICE``       ``--85k``, ``--package CABGA756``, ``--speed 8``
``Makefile``           ``nextpnr-ecp5`` ``$(DEVICE)``, ``--json $(NETLIST)``, ``--lpf $(LPF)``,
                                        ``--pre-pack syn/carry_chains.py``, ``--pack-only``
``scripts/run_pnr.sh`` ``nextpnr-ecp5`` ``--85k``, ``--package CABGA756``, ``--speed 8``,
                                        ``--json "$netlist"``, ``--lpf "$lpf"``,
                                        ``--pre-pack syn/carry_chains.py``, ``--placer static``,
                                        ``--router router1``, ``--seed "$seed"``,
                                        ``--report "$out/report.json"``, ``--textcfg "$out/top.config"``,
                                        ``--write "$out/routed.json"``, ``--sdf "$out/routed.sdf"``,
                                        ``--log "$out/nextpnr.log"``
====================== ================ ===========================================================

No command may carry ``--timing-allow-fail``, ``--lpf-allow-unconstrained``, ``--ignore-loops``,
``--ignore-rel-clk``, ``-widelut``, ``-abc2``, ``-noccu2``, ``-nodffe``, ``-nobram`` or
``-nolutram``. When you change a setting on purpose, change the list in
``scripts/plant_faults.py`` with it.

Limits
------

Note these limits when you read a result:

* Only the trigger path, the Ethernet units, the LPF and the flow commands take faults, because
  only they have a detector that runs in seconds. The receivers, the core registers, the clock
  unit and the top level take none.
* The unit testbenches stand in for the top-level cases, so a fault that only the top-level
  cases would catch counts as missed.
* The flow settings check compares settings with its list. It catches the removal of a listed
  setting whatever its effect, and it misses the removal of an option that is not listed
  (``--detailed-timing-report`` of ``scripts/run_pnr.sh`` and ``--log`` of the pack command).
* An equivalent fault is found by reading the design, never by a tool, and its reason is only
  as good as that argument.
