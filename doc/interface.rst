.. ===========================================================================
.. interface.rst  Ports, packets and registers of the estimator
.. ===========================================================================

==========================================
Cavansite-PPE interface specification
==========================================

The power-profile estimator is seen by the rest of the DSP through four port
groups: the tap from the CD compensator, the forwarded tap to the east
neighbour, the management ring stop, and clock, reset and scan. This document
gives every port, the packet format, the register map, the reset behaviour
and the outcome wherever two requests can meet on one address or resource.
The processing and its arithmetic are in the Cavansite-PPE specification.

1. Top-level ports
==================

All ports are synchronous to ``clk``. The following table lists the ports of
``ppe_top``.

=====================  =====  =====  ======  ==================================================
Port                   Dir    Width  Edge    Function
=====================  =====  =====  ======  ==================================================
``clk``                in     1      south   functional clock, 1.0 GHz (scan clock in shift)
``rst_n``              in     1      south   synchronous reset, active low (section 6)
``scan_en``            in     1      south   scan shift enable, 0 in functional mode
``scan_in``            in     88     south   scan chain inputs (section 7)
``scan_out``           out    88     south   scan chain outputs
``tap_in_data``        in     176    west    tap beat from the CD compensator (section 2)
``tap_in_valid``       in     1      west    beat valid
``tap_in_first``       in     1      west    first beat of a burst
``tap_out_data``       out    176    east    forwarded beat
``tap_out_valid``      out    1      east    forwarded valid
``tap_out_first``      out    1      east    forwarded first
``cfg_in_tdata``       in     64     south   ring input word
``cfg_in_tvalid``      in     1      south   ring input valid
``cfg_in_tlast``       in     1      south   ring input last word of a packet
``cfg_in_tready``      out    1      south   ring input ready, driven by a flop
``cfg_out_tdata``      out    64     south   ring output word, driven by a flop
``cfg_out_tvalid``     out    1      south   ring output valid, driven by a flop
``cfg_out_tlast``      out    1      south   ring output last, driven by a flop
``cfg_out_tready``     in     1      south   ring output ready, sampled by a flop
``cfg_node_id``        in     6      south   node ID strap, static
=====================  =====  =====  ======  ==================================================

Every ``tap_`` and ``cfg_`` port goes straight to or from a flop, so no
combinational path runs from an input port to an output port.

2. Tap
======

2.1 Beat format
---------------

A beat carries four symbols of each polarization, symbol 0 first in time.
Each symbol and polarization occupies one 22-bit field. Field ``f = 2m + p``
holds symbol ``m`` (0 to 3) of polarization ``p`` (0 for X, 1 for Y) in bits
``[22f+21 : 22f]``, laid out as in the following table.

=========  ======  =============================================
Bits       Name    Meaning
=========  ======  =============================================
[7:0]      rx_i    received in-phase, two's complement counts
[15:8]     rx_q    received quadrature, two's complement counts
[18:16]    dec_i   decided in-phase level code
[21:19]    dec_q   decided quadrature level code
=========  ======  =============================================

2.2 Decided levels and received scale
-------------------------------------

The decided code ``c`` (0 to 7) stands for the amplitude level ``a = 2c - 7``,
so the eight levels are -7, -5, -3, -1, 1, 3, 5 and 7 and are spaced by two
amplitude units. The received counts are scaled so that one level spacing is
16 counts: the ideal received value of level ``a`` is ``8a`` counts
(-56 to 56). The model error of a symbol is ``rx - 8a`` counts. The same
definitions are used for the FFT input and for the error, and they are part
of the tap interface that the CD compensator drives.

2.3 Bursts and forwarding
-------------------------

A burst is a run of beats with ``tap_in_valid`` high in consecutive cycles
whose first beat has ``tap_in_first`` high. A cycle with ``tap_in_valid`` low
ends a burst. A beat with ``tap_in_first`` high starts a new burst, also when
the previous beat was valid. Valid beats that do not belong to a burst (valid
without a preceding first) are forwarded but never captured.

