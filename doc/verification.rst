Buttress-CRSIC verification
===========================

The top-level testbench drives the four lanes, the north port and the ring of one ``crsic`` and compares every word on ``smp_data`` with the reference model, bit for bit. The model and the testbench are written from the specification and the interface description, not from the RTL.

Reference model
---------------

``model/crsic_model.py`` is untimed. It takes the symbol stream of each lane, the waveform loads, and the register accesses, and gives the words that leave on the east port and the register values that the ring reads back. It follows the specification at the level of symbols and samples: block check, deskew FIFOs and alignment, stream timers, cancellation, capture choice, correlation and tracker. Timing inside the block appears only where the specification fixes it in samples. ``model/make_cases.py`` writes every run's case folder under ``tests/cases/`` from a scenario given in the script, and the folders are committed with the script.

Case folders
------------

Each run reads one folder, ``tests/cases/RUN/``, whose files are read by ``$readmemh``. Unused lines are zero.

.. list-table::
   :header-rows: 1

   * - File
     - Line width
     - Content
   * - ``lanes.hex``
     - 32 bits
     - for lane 0 to 3 in turn: frequency offset in units of 0.01 ppm (signed), clock phase in ps, skew in symbols, bit offset of the word boundary (0 to 9)
   * - ``samples.hex``
     - 128 bits
     - the transmitted sample words from sample 0, which is sample 0 of the first subframe
   * - ``waves.hex``
     - 32 bits
     - waveforms of 2048 samples each, ``{Q, I}``
   * - ``script.hex``
     - 96 bits
     - the run's steps, ``{opcode[7:0], a[23:0], b[31:0], c[31:0]}``, ending with opcode 0
   * - ``expected.hex``
     - 160 bits
     - ``{flags[7:0], unused[7:0], sample[15:0], word[127:0]}`` for every word that leaves, in order, ending with flags bit 7; sample is the transmitted sample number modulo 65536; flags bit 0 marks a word that may be missing (around a reset), bit 1 marks ``smp_frame``

Script steps:

.. list-table::
   :header-rows: 1

   * - Opcode
     - Step
   * - 0x01
     - wait until the transmitters have started sample a (0 means before any sample)
   * - 0x02
     - ring write of c to register b; the answer must carry c
   * - 0x03
     - ring read of register b, which must equal c in the bits set in a, or in all 32 bits when a is 0xFFFFFF
   * - 0x04
     - load waveform c of ``waves.hex`` for stream b, with a = 0 for a correct load, 1 for ``wave_last`` one beat early, 2 for a load with ``wave_stream`` b that is expected to be discarded
   * - 0x05
     - reset: a = 0 to 3 for ``lane_rst_nN``, 4 for ``core_rst_n``, 5 for ``ring_rst_n``, held for b ns
   * - 0x06
     - lane error on lane b at the block boundary before sample c: a = 1 turns the K28.5 there into D28.5, a = 2 drops one data symbol after it
   * - 0x07
     - ring read of register b and print ``FIGURE NAME value``, with NAME ``sample_cycles`` for a = 1 and ``update_cycles`` for a = 2
   * - 0x08
     - start the transmitters, after idles on every lane for a symbols
   * - 0x09
     - wait until every expected word has left, then check that no further word leaves for b ns
   * - 0x0A
     - a ring access in the first ``ring_clk`` cycle after the reset in the previous step ends (after a ring or core reset its first byte enters the node on the third ``ring_clk`` edge after the port rises); b and c as for 0x03, with a = 1 for a read and status 0 expected, a = 2 expecting status 1, and a = 3 for a read of b whose first byte enters the node on the second edge, the last one of a ring reset, so that the node must drop the frame and no answer may leave
   * - 0x0B
     - a waveform beat offered in the first ``core_clk`` cycle after the previous reset ends, as the first beat of a correct load of waveform c for stream b
   * - 0x0C
     - a ring access to address b, where no register is, with a = 0 for a read and 1 for a write of c; the answer must carry status 2, and a read must return 0
   * - 0x0D
     - lane a sends every data symbol of samples b to c - 1 as 111100 0100, or 000011 1011 at positive disparity (a code error that keeps the running disparity)
   * - 0x0E
     - a ring access to register b[15:0] cut by a ring reset held for a ns, which falls a quarter period after the c[7:0]-th ``core_clk`` edge following the third ``ring_clk`` edge after the last request byte is driven; a read for c[8] = 0, a write of b[31:16] for c[8] = 1; no answer may leave the node, and a later read shows whether a write was done
   * - 0x0F
     - the transmitters restart their subframe grid at sample a, a multiple of 16 that no lane has reached yet, and send a marker there and every 30,720 samples after it
   * - 0x10
     - after the update of the capture whose window starts at sample b and serves a streams, read ``update_cycles`` and clear it; the value less the cycles between the words of samples b + 2047 and b + 2304 as they leave is the tracker span; once a run has measured a capture of one stream and one of a streams, in either order, the second span must exceed the first by at least 10 (a - 1), and a run that measures only one kind fails

