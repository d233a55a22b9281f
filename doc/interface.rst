Interface
=========

This document gives what you see at the ports of ``cmd_top`` and ``cmd_lane``
and in the configuration registers, and the outcome wherever two requests can
meet on one address or resource. The coding scheme and the formats behind it
are in ``doc/plan.rst``. Every port is synchronous to the rising edge of
``clk``.

Top ports
---------

================== ===== ===== ==============================================
Port               Dir   Width Use
================== ===== ===== ==============================================
clk                in    1     core clock, 850 MHz (scan shift 100 MHz)
rst_n              in    1     synchronous reset, active low, 16 cycles minimum
s_axis_tdata       in    64    input stream data, first byte in bits 7:0
s_axis_tvalid      in    1     input stream valid
s_axis_tlast       in    1     last beat of a packet
s_axis_tready      out   1     input stream ready, low in reset and during MBIST
m_axis_tdata       out   64    decoded bytes, first byte in bits 7:0
m_axis_tkeep       out   8     valid bytes of a block's last word, 0xFF otherwise
m_axis_tid         out   5     stream of the word, ``{lane, slot}``
m_axis_tuser       out   1     aborted block end or report word
m_axis_tlast       out   1     last word of a block, or a report word
m_axis_tvalid      out   1     output stream valid
m_axis_tready      in    1     output stream ready
bist_start         in    1     MBIST start on a rising edge
bist_sel           in    6     macro select, lane times six plus bank
bist_done          out   1     MBIST finished, held until the next start
bist_pass          out   1     no macro failed, valid with ``bist_done``
bist_fail          out   1     fail flag of the selected macro
bist_fail_addr     out   8     first failing address of the selected macro
scan_en            in    1     scan shift enable
scan_in            in    36    scan chain inputs, bits 4k+3:4k to lane k
scan_out           out   36    scan chain outputs, bits 35:32 the top's own
================== ===== ===== ==============================================

Packets on ``s_axis`` follow the header format in ``doc/plan.rst``. The input
follows AXI4-Stream rules: a beat transfers when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. The output holds ``m_axis_tdata`` and its
side-band signals stable while ``m_axis_tvalid`` is high and
``m_axis_tready`` is low. While ``m_axis_tvalid`` is low, ``m_axis_tuser`` and
``m_axis_tlast`` are low, and ``m_axis_tdata``, ``m_axis_tkeep`` and
``m_axis_tid`` keep the values of the last word sent. A reset clears them to
zero.

Lane ports
----------

================== ===== ===== ==============================================
Port               Dir   Width Use
================== ===== ===== ==============================================
clk                in    1     clock
rst_n              in    1     synchronous reset, active low, low for at
                               least 16 cycles. The lane registers
                               ``rst_n``, so its ports follow a reset one
                               cycle later, and its driver holds
                               ``feed_valid`` low while ``rst_n`` is low.
feed_valid         in    1     feed word valid
feed_data          in    32    feed word, by kind
feed_slot          in    2     target slot (ignored for configuration words)
feed_kind          in    2     0 chunk word, 1 block open, 2 configuration,
                               3 abort
feed_last          in    1     last word of a chunk
feed_bytes         in    3     valid bytes of a chunk word, 0 to 4
feed_ready         out   1     feed ready, low in reset
out_valid          out   1     decoded byte valid
out_data           out   8     decoded byte
out_slot           out   2     slot of the byte
out_last           out   1     last byte of a block, or an abort entry
out_abort          out   1     abort entry (data 0, with ``out_last``)
out_ready          in    1     output ready
bist_en            in    1     stop, abort every open block and hand over the
                               SRAMs. Once raised, hold it until
                               ``bist_ready`` is high. From its fall until
                               ``bist_ready`` has fallen, send only
                               configuration words.
bist_cmd_valid     in    1     MBIST command valid
bist_cmd_we        in    1     MBIST write
bist_cmd_addr      in    8     MBIST address
bist_cmd_data      in    1     MBIST data bit
bist_cmd_bg        in    1     checkerboard background
bist_cmd_clr       in    1     clears every fail flag of the lane, with or
                               without ``bist_cmd_valid``, when given while
                               ``bist_en`` and ``bist_ready`` are both high;
                               at other times it may be ignored
