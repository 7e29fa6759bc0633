Design review
=============

The plan was reviewed twice. The first review (DR) worked concrete cases
through the plan, and the second (SR) did the same on the plan as revised
after the first. A third review (FR) worked through the Floorplan and Power
sections as rewritten for the smaller outline of release 1.1. Each review was made from the plan and the requirements
alone. Every finding below has its fix in the specification or the
interface, and the last column names the testbench run (``+test=NAME``)
or layout run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - With four requests arriving and four served each cycle, a sweep slot
       taken every 1,024 cycles leaves one request queued for good each
       time, so after about eight sweeps the latency is about 22 cycles.
     - high
     - The sweep runs beside the lane operations on a memory that they do
       not read, and takes a slot only when traffic reads its memory in every
       cycle for the interface's waiting time.
     - ``+test=workload`` (spread meters at the default tick for at least
       10,000 cycles, every latency and the queue occupancy logged)
   * - DR-2
     - Lanes 0 and 1 send back to back to one meter and lane 2 to another
       meter of the same bank. Lane 1 is refused by the same-meter rule each
       time the pointer reaches it, and the pointer moves on, so lane 1 never
       progresses.
     - high
     - A lane refused by the same-meter rule keeps the pointer and wins the
       next cycle (widened by SR-2).
     - ``+test=starvation``, no-starvation property in the pipeline model
   * - DR-3
     - Committed 8 x 2^-10 and peak 8 x 2^0 with a 4,000-byte peak burst
       give a common unit of 1,024 ticks, so the peak bucket gets 8,192 bytes
       at once, clamped to 4,000, and a 0.8 Gb/s flow that RFC 2698 never
       marks red is half red. Below an exponent of -15 nothing refills.
     - high
     - First the profile rule limited the refill per unit. The common unit
       is now gone (SR-1), so lumps cannot occur, and the exponent floor
       stays in the profile rule, checked at profile write.
     - ``+test=tick0`` (this profile and flow against the reference model),
       ``+test=management`` (out-of-range profile flagged)
   * - DR-4
     - At the 64-cycle tick a committed bucket of 500,000 bytes at 10 bytes
       a tick, drained and idle for 100,000 ticks, should be full but gets
       only 327,680 bytes from the 2.1 ms clamp. A refilling sweep cannot
       help because the meter word does not name its profile.
     - high
     - The profile rule requires every burst to refill within the clamp,
       checked at profile write, and the tick select was widened to move
       that range.
     - ``+test=tick0`` (drained in-range bucket idle for three clamp periods,
       then a burst), ``+test=management`` (out-of-range profile flagged)
   * - DR-5
     - A sweep one cycle behind a lane operation on the same meter reads the
       word before the lane writes it, finds it past the clamp, and writes
       the old tokens back one cycle after the lane's write.
     - medium
     - The sweep skips a meter with an operation in flight, and a lane
       operation that enters behind the sweep on its meter cancels the
       sweep's write.
     - ``+test=tick0`` (requests one to six cycles around a visit, past the
       clamp and with an injected single-bit error, then a meter read),
       pipeline model
   * - DR-6
     - A grant in one cycle reads the single-port profile SRAM in the next,
       which is also the cycle of a profile write, so either the request is
       metered with the wrong word or that lane's copy misses the write.
     - high
     - A profile write blocks every lane's grant in the cycle before it, and
       a read-back blocks its own lane's grant the same way.
     - ``+test=management`` (four lanes at full rate while profiles are written
       and read back at several cycle phases, then the four copies compared)
   * - DR-7
     - A meter initialize sent right after reset is acknowledged and then
       overwritten by the initialization. A two-cycle ``mgmt_rst_n`` ends
       before a meter read completes, so the late completion acknowledges the
       next transfer with old data.
     - high
     - The core takes no command in reset or initialization, a transfer
       starts only with both handshake levels low, and each reset has a
       minimum length that covers the longest operation and both
       synchronizers.
     - ``+test=reset_core``, ``+test=reset_mgmt`` and ``+test=reset_both`` (each reset alone and both together at minimum
       length, in every cycle of a meter read and of a profile write, then an
       access in the first cycle after the reset)
   * - DR-8
     - With the bypass in B3 and the new tokens made in B5, the operation two
       cycles behind needs them within one period, about 1,330 ps at SS.
     - high
     - The time bypass stays in B3. The tokens go from the older operation's
       B6 result register to the younger one's B6 through its B5 register,
       and the length comparisons move earlier.
     - bank synthesis run (setup at SS ending at the token bypass
       registers), ``+test=throughput`` (one meter)
   * - DR-9
     - Eight SRAMs in two rows of four leave six facing the back of another
       macro, so their 474 nets squeeze through 16.8 um of M2 and M4 at 77%
       and add 40 to 50 ps to B2, which has no slack for it.
     - high
     - Four face-to-face pairs around vertical channels that hold the first
       read-select level and the hold cells, opening onto a middle band.
     - bank floorplan run and bank global route run (overflow by region),
       B2 setup at SS in the bank placement run
   * - DR-10
     - The plan claimed about 13 cycles of latency while its own list made
       15, and it put the multiply, shift and saturation (about 1,120 ps at
       SS on RVT) in one stage.
     - medium
     - Requests go straight into the queue, the crossbar sits beside the
       banks so one wire stage goes, and the refill takes B4 and B5. The
       count is now 13 registers and 4 cycles spare.
     - ``+test=workload`` (largest latency), bank synthesis run (setup at SS
       on B4 to B6), SLVT share in the top route run
   * - SR-1
     - For the valid profile committed 12 x 2^-8 (burst 1,500) and peak
       11 x 2^0 (burst 2,816), the common refill unit lets 1,500-byte packets
       sent every 64 ticks pass one per 256 ticks, 5.9 bytes a tick instead
       of 11.
     - high
     - Each bucket refills on its own by the exact formula, which carries the
       fraction of a byte from one update to the next.
     - ``+test=tick0``
   * - SR-2
     - With the pointer resting on idle lane 0, lanes 1 and 3 always on
       meter M and lane 2 on meter N of one bank, the hold never applies
       because the refused lane is not at the pointer, so the grants
       alternate between lanes 2 and 3 and lane 1 is never granted.
     - high
     - The hold applies to the first requesting lane found from the pointer.
     - ``+test=starvation``, pipeline model
   * - SR-3
     - An idle meter polled by meter reads in the sweep's visit cycle has
       its visits skipped without its time being rewritten, so after two
       skipped visits the time wraps and the next packet gets almost no
       refill.
     - high
     - The meter read writes the meter back as the sweep would, so every
       operation that makes the sweep skip also refreshes the time.
     - ``+test=tick0``, pipeline model
   * - SR-4
     - With the time taken as the cycle count shifted by the tick select, a
       change of the tick select rescales the count, so the time jumps by
       more than the clamp and empty buckets fill at once.
     - medium
     - A prescaler and a separate 16-bit time counter, so a change of the
       tick select affects only later ticks.
     - ``+test=management``