Runs
----

The bench has twelve runs, the most that sign-off takes, each named after its plusargs, and all of them together must take under 40 seconds in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review finding
   * - ``workload``
     - two full reference-and-gap cycles with four streams, one a four-port cell, with masks that together mark every symbol; prints ``sample_cycles`` and ``update_cycles``, and gives the activity for power
     - DR2, DR3, DR6, DR9
   * - ``deskew``
     - lanes at different phases, 200 ppm apart, with 16 symbols of skew and different word boundaries; output bit-exact
     - DR1
   * - ``mbsfn``
     - an interferer with MBSFN subframes in its pattern; stream 0, with no waveform, has its only eligible window 4,808 samples after another stream's window, so just past the horizon, across the long symbol 0, and must not hold that window back
     - DR5
   * - ``late_cell``
     - an unsynchronized interferer 1,000 samples late, with a delayed tap and a timing estimate one sample early, which steps every delay up; stream 3, with no waveform, starts its subframe in the word of the late cell's second window with symbol 2 marked, and that window must give way to it
     - DR4
   * - ``offset_cells``
     - two cells 3,000 samples apart on the same ports; both must be updated
     - second review, case 1
   * - ``competing``
     - streams 2 and 3 on one grid, one symbol apart: a tie goes to the stream whose window comes first, and its next window gives way to the other, now older; the lanes stay aligned past the second marker, so the frame timer wraps from sample 30,719 to 0; 65,600 invalid codes on lane 3 while aligned, which leave as zero bytes and take its code error count to the limit of 65,535, then a clearing write to that count; stream 1 as a second port of stream 2's cell, so that the first capture serves two streams and the second one, and step 0x10 after each of the two updates
     - DR3, second review, case 1
   * - ``lane_reset``
     - each lane reset alone, the first in mid-traffic and the others 300 samples apart in the outage that follows, with a beat and a ring access right after; realignment at the next marker
     - DR7
   * - ``core_reset``
     - core reset alone in mid-traffic, ring accesses during it (status 1) and right after, a waveform beat in the first cycle after; invalid codes on lane 3 from inside the second reset to the first comma after it, none of which may be counted; reset values, kept taps, and a second setup before the lanes realign
     - DR7
   * - ``ring_reset``
     - ring reset alone in mid-traffic, with a ring access in the first cycle after it, and a frame that starts in the last cycle of another ring reset (dropped); ring resets that cut two writes while the core decodes and executes them (not done, no answer) and a read while it waits for the tap store (no answer); a cell 15 kHz off, which turns the oscillator through every sine table entry, with stream 0's timing estimate one sample late (delays step down); loop gains at their limits (``corr_shift`` 18, ``tap_shift``, ``kp_shift`` and ``ki_shift`` 0), so that the channel estimates clip at 12 bits and both integrators, started near opposite ends, clip at 24 bits; a single error in bit 0 of every captured sample, which at this ``corr_shift`` shows in the taps if a correction is missed
     - DR7
   * - ``loads``
     - waveform-load contention: a load into a full buffer, an early ``wave_last``, a load cut by its reference symbol, a load for a missing stream
     - second review, case 2
   * - ``lane_errors``
     - a K28.5 turned into D28.5 by one bit, and a one-symbol slip; realignment at the next marker, where the subframe number wraps from 39 to 0; clearing writes to ``deskew_errors`` and lane 1's ``lane_errors``
     - DR8
   * - ``taps``
     - tap-store and ring contention: ring reads and writes of taps during cancel and tracker updates, ECC injection; clearing writes to ``sample_cycles`` and ``update_cycles``, and accesses to addresses with no register (status 2)
     - DR6, DR12

