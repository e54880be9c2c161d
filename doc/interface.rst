.. ============================================================================
.. interface.rst
.. Ports, registers, records and reset behaviour
.. ============================================================================

=============================
Hayle-GEMM interface
=============================

1 Overview
==========

Hayle-GEMM computes one layer at a time. Software writes the layer's
configuration over AHB-Lite and sets START. The block then takes the
layer's weight codes on the code stream, its activations, level tables,
scales and outlier weights on the parameter stream, and returns one 40-bit
result for each row on the result stream. Each stream carries one packet
for each layer, ended by ``tlast``. The end of the layer is reported in
STATUS and by ``irq``.

All stream ports are on ``core_clk``. AHB-Lite and ``irq`` are on
``fabric_clk``. The two clocks are asynchronous.

2 Ports
=======

The ports of ``hayle_gemm`` are listed in the following table. Budgets
count from the mean clock arrival at the port registers.

====================  ===  =====  ==========  ===============================
Port                  Dir  Width  Clock       Budget and function
====================  ===  =====  ==========  ===============================
core_clk              in   1      -           core clock, 937.5 ps
core_rst_n            in   1      async       core reset, active low
fabric_clk            in   1      -           fabric clock, 2.5 ns
fabric_rst_n          in   1      async       fabric reset, active low
s_code_tvalid         in   1      core_clk    input 420 ps
s_code_tready         out  1      core_clk    output 470 ps
s_code_tdata          in   256    core_clk    input 420 ps, code word
s_code_tlast          in   1      core_clk    input 420 ps, last code word
s_param_tvalid        in   1      core_clk    input 420 ps
s_param_tready        out  1      core_clk    output 470 ps
s_param_tdata         in   128    core_clk    input 420 ps, record beat
s_param_tuser         in   2      core_clk    input 420 ps, record type
s_param_tlast         in   1      core_clk    input 420 ps, last record beat
m_res_tvalid          out  1      core_clk    output 470 ps
m_res_tready          in   1      core_clk    input 420 ps
m_res_tdata           out  128    core_clk    output 470 ps, two results
m_res_tlast           out  1      core_clk    output 470 ps, last result beat
hsel                  in   1      fabric_clk  input 1.0 ns
haddr                 in   12     fabric_clk  input 1.0 ns
htrans                in   2      fabric_clk  input 1.0 ns
hwrite                in   1      fabric_clk  input 1.0 ns
hsize                 in   3      fabric_clk  input 1.0 ns
hburst                in   3      fabric_clk  input 1.0 ns, not used
hprot                 in   4      fabric_clk  input 1.0 ns, not used
hmastlock             in   1      fabric_clk  input 1.0 ns, not used
hwdata                in   32     fabric_clk  input 1.0 ns
hready                in   1      fabric_clk  input 1.0 ns
hreadyout             out  1      fabric_clk  output 1.0 ns
hresp                 out  1      fabric_clk  output 1.0 ns
hrdata                out  32     fabric_clk  output 1.0 ns
irq                   out  1      fabric_clk  output 1.0 ns, level
scan_en               in   1      -           scan shift enable
test_mode             in   1      -           test mode, bypasses reset synchronizers
scan_in               in   116    -           scan chain inputs
scan_out              out  116    -           scan chain outputs
====================  ===  =====  ==========  ===============================

``scan_en`` and ``test_mode`` must be low in functional operation. Chains
0 to 79 belong to the tiles (tile ``t`` has chains ``10t`` to ``10t+9``),
and chains 80 to 115 to the top.

3 Layer and data formats
========================

3.1 Layer shape
---------------

A layer has N rows and K input channels. K is a multiple of 128 (one group)
and N a multiple of 32 (one strip). The configuration gives
``G = K / 128`` groups (1 to 512) and ``S = N / 32`` strips (1 to 65,535).
Row ``32s + 4t + l`` of strip ``s`` is computed by lane ``l`` of tile ``t``.
In the formats below, lane index ``j = 4t + l`` runs from 0 to 31.

A layer with G of 32 or less is a short layer and runs in one pass over all
strips. A layer with G above 32 is a long layer. It is split into passes of
16 groups (the last pass takes the rest, ``P = ceil(G / 16)`` passes) and
its strips into row groups of 16 strips (the last row group takes the rest).
Pass ``p`` holds ``Gp = min(16, G - 16p)`` groups.

The layer runs in the following order, which is also the order of the code
stream and of the records on the parameter stream::

    for each row group r            (a short layer has one, holding every strip)
      for each pass p               (a short layer has one)
        for each strip s of r
          for each group g of p     (one group is 128 channels, 65 cycles)

