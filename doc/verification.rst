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
     - a ring access in the first ``ring_clk`` cycle after the reset in the previous step ends; b and c as for 0x03, with a = 1 for a read and status 0 expected, a = 2 expecting status 1
   * - 0x0B
     - a waveform beat offered in the first ``core_clk`` cycle after the previous reset ends, as the first beat of a correct load of waveform c for stream b
   * - 0x0C
     - a ring access to address b, where no register is, with a = 0 for a read and 1 for a write of c; the answer must carry status 2, and a read must return 0
   * - 0x0D
     - lane a sends every data symbol of samples b to c - 1 as 111100 0100, or 000011 1011 at positive disparity (a code error that keeps the running disparity)
   * - 0x0E
     - a ring access to register b[15:0] cut by a ring reset held for a ns, which falls a quarter period after the c[7:0]-th ``core_clk`` edge following the third ``ring_clk`` edge after the last request byte is driven; a read for c[8] = 0, a write of b[31:16] for c[8] = 1; no answer may leave the node, and a later read shows whether a write was done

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
     - an interferer with MBSFN subframes in its pattern
     - DR5
   * - ``late_cell``
     - an unsynchronized interferer 1,000 samples late, with a delayed tap and a timing estimate one sample early, which steps every delay up
     - DR4
   * - ``offset_cells``
     - two cells 3,000 samples apart on the same ports; both must be updated
     - second review, case 1
   * - ``competing``
     - streams 2 and 3 on one grid, one symbol apart: a tie goes to the stream whose window comes first, and its next window gives way to the other, now older; the lanes stay aligned past the second marker, so the frame timer wraps from sample 30,719 to 0
     - DR3, second review, case 1
   * - ``lane_reset``
     - each lane reset alone in mid-traffic, with a beat and a ring access right after
     - DR7
   * - ``core_reset``
     - core reset alone in mid-traffic, ring accesses during it (status 1) and right after, a waveform beat in the first cycle after
     - DR7
   * - ``ring_reset``
     - ring reset alone in mid-traffic, with a ring access in the first cycle after it; ring resets that cut two writes while the core decodes and executes them (not done, no answer) and a read while it waits for the tap store (no answer); a cell 15 kHz off, which turns the oscillator through every sine table entry, with stream 0's timing estimate one sample late (delays step down); loop gains at their limits (``corr_shift`` 18, ``tap_shift``, ``kp_shift`` and ``ki_shift`` 0), so that the channel estimates clip at 12 bits and both integrators, started near opposite ends, clip at 24 bits; a single error in bit 0 of every captured sample, which at this ``corr_shift`` shows in the taps if a correction is missed
     - DR7
   * - ``loads``
     - waveform-load contention: a load into a full buffer, an early ``wave_last``, a load cut by its reference symbol, a load for a missing stream
     - second review, case 2
   * - ``lane_errors``
     - a K28.5 turned into D28.5 by one bit, and a one-symbol slip; realignment at the next marker, where the subframe number wraps from 39 to 0; 65,600 invalid codes on lane 3 during the outage, which take its code error count to the limit of 65,535; clearing writes to ``deskew_errors`` and one lane's ``lane_errors``
     - DR8
   * - ``taps``
     - tap-store and ring contention: ring reads and writes of taps during cancel and tracker updates, ECC injection; clearing writes to ``sample_cycles`` and ``update_cycles``, and accesses to addresses with no register (status 2)
     - DR6, DR12

Bad inputs
----------

``make cases`` also writes three folders that run no traffic and on which the bench must fail. They show that the newer steps can fail, and are run by hand from the project root with the bench that sign-off builds, as ``OUT/bench/obj/bench +test=bad_cut`` with OUT the sign-off output folder.

.. list-table::
   :header-rows: 1

   * - Folder
     - Step
     - Failure
   * - ``bad_unmapped``
     - 0x0C at ``id``, which exists
     - the answer carries status 0, not 2
   * - ``bad_cut``
     - 0x0E with the reset at the 64th core edge, after the node has started its answer
     - the monitor sees an answer with no access outstanding
   * - ``bad_cut_write``
     - 0x0E writing ``cell_timing`` of stream 3 with the reset at the sixth core edge, after the write is done, then 0x0A expecting the reset value
     - the read returns the written value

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

Most of the gain is the sine table: the cells of the other runs are at most 60 Hz off, so their phases stayed within 25 table entries of the axes. The exclusions in ``signoff/coverage.toml`` cover code that no input reaches:

- the default arm of ``crsic_sine_table``, since the rotator forms every index as the phase offset or 256 less it,
- the default arms of the tracker's state case (four spare state codes) and of its working-word case (``MODIFY`` never sees a ring read),
- the update overrun flag in ``crsic_regs``, since the correlation has a fixed length and ends by sample 4720 even at 34 cycles a sample, against the horizon of 4800.

Three reachable places stay unreached, because a run that reaches them would add little else:

- the wrap of the deskew's marker count at 40, which needs an outage of 40 subframes,
- a stream timer that wraps at the end of symbol 13 without meeting its restart, which only happens when ``cell_timing`` is rewritten in mid-subframe,
- the clamp of the timing estimate at 254, which needs a path 255 samples late.

Run times
---------

Sign-off takes the bench time from all runs together, with a limit of 40 seconds. On the shared build machine we took the CPU time of each run, the least of three, for the bench before and after the additions above: 29.5 s and 30.5 s in all. Most of the increase is the longer ``competing`` run. Sign-off's own figure on the same machine varied from 31.7 s to 40 s with the load from other jobs, and varied as much for the earlier bench, so the margin to the limit is thin on a busy machine.

Sign-off also repeats every run at gate level, on the synthesized netlist and on the final one, each from three random starts and from all ones. We ran it on the synthesized netlist (``build/flow/results/1_synth.v``), with two runs at a time. Every run passed from all four starts. The final netlist did not exist yet, so its half of the check has not been run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL (s)
     - Synthesized netlist (s, mean of four starts)
   * - ``workload``
     - 2.9
     - 75
   * - ``deskew``
     - 0.9
     - 21
   * - ``mbsfn``
     - 1.6
     - 45
   * - ``late_cell``
     - 1.8
     - 47
   * - ``offset_cells``
     - 3.2
     - 82
   * - ``competing``
     - 4.5
     - 104
   * - ``lane_reset``
     - 4.9
     - 124
   * - ``core_reset``
     - 4.0
     - 84
   * - ``ring_reset``
     - 1.0
     - 17
   * - ``loads``
     - 0.8
     - 17
   * - ``lane_errors``
     - 4.0
     - 76
   * - ``taps``
     - 0.9
     - 17
   * - all
     - 30.5
     - 708

The four starts take about 47 minutes of CPU for one netlist, 27 minutes of wall time with two runs at a time. The final netlist also holds the scan and clock-tree cells, so it should take at least as long. The runs ``lane_reset``, ``core_reset`` and ``lane_errors`` spend about three quarters of their length in an outage that only ends at the next frame marker, 30,720 samples after the first. Starting the transmitters late in a subframe would shorten those outages without removing any check, and is the first step if the gate-level time must come down. ``competing`` cannot be shortened that way, since it must stay aligned from one marker to the next.
