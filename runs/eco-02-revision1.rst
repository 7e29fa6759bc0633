Revision 1: pre-color 3 and the revision field in metal
=========================================================

Revision 1 is the first change of function made in metal on a release. A
lane operation with pre-color 3 is red in both modes, debits neither bucket
and gives drop 1, and ``STATUS[7:4]`` reads 1 (Policer subsystem
specification, Revision 1; Interface of the policer subsystem, Marking and
Revisions). It is built on the databases of release 1.2 (bank run 19, top
run 24) and released as 1.3.

The change
----------

``eco/revision1/rtl.patch`` changes two files. In ``bank_marker.sv``,
``color == 3`` joins the mode term of the red condition and the red drop
action, with no ``lane_op`` term, which is what the gates do on every cycle.
In ``mgmt_port.sv`` the status read loads ``{24'd0, REVISION, 3'd0,
init_done}`` with ``REVISION`` 1.

The gates, from ``eco/revision1/bank.tcl`` and ``eco/revision1/top.tcl``:

.. list-table::
   :header-rows: 1

   * - Level
     - Spare
     - Function
     - Distance (um)
   * - bank
     - ``spare_g06_inv0``
     - ``color[0]`` from the register's QN
     - 7.8
   * - bank
     - ``spare_g06_nand0``
     - ``condemned_n``, from ``color[1]`` at the marker's inverter and
       ``color[0]``
     - 7.7
   * - bank
     - ``spare_g06_andor0``
     - ``mode_n = aware_n & condemned_n`` into both marker gates that read
       the mode
     - 6.5
   * - bank
     - ``spare_g14_andor0``
     - ``red_drop_n = actions5_n & condemned_n`` into the drop select
     - 6.8
   * - top
     - ``spare_g23_andor0`` (``mgmt_clk`` group)
     - ``d4 = (status_read & reset_released) | d4_old`` into
       ``mgmt_rdata[4]``
     - 6.6

Distances run from the spare's center to the cell that it serves. No spare
flop is used, since the change holds no state. The bank's four gates come
from two groups: one beside the marker's mode gates, and one beside the
result registers about 42 um to the north, joined by the one ``condemned_n`` wire.
Taking the drop gate from the marker's group as well would have needed two
wires of that length.

Three forms of the bank's gates
-------------------------------

The bank's worst path at sign-off runs from the token registers through the
token sum and the limit select into ``b6_tokens[19]`` (+41.1 ps in release
1.2), and the change must not lengthen it. Its last stage lies between the
color registers and the marker's gates, so every route from those registers
to the spares passes beside it.

.. list-table::
   :header-rows: 1

   * - Form
     - Gates
     - Worst path, flow's timer
     - Sign-off
   * - 1
     - NOR2 of both color registers' QN and AO22 of the mode in group 06,
       INV and NOR2 of the drop in group 14
     - +37.1 to +36.8 ps
     - +41.1 to +40.8 ps (bank run in the working tree, all checks passing
       but the record)
   * - 2
     - as 1, with the mode gates in group 05 beside the color registers
     - +37.1 to +36.6 ps
     - not run
   * - 3
     - INV of ``color[0]``, NAND2 with ``color[1]`` from the marker's own
       inverter, AO22 of the mode, AO22 of the drop in group 14
     - +37.1 to +37.1 ps
     - +41.10 to +41.15 ps (bank run 21, the release run)

In form 1 the router rebuilt the net of the ``color[1]`` register, which
gained two loads, as a straight M3 trunk past the output of the path's last
gate. The cells and wires of the path did not change, but the extraction
gave its last net 0.03 fF more coupling, and the path lost 0.3 ps. Moving
the mode gates south in form 2 made it worse. Form 3 leaves the ``color[1]``
register's net alone by taking ``color[1]`` from the inverter that the
marker already has, and the path keeps its slack.

Old checks that the change touches
----------------------------------

