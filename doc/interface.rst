Interface of the policer subsystem
==================================

The subsystem ``policer`` meters packets for four ingress pipelines. Each
pipeline sends requests on its own lane and gets one 4-bit result for every
accepted request, in request order. Software configures profiles and meters
through a register port on its own clock. This document gives what is seen at
the pins and in the registers, with every number that a testbench needs.

It describes revision 1 (release 1.3), a metal-only change of release 1.2.
Software reads the revision in ``STATUS``, and the section Revisions gives
what revision 0 (release 1.2 and earlier) does differently.

Ports
-----

All lane and management signals are sampled and driven on the rising edge of
their clock. Bit 0 is the least significant bit of every bus.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``laneN_req_valid``
     - in
     - 1
     - core
     - request valid, N = 0 to 3
   * - ``laneN_req_ready``
     - out
     - 1
     - core
     - the lane accepts a request in this cycle
   * - ``laneN_req_index``
     - in
     - 12
     - core
     - meter index; bits [1:0] select the bank
   * - ``laneN_req_profile``
     - in
     - 8
     - core
     - profile number
   * - ``laneN_req_length``
     - in
     - 14
     - core
     - packet length in bytes, 0 to 16,383
   * - ``laneN_req_color``
     - in
     - 2
     - core
     - pre-color: 0 green, 1 yellow, 2 red, 3 dropped upstream
   * - ``laneN_res_valid``
     - out
     - 1
     - core
     - result strobe, one cycle a result, no back-pressure
   * - ``laneN_res_color``
     - out
     - 2
     - core
     - result color: 0 green, 1 yellow, 2 red
   * - ``laneN_res_mark``
     - out
     - 1
     - core
     - mark action of the profile for that color
   * - ``laneN_res_drop``
     - out
     - 1
     - core
     - drop action of the profile for that color
   * - ``mgmt_clk``
     - in
     - 1
     - 
     - management clock, 250 MHz
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - management reset, active low
   * - ``mgmt_req``
     - in
     - 1
     - mgmt
     - transfer request, held high until ``mgmt_ack`` is seen
   * - ``mgmt_write``
     - in
     - 1
     - mgmt
     - 1 for a write, 0 for a read; held with ``mgmt_req``
   * - ``mgmt_addr``
     - in
     - 16
     - mgmt
     - byte address; bits [1:0] are ignored
   * - ``mgmt_wdata``
     - in
     - 32
     - mgmt
     - write data, held with ``mgmt_req``
   * - ``mgmt_ack``
     - out
     - 1
     - mgmt
     - acknowledge
   * - ``mgmt_rdata``
     - out
     - 32
     - mgmt
     - read data, valid while ``mgmt_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable and clock-gate test enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - scan chain outputs: 0 in functional mode, each chain's last bit in
       shift mode

Lane requests
-------------

A request is accepted at a rising edge of ``core_clk`` where both
``laneN_req_valid`` and ``laneN_req_ready`` are high. ``laneN_req_ready`` comes
from a register and never depends on ``laneN_req_valid`` in the same cycle. It
is low while the core is in reset or initializing, and while the lane's queue
holds ``QUEUE_DEPTH`` requests (16 in this build). The request fields are only
read at the accepting edge.

Every accepted request gets exactly one result on its own lane, and the
results of one lane come back in the order of acceptance. A result is visible
for one cycle with ``laneN_res_valid`` high. Without contention (no other
request or management operation for the same bank, and no request to the same
meter in the cycle before) the result is visible in the 12th cycle after the
accepting edge, that is, after edge A + 12 when the request was accepted at
edge A. Without contention the latency must never exceed 16 cycles.

Arbitration
^^^^^^^^^^^

Each lane queue presents its oldest request to the arbiter of the bank that
its index selects (``index[1:0]``). A bank grants at most one operation a
cycle, and a lane wins at most one grant a cycle. The arbitration cycle of a
request is the cycle in which it wins its bank. Its result is visible exactly
12 cycles after its arbitration cycle, whatever the contention, because the
banks never stall after a grant.

* Two requests to the same meter are never granted in consecutive cycles. A
  request whose meter was granted in the previous cycle is refused and waits
  at least one cycle, so one meter serves at most one operation in two cycles.
