Niihau-TRK interface
====================

This note specifies what is seen at the ports and in the registers of ``trk``.
The testbench is written from it, so every field, order and outcome that a
check needs is given here. Timing budgets and the floorplan are in the
specification.

Ports
-----

All core ports are sampled and driven on the rising edge of ``core_clk``, all
packet ports on the rising edge of ``fab_clk``. Every transfer is a
valid/ready handshake: a word moves in a cycle where both are 1, and a sender
that has raised valid keeps the word and valid unchanged until it is taken.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 143.22 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 100 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``dump_valid``
     - in
     - 1
     - core
     - dump word offered
   * - ``dump_ready``
     - out
     - 1
     - core
     - dump word taken
   * - ``dump_tag``
     - in
     - 8
     - core
     - signal tag or 0xFF for the end-of-dump marker
   * - ``dump_data``
     - in
     - 64
     - core
     - dump word
   * - ``cmd_valid``
     - out
     - 1
     - core
     - command word offered
   * - ``cmd_ready``
     - in
     - 1
     - core
     - command word taken
   * - ``cmd_tag``
     - out
     - 8
     - core
     - signal tag or 0xFF for the command-set marker
   * - ``cmd_data``
     - out
     - 64
     - core
     - command word
   * - ``pkt_in_valid``
     - in
     - 1
     - fab
     - inbound packet word offered
   * - ``pkt_in_ready``
     - out
     - 1
     - fab
     - inbound packet word taken
   * - ``pkt_in_first``
     - in
     - 1
     - fab
     - marks the first word (header) of an inbound packet
   * - ``pkt_in_data``
     - in
     - 32
     - fab
     - inbound packet word
   * - ``pkt_out_valid``
     - out
     - 1
     - fab
     - outbound packet word offered
   * - ``pkt_out_ready``
     - in
     - 1
     - fab
     - outbound packet word taken
   * - ``pkt_out_first``
     - out
     - 1
     - fab
     - marks the first word (header) of an outbound packet
   * - ``pkt_out_data``
     - out
     - 32
     - fab
     - outbound packet word
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test
     - test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - test
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - test
     - scan chain outputs, driven low in the RTL

Tags and signals
----------------

A tag on the dump and command ports is ``{band[1:0], channel[5:0]}``. Band 0
is L1/E1, band 1 is L2 and band 2 is L5/E5a. Channels are 0 to 35, one per
satellite. A signal is one band of one channel, and its index is
``band * 36 + channel`` (0 to 107). The tag 0xFF is a marker on both ports.
Every other tag (band 3, or a channel above 35) is a bad tag.

Epochs and sets are numbered modulo 256. The epoch number of a dump is the
number carried by its end-of-dump marker, and the command set computed from
dump N is set N.

Dump word
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[7:0]``
     - ``ie``, early in-phase
     - signed 8-bit
   * - ``[15:8]``
     - ``qe``, early quadrature
     - signed 8-bit
   * - ``[23:16]``
     - ``ip``, prompt in-phase
     - signed 8-bit
   * - ``[31:24]``
     - ``qp``, prompt quadrature
     - signed 8-bit
   * - ``[39:32]``
     - ``il``, late in-phase
     - signed 8-bit
   * - ``[47:40]``
     - ``ql``, late quadrature
     - signed 8-bit
   * - ``[51:48]``
     - ``scale``, common exponent: each value stands for value * 2^scale
     - unsigned 4-bit
   * - ``[55:52]``
     - reserved, ignored
     -
   * - ``[63:56]``
     - ``echo``, number of the command set in force for this signal during
       the integration
     - unsigned 8-bit

The end-of-dump marker has tag 0xFF and carries the epoch number in
``dump_data[7:0]``. Its other bits are ignored.

Dump outcomes
~~~~~~~~~~~~~

* A word with a bad tag is taken and dropped, and ``bad_tag_count`` counts it.
* The first word for a signal in an epoch is stored. A second word for the same
  signal before the end-of-dump marker is taken and dropped, and
  ``duplicate_count`` counts it. The first word stands.
* A signal with no word in an epoch is absent in that epoch.
* Words for untracked channels are stored and not used.
* The two dump RAM banks alternate at each end-of-dump marker. After a marker,
  ``dump_ready`` stays low while the bank that the next dump would use is still
  held by the epoch in progress. Words are never overwritten or lost at the
  port, so there is no overrun.
* ``dump_ready`` is also low in the cycle after every end-of-dump marker is
  taken.
* ``dump_ready`` and ``cmd_valid`` are low while ``core_rst_n`` is asserted.
  ``dump_ready`` rises within four ``core_clk`` cycles of its release, whatever
  the state of ``fab_rst_n``.

