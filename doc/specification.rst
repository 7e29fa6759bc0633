Policer subsystem specification
===============================

The policer meters packets for four ingress pipelines of a switch. Each
pipeline sends one request a cycle on its own lane, naming a meter, a profile,
a packet length and a pre-color, and gets back a 4-bit result (color, mark and
drop) in request order. Every meter is a two-rate three-color marker kept as
one 64-bit word in SRAM, and metering a packet is a read-modify-write of that
word. The die carries two of these subsystems, so the top is a block with its
own pins. It is built in ASAP7 with a 1.0 GHz core clock.

The design has two levels. The top ``policer`` holds the lanes, the arbiters,
the four copies of the profile table, the crossbar, the time counter and the
register port. The hardened partition ``meter_bank`` holds a quarter of the
meters and is instanced four times as ``u_bank0`` to ``u_bank3``. Meter index
bits [1:0] choose the bank, so consecutive meters land in different banks.

Everything seen at the pins and in the registers is specified in *Interface
of the policer subsystem* (the interface, below), and the bank's ports and
its timing contract with the top in *Meter bank partition*. Where this
document and those two differ, those two are binding. This document explains
how the design meets them and derives its sizes and margins.

How a request flows
-------------------

Take a request accepted on lane 1 at edge A. It is written straight into the
lane's queue. In the next cycle the queue head shows its bank number to the
arbiter of that bank, wins, and the grant is registered. The grant reads the
lane's own copy of the profile table, which is a single-port SRAM, and the
profile word and the request pass through the bank's crossbar select into a
register in the spine beside the bank. From there they enter the bank's input
register (B0), together with the time of the arbitration cycle.

Inside the bank the meter word is read, checked and corrected, refilled for
the time since its last update, compared against the packet length and
written back, all in a fixed pipeline that never stalls. The 4-bit result
leaves the bank from a register, is ORed with the other banks' results for
lane 1 into a return register in the north band, and is registered again at
the lane's output pins. The table below counts the registers on the way.

.. list-table::
   :header-rows: 1

   * - Register
     - Written at edge
   * - queue entry
     - A
   * - grant
     - A + 1
   * - profile SRAM read
     - A + 2
   * - crossbar register
     - A + 3
   * - B0, bank input
     - A + 4
   * - bank SRAM read (B1)
     - A + 5
   * - B2 to B6
     - A + 6 to A + 10
   * - return register
     - A + 11
   * - lane output register
     - A + 12

These are 13 registers. The first is written by the accepting edge, so the
result is at the pins after edge A + 12, which is the latency that the
interface gives (section Lane requests). Against the limit of the
requirements (item 7) this leaves four cycles spare, which we keep for wire
stages that placement may ask for. The two SRAM rows count the edge at which
the macro samples its address.

Top units
---------

Lanes and queues
^^^^^^^^^^^^^^^^

Each lane writes an accepted request directly into its queue, a plain FIFO of
``QUEUE_DEPTH`` entries of 36 bits. There is no input register ahead of it
because the lane's 400 ps input delay leaves enough of the cycle for the pin
wire and the queue's write select (see Timing budgets). ``laneN_req_ready``
comes from a register and drops when the queue is full. The depth in this
build is given in the interface. ``QUEUE_DEPTH`` is also the parameter that
we use to bring the top to its planned size (see Size).

Arbiters
^^^^^^^^

Each bank has its own round-robin arbiter over the four queue heads. Because
only its head competes, a lane is granted at most once a cycle, and a bank
grants at most one operation a cycle. The arbiter also sees a management slot
and, rarely, a forced sweep slot.

Two rules are added to plain round-robin, and both are stated in full in the
interface (section Arbitration).

* The same-meter rule. A head whose meter was granted in the previous cycle
  is refused. This is how the bank gets two cycles between operations on one
  meter (see Bypass) without ever stalling its pipeline.
* The pointer rule. If the first requesting lane found from the pointer is
  refused by the same-meter rule, the pointer is set to that lane, so it wins
  in the next cycle. The plan first applied the hold only when the refused
  lane sat at the pointer itself. That starved a lane whenever the pointer
  rested on an idle lane (SR-2 in the design review). For example, with
  lane 0 idle, lanes 1 and 3 always on meter M and lane 2 on meter N, the
  grants ran 2, 3, 2, 3 and lane 1 was never granted.

Profile copies
^^^^^^^^^^^^^^

Each lane has its own copy of the 256-entry profile table in a
``fakeram_256x128``, so that four lanes can read profiles in the same cycle.
The granted request reads its copy in the cycle after the grant. The SRAM has
one port, so the register port's profile write blocks every lane's grant in
the cycle before the write and then uses the SRAM cycle that a grant would
have used. The write goes to all four copies in the same cycle. A read-back
of one copy blocks only that lane's grant in the same way (DR-6). A profile
uses 81 of the SRAM's 128 bits.

The profile write also checks the profile rule (see Profile rule) and sets
the range error flag in the register port for a profile that breaks it.

Crossbar
^^^^^^^^

The crossbar is a 4:1 select per bank, driven by that bank's grant after it
has been delayed to line up with the profile SRAM output. Each select and its
crossbar register sit in the spine beside their bank, so the only long wires
are the lane buses coming down the spine, and the path from the crossbar
register to the bank's B0 register is short.

Time counter and prescaler
^^^^^^^^^^^^^^^^^^^^^^^^^^

A prescaler counts core cycles and a separate counter counts ticks.
The tick select ``k`` (the ``TICK`` register) only sets how many cycles the
prescaler counts before it advances the time, so a write to ``TICK`` changes
the length of later ticks and never the value of the time. The rule is
given in the interface (section Time). Note its "at least" comparison.
When ``k`` is lowered while the prescaler is above the new terminal count,
the prescaler returns to zero at once instead of running on to its wrap.

The time is pipelined to the banks so that each operation reaches B0 with the
time of its own arbitration cycle. The bank samples ``time_now`` at the same
edge as the operation. Why the time needs a counter of its own is explained
under Tick select.

Result return
^^^^^^^^^^^^^

Every bank has the same latency from grant to result and never stalls after
a grant, so a lane's results come back in grant order, which is its request
order. A lane is granted at most once a cycle, so at most one bank has a
result for a given lane in any cycle, and a per-lane OR of the four banks'
one-hot ``res_valid`` outputs is enough. The OR feeds a return register per
lane in the north band, which takes the long run up the spine, and the lane
output registers sit under the lane pins. The results of meter reads and
initializes (``rd_valid``) go to the management block the same way.

Management block and its crossing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The management block sits at the west end of the north band. Its
``mgmt_clk`` side holds the four-phase port handshake and registers the
address, write flag and data of a transfer. It then raises a request level,
which reaches ``core_clk`` through a two-flop synchronizer. The held address
and data are not synchronized. The core side samples them once the
synchronized level has risen, because they have been stable since before the
level left the ``mgmt_clk`` side. This is a qualified crossing, and its data
paths carry a maximum-delay constraint (see Timing budgets). The core side
executes the command, raises a completion level with the read data held
beside it, and the completion returns through a second two-flop synchronizer.
A new transfer starts only when both levels are low.

The core side holds the registers of the interface (section Registers), the
four profile staging words, the ECC counters and the inject mask, and it
issues meter operations to the banks through the management slot of their
arbiters. The core side takes no command while it is in reset or
initializing, so a transfer made then waits for its acknowledge.

Meter bank
----------

A bank holds its meters in eight ``fakeregfile_128x64`` SRAMs. Bits
[2:0] of the bank's meter number (``op_meter``) choose the memory and bits
[9:3] the row. The meter word layout is given in the interface (section Meter
word and ECC).

Pipeline
^^^^^^^^

The pipeline has one stage a cycle, with the edges given in the partition's
timing contract. Every operation, whether a lane request, a meter initialize
or a meter read, goes through every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - input register at the partition pins, meter compared with the
       operations in flight
   * - B1
     - memory read, with the address sampled by the macro (the sweep may read
       another memory in the same cycle)
   * - B2
     - read select (three 2:1 levels) and SEC-DED syndrome
   * - B3
     - correction, time bypass, elapsed time and its clamp
   * - B4
     - refill products and partial sums, and the length and burst comparisons
       that do not depend on the tokens
   * - B5
     - product sum, shift and saturation, token bypass
   * - B6
     - add and clamp at the burst, debit, color and actions, result register
   * - B7
     - SEC-DED encode (and inject mask) and memory write

The designers may move work between B2 and B6, but the latency, the two-cycle
loop below and the no-stall rule stay.

Bypass
^^^^^^

An operation reads its meter in B1, but an older operation on the same meter
writes only at the end of B7. Any operation that enters B0 two to six cycles
behind an older one on the same meter therefore reads a stale word. The bank
compares the meter of each operation with those still in flight and, on a
match, takes the new state of the youngest older operation instead of the
memory word. Two values are forwarded: the time, which is final at the end of
the older operation's B3, and the tokens, final at the end of its B6.

The two-cycle case sets the timing, and both of its loops span two cycles.
The older operation's new time is in its B4 register while the younger one
is in B3, so the younger B3 logic has a whole cycle from that register. The
older operation's new tokens are in its B6 result register while the younger
one is in B5, and the younger B5 register takes them through a bypass
select. The younger B6 then starts from a register. The first staging
forwarded the tokens into B3 from a B5 result, which closed the loop in one
cycle and needed about 1,330 ps at SS (DR-8, estimate). For the longer
distances the tokens come from the B7 register or from a short history of the
last writes. Those paths have slack.

The interface rule that one meter is served at most once in two cycles comes
from the arbiter, not from the bank. The bank relies on it and checks it only
in simulation.

Sweep
^^^^^

A bank refills a meter only when an operation touches it, from the elapsed time
since the meter's ``last``. That time is a 16-bit difference, so a meter left
alone for longer than the wrap would look recently updated and get almost no
refill. The sweep prevents this. It visits the bank's meters in order at a
fixed rate (interface, section Sweep), and where the elapsed time has reached
the clamp it moves ``last`` forward so that the elapsed time equals the clamp,
without touching the tokens. The interface bounds the time between two
visits of one meter (section Sweep) well below the 32,768 ticks between the
clamp and the wrap, so every meter is visited at least once between the
moment its elapsed time reaches the clamp and the moment the time would
wrap. Within the profile rule a bucket idle for the whole
clamp is full whichever way it is computed, so the sweep changes no result.