* Among the lanes that request one bank, the grant goes round-robin from a
  pointer. The pointer moves to the lane after the granted one. If the first
  requesting lane found from the pointer is refused by the same-meter rule,
  the pointer is set to that lane, whichever lane is granted in that cycle, so
  that it wins the next cycle. A lane blocked by a profile write or a
  read-back is not a requesting lane in that cycle. In a cycle without a
  lane grant the pointer stays where it is, unless the same-meter rule
  refuses the first requesting lane. A request at the head of a lane waits at
  most 7 cycles for the other lanes. A forced sweep slot or a profile write
  adds at most one cycle to that, a management operation at most two, and a
  read-back of that lane's profile copy at most six. At most one register
  command and one forced sweep slot fall into one wait, so the wait is 14
  cycles at most.
* A management operation on a bank (meter initialize or read) takes a bank
  slot ahead of the lanes, subject to the same-meter rule.
* A profile write blocks every lane's grant for one cycle, and a profile
  read-back blocks the grant of its own lane for one cycle.
* When a bank's sweep asks for a slot (see Sweep), the bank is left without
  a grant for one cycle, at least 16 cycles after the previous such cycle.

Which of two lanes that request the same meter in one cycle is served first is
free. A testbench recovers the order from the results: a result visible in
cycle C was arbitrated in cycle C - 12, and two results of one meter are never
visible in the same or consecutive cycles.

Metering
--------

Every meter is a two-rate three-color marker (RFC 2698) with a committed
bucket ``Tc`` and a peak bucket ``Tp``, each a 20-bit count of bytes, and the
time ``last`` (16 bits, in ticks) of its last update. A profile gives the two
rates, the two burst sizes, the color mode and the actions.

Time
^^^^

A free-running 16-bit counter ``time`` counts ticks of ``2^k`` core cycles,
where ``k`` is the ``TICK`` register (0 to 10, default 6). A prescaler counts
core cycles. In every cycle, if the prescaler is at least ``2^k - 1`` it returns
to 0 and ``time`` advances by one (modulo 2^16), otherwise the prescaler
advances by one. A write to ``TICK`` changes only the length of later ticks and
never the value of ``time``. The prescaler and ``time`` are held at 0 during
reset and initialization, so both are 0 in the first cycle in which the lanes
are ready, and with ``k`` = 0 the value of ``time`` in cycle n after that is n
modulo 2^16.

A lane request is metered with ``now``, the value of ``time`` in its
arbitration cycle, which is 12 cycles before its result is visible. A
management operation uses the value of ``time`` in its own arbitration cycle,
which the testbench can only learn by a meter read.

Refill
^^^^^^

Each rate is ``mantissa x 2^exponent`` bytes per tick, with a 12-bit unsigned
mantissa and a 5-bit two's complement exponent. The elapsed time is
``el = (now - last) mod 2^16``, clamped to 32,768. Each bucket then gains

* ``add = (m x el) x 2^e`` for an exponent ``e`` of 0 or more;
* ``add = floor((m x el + ((m x last) mod 2^f)) / 2^f)`` for ``e = -f`` with
  ``f`` from 1 to 15.