Command word
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - ``[31:0]``
     - carrier NCO word of the signal
     - signed 32-bit
   * - ``[63:32]``
     - code NCO word of the signal
     - signed 32-bit

Each tracked channel gets one command word per band in each set, in the order
channel 0 to 35 and, within a channel, band 0, 1, 2. Untracked channels get no
words. After the words of set N the block sends the command-set marker: tag
0xFF, ``cmd_data[7:0]`` the set number N, ``cmd_data[15:8]`` the number of
words of set N that were dropped, plus those of the markers it replaced
(saturating at 255), and all other bits 0. A set without a tracked channel
has a marker too. A marker is sent unless a newer one replaces it while it
waits, as "Command sender outcomes" states.

Command sender outcomes
~~~~~~~~~~~~~~~~~~~~~~~

* The filter never waits on ``cmd_ready``. The sender reads the words back
  from the state RAM and presents them in order.
* A presented word stays presented, unchanged, until it is taken.
* When the filter writes the first NCO words of set N+1 while words of set N
  are still unsent, the presented word (if any) is still sent. The other unsent
  words of set N are dropped and counted in ``cmd_dropped_count``, and the
  marker of set N follows with their number. A set N+1 without a tracked
  channel drops them in the same way when it ends.
* At most one marker waits behind the presented word or marker. When a newer
  marker is due while one is still waiting, the newer one replaces it and its
  dropped count adds the waiting one's (saturating). The number of a replaced
  marker is never sent. With ``cmd_ready`` low across two dumps the port
  therefore shows, once it rises, the word that was presented, the marker of
  the newest set that was superseded, and then the words of the set in
  progress.
* ``cmd_dropped_count`` counts every dropped word, also when a marker's
  field has saturated at 255.
* ``dump_ready`` and ``cmd_valid`` are low while ``core_rst_n`` is asserted.
  ``dump_ready`` rises within four ``core_clk`` cycles of its release, whatever
  the state of ``fab_rst_n``.

Echo check
~~~~~~~~~~

The correlator bank's rule, stated in events at our ports, is: a set is in
force for the integration that dump M reports when its marker was taken
before the end-of-dump marker of dump M-1 was taken, and it is the newest such
set. Set N is sent after dump N, so the words of dump N+1 were integrated under
set N-1 and carry echo N-1. The block therefore expects, in the dump of epoch
M, the echo E(M), the number of the last set whose marker had been taken
before the end-of-dump marker of the previous dump was taken. A set whose
marker was taken later counts from one dump later, so a late set is allowed
for. The echo belongs to the set, not to the word: a signal whose word of set
N was dropped still reports echo N once marker N is in force. The filter then
treats set N as applied for that signal, a transient of one epoch.

* A word whose echo differs from E(M) has both measurements of its signal
  marked absent for epoch M, and ``echo_mismatch_count`` counts it. Only
  words of tracked channels in an epoch where the check is made are compared
  and counted.
* A set marker taken in the same cycle as an end-of-dump marker was not taken
  before it, so the set counts from the next dump.
* E(M) is 0 while no set marker has been taken since the core reset.
* The echo is not checked in the first two epochs after a core reset, nor in a
  channel's first two epochs after it becomes tracked, because the set in
  force there was not sent by the block. After a core reset the check starts
  with the dump closed by the third end-of-dump marker.

Packets
-------

A packet is a header word followed by its payload words. On both packet ports
the header word has ``first`` set to 1 and every payload word has it 0.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - ``[31:28]``
     - type
   * - ``[27:24]``
     - reserved, 0
   * - ``[23:16]``
     - payload length in words
   * - ``[15:8]``
     - reserved, 0
   * - ``[7:0]``
     - index: channel, register address or 0, by type

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - direction
     - name
     - length
     - index
   * - 1
     - in
     - configuration write
     - 1
     - configuration register address
   * - 2
     - in
     - handover
     - 33
     - channel
   * - 3
     - in
     - release
     - 0
     - channel
   * - 4
     - in
     - status read
     - 0
     - 0
   * - 8
     - out
     - report
     - 8
     - channel
   * - 9
     - out
     - status reply
     - 13
     - 0

Handover payload
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - words
     - content
     - format
   * - 1 to 6
     - state r, v, a, I, b2, b5
     - FP32
   * - 7 to 27
     - covariance, upper triangle by rows: P00, P01 ... P05, P11 ... P55
     - FP32
   * - 28 to 33
     - NCO words in force: carrier L1, code L1, carrier L2, code L2,
       carrier L5, code L5
     - signed 32-bit

Report payload
~~~~~~~~~~~~~~

