.. ===========================================================================
.. interface.rst : ports and registers of the chip equalizer
.. ===========================================================================

############################
ceq Chip Equalizer Interface
############################

The ceq block takes samples from the receive front end on its west edge and
gives equalized chips of two carriers to the abutting despreader across the
notch's inner edges. Software configures it and reads its status through an
AHB-Lite slave, and memory BIST is run through a user data register on the
chip's TAP. This document gives what is seen at these ports and registers, and
the outcome wherever two requests can meet on one address or resource. The
function behind the ports is in the ceq Chip Equalizer Specification.

1 Ports
=======

1.1 Port list
-------------

The ports of ``ceq`` are listed below by interface. No other port exists.

===============  =========  =====  =========  =====================================================
Port             Direction  Width  Clock      Description
===============  =========  =====  =========  =====================================================
``clk``          in         1                 core clock, 155 MHz
``rst_n``        in         1      clk        core reset, low active, asserted asynchronously
``smp_valid``    in         1      clk        ``smp_data`` and ``smp_sof`` hold a sample time
``smp_sof``      in         1      clk        first sample of a radio frame
``smp_data``     in         96     clk        four complex samples, section 2
``chp0_data``    out        24     clk        carrier 0 chip, {I[11:0], Q[11:0]}
``chp0_valid``   out        1      clk        ``chp0_data`` and ``chp0_sof`` hold a chip
``chp0_sof``     out        1      clk        chip is the estimate of chip 0 of a radio frame
``chp0_ready``   in         1      clk        despreader takes the carrier 0 chip
``chp1_data``    out        24     clk        carrier 1 chip, {I[11:0], Q[11:0]}
``chp1_valid``   out        1      clk        ``chp1_data`` and ``chp1_sof`` hold a chip
``chp1_sof``     out        1      clk        chip is the estimate of chip 0 of a radio frame
``chp1_ready``   in         1      clk        despreader takes the carrier 1 chip
``hclk``         in         1                 AHB clock, 104 MHz
``hresetn``      in         1      hclk       AHB reset, low active, released synchronously
``hsel``         in         1      hclk       slave select
``haddr``        in         12     hclk       byte address
``htrans``       in         2      hclk       transfer type
``hwrite``       in         1      hclk       write when high
``hsize``        in         3      hclk       transfer size
``hburst``       in         3      hclk       burst type, ignored
``hprot``        in         4      hclk       protection, ignored
``hwdata``       in         32     hclk       write data
``hready``       in         1      hclk       previous transfer on the bus has completed
``hreadyout``    out        1      hclk       this slave's transfer completes
``hresp``        out        1      hclk       ERROR when high
``hrdata``       out        32     hclk       read data
``tck``          in         1                 test clock, 20 MHz
``trst_n``       in         1      tck        TAP reset, low active, asserted asynchronously
``tap_sel``      in         1      tck        the TAP's instruction selects the MBIST user register
``tap_capture``  in         1      tck        TAP is in Capture-DR
``tap_shift``    in         1      tck        TAP is in Shift-DR
``tap_update``   in         1      tck        TAP is in Update-DR
``tap_tdi``      in         1      tck        serial data in
``tap_tdo``      out        1      tck        serial data out, bit 0 of the shift stage
``test_mode``    in         1                 scan test, bypasses the reset synchronizers
``scan_en``      in         1      clk, hclk  scan shift enable
``scan_in``      in         8      clk, hclk  scan chain inputs
``scan_out``     out        8      clk, hclk  scan chain outputs
===============  =========  =====  =========  =====================================================

1.2 Port timing
---------------

Each interface sits on one edge of the outline and is timed against one clock.
The budgets below are the external delays, counted from the mean clock arrival
at the port registers.

======================  ==================  =======================  ================  =================  ===========
Interface               Clock               Edge                     Input delay (ns)  Output delay (ns)  Modes
======================  ==================  =======================  ================  =================  ===========
samples                 clk                 west                     2.9                                  func, mbist
chips, carrier 0        clk                 notch, west inner edge   2.3               2.3                func, mbist
chips, carrier 1        clk                 notch, south inner edge  2.3               2.3                func, mbist
AHB-Lite                hclk                south                    4.8               4.8                func, mbist
TAP user register       tck                 south                    25                25                 all
scan and ``test_mode``  clk, hclk at 40 ns  south                    10                10                 shift
scan and ``test_mode``  clk                 south                    1.61              1.61               func, mbist
======================  ==================  =======================  ================  =================  ===========