Outages
~~~~~~~

``lane_reset``, ``core_reset`` and ``lane_errors`` drop alignment in mid-traffic, and the deskew realigns only at the next common marker. With the PHY's markers one subframe apart, each of these runs used to spend about 24,000 samples, three quarters of its length, waiting for that marker. Step 0x0F now restarts the transmitters' subframe grid during the outage, at sample 8,064 in ``lane_reset``, 7,040 in ``core_reset`` and 6,656 in ``lane_errors``, and the lanes realign there.

The block cannot tell this short subframe from a full one:

- out of alignment, the deskew drops every head short of a marker and does not check when markers come (specification, Deskew),
- the subframe number advances by the markers that the lanes' vote counts, which is one either way,
- the stream timers stand still during the outage and restart from the marker.

A real PHY does not shorten a subframe, so this is a stimulus of the bench and not of the PHY. The check that a marker comes exactly 30,720 samples after the last stays in ``competing``, which is aligned from one marker to the next. What the outage runs no longer show is about 24,000 samples of unaligned lane traffic. The only check that used them was the code error count of lane 3 in ``lane_errors``, which moved with its invalid codes to ``competing``, where the lanes stay aligned and the zero bytes are also checked in the words. The model and ``make_cases.py`` place the markers and the interferers' symbols on the same moved grid, and the script stops with an error when a step of the outage comes within 100 samples of the new marker.

Bad inputs
----------

``make cases`` also writes four folders that run no traffic and on which the bench must fail. They show that the newer steps can fail, and are run by hand from the project root with the bench that sign-off builds, as ``OUT/bench/obj/bench +test=bad_cut`` with OUT the sign-off output folder.

.. list-table::
   :header-rows: 1

   * - Folder
     - Step
     - Failure
   * - ``bad_unmapped``
     - 0x0C at ``id``, which exists
     - the answer carries status 0, not 2
   * - ``bad_cut``
     - 0x0E with the reset at the 70th core edge, after the node has started its answer
     - the answer has started, and the monitor sees a frame of one byte leave the node
   * - ``bad_cut_write``
     - 0x0E writing ``cell_timing`` of stream 3 with the reset at the sixth core edge, after the write is done, then 0x0A expecting the reset value
     - the read returns the written value
   * - ``bad_frame``
     - 0x0F at sample 64, after the transmitters have started sample 160
     - the grid cannot restart at a block that is already sent

Coverage
--------

Sign-off's coverage check counts the RTL lines and branches that the twelve runs reach together, against a bar of 90% for each. We measured it with ``signoff run signoff/crsic.toml --only design,bench,coverage`` with ``signoff/coverage.toml`` in the include list.

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines
     - Branches
   * - before the additions listed in the runs above
     - 87.2% (1631 of 1870)
     - 78.2% (849 of 1085)
   * - with them and the exclusions below
     - 99.8% (1860 of 1863)
     - 99.6% (1075 of 1079)
   * - with the shorter outage runs and the invalid codes moved to ``competing``
     - 99.8% (1860 of 1863)
     - 99.6% (1075 of 1079)