The sweep has its own read select, decode, encode and write word. It reads a
memory that the lane operation of that cycle does not read, and it writes
that memory six cycles later, in the same cycle as the lane operation writes
its own. The sweep therefore costs no bank slot. Only traffic that reads the
sweep's memory in every cycle for the interface's waiting time makes the bank
ask its arbiter for a slot (``sweep_req``).

The sweep must also keep its pace. A visit falls due every 16 ticks, which at
``TICK`` 0 is every 16 cycles, while a forced slot after 64 starved cycles
alone gives one visit in about 70. Traffic that always reads the memory of the
sweep's next meter would then let the sweep fall further behind at every
visit, and a meter that a visit left at the clamp would see its time wrap
before the next visit. The sweep therefore counts up to seven waiting visits,
and the bank asks for a slot as soon as six are waiting and the memory is
busy. We chose six so that one busy memory at ``TICK`` 0, during whose 64
cycles four more visits fall due, is still served by the 64-cycle rule. The
arbiter gives a forced slot at most every 16 cycles, which at ``TICK`` 0 is
the visit rate, so under such traffic every visit takes a forced slot and the
bank loses one slot in 16 cycles. Spread traffic finds the sweep's memory free
in most cycles and loses none. The sweep pace model (models document, section
Sweep pace model) shows that no more than six visits ever wait, for any
traffic and any tick length.

The sweep skips a visit whose meter has an operation in flight, and a lane
operation on the same meter that enters behind the sweep cancels the sweep's
write (DR-5). Skipping is safe because every operation rewrites the meter's
time. A lane operation and a meter initialize store ``now``. A meter read
writes the meter back as the sweep would (interface, section Meter read and
initialize). After any of them the elapsed time is at most the
clamp, so the meter is safe until the next visit.

The meter read used to leave the word alone. A meter polled by software in
the sweep's visit cycle then had each visit skipped, and after two skipped
visits in a row its elapsed time wrapped, so the next packet saw almost no
refill (SR-3). Having the read write back like the sweep closes this. It is
now true that every operation that can make the sweep skip also refreshes
the time.

SEC-DED
^^^^^^^

The 56 data bits of a meter word are protected by a Hsiao (63,56) code,
shortened from the (64,57) code that seven check bits allow. Its data columns
are the 35 weight-3 and the 21 weight-5 columns of seven bits, so every check
bit covers exactly 30 data bits and every syndrome bit is an XOR of 31 bits,
five XOR2 levels deep. A zero syndrome is a clean word. A syndrome of odd
weight that matches a column names the bit to flip (a check bit for weight
one). Every other syndrome, of even weight or of weight seven, is
uncorrectable.

The lane path computes the syndrome in B2 and corrects in B3, and it encodes
in B7 right before the write. The sweep has its own decoder and encoder in
the same positions relative to its read and write. The inject mask is XORed
into the codeword after the encoder, for a meter initialize only.

Every operation writes its meter back, so a single-bit error is scrubbed by
the first lane operation, meter read or sweep visit that finds it. A lane
operation that finds an uncorrectable word colors the packet red and rewrites
the meter as the interface gives (section Uncorrectable errors).

Refill arithmetic
-----------------

Each bucket refills on its own by the exact formula of the interface (section
Refill). For a negative exponent ``e = -f`` the refill adds the low ``f``
bits of ``m x last`` to ``m x el`` before the shift. That is the fraction of
a byte that the previous update left behind, so nothing is lost from one
update to the next. Over any run of updates the bucket gains what its rate
has paid, to the byte, apart from the clamps.

Why it replaced the common refill unit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan refilled both buckets of a profile in a common unit of ``2^s``
ticks, with ``s`` set by the smaller exponent, and moved ``last`` on by whole
units. The second review found a valid profile that this halves (SR-1). Take
a committed rate of 12 x 2^-8 bytes a tick with a 1,500-byte burst, and a
peak rate of 11 x 2^0 bytes a tick with a 2,816-byte burst. The unit is 256
ticks, and the peak bucket gains 2,816 bytes in one unit, which equals its
burst, so the plan's own rule accepted the profile. Now send 1,500-byte
packets every 64 ticks. The first packet leaves 1,316 bytes in the peak
bucket. The next three find no whole unit elapsed and are red. At the next
unit the bucket gains 2,816 bytes but is clamped at 2,816, and the 1,316
bytes still in it are lost. One packet passes every 256 ticks, which is
1,500 / 256 = 5.9 bytes a tick instead of 11. With the exact refill the peak
bucket gains 704 bytes every 64 ticks, and the flow passes at the peak rate,
as RFC 2698 intends.

Worked example
^^^^^^^^^^^^^^

Take the committed bucket above (``m`` = 12, ``e`` = -8, so ``f`` = 8) with
``last`` = 65,500 and an operation at ``now`` = 24, after the time has
wrapped.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``el = (now - last) mod 2^16``
     - (24 - 65,500) mod 65,536 = 60
   * - ``m x el``
     - 720
   * - ``(m x last) mod 2^8``
     - 786,000 mod 256 = 80
   * - ``add``
     - floor((720 + 80) / 256) = 3
   * - check, ``now' = last + el`` = 65,560
     - floor(786,720 / 256) - floor(786,000 / 256) = 3,073 - 3,070 = 3

Without the carry term the bucket would get floor(720 / 256) = 2 bytes and
lose the 80/256 of a byte left by the previous update. The wrap does no harm
because ``2^f`` divides ``2^16``. After the update ``last`` = 24, and the next
carry term is (12 x 24) mod 256 = 32, which is the same as
(12 x 65,560) mod 256. The fraction carried across the wrap is exact.

In hardware the carry term needs only the low ``f`` bits of ``m x last``, a
narrow product that B4 forms beside ``m x el``. B4 and B5 hold the products,
their sum, the shift by the exponent and the saturation. A sum that reaches
the 20-bit range saturates, so the clamp at the burst never sees an
overflow.

Profile rule
^^^^^^^^^^^^

The plan's rule had two limits. The first, that a bucket's refill in one
unit must not exceed its burst, existed only to keep the common unit from
refilling in lumps (DR-3). It is gone with the common unit. What remains is
stated in the interface (section Profile rule) and has two reasons.

* The fractional path is built for the negative exponents that the
  interface lists. The one exponent code below them is given no refill and
  is flagged, which keeps the shifter and the carry term narrow.
* A burst must refill within the clamp. The meter word does not name its
  profile, so nothing but an operation with the profile in hand can refill a
  bucket, and an operation computes the refill from the clamped elapsed time.
  A bucket whose burst needs longer than the clamp would come back short
  after a long idle (DR-4). The sweep cannot help for the same reason.

The tick select moves the range that the rule allows. At the largest tick a
full 20-bit burst of about 1 MB refills within the clamp at 32 bytes a tick,
which is 250 Mb/s. A profile that breaks the rule is still written and
flagged, and its meters follow the formula as it stands.

Tick select
-----------

The plan derived the time from a cycle counter shifted right by ``k``. A
change of ``k`` then rescales the whole count, and the time jumps (SR-4).
At cycle 5,000,000 with ``k`` = 6 the time reads 78,125 mod 65,536 =
12,589. Changing to ``k`` = 4 gives 312,500 mod 65,536 = 50,356, a jump of
37,767 ticks, which is more than the clamp. Every meter touched next sees a
full clamp of elapsed time and its buckets fill at once, whatever their
traffic did before.

With the prescaler and the separate tick counter, a change of ``k`` affects
only the length of later ticks. A testbench that needs the exact time after a
change reads it through a meter read, as the interface describes.

Reset and initialization
------------------------