Each is patched in ``eco/revision1/bench.patch`` or
``eco/revision1/reset_bench.patch``. No other old check changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Reason
   * - start-up compare of ``STATUS``
     - expects 0x11, not 1
     - the revision field (RV-1)
   * - ``check_status``, which every ``STATUS`` read of the bench goes
       through (reset values in ``+test=management``, the ignored write to
       ``STATUS``, the reads during resets, ``check_register(ADDR_STATUS)``)
     - expects [31:8] at 0, [7:4] at 1 and [3:1] at 0, not [31:1] at 0
     - the revision field (RV-1)
   * - ``read_beside_lane`` in ``+test=management``
     - pre-colors 0 to 2, not 0 to 3
     - the test expects 900 green results, and pre-color 3 is now red
       (RV-2)
   * - the model's ``STATUS`` value
     - [7:4] at 1
     - kept in step with the bench; the bench does not use it for
       ``STATUS``
   * - reset bench, ``STATUS`` during and after initialization
     - 0x10 and 0x11, not 0 and 1
     - the revision field (RV-1)
   * - reset bench, requests with pre-color 3 on zero profiles
     - red with drop 1, not drop 0
     - pre-color 3 forces the drop (RV-2)

The model (``eco/revision1/model.patch``) makes pre-color 3 red in both
modes with no debit and drop 1, also on an uncorrectable word.

New tests
---------

``+test=precolor3`` checks every case against the patched model and against
values worked out in the test from integer rates of 4 and 8 bytes a tick:

- ``STATUS`` reads 0x11 after start-up, 0x10 during a core reset and 0x11
  after it.
- Eight profiles, color-blind and color-aware, with red mark 0 and 1 and red
  drop 0 and 1, the green and yellow actions the opposite of the red ones.
  On each: pre-color 3 of length 2,500 and of length 0 on full buckets (red,
  the red mark, drop 1); a meter read of both token counts and ``last``
  (refill only, ``last`` at now); a pre-color 0 packet of 2,800 that is
  green only if nothing was debited; pre-colors 2 and 1 as before; red by
  the peak bucket with pre-color 0 and 3.
- Pre-color 3, 0, 3, 0 on one meter of each bank at the two-cycle spacing.
- Pre-color 3 on a word with an injected uncorrectable error (red mark,
  drop 1, the error counted, the meter read back as 0, 0 and now), and on a
  word with a single-bit error.
- Register-port initializations and reads in a bank's slots while all four
  lanes send pre-color 3 to that bank, so that the management cycles carry
  pre-color 3 (RV-4); the reads are checked and every lane result is red
  with drop 1.
- 1,500 cycles of random traffic with all four pre-colors against the model.

The sustained workload's random requests already carry all four
pre-colors: 10,176 of its 40,960 requests have pre-color 3. It still gives
4.000 operations a cycle with every result after 12 cycles, and the
throughput test 1.000 (one bank), 0.500 (one meter) and 2.607 (random).

The patched benches on release 1.2's RTL
----------------------------------------

``make rev1-bench-reject`` runs the patched bench's ``+test=precolor3`` and
the patched reset bench on the unpatched RTL. Both fail, at the revision
read and at pre-color 3::

    ERROR t=353.3ns cycle 353: STATUS read 0x00000001, expected revision 1 in bits [7:4]
    ERROR t=2111.5ns cycle 2112: lane 1 meter 3200 profile 10 length 2500 pre-color 3
      arbitrated 2099: result color 0 mark 1 drop 1, expected 2 0 1
    ERROR t=81.3ns: STATUS reads 00000000 during initialization
    ERROR t=397.0ns: lane0 result color 10 mark 0 drop 0, expected color 10 drop 1

Mutants of the new logic
------------------------

``make rev1-mutants`` (``eco/revision1/mutants.sh``) runs eight one-line
mutants of the patched RTL against ``+test=precolor3``, and the revision
mutants against ``+test=management`` too:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
   * - ``condemned`` on pre-color 2
     - killed
   * - mode without ``condemned``
     - killed
   * - red drop without ``condemned``
     - killed
   * - red drop AND ``condemned``
     - killed
   * - yellow term on ``color_aware`` instead of the mode
     - survives, equivalent: with pre-color 1 ``condemned`` is 0, so the
       mode equals ``color_aware``
   * - ``REVISION`` 0, ``REVISION`` 3
     - killed
   * - initialization done moved to bit 1
     - killed

The survivor was proved equal to the patched marker by equivalence of the
two modules in a scratch run, which also found the red drop mutant unequal.
The script fails if a mutant other than the named equivalent one survives,
and it failed as it should when run with no mutant named as equivalent.
Sign-off's own mutants check runs on the patched copies too, in CI and in
the change's sign-off.
