Pandanus-CMD design specification
=================================

Pandanus-CMD is the nibble-parallel context-mixing decoder of a storage
accelerator. It takes compressed blocks on a 64-bit AXI4-Stream input and
returns the decoded bytes on a 64-bit AXI4-Stream output. It is built in ASAP7
at 850 MHz (period 1.176 ns) as eight identical lane partitions (``cmd_lane``,
instances ``u_lane0`` to ``u_lane7``) and a top level (``cmd_top``). Each lane
decodes four blocks at once, one per slot, and the 32 slots together deliver
one decoded byte per cycle (6.8 Gb/s).

This document is the specification. The reference model in ``model/`` is its
executable form, and where a rule below gives an arithmetic step, the model
computes exactly that step. Port and register tables, and the outcome wherever
two requests meet on one resource, are in ``doc/interface.rst``.

Coding scheme
-------------

Probabilities and nodes
~~~~~~~~~~~~~~~~~~~~~~~

A decoded byte is coded as two nibbles, high nibble first. A nibble is coded as
four binary decisions down a binary tree of fifteen nodes. The root is node 1,
and the children of node ``n`` are ``2n`` (bit 0) and ``2n+1`` (bit 1). After
four bits the node index is ``16 + nibble``. Every probability in the design is
the probability that the bit is 1.

A counter is an 8-bit probability ``c`` (0 to 255). A mixed probability is a
12-bit value ``p`` (1 to 4095) in units of 1/4096.

Slot history
~~~~~~~~~~~~

Each slot keeps the last four decoded bytes of its block as a 32-bit value
``history`` (most recent byte in bits 7:0), a nibble position ``position``
(0 before the high nibble, 1 before the low nibble) and the high nibble of the
byte in progress ``high``. All three are zero when a block opens. After the
high nibble, ``high`` takes its value and ``position`` becomes 1. After the
low nibble, ``history`` shifts left by eight with the new byte in bits 7:0, and
``position`` and ``high`` return to zero.

Context hashing
~~~~~~~~~~~~~~~

The lane has ``N_MODELS`` context models (N below, 3 as built, 2 to 4 allowed).
Model ``m`` uses the last ``m+1`` bytes. Its 40-bit key is::

    key = (history mod 2^(8(m+1))) << 5  |  position << 4  |  (position ? high : 0)

and its 14-bit hash ``h`` is the key XORed with the model's seed and mixed by
XOR and shift steps (all within 40 bits)::

    seeds = 0x5A3C96E10F, 0x3B17D2A4C8, 0x96E5C1F07A, 0xC4A9177E53
    x = key ^ seed[m]
    x ^= x >> 14
    x ^= x << 9
    x ^= x >> 20
    x ^= x << 3
    x ^= x >> 7
    h = x mod 2^14

Every step is linear over GF(2), so the hash is a fixed XOR network. The bank
address of model ``m`` is ``{slot, h[5:0]}`` and its check byte is ``h[13:6]``.
Each slot therefore owns 64 words of every counter bank, and slots never share
a word.

The weight-set index is ``{slot, position, history[7:5]}`` (6 bits). Each slot
owns 16 weight sets.

Counter words
~~~~~~~~~~~~~

A counter word is 128 bits. Node ``n`` (1 to 15) holds its counter in bits
``8(n-1)+7 : 8(n-1)``, and the check byte is in bits 127:120. A cleared word
holds 128 (0x80) in every node and 0x00 as its check byte.

A lookup hits when the stored check byte equals the model's check byte. On a
miss, the lane uses the neutral counter 128 for all fifteen nodes.

Weight words
~~~~~~~~~~~~

A weight set holds ``15 x (N+1)`` signed 12-bit weights, with ``N`` model
weights and one bias weight per node, in units of 1/1024. Weight ``i`` of node
``n`` sits at bit offset ``12((n-1)(N+1) + i)`` of the set, with the bias weight
at ``i = N``. The set is spread over ``ceil(180(N+1)/256)`` weight banks at the
same address, bank ``j`` holding bits ``256j+255 : 256j``. With N = 3 the set
has 720 bits in three banks, and bits 767:720 are written as zero. A cleared set
holds ``floor(1024/N)`` in every model weight (341 for N = 3) and 0 in every
bias weight.