Every beat, valid or not, appears unchanged on ``tap_out_*`` exactly 3 cycles
after it was presented on ``tap_in_*``. The forwarding registers have no reset
and no enable, so a reset of the estimator never changes the forwarded
stream, and the latency is the same in every state of functional mode.
While ``scan_en`` is high the forwarding registers shift scan data.

3. Management ring
==================

3.1 Transfers
-------------

The ring ports follow AXI4-Stream: a word moves in a cycle where both
``tvalid`` and ``tready`` are high, and ``tlast`` marks the last word of a
packet. The stop accepts input words through a two-entry skid buffer, so
``cfg_in_tready`` is a flop output that depends only on the buffer level.
``cfg_out_tvalid`` stays high, with ``tdata`` and ``tlast`` unchanged, until the
word is taken.

3.2 Packet format
-----------------

Every packet starts with a header word. Its fields are given in the
following table.

=========  ========  ===========================================================
Bits       Field     Meaning
=========  ========  ===========================================================
[63:58]    dest      destination node ID
[57:52]    src       source node ID
[51:48]    opcode    packet type (following table)
[47:40]    tag       request tag, echoed in the response
[39:32]    count     number of registers (1 to 16)
[31:16]    info      zero in requests; error code or estimate number in responses
[15:0]     addr      first register address
=========  ========  ===========================================================

The opcodes are listed in the following table.

======  ==============  ===========================================================
Code    Name            Packet
======  ==============  ===========================================================
0x1     WRITE           header, then ``count`` data words written to ``addr``,
                        ``addr + 1`` and so on; no response
0x2     READ            header only; answered by READ_RESP
0x8     READ_RESP       header, then ``count`` data words read from ``addr`` onward
0x9     PROFILE         header, then 17 words (section 3.4); ``tag`` is the low
                        8 bits of the estimate number and ``info`` its low 16 bits
0xA     ERROR           header only; ``info`` holds the error code (section 3.5)
0xF     ABORT           single word with ``tlast``, closing a packet cut by a reset
======  ==============  ===========================================================

Registers are 32 bits wide. A data word carries the register in bits
[31:0]. Bits [63:32] are ignored on a write and zero in a read response.
Responses carry ``dest`` equal to the request's ``src``, ``src`` equal to
``cfg_node_id``, and the request's ``tag``, ``count`` and ``addr``. A PROFILE
packet goes to the node in register ``PROFILE_DEST``.

The ABORT word is ``{dest = 0x3F, src = cfg_node_id, opcode = 0xF, tag = 0,
count = 0, info = 0xDEAD, addr = 0}`` with ``tlast`` high. A node that receives
a packet whose last word is an ABORT word discards the packet.

3.3 Decoding and pass-through
-----------------------------

A packet whose header ``dest`` equals ``cfg_node_id`` is consumed by the stop.
Any other packet, ABORT words included, is forwarded whole and unchanged.
Responses are inserted on ``cfg_out`` only between packets. When a response
is pending at a packet boundary it is sent before the next forwarded packet,
so a passing packet is never split, and a pending response waits at most
for the packet already being forwarded.

The stop executes the packets addressed to it one at a time, in the order
they arrive, so a READ that follows a WRITE to the same register returns the
written value. The response to a READ (READ_RESP or ERROR) leaves the stop
within 64 cycles of the latest of its header, the end of the previous packet
for this node and the last word of a packet that holds ``cfg_out``, unless
``cfg_out_tready`` is low. A packet with a response ends when the last word
of its response leaves the stop, and a WRITE of ``n`` registers without one
ends ``2n + 8`` cycles after its ``tlast``.

3.4 Profile packet
------------------

The PROFILE header carries ``count`` 17 and ``addr`` 0, and its estimate
number is the value of ``ESTIMATES`` that includes this estimate, so the
first estimate after a reset is number 1. Payload words 0 to 15 carry the profile, word ``i`` holding ``x[2i]`` in
bits [31:0] and ``x[2i+1]`` in bits [63:32] as IEEE 754 single precision.
Payload word 16 is the solve status, laid out as in the following table.

