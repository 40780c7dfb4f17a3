=======================
Kurashiki-CMC interface
=======================

.. sectnum::
   :suffix: .

Kurashiki-CMC takes traces of differential phase from the phase demodulator
two channels per cycle, removes the common-mode phase, and hands the
corrected channels to the framer at the same rate. It is configured over a
byte-wide register ring. This document gives what is seen at the ports and
registers. The arithmetic, timeline, acceptance rules and resets are given in
the Kurashiki-CMC specification, and the sections cited below are sections of
that document.

This document describes release 1.5, whose ports, pins, registers and
behaviour are those of release 1.4. Its ports, pins and registers are
those of release 1.3, which adds the register ADAPT and its bit HOLD to
release 1.2. Release 1.4 changes only the handling of CTRL writes and status
reads around resets, as the table of requests that meet gives.

-----
Ports
-----

The ports are listed below. Edge is the side of the block where the pin lies.
Every output is driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 13 39

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - north, center
     - main clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north, center
     - main reset, active low
   * - ``dmd_valid``
     - in
     - 1
     - ``clk``
     - north, center
     - beat valid
   * - ``dmd_sot``
     - in
     - 1
     - ``clk``
     - north, center
     - first beat of a trace, read with ``dmd_valid``
   * - ``dmd_phase0``
     - in
     - 16
     - ``clk``
     - north, center
     - channel 2k of beat k, two's complement
   * - ``dmd_phase1``
     - in
     - 16
     - ``clk``
     - north, center
     - channel 2k+1 of beat k, two's complement
   * - ``frm_valid``
     - out
     - 1
     - ``clk``
     - south, center
     - corrected beat valid
   * - ``frm_sot``
     - out
     - 1
     - ``clk``
     - south, center
     - first corrected beat of a trace
   * - ``frm_phase0``
     - out
     - 16
     - ``clk``
     - south, center
     - corrected channel 2k
   * - ``frm_phase1``
     - out
     - 16
     - ``clk``
     - south, center
     - corrected channel 2k+1
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - west
     - ring byte valid from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - west
     - ring byte from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - west
     - ring byte valid to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - west
     - ring byte to the next node
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - test mode, selects the raw resets
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``ring_clk``
     - west
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``ring_clk``
     - west
     - chain outputs, 0 in the RTL
   * - ``bist_en``
     - in
     - 1
     - static
     - west
     - puts every macro on its BIST port, synchronized inside
   * - ``bist_start``
     - in
     - 1
     - async
     - west
     - a rising edge starts the memory test, synchronized inside
   * - ``bist_done``
     - out
     - 1
     - ``clk``
     - west
     - memory test finished
   * - ``bist_fail``
     - out
     - 1
     - ``clk``
     - west
     - any macro failed

The port budgets are given below, against the clock of each port. Drivers
are ``sg13g2_buf_2`` cells. The constraints apply each budget in every mode,
and a half-period budget follows the period of the mode (``clk`` 8.333 ns
in ``func`` and ``bist``, 40 ns in ``shift``).

.. list-table::
   :header-rows: 1
   :widths: 30 25 20 25

   * - Ports
     - Delay outside the block
     - Load
     - Modes
   * - ``dmd_*`` inputs
     - 3.3 ns
     - 10 fF
     - ``func``, ``bist``
   * - ``frm_*`` outputs
     - 3.75 ns
     - 10 fF
     - ``func``, ``bist``
   * - ``ring_in_*`` inputs
     - 20 ns
     - 20 fF
     - every mode
   * - ``ring_out_*`` outputs
     - 20 ns
     - 20 fF
     - every mode
   * - ``bist_done``, ``bist_fail``
     - half a ``clk`` period
     - 10 fF
     - every mode
   * - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - half a ``clk`` period
     - 10 fF on outputs
     - every mode
   * - ``scan_in[7]``, ``scan_out[7]``
     - half a ``ring_clk`` period (20 ns)
     - 10 fF on the output
     - every mode

-----------------
Demodulator input
-----------------

A beat is sampled on each rising edge of ``clk`` with ``dmd_valid`` high. The
beat with ``dmd_sot`` high is beat 0 of a trace, and beat k carries channels
2k and 2k+1. The number of beats comes from the CHANNELS register as it stands
in the main domain when the start-of-trace is accepted. ``dmd_valid`` may be
low between beats. There is no ready, and every beat is taken or dropped as
section 6 of the specification (Trace acceptance and errors) says.