Stretch and squash
~~~~~~~~~~~~~~~~~~

Stretch maps a counter to a signed 12-bit logit with eight fractional bits::

    stretch(c) = clamp(floor(256 ln(q/(1-q)) + 0.5), -2047, 2047),  q = (c + 0.5)/256

It ranges from -1597 to 1597, and ``stretch(128)`` is 2. Squash interpolates
33 points ``T[k] = clamp(floor(4096/(1+exp(-(k-16)/2)) + 0.5), 1, 4095)``::

    i = (x + 2048) >> 7
    f = (x + 2048) & 127
    squash(x) = clamp(T[i] + (((T[i+1] - T[i]) f) >> 7), 1, 4095)

for ``x`` from -2047 to 2047. Both tables are generated from the model into
``rtl/cmd_tables_pkg.sv`` by ``model/gen_tables.py``.

Mixer
~~~~~

For every node, the mixer forms::

    dot = 256 w[n][N] + sum over m < N of w[n][m] stretch(c[m][n])
    p[n] = squash(clamp(dot >> 10, -2047, 2047))

where ``c[m][n]`` is model ``m``'s counter for node ``n`` after the miss rule,
and ``>>`` is an arithmetic shift (floor). The sum fits in 26 signed bits.

Arithmetic decoder
~~~~~~~~~~~~~~~~~~

The decoder keeps a 32-bit ``range`` and a 32-bit ``code`` per slot. For a bit
with probability ``p``::

    bound = (range >> 12) * p
    if code < bound:  bit = 1,  range = bound
    else:             bit = 0,  code = code - bound,  range = range - bound
    while range < 2^24:
        range = range << 8
        code = (code << 8) | next byte

After a bit the range is at least ``range >> 12``, because ``p`` lies between
1 and 4095. From a range of at least ``2^24`` the loop therefore runs at most
twice, and a bit that takes two bytes leaves a range of at least ``2^28``, so
the next bit takes at most one. A nibble consumes at most **six bytes** (two,
one, two, one). This is the largest byte count of one nibble, and it sets the
slot's issue rule.

A block starts with a priming step that sets ``range`` to 0xFFFFFFFF and loads
``code`` from the first four bytes, most significant byte first. The encoder is
the matching carry-propagating range encoder (``Encoder`` in the model). Its
first output byte is always zero and is not sent, so the decoder consumes every
byte of a block's stream and no more.

Learning
~~~~~~~~

After a nibble decodes, each of its four visited nodes ``n`` with bit ``y`` and
mixed probability ``p[n]`` is trained. For every model ``m`` whose old counter
is ``c`` (128 on a miss)::

    c' = c + (((y ? 255 : 0) - c) >> counter_shift)
    w[n][m] = clamp(w[n][m] + ((err * stretch(c)) >> mixer_shift), -2048, 2047)

and the bias weight takes ``(err * 256) >> mixer_shift`` in the same way, with
``err = 4096 y - p[n]``. The shifts are arithmetic. ``counter_shift`` (default
4) and ``mixer_shift`` (default 13) are configuration registers of the slot.

Write-back replaces the four visited nodes and the check byte. On a hit the
other eleven counters of the word are kept. On a miss they are replaced by 128,
so that a word always holds the fifteen counters of one context. The weight set
keeps its other nodes.

Chunks
~~~~~~

The encoder cuts a block's stream into chunks. Chunk ``k`` holds exactly the
bytes that the decoder consumes while it decodes bytes ``8k`` to ``8k+7`` of the
block (nibbles ``16k`` to ``16k+15``), and chunk 0 also holds the four priming
bytes. The last chunk of a block covers the remaining one to eight bytes. A
chunk may be empty, which is common in well-compressed data, and a chunk can
hold up to 100 bytes (four priming bytes and six for each of 16 nibbles). A block
open needs exactly ``ceil(length/8)`` chunks, and a source must send no chunk
after a block's last one. A block whose chunks do not hold exactly these bytes
decodes to undefined bytes, still ends at its length, and leaves later blocks
unaffected.

