Niihau-TRK specification
========================

``trk`` is the tracking filter of a triple-band (L1/E1, L2, L5/E5a) GNSS
receiver that serves 36 satellites. Every 1 ms the correlator bank dumps
early, prompt and late I/Q for every channel and band. The block turns each
dump into six scalar measurements per channel, runs one six-state Kalman
filter per channel on FP32 fused multiply-add lanes, and sends tagged carrier
and code NCO words back to the correlator bank within 100 us of the dump. A
processor on the fabric clock configures the block, hands satellites over and
reads one report per channel and epoch.

The block is one flat level on IHP SG13G2 with six SRAM macros, planned at
about 33,000 placed cells. The placed block is still well above that figure
(section "Floorplan"). What is seen at its ports and registers is specified in
*Niihau-TRK interface*, which the testbench is written from. This document
holds the arithmetic that the RTL and the reference model share bit for bit,
the units, the schedule, the memories, the timing budgets and the physical
design. Figures marked as estimates are derived here and are replaced by
measured ones as the flow produces them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 6.982 ns (143.22 MHz, 14 x 10.23 MHz)
     - every unit except the fabric halves of the packet FIFOs
   * - ``fab_clk``
     - 10.0 ns (100 MHz), asynchronous to ``core_clk``
     - packet ports and the fabric halves of the two packet FIFOs

* The correlator bank shares ``core_clk`` with us at a balanced insertion
  delay, so the dump and command ports are synchronous to it.
* There are two modes, ``func`` and ``shift``. In ``shift`` both clock ports
  carry the 25 MHz (40 ns) test clock, ``scan_en`` and ``scan_mode`` are 1,
  and ``scan_mode`` bypasses the two reset synchronizers so that the tester
  holds both resets inactive. SDC clock names equal the port names in both
  modes.
* Timing is closed at the slow corner (1.08 V, 125 C) and the fast corner
  (1.32 V, -40 C), with a setup uncertainty of 0.21 ns on ``core_clk`` and
  0.30 ns on ``fab_clk`` and a hold uncertainty of 50 ps.

Epoch
-----

An epoch is the processing of one dump. For dump N it runs as follows.

* The correlator bank writes its words into the free bank of the dump RAMs,
  one word per cycle, and closes the dump with the end-of-dump marker
  carrying N.
* The sequencer takes the bank. Ingest works one channel ahead of the filter,
  channel 0 to 35, and hands over each channel's six measurements.
* The sequencer runs one fixed table per channel: prediction, six scalar
  updates, the command values and the state writes. Every channel takes its
  slot. The RAM accesses and NCO strobes of an untracked channel are
  suppressed. The epoch is longest, 12,425 cycles at ``LANES`` = 2 from the
  end-of-dump marker to the command-set marker with no epoch in progress when
  the marker is taken, when channels 0 and 35 are tracked. An untracked channel 0 shortens it by about
  111 cycles and an untracked channel 35 by about 23.
* The NCO unit rounds each command value, adds it to the NCO word in force and
  writes the new word to the state RAM. The command sender reads the words
  back, sends them and closes set N with its marker.
* After each channel's state is written, the packet engine reads it and
  queues the channel's report on the outbound FIFO.
* After the last channel's NCO words are written and its report is queued,
  the boundary step commits pending configuration writes, handovers, releases
  and the tracked bits. A released channel's words stay those of the epoch
  until its report and command words have been read.

The time from the acceptance of the end-of-dump marker to the acceptance of
the command-set marker must stay within the 100 us (14,322 cycles) in which
the correlator bank accepts commands. The workload run of the testbench
(``test=workload``) measures it as ``FIGURE epoch_cycles`` with epochs back to
back and prints 12,425 cycles (86.8 us) at ``LANES`` = 2.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - instance
   * - dump buffer
     - ``trk_dump_buffer``
     - ``u_dump_buffer``
   * - ingest
     - ``trk_ingest``
     - ``u_ingest``
   * - sequencer with schedule ROM, register file, reciprocal seed and lanes
     - ``trk_sequencer``, ``trk_schedule_rom``, ``trk_datapath``,
       ``trk_regfile``, ``trk_recip_seed``, ``trk_lane``
     - ``u_sequencer``
   * - NCO unit and command sender
     - ``trk_nco``
     - ``u_nco``
   * - packet engine
     - ``trk_packet``, ``trk_packet_parser``, ``trk_packet_commit``,
       ``trk_packet_builder``, ``trk_packet_status``, ``trk_fifo_read``,
       ``trk_fifo_write``, ``trk_fifo_clear``
     - ``u_packet``
   * - fabric interface
     - ``trk_fabric_if``, ``trk_fifo_write``, ``trk_fifo_read``,
       ``trk_fifo_clear``
     - ``u_fabric_if``
   * - state RAM port
     - ``trk_state_port``
     - ``u_state_port``
   * - reset synchronizers
     - ``trk_reset_sync``
     - ``u_core_reset``, ``u_fab_reset``
   * - RAMs
     - ``trk_sram_2p``, ``trk_sram_1p``
     - ``u_dump_ram_lo``, ``u_dump_ram_hi``, ``u_cov_ram_0`` to
       ``u_cov_ram_2``, ``u_state_ram``

Kit cells and macros appear only in the wrappers ``trk_sram_2p``,
``trk_sram_1p`` and ``trk_clock_gate``. Every register group with an enable
is clocked through ``trk_clock_gate`` (``sg13g2_slgcp_1``, test enable from
``scan_en``). The only sizing parameter is ``LANES`` (2 or 3), on ``trk`` and
on the sequencer and datapath, and it is 2 in the RTL and the flow
configuration. The first placed runs had three lanes and placed 62,097 to
67,372 cells (runs 002 to 004). A lane is about 7,000 cells (estimate), so
two lanes come nearest the planned 33,000, and the schedule at two lanes
still fits the window (section "Schedule").

Dump buffer
~~~~~~~~~~~

* Takes one dump word per cycle while ``dump_ready`` is 1 and writes its low
  and high halves through port B of ``u_dump_ram_lo`` and ``u_dump_ram_hi``.
  The write address and data come straight from registers.