Full-rate traffic is back-to-back traces with at least 560 cycles from the
last beat of one trace to the first beat of the next. With two lanes every
such trace of the same or greater length than the one before is accepted.
With one lane the gap must be longer, as section 13 of the specification
(Correction lanes) gives.

-------------
Framer output
-------------

A corrected trace leaves in channel order with ``frm_sot`` high on its first
beat, and ``frm_sot`` is low whenever ``frm_valid`` is low. There is no
ready, so the framer must take every beat. ``frm_phase0`` and
``frm_phase1`` load only with a valid beat and hold their value while
``frm_valid`` is low. They are undefined until the first corrected beat
after power-up. A main reset drops ``frm_valid`` at once, and the rest of the
trace is lost.

With two lanes a trace of B beats leaves on B consecutive cycles, one beat per
cycle, with no bubble.

With one lane the single lane corrects one channel per cycle, and a beat
leaves once both of its channels are ready. ``frm_valid`` is then high on
every second cycle, so a trace of B beats spans 2B - 1 cycles. The pattern
for the first beats is shown below, with O the cycle of the first output
beat.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Cycle
     - ``frm_valid``
     - ``frm_phase0``
     - ``frm_phase1``
   * - O
     - 1 (``frm_sot`` 1)
     - channel 0
     - channel 1
   * - O+1
     - 0
     - held
     - held
   * - O+2
     - 1
     - channel 2
     - channel 3
   * - O+3
     - 0
     - held
     - held
   * - O+2k
     - 1
     - channel 2k
     - channel 2k+1

----
Ring
----

The ring carries position-addressed frames, so the node needs no strap.
Ring bytes are sampled on the rising edge of ``ring_clk``.

.. ring-frame-start

A frame is four bytes with ``ring_in_valid`` high on four consecutive
``ring_clk`` cycles. The bytes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Byte
     - Content
     - Handling at this node
   * - 0
     - hop
     - 0 claims the frame, which is forwarded with hop 255. Any other value is
       forwarded decremented, so 255 is forwarded as 254.
   * - 1
     - bit 7 write, bits 6:0 address
     - forwarded unchanged
   * - 2
     - data bits 15:8
     - a claimed read replaces it with the register's bits 15:8
   * - 3
     - data bits 7:0
     - a claimed read replaces it with the register's bits 7:0, and a claimed
       write commits here

Every byte is forwarded one ``ring_clk`` cycle after it arrives, so
``ring_out_valid`` and ``ring_out_data`` in cycle n+1 follow ``ring_in_valid``
and ``ring_in_data`` of cycle n. The byte position counts valid bytes and
restarts after byte 3 and whenever ``ring_in_valid`` is low. A frame cut short
is still forwarded as far as it came, but this node neither claims it for a
write nor writes anything. A claimed read returns the register value sampled
on the edge that receives byte 1. A claimed write changes the register on the
edge that receives byte 3, and its bytes are forwarded unchanged apart from
the hop. Because a claimed frame leaves with hop 255, no later node claims
it, provided the ring has at most 255 nodes. ``ring_out_data`` holds its
last value while ``ring_out_valid`` is low, and a ring reset clears it to 0.
After ``ring_rst_n`` is released the node forwards nothing
(``ring_out_valid`` low) and claims nothing until it has seen
``ring_in_valid`` low for one cycle. The first byte of a frame can
be taken on the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, with
``ring_in_valid`` low on the third.

.. ring-frame-end

---------
Registers
---------

.. register-map-start