Floorplan review for release 1.1
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - FR-1
     - The test section planned the chains on about 1,100 flops a bank and
       1,000 a chain, where a bank has 1,970 flops and six chains hold about
       1,627.
     - medium
     - The chain plan now gives the built counts.
     - scan flush, ``make check-scan-top``
   * - FR-2
     - The Power section gave the top 2.0% and a bank 1.0% and then claimed
       1.0% of the 3% left for the chip's grid, which the requirements do
       not share with the chip.
     - medium
     - The claim is taken out. The integration notes state the drop from
       ideal supplies at the pins and leave the chip's own grid apart.
     - sign-off ``ir``, both levels
   * - FR-3
     - The four profile SRAMs (4 mW each by the requirements) had no supply
       path or current in the Power section, and their M4 supply bars are
       out of reach of the rails.
     - medium
     - A subsection gives their M5 macro grid, its landings and their
       current.
     - sign-off ``ir`` and ``lvs``, top
   * - FR-4
     - The height sum used a 2.16 um channel, but the north banks sit on
       the M4 tracks at 89.952 um, so the channel is 2.20 um and the band
       16.16 um.
     - low
     - The sum now gives 16.16 + 87.75 + 2.20 + 87.75.
     - own floorplan rules
   * - FR-5
     - 637 nets at 48.6 tracks per um and 70% use need 18.7 um of middle
       band, not about 18.
     - low
     - Stated as 18.7 um, with the built 18.39 um 2% under it.
     - bank run 10
   * - FR-6
     - A 0.504 um M5 strap with its 0.072 um spacing blocks 14 of 30 tracks
       in each 1.447 um (46%), not 11 (36%).
     - low
     - Corrected. The bank's buses run east on M2 and M4.
     - bank run 11, routing
   * - FR-7
     - Over a bank the M5 to M8 stacks leave about half of M7, not more than
       half.
     - low
     - Corrected.
     - top run 16, routing
   * - FR-8
     - The band's area in a 13.5 um band was quoted at 51%, where the same
       cells give 53% to 54%.
     - low
     - Run 14's own area (1,797 um², 54%) is quoted.
     - top run 14
   * - FR-9
     - The bank was said to need two thirds of the plan's area (81% by the
       figures), and hold cells were put at 4% of a bank's cell area
       (about 6%).
     - low
     - Both corrected.
     - bank run 11, clock report
   * - FR-10
     - 66.1 mW at 0.7 V is 94.4 mA, the old grid's landings at 1 and 3.1 um
       did not fit a 4 um pitch, and a pair of register files has 420 pins,
       not 288.
     - low
     - Corrected.
     - none needed