Most of the gain is the sine table: the cells of the other runs are at most 60 Hz off, so their phases stayed within 25 table entries of the axes. The exclusions in ``signoff/coverage.toml`` cover code that no input reaches:

- the default arm of ``crsic_sine_table``, since the rotator forms every index as the phase offset or 256 less it,
- the default arms of the tracker's state case (four spare state codes) and of its working-word case (``MODIFY`` never sees a ring read),
- the update overrun flag in ``crsic_regs``, since the correlation has a fixed length and ends by sample 4720 even at 34 cycles a sample, against the horizon of 4800.

Three reachable places stay unreached, because a run that reaches them would add little else:

- a marker window of the deskew that closes unaligned and is counted, which needs an outage across a full-length marker, since the outage runs realign at step 0x0F's moved marker (the lane-side unit bench reaches it, see Checks of the RTL mends),
- a stream timer that wraps at the end of symbol 13 without meeting its restart, which only happens when ``cell_timing`` is rewritten in mid-subframe,
- the clamp of the timing estimate at 254, which needs a path 255 samples late.

Mutants
-------

Sign-off's mutant check on the bench with the shorter outage runs (``--only mutants``) caught 26 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14. The survivors were 1, 3, 12 and 27 over all modules, and 97, 99, 103 and 106 in control logic. Four of them now meet a check, three change nothing that the ports can show, and one cannot be told at the ports from a design that meets the specification.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Now
   * - 1
     - ``normal_first`` of stream 3 loses symbol 2 (sequencer)
     - caught in ``late_cell``
   * - 27
     - ``long_span`` of stream 0 stuck at 0 (sequencer)
     - caught in ``mbsfn``
   * - 12
     - lane 3 never sees the core reset (``scan_mode`` inverted in its synchronizer)
     - caught in ``core_reset``
   * - 99
     - ``update_cycles`` stops at the first served stream's last write (tracker)
     - caught in ``competing``
   * - 3
     - antenna 3's decoder no longer corrects data bit 16
     - equivalent at the ports
   * - 97
     - ``load_stream`` loaded in every cycle but a first beat's (waveform load)
     - equivalent under the port rules
   * - 106
     - ``tap_read_data`` loaded in every cycle but a ring write's store write (tracker)
     - equivalent at the ports
   * - 103
     - the tracker's write of stream 0's ``timing`` wins over a ring write in the same cycle
     - survives, see below

Each check was first seen to fail on a copy of the RTL outside the repository with the mutation made by hand, with the other eleven runs passing.

Sign-off's mutant check on the bench with these checks, with the same draw, then caught 29 of 30 mutants over all modules and 17 of 20 in control logic. The survivors are 3, 97, 103 and 106. Every other mutant of the draw is still caught, mutant 23 among them (see survivor 99).