Passes are numbered across row groups, ``q = r * P + p``. Pass ``q`` reads
its activations from half ``q mod 2`` of the activation memory. A short
layer uses the whole memory as one vector.

3.2 Results
-----------

The result of row ``n`` is::

    y[n] = sum over channels k that are not outliers of
           a[k] * L[n][k / 128][c[n][k]] * 2^E[n][k / 128]
         + sum over outlier slots i below OUTLIER_COUNT of
           a[X[i]] * W[n][i]

where ``a`` is the INT8 activation, ``c`` the code, ``L`` the INT8 level of
the row's table for that group, ``E`` the 3-bit scale exponent (0 to 7),
``X[i]`` the channel index in outlier slot ``i`` and ``W`` the INT8 outlier
weight. A channel is an outlier when it equals the index of any slot below
OUTLIER_COUNT. An index of K or more selects no channel and its activation
counts as zero. The sum is exact in 40 bits for every legal layer.

3.3 Code words
--------------

Each code word (``s_code_tdata``) holds 8 bits for each lane ``j`` at bits
``8j+7`` to ``8j``. With 4-bit and 3-bit codes, one word covers two
channels ``2m`` and ``2m+1`` of a group for every lane: the even channel's
code is in bits ``8j+3:8j`` and the odd channel's in ``8j+7:8j+4``. A
3-bit code ignores the top bit of its field. With 2-bit codes, one word
covers four channels ``4m`` to ``4m+3``, and channel ``4m+i`` is in bits
``8j+2i+1:8j+2i``. A group therefore takes 64 code words (32 at 2 bits),
sent in channel order. Code words of successive groups follow the layer
order of section 3.1 without gaps. The last code word of the layer carries
``s_code_tlast``.

3.4 Parameter records
---------------------

Every beat of the parameter stream is a record of the type given by
``s_param_tuser``. The record formats are given in the following table.

=======  ==========  ======================================================
tuser    Record      Content of ``s_param_tdata``
=======  ==========  ======================================================
0        activation  16 INT8 activations of channels ``16w`` to ``16w+15``,
                     channel ``16w+i`` in bits ``8i+7:8i``
1        table       16 INT8 levels of one row and group, level ``v`` in
                     bits ``8v+7:8v``
2        scale       3-bit exponents of the 32 rows of a strip for one
                     group, row ``32s+j`` in bits ``3j+2:3j``, bits 127:96 zero
3        outlier     outlier weights of two rows ``32s+2b`` and ``32s+2b+1``,
                     weight of slot ``i`` in bits ``8i+7:8i`` and ``64+8i+7:64+8i``
=======  ==========  ======================================================

The records of a layer come in exactly the following order::

    activations of pass 0          (short layer: K/16 beats, long: 128 beats)
    for each strip pass (r, p, s) in layer order
      if p is the last pass and OUTLIER_COUNT > 0
        16 outlier beats, b = 0 to 15
      for each group g of pass p
        32 table beats, rows 32s to 32s+31
        1 scale beat
        up to 8 activation beats of the next pass (long layers only)

Activations of the next pass ``q + 1`` are sent eight beats at a time after
the tables of each group of pass ``q``, in channel order, until all
``K(q+1) / 16`` beats are sent. Every pass has at least 16 group slots
before the next pass needs its activations, so the order never stalls the
layer. Outlier weights of slots at or above OUTLIER_COUNT are ignored. The
last record of the layer carries ``s_param_tlast``.

A record whose ``s_param_tuser`` differs from the type that this order
expects is out of turn. It is accepted and discarded, STATUS.ORDER_ERROR is
set and the layer is aborted (section 6.3).

3.5 Result beats
----------------

Each result beat carries the results of rows ``2m`` (bits 63:0) and
``2m+1`` (bits 127:64), each sign-extended from 40 to 64 bits. Beats come
in row order. The beat of rows ``N-2`` and ``N-1`` carries ``m_res_tlast``.
A long layer emits the results of a row group during its last pass.

3.6 Framing
-----------

The block counts the beats of each stream from the layer's shape. ``tlast``
on an input beat that is not the layer's last, or its absence on the last
one, sets STATUS.FRAME_ERROR. The layer continues by count, so a framing
fault alone does not abort it. ``tlast`` also ends the drain after an abort.

4 Throughput and flow control
=============================

With both input streams valid in every cycle and ``m_res_tready`` high, the
block bins 64 weights in each of 64 cycles of a 65-cycle group, which is
63.02 weights a cycle. There is no stall at strip, block or pass
boundaries. The code stream is written in blocks of four groups into one
code bank while the other bank is read, so ``s_code_tready`` is low while
the bank to be written is still being read. ``s_param_tready`` is low while
the queue of the arriving record type is full. Both are low when no layer
is running.