Inputs are driven by sg13g2_buf_4 and outputs see 20 fF, except the chip
outputs, which abut the despreader and see 10 fF. ``clk`` and ``rst_n`` enter
on the west edge and ``hclk``, ``hresetn``, ``tck`` and ``trst_n`` on the south
edge.

2 Sample input
==============

A sample time is taken in each clk cycle with ``smp_valid`` high. The port has
no back-pressure. Its layout is given below. Each 24-bit field is {I[11:0],
Q[11:0]}, two's complement.

=====  ====================
Bits   Field
=====  ====================
95:72  carrier 0, antenna 0
71:48  carrier 0, antenna 1
47:24  carrier 1, antenna 0
23:0   carrier 1, antenna 1
=====  ====================

The front end delivers one word every 20.18 cycles on average, and accepted
words must be at least 20 cycles apart. The spacing is measured from the last
accepted word, so in a burst of one word per cycle every 20th word is accepted.
``smp_sof`` is read only with ``smp_valid`` high. What happens to a word with
``smp_valid`` high is listed below, the first matching row deciding. The
alignment rules are in the Specification, section 7.1.

+--------------------------------------------+---------------------------------------------+-------------------------+
| State or word                              | Outcome                                     | Counted in ``SMP_DROP`` |
+============================================+=============================================+=========================+
| ``rst_n`` low                              | ignored                                     | no                      |
+--------------------------------------------+---------------------------------------------+-------------------------+
| ``CORE_READY`` = 0 (bank clear or BIST),   | dropped                                     | yes                     |
| whatever ``CTRL.ENABLE`` is                |                                             |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| ``CTRL.ENABLE`` = 0                        | ignored                                     | no                      |
+--------------------------------------------+---------------------------------------------+-------------------------+
| unaligned, ``smp_sof`` = 0                 | ignored                                     | no                      |
+--------------------------------------------+---------------------------------------------+-------------------------+
| unaligned, ``smp_sof`` = 1, less than 20   | ignored                                     | no                      |
| cycles after the previous accepted word    |                                             |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| unaligned, ``smp_sof`` = 1                 | accepted as chip 0, phase 0, block becomes  | no                      |
|                                            | aligned                                     |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| aligned, less than 20 cycles after the     | dropped, phase unchanged                    | yes                     |
| previous accepted word                     |                                             |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| aligned, ``smp_sof`` = 1 on the expected   | accepted, radio frame start                 | no                      |
| chip 0, phase 0                            |                                             |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| aligned, ``smp_sof`` = 1 on any other      | accepted as chip 0, phase 0, realignment    | no                      |
| position                                   |                                             |                         |
+--------------------------------------------+---------------------------------------------+-------------------------+
| aligned, ``smp_sof`` = 0                   | accepted, counters advance                  | no                      |
+--------------------------------------------+---------------------------------------------+-------------------------+

A word dropped for spacing is not accepted, so its ``smp_sof`` has no effect.

3 Chip outputs
==============

Each carrier has its own valid/ready port. A chip is transferred in a clk cycle
in which ``chpN_valid`` and ``chpN_ready`` are both high. While ``chpN_valid``
is high and ``chpN_ready`` low, ``chpN_data`` and ``chpN_sof`` hold their
values. The despreader can hold ``chpN_ready`` low for any time. A FIFO of 8
chips per carrier, counting the chip on ``chpN_data``, absorbs stalls, and its
overflow policy is given in the Specification, section 7.2. ``chpN_sof`` is high
on the chip whose counter value n satisfies n mod 38,400 = 8, also after a
realignment. That chip is the estimate of chip 0 of a radio frame
(Specification, section 2.2).

``chpN_valid`` stays low until the block is aligned and a weight set is active.
One chip per carrier is produced for each accepted odd word, carrier 0 first.
The latency is given in the Specification, section 4. ``chpN_valid`` goes low,
and the queued chips are discarded, when ``rst_n`` is asserted and when BIST
starts. These are the only cases in which a chip that is offered is withdrawn
before it is taken.

4 AHB-Lite registers
====================

4.1 Transfers
-------------

The slave is AHB-Lite with 32-bit data and a 12-bit byte address. A transfer
starts when ``hsel`` and ``hready`` are high and ``htrans`` is NONSEQ or SEQ.
IDLE and BUSY transfers get a zero-wait OKAY and have no effect. ``hburst`` and
``hprot`` are ignored. ERROR is the two-cycle response of the AMBA
specification, and a refused write has no effect. The responses are listed
below, with the wait states before an ERROR.