Every reset in the logic is synchronous, because the kit's scan flop has no
reset pin and full scan needs scan flops throughout. ``core_rst_n`` and
``mgmt_rst_n`` are each asserted at the pin at any time and pass through a
two-flop synchronizer in their own domain. The core reset is then pipelined
to every bank as a registered signal (the bank's ``rst_n``), so no reset
path runs across the top at 1 GHz in a single cycle.

What each reset clears, what a reset of one domain alone does, and each
reset's minimum length are given in the interface (section Resets). The
minimum length must cover the longest management operation and both
synchronizers, so that a completion from before the reset can never
acknowledge a transfer after it. The longest operation is a meter read under
full traffic. Its steps are counted below (estimate).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - request level registered on ``mgmt_clk``
     - 1 ``mgmt_clk`` cycle, 4 ns
   * - request synchronizer into ``core_clk``
     - up to 3 cycles, 3 ns
   * - command decode and issue
     - 1 ns
   * - wait for the bank slot (same-meter rule, forced sweep slot)
     - up to 2 ns
   * - grant to B0
     - 4 ns
   * - B0 to ``rd_valid``
     - 7 ns
   * - result into the management block
     - 2 ns
   * - completion synchronizer into ``mgmt_clk``
     - up to 3 cycles, 12 ns
   * - ``mgmt_ack`` register
     - 1 cycle, 4 ns

The total is about 39 ns at the rated clocks, where both minimum lengths in
the interface (64 ns each) leave a margin over it for the handshake levels to
return to idle. The core reset must also clear the core pipelines, but these
need only the synchronizer and the pipelined reset to reach them, which takes
a few cycles.

The design meets the single-domain rules with the handshake levels. During a
core reset and the initialization after it, the core side holds its
completion level low and takes no command, so the ``mgmt_clk`` side simply
keeps waiting and the transfer completes on the reset state. During a
``mgmt_clk`` reset the request level is low, so the core side finishes any
command that it has started, sees the request fall and drops its completion.
The reset outlasts that whole return, so the port starts from two low levels.

At power-up the request level holds whatever its flop came up with until the
port's synchronized reset clears it, three ``mgmt_clk`` edges after
``mgmt_rst_n`` falls. The core takes a command as soon as its initialization
is done, about 260 cycles after ``core_rst_n`` rises. With a management clock
far below 250 MHz the core could finish first and run the power-up contents
of the port as a command. A held ``TICK`` write of 0, for example, would
leave ``k`` at 0 instead of 6, and every rate wrong until software writes
``TICK``. This is why the interface limits the order of the two resets at
power-up (section Resets). With that order the port also starts from two low
levels at power-up.

After ``core_rst_n`` rises, the top writes zeros to the 256 entries of all
four profile copies at once, and each bank clears its meters as its timing
contract describes, all its memories at once. The profile table sets the
length, about 260 cycles (estimate), well inside the bound in the interface
(section Initialization). The prescaler and the time are held at zero until
then, and the lanes are not ready.

Clocks, modes and test
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup and hold uncertainty (func)
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps, 10 ps
   * - ``mgmt_clk``
     - 250 MHz
     - 100 MHz
     - 120 ps, 10 ps

Both clocks are asynchronous to each other. Every flop is rising-edge. In
``func`` mode ``scan_en`` is held at 0. In ``shift`` mode both clocks run at
100 MHz and the chains shift.

The design is full scan, with eight chains at the top pins. The ``mgmt_clk``
flops sit on chain 7 alone, so no chain crosses between the clocks and none
needs a lock-up latch. The ``core_clk`` flops of the whole subsystem share
chains 0 to 6 equally. A bank has 2,002 scan flops (1,970 of its own and 32
spare flops, see Engineering changes) in two chains that the top stitches:
chain 0 of 1,701 flops and chain 1 of 301. The top has 3,897 ``core_clk``
flops (46 of them spare) and 86 ``mgmt_clk`` flops (2 spare).

.. list-table::
   :header-rows: 1

   * - Top chain
     - Holds
     - Flops
   * - 0 to 3
     - chain 0 of ``u_bank0`` to ``u_bank3``, one each
     - 1,701
   * - 4
     - chain 1 of ``u_bank0`` and ``u_bank2``, then top flops
     - 1,700
   * - 5
     - chain 1 of ``u_bank1``, then top flops
     - 1,700
   * - 6
     - chain 1 of ``u_bank3``, then top flops
     - 1,701
   * - 7
     - the ``mgmt_clk`` flops
     - 86

The chains hold 11,991 flops. The ideal for chains 0 to 6 is 11,905 / 7 =
1,700.7 flops, and the target allows the longest 2% over it and never more
than 1,710. The longest holds 1,701, so a pattern takes 1,701 shift cycles,
17.0 us at 100 MHz. Chain 6 takes a third of the top's ``core_clk`` flops
and the short bank chains, so the top can gain only 29 flops before it
passes 1,710, and then the bank's chain 0 must be sized again. Release 1.1 had a bank in two chains of 985 and one top
chain of two bank chains, which took 1,970 cycles.

The other plan that meets the target joins the ``mgmt_clk`` flops to a
``core_clk`` chain through a lock-up latch, with all eight chains near 1,499
flops. We did not take it. In ``shift`` mode the ``mgmt_clk`` tree arrives
some 250 ps before the ``core_clk`` tree, so that crossing would need its own
timing in ``shift`` mode and a listed crossing, while chain 7 keeps both
clocks apart for 13% more shift cycles. The bank's RTL is frozen with two
scan ports, so the bank keeps two chains and only their lengths change. Its
chain 0 is sized to fill a top chain alone, which leaves chain 1 short
enough to share a chain with top flops. The scan shift check measures every
chain and holds the longest to the target.

The first stage of every synchronizer is a plain flop and stays off the
chains, because its input comes from the other clock and cannot be captured
predictably in test.

Each top chain ends in an AND of its last bit and ``scan_en``, beside its
``scan_out`` pin and followed by the pin's buffer, so that ``scan_out`` is 0
in ``func`` mode from reset on, as the RTL drives it, and the chain's last
bit in ``shift`` mode. The last bit passes as it is, so a chain's polarity is
the same as with a buffer alone. Without the gate each ``scan_out`` was the
last flop of its chain, which has no reset, so the port was unknown after
reset and sign-off had to leave it out of the equivalence proof. The eight
gates take ``scan_en`` from the pin's buffer, which also feeds
``scan_en_tree``, the root of the buffering to every scan enable and clock
gate test enable. The stitch places the gates, the buffers and the root on
the free site nearest their pins and holds them there; left movable, they
were pulled 100 um into the core.

The path from the ``scan_en`` pin through a gate carries the first bit of
every unload. A pattern captures with ``scan_en`` low, so the gate holds
``scan_out`` at 0, and the captured bit reaches the pin only when ``scan_en``
rises, before the first shift edge, where the tester strobes it. The
``shift`` constraints hold ``scan_en_tree``'s output at 1 instead of the pin,
and hold the path from the pin to each ``scan_out`` to 250 ps. A gate
beside its pin takes about 130 ps at SS, while a gate fed from the far end
of the scan-enable buffering would miss the bound by far (the compact top's
far end is 1.5 ns from the pin at SS, a chain of 14 buffers after
``scan_en_tree``). The bound is written as an input delay on ``scan_en`` of
10,000 - 2,000 - 30 - 250 = 7,720 ps, so that the path keeps 250 ps between
the scan outputs' 2,000 ps output delay and the pin. A ``set_max_delay`` to
the port would count that output delay, so that the bound could not be
written under one core period as the limits ask, and the timers take no
inner pin as the end of a delay bound. Each chain's ``scan_out`` is timed on
its own clock, so ``scan_en``'s launch under the other clock is a false path. The floorplan rules check that every ``scan_out`` is driven
in this way, the scan shift check captures once and checks the first unload
bit of every chain, and the four-state reset check runs on both routed top
netlists.

Clock gating uses the kit's integrated clock gate. Its test enable is tied to
``scan_en``, so every gated flop shifts in ``shift`` mode.

Floorplan
---------

Top
^^^

The top is 252.0 x 193.9 um, wide side north. A north band 16.16 um high runs
the full width. It holds each lane's queue and output registers under that
lane's pins (lanes 0 to 3 west to east), the arbiters and the time counter
near the centre, and the management block at the west end. A spine runs from
the band to the south edge in the middle of the die. It holds the four
profile SRAMs in two columns of two, with their pins facing outward. The
copies of lanes 0 and 1 are in the west column and those of lanes 2 and 3 in
the east column, below their lanes. On each side of the SRAMs the spine holds
the crossbar selects and crossbar registers of the bank beside it.

The banks sit two either side of the spine. ``u_bank0`` (north-west) and
``u_bank2`` (south-west) are placed at R0, and ``u_bank1`` (north-east) and
``u_bank3`` (south-east) mirrored (MY), so that every bank's pin edge faces
the spine. The plain channel between the north and south banks of a side is
2.2 um.

The height is the sum of the parts stacked from south to north, and the
width follows from the 1.3:1 ratio. Both are rounded up to whole rows
(0.27 um) and sites (0.054 um). The layout settings give the band 16.2 um and
the channel 2.16 um. The north banks are then set on the M4 tracks, 0.042 um
higher, which moves that much from the band to the channel.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Sum
   * - down
     - band 16.16 + bank 87.75 + channel 2.20 + bank 87.75
     - 193.86 um (718 rows)
   * - across
     - 1.3 x 193.86, that is bank 83.16 + spine 85.70 + bank 83.16
     - 252.02 um (4,667 sites)

This is 48,856 um², 24.1% less than the 289.2 x 222.5 um (64,347 um²) of
release 1.0. Of the 28.62 um taken off the height, 14.08 come from the band
(30.24 down to 16.16 um), 11.34 from the two banks (93.42 down to 87.75 um
each) and 3.20 from the channel (5.4 down to 2.20 um). The width shrinks with
the height by the ratio.

The height is the part that decides. Its three terms are derived below. The
width then leaves the spine 85.7 um, where it needs about 60, so the spine
does not limit the outline. A bank that is wider and lower would use that
spare width, but the bank's middle band sets its height (see Bank
interior).

Band
^^^^

The band holds 1,630 um² of cells at placement (1,494 um² of lanes, queues,
arbiters and result return, and 136 um² of management block), and 1,808 um²
after the clock tree and repair (top run 13). Over 252 um that is 44% of a
16.16 um band. A 13.5 um band (top run 14, 1,797 um² at 54%) ran global
routing into the reserve on 1,901 edges, most of them at the west end of the
lanes beside the management block, against 924 at 16.16 um.

The pins fit at that height. Each lane has a quarter of the north edge
(63 um) for its 43 pins, which the pin script spreads over 59 um between
2 um margins, 1.4 um apart on M7. The 102 pins of the register port and scan
come in on the west edge within the band, which leaves 14.2 um for them, one
every 0.14 um or about every other M6 track. A band lower than about 15 um
would push them out over the bank below.

Spine
^^^^^

The spine must hold two columns of profile SRAMs (2 x 16.72 = 33.44 um), a
crossbar strip beside each bank with a 2 um halo, and a column of about 6 um
in front of each SRAM's pins for its address logic, hold cells and the
repeaters of the runs to the south banks. Each crossbar has 84 um² of cells
at placement, which a strip of 4 um would hold, so the least spine is about
33.44 + 2 x (4 + 2 + 6) = 57 um. The ratio gives it 85.7 um. We keep the
16 um strips of release 1.0, which leaves 8.1 um in front of each SRAM.

The spine's tracks are not short. At global route of top run 13, 1,305
nets cross the spine's centre line, 418 of them the SRAMs' read data, which
every crossbar needs. Over the SRAMs only M6 runs across (they block M1 to
M4), and its 15.6 tracks per um over the spine's 177.7 um height give 2,770
tracks, 47% used. Down the spine, 1,218 nets cross the channel's height. M5
and M7 give 36.4 tracks per um, 3,120 over the spine alone (39%), and M7
over the banks adds to that, since the banks route only up to M5.

The SRAMs stand 84 um high in two rows, which needs at least 169 um of spine
below the band. Two banks and their channel give 177.7 um, so each SRAM is
centred on its bank with 1.9 um to spare at each end, and the SRAM rows are
5.9 um apart.

Channel
^^^^^^^

The banks have no pins on their north or south edges, and the top routes
over them on M6 and M7, so the channel between them carries neither cells
nor wires. We keep it at 8 rows (2.16 um) so that the two banks' outer
shapes stay apart. It comes out at 2.20 um, because the north banks are set
on the M4 tracks. Release 1.0 had 5.4 um.

Pins
^^^^

Every lane bus, ``core_clk`` and ``core_rst_n`` enter on the north edge, with
``core_clk`` at the centre. A lane has 43 pins (38 request and 5 result), so
the edge carries 174 pins on 252 um. Within a lane the bits follow the
ingress pipeline's pin order, which is kept in its own file under ``doc/``
and read by the pin script. The register port and scan go on the west edge
of the band.

A bank has 289 signal pins (193 inputs, 91 outputs and 5 scan pins), all on
its 87.75 um spine edge. On M4 that is one pin every 0.30 um, or one track in
six.

Bank outline
^^^^^^^^^^^^