Lane
----

Slots and the issue rule
~~~~~~~~~~~~~~~~~~~~~~~~

A lane serves four slots in a fixed round robin. A free-running 4-bit lane
cycle counter, cleared by reset, sets the schedule. Slot ``s`` may issue a
nibble when the counter equals ``4s``, so each slot issues at most once every
16 cycles and the lane at most once every four cycles. The cycle in which a
nibble issues is its cycle C1.

A slot issues a nibble when all of these hold:

* its block is open, its clear has finished and its priming step is done,
* its byte FIFO holds at least six bytes, or at least one chunk end mark that
  has not been retired,
* the nibble is a high nibble, or the lane output FIFO has a free entry that is
  not reserved for a byte still in flight, and
* the lane is not stopping for MBIST or an abort.

Chunk end marks are counted apart from the bytes. A mark is added when the last
word of a chunk (``feed_last``) has been packed, also when the chunk is empty,
and is retired when the nibble with index ``16k+15`` of chunk ``k``, or the last
nibble of the block, issues. An unretired mark therefore means that every byte
of the current chunk is in the FIFO, so the nibble can never wait for a byte
that will not come.

The priming step uses the same issue cycle. It runs once after the clear, when
the FIFO holds four bytes or a mark, and issues no nibble.

Cycle table
~~~~~~~~~~~

Every unit is held by one slot for at most four consecutive cycles, and the next
slot follows four cycles later. Cycle C\ *k* of a nibble uses bank phase
``k mod 4``. With N = 3:

======= ================ ============================================================
Cycle   Unit             Work for one nibble of one slot
======= ================ ============================================================
C1      hash             Form the N hashes and the weight-set index from the slot
                         history, and load the bank address registers.
C2      banks, phase 2   The counter and weight macros read.
C3      select, stretch  Compare check bytes, replace a missed word by neutral
                         counters, hold the counters and weights, stretch model 0,
                         and preload each node's sum with ``256 w[n][N]``.
C4-C6   mixer            Add one model's product per cycle to all fifteen sums
                         (fifteen 12 x 12 multiply-add units), stretching the next
                         model meanwhile.
C7      squash           Convert the fifteen sums to 12-bit probabilities.
C8-C11  decoder          Resolve one bit per cycle and select the next node.
C8      re-read address  Load the re-read address registers.
C9      banks, phase 1   The macros re-read the same words.
C10     hold             Load the hold register with the re-read words, with a
                         neutral counter word and the new check on a miss.
C11-C14 node update      Train visited node ``d`` in cycle C11+d from the hold
                         register, and write the new fields back into it.
C14     merge            Load the write-data registers with the merged words.
C15     banks, phase 3   The macros write the merged words.
======= ================ ============================================================

Phase 0 of every bank is free for the clear engine and, in test, for MBIST. The
write of nibble ``n`` (C15) lands before the read of nibble ``n+1`` of the same
slot (C18). The re-read returns the word that was read at C2, because only the
slot itself writes its words, so no bypass is needed.

The re-read takes place at C9, not at C13, because the node update needs the
old counters and weights of each visited node. The hold register keeps one
slot's re-read words for exactly one issue period (C10 to C14), and the next
slot's words replace it at the end of C14, as the merged word leaves for the
write-data registers. Holding the words read at C2 until the update instead
would take three overlapping copies.

At most two register stages may be added between the read and the write-back
(the write would then land at C17 on phase 1). Any further stage must go before
the read. The mixer takes N cycles, which must not exceed four.

