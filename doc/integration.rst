Niihau-TRK integration notes
============================

``trk`` is a hard block that sits beside the correlator bank. It takes the
bank's dumps and returns NCO commands on ``core_clk``, which it shares with
the bank, and it talks to the processor over two packet ports on
``fab_clk``. The outline is 1,471.68 x 2,207.52 um with the long side west,
facing the correlator bank. The figures in these notes come from the
specification.

.. note::

   The block is not signed off. The routed block of run 033 (ECO variant
   base_eco), which ``make signoff`` builds from a clean checkout, fails
   the sign-off command on hold at the fast and typical corners (-0.235
   ns at the handover registers) and its record, and our clock tree check
   (slow core_clk 1.787 to 3.020 ns, skew 1.233 ns) and utilization
   (57.0%); ``signoff/pending`` lists each miss. ``make handoff`` wrote
   the views below from that block for early integration. RTL freeze
   stands on the RTL of commit 5328539; the outline, pins and supply pins
   are as they will stay. Run 031's r022zi, which passed the sign-off
   command, is of the previous RTL.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - count
   * - west, south half
     - ``dump_valid``, ``dump_ready``, ``dump_tag[7:0]``, ``dump_data[63:0]``
     - ``core_clk``
     - 74
   * - west, middle
     - ``core_clk``, ``core_rst_n``
     -
     - 2
   * - west, north half
     - ``cmd_valid``, ``cmd_ready``, ``cmd_tag[7:0]``, ``cmd_data[63:0]``
     - ``core_clk``
     - 74
   * - north
     - ``pkt_in_valid``, ``pkt_in_ready``, ``pkt_in_first``,
       ``pkt_in_data[31:0]``, ``pkt_out_valid``, ``pkt_out_ready``,
       ``pkt_out_first``, ``pkt_out_data[31:0]``, ``fab_clk``, ``fab_rst_n``
     - ``fab_clk``
     - 72
   * - south, west part
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - test clock
     - 18
   * - east
     - none, the macro column stands there
     -
     - 0

* Signal pins and all block routing use Metal1 to Metal5. The power grid
  uses Metal5 and TopMetal1. TopMetal2 is free over the whole block for the
  top level's grid and signals.
* Field formats, handshakes and outcomes at every port are in *Niihau-TRK
  interface*.

Clocks
------

* ``core_clk`` (6.982 ns, 143.22 MHz) enters at the middle of the west edge.
  Our insertion delay from the pin to the registers is at most 2.7 ns, with
  at most 0.6 ns of skew, at every corner. Run 033's block misses both:
  1.787 to 3.020 ns at the slow corner and 0.789 to 1.425 ns at the fast
  one, the latest sinks being the handover registers; plan the bank's
  balance on the limits, not on these figures.
* The correlator bank's registers that face our dump and command ports must
  see ``core_clk`` at the same mean arrival as ours. The top therefore
  balances the bank's tree against our pin arrival plus our insertion
  delay. Any imbalance comes straight out of the 2.5 ns and 2.8 ns outside
  budgets below, on one side or the other.
* ``fab_clk`` (10.0 ns, 100 MHz) enters on the north edge and is
  asynchronous to ``core_clk``. It needs no balance with anything outside
  the packet path.
* The routed block's ECO delays the clocks of some internal registers for
  setup (useful skew), never of a register on a port path, so the
  insertion delay in our Liberty model applies to every port register
  alike.

Port budgets
------------

Each budget is the share of the clock period that the top level may use
outside our pins, counted from the mean clock arrival at the registers. We
keep the rest inside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside, input / output
     - our side assumes
   * - dump
     - ``core_clk``
     - 2.5 / 2.8 ns
     - ``sg13g2_buf_2`` driving, 10 fF load
   * - command
     - ``core_clk``
     - 2.5 / 2.8 ns
     - ``sg13g2_buf_2`` driving, 10 fF load
   * - packet in, packet out
     - ``fab_clk``
     - 5.0 / 5.0 ns
     - ``sg13g2_buf_2`` driving, 20 fF load
   * - scan
     - test clock, 40 ns
     - 10 / 10 ns
     - ``sg13g2_buf_2`` driving, 20 fF load

The dump and command budgets assume the correlator bank next to our west
edge. The packet budgets assume a processor across the die.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low, asserted asynchronously and
released inside the block through a synchronizer in their own domain.

* Either reset may be asserted alone at any time, also in mid-traffic. What
  each does at the ports is in "Resets" of *Niihau-TRK interface*.
* Assert each reset for at least 40 ns (four cycles of the slower clock),
  with both clocks running while it is asserted and released. The other
  domain's half of each packet FIFO clears through a request and
  acknowledge handshake across the synchronizers. The request is held until
  the other domain has answered, and the packet ports reopen only when both
  halves are clear.
* ``core_rst_n`` reaches the packet ports through a synchronizer.
  ``pkt_in_ready`` and ``pkt_out_valid`` fall at the third ``fab_clk`` edge
  after it is asserted, or at the fourth when the synchronizer misses the
  first edge. Words taken at those edges are discarded, and their packet
  counts as truncated, so ``truncated_count`` reads 1 after a core reset
  that cut an inbound packet.