The bank's outline is set at 54% utilization, counting standard cells and
macros over the core area at the floorplan, where the flops have already
been swapped for scan flops and the tap cells are in.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Area at the floorplan: 8,713 cells with 1,970 scan flops, eight register files of 8.36 x 33.6 um, taps
     - 3,748 um²
   * - Core area at 54%
     - 6,940 um²
   * - Core height: two rows of register files and an 18.39 um middle band
     - 2 x 33.6 + 18.39 = 85.59 um (317 rows)
   * - Core width: 6,940 / 85.59, rounded up to sites
     - 81.108 um (1,502 sites)
   * - Die, with 1.026 um beside the core and 1.08 um above and below
     - 83.16 x 87.75 um (7,297 um²)

The plan's estimate of 20,000 cells gave a 107 x 84 um bank (8,988 um²).
Synthesis gave 8,713 cells, and the bank came out at 81% of that area, with
its height, not its width, deciding the top. Release 1.0 had a 24.06 um middle band and a
93.42 um high bank. The band was then lowered as far as routing allowed (see
Bank interior), and the width grew to keep 54%.

Bank interior
^^^^^^^^^^^^^

The eight register files sit in the west of the bank as four face-to-face
pairs, two pairs along the north edge and two along the south edge. In a pair
the west file is mirrored (MY) and the east one is not (R0), so that both pin
edges (all on M4) face a 10 um vertical channel between them. The pairs
repeat every 28.944 um, a common multiple of the M3, M4 and M5 pitches and
the site, so every pair's pins meet the tracks as the first pair's do. The
north and south channels of a column open onto the middle band, which runs
east to the logic at the ports. No net has to pass the back of another macro
on M1 to M4 (DR-9). The files block only M1 to M4, so M5 runs over them.

Everything from the west column of pairs to the logic at the ports passes
the east column of pairs through the middle band, on M2 and M4, since M3
and M5 run north to south. In the routed bank of run 10, 637 nets cross the
east column's west edge, and 609 run past the west pairs' channel mouths. The
plan had counted about 310, one read bus and one write word of each kind
with the selects at each channel mouth. The placer does not keep the selects
there, so the buses of several files run side by side. M2 and M4 give 48.6
tracks per um. With about 70% of them left after the rails and the pins of
the cells placed in the band, 637 nets need a band of about 18.7 um. Bank
run 10 routes clean at 18.39 um, 2% under this estimate.

We lowered the band in trial runs of the bank, each routed at the same
settings.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle band
     - Core height
     - Global route, edges over capacity
     - Router faults
   * - bank 06 (release 1.0)
     - 24.06 um
     - 91.26 um
     - 440
     - 0
   * - bank 10
     - 18.39 um
     - 85.59 um
     - 1,166
     - 0
   * - bank 09
     - 17.31 um
     - 84.51 um
     - 4,386
     - 7
   * - bank 08
     - 16.23 um
     - 83.43 um
     - 4,071, stopped
     - not routed
   * - bank 07
     - 14.07 um
     - 81.27 um
     - 5,823
     - 5,440

Below 18.4 um the overflow rises fourfold and the router no longer finishes
clean, so we take 18.39 um. The bank's outline is then 5.67 um lower than in
release 1.0, which takes 11.3 um off the top's height.

The cells in the band and the channels are the read and write selects, the
address selects, the hold cells on the register files' inputs and a clock
buffer for each file. The placer leaves the pair channels almost empty (2 to
5% of their rows), so they serve as routing space for the 420 signal pins of
each pair (64 write-mask pins of each file are tied in the channel).

The macro columns take 2 x 28.944 = 57.9 um from the west core edge, and the
remaining 23.2 um next to the pins hold the B0 register and the pipeline.

Power
-----

The banks put their supply straps on M5 and below, with rails on M1 and M2,
so that the top crosses them on M6 and M7. The top puts its straps on M8 and
M9 and joins them to each bank's M5 straps through stacked vias over the
bank. The top's own rows in the band and spine take their rails on M1 and M2
and hang from the M8 straps in the same way.

Static IR drop is at most 3% per rail (requirements, item 10), and the drops
of the two levels add. We give 2.0% to the top, which carries the current of
the whole subsystem from its straps, and 1.0% to a bank, whose cells sit
close to its M5 straps. The requirements take 2 mW for each
``fakeregfile_128x64`` and 4 mW for each ``fakeram_256x128``. The sign-off
analysis adds these figures to the internal power that the memories' Liberty
views give at 1 GHz (5.5 mW for a register file), so it counts 66.1 mW for a
bank (bank run 04), of which 60.1 mW is in the register files. We size the
grid for the analysis's figure, which is about three times what the
requirements' 2 mW would give.

Current and resistance
^^^^^^^^^^^^^^^^^^^^^^

At 0.7 V a bank draws 66.1 / 0.7 = 94.4 mA on each rail. The analysis at the
top sees a bank only through its LEF, so it draws each bank strap's share of
that current at the middle of the strap. The drop at the top is then set by
three resistances in series: the bank strap from its middle to the nearest
landing of the top's M8 straps, the via stack from M5 to M8 at that landing,
and the M8 strap from the landing to the nearest M9 strap, where the top's
supply pins feed the grid. The analysis uses these sheet and cut
resistances.

.. list-table::
   :header-rows: 1

   * - Layer
     - Resistance
   * - M5, M8
     - 0.463 and 0.401 ohm per square
   * - V5 (M5 to M6)
     - 11.8 ohm per cut
   * - V6 and V7 (M6 to M7, M7 to M8)
     - 8.2 ohm per cut