The decoder's bit step is the deepest logic of the lane. Its compare is folded
into the carry-save tree of the ``(range >> 12) * p`` product, the next node's
probability is selected from registers by the previous bit, and the byte supply
presents the next four bytes of the slot's FIFO from registers. The bytes that a
bit step consumes leave the datapath from a register and are removed from the
FIFO one cycle later, so the FIFO update starts from a flop. A step that follows
a step of the same slot therefore takes its two bytes at the offset of that
pending pop within the four-byte window. If one step per
cycle cannot close at SS, the fallback is two decoder units on alternating slots
at two cycles per bit.

Feed and slot FIFOs
~~~~~~~~~~~~~~~~~~~

The lane's feed carries 32-bit words tagged with a slot and a kind:

======== ======================== ===============================================
Kind     Name                     Content
======== ======================== ===============================================
0        chunk word               ``feed_data`` holds up to four bytes, first
                                  byte in bits 7:0. ``feed_bytes`` (0 to 4)
                                  counts the valid bytes. ``feed_last`` marks the
                                  last word of a chunk. An empty chunk is one
                                  word with ``feed_last`` and ``feed_bytes`` = 0.
1        block open               ``feed_data[23:0]`` is the block's decoded
                                  length in bytes (1 or more).
2        configuration            ``feed_data[7:0]`` is the register address and
                                  ``feed_data[31:8]`` the value. Goes to every
                                  slot of the lane, whatever ``feed_slot`` says.
3        abort                    Ends the slot's open block as aborted.
======== ======================== ===============================================

Each slot has a word queue of two entries, then a packer and a byte FIFO of 32
bytes. A configuration word enters all four queues at once. The packer takes
the head of the queue in order:

* A chunk word is packed into the byte FIFO (waiting for room) when the slot has
  an open block, and a mark is added with its last word. With no open block the
  word is dropped.
* A block open waits until the slot has no open block and the previous block's
  last write-back has landed (16 cycles after its last issue) and the clear
  engine is free. The block then opens: the slot copies its pending
  configuration to its active configuration, clears its history and starts the
  clear of its words.
* A configuration word writes the slot's pending configuration at once.
* An abort ends the open block: the slot stops issuing, waits for its nibble in
  flight, sends an abort entry (``out_abort`` and ``out_last``, data 0) and
  empties its byte FIFO and marks. A block whose last nibble has issued when
  the abort arrives completes, and the abort does nothing. With no open block
  it does nothing.

A block's own chunks all enter the stream before the next open on that slot,
and the open waits at the packer, so the byte FIFO only ever holds the open
block's bytes. A block open therefore uses exactly the configuration writes
that preceded it in the stream. Note that a block open waiting at the packer
with a full queue stops the lane's feed, and with it the in-order dispatcher,
until the slot's block ends.

Clear engine
~~~~~~~~~~~~

On a block open the clear engine writes the cleared counter word into the slot's
64 words of every counter bank and the cleared weight set into its 16 sets,
one address per phase-0 cycle, so a clear takes 256 cycles. The engine serves
one slot at a time. The slot then primes and starts decoding.

Output
~~~~~~

The lane output FIFO holds eight entries of ``{slot, byte, last, abort}``. A
slot reserves an entry when it issues a low nibble, and the byte enters the
FIFO after C11. The last byte of a block carries ``out_last``. The lane port
register is a two-entry register slice, as is the feed's.

Memories and BIST collars
~~~~~~~~~~~~~~~~~~~~~~~~~

======== =============================== ==================== ================ ==============
Banks    Wrapper instances               Wrapper              Macro            Footprint (um)
======== =============================== ==================== ================ ==============
0 to 2   ``g_counter_bank[m].u_cnt``     ``cmd_sram_256x128`` fakeram_256x128  16.72 x 84.0
3 to 5   ``g_weight_bank[j].u_wgt``      ``cmd_sram_64x256``  fakeram7_64x256  33.25 x 46.8
======== =============================== ==================== ================ ==============

The counter banks ``u_cnt0`` to ``u_cnt2`` and the weight banks ``u_wgt0`` to
``u_wgt2`` are generated, one per model and one per 256 bits of a weight set, so
their instance names carry the generate scope. Each macro inside its wrapper is
``u_macro``, and the flow finds macros by their master name.

