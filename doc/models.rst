Protocol models
===============

Three Murphi models check the protocols of the policer ahead of and beside the
RTL. The messages model (``model/messages.m``) follows lane requests, grants
and results, and the register port's four-phase handshake across the two
clocks with both resets. The pipeline model (``model/pipeline.m``) follows one
meter bank cycle by cycle, with its arbiter, the stages B0 to B7, the bypass
and the sweep. Both abstract the data, so they check order, ownership of each
meter's state and progress, not the metering arithmetic. The sweep pace model
(``model/sweep.m``) follows one bank's sweep against any traffic and tick
length, and checks that no visit is lost.

``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the checker with ``cc -O2 -mcx16``, runs it on four threads and
fails on any error and on any cover that is never reached. The generated C,
the checkers and their logs go to ``build/model/``. The models run outside CI.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time, 4 threads
     - Result
   * - messages
     - 6,027,054
     - 27,656,494
     - 48 s
     - no error, 8 covers reached
   * - pipeline
     - 14,448,784
     - 59,572,544
     - 93 s
     - no error, 9 covers reached
   * - sweep
     - 18,567
     - 78,884
     - under 1 s
     - no error, 3 covers reached

The figures are from ``make model`` on the committed models with rumur
2025.02.02. The machine was shared with other jobs, so the times vary by about
a third from run to run.

Messages model
--------------

Two lanes, each with a queue of one entry, send requests to two meters. One
start state puts both meters in bank 0, the other puts one meter in each of
two banks, so that lanes meet on one bank in the first and results come back
from two banks in the second. A bank takes two cycles from grant to output,
and the lane's result register follows. The arbiter of each bank applies the
same-meter rule, the pointer rule, the management slot ahead of the lanes and
the blocked cycle of a profile write, as the interface gives them (section
Arbitration).

The register port is modelled as the master, the ``mgmt_clk`` side (request
level, held command, acknowledge and the two-flop completion synchronizer)
and the core side (two-flop request synchronizer, command execution and
completion level). There are four commands. A read of ``STATUS`` is answered
by the port itself. A register access completes in one core cycle. A profile
write blocks every lane for one cycle and writes in the next. A meter
operation takes the bank slot of meter 0 and completes when it leaves the
bank. The two clocks interleave freely with three to five core edges between
two management edges. Each reset pin falls at any time, stays low for at
least its minimum length and rises at any time after that, alone or together
with the other. It reaches its logic through a two-flop synchronizer, and the
logic then resets synchronously, as the interface gives it (section Resets).

.. list-table::
   :header-rows: 1

   * - Check
     - How it is made
   * - results in order per lane
     - every operation past its queue carries its rank in the lane's order, and a result must have rank 0
   * - one result per accepted request
     - the ranks of a lane stay distinct and below its count in flight, requests are taken only with ready, and a core reset drops them all
   * - unexpected messages
     - error for two results to one lane in a cycle, a bank completion that the core does not wait for, a completion that rises at a port holding no transfer, and a request level that rises while the core runs a command
   * - no acknowledge with an old completion
     - each completion carries a flag saying whether it belongs to the transfer that the port holds, and an acknowledge needs it
   * - no command run after its acknowledge
     - the core may start a command only while the port holds its transfer, or on the port's reset value
   * - management reset covers its transfer
     - when the port leaves reset, the core is idle and its completion level is low
   * - no starvation or deadlock
     - a lane waits at most 4 core cycles for a grant, blocked cycles of a profile write not counted, and a transfer ends within 4 management cycles of running core

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - lanes, meters
     - 4 lanes, 4,096 meters
     - 2 lanes, 2 meters in one or two banks
   * - queue depth
     - 16
     - 1
   * - grant to visible result
     - 12 cycles
     - 3 cycles
   * - core edges per management edge
     - 4
     - 3 to 5
   * - longest command
     - about 39 ns
     - about 5 core cycles
   * - core reset and initialization
     - 64 cycles and about 260 cycles
     - 2 and 10 core edges
   * - management reset
     - 16 cycles
     - 2 management edges