- Survivor 1 takes stream 3's symbol 2 out of the look-ahead set A, but only in the word where the stream's subframe starts. In ``late_cell``, stream 3 starts its subframe in the word of the late cell's second window (sample 9,928), with only symbol 2 marked, 4,544 samples later. Stream 3 has never been captured, so the late cell gives way. ``status`` must read the engine idle at the end, and streams 0 and 1 count one capture skip. The mutant captures the window and reads busy.
- Survivor 27 puts stream 0's window of symbol j + 3 into A up to 16 samples early when symbols j to j + 3 include a long symbol. In ``mbsfn``, stream 0 has only symbol 3 marked and starts its subframe so that this window comes 4,808 samples after stream 2's window of symbol 4, while stream 0 is in symbol 0. That is past the horizon, so stream 2 is captured and ``status`` must read the engine busy at the end. The mutant skips it. The three interferers moved to streams 1 to 3 for this, and the run grew by 112 samples, to 9,024, to reach the window.
- Survivor 12 leaves lane 3's receiver and write side running through a core reset. In ``core_reset``, lane 3 sends invalid codes from 24 samples into the second core reset up to the first block boundary that comes 32 symbols or more after the reset ends. The receiver must be held in reset and then relock at that boundary's comma, so ``lane_errors`` 3 must read 0 at the end. The mutant counts 45.
- Survivor 99 stops the ``update_cycles`` count at the last write of the first stream that a capture serves. Step 0x10 compares a capture of two streams with a capture of one in the same run. Both spans are taken from the end of the window, less the cycles from the window's last word to the word that starts the correlation, measured at ``smp_valid``, so the lanes' pacing drops out. The second stream needs its last tap and its four delay words read and written on the single-ported store after the last result, so its span must be at least 10 cycles longer. In ``competing`` the spans are 82,091 cycles for streams 1 and 2 and 82,035 for stream 3 alone, and the mutant gives 82,036 for the pair. The bench also fails when a run measures only one of the two kinds of capture. Stream 1 sits on stream 2's grid and not on stream 3's, because there it would also hold back stream 2's second window, and the age flag of stream 3 over stream 2 that ``competing`` checks (mutant 23 of the draw) would no longer be needed for the outcome.
- Survivor 3 cannot be reached from the ports. A sample buffer word is read only after the capture unit has written it in the same capture, and the only error source is ``ecc_inject``, which can invert data bits 0 and 1 only. The syndromes that can occur are then 3 and 5 with odd parity, and 6 with even parity, never the single error at position 22 that the mutant leaves uncorrected. Sign-off cannot prove this, because its proof cuts the macros out and takes their read data as free.
- Survivor 97 loads ``load_stream`` from the registered beat's stream in every cycle except that of a first beat. The register is used only for the second and later beats of a load, and the second beat is handled two cycles after the first at the earliest, when the mutant has already loaded the first beat's ``wave_stream``. The two differ only if ``wave_stream`` changes inside a load, which the interface forbids.
- Survivor 106 loads ``tap_read_data`` with the held write data in every cycle except a ring read's capture (as before) and a ring write's store write. The register file takes ``tap_read_data`` only in the cycle of ``tap_ack``. After a ring read it holds the word just read, which the mutant keeps, and after a ring write it holds the write data, which the request keeps unchanged from its decode to its answer, so the mutant loaded the same value a cycle earlier.

Survivor 103 makes the tracker's write of stream 0's ``timing`` win over a ring write in the same core cycle, where the interface description says that the ring write wins. Every run writes stream 0's ``timing``, but the mutant changes only a ring write that reaches the core in the one cycle of the tracker's write, and the specification does not place that cycle. The tracker reads :math:`\tau` at the start of its last steps and writes it a few cycles later, and a ring write in between is lost in the RTL as well. A design whose tracker wrote :math:`\tau` one cycle later, with the ring write winning as specified, would lose exactly the ring writes that the mutant loses. The only place where the ports see the tracker's write cycle is this collision, so no test from the specification can fail the mutant without also failing that design. We therefore add no check, and the survivor counts against the bar of 14 of 20.

Reset exits
~~~~~~~~~~~

Survivor 12 also showed that the bench did not check the cycle in which a domain leaves reset. The specification releases every reset on the second edge of the receiving clock after the port rises, and an access in the first cycle after that is served normally. The bench now checks this at the two ports that accept transfers from the core and ring domains:

- ``wave_ready`` is checked in every core cycle. It must be low while the core reset holds (the bench follows the release with two flops of its own) and in the cycle after a beat, and high in every other cycle. The beat of step 0x0B is therefore taken in the first cycle in which the port can take it.
- Step 0x0A puts the first request byte into the ring node on the third ``ring_clk`` edge after the port rises, the first after the release, for a ring reset and for a core reset as the node sees it. It used to enter one cycle later.
- Step 0x0A with a = 3 starts a frame in the last cycle of a ring reset, in ``ring_reset``. The node must drop it.