Every macro input is driven straight from a flop in its wrapper. These flops are
the functional address and write-data registers, and the BIST multiplexer sits
ahead of them, so a functional access gains no cycle and no series gate. The
chip enable is the one exception: it is forced low during scan shift by a gate
after its flop. The collar's compare branches off the read data beside the
functional logic and is registered in groups of bits. Each collar keeps a fail
flag and the address of its first failing read.

The macro clock pins are tapped ahead of the wrapper flops, so the macros'
50 ps hold (55 ps derated) is met by skew and not by buffers. Hold binds at FF,
where a lead shrinks to about half its SS value, so the lead is set at FF. The
macros sit on the lane's top edge, about 140 um of wire from the clock tree's
root near the bottom edge, and a branch of two buffers from the root reaches
them 55 ps ahead of the wrapper flops at FF (49 to 65 ps measured), which is
106 to 124 ps at SS. The macros' 196 ps early clock-to-output covers that lead
for hold at the registers that take their read data. Both
macros have only a typical timing view, so sign-off derates them by 10%. The
kit's model of the 64x256 macro is an empty stub and the 256x128 model ORs
writes, so the project has its own models in ``tb/models/``. They read the old
word during a write.

Top
---

Packets
~~~~~~~

Each ``s_axis`` packet starts with a 64-bit header and ends at ``s_axis_tlast``.

======= ==============================================================
Bits    Header field
======= ==============================================================
7:0     kind: 1 block open, 2 chunk, 3 configuration
12:8    stream: lane in bits 12:10, slot in bits 9:8
31:16   payload length in bytes
55:32   block open: decoded length in bytes
======= ==============================================================

The payload follows in ``ceil(length/8)`` beats, first byte in bits 7:0. A
block open has no payload and a non-zero decoded length. A configuration packet
carries one to four register writes, one per beat, with the address in bits 7:0
and the value in bits 63:32. Bits that the table does not name, the stream
field of a configuration packet, bits 31:8 of a configuration beat and the
bytes of a last beat past the length are ignored.

A packet is malformed when its kind is unknown, when ``tlast`` does not come
with the beat that the length gives, when a block open has a payload or a zero
length, or when a configuration packet's length is not 8, 16, 24 or 32. A
malformed packet is dropped and counted in the 16-bit drop counter, which
saturates. A chunk is forwarded as it arrives, so when a malformed chunk is
found, the dispatcher sends an abort word to its slot in place of the rest. The
slot ends its block as aborted, and its later chunks are dropped in the lane
until the next block open. One bad packet therefore costs at most its own block.
A configuration packet is held until its ``tlast`` and applied only when it is
well formed. A packet with several faults is counted once, and every malformed
packet is skipped up to its ``tlast``, whatever its length field says. The end
mark of a chunk goes only with the beat that carries the matching ``tlast``, so
a malformed chunk never marks its end, and the bytes already forwarded stay
until the abort word arrives. An abort that reaches a slot with no open block
produces no word. The drop counter is cleared only by reset.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

========= ================= =========== ===========================================
Address   Name              Default     Effect
========= ================= =========== ===========================================
0x01      COUNTER_SHIFT     4           value bits 2:0, sent to every slot
0x02      MIXER_SHIFT       13          value bits 3:0, sent to every slot
0x10      BIST_START        none        starts MBIST after the packet
0x11      STATUS_REPORT     none        sends a status report packet
========= ================= =========== ===========================================

Writes to other addresses are ignored, and so are the values written to
BIST_START and STATUS_REPORT. Writes apply in beat order. Every STATUS_REPORT
write sends one report word with the count at that point, and BIST_START starts
one test after the packet, however often it is written. Every shift value is
legal, including 0. Slot registers take effect at the slot's next block open.

Dispatcher and output collector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The dispatcher narrows each chunk to 32-bit chunk words on the lane's feed and
marks the last word with its count of valid bytes. Configuration writes for the
lanes reach every lane on its feed.