Spare cells and scan chains review for release 1.2
--------------------------------------------------

The Engineering changes section and the new chain plan were reviewed against
the requirements, the scripts that build them and the built spare maps. The
chain arithmetic, a two-bit counter with enable and compare built from one
group, the use of a clocked spare flop without breaking its chain, the load
of one tie cell on 30 inputs, the spares' survival to the routed layout and
the utilization figures were worked through and hold.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ER-1
     - The east half of the spine has one of the nine spine groups for a
       third of the spine's logic, and its cells near ``u_bank3`` lie up to
       99.5 um from a group (median 29.6 um; top run 20).
     - medium
     - Fixed in bank run 17 and top run 21: the groups are spread by
       cutting the logic in two, in proportion to area, until a share holds
       one group. The spine's east half now has three groups, a median of
       15.3 um and a farthest cell at 76.7 um, at the spine's south end
       where its logic is thinnest (Engineering changes).
     - spare reach report of each level's flow
   * - ER-2
     - The region counts in the specification did not match the spare map
       (band 14 not 15, bank middle band 4 not 6).
     - low
     - Corrected from the map.
     - spare map
   * - ER-3
     - The reason given for fixing the spares said the band is full after
       global placement, which the Floorplan section's 44% contradicts.
     - low
     - Reworded: the legalizer moves cells out of the crowded lane clusters.
     - none needed
   * - ER-4
     - The text said each clock's cells spread its groups, while the script
       counts every combinational cell with ``core_clk``.
     - low
     - The text states the script's rule.
     - none needed
   * - ER-5
     - Chain 6 passes 1,710 flops once the top gains 29 flops, and the bank's
       chain length is repeated by hand in the top's settings.
     - low
     - The margin is stated. The scan shift check fails on any chain over
       the bound.
     - scan shift check, its balance fault

Revision 1 review
-----------------