* At power-up, assert both resets together and release them in either order.
  ``pkt_in_ready`` and ``pkt_out_valid`` stay low until both are released. The
  dump and command ports open once ``core_rst_n`` is released, as with a
  fabric reset alone.

Start-up after a core reset:

* Every channel is untracked and every configuration register is 0.
* The correlator bank dumps as usual. Words of untracked channels are stored
  and not used, and each set still ends with a marker.
* The processor writes the 33 configuration registers and then hands the
  satellites over. With no epoch in progress the packet engine commits each
  packet's work within 12 core cycles of its last word, so that a
  configuration and handovers whose last word is taken at least 60 core
  cycles (0.42 us) before the first end-of-dump marker are in force for it. An epoch
  takes 86.8 us of each 1 ms dump period (``test=workload``), so at other
  times most writes also commit at once.
* During an epoch, configuration writes wait in a four-entry pending table
  for the epoch's boundary step, and a write that finds the table full is
  refused. The processor checks ``config_refused_count`` after configuring.
* A channel is tracked from the next commit after its whole handover has
  arrived. The echo is checked from the dump closed by the third end-of-dump
  marker after the reset, and from a channel's third tracked epoch.

Commands
--------

The block never waits on ``cmd_ready``, and the correlator bank should keep
it high. When it does stall the port, the block behaves as follows
("Command sender outcomes" in *Niihau-TRK interface*).

* A presented word stays presented until it is taken.
* When the next set writes its first NCO word, or ends without a tracked
  channel, the unsent words of the older set are dropped.
* A set leaves the sender's queue when its marker is loaded, and at most one
  marker waits behind the presented word or marker. A newer marker that
  falls due replaces the waiting one and adds its dropped count.
* The dropped count in the marker saturates at 255, while
  ``cmd_dropped_count`` counts every dropped word.

Power
-----

* The block's ``VDD`` and ``VSS`` pins are its vertical TopMetal1 straps,
  which run across the block. The top level connects them from its
  horizontal TopMetal2 grid.
* The SRAMs' ``VDDARRAY!`` is joined to ``VDD`` inside the block, so the
  block has one supply pair.
* Our share of the static IR drop is 3% on each rail (36 mV at 1.2 V),
  counted from our TopMetal1 pins to the cells. The top level's drop up to
  those pins adds to ours, so the chip's IR limit less our 3% is what the top
  level's grid may drop. On run 033's routed block (base_eco) the sign-off
  run read 48.45 mW at the workload's activity (clock tree 22.49 mW) and a
  static drop of 0.115% (1.38 mV, the worse rail), fed over the TopMetal1
  pins.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
     - resets
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 143.22 MHz, ``fab_clk`` 100 MHz
     - as above
   * - ``shift``
     - 1
     - 1
     - both clock ports carry the 25 MHz test clock
     - held inactive by the tester, the synchronizers are bypassed

* Eight chains, balanced in length, from ``scan_in[7:0]`` to
  ``scan_out[7:0]``. Run 003 has 8,702 scan flip-flops at three lanes, about
  1,090 a chain, so a load takes about 44 us at 25 MHz.
* One chain starts with the ``fab_clk`` flip-flops and passes into
  ``core_clk`` flip-flops through a lockup latch, so the two clock trees need
  not be balanced with each other in ``shift``.
* In functional use, tie ``scan_en``, ``scan_mode`` and ``scan_in`` low.
  ``scan_out`` is driven low until scan insertion rewires it.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
     - state
   * - GDS
     - full layout, TopMetal2 left empty
     - run 033 (base_eco, not signed off)
   * - LEF abstract
     - outline, signal pins, ``VDD`` and ``VSS`` pins on TopMetal1,
       obstructions on Metal1 to TopMetal1
     - run 033 (base_eco, not signed off)
   * - Liberty
     - one file per corner (slow 1.08 V 125 C, typical 1.2 V 25 C, fast
       1.32 V -40 C)
     - run 033 (base_eco, not signed off)
   * - netlist
     - Verilog after scan insertion and routing
     - run 033 (base_eco, not signed off)
   * - SPEF
     - one file, extracted by OpenRCX with the platform's rules
     - run 033 (base_eco, not signed off)
   * - SDC
     - ``func`` and ``shift``, clocks named as their ports
     - run 033 (base_eco, not signed off)
   * - stage-delay figures and clone record
     - worst delay of each lane stage, each cloned driver's fanout and slack
       before and after
     - ``doc/clones.rst`` and ``scripts/stage_balance.tcl``, with figures at
       placement

``make handoff VARIANT=name`` writes all of these from the ECO variant
``name_eco`` into ``build/handoff``; the views of the table were written by
``make handoff VARIANT=base`` in the make-signoff clone (run 033) and are
not kept in the
repository. Each Liberty file is written in a session that loads only its own corner,
from an SDC without ``set_driving_cell``. With several corners loaded, every
view would get the slow clock-to-output. With a driving cell on the clock
port, that cell's delay would be counted into every arc, and the top level
would see our ports off from flat timing by that much.
