Testbench: faulty SRAMs for BIST, and a queue of 128 messages
===============================================================

The function checks of both levels passed, but the partition's mutants left
five survivors, and two of them showed gaps in the testbench. No run gave BIST
a faulty memory, so a BIST that could not fail would have passed every run
(survivor 95, which holds ``bist_fail`` low, and survivor 4, which writes the
SRAM in every read step of the test). The badcpl run fills every queue with
129 messages of one line, but no run had an engine hold 128 messages in
service, or its queue hold 128 ready ones, so the wait of a further message
for a free entry was never seen at the ports.

Changes
-------

The SRAM model injects faults when a run gives ``+sram_fault`` with a list of
kinds: a stuck-at bit, a disturb coupling fault between words 77 and 78, and
a decoder fault that sends address 85 to word 69. One macro of each partition
gets a fault and the other stays healthy. The macros are ranked by instance
name, so the choice is the same in the RTL and in both netlists (*Donnerel-AHS
specification*, section SRAM faults). The latency run ends with BIST under
the faults ``coupling,stuck1,decoder,stuck0`` and expects all eight fail bits,
then clears them and sends one message per engine. The registers and badcpl
runs still expect BIST to pass in all 16 SRAMs. Each partition has a single
fail bit for its two SRAMs, so the testbench cannot tell which SRAM failed.

The coupling fault also inverts its neighbour on a write that does not change
the bit. Survivor 4 writes SRAM 0 in the read steps too, so each word of the
read and write elements is written twice, the neighbour is inverted twice and
reads correctly, and partition 0, whose SRAM 0 has the coupling fault, passes.
A copy of ``ahs_bist.sv`` outside the tree, with the write enable of both SRAMs
held high during BIST, let partitions 0 and 4 pass in the four-state
simulator::

    BIST after traffic: BIST done after 41 polls, status 0000ee0c, failing partitions 11101110

The full run gains a queue of 128 messages. Engine 3 holds its issue port
while 128 ready messages on separate lines fill its queue. It then takes all
of them and completes none. A further message for engine 3 must not be
offered while one for engine 4 passes it, and one completion must let it in
with the freed tag::

    queue limit: engine 3 took 128 messages with 128 different tags in 130 cycles
    queue limit: the waiting message was offered 7 cycles after the completion of tag 64 and took tag 64

The 7 cycles are now part of *Donnerel-AHS interface*, section Shared
addresses and resources, together with what BIST reports for a faulty SRAM.

Sign-off
--------

Both levels were run with ``signoff run signoff/LEVEL.toml -D build=build -j 3
--only lock,design,bench,coverage,mutants``. The runs before the change used
an export of commit b3a352e, and the runs after it used this branch.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - before
     - after
   * - partition mutants, all
     - 27 of 30 caught (90%), 1 equivalent
     - 28 of 30 caught (93.3%), 1 equivalent
   * - partition mutants, control
     - 18 of 20 caught (90%), 1 equivalent
     - 19 of 20 caught (95%), 1 equivalent
   * - top mutants, all
     - 29 of 30 caught (96.7%)
     - 29 of 30 caught (96.7%)
   * - top mutants, control
     - 19 of 20 caught (95%), 1 equivalent
     - 19 of 20 caught (95%), 1 equivalent
   * - partition lines and branches
     - 100%, 97.26%
     - 100%, 97.26%
   * - top lines and branches
     - 99.79%, 96.60%
     - 99.79%, 96.60%
   * - core cycles of the 12 runs, partition
     - 148,219
     - 150,532 (latency 4,173 to 5,537, full 34,894 to 35,843)
   * - run time of the 12 runs (``rtl_simulation_s``), partition and top
     - 24.5 s, 20.1 s
     - 20.6 s, 22.5 s
   * - check times, partition (bench, mutants)
     - 398 s, 857 s
     - 385 s, 806 s
   * - check times, top (bench, mutants)
     - 560 s, 1,425 s
     - 613 s, 1,418 s

Partition mutants 4 and 95 are now caught by the latency run. The
partition's survivors after the change, none of them proved:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - survivor
     - reason
   * - 23, FIFO place data chosen as if a push came
     - the data changes only when nothing is pushed, and a place's clock
       gate then keeps it from being written
   * - 27, bit 7 of the ready count
     - the count reaches 125 at most, since the three issue places hold
       launched entries of the 128, and bit 7 needs 128. A copy of the
       testbench that watched ``u_part3``'s count in the new case saw 125.
   * - 90, entry valid set as the condition for in-service
     - its other two branches need a valid entry, and the arrival takes a
       free one, so no input reaches it

The top's draw is the same before and after, with survivors 8 and 99, which
``runs/landing_check.rst`` argues. The run times vary by a few seconds with
the load of the machine, and the twelve runs stay under the 40 s that they
may take together.

Failures on bad inputs
----------------------

Each new check was run once in the four-state simulator on an input that it
must reject, with a copy of the testbench outside the tree in which the check
was changed:

- The fault model on, and the testbench expecting every partition to pass:
  ``STATUS at BIST done is 0000ff0c, expected fail bits 00000000``.
- The queue case with a limit of 127, so that the 128th message is expected
  to wait: ``with 128 messages in service at engine 3 a further one was
  offered`` and ``the waiting message took tag 127, the only free one is 64``.

A first version of the model formatted its own name again after the first
clock edge, where the two-state simulator gave a different string, so every
macro counted itself, its rank was one too high and three partitions got no
fault. That run failed with ``STATUS at BIST done is 0000da0c, expected fail
bits 11111111``.

Not checked
-----------

The sign-off command's gate-level runs (``gatesim``) were not run, so the new
cases are not yet shown on the netlists in two states. In the four-state
simulator, on the final netlists of both levels, the latency run with its
faults passed once, with every partition failing BIST and every message
checked. The smoke and full runs did not: from the first cycles after the
core reset ``cpl_ready`` read unknown on every engine, in the unchanged smoke
run as in the full run, and the runs were stopped.

Which of a partition's two SRAMs failed cannot be seen at the ports. The
faults sit at fixed words and bits, and the coupling fault only couples a
word to the next one. ``make ci`` was not run as a whole. Its two function
steps are the sign-off runs above with ``-j 4`` instead of ``-j 3``, and
``make bench-four-state`` passed all 12 runs in 52 s.