The via stack is limited by the upper layers. Its M6 and M7 pads can be at
most 0.544 um wide (the widest entries of the layers' width tables), which
takes five rows of cuts at the 0.114 um cut pitch that the deck accepts, and
the M5 strap's width sets the columns.

Bank straps
^^^^^^^^^^^

The first bank grid had 0.12 um M5 straps every 2.976 um for each net. A
strap of that width takes one column of cuts, so a landing had five cuts on
each level, or 11.8 / 5 + 2 x 8.2 / 5 = 5.6 ohm, and the strap itself had
0.463 / 0.12 = 3.9 ohm per um. Each of the 25 straps of a net carried
94.4 / 25 = 3.8 mA. With the top's M8 straps landing 1 um and 3 um from the
middle of a strap, the two paths in parallel come to 6.1 ohm and 23.2 mV, or
3.3% of the supply. Top run 09 measured 3.18%.

The bank now has 0.504 um straps, with VDD and VSS alternating every
1.447 um. Over the 81.108 um core of release 1.1 that is 28 straps of each
net, 85.6 um long (release 1.0 had 26 and 27 over 76.0 um, 91.3 um long). A
strap of this width has 0.92 ohm per um and takes five columns of cuts on V5
and four on V6 and V7, so a landing has 11.8 / 25 + 2 x 8.2 / 20 = 1.29 ohm.
A VDD strap carries 94.4 / 28 = 3.4 mA.
With the 0.072 um spacing that M5 needs beside a wide wire, a strap blocks
14 of the 30 M5 tracks in each 1.447 um, about 46%. The bank's routing can
spare them, since its buses run east on M2 and M4 (see Bank interior).

The pitch of 2.8944 um for each net is a tenth of the register file pairs'
28.944 um, so every pair sees the straps at the same place. The straps are
placed to stay at least 0.39 um from the files' pin edges. A strap across a
pin edge puts the vias onto the files' supply bars 24 nm from the wires that
reach the signal pins, which breaks the M4 spacing rule. The vias onto the
supply bars, and those down to the rails, have two columns of cuts, because
wider vias take the bar's full 0.096 um as their M4 pad, and a pad of an even
multiple of the M4 width breaks the deck's width rule where the files have no
layout of their own.

Top straps
^^^^^^^^^^

The top's M8 straps are 1 um wide with 1 um between them, the least that the
deck allows for straps this long, and repeat every 4 um for each net. They
cross every bank strap, so a bank strap is landed every 4 um along its length
whatever the bank's position, and the middle of a strap is at most 2 um from
a landing on each side. In that worst case both paths have
2 x 0.92 + 1.29 = 3.13 ohm, 1.57 ohm in parallel, and the strap's 3.4 mA drops
5.3 mV. The lower bank changes none of this, since the landings are 4 um
apart on any strap length.

The M8 straps nearest the middle row of a bank then carry that bank's
current, in the worst case two straps with 47 mA each over the bank's 83 um
width, or 0.57 mA per um. The M9 straps are 1.6 um wide with 1.6 um between
them and repeat every 6.4 um for each net. Between two M9 feeds an M8 strap
with a load spread along it drops j r L² / 8 = 0.57 mA/um x 0.401 ohm/um x
(6.4 um)² / 8 = 1.2 mV.

The estimate for the top is 5.3 + 1.2 = 6.5 mV, or 0.93% of 0.7 V, against
the top's 2.0%. Release 1.0 had 7.0 mV (1.0%) by the same sum for a 78 um
wide bank with 26 straps. With the bank's own limit of 1.0% the estimate for both levels is
below 2.0% of the 3%. The M5 to M8 stacks
over the banks take 0.544 um of M7 every 1.447 um and 0.544 um of M6 every
2 um. With the spacing beside them, that leaves the top about half of M7 and
two thirds of M6 over a bank for the request and result buses.

The real current of a bank is spread along its straps, not drawn at their
middles, so the analysis's figure is an upper bound.

Profile memories
^^^^^^^^^^^^^^^^

Each of the four profile SRAMs counts the requirements' 4 mW, and the
analysis adds its Liberty power at 1 GHz (3.0 mW), so it draws about 7 mW,
or 10 mA on each rail. Its supply pins are M4 bars across the macro, which
the top's M1 and M2 rails do not reach. A macro grid crosses them with M5
straps 0.216 um wide, six of each net over a memory's 16.72 um width, and
the top's M8 straps land on every one of these every 4 um along the 84 um
height. The 10 mA thus enter through about 120 landings of each net, under
0.1 mA each against a bank strap's 3.4 mA, so the memories add little to the
top's drop.

Clock gating of the register files
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

From release 2.1 every register-file clock pin of a bank, ``rclk`` and
``wclk`` of each of the eight files, has its own clock gate (``ICGx5``, with
its test enable on ``scan_en``). The write gate takes the file's exact write
enable: the initialization, the operation's write and the sweep's write. The
read gate takes the lane or management read and every sweep visit that is
due at the file, also one that the compare with the meters in flight then
skips, because the exact term would be too late for a gate that stands a
buffer above the leaves. A file then sees a clock edge only in a cycle in
which it is read or written, or a sweep visit to it is due. The memories' own
enables are unchanged, and the function does not change, because the memory
does nothing at an edge whose enable is low. The profile memories keep the
free-running clock.

The analysis charges a register file 1.345 pJ for every edge of ``rclk`` and
of ``wclk`` (Liberty view), which is 6.73 mW a file at 1.25 GHz whether the
file is used or not. In the release 2.0 run (bank run 23) the eight files
took 53.8 mW of the bank's 82.5 mW, although an operation reads one file and
writes one. The workload's power must be at most these figures:

.. list-table::
   :header-rows: 1

   * - Level
     - 1.25 GHz
     - 1.0 GHz
   * - Bank
     - 40 mW
     - 32 mW
   * - Top
     - 210 mW
     - 170 mW

With the gates the files of a bank draw 2 x 1.345 pJ x f for each read and
each write in a cycle. The plan counted one read and one write in every
cycle, or 6.73 mW a bank at 1.25 GHz. The sign-off workload of the release
2.0 run gives these accesses a cycle, summed over a bank's eight files:

.. list-table::
   :header-rows: 1

   * - Source
     - Reads
     - Writes
   * - Lane operations, 10,240 of the 13,761 cycles at 1.25 GHz
     - 0.744
     - 0.744
   * - Reset and clear, all eight files for about 195 cycles
     - 0
     - 0.113
   * - Sweep
     - 0.001
     - 0
   * - Total at 1.25 GHz
     - 0.745
     - 0.857
   * - Total at 1.0 GHz (13,140 cycles)
     - 0.780
     - 0.898

The lanes are idle for a quarter of the workload, which takes more off the
plan's count than the clear adds by writing all eight files at once. The
clear writes during reset as well, because its ``init_active`` is set by the
reset. Everything else is taken at its release 2.0 value, which includes the
fixed power of the limits (2.5 mW a register file and 5.0 mW a profile
memory at 1.25 GHz, 2.0 and 4.0 mW at 1.0 GHz). That alone is 100 mW of the
top's expected 181.6 mW.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Bank, 1.25 GHz
     - Bank, 1.0 GHz
     - Top, 1.25 GHz
     - Top, 1.0 GHz
   * - Release 2.0 run (bank run 23, top run 31)
     - 82.5
     - 66.3
     - 375.3
     - 301.6
   * - Register-file clock pins, free-running
     - 53.8
     - 43.0
     - 215.2
     - 172.2
   * - Register-file clock pins, gated
     - 5.4
     - 4.5
     - 21.6
     - 18.1
   * - Expected with the gates (estimate)
     - 34.1
     - 27.8
     - 181.6
     - 147.5
   * - Goal
     - 40
     - 32
     - 210
     - 170
   * - Margin
     - 5.9
     - 4.2
     - 28.4
     - 22.5

The release 2.1 run (bank run 27, top run 36) measured 33.9 and 27.6 mW in a
bank and 181.1 and 147.1 mW at the top, within 0.5 mW of the estimate. The
top counts each bank at its own run's power, so it falls by four times the
bank's saving. Traffic in every cycle, with the sweep at its fastest
(one visit every 16 cycles), would give the files' clock pins 7.1 mW instead
of 5.4 mW at 1.25 GHz, which the bank's margin covers. The sixteen gates of
a bank add under 0.1 mW (about 4 fJ a cycle each in the kit's Liberty), and
the files' 25 fF clock pins stop switching in idle cycles, which saves about
0.2 mW. Both are left out.

The profile memories are not gated. A profile SRAM is also charged 1.345 pJ
for every edge of its ``clk``, and a gate on a lane could at most remove that
in the cycles in which ``ce_in`` is low. In the release 2.0 run (top run 31)
``ce_in`` was the same in all four lanes:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.25 GHz
     - 1.0 GHz
   * - Clock power of one profile SRAM
     - 3.36 mW
     - 2.69 mW
   * - ``ce_in`` duty, every lane
     - 0.764
     - 0.800
   * - Most that a gate saves, one lane
     - 0.80 mW
     - 0.54 mW
   * - Most that a gate saves, four lanes
     - 3.2 mW
     - 2.2 mW
   * - Share of the expected top
     - 1.7%
     - 1.5%

A lane with traffic reads its copy in every cycle, so the idle cycles lie in
a few long stretches without traffic (``ce_in`` changes 26 times in the run)
and a gate saves nothing while the lanes are busy. Against the 28.4 and
22.5 mW of margin that the register-file gates leave, that is not worth a
gate in the clock path of each profile SRAM.

Clock tree
----------

The core clock enters at the north centre and runs down the spine as a trunk.
Each bank builds its own tree inside the partition, with the SRAM clock pins
on the same tree as its flops, so the memories and the registers around them
are balanced without a separate macro tree. The top's tree reaches the bank
clock pins and balances its own flops and the profile SRAMs to the banks'
internal sinks.

From release 2.1 each register-file clock pin hangs from its own clock gate
(Clock gating of the register files). The tree is built without the gates,
and each gate's clock input then goes onto the tree beside the file's
nearest leaf: a write gate where a leaf buffer stands, so that the write
clock comes 35 to 50 ps after the registers' mean arrival and the B7 write
and the files' input hold keep their room, and a read gate one buffer
higher, so that the read clock comes with the registers and the B2 read
keeps its time. A gate's own delay, about 90 ps at SS with the wire to its
pin, thus comes out of the tree above it. Exactly one gate, with its test
enable on ``scan_en``, stands between a register-file clock pin and the
tree; the macro clock hookup check holds the layout to that.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan (estimate)
     - Limit
   * - bank tree insertion
     - 250 ps
     -
   * - top tree to the bank clock pins
     - 280 ps
     -
   * - largest insertion, at SS
     - 280 + 250 = 530 ps
     - 600 ps
   * - skew inside a bank
     - 40 ps
     -
   * - spread of the four bank pins
     - 20 ps
     -
   * - arrival window, all sinks of both levels
     - 60 ps
     - 100 ps

The top's own sinks are aimed at the middle of the banks' 60 ps spread,
which leaves 40 ps of the window for their own spread and for OCV.

Balancing the trees this way makes hold the harder check. At a bank SRAM the
view's 50 ps hold time, derated by 10%, plus the 10 ps hold uncertainty and up
to 40 ps of skew ask for about 105 ps of delay from the launching clock. A scan
flop gives about 40 ps at FF (kit liberty), so each SRAM input needs about 65
ps more, which is two hold cells (HB4xp67 and HB1xp67). On 640 inputs a bank
that is about 100 um², or 6% of its standard-cell area (estimate). The write
data already pass the encoder and the word select, so the real share should be
lower. The boundary paths between top and bank flops need hold cells only where
their wire is short. Both stay well inside the 10% of cell area that the
requirements allow (item 11).

Timing budgets
--------------

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside, before derating
   * - lane inputs
     - 400 ps
     - 1000 - 400 - 30 - 35 (setup) = 535 ps to the queue register
   * - lane outputs
     - 450 ps
     - 1000 - 450 - 30 - 90 (clock to output) = 430 ps from the output register
   * - register port, both ways
     - 1.8 ns
     - 4000 - 1800 - 120 - 35 = 2,045 ps
   * - bank inputs
     - 550 ps
     - 1000 - 550 - 30 - 35 = 385 ps from the pin to B0
   * - bank outputs
     - 650 ps
     - 1000 - 650 - 30 = 320 ps from the clock to the pin

The lane and port budgets are the requirements' (item 9). The bank budgets
are our own. Every bank port is registered on the bank side, so each boundary
path runs from a flop in the top to a flop in the bank or back, and the wire
between them is in the top. The inside part is only a flop and a short run to
the pin, which needs much less than half the cycle. We give the rest to the
top, which has to cover the clock skew between the levels and the OCV of
their diverging clock paths as well as its wire. The outputs get 100 ps more
because their wire is longer. A south bank's result runs up the spine to the
return registers in the north band, up to about 180 um (estimate).

The crossings between ``core_clk`` and ``mgmt_clk`` carry a maximum delay of
1.0 ns, ignoring clock latency, with hold not checked. The synchronized
levels take at least two ``core_clk`` cycles to arrive, so held data that
arrive within 1.0 ns are settled well before they are sampled.

Stage budgets
^^^^^^^^^^^^^

The slow corner is SS, 0.63 V, 100 C. The flop figures are those of SDFHx1
in the kit's RVT SS library (about 90 ps from clock to output and 35 ps of
setup). The SRAM views are typical only, and sign-off derates them by 10%,
so the SRAM figures below are estimates. Cell and wire delays carry a 5% late
derate, and the clock OCV term is 5% of about 100 ps of tree below the last
common buffer on each side (estimate).

.. list-table::
   :header-rows: 1

   * - Term
     - B2 (SRAM to flop)
     - B3 to B6 (flop to flop)
     - B7 (flop to SRAM)
   * - period
     - 1000 ps
     - 1000 ps
     - 1000 ps
   * - setup uncertainty
     - -30
     - -30
     - -30
   * - clock OCV
     - -10
     - -10
     - -10
   * - launch
     - -240 (218 + 10%)
     - -90
     - -90
   * - capture setup
     - -35
     - -35
     - -55 (50 + 10%)
   * - left for logic and wire
     - 685 ps
     - 835 ps
     - 815 ps
   * - at nominal SS delay (divided by 1.05)
     - 652 ps
     - 795 ps
     - 776 ps

B2 carries three AO22 select levels (about 150 ps with the bus loads), up to
about 75 um of wire from the far column with a repeater (about 100 ps) and
the five XOR levels of the syndrome (about 300 ps), about 550 ps of the 652.
The roughly 100 ps left is what the face-to-face pairs protect (DR-9).

B4 and B5 share the refill arithmetic, which the review put at about 1,120 ps
at SS on RVT cells (DR-10, estimate), so each carries about 560 ps of the
795. B6 is the tail of the token loop. It takes the tokens from a register,
adds the refill, clamps at the burst and subtracts the length. The
comparisons against the length and the burst are prepared in B4 as
differences, so B6 has one 20-bit add beside a compare and a final select,
about 450 ps. All delays in these two paragraphs are estimates from the kit's
SS library. These stages are planned on RVT and LVT cells, with SLVT only
where a path still misses, to stay well inside the 25% share (requirements,
item 12).

Throughput
----------

With the lanes' meters spread so that the four queue heads name four
different banks, every bank grants every cycle, which is four operations a
cycle. Nothing in a bank takes a slot from the lanes in normal traffic,
because the sweep reads a memory that the lane operation does not. This
matters because, when four requests arrive per cycle and four are
served, a slot taken from a lane is never made up, and each one leaves a
request waiting in its queue for good. The plan's first sweep, which took a
slot in every bank every 1,024 cycles, filled the queues after about eight
sweeps and pushed the latency to about 22 cycles (DR-1). Only traffic that
reads the sweep's memory in every cycle now forces a slot.

When all lanes name one bank, that bank grants one operation a cycle. When
all lanes name one meter, the same-meter rule leaves every other cycle
empty, which is one operation in two cycles. Uniformly random meters give
less than four because of head-of-line blocking in the queues. The bench
reports that figure without a target.

Size
----

The requirements plan about 14,000 cells of the top's own and about 20,000
per bank, about 94,000 in all with four banks (item 6). ``QUEUE_DEPTH`` moves
the top most. One more entry adds 36 flops and a 36-bit input of the read
select on each of four lanes, about 290 cells (estimate). Over the accepted
range of 4 to 16 the top thus moves by about -1,200 to +2,300 cells from the
planned depth. The first synthesis counts both levels. ``QUEUE_DEPTH`` is
then set within that range to come nearest the top's planned size, the
bank's area replaces the estimate above and sets its outline at 54%, and the
top's outline follows from the four banks, the spine and the band.

The 1.25 GHz grade
------------------

Release 2.0 is a new layout of both levels for ingress pipelines that run at
1.25 GHz. The function is revision 1's, cycle for cycle, so results still
come 12 cycles after acceptance and the meter loop still takes two cycles.
The top keeps release 1.2's outline, pins and supply pins, and the bank keeps
its outline. The layout is built at a 0.8 ns ``core_clk``. The same layout is
signed at 1.0 GHz with the 1.0 GHz constraints, so the grade replaces release
1.3 at either speed. Each level has one constraint set per grade
(``constraints/LEVEL_1g25_func.sdc`` and ``_shift.sdc`` for 0.8 ns,
``LEVEL_func.sdc`` and ``_shift.sdc`` for 1.0 GHz), and both read the same
body, which the layout flow reads alone.

Port budgets of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^

The lane budgets stay at 400 ps in and 450 ps out, because the ingress
pipelines' wires to our pins keep their length in the same die slot. The
register port keeps 1.8 ns each way on its 4 ns clock, and the crossings,
the scan chain ends and the resets are bounded by one core period (0.8 ns).
Uncertainty stays at 30 ps for setup and 10 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside
     - Left inside at 0.8 ns, before derating
   * - lane inputs
     - 400 ps
     - 800 - 400 - 30 - 35 (setup) = 335 ps to the queue register
   * - lane outputs
     - 450 ps
     - 800 - 450 - 30 - 90 (clock to output) = 230 ps from the output register
   * - register port, both ways
     - 1.8 ns
     - 4000 - 1800 - 120 - 35 = 2,045 ps
   * - bank inputs
     - 520 ps
     - 800 - 520 - 30 = 250 ps from the pin to a register, setup included
   * - bank outputs
     - 580 ps
     - 800 - 580 - 30 = 190 ps from the clock to the pin

The bank split was derived again from the signed-off netlists of release 1.3
in flat timing at SS. A bank output takes 157 to 161 ps from the bank's
register clock to its pin (about 70 ps of clock to output, an inverter and
the port buffer of about 68 ps), so 190 ps leaves about 30 ps for the port
buffer's load and variation. A bank input needs about 175 ps inside (the
input buffer, up to 98 ps of hold buffers against the fast corner, and the
setup), and 250 ps leaves room for more hold cells. The top's longest input
run, from the crossbar's inject enable of bank 3 to the bank pin, took 567
ps counted from the bank's registers' clock in release 1.3, and its longest
output run, from a bank's read strobe to the clock gate of the read data
registers in the management block, took 635 ps with that gate's 86 ps of
setup and its earlier clock. The run from a south bank to the return
registers in the band took 394 ps with setup and skew. So the top's shares
of 520 and 580 ps cover the return run with room, and the two longest runs
had to lose about 50 ps each at 0.8 ns. In the first placement of the grade
(top run 27), after the tree, the bank inputs had +85.5 ps, the bank outputs
+94.4 ps and the return +241.6 ps against these budgets.