=========  ==============================================================
Bits       Meaning
=========  ==============================================================
[7:0]      conjugate-gradient iterations completed (0 to 32)
[11:8]     stop reason (specification, section 5.5)
[23:16]    scale exponent ``e`` of the conversion
[63:24]    zero
=========  ==============================================================

3.5 Malformed packets
---------------------

A consumed packet is malformed if its opcode is not WRITE or READ, if
``count`` is 0 or above 16, if a WRITE does not carry exactly ``count`` data
words, if a READ carries any word after its header, or if any address of
the range is unmapped. A malformed packet is consumed whole, through its
``tlast``, no register is written, and an ERROR response is sent with one of
the following codes.

======  ===================================
Code    Cause
======  ===================================
0x01    opcode not WRITE or READ
0x02    count 0 or above 16
0x03    WRITE length differs from count
0x04    READ carries payload words
0x05    address out of the register map
0x06    packet ends in an ABORT word (no response is sent for this one)
======  ===================================

Where several causes apply, the lowest code is sent, and a packet that ends
in an ABORT word is not answered.

A write to a read-only register is ignored and is not an error.

4. Register map
===============

The registers are listed in the following table. RW registers reset to the
value shown. Bits above a register's width read as zero, and an RW register
reads back the value written, not the value taken (``BLOCKS`` written 0
reads 0, ``ITERATIONS`` written 64 reads 64). ``NL_WEIGHTj`` is the
exception of section 4.1. The column "Taken" says when a new value takes
effect. An estimate starts when its first block starts in the tiles, and a
solve starts with its gather.

========  =================  ====  ===========  ====================================================  ================
Address   Name               Type  Reset        Function                                              Taken
========  =================  ====  ===========  ====================================================  ================
0x0000    ID                 RO    0x50504531   identifies the estimator                              
0x0001    CTRL               RW    0            bit 0 ENABLE: capture blocks and run estimates        at once
0x0002    STATUS             RO                 bit 0 estimate running, from the start of its first   
                                                block in the tiles to the accumulation of its last    
                                                block or until ``ENABLE`` is cleared,                 
                                                bit 1 solve running, from the gather start to the     
                                                profile's last word into the ring stop,               
                                                bits [3:2] number of full buffers,                    
                                                bit 4 profile pending, while a whole profile waits    
                                                in the ring stop or is being sent                     
0x0003    BLOCKS             RW    1            blocks per estimate (16 bits, 0 is taken as 1)        estimate start
0x0004    PROFILE_DEST       RW    0            node ID that receives profile packets (6 bits)        profile send
0x0005    ESTIMATES          RO    0            estimates whose gather has started (32 bits)           
0x0006    BLOCKS_DONE        RO    0            blocks accumulated in the running estimate, held      
                                                after it until the next estimate starts               
0x0007    BLOCKS_LOST        RO    0            blocks abandoned by a gap or a new burst              
0x0008    BLOCK_CYCLES       RO    0            cycles of the last tile block, start to accumulation  
                                                done
0x0009    SOLVE_CYCLES       RO    0            cycles of the last solve, gather start to the         
                                                profile's last word into the ring stop
0x0100+   tile windows                          tile ``t`` at ``0x0100 + 0x20 t`` (section 4.1)
0x0200+   solver window                         section 4.2
========  =================  ====  ===========  ====================================================  ================

4.1 Tile registers
------------------

Each tile decodes its own window from its ``seq_tile_index`` strap. Offsets
within the window are given in the following table.

======  ==============  ====  ======  ===============================================  ==============
Offset  Name            Type  Reset   Function                                         Taken
======  ==============  ====  ======  ===============================================  ==============
0x00    TILE_INFO       RO            bits [1:0] tile index, bits [10:8] LANES,
                                      bit 12 step tables (1 in the final revision)