+--------------------------------------+--------------------------------------+--------------------------------------+
| Access                               | Response                             | Wait states                          |
+======================================+======================================+======================================+
| register, offsets 0x000 to 0x020,    | OKAY, byte lanes from ``haddr[1:0]`` | 0                                    |
| ``hsize`` 0, 1 or 2                  | and ``hsize``                        |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| unmapped address (0x024 to 0x7FF,    | OKAY, reads 0, writes ignored        | 0                                    |
| 0xC00 to 0xFFF)                      |                                      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| any address, ``hsize`` above 2       | ERROR                                | 0                                    |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window, ``hsize`` other than 2       | ERROR                                | 0                                    |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window, hclk copy of ``CORE_READY``  | ERROR                                | 0                                    |
| = 0 in the address phase, after the  |                                      |                                      |
| guard                                |                                      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window, the same in the address      | ERROR                                | at most 16                           |
| phase inside the 16-cycle guard      |                                      |                                      |
| after ``hresetn``                    |                                      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window, ``CORE_READY`` = 0 in clk    | ERROR                                | at most 10, and 14 more per queued   |
| when the access arrives              |                                      | transfer                             |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window write while ``SW_OWN`` = 0 in | ERROR                                | at most 10, and 14 more per queued   |
| clk                                  |                                      | transfer                             |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window write while a commit is       | ERROR                                | at most 10, and 14 more per queued   |
| pending in clk                       |                                      | transfer                             |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window write to the set numbered     | ERROR                                | at most 10, and 14 more per queued   |
| ``ACTIVE_SET``, also while           |                                      | transfer                             |
| ``SET_VALID`` = 0                    |                                      |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window access waiting when           | ERROR, unless clk served it two or   | at most 5 after the event            |
| ``CORE_READY`` falls or ``rst_n`` is | more hclk cycles before the event,   |                                      |
| asserted                             | in which case it completes OKAY. One |                                      |
|                                      | served less than two hclk cycles     |                                      |
|                                      | before the event gets either.        |                                      |
+--------------------------------------+--------------------------------------+--------------------------------------+
| window read, or allowed window write | OKAY                                 | see below                            |
+--------------------------------------+--------------------------------------+--------------------------------------+

Reads return the whole word. A read that follows a write to the same register
returns the new value.

A window access is passed to the clk domain through the configuration channel
and completes when the clk side has served it. The scheduler serves it in any
cycle whose next cycle has no filter read, before a solver weight write, and
acknowledges it 3 cycles later. From the request to the acknowledgement it
takes at most S = 2 x ``WIN`` + 3 clk cycles, 13 at 14 lanes and 3 when no
frame runs. The wait is then at most 1 + ceil((S + 7) x 6.4516 / 9.6154) + 4
hclk cycles, 19 at 14 lanes. Each configuration transfer queued ahead,
including the one that the block sends when a commit is activated or
``CORE_READY`` rises, adds at most 14 hclk cycles. In normal service at most
three can be queued ahead (one in flight, one holding register writes and the
one sent when a commit is activated), so the bound is 61. The channel is
closed for 16 hclk cycles after ``hresetn`` is released, and an access accepted
then waits for the guard and then runs normally, at most 16 + 19 = 35 wait
states.

4.2 Register map
----------------

The registers are listed below. Offsets are byte addresses in ``haddr``.

==============  =============  ================  =======================  ===================================
Offset          Name           Access            Reset                    Function
==============  =============  ================  =======================  ===================================
0x000           ``ID``         RO                0x0CE0_0E01 at 14 lanes  identification
0x004           ``CTRL``       RW                0x0000_0000              enables, ownership and commit
0x008           ``STATUS``     RO, W1C           sticky bits 0            state and sticky events
0x00C           ``SMP_DROP``   RO, write clears  0x0000_0000              dropped sample words
0x010           ``SCRAM0``     RW                0x0000_0001              carrier 0 scrambling code x state
0x014           ``SCRAM1``     RW                0x0000_0001              carrier 1 scrambling code x state
0x018           ``WSHIFT``     RW                0x0000_0000              output shifts for a software commit
0x01C           ``SLOT``       RO                0x0000_0000              slot and chip position
0x020           ``COV_BATCH``  RO                0x0000_0000              completed covariance batches
0x800 to 0xBFF  ``WINDOW``     RW                                         coefficient window, section 5
==============  =============  ================  =======================  ===================================

