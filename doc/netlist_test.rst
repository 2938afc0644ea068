Netlist smoke test
==================

The smoke test runs the top-level testbench on the synthesized netlist instead of the RTL, so
that a difference between the simulation and the synthesis reading of the source shows up
before the image is built. You run it with::

    tb/run_netlist.sh

It takes no part in ``make test``. The script synthesizes the design with
``syn/netlist_sim.tcl``, builds the testbench around the netlist under Verilator, runs the
``night`` case cut to its first 3,072 bins and calls the model check on the result. Every
output goes to ``build/netlist/``. The netlist is kept while the sources and the synthesis
script do not change, and the testbench binary while the netlist, the cell library and the
testbench do not change.

The build is the slow step. For a netlist of about 140,000 cells the synthesis takes about
8 minutes (2 GB) and the Verilator build about 15 minutes on three jobs (6 GB at most), and
the 3,072-bin run about 5 minutes. The C++ is compiled without optimization, because at
``-Os`` the build takes 60 to 85 minutes and saves only 3 minutes of run time.

Netlist
-------

``syn/netlist_sim.tcl`` reads the sources as ``syn/synth.tcl`` does and maps them with the
same ``synth_ecp5 -nowidelut`` flow, flattened. The netlist differs from the one that is
placed in three ways:

========================= ===================================================================
Difference                Reason
========================= ===================================================================
``SECTOR_SIM_HOST``       The testbench drives the host bus on the top-level ports, so the
                          Ethernet register bridge has no load and most of it is removed.
Kept probe nets           The 21 nets that the testbench reads (clocks, resets, link state
                          and the debug tap) carry ``keep``. The tap's bin counters have no
                          other load and stay in the netlist only for this reason.
``-nobram``               Yosys has no simulation model of DP16KD, so the playout buffers and
                          the settings shadow are mapped to distributed RAM and flip-flops.
========================= ===================================================================

The netlist is written with ``write_verilog -noattr`` and simulated against the Yosys ECP5
cell library (``cells_sim.v`` under ``yosys-config --datdir``) and the project's models in
``sim/ecp5/`` for the I/O and clock primitives, which stay black boxes in synthesis. Every
flip-flop of the library model starts at its reset value, as after configuration, whereas the
RTL starts from its declared initial values. The tristate buffers of the bidirectional pads
stay Yosys gates (``$_TBUF_``) until place and route merges them into the pads, so they are
simulated with the Yosys gate library (``simcells.v``). The script refuses a netlist that
contains any other unmapped Yosys cell.

Probes
------

The testbench reads its probes through the macros of ``tb/tb_hier.svh``. The script defines
them on the command line, with ``TB_HIER_SVH`` set so that the file is skipped, and points
every probe at the net of the same name in the flattened top level (``dut.sum7`` for
``dut.u_trigger_path.sum7``). The nets are the ports of the units in the RTL, so they carry
the same values.

Forcing a probe acts only on the named net. The ``+probes`` and ``+sys_reset_force`` runs,
which force ``core_ack`` and ``sys_rst``, are therefore not meaningful on the netlist.

Case and checks
---------------

The stimulus is written by ``python3 -m sectortrig.case`` and then cut. The script keeps the
first N bins of ``backplane.txt`` and ``cable.txt``, the accepts up to 64 bins before the end,
and replaces the ``end`` action, and it refuses a case whose schedule has actions other than
register accesses. ``--bins N`` sets the length (at least 2,560, default 3,072), ``--case``
another case.

The run passes when the testbench prints its summary with no failed check and exits 0, when
``tap.txt``, ``pins.txt`` and ``latency.txt`` are written, and when the model check passes.
The testbench checks the register accesses, the links coming up, the trigger pin against the
tap, the latency and the continuity of the tap, and the model check compares every tapped bin
and the trigger pins with the model. Note that the trigger pin and the tap come from the same netlist, so a
logic fault in the trigger path passes the testbench's own checks and is found by the model
check alone.

Options
-------

================== ==================================================================
Option             Effect
================== ==================================================================
``--netlist FILE`` simulate FILE instead of synthesizing
``--out DIR``      build and run in DIR under ``build/netlist/``, only with ``--netlist``
``--bins N``       cut the case to N bins (6,144 runs the whole ``night`` case)
``--case NAME``    run another case without link or clock actions
``-j JOBS``        Verilator and C++ build jobs (default 4)
``+plusarg``       passed to the testbench
================== ==================================================================

A netlist with a fault can be run beside the good one, for example::

    tb/run_netlist.sh --netlist build/netlist/bad/sector_trigger_top.v --out build/netlist/bad
