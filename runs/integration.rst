..
   ============================================================================
   integration.rst : first integrated testbench and sign-off bench runs
   ============================================================================

##################################
Integrated testbench and sign-off
##################################

1 Batch deadline
================

With all units in, runs ``test=workload``, ``test=ownership`` and
``test=ahb`` stopped on the scheduler's own assertion::

    ceq_sched: pair 3 has not finished batch 2

The assertion asked every pair to finish batch j before batch j + 2 was made
available. At the highest input rate with the solver at its full budget the
pairs have only 18 pair-cycles of slack in a batch, all pairs end their last
segment together, and about 56 sums per carrier then wait for the estimator,
which takes one sum every 2 cycles per bank. The real limit is the sample
history: every read of a batch must come before the even word of chip
base + 49 overwrites the oldest sample that a lag reaches (chip base - 15).
The assertion now checks that bound, and a second one checks that the done
pulse comes before the batch two later takes over its ring entry. The
workload then passes and prints ``cov_share_pct`` 80: no batch is skipped.

2 Mutants
=========

The first sign-off run with mutants stopped before any mutant ran, because
Yosys could not elaborate the scheduler::

    rtl/ceq_sched.sv:182:88: error: constant evaluation hit maximum step limit

The constant function that splits a batch over the pairs walked the work list
one item at a time and was called again in every loop condition. It now steps
a job at a time and keeps the bounds in locals, with the same split.

The second run got past elaboration and then failed before drawing a mutant:
with no mutant on, ``test=workload`` fails on the RTL as Yosys reads it::

    read 800 reads 00000000, expected fdfe0180 under mask ffffffff
    MISMATCH carrier 0 cycle 207561: got 000000 sof 0, expected chip 5120

Every chip from chip 5120, where the solver's first set becomes active, reads
0, and the weights that the solver should have written read back as 0. The
same run passes in Verilator on the RTL as written. Simulating the solver's
modules as written (``[[mutants.keep]]``) did not change the result, so the
fault is not in the solver's own registers; the cause is not found yet and the
check stands open in the pending list. Gate-level simulation, which reads a
netlist in the same way, is expected to show the same fault until it is found.

3 Figures
=========

The bench figures of the sign-off command's bench check (commit 8aee66c with
the scheduler fix) are below.

=================================  ========  ===========
Figure                             Value     Limit
=================================  ========  ===========
``bench_mcps``                     3.875     3.84 or more
``bench_latency_cycles``           20        21 or less
``bench_cov_share_pct``            80        80 or more
``bench_mbist_memories``           21        21 or more
=================================  ========  ===========

All 12 runs pass in Verilator, in about 19 s together. Coverage, gate-level
simulation and every layout check were not run.