The reset lengths are the smallest that pass. One core edge less of reset or
initialization, or one management edge less of management reset, fails (see
below).

The model leaves out the data, the inside of the bank (the pipeline model
covers it), profile read-backs, forced sweep slots, ECC and the registered
reset that reaches the banks a few cycles after the top. A level that crosses
between the clocks is seen at one core or management edge or the next, which
the free interleaving covers, and metastability is not modelled beyond that.

We had to decide the following, where the documents leave it open.

* The port lowers its request level when it sees the completion, and goes
  back to idle when the master lowers ``mgmt_req``.
* The master is reset by the same pin and abandons its transfer at once. It
  may raise ``mgmt_req`` again as soon as the pin rises, while the port is
  still in reset.
* The held command clears with the request level in a management reset, so a
  core that samples it late finds the reset value, a read of ``STATUS``. The
  port in the RTL clears it one cycle later, so the core finds the abandoned
  command instead. Both are allowed, and the model takes the harder case.

What the model found:

* A management reset of one edge in the model lets the abandoned meter
  operation finish after the port has left reset. Its completion then rises
  at an idle port, and if the port took it, it would acknowledge the next
  transfer with the old data. This is DR-7. With two edges the model passes,
  which confirms the rule of the interface (section Resets) that the reset
  must outlast the longest operation and the synchronizers.
* With a core reset and initialization of 11 core edges or less in the model,
  the port acknowledges a completion raised just before the reset and lowers
  its request level, but the core leaves initialization while it still sees
  the old level and runs the command a second time, after its acknowledge.
  The core reset and initialization together must outlast two management
  cycles and the request synchronizer, about 10 ns. The design's 64 cycles
  and about 260 cycles of initialization exceed it by far. A shortened
  initialization in simulation must still meet it.
* A command that completes in the last core cycles before a core reset
  reaches the logic has its completion in the management synchronizer
  already, and the port acknowledges it during the reset (cover reached).
  The interface says that a transfer in progress is not acknowledged until
  initialization is done, which cannot hold in this case, because nothing on
  the management side tells it from a completion before the reset. We take it
  as correct. The command took effect and the reset then cleared it. The
  interface should say so.
* The core can still see the synchronized request up to two core cycles
  after a management reset has lowered the request level, and it starts a
  command then if it has just finished initialization (cover reached). It
  samples the held registers after the reset, so their reset value must be a
  read without side effects, or they must clear later than the request level,
  as the port does.
* The rule that a transfer starts only with both levels low never acts at
  these clock ratios. The model reaches the same states without it, because
  the master's own handshake lasts longer than the return of the completion.
  It would matter only with a slower core clock.

Pipeline model
--------------

One bank is modelled with the arbiter of four lanes, a management requester
and the forced sweep slot. The stages B0 to B6 hold the operations in flight,
the memory takes the word of B6 at the edge that ends it (the B7 write), and
a history of the four last written states sits behind. A read at the edge of
a write returns the old word, as the memory model does. Every operation,
management operations included, reads its meter in B1 and writes it back,
since a meter read writes back as the sweep would (SR-3).

A meter's state is reduced to a lag, which counts the operations granted on
that meter after the one that wrote the state. A new grant ages every state of its
meter by one, in the pipeline, the history, the memory and the sweep. An
operation reads correctly when the time it uses in B3 and the tokens it uses
in B6 both have its own lag plus one.

The bypass follows the specification (section Bypass). In B0 the meter is
compared with B2 to B6, youngest first, and the distance found selects the
source of the time, taken into B3, and of the tokens, taken into B5.

.. list-table::
   :header-rows: 1

   * - Distance in cycles
     - Time from
     - Tokens from
   * - 2
     - B4
     - B6
   * - 3
     - B5
     - history 1 (the word written in the previous cycle)
   * - 4
     - B6
     - history 2
   * - 5
     - history 1
     - history 3
   * - 6
     - history 2
     - history 4
   * - 7 or more
     - memory
     - memory

