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
available. A trace of the estimator showed the cause: its one 8-entry FIFO of
covariance sums served both carriers, and with sums alternating between
carriers each head waited for the other carrier's write issued 3 cycles
before. It drained 0.5 sums a cycle against the 0.74 that a batch needs (594
sums in 800 cycles), and the lanes' result buffers filled behind it. The
solver, its budget and the window were not involved.

The estimator now has one 4-entry FIFO per carrier and issues from the two in
turn. The assertion now checks the real limits: every read of a batch must
come before the even word of chip base + 49 overwrites the oldest sample that
a lag reaches (chip base - 15), and the done pulse of batch j must come before
batch j + 2 takes over its ring entry. The measured margin to the history
bound is 446 to 512 cycles, steady over 134 batches. The workload then passes
and prints ``cov_share_pct`` 80: no batch is skipped.

A try at shrinking the lane result buffers (12 entries of 47 flops a lane)
by staggering the pairs' segment ends, or by walking segments in halves, let
the lag grow without bound at the highest input rate, because five of the
seven pairs use every lane cycle. The buffers stay at 12 entries.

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