* Keeps a presence bit per signal and bank (2 x 108) and, at the end-of-dump
  marker, records the epoch number, flips the bank and offers the complete
  bank to the sequencer.
* Records, for each bank, the echo that the dump must carry, by the rule of
  "Echo check" in *Niihau-TRK interface*. The number of the last set whose
  marker was taken comes from the command sender.
* Counts bad tags and duplicates as "Dump outcomes" in *Niihau-TRK interface*
  states.

Ingest unit
~~~~~~~~~~~

* Reads both halves of each signal's word through port A of the dump RAMs
  and computes the code discriminator, the carrier phase and the prompt power
  exactly as section "Ingest" below fixes them. The divider and the CORDIC
  are iterative.
* Decides presence per signal (tracked, stored, echo, power threshold ``PTH``)
  and counts echo mismatches and absent signals.
* Hands the six measurements of one channel at a time to the sequencer
  through a double buffer. The values stay stable from one ``meas_take`` to
  the next, and ingest then works on the following channel.

The code discriminator is the normalized early-minus-late power of *GNSS Code
Tracking in Presence of Data*, section IV, equation 12. The carrier
discriminator is the two-quadrant arctangent of the Costas loops in section
III of the same paper.

Sequencer, register file and seed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The schedule tables are generated by ``tools/gen_schedule.py``, one per
  lane count (``tests/cases/schedule_lanes2.txt`` and
  ``tests/cases/schedule_lanes3.txt``), and ``tools/gen_schedule_rom.py``
  turns them into the ROM ``trk_schedule_rom``. A table fixes, per cycle,
  every lane issue, operand source, register write, covariance and state RAM
  access, seed lookup and NCO strobe of one channel.
* The register file holds 16 x 32 bits in flops, with the read ports that
  the table needs (at most three per lane, plus two for state writes) and one
  write port per lane.
* The configuration registers reach the lanes through two read ports
  addressed by the table.
* The reciprocal seed takes S from a lane result or a register and delivers
  ``y0`` two cycles later (table in section "Arithmetic").
* Writes of x and P for a band whose measurements are absent are suppressed
  per band.
* The bank-to-lane mapping is a parameter of the generator and of the RTL.
  Each covariance RAM's write port has a data multiplexer from every lane's
  result register, so any lane can write any bank. With ``LANES`` = 2 this
  gives bank 2 a write path.
* The sequencer also grants the covariance handover port of the packet
  engine in every cycle in which the table does not write that bank.

Lanes
~~~~~

Each lane computes ``fma(a, b, c, na, nc)`` of section "Arithmetic" in four
stages and accepts one operation per cycle.

* An operation issues in cycle c, when the operand multiplexers at the head
  of stage 1 select from the register file, the covariance operand registers,
  the configuration ports, the measurements, the seed register, the
  constants and the result register of every lane. Its result is in the
  lane's result register in cycle c+4.
* Every lane's result feeds stage 1 of every lane. A dependent operation
  therefore issues exactly four cycles after its producer, also across
  lanes. Each lane keeps a second copy of its result register, loaded in the
  same cycle, that drives only the operand multiplexers, so that the bypass
  does not share a net with the register file and RAM write paths.
* The four stages split the significand multiply and the wide add,
  normalize and round so that each stage's worst delay lies within 0.7 ns of
  the others at the slow corner. Stage 1 carries the bypass multiplexer in
  that balance. Stage 2 registers the carry into each 15-bit block of the
  wide add and the complement condition, and stage 3 normalizes with the
  largest shift step first. ``scripts/stage_balance.tcl`` measures the lane
  alone at 4.73, 4.07, 4.41 and 4.65 ns, a spread of 0.655 ns. In the placed
  block stage 2 to stage 3 still misses setup (run 008).

NCO unit and command sender
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The lanes compute the scaled and extrapolated values ``SC(k) * d`` and
  ``SP(k) * d`` (section "Filter"). The sequencer strobes them, six per
  tracked channel, in index order.
* The NCO unit rounds each value to a signed 32-bit integer (nearest, ties to
  even, saturating), reads the old word through the state RAM port, adds
  modulo 2^32 and writes the new word back.
* The sender reads the written words back through its own client of the state
  RAM port and presents them on the command port in channel and band order,
  followed by the command-set marker. Its read slots are twice the rate that
  the words need, so it catches up after a stall.
* The sequencer never waits on ``cmd_ready``. How a presented word is held,
  when unsent words are dropped and what the marker then carries is fixed in
  "Command sender outcomes" of *Niihau-TRK interface*.
* The sender keeps the sets in a queue of four slots. A set enters when its
  epoch starts and leaves when its marker is loaded into the command
  register, or when its waiting marker is replaced by a newer one that is
  due. At most one marker therefore waits behind the presented word or
  marker. The first NCO word written for a set, or the end of a set without
  a tracked channel, supersedes every older set, whose unsent words are
  dropped. A replacing marker carries the sum of the dropped counts,
  saturated at 255 in its field, while ``cmd_dropped_count`` counts every
  dropped word.

Packet engine
~~~~~~~~~~~~~

* Holds the core halves of both packet FIFOs, the parser, the configuration
  registers with their four-entry pending table, the tracked and echo-skip
  bits, the pending handovers and releases, the status counters and the
  report builder.
* Packets are framed by the first-word bit on both ports. Packet formats and
  every inbound and outbound outcome are in "Packets", "Inbound outcomes" and
  "Outbound outcomes" of *Niihau-TRK interface*.
* A handover is written into the untracked channel's words as it arrives:
  state, NCO words and ``dp`` = 0 through the state RAM port, covariance
  through the covariance handover port. The channel is tracked from the next
  boundary step only if the packet arrived whole.
* A report reads the channel's state words and ``dp`` through the state RAM
  port after the sequencer signals that they are written.

Fabric interface
~~~~~~~~~~~~~~~~

* Holds the fabric halves of the inbound and outbound packet FIFOs, 16 words
  of 33 bits (first bit and data) each, with Gray-coded pointers crossing
  through ``trk_sync`` two-flop synchronizers. The outbound word on
  ``pkt_out_data`` sits in a head register of its own, one word beyond the
  16.