One report per tracked channel per epoch, in channel order, built after the
channel's NCO step.

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 1
     - ``[7:0]`` epoch number, ``[13:8]`` absent flags of the six
       measurements (bit 8 + 2 * band for code, bit 9 + 2 * band for
       carrier), other bits 0
   * - 2 to 7
     - updated state r, v, a, I, b2, b5 (FP32)
   * - 8
     - applied rate correction dp of the set, m/s (FP32)

The status reply carries status registers 0 to 12 in order, so that with its
header it fits the 16-word outbound FIFO.

Inbound outcomes
~~~~~~~~~~~~~~~~

* A packet starts at a word with ``pkt_in_first`` = 1. Words with
  ``pkt_in_first`` = 0 outside a packet are taken and dropped, and
  ``malformed_count`` counts each run of them once.
* A header with an unknown type, a length other than its type's, reserved bits
  set, or an index out of range makes the packet malformed. Its words are taken
  and dropped up to the next header, and ``malformed_count`` counts it.
* A header that arrives before the current packet is complete cuts that packet.
  The cut packet has no effect beyond the words already written, and
  ``truncated_count`` counts it. A packet cut by ``fab_rst_n`` or
  ``core_rst_n`` is counted the same way.
* A configuration write enters a four-entry pending table. With the table full
  it is refused and ``config_refused_count`` counts it. Pending writes are
  committed in arrival order at the next epoch boundary step.
* A handover to a tracked channel is refused, all its words are dropped, and
  ``handover_refused_count`` counts it. Release the channel first.
* A handover is refused in the same way while the channel's report of the last
  epoch it was tracked in is still waiting or being written, or while command
  words of that epoch's set are still to be sent for it. The words of a
  released channel therefore stay those of its last epoch until its report and
  its command words have left. A handover sent once both have been seen at the
  ports is accepted.
* A handover to an untracked channel is written into that channel's RAM words
  as it arrives. The channel becomes tracked at the next boundary step only if
  the whole packet arrived. A new handover header for the same channel clears
  an earlier complete one that has not been committed yet.
* A release of a tracked channel makes it untracked at the next boundary step.
  A release of an untracked channel cancels a complete handover that waits for
  the boundary, and otherwise has no effect.
* A status read is answered by a status reply. Requests of any kind are handled
  in arrival order. While the reply waits for room in the outbound FIFO, the
  packets behind the read wait too. A status reply shows the registers when it
  is built, which can be before the commit of an earlier packet lands.
* Work that a packet asks for takes effect at the boundary step of the epoch
  in progress when its last word is taken by the packet engine. A packet whose
  last word is taken in the cycle where the boundary step starts, or later,
  waits for the next one, or, when no epoch starts as the step ends, commits
  within 12 core cycles of the step's end. With no epoch in progress the
  commit is made at once, within 12 core cycles of the last word. With no
  epoch in progress, a packet whose last word ``pkt_in`` takes 60 or more core
  cycles before the end-of-dump marker that starts an epoch is in force for
  that epoch. For a packet whose last word is taken later, but before that
  marker, the order is free: it commits at that epoch's start or at its
  boundary step. Either way a channel is tracked for the whole of that epoch
  or not at all.

Outbound outcomes
~~~~~~~~~~~~~~~~~

* The outbound FIFO holds 16 words. One more word can wait on
  ``pkt_out_data`` with ``pkt_out_valid`` = 1, so up to 17 words are held
  at the port.
* A report (9 words with its header) or status reply (14 words) is written to
  the outbound FIFO whole, or not at all. It waits until the FIFO has room for
  the whole packet, so with ``pkt_out_ready`` held at 1 no report and no reply
  is dropped. Commands never wait on reports.
* One report can wait. A report that falls due while another waits is
  dropped, and so is a report still waiting when the next epoch starts.
  A report or reply waiting while the FIFO is held clear by a reset is
  dropped. ``report_dropped_count`` counts every dropped report and reply.
* A report that waits comes before a status reply that waits.
* A receiver recognizes a packet cut by a reset because the next word with
  ``pkt_out_first`` = 1 arrives before the length of the cut packet has been
  received.

Configuration registers
-----------------------