The registers are 16 bits wide in the ring domain, at 7-bit addresses. Other
addresses read 0. Writes to them and to read-only registers are ignored. Bits
outside a field read 0 and are ignored on a write. The read-only registers
other than ID come from the status set, which the main domain sends
continuously. The registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ID
     - RO
     - 0xC3C1
     - block identifier
   * - 0x01
     - CTRL
     - WO, reads 0
     - 0
     - bit 0 INIT initializes the taps, bit 1 STATUS_CLEAR clears the sticky
       STATUS bits and REFUSED. A reset of either domain issues neither
       command.
   * - 0x02
     - CHANNELS
     - RW
     - 8192
     - bits 13:0, channels per trace. A trace has ``CHANNELS >> 1`` beats,
       clamped to 1 to 4,096, so 0 and 1 give one beat and values above
       8,192 give 4,096.
   * - 0x03
     - REF_START
     - RW
     - 0
     - bits 12:0, first reference channel
   * - 0x04
     - REF_SHIFT
     - RW
     - 4
     - bits 2:0, the trace has ``2**REF_SHIFT`` reference channels (1 to 128)
   * - 0x05
     - FIBER_START
     - RW
     - 64
     - bits 13:0, channels at or above it are fiber channels
   * - 0x06
     - MU
     - RW
     - 0x0400
     - step size, unsigned Q0.16
   * - 0x07
     - DELTA
     - RW
     - 0x0100
     - regularization, used as ``max(DELTA, 1)``
   * - 0x08
     - W_REF_INIT
     - RW
     - 0x4000
     - initial reference tap, Q2.14
   * - 0x09
     - W_MED_INIT
     - RW
     - 0x4000
     - initial median tap, Q2.14
   * - 0x0A
     - ADAPT
     - RW
     - 0
     - bit 0 HOLD. A trace accepted with HOLD set is corrected as usual but
       writes no tap word, so the stored taps and the tap mark stay as they
       are, except that an INIT taken by the same trace still clears the
       mark (release 1.3 on).
   * - 0x10
     - STATUS
     - RO
     - 0
     - status bits, listed below
   * - 0x11
     - REFUSED
     - RO
     - 0
     - refused start-of-trace count, saturating at 0xFFFF
   * - 0x12
     - TRACES
     - RO
     - 0
     - traces read back completely, wrapping
   * - 0x13
     - LAST_REF
     - RO
     - 0
     - reference average of the last completely received trace
   * - 0x14
     - LAST_MED
     - RO
     - 0
     - median of the last completely received trace
   * - 0x15
     - BIST_MAP
     - RO
     - 0
     - bits 13:0, one fail bit per macro. Bits 0 to 3 are the trace macros
       (lane 0 macros 0 and 1, lane 1 macros 0 and 1), bits 4 to 11 the tap
       macros (lane 0 macros 0 to 3, lane 1 macros 0 to 3), bit 12 histogram 0
       and bit 13 histogram 1. With one lane, bits 0 to 3 are trace macros 0
       to 3 and bits 4 to 11 tap macros 0 to 7.

Registers 0x10 to 0x15 read 0 after a ring reset until the next status
transfer. During a main reset they keep a complete set from before the
reset, and from 12 ``ring_clk`` cycles after ``rst_n`` rises they read 0
apart from the live bits. INIT_BUSY is
valid in a read made at least 12 ``ring_clk`` cycles after the later of the
two resets rises. LAST_REF changes when a trace's reference average is
ready, a few cycles after its last beat, LAST_MED when its median is ready,
and TRACES when its last tap word is written, or for a held trace in the
cycle in which it would have been written. A discarded trace changes none
of them and sets neither NO_REF nor NO_FIBER. The STATUS bits are listed
below. Sticky bits stay set until CTRL.STATUS_CLEAR or a main reset, and
live bits follow the state.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 66

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - OVERRUN
     - sticky
     - a start-of-trace was refused
   * - 1
     - SHORT
     - sticky
     - a trace was discarded before its last beat
   * - 2
     - EXTRA
     - sticky
     - a valid beat came outside every trace and not after a refused
       start-of-trace
   * - 3
     - BUBBLE
     - sticky
     - ``dmd_valid`` was low between the first and last beat of an accepted
       trace
   * - 4
     - NO_REF
     - sticky
     - a trace had no reference channel
   * - 5
     - NO_FIBER
     - sticky
     - a trace had no fiber channel
   * - 8
     - INIT_BUSY
     - live
     - the post-reset window is running
   * - 9
     - BIST_MODE
     - live
     - the macros are on their BIST ports
   * - 10
     - BIST_DONE
     - live
     - as ``bist_done``
   * - 11
     - BIST_FAIL
     - live
     - as ``bist_fail``

.. register-map-end

A configuration write reaches the main set, and a main-domain event reaches
the read-only registers, within the bounds of section 5.3 of the
specification (Crossings). Before that bound a trace may take the old or the
new set, and a read may return the old or the new value.

------------------
Requests that meet
------------------