The bank's budgets at 1.0 GHz stay at 550 and 650 ps, so that the same
layout signs the 1.0 GHz limits with the 1.0 GHz constraints.

Size of the grade
^^^^^^^^^^^^^^^^^

Synthesis at the 0.8 ns target counts, in its own terms:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (1.0 GHz)
     - Grade, unchanged RTL
     - Grade, RTL frozen
   * - bank: cells, registers
     - 8,713, 1,970
     - 9,029, 1,970
     - 9,029, 1,970
   * - top: cells, registers
     - 10,948, 3,940
     - 11,006, 3,940
     - 11,027, 3,940

The bank's netlist at the grade fills 54.6% of its core at the floorplan,
with scan flops and taps, against 54.0% in release 1.2. That is inside the
floorplan rule's band of 52 to 56%, so the bank keeps the 1.0 GHz freeze
outline (7,297 um² against the goal of 7,370 um²). No register was
duplicated, so the scan chains keep their lengths (1,701 and 301 flops in a
bank).

Path classes of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^

Each run of the grade records the worst path of each class of
``flow/LEVEL/path_classes.txt`` at SS, from the flow's timer (bank stages B1
to B7, the bypass history, the sweep and the ports; the top's arbiters,
queues, crossbars, lanes, bank boundary, return registers, profile memories
and management). With synthesis at the 0.8 ns target and the flow's repair,
the first placement left no bank class over the period. The tightest were the B4 refill products (+19.6 ps placed, +22.7 ps
after the tree), the B6 token sum (+20.6 and +34.9 ps) and the B7 write
(+8.0 and +20.0 ps). The bank's RTL is therefore unchanged. At the top the
lane's valid into the queue count (+3.4 ps after the tree) and the arbiter's
grant into the queue's next head (+4.3 ps) were the thinnest. Both were
restructured without moving a register:

* ``lane_queue`` works out the next count, its flags and the next head for
  every outcome from the count register, and the late push and pop only
  select among them.
* ``arbiter`` finds the winner from the lanes ahead of each lane in the
  search, which the pointer register gives early, so the late same-meter
  refusal is two gates from the grant.

After the tree the top's worst path then had +16.5 ps and the arbiter class
+64.5 ps (top run 29). No path missed, so no SLVT cell is used. The run
records *Grade run 01: baseline at 0.8 ns* and *Grade run 02: lane queue and
arbiter* give the classes of each run.

Closure and the highest clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first routed layouts of the grade (bank run 22, top run 29) met 0.8 ns
at sign-off with nothing left to mend: setup +31.6 ps in the bank and +20.4
ps at the top at SS, hold +9.6 and +13.3 ps at FF, and flat timing +29.2 ps
of setup at SS and +13.4 ps of hold at FF. The scripted ECO stage therefore
had no violation to fix, and no cell is SLVT. The same layouts give +229.2
ps of flat setup at 1.0 ns.

With the grade's port budgets and uncertainty kept, a level signs at the
period less its worst setup slack at SS, since its worst paths scale one for
one with the period. That puts the bank at about 768 ps (1.30 GHz), the top
at about 780 ps (1.28 GHz) and the two levels flat at about 771 ps (1.30
GHz). These are estimates from the slack, not runs at those periods. The
timing views agree: their ``minimum_period`` of ``core_clk`` at SS is 778.0
ps for the bank and 773.0 ps for the top's own paths.

Strip top
---------

Release 3.0 is a second layout of the same top for a slot beside the ingress
pipelines' column of the smaller switch: at most 128 um wide (west to east)
and 400 um tall, each lane arriving on the west edge in its own quarter of
the height. The function, cycle timing, RTL, bench and hardened bank are
release 2.1's: both tops read the one bank build (the same GDS, LEF and
Liberty, four copies) and the compact top's netlist. Only the top's
floorplan, pins, grid, tree and closure are new (``flow/policer_strip``,
build folder ``build/policer_strip``). The strip is signed at 0.8 ns and 1.0
ns by ``policer_strip_1g25`` and ``policer_strip``, whose limits are the
compact top's with the slot in place of the outline, and which add the
compact top's power goals (210 and 170 mW) and the outline goal of at most
48,900 um². The compact top of release 2.1 stays a product of the same
flow; its placement from the same inputs is unchanged by the strip's flow
(the run record *Strip run 01 to 13: trial of the strip top through placement and the tree*).

Slot and outline
^^^^^^^^^^^^^^^^

The banks stand in one column along the east edge, ``u_bank0`` at the north
to ``u_bank3`` at the south, all mirrored (MY) so that every bank's port
edge faces west onto the spine. The profile memories stand in a column on
the west edge, each beside the bank of its lane, mirrored so that their pins
face east onto the rows between the memory column and the banks. The height
is four banks, three plain channels and a band of 8 rows at each end; the
width is a bank and the spine. Both round up to whole rows (0.27 um) and
sites (0.054 um), and the banks are set on the M4 tracks, which moves a few
nm between the channels.

.. list-table::
   :header-rows: 1

   * - Direction
     - Parts
     - Sum
   * - down
     - band 2.13 + bank 87.75 + channel 2.15 + bank 87.75 + channel 2.15 +
       bank 87.75 + channel 2.20 + bank 87.75 + band 2.16
     - 361.80 um (1,340 rows), inside 400
   * - across
     - spine 44.82 (memory 16.72, halo 2.0, rows 24.10, halo 2.0) + bank 83.16
     - 127.98 um (2,370 sites), inside 128

That is 46,303 um², 5.2% less than the compact top's 48,856 um² and inside
the 48,900 um² goal. The spine is the slot's width less a bank. It holds the
memory column on the edge, since rows of under 14 um beside a macro get no
taps and a narrower margin west of the memories would be wasted, and a
column of rows 24.1 um wide from y 2.2 to 359.7 um. The channels carry
wires only: their rows are cut, as are the rows between the memories. The
rows left for the top's cells are 8,765 um², and the top's 2,557 um² of
cells at placement fill 30% of them (the floorplan rule allows 45%, which
leaves the tree, hold repair and the spares room).