bist_res_sel       in    3     result select: 0 to N-1 the counter banks,
                               then the weight banks. A higher code gives
                               the OR of all fail flags with address 0.
bist_ready         out   1     lane idle with its SRAMs handed over. It falls
                               within three cycles of ``bist_en``.
bist_res           out   9     fail flag (bit 8) and first failing address.
                               It shows the selected bank three cycles after
                               ``bist_res_sel``, and a read's miscompare at
                               most eight cycles after its command.
scan_en            in    1     scan shift enable
scan_in            in    4     scan chain inputs
scan_out           out   4     scan chain outputs
================== ===== ===== ==============================================

Every lane port is a flop at the partition boundary. The feed and output
ports are two-entry register slices.

Configuration registers
-----------------------

========= ================= ========= ======= =====================================
Address   Name              Bits      Reset   Effect
========= ================= ========= ======= =====================================
0x01      COUNTER_SHIFT     2:0       4       counter adaptation shift of every slot
0x02      MIXER_SHIFT       3:0       13      mixer learning shift of every slot
0x10      BIST_START        none      none    starts MBIST after the packet
0x11      STATUS_REPORT     none      none    sends a status report word
========= ================= ========= ======= =====================================

The drop counter (16 bits, saturating, cleared by reset) counts malformed
packets. It is read through the status report.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two slots of one lane on one bank
     - Never in the same cycle. Each bank phase belongs to one slot in every
       cycle, as the cycle table gives, and the clear engine uses phase 0.
   * - A nibble's write-back and the next nibble's read of the same slot
     - The write (C15) always lands before the read (C18), so the read returns
       the written word.
   * - A block open behind the chunks of a decoding block on the same slot
     - The open waits at the slot's packer until the block has ended and its
       last write-back has landed. While it waits with a full queue, the lane
       feed stops.
   * - A configuration write against blocks that are open or queued
     - A block uses exactly the configuration writes that came before its open
       in the stream. Open blocks keep their configuration.
   * - Two block opens waiting for the clear engine
     - The clear engine serves one slot at a time, in the order in which the
       opens reach the front of their queues. The order between slots of one
       lane is free.
   * - An MBIST start against traffic
     - ``bist_en`` rises as soon as the start is taken. ``s_axis_tready``
       falls between packets and stays low until the test ends. Take edge n as
       the first edge that samples ``bist_start`` high. ``bist_en`` rises at
       every lane's port at edge n+3. ``s_axis_tready`` falls at edge n+1, so
       edge n+1 can still take a beat, or, if a packet is open after edge n+1,
       at the edge that takes its ``tlast``. For a BIST_START write it falls at
       the edge that takes the ``tlast`` of that configuration packet. Every
       queued word except configuration words is dropped, including the rest
       of the packet in flight. A block whose last
       nibble has issued when its lane stops completes. Every other open block
       ends with an empty ``tuser`` word, and a block whose open is still queued
       produces no word.
   * - An MBIST start by pin while a test runs
     - A start by pin or by BIST_START while another start is pending or a
       test runs is ignored. Only a test that a BIST_START write started sends
       a report word.
   * - A malformed chunk against its block
     - The block ends with an empty ``tuser`` word after any whole number of
       its words, or completes, if its last nibble had issued when its slot
       took the abort word. Its later chunks are dropped until the slot's next
       open.
   * - Words of different slots on ``m_axis``
     - The order between streams is free. The words of one stream keep their
       order.
   * - A report word against block words
     - The order is free.
   * - Several STATUS_REPORT writes in one packet
     - Each write sends one status report word, in beat order.
   * - A malformed chunk against a nibble issue of its slot
     - Unless its last nibble has issued, the block still ends with one empty
       ``tuser`` word, in whichever cycle of the lane schedule the abort word
       arrives.