On copies of the RTL whose core and ring reset synchronizers release one cycle late, ``core_reset`` fails on ``wave_ready`` and ``ring_reset`` on the missing answer. On a copy whose synchronizers release one cycle early, ``core_reset`` fails on ``wave_ready`` and ``ring_reset`` on the answer to the dropped frame. The lanes take no transfer of this kind, and their check is the count of survivor 12, which does not depend on the exact cycle.

Tracker change and the RTL mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker change (Buttress-CRSIC interface, Ring writes during an update) and the four RTL mends add mutation sites, so the draw is not quite release 1.1's. Sign-off's mutant check on the RTL and the patched bench (``signoff run signoff/crsic.toml --only lock,design,bench,mutants,coverage``) caught 28 of 30 mutants over all modules and 16 of 20 in control logic, against bars of 26 and 14. Coverage was 99.7% of lines (1,905 of 1,910) and 99.6% of branches (1,089 of 1,093).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Release 1.1
     - Change
     - Now
   * - 3
     - 3
     - antenna 3's decoder no longer corrects data bit 16
     - equivalent at the ports
   * - 97
     - 97
     - ``load_stream`` loaded in every cycle but a first beat's (waveform load)
     - equivalent under the port rules
   * - 106
     - 106
     - ``tap_read_data`` loaded in every cycle but a ring write's store write (tracker)
     - equivalent at the ports
   * - 10
     - none
     - stream 0's ``word_taken`` ignores the enable, so only a correlation holds the gate open after a disable (top level)
     - equivalent at the ports, see below
   * - 94
     - none
     - ``timing_kept``, ``integrator_kept`` and ``frequency_kept`` reloaded at counts 1 to 6 and held at count 0 (tracker)
     - caught by the tracker bench (20 of 110 cases)
   * - 103
     - 103
     - the tracker's write of stream 0's ``timing`` at count 3 wins over a ring write in the same cycle (tracker)
     - caught by the tracker bench (1 of 110 cases)

The mends do not touch the decoder, the waveform load or the tracker's tap read path, so the reasons given above for survivors 3, 97 and 106 hold.

Survivor 10 takes the enable out of ``word_taken``, which keeps a stream's clock gate open after a disable until the word in flight is done. The gate is also held open by ``estimate_enable``, which is loaded at each combiner take with the enable that the word had at its ``sample_valid``. The two differ only when a stream is disabled within 31 cycles of the first word that it took enabled, before that word's take. An enable and a disable are two ring writes, and a ring frame alone takes 8 cycles of ``ring_clk`` (85 core cycles), so at the ports ``estimate_enable`` is always set by the time a disable arrives, and the mutant closes the gate in the same cycle as the design. Sign-off's proof did not decide it in its time, so it counts against the bar.

Survivor 103 is named after the ring write's condition, but the ring write itself is kept. In the netlist that sign-off mutates, ``timing_value[0]`` has two write enables, one for the ring write and one for the tracker's write at count 3, and the tracker's enable carries ``!write_timing[0]`` so that the ring write wins. The mutant ties that term to 0 in the tracker's enable only. Both enables then fire when the core takes a ring write of stream 0's ``timing`` at count 3, and the tracker's write, which comes last in the netlist, stands. A ring write at counts 0 to 2 sets ``timing_kept`` and is not affected, and neither is any write outside the finishing steps.

Survivor 94 inverts ``count == 3'd0`` in ``finish_read``. Each of the three flags is then reloaded at counts 1 to 6 with only the write of that cycle, so at the count where it is read it remembers only a write of the cycle before. Ring writes of ``timing`` at counts 0 and 1, of ``integrator`` at counts 0 and 1 and of ``frequency`` at counts 0 to 4 are replaced by the update's own values, and an ``integrator`` written at count 4 no longer stops the update's frequency write. A flag set before count 0 is held through count 0 and cleared at count 1, which is earlier than any count that reads it, so writes outside the finishing steps keep their outcome.