* Drives ``pkt_in_ready`` and ``pkt_out_valid`` and handles ``fab_rst_n``.
  The rule for resetting the two halves of a FIFO is in "Resets" of
  *Niihau-TRK interface*.

State RAM port
~~~~~~~~~~~~~~

The single-port state RAM has one port with a fixed-priority, combinational
grant and one register stage before the macro. Read data of a request
granted in cycle n is on ``state_rd_data`` in cycle n+3.

.. list-table::
   :header-rows: 1

   * - client
     - unit
     - accesses per tracked channel and epoch
   * - 0
     - sequencer, never waits
     - 3 state reads, 1 ``dp`` read, 3 state writes, 1 ``dp`` write
   * - 1
     - NCO unit
     - 3 NCO word reads, 3 NCO word writes
   * - 2
     - command sender
     - 3 NCO word reads (6 slots reserved)
   * - 3
     - packet engine
     - 4 report reads, and 7 writes per handover

About 24 of the 341 cycles of a channel's table use the port (7%), 8 of
them the sequencer's rows as ``tools/gen_schedule.py --lanes 2`` reports, so
the lower clients wait only a few cycles. 36 handovers in one epoch add 252
writes to an epoch of 12,425 cycles (``test=workload``).

Arithmetic
----------

Every filter operation is an FP32 fused multiply-add on a lane,
``fma(a, b, c, na, nc) = (-1)^na * a * b + (-1)^nc * c``, computed exactly and
rounded once, to nearest with ties to even.

* A subnormal input is read as a zero of the same sign.
* A result whose rounded magnitude is below 2^-126 is flushed to a zero with
  the sign of the exact result. The rounding is done as if the exponent range
  were unbounded.
* A rounded magnitude of 2^128 or more gives an infinity of the result's sign.
* An exact zero result is +0, unless both the product and the addend are zeros
  of negative sign, which gives -0.
* A NaN input, infinity times zero, or the sum of opposite infinities gives the
  quiet NaN 0x7FC00000. Every NaN result has this one encoding.

Reciprocal
~~~~~~~~~~

``1/S`` starts from a seed table and takes two Newton steps on the lanes. Write
S = (-1)^s * 2^(E-127) * (1 + f) with biased exponent E, and let i be the top
seven bits of the fraction f. The table entry is
``t(i) = round(32768 / (128 + i + 0.5))``, an integer from 128 to 255
(rounding half away from zero). The seed is
``y0 = (-1)^s * 2^(253-E-127) * t(i) / 128``, that is sign s, biased exponent
253 - E and fraction ``(t(i) - 128) << 16``. The seed is +0 when E is 0 (S is
zero or flushed) or when 253 - E is 0 or less, and then the Newton steps leave
it at 0 for a finite S. For an infinite or NaN S they give the quiet NaN.
Each Newton step is two dependent operations:
``e = fma(S, y, 1.0, na=1)`` then ``y = fma(y, e, y)``.

Ingest
------

For each signal with a stored word, ingest computes three values from the
integers ``ie, qe, ip, qp, il, ql`` and ``scale``.

Code discriminator. ``E = ie^2 + qe^2`` and ``L = il^2 + ql^2``. When
``E + L`` is 0 the discriminator is 0. Otherwise
``q = floor(|E - L| * 2^15 / (E + L))`` by restoring division, and the
discriminator is ``D = sign(E - L) * q * 2^-15``, converted exactly to FP32.
A discriminator of zero is +0, also when E < L.

Carrier discriminator. Let ``(x, y) = (ip, qp)``, negated to ``(-ip, -qp)``
when ip < 0, or when ip = 0 and qp < 0. Then x >= 0, and the two-quadrant
arctangent is computed by CORDIC in 18-bit two's-complement arithmetic:
``x0 = x << 6``, ``y0 = y << 6``, ``z0 = 0``, and for i = 0 to 13,
if ``y >= 0``: ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
``z' = z + A(i)``, else ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``,
``z' = z - A(i)``, where ``>>>`` is an arithmetic shift (rounding toward
minus infinity) and ``A(i) = round(65536 * atan(2^-i) / (2 * pi))``. The phase
is ``z14`` in units of 2^-16 cycle, converted exactly to FP32 as
``z14 * 2^-16`` cycles. Both inputs zero give a phase of 0. A phase of zero
is +0.

Prompt power. ``P = (ip^2 + qp^2) * 2^(2 * scale)``, exact in FP32.

A signal's two measurements are present when its channel is tracked, its word
arrived in the epoch, its echo check passed or was not made, and
``P >= PTH`` (compared as FP32 values). Otherwise both are absent.

* ``P >= PTH`` is the IEEE comparison, and a subnormal ``PTH`` is not
  flushed. A NaN ``PTH`` of either sign makes every signal absent, and -0
  compares equal to +0.
* A signal without a word in the epoch, and every signal of an untracked
  channel, carries code and phase 0.
* A signal that fails the echo check or the threshold keeps its computed
  code and phase. The filter ignores them because the signal is absent.

Filter
------

Each channel has the state ``x = (r, v, a, I, b2, b5)``: range, range-rate and
acceleration errors of the replica in force, ionospheric divergence on L1, and
the L2 and L5 inter-band biases, in metres and seconds. All six states are
errors of the replicas in force. The code measurement of band k is
r + g(k) I + b(k) and the carrier measurement r - g(k) I + b(k) (no bias on
L1), so a handover whose code and carrier replicas are aligned with their
signals gives I, b2 and b5 as 0. ``P`` is its
covariance, 21 words. ``dp`` is the applied rate correction of the last set
sent for the channel.

Prediction.

* ``r = r + T * v + T2 * a``
* ``v = v + T * a - dp``
* ``a``, ``I``, ``b2`` and ``b5`` are kept.
* ``P = F P F' + Q`` with ``F`` the constant-acceleration transition over T on
  (r, v, a) and the identity on (I, b2, b5). Q adds QRR, QRV, QRA, QVV, QVA and
  QAA to the (r, v, a) block, QI to the I variance and QB to each bias
  variance.

