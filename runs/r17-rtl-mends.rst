Run 17: the four RTL mends and the tracker change, laid out in one new run
===========================================================================

Four faults were found in the RTL after release 1.1, and the tracker change of release 1.2 was ready as an ECO whose route of the touched nets had not converged (run 16). An ECO of the mends would have touched the deskew, every regenerator, the combiner's mask, the register file and the ring node, so all five changes went into the RTL and the block was laid out again from synthesis, with the flow, settings and outline of release 1.1.

The mends
---------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - the subframe number moves when the reference lane changes inside the skew, or when a K28.3 is lost or added on it
     - markers were counted on the lowest-numbered lane that was up, in the cycle of its write
     - the writes of all lanes within 32 strobes are one marker, counted when at least half of the lanes that wrote or are framed wrote it; an aligned marker word counts its open window at once
   * - a word emitted as alignment falls leaves uncancelled
     - the regenerator took ``cancel_active`` at its antenna-0 tap capture in cycle s + 4, after the sequencer had cleared it
     - ``cancel_active`` is taken in cycle 1 of each word and cleared at the antenna-0 capture
   * - enabling a stream subtracts a stale estimate
     - the mask followed the enable a cycle later, and the stream's clock gate froze the cancel pipeline inside a word
     - the mask is the enable at the word's ``sample_valid``, moved to the combiner at its take, and the gate stays open until that word's estimate is taken
   * - a far reset's asynchronous assertion reaches running logic as a qualifier
     - ``ring_in_reset`` and ``core_in_reset`` came from reset synchronizers, which clear at once, and fed flops that the reset does not clear
     - each is the other domain's synchronized reset through a plain two-flop ``crsic_sync``; the request toggle is taken two flops and the answer toggle one flop after its synchronizer

Before the layout, each check was run on the RTL with the tracker change and without the mends, and on the mended RTL (``doc/verification.rst``, Checks of the RTL mends). Sign-off's crossing check with the reset entry narrowed, on the floorplan database of each RTL:

::

    before: FAIL  crossings    8 of 9 items passed
            fail unlisted/func: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
            u_core_in_ring_reset_sync.stage2_reg (ring_clk), ring_rst_n (asynchronous) to
            u_ring_in_core_reset_sync.stage2_reg (core_clk)
    after:  PASS  crossings    11 of 11 items passed

The first start of the run fed the far-reset synchronizers from the reset ports themselves. Placement stopped on it:

::

    Warning: There are 2 unconstrained endpoints.
      u_core_in_ring_sync.stage1_reg/D
      u_ring_in_core_sync.stage1_reg/D
    Error: place.tcl, 71 place: the constraints leave endpoints or clocks unchecked

A port path into a D pin needs an input delay to be timed, and the ring budget would then hold ``ring_rst_n`` to a 4 ns input delay against the 800 ps crossing bound. The synchronizers now take each domain's synchronized reset, a register of the far clock, so the crossing bounds between ``ring_clk`` and ``core_clk`` time them and the constraints did not change. The assertion is as early as before, since a reset synchronizer clears at once.

Layout
------