Pins of the strip
^^^^^^^^^^^^^^^^^

Every signal pin is on the west edge on M6, in the order of the strip's pin
order file under ``doc/``, which lists the edge from north to south and
which the pin script reads. The lanes keep the ingress pipeline's bit order
within each lane, as in the compact top's file.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - West edge, y (um)
     - Pitch
   * - ``mgmt_*``, then ``scan_en``, ``scan_in``, ``scan_out``
     - 102
     - 360.78 down to 300.18
     - 0.6 um
   * - lane 0, beside ``u_bank0`` (271.92 to 359.67)
     - 43
     - 299.60 down to 272.91
     - 0.64 um
   * - lane 1, beside ``u_bank1`` (182.02 to 269.77)
     - 43
     - 268.75 down to 182.99
     - 2.04 um
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 181.20, 180.62 (the middle channel)
     -
   * - lane 2, beside ``u_bank2`` (92.11 to 179.86)
     - 43
     - 178.83 down to 93.07
     - 2.04 um
   * - lane 3, beside ``u_bank3`` (2.16 to 89.91)
     - 43
     - 88.91 down to 3.15
     - 2.04 um

The register port and scan keep the west edge that requirement 10 gives
them, at its north end, so bank 0's quarter holds 145 pins. The clock enters
at the middle of the height. Each lane's pins lie within its bank's span,
about 1 um in from its ends (the pin script works from the planned bank
places, which the M4 tracks move by up to 0.04 um).

Units of the strip
^^^^^^^^^^^^^^^^^^

The top's logic stands in the rows between the memory column and the banks,
in placement regions that guide global placement and are then taken off, so
that repair buffers and legalization are not pushed out of them (strip runs
01 to 04 in that record):

* a strip 4 um wide along each bank's port edge holds that bank's crossbar
  select and crossbar registers, over the bank's height, since the bank's
  pins run along 80 um of its edge;
* the four queues, the four arbiters, the time counter and the core side of
  the management block (registers, ECC monitor, initialization) stand in one
  middle region, 170 um tall and centred on the middle channel, west of the
  crossbar strips. The arbitration loop (queue heads, arbiters, grant and
  pop, one cycle) stays inside it; held under their own lanes' pins the
  queues would put the loop's ends 270 um apart (ST-1). The core side of the
  management block reads every bank and every profile copy, so it sits
  nearest the middle, and the crossing spans the distance to the
  ``mgmt_clk`` side;
* the ``mgmt_clk`` side of the management block (port handshake, held
  address and data, reset synchronizer) stands in the north 20 um beside its
  pins;
* each lane's output registers (``u_return.lane_valid``, ``lane_color``,
  ``lane_mark`` and ``lane_drop`` of the lane) and the inverters behind them
  stand in a box 4 um wide at the west end of the rows, over the span of the
  lane's result pins and four rows more at either end; the middle region
  leaves out the boxes of lanes 1 and 2, which lie beside it;
* each lane's profile memory, with its address logic in front of its pins,
  and the return registers are left to the placer. The return registers
  stay where the four banks' results meet, because their path to the output
  registers has a whole cycle, while the output registers have only the
  cycle less the 450 ps output delay to reach their pins.

A region takes its unit's registers by name and the logic that only they
feed or drive. For the middle region, inputs from outside sources (other
units' registers, the banks' sweep requests and the logic that only they
feed) neither keep a cell out nor bring it in, so that the arbiters' logic
joins its registers. An output region takes only its registers and the
cells that they alone feed: the logic that only drives them would bring in
the return register and the OR of the four banks.

The floorplan rules hold every output register of each new placement within
40 um of its own result pin (Manhattan, from the register's centre to the
pin's). The bound follows from the box. Its east edge lies 22.7 um from the
west edge (the memory column, its halo and the box's 4 um), and its far end
9.2 um along the edge from a lane's outermost result pin (four pin pitches
of 2.04 um and the four rows of margin), so no point of the box is more
than 32.0 um from any of the lane's result pins. The other 8 um are for
the legalizer, which moves the registers after the regions are taken off.
In release 3.0 lane 0's output registers stood up to 207 um from their
pins and lane 3's 70 um. With the regions the farthest register of any lane
is 31.2 um from its pin at placement (strip run 16).

Clock tree of the strip
^^^^^^^^^^^^^^^^^^^^^^^

``core_clk`` enters on the west edge at the middle channel, so the tree's
trunk runs up and down the spine from the middle. The compact top's hooks
build it: the bank pins on a branch of their own from a root beside the
port's root buffers, the profile memories on the register tree, and the
top's flops and memories set 165 ps behind the bank pins, the banks' median
register arrival, so that the banks' registers and write clocks fall in the
same window. The four bank clock pins lie up to 270 um apart on the bank
branch. The window over every flop and memory clock pin of both levels is at
most 100 ps at SS and the insertion at most 600 ps.

Grid and supply pins of the strip
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The strip takes the compact top's grid: rails on M1 and M2, M5 straps over
the rows, M8 straps every 4 um for each net across the full width, which
land on every bank strap, and M9 straps every 6.4 um for each net over the
full height. The supply pins are the M9 straps, so the supply enters along
the whole height and no bank is fed from one end. Static drop stays split
2.0% at the top and 1.0% in a bank. The compact top's sum for the M8 landings
and the M9 feeds (Top straps) holds strap for strap, since the bank and the
strap pitches are the same; the strip's M8 straps are 128 um long instead
of 252 um.

Budgets of the long paths
^^^^^^^^^^^^^^^^^^^^^^^^^

The strip makes the top's wires longer in one direction. These classes are
measured first, at placement and after the tree, from the flow's timer at
SS, and held to the budgets below (``flow/policer_strip/path_classes.txt``).

.. list-table::
   :header-rows: 1

   * - Class
     - Run (um, up to)
     - Budget at 0.8 ns
     - At 1.0 ns
   * - lane inputs of lanes 0 and 3, pin to queue
     - 180
     - 335 ps inside (400 ps outside)
     - 535 ps inside
   * - ``laneN_req_ready``, queue to pin
     - 180
     - 230 ps from the output register (450 ps outside)
     - 430 ps
   * - arbitration loop, queue head to queue (one cycle)
     - inside the middle region
     - the period
     - the period
   * - crossbar, lane 0's profile memory to bank 3's crossbar register
     - 270
     - the period, with 218 ps from the memory's clock (typical view, 10%
       derate)
     - the period
   * - return, bank output to the lane's return register
     - 270
     - 580 ps from the bank pin's clock (the bank's output share)
     - 650 ps
   * - management reads of the banks and of the profile copies
     - 180
     - the period
     - the period

A class that misses after the floorplan is fixed may take a wire stage only
under ST-2's rule: the same stage on the same path of every bank, under a
top parameter whose default keeps release 2.1 cycle for cycle, and never
inside the arbitration loop. No class needed one (the run record *Strip run 01 to 13: trial of the strip top through placement and the tree*), so the strip's RTL
is release 2.1's.

One bound differs in the flow. A scan input keeps only a wire bound in
functional mode, which ignores clock latency; at a bank's scan input the
bank's view credits the bank's own clock insertion against its input
buffers, so the flow saw 125 ps of slack where flat timing saw -35.2 ps on
the run from the north end to ``u_bank3``. The strip's flow constraints
(``constraints/policer_strip_flow.sdc``) take that bound shorter by 175 ps;
sign-off's constraints are the compact top's.

Closure of the strip
^^^^^^^^^^^^^^^^^^^^

The trial's floorplan, the compact top's hooks and the strip's one flow
bound routed the strip with no router violation and no change stage: at
0.8 ns the strip signs off with +27.1 ps of setup at SS and +13.3 ps of hold
at FF (the compact top: +40.0 and +13.5 ps), and flat timing of both levels
with each bank's extraction meets +13.6 ps of setup at SS and +13.3 ps of
hold at FF. The flat clock window is 81.2 ps and the insertion 378.3 ps. The
release record *Release 3.0* gives the figures of the release run at both
clocks, the worst paths and the long classes against the budgets above.

The own checks of the compact top run on the strip's layout and sign-off
outputs, each with a bad input on the strip, and the strip's LEF is held to
its slot and pin plan. From release 3.1 the four-state reset check runs on
the routed netlists of both tops, since the gates at the ``scan_out`` pins
hold that port at 0 after reset (Scan above).

Engineering changes
-------------------

Both levels carry spare cells, so that a logic fix found after the base
layers are made needs new metal and via masks only. A metal-only change
takes new logic from a spare group within reach of the logic that it
patches, rewires its inputs and outputs, and reroutes the touched nets.
Nothing in the base layers moves.

Spare group
^^^^^^^^^^^

A group holds enough for a small state machine with its decode, such as a
two-bit counter with an enable and a compare, or for a few gates put into an
existing path:

.. list-table::
   :header-rows: 1

   * - Cell
     - Number
     - Use
   * - ``SDFHx1``
     - 2
     - state, on ``scan_en`` and the chains like every flop
   * - ``INVx1``
     - 4
     - inversion, delay, a mux select
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function with the inverters
   * - ``XOR2x1``
     - 1
     - compare, parity, a counter's next state
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or decode
   * - ``AO22x1``
     - 1
     - a 2:1 mux, with one inverter on its select (the kit has no mux cell)
   * - ``BUFx2``
     - 2
     - a buffer or a delay in an existing net
   * - ``TIELOx1``
     - 1
     - drives every input of the group
   * - ``TIEHIx1``
     - 1
     - a constant one for a change, output open

The group has 18 cells and 2.085 um2 of area. All cells are RVT, which is
the flavour of most of the logic, and the smallest drive that can still
drive a local net.

Every input of the group is tied low by the group's own ``TIELOx1``, and
every output is open. The combinational spares, both tie cells and the tie
net are dont_touch, so that repair and the tree builder leave them as they
are, and every spare is fixed where it is made, so that no later placement
moves it. The legalizer, the tree builder's placement and fill go around
them. A change disconnects a spare's input from the tie net and connects it
to its new net.

The spare flops are clocked from their clock port through the tree, take
``scan_en`` as their scan enable and have their data input tied low. The
tree builder balances them like every other sink, so a change that uses a
spare flop needs no new clock wire and gets the skew of its neighbours. They
are not dont_touch, because the tree builder stops on a dont_touch flop. They
are stitched into the chains like every flop, so that the shift test
covers them, and a flop that a change uses stays on its chain and is tested
as before. The kit's scan flop has no reset pin, so a change that needs a
reset builds it synchronously from a spare gate and the local reset
register, as the design does everywhere.