0x01    TILE_STATUS     RO    0       bit 0 FFT phase, bit 1 accumulation,
                                      bit 2 gather, bits [7:4] local step, set to 0
                                      at the block start and to 8 at the start of
                                      pass E, which it shows until the next block
                                      start
0x02    DISP_COEFF      RW    0       dispersion phase coefficient ``D`` (32 bits)     block start
0x08+j  DISP_OFFSETj    RW    0       final revision: dispersion offset ``O_j`` of     step start
                                      local step ``j`` (32 bits, modulo 2^32)
0x10+j  NL_WEIGHTj      RW    0x400   final revision: nonlinear weight ``W_j`` of      step start
                                      local step ``j``, bits [10:0], unsigned with
                                      10 fraction bits (0x400 is 1.0)
======  ==============  ====  ======  ===============================================  ==============

Offsets 0x03 to 0x1F are unmapped in the base revision. In the final
revision ``j`` runs from 0 to 7, and offsets 0x03 to 0x07 and 0x18 to 0x1F
are unmapped. A value above 0x400 written to ``NL_WEIGHTj`` is taken as
0x400 and reads back as 0x400, and bits [31:11] read as zero. Entry ``j``
of both tables is taken when local step ``j`` starts (specification,
section 8.4). How the entries enter the passes is given in the
specification, section 8.1.

With both tables at their reset values, a final-revision tile gives the
columns, row sums and error correlations of the base revision bit for bit
for the same blocks. Two reads differ: ``TILE_INFO`` bit 12 reads 1, and
``BLOCK_CYCLES`` reads 1,024 cycles more than in the base revision.

4.2 Solver registers
--------------------

======  ==============  ====  ===========  ===========================================  ==============
Offset  Name            Type  Reset        Function                                     Taken
======  ==============  ====  ===========  ===========================================  ==============
0x00    SOLVER_INFO     RO    0x00000002   bits [3:0] FMA lanes
0x01    SOLVER_STATUS   RO    0            bit 0 busy, bits [15:8] iterations of the
                                           last solve, bits [19:16] its stop reason
0x02    ITERATIONS      RW    32           iteration limit, 1 to 32 (0 is taken as 1,   solve start
                                           above 32 as 32)
0x03    LOADING         RW    0x3C23D70A   diagonal loading factor, FP32 (0.01)         solve start
======  ==============  ====  ===========  ===========================================  ==============

Offsets 0x04 to 0x1F are unmapped.

4.3 Requests that meet
----------------------

The outcome wherever two requests meet on one address or resource is given
in the following table.

===================================================  ==================================================================
Case                                                 Outcome
===================================================  ==================================================================
Write to BLOCKS during an estimate                   taken at the next estimate start
Write to DISP_COEFF during a block                   taken at the next block start; the running block is unchanged
Write to DISP_COEFF with ``reg_wr`` at the tile in    taken at the next block start; one cycle earlier it is taken at
the cycle of ``seq_block_start``                     this block start
Write to DISP_OFFSETj or NL_WEIGHTj while the        taken when local step ``j`` next starts; a running step is
tiles process a block                                unchanged, and an estimate that spans the write mixes both
                                                     values, so the tables are written while the tiles are idle
Write to DISP_OFFSETj or NL_WEIGHTj that meets the   taken at that start or at the next start of step ``j``; the
start of local step ``j``                            order is free
Write to ITERATIONS or LOADING during a solve        taken at the next solve start
CTRL.ENABLE cleared during an estimate               capture stops at once (a block in capture is abandoned). The
                                                     blocks in the tiles and in the block buffers are processed and
                                                     dropped, also when ``ENABLE`` is set again before the tiles
                                                     take them, and none of them opens or counts in an estimate. An
                                                     estimate whose last block has been accumulated is still
                                                     gathered, solved and sent, and any other is dropped without a
                                                     solve. The next estimate starts with the next block captured
                                                     after ``ENABLE`` is set