``make finish`` ran in a checkout and build folder of its own, empty at the start, on 12 threads, from 23:47 to 02:23 (2 h 36 min). Every stage input is the same file from ``1491aa9`` to ``d0df693``, except the ECO's last session (below). The times come from ``build/flow/logs/times.txt``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - synthesis
     - 2 min 11 s
     - 0.7 GB
     - 118,735 cells, 16,942.3 um2 of cell area (release 1.1: 118,328 and 16,923.4 um2)
   * - floorplan
     - 2 min 33 s
     - 2.7 GB
     - 55.88% utilization (release 1.1: 55.85%)
   * - placement
     - 6 min 22 s
     - 3.7 GB
     - setup -16.1 ps at SS before the tree; 8 chains of 2,214 and 2,215 flops
   * - clock tree, then shift-mode hold
     - 11 min 0 s, 1 min 15 s
     - 3.1 GB
     - setup -8.7 ps
   * - global route
     - 31 min 24 s
     - 4.7 GB
     - setup -19.2 ps (release 1.1's run 14: -23.9 ps); 47,589 um2
   * - detailed route
     - 45 min 57 s
     - 44.5 GB
     - 0 violations, 729,331 um of wire
   * - ECO: flavors, shift-mode hold, new cells and their route
     - 7 min 19 s, 1 min 8 s, 39 min 2 s
     - 48.4 GB
     - 14 registers and 1 slew driver to SLVT, 5 cells to a slower flavor for hold, 62 shift-mode hold buffers; the route needed one attempt
   * - ECO's last session
     - 1 min 36 s (3 min 9 s with the hold pass)
     - 2.8 GB
     - no setup swap; with the hold pass, 4 cells to a slower flavor, worst hold 5.02 ps in the flow
   * - final database, GDS
     - 2 min 25 s, 16 s
     - 3.1 GB
     -

Hold at FF after the first sign-off
-----------------------------------

The first sign-off run on this database failed one item:

::

    FAIL  slack        43 of 45 items passed
      fail hold/func/FF: -0.001634 ns (at least 0), u_wave_load.write_address[3]_reg/QN to
        gen_stream[0].u_regenerator.u_wave_buffer.u_macro/addr_in[3]; 1 of 37594 endpoints miss
      fail hold/shift/FF: -0.001634 ns, the same path

The path is the launching register (LVT), a NOR2 and an AO21 (both RVT) into the macro's address pin, which wants 50 ps of hold. The ECO's own last session read -3.25 ps there on its parasitics, but mended setup only, and the first session's hold pass ran before the new cells and never offered the launching register, so nothing could take a slower flavor. The last session now has a hold pass of its own, with the launching register as a candidate. It swapped four cells in two rounds and left 5.02 ps. Only that session, the final database and the GDS ran again (``make -o build/flow/results/5_3_eco.odb finish``), and sign-off ran again from the start.

While the first sign-off ran, ``make picture NUM_CORES=2`` changed the thread count in the floorplan stage's stamp, and that run and the own checks' ``make`` rebuilt the floorplan, placement and part of the tree stage before they were stopped. The stages before the ECO's last session were not used by sign-off, but the area breakdown reads them. A second build folder rebuilt the floorplan, placement and tree stages on 12 threads from the same synthesis: its ``4_cts.odb`` is byte for byte this run's, so its floorplan, placement and tree databases and stamps were taken into this run's folder, and ``make finish`` then found nothing to do.

Sign-off
--------

``signoff run signoff/crsic.toml --record`` at ``d0df693`` took 48 min 51 s and gave ``SIGNOFF PASS crsic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``. It wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Run 17
   * - setup at SS, TT, FF
     - +5.78, +153.9, +223.9 ps
     - +6.54, +170.3, +236.1 ps
   * - hold in ``func`` at SS, TT, FF
     - +17.98, +10.42, +3.75 ps
     - +10.87, +9.60, +5.50 ps
   * - hold in ``shift`` at SS, TT, FF
     - +17.98, +10.42, +5.29 ps
     - +12.22, +8.70, +5.21 ps
   * - crossings
     - 9 entries
     - 11 entries, the reset entry narrowed
   * - mutants
     - 29 of 30, 17 of 20
     - 28 of 30, 16 of 20
   * - utilization (sign-off)
     - 57.93%
     - 57.92%
   * - power in the workload run
     - 79.4 mW, clock 13.2 mW
     - 79.0 mW, clock 13.0 mW
   * - IR drop
     - 2.17%
     - 2.13%
   * - wire
     - 727,013 um
     - 729,331 um

The own checks' first hand-off read-back failed on ``ring_rst_n`` in functional mode: ``the model's -156.1 ps is 9432.5 ps below the block's 9276.4 ps``. The functional constraints bound the reset ports by ``set_max_delay`` alone, so the block's figure came from the 800 ps bound and not from a clock. Until the far-reset mend, ``ring_rst_n`` reached two clocks and was left out like the other reset ports. The read-back now leaves the reset ports out in functional mode and compares them in shift mode.

Own checks
----------

The steps of ``make signoff`` after the sign-off command ran as separate commands at ``d0df693``, beside sign-off: the hand-off views, the area breakdown, the tracker bench and its failure on release 1.1's tracker, the copy's case folders against the model, both unit benches, the scan shift (8 chains of 2,214 and 2,215 flops, 6,650 or 6,651 bits each, 0 mismatches), the four-state reset simulation of the synthesized and final netlists, the Gray report (worst spread 21.6 ps and worst path 149.1 ps at SS), the clock report (``core_clk`` 333.0 ps latest and 64.6 ps of skew at SS, 229.6 ps and 49.4 ps at FF) and the floorplan check (112 of 112, 57.92%, SLVT 17.3%), and the failures of each on its bad inputs. They gave 23 passed and 1 failed, the first hand-off read-back (above), which passed at ``27d92d6`` (``make handoff-readback`` on the same views) with every view and every compared arc inside its margin.

Not run: ``signoff run --release`` on this build, and a ``make signoff`` from end to end in one command.
