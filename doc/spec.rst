===========================
Kurashiki-CMC specification
===========================

.. sectnum::
   :suffix: .

------
Design
------

Kurashiki-CMC removes the common-mode phase from each trace of a DAS
interrogator. A trace of up to 8,192 channels of 16-bit differential phase
arrives from the phase demodulator two channels per cycle at 120 MHz, or
at 125 MHz in the faster speed grade (section `Speed grades`_). While it
arrives, the block averages the reference channels, which come from the
internal reference coil and carry only laser phase, and counts the fiber
channels of each channel position into a 512-bucket histogram. At trace end
a scan of both histograms gives the fiber-wide median, which carries the
lead-in phase. The trace waits in a buffer meanwhile. On readback each
channel is corrected by a two-tap estimate, one tap on the reference average
and one on the median, and both taps are updated from the residual by
normalized LMS. Corrected channels leave two per cycle, so an 8,192-channel
trace takes 4,096 cycles in and 4,096 cycles out, back to back.

The block is one flat hardened level with top module ``cmc``, built in IHP
SG13G2 with OpenROAD-flow-scripts and the project's own Tcl hooks. It holds
14 SRAM macros and about 34,000 standard cells (34,424 in trial synthesis,
against the plan's estimate of 31,000). Configuration arrives over a byte-wide
daisy-chained register ring on its own 25 MHz clock. A memory BIST
controller written as RTL drives the macros' BIST ports. Ports and
registers, and the outcome wherever two requests meet on one resource, are
given in the Kurashiki-CMC interface document.

Data flow
=========

Channel 2k travels on ``dmd_phase0`` and channel 2k+1 on ``dmd_phase1``.
The parameter ``LANES`` sets the number of correction lanes. The design point
is 2, with lane 0 on the even channels and lane 1 on the odd channels, so
each lane corrects one channel per cycle and the pair keeps up with the
input. The two histograms belong to the two channel positions of the
interface and exist for either value of ``LANES``. Section
`Correction lanes`_ describes the one-lane build.

A beat passes three always-on register stages after the pins, the port
register, the acceptance decision and the beat stream. From there it
goes to the reference accumulator, to the histogram of its channel position
and to the trace buffer of its lane. At the last beat the trace-end units
scan both histograms, select the median, and compute the per-trace gains
with one division. The lanes then read each channel's trace value and taps,
write the corrected channel to the output and the updated taps back.

The units below are one module each. Lane units are instantiated once per
lane, and macros, clock gates and synchronizers sit behind wrappers
(``cmc_sram_1p``, ``cmc_sram_2p``, ``cmc_clock_gate``, ``cmc_sync``,
``cmc_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Count
     - Function
   * - ``cmc_in``
     - 1
     - capture, beat counting, trace framing and acceptance, reference sum
   * - ``cmc_hist``
     - 2
     - histogram update with forwarding, scan on both ports, clear
   * - ``cmc_median``
     - 1
     - cumulative count over both histograms, median bucket
   * - ``cmc_norm``
     - 1
     - per-trace power, divider, gains of both taps
   * - ``cmc_trace_buf``
     - LANES
     - trace word packing, write register, read and write schedule
   * - ``cmc_tap_bank``
     - LANES
     - tap word read and write-back, tap mark
   * - ``cmc_lane``
     - LANES
     - estimate, residual, tap update
   * - ``cmc_out``
     - 1
     - output alignment and registers
   * - ``cmc_ctrl``
     - 1
     - trace sequencing, region clock enables, error flags, BIST entry and exit
   * - ``cmc_ring``, ``cmc_regs``, ``cmc_cdc``
     - 1 each
     - ring node, register file, domain crossings
   * - ``cmc_bist``, ``cmc_bist_collar``
     - 1, 14
     - BIST sequencer, per-macro pattern and compare

---------
Operation
---------

Input and trace framing
=======================

A beat exists in every cycle with ``dmd_valid`` high. ``dmd_sot`` is read only
with ``dmd_valid`` high and marks beat 0 of a trace. Beat k carries channels
2k and 2k+1. A trace has ``beats`` beats, taken from the CHANNELS register as
``CHANNELS >> 1`` and clamped to 1 to 4,096, so an odd channel count drops its
last channel. Beats may have bubbles, and the input has no ready. The trace
ends at its last beat, beat ``beats - 1``.

Each channel c of a trace has two possible roles, taken from the trace's own
copy of the configuration. It is a reference channel when
``REF_START <= c < REF_START + 2**REF_SHIFT`` and a fiber channel when
``c >= FIBER_START``. A channel may have both roles.

Every accepted trace takes its own copy of the main-domain configuration set
when its start-of-trace is accepted. The trace-end units and the readback use
that copy, so a ring write or a ring reset during traffic changes only later
traces.

Trace timeline and latency
==========================

The budget below runs from the last input beat at the port to the first
output beat at the port and must stay at or under 540 cycles. Cycle counts
between ports run from the ``clk`` edge that samples the input beat to the
``clk`` edge that samples the output beat. The histogram clear must end
before the next trace's first update, which comes at least 560 cycles after
the last beat. Every step is fixed, and the readback start
(``RB_LATENCY``) is 298 cycles after the last beat.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - From the last beat
   * - input stages (port register, acceptance decision, beat stream)
     - 3
     - 3
   * - scan start, sent to both histograms together
     - 2
     - 5
   * - scan of both histograms, buckets 2i and 2i+1 per cycle
     - 256
     - 261
   * - scan data capture
     - 2
     - 263
   * - median select
     - 2
     - 265
   * - gain start, power, shift search and both divisions
     - 32
     - 297
   * - readback start
     - 1
     - 298
   * - readback pipeline to the first output beat
     - 8
     - 306
   * - clear of both histograms on both ports, after the scan
     - 256
     - 517
   * - histograms free for the next trace
     - 1
     - 518

The first scan read comes in the cycle after the scan start, or three cycles
after the last update if one is still in flight. The first output beat leaves
306 cycles after the last input beat, 234 cycles inside the limit, and the
workload run measured ``latency_cycles`` of 306. The histograms are free 518
cycles after the last beat, 42 cycles before the earliest next update.

A lane reads n channels from its readback start RB, where n is its channel
count rounded up to an even number, or twice the beats with one lane. Each
tap word is written back 11 cycles after its read, so the lane's last tap
write and its done pulse follow at RB + n + 11. The next readback may start
from RB + n + 12. Rule d of section `Acceptance`_ keeps every readback start
at or after that cycle, so a readback never waits for the one before it.

Readback and output
===================

With two lanes, lane channel j (channel 2j + l of lane l) is read in cycle
RB + j. Both lanes start together, and the output carries one beat per cycle
with no bubble inside a trace. When a trace has an odd number of beats, each
lane runs one pad channel after its last channel. The pad channel writes back
the unused half of the last tap word unchanged and gives no output.

The first output beat leaves 8 cycles after RB, with ``frm_sot`` high. The
workload run measured ``out_cycles`` of 4,096, the first-to-last output span
of an 8,192-channel trace. The data outputs load only with a valid beat and
hold their value while ``frm_valid`` is low.

----------
Arithmetic
----------

This section is bit-exact, and the reference model implements it exactly.
Phases are 16-bit two's complement. ``>>>`` is an arithmetic shift, that is,
floor division by a power of two. ``sat16`` clamps to -32,768 to 32,767.
Every intermediate value is exact, with no wrap.

Reference average
=================

``ref_sum`` is the signed sum of the reference channels received. Reference
channels beyond the trace end count as 0. If no reference channel was
received, the reference is 0 and NO_REF is set. Otherwise::

   ref = sat16((ref_sum + (REF_SHIFT > 0 ? 2**(REF_SHIFT-1) : 0))
               >>> REF_SHIFT)

Histogram and median
====================

A fiber channel x falls into bucket::

   b = (x >>> 7) + 256 = {~x[15], x[14:7]}        (0 to 511)

Channel 2k counts in histogram 0 and channel 2k+1 in histogram 1. Counts are
16 bits wide and cannot overflow, because a histogram sees at most 4,096
channels of a trace.

N is the number of fiber channels in the trace. If N is 0, the median is 0 and
NO_FIBER is set. Otherwise the median bucket is the smallest b for which the
cumulative count of both histograms reaches half of N, and the median is the
center of that bucket::

   b_med = min { b : 2 * sum(h0[b'] + h1[b'], b' <= b) >= N }
   med   = (b_med - 256) * 128 + 64

Gains
=====

The gains are computed once per trace from the reference and the median::

   P     = ref**2 + med**2 + max(DELTA, 1)        (unsigned, below 2**31)
   a     = MU * |ref|
   b     = MU * |med|
   m     = max(a, b)
   s     = largest integer in 0..31 with m * 2**s < P * 2**17   (31 when m = 0)
   G_ref = sign(ref) * floor(a * 2**s / (4 * P))
   G_med = sign(med) * floor(b * 2**s / (4 * P))

``sign(0)`` is 0. Because ``a * 2**s < P * 2**17``, both gains lie within
-32,767 to 32,767. ``P`` is never 0, because DELTA enters as at least 1. A
trace with no reference and no fiber power has both gains 0, and its taps
stay as they are.

Correction and tap update
=========================

Every channel has its own pair of taps (``w_ref``, ``w_med``) in Q2.14,
signed 16-bit. The channels of a lane are processed in order. For a channel
of value x::

   est    = (w_ref * ref + w_med * med + 8192) >>> 14
   e      = sat16(x - est)                 (the corrected output channel)
   rnd    = (s > 0) ? 2**(s-1) : 0
   w_ref' = sat16(w_ref + ((G_ref * e + rnd) >>> s))
   w_med' = sat16(w_med + ((G_med * e + rnd) >>> s))

Because each channel owns its taps, the corrected values do not depend on
``LANES``, except at channels 2B and 2B+1 after a trace of an odd number B
of beats. With two lanes that trace writes their taps, the unused half of
its last tap word, with the initial taps of its own copy when that word was
at or above the mark. With one lane their tap word lies at the mark. A
later, longer trace after W_REF_INIT or W_MED_INIT changed without an INIT
then corrects them from the old initial taps with two lanes and from the
new ones with one.

--------
Memories
--------

Macros and word layout
======================

The fourteen macros and their use are listed below. Per lane there are
TRACE = 4/LANES trace macros and TAP = 8/LANES tap macros.

.. list-table::
   :header-rows: 1
   :widths: 40 8 30 22

   * - Macro
     - Count
     - Use
     - Size (um)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - trace buffer, TRACE per lane
     - 784.48 x 191.34
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - taps, TAP per lane
     - 784.48 x 191.34
   * - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 2
     - histogram, one per channel position
     - 402.61 x 219.77

Lane l handles the channels c with ``c mod LANES = l``, as lane channel
``j = c div LANES``. The words are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Word
     - Content
     - Place
   * - trace word k
     - lane channel 4k+i at bits [16i+15:16i], i = 0 to 3
     - macro k mod TRACE, row k div TRACE
   * - tap word w
     - lane channel 2w (``w_ref`` 15:0, ``w_med`` 31:16) and 2w+1
       (``w_ref`` 47:32, ``w_med`` 63:48)
     - macro w mod TAP, row w div TAP
   * - histogram
     - count of the bucket
     - address = bucket

In a partial last trace word the unused channels are written as 0. In a
partial last tap word the unused half is written back unchanged, with its
read value, or with the initial taps if the word was at or above the mark.

Every macro has ``MEN`` low whenever it is not accessed, ``*_DLY`` tied high,
every bit mask high and ``REN = MEN & ~WEN``, so write-through is never used.
The read data of every macro goes straight into a capture register, which
is placed at its pin, because the macro's clock-to-output at the slow
corner takes about 6.5 ns, 6.8 ns with the late derate, of the faster
grade's 8.0 ns period (section `Macro read path`_). The capture register
loads in the cycle after every read on either port, from the functional or
the BIST port as ``BIST_EN`` selects. The macro's BIST clock pin takes the
same clock as its functional port.

Access schedule
===============

Each trace word is written once and read once per trace, each tap word below
the mark is read once, and each tap word of the trace is written once. With
two lanes a lane writes a trace word every fourth beat and reads a tap word
every second cycle, and the words rotate over the lane's macros, so each
macro sees one read and one write in every eight cycles.

Tap reads of a lane fall on even cycles after the readback start, and each
word is written back 11 cycles after its read. The odd latency keeps every
write-back off the macro and cycle of a read.

The trace buffer holds one trace per lane, and the next trace overwrites it
behind the readback. Trace writes follow the input while reads follow the
readback, so for one gap in eight, or after a bubble, a write falls on the
macro and cycle of a read. Each lane has a one-word write register for this
case. The write gives way to the read and goes one cycle later. Reads come at
most once in four cycles, so one register is enough, except at the end of a
trace. There the last word can complete right behind a word still waiting in
the register, and it then stays one more cycle in the packing register. This
relies on no beat arriving in the cycle after a trace's last beat, which the
acceptance rules guarantee. Every trace write has left the register 4 cycles
after the last beat reaches the beat stream, and ``cmc_ctrl`` keeps the lane
clocks running for that tail.

Histogram update
================

The update of a fiber channel reads its bucket on port A in cycle t, captures
the count in t+1 and writes the count plus one on port B in t+2. Every count
still in flight is forwarded to a later read of its bucket, so a bucket that
repeats on consecutive beats counts every one. A read whose bucket is written
on port B in the same cycle is not issued (``A_MEN`` low) and takes the
forwarded count, so ports A and B never address one bucket in one cycle while
both are enabled. One update per beat is accepted with no stall.

The scan reads both histograms together in ascending order, bucket 2i on
port A and 2i+1 on port B in cycle i, for 256 cycles. The clear then writes 0
to both ports for 256 cycles.

Tap mark and initialization
===========================

Taps are initialized without a burst of writes. Each lane keeps a mark in tap
words. A word at or above the mark is not read, and its taps are W_REF_INIT
and W_MED_INIT of the trace's copy. Words are written back in ascending order,
and each write raises the mark to the written word plus one when it is not
already higher. After a readback the mark is therefore at least the number
of tap words of that trace. A main reset, the end of a memory test and the
INIT command set the mark to 0, and a clear wins over a write in the same
cycle.

INIT is held pending in the main domain, unaffected by later configuration
transfers, until a trace is accepted. That trace's copy takes it, also when
INIT arrives in the cycle of the acceptance. The mark is cleared when that
trace's readback starts, which is after the previous trace's last tap write,
so a trace still being read back keeps its stored taps. An INIT taken by a
trace that is then discarded as short is lost, and the taps stay as they are
until the next INIT.

Tap hold
========

ADAPT.HOLD keeps converged taps without writing them back, which saves the
tap macros' write power at full load. HOLD is a setting of the main set
like the others, and a trace takes it with its configuration copy when its
start-of-trace is accepted. Each lane samples the copy at its readback
start, so a trace is held or not as a whole, in both lanes alike, whatever
the ring writes or resets while the trace arrives or is read back. HOLD
reaches the main set within the bound of section `Crossings`_, and a trace
accepted before that bound may take either value.

A held trace is read back and corrected exactly like any other. Each tap
word below the mark is read once, and words at or above it take the initial
taps. The updated taps are computed as usual but go no further than the
lane, so the trace writes no tap word, leaves the stored taps as they are,
and gives the tap macros no write enable. It leaves the mark as it is too,
unless the trace also took an INIT, whose clear at the readback start acts
as for any trace. Each tap macro therefore sees one enable, a read with
``WEN`` low, for each tap word of the trace below the mark, and none for
words at or above it. The next trace without HOLD reads the taps that the
last trace without HOLD wrote, unless a held trace between them took an
INIT. TRACES counts a held trace in the cycle in which its last tap word
would have been written, so it counts held and other traces alike. With
HOLD at 0 the block behaves exactly as release 1.2.

HOLD and INIT act independently. A trace that takes both starts from the
initial taps, because its readback start clears the mark, and writes
nothing, so the mark stays at 0 and the next trace without HOLD also starts
from the initial taps. INIT pending while HOLD changes stays pending and is
taken by the next accepted trace, held or not.

------------------------
Configuration and status
------------------------

Register map
============

.. include:: interface.rst
   :start-after: .. register-map-start
   :end-before: .. register-map-end

Ring frames
===========

.. include:: interface.rst
   :start-after: .. ring-frame-start
   :end-before: .. ring-frame-end

Crossings
=========

``clk`` and ``ring_clk`` are asynchronous. Configuration crosses from the ring
domain to the main domain as a held set with a toggle request and
acknowledge, resent continuously. The set is {beats, REF_START, REF_SHIFT,
FIBER_START, MU, DELTA, W_REF_INIT, W_MED_INIT, init_toggle, clear_toggle,
HOLD}. It carries the clamped beat count rather than CHANNELS, and DELTA as
written, since the gain unit applies ``max(DELTA, 1)``. It is sent from a
transfer register without reset, HOLD's bit included, because a ring reset
can start a capture of the old set, which must then carry the old HOLD. The
main set resets to the register defaults.

When the ring side's request equals its synchronized acknowledge, the ring
side loads the transfer register from the registers and flips the request on
the same edge. When the main side's synchronized request differs from its
acknowledge, the main side captures the transfer register into the main set
and sets the acknowledge to the request on the same edge. The data is then
stable for at least two ``clk`` cycles before capture.

Writing CTRL.INIT flips init_toggle and writing CTRL.STATUS_CLEAR flips
clear_toggle. When a captured toggle differs from the last one seen, the main
side sets init_pending or clears the sticky status bits and REFUSED. Two
writes of one CTRL bit that fall into one transfer cancel each other. After a
main reset the first capture only records the toggles, so a main reset never
issues a command. The reset clears the main side's acknowledge, so a ring
side that is running makes its last load within 4 ``ring_clk`` cycles of
the assertion and then waits. The first capture after release takes that
load, and the next transfer carries every later write. A CTRL write that has not reached the
main side when ``rst_n`` falls, or that is made while ``rst_n`` is low,
therefore acts after the release when its byte 3 arrives after that last
load, and is lost otherwise.

Both toggles return to 0 with the other ring registers, while the main side
keeps its last seen values through a ring reset. The ring side therefore
marks the first transfer after a ring reset as fresh, and the main side
compares a fresh transfer's toggles with 0 instead of its last seen values.
A ring reset alone then issues no command, and a CTRL write made after the
release acts, also when its frame ends before the first transfer. After a
ring reset the ring side waits 8 ``ring_clk`` cycles before its first load.

After a main reset the main side first samples the ring side's request on
the third ``clk`` edge after ``rst_n`` rises. A fresh transfer whose request
is already pending at that sample is taken as loaded before the release,
and only records its toggles. A main reset just after the capture of a fresh
transfer can cut the acknowledge before the ring side sees it, and the main
side then captures the same transfer again on the fifth edge after release,
so this keeps its commands from acting twice. A fresh transfer whose
request arrives after that sample acts. A claimed write changes its
register on the edge that receives byte 3, and the ring side loads it on a
later edge, at least 40 ns after that byte. The third ``clk`` edge comes at
most 25 ns after ``rst_n`` rises (24 ns at 8.0 ns), so every CTRL write
whose byte 3 arrives after both resets have ended acts, in either order of
release.

Status crosses back the same way from a main-side transfer register without
reset. The set is STATUS, REFUSED, TRACES, LAST_REF, LAST_MED and BIST_MAP.
The main side of both handshakes runs on the ungated clock. The reset
clears the status request and its synchronized acknowledge alike, so the
load also waits for a flop that the reset clears and the first edge after
release sets. The first load after a main reset comes on the fourth ``clk``
edge after ``rst_n`` rises, and the status transfer register keeps its set
through the reset, and a ring-side capture that the reset left pending takes the
complete set that its request carried. A ring read during a main reset
returns a complete set from before the reset (the last one loaded, or the
one before it when the reset cut that load's request), and the reset values
from 12 ``ring_clk`` cycles after ``rst_n`` rises. The ring side's status copy
resets to 0 with a ring reset.

Bounds follow from the synchronizers. A request passes two flops and is acted
on at the next edge, within 4 cycles of the receiving clock, so one round of
either handshake takes at most 4 ``ring_clk`` and 4 ``clk`` cycles, about
193 ns (192 ns at 8.0 ns). A configuration write therefore reaches the
main set within 8 ``ring_clk`` cycles (320 ns) after byte 3 of its frame.
A main-domain event reaches the registers that a ring read samples within
12 ``ring_clk`` cycles (480 ns). Every other crossing is a two-flop
synchronizer. Every path between the two clocks is bounded by one ``clk``
period (8.333 ns, or 8.0 ns in the faster grade), which is enough for the
held sets because their data is stable for at least two cycles of the
capturing clock before capture.

---------------------------
Trace acceptance and errors
---------------------------

Acceptance
==========

Let L be the port cycle of the last beat of the previous trace that is read
back, B_prev its beats, t the port cycle of a new start-of-trace and B_new the
beats of the main set at t. When the start-of-trace arrives while an accepted
trace is still open, that trace is first discarded as a short trace. The new
one is then accepted when all of the following hold, and refused otherwise.
With no earlier trace since the post-reset window, b to d hold.

a. The post-reset window has ended, the synchronized ``bist_en`` is low, and
   the block is not in a memory test or its entry or exit.
b. The histograms are free, which holds from 518 cycles after the last beat
   of the previous trace. After a discarded trace it holds from 518 cycles
   after the start-of-trace that discarded it, or from 517 when the beat in
   the cycle before that start-of-trace held a fiber channel, because the
   discarded counts are scanned and cleared as usual.
c. The previous trace's readback has started, which b implies.
d. The collision rule. The previous readback must leave its lane free by the
   new trace's earliest readback start. A lane is free from RB + n + 12, as
   section `Trace timeline and latency`_ gives, so the rule is
   ``t - L >= n_prev - B_new + 13``, where n_prev is B_prev rounded up to an
   even number (``2 B_prev`` with one lane).
e. With one lane, the overtaking rule of section `Correction lanes`_.

Conditions a to c pass through a register, so each takes effect one cycle
after the state that allows it. Rule d is held as a counter, loaded at the
previous readback start and compared with B_new of the live main set.

Rule d refuses a much shorter trace that follows a long one, because its
readback would be due while the long trace is still being read back. After
an 8,192-channel trace and a 560-cycle gap, the next trace needs at least
3,549 beats (7,098 channels). A 2-channel trace is accepted from 4,108
cycles after the last beat of an 8,192-channel trace (8,204 with one lane).
With two lanes, a trace at least as long as the one before is always
accepted at the 560-cycle gap.

A refused start-of-trace sets OVERRUN and increments REFUSED, and all of its
beats up to the next start-of-trace are dropped with no macro access. A
start-of-trace that reveals a short trace is itself refused by b.

Error outcomes
==============

The outcomes below are the whole list. Each sticky bit stays set until
CTRL.STATUS_CLEAR or a main reset. A status event in the same cycle as
STATUS_CLEAR is kept.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Event
     - Outcome
     - Status
   * - start-of-trace refused by a to e (overrun)
     - it and its beats up to the next start-of-trace are dropped without any
       macro access
     - OVERRUN, REFUSED + 1
   * - start-of-trace, or the synchronized ``bist_en`` rising, while an
       accepted trace is open (short trace)
     - the open trace is discarded, with no output and no tap write, and its
       histogram counts are scanned and cleared. After a memory test entry
       its remaining beats are dropped without EXTRA.
     - SHORT
   * - valid beat without start-of-trace outside any accepted trace, other
       than the beats after a refused start-of-trace or a discard (extra
       beats)
     - ignored
     - EXTRA
   * - ``dmd_valid`` low while an accepted trace is open, including one that
       is later discarded (bubble)
     - the trace is processed normally
     - BUBBLE
   * - no reference channel in the trace
     - ref = 0
     - NO_REF
   * - no fiber channel in the trace
     - med = 0
     - NO_FIBER
   * - zero reference and median power
     - ``P = max(DELTA, 1)``, both gains 0, taps unchanged, output equal to
       the input
     - none

------
Resets
------

Each domain has its own reset, ``rst_n`` for ``clk`` and ``ring_rst_n`` for
``ring_clk``. Both are active low, assert asynchronously and release through
a two-flop synchronizer, so the logic leaves reset on the second rising edge
of its clock after the pin rises. ``test_mode`` selects the raw reset past
each synchronizer. No port accepts a transfer while the logic behind it is
in reset.

Main reset alone
================

A main reset clears the trace pipeline, the main-domain state, STATUS,
REFUSED, TRACES, LAST_REF, LAST_MED and the tap marks. ``frm_valid`` falls at
once, and every macro enable falls at once. A macro access cut by the
assertion may leave its word undefined, which does no harm, because the
histograms are cleared, the tap marks are 0 and the trace buffer is
rewritten before any of them is read again. The configuration lives in the
ring domain and is transferred again. HOLD in the main set returns to 0 and
takes the ring's value again with the first capture, which the handshake
bounds to 8 ``ring_clk`` cycles (about 40 ``clk`` cycles) after release and
which comes a few cycles after it when the ring side's request is already
pending. Both are well inside the post-reset window, which needs a capture
before it ends, so no trace is accepted with the reset value of HOLD. The lanes' sampled HOLD returns to
0, which matters to no trace, since none survives the reset.

The synchronizer releases the main domain on the second rising ``clk`` edge
after ``rst_n`` rises. A beat sampled on those two edges is lost. A
start-of-trace there is neither accepted nor counted, and the later beats of
its trace set EXTRA. A start-of-trace from the third edge on is refused and
counted while the post-reset window runs.

In BIST mode a main reset drops ``BIST_EN`` together with every enable and
clears the test. The post-reset window then runs with the macros on their
functional ports, and the entry sequence runs again while ``bist_en`` stays
high.

Ring reset alone
================

A ring reset returns the registers to their defaults, including both CTRL
toggles, and leaves the transfer register untouched. The main set keeps its
last captured values until the defaults are transferred after the ring
side's 8-cycle wait, so traces in flight, and traces accepted meanwhile,
never see a mixture of old and default values. The first capture after the
wait is marked fresh, and its toggles are compared with 0. It therefore
issues exactly the commands written since the release, and none for the
reset itself. With HOLD set, traces in flight
stay held, and traces accepted before the defaults arrive are held too.
HOLD is 0 in the main set from the first capture after the wait.

The ring node stops forwarding at once. Its synchronizer releases on the
second ``ring_clk`` edge after ``ring_rst_n`` rises, and the node then
forwards and claims nothing until it has seen ``ring_in_valid`` low for one
cycle, so the rest of a passing frame is cut. The first byte of a frame can
be taken on the fourth edge after ``ring_rst_n`` rises, with
``ring_in_valid`` low on the third. The ring side's status copy reads 0 until
the next status transfer.

Minimum lengths
===============

Each reset must be held for the length below with both clocks running. The
reason column lists what the reset must clear and why the length covers it.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 20 ``clk`` cycles (167 ns at 8.333 ns, 160 ns at 8.0 ns)
     - Every main-domain flop with a reset, the reset synchronizers and the
       main side of both handshakes clear at assertion, and the latches of
       the root gates and of the register-enable gates take their closed
       enables within one cycle. The reset changes the status request and
       the configuration acknowledge. A ring-side status capture or
       configuration load that this change, or a round already running,
       triggers ends within 4 ``ring_clk`` cycles (160 ns) of the
       assertion. While the reset is held, the main side captures no
       configuration and holds its status transfer register. The
       handshakes' main-side flops leave reset on the second ``clk`` edge
       after ``rst_n`` rises. On the third edge the synchronizers of the
       ring side's request and acknowledge take their first samples, and
       the status load is enabled. On the fourth edge the status register
       loads the reset status and its request flips. The fifth edge is the
       first that can capture configuration. The ring side's work must
       therefore end before the third edge, so that those first samples see
       its final request and acknowledge. The third edge comes at least
       22 periods after the assertion.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The ring node, the registers, the ring-side synchronizers and the ring
       side of both handshakes clear at assertion, and the register-file
       gate latches close within one cycle. A configuration capture or
       status load that the reset's change of request or acknowledge
       triggers on the main side ends within 4 ``clk`` cycles (33 ns at
       8.333 ns, 32 ns at 8.0 ns), inside the reset. The 8-cycle wait
       after release covers the ring-side acknowledge synchronizer
       (3 cycles) and any capture still running, so the first load follows
       a complete handshake.

At 8.0 ns the 20 cycles of ``rst_n`` are exactly the 160 ns that the ring
side needs, so the margin of both grades comes from the release. For a
reset of exactly 20 cycles, the table below gives the earliest time after
the assertion of the third and the fifth ``clk`` edge after ``rst_n``
rises, and the margin of each over the 160 ns of the ring side's work.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Grade
     - 20 cycles
     - Third edge
     - Margin
     - Fifth edge
     - Margin
   * - 120 MHz (8.333 ns)
     - 166.7 ns
     - 183.3 ns
     - 23.3 ns
     - 200.0 ns
     - 40.0 ns
   * - 125 MHz (8.0 ns)
     - 160.0 ns
     - 176.0 ns
     - 16.0 ns
     - 192.0 ns
     - 32.0 ns

These margins count both times from the pin. The ring side's 160 ns
begin only when the reset has cleared the status request register, and the
third edge reaches the acknowledge synchronizer after the clock tree's
latency. On release 1.3's layout at slow the first took about 5.0 ns
(0.9 ns of wire to the reset synchronizer, 3.4 ns of reset tree and the
register's clear), and the clock latency was 3.6 ns, so the margin at
8.0 ns is about 13.8 ns. The crossings themselves took 0.004 and 0.001 ns.
The constraints bound each crossing only by one ``clk`` period, which alone
would not keep this margin, so it rests on the measured delays of each
layout, and the run record of each build gives them.

Post-reset window
=================

After a main reset, at power-up and at the end of a memory test, the main
domain clears both histograms on both ports (256 cycles) and sets the tap
marks to 0, both from the third cycle of the window. The window lasts until
both histograms are idle and a configuration capture has arrived since the
window began. INIT_BUSY reads 1 for the whole window, and a start-of-trace in
it is refused and counted.

With ``ring_clk`` running and the ring out of reset, a capture arrives long
before the clear ends, so the clear sets the length. The window then ends
263 ``clk`` cycles after ``rst_n`` rises (2 synchronizer edges, 3 cycles to
the clear start, 256 cycles of clear, and 2 cycles to leave the window and
register the acceptance), which simulation confirms. A start-of-trace from
the third to the 263rd rising ``clk`` edge after ``rst_n`` rises is refused,
and from the 264th it is judged by the usual rules. With the ring in reset,
the window lasts until the first capture after the ring reset's wait.

-----------
Memory test
-----------

``bist_en`` is static and ``bist_start`` is asynchronous. Both are
synchronized on the ungated ``clk`` branch. When the synchronized ``bist_en``
rises, new start-of-trace are refused (OVERRUN, REFUSED), and a trace whose
input is incomplete is discarded (SHORT) with the rest of its beats dropped.
``cmc_ctrl`` then waits until the block is drained, with no open trace, no
trace-end work, no readback pending or running, both histograms idle and the
trace-buffer tail of 4 cycles over. Completely received traces therefore
finish their readback. Every macro enable is then low for one cycle, the
registered ``BIST_EN`` of every macro rises, and one more cycle with every
enable low follows. BIST_MODE reads 1 from the rise of ``BIST_EN``, and every
root gate is open in BIST mode. A discarded trace never holds up the entry,
so the test starts even when the demodulator has stopped in the middle of a
trace. If ``bist_en`` falls during the drain, the block returns to normal
operation without switching.

In BIST mode a rising edge of the synchronized ``bist_start`` starts the
test, and a rising edge during a running test starts it again from the first
group. An edge outside BIST mode, including one during the entry, is
ignored, so ``bist_start`` must rise after BIST_MODE reads 1. At the start
``bist_done`` falls and the fail bits in BIST_MAP clear. At the end
``bist_done`` rises and ``bist_fail`` is set when any macro failed. Both hold
until the next start or a main reset. BIST_MAP shows each macro's fail bit as
soon as its collar finds a mismatch.

The test is March C- with solid backgrounds on 512 words::

   up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

It runs at the ``func`` clock rate on one group at a time, so that it draws
less than full load. The groups, in order, and their BIST_MAP bits are these.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Group
     - Macros
     - BIST_MAP bits
   * - 0
     - lane 0 trace macros 0 and 1, lane 0 tap macro 0
     - 0, 1, 4
   * - 1
     - lane 0 tap macros 1 to 3
     - 5, 6, 7
   * - 2
     - lane 1 trace macros 0 and 1, lane 1 tap macro 0
     - 2, 3, 8
   * - 3
     - lane 1 tap macros 1 to 3
     - 9, 10, 11
   * - 4
     - histogram macros 0 and 1
     - 12, 13

With one lane the groups keep the same bit positions, with trace macros 0 to
3 in bits 0 to 3 and tap macros 0 to 7 in bits 4 to 11. The two-port macros
are written on port B and read on port A, then read once more on port B with
a final ``up(r0)``. The collar beside each macro expands the pattern and
compares the read data from the macro's own capture register. At one
operation per cycle a group of wide macros takes 5,120 cycles and the
histogram group 5,632 cycles, so a test takes about 26,120 cycles (218 us at
120 MHz, 209 us at 125 MHz) from the rising edge of ``bist_start`` to
``bist_done``.

When the synchronized ``bist_en`` falls, the sequencer stops and its last
operations drain for 5 cycles, ``BIST_EN`` falls, one idle cycle follows, and
the post-reset window runs. A test still running is abandoned, and
``bist_done`` stays low.

---------------------------
Clock gating and idle power
---------------------------

Idle standard-cell power (no traces, ring clock running) must be at most 15%
of full load, and quarter load (one trace in four slots) at most 40%. The
clock is therefore gated at the root for each region, and by register
enables below that. The root gates are ``u_gate_lane[l]`` for each lane,
``u_gate_end`` for the histograms, median and divider, and ``u_gate_bist``
for the BIST sequencer and collars. Each macro's clock sits behind the root
gate of its lane or of the trace-end units.

Their enables come from flops in ``cmc_ctrl`` on the ungated branch beside
the gates. An acceptance opens the lane and trace-end gates on the edge that
loads the second input stage, one edge before the first beat reaches those
regions on the beat stream. The lane gates stay open while the trace arrives
and for the trace-buffer tail, open again at the gain start, about 32 cycles
before the readback start, and close after the lanes' done pulse. The
trace-end gate stays open until both histograms are idle. Every root gate is
open in the post-reset window and in BIST mode, and closed while the block
is idle, that is, with no trace open, no trace-end work, no readback, no
memory test and no post-reset window.

Only the following logic stays on the free (ungated) ``clk`` branch: the
port capture flags and framing state of ``cmc_in`` and the valid bits of its
later stages, the state of ``cmc_ctrl``, the gate enables, the reset
synchronizers, the main-side synchronizers of the configuration handshake,
of ``bist_en`` and of ``bist_start``, the main side of the status handshake
with its acknowledge synchronizer, and the valid and start bits of
``cmc_out``. These synchronizers must sample while every region is asleep,
so that a configuration write, status and a memory test work from idle. The
data registers of these units load through register enables and sit behind
enable gates on the free branch: the input data stages, the main
configuration set and the trace copy of it, the status transfer register,
the data flops of ``cmc_out``, and from release 1.1 the local beat copy of ``cmc_in`` with its
pair sum, reference sum and fiber count (section `RTL freeze`_). Synthesis
of release 1.1 leaves 60 registers and 37 enable gates on the free branch,
where release 1.0 had 155 registers and 33 gates. The ring node forwards
every byte and stays clocked, and the register file writes through gates.

Yosys ``clockgate`` with ``sg13g2_slgcp_1`` gates every register bank with an
enable, and at least 90% of flops must sit behind a gate. On the final
netlist of run 22, 4,957 of the 5,026 flops (98.6%) sit behind a gate. The
98 spare flops and 49 spare clock gates have their clocks tied low and are
left out of the count. The bench's idle, quarter and workload runs on that
netlist put idle standard-cell power at 4.7% and quarter-load power at
29.4% of full load (1.85 and 11.54 of 39.21 mW at typical, run 22, with the
SRAM read data annotated from the dump). Release 1.1 read 4.7% and 29.5%
(1.84 and 11.53 of 39.06 mW, run 21, without that annotation), and release
1.0 11.1% and 34.3% (4.64 and 14.24 of 41.51 mW, run 18).

Idle power budget
=================

Release 1.1 must bring idle standard-cell power to at most 2.3 mW at
typical, half of release 1.0's, with quarter and full load no higher than
run 18's. The table below splits run 18's idle power by clock-network group
(``make power-groups``) and gives the budget of each group for release 1.1.
Only the free branch changes. A ``sg13g2_buf_16`` on the free tree draws
about 25 uW with its wire and a ``sg13g2_buf_4`` delay buffer about 7.5 uW,
and a free register about 5.2 uW, all at 120 MHz and typical (run 18).

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Group
     - Run 18 (mW)
     - Budget (mW)
     - Basis
   * - free ``clk`` tree: entry, trunk to the root gates
     - 0.31
     - 0.35
     - unchanged trunk, plus the entry buffer
   * - free ``clk`` tree: balancing delay
     - 0.78
     - 0.20
     - one chain of about 25 ``sg13g2_buf_2`` above ``clk_free_buf``, in
       place of 103 delay buffers in front of the enable gates and the
       free register tree
   * - free ``clk`` tree: tree of the free registers and enable gates
     - 2.26
     - 0.50
     - about 20 buffers for 60 registers and 37 enable gates, in place of
       80 buffers for 155 registers and 33 gates
   * - free registers
     - 0.80
     - 0.32
     - 60 registers in place of 155
   * - root gates and enable gates
     - 0.07
     - 0.08
     - 37 enable gates in place of 33
   * - gated trees and registers, idle
     - 0.17
     - 0.17
     - unchanged
   * - ``ring_clk`` domain
     - 0.22
     - 0.22
     - unchanged
   * - data logic and leakage
     - 0.01
     - 0.01
     - unchanged
   * - standard cells
     - 4.64
     - 1.85
     - limit 2.3 mW

The gated branches are unchanged, so quarter and full load lose what the
free branch loses and keep the rest. The ratios of idle and quarter load to
full load therefore stay inside the specification's bars. Run 21's final
layout measured 1.84 mW at idle, with 1.08 mW in the free tree and 0.31 mW
in the free registers (run 21's record).

----------------------
Floorplan and clocking
----------------------

Outline
=======

The outline is a 5:1 strip between two neighbors, sized by 52% starting
utilization counting standard cells and macros over the core. Trial
synthesis with ``LANES = 2`` gives 34,424 cells with 524,831 um2 of cell
area. The flow removes the 2,156 buffers that ABC inserts and buffers again
after placement, so the outline counts the other 32,268 cells with
507,212 um2. For c mm2 of cells the core area is ``(1.978 + c) / 0.52`` and
the core width is ``W = sqrt(5 * (1.978 + c) / 0.52)`` mm. The sizes derive
as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Item
     - Derivation
     - Value
   * - macros
     - 12 x 784.48 x 191.34 + 2 x 402.61 x 219.77
     - 1,978,191 um2
   * - cells
     - ``LANES = 2``, without the ABC buffers
     - 507,212 um2
   * - core area
     - (macros + cells) / 0.52
     - 4,779,623 um2
   * - core width
     - sqrt(5 x core area) = 4,888.6 um, to whole 0.48 um sites
     - 4,888.8 um
   * - core height
     - core width / 5 = 977.8 um, up to 259 rows of 3.78 um
     - 979.0 um
   * - aspect
     - 4,888.8 / 979.0
     - 4.994 : 1
   * - utilization
     - 2,485,403 / (4,888.8 x 979.0)
     - 51.9%
   * - die width
     - core width plus at least 9.6 um on each side, rounded up to 28.8 um
       so that the strap pitch W / 60 falls on the track grid
     - 4,924.8 um
   * - die height
     - core height plus three rows (11.34 um) above and below
     - 1,001.7 um

Macro rows and fit
==================

Lane 0 owns the west half and lane 1 the east half, so no lane reads a macro
in the other half. In each half three wide macros stand along the north edge
(R0, pins facing south) and three along the south edge (MX, pins facing
north). The two trace macros of a lane stand nearest the center, because the
input arrives there, and the four tap macros stand beyond them.

A row of six wide macros is 4,706.9 um long. The macro placement keeps 1 um
at each end and a 40 um center gap for the port pins, and spreads the rest
evenly, so the four gaps between neighbors in a row are
``(4,888.8 - 4,706.9 - 40 - 2) / 4 = 35.0`` um each, to within a site.

At the least spacing of 6 um at each end, 8 um between neighbors and the
40 um center gap, a row needs 4,790.9 um. The rows therefore fit while
``W >= 4,791`` um, that is, while synthesis gives at least 0.409 mm2 of cells.
With ``LANES = 2`` the core is 4,888.8 um wide, 98 um above the condition,
and its 0.507 mm2 of cells lie 0.098 mm2 (24%) above the 0.409 mm2 that it
needs. Below that the rows close up to 2 um gaps and a 20 um center gap
(4,746.9 um), which holds down to 0.365 mm2. ``LANES = 1``, at 0.383 mm2 with
its ABC buffers counted, would give a core 4,765 um wide, which fits only the
closed-up rows. Below 0.365 mm2 five wide macros stand in each row, and the
last two stand back to back on the band's center line, with the clearances of
the next section checked again.

Middle band and histogram clearance
===================================

The band between the rows is ``979.0 - 2 x 191.34 = 596.3`` um high and holds
the logic, with each lane's datapath in the middle of its half. The histogram
macro of each channel position sits just beside the center line, position 0
on the west and position 1 on the east, 40 um apart and centered in the
band's height. The clear space above and below each is
``(596.3 - 219.77) / 2 = 188.3`` um, and must be at least 150 um. The clock,
enable and address pins of each north trace macro lie at 376 to 409 um along
its 784 um edge, right above the outer half of a histogram macro, and about
170 pins there need some 70 um of channel plus room for their capture flops
and collars. At the fit limit of the rows the clearance would be 178 um, and
with closed-up rows 173 um.

Pins
====

The demodulator pins (``dmd_*``), ``clk`` and ``rst_n``, 36 in all, lie in the
40 um center gap of the north row. The framer pins (``frm_*``), 34 in all, lie
in the center gap of the south row. The ring, scan, test and BIST pins, 42 in
all, lie on the west short edge beside the ring node and register file. No
pin lies on the east edge.

Regions
=======

The shared trace-end units, the clock root and the root gates sit in the
center, and the ring node and the register file sit at the west end. The
lanes have no placement regions, because the global placer counts the area
under every macro and blockage against a region's free area, and with the
macros covering 41% of the core a lane region gets a negative target density
and diverges. Soft blockages keep logic out of channels too narrow to route,
such as the gaps between macros.

The gains unit (``u_norm``) belongs in the clearance north of the histogram
macros, between the reference sum and the clock root. The placer put some
of its registers south of the macros, and one path then crossed them twice
(run 10). After global placement, every cell of the unit that lies south of
the macros' north edge, within their span, moves into the north clearance
and is legalized with the rest.

Clocking
========

``clk`` is the ADC clock divided by two outside the block and arrives as a
plain clock at the north center. The pin drives one buffer,
``clk_entry_buf`` (``sg13g2_buf_8``), which is placed beside it, so that the
chip's driver sees one input pin of 8.0 fF and a short net. The integration
notes give the extracted figure. Every other cell of the tree hangs below
that buffer.

Below the entry the tree has five branches: the four root gates and the
free branch. The clock root sits on the center line in the clearance north
of the histogram macros, with the four root gates beside it and their enable
flops next to them. The tree builder then moves each root gate to the
center of its branch, so the lane root gates end up in the middle of their
halves with the free trunk carried out to them. Held in place at the clock
root instead, they lengthened every gated branch by the trunk, the balancer
padded the rest of the tree to match, and global route read setup -0.39 ns
against -0.13 ns (run 12). The trace-end gate is the exception and stays
at the clock root. Its units lie around the histogram macros, so the center
of its branch can fall on a macro, and the legalizer then put the gate on
the macro's far side, 250 um from its register tree, with 1.03 ns of slew
on its output at slow (run 32). The tree of each gated region starts at its
root gate, and each half's tree reaches its macros from its root gate.

The tree builder clocks the macros later than the registers around them.
After it, the clock pins of each macro are moved up their branch, one
buffer at a time and within the fanout limit of 8, until they lead the mean
register arrival of their unit by at least 0.6 ns at slow. The last step
can overshoot by up to one buffer's delay, so the leads as built lie
between 0.6 and about 0.9 ns (0.62 to 0.89 ns in a trial of release 1.4).
The read path of section `Macro read path`_ gains the lead, and the paths
into the macro lose it. At fast the same tree delays are about 2.4 times
shorter, so the lead there is only about 0.25 to 0.37 ns.

The free branch is every ``clk`` sink that no root gate serves, that is,
the enable gates of the free units and the free registers. Before the tree
is built, all of them move below one buffer, ``clk_free_buf``
(``sg13g2_buf_4``), placed at their centroid near the block's center, and
the tree builder builds the free branch as one subtree. Its latency
balancer still treats every sink of that subtree on its own and puts a
chain of delay buffers in front of most enable gates, on the free side,
where they toggle on every edge. In release 1.0 114 such delay buffers
stood on the free branch (run 18). The tree stage therefore rebuilds the
free branch's delay after the tree builder, in four steps.

1. The mean clock arrival of the registers below ``clk_free_buf`` is read
   at slow with the fitted wire RC. It is the target of the later steps,
   so that the branch keeps its place against the gated regions.
2. Every delay buffer below ``clk_free_buf`` is taken out, except where
   its loads would push the net above it over the fanout limit of 8.
3. Every buffer of the free branch takes the smallest of
   ``sg13g2_buf_4``, ``_8`` and ``_16`` that drives its load at slow with
   a slew of about 0.12 ns, from the leaves up. The tree builder makes
   them all ``sg13g2_buf_16``.
4. The branch is balanced again by groups: each enable gate with the
   registers behind it, and the free registers. A chain above
   ``clk_free_buf`` brings the latest group to the target, and each other
   group gets the rest of its delay in a chain below its enable gate, where
   it toggles only while the gate is open. The free registers get theirs
   in front of their own subtree. A chain is made of
   ``sg13g2_dlygate4sd3_1`` delay cells of about 0.55 ns at slow for the
   bulk, ``sg13g2_buf_2`` stages of about 0.09 ns for the rest and, below
   a gate, a ``sg13g2_buf_4`` next to the loads. Two more passes add
   buffers where a group is still more than 0.05 ns early.

The step sizes are nominal, and the passes correct them. The delay cells
track the buffers across the corners only roughly: from fast to slow the
delay of ``sg13g2_dlygate4sd3_1`` grows by 2.36 times and that of the
buffers by 2.47 to 2.57 times (Liberty, light load), so a 1.6 ns chain of
delay cells arrives about 40 ps later at fast, relative to the rest of the
tree, than a chain of buffers would. Hold repair at fast takes that up.

The budget of the tree's timing is this. The enable of a gate on the free
branch is launched by a register near the branch's mean arrival and
captured at the gate's clock pin, which leads the gate's own registers by
the gate, its chain and its leaf buffers. After the tree stage of run 19 the
largest lead was 2.33 ns at slow, on a gate of one register, so the
enable path has at least ``8.333 - 0.25 - 2.33`` = 5.75 ns (5.42 ns at
8.0 ns) less the gate's
setup time of about 0.2 ns and the 5% derate on the uncommon clock path,
where release 1.0 gave it about 7.5 ns. The enables of these gates are the
valid bits of the same units, a few gates deep. A root gate's clock pin
arrives at the end of the trunk, about 3 ns ahead of the registers' mean at
slow, so its enable from ``cmc_ctrl`` has about 4.7 ns (4.4 ns at 8.0 ns)
for 0.4 ns of
clock-to-output and 0.6 ns of wire to the lane's middle, as in release 1.0.
Across the boundary between the free branch and a gated region, the
balancing keeps the mean arrivals together, and the skew is the spread
inside each subtree. Hold there is repaired at fast with the flow's hold
margin of 0.05 ns, and setup at slow has the 5% derate on the uncommon part
of both branches, which begins at the entry buffer as before. Scan shift
opens every gate through its test enable at 25 MHz and uses the same tree,
and the flow's constraints leave ``scan_en`` free, so the shift paths get
hold repair with the rest. The memory test at the ``func`` clock rate
opens the BIST and region gates through their enables, so neither mode has
a branch that func does not time. Sign-off times the gates' enables in
every mode at both corners.

``ring_clk`` enters on the west edge and serves only the ring node, the
register file and the ring side of the crossings at the west end.

Three steps after the tree builder hold the clock-pin slew and port-path
bars. Last in the tree stage, every leaf gating cell or leaf buffer whose
register clock pins read over 150 ps at slow moves to the centre of its
loads, with a repeater on a feed longer than 400 um. In the repair round on
the routed database, a leaf net still over 140 ps at slow by extraction is
split along its longer spread between its buffer and a copy of it on the
same feed, and the clock pin of each leaf gating cell above a port-path
register that arrives more than 0.35 ns after the mean register arrival
moves up its branch, within the fanout limit of 8. A late port-path
register with no gate that can climb moves instead to the nearest leaf net
within 200 um that has the same clock source, room under the fanout limit
and a buffer that arrives at most 0.3 ns after the mean. Where neither
reaches it, the buffers between the register and its clock source are
sized up one step at a time, the one with the slowest output first, until
the register is within 0.35 ns of the mean. A path with a clock buffer
whose extracted output slew is over 0.4 ns is left to the sizing of such
buffers to ``sg13g2_buf_16`` later in the same round. A port-path
register more than 0.4 ns before the mean gets ``sg13g2_buf_2`` stages of
about 0.1 ns in front of its clock pin, up to 0.3 ns before the mean. The repair round
repeats until its own extraction, which uses sign-off's rules, shows no
setup, hold, slew, capacitance or fanout miss, no output whose largest
load over the corners is above 99% of its Liberty limit, and no port-path
register more than 0.45 ns from the mean on either side, with at most five repairs. The
extraction's arrivals carry the 5% late derate and sign-off's do not, so
0.45 ns there is about 0.43 ns at sign-off. The
load is read net by net, because OpenSTA's violation count passes an
excess of under about 1 fF that sign-off fails.

The timing modes are these. The ``clk`` period of ``func`` and ``bist``
is set by the speed grade (section `Speed grades`_).

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 8.333 or 8.0 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``bist_en`` 0
   * - ``shift``
     - 40 ns
     - 40 ns
     - ``scan_en`` 1, ``test_mode`` 1, ``bist_en`` 0
   * - ``bist``
     - 8.333 or 8.0 ns
     - 40 ns
     - ``scan_en`` 0, ``test_mode`` 0, ``bist_en`` 1

Wire parasitics
===============

The flow estimates wires at placement and global route with per-layer
resistance and capacitance fitted, by least squares over every routed net,
to sign-off's typical extraction of a routed database (run 10), and applies
sign-off's spread on capacitance: 1.12 times nominal at the slow corner and
0.88 times at the fast one. The kit's cuts keep their 20 ohm (4 ohm for
TopVia1). ``scripts/layer_rc.py`` writes the values into
``flow/layer_rc.tcl``, and the repair round on the routed database reads
its own nominal extraction with the same spread. The fitted values are
these.

.. list-table::
   :header-rows: 1

   * - Layer
     - Capacitance (fF/um)
     - Resistance (ohm/um)
     - Platform's capacitance (fF/um)
     - Platform's resistance (ohm/um)
   * - Metal2
     - 0.118
     - 0.441
     - 0.169
     - 2.535
   * - Metal3
     - 0.150
     - 0.442
     - 0.183
     - 1.543
   * - Metal4
     - 0.161
     - 0.438
     - 0.166
     - 0.631
   * - Metal5
     - 0.167
     - 0.442
     - 0.086
     - 0.684

Antenna diodes at the macros
============================

The macro LEFs give each pin its own antenna values, and the router's
antenna check reads those, but not the wires and gates inside the macros.
Those already carry up to 82 of the kit's cumulative ratio limit of 200
(``ANTENNAMAXAREACAR`` in the LEFs), so a route of about 120 um of Metal4
from a macro pin can break the rule while the router's check passes. A
gate is also protected by its driver only through the metal that joins
them, so a net that climbs to Metal5 to reach its driver leaves the gate's
lower layers unprotected.

Every macro input pin and every gate that a macro output drives therefore
has an ``sg13g2_antennanp`` diode beside it, placed before global routing by
``flow/macro_diodes.tcl``. A pin's diode goes in front of the pin, just
outside the macro's 10 um blockage, and a gate's diode on the gate's own
cell, and the detailed placer then legalizes them. A net whose diode lies
within 20 um of a second pin or gate of the same net serves both. A pin
tied off by its own tie cell within that distance needs no diode, because
the tie cell's output is a transistor drain joined on Metal1. The flow
stops if any pin or gate is left without a diode of its net within 60 um
after legalization, and each repair round adds a diode wherever a repair
has left one without.

The diodes count as loads, so some macro data nets of the memory test rise
above Liberty's fanout limit of 8, and the repair at global route buffers
them. The router's own antenna repair (``repair_antennas``) still runs after
global and detailed routing on every net.

The final GDS is checked with the kit's antenna deck, edited at run time so
that a diode or driver protects a gate only from the layer that joins them
on up (``make antenna-strict``, ``scripts/antenna_strict.sh``). It reads the
wires and gates inside the macros from their GDS. Every gate at or over a
limit is listed with its ratio and the cell that holds it. A metal ratio
up to 1.1 times the limit is listed but does not fail the check. Every
other marker fails it.

----------
Power grid
----------

The grid uses TopMetal1 and Metal5, and signals use Metal1 to Metal5.
TopMetal1 straps run the full height and are the block's supply pins. They
reach the Metal1 follow-pins through via stacks, because Metal5 and Metal1
are both horizontal and cannot cross. Metal5 straps run across the macros,
cross their Metal4 supply stripes and join the TopMetal1 straps above them.
The block draws nothing on TopMetal2, which belongs to the chip.

The chip's TopMetal2 rails cross the block along its length, VDD at one
quarter of the height from the north edge and VSS at one quarter from the
south edge. Each rail drops six taps at ``x = (2i+1) W / 12``, i = 0 to 5,
where W is the die width of 4,924.8 um. The taps therefore lie at 410.4,
1,231.2, 2,052.0, 2,872.8, 3,693.6 and 4,514.4 um from the west edge of the
die. The TopMetal1 straps stand in VDD and VSS pairs at a pitch of W / 60
(82.08 um), so that a pair is centered on every tap, and sign-off feeds each
net at those six points.

The static IR limit is 2% per rail at 1.25 times full-load power. The
workload run is full load, so the limit at its power is 2% / 1.25 = 1.6%,
19.2 mV at 1.2 V. In run 18 sign-off measured 5.52 mV (0.460%) on VDD and
5.41 mV (0.451%) on VSS at the workload's power of 43.15 mW, which is 29% of
that limit.

----
Test
----

Every flop is on a scan chain. Eight chains are stitched by placement, chains
0 to 6 in the ``clk`` domain and chain 7 in the ``ring_clk`` domain, on
``scan_in[i]`` and ``scan_out[i]``. Both clocks shift at 25 MHz. Clock gates
take ``scan_en`` on their test enable, and ``test_mode`` selects the raw
reset past each synchronizer. The chain lengths are set by scan insertion.
On the final netlist of run 18, chains 0 to 5 hold 667 flops each, chain 6
holds 663 and chain 7 holds 360 (5,025 in all). ``scan_out`` is tied to 0 in
the RTL, because the chains exist only after the flow stitches them. The
spare flops of section `Spare cells and metal-only ECOs`_ stand on no
chain. On the final netlist of run 22 the chains hold 667 flops each in
chains 0 to 5, 664 in chain 6 and 360 in chain 7 (5,026 in all), and 49
spare scan flops and 49 spare flops with reset stand off them.

----------------
Correction lanes
----------------

``LANES`` is 1 or 2. Trial synthesis counted both values, and the figures
are given below with the effects of the choice. ``LANES = 2`` is kept,
because its count is nearest 31,000 and its cells fit the rows of section
`Macro rows and fit`_. The plan's estimate of about 31,000 cells therefore
becomes about 34,000.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - ``LANES = 2``
     - ``LANES = 1``
   * - cells in trial synthesis
     - 34,424
     - 24,055
   * - cells without the ABC buffers
     - 32,268
     - 22,498
   * - cell area in trial synthesis
     - 524,831 um2
     - 383,194 um2
   * - channels read per cycle
     - 2 (one per lane)
     - 1
   * - trace and tap macros per lane
     - 2 and 4
     - 4 and 8
   * - root gates
     - 4
     - 3
   * - output
     - a beat every cycle
     - a beat every second cycle
   * - latency, measured
     - 306 cycles (workload run)
     - 307 cycles (one_lane run)
   * - first to last output beat, 8,192 channels, measured
     - 4,096 cycles
     - 8,191 cycles
   * - least gap from one 8,192-channel trace to the next
     - 560 cycles
     - 4,394 cycles
   * - trace period, back-to-back 8,192 channels
     - 4,655 cycles
     - 8,489 cycles

With one lane the readback takes two cycles per beat, so the input of a new
trace could overtake it in the trace buffer. A new trace is therefore
accepted only when, in addition to rules a to d,
``t - L >= 298 + min(B_new, B_prev + 1)``, that is, once the previous
readback has run for ``min(B_new, B_prev + 1)`` cycles and passed the middle
of a trace of equal length. Rule d then reads ``t - L >= 2 B_prev - B_new + 13``. The
trace rate falls to 55% of the two-lane rate. The single lane reads all
twelve wide macros from the center of the strip, so its macro paths are
about twice as long, and its cells fit only the closed-up rows.
``out_cycles`` misses its limit of 4,096, so that choice would also go back
to the limits.

------------
Verification
------------

The self-checking testbench compares every corrected channel with the
reference model and prints the figures below, which the limits bind. The
measured column is from the workload run on the RTL with ``LANES = 2``.

.. list-table::
   :header-rows: 1
   :widths: 20 54 13 13

   * - Figure
     - Meaning
     - Limit
     - Measured
   * - ``latency_cycles``
     - largest count from the ``clk`` edge that samples a trace's last input
       beat to the edge that samples its first output beat, over the run
     - at most 540
     - 306
   * - ``out_cycles``
     - largest count of cycles from the first to the last output beat of an
       8,192-channel trace, inclusive
     - at most 4,096
     - 4,096
   * - ``full_traces``
     - 8,192-channel traces checked against the model in the workload run
     - at least 3
     - 5

The runs are selected by plusargs, as listed below. The sign-off bench runs
the first nine. The last two need ``LANES = 1``, which the sign-off bench
cannot set, and run with ``make bench-one-lane``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - Content
   * - ``+test=workload``
     - back-to-back 8,192-channel traces at the 560-cycle gap with every
       macro cycling, the figures above, activity for full-load power
   * - ``+test=idle``
     - no traces, ring clock running, a ring read, activity for idle power
   * - ``+test=quarter``
     - one 8,192-channel trace in four slots, activity for quarter-load power
   * - ``+test=gap_sweep +seed=1``
     - gaps of 560 to 567 cycles with random bubbles
   * - ``+test=ring_traffic +seed=2``
     - ring writes and ring resets during traffic, a ring reset in each byte
       of a frame and in each cycle of a configuration transfer, hop handling
   * - ``+test=resets +seed=3``
     - main reset mid-trace and mid-readback, start-of-trace on the release
       edge, in the window and after it, resets alone and together from a
       random state and in each cycle of a configuration transfer
   * - ``+test=taps +seed=4``
     - tap initialization with short and full traces, INIT during a readback,
       a shorter trace after a long one
   * - ``+test=bist +seed=5``
     - memory test from idle, during traffic and with a stalled trace
   * - ``+test=errors +seed=6``
     - overrun, short trace, extra beats, beats without start-of-trace while
       idle, zero reference, no fiber, zero power
   * - ``+test=one_lane +seed=7``
     - ``LANES = 1`` traffic at the overtaking and collision limits, one-lane
       output pattern
   * - ``+test=taps +seed=8``
     - the taps run with ``LANES = 1``

The gating checks are SystemVerilog assertions in checker modules bound into
the design, listed below. They run in the project's own bench target
(``make bench``, and ``make bench-one-lane``), and not in the sign-off bench,
because the sign-off bench counts a bind as reaching inside the design. Every
assertion is off until the main reset has been applied and released, from
the second ``clk`` cycle after ``rst_n`` rises, and each check that looks one
cycle back also waits for one armed cycle of history. The block counts as
idle when, at the ports, ``dmd_valid`` has been low for 1,200 cycles and
``frm_valid`` for 64, no main reset, ring reset or ``bist_en`` has been seen
for 1,200 cycles, and the stimulus has left no trace open.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Assertion
     - Bound to (checker)
     - Property
   * - ``a_write_count``
     - ``cmc`` (``cmc_top_checks``)
     - each time the block falls idle, the functional writes to the
       single-port macros since the last idle equal the count that the
       reference model expects, one per trace word and per tap word
   * - ``a_read_count``
     - ``cmc`` (``cmc_top_checks``)
     - the same for reads, one per trace word and per tap word below the mark
   * - ``a_idle``
     - ``cmc_sram_1p`` (``cmc_sram_1p_checks``), ``cmc_sram_2p``
       (``cmc_sram_2p_checks``)
     - no functional or BIST enable while the block is idle
   * - ``a_write_order``
     - ``cmc_sram_1p``
     - a functional write goes to row 0 or to the row after the previous
       write
   * - ``a_read_order``
     - ``cmc_sram_1p``
     - a functional read goes to row 0 or to the row after the previous read
   * - ``a_read_once``
     - ``cmc_sram_1p``
     - a functional read takes a row written since that row's previous read
   * - ``a_bist_switch``
     - ``cmc_sram_1p``, ``cmc_sram_2p``
     - no functional or BIST enable at the macro clock edge where its
       ``BIST_EN`` is seen changed, nor at the edge before
   * - ``a_bucket_clash``
     - ``cmc_sram_2p``
     - with ``BIST_EN`` low, ports A and B never address one bucket in one
       cycle while both are enabled
   * - ``a_closed``
     - ``cmc_clock_gate`` (``cmc_clock_gate_checks``)
     - with ``scan_en`` low, every root gate enable is low while the block is
       idle

The access counts need the wrapper level, so they are not checked on a
netlist that has lost it.


----------
RTL freeze
----------

The RTL is frozen at commit 7975428. The changes that the reports of the
first full pass called for are in it:

- the gains divider selects the borrow of each step and the reference sum
  takes its own copy of the beat (9838a4c), which shortened the two RTL
  paths that the repair round of run 07 could not close;
- a lane holds only the upper bits of its last channel index (7975428),
  since the lowest bit was always 1 and the rtl comparison of run 08 could
  not match the constant that synthesis made of it.

After the freeze, an RTL change needs a reason from a report, a review case
or a failing test, and its commit message names that reason. Release 1.1
has one such change. In ``cmc_in`` the local beat copy, the pair sum, the
reference sum and the fiber count loaded on every cycle with no enable, so
synthesis gave them no clock gate, and 97 registers stayed on the free
branch. The clock-network breakdown of run 18 charged them 0.80 mW of
free-register power and most of the 2.26 mW of the free tree at idle, out
of 4.64 mW (section `Idle power budget`_). The copy now loads only on a
beat and on the clearing cycle after it, and the count and the sum load
only on a copied beat. In every other cycle each of these registers
already holds the value that it would load, so every register keeps its
value in every cycle, and the function, latency and ports are unchanged.
Two new free registers hold the valid bits of the copy and of the pair
stage. The copy loads when stage 2 holds a beat or the copy does, the pair
stage when the copy or the pair stage holds a beat, the fiber count when the
copy holds a beat, and the reference sum when the pair stage does. The
copy and the pair stage are reset to zero, as before. Synthesis then gives the 97 registers four enable gates, and 60
registers stay on the free branch. The sign-off bench, coverage and mutant
checks pass on the changed RTL with the same eight surviving mutants as
before (run 19). Changes to the
synthesis script, constraints and flow are not RTL changes; the synthesis
script keeps the histogram collars' registers and the lane enable flops
apart (run 09).

Release 1.3 has the second change, the tap hold of section `Tap hold`_,
which is a functional change asked for by the system and made as a
metal-only revision. It adds the register ADAPT, one bit beside the
configuration transfer in ``cmc_cdc``, one in the main set, one in the
trace copy of ``cmc_in`` and one in each lane, and one gate on each lane's
tap write enable. The bench run ``test=hold_window`` then found that the
transfer bit must have no reset (review table, T6), which is the only
change made to it after its first commit. The sign-off bench, coverage and
mutant checks pass on the changed RTL with the same eight surviving
mutants, none of them in the new lines (run 24: 86.7% and 80% caught,
lines 99.1%, branches 98.5%).

Release 1.4 has the third change, for the 125 MHz grade (section `Short
paths at 8.0 ns`_). The dividing step of ``cmc_norm`` forms its 36-bit
subtraction as a carry-select pair in three instances of the new module
``cmc_subtract``. Its reason is the step's path on release 1.3's layout
timed at 8.0 ns, -0.190 ns at slow. The step keeps its cycle, and a Yosys
equivalence check of the new ``cmc_norm`` against release 1.3's proves all
785 of its equivalence points. The power accumulator's sum is split the same
way in three instances of ``cmc_add``, for its path of -0.313 ns at
8.333 ns after routing (run 27), and a Yosys equivalence check against the
unit before proves all 1,329 points.

Release 1.4 also mends the handshakes of ``cmc_cdc`` (section
`Crossings`_). A CTRL write in the first frame after a ring reset was lost,
because the main side only recorded the toggles of the fresh transfer that
carried it, and a main reset reloaded the status transfer register on
every edge while a ring-side capture of it could be pending. The bench runs
``test=ctrl_after_reset``, ``test=status_main_reset`` and
``test=fresh_main_reset`` fail on the RTL before each mend and pass on it
(runs/r27_handshake_mend.rst). The first mend also dropped a CTRL write made
after both resets when ``rst_n`` rose a little after ``ring_rst_n``, because
it told a repeated fresh transfer from a new one by a window of 16 cycles
after release. The main side now tells them apart by whether the request is
pending at its first sample, and ``test=ctrl_both_resets`` fails on the RTL
before that change and passes on it (runs/r32_fresh_sample.rst).

-------------------------------
Spare cells and metal-only ECOs
-------------------------------

The block holds groups of spare cells spread through its logic, so that a
small functional fix after tape-out can be made in the metal and via layers
alone. Each group is complete on its own, because a fix is built from the
cells of the one group nearest the logic that it changes.

Group contents
==============

Every group holds the 16 cells below. The mix follows the fixes that this
design is likely to need. A configuration bit needs a flop with reset and a
gate or mux to apply it. A gate on an SRAM or clock-gate enable needs an
AND, a NAND or NOR with an inverter, or an AND-OR for a second term. A mux
in a lane's data path needs a 2:1 mux. One more register stage needs a scan
flop, a delay cell if its hold is short, and perhaps its own clock gate.
The XOR serves a bit inversion or a compare, and the buffer drives a long
ECO net.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 22 30 10 38

   * - Instance suffix
     - Cell
     - Count
     - Use
   * - ``inv0``, ``inv1``
     - ``sg13g2_inv_1``
     - 2
     - inversion, NAND or NOR into AND or OR, constant 1 from a tie
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 1
     - enable gating with an inverter
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 1
     - enable gating of active-low terms
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - AND-OR-invert, an enable with a second term
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - data path select, configuration bypass
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - bit inversion, compare
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - long ECO net, antenna split
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay of an ECO register, about 0.3 ns at fast
   * - ``dfrbpq``
     - ``sg13g2_dfrbpq_1``
     - 1
     - configuration bit, flop with reset
   * - ``sdfrbpq``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - register stage on a scan chain
   * - ``slgcp``
     - ``sg13g2_slgcp_1``
     - 1
     - clock gate with test enable
   * - ``tie0`` to ``tie3``
     - ``sg13g2_tielo``
     - 4
     - the group's own ties, at most 8 loads each

The instances are named ``spare_gNN_SUFFIX``, where ``NN`` is the group
number from west to east. The group takes 270 um2 of cell area. Its leakage
is 3.5 nW at typical from the Liberty leakage figures, so 49 groups add
about 0.2 uW, which is 0.01% of the idle budget of 2.3 mW. The power figures
of section `Idle power budget`_ include it, because they are taken on the
final netlist with the spares in place.

Every spare input goes to a tie cell of its group and never to a rail, so
that an ECO frees an input by cutting one Metal1 or Metal2 wire. The 27
inputs of a group share its four ``sg13g2_tielo`` cells, 7, 7, 7 and 6
loads, within Liberty's fanout limit of 8. Outputs stay open. Flops have
their clock, data, reset, scan data and scan enable pins tied low, so they
hold 0 and sit on no scan chain. The clock gate has its clock, enable and
test enable tied low. Spare cells are fixed, carry the database's
do-not-touch flag, which keeps them out of resizing and buffering, and the
database holds their count at insertion, which the project's spare check
compares with the final layout.

Placement and reach
===================

Every functional standard cell must lie within 250 um (Manhattan) of a
complete group on the final layout. The logic fills the band between the
macro rows, 576 um high inside the macro halos, and a few port buffers
stand in the center gaps of the rows, up to 200 um beyond the band.
Groups are placed on three rows of sites along the band, one 12 um inside
each edge and one in the middle, with the middle row staggered by half a
pitch. For rows a distance g apart and a reach r, a point between them is
within r of a site when the pitch is at most 2(2r - g), and a point on the
band's edge when the pitch is at most 2(r - 12 um). The flow uses
r = 225 um, which leaves 25 um for the moves of legalization, the clock
tree and the repair round. With g = 276 um the pitch is 347.7 um, and the
lattice is centered on the block so that a site stands at the center of
each edge row, beside the port buffers in the 40 um center gaps. The two
outer sites of the middle row fall beyond the core and are moved in to the
band's ends, which keeps the ring node and BIST sequencer at the west end
within reach. Each site on a macro moves up or down the band to the nearest
free place, and a site is added for each cell that is still out of reach,
farthest first.

.. list-table:: Spare group placement
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - sites on the lattice
     - 46 (middle-row sites on the histogram macros move above or below them)
   * - sites added for cells out of reach
     - 3, around the histogram macros
   * - groups
     - 49
   * - spare cells
     - 784, about 2% of the standard cells without ties
   * - stage
     - after detailed placement, before the clock tree

The groups follow the data flow. Lane 0's half of the band holds 26 groups
and lane 1's half 23 (run 22), so every lane register and the tap and trace
capture registers at the macro pins have a group within reach. Groups stand at both ends of
the strip, beside the ring node, register file, BIST sequencer and scan
ports at the west edge and the far tap macros at the east edge.

A 250 um ECO net routes over about 300 um of Metal2 and Metal3, some
50 fF at slow. The wire itself adds about 0.02 ns, and the load adds to the
driver's delay at slow 0.23 ns for ``sg13g2_inv_1``, 0.35 ns for
``sg13g2_nand2_1`` and 0.06 ns for ``sg13g2_buf_4`` (OpenSTA on the kit's
slow Liberty, 5 fF against 55 fF). A path that gains an ECO gate and two
such nets, one into the group and one out of it, loses the slack below at
slow, the gate's own delay and the slower edge at the capture flop
included. The group's buffer can drive only the outgoing net, because it
stands at the group.

.. list-table:: Setup slack that an ECO gate with two 250 um nets costs at slow
   :header-rows: 1
   :widths: 60 40

   * - ECO cells on the path
     - Slack lost
   * - ``sg13g2_inv_1``
     - 0.74 ns
   * - ``sg13g2_nand2_1`` and ``sg13g2_inv_1`` (AND)
     - 0.79 ns
   * - ``sg13g2_nand2_1``
     - 0.98 ns
   * - ``sg13g2_nor2_1``
     - 1.05 ns
   * - ``sg13g2_xor2_1``
     - 1.18 ns
   * - ``sg13g2_inv_1`` with ``sg13g2_buf_4`` on the outgoing net
     - 0.54 ns

An ECO gate therefore needs 1.2 ns of setup slack on its path at slow, or
0.6 ns with the buffer. A path that has less must take its cells from a
nearer group or be retimed by the change itself. Only ``sg13g2_inv_1`` or
``sg13g2_buf_4`` may drive an ECO net into a macro pin: a ``sg13g2_nor2_1``
on 250 um of wire gives 0.92 ns of slew at a tap macro's ``A_MEN``, over
the macro's limit of 0.595 ns.

ECO registers
=============

An ECO register takes its clock from a leaf net of its own gated region,
that is, a net of the clock tree whose other sinks share the register's
clock gate, and whose load count is at most 7, so that one more load stays
within the fanout limit of 8. Of the leaves with room, the one whose sink
lies nearest a free spare scan flop is taken, which keeps the new branch
short. The register then comes a few picoseconds later than the leaf's
other sinks, and they come at most about 0.01 ns later from the added load
(release 1.3: 0.009 ns at most, by OpenSTA on estimated wires). The worst
hold slack of release 1.2 is 0.056 ns at fast (run 22). The leaf is not
chosen by the slack of its sinks. Instead every new net's worst path is
timed at slow and fast on the extracted layout (release 1.3's ``make
hold-paths``), and
sign-off times every path in every mode. A register fed from another clock
region sees that region's skew in its hold check: in release 1.3 ADAPT.HOLD
sits on the free ``ring_clk`` leaf and feeds the transfer register, whose
gated clock comes 0.41 ns later, which leaves 0.075 ns of hold slack at fast
on the extracted layout. A hold miss is mended by the group's delay cell on
the register's data input, 0.25 to 0.35 ns at fast, which costs 0.6 to
0.8 ns of setup at slow.

A register in the ``ring_clk`` domain takes a leaf of ``ring_clk`` in the
same way. Its reset and scan enable come from nets of the same domain with
at most 7 loads, or from another net of the same buffer tree. An ECO
register uses a spare scan flop, with its scan enable on ``scan_en``, and is
stitched into the chain of its domain ahead of the register whose leaf it
shares, which lengthens that chain by one and changes the scan shift
simulation's expected length. A flop left off every chain fails the
project's scan check, and the miss stands in the change's pending list as a
scan loss. A configuration bit also uses a spare scan flop, with the write
decode as the select of a feedback mux, so that it stays on a chain. The
flop with reset of each group is kept for a bit that no chain may hold.

A new crossing between ``clk`` and ``ring_clk`` that is not part of an
existing handshake is a two-flop synchronizer built from the two flops of
one group, which stand side by side, with its first stage listed in the
sign-off configuration's crossings and the constraints' maximum delay as
for the existing synchronizers. Its first stage is the flop with reset,
which no chain may end on. The register that it feeds then comes from the
next group. In the ``ring_clk`` domain a 40 ns period leaves room for wire,
so a change there may use a group up to 600 um away.

Metal-only ECO procedure
========================

A metal-only change keeps every base layer of the released GDS, the row
grid, every cell and its place, the power grid and the pins. Only signal
routing on Metal1 to Metal5 and the vias between them may change, with the
grid's straps and vias untouched. Release 1.3 (section `Tap hold`_) is the
first such change, and the procedure below is the one that it ran. Its
scripts (eco/eco.mk, eco/hold.tcl, eco/paths.tcl, eco/base.md5 and
scripts/gds_compare.py with its cases) stay in the tree outside the build,
and run at release 1.3's commit 9b282f9. Release 1.4's layout is built
afresh and does not use them. A metal-only change of release 1.4 follows the same steps on its
own base, with copies of those scripts pointed at release 1.4's commit and
checksums:

1. The changed RTL in rtl/ is the design of record. The layout is never
   synthesized or placed again. The base is the release's own final
   database, rebuilt by ``make`` from the release commit in a folder of
   its own and compared with the release run's checksums (eco/base.md5).
   The changed RTL is synthesized on its own only for the equivalence
   check, and its register names (the output nets of new registers) are
   the names that the patch gives.
2. A readable script (eco/hold.tcl) finds the cells and nets of the change
   by query, not by instance number: registers by their output nets, clock
   gates as the source of a register's clock, decode terms by the logic
   that drives their inputs. Each new gate takes the free spare of its kind
   nearest its place, and each new register a spare scan flop. The
   register's flop is the free spare scan flop nearest a register of the
   same clock gate whose leaf net has room for one more load, so the
   leaf's new branch is short (6 to 90 um in release 1.3). The register
   takes that neighbour's leaf, its scan enable and its place in the scan
   chain, ahead of it, and a reset net of its domain with room. A load
   never goes on a net that already has 8, and a net with 8 is replaced by
   another net of its buffer tree. A configuration bit is a spare scan flop
   too, with its enable as a feedback mux, so that it is on a chain. The
   script writes the patch table of the integration notes and the list of
   rerouted nets.
3. ``global_route -start_incremental`` is called before the edits. The
   spare inputs that the change uses are cut from their tie nets, the new
   connections are made, the do-not-touch flag is cleared on each used
   spare, and ``odb::dbWire_destroy`` removes the wires of each net whose
   pins changed. ``global_route -end_incremental`` then routes those nets.
   No cell is added, moved, resized or removed, and the script stops if
   one is.
4. ``detailed_route`` finishes the nets, and ``repair_antennas
   -jumper_only`` with another ``detailed_route`` runs until
   ``check_antennas`` is clean, at most five times. No diode can be added.
   An antenna that jumpers cannot mend is mended by the patch itself: the
   long net is given to a nearer spare, or split by the group's buffer,
   whose input carries a larger gate and whose output diffusion protects
   the long part.
5. Repair may not resize or insert. A timing or slew miss is mended in the
   patch in the same way.
6. The detailed router rips up and reroutes some neighbouring nets as
   well. The script therefore lists every net whose wires differ from the
   base, by comparing each net's wire encoding, and that list (not the
   list of nets whose pins changed) is what the GDS comparison allows to
   differ.
7. The change closes with the full sign-off run on the new GDS, with a
   ``[frozen]`` table against the base database (base layers with fill,
   placement, pins, pin order, outline, ports, and the TopVia1 and
   TopMetal1 shapes), the equivalence check against the changed RTL, the
   bench on the changed netlist, the project's checks, and the GDS
   comparison (scripts/gds_compare.py). Every layer below Metal1 (wells,
   diffusion, implants, poly and contacts), the cells, TopVia1, TopMetal1
   and above must be equal, and every shape that differs on Metal1 to
   Metal5 and Via1 to Via4 must lie on a rerouted net.

A new configuration bit needs no synchronizer of its own. It travels in the
configuration set's transfer register, loaded by the same gate, and is
captured into the main set by the same request, so it is a qualified
crossing like the rest of the set, listed with it in the sign-off
configuration.

The block's GDS holds no metal fill, because the chip fills after placing
it, so an ECO route meets no fill inside the block, and the chip's fill
must be redone over the block after the change. On a layout with no
group in use, such as release 1.4's, the spare check fails if any
functional cell lies beyond reach of a complete group. After a change the
check lists the groups that the change used and every functional cell left
beyond reach of a complete group, with its distance. Those cells are no
fault: they are within reach of a used group, whose remaining cells serve a
later change, and the check then fails only for a cell beyond reach of
every group. OpenSTA's ``check_setup`` lists the unused spare flops' clock pins
as unclocked, because they are tied low.

------------
Speed grades
------------

The block has two speed grades. Interrogators with a 240 MS/s ADC run the
demodulator at 120 MHz, and those with a 250 MS/s ADC at 125 MHz, each at
half the ADC clock. One layout serves both. It is built at the 120 MHz
grade's 8.333 ns ``clk`` period and signed off twice on the same final
database, once for each grade. Three builds at 8.0 ns missed at global
route or after routing, because the gains unit's channel above the
histogram macros could not hold the unit's cells and routes (runs 26 to
29). The 120 MHz grade moves to this layout at its next tape-out,
and every mask changes for both grades. Release 1.3 stays the metal-only
revision for chips built on release 1.2's base layers, and the procedure of
section `Metal-only ECO procedure`_ applies to the new layout as well.

The grades differ only in the ``clk`` period of the ``func`` and ``bist``
modes. The function is the same cycle for cycle, with the same ports,
registers, latency in cycles, macros, outline and testbench. Scan shift and
``ring_clk`` stay at 40 ns. Every other limit of this specification holds
for both grades: the port delays in ns, the setup uncertainty of
0.25 ns and hold uncertainty of 0.05 ns, the 5% early and late derates on
cells and nets, the static IR limit, the share of flops behind clock gates,
the idle and quarter-load power ratios and the latency of 540 cycles. One
constraint file, ``constraints/cmc.sdc``, serves both grades and takes the
``clk`` period of ``func`` and ``bist`` from the variable ``CLK_PERIOD``.

The sign-off configurations of the two grades are these. Each times the
``func``, ``shift`` and ``bist`` modes.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 14 14 22

   * - Grade
     - Sign-off configuration
     - ``clk`` in ``func`` and ``bist``
     - ``clk`` in ``shift``
     - ``ring_clk``
     - ``CLK_PERIOD``
   * - 120 MHz
     - ``cmc``
     - 8.333 ns
     - 40 ns
     - 40 ns
     - 8.333
   * - 125 MHz
     - ``cmc_125mhz``
     - 8.0 ns
     - 40 ns
     - 40 ns
     - 8.0, the default

The budgets below are derived at 8.0 ns from the kit's Liberty tables,
interpolated linearly, and are not results of a run. The sign-off figures
of the new layout stand in the run record of its build.

Macro read path
===============

The read data of a macro goes straight into its capture register, one
``sg13g2_sdfrbpq_1`` per read-data pin. After global placement each of
these registers is placed next to its pin, so the pin drives one D pin over
about 21 um of wire. Release 1.3 left up to 277 um between them, and some
pins carried up to 63 fF. The clock pins of each macro lead the mean
register arrival of their unit by 0.6 ns (section `Clocking`_), which the
read path gains.

The table below gives the read path at slow (1.08 V, 125 C) with a clock
slew of 0.15 ns at the macro and at the register, and the register at its
unit's mean clock arrival. The D pin of ``sg13g2_sdfrbpq_1`` is 2.6 fF,
and 21 um of Metal2 or Metal3 is at most 3.5 fF at slow (0.15 fF/um
fitted, times 1.12), so the light load of 15 fF leaves room for a longer
route. The column for 63 fF is release 1.3's
worst pin. The rising output is the slower edge. The register's setup time
is read at the macro's output slew for the load (0.096 ns at 15 fF,
0.231 ns at 63 fF). Wire delay and the derate on the clock paths are not
counted.

.. list-table:: Read path at slow, kit's Liberty (ns)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Item
     - 512x64, 15 fF
     - 512x64, 63 fF
     - 512x16, 15 fF
     - 512x16, 63 fF
   * - ``A_CLK`` to ``A_DOUT``, rising
     - 6.500
     - 6.597
     - 6.441
     - 6.538
   * - the same with the 5% late derate
     - 6.825
     - 6.927
     - 6.763
     - 6.865
   * - setup of the capture register
     - 0.319
     - 0.365
     - 0.319
     - 0.365
   * - setup uncertainty
     - 0.250
     - 0.250
     - 0.250
     - 0.250
   * - macro clock lead
     - -0.600
     - -0.600
     - -0.600
     - -0.600
   * - total
     - 6.794
     - 6.942
     - 6.732
     - 6.880
   * - slack at 8.0 ns
     - 1.206
     - 1.058
     - 1.268
     - 1.120
   * - slack at 8.333 ns
     - 1.539
     - 1.391
     - 1.601
     - 1.453

The clock-to-output comes from the ``cell_rise`` table of ``A_DOUT`` of
each macro, between the clock slews 0.1072 and 0.1920 ns and the loads
0.0100 and 0.0339 pF (0.0339 and 0.0640 pF for 63 fF). The setup time
comes from the ``setup_rising`` table of pin D of ``sg13g2_sdfrbpq_1``,
between the slews 0.0186 and 0.51636 ns on both axes. The falling edge
gives less (at 15 fF on the 512x64 macro, 6.382 ns and 0.317 ns).

Macro inputs
============

The lead costs the paths into the macros what it gives the read path. The
table below gives the setup times of the macro inputs at slow,
at a clock slew of 0.15 ns and a data slew of 0.20 ns, the larger of the
rising and falling tables. The time left is the period less the lead, the
setup uncertainty and the setup time, for the launching register's
clock-to-output, the logic and the wire, with the nominal lead of 0.6 ns.
A lead of 0.9 ns leaves 0.3 ns less. Both macros have the same figures
except at ``A_DIN``. The address and data pins have negative setup times in
the kit's tables. The enables are the tightest inputs: on release 1.3's
layout timed at 8.0 ns the worst, ``A_MEN`` of lane 0's tap macro 3, had
0.227 ns of slack with a lead of 0.79 ns.

.. list-table:: Macro inputs at slow, kit's Liberty (ns)
   :header-rows: 1
   :widths: 16 18 18 24 24

   * - Pin
     - Setup, 512x64
     - Setup, 512x16
     - Left at 8.0 ns
     - Left at 8.333 ns
   * - ``A_ADDR``
     - -0.549
     - -0.549
     - 7.699
     - 8.032
   * - ``A_DIN``
     - -0.689
     - -0.504
     - 7.839 (512x64), 7.654 (512x16)
     - 8.172 (512x64), 7.987 (512x16)
   * - ``A_MEN``
     - 0.493
     - 0.493
     - 6.657
     - 6.990
   * - ``A_WEN``
     - 0.482
     - 0.482
     - 6.668
     - 7.001
   * - ``A_REN``
     - 0.172
     - 0.172
     - 6.978
     - 7.311

At fast (1.32 V, -55 C for the macros and -40 C for the cells) the lead
works the other way, and it is smaller. The macro's clock is early, so a
hold check at a macro input gains the lead at fast, 0.25 to 0.37 ns. The
hold times of the macro inputs at fast, at a clock slew of 0.08 ns and a
data slew of 0.03 ns, lie between 0.217 ns (``A_WEN``) and 0.403 ns
(``A_DIN`` of the 512x64 macro). With the smallest lead, the largest of
them leaves 0.403 + 0.05 - 0.25 = 0.20 ns to the launching register's
clock-to-output and wire. The BIST collars sit on the memory test's own
branch, outside the macro's unit, and get no lead at all. Hold repair after
the tree therefore covers the data, address and BIST inputs, and sign-off
times every one of them at fast. The setup that its buffers cost at slow
is counted in the same sign-off run.

The capture register loses the lead in its hold check against the
macro's output. Its margin is the macro's clock-to-output at fast with the
5% early derate, less the lead, the register's hold time and the hold
uncertainty. The table below gives it for the falling output, the faster
edge, at a load of 6 fF and a clock slew of 0.08 ns, with the full 0.6 ns
as a bound. The hold time is negative in the kit's table, so it adds to
the margin.

.. list-table:: Capture register hold at fast, kit's Liberty (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 512x64
     - 512x16
   * - ``A_CLK`` to ``A_DOUT``, falling
     - 2.338
     - 2.311
   * - the same with the 5% early derate
     - 2.221
     - 2.195
   * - macro clock lead
     - -0.600
     - -0.600
   * - hold time of the capture register, subtracted
     - +0.086
     - +0.086
   * - hold uncertainty
     - -0.050
     - -0.050
   * - margin
     - 1.657
     - 1.631

Port paths
==========

The ports keep their budgets in ns: 3.3 ns of input delay on the
demodulator inputs, 3.75 ns of output delay on the framer outputs and
20 ns on the ring ports. The share of a port path inside the block
therefore shrinks by the 0.333 ns that the period loses. The table below
gives that share, the period less the outside delay and the setup
uncertainty. The ring ports are on ``ring_clk`` and do not change.

.. list-table:: Time inside the block on the port paths (ns)
   :header-rows: 1
   :widths: 30 22 24 24

   * - Ports
     - Outside delay
     - At 8.333 ns
     - At 8.0 ns
   * - demodulator inputs (``dmd_*``)
     - 3.3 input delay
     - 8.333 - 3.3 - 0.25 = 4.783
     - 8.0 - 3.3 - 0.25 = 4.450
   * - framer outputs (``frm_*``)
     - 3.75 output delay
     - 8.333 - 3.75 - 0.25 = 4.333
     - 8.0 - 3.75 - 0.25 = 4.000

Short paths at 8.0 ns
=====================

The worst logic paths of release 1.3 met 8.333 ns with 0.143 ns to spare,
so they need about 0.19 ns more at 8.0 ns. A short path is fixed within its
own stage, by placement, the clock tree, sizing or restructured logic
inside the stage, and never by an added register, because the cycle
behaviour of the block does not change. The histogram update with
same-bucket forwarding and the divider and probe steps of the gains unit
are one-cycle loops, which could not take a register in any case. The
figures at 8.0 ns stand in the run record of the build.

Release 1.3's final layout, timed at 8.0 ns with its extraction, missed on
four classes of path at slow. The table below gives the worst of each.

.. list-table:: Release 1.3's layout at 8.0 ns, worst setup paths at slow
   :header-rows: 1
   :widths: 50 20 30

   * - Path
     - Slack
     - Fix in release 1.4
   * - dividing step of ``cmc_norm``, ``remainder_med[20]`` through the
       borrow to the remainder's select
     - -0.190 ns
     - carry-select subtraction
   * - lane estimate, ``med_value[10]`` to a product register of lane 0
     - -0.171 ns
     - sizing and placement
   * - power accumulator of ``cmc_norm``, ``step[3]`` to ``power[31]``
     - -0.143 ns
     - carry-select sum
   * - shared multiplier of ``cmc_norm``, ``operand_x[2]`` to
       ``partial_low[23]``
     - -0.014 ns
     - sizing and placement

In the dividing step the borrow rippled through about 25
``sg13g2_nand3_1`` stages, which sizing cannot speed up, so the
subtraction is split at bit 18. The low 18 bits are subtracted once, and the high 17 bits twice, with and without a borrow
in, so that the low part's borrow only selects one of the two. Each of the
three parts is an instance of ``cmc_subtract`` that synthesis keeps as a
module of its own, because logic optimization of the flat unit folded the
pair back into one ripple, 0.3 ns slower than before. Synthesized alone at
8.0 ns with zero wire load, the step's worst path at slow takes 4.54 ns,
against 5.47 ns before. The power accumulator's 32-bit sum is split the
same way at bit 16, in three instances of ``cmc_add``, because its carry
rippled through 54 ``sg13g2_nand3_1`` stages behind the step select and
missed 8.333 ns by 0.313 ns after routing (run 27). The other two classes
are left to sizing and placement: the lane path's first stage was a flop
driving six loads with its smallest drive. Each repair round on the routed
database therefore also sizes up, without buffering, every path that
misses 8.0 ns by the 0.1 ns margin of its setup repair, which it times at
8.333 ns with a margin of 0.433 ns.

-------
Release
-------

Release 1.0 is commit 79cb7a7, with the RTL of the freeze. Run 18 built it
from a clean clone of that commit with ``make signoff`` at 8 threads and
ended ``SIGNOFF PASS`` with every one of the project's own checks passing.
The release run of the sign-off command on the same build ended
``SIGNOFF PASS`` with 30 checks passed, the record of run 18 included.
Run 18's record in runs/ gives the lines of both runs.

Release 1.1 is commit fa01f06. It changes the free branch of the ``clk``
tree (section `Clocking`_), gives ``cmc_in``'s beat copy its enables
(section `RTL freeze`_) and delays early port-path registers in the repair
round. Run 21 built it from a clean clone of that commit with
``make signoff`` at 8 threads and ended ``SIGNOFF PASS`` with every one of
the project's own checks passing. Its idle standard-cell power is 1.84 mW
at typical, against 4.64 mW in release 1.0, with quarter and full load at
11.53 and 39.06 mW. The release run of the sign-off command on the same
build, at commit c0d818b, which adds the record of run 21, ended
``SIGNOFF PASS cmc: 30 passed``, the record of run 21 included. Run 21's record in runs/ gives the lines of both runs.

Release 1.2 is commit d27944f. It adds the 49 spare groups of section
`Spare cells and metal-only ECOs`_ and plans the metal-only ECO procedure.
The function, ports, latency, bench and RTL are those of release 1.1. Run 22
built it from a clean clone of that commit with ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads and ended ``SIGNOFF PASS cmc: 29
passed``. Its scan shift script counted the spare scan flops as flops off
the chains and failed. With the script corrected at commit 9fec9c2, every
one of the project's nine scripts passed on the same build. Setup slack is
+0.143 ns at slow, hold slack +0.056 ns at fast, and idle, quarter and full
load read 1.85, 11.54 and 39.21 mW at typical. The release run of the
sign-off command on the same build, at commit c672634, which adds the
record of run 22, ended ``SIGNOFF PASS cmc: 30 passed``, the record of
run 22 included. Run 23 repeated ``make signoff`` from a clean clone of
commit c672634 and passed it with all nine scripts and the same final
netlist. Run 22's record in runs/ gives the lines of both runs.

Release 1.3 adds the tap hold of section `Tap hold`_ as a metal-only
revision of release 1.2, by the procedure of section `Metal-only ECO
procedure`_. Only Metal1 to Metal5 and Via1 to Via4 change, on 85 rerouted
nets, and 15 spare cells of 7 groups carry the new logic. Run 24 rebuilt
release 1.2's final layout from commit d27944f with run 22's checksums,
applied the change from a clean clone with ``make signoff
SIGNOFF_ARGS=--record`` at 8 threads and ended ``SIGNOFF PASS cmc: 30
passed`` with the frozen check against the base passing. Setup slack is
+0.143 ns at slow and hold slack +0.056 ns at fast, as in release 1.2, and
the worst hold slack of any corner is +0.055 ns at typical. Block
power at full load is 40.63 mW with HOLD clear and 36.17 mW with every
trace held (sign-off's figure with the SRAMs, run 24). The release run of
the sign-off command on the same build, at commit e4328a0, which adds run
24's record, ended ``SIGNOFF PASS cmc: 31 passed``. Run 24's record in
runs/ gives the lines and what was left unchecked.

Release 1.4 is a new full-layer layout with the handshake mends of section
`Crossings`_, the carry-select sums of section `Short paths at 8.0 ns`_
and the 125 MHz grade of section `Speed grades`_, built at 8.333 ns. Run
36 built it from a clean clone of commit 19e1bb3 with ``make signoff
SIGNOFF_ARGS=--record`` at 7 threads, and its sign-off runs on the final
layout ended ``SIGNOFF PASS cmc: 29 passed`` and ``SIGNOFF PASS
cmc_125mhz: 29 passed``, with every one of the
project's checks and hand-off steps passing. The release runs of the
sign-off command on the same build, at commit c40ee4e, which adds run 36's
record, ended ``SIGNOFF PASS cmc: 30 passed`` and ``SIGNOFF PASS
cmc_125mhz: 30 passed``. Setup slack at slow is
+0.384 ns at 8.333 ns and +0.051 ns at 8.0 ns, hold slack +0.051 ns at
fast, and block power at full load 41.16 mW at 120 MHz and 42.80 mW at
125 MHz (sign-off's figures with the SRAMs). The records of runs 25 to 36
in runs/ give the lines and what was left unchecked.

Release 1.4 is withdrawn, because its GDS breaks the kit's cumulative
antenna rule on three SRAM address nets (264, 231 and 223 on Metal4 against
200), which neither sign-off's antenna check nor the router's sees.
Release 1.5 is release 1.4's design with the antenna diodes of section
`Antenna diodes at the macros`_, a new full-layer layout. Run 37 built
the layout of commit 87863b2 at 7 threads from an empty build, and its
sign-off runs ended ``SIGNOFF PASS cmc: 29
passed`` and ``SIGNOFF PASS cmc_125mhz: 29 passed``. The antenna check by
layer found no gate at or over the limit on the final GDS. Setup slack at
slow is +0.350 ns at 8.333 ns and +0.017 ns at 8.0 ns, hold slack
+0.045 ns at fast, and block power at full load 40.94 mW at 120 MHz and
42.57 mW at 125 MHz (sign-off's figures with the SRAMs). The release runs
of the sign-off command on the same build, at commit 2e6db09, which adds
run 37's record, ended ``SIGNOFF PASS cmc: 30 passed`` and ``SIGNOFF PASS
cmc_125mhz: 30 passed``. The record of run 37 in runs/ gives the lines, the
power-ratio script's failure in that run and its fix.
