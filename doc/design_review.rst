Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, working
concrete cases through it. A second reading of the plan against the requirements found six more cases. The table
keeps each fault that held, its severity, the fix now in the design, and the test or run that covers it. A test
marked *not built yet* is planned and is listed in the known issues of the README until it exists.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Snoop fence. A BISnpInv waited for the newest older response of its scheduler, so evicting reads were
       always late at 10 µs latency, the conflict queues filled at 64 µs, and the first eviction deadlocked when
       the evicting request's own response was allocated first.
     - high
     - The directory entry names the scheduler entry of the line's last response, and a snoop waits for that
       one and for older responses of its line only, never for other lines (bar a drain of its scheduler when its
       four line groups are in use). The evicting request's response is allocated when it is replayed after the
       BIRsp.
     - Murphi message model, where the old fence (``old-fence``) hangs and the final rule passes. Model tests
       ``test_biconflictack_waits_for_the_named_response`` and ``test_fence_ignores_a_reused_scheduler_entry``.
       Scenarios ``model_messages_fence_reuse`` and ``model_messages_snoop_order``. Top-level eviction traffic at the
       shortest and longest latencies (``test_directory_evictions``) passes.
   * - 2
     - Writes and BIConflict crossing a snoop. The host writes back X and answers BIRspI only after the write's
       Cmp, but the plan parked the MemWr until the BIRsp. BIConflict was parked the same way.
     - high
     - Only MemRd and MemInv park. MemWr and MemWrPtl are written at once, and BIConflict travels on RwD and is
       answered at once with BIConflictAck after the line's last response.
     - Murphi message model with a CXL 3 host (``write-lost`` fails, the final rule passes). Model tests
       ``test_writeback_crossing_a_snoop`` and ``test_biconflict_crossing_a_snoop``. Scenarios
       ``model_messages_writeback_snoop`` and ``model_pipeline_writeback_keeps_pending``. Top-level tests
       ``test_writeback_crossing_snoop`` and ``test_biconflict`` pass.
   * - 3
     - Full conflict queue in front of BIRsp. The 17th read parked on one entry stalled the in-order tracker, and
       the BIRsp that would have freed the queue sat behind it.
     - high
     - The tracker sends a Req only with a free conflict-queue credit and serves class queues independently.
       BIRsp and the answering RwD messages reach each bank through their own input ahead of requests.
     - Murphi pipeline model (``pipeline-shared-input`` hangs). Model test
       ``test_conflict_queue_full_holds_later_requests``, scenario ``model_pipeline_full_queue_birsp``, the bank unit
       bench with 20 requests on one entry. Top-level test ``test_parked_requests_beyond_queue`` passes.
   * - 4
     - TX complement of the clock phases. The RX delay followed the core phase, TX followed the core frame, and
       each CLKDIVF's start phase moved the TX word grid, so idle latency moved by 3.3 to 13.3 ns between
       retrains.
     - high
     - Each CLKDIVF is reset until its edges sit one ``eclk`` after a core edge. The TX PLL runs 1:1. RX aligns in
       fabric and records its delay, TX applies the complement counted from the RX superframe.
     - Link unit bench with random skews and start phases (``tb/link``). Top-level
       ``test_idle_latency_over_retrains_and_resets`` passes.
   * - 5
     - Latency floor against the SDRAM crossings. Idle read completion varied by about 90 ns with the crossings
       and refresh, so a response below the worst case went in one TX flit or the next.
     - high
     - Each class has a floor, the worst-case idle completion rounded up to a TX slot (specification, Latency
       floors). The register holds at least the floor and reads back what it holds.
     - Model tests ``test_latency_clamping_and_read_back`` and ``test_clamped_latency_applies_to_responses``.
       Top-level ``test_idle_latency_at_floor_with_drift`` passes with the responses at the floors exactly.
   * - 6
     - SDRAM reset drain. Resetting one side of a dual-clock FIFO replayed old commands, and clearing both lost a
       read whose scheduler entry then never filled.
     - high
     - The bridge closes, the controller finishes accepted commands, unfinished reads return poisoned and are
       counted, and both FIFO sides are reset together through a handshake.
     - SDRAM unit bench, reset with a read in every stage (``tb/sdram``). Model test
       ``test_read_in_flight_at_an_sdram_reset_is_answered``. Top-level ``test_sdram_reset_mid_traffic`` passes.
   * - 7
     - Latency decrease in mid-traffic. A per-class clamp held 998 µs of reads to the old last deadline, and
       about 500 responses fell due in one slot.
     - medium
     - No clamp. A latency write applies to requests that arrive after it, and responses are not ordered within a
       class.
     - Model test ``test_latency_change_in_mid_traffic`` and the scheduler unit bench. Top-level
       ``test_latency_change_mid_traffic`` passes.
   * - 8
     - Calendar range. 16 bits of core cycles needed 6,144 slots and three EBRs for the heads alone, and 1 ms
       wrapped the calendar.
     - medium
     - A calendar of 1,024 TX slots (218 µs) in one 1K×18 block RAM, and latencies from the floor to 937 slots
       (199.9 µs).
     - Model test ``test_latency_clamping_and_read_back``. A run at 200 µs: *not built yet*.
   * - 9
     - Replay buffer EBRs. 32 flits of 256-bit words needed eight block RAMs, against six for the whole link.
     - medium
     - The replay buffer holds 64-bit link words on ``tx_sclk`` after the CRC, 1,024 words in four 1K×18 block
       RAMs with output registers.
     - Cell mapping check (``scripts/check_cells.sh``: 1,024 × 64 with output registers is four DP16KD), the
       link unit bench's replay of 32 flits, the loopback bench's full 32-flit replay. Synthesis utilization of the
       whole design: see ``runs/``.
   * - 10
     - Partial-write budget. Half reads and half read-modify-write partial writes in one bank give 3.53 M lines/s
       against the required 4 M.
     - medium
     - The specification adds the read-modify-write to the budget and states that 4 M lines/s hold with up to
       half of the writes partial (specification, SDRAM).
     - Specification, SDRAM, and the SDRAM unit bench's throughput run. Long top-level run at 4 M accesses a
       second: *not built yet*.
   * - 11
     - Oscillator pin. Banks 4 and 8 have no PCLK or GPLL input, and no top pin is both a PCLK and the local PLL's
       dedicated input.
     - low
     - The oscillator enters on a PCLK pin of top bank 0, and the local PLL takes it through the clock network.
     - Pin check ``scripts/check_lpf.py`` and the placed top level (``runs/``).
   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Scheduler entry reuse. With a one-bit generation, a reused scheduler entry can carry the same index and
       generation that an evicted line's directory entry names. The snoop then waits for the evicting request's
       own response, which waits for the snoop's BIRsp, and the bank hangs. About one eviction of an old line in
       1,024 is exposed.
     - high
     - Each scheduler entry stores its line. A snoop or BIConflictAck waits only while the named entry holds, with
       the named generation, a served response for the same line, and entries are allocated at service.
     - Murphi message model: ``old-fence``, ``fence-line-only`` and ``fence-not-ack`` hang, the final rule
       passes. Model test ``test_fence_ignores_a_reused_scheduler_entry``. Scenarios
       ``model_messages_fence_reuse``, ``model_messages_ack_own_entry`` and ``model_messages_fence_parked``.
   * - 13
     - Idle latency against the request's flit position. Stamping arrival by core cycle put the three flits of a
       superframe 0, 1 or 2 link cycles from a core edge, so one latency setting gave responses a whole flit
       (128 UI) apart by position.
     - high
     - Arrival is the RX flit number, and a response leaves in TX flit ``n + L`` with ``L`` in TX slots. TX flit
       ``k`` leaves 64 UI after RX flit ``k`` arrives.
     - Model test ``test_latency_is_the_same_for_every_slot_and_flit``. Link unit bench (64 UI for random skews
       and phases). Top-level ``test_idle_latency_at_floor_with_drift`` passes, with TX flit ``k`` 64 UI after RX
       flit ``k`` and the idle latency 128 L + 64 UI at the pins.
   * - 14
     - A partial write over an uncorrectable word re-encoded the corrupt word, and the next read returned wrong
       data with poison clear.
     - high
     - An uncorrectable word not wholly overwritten is written back with its check byte inverted, which always
       decodes as uncorrectable.
     - Model tests ``test_poison_pattern_after_a_partial_write`` and
       ``test_poison_pattern_survives_a_partial_write_elsewhere``, and the SDRAM unit bench's case.
   * - 15
     - A link reset dropped a queued BISnpInv but left its entry pending, so every later read of that entry parked
       until the conflict queue filled and the Req queue stopped.
     - high
     - A link reset cancels unanswered snoops at both ends. After training each bank sends BISnpInv again for every
       snoop that was outstanding and discards parked requests.
     - Murphi message model: ``no-resend`` fails its liveness check and ``keep-parked`` its message check.
       Model test ``test_link_reset``. Scenarios ``model_messages_reset_resend`` and ``model_messages_reset_parked``.
       Bank unit bench. Top-level test ``test_each_reset_mid_traffic`` passes.
   * - 16
     - A core reset cleared the queues but not the tester's credits, so credits either doubled or leaked.
     - high
     - A core reset also restarts the link layer. Training flits with ``hold`` are sent during the sweep, both ends
       cancel outstanding messages, and credits restart at the initial grant.
     - Model tests ``test_core_reset`` and ``test_core_reset_restarts_credits``. Top-level test
       ``test_each_reset_mid_traffic`` passes.
   * - 17
     - Snoops filled the 16-line in-flight table, and the writebacks that the host must send before answering them
       could not get an entry.
     - high
     - A Req is admitted only with a free in-flight entry, and one entry of each bank is reserved for RwD, which
       always completes without a snoop response.
     - Murphi message model: ``old-admission`` hangs. Model test ``test_inflight_reserve_keeps_writes_moving``,
       scenario ``model_messages_inflight_reserve``, bank unit bench (write reserve).