The collector packs each slot's bytes into 64-bit words, first byte in bits
7:0, and sends them on ``m_axis`` with ``m_axis_tid`` set to ``{lane, slot}``.
Every word but a block's last carries eight bytes. The last word has
``m_axis_tlast`` and ``m_axis_tkeep`` set to its bytes. An aborted block ends
with an empty last word (``m_axis_tkeep`` = 0) with ``m_axis_tuser`` set, and
the bytes still in its packing buffer are dropped. A report packet is one word
with ``m_axis_tuser``, ``m_axis_tlast`` and ``m_axis_tkeep`` = 0xFF, with the
report kind in bits 63:56: 1 for an MBIST report (fail flags of the 48 macros in
bits 47:0, bit ``6 lane + bank``) and 2 for a status report (drop counter in bits
15:0). Its other bits and ``m_axis_tid`` are zero. Words of different slots
may interleave in any order. The collector serves the slots round robin, one
word per cycle.

Pipeline stations
~~~~~~~~~~~~~~~~~

Every pipeline station and every lane port register is a two-entry register
slice, so a valid/ready handshake stays lossless with the ready signal
registered at every hop. The MBIST command and result buses are plain register
pipelines without a handshake.

MBIST
~~~~~

The MBIST controller runs March C- with a solid and a checkerboard background on
all 48 macros at once. For each background it runs ``up(w0) up(r0,w1) up(r1,w0)
down(r0,w1) down(r1,w0) up(r0)`` over addresses 0 to 255, one command per cycle,
5,120 cycles in all. The 64-word banks take part at addresses 0 to 63. Bit ``i``
of the pattern at address ``a`` is ``data ^ (background & (i[0] ^ a[0]))``.

``bist_start`` (a rising edge) or a write to BIST_START starts the test. The
controller raises ``bist_en`` as soon as it takes the start, and a BIST_START
write is taken when the dispatcher applies its packet. Every lane then stops
issuing, aborts each open block with an abort entry, empties its queues and
FIFOs, and accepts and drops every feed word except configuration words while
MBIST runs. The input closes only between ``s_axis`` packets. After a pin start
it closes at the end of the packet in flight, and after a BIST_START write at
the ``tlast`` of the configuration packet that carries it, before the packet is
applied. ``s_axis_tready`` then stays low until the test ends. The collars take
the SRAMs only when every lane reports ready and the dispatcher and feed stations
are empty. After the test every slot must be opened again.

The first failing address of a collar is that of the first wrong read in march
order, not the lowest address, and the 64-word banks report a 6-bit address
with zeros above.

``bist_done`` rises when the test ends and stays high until the next start.
``bist_pass`` is then high when no macro failed. ``bist_sel`` (lane times six
plus bank, banks 0 to 2 the counter banks and 3 to 5 the weight banks) selects
the macro whose fail flag and first failing address appear on ``bist_fail`` and
``bist_fail_addr``. A macro that passed reads 0 on both pins. Both pins show the
selected macro's result within 32 cycles of a change of ``bist_sel`` and hold it
while ``bist_sel`` and ``bist_done`` stay unchanged. ``bist_fail`` and
``bist_fail_addr`` are valid only while ``bist_done`` is high.

Clocks, resets and modes
------------------------

There is one clock port, ``clk``, and no asynchronous domain.

The top's clock trunk runs from ``clk`` on the bottom edge along the channels,
with a buffer at least every 100 um and a tap in front of each lane's clock
pin. The top's registers hang on leaf trees below taps at their nearest trunk
node, and each group is delayed so that the top's registers arrive with the
lanes' registers. The lane's views give that insertion as the mean clock
arrival of the lane's registers from its clock pin, written beside each
Liberty file in the same session (282.5 ps at SS and 181.4 ps at FF for the
routed lane). In each lane, the tree builder balances the registers and clock
gates below the lane's clock pin.

