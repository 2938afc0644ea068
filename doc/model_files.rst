Model and testbench files
=========================

The NumPy model writes the stimulus of a case, the testbench drives the pins from it and writes
what the design produced, and the model then checks every tapped bin against its own result.
The check runs the model with the link mask that the design reported for each bin, together with
the masks that the link rules require, and the mask timeline itself is checked against those
rules, so a case stays bit-exact through link loss and realignment.

Time is counted in absolute bins n from the start of a case. The master's sync mark is sent in
every bin with n mod 2048 = 0, and the bin number of bin n is n mod 2048. The digitizers sample
bin n and send it in their link bin n. All files are text, one record per line, fields separated
by one space, numbers in hexadecimal unless marked decimal. The arguments of schedule actions
other than ``write`` and ``read`` are decimal. Lines that start with ``#`` are
comments.

A case is described by ``tests/cases/<case>.json``, and ``python3 -m sectortrig.case <case>``
writes its files into ``build/cases/<case>/``.

Stimulus
--------

=================== =====================================================================================
File                Record
=================== =====================================================================================
``case.txt``        ``key value`` settings of the testbench: ``bins`` (decimal),
                    ``seed`` (decimal), ``bp_latency_k`` and ``cable_latency_c`` (decimal bins from the
                    master's bin to the link bin on the pins), ``bp_skew_ps_k`` and ``cable_skew_ps_c``
                    (decimal), ``drift_ps`` (decimal, peak phase wander of every source)
``backplane.txt``   ``n w0 .. w7 present``: n decimal, ``w_k`` 12 digits (channel j in bits 4 j + 3 .. 4 j),
                    ``present`` 2 digits (bit k set while board k is plugged)
``cable.txt``       ``n w0 .. w3 present``: ``w_c`` 8 digits (lane l in bits 4 l + 3 .. 4 l), ``present``
                    1 digit
``accept.txt``      ``n``: decimal master bin of every accept
``registers.txt``   ``address data``: host writes applied in order after power-on
``schedule.txt``    ``n action [arguments]``: n decimal, actions below
=================== =====================================================================================

======================================== ===========================================================
Action                                   Effect
======================================== ===========================================================
``write address data``                   host write at bin n
``read address data mask``               host read at bin n, checked against data under mask
``stop_master bins``                     master clock held for the given number of bins, then relock
``pull_board k``, ``return_board k``     board k leaves or rejoins the bus
``pull_cable c``, ``return_cable c``     cable c leaves or rejoins
``move_mark link bins``                  the link's frame mark moves by the given signed number of bins
``check_tap link pin offset``            the pin's DELAYF sits ``offset`` taps from its link's clock pin,
                                         and the link is up
``drift_ramp link ps bins retrain eye``  the link's phase moves linearly to ``ps`` over ``bins``
                                         link bins and stays there. With ``retrain`` 1 the link must
                                         go down once, not before the drift reaches ``eye`` ps, and
                                         come back, with 0 it must stay up
``drift_sine link ps bins retrain eye``  the same with one period of a sine of ``ps`` peak
``reset_sys``                            sys domain reset pulse
``reset_hram``                           hram domain reset alone for 200 ns, then a queue register
                                         read in the first sys cycle after it ends
``stop_rx_clock bins``                   PHY receive clock held for the given number of bins, which
                                         resets rx, then a PAUSE frame from the first rx cycle after
                                         the reset ends
``pause quanta``                         PAUSE frame of the given pause time on the receive pins
``busy level``                           ``busy_out`` must show the level in the middle of the bin
``end``                                  last bin of the case
======================================== ===========================================================

Schedule bins are master bins, and they keep counting while the master clock is stopped. An
absent link's words are zero, and its pins read as zero. ``move_mark`` moves only the link's
next frame mark, once. A case with ``drift`` entries also reads the down count of every link
near its end. The case writer refuses a drift that must stay up but exceeds the drift held
without retraining, and a retraining drift that does not ramp beyond the distance to the farther
edge, both as the specification gives them. The case writer also writes ``expected_tap.txt``,
the model's tap under a predicted mask timeline, and ``expected_frames.txt`` (``number frame``,
the frame bytes in hex without preamble), the model's event frames under the same timeline with
timestamps counted from case bin 0, scheduled writes taking effect 4 bins late and a queue that
takes every frame at once. The checker's own tests use both.