Estimate complete while the solver is busy           the row sums are held in the tiles; the next block's FFT phase
                                                     runs, its accumulation waits until the gather is done
Response due while a foreign packet passes           the response waits for that packet's ``tlast``, then goes first
Two responses due at once                            READ_RESP or ERROR before PROFILE
Block boundary reached while both buffers are full   the block is not captured; beats are still forwarded
Read and write of one register in one packet order   executed in packet order
===================================================  ==================================================================

5. Partition ports
==================

Every partition input and output is registered inside the partition, except
``clk``, ``scan_en``, the scan chains and ``seq_tile_index``. A word driven by
a partition output register in cycle ``c`` is at the top's register in cycle
``c + 1`` and at every receiving partition's input register in cycle ``c + 2``.

5.1 Step tile, ``ppe_tile``
---------------------------

====================  =====  =====  ========================================================
Port                  Dir    Width  Function
====================  =====  =====  ========================================================
``clk``               in     1      clock
``rst_n``             in     1      synchronous reset from the top's reset register
``scan_en``           in     1      scan shift enable
``scan_in``           in     16     scan chain inputs
``scan_out``          out    16     scan chain outputs
``seq_tile_index``    in     2      tile index strap, tied at the top
``seq_block_start``   in     1      pulse: a block is captured, start its FFT phase
``seq_block_first``   in     1      with ``seq_block_start``: first block of an estimate
``seq_load_req``      out    1      pulse: request one replay of the block on ``blk_``
``seq_fft_done``      out    1      level: FFT phase complete, waiting for accumulation
``seq_acc_start``     in     1      pulse: start the accumulation phase
``seq_acc_done``      out    1      pulse: accumulation phase complete
``seq_gather_start``  in     1      pulse: send row sums and error correlations
``blk_valid``         in     1      block bus beat valid
``blk_index``         in     6      beat index within the block
``blk_data``          in     176    beat, in the tap format
``col_out_valid``     out    1      broadcast word valid
``col_out_data``      out    64     broadcast word, zero when not valid
``col_in_valid``      in     1      hub word valid
``col_in_data``       in     64     hub word
``reg_wr``            in     1      pulse: register write
``reg_rd``            in     1      pulse: register read
``reg_addr``          in     10     register address (bits [9:0] of the ring address)
``reg_wdata``         in     32     write data
``reg_rvalid``        out    1      pulse: read data valid, only for a mapped address in its
                                    window
``reg_rdata``         out    32     read data, zero when not valid
====================  =====  =====  ========================================================

5.2 Solver, ``ppe_solver``
--------------------------

===================  =====  =====  ========================================================
Port                 Dir    Width  Function
===================  =====  =====  ========================================================
``clk``              in     1      clock
``rst_n``            in     1      synchronous reset
``scan_en``          in     1      scan shift enable
``scan_in``          in     12     scan chain inputs
``scan_out``         out    12     scan chain outputs
``seq_solve_start``  in     1      pulse: a gather starts; the next 1,088 valid hub words
                                   are the solver's
``seq_solve_busy``   out    1      level: gather, solve or profile send in progress
``col_in_valid``     in     1      hub word valid
``col_in_data``      in     64     hub word
``res_ready``        in     1      level: the top can take a whole profile
``res_valid``        out    1      profile word valid
``res_last``         out    1      last profile word
``res_data``         out    64     profile word
``reg_wr``           in     1      pulse: register write
``reg_rd``           in     1      pulse: register read
``reg_addr``         in     10     register address
``reg_wdata``        in     32     write data
``reg_rvalid``       out    1      pulse: read data valid, only for a mapped address in its
                                   window
``reg_rdata``        out    32     read data, zero when not valid
===================  =====  =====  ========================================================

5.3 Block bus
-------------

