Lane first synthesis
====================

The first synthesis of ``cmd_lane`` at N_MODELS = 3 (ORFS Yosys with ABC's
speed script, slow corner, LVT, RVT and SLVT cells, hierarchy kept) came to
90,887 cells, of which 8,072 are buffers and 6,986 flops. Cell area was
10,617 um2 plus 8,680 um2 of macros. SLVT cells were 40% of all cells, against
the limit of 28%.

Two other mappings were tried on the same RTL to find the cause of the size:

========================================== ======== ========== ============ =====================
Mapping                                    Cells    Buffers    SLVT share   Worst setup, no wires
========================================== ======== ========== ============ =====================
``-noabc``, no adder map (the flow's)      90,887   8,072      40%          -259 ps
ABC area script (``ABC_AREA = 1``)          123,358  not read   46%          not timed
Stock adder map (FA and HA cells), ABC      81,180   7,169      28%          -1,343 ps
========================================== ======== ========== ============ =====================

The adder map saves 10% of the cells, but it builds the decoder's bit step and
the update adders as ripple chains of half adders, and the bit step alone then
takes about 2 ns. The flow's mapping was kept. Timing (OpenSTA at SS, 1.176 ns,
35 ps uncertainty, 5% derate, ideal clock, no wires) gave this worst path::

    Startpoint: u_datapath/u_decoder/last_bit$_DFF_P_
    Endpoint: u_ctrl/g_slot[1].u_slot/u_fifo/storage_count[4]$_SDFF_PP0_
                          1384   data arrival time
                          -259   slack (VIOLATED)

The byte FIFO's count update sat behind the whole bit step, because the pop
left the decoder combinationally. The fix registers the pop and lets the decoder
read its bytes at the pending offset within a four-byte window. After it, paths
into the FIFO have 498 ps of slack, and the worst path moved to the mixer
(-239 ps, from the lane cycle counter through the model select).

The lane was 3.2 times the 26,000-cell estimate, buffers aside. N_MODELS = 2 would come nearer
(about 4,300 fewer datapath cells by a Yosys count), but it leaves five macros
in a lane, 40 in all, against the 48 SRAMs that the memory test requirement
names, so N_MODELS stays 3 and the planned size is corrected instead.
