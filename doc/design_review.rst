Design review
=============

The plan was reviewed against the requirements before design work started, by
reviewers who had no part in it. Each fault below was shown with a worked case.
The specification (``doc/plan.rst``) carries every fix. A second set of cases
(S1 to S6) came from a later reading of the plan and the requirements, in which
nothing was run. The last column names the test or run that must show that the
fix holds. The run names are the top-level bench runs in ``designs/cmd_top.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slots issuing when the cycle count modulo 4 equals the slot number
       claim the mixer and the banks twice in one cycle.
     - medium
     - Slot ``s`` issues when the lane cycle counter (modulo 16) equals
       ``4s``.
     - Lane assertions on bank and unit claims, in every run.
   * - R2
     - An update spanning six cycles overlaps the next slot's update.
     - medium
     - The update is split into a node stage (one visited node per cycle) and
       a merge, each held for at most four cycles.
     - Same assertions, and the comparison with the model in ``test=workload``.
   * - R3
     - A slot that issues with one byte present can run out of bytes in the
       middle of a nibble, while waiting for a fixed count hangs a block's
       last nibbles.
     - high
     - A slot issues with six bytes (the largest count of one nibble, derived
       from the range decoder) or an unretired chunk end mark.
     - ``test=chunks`` with random input gaps and the adversarial block, and
       a block whose last nibbles take no byte.
   * - R4
     - A chunk without a byte count puts pad bytes into the slot FIFO, and a
       header whose length disagrees with ``tlast`` desynchronises the parser.
     - high
     - ``feed_last`` and ``feed_bytes`` on the feed. Framing by ``tlast``, with
       malformed packets dropped and counted.
     - ``test=chunks`` (lengths 1 to 8 modulo 8) and ``test=malformed``.
   * - R5
     - A registered ready loses the words launched while a FIFO fills.
     - high
     - Every station and lane port register is a two-entry register slice.
     - ``test=chunks`` with random ``m_axis_tready`` and ``s_axis_tvalid``.
       Lane assertions that no FIFO is written when full.
   * - R6
     - A block open sent ahead resets a slot that is still decoding, and its
       clear races the last write-back.
     - high
     - The open travels in order through the slot queue and takes effect 16
       cycles after the previous block's last issue.
     - ``test=backtoback``, and ``test=stream`` on the ``reopen`` case, which
       aborts blocks just after a nibble issue with the next open queued
       behind the abort.
   * - R7
     - Extra stages between the read and the write-back make the next nibble
       read a stale word.
     - medium
     - At most two stages may be added there. Any further stage goes before
       the read. The bias is preloaded, so the mixer takes N cycles.
     - The cycle table, and the lane assertion that a write lands before the
       next read of the same slot.
   * - R8
     - The decoder bit step needs about 1,115 ps at SS against about 1,030 ps
       available.
     - high
     - The compare is folded into the carry-save tree, the next probability is
       selected from registers, and SLVT may be used within the 28% share.
       Fallback: two decoder units at two cycles per bit.
     - Placed timing of ``cmd_lane`` at SS, recorded in ``runs/``.
   * - R9
     - An MBIST start in mid-traffic cuts a packet, lets lanes decode march
       data and leaves blocks open.
     - high
     - The start waits for the end of the packet. Lanes stop, abort every open
       block and hand over the SRAMs only when idle.
     - ``test=bist`` and ``test=bistcfg``, both started while all 32 slots
       decode.
   * - R10
     - With four models the mixer overlaps the next slot, the weight set
       outgrows three banks and ``bist_sel`` aliases.
     - medium
     - The mixer takes N cycles, the lane has ``ceil(180(N+1)/256)`` weight
       banks, and ``bist_sel`` counts macros per lane.
     - Elaboration of the lane at N = 2, 3 and 4 (``make elaborate-models``).
   * - R11
     - Holding read words, hold buffers and resets on every flop push the lane
       to 35,000 to 40,000 cells.
     - high
     - Only control registers are reset, the write-back re-reads its words,
       and the macro hold margin comes from clock skew. The first synthesis
       sets the size table.
     - First synthesis of each level, recorded in ``runs/``.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An empty chunk, common in well-compressed data, has no word to carry its
       end mark, so the slot never issues again.
     - high
     - ``feed_bytes`` is three bits wide. An empty chunk is one word with
       ``feed_last`` and no bytes, and marks are counted apart from bytes and
       retired at the chunk's last nibble.
     - ``test=chunks`` with all-zero blocks.
   * - S2
     - The write-back after a miss merges the new nodes into the other
       context's word, mixing two contexts.
     - high
     - On a miss the hold register takes a neutral word with the new check
       byte, and the merge replaces the visited nodes in it.
     - The comparison with the model in every run. The model keeps a word to
       one context.
   * - S3
     - A configuration write behind a queued block open reaches the lane before
       the open takes effect, so the outcome depends on decoding progress.
     - medium
     - Configuration words pass through every slot queue in order into a
       pending configuration, which a block open copies.
     - ``test=backtoback``.
   * - S4
     - A malformed chunk leaves its block one chunk short, so the block hangs
       and the in-order dispatcher stops every slot.
     - high
     - The dispatcher sends an abort word to the slot, which ends the block as
       aborted and drops the block's later chunks until the next open. The
       drop counter is read by a STATUS_REPORT write.
     - ``test=malformed``.
   * - S5
     - Feed words still in the stations at an MBIST start refill the emptied
       FIFOs, so a reopened slot is blocked by stale words.
     - medium
     - While MBIST runs, every lane accepts and drops all feed words except
       configuration words, and the test starts only when the dispatcher and
       the feed stations are empty.
     - ``test=bist`` and ``test=bistcfg`` (reopen after the test).
   * - S6
     - The node update needs the old counters and weights after the next slot
       has replaced them, and the re-read at C13 comes too late.
     - high
     - The re-read moves to C9 (also phase 1). A hold register keeps the words
       for one issue period, the update runs in C11 to C14 and merges in C14,
       and the write stays at C15.
     - The comparison with the model in every run, and the lane assertions on
       bank phases.