The second form equals ``floor(m x now' / 2^f) - floor(m x last / 2^f)`` with
``now' = last + el``, so no fraction of a byte is lost between updates and the
16-bit wrap of ``time`` does not matter. The bucket becomes
``min(burst, tokens + add)``, computed without overflow (a sum of 2^20 or more
gives the burst). A lane operation always stores ``now`` as the meter's new
``last``. An exponent of -16 gives no refill (``add`` = 0); the profile rule
flags it.

Marking
^^^^^^^

With ``B`` the packet length and the buckets after refill:

.. list-table::
   :header-rows: 1

   * - Condition, tested in this order
     - Color
     - Debit
   * - pre-color 3, in either mode
     - red (2)
     - none
   * - color-aware and pre-color red (2), or ``Tp < B``
     - red (2)
     - none
   * - color-aware and pre-color yellow (1), or ``Tc < B``
     - yellow (1)
     - ``Tp = Tp - B``
   * - otherwise
     - green (0)
     - ``Tc = Tc - B`` and ``Tp = Tp - B``

In color-blind mode pre-colors 0 to 2 are ignored. The result's mark and drop
bits are the profile's actions for the result color, except that pre-color 3
always gives drop 1. The ingress pipeline uses pre-color 3 for a packet that
it has already decided to drop, and sends it through the meter only to keep
its lane's result order, so such a packet never uses up the meter's rate. The
meter is still refilled and its ``last`` set to ``now``.

Profile rule
^^^^^^^^^^^^

A profile meets the rule when, for each bucket, the exponent is -15 or more
and the burst refills within 32,768 ticks, that is ``m x 2^(e + 15) >= burst``.
Within the rule a meter's result does not depend on how often the sweep
visits it, and a bucket idle for 32,768 ticks or more is full.

Uncorrectable errors
^^^^^^^^^^^^^^^^^^^^

If a lane request reads a meter word with an uncorrectable error, the packet
is red with the red actions, whatever the pre-color, and the meter is written
back with both buckets empty and ``last = now``. The error is counted. With
pre-color 3 the drop bit is 1 here too.

Sweep
^^^^^

Each bank visits one meter every 16 ticks, going through its 1,024 meters in
order, so every meter is visited every 16,384 ticks. If the visited meter's
elapsed time has reached 32,768 ticks, its ``last`` becomes ``now - 32,768``
and its tokens stay. A single-bit error is corrected and written back (and
counted); an uncorrectable word is written back with empty buckets and
``last = now`` (and counted). Within the profile rule the sweep changes no
result. A visit that meets an operation in flight on the same meter is
skipped, since every operation rewrites the meter's time.

The sweep normally uses a memory that the lane operation of that cycle does
not read. A visit falls due in the cycle after bit 4 of ``time`` changes, and
up to seven can wait. The bank takes one empty bank slot (see Arbitration)
when the sweep has found no free memory for 64 cycles, or when six visits are
waiting and it finds no free memory. The visit is made in the empty slot, six
cycles after the cycle in which the condition is met, or 16 cycles after the
previous forced slot's visit if that is later. At most six visits ever wait,
whatever the traffic and ``TICK``, so every visit is made within 96 ticks of
falling due, and no meter goes more than 16,480 ticks between visits. Traffic
that reads the memory of the sweep's next meter in every cycle costs the bank
one forced slot for each visit, which is one slot in 16 cycles at ``TICK`` 0.

Initialization
--------------

After ``core_rst_n`` rises the core initializes every profile copy to all
zeros and every meter to empty buckets with ``last = 0``. The lanes become
ready within 1,200 core cycles after ``core_rst_n`` rises. With zero profiles
every request of nonzero length is red, and a request of length 0 is green
unless its pre-color is 3, which is red with drop 1.

Registers
---------

Addresses are byte addresses of 32-bit registers. Reserved bits read 0.
Reads and writes of unmapped addresses are acknowledged, writes are ignored
and reads return 0. Write-only registers read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``STATUS``
     - RO
     - [0] initialization done, [7:4] ``REVISION`` (1); answered by the port itself, so it can be read during core reset and initialization
   * - 0x04
     - ``TICK``
     - RW
     - [3:0] k; bits [31:4] of a write are ignored, and a k above 10 stores 10; reset value 6
   * - 0x08
     - ``TIME``
     - RO
     - [15:0] ``time`` when the read is executed
   * - 0x10 to 0x1C
     - ``PROFILE_DATA0`` to ``PROFILE_DATA3``
     - RW
     - the profile staging words, see below
   * - 0x20
     - ``PROFILE_WRITE``
     - WO
     - [7:0] profile number; writes the four staging words to all four copies
   * - 0x24
     - ``PROFILE_READ``
     - WO
     - [7:0] profile number, [9:8] copy (lane); loads that copy into the staging words
   * - 0x28
     - ``RANGE_ERROR``
     - RW
     - [7:0] number of the last profile written against the rule, [8] flag; writing 1 to [8] clears the flag, and every other bit of a write, the number included, is ignored
   * - 0x30
     - ``METER_COMMITTED``
     - RW
     - [19:0] committed tokens for an initialize, or as read
   * - 0x34
     - ``METER_PEAK``
     - RW
     - [19:0] peak tokens for an initialize, or as read
   * - 0x38
     - ``METER_TIME``
     - RO
     - [15:0] ``last`` of the meter read last
   * - 0x40
     - ``METER_INIT``
     - WO
     - [11:0] meter index; writes ``METER_COMMITTED``, ``METER_PEAK`` and ``last = now``
   * - 0x44
     - ``METER_READ``
     - WO
     - [11:0] meter index; loads the meter's state into the three ``METER_`` registers
   * - 0x50
     - ``ECC_CORRECTED``
     - RW
     - [15:0] single-bit errors corrected, saturating; any write clears it
   * - 0x54
     - ``ECC_UNCORRECTABLE``
     - RW
     - [15:0] uncorrectable words found, saturating; any write clears it
   * - 0x58
     - ``ECC_LAST``
     - RO
     - [11:0] meter index of the last error, [12] 1 if it was uncorrectable
   * - 0x60
     - ``ECC_INJECT_LO``
     - RW
     - [31:0] inject mask for codeword bits [31:0]
   * - 0x64
     - ``ECC_INJECT_HI``
     - RW
     - [30:0] inject mask for codeword bits [62:32]
   * - 0x68
     - ``ECC_INJECT_ARM``
     - RW
     - [0] write 1 to arm, 0 to disarm; reads 1 while armed

Profile words
^^^^^^^^^^^^^

A profile is the 128-bit word ``{PROFILE_DATA3, PROFILE_DATA2,
PROFILE_DATA1, PROFILE_DATA0}``. All 128 bits are stored and read back as
written, reserved bits included.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``PROFILE_DATA0``
     - [11:0], [16:12]
     - committed rate mantissa, committed rate exponent
   * - ``PROFILE_DATA1``
     - [11:0], [16:12]
     - peak rate mantissa, peak rate exponent
   * - ``PROFILE_DATA2``
     - [19:0], [20]
     - committed burst (CBS) in bytes, color-aware mode
   * - ``PROFILE_DATA3``
     - [19:0], [20], [21], [22], [23], [24], [25]
     - peak burst (PBS) in bytes; green mark, green drop, yellow mark, yellow drop, red mark, red drop

``PROFILE_WRITE`` checks the profile rule on the staging words. A profile
that breaks it is still written, the flag in ``RANGE_ERROR`` is set and its
number recorded.

Meter word and ECC
^^^^^^^^^^^^^^^^^^

A meter is stored as a 64-bit word: ``Tc`` in bits [19:0], ``Tp`` in [39:20],
``last`` in [55:40], seven SEC-DED check bits (Hsiao code) in [62:56], and bit
63 written as 0 and never read. Any one flipped bit of [62:0] is corrected and
any two are detected.

Writing 1 to ``ECC_INJECT_ARM`` arms the inject mask. The next ``METER_INIT``
XORs the mask into bits [62:0] of the codeword that it writes, and the arm
clears. A mask of one bit thus gives a corrected error at the meter's next
access, and two bits an uncorrectable one.

``ECC_CORRECTED`` and ``ECC_UNCORRECTABLE`` count the errors found by lane
operations, meter reads and the sweep. A corrected word is written back
correct. An error is counted once at each access that finds it. Of errors
found in the same cycle ``ECC_LAST`` keeps the one of the highest bank, and
there the sweep's.

Meter read and initialize
^^^^^^^^^^^^^^^^^^^^^^^^^

``METER_READ`` returns the stored state after correction, without refill. The
meter is written back as the sweep would write it: corrected, and with
``last = now - 32,768`` if its elapsed time has reached 32,768 ticks. With an
uncorrectable word the three registers read 0, 0 and ``now``, the meter is
rewritten so and the error is counted. ``METER_INIT`` writes the two staged
token counts and ``last = now``.

A lane request stores its ``now`` as ``last``, so a meter read after it gives
the exact ``time`` of the request's arbitration cycle. A testbench can use
this to recover the counter after a change of ``TICK``.

Register port protocol
----------------------

A transfer is four-phase. The master raises ``mgmt_req`` with ``mgmt_write``,
``mgmt_addr`` and ``mgmt_wdata`` stable, and holds all four until it sees
``mgmt_ack`` high. It then lowers ``mgmt_req``, and the port lowers
``mgmt_ack``. The master may raise ``mgmt_req`` again in the cycle after it
sees ``mgmt_ack`` low. ``mgmt_rdata`` is valid while ``mgmt_ack`` is high.

Every command except a read of ``STATUS`` is executed in the core clock
domain. The port answers a read of ``STATUS`` from its own synchronized copy
of the initialization-done bit and the constant revision, without waiting for
the core. ``mgmt_ack`` rises only
once the command has taken effect: a profile write is in all four copies, a
meter initialize is in the meter's memory, a meter read's data is in the
registers. A command that reaches a bank waits for its bank slot, which it
gets ahead of lane traffic.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two lanes on one meter in one cycle
     - Served one after the other in arbitration order, which is free; each result equals a serial update in that order.
   * - Two lanes on one bank, different meters
     - One grant a cycle, round-robin; the other lane waits.
   * - Profile write during traffic on that profile
     - A request arbitrated before the write's cycle uses the old profile, one after it the new. The cycle is free within the transfer.
   * - Profile read-back during traffic
     - Returns the copy as stored; traffic is unaffected apart from one blocked cycle of that lane.
   * - Meter initialize or read during traffic on that meter
     - Serialized with the lane operations on that meter in arbitration order, which is free within the transfer.
   * - Sweep against a request to its meter
     - Within the profile rule the result is the same as without the sweep.
   * - ``TICK`` write while running
     - ``time`` keeps its value; later ticks have the new length. The cycle of the change is free within the transfer.
   * - ECC inject armed during traffic
     - Only a ``METER_INIT`` consumes the mask; lane traffic is unaffected.
   * - Profile outside the rule
     - Written and flagged; its meters follow the refill formula as it stands.

Resets
------

Each reset pin may fall and rise at any time. It reaches the logic through a
two-flop synchronizer in its own domain, and every register behind it resets
synchronously. Both clocks run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - Every core register returns to its reset value (registers, counters, flags, staging words, queues). ``laneN_req_ready`` and ``laneN_res_valid`` are low from the fourth cycle after ``core_rst_n`` falls, and a request accepted before then gets no result unless its result is visible in the first three cycles. The lanes stay not ready until initialization is done. A register transfer whose command has not completed when the reset starts is acknowledged only after initialization is done, and its command is then executed on the reset state. A completion that is already on its way back when the reset starts may still acknowledge its transfer during the reset. That command took effect before the reset cleared it.
   * - ``mgmt_rst_n``
     - 16 ``mgmt_clk`` cycles
     - The port's handshake and its held address and data return to reset, and ``mgmt_ack`` is low from the fourth ``mgmt_clk`` cycle after ``mgmt_rst_n`` falls. A transfer in progress is abandoned: its command may or may not take effect, and it is never acknowledged. Lane traffic and the core registers are unaffected. A transfer started in the first cycle after the reset is accepted and acknowledged normally.

At the rated clocks (1.0 GHz and 250 MHz) both minimum lengths are 64 ns
(the core reset is 51.2 ns at the 1.25 GHz grade),
longer than the longest management operation (a meter read under full
traffic, about 30 ns) plus both synchronizers (about 10 ns), so no completion
from before a reset can acknowledge a transfer after it. At power-up,
``core_rst_n`` must rise no earlier than three ``mgmt_clk`` cycles after
``mgmt_rst_n`` falls, so that the port's reset clears its request level
before the core can take a command.

Scan
----

In functional mode ``scan_en`` is 0 and every ``scan_out[i]`` is 0, from
reset on, whatever the chains hold. In shift mode both clocks run at 100 MHz
and each of the eight chains shifts from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - ``scan_en``
     - ``scan_out[i]``
   * - 0 (functional mode, and the capture cycle of a pattern)
     - 0
   * - 1 (shift)
     - the bit held by the last element of chain ``i``

Each chain ends in an AND of its last bit and ``scan_en`` at the pin. After a
capture, ``scan_out[i]`` shows the captured bit as soon as ``scan_en`` rises,
before the first shift edge, so the tester strobes the first bit of an unload
with ``scan_en`` high. The chain lengths and the timing of that path are given
in the integration notes.

Revisions
---------

``STATUS[7:4]`` gives the revision. Drivers that must run on both read it once
after initialization.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - ``STATUS[7:4]``
     - Pre-color 3
   * - 0
     - 1.2 and earlier
     - 0
     - the same as 2 in color-aware mode, and ignored in color-blind mode, so the packet is metered and debits the buckets like any other
   * - 1
     - 1.3
     - 1
     - red in both modes, no debit, drop 1

Nothing else differs between the two revisions.