Every configuration register is 32 bits and holds an FP32 value. Writes take
effect at the boundary step. All registers are 0 after a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - meaning
   * - 0
     - ``T``
     - epoch length, s
   * - 1
     - ``T2``
     - T^2 / 2
   * - 2
     - ``CR``
     - range correction gain per epoch, 1/s
   * - 3, 4, 5
     - ``SC0`` to ``SC2``
     - carrier NCO units per m/s, bands 0 to 2
   * - 6, 7, 8
     - ``SP0`` to ``SP2``
     - code NCO units per m/s, bands 0 to 2
   * - 9
     - ``ISC0``
     - 1 / SC0
   * - 10 to 15
     - ``QRR``, ``QRV``, ``QRA``, ``QVV``, ``QVA``, ``QAA``
     - process noise of range, rate and acceleration
   * - 16
     - ``QI``
     - process noise of the ionospheric divergence
   * - 17
     - ``QB``
     - process noise of each inter-band bias
   * - 18, 19, 20
     - ``RP0`` to ``RP2``
     - code measurement variance, m^2, bands 0 to 2
   * - 21, 22, 23
     - ``RC0`` to ``RC2``
     - carrier measurement variance, m^2, bands 0 to 2
   * - 24, 25, 26
     - ``GP0`` to ``GP2``
     - code discriminator to metres, bands 0 to 2
   * - 27, 28, 29
     - ``GC0`` to ``GC2``
     - carrier phase (cycles) to metres, bands 0 to 2
   * - 30, 31
     - ``G2``, ``G5``
     - ionospheric factors of L2 and L5 against L1
   * - 32
     - ``PTH``
     - prompt power threshold: a signal below it is absent

Status registers
----------------

Counters are 32 bits, saturate at all ones and clear on a core reset.

.. list-table::
   :header-rows: 1

   * - index
     - name
     - content
   * - 0
     - ``epoch``
     - ``[7:0]`` number of the last epoch completed, ``[31:8]`` epochs
       completed since reset
   * - 1
     - ``tracked_lo``
     - tracked bits of channels 0 to 31
   * - 2
     - ``tracked_hi``
     - ``[3:0]`` tracked bits of channels 32 to 35
   * - 3
     - ``bad_tag_count``
     - dump words with a bad tag
   * - 4
     - ``duplicate_count``
     - second dump words for one signal in one epoch
   * - 5
     - ``echo_mismatch_count``
     - dump words of tracked channels whose echo was checked and differed
   * - 6
     - ``cmd_dropped_count``
     - command words dropped, every word counted
   * - 7
     - ``malformed_count``
     - malformed packets and runs of stray words
   * - 8
     - ``truncated_count``
     - packets cut by a header or a reset
   * - 9
     - ``handover_refused_count``
     - handovers to a tracked channel
   * - 10
     - ``config_refused_count``
     - configuration writes refused with the table full
   * - 11
     - ``report_dropped_count``
     - report and status packets dropped
   * - 12
     - ``absent_count``
     - signals of tracked channels marked absent, for any reason

Resets
------

* ``core_rst_n`` alone: the filter stops, every channel becomes untracked,
  pending configuration, handovers and releases are discarded, configuration
  and status registers clear, and both packet FIFOs are emptied.
  ``dump_ready`` and ``cmd_valid`` are low while ``core_rst_n`` is asserted.
  ``dump_ready`` rises within four ``core_clk`` cycles of its release, whatever
  the state of ``fab_rst_n``. ``pkt_in_ready`` and ``pkt_out_valid`` stay low
  until the reset has been released in both domains and both FIFO halves are
  clear. RAM contents are kept but unused.
  A packet cut by the reset is counted as truncated after the counters clear,
  so ``truncated_count`` reads 1 after such a reset.
* ``fab_rst_n`` alone: tracking and commands go on. Both packet FIFOs are
  emptied, a packet partly received is discarded and counted as truncated (a
  partly written handover leaves its channel untracked), and reports produced
  meanwhile are dropped and counted.
* Each half of a packet FIFO is reset asynchronously only by the reset of its
  own port. The other domain's reset reaches it through a synchronizer as a
  synchronous clear, and the packet ports stay closed until both halves are
  clear. The Gray pointer that a half exposes to the other is never cleared
  asynchronously. It is cleared synchronously in the reset handshake, only
  while the other half ignores it, so that no sampled pointer jumps.
* ``core_rst_n`` reaches the fabric side through a two-flop synchronizer.
  ``pkt_in_ready`` and ``pkt_out_valid`` fall at the third ``fab_clk`` edge
  after ``core_rst_n`` is asserted, or at the fourth when the assertion comes
  too close to the first edge for the synchronizer to take it there. A word
  taken at the edge where ``pkt_in_ready`` falls or at one of the two edges
  before it is discarded with the FIFO's contents, and its packet counts as
  truncated.
* Each reset must be asserted for at least four cycles of the slower clock
  (40 ns), with both clocks running.

Two-port RAM access
-------------------

No word of a two-port RAM is read and written in the same cycle. The schedule
keeps this for the filter's own accesses, handover writes use only channels
whose words the filter does not read, and each RAM wrapper carries an assertion
for it.