Unlisted bits read 0 and ignore writes. The hclk registers keep their values
through ``rst_n`` and BIST, and only ``hresetn`` resets them. The scrambling
code registers reset to 1, because an all-zero x state would lock the code
generator.

A configuration write reaches clk at most 5 hclk cycles after its data phase
when the channel is idle, at most 19 when a transfer is in flight, and at most
16 + 5 after the release of ``hresetn``. Writes made while a transfer is in
flight, or during the guard, go over together as one transfer with their latest
values. Each write to ``CTRL``, ``SCRAM0``, ``SCRAM1`` or ``WSHIFT`` sends the
whole configuration, so all their fields arrive in clk in the same cycle, and a
window access leaves the clk configuration alone. After ``hresetn`` the clk
domain keeps the configuration last sent until the next such write, which then
sends the reset values of every field not written since. Software that writes
``CTRL`` first after ``hresetn`` therefore also sets the scrambling codes back
to 1, unless it writes ``SCRAMn`` before.

4.3 ID
------

The fields of ``ID`` are listed below.

=====  =========  =====================
Bits   Field      Value
=====  =========  =====================
31:16  device     0x0CE0
15:8   ``LANES``  14 in the built block
7:0    version    1
=====  =========  =====================

4.4 CTRL
--------

The fields of ``CTRL`` are listed below.

===  =============  =========================================  ===================================================
Bit  Field          Access                                     Function
===  =============  =========================================  ===================================================
0    ``ENABLE``     RW                                         frames, estimator and output run when 1
1    ``SOLVE_EN``   RW                                         the solver runs when 1
2    ``SW_OWN``     RW, read-only while ``SW_COMMIT`` reads 1  software owns the next weight set when 1
3    ``SW_COMMIT``  W1                                         makes the next set active at the next slot boundary
===  =============  =========================================  ===================================================

While ``ENABLE`` is 0 the block stays unaligned, no frames run and the FIFOs
drain. A chip whose frame runs when ``ENABLE`` falls may be output or
discarded, on each carrier alone. A running solve is abandoned when ``ENABLE``
falls, and ``STATUS.SOLVE_BUSY`` then reads 0. Setting it to 1 makes the block
wait for the next ``smp_sof``.

A write of 1 to ``SW_COMMIT`` is taken only if ``SW_OWN`` is 1 after that
write, the hclk copy of ``CORE_READY`` is 1 (not consulted during the 16-cycle
guard after ``hresetn``) and no commit is pending. Otherwise it is ignored. A
taken commit reads 1 until the scheduler activates the set, with the shifts
that ``WSHIFT`` holds when ``SW_COMMIT`` is written, and ``SW_COMMIT`` and
``SW_OWN`` then read 0 within 18 hclk cycles. A pending commit is cancelled,
and reads 0, when ``CORE_READY`` falls (``rst_n`` or BIST). After ``hresetn``
the register reads 0, while the clk domain keeps its ownership and any pending
commit until the next write to ``CTRL``, ``SCRAM0``, ``SCRAM1`` or ``WSHIFT``
sends the reset values. Writing 0 to ``SW_COMMIT`` has no effect. Software sets
``SW_OWN`` again only after ``SW_COMMIT`` reads 0.

4.5 STATUS
----------

The fields of ``STATUS`` are listed below. Level fields are two-stage
synchronized copies of the clk levels and lag them by at most 3 hclk cycles,
so two of them can be seen changing one hclk cycle apart. ``SOLVE_BUSY`` is
registered on clk before it crosses and lags by at most 4 hclk cycles. Sticky fields are set
by an event at most 18 hclk cycles after it happens in clk, and cleared by
writing 1. When an event and a clearing write meet in the same hclk cycle, the
bit stays set.

===  =================  ======  =========================================================================
Bit  Field              Kind    Set when
===  =================  ======  =========================================================================
0    ``ALIGNED``        level   the block is aligned
1    ``SET_VALID``      level   a weight set is active
2    ``ACTIVE_SET``     level   number of the active set, 0 until a set is activated after ``rst_n`` or BIST
3    ``SOLVE_BUSY``     level   the solver is running
4    ``CORE_READY``     level   the clk domain is out of reset, bank clear and BIST
8    ``SOLVE_LATE``     sticky  the solver's set was not complete at its activating boundary
9    ``SOF_REALIGN``    sticky  a ``smp_sof`` realigned the counters
10   ``FIFO0_OVF``      sticky  carrier 0 discarded a chip for a full FIFO
11   ``FIFO1_OVF``      sticky  carrier 1 discarded a chip for a full FIFO
12   ``SOLVE_DROPPED``  sticky  the solver discarded a set because software owned the next set
===  =================  ======  =========================================================================