The sweep reads when B0 holds no operation, because both lane meters share
its memory in the model. It skips the visit when B0 to B6 hold an operation
on its meter, writes six cycles after its read, and a lane operation on its
meter that enters B0 in between cancels the write. It asks for a slot after
three cycles without a free memory (64 in the design, which also asks once
six visits are waiting), and the arbiter then leaves one cycle without a
grant. A new turn comes only when no visit is
open. A lane may choose either meter for each new request, and the sweep
either meter for each turn.

.. list-table::
   :header-rows: 1

   * - Check
     - How it is made
   * - no stale read
     - the time in B3 and the tokens in B6 come from the previous operation on the meter
   * - no lost update
     - every write is newer than the memory word, and the memory is current when nothing on the meter is in flight
   * - sweep never overwrites a newer state
     - the sweep's write has the lag of the memory word it replaces
   * - memory ports
     - the sweep and a lane operation never write one memory at the same edge
   * - bypass source present
     - the place that the distance points to holds the older operation on the same meter
   * - same-meter rule
     - no two operations on one meter in adjacent stages
   * - no starvation or deadlock
     - lane 0 waits at most 10 cycles for a grant, and the sweep reads or skips within 16 cycles of its turn

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - lanes
     - 4
     - 4
   * - banks, memories per bank, meters per bank
     - 4, 8, 1,024
     - 1, 1, 2
   * - forced sweep slot after
     - 64 cycles without a free memory, or six visits waiting
     - 3 cycles
   * - sweep turns
     - every 16 ticks, up to seven waiting
     - any cycle with no visit open

The lanes are alike under rotation with the pointer, so only lane 0 keeps a
wait counter. The two meters are a scalarset, so the checker treats them as
alike. At most one forced slot and one management operation fall into one
wait of lane 0. In the design forced slots are at least 16 cycles apart,
because the arbiter holds off the next forced slot for 15 cycles after one,
and a register transfer takes longer than a wait.

The model leaves out the data, the arithmetic and ECC, profile writes and
read-backs, the top's registers between grant and B0 (a grant enters B0 in
the next cycle), and the sweep reading beside a lane operation that uses
another memory. With both meters in one memory the sweep reads only in a
cycle without a lane read. The memory ports are still checked, because a
sweep write at any offset other than six lands on a lane write.

In the arbiter, a management grant moves the pointer only when the first
requesting lane is refused by the same-meter rule, and a forced slot leaves it
alone. The arbiter in the RTL does the same.

What the model found:

* With the pointer rule of the first plan, which holds the pointer only when
  the refused lane sits at the pointer, lane 0 waits without bound (the run
  was stopped at 30 cycles) when the pointer rests on an idle lane, another
  lane shares its meter and a third uses another meter. This is SR-2. Plain
  round robin starves a lane too (DR-2). With the rule of the interface the
  longest wait is 7 cycles.
* Lane 0 waits up to 8 cycles with a forced sweep slot, 9 with a management
  operation and 10 with both, which are the interface's bounds for these
  cases (section Arbitration). For example, all four lanes send to meter M,
  lanes 1 and 2 then change to meter N, a meter read of M arrives, and
  traffic on the sweep's memory forces a slot. Lane 0 then waits 10 cycles.
  The model checks a wait of 10 cycles at most. It models no profile write or
  read-back, so it does not check the longer waits that these give (up to 14
  cycles with a read-back of the lane's profile copy).
* When the sweep's test for operations in flight covers B0 to B5 only, the
  sweep can read its meter at the edge at which the operation in B6 writes
  it. The read returns the old word, and six cycles later the sweep writes it
  back over the newer state. The test must include B6. B1 to B6 is enough,
  because an operation in B0 uses the memory's read port. The RTL tests B0 to
  B6.
* The cancel of a sweep write is never needed. An operation that enters
  behind the sweep reads after it and writes after it, six cycles after its
  own read, so the model passes with the cancel removed and reaches the same
  states. It does no harm.
* The compare in B0 must reach distance 6, and the youngest match must win.
  Distance 5 alone, or the oldest match first, gives a stale time. The time
  needs two places of history and the tokens four.
* The sweep must write exactly six cycles after its read. Five or seven
  cycles put its write on the same memory and edge as a lane write.

Sweep pace model
----------------

The pipeline model gives the sweep a new turn whenever no visit is open, so
it says nothing about the sweep's pace. The sweep pace model follows one
bank's sweep cycle by cycle with the registers of ``bank_sweep`` (the count of
waiting visits, the count of starved cycles, the slot request and the read in
flight) and those of the arbiter that make the empty slot (the registered
request, the 15-cycle hold-off and the four cycles from the arbitration cycle
to B0). In every cycle the traffic chooses whether the operation in B0 reads
the sweep's memory and whether an operation in flight is on the sweep's
meter, except in the empty B0 cycle of a forced slot. A visit falls due at a
change of time bit 4, which the model allows in any cycle at least 16 cycles
after the last one. That covers every ``TICK`` value and a change of ``TICK``
at any time.

