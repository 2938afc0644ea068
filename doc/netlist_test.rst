Netlist smoke test
==================

The smoke test runs the top-level testbench on the synthesized netlist instead of the RTL, so
that a difference between the simulation and the synthesis reading of the source shows up
before the image is built. The netlist is the one that is placed, with its own ports, its
block RAMs, the readout and the Ethernet register bridge. The testbench reaches the registers
through RGMII request frames and checks every event frame at the RGMII transmit pins against
the model. You run it with::

    tb/run_netlist.sh

It takes no part in ``make test``. The script synthesizes the design with
``syn/netlist_sim.tcl``, builds the testbench around the netlist under Verilator, runs the
``night`` case cut to its first 3,072 bins and calls the model check on the result. Every
output goes to ``build/netlist/``. The netlist is kept while the sources and the synthesis
script do not change, and the testbench binary while the netlist, the cell library, the models
and the testbench do not change.

For the netlist of 108,324 cells the synthesis takes 427 s (1.6 GB), the Verilator build 611 s
on four jobs (4.6 GB at most) and the 3,072-bin run 900 s. The run is long because the netlist
is synthesized without ``SECTOR_SIM_SHORT`` and keeps the full 150 us HyperRAM power-up wait,
so the event frames wait in the frame FIFO and leave about 90 us after the case ends. The C++
is compiled without optimization, because at ``-Os`` the build takes over an hour and saves
only a few minutes of run time.

Netlist
-------

``syn/netlist_sim.tcl`` reads the sources as ``syn/synth.tcl`` does and maps them with the
same ``synth_ecp5 -nowidelut`` flow, flattened. It differs from the netlist that is placed in
one way only. The 30 nets that the testbench reads (clocks, resets, link state, the debug tap
and nine readout nets) carry ``keep``. The registered sums of the tap (1,536 flip-flops) and
the last stages of its bin counter have no other load, so they stay in the netlist for that
reason alone. They make up nearly all of the 1,560 flip-flops by which the netlist exceeds the
placed one:

=================== ============== ======================
Cells               Placed netlist Netlist for simulation
=================== ============== ======================
TRELLIS_FF          58,408         59,968
LUT4                39,846         39,837
CCU2C               7,685          7,671
TRELLIS_DPR16X4     170            170
DP16KD              128            128
=================== ============== ======================

The netlist is written with ``write_verilog -noattr`` and simulated against the Yosys ECP5
cell library (``cells_sim.v`` under ``yosys-config --datdir``) and the project's models in
``sim/ecp5/`` for the I/O and clock primitives, which stay black boxes in synthesis. Every
flip-flop of the library model starts at its reset value, as after configuration, whereas the
RTL starts from its declared initial values. The tristate buffers of the bidirectional pads
stay Yosys gates (``$_TBUF_``) until place and route merges them into the pads, so they are
simulated with the Yosys gate library (``simcells.v``). The script refuses a netlist that
contains any other unmapped Yosys cell.

Block RAM
~~~~~~~~~

The cell library declares DP16KD as an empty black box, so the script removes that declaration
from a copy of the library in ``build/netlist/`` and simulates ``sim/ecp5/DP16KD.v`` instead.
The model covers the three modes that Yosys maps to:

============== ======================= ==================================================
Mode           Ports                   Layout
============== ======================= ==================================================
18 bits        A and B, read and write address on AD13..4, byte enables on AD1..0,
                                       ``WRITEMODE`` NORMAL, WRITETHROUGH or
                                       READBEFOREWRITE
9 bits         A and B, read and write address on AD13..3, no byte enables,
                                       ``WRITEMODE`` as for 18 bits
36 bits        write on A, read on B   address on AD13..5, byte enables on ADA3..0, low
                                       half on DIA and DOA, high half on DIB and DOB
============== ======================= ==================================================