The level fields hold valid values from 3 hclk cycles after ``hresetn`` is
released.

4.6 SMP_DROP
------------

Bits 15:0 count dropped sample words and saturate at 0xFFFF. A write of any
data and any size clears the count. Drops that arrive in the same hclk cycle as
the clearing write are counted after the clear. The count is exact, and words
ignored as listed in section 2 are not counted.

4.7 SCRAM0 and SCRAM1
---------------------

Bits 17:0 hold the initial x state of the carrier's scrambling code, bit k
holding x(k). The value is read when the block aligns and at each restart of the
code generators, 8 chips before the end of a radio frame, so a change while
aligned takes effect at the next radio frame. Software should change it only
while ``CTRL.ENABLE`` is 0.

4.8 WSHIFT
----------

Bits 4:0 hold carrier 0's output shift and bits 12:8 carrier 1's. They travel
to clk with the commit that uses them.

4.9 SLOT
--------

Bits 3:0 hold the slot in the radio frame and bits 27:16 the chip in the slot.
They give the slot and chip of the last accepted word, both 0 while unaligned.
Both fields are sampled in the same clk cycle, at most 14 hclk cycles before
they are visible. The register reads 0 until the first sample, within 30 hclk
cycles of ``hresetn`` release.

4.10 COV_BATCH
--------------

Bits 15:0 count the covariance batches completed since the last ``rst_n`` or
BIST, wrapping at 16 bits. A batch still being computed at a realignment or
when ``CTRL.ENABLE`` falls is discarded and not counted. Writes are ignored.
The count is kept in clk and sampled like ``SLOT``, so the register lags it by
at most 14 hclk cycles. ``hresetn`` does not clear the count, and the register
reads 0 from ``hresetn`` until the first sample. At 14 lanes a slot completes
128 batches of 16 chips, so the covariance share over an interval is 16 times
the batches completed in it over the chips received.

5 Coefficient window
====================

The window gives software access to both weight sets. A word address in
0x800 to 0xBFF is decoded as listed below.

==========  =====================
haddr bits  Field
==========  =====================
11:10       2'b10
9           set (0 or 1)
8           carrier
7:3         tap offset t, 0 to 31
2           antenna a
1:0         2'b00
==========  =====================

The data are one complex weight, {I[15:0], Q[15:0]}. Tap t of set s and carrier
c is held in the coefficient bank of pair b = t mod ``PAIRS`` at address {s, c,
k} with k = t div ``PAIRS``. Antenna 0 is bits 63:32 of the bank word and
antenna 1 bits 31:0, and a window write changes only its own half.

Reads are allowed for both sets whenever ``CORE_READY`` is 1, and return the
word as stored in the cycle the clk side serves the read. Writes are allowed
only to the next set while software owns it and no commit is pending, and are
checked against the clk state when they arrive there. The set field is the
set's number, not its role, so software reads ``STATUS.ACTIVE_SET`` to find the
next set.

To load a set, software sets ``SW_OWN``, writes the next set, writes
``WSHIFT`` and sets ``SW_COMMIT``. The set becomes active at the next slot
boundary while the block is aligned.

6 TAP user data register
========================

The register is 32 bits long. It acts on the rising ``tck`` edge that ends the
Capture-DR, Shift-DR or Update-DR state, when ``tap_sel`` and ``tap_capture``,
``tap_shift`` or ``tap_update`` are high before that edge. Its Capture-DR value
is listed below. Fail bit i belongs to the memory with fail-bit index i in the
Specification, section 5.

=====  ==========  =====================================================
Bits   Field       Meaning
=====  ==========  =====================================================
0      busy        a start is requested or a run is in progress
1      done        the last run has finished and the fail bits are valid
2      pass        done, and no fail bit set
10:3   zero
31:11  fail[20:0]  memory i failed in the last run, 0 unless done
=====  ==========  =====================================================