We add no top-level step for survivors 94 and 103. Both change only a ring write that the core takes inside the finishing steps, and the ports cannot aim a write there (design review, item E3). The windows are tested by the tracker bench (``make tracker-bench``), which aims a write of each register of streams 0 and 2 at each count and before and after the steps. Each mutation was made by hand on a copy of the tracker outside the repository, and the tracker bench failed on it in the cases given above. It also fails 32 of its 110 cases on release 1.1's tracker (``make tracker-bench-base``), which loses ring writes at counts 0 to 6.

Checks of the RTL mends
~~~~~~~~~~~~~~~~~~~~~~~

Each mend has a check in the test patches, and each check was run on the RTL before the mend (the tracker change in place) and after it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Before the mend
   * - subframe number moved by a change of reference lane or a K28.3 lost or added on one lane
     - lane-side unit bench (``make unit-frontend``), scenarios 0 and 1 (lane 0 16 symbols late): lane 0 down for 40 ns and for 600 us between its and lane 1's write of one marker, lane 0 back just ahead of its marker, a K28.5 in place of a K28.3 and a K28.3 in place of a K28.5 on lane 0; each step checks the number over the next subframe
     - scenario 1 fails all five steps (for example "lane 0 down for 40 ns between two writes of one marker leaves subframe number 36, expected 37"); scenario 0 fails four, since B needs the skew
   * - word emitted as alignment falls leaves uncancelled
     - a lane reset timed on the emission of a word in ``lane_reset`` (sample 2,799, streams 1 to 3 cancelling) and ``core_reset`` (sample 3,503); every word emitted before it must leave as the model gives it, or not at all
     - both fail (``lane_reset``: "the word of sample 2799 is 0490fabf..., expected 061c026c...")
   * - stale estimate at an enable
     - ``mbsfn``: stream 3 disabled 200 samples into its cancelled symbol and enabled after sample 4,900, and ``core_reset``: stream 2 first enabled in a reference symbol that started while it was disabled; the words around the enable must leave as received or as the model gives them, and ``sample_cycles`` must read 0 or 32
     - ``mbsfn`` fails ("the word of sample 4911 is f0a7fbcb..., received as f579fc87..."); the ``core_reset`` step fails only from all-ones and random starts, as gate-level simulation and mutants run it, since from zeros the estimate register holds 0
   * - far-reset qualifiers
     - sign-off's crossing check, with the reset entry narrowed to the reset synchronizers whose domains the reset clears; the unit bench of the ring node and register file (``make unit-ring-reset``) with ring and core resets at every quarter cycle of an access of each kind (3,840 cases)
     - the crossing check fails on the two far-reset synchronizers; the unit bench passes, since in zero-delay simulation every flop that reads one net sees the same value at an edge

The ring bench was seen to fail on five hand-made faults of the register file and ring node, one for each outcome that the fault can give (a port left in the tap wait, a tap request held outside it, a register half written, an answer to an access not performed, an answer sent twice). Its reset section repeats the top's by hand.

Run times
---------

