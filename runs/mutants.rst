Mutant survivors
================

The mutant step of lane sign-off run 10 left four survivors, and that of top
sign-off run 7 left six. Each one was read against the RTL and sorted into
two kinds. Either a test at the top's ports can tell it, or no test can. Two
survivors at the top were of the first kind and now have runs that catch
them. The other eight stay, with the reasons below.

Survivors before
----------------

===== ===== ======================================================= ============ =====================================================
Level No.   Mutant                                                  Kind         Reason
===== ===== ======================================================= ============ =====================================================
lane  2     ``cmd_hash.sv:42``, bit 9 of model 0's hash inverted    none         A constant XOR maps each index and check pair to
                                                                                 exactly one other, so a context only moves to
                                                                                 another word, and a block open clears every word
                                                                                 of its slot.
lane  92    ``cmd_lane_ctrl.sv:135``, ``lane_quiet`` stuck at 1     none         Slot 0 enters its abort state early in the MBIST
            in slot 0's ``stop_abort``                                           stop, but its abort word still waits until the slot
                                                                                 is quiet with no byte in flight. Only the word's
                                                                                 cycle moves, which the specification leaves free.
lane  101   ``cmd_select_stretch.sv:34``, ``step_valid`` stuck at 1 none         The extra loads fall between one slot's C5 and the
                                                                                 next slot's C3 and write model 2's values again,
                                                                                 which the hold and stretch registers already hold.
lane  106   ``cmd_reg_slice.sv:57``, lane output slice loads        none         Only the lane's ``out_data`` changes while
            ``out_data`` with ``out_valid`` low                                  ``out_valid`` is low. The collector takes lane data
                                                                                 only with ``out_valid``, and the lane interface
                                                                                 does not fix the data of an idle port.
top   3     ``cmd_sram_256x128.sv:73``, ``~scan_en`` stuck at 1     test         No run raised ``scan_en``.
            in lane 0's counter bank 1 chip enable
top   19    ``cmd_lane_ctrl.sv:124``, ``period_end`` of lane 3      test, not    See below.
            slot 2 in every fourth cycle                            written
top   93    ``cmd_collect.sv:147``, the status report always        test         No run had two reports waiting at once.
            leaves first
top   97    ``cmd_slot_ctrl.sv:124``, ``stopped`` stuck at 0 in     none         While the lane is stopped, an abort word at the head
            lane 2 slot 0's ``drop_abort``                                       of the queue waits until the stop ends the block,
                                                                                 and is then dropped. Only the cycles in which later
                                                                                 words leave the queue move.
top   98    ``cmd_node_update.sv:111``, node 0's hold register      none         The root's update at C11 loads the register in
            loses its C10 load                                                   every nibble before anything reads it, and the
                                                                                 root's old counter comes from the re-read data.
top   104   ``cmd_lane_ctrl.sv:161``, ``STOP_DRAIN`` returns to     none         The branch cannot be reached. ``bist_en`` falls
            ``STOP_WAIT`` when ``bist_en`` is low                                only after the march, which starts only when every
                                                                                 lane is in ``STOP_ACTIVE``, and a reset reaches the
                                                                                 lane no later than the fall of ``bist_en``. Coverage
                                                                                 lists the branch (line 164) as never taken.
===== ===== ======================================================= ============ =====================================================

Survivor 19 makes slot 2 of lane 3 look quiet three cycles after an issue
instead of at its period end. A block open queued right behind the slot's
last nibble can then start its clear before that nibble's write-back has
landed, which is the hazard of row R6 of the design review, and the
write-back puts trained words back into the new block. Only the clear's first
few addresses are written that early. After a normal block end the last nibble is a low nibble, which
uses weight sets 8 to 15, so the likelier case is a block aborted by a
malformed chunk just after a high nibble, with the next open already queued
on tid 14. No case holds such a pair, and a case needs the model to give the
second block's output. A trial that moved the streams of the ``malformed``
case through all 32 slots did not catch the mutant.

Tests added
-----------

The design's bench already has its twelve runs, so both new runs stand under
``[[extra_bench]]`` in ``signoff/cmd_lane.toml`` and ``signoff/cmd_top.toml``.

``+test=scan_shift +case=reset +seed=13 +gap_pct=10 +stall_pct=20`` follows
the rule of the specification's section on memories and BIST collars that the
chip enable is forced low during scan shift by a gate after its flop. The run
stops both streams at a packet end while every lane still decodes, checks that
the macros were enabled in the four cycles before, and holds ``scan_en`` high
for 64 cycles. Every SRAM model counts the cycles in which its chip enable is
not low while the bench has ``scan_en`` high, and the bench fails on the first
with the macro's name. A reset and the case's second phase follow, which must
decode exactly. The shift has to start with traffic inside the lanes, because
with the lanes idle every chip-enable flop is low and a missing gate changes
nothing.

``+test=mbist_packet +case=bistcfg +seed=14 +stall_pct=95 +report_hold=520``
holds ``m_axis_tready`` low from MBIST cycle 520, after the lanes have handed
over their SRAMs but while aborted words still fill the output. The MBIST
report then waits, and the bench sends a STATUS_REPORT write. The status
report must follow the MBIST report, as in the reference model, which emits
reports in the order of their requests. The run fails if no block word is
waiting when ``bist_done`` rises, because the two reports would then not
meet. Hold starts from cycle 500 to 560 leave words waiting. From cycle 580
the output is already empty, and up to cycle 480 the lanes cannot drain, so
MBIST never starts.

Both runs were shown to fail on their mutant before the sign-off runs, with a
bench built against the top's mutated netlist::

    [1301] BENCH FAIL: u_lane0.g_counter_bank[1].u_cnt.u_macro had its chip enable high with scan_en high
    [14555] BENCH FAIL: report 0 is {tid 0 user 1 last 1 keep ff data 0200000000000000}, expected {tid 0 user 1 last 1 keep ff data 0100000000000000}

Survivors after
---------------

``signoff run signoff/cmd_top.toml --only lock,design,bench,coverage,mutants``::

    PASS  mutants      2 of 2 items passed, 440 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL cmd_top (not signed off): 5 passed

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The draw is the same as before, since only the bench changed. Survivors 19,
97, 98 and 104 remain, and ``mutants.csv`` gives the two new catches::

    3,all,caught,"cmd_top_tb.test=scan_shift,case=reset,seed=13,gap_pct=10,stall_pct=20", ...
    93,control,caught,"cmd_top_tb.test=mbist_packet,case=bistcfg,seed=14,stall_pct=95,report_hold=520", ...

``signoff run signoff/cmd_lane.toml --only lock,design,bench,coverage,mutants``
draws the same lane mutants, and the same four survive::

    PASS  mutants      2 of 2 items passed, 352 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL cmd_lane (not signed off): 5 passed

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

========================== ============= ============= ============= =============
Figure                     Lane before   Lane after    Top before    Top after
========================== ============= ============= ============= =============
Mutants caught, all        29 of 30      29 of 30      28 of 30      29 of 30
Mutants caught, control    17 of 20      17 of 20      16 of 20      17 of 20
Lines covered              99.0%         99.0%         99.0%         99.0%
Branches covered           99.2%         99.2%         99.0%         99.0%
========================== ============= ============= ============= =============

What was not run
----------------

Runs under ``[[extra_bench]]`` count for coverage and mutants but not at a
release, where the top's figures fall back to 28 and 16 caught. Gate
simulation was not run, so the two new runs have not been tried on a netlist.
The run for survivor 19 was not written.