The netlist has 22 RAMs of 18 bits (the frame and transmit FIFOs, the settings shadow and the
link test counts), 81 of 9 bits (the event ring and its link-mask store) and 25 of 36 bits (the
playout buffers, the threshold loop and the Ethernet MAC). Every mode takes ``INITVAL_00`` to ``INITVAL_3F`` as 16 words of 18 bits in 20-bit fields, as
Yosys writes them. A 9-bit word w is the low half of the 18-bit word w / 2 when w is even and
its high half when w is odd, and a 36-bit word w is held as the 18-bit words 2w and 2w + 1.
Output registers, chip-select decoding and other widths stop the simulation at time zero. A
read on one port of the address that the other port writes in the same cycle returns the old
word. ``make test`` checks the model in ``tests/signoff/test_dp16kd_model.py``, which maps an
initialized 18-bit RAM, an initialized 2,048 by 9 RAM and a 36-bit RAM with Yosys and compares
the netlist with the RTL in every cycle of 20,000, reads of the written address included.

Host bus
--------

The netlist has no host bus ports, so ``tb/netlist_top.sv`` stands in its place. It takes the
name ``sector_trigger_top`` with the host bus ports of the testbench, instantiates the netlist
(renamed ``sector_trigger_netlist`` by the script) and turns every host bus access into an
Ethernet request frame on the RGMII receive pins, sent as broadcast. It decodes the replies from
the RGMII transmit pins, checks their FCS and returns the status and data of the access. The
testbench is built with ``SECTOR_SIM_HOST`` so that it drives these ports. Without it the
testbench would send its own request frames on receive pins that ``tb/netlist_top.sv`` does
not connect, and no access would be answered.

=========================== ========================================================================
Access                      Handling
=========================== ========================================================================
write to a core register    acknowledged at once and queued, sent with up to 15 other queued writes
(0x1000 and above)          in one request, 16 sys cycles after the last write or ahead of the next
                            other access
any other access            sent after the queued writes, in the same request where room allows,
                            acknowledged with the status and data of its reply
=========================== ========================================================================

At most two requests are outstanding, which stays within the three that the board queues. A
request without a reply after 1,500 sys cycles (12 us) ends its access with an error, which the
testbench retries while it waits for the register port after power-up. A queued write that ends
in an error or gets no reply is reported as ``[host] FAIL`` and fails the run.

Queuing the writes is needed because the ``night`` case makes 330 register writes before it
starts, and a request frame per access would take about 1.5 us each, longer than the case. An
access costs the testbench about 300 sys cycles instead of a few, so the testbench's checks of
access timing (timeout edge, core-down refusal within 4 cycles) are not meaningful on the
netlist, and neither are the ``+probes`` and ``+sys_reset_force`` runs.

Probes
------

The testbench reads its probes through the macros of ``tb/tb_hier.svh``. The script defines
them on the command line, with ``TB_HIER_SVH`` set so that the file is skipped, and points
every probe at the net of the same name in the flattened netlist (``dut.u_netlist.sum7`` for
``dut.u_trigger_path.sum7``). The nets are the ports of the units in the RTL, so they carry the
same values. Forcing a probe acts only on the named net.

The readout probes (``TB_READOUT``) point at ``tb/netlist_top.sv`` itself, which carries the
readout nets of the netlist under their RTL names. The nets inside the two frame FIFOs keep
their instance prefix in the flattened netlist (``\u_frame_fifo.released_seen``), so
``tb/netlist_top.sv`` gives them the scopes ``u_frame_fifo`` and ``u_transmit_fifo``. The
testbench records the accepts, the accept latency, the released frame count and the resets
from these probes, and waits on them until the readout is idle. ``TB_HRAM_RST``, ``TB_RX_RST``
and ``TB_DELAY_PROBE`` are left undefined, because only cases with link or clock actions use
them, and the script refuses those.

Case and checks
---------------

The stimulus is written by ``python3 -m sectortrig.case`` and then cut. The script keeps the
first N bins of ``backplane.txt`` and ``cable.txt``, the accepts up to 64 bins before the end,
and replaces the ``end`` action, and it refuses a case whose schedule has actions other than
register accesses. ``--bins N`` sets the length (at least 2,560, default 3,072), ``--case``
another case.