Number and place
^^^^^^^^^^^^^^^^

We give each level about 2% of its standard-cell area in spares, which is a
common figure. It allows one or two small fixes in each part of a level.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare area
     - Standard-cell area at release 1.1's routing
     - Share
   * - ``meter_bank``
     - 16, all on ``core_clk``
     - 33.4 um2
     - 1,658 um2
     - 2.0%
   * - ``policer``
     - 23 on ``core_clk``, 1 on ``mgmt_clk``
     - 50.0 um2
     - 2,650 um2
     - 1.9%

A spare only serves logic within a short wire of it, so the groups are
spread by the logic's own area. Right after global placement, the placed
logic cells (every cell except the ``mgmt_clk`` flops) are cut in two across
the longer side of their bounding box, at the point where each side holds
area in proportion to the groups it gets, and each side is cut again in the
same way until a share holds one group. A group is made at the cell nearest
its share's area-weighted median point, on the free sites nearest it. Each
region of logic so gets groups by its own area, whatever its shape. The
``mgmt_clk`` group is spread over the ``mgmt_clk`` flops alone, which puts it
in the management block. The spares are fixed before the legalizer runs.
Left movable in a first trial, the groups in the top's band were pushed up
to 100 um into the spine by the legalizer, which moves cells out of the
crowded lane clusters under the pins (up to 136 um in release 1.1 as well).

The cuts put a group where most of its share's logic is, so a share's thin
end can lie far from it. Both tops therefore place some or all of their
groups by distance:

* the compact top moves three of the groups that the cuts give it
  (``SPARE_REACH_GROUPS``), one at a time, from where a group stands nearest
  another to the logic cell farthest from every group. A cell that global
  placement left over a macro does not count, since legalization moves it
  into the rows. The cuts had put two pairs of groups 8 and 13 um apart in
  the spine west of the SRAMs, and left the spine's south end, beside the
  south banks' pins, 79.2 um from a group. With two groups moved, one
  layout (top run 41) still had logic 80.5 um from a group at placement.
  The other 20 ``core_clk`` groups keep their places;
* the strip spreads its groups over its height (``SPARE_SPREAD``). Its 24
  groups take slots at an even pitch over the height of its logic, 14.9 um.
  The ``mgmt_clk`` group keeps its place among its own flops and gives up
  the slot nearest it, the north one, and each ``core_clk`` group sits at
  the area-weighted median x of the logic in its slot's band. The cuts had
  left the south quarter two groups at its north end, 103.9 um from its
  farthest cell.

The floorplan rules of both tops hold every logic cell of each new placement
within 76.7 um of the centre of a group (Manhattan, from the cell's centre).
That is the compact top's farthest cell of release 1.2 (below), a fixed
bound, so that a later layout cannot drift past it.

In the bank, four groups sit in the middle band and six in each of the
north and south halves of the logic east of the register files. At the
compact top, the ``core_clk`` groups sit in the band and the spine, three
of them at the far ends that the cuts left, and the
``mgmt_clk`` group at the west end of the band in the management block. The
strip's groups stand one a slot from y 11.4 to 353.5 um, the ``mgmt_clk``
group in the north one. Spares are 50.0 um2 at either top, 1.8% of the
routed cell area (2,754 and 2,798 um2). The spare maps in the hand-off give
every spare's place.

The reach report of each level's flow (``spare_reach.rpt``, from
``flow/scripts/spare_reach.tcl`` over the regions that
``flow/LEVEL/spare_regions.txt`` names) gives the Manhattan distance from
every logic cell to the centre of the nearest group. In bank run 17 and top
run 23, the layouts of release 1.2:

.. list-table::
   :header-rows: 1

   * - Region
     - Logic cells
     - Median (um)
     - 95th percentile (um)
     - Farthest (um)
   * - bank, middle band
     - 2,621
     - 7.6
     - 18.5
     - 22.4
   * - bank, east of the files, north and south
     - 7,987
     - 6.7 and 6.6
     - 11.5 and 11.1
     - 17.4 and 14.0
   * - bank, clock buffers between the files
     - 172
     - 25.2 and 21.6
     - 41.2 and 30.3
     - 42.6 and 38.8
   * - top, band, lanes 0 to 3
     - 9,056
     - 8.0 to 8.9
     - 13.7 to 15.9
     - 17.6 to 20.9
   * - top, spine west of the SRAMs' middle
     - 4,169
     - 12.0
     - 25.4
     - 61.1
   * - top, spine east of it
     - 2,290
     - 15.3
     - 34.0
     - 76.7

The farthest cells of the spine lie at its south end, next to the south
banks' pins, where the spine's logic is thinnest, and the groups sit where
most of it is. The first layout of release 1.2 (top run 20) walked the
cells in strips 5 um high across the full width instead. The east half of
the spine then shared its groups with the west half by the order of the walk
and got one of nine, with its logic up to 99.5 um from a group (median
29.6 um, 95th percentile 60.5 um).

With the groups placed by distance, the same report over the tops' region
files gives, for the routed layouts of release 3.0 and of release 3.1
(top run 43 and strip run 16):

.. list-table::
   :header-rows: 1

   * - Region
     - Median (um), release 3.0
     - Farthest (um), release 3.0
     - Median (um), release 3.1
     - Farthest (um), release 3.1
   * - compact top, whole
     - 9.3
     - 79.2
     - 9.7
     - 69.9
   * - compact top, spine west and east
     - 12.7 and 14.0
     - 72.9 and 79.2
     - 11.8 and 13.1
     - 69.9 and 53.0
   * - strip, whole
     - 7.8
     - 103.9
     - 8.8
     - 31.0
   * - strip, north and south quarters
     - 10.5 and 12.6
     - 38.1 and 103.9
     - 8.1 and 6.0
     - 29.3 and 31.0

The bank is hardened once, so its spares serve all four instances. A bank
change is made once in the bank's database and appears in all four
instances, through the bank's new GDS and views. The top then only reroutes
what its own change touches.

The requirements start each partition at 54% utilization. The bank's
outline is derived from the area at the floorplan, 3,748 um2 on a core of
6,942 um2 (54.0%). The spares are made after global placement, like the
clock tree and the repair buffers, which that figure does not count either,
and they add 33.4 um2. Counted with them, the bank starts at 54.5%. We keep
the outline of release 1.1, because the spares take less room than the
tree's and repair's buffers, which the 46% of free area is for, and the
bank's die, at 7,297 um2, has only 1% left under its outline target of
7,370 um2.

Making a change
^^^^^^^^^^^^^^^

A change is a file in ``eco/`` that names the pins to patch and the spares to
use, and ``make eco-bank`` or ``make eco-top`` applies it to the routed
release database of its level. The stage wires the spares in, routes again
only the nets whose pins changed, and writes the final database, DEF, GDS,
netlist and parasitics of the changed level. The bank's stage also writes its
timing views again, one corner a session, and the top's stage places the
changed bank. No cell is added, removed, resized or moved, and fill stays,
so the base layers of the release hold. The router may still move a wire of
a neighbouring net that no pin change touched, which the frozen check of
sign-off then counts as a rerouted net.

Each level's change has a sign-off configuration of its own with the same
limits and a frozen table, whose start is the release layout and which
keeps ports, base layers, pins and outline. The function must not change in
such a rehearsal, so both configurations compare with the release's
synthesized netlist. A change of function also brings an RTL patch in
``eco/``, applied to a copy, and its synthesized netlist, as revision 1 does.

Revision 1
^^^^^^^^^^

Revision 1 makes pre-color 3 a packet that the ingress pipeline has already
dropped: it is red in both modes, debits neither bucket and gives drop 1
(Interface of the policer subsystem, Marking). It also puts the revision into
``STATUS[7:4]``. Both are made in metal on release 1.2, and
``eco/revision1/`` holds the patches to copies of the RTL, the model and both
benches, and the change files of both levels. Make applies the patches in the
build folder, so that ``rtl/`` and ``tb/`` still rebuild release 1.2.

In the bank the change sits on the marker's early inputs, the B5 registers
of the pre-color, the mode and the red drop action, which arrive about
100 ps after the clock and feed only the marker. The token comparisons, which
set the bank's worst path into the B6 token registers, are not touched. The
registers keep QN only, so the gates work on inverted values, and
``color[1]`` is taken in true polarity from the marker's own inverter:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Replaces
   * - INV and NAND2 of the group beside the marker
     - ``condemned_n = !(color[1] & color[0])``
     -
   * - AO22 of the same group
     - ``mode_n = aware_n & condemned_n``
     - ``b5_color_aware`` at both marker gates that read it
   * - AO22 of the group beside the result registers
     - ``red_drop_n = actions5_n & condemned_n``, with ``condemned_n`` on one
       wire from the marker
     - ``b5_actions[5]`` at the drop select

The gates leave the wires of the ``color[1]`` register alone. The first form
tried took both color registers' outputs directly, and the rerouted
``color[1]`` net then ran beside the last stage of the bank's worst path,
whose slack fell by 0.3 ps from coupling alone. With this form the path
keeps its slack (+41.1 ps at sign-off, bank run 21).

The RTL patch is the exact function of these gates on every cycle, lane
operation or not: ``color == 3`` is ORed into the mode term of the red
condition and into the red drop action, without ``lane_op``. A register-port
operation in a bank slot carries the last lane's pre-color, since the
crossbar keeps the selected lane's fields, and the bank loads its result
registers on every cycle, so on such a cycle the result registers take red
with drop 1. That is harmless because a result is read only with its valid,
and reads and initializations keep their tokens through the debit select,
which is gated by ``lane_op``. A patch gated by ``lane_op`` would differ from
the gates on exactly those cycles, and the equivalence check compares the
result registers on every cycle.

At the top, bit 4 of the register port's read data gets the status-read
term of bit 0 with a constant 1 in place of initialization done. One AO22 of
the ``mgmt_clk`` group does it: ``d4 = (status_read & reset_released) | d4_old``.
No spare flop is used at either level, since the change needs no state.

``signoff/meter_bank_rev1.toml`` and ``signoff/policer_rev1.toml`` sign the
change. Their design files name the patched copies, their reference for
equivalence is the patched RTL synthesized again, their frozen table starts
at the release layout and keeps ports, base layers, pins and outline, and
their goals allow no cell added, removed or moved. The change has its own
hand-off folder and committed views in ``eco/revision1/views/``.