===== ============ ========= =================================
Mode  SDC clock    Period    Held by case analysis
===== ============ ========= =================================
func  core_clk     1.176 ns  ``scan_en`` = 0, BIST idle
mbist core_clk     1.176 ns  ``scan_en`` = 0, collars selected
shift scan_clk     10.0 ns   ``scan_en`` = 1 at the scan flops
===== ============ ========= =================================

Every control flop resets synchronously from ``rst_n``, active low, because
ASAP7 has no scan flop with an asynchronous reset. Datapath flops have no reset,
and a valid flag set after reset qualifies their contents before use. The hub
registers ``rst_n`` and carries it to each lane through a register pipeline of
the same depth as the lane's stations. The lanes therefore leave reset up to
four cycles after the hub. ``s_axis_tready`` stays low while the hub or any lane
is in reset, and for four cycles after, and a lane holds ``feed_ready`` low in
reset.

``rst_n`` must be held low for at least 16 cycles. This covers the four-cycle
reset pipeline and lets every station, lane port and output word in flight drain
into logic that is itself in reset, so no stale byte reaches ``m_axis`` after the
reset. A reset discards every open block, queued word and MBIST result, and the
configuration returns to its defaults. The SRAM contents are not cleared, which
is harmless because a block open clears the slot's words.

Scan
----

The boundary has 36 scan chains. Each lane has four (``scan_in[3:0]`` to
``scan_out[3:0]``), wired at the top to ``scan_in[4k+3:4k]`` and
``scan_out[4k+3:4k]`` of lane ``k``, and the top has four on bits 35 to 32.
Every chain is within 10% of its level's mean length. Clock gates are ASAP7 ICG
cells behind the wrapper ``cmd_clock_gate``, with the test enable tied to
``scan_en``. The flow swaps flops for scan flops and stitches the chains by
location with its own database script, because OpenROAD's ``scan_replace``
crashes on ASAP7.

Sizes and floorplan
-------------------

Size of the lane
~~~~~~~~~~~~~~~~

The table gives the cells and flops of each lane unit from a synthesis that
keeps every module (ORFS Yosys and ABC at the slow corner, LVT and RVT cells),
before scan and placement repair, as ``scripts/unit_sizes.py`` reads them from
its report. The macro wrappers, collars and the hold register are rows of their
own. It replaces the estimates of the plan. The flow itself synthesizes the lane
flat, which optimizes across the units and gives 72,176 cells (5,363 of them
buffers) and 6,975 flops.

=================================== ====== ====== =======
Unit                                Cells  Flops  Buffers
=================================== ====== ====== =======
hash and slot history               965    127    76
select and stretch                  9917   421    1327
mixer                               18692  932    955
squash                              12366  181    799
decoder                             4952   438    423
node update and hold register       14266  1473   1149
clear engine                        50     9      0
counter bank wrappers and collars   2958   555    543
weight bank wrappers and collars    5223   933    1014
slot queues, packers and byte FIFOs 13510  1632   1196
issue and output FIFO               641    112    48
lane top, port slices and the rest  3919   393    351
lane                                87459  7206   7881
=================================== ====== ====== =======

The lane is about 2.6 times the planned 26,000 cells, buffers aside. The fifteen mixer
multiply-adds, the fifteen squash units and the roughly 1,100-bit words that
are held, merged and multiplexed several times make most of it, and all are
stated structures. ``N_MODELS`` = 2 would come nearer the estimate by a few
thousand cells, but it leaves five macros in a lane, 40 in all, against the 48
SRAMs that the memory test must cover. ``N_MODELS`` therefore stays 3, and the
planned size of a lane is corrected to the synthesized count.

Lane outline
~~~~~~~~~~~~

The lane core is sized for 54% utilization from the cell area after the scan
swap (9,076 um2) and the six macros (8,882 um2), so the core is about 33,300 um2.
Its height is 1.5 times its width less 2 um, because eight lanes and the hub
fill the nine slots of the 2:1 L with 12 um horizontal and 8 um vertical
channels and 2 um edge margins (``W = 6 Pw + 44`` and ``H = 2 Ph + 26``, so
``W = 2H`` gives ``Ph = 1.5 Pw - 2``). Snapped to the row and site grid, the
core is 150.1 x 224.4 um and the outline 152.3 x 226.5 um. The macros sit flush
with the core's edges with their pins facing the logic. Each macro input has a
strip beside its pins for five hold buffers.