Review of the timing changes
----------------------------

Four changes made to close the clocks of the whole device were reviewed by a reviewer who had only the
requirements, the interface document and the specification: the link CRC in 64-bit steps on the link clocks, the
registered offer and take between the schedulers and the packer, the pipelined SDRAM command choice with its pins
in the I/O cells, and the pipelined host port. Nothing was found against the host port. Rows marked *open* are in
the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Latency floors. With the SDRAM bench's measured read times behind a partial write (960 ns) and a write's
       17-cycle hold in the bridge, the floor table's arithmetic gives 9 to 10 slots for DRS and 6 to 7 for NDR,
       against the floors of 8 and 4.
     - high
     - *Open.* The floors are the idle completion time, and the idle test at the pins meets them. With writes
       ahead a response can be late and is counted. At the required load two draws were clean at 12 and 17 or
       18 slots and two left one response late at 12 and 18, so the specification gives the host a margin.
       The table's rows are not yet recomputed from the measured figures.
     - ``test_idle_latency_at_floor_with_drift`` (idle, passes at 4 and 8); ``test_required_load`` in
       ``runs/rates.md`` (12 and 18 at the required load, three draws).
   * - R2
     - Clock loss. Between the switch of ``core_clk`` to the local oscillator and the link reset, ``rx_sclk``
       still runs on the coasting PLL, and the RX crossing register is captured asynchronously. Its CRC verdict is
       one held bit, so a torn capture can pair garbage words with the previous flit's good verdict. The old CRC on
       ``core_clk`` ran over the captured words and would have dropped such a flit.
     - high
     - The link's logic on ``core_clk`` is now held in reset with the link domains, and the clocking sequence drops
       the link first and switches ``core_clk`` three ``eth_clk`` cycles later, so no RX word is taken on the
       switched clock. The asynchronous reset path from ``link_up`` to the link's core-side registers is not timed
       by nextpnr; it must be shorter than those 24 ns.
     - ``clock_switch_check`` in the top-level testbench: at every switch the link's core-side logic must have
       been in reset an ``eth_clk`` cycle earlier. It fires in ``test_clock_loss_mid_traffic`` with the old
       sequence. The primitive models still never tear a capture.
   * - R3
     - One scheduler holds every due response. The packer takes from one scheduler at most every other cycle, so
       only five or six of fifteen ready Cmp due in one slot go into that flit, and the rest leave late with room
       left in it.
     - medium
     - The interface document lists this as a cause of a late response. *Open:* showing two entries that the take
       can name would restore one take a cycle.
     - Late counting is checked by the top-level scoreboard against ``LATE_RESPONSES``; no test fills one
       scheduler alone.
   * - R4
     - First fit within one scheduler. A Cmp behind a MemData that does not fit waits with it, although the
       interface document said a response without data fills the room behind such a MemData.
     - medium
     - The interface document now limits first fit to other schedulers' responses. This predates the change.
     - Packer unit bench (order checks per take).
   * - R5
     - A core reset in mid-flit. The specification said a flit read out of step after a core reset leaves with its
       CRC complemented, while the interface document says the flit being sent leaves whole.
     - medium
     - The specification now names only a grid jump in training and a hung core; a core reset lets the flit leave
       whole.
     - ``test_core_reset_keeps_training`` and ``test_each_reset_mid_traffic`` (flits after a core reset are
       whole and scored).
   * - R6
     - The rule that hides a fenced snoop in a cycle that "may allocate" its named entry, read literally, can hide
       it for ever on an idle device.
     - medium
     - The specification now states the scheduler's condition, an allocation of the named entry and generation in
       that cycle. Whether that condition can hold under the generation rule was not analysed further.
     - Scheduler unit bench, fence and refence runs.
   * - R7
     - The registered take and skid read the fence state and write it by a release two cycles later, a pipeline of
       the kind that the requirements ask to be model-checked cycle by cycle.
     - medium
     - *Open.* No Murphi model of the scheduler and packer exists.
     - Scheduler and packer unit benches with their mutant tables only.
   * - R8
     - The SDRAM bench's 3.97 M lines a second at "50 % partial writes" read as below the required rate.
     - medium
     - The figure is for half of all accesses partial; at the required mix (a quarter) the bench gives 4.76 M, and
       the specification now says so. The long run holds 4.00 M a second at the top level, with the I/O
       registers.
     - SDRAM throughput bench; ``test_required_load``.
   * - R9
     - Floor table rows: the closed-page read is at least 25 cycles with a five-cycle capture, and the MemWr column
       counts the command FIFO but not the write's hold in the bridge.
     - medium
     - *Open,* with R1.
     - As R1.
   * - R10
     - The packer's figures that verification needs (its build window, the snoop take rate, whether a snoop can
       take a cycle in which a due response's scheduler is blocked) are not given, and "offered in that cycle"
       should be the previous cycle.
     - low
     - The interface document now says the previous cycle. *Open:* the build window and snoop rate.
     - Packer unit bench.
   * - R11
     - SDRAM I/O budget: the read capture window and the DQ turnaround are not budgeted in the documents.
     - low
     - The specification's SDRAM I/O timing budget derives the read capture edge, the pin clock phase, the
       command setup and hold and the turnaround from assumed SDRAM, FPGA and board figures.
     - None yet.
   * - R12
     - The word-7 load slot of each flit position in the superframe is given only for the third flit.
     - low
     - *Open.*
     - The hold-window assertions in the link bench, and ``crossing_hold_check`` on the RX crossing register in
       every top-level test.
   * - R13
     - The read buffer is called 128-line and 4 × 32-line; split per scheduler, 2 M reads a second to one
       scheduler are covered for 16 µs, not 64 µs.
     - low
     - The specification now derives the buffer per scheduler: 22 of its 32 lines are sure to be used, which
       cover 44 µs at 2 M reads a second spread over the four schedulers, and 1.37 M reads a second in all at
       64 µs. The 64 µs figure at 2 M a second stays unmet (README known issues).
     - Scheduler unit bench, buffer test (24.1 to 24.3 lines in use on average); ``test_drs_latency_at_maximum``.
   * - R14
     - The late rule "not the slot being built" has no modular window, and the 937-slot maximum is given without
       its derivation.
     - low
     - 937 slots is the largest latency under 200 µs (937 × 213.3 ns = 199.9 µs). *Open:* the window.
     - ``test_drs_latency_at_maximum``.
