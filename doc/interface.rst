Honeyeater-ZFE interface
========================

Honeyeater-ZFE takes a radar cube on one stream and cues on another, and
returns detections on a third. This page gives everything that is seen at the
ports: the signals, the packet formats, the arithmetic that produces each
detection, and the outcome wherever two requests meet on one resource. You can
verify the block from this page and the reference model alone.

Every port is synchronous to the rising edge of ``clk`` except ``rst_n``. A
stream transfer takes place at a rising edge of ``clk`` at which both
``tvalid`` and ``tready`` are 1. Every stream port is registered next to its
pin, so no output depends combinationally on an input.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.2 GHz (833 ps).
   * - ``rst_n``
     - in
     - 1
     - Reset, low active, asynchronous.
   * - ``cube_tdata``
     - in
     - 64
     - Four samples of gates ``4m`` to ``4m+3`` of one chirp and channel.
   * - ``cube_tdest``
     - in
     - 4
     - Virtual channel, 0 to 11.
   * - ``cube_tuser``
     - in
     - 11
     - Chirp ``n`` in bits 5:0, gate group ``m`` in bits 9:6, frame start in bit 10.
   * - ``cube_tlast``
     - in
     - 1
     - Last beat of a frame.
   * - ``cube_tvalid``, ``cube_tready``
     - in, out
     - 1
     - Cube stream handshake.
   * - ``cue_tdata``
     - in
     - 64
     - Cue and configuration packet beats.
   * - ``cue_tlast``
     - in
     - 1
     - Last beat of a packet.
   * - ``cue_tvalid``, ``cue_tready``
     - in, out
     - 1
     - Cue stream handshake.
   * - ``det_tdata``
     - out
     - 64
     - One detection.
   * - ``det_tlast``
     - out
     - 1
     - Equal to ``det_tvalid``, since a detection packet is one beat.
   * - ``det_tvalid``, ``det_tready``
     - out, in
     - 1
     - Detection stream handshake.
   * - ``test_mode``
     - in
     - 1
     - Static. 0 in functional mode, 1 in shift and capture.
   * - ``scan_en``
     - in
     - 1
     - 1 shifts and 0 captures. Sampled once a test frame.
   * - ``scan_frame``
     - out
     - 1
     - 1 in counter state 0 of the test clock controller.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_PORTS``
     - One bit a scan chain.

``SCAN_PORTS``, ``LANES`` and the other sizes are set in the package
``zfe_pkg``, which the RTL and the testbench share.

Cube stream
-----------

A frame is the cube of 12 virtual channels by 64 chirps by 64 range gates,
sent as 12,288 beats in any order. Each beat carries four complex samples of
one channel and chirp. Sample ``s`` (0 to 3) of a beat belongs to gate
``4m + s`` and occupies ``cube_tdata[16s+15:16s]``, with I in the low byte and
Q in the high byte, both signed two's complement.

The first beat of a frame has ``cube_tuser[10]`` at 1 and the last has
``cube_tlast`` at 1. A beat with both marks is a frame of one beat. The
engine keeps exactly one frame. A beat with
``cube_tdest`` above 11 is accepted and discarded whole, so its marks are
ignored too. A frame counts as complete when its last beat has been written,
because the engine does not count beats.

Frame fence
~~~~~~~~~~~

A cue reads one whole frame in every channel. The engine orders frames and
cues by their handshakes:

* The first beat of a frame takes its place among the cues at its handshake.
  A cue accepted in the same cycle, or earlier, reads the previous frame.
* The first beat then waits inside the engine until every earlier cue has
  finished reading. ``cube_tready`` stays 0 meanwhile.
* A cue accepted after the first beat waits in the queue until the frame's
  last beat has been written.
* While no frame is open, and so after a reset, beats are accepted and
  discarded until a beat with the frame start mark. After a reset, cues wait
  until a complete frame has been written, and no frame start waits for them,
  even one taken in the same cycle.
* A beat with the frame start mark while a frame is open begins a new frame.
  The open frame is abandoned, its beats stay written, and cues wait for the
  new frame's last beat.

With no cue waiting, the cube stream is accepted at one beat a cycle. Because
``cube_tready`` is registered, it falls for at least one cycle after a first
beat is taken while a cue is queued, reading or arriving, even when the beat
then need not wait.

Cue stream
----------

Every beat of the cue stream carries a mark in bit 63. A beat with bit 63 at 1
is a header, which opens a packet, and bits 62:60 give its type. A beat with
bit 63 at 0 is payload.

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Beats
   * - 1
     - Cue
     - 1 (the header)
   * - 2
     - Configuration
     - 2 (the header and one payload beat)
   * - other
     - Unknown
     - dropped

