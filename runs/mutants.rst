Mutant survivors
================

The mutant step of lane sign-off run 10 left four survivors, and that of top
sign-off run 7 left six. Each one was read against the RTL and sorted into
two kinds. Either a test at the top's ports can tell it, or no test can. Three
survivors at the top were of the first kind and now have runs that catch
them. The other seven stay, with the reasons below.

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
top   19    ``cmd_lane_ctrl.sv:124``, ``period_end`` of lane 3      test         See below.
            slot 2 in every fourth cycle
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
last nibble can then take effect while that nibble is still in the pipeline,
which is the hazard of row R6 of the design review. After a normal block end
the last nibble is a low nibble, and the open still waits for its decoded
byte, so the clear's first write still comes after the nibble's write-back.
An abort just after a high nibble has no byte to wait for. The header's lane
and slot fields put stream 14 on lane 3 slot 2, and the dispatcher and the
collector use the same split, so tid 14 is the stream to test. A trial that
moved the streams of the ``malformed`` case through all 32 slots did not
catch the mutant. In that case the abort on stream 14 reaches the slot while
its block is still being cleared, before any nibble has issued, so the mutant
has nothing to race there.

Tests added
-----------

The design's bench already has its twelve runs, so the first two new runs
stand under ``[[extra_bench]]`` in ``signoff/cmd_lane.toml`` and
``signoff/cmd_top.toml``, and the third, for survivor 19, in
``signoff/cmd_top.toml``.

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

``+test=stream +case=reopen +seed=15`` runs the ``reopen`` case, which
``model/gen_cases.py`` writes with the other cases, with its expected words
from the reference model. In each of 16 rounds a 120-byte zero block opens on
lane 3 slot 2 with all but its last chunk, so it is still decoding when a
chunk header whose tlast comes too early aborts it. An 8-byte text block
opens right behind the abort. The zero block's chunks fill the lane feed
behind its open, so the stream waits until the open takes effect. A chunk
for a slot with no open block, which its lane drops, then sets the cycle at
which the abort arrives, and it grows by one beat (two cycles) in each round.
Every high nibble of a zero block uses weight set 0, which the clear writes
first, and the text block reads that set in its first nibble. The run has no
input gaps or output stalls, because they would move the abort's cycle.

A copy of the RTL with prints showed the rounds on the unmutated design. The
abort is taken 1 to 14 cycles after a high nibble in nine rounds and after a
low nibble in seven, and the next open always takes effect 18 cycles after
the last issue.

The mutation was then made by hand in another copy of the RTL, in lane 3
only, and the bench was built from it with Verilator. In the first round the
abort is taken one cycle after a high nibble issue. The mutant grants it four
cycles later and the next open one cycle after that, while the nibble is
still being decoded. The clear requests its first address three cycles before
the nibble's write-back, the nibble takes a byte from the slot's FIFO after
the abort has flushed it, and its context update lands after the open has
reset the slot's history. The next block therefore starts as if at a low
nibble. Its first nibble writes a byte that no issue reserved in the lane's
output FIFO, the reservation count wraps, and the slot never issues again.
With assertions the byte FIFO's check stops the run at the stray byte take.
The mutant step reads the RTL without assertions, and the run then hangs
until the bench's watchdog fails it::

    [458000] %Error: cmd_byte_fifo.sv:159: Assertion failed in cmd_top_tb.dut.u_lane3.u_ctrl.g_slot[2].u_slot.u_fifo: 'assert' failed.
    [20396] BENCH FAIL: no transfer for 20000 cycles in phase 0: tid 14 has 15 of 256 words; 1 tids short, 201 of 3144 beats in, 0 of 0 reports (test stream, case reopen, seed 15)

A bench built from the unmutated RTL passes the run, with and without
assertions::

    [14704] phase 0 complete: 32 words, 32 blocks, 16 aborted, 0 reports
    BENCH PASS

The catch does not rest on the stray byte alone. A trial case with a delay of
3,368 instead of 1,320 bytes aborts the first zero block after its 37th
nibble, which takes no byte, and the mutant still hangs the run. With
assertions that trial stops on the datapath's check that no clear request
meets a pending write-back of its slot.

Survivors after
---------------

With the first two runs,
``signoff run signoff/cmd_top.toml --only lock,design,bench,coverage,mutants``
gave::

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

With the third run, the same command with ``-j 1`` gave::

    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 1287 s
    PASS  coverage     3 of 3 items passed, 1323 s
            note: lines: 99.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 2864 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 80.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL cmd_top (not signed off): 4 passed; not applicable: lock; ...

    all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Mutants 3, 19, 93, 97, 98 and 104 have the same places as in the table above,
so the draw is again the same. Survivor 19 is caught by the new run, and 97,
98 and 104 remain::

    19,all,caught,"cmd_top_tb.test=stream,case=reopen,seed=15","rtl/lane/cmd_lane_ctrl.sv:124: 'next_slot == 2'(s)' stuck at 1, in the logic of u_lane3.u_ctrl.g_slot[2].u_slot.period_end"

Its run log ends as the hand-made mutant's did::

    [20396] BENCH FAIL: no transfer for 20000 cycles in phase 0: tid 14 has 15 of 256 words; 1 tids short, 201 of 3144 beats in, 0 of 0 reports (test stream, case reopen, seed 15)

``signoff run signoff/cmd_lane.toml --only lock,design,bench,coverage,mutants``
draws the same lane mutants, and the same four survive::

    PASS  mutants      2 of 2 items passed, 352 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PARTIAL cmd_lane (not signed off): 5 passed

    all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

========================== ============= ============= ============= ============= =============
Figure                     Lane before   Lane after    Top before    Top, 2 runs   Top, 3 runs
========================== ============= ============= ============= ============= =============
Mutants caught, all        29 of 30      29 of 30      28 of 30      29 of 30      30 of 30
Mutants caught, control    17 of 20      17 of 20      16 of 20      17 of 20      17 of 20
Lines covered              99.0%         99.0%         99.0%         99.0%         99.0%
Branches covered           99.2%         99.2%         99.0%         99.0%         99.0%
========================== ============= ============= ============= ============= =============

What was not run
----------------

Runs under ``[[extra_bench]]`` count for coverage and mutants but not at a
release, where the top's figures fall back to 28 and 16 caught. Gate
simulation was not run, so the three new runs have not been tried on a
netlist. The ``reopen`` run was added to the top's configuration only, so the
lane's mutant step has not been run with it. The lock check was not
applicable in the checkout of the third run.