.. list-table::
   :header-rows: 1

   * - Check
     - How it is made
   * - no visit lost
     - a visit never falls due while seven are waiting
   * - pace
     - at most six visits wait
   * - covers
     - six visits waiting, a forced slot reaching B0, a request held off by
       the hold-off

The model leaves out the meters, the data and the write-back, which the
pipeline model covers, and the management port, whose operations count as
traffic in B0.

What the model found:

* With the slot request after 64 starved cycles alone (the rule of releases
  up to 3.1), the checker finds a trace in which traffic on the sweep's
  memory at ``TICK`` 0 lets more visits fall due than forced slots serve, and
  a visit is lost. ``make -C model sweep-reject`` runs that form and must
  fail.
* Asking at two waiting visits also keeps the pace, but then one busy memory
  at ``TICK`` 0 gets its forced slot after 32 ticks instead of the 64 cycles
  that the interface gave before. Asking at six keeps that timing.
* The arbiter's hold-off limits forced slots to one in 16 cycles, which at
  ``TICK`` 0 is exactly the visit rate, so there is no spare rate: with a
  hold-off of 16 cycles instead of 15 more than six visits wait. The pace
  holds with the empty B0 cycle up to seven cycles after the arbitration
  cycle. The design has four.

Cases for the testbench
-----------------------

Each case below comes from a counterexample or a cover of the models. The
bank cycles are counted from the cycle in which an operation is in B0, which
is four cycles after its arbitration cycle.

#. Lane 0 idle, lanes 1 and 3 sending to meter M and lane 2 to meter N of one
   bank at full rate, and lanes 0 and 1 on M with lane 2 on N. No lane may
   wait longer than 7 cycles at its head.
#. All four lanes on one meter of one bank at full rate, lanes 1 and 2 moving
   to another meter of the same bank, and a ``METER_READ`` of the first meter
   during it. Lane 0 waits 9 cycles, or 10 when a forced sweep slot falls into
   the same wait. Lanes that alternate two meters of one memory force the
   slot.
#. At tick select 0, a meter past the clamp, and a lane request to it whose
   B0 cycle is one to eight cycles before the sweep's visit, with no
   operation in B0 in the visit's cycle. At six cycles the sweep reads at
   the edge of the lane operation's write. A ``METER_READ`` afterwards must
   show the lane operation's debit.
#. Two requests to one meter with 2, 3, 4, 5, 6 and 7 cycles between their
   grants, and three in flight on one meter at distances 2, 4 and 6. Every
   result and a final ``METER_READ`` must match the reference model.
#. A core reset that falls zero to three management cycles after the core
   has completed a ``PROFILE_WRITE``. The transfer must be acknowledged
   exactly once, either during the reset (the profile then reads zero after
   initialization) or after initialization (the profile holds the written
   value). The next transfer must get its own data.
#. A management reset of minimum length in every cycle of a ``METER_READ``
   under full traffic, then a transfer in the first cycle after the reset.
   It must be acknowledged with its own data.
#. A transfer made during core initialization, and a management reset that
   lowers the request level zero to two core cycles before initialization
   ends. Whatever the core runs then, no register may change and no
   acknowledge may follow.
