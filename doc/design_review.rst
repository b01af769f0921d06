Niihau-TRK design review
========================

The plan was checked twice against concrete cases before design work, from
the requirements and the plan alone. The first pass covered ordinary
operation, limits, errors and mode changes, and the budgets, and gave R1 to
R11. The second covered the closed loop, the FP32 arithmetic and the
cross-domain protocols, and gave S1 to S6. Every case held for the plan as it
stood, and every fix is now in the specification or in *Niihau-TRK
interface*.

The last column names the tests and runs that cover each case. Bench runs
are named by their plusarg (``test=workload`` and so on). They are written
and stay listed in ``tb/pending`` until the top level is complete. "No test
yet" marks a check that is not in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Without a bypass into stage 1, a dependent operation issued five or six
       cycles after its producer. An update then took 54 to 62 cycles and an
       epoch 12,700 to 14,400, at or past the 14,322-cycle window.
     - high
     - Every lane's result register feeds stage 1 of every lane, so
       dependent operations issue four cycles apart. The lanes form one
       cluster and stage 1 carries the bypass within the 0.7 ns stage
       balance. The generated epoch is 12,256 cycles at three lanes.
     - * ``tools/gen_schedule.py``, ``FIGURE epoch_cycles``
       * ``tests/model/test_schedule.py`` (the tables match the model bit
         for bit, and a table built for a three-cycle lane fails)
       * ``tests/lane/run.sh``
       * ``scripts/stage_balance.tcl``, no test yet
       * ``test=workload``, ``FIGURE epoch_cycles``
   * - R2
     - With dumps offered as fast as the ping-pong allowed, a queued dump
       waited a whole epoch for its bank. Its commands came about 22,000
       cycles after it while the epoch figure printed about 11,000.
     - high
     - The workload run offers each dump right after the previous
       command-set marker and counts from the end-of-dump marker to the
       command-set marker. A separate overlap run exercises the ping-pong and
       is compared word for word without measuring the window.
     - * ``test=workload``
       * ``test=overlap``
   * - R3
     - With ``cmd_ready`` low across two dumps, the sequencer stalled on a
       full command queue and ingest kept its bank. The dump port stayed
       closed, so the correlator bank could not dump to reopen commands.
     - high
     - NCO words go to the state RAM and a sender presents them from
       reserved port slots. The filter never waits on ``cmd_ready``, and late
       words are dropped and counted (rule as settled in S6).
     - * ``test=cmdstall``
       * ``tests/frontend/run.sh`` (NCO unit with ``cmd_ready`` low across
         two sets)
   * - R4
     - A handover of 34 words did not fit the 16-word inbound FIFO and had
       no RAM to wait in. Holding the RAMs for a truncated packet stopped the
       filter, and writing in parts ran a tracked channel on mixed
       covariance.
     - high
     - A handover is written into an untracked channel as it arrives, and
       the channel is tracked from the next boundary only if the packet
       arrived whole. A handover to a tracked channel is refused and counted.
       Configuration writes wait in a four-entry pending table.
     - * ``test=handover`` (truncated, refused, 36 in one epoch)
       * ``test=fabreset`` in mid-handover
       * ``tests/packet/run.sh``
   * - R5
     - A core reset dropped the core write pointer from 9 to 0 while the
       fabric side sampled its Gray code, so the fabric side saw 12 or 29
       words and sent stale ones. ``pkt_in_ready`` still accepted words after
       the core reset began.
     - high
     - The packet ports stay closed until both halves of each FIFO are
       clear and both resets are released (reset rule as settled in S4). A
       receiver recognizes a packet cut by a reset by the first-word bit.
     - * ``test=corereset`` with the packet port stalled mid-packet
       * ``test=fabreset``
       * ``tests/packet/run.sh`` (each reset cutting an inbound and an
         outbound packet)
   * - R6
     - A handover wrote no NCO words, so a new satellite's first NCO step
       read words never written (unknown in RTL, random in gates), and a
       reused channel started from the previous satellite's command.
     - high
     - The handover carries the six NCO words in force and writes ``dp`` =
       0 with the state and covariance.
     - * ``test=handover`` on reused channels
       * the bench on the netlist from random RAM contents, not run yet
   * - R7
     - With epochs back to back, a handover for channel 35 written at the
       boundary was overwritten by channel 35's late NCO write, and a
       configuration write changed the band constants under that NCO step.
     - medium
     - The boundary is an explicit step of the table, after the last
       channel's NCO words and report are written, and its cycles are in the
       epoch budget.
     - * ``test=boundary35``
   * - R8
     - Command words carried no set identifier, so a dump's echo could not
       say which set was applied, and words applied an epoch late went
       unnoticed.
     - medium
     - A command-set marker with the set number closes each set. Ingest
       compares the echo and marks a mismatching signal absent and counts it
       (timeline as settled in S3).
     - * ``test=echo``
   * - R9
     - With ``LANES`` = 2, covariance RAM 2 had no lane to update it and no
       write path, and the budget did not show the longer pass.
     - medium
     - The bank-to-lane mapping is a parameter of the generator and the
       RTL, and each covariance RAM's write port has a data multiplexer from
       every lane. The budget is derived for both lane counts, and the
       generated epoch at two lanes is 12,436 cycles.
     - * ``tools/gen_schedule.py --lanes 2`` and ``--lanes 3``
       * ``test=workload`` at the chosen count
   * - R10
     - Sized from the cells at synthesis, the core read 54%, but the tree,
       hold buffers, tie cells for the unused SRAM inputs and repair add 15 to
       20%, giving 58 to 60% routed. The die with its margin came out 1.48:1,
       and the SRAM data hold is 1.03 ns, not 0.85.
     - medium
     - Utilization is counted on the routed block. The core is sized with
       the 20% in (2.51 mm2), the die is 1,327 x 1,990 um (1.5:1) with a
       20 um inset, and ``LANES`` and the outline are set from the first
       placed run. The specification uses the 1.03 ns hold.
     - * ``scripts/check_floorplan``, utilization and outline on the routed
         block, no test yet
   * - R11
     - The macro column leaves about 0.95 mm2 west of it. With all logic
       there, the west strip runs at 68% at synthesis and 82% after the tree
       and repair.
     - medium
     - The gaps beside the covariance RAMs are logic regions holding part of
       the lane cluster, and every region has a density target of at most
       65%.
     - * ``scripts/check_floorplan``, density per region, no test yet
   * - S1
     - Prediction ignored the filter's own commands. A 10 m/s rate error
       was commanded away, yet the filter kept predicting it and commanded
       it again, and the state RAM had no word for the applied correction.
     - high
     - Prediction subtracts the applied correction ``dp`` of the last set
       (specification, "Filter"). State RAM word 216 + c keeps ``dp``, and
       the configuration moved from state RAM words to registers.
     - * ``tests/model/test_closed_loop.py`` (the loop converges and holds
         lock with the set in force two dumps later)
       * ``test=workload``
   * - S2
     - With handover variances of 900 and 25 m2, the L1 carrier row
       [1, -1] and R = 4e-6 m2, S = 925.000004 rounds to 925, and the updated
       P_rr - 2 P_ri + P_ii is -1.7e-5 m2. The next gain has the wrong sign.
     - high
     - S = (1 + 2^-18)(h u) + R (specification, "Filter"). In the same case
       the updated variance is then +3.6e-3 m2, well above the rounding
       error of the subtraction.
     - * ``tests/model/test_closed_loop.py`` (this case with and without the
         margin)
   * - S3
     - The echo was compared with the last set sent. With the one-epoch
       command lag, dump N+1 carries echo N-1, so every measurement was
       marked absent.
     - high
     - Dump M is compared with E(M), the last set whose marker was taken
       before the previous end-of-dump marker ("Echo check" in *Niihau-TRK
       interface*). The check is skipped in the first two epochs after a
       core reset and after a channel becomes tracked.
     - * ``test=echo`` (mismatches in and out of the checked epochs, a late
         set)
       * ``tests/frontend/run.sh`` (set markers taken next to end-of-dump
         markers)
   * - S4
     - The reset of one domain asynchronously cleared FIFO flip-flops that
       feed running logic in the other domain.
     - high
     - Each FIFO half is reset asynchronously only by its own domain's
       reset. The other reset reaches it through a synchronizer as a
       synchronous clear, and the packet ports stay closed until both halves
       are clear.
     - * ``test=corereset``
       * ``test=fabreset``
       * ``tests/packet/run.sh``
   * - S5
     - Inbound packets had no framing, so after a core reset or a truncated
       packet the parser took a payload word for a header and the stream
       stayed misaligned.
     - high
     - ``pkt_in_first`` and ``pkt_out_first`` mark every header. A header
       cuts the packet in progress, and stray payload words are dropped and
       counted.
     - * ``test=corereset`` and ``test=fabreset`` in mid-packet
       * ``test=errors`` (malformed and stray packets)
       * ``tests/packet/run.sh``
   * - S6
     - Dropping late commands at the next end-of-dump marker could withdraw
       a word already presented, which breaks valid/ready, and could discard
       a whole epoch's set.
     - high
     - A presented word is held until taken. Unsent words of set N are
       dropped when set N+1 writes its first NCO word, and marker N is always
       sent with the number dropped.
     - * ``test=cmdstall``
       * ``test=backpressure``
       * ``tests/frontend/run.sh`` (hold while ``cmd_ready`` is low, drop
         across two new sets)
