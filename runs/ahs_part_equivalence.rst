Partition: equivalence of the placed netlist
============================================

``make part-equivalence`` proves the netlist of the placed partition, with its scan
flops and four stitched chains, equal to the RTL. Scan enable is held low, and
the chain outputs, which the RTL ties low, are left out of both designs.

The first job took the reference's unknown values as fixed and gave no answer
within its budget of 600 s: it found no relation between the registers of the
two designs. The reference's findings named the cause. With ``ENTRIES = 24`` the
table bank reads ``entry_valid`` and ``count_one`` at a five-bit release index
(``ahs_bank``, the release count), which can point past entry 23, and the RTL
gives an unknown value there. The job now lets such a value take any value in
the netlist whenever the findings name one, as the equivalence tool's own advice
has it, and the same inputs proved equal. The messages are kept with the tools.

==================  ======================  =========================
Job                 Verdict                 Time
==================  ======================  =========================
unknowns as fixed   no answer (exit 2)      566 s, budget spent
unknowns free       equivalent (exit 0)     16 s with the reference
==================  ======================  =========================

Not checked: the proof holds with scan enable low only; shift through the
chains is for the scan simulation. The out-of-range release index is not shown
to be unreachable. A power-of-two entry count or a guarded read would remove the
unknown value from the RTL.

Without the don't-care
----------------------

Since the table bank decodes the release index against each entry, the
reference's findings no longer name the indexed reads. They still name one x,
the unselected default of the multiplexer that advances the lookup FIFO's
one-hot write pointer, which only a push count of three could select. The same
placed netlist was proved equal with that x left free, so that the netlist must
agree whatever value it takes. The job now always leaves an x free, and its
budget is 120 s. A copy of the netlist with one AND2 gate turned into an OR2 was
refused under the same job, so the proof does not pass regardless of its input.
The messages are kept with the tools.

========================  ========================  =============================
Job                       Verdict                   Time
========================  ========================  =============================
x as don't care           equivalent (exit 0)       16 s with the reference
x free                    equivalent (exit 0)       15 s, 18 s with the reference
x free, one gate changed  not equivalent (exit 1)   66 s
========================  ========================  =============================