The plan's Revision 1 section was reviewed against the requirements and the
built project before the change was made. The configurations and make rules
named below belong to release 1.3 (commit 5760908); revision 1 has since been
folded into the RTL. The review found that the marker's
mode, pre-color and action inputs are B5 registers feeding only the marker,
that the bank's worst path does not pass through the patched inputs, that
hold from the B5 registers only gains delay, and that scan and reset are
unchanged with combinational spares alone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV-1
     - With ``REVISION`` at 1, ``STATUS`` reads 0x11, so the bench's start-up
       compare, its check that bits [31:1] read 0 and the reset bench's
       compares of 0 and 1 fail on every run.
     - high
     - The bench patch expects bits [7:4] at 1 in the start-up compare and
       in every ``STATUS`` read, and the reset bench patch expects 0x10
       during initialization and 0x11 after. ``REVISION`` is in the
       interface's register table.
     - every run of the patched bench, the patched reset bench, and
       ``make rev1-bench-reject`` (both fail on release 1.2's RTL at the
       revision read)
   * - RV-2
     - The read-beside-lane test sends color-blind requests with pre-colors
       0 to 3 and expects 900 green results; the reset bench expects drop 0
       for pre-color 3 on zero profiles; the interface says a request of
       length 0 is green with zero profiles.
     - medium
     - The read-beside-lane test keeps to pre-colors 0 to 2, the reset bench
       expects red with drop 1 for pre-color 3, and the interface's sentence
       names pre-color 3.
     - ``+test=management`` and the reset check of revision 1
   * - RV-3
     - The rehearsal's sign-off configurations compare with the release's
       synthesized netlist and run the frozen RTL and bench, so they cannot
       judge a change of function, and ``make signoff`` never signs one.
     - high
     - ``signoff/meter_bank_rev1.toml`` and ``signoff/policer_rev1.toml``
       name the patched copies and the patched RTL synthesized again, and
       ``make signoff`` runs them and the own checks on the changed
       netlists.
     - sign-off of revision 1 at both levels (``equiv``, ``rtl``, ``bench``,
       ``gatesim``)
   * - RV-4
     - A register-port operation in a bank slot carries the last lane's
       pre-color, and the bank loads its result registers on every cycle.
       Gates on the mode and action inputs make that cycle red with drop 1,
       and an RTL patch for lane operations only would not, so the
       register-by-register comparison fails.
     - medium
     - The RTL patch takes the gates' form, with ``color == 3`` ORed into
       the mode term and the red drop without ``lane_op`` (Policer subsystem
       specification, Revision 1).
     - ``equiv`` and ``rtl`` of revision 1, and the register operations
       beside pre-color 3 in ``+test=precolor3``
   * - RV-5
     - The release configurations compare the committed views with the
       release build, and the change needs its own netlist, parasitics and
       spare map, so one set of committed views fails one of them.
     - medium
     - The change has its own hand-off folder and committed views in
       ``eco/revision1/views/``, compared by its own configurations; the
       release 1.2 configurations keep ``views/``.
     - ``signoff run --release`` on the revision 1 configurations

1.25 GHz grade review
---------------------

The plan's section on the 1.25 GHz grade was reviewed against the
requirements and release 1.3 before any RTL or constraint changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SG-1
     - The held testbench was release 1.2's. It reads ``STATUS`` as 0x01 and
       expects pre-color 3 to be metered, so it fails on the folded RTL at
       its first ``STATUS`` read, and a revision 1 bench in ``tb/`` would
       differ from the held copy.
     - high
     - The held bench, model and reset bench are revision 1's, exactly as
       release 1.3 ran them, and ``tb/`` takes them unchanged.
     - sign-off's ``lock`` check, and the bench on the folded RTL at both
       clocks (``make ci``)
   * - SG-2
     - Moving the register files' clock earlier narrows the clock window but
       takes the time from the B7 write (write syndrome, encoder, lane or
       sweep select, the bus to eight files and 55 ps of setup).
     - high
     - Only the read clock may move earlier. The write clock stays late for
       the B7 write, and no B7 logic is on the lane's path at 0.8 ns (B7 has
       +20.0 ps after the tree in bank run 22).
     - the B7 class of every run record of the grade, and its signed-off
       paths
   * - SG-3
     - Scaling the lane budgets to the period (320 ps in, 360 ps out) would
       grant 80 and 90 ps that the requirements do not, because the
       ingress pipelines' wires keep their length.
     - high
     - The grade keeps 400 ps in and 450 ps out, which leaves 335 ps to the
       lane logic for an input. The late lane valid only selects between
       counts and flags worked out ahead (``lane_queue``).
     - the grade's port budgets in sign-off, flat timing in all four
       contexts
   * - SG-4
     - The bank's 1.0 GHz port split (550 ps in, 650 ps out) leaves an output
       120 ps at 0.8 ns for about 157 ps of clock to pin.
     - medium
     - The split is derived again for 0.8 ns (the top keeps 520 ps in and
       580 ps out; Policer subsystem specification, Port budgets of the
       grade) against the run from a south bank to the return registers.
     - the bank's sign-off at the new budgets, flat boundary paths
   * - SG-5
     - The bank keeps the 1.0 GHz freeze outline, whose utilization band
       leaves about 140 to 180 um² of standard-cell growth, while closing
       0.8 ns usually grows cells.
     - medium
     - Timing comes from restructured logic and the synthesis target before
       any upsizing, and threshold-voltage swaps only where a path still
       misses. The grade's bank netlist is 54.6% at the floorplan (band 52
       to 56%).
     - the floorplan rule's utilization in ``make ci``, the die-area goals
       at both clocks

