Latency
=======

Every link writes the word of its bin n into its playout buffer at address n mod 512, and the
core reads all buffers back when the core bin counter reaches n + D. From that read on, the
trigger path is a fixed pipeline on the core clock. The trigger bits of data bin n therefore
leave the ``trig_out`` pins in the core cycle whose core bin is n + D + 17, whatever the link
phases, the training results or the reset order. The accept decoder loads core bin 0 three core
cycles after the master's bin 0 when the accept pair is sampled within its own bin, so the
master sees the bits of its bin n in its bin n + D + 20. With D = 16 this is bin n + 36.

The specification limits the time from the last code of a bin at the board's pins to the
trigger bits of that bin at the ``trig_out`` pins to 640 ns, which is 80 bins. This page derives
that time from the register stages of the RTL.

Pin-to-pin budget
-----------------

The arrival of a link is the core bin of the core cycle in which its word is written into the
playout buffer. The capture stage below counts from the end of the last code at the pins to the
end of that cycle. The table holds for the latest link when D follows its rule and every channel
delay is 15, and it ends at the start of the second trigger bit, which is where the testbench
takes the decision as complete.

====================================================== ===== ================================================
Stage                                                  Bins  Registers
====================================================== ===== ================================================
Capture and alignment before the playout write         5     see below
Playout margin, D minus the latest arrival             4     D rule, until the bin copy at the buffer takes
                                                             the read address
Playout read                                           4     EBR output and its second register, use
                                                             decision, masked output (``raw_codes``)
Channel delay                                          15    largest ``CHANNEL`` delay
Trigger path (``TRIGGER_PATH_DEPTH``)                  11    see below
ODDRX1F, to the start of the second trigger bit        1.5   bit 0 leaves one bin after ``trigger_bits``,
                                                             bit 1 half a bin later
Total                                                  40.5  324 ns
====================================================== ===== ================================================

The total leaves 39.5 bins (316 ns) of the 80-bin limit. The architecture allots 5 bins to the
capture and 4 to the playout margin, which leaves 80 - 5 - 4 = 71 bins from the playout read to
the pins. The RTL uses 4 + 15 + 11 + 1.5 = 31.5 of them, against a target of 48 bins that keeps
room for stages added at timing closure. Every added stage costs one bin, so 16.5 bins can be
added before the target is reached and 39.5 before the limit.

Capture
~~~~~~~

A backplane pin passes its DELAYF and is sampled by an IDDRX1F on the core clock. Both half-bits
leave the IDDRX1F together on the next rising edge. Two registers pair the half-bits of one bin
in the order set by the forwarded clock, one register holds the word, its bin tag and its valid
bit for the write, and the EBR writes it on the following edge. The last half-bit is sampled
within about a quarter of a bin of its end at the pin, and the write follows 4 bins after a
rising-edge sample or 4.5 bins after a falling-edge sample, so the capture takes about 3.75 to
4.75 bins.

A cable lane passes its DELAYF into an IDDRX2F, which collects four bits over two edge clock
cycles and hands them to the cable clock. One register aligns the word to the bin boundary, one
holds it for the write, and the EBR writes it on the cable clock. The cable clock rises half a
core cycle after the core clock, so the write falls in the middle of the core cycle whose bin is
recorded as the arrival. Counted to the end of that cycle, the capture takes about 4.25 to 5
bins, depending on where the bin boundary falls within the IDDRX2F word.

The table uses the 5 bins that the architecture allots to the capture. The testbench measures
the actual figure.

D rule
~~~~~~

A link is late, and is masked rather than shifted, when its arrival is greater than D - 2. Its
word is then written less than two bins before the read register takes its address. You set D
once per installation to the worst arrival seen over repeated relocks and retrains, plus the two
bins of the late rule, plus a guard of two bins for a one-bin move that the repeats did not show.
D minus the latest arrival is therefore 4 bins, and the latency from the pins does not depend on
the arrival itself, because an earlier word waits correspondingly longer in the buffer.

With D = 16 (the power-on value) the rule holds for a worst arrival of 12 bins, and the total is
the 40.5 bins of the table. Each bin by which the latest arrival falls short of D - 4 adds one bin
to the pin-to-pin time. The time stays within the limit while D minus the latest arrival is at
most 43, so D may exceed its rule value by up to 39 bins.

Trigger path
~~~~~~~~~~~~

``TRIGGER_PATH_DEPTH`` in ``rtl/trigger_path_pkg.sv`` counts the registers from ``raw_codes`` to
``trigger_bits``. The data bin of every stage travels with it (``codes_bin``, ``hits_bin``,
``trigger_bin``).

===== ==============================================================================
Stage Register
===== ==============================================================================
1     channel delay RAM write, with ``CHANNEL.mask`` applied
2     channel delay RAM read
3     clip, ``codes`` (``CODES_DEPTH``)
4     local copy of the codes in every slice (``SLICE_INPUT_STAGES``)
5     row pairs
6     row segments of three and four cells
7     row segments of five cells, upper and lower 19-sum segments, 7-sum
8     19-sum of three segments, 7-sum delayed
9     threshold compare, ``hits``, ``sum7`` and ``sum19`` (``HITS_DEPTH``)
10    OR of the enabled hits of each slice
11    OR over the slices, gated by ``armed``, ``trigger_bits``
===== ==============================================================================

The channel delay adds ``delay[c]`` bins on top of these stages. A delay of 0 reads the slot
written in the previous cycle, and a delay of 15 reads a slot in the cycle that rewrites it,
which still returns the old word.

When settings take effect
-------------------------

A setting takes effect at a fixed data bin relative to the bins that the trigger path holds in
the core cycle in which the new value is first at its input.

====================== ===================================================================
Setting                First data bin that uses the new value
====================== ===================================================================
``CHANNEL`` delay      ``raw_bin + 1``
``CHANNEL`` clip       ``raw_bin``
``CHANNEL.mask``       the code of raw bin ``raw_bin``, so data bin ``raw_bin + delay[c]``
``THRESHOLD``          ``hits_bin + 4``, which is ``raw_bin - 7``
patch enable           ``trigger_bin + 3``, which is ``hits_bin + 1``
``armed``              ``trigger_bin + 1``
====================== ===================================================================

A threshold is sampled four cycles before the hits that use it. For a new threshold to take
effect in data bin G + 257, the threshold loop must therefore present it in the cycle in which
``hits_bin`` is G + 253.

The delay RAM is addressed by a counter of core cycles, not by ``raw_bin``. After ``raw_bin``
jumps, which happens when D is written and when the first sync mark aligns the core bin counter,
a delayed channel still returns codes from before the jump for up to its delay in bins. After a
core reset the trigger path clips every code to zero for its first ``FLUSH_CYCLES`` (32) core
cycles and holds its hits low for ``SETTLE_CYCLES`` (64), so that every delay slot and stage
holds data written after the reset.

Measurement
-----------

The testbench measures the latency on every case. ``latency_constant`` checks that every bin
leaves the pins the same number of bins after its master bin, which case ``relock`` tests across
three stops of the master clock. ``latency_limit`` measures the time from the end of the last
code of the latest unmasked link at its pins to the start of the second trigger bit at
``trig_out``, and ``latency_limit_delay15`` adds the bins by which the largest channel delay of
the case falls short of 15. The figures go to ``latency.txt`` (``pin_to_pin_bins``,
``pin_to_pin_ps_max_at_delay15`` and the arrival spread of every link). The README gives the
measured figure together with the run that measured it.