The term ``- dp`` is the replica's own change. The rate error that the filter
carries drops by the correction that the last set applied. Under the echo
timeline of *Niihau-TRK interface* set N is in force from dump N+2, so the
prediction after dump N+1 subtracts it one epoch early (section "Known
limitations").

Updates. Six scalar updates follow, in the order code L1, carrier L1, code L2,
carrier L2, code L5, carrier L5. Band k has the ionospheric factor
``g(k)`` = 1, G2, G5, the bias state none, b2, b5, the measurement
``z = GP(k) * D`` (code) or ``z = GC(k) * phase`` (carrier), and the variance
RP(k) or RC(k). The observation row h has 1 on r, ``+g(k)`` (code) or ``-g(k)``
(carrier) on I, and 1 on the band's bias. Each update computes

* ``u = P h'`` (six values),
* ``S = (1 + 2^-18) * (h u) + R``, so that the updated variance stays above
  the rounding error of the subtraction below,
* ``y = 1/S`` by seed and two Newton steps,
* ``n = z - h x``, ``K = y u``,
* ``x = x + K n`` and ``P = P - K u'`` on the upper triangle.

An absent measurement still runs its update, and its writes of x and P are
suppressed.

Command. After the updates

* ``rp = r + T * v + T2 * a`` and ``vp = v + T * a`` extrapolate over the
  one-epoch command lag,
* ``d = vp + CR * rp`` is the rate correction of the set,
* for each band k, ``SC(k) * d`` and ``SP(k) * d`` are rounded to signed
  32-bit integers (nearest, ties to even, saturating) and added, modulo 2^32,
  to the carrier and code NCO words in force, which gives the command word,
* ``dp = (fma(SC0, d, M) - M) * ISC0`` with ``M = 1.5 * 2^23`` is the applied
  correction, the L1 carrier step as actually rounded, kept for the next
  prediction. The constant M rounds exactly while ``|SC0 * d|`` stays below
  2^22 steps, about 779 m/s at the default carrier unit of 2^-10 Hz.

The rounding to a signed 32-bit integer treats special values as follows. A
NaN of either sign gives 2^31 - 1. Plus infinity and values of 2^31 or more
give 2^31 - 1. Minus infinity and values of -2^31 or less give -2^31. Zeros
and subnormals give 0.

The exact order of the operations, and so every rounding, is the operation
list of the schedule generator, which the reference model evaluates.

Known limitations
-----------------

* Code and carrier replicas are moved by the same correction d, while
  ionospheric divergence moves code and carrier apart. A divergence rate
  therefore becomes carrier phase error. The loop of
  ``tests/model/test_closed_loop.py`` holds L1 carrier lock at 2 mm/s of
  divergence. Run with 2 cm/s, the same loop loses L1 lock (error beyond one
  eighth of the L1 wavelength, the test's limit) after about 2.4 s.
* Only the L1 carrier rounding is fed back through ``dp``. The other five
  words drift from it by their own rounding residuals. The loop holds lock
  with the carrier unit of 2^-10 Hz (0.19 mm/s on L1) and the code unit of
  2^-20 chip/s (0.28 mm/s) of ``tests/model/test_closed_loop.py``. With
  units of several mm/s the drift breaks lock within half a second, so the
  NCO units must stay that fine.
* The prediction subtracts set N's ``dp`` one epoch before set N comes into
  force under the echo timeline. The loop still converges
  (``tests/model/test_closed_loop.py`` runs with the set in force two dumps
  later).

Schedule
--------

One channel is in flight at a time. The sequencer runs the same table for
channel 0 to 35, back to back, and nothing of one channel is live in the
next. Four latency rules hold in the table and in the RTL.

* Lane latency is exactly four cycles, issue in cycle c and result in cycle
  c+4, and every lane's result reaches stage 1 of every lane.
* A covariance read whose address is at the macro in cycle n has its word in
  the capture register at n+2 and in the operand register of the lane cluster
  at n+3, where it issues. The result is written back at the edge ending
  n+7, so read to write-back takes at most 7 cycles.
* A state RAM read granted in cycle n is loaded in cycle n+3.
* The seed of S presented in cycle s is in the seed register from s+2.

The tables are generated by ``tools/gen_schedule.py``, which also checks,
per cycle, every lane, register-file port and RAM port, and that no word of a
two-port RAM is read and written in one cycle. It fails any schedule whose
epoch exceeds 12,900 cycles (90% of the 14,322-cycle window).

.. list-table:: Generated schedule
   :header-rows: 1

   * - command
     - ``FIGURE per_satellite_cycles``
     - ``FIGURE epoch_cycles``
     - to the limit
     - to the window
   * - ``python3 tools/gen_schedule.py --lanes 3``
     - 336
     - 12,311 (86.0 us)
     - 589
     - 2,011 (14.0%)
   * - ``python3 tools/gen_schedule.py --lanes 2``
     - 341
     - 12,491 (87.2 us)
     - 409
     - 1,831 (12.8%)

The generator's epoch is 36 tables plus 100 cycles for the boundary step and
115 for the ingest of channel 0, as the RTL's ingest takes. The workload run
measures from the end-of-dump marker to the command-set marker, so its
figure differs (next section).

Budget
~~~~~~

Each update waits on its own reciprocal, and the 16 registers hold the state,
``u`` and the scalars of one channel only, so the table is bound by latency
rather than by issue. The hand estimate below gives the critical chain in
dependent operations of four cycles each. The generated figures replace it.

.. list-table:: Critical chain per channel (hand estimate)
   :header-rows: 1

   * - step
     - chain
     - LANES 3
     - LANES 2
   * - prediction
     - reads, four levels of F P F' + Q, write-back
     - 24
     - 28
   * - update, reads to issue
     - from the edge that launches the read
     - 2
     - 2
   * - update, ``u = P h'``
     - two levels
     - 8
     - 8
   * - update, S
     - two levels
     - 8
     - 8
   * - update, seed
     - table and register
     - 2
     - 2
   * - update, Newton
     - two steps of two levels
     - 16
     - 16
   * - update, K
     - one level of six operations
     - 4
     - 5
   * - update, covariance pass and next reads
     - words the next row needs first, then write and read back
     - 10
     - 12 to 13
   * - six updates
     -
     - 300
     - about 322
   * - command values and state writes
     - the rest overlaps the next channel
     - 6
     - 6
   * - per channel
     -
     - about 330
     - about 356
   * - generated
     -
     - 336
     - 341

The lane count matters only where more operations become ready at once than
the lanes issue in four cycles (12 with three lanes, 8 with two).

* After K, the pass has 27 operations (21 covariance words and 6 state
  values). The next update needs 11 of the words (rows of L1, columns r and
  I) or 15 (rows of L2 and L5, columns r, I and the band's bias) before it
  can start. Three lanes issue 15 in 5 cycles and two lanes in 8. The rest of
  the pass fills idle lane cycles during the next update's reciprocal.
* K is six operations, 2 issue cycles with three lanes and 3 with two.
* The reads of ``u = P h'`` are bound by the RAMs, not the lanes. The 15
  words of an L2 or L5 row lie at most 6 in one bank (elements 0, 3, 9, 12,
  15 and 18 in bank 0 for L2, elements 2, 5, 8, 14, 17 and 20 in bank 2 for
  L5), so they arrive in 6 cycles with either lane count.
* Prediction has about 36 operations, most of them in its first two levels.
* The L1 rows have no bias term, so their ``u`` takes one level and their
  updates can be 4 cycles shorter. The estimate does not count this.

The hand estimate charges the two-lane penalties in full on every update.
The generator hides most of them behind the RAM-bound reads and the
reciprocal, so two lanes cost only 5 cycles per channel.

The issue bound is far below the chain in both cases. By hand a channel has
about 390 operations (prediction about 41, each update about 56, command
about 12). The generator reports 374 at either lane count, 13 of them
register moves, so each of the two lanes is busy in 187 of the 341 cycles.
The requirement's figure of about 170 cycles per satellite is an issue bound
of this kind. One channel in flight is bound by latency, and the binding
figure is the 100 us window.

.. list-table:: Epoch budget with 36 tracked channels
   :header-rows: 1

   * - term
     - LANES 3
     - LANES 2
     - source
   * - ingest of channel 0 after the epoch starts
     - about 115
     - about 115
     - ingest RTL, 38 cycles per signal
   * - 36 channel tables
     - 12,096
     - 12,276
     - ``tools/gen_schedule.py``
   * - epoch start, last NCO words, sender and marker
     - about 34
     - about 34
     - measured epoch less the terms above
   * - measured epoch
     - 12,245
     - 12,425 (86.8 us)
     - ``test=workload``
   * - boundary step
     - 100
     - 100
     - ``BOUNDARY_CYCLES`` of the sequencer
   * - budget
     - 12,345
     - 12,525 (87.5 us)
     -

The three-lane figure is the workload run before ``LANES`` became 2. At two
lanes the budget leaves 1,797 cycles (12.5%) of the 14,322-cycle window.

* Ingest of channel 0 is exposed once per epoch. A stored signal of a
  tracked channel takes 38 cycles: 4 for the RAM read and capture, 2 for the
  squares and sums, 1 to set up, 28 in which the 16-step restoring division
  runs beside the 14 CORDIC steps of two cycles each, and 3 for the
  conversion and the decision. With one divider and one CORDIC the three
  signals of a channel take 114 cycles, so channel 0's measurements are
  ready about 115 cycles after the epoch starts. Later channels are hidden
  behind the 341-cycle tables.
* The generator still charges the plan's 60 cycles for this ingest. Its
  epoch therefore understates the RTL's by about 55 cycles, which the 464
  cycles it leaves to its limit cover.
* The set ends in the first cycle of the boundary step, so the command-set
  marker is sent while the boundary step runs and the measured epoch holds
  only its first cycles. In the back-to-back workload the boundary step runs
  while the next dump arrives (at least 109 cycles for 108 words and its
  marker). We keep it in the budget so that the figure holds for any dump
  timing.
* Both lane counts meet the generator's limit and the window. ``LANES`` = 2
  was chosen on area after the first placed runs (section "Units").
* With five cycles between dependent operations instead of four, each update
  grows by about 10 cycles (ten levels), a channel by about 64 and the epoch
  to about 14,600 cycles, past the window. The four-cycle bypass is
  therefore a requirement of the schedule, not an optimization.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size, um
     - use
   * - ``u_dump_ram_lo``, ``u_dump_ram_hi``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - low and high halves of the dump words, two banks of 108 signals,
       read by ingest and written by the dump buffer
   * - ``u_cov_ram_0`` to ``u_cov_ram_2``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 7 covariance words per channel in each bank, read by the sequencer
       and written by the lanes or a handover
   * - ``u_state_ram``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - state, NCO words and ``dp`` of every channel, bit-masked writes,
       shared through the state RAM port

On every two-port RAM, port A reads and port B writes. The six macros cover
5 x 96,266.6 + 93,180.5 = 574,514 um2. The kit's views give the facts that
shape the RAM paths.

* Read clock-to-output is 5.25 ns at the slow corner and 1.91 ns at the fast
  one. Out of 6.982 ns this leaves 6.982 - 5.25 - 0.21 = 1.52 ns for the
  wire, the capturing register's setup and the skew between the macro's
  clock pin and that register. Every read port is therefore captured by the
  wrapper's register, placed at the data-out pins with no logic in between,
  and the next cycle carries the word to its user.
* Input setup is negative. Hold is up to 0.85 ns on address and 1.03 ns on
  data and mask at the slow corner with sharp input slews, and it grows with
  slew. Less the launching flip-flop's clock-to-output (about 0.29 ns for
  ``sg13g2_dfrbp_1`` at the slow corner), each input path needs about 0.8 ns
  of minimum delay. The inputs come straight from registers, so delay cells
  in the channel under the pins are the only cells on these paths, and their
  setup side keeps more than 5 ns of slack.
* The two-port macro has no conflict handling. No word is read and written
  in one cycle ("Two-port RAM access" in *Niihau-TRK interface*), and each
  wrapper asserts it.
* ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs are tied
  inactive, as the datasheet requires. With the unused write half of port A
  and read half of port B, the wrappers tie 1,412 macro inputs (254 per
  two-port macro, 142 on the single-port one), which the area budget counts
  as tie cells.

Memory maps
-----------

Covariance element e (0 to 20, upper triangle by rows, as in the handover) of
channel c lies in covariance RAM ``e mod 3`` at address ``c * 7 + e div 3``.
Addresses 252 to 255 are unused.

State RAM, 64-bit words:

.. list-table::
   :header-rows: 1

   * - address
     - ``[63:32]``
     - ``[31:0]``
   * - c * 6 + 0
     - v
     - r
   * - c * 6 + 1
     - I
     - a
   * - c * 6 + 2
     - b5
     - b2
   * - c * 6 + 3 + band
     - code NCO word
     - carrier NCO word
   * - 216 + c
     - 0
     - dp

Addresses 252 to 255 are unused. A handover writes dp = 0.

Dump RAMs: the low and high halves of the dump word of signal s in bank b lie
at address ``b * 128 + s`` of the low and high dump RAM.

Port timing
-----------

Port delays count from the mean clock arrival at the registers. Every dump,
command and packet port is registered next to its pin, so no path runs from
an input port to an output port. The time left inside is the period less the
outside delay and the setup uncertainty. ``scan_en`` is the exception. It
fans out to every scan flip-flop and clock gate unregistered, which the
29.8 ns of a shift cycle covers, and it is held at 0 in ``func``.

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - side
     - outside delay, in / out
     - left inside, in / out
     - driver, load
   * - dump
     - ``core_clk``
     - west, south half
     - 2.5 / 2.8 ns
     - 4.27 / 3.97 ns
     - ``sg13g2_buf_2``, 10 fF
   * - command
     - ``core_clk``
     - west, north half
     - 2.5 / 2.8 ns
     - 4.27 / 3.97 ns
     - ``sg13g2_buf_2``, 10 fF
   * - packet in, packet out
     - ``fab_clk``
     - north
     - 5.0 / 5.0 ns
     - 4.70 / 4.70 ns
     - ``sg13g2_buf_2``, 20 fF
   * - scan
     - test clock, 40 ns
     - south
     - 10 / 10 ns
     - 29.8 / 29.8 ns
     - ``sg13g2_buf_2``, 20 fF

The dump and command budgets are short because the correlator bank is
adjacent and shares our clock. The packet budgets are long because the
processor is across the die.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop ``trk_reset_sync`` in its own
domain. What the ports show during and after a reset of one domain alone is
fixed in "Resets" of *Niihau-TRK interface*. Inside the block it works as
follows.

``core_rst_n`` alone:

* The sequencer, ingest, the NCO unit and the sender stop at once, also in
  the middle of a channel. A RAM write cut by the reset can leave one word
  undefined. This is harmless because every channel becomes untracked and a
  handover rewrites all of a channel's words before it is tracked again.
* The tracked and echo-skip bits, the pending table, pending handovers and
  releases, the configuration registers and the status counters clear. Both
  dump banks become free with their presence bits clear, and the echo check is
  off for the next two epochs.
* The core halves of both packet FIFOs clear asynchronously, except the
  Gray pointer that each exposes to the fabric side. The fabric halves clear
  synchronously when the reset reaches ``fab_clk`` through a synchronizer,
  and the packet ports stay closed until both halves are clear and both
  resets are released.

``fab_rst_n`` alone:

* The fabric halves of both FIFOs clear asynchronously, again except their
  exposed Gray pointers, and the core halves clear synchronously through a
  synchronizer into ``core_clk``.
* The packet engine discards a partly received packet and counts it as
  truncated. A partly written handover leaves its channel untracked.
  Reports produced while the outbound FIFO is closed are dropped and counted.
* Tracking, commands and the configuration registers go on unchanged.

Each side of the FIFOs has a ``trk_fifo_clear`` with a request and an
acknowledge, each crossing through a two-flop ``trk_sync``. After
``core_rst_n`` is asserted the handshake runs as follows, and after
``fab_rst_n`` the two sides swap roles.

1. The core side raises its request asynchronously with the reset and holds
   it until the fabric side has answered, so that a short pulse still clears
   the fabric side.
2. The fabric side sees the request after the second ``fab_clk`` edge and
   closes and clears its halves at once. At the third edge
   ``pkt_in_ready`` and ``pkt_out_valid`` fall, the acknowledge rises, and
   the fabric side records whether a packet was cut (payload words still due
   at the port, or a word taken at this edge or one of the two before it).
   When the first edge misses the assertion, all of this comes one edge
   later.
3. While it sees the request, the fabric side clears the Gray pointers that
   it exposes. The core side ignores them because it is closed.
4. Once ``core_rst_n`` has been released, the core side sees the acknowledge,
   drops its request and clears its own exposed Gray pointers while the
   acknowledge is seen, when the fabric side is closed.
5. The fabric side sees the request fall, drops its acknowledge and stays
   closed two more cycles, which covers its pointer synchronizer. The core
   side sees the acknowledge fall, counts a truncated packet if the fabric
   side's cut flag is set and stays closed two more cycles. The count lands
   after the counters have cleared.

The testbench resets each domain alone in mid-traffic at several clock phases
and makes an access in the first cycle after each reset ends.

Floorplan
---------

Utilization is counted as standard cells plus macros over the core area, on
the routed block (fill, decap and tap cells aside), and the target is 54%.
The first outline, 1,327.20 x 1,992.06 um, was sized from an estimate of
650,000 um2 of cells, about 33,000 placed cells. Run 001 placed the
three-lane block on it at 65.1% before any tree or repair, so the outline was
derived again from the measured cell area (run 002).

.. list-table::
   :header-rows: 1

   * - item
     - area, um2
     - source
   * - standard cells with scan, placed
     - 883,582
     - run 006, two lanes
   * - macros
     - 574,514
     - LEF views
   * - total when placed
     - 1,458,096
     -
   * - core at 47% when placed
     - 3,102,000
     - leaves 15% for tree, hold buffers and repair, to 54% routed

* The die is 1.5:1 with its long side west. The core is inset by 42 sites
  (20.16 um) east and west and by 5 rows (18.90 um) north and south, so that
  rows start on the die's row grid. ``(W - 40.32) x (1.5 W - 37.80)`` =
  3,102,000 um2 gives W = 1,471 um. On the site and row grid the die is
  1,471.68 x 2,207.52 um (3,066 sites by 584 rows) and the core
  1,431.36 x 2,169.72 um (3,105,650 um2). Run 008 placed the block at 47.3%.
* The first outline (1,521.12 x 2,283.12 um, runs 002 to 006) was sized from
  run 001 at three lanes with 20% added for the tree and repair. With two
  lanes the block filled only 43.9% of it (run 006), so it was derived again.
* The placed cell count is still well above the planned 33,000: run 008
  placed 50,707 instances with two lanes (44,318 logic cells at synthesis).
  The outline is derived again at RTL freeze from the routed block.
* RTL freeze was declared on the RTL of commit 41c26f0 with this outline,
  derived again from run 031's routed block (ECO variant r022zi), which
  filled the core to 54.5%. Three faults mended in commit 5328539 changed
  the RTL after that; the freeze now stands on the RTL of that commit,
  and the outline is kept. The block that ``make signoff``
  builds from the RTL of commit 5328539 (run 033, ECO variant base_eco)
  fills the core to 57.0% (``scripts/check_floorplan.sh``, target 54%
  within one point: a miss; that run's ECO pass does not size the leaf
  clock buffers down, which took run 031's block from 56.2% to 54.5%) and has 61,031 placed instances; the planned 33,000 is not met
  (8,910 scan flip-flops, about 5,000 buffers for Liberty's fanout limit
  of 8, the clock tree, hold and tie cells).

Macros
~~~~~~

The six macros stand in one column flush with the east core edge. South to
north: ``u_dump_ram_lo``, ``u_dump_ram_hi``, ``u_cov_ram_0``,
``u_cov_ram_1``, ``u_cov_ram_2``, ``u_state_ram``. This follows the data
flow. The dump RAMs face ingest in the south of the west strip, the
covariance RAMs face the lane cluster in the middle, and the state RAM sits
under the packet band, next to the NCO unit and the packet engine. The five
two-port RAMs are unrotated (R0), with their pins on their south edge. The
state RAM is mirrored about the x axis (MX), so that its pins face north
into the north band, where its read data are used; with its pins south
(runs 001 to 014) its read-data and write-data nets ran around the macro
(runs 011 and 014).

* The column is 5 x 136.97 + 118.78 = 803.63 um tall, which leaves 1,366 um
  of core height for the gaps under each macro and the north band. The
  gaps take 562 um of it and the north band, above the column, the rest.
* A band of 30 um under each two-port macro holds the read-capture
  registers under the data-out pins and the hold buffers of the inputs; the
  state RAM's capture registers stand in the north band above its pins. The flow asks for
  gaps of 120, 120, 120, 120, 120 and 40 um from south to north and rounds
  each macro's lower edge up to the row grid. Between two macros the rest of
  the gap is a placement blockage, so the gaps are routing channels. Logic
  placed deep inside a gap was wired to cells on both sides of the column,
  which Metal1 to Metal4 cannot cross, and global routing overflowed there
  (run 010). The gap under the low dump RAM stays open, and the gap under
  the mirrored state RAM, whose south edge has no pins, is blocked whole.
* Until run 017 the gaps under the covariance RAMs were 240 um and the gap
  under the state RAM 230 um. Blocked, they took about 0.55 mm2 from the
  logic; the west strip then ran at 69% (run 015), and the global router
  detoured nets through its fullest part beside the covariance RAMs (run
  017: a 248 um net routed over about 1,000 um, a 314 fF load on an
  ``sg13g2_a22oi_1``). From run 018 the column ends about 560 um lower and
  the north band spans the core above it.
* Keep-outs of 8 um run along the pin edge of each macro (south, and north
  for the state RAM) and 10 um along its other two free edges. The west strip is then about 718 um wide
  beside the two-port macros and 637 um beside the state RAM.

.. list-table:: Macro positions in core coordinates (origin at the south-west core corner), as placed from run 018
   :header-rows: 1

   * - item
     - x, um
     - y, um
   * - ``u_dump_ram_lo``
     - 728.53
     - 120.96
   * - ``u_dump_ram_hi``
     - 728.53
     - 378.00
   * - ``u_cov_ram_0``
     - 728.53
     - 635.04
   * - ``u_cov_ram_1``
     - 728.53
     - 892.08
   * - ``u_cov_ram_2``
     - 728.53
     - 1,149.12
   * - ``u_state_ram``
     - 646.88
     - 1,326.78
   * - north band
     - 0 to 1,431.36
     - 1,445.56 to 2,169.72

The gaps are 121 and 120 um under the dump RAMs, 120 um under each
covariance RAM and 41 um under the state RAM, and the north band is 724 um
tall (positions from the floorplan step of flow variant r021, run 018).

Logic regions
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - area, um2
     - holds
   * - west strip, x 0 to 728 um (647 beside the state RAM), y 0 to 1,446 um
     - about 1,028,000 free of keep-outs
     - port registers along the west edge, ingest in the south near the dump
       RAMs, the lane cluster in the middle, the NCO unit and
       sender in the north near the command pins, the configuration
       registers between the north band and the cluster
   * - capture bands under ``u_dump_ram_hi`` to ``u_state_ram``
     - about 80,000 free of keep-outs
     - capture registers and input hold buffers of each macro
   * - gap under ``u_dump_ram_lo``
     - about 79,000 free of keep-outs
     - dump RAM capture registers and hold buffers, the dump buffer's write
       registers
   * - north band, the whole core width above the state RAM, y 1,454 to
       2,170 um
     - about 1,030,000 free of keep-outs
     - parser, counters and report builder of the packet engine, both
       packet FIFOs, the fabric interface and every ``fab_clk`` flip-flop,
       and whatever part of the core logic the placer puts there

Every region is held to a placed density of at most 65% by
``scripts/check_floorplan.sh``. On run 033's routed block (base_eco) the
west strip holds 56.1% and the north band 56.9%. On the placed block of
flow variant r022 (run 019) the west strip held 42.5%, the north band 51.5% and the gaps and
bands 27.7% to 44.8% (in run 010, with the taller gaps, the west strip held
60.0% and the north band 47.2%). Where the lane cluster (lanes, register
file and sequencer) stands is left to the placer; it was not read for this
floorplan. The extra cycle after each capture
register covers the distance from the RAMs to the cluster.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - count
   * - west, south half
     - ``dump_valid``, ``dump_ready``, ``dump_tag[7:0]``, ``dump_data[63:0]``
     - 74
   * - west, middle
     - ``core_clk``, ``core_rst_n``
     - 2
   * - west, north half (south of the north band)
     - ``cmd_valid``, ``cmd_ready``, ``cmd_tag[7:0]``, ``cmd_data[63:0]``
     - 74
   * - north
     - ``pkt_in_*`` and ``pkt_out_*`` (valid, ready, first, 32 data bits
       each), ``fab_clk``, ``fab_rst_n``
     - 72
   * - south, west of the column
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
   * - east
     - none (macro column)
     - 0

The 240 pins sit at pitches of about 10 um or more, so pin access is not a
constraint. Signals route on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1, and TopMetal2 is left to the top level.

Clock tree
----------

* ``core_clk`` enters at the middle of the west edge. Its insertion delay is
  at most 2.7 ns and its skew at most 0.6 ns at every corner, so that it
  balances with the correlator bank, which shares the clock.
* No useful skew is planned in the tree itself. The routed ECO
  (``flow/useful_skew.tcl``) gives a register that still misses setup after
  sizing a delay cell or buffer (0.14 to 0.35 ns at the slow corner) at its
  clock pin, where every path that it launches and the hold at its data pin
  keep the room; where the launches lack it, the registers they reach are
  delayed too. Registers on port paths are left alone, since the port
  budgets assume the registers at the mean arrival. These delays count in
  the insertion and skew figures of ``scripts/clock_tree.tcl``, and the ECO
  keeps each delayed clock pin under a cap (2.68 ns at the slow corner).
* The routed ECO also reshapes the tree that the tree builder left
  (``flow/tree_trim.tcl``): it removes the builder's balancing delay
  buffers from the top down where the sinks below arrive late and none
  would then arrive before the earliest sink, puts repeaters on long tree
  nets, moves named late subtrees onto an earlier tree net, and puts a
  buffer behind a clock gate whose output is slow (the kit has one gate
  size). Each step and its figures are in the run records (run 026).
* The clock pins of the six SRAMs hang on the register tree, on the same
  branch as their capture registers, so the 1.52 ns left on the read paths
  is not spent on skew between a macro and its capture register.
* Clock gates (``trk_clock_gate``) sit on the tree in front of every enabled
  register group: lane stages, register-file entries, FIFO entries and RAM
  capture registers. Their test enable is ``scan_en``.
* Every clock net drives at most 8 loads, as Liberty asks. The tree builder
  places buffers no closer than 300 um, so the root of a small gated subtree
  would drive all its H-tree branches; the flow clones such a root on its
  input net, one copy per 8 loads (``flow/clock_nets.tcl``, from run 015).
  The same step moves a leaf buffer to its registers where a macro stands
  between them.
* As measured on run 015's routed block, the tree misses both limits at the
  slow corner (insertion up to 3.072 ns, skew 1.152 ns; the latest sinks are
  ``u_cov_ram_0``'s capture registers), and some registers of small gated
  subtrees hang on an H-tree buffer far away (clock-pin slew up to 262 ps at
  the typical corner, limit 150 ps). These are open items.
* ``fab_clk`` enters on the north edge and only reaches the north band. It is
  asynchronous to ``core_clk`` and needs no balance with it in ``func``. In
  ``shift`` both ports carry the test clock, and the lockup latch of the scan
  chain takes up the difference between the two trees.

Power grid
----------

* Standard-cell rails on Metal1, horizontal straps on Metal5 and vertical
  straps on TopMetal1. The TopMetal1 straps are the block's ``VDD`` and
  ``VSS`` pins. TopMetal2 belongs to the top level.
* The macros' power pins are vertical Metal4 stripes (``VDD!``, ``VSS!`` and
  ``VDDARRAY!``), crossed by the Metal5 straps. ``VDDARRAY!`` covers only the
  upper part of each macro (y 53.4 to 137.0 um on the two-port macro, 45.5 to
  118.8 um on the single-port one), so the Metal5 pairs run at a pitch of at
  most 70 um to put a ``VDD`` strap across that band on every macro.
  ``VDDARRAY!`` is joined to ``VDD``.
* The static IR drop is at most 3% on ``VDD`` and on ``VSS``, measured from
  the TopMetal1 pins. At the 1.2 V typical supply this is 36 mV. Strap width
  and pitch are set by the IR-drop run with the workload's activity. The
  top level's drop up to our pins adds to ours, so it is budgeted there
  (*Niihau-TRK integration notes*, "Power").

Scan
----

* Full scan in eight chains, balanced in length, on ``scan_in[7:0]`` and
  ``scan_out[7:0]``. Run 003 has 8,702 scan flip-flops at three lanes, about
  1,090 a chain, so a load takes about 44 us at 25 MHz. Two lanes have fewer.
* Chains are stitched by location after global placement, so that a chain
  follows placed neighbours rather than the netlist order.
* All ``fab_clk`` flip-flops (about 600, estimate) lie at the head of one
  chain, which passes into ``core_clk`` flip-flops through a lockup latch.
* No chain ends on the first stage of a synchronizer. A first stage drives
  only its second stage, close by, so that it keeps its full settling time.
* ``scan_en`` is the test enable of every clock gate, and ``scan_mode``
  bypasses the two reset synchronizers. In ``func`` both are 0.