The default cut keeps the accepts at case bins 2,531 and 2,733. A cut keeps an accept only if
it lies more than 64 bins before the end, so the shortest cut that holds an event frame is
2,596 bins.

The run passes when the testbench prints its summary with no failed check and exits 0, when
``tap.txt``, ``pins.txt``, ``latency.txt`` and ``readout.txt`` are written and ``frames.txt``
exists, when the Ethernet host prints its summary without a failure, when the model check
passes, and when at least one event frame equals the model. The last condition fails a cut
without an accept, whose frame check would otherwise pass without comparing a frame.

The testbench checks the register accesses, the links coming up, the trigger pin against the
tap, the latency, the continuity of the tap, the preamble, FCS and EtherType of every frame at
the transmit pins, the drain of the readout, the MAC's event frame count and the HyperRAM
model's protocol checks. The model check compares every tapped bin and the trigger pins with
the model, and every event frame byte for byte with the frame that the model builds from the
tapped bins and the recorded accepts, together with the event counters and the queue level.
Note that the trigger pin and the tap come from the same netlist, so a logic fault in the
trigger path passes the testbench's own checks and is found by the model check alone.

Results
-------

The ``night`` case gave these figures on the design with the readout, cut to its default
length and run whole (``--bins 6144``):

======================== ============================== ==============================
Item                     3,072 bins                     6,144 bins
======================== ============================== ==============================
Run                      900 s, 243 us simulated        1,380 s, 397 us simulated
Testbench checks         82,140 passed, 0 failed        115,600 passed, 0 failed
Model check              3,071 tap bins and pins equal  6,143 tap bins and pins equal
Event frames             2 of 2 equal byte for byte     12 of 12 equal byte for byte
Event counters           equal                          equal
Pin-to-pin latency       36 bins                        36 bins
======================== ============================== ==============================

The frame check fails when one byte of a captured frame is changed and when the model is given
a frame byte or an event count that differs (``--bad frame_bytes`` and
``--bad frame_counters`` of ``python3 -m sectortrig.check``). A cut of 2,560 bins holds no
accept, so its model check passes without a frame and the run fails with ``no event frame
compared with the model``.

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

Carry chain clean-up
--------------------

The smoke test runs the netlist as Yosys writes it, so it does not see the changes that
``syn/carry_chains.py`` makes as nextpnr's pre-pack step. Those changes are proved instead, on
the complete design, with::

    make carry-proof

The target packs the netlist of ``make synth`` with the nextpnr command of ``make pack`` and
the environment variable ``CARRY_CHAINS_DUMP`` set to a folder. The script then writes the
netlist that nextpnr holds as Yosys JSON twice, before its first change (``before.json``) and
after its last (``after.json``). Without the variable the script writes nothing, and its changes
are the same either way.

``scripts/prove_carry_chains.py`` cuts both netlists at the same cells. LUT4 and CCU2C cells stay
as logic, and the GND and VCC drivers become constants. Every other cell is cut: flip-flops,
block and distributed RAM, I/O and clock cells and the port buffers. Each output of a cut cell
becomes an input of the proof, shared by both netlists, and each of its inputs becomes a
compared output. A net that is used but has no driver becomes an input of its own. Yosys then
builds a miter of the two netlists with the LUT4 and CCU2C models of its ECP5 cell library
(``cells_sim.v``), flattens it, merges the logic that both sides share and proves with ``sat``
that no input value makes a compared output differ. Because every cut cell then sees the same
inputs in every cycle on both sides, and its parameters (initial values included) are the same,
the two netlists have the same function from configuration on. The argument needs the logic to
be free of combinational loops, also through the cut cells that pass a value on within the
cycle (the read port of a distributed RAM, the I/O and clock buffers), and nextpnr's timing
analysis would report such a loop. The proof also shows that the carry link of each join is a
false path, which the crossing check in ``doc/clocks_resets.rst`` relies on, because no output
of the netlist after the script depends on it.