The table below gives the outcome wherever two requests can meet on one
address or resource, or says that the order is free. Cases marked internal
are not visible at the ports apart from the values checked by the model.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - one histogram bucket on consecutive beats (b b b, b c b)
     - Every beat counts. The count in flight is forwarded to the later read
       (internal).
   * - one histogram bucket on ports A and B in one cycle
     - Never issued. The read is suppressed and takes the forwarded count
       (internal, checked by ``a_bucket_clash``).
   * - both channels of one beat in one bucket
     - Both count, because they go to different histogram macros.
   * - trace-buffer write and readback read on one macro in one cycle
     - The read goes first and the write follows one cycle later from the
       lane's write register. No data is lost (internal).
   * - last trace word completing behind a word still in the write register
     - The last word waits one more cycle in the packing register. No data is
       lost (internal).
   * - tap write-back and tap read on one macro
     - Never in one cycle within a trace, because the write-back latency is
       odd. A readback starts after the previous trace's last tap write, so
       each trace reads the taps that the previous trace wrote.
   * - tap mark clear and tap write in one cycle
     - The clear wins (internal).
   * - ring write during traffic
     - Traces already accepted keep their copy. A trace accepted after the
       write reached the main set uses the new value. Before that bound
       either value may be used, never a mixture of two sets.
   * - ring reset during traffic
     - Traces in flight keep their copy. The main set keeps its last values
       until the defaults are transferred after the ring side's 8-cycle
       wait, and traces accepted meanwhile use it. The frame passing the node
       is cut, and a write whose byte 3 had not arrived is not made.
   * - ring reset after an odd number of INIT or STATUS_CLEAR writes
     - No command follows. The first transfer after a ring reset is marked
       fresh, and the main side compares its toggles with 0, their value
       after the reset.
   * - CTRL write in the first frame after a ring reset, or after both
       resets
     - The command acts as at any other time, in either order of release,
       because the fresh transfer's toggles count from 0. A fresh transfer
       only records its toggles when its request is already pending at the
       main side's first sample, on the third ``clk`` edge after ``rst_n``
       rises, and a write whose byte 3 arrives after ``rst_n`` rises is
       loaded at least 40 ns later.
   * - CTRL write while ``rst_n`` is low, or one that has not reached the
       main side when ``rst_n`` falls
     - Acts after the release, or is lost. The first capture after a main
       reset only records the toggles, and the next transfer carries every
       later write. During a main reset alone the ring side makes its last
       load within 4 ``ring_clk`` cycles of the assertion and waits, so a
       write whose byte 3 arrives after that load acts and an earlier one is
       lost. After both resets a write carried by the ring side's first load
       after its wait acts when that load comes after the main side's first
       sample, on the third ``clk`` edge after ``rst_n`` rises, and is lost
       otherwise.
   * - main reset within one ``ring_clk`` cycle after the main side captured
       the first transfer after a ring reset
     - The command acts once, before the reset. The ring side can miss the
       capture's acknowledge, and the main side then captures the same
       transfer again on the fifth ``clk`` edge after release, which only
       records its toggles.
   * - ring reset during a configuration transfer
     - The main side captures either the complete old set or the next
       complete set, never a mixture, because the transfer register has no
       reset and is reloaded only after the 8-cycle wait.
   * - main reset during a status transfer
     - The ring side captures the complete set that its request carried,
       because the status transfer register has no reset and is not loaded
       while ``rst_n`` is low. The main side loads the register again on the
       fourth ``clk`` edge after ``rst_n`` rises.
   * - start-of-trace on the two edges that release the main reset
     - Ignored without any count. Its later beats set EXTRA.
   * - start-of-trace in the post-reset window
     - Refused, OVERRUN set, REFUSED incremented.
   * - start-of-trace during a memory test or its entry
     - Refused, OVERRUN set, REFUSED incremented.
   * - memory test entry with a trace still arriving
     - The trace is discarded (SHORT), and its remaining beats are dropped
       without EXTRA. Traces received completely finish their readback
       before the macros switch.
   * - start-of-trace while an accepted trace is still arriving
     - The open trace is discarded (SHORT), and the new start-of-trace is
       refused because the discarded counts must first be cleared.
   * - INIT during a readback
     - INIT stays pending until the next trace is accepted. The trace being
       read back keeps its stored taps. The accepting trace starts from the
       initial taps, because the mark is cleared when its readback starts,
       after the previous trace's last tap write.
   * - INIT in the cycle of an acceptance
     - The accepted trace takes it.
   * - INIT taken by a trace that is then discarded
     - The INIT is lost, and the taps stay as they are.
   * - INIT while idle
     - The next accepted trace starts from the initial taps.
   * - a shorter trace after a long one
     - Refused as an overrun unless the collision rule d of section 6.1 of
       the specification (Acceptance) holds, with the overtaking rule of
       section 13 where ``LANES = 1``. The long trace is corrected with its
       own values throughout.
   * - STATUS_CLEAR and a new status event in one cycle
     - The event is kept. A refusal in that cycle is added to the old
       REFUSED count, which is then not cleared.
   * - two writes of one CTRL bit within 8 ``ring_clk`` cycles
     - They may cancel. A controller writes CTRL at most once in 8
       ``ring_clk`` cycles.
   * - INIT and STATUS_CLEAR in one write
     - Both act.
   * - HOLD written while a trace arrives or is read back
     - The trace keeps the HOLD of its copy, taken at its acceptance, in
       both lanes and for every tap word. Traces accepted after the write
       reached the main set use the new value.
   * - HOLD and INIT in one transfer
     - The next accepted trace takes both. It starts from the initial taps,
       writes no tap word and leaves the mark at 0, so the next trace
       without HOLD starts from the initial taps too.
   * - INIT pending when HOLD changes
     - INIT stays pending and is taken by the next accepted trace, held or
       not.
   * - ring reset with HOLD set
     - Traces in flight stay held. Traces accepted before the defaults are
       transferred after the ring side's 8-cycle wait are held, and later
       ones are not.
   * - main reset with HOLD set
     - The trace in flight is lost as after any main reset. HOLD is
       captured again within the post-reset window, so the first accepted
       trace is held.
   * - tap macros in a held trace
     - One enable, a read with ``WEN`` low, per tap word below the mark, and
       no enable for words at or above it. No write enable reaches a tap
       macro during the trace.
   * - ``bist_start`` outside BIST mode, or during the entry
     - Ignored.
   * - ``bist_start`` during a running test
     - The test starts again from the first group, with ``bist_done`` low
       and BIST_MAP cleared.
   * - ``bist_en`` falling during the drain before the switch
     - The block returns to normal operation without switching.
   * - ``bist_en`` falling during a running test
     - The test is abandoned with ``bist_done`` low, and the exit sequence
       and post-reset window follow.
   * - main reset in BIST mode
     - ``BIST_EN`` falls with every enable at once and the test is cleared.
       After the post-reset window the entry runs again while ``bist_en``
       stays high.
   * - main and ring reset together
     - Each acts as it does alone. The post-reset window lasts until the
       first configuration capture after the ring side's wait.

