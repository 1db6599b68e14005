..
   ============================================================================
   faults.rst : run 24, four RTL faults mended and laid out again
   ============================================================================

#########################################
Run 24: Four RTL Faults and a New Layout
#########################################

1 Faults
========

Four faults of the RTL at commit 4916a92 were seen at the ports in
simulation. Each is mended at commit cc23ae9, where the project's testbench
or probe gained a test that fails on the RTL before the mend and passes after
it. The faults and their tests are listed below.

+-----------------------------------+----------------------------------+------------------------------------------------+
| Fault                             | Test                             | Before the mend                                |
+===================================+==================================+================================================+
| ``WSHIFT`` written after          | bench ``test=ahb``: ``WSHIFT``   | 224 errors, first chip rounded with shift 9    |
| ``SW_COMMIT`` changed the shifts  | ^ 0x0707 in the next transfer    | in place of 14                                 |
| of the committed set              | and 500 clk cycles later         |                                                |
+-----------------------------------+----------------------------------+------------------------------------------------+
| a commit pending in clk over      | bench ``test=reset_ahb``: words  | 182 errors, ``STATUS`` 0x12 or 0x16 (no longer |
| ``hresetn`` took the block off    | paused, and ``hresetn`` at 23    | aligned) at every offset from +15 to -4        |
| line                              | offsets from -4 to +18 hclk      |                                                |
|                                   | cycles around the boundary       |                                                |
+-----------------------------------+----------------------------------+------------------------------------------------+
| ``hresetn`` then BIST sent the    | bench ``test=mbist``: ``rst_n``  | ``STATUS`` 0x10, expected 0x11                 |
| hclk reset values to clk          | alone, then ``hresetn`` and BIST |                                                |
|                                   | with no register write           |                                                |
+-----------------------------------+----------------------------------+------------------------------------------------+
| below 14 lanes the solver never   | ``make probe-lanes``: 6, 8, 10   | 8 of 8 runs fail, ``SOLVE_BUSY`` never read 1  |
| started                           | and 12 lanes, words every 20.18  | in slot 1; 71 batches a slot at 6 lanes        |
|                                   | and 40 cycles                    |                                                |
+-----------------------------------+----------------------------------+------------------------------------------------+
| two drivers on two BIST fail bits | ``make lint``, every lane count  | ``LANES=16`` fails on ``mem_fail`` bits 7      |
| at 16 lanes                       | from 6 to 16                     | and 14                                         |
+-----------------------------------+----------------------------------+------------------------------------------------+
| a TAP capture right after         | bench ``test=reset_tck``:        | 3 errors, 0x00000000 at the 4th edge during    |
| ``trst_n`` showed neither busy    | captures on the 4th to 6th tck   | and after BIST, and at the 5th after it        |
| nor done                          | edge after ``trst_n``            |                                                |
+-----------------------------------+----------------------------------+------------------------------------------------+

The shifts were lost because the clk half of ``ceq_regs`` reloaded
``cfg_wshift`` from every configuration transfer, and the hclk half merged a
``WSHIFT`` write into a commit's transfer while the channel was busy. The
shifts are now captured when the commit is requested and loaded in clk only
from the transfer that carries the new commit. The commit-taken event and the
rise of ``CORE_READY`` marked the configuration to be sent even after
``hresetn``, when the hclk registers held only their reset values. The first
is now sent only while hclk holds the commit, and the second only once
``CTRL``, ``SCRAM0``, ``SCRAM1`` or ``WSHIFT`` has been written since
``hresetn``. The estimator waited for batch 127 of a slot, the last one at 14
and 16 lanes, while the scheduler ends at floor(2,560 / P) - 1. Both now take
the batch plan from ``ceq_pkg``, and the BIST fail map follows the lane count.
The TAP register's copies of the clk state are no longer reset by ``trst_n``.

At 6 lanes the probe now reads ``SOLVE_BUSY`` in 11,140 of 11,554 ``STATUS``
reads of slot 1. ``SET_VALID`` reads 1 within 12 cycles after chip 5,120's
odd word, and both carriers give 2,592 chips at latencies of 21 and 32
cycles against a budget of 33. The 12 bench runs take 21 to 23 s together,
against 19.5 to 23.5 s before.

2 Constraints and flow
======================

The route check had counted the markers of the first detailed route, so a
fault left by the ECO's re-route could pass it. The ECO stage now ends with a
check of the whole database that it writes (``drt::check_drc``), whether or
not a round ran, and ``make check-route`` reads that report and fails without
it. It was seen to fail on run 24's database with one NAND2 moved by 0.96 um,
which gave 16 Metal1 spacing markers, and on a missing report.

The SRAM read outputs had been held to the design's 0.3 pF, past the 64 fF
where the macros' tables end. ``constraints/common.sdc`` now holds the 1,248
``A_DOUT`` pins to 64 fF. Sign-off's effective constraints carry that limit,
and the most loaded pin reads:

.. code-block:: text

   Pin                                               Limit      Cap        Slack
   g_cov[2].u_cov_bank.g_256x48.u_macro/A_DOUT[29]   64.000000  49.382404  14.617597 (MET)

3 Run 24
========

Run 24 is commit 9a35cb4 built from an empty build folder on a new machine
(``make gds views``, 25 minutes on 8 threads). The figures below compare it
with run 23, the last layout of the RTL before the mends.

==========================================  =================  =================
Figure                                      Run 23             Run 24
==========================================  =================  =================
Synthesized cells                           167,728            167,211
Global route overflow, before repair        67 tracks          327 tracks
Setup, routed, before the ECO               n/a                -0.154 ns
ECO rounds                                  n/a                1
Setup and hold after the ECO                +0.060, +0.100 ns  +0.089, +0.094 ns
Router markers in the final database        0 (first route)    0
Utilization over the L                      63.3%              63.0%
Decap in free sites                         91.1%              91.3%
Spare cells, farthest cell                  2.16%, 115.1 um    2.17%, 124.9 um
Sign-off setup (slow) and hold (fast)       +0.032, +0.087 ns  +0.066, +0.097 ns
==========================================  =================  =================

Run 24's first global route exceeded the adjusted capacity on 175 gcell
edges by 327 tracks, and after its repair on 362 edges by 533 tracks, which is
what the congestion map (``make congestion``) draws. How run 23's 67 tracks
were read is not recorded, so the two figures may not compare. The router
left no marker in either run. The sign-off slack of run 24 is from ``signoff run
signoff/ceq.toml --only slack,electrical``, which passed slack 63 of 63 and
electrical 28 of 28 in 17 minutes.

The project's own checks passed on run 24: ``make equiv`` (both proofs
EQUIVALENT), ``make scan-check`` (8 chains of 4,281 or 4,282 flops),
``make reset-check``, ``make probe-sweep`` (20, 90, 99 and 400 cycles),
``make probe-lanes``, ``make check-notch`` (0 shapes over the notch on 40
layers), the decap, spare and utilization checks, and ``make check-density``.

The routed picture of the README is run 24's (``make picture-routed``).