The script fails, and the target with it, when:

* nextpnr or Yosys is missing or fails, nextpnr runs past 30 minutes or Yosys past 40,
* the clean-up prints no counts, or its dumps lack the join nets that it reports,
* a cell exists on one side only, or a cut cell changed its type or its parameters,
* the logic of either side has a combinational loop,
* a cut port exists on one side only, for example a net left without its driver,
* Yosys ends without the line ``SAT proof finished - no model found: SUCCESS!`` or with a
  nonzero exit code, which covers a time-out of the solver.

On a failed proof the script lists the compared outputs that differ in the counterexample.
Every output goes to ``build/carry_proof/script/``, with the nextpnr output in ``pack.out``, the
dumps, the cut netlists in ``cut.json`` and the Yosys log in ``proof.log``. After the proof of
the script itself, the target plants one fault of the script in a copy
(``join_after_constant_one``, see below) and passes only when that proof fails. The faults are
listed in ``scripts/prove_carry_chains.py``, and ``--mutant NAME --expect-fail`` runs any of
them into ``build/carry_proof/NAME/``.

A simulation of nextpnr's packed netlist was the other way to check the clean-up. It was not
taken, for three reasons. The packed netlist holds cells that neither the Yosys library nor
``sim/ecp5/`` models: 161 IOLOGIC and 116 SIOLOGIC cells, into which nextpnr packs the 527 DDR
and delay primitives, the 170 ``TRELLIS_RAMW`` write ports of the distributed RAM and the edge
clock buffers. Each netlist would need its own Verilator build and run, about 25 minutes from
the smoke test's figures, and a planted fault doubles that. And a simulation checks only the
values that the ``night`` case produces, whereas the proof covers every input value.

What the proof does not cover: nextpnr's packing of the joined chains into logic cells, which
``tests/flow/test_carry_chains.py`` simulates on a packed test design of twelve adders in
``make test``, and the timing of the joined chains, which place and route reports. The same
test runs this proof and its three planted faults on the test design, and checks that a changed
flip-flop, a loop and a Yosys run without a verdict each fail.

Results
~~~~~~~

``make carry-proof`` at commit accadde, on the netlist of ``make synth`` (38,038 LUT4, 7,854
CCU2C, 56,358 flip-flops), gave these figures:

================================== ===========================================
Item                               Result
================================== ===========================================
Chains                             1,859
Carry outputs disconnected         1,790
Chains joined                      774
Logic cells changed by the script  2,564
Cut                                62,785 inputs, 203,244 compared outputs
Miter cells                        853,127, of which 228,211 are left after
                                   merging the shared logic
Verdict                            proved, no input makes an output differ
Time                               pack and dumps 193 s, Yosys 505 s
Memory                             7.6 GB (Yosys)
================================== ===========================================

Every planted fault of the clean-up fails the proof on the complete design. The solver needs
longer to find a counterexample than to prove the script, because it has to satisfy the whole
miter:

=========================== ======================= =============================================
Planted fault               Run                     Result
=========================== ======================= =============================================
``join_after_constant_one`` ``make carry-proof`` at 743 joins, 65 compared outputs differ in the
                            accadde, pack 316 s,    counterexample, the hit registers of seven
                            Yosys 832 s             slices and the loop's time stage among them
``join_without_zeroing``    commit 4016e0d, pack    774 joins, 196 compared outputs differ, in the
                            330 s, Yosys 843 s      event builder, the loop and the patch slices
``drop_loaded_cout``        commit 4016e0d, pack    1,859 carry outputs disconnected, 69 nets left
                            327 s                   without a driver, so 69 cut ports exist after
                                                    the script only and Yosys is not run
=========================== ======================= =============================================

The runs shared the machine, three at a time, so their times are longer than those of a proof
alone. The whole target took 1,941 s.

The packed netlist that nextpnr writes with ``CARRY_CHAINS_DUMP`` set is byte for byte the one
that it writes without it (163 MB, 57,088 logic cells), so the dumps leave the clean-up
unchanged.