The ``accepts`` of a case are ``"showers"`` (each shower's bin plus ``ACCEPT_LATENCY``) or a
list of bins and rules: ``{"at": [bins]}``, ``{"random": {"from", "count", "mean_gap",
"min_gap"}}`` with exponential gaps drawn from the case seed, and ``{"burst": {"at", "count",
"gap"}}``. Accepts from 256 bins before a ``stop_master`` until 160 bins after the first frame
mark that follows its end plus 1,300 bins are left out, because the core bin is not aligned to
the master then and the ring lacks their bins. The bins of ``accepts_before_stop`` are kept, each
between 256 and 8 bins before a stop, so that the core reset of the stop can meet a copy into
the frame FIFO. Such a case names the events that the reset must take (``expect_reset_lost``,
written as ``reset_lost`` into ``case.txt``), and the model must take exactly that many, one of
them in its copy. The bins of ``accepts_after_stop`` are kept as well, each in the first 256 bins
of a frame whose mark follows the end of a stop, so that their events read the bins in which the
links are still down after the relock. ``sys_registers`` adds writes of sys registers
(``SECTOR_ID``, ``MAC_DEST``) to ``registers.txt``.

A case can hold its stops to what it is meant to show. ``expect_relock_lead`` is a pair of bin
counts, written as ``relock_lead_min`` and ``relock_lead_max`` into ``case.txt``, and every core
release in the case must come that many bins before the next sync mark. ``expect_stop`` names
the ``acc_line`` value (``acc_line``, written as ``stop_acc_line``) and the armed LED (``armed``,
written as ``stop_armed``) that the pins must show as the master clock stops. Both are decimal.

A case in link test mode (``link_test`` in its JSON file) carries the PRBS-7 sequence of every
pin in ``backplane.txt`` and ``cable.txt`` instead of codes. Bit t of global pin p, counted from
the first bit of case bin 0, is bit (t + 17 p) mod 127 of the sequence that ``x^7 + x^6 + 1``
gives from the all-ones state. Board k pin i is global pin 26 k + i, and cable c lane l is pin
208 + 9 c + l. A backplane pin carries bits 2 n and 2 n + 1 in bin n, and a cable lane bits 4 n
to 4 n + 3. The case writer inverts the bits of the listed errors in the codes, so the testbench
sends them like any other code and the checker compares them bin for bin. It also writes the
clears and the count reads into the schedule, each read expecting the count of error bins since
the last clear. The writer refuses an error plan whose counts depend on the scan phase: errors of
one pin closer than 640 bins, an error within 64 bins of a clear, or a read less than 640 bins
after an error.

Design output
-------------

The testbench writes ``build/sim/<case>/``.

=================== =====================================================================================
File                Record
=================== =====================================================================================
``tap.txt``         ``b mask codes sum7 sum19 hits trig``: b decimal absolute data bin, ``mask`` 3 digits
                    (``read_mask`` of read bin b), ``codes`` 128 digits (channel c in bits 4 c + 3 .. 4 c), ``sum7`` 168
                    digits (7 bits per patch, patch 0 lowest), ``sum19`` 216 digits (9 bits per patch),
                    ``hits`` 48 digits (patch p in bit p), ``trig`` 1 digit
``pins.txt``        ``b trig``: decimal absolute data bin and the two bits seen at ``trig_out``
``latency.txt``     ``event value``: measured pin-to-pin latencies, arrivals and relock results, with
                    ``core_release_bin b`` (decimal case bin) for every core release in the case
``frames.txt``      ``t frame [note]``: t decimal start of the preamble in ps, the frame from the destination
                    address to the FCS in hex, ``cut`` for a frame cut by a sys reset, ``bad`` for a failed
                    preamble or FCS
``readout.txt``     ``kind values``: ``accept b`` and ``clear_timestamp b`` (case bin of the core cycle),
                    ``released b count`` (the frame FIFO's released count as its writer sees it from core
                    bin b), ``latency b value`` (``ACCEPT_LATENCY`` from core bin b), ``lags codes hits``
                    (core bin minus the bins of the tapped codes and hits), ``core_sync m`` (master bin of the
                    first sync mark after a core reset), ``core_reset m`` (``first_bin`` plus the case bin
                    of the first core cycle that the reset stopped, numbered as the accepts),
                    ``hram_reset t``, ``hram_release t``,
                    ``sys_reset t``, ``sys_release t`` (ps), ``hram_burst kind address words start end
                    [first words]`` (every HyperRAM memory burst as the device model ends it, times in ps,
                    a write with its first 11 words in hex), ``first_bin``, ``start_ps``, ``core_phase_ps``,
                    ``core_offset``, and at the end ``register NAME value`` (``LINK_DOWNS_l`` for link l) and the
                    frame counts
=================== =====================================================================================

Event frame check
-----------------

The checker runs the model's event builder over the case with the design's own accepts, the
``ACCEPT_LATENCY`` changes, timestamp clears, core resets and frame FIFO releases of
``readout.txt``, each at its core bin. The ring holds the model's codes and hits of every
tapped bin and the link mask that the design reported for it. Its ring lags are one more than
the ``lags`` that the testbench measures, which must read D + 8 for the codes and D + 14 for
the hits. Core bin a of the case is data bin a, so an
accept at case bin n names event bin n - ``ACCEPT_LATENCY``. The accepts that the design took
must be exactly those of ``accept.txt``. A case may name the copy margins that it must reach
(``expect_margins``, written as ``margin_sent`` and ``margin_dropped`` into ``case.txt``), and
the model must then send one event at exactly the first margin and drop one at the second.

Every whole event frame is compared with the model's frame of its event number byte for byte,
FCS included, except the queue level and flag bit 2, which the checker copies from the captured
frame and checks on their own. The
timestamp of event bin e is e - E, where E is the case bin of the first sync mark after the
last core reset less 2,048, or after a ``CONTROL.clear_timestamp`` in core bin k from the next
core bin on, ``2048 floor(k / 2048)``. Flag bit 1 is set from every core reset until the core
bin after a clear. The queue level and flag bit 2 of every frame must equal those that the rules
of the specification (Queue) give when they are applied to the ``hram_burst`` records and the hram
resets, and the level must also equal the one that the queue wrote into the HyperRAM. The model
publishes a record 53 core cycles after its copy starts and applies an ``ACCEPT_LATENCY`` change
one core cycle after ``latency b value``, as the specification (Readout) states.

Event frames come in order of event number, each once, except that a frame cut by a sys reset
is sent again. Every frame of the model must arrive, unless it was published before an hram
reset began and the queue had taken it from the frame FIFO before that reset ended (as the
``released`` count shows it, up to 4 bins late). A frame still waiting in the frame FIFO must
survive the reset. Every frame that arrives must be one that the model sends. ``EVENTS`` and
``EVENTS_DROPPED`` must equal the model's accept and drop counts and ``QUEUE_DROPPED`` must be
zero. ``EVENTS_DROPPED`` must also equal the number of the model's events that were not sent,
whatever their cause, and ``QUEUE_LOST`` the number of the model's frames that never arrived.
An event whose bins the tap never showed fails the check.

Link rules after a core reset
-----------------------------

A core reset takes every link down. A cable's bank restarts its clock after the reset, which takes
at least 120 core cycles, and the bank stays in reset until then, so a cable cannot take a frame
mark within 100 bins after the core release. The checker therefore requires every cable to be
masked in each data bin b that the core reads after the release with b + D below the first frame
mark at least 100 bins after it. The model reads those bins as zero, so a cable read there differs
in the codes and in byte 28 of the frames as well. Every ``stop_master`` must be followed by a
``core_release_bin`` record within 2,048 bins after the clock returns, unless the case ends first.

``LINK_DOWNS`` of every link must equal its down events after the last core reset and the last
``CONTROL.clear_errors``: one for each pull, each moved frame mark and each drift that must
retrain. A core reset takes the links down without a count, and it clears the counts as
``CONTROL.clear_errors`` does.
