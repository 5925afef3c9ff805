Testbench: mesh stop turnaround
===============================

A channel's credit loop at the ports runs from the acceptance of a message at
E0 to the first edge that samples its credit pulse (E2), and on to the
acceptance of the message that spends that credit. *Donnerel-AHS interface*,
section Mesh channels, allows the mesh stop up to 6 cycles from the sampling
edge to that acceptance, which makes a loop of 8 cycles, exactly covered by
the 8 credits. The sustained rate of 200 messages per 100 cycles is promised
under that condition (section Latency and throughput). Each cycle beyond 6
adds one to the loop, and a channel then carries 8 messages per loop.

The testbench's mesh stop spent a credit on a message accepted at the very
edge that samples the pulse, so the virus run measured the rate with a
turnaround of 0 and no run showed that 6 cycles still keep both channels full.

Changes
-------

The mesh senders keep a queue of release times per channel beside the credit
count. A pulse sampled at edge Ep adds a credit that may be spent only on a
message accepted at Ep + N or later, where N is given by ``+mesh_turn=N``. The
default of 0 keeps the earlier behaviour, and every existing run printed the
same lines in the two-state simulator before and after the change. The count still holds every credit that
the block has returned, so the overflow and empty-block credit checks are
unchanged.

The virus stream is now a task shared by the virus run and a new test,
``+test=mesh_turn``. That run sends the same stream with N = 6 unless
``+mesh_turn`` sets another value, measures the rate over the same steady
window (round 1 to the last message) and fails when it is below 200. It
prints its own line and none of the virus run's figures::

    mesh_turn: rate 200 per 100 cycles at a turnaround of 6 cycles, edges 143 to 654

Results
-------

Seed 1, core period 1.111 ns. The window is given in accepted edges.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 20

   * - run
     - turnaround
     - window
     - two-state simulator
     - four-state simulator
   * - ``+test=virus``
     - 0
     - 143 to 654
     - 200, pass
     - 200, pass
   * - ``+test=mesh_turn``
     - 6
     - 143 to 654
     - 200, pass
     - 200, pass
   * - ``+test=mesh_turn +mesh_turn=7``
     - 7
     - 151 to 725
     - 178, fail
     - 178, fail

The rate at 7 cycles is the 8 messages per 9-cycle loop on each channel that
the interface states (2 x 8/9 x 100 = 177.8). With 6 cycles the window is the
same as with none, because the loop of 8 cycles never leaves a channel
without a credit. Both simulators reject the turnaround of 7 through the
testbench's failure check::

    mesh_turn: 178 messages per 100 cycles at a turnaround of 7 cycles, two per cycle are required

The two-state simulator stops at that error. The four-state simulator goes on,
drains all 1,152 messages and ends with ``BENCH FAIL``.

Commands
--------

The two-state runs used the binary that the sign-off command builds, started
as in ``$BUILD/bench/run.test=virus.log.cmd`` with ``+test=mesh_turn`` and
then ``+test=mesh_turn +mesh_turn=7`` in place of ``+test=virus``::

    signoff run signoff/ahs_top.toml --only lock,design,bench --out $BUILD

The four-state runs::

    make BUILD=$BUILD bench-four-state
    make BUILD=$BUILD bench-four-state-run RUN='+test=mesh_turn' LOG=$BUILD/mesh_turn_6.log
    make BUILD=$BUILD bench-four-state-run RUN='+test=mesh_turn +mesh_turn=7' LOG=$BUILD/mesh_turn_7.log

With the bench list unchanged, the sign-off command passed ``lock``,
``design`` and ``bench`` (17 of 17 items, ``rtl_simulation_s`` of 19.3 s for
the 12 runs), and ``make bench-four-state`` passed all 12 runs in 22 s.
The core_reset, full, smoke and hotbank runs also passed in the two-state
simulator with ``+mesh_turn=6``.

The virus run
-------------

The sign-off command takes at most 12 runs, and the list already held 12.
With ``+test=mesh_turn`` added after the virus run, the design check failed::

    FAIL  design       13 of 14 items passed, 4 s
            fail bench/runs: 13 runs (at most 12)

The virus run therefore sends the stream a second time, after its own
figures, with the mesh stop at 6 cycles (``+test=virus`` runs test_virus and
then test_mesh_turn), and fails below 200 there too. Its figures and its
steady window are those of the first stream, so the power and drop runs,
which take their window from the virus run, see the same activity. With
this list the sign-off command passed ``lock``, ``design`` and ``bench`` (17
of 17 items) and printed the same figures (virus window 158 to 726 ns, 200
messages per 100 cycles, latency 8). The virus run's lines in both
simulators::

    FIGURE virus_from_ns 158
    FIGURE virus_to_ns 726
    FIGURE msgs_per_100_cycles 200
    mesh_turn: rate 200 per 100 cycles at a turnaround of 6 cycles, edges 1247 to 1758
    BENCH PASS

``+test=mesh_turn`` stays as a run of its own for a turnaround other than 6.

Not checked
-----------

Only seed 1 was run. The turnaround is the same for every credit and both
channels, so a mesh stop whose turnaround varies within the 6 cycles was not
simulated. Coverage, mutants and the gate-level runs with the new virus run
are left to the sign-off runs.