A group starts binning only when its code words, its tables and scales, its
pass's activations and, for the first group of a strip's last pass, the
strip's outlier weights have all arrived, and when the result buffer can
take the results that the group completes. Missing input or result
back-pressure therefore stops binning at a group boundary. No beat and no
result is lost or repeated.

5 Registers
===========

The registers are listed in the following table. Offsets are on
``haddr[11:0]``. Every access is a 32-bit word access with ``hsize`` of 2
and ``haddr[1:0]`` of 0. Other sizes, unaligned addresses, unmapped
offsets and writes to read-only registers get an ERROR response and have no
effect.

======  =============  ======  ===========  ======================================
Offset  Register       Access  Reset        Fields
======  =============  ======  ===========  ======================================
0x000   ID             RO      0x48470001   block identity and version
0x004   CTRL           WO      -            bit 0 START, bit 1 BIST_START; reads 0
0x008   STATUS         RO      see below    state and outcome of the last layer and BIST
0x00C   IRQ_STATUS     RW1C    0            bit 0 LAYER_END, bit 1 BIST_END
0x010   IRQ_ENABLE     RW      0            bit 0 LAYER_END, bit 1 BIST_END
0x014   BIST_RESULT    RO      0            bits 8:0, one fail bit per SRAM, from
                                            the last BIST that ran to its end
0x020   GROUPS         RW      1            bits 9:0, G (1 to 512)
0x024   STRIPS         RW      1            bits 15:0, S (1 to 65,535)
0x028   CODE_BITS      RW      4            bits 2:0, 2, 3 or 4
0x02C   OUTLIER_COUNT  RW      0            bits 3:0, 0 to 8
0x040   OUTLIER_INDEX  RW      0            eight registers at 0x040 + 4i, bits 15:0
======  =============  ======  ===========  ======================================

The registers at 0x020 to 0x02C and 0x040 to 0x05C form the layer
configuration. Offsets 0x030 to 0x03C are unmapped. Unused bits read as
zero and are ignored on writes.

The STATUS fields are listed in the following table.

===  ===============  ========================================================
Bit  Field            Meaning
===  ===============  ========================================================
0    BUSY             a layer is started and has not ended
1    BIST_BUSY        memory BIST is running
2    CORE_RESET       the core domain is in reset
3    CAPTURE          a START waits for the core to capture the configuration
8    LAYER_DONE       the last layer ended normally
9    LAYER_ABORTED    the last layer was aborted
10   ORDER_ERROR      the last layer saw an out-of-turn record
11   FRAME_ERROR      the last layer saw a misplaced or missing tlast
12   BIST_DONE        the last BIST ran to its end
13   BIST_FAIL        the last BIST found a fault, or was cut by a reset
===  ===============  ========================================================

Bits 8 to 11 are cleared by an accepted START and set when the layer ends.
A layer ends once both input packets have ended and the result sink has
accepted the last result beat, if any. Bits 12 and 13 are cleared by an
accepted BIST_START. ``irq`` is high while any bit of IRQ_STATUS is set
whose IRQ_ENABLE bit is set. LAYER_END is set when a layer ends in any
way, and BIST_END when a BIST ends in any way.

BIST_RESULT bits are assigned to the SRAMs in this order: code banks 0 and
1 (bits 0 to 3, two SRAMs a bank), activations (bit 4), level tables (bits
5 and 6), partials (bits 7 and 8).

5.1 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one register or
resource is given in the following table.

=============================================  ===============================================
Requests                                       Outcome
=============================================  ===============================================
START while BUSY, BIST_BUSY, CAPTURE or        ERROR response, no effect
CORE_RESET is set
START with GROUPS, STRIPS, CODE_BITS or        ERROR response, no effect
OUTLIER_COUNT outside its range
BIST_START while BUSY, BIST_BUSY, CAPTURE or   ERROR response, no effect
CORE_RESET is set
START and BIST_START in one write              ERROR response, neither starts
Configuration write while CAPTURE is set       ERROR response, the register keeps its value
Configuration write while BUSY, after capture  accepted; it applies to the next layer
IRQ_STATUS write of 1 in the cycle that the    the bit stays set
same event sets the bit
Record of one type while another type's        the record waits in its own queue when there is
queue is full                                  room, else ``s_param_tready`` falls
Activation writes and binning reads            reads take precedence; writes use free cycles
=============================================  ===============================================

