Niihau-TRK design review
========================

The plan was checked twice against concrete cases before design work, from
the requirements and the plan alone. The first pass covered ordinary
operation, limits, errors and mode changes, and the budgets, and gave R1 to
R11. The second covered the closed loop, the FP32 arithmetic and the
cross-domain protocols, and gave S1 to S6. Every case held for the plan as it
stood, and every fix is now in the specification or in *Niihau-TRK
interface*.

Five more faults of the plan came out later, in the first placed run, in
the NCO unit test, in the first global route and in the first routed
blocks, and are listed as D1 to D5. Faults of the RTL found by
the tests are not listed.

The last column names the tests and runs that cover each case. Bench runs
are named by their plusarg (``test=workload`` and so on), and every one of
them is in the bench's run list. "Not run yet" marks a check that the
repository cannot make yet.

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
       balance. The generated epoch is 12,491 cycles at two lanes
       (``tools/gen_schedule.py --lanes 2``), and the workload run measures
       12,425.
     - * ``tools/gen_schedule.py``, ``FIGURE epoch_cycles``
       * ``tests/model/test_schedule.py`` (the tables match the model bit
         for bit, and a table built for a three-cycle lane fails)
       * ``tests/sequencer/run.sh`` (sequencer and datapath against the
         model at two and three lanes)
       * ``tests/lane/run.sh``
       * ``scripts/stage_balance.tcl``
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
       * ``test=fabcut`` (``fab_rst_n`` swept across the end of 108
         handovers)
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
       * ``scripts/reset_4state/run.sh`` (no control output unknown in or
         after each reset)
   * - R6
     - A handover wrote no NCO words, so a new satellite's first NCO step
       read words never written (unknown in RTL, random in gates), and a
       reused channel started from the previous satellite's command.
     - high
     - The handover carries the six NCO words in force and writes ``dp`` =
       0 with the state and covariance.
     - * ``test=handover`` on reused channels
       * gate simulation from random RAM contents, not run yet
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
       every lane. The budget is derived for both lane counts. ``LANES`` is
       2, with a generated epoch of 12,491 cycles.
     - * ``tools/gen_schedule.py --lanes 2`` and ``--lanes 3``
       * ``tests/sequencer/run.sh`` at two and three lanes
       * ``test=workload`` at ``LANES`` = 2, 12,425 cycles
   * - R10
     - Sized from the cells at synthesis, the core read 54%, but the tree,
       hold buffers, tie cells for the unused SRAM inputs and repair add 15 to
       20%, giving 58 to 60% routed. The die with its margin came out 1.48:1,
       and the SRAM data hold is 1.03 ns, not 0.85.
     - medium
     - Utilization is counted on the routed block and the core is sized
       with the 20% in. ``LANES`` and the outline are set from the first
       placed run (D1). The specification uses the 1.03 ns hold.
     - * ``scripts/check_floorplan.sh``, utilization and outline on the
         placed block (runs 002 to 004)
       * the same check on the routed block: 54.5% on run 031's block
         (r022zi, the previous RTL), and the die area kept at RTL freeze
         (run 031); 57.0% on run 033's block (base_eco), a miss that stays
         open
   * - R11
     - The macro column leaves about 0.95 mm2 west of it. With all logic
       there, the west strip runs at 68% at synthesis and 82% after the tree
       and repair.
     - medium
     - Every region has a density target of at most 65%. The gaps beside
       the covariance RAMs first held part of the lane cluster. Global
       routing overflowed there (D3), so the gaps are now blocked but for a
       capture band, and the west strip held the whole cluster at 60.0%
       when placed (run 010), 69.1% routed (run 015). From run 019 the
       gaps are 120 um (40 um under the state RAM), the column ends about
       560 um lower, and the north band spans the core above it: placed,
       the west strip holds 42.5% and the north band 51.5% (flow variant
       r022).
     - * ``scripts/check_floorplan.sh``, density per region on the placed
         block (runs 002 to 010, at most 60.0%; run 019, at most 51.5%)
       * ``scripts/layout_picture.tcl``, placement picture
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
       * ``tests/sequencer/run.sh`` (prediction with ``dp`` against the
         model)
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
       * ``scripts/reset_4state/run.sh``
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
       dropped when set N+1 writes its first NCO word, and a marker follows
       with the number dropped (marker queue as settled in D2).
     - * ``test=cmdstall``
       * ``tests/frontend/run.sh`` (hold while ``cmd_ready`` is low, drop
         across two new sets)
   * - D1
     - The plan's 650,000 um2 of cells (about 33,000 placed cells) was
       short. Run 001 measured 1.017 mm2 of cells with scan at three lanes
       and placed them at 65.1% on the planned outline, against 54% planned
       for the routed block.
     - high
     - The outline was derived again from the measured area, first for
       three lanes (1,521.12 x 2,283.12 um) and then for two lanes, to a
       die of 1,471.68 x 2,207.52 um. ``LANES`` is 2, which saves about
       7,000 cells. The placed block (52,646 instances in run 010) is still
       well above 33,000.
     - * ``scripts/check_floorplan.sh`` (run 002 onwards, 50.4% placed in
         run 010)
   * - D2
     - "The marker of a set is always sent" needs an unbounded marker
       queue. With ``cmd_ready`` low across four new sets, the fourth set
       found every slot of the sender held and was refused, so its words and
       marker were never sent.
     - medium
     - A set leaves the sender's queue when its marker is loaded, at most
       one marker waits, and a newer due marker replaces it and adds its
       dropped count. A set without a tracked channel drops the previous
       set's unsent words when it ends.
     - * ``tests/frontend/run.sh`` (a marker stuck across three and four new
         sets, an empty set)
       * ``test=cmdstall``
   * - D3
     - Logic regions in the gaps between macros put cells on both sides of
       the macro column, whose nets cannot cross it below Metal5. Global
       routing still had 6,856 overflows after 15 rounds.
     - high
     - The gaps between macros are placement blockages except a 30 um
       capture band under each macro, and the placement density is 0.65.
     - * run 010, global route with no overflow
       * ``scripts/check_floorplan.sh``, density of each band and strip
   * - D4
     - Capture bands of the macro column hold logic whose nets run to
       another band. Metal2 to Metal4 cannot cross a macro, so such a net
       leaves the column and comes back; placement and the tree's repair
       time it by its Steiner length. Run 011 missed setup by 2.77 ns and
       run 012 by 5.22 ns at sign-off, where the tree's repair read -0.24
       and -0.10 ns, with slews up to 5.2 ns.
     - high
     - Design and timing repair run again on global-route parasitics,
       which follow the detours (``SKIP_INCREMENTAL_REPAIR = 0``, commit
       fa14a36), with wire capacitance per layer fitted to run 013's
       extraction and scaled per corner as sign-off scales it
       (``flow/rc.tcl``, run 014). Still to come: keep each band to its own
       macro's capture logic.
     - * run 013 (flow variant r017): -0.315 ns at global route, -2.344
         ns at sign-off on the routed block (run 012: -5.223 ns)
       * sign-off ``slack`` and ``electrical`` (open)
   * - D5
     - The state RAM's pins face south, into its capture band, but its
       read data feed the north band, so placement put the capture flops
       north of the macro and each read-data net runs around its 784 um
       width (270 fF on an SRAM output whose limit is 64 fF, run 011).
     - high
     - The state RAM is mirrored (MX), its pins facing the north band, and
       the gap under it is blocked (``flow/macros.tcl``, run 015). With the
       pins south, run 014's global route also found the write data
       detoured: the last gate of the write-data mux in the north band, its
       capture flop south of the macro (392 fF, -2.373 ns).
     - * run 015 (flow variant r019): -1.262 ns at global route, the worst
         endpoints in lane stage 1, none at the state RAM
       * ``scripts/check_floorplan.sh``: the state RAM's orientation and
         its pin-edge keep-out
       * sign-off ``electrical`` (see the README for the figures)