After ``seq_load_req`` from all four tiles, the top replays the captured block
once: 64 beats with ``blk_index`` 0 to 63 in order, one beat every second
cycle, ``blk_valid`` high for one cycle a beat. A tile requests nine replays a
block (eight loads of decided symbols, one of the error), and the top frees
the buffer after the ninth. A tile never requests a replay before the
previous one has ended, and it takes the first beat of a replay at any
delay after its ``seq_load_req``.

5.4 Column broadcast and gather
-------------------------------

The hub in the top ORs the four tiles' ``col_out`` signals into one register
that drives ``col_in`` of every tile and of the solver. A tile drives zeros
outside its own slots, so at most one tile drives in any cycle. The
schedule of both phases is fixed and counted from the start pulse, and is
given in the specification, section 4.

5.5 Register bus
----------------

The top forwards every READ or WRITE of an address from 0x0100 to 0x03FF to
all partitions as ``reg_rd`` or ``reg_wr`` pulses with ``reg_addr`` equal to
the address bits [9:0]. The partition that owns the address answers a read
with one ``reg_rvalid`` pulse within 8 cycles; the top ORs the answers. An
address in 0x0100 to 0x03FF that no partition owns is unmapped (error 0x05).

6. Reset
========

``rst_n`` is synchronous and active low. The top registers it twice and
sends the registered reset to every partition, which registers it once
more. The following table gives the length and effect of a reset.

==================  ==============  ===================================================
Reset               Length          Effect
==================  ==============  ===================================================
Power-up reset      at least 8      every register with a reset returns to it, and the
                    cycles, low     ring framing state is cleared
                    from the first
                    clock edge
Later reset         at least 8      every register with a reset returns to it, every
                    cycles          block and estimate is dropped, and the ring
                                    framing state is kept
==================  ==============  ===================================================

The ring stop tells the power-up reset from a later one by its framing key,
a 16-bit register that no reset clears. In every cycle that the stop is out
of reset it writes the fixed code 0xC3A5 into the key, and it keeps its
framing state through a reset only while the key holds that code. No input
that may change during a reset takes part in that choice, so a reset in
which ``cfg_node_id`` changes keeps the framing state as any other later
reset does. A power-up state of all zeros or all ones never matches the
code, and any other matches it with a chance of 2^-16, in which case the
stop keeps its unknown power-up framing state and can send an ABORT word or
drop the first packet. The key is a scan flop on the top's chains, so after
scan test a reset keeps the framing state that the chains left unless the
key was shifted to another value (integration notes, section 6).

From the cycle after ``rst_n`` is first sampled low until the reset has
left the top's reset registers, ``cfg_in_tready`` and ``cfg_out_tvalid`` are
low, so no ring transfer happens, and no block is captured. A transfer in
the first cycle of the reset completes normally and is counted in the
framing state. The tap forwarding is unaffected. In the first cycle after
``rst_n`` rises, ``cfg_in_tready`` may still be low for up to 4 cycles, and
any word offered on ``cfg_in`` waits for it; nothing is lost.

After a later reset the ring stop acts on the framing it kept:

* if a packet was being sent on ``cfg_out`` when the reset came, the stop
  first sends one ABORT word with ``tlast``, which closes that packet;
* if a packet was being received on ``cfg_in`` when the reset came, its
  remaining words are taken and dropped through its ``tlast``;
* otherwise the next word on ``cfg_in`` is decoded as a header.

A packet that the stop has taken whole on ``cfg_in`` but not started on
``cfg_out`` is dropped. After the power-up reset the next word on
``cfg_in`` is decoded as a header, and no ABORT word is sent.

7. Scan
=======

``scan_en`` high selects the shift path of every scan flop. The chains of
the top and of each partition are separate and of at most 350 flops. The
following table maps the top's scan ports.

=============  ===================================
Bits           Chains
=============  ===================================
[11:0]         top's own logic
[27:12]        ``u_tile0``
[43:28]        ``u_tile1``
[59:44]        ``u_tile2``
[75:60]        ``u_tile3``
[87:76]        ``u_solver``
=============  ===================================

In the RTL the scan outputs are tied low. The chains are stitched after
placement.