An accepted START sets BUSY and CAPTURE, and an accepted BIST_START sets
BIST_BUSY, at the end of the write's wait state (section 5.2), so a read
that follows the write sees them set. CAPTURE stays set for the whole
request and acknowledge exchange with the core, which takes at most 11
fabric cycles at the clock periods of section 2. BUSY clears when the layer
ends.

5.2 AHB-Lite transfers
----------------------

Reads and writes complete with no wait state and an OKAY response, except
word writes to CTRL. A word write to CTRL takes one wait state, because its
refusal depends on ``hwdata``, and an ERROR response to it follows that
wait state. A word read of CTRL completes with no wait state and reads 0,
and other accesses at its offset get the ERROR response without a wait
state. An ERROR response takes two cycles, the first with ``hreadyout``
low. IDLE and BUSY transfers get a zero-wait OKAY response. ``hburst``,
``hprot`` and ``hmastlock`` are ignored, so a burst is a series of single
transfers.

An address phase to this block that completes (``hsel``, ``hready`` and
``htrans[1]`` high) while the fabric logic is in reset is captured, and its
data phase is held with ``hreadyout`` low until the fabric logic has left
reset. The transfer is then served as usual. ``hreadyout`` is high at every
other time during a reset, except in a response that has begun: an ERROR
response whose first cycle has been driven ends with its second cycle,
and a CTRL write whose wait state ends while the fabric logic is in reset
gets the ERROR response and has no effect. A START or BIST_START that
gets OKAY has therefore been accepted.

6 Resets
========

6.1 Synchronization and minimum length
--------------------------------------