Memory clock gating review
--------------------------

The plan's section on gating the memory clocks for release 2.1 was reviewed
against the requirements and release 2.0 before any RTL or script changed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - PW-1
     - The bank's clock-tree hook takes the sixteen memory clock pins off
       the net and hangs both pins of a file from one buffer off an ungated
       leaf, and the hookup check accepts only buffers and inverters, so a
       gated bank stops at the tree, or with the check relaxed its gates
       drive nothing.
     - high
     - The hook holds back each gate's clock input in place of the pins and
       hangs it on the tree after it is built, the write gates where a leaf
       buffer stands and the read gates one buffer higher, so that the gate's
       delay comes out of the tree above it. The hookup check accepts exactly
       one clock gate, with its test enable from ``scan_en`` through buffers,
       between a register-file clock pin and the tree, and no gate on any
       other macro clock pin.
     - the bank's tree log (16 pins behind their gates),
       ``check-clock-hookup-bank`` and its three fault inputs (open, on the
       clock port, on the ungated net), the clock report's window and
       insertion
   * - PW-2
     - No limit judges power, so a build with its gates bypassed signs off at
       375 mW, and the top takes each bank's power from whichever bank run
       ended last.
     - high
     - Each configuration carries a ``power_mw`` goal (bank 40 and 32 mW,
       top 210 and 170 mW), and each top names its grade's bank report, so a
       lost gate fails at its own level and run order no longer decides the
       top's power.
     - sign-off's ``power`` and ``goals`` at all four configurations;
       release 2.0's bank at the 1.25 GHz goal fails (82.5 mW,
       runs/power-01-baseline.rst)
   * - PW-3
     - The bank writes row 0 of every file while reset is held, so a check
       that nothing is written in reset fails at every opening reset, and an
       extra bench that looks inside the design breaks the bench rules.
     - medium
     - The checks sit in the RTL of ``bank_store``: every edge with
       ``ren_in`` or ``wen_in`` high must reach the file, the initialization
       included, and the write gate, whose enable is exact, passes no edge
       without a write. The read gate's enable is wider (every sweep visit
       due at the file), so it has no converse check.
     - the bench and reset benches with the checks compiled in; the bad input
       that narrows one write gate's initialization term fails sign-off's
       bench (``[[fault]]`` of meter_bank_1g25) and the reset bench
       (``fault-narrow-gate``); in sign-off's mutant draw the bench catches
       the write gates' enable without its initialization term (105) and
       the read gates' sweep term inverted (15)
   * - PW-4
     - The reset-X and ECC benches compile the RTL with the memory models
       only, so a kit gate in ``bank_store`` is an unknown module.
     - medium
     - The gate's wrapper (``bank_clock_gate``) is one of the bank's sources,
       and every simulation of the RTL compiles the kit's cell models.
     - ``check-reset-x``, ``check-ecc-bench``, the reset check's fault
       inputs and ``mutants-precolor3`` on the gated RTL
   * - PW-5
     - The profile memories' clocks run in every cycle, so their instance
       power cannot show idle time, and the rule for gating them cannot
       decide.
     - medium
     - The decision is taken from ``ce_in`` in the release 2.0 workload:
       0.764 duty in every lane at 1.25 GHz, in a few long idle stretches, so
       a gate could save at most 3.2 mW of the top's 181.6 mW expected. The
       profile memories are not gated.
     - the specification's Clock gating of the register files,
       runs/power-01-baseline.rst

Strip derivative review
-----------------------