The top may assume only the lane's outline and its pins at the lane's edge.
The abstract's obstructions follow the lane's own routing and move from build to
build (lane build 8's reach 36 nm higher than build 5's at the top edge), so no
routing band near the edge is promised. Instead every top stage from synthesis
on depends on the content of the lane's LEF and Liberty, so a new lane build
redoes the top from synthesis, and the top's ECO stage stops when the lane
abstract in its database differs from the LEF that the top's sign-off names.
The top reads these views from their committed copies under ``views/``, so the
two levels build side by side; the lane's sign-off compares the committed
copies with the views of the lane just built, and a lane change that moves them
fails there until the new views are saved (``make lane-views-save``) and
committed. This rests on the lane's build repeating exactly from an empty build
folder, so the lane's flow leaves out ``optimize_mirroring``, which chose
among flips of equal wire length differently from run to run (release run 3,
``runs/release-1.0.rst``).
A fixed keep-out band on M2 to M6 inside the lane's edge would let the top
outlive a lane rebuild, but it needs a lane rebuild of its own and has not been
made.

Die
~~~

The die's bounding box follows from the lane outline: about 967 x 483 um, with
the upper-right quarter left to the neighbouring block and blocked on every
layer. Snapping to the grids makes the channels 11.88 um (horizontal) and
7.78 um (vertical), within the 12 um limit.

Pipeline stations
~~~~~~~~~~~~~~~~~

Station spacing follows the latch-repeater spacing rule of "Throughput-Driven IC
Communication Fabric Synthesis" (section 4.3): a hop may be as long as a
repeated wire reaches in one cycle, less the register and the slice logic at its
end. ``scripts/station_spacing.tcl`` measured the repeated-wire delay of each
channel layer at SS with the best repeater and its spacing:

===== =============== ============ ============== ===================
Layer Repeater every  Delay        Hop overhead   Reach in one cycle
===== =============== ============ ============== ===================
M4    100 um          0.567 ps/um  238 ps         1,594 um
M5    125 um          0.525 ps/um  247 ps         1,704 um
M6    150 um          0.427 ps/um  272 ps         2,036 um
M7    150 um          0.394 ps/um  253 ps         2,254 um
===== =============== ============ ============== ===================

The farthest lane pin lies about 620 um from the hub logic, about half a
cycle's reach, so no lane needs a station part-way along a channel. Every lane
path still has two stations: one beside the hub, whose handshake meets the
dispatcher and the collector in the same cycle, and one in the channel next to
the lane's pins, so that the last hop is the same short wire for all eight
instances and one budget set serves them. Equal depths also give every lane the
same reset and MBIST result latency.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared as 2.0% for the top grid and
1.0% inside a lane, in both ``func`` and ``mbist``, because the drops of the two
levels add. Macro power is 4 mW per 256x128 and 3 mW per 64x256 macro.

The top's rows have M1 and M2 rails. M7 straps (0.544 um, one pair every
10.8 um) run over the whole L and join each lane's M6 straps through via
arrays at every crossing. M8 and M9 form a mesh of 1.8 um straps, one pair
every 8 um on each layer. Both layers have 0.4 ohm a square, so the mesh is
made dense: with one pair every 50 um, the drop between a bump and the lanes
was 10%, and with a pair every 12 um it was still 2.2 to 2.3%. M7 stays at
10.8 um: at 5.4 um its via stacks down to the M2 rails took a third of M3's
tracks in the hub and channels, and global route overflowed. The supply enters through bumps on a 50 um pitch for each rail, the
two rails staggered by half a pitch. Each bump is modelled as a 16 um pad that
feeds every strap of its rail under it, at points 2 um apart along the strap.