Sign-off takes the bench time from all runs together, with a limit of 40 seconds, and repeats every run at gate level on the synthesized netlist and on the final one, each from three random starts and from all ones. Most of that time went to the three outage runs and ``competing``. Moving the realigning marker (see Outages) and the invalid codes cut the simulated time of the twelve runs from 7.08 ms to 4.75 ms, and that of the three outage runs from 3.18 ms to 0.87 ms.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
     - RTL before (s)
     - RTL after (s)
     - Synthesized netlist before (s)
     - Synthesized netlist after (s)
   * - ``workload``
     - 15,616
     - 2.9
     - 3.2
     - 75
     - 75
   * - ``deskew``
     - 6,000
     - 1.0
     - 1.0
     - 21
     - 21
   * - ``mbsfn``
     - 8,912
     - 1.4
     - 1.4
     - 45
     - 45
   * - ``late_cell``
     - 10,240
     - 1.8
     - 1.7
     - 47
     - 47
   * - ``offset_cells``
     - 16,752
     - 3.0
     - 2.9
     - 82
     - 82
   * - ``competing``
     - 31,232 before, 30,848 after
     - 4.1
     - 4.1
     - 104
     - 94
   * - ``lane_reset``
     - 31,232 before, 8,320 after
     - 4.9
     - 1.6
     - 124
     - 38
   * - ``core_reset``
     - 31,232 before, 7,296 after
     - 4.0
     - 1.0
     - 84
     - 24
   * - ``ring_reset``
     - 5,120
     - 0.9
     - 0.9
     - 17
     - 17
   * - ``loads``
     - 5,120
     - 0.8
     - 0.8
     - 17
     - 17
   * - ``lane_errors``
     - 31,232 before, 6,912 after
     - 4.2
     - 1.0
     - 76
     - 23
   * - ``taps``
     - 5,632
     - 1.0
     - 1.0
     - 17
     - 17
   * - all
     - 198,320 before, 126,768 after
     - 30.0
     - 20.7
     - 708
     - about 500

The RTL figures are the least of three CPU times of each run, with the bench before and after the change running side by side on one core each of the shared build machine, so that both saw the same load from other jobs. The runs that the change did not touch came to 12.9 s in both columns, though single runs differ by up to 10%. Sign-off's own figure for the whole bench on the same machine was 31.8 s before the change and 21.6 s and 24.8 s in two bench checks after it, so the load from other jobs still moves it by several seconds.

The gate-level figures before are the mean of all four starts of the earlier sign-off run on the synthesized netlist, with two runs at a time. After the change we ran only the four changed runs, on the same netlist and with the bench built as sign-off builds it, from seed 1 and from all ones, and give the mean of the two. Both starts of every changed run passed. The other runs are unchanged, and their earlier figures are carried over. One start of all twelve runs now takes about 500 s of CPU instead of 708 s, so four starts take about 33 minutes for one netlist. The final netlist did not exist yet, so its half of the check has not been run.

The bench is still about 0.7 s above the 20 s we aimed for, and the gate-level time fell by 30% rather than by half. What is left is set by the design's own time scales:

- ``competing`` must stay aligned from one marker to the next, 30,720 samples,
- ``offset_cells`` must reach the update of the later cell, 4,800 samples after its window at sample 11,944,
- ``workload`` runs two full reference-and-gap cycles for its figures,
- the other runs end shortly after the first cancel that uses an updated channel estimate, which comes after a capture horizon of 4,800 samples.

A further 0.63 ms of the 4.75 ms is spent outside the traffic, mostly in ring accesses that configure the streams before the transmitters start and read the results back after the last word. About a tenth of that could move into the idle ends of the traffic, where the taps no longer change. Shortening any run further would drop one of the checks listed above.

The checks for the survivors (see Mutants) lengthen five runs. ``competing`` gets a third stream, with its setup over the ring, and two 0x10 steps. ``mbsfn`` grows by 112 samples, ``late_cell`` and ``mbsfn`` each set up a stream with no waveform, ``core_reset`` sends invalid codes, and ``ring_reset`` gets one more ring reset. With the bench built as sign-off builds it and both case sets run side by side, the least of three CPU times rose as follows.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - ``competing``
     - 8.32
     - 10.07
   * - ``mbsfn``
     - 3.48
     - 3.63
   * - ``late_cell``
     - 3.31
     - 3.63
   * - ``core_reset``
     - 1.81
     - 2.09
   * - ``ring_reset``
     - 1.43
     - 1.54

Most of the 2.6 s is the third stream's cancel in ``competing``. Sign-off's bench check after the change reported 47 s for the twelve runs, the same as in the last whole run, and 52 s in an earlier check on a busier machine, so the bench remains above its 40 s limit.