.. list-table:: Cue header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``4'b1001``
   * - 59:54
     - Window start gate, 0 to 63. A start above 60 is taken as 60.
   * - 53:38
     - Doppler zoom start, a phase step in units of 2π/65,536 a chirp.
   * - 37:32
     - Hit gate.
   * - 31:16
     - Hit Doppler, in the units of the Doppler zoom start.
   * - 15:0
     - Hit angle, a phase step in units of 2π/65,536 a channel.

.. list-table:: Configuration header and payload
   :header-rows: 1

   * - Beat
     - Bits
     - Register
     - Reset value
   * - header
     - 63:60
     - ``4'b1010``
     -
   * - header
     - 47:32
     - ``doppler_step``
     - ``16'h0040``
   * - header
     - 31:16
     - ``angle_step``
     - ``16'h0800``
   * - header
     - 15:0
     - ``angle_start``
     - ``16'h0000``
   * - payload
     - 59:44
     - ``angle_tolerance``
     - ``16'h0800``
   * - payload
     - 43:28
     - ``doppler_tolerance``
     - ``16'h0080``
   * - payload
     - 27:24
     - ``gate_tolerance``
     - ``4'd1``
   * - payload
     - 19:0
     - ``threshold``
     - ``20'd0``

Bits not listed are ignored.

Packet rules
~~~~~~~~~~~~

* A header always opens a new packet. A packet that was still open is
  truncated and dropped.
* A payload beat extends the open packet. With no packet open, it is dropped.
* At the beat with ``cue_tlast`` at 1, the packet is taken if its length
  equals its type's length, and dropped otherwise (truncated or over-long).
  The packet is then closed.
* A packet of unknown type is dropped with its payload.
* After a reset no packet is open, so payload beats are dropped until the next
  header.

A dropped packet changes no register and issues no cue. It does not count as
a cue for the detection number or for duplicate suppression.

Cue queue and configuration barrier
-----------------------------------

Taken cues and configuration packets enter one queue of eight entries, in the
order of their last beats. ``cue_tready`` is 0 while the queue cannot take a
packet. No beat is lost when the queue is full.

The head of the queue leaves it as follows.

* A cue is issued to all six partitions at once when the frame fence allows
  it, the partitions can take it, and the detection FIFO has room for every
  cue in flight (issued and not yet through duplicate suppression) and this
  one. Once issued, a cue never stalls.
* A configuration packet waits until every earlier cue has passed duplicate
  suppression, then writes its registers, which take effect from the next
  cue. A cue therefore always runs with the configuration that preceded it.

Cues are numbered from 0 after each reset in the order in which they are
taken, modulo 128.

Processing of a cue
-------------------

The arithmetic below is exact, and the reference model implements it bit for
bit. Let ``g0`` be the window start gate after the limit of 60, ``z0`` the
Doppler zoom start, ``dz`` the register ``doppler_step``, and ``x[c][n][g]``
the complex sample of channel ``c``, chirp ``n`` and gate ``g`` from the frame
that the cue reads. All phase arithmetic is modulo 65,536.

Twiddle table
~~~~~~~~~~~~~

For a 16-bit phase ``p``, let ``i = p[15:8]``. The twiddle is
``C(i) - j S(i)`` with ``C(i) = Q(64 - i)`` for ``i`` in 0 to 64 and
``S(i) = Q(i)`` for ``i`` in 0 to 64, where
``Q(k) = round(255 sin(2πk/256))`` with halves rounded away from zero. The
other quadrants follow by symmetry: ``S(128 - i) = S(i)``,
``C(128 - i) = -C(i)``, ``S(i + 128) = -S(i)`` and ``C(i + 128) = -C(i)``.
Both are 9-bit signed values from -255 to 255.

Doppler zoom
~~~~~~~~~~~~

For bin ``k`` (0 to 15) the phase step is ``d(k) = z0 + k dz`` and for each
channel ``c``, gate ``g = g0 + w`` (``w`` from 0 to 3) and chirp ``n``:

* ``p = n d(k)`` and the twiddle is ``C - j S`` of ``p``.
* ``re += xI C + xQ S`` and ``im += xQ C - xI S``, in 24-bit accumulators
  that start at 0.
* After chirp 63, ``X = (re + 128) >>> 8`` and ``(im + 128) >>> 8`` (16 bits,
  arithmetic shift). The accumulators cannot overflow and the result needs no
  saturation.

Sum and peak
~~~~~~~~~~~~

The magnitude of a complex value is
``M = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3)``.
A cell ``(k, w)`` has the sum ``P(k, w)`` of ``M`` over the twelve channels.
Cells are produced in order of bin, then gate. The peak is the first cell in
that order with the largest sum.

Angle zoom
~~~~~~~~~~

Let ``X[c]`` be the twelve Doppler zoom results of the peak cell. For angle
bin ``a`` (0 to 15), with ``e(a) = angle_start + a angle_step`` and phase
``p = c e(a)`` for channel ``c``:

* ``yr = sum of XI C + XQ S`` and ``yi = sum of XQ C - XI S`` over the twelve
  channels, exact in 32 bits.
* ``A(a) = max(|yr|, |yi|) + (min >> 2) + (min >> 3)``.

The angle is the first ``a`` with the largest ``A(a)``.

Report and duplicate suppression
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing is reported when the peak sum is below ``threshold``. Otherwise the
detection has the gate ``g0 + w``, Doppler ``d(k)`` and angle ``e(a)``.

A detection is dropped as a duplicate when, for any hit among its own cue's
hit and the hits of the seven cues taken before it, all of these hold:

* ``|gate - hit gate| <= gate_tolerance``;
* ``|Doppler - hit Doppler| <= doppler_tolerance``, with the difference taken
  modulo 65,536 as a signed 16-bit value;
* ``|angle - hit angle| <= angle_tolerance``, in the same way.

The tolerances are unsigned, so a difference of -32,768 has the distance
32,768.

The set follows cue order, so a hit that arrives after the cue is not
compared, even when it is already in the queue. After a reset the set holds
only the cues taken since.

Detection packet
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:57
     - Cue number, modulo 128.
   * - 56:38
     - Peak sum.
   * - 37:32
     - Gate.
   * - 31:16
     - Angle.
   * - 15:0
     - Doppler.

Detections leave in cue order through a FIFO of four entries. ``det_tvalid``
stays 1 until ``det_tready`` takes the beat. While ``det_tready`` is 0, the
FIFO fills and cue issue stops, and then the queue fills and ``cue_tready``
falls. No detection is lost.

Throughput
----------

A cue takes ``8192/LANES`` cycles in steady state, with no gap between
back-to-back cues. From the handshake of a cue into an empty queue to its first
SRAM read takes at most ten cycles.

Reset
-----

``rst_n`` is asynchronous and must stay low for at least 16 cycles of a running
``clk``. The reset reaches the units through the two-flop synchronizer and
two registered stages, and every unit clears all of its control state at one
edge, so every register reaches its reset state within six cycles. The 16
cycles leave margin over that. The SRAMs keep their contents.

* The ports close at the first or second rising edge of ``clk`` after
  ``rst_n`` falls, and ``cube_tready``, ``cue_tready`` and ``det_tvalid`` stay
  0 from then until the logic behind them has left reset. A transfer that
  completes before the ports close is lost with the rest of the engine's
  state. A cube beat taken at the last edge before ``rst_n`` falls or later,
  or a first beat still waiting, may or may not be written to the SRAMs.
  Earlier beats are written. The ports are driven by registers on ``clk``,
  so they never change between clock edges.
* After ``rst_n`` rises, ``cube_tready`` and ``cue_tready`` rise after the
  fifth rising edge of ``clk``, so the first transfer can complete at the
  sixth, and it is taken. When ``rst_n`` rises within the synchronizer's setup
  window, they rise one edge later.
* A reset empties the queue, the FIFO, the duplicate history and every cue in
  flight, restores the configuration registers, restarts the cue numbers at 0,
  and marks the cube as holding no frame.

Test
----

The test clock controller divides ``clk`` by six with a counter that runs from
state 0 to 5 and is reset to state 0. ``scan_frame`` is 1 during state 0, one
cycle in six, and lets the tester find the counter's phase.

With ``test_mode`` at 1, the scan clocks of the three phase groups pulse once
in six cycles, and the three streams are closed (``cube_tready``,
``cue_tready`` and ``det_tvalid`` at 0). The streams close at the first rising
edge of ``clk`` after ``test_mode`` rises. A pulse in state ``s`` is the gated
rising edge that starts state ``s``. In shift, group A pulses in state 0, B in
state 1 and C in state 2. In capture, all three pulse in state 0. ``scan_en``
is registered at the edge that ends state 3 and applied at the edge that ends
state 4, so that every chain switches between shift and capture at the same
frame boundary, between the C pulse and the next A pulse. ``scan_frame`` is
also 1 during reset, because the counter is then held in state 0. The tester drives ``scan_in``
and ``scan_en`` and samples ``scan_out`` against its phase group's scan clock,
located by ``scan_frame``.

To leave test mode, set ``test_mode`` to 0 with ``rst_n`` low, and keep
``rst_n`` low for at least 16 cycles after that. Test mode leaves the SRAM
contents undefined.

.. list-table:: Scan chains by phase group
   :header-rows: 1

   * - Phase group
     - Partitions
     - Top chains
   * - A
     - 0 and 3
     - the first third
   * - B
     - 1 and 4
     - the second third
   * - C
     - 2 and 5
     - the last third

Until scan is inserted, ``scan_out`` is 0.