The plan's section on the strip derivative (release 3.0) was reviewed
against the requirements and the compact top of release 2.1 before the
strip's flow was written.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - ST-1
     - With each queue under its own lane's pins and the arbiters at the
       middle, the one-cycle arbitration loop (queue heads, arbiters, grant
       and pop) spans about 270 um, where the compact top had +16.5 ps after
       its tree; its ends share only the clock root. A wire stage cannot
       help, since a stage inside the loop halves the spread throughput.
     - high
     - The four queues, the four arbiters, the time counter and the
       management block's core side stand in one middle region, 170 um
       tall, centred on the middle channel; each lane's pins stay in its
       quarter, and the lane inputs of lanes 0 and 3 and ``req_ready`` are
       held to their budgets. The region only guides global placement: kept
       through legalization, it pushed the arbiters' logic and the repair
       buffers up to 85 um outside and the loop lost about 150 ps.
     - the path classes of the strip's trial (arbitration loop +17.4 ps,
       lanes 0 and 3 inputs +13.4 ps, ``req_ready`` +67.4 ps after the tree
       at 0.8 ns; +217.4, +214.0 and +268.0 ps at 1.0 ns) and flat timing
       after the tree at both corners (strip run 13 of the run record
       *Strip run 01 to 13: trial of the strip top through placement and
       the tree*)
   * - ST-2
     - A wire stage on one bank's path only would let results from two
       banks reach a lane's return register in one cycle, where the OR
       merges them.
     - medium
     - No class missed after the floorplan, so no stage was added and the
       strip's RTL is release 2.1's. The rule stands for any later stage:
       the same stage on every bank's path, under a top parameter whose
       default keeps release 2.1, never inside the arbitration loop.
     - the strip's trial: every long class met at placement, after the tree
       and at global route; the bench and the equivalence at both settings
       would come with such a parameter, and none exists
   * - ST-3
     - The plan put the register port and scan on the north edge, which
       gives up requirement 10's west edge that the strip can keep.
     - low
     - ``mgmt_*``, ``mgmt_clk``, ``mgmt_rst_n`` and ``scan_*`` stand at the
       north end of the west edge above lane 0's pins, 0.6 um apart, with
       the management block's ``mgmt_clk`` side below them. The scan inputs
       of the south banks are then 300 um from their pins; the strip's flow
       takes their wire bound 175 ps shorter, since the bank's view credits
       its clock insertion against them.
     - the strip's floorplan rules (pins on the west edge, the register
       port and scan above lane 0, the pin order), their bad input, and
       flat timing after the tree (the south banks' scan inputs at +93.1
       and +94.6 ps)

Release 3.1 review
------------------

The plan's section on release 3.1 (defined scan outputs, the strip's lane
output registers and its spares) was reviewed against release 3.0 before
the changes were made.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SO-1
     - A pattern captures with ``scan_en`` low, so the new gate holds
       ``scan_out`` at 0, and the captured bit of the chain's last flop
       reaches the pin only after ``scan_en`` rises, before the first shift
       edge. With ``scan_en`` held constant in both modes, sign-off never
       times that path, and a gate fed from the end of the scan-enable
       buffering (1.5 ns deep on the compact top at SS) could unload a 0
       first while sign-off passes. The scan shift check only shifted.
     - medium
     - The gates take ``scan_en`` from the pin's buffer, ahead of
       ``scan_en_tree``. Shift mode holds the root at 1, not the pin, and
       bounds the pin to each ``scan_out`` at 250 ps. The
       scan simulation captures once and checks the first unload bit of
       every chain.
     - sign-off's shift-mode timing of the bound; the floorplan rule
       ``scan_out gates`` and its bad input (chain 0's gate moved 25 um or
       more from its pin); the scan shift check on both routed tops and its
       bad inputs (a gate left out, a gate whose enable comes a clock late)
   * - SO-2
     - Release 3.0 already shared the strip's spare groups by logic area, so
       a share per quarter gives the south quarter its two groups again; its
       farthest logic cell lay 103.9 um from a group because both stood at
       one end. A bound taken from the same run's compact top moves with
       that layout.
     - medium
     - The strip places its groups by distance, at an even pitch along the
       spine, and the floorplan rules of both tops hold the farthest logic
       cell to a fixed 76.7 um, the compact top's figure of release 1.2.
     - the floorplan rules of both tops and their bad input; the spare reach
       reports
   * - SO-3
     - With ``scan_en`` held at 0 in functional mode, ``scan_out`` is
       constant there, and a Liberty view written from the functional
       constraints has no arc to it, where release 3.0's had one through
       the last flop.
     - low
     - Each hand-off folder adds shift-mode Liberty views at three corners
       (100 MHz, scan-enable buffering at 1, the ``scan_en`` pin live).
     - ``make handoff``, and the views compared by the sign-off
       configurations (``[[rebuilt]]``)
   * - SO-4
     - The plan named the 3.0 placement as the bad input of the output
       register rule, which would mean a committed placed database.
     - low
     - The rule runs on every new placement, and its bad input moves one
       lane's output register into another quarter of the built database.
     - the strip's floorplan rules and their reject target