Each reset pin is synchronized into its own domain and into the other
domain. Each synchronizer asserts at once and releases after two clock
edges, and two more flip-flops of the receiving clock retime its output.
The logic of a domain and the ports that it gates therefore enter reset at
the second rising edge of their clock after the pin falls (the third when
the fall meets the first retiming flip-flop's setup window), and leave
reset at the fourth or fifth rising edge after the pin rises. A transfer
accepted before the logic enters reset is cleared with the rest of the
state. In test mode the pins act directly.

Each reset must be held low for at least 20 ns with both clocks running,
which is eight ``fabric_clk`` cycles. The length covers the copy in the
other domain (up to three ``fabric_clk`` cycles to assert and one to clear
the handshake registers), the return of the cleared handshake through a
two-flop synchronizer (two ``core_clk`` cycles) and a margin of two
``fabric_clk`` cycles. A shorter pulse can leave the two halves of a
handshake out of step.

6.2 What each reset does
------------------------

The effect of each reset is listed in the following table.

===================  ===========================================  ===========================================
Reset                Core domain and streams                      Fabric domain and AHB-Lite
===================  ===========================================  ===========================================
``core_rst_n``       every core register, queue and memory        STATUS.CORE_RESET is set while the core
alone                pointer is cleared. ``s_code_tready``,       is in reset. A running layer ends as
                     ``s_param_tready`` and ``m_res_tvalid`` are  aborted (LAYER_ABORTED, LAYER_END) and a
                     low. A packet cut by the reset is not        running BIST as failed (BIST_FAIL,
                     drained; the stream partners must be reset   BIST_END). START and BIST_START get an
                     with the core. After the reset the core is   ERROR response. Registers keep their
                     idle.                                        values.
``fabric_rst_n``     a running layer is aborted as in section     every fabric register takes its reset
alone                6.3, and a running BIST is stopped. A        value; the layer configuration takes it
                     START accepted before the fabric logic       once a START in flight has been
                     entered reset still reaches the core, and    captured. BUSY and BIST_BUSY read 1
                     its layer is aborted as in section 6.3. A    until the core has finished the abort
                     BIST_START accepted so still reaches the     or stopped the BIST. ``irq`` is low.
                     core, and its BIST is stopped. No other
                     core state changes.
both                 as for ``core_rst_n``                        as for ``fabric_rst_n``
===================  ===========================================  ===========================================

A core reset clears both halves of every handshake between the domains. A
fabric reset clears both halves of the end handshakes, so no end event
crosses after it, and lets a start exchange that has begun run to its end.
A layer whose end event is crossing when the core reset asserts is
reported with the outcome that it ended with, or as aborted if the fabric
logic sees the core reset first; the status bits are never taken while
they change. The
first AHB-Lite transfer after a fabric reset is served as in section 5.2.
A START written in the first cycle in which the fabric logic is out of
reset is accepted if the core is out of reset and idle.

6.3 Abort
---------

A layer is aborted by an out-of-turn record or by a fabric reset. Binning
stops and the tiles are cleared. After an out-of-turn record, result beats
that are already computed can still be presented up to the fourth core
cycle after the record is accepted, and from the fifth no new beat is
presented other than the closing beat of zeros. Each input stream whose
packet for the layer has not ended is drained: its beats are accepted and
discarded up to and including the next beat with ``tlast``. A result beat
that is waiting stays valid and unchanged until it is accepted. If the
result packet has started and its last beat so far did not carry
``tlast``, one more beat of zeros with ``tlast`` follows. A result packet
that has not started is not sent. After an out-of-turn record the layer
then ends with LAYER_ABORTED and LAYER_END, and BUSY clears. After a fabric
reset the fabric registers keep their reset values, so no LAYER_END is
raised, and BUSY reads 1 until the abort has ended. A START is refused
until then.

6.4 Memory BIST
---------------

BIST_START runs March C- over all nine SRAMs in the core domain. Both input
streams are held not ready while it runs. It takes 2,560 core cycles, and
BIST_END is raised within 2,580 core cycles of the end of the BIST_START
data phase at the clock periods of section 2.
At the end BIST_RESULT shows the SRAMs that failed, BIST_DONE is set,
BIST_FAIL is set if any bit of BIST_RESULT is set, and BIST_END is raised.
SRAM contents are undefined after a BIST.

7 Tile ports
============

``hayle_tile`` is the hardened tile. All its ports are on ``clk``, which
the top drives from ``core_clk``. Every input is driven by a spine tap
register and taken into a tile input register, and every output comes from
a tile register. A signal at a tile input in cycle ``n`` acts inside the
tile at the edge that ends cycle ``n + 1``.

=====================  ===  =====  ==================================================
Port                   Dir  Width  Function
=====================  ===  =====  ==================================================
clk                    in   1      core clock
rst_n                  in   1      synchronous reset, active low
scan_en                in   1      scan shift enable
test_mode              in   1      test mode
scan_in                in   10     scan chain inputs
scan_out               out  10     scan chain outputs
bin_valid              in   1      codes and activations of one binning cycle
bin_codes              in   32     lane ``l``: even-channel code in bits ``8l+3:8l``,
                                   odd-channel code in ``8l+7:8l+4``
bin_act_even           in   8      activation of the even channel, zero for an outlier
bin_act_odd            in   8      activation of the odd channel, zero for an outlier
group_swap             in   1      swap cycle at the end of a group
group_first            in   1      with ``group_swap``: the group opens a strip pass
group_last             in   1      with ``group_swap``: the group closes a strip pass
group_outlier_seed     in   1      with ``group_swap`` and ``group_first``: the strip
                                   pass is a last pass and seeds with the outlier sum
table_valid            in   1      writes one lane's shadow table
table_lane             in   2      lane
table_levels           in   128    16 INT8 levels, level ``v`` in bits ``8v+7:8v``
table_scale            in   3      scale exponent
outlier_weight_valid   in   1      writes one lane's shadow outlier weights
outlier_weight_lane    in   2      lane
outlier_weights        in   64     weight of slot ``i`` in bits ``8i+7:8i``
outlier_act_valid      in   1      one step of the outlier multiply-accumulate
outlier_act_index      in   3      slot, 0 to 7 in eight consecutive cycles
outlier_act            in   8      activation of that slot's channel
clear                  in   1      abort: clears bins, drain, outlier sums and results
result_valid           out  1      one lane's result of a strip pass
result_lane            out  2      lane
result_data            out  40     result
=====================  ===  =====  ==================================================

The codes are always two 4-bit codes for each lane. The top unpacks 2-bit
codes and masks the top bit of 3-bit codes before the tile. A swap cycle
never carries ``bin_valid``. A table or weight write in the same cycle as
a swap or a slot-0 step goes to the shadow copy only. ``clear`` keeps the
tables and weights, and a cut sequence of outlier steps is ignored until
the next slot 0.

In a swap cycle each lane moves its 16 bins to its drain bank and clears
them, and the shadow table becomes active. The drain then forms the 64
products of the group (16 bins in each of the 4 lanes, lane-interleaved,
one a cycle) with the active levels and scale, and adds them to the lane
accumulators. The first product of a strip pass replaces the accumulator
with the seed plus the product. The seed is the oldest held outlier sum
when ``group_outlier_seed`` was set, and zero otherwise. After the last
product of a strip pass, each lane's accumulator appears once on the result
port, lanes 0 to 3 in consecutive cycles, all within 70 cycles of the swap.

The outlier steps come in eight consecutive cycles, slot 0 first, at the
start of each strip's last pass. At slot 0 each lane's shadow outlier
weights become active and a new sum starts. After slot 7 the sum is held.
The tile holds up to two sums, and each seed takes the oldest.