At 16 lanes the block holds 23 memories, and the field is fail[22:0] in bits
31:9, with bits 8:3 zero.

Capture-DR loads this value into the shift stage. Shift-DR moves the stage one
bit toward ``tap_tdo`` on each ``tck``, bit 0 first, with ``tap_tdi`` entering
at bit 31. ``tap_tdo`` is bit 0 of the shift stage, a flop output that the TAP
controller retimes on the falling edge. Update-DR with bit 0 of the shifted
value set requests a run unless busy reads 1. Other bits of the shifted value
are ignored.

Busy is high from the start request until the run has ended and the request
has been withdrawn. Done is high from the end of a run until the next start or
``rst_n``, and the clear after ``rst_n`` does not set it. The fail bits are
cleared when a run starts. At lane counts below 14 the fail bits of memories
that are not built read 0. The BIST sequence and its length are given in the
Specification, section 7.4.

7 Scan
======

In ``shift`` mode ``test_mode`` and ``scan_en`` are high, and ``clk`` and
``hclk`` run at 40 ns. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` ends
it. ``test_mode`` bypasses the ``rst_n`` and ``trst_n`` synchronizers, so the
resets act directly from their pins. In functional use ``test_mode`` and
``scan_en`` are held low and ``scan_out`` carries no data of interest.

8 Requests that meet
====================

8.1 Weight sets
---------------

The AHB window, the solver and the filter all use the coefficient banks, and
software and the solver both act on the next weight set. The outcomes where
their requests meet are listed below.

+----------------------------------------+------------------------------------------------------------------------------+
| Requests                               | Outcome                                                                      |
+========================================+==============================================================================+
| window access and solver weight write  | The window is served first, and the solver write waits for the next free     |
| in the same bank cycle                 | cycle of that bank.                                                          |
+----------------------------------------+------------------------------------------------------------------------------+
| window access and filter read in the   | The filter read is served, and the window access waits (section 4.1).        |
| same bank cycle                        |                                                                              |
+----------------------------------------+------------------------------------------------------------------------------+
| window write and solver write to the   | Cannot happen. A window write needs ``SW_OWN`` = 1 and a solver write needs  |
| same word                              | ``SW_OWN`` = 0, both as seen in clk.                                         |
+----------------------------------------+------------------------------------------------------------------------------+
| ``CTRL`` write followed by a window    | The window access sees the new ``CTRL``, because both use one channel in     |
| access in AHB order                    | order.                                                                       |
+----------------------------------------+------------------------------------------------------------------------------+
| ``SW_OWN`` set while the solver writes | The solver's later writes are dropped, its record of completed carriers is   |
| the next set                           | cleared, and ``SOLVE_DROPPED`` is set when it completes a carrier. Words     |
|                                        | that the solver wrote earlier stay, so software must write every word of the |
|                                        | next set that it uses.                                                       |
+----------------------------------------+------------------------------------------------------------------------------+
| ``SW_OWN`` cleared without a commit    | The solver's later words are written and its set can be activated with the   |
| while ``SOLVE_BUSY`` is 1              | words dropped meanwhile missing. Software must not do this.                  |
+----------------------------------------+------------------------------------------------------------------------------+
| window write while a commit is pending | ERROR. The set that becomes active is the one that software wrote before the |
|                                        | commit.                                                                      |
+----------------------------------------+------------------------------------------------------------------------------+
| window read and a slot boundary        | The order is free. The read returns the addressed set's word, whichever role |
|                                        | the set has when the read is served.                                         |
+----------------------------------------+------------------------------------------------------------------------------+
| software commit and a complete solver  | Cannot happen, because the solver does not activate a set while ``SW_OWN`` = |
| set at the same boundary               | 1. The commit is taken.                                                      |
+----------------------------------------+------------------------------------------------------------------------------+
| second write of 1 to ``SW_COMMIT``     | Ignored. Each commit reaches clk once.                                       |
| while one is pending                   |                                                                              |
+----------------------------------------+------------------------------------------------------------------------------+
| software commit while unaligned        | The commit is taken at the first frame after alignment, so the first chips   |
|                                        | come out with the committed set.                                             |
+----------------------------------------+------------------------------------------------------------------------------+
| realignment with a commit pending      | The commit is taken at the first frame after the realignment.                |
+----------------------------------------+------------------------------------------------------------------------------+
| realignment while a solver set is      | The solver result is abandoned and the active set stays.                     |
| being written or waits for its         |                                                                              |
| boundary                               |                                                                              |
+----------------------------------------+------------------------------------------------------------------------------+
| commit pending when ``rst_n`` is       | The commit is cancelled, because the bank clear destroys the set.            |
| asserted or BIST starts                |                                                                              |
+----------------------------------------+------------------------------------------------------------------------------+

8.2 BIST and traffic
--------------------

The outcomes where BIST meets traffic are listed below. BIST starts when the
start request reaches clk (Specification, section 7.4).

+----------------------------------------+------------------------------------------------------------------------------+
| Requests                               | Outcome                                                                      |
+========================================+==============================================================================+
| sample word during BIST                | Dropped and counted in ``SMP_DROP``.                                         |
+----------------------------------------+------------------------------------------------------------------------------+
| chip queued or offered when BIST       | Discarded, ``chpN_valid`` goes low.                                          |
| starts                                 |                                                                              |
+----------------------------------------+------------------------------------------------------------------------------+
| window access during BIST              | ERROR.                                                                       |
+----------------------------------------+------------------------------------------------------------------------------+
| register access during BIST            | Served normally. ``STATUS.CORE_READY`` reads 0.                              |
+----------------------------------------+------------------------------------------------------------------------------+
| solve running when BIST starts         | Abandoned. Both sets are invalid after BIST.                                 |
+----------------------------------------+------------------------------------------------------------------------------+
| Capture-DR during BIST                 | busy = 1, done = 0, fail bits 0.                                             |
+----------------------------------------+------------------------------------------------------------------------------+
| Update-DR start while busy reads 1     | Ignored.                                                                     |
+----------------------------------------+------------------------------------------------------------------------------+
| first sample words after BIST          | Ignored until the next ``smp_sof`` is accepted.                              |
+----------------------------------------+------------------------------------------------------------------------------+

8.3 Resets and transfers
------------------------

No port accepts a transfer while the logic behind it is in reset. The outcomes
of each reset against transfers in progress, and of the first access after it
ends, are listed below. What each reset does to the block's state is in the
Specification, section 7.3.

+-------------+------------------+-----------------------------------------------------------------------------------------+
| Reset       | Port             | Outcome                                                                                 |
+=============+==================+=========================================================================================+
| ``rst_n``   | samples          | Ignored while ``rst_n`` is low, dropped during the bank clear (section 2), then ignored |
|             |                  | until ``smp_sof``.                                                                      |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``rst_n``   | chips            | ``chpN_valid`` goes low at assertion and queued chips are lost.                         |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``rst_n``   | AHB registers    | Served normally throughout.                                                             |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``rst_n``   | AHB window       | An access waiting at assertion gets ERROR within 5 hclk cycles, even if ``rst_n`` stays |
|             |                  | low. One that clk served two or more hclk cycles before the assertion completes OKAY,   |
|             |                  | and one served less than that before it gets either; a write that gets ERROR may have   |
|             |                  | been made, and the clear then overwrites it. An access that clk has not served is       |
|             |                  | answered and discarded in clk after release. Accesses get ERROR until ``CORE_READY``    |
|             |                  | reads 1.                                                                                |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``rst_n``   | TAP              | Served normally. A run is aborted, and Capture-DR shows busy = 0 and done = 0. A start  |
|             |                  | request not yet taken runs after the clear.                                             |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``hresetn`` | AHB              | The transfer in progress is abandoned. A transfer already passed to clk either          |
|             |                  | completes there, so a write may take effect, or is dropped. A transfer in the first     |
|             |                  | ``hclk`` cycle after release is accepted. A register access completes with no wait      |
|             |                  | state, and a window access waits for the 16-cycle guard and then runs normally.         |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``hresetn`` | samples, chips   | No effect. The clk domain keeps the configuration last sent, so frames, alignment and   |
|             |                  | the active set carry on until software writes ``CTRL``, ``SCRAM0``, ``SCRAM1`` or       |
|             |                  | ``WSHIFT``.                                                                             |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``trst_n``  | TAP              | A shift in progress is lost. The register leaves reset on the second ``tck`` edge after |
|             |                  | release, before the TAP controller can reach Capture-DR, so no access after release is  |
|             |                  | lost. A start request not yet answered is withdrawn.                                    |
+-------------+------------------+-----------------------------------------------------------------------------------------+
| ``trst_n``  | other ports      | No effect.                                                                              |
+-------------+------------------+-----------------------------------------------------------------------------------------+