-----------------
Integration notes
-----------------

``clk`` and ``ring_clk`` are asynchronous, and no phase relation is assumed.
``clk`` is the ADC clock divided by two outside the block and arrives as a
plain clock. Both clocks must run while either reset is asserted. Either
clock may stop while neither reset is asserted, and the crossings complete
when it runs again.

Both resets assert asynchronously and may be released asynchronously, since
each is synchronized inside. ``rst_n`` must be held for at least 20 ``clk``
cycles and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles, as section 7.3
of the specification (Minimum lengths) explains. Either domain may be reset
alone at any time, as section 7 of the specification (Resets) describes. At
power-up both resets are asserted.

``scan_en`` and ``test_mode`` are static. They are 0 in functional use and in
the memory test, and 1 in scan shift. ``bist_en`` is static for timing but may
change at any time, because it is synchronized. Traces are refused while it
is high, and it must stay high until ``bist_done`` rises. ``bist_start`` is
asynchronous. It must rise after BIST_MODE reads 1, and it must stay high,
and low between starts, for at least 3 ``clk`` cycles so that each edge is
seen. ``bist_done`` and ``bist_fail`` change on ``clk`` and are also visible
in STATUS and BIST_MAP.

The ring node has no address strap. A frame reaches the node whose position
equals its hop, counted from 0 at the first node after the ring controller.
After a ring reset the controller must leave ``ring_in_valid`` low for at
least one cycle before the node forwards again.

The supply pins are TopMetal1 straps running the full height of the block.
The chip's TopMetal2 rails and taps are placed as section 11 of the
specification (Power grid) describes, and the block uses no TopMetal2.

