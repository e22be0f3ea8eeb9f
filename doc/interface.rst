Interface
=========

This chapter specifies what is seen at the pads of ``foggia``, on the two host links and in the register and memory maps. It is complete enough to verify the chip from its ports. The algorithm behind the decisions and estimates is in the specification chapter.

Pads
----

The chip has 74 pads in one row per side, counted from the southwest corner. West and east are listed from south to north, south and north from west to east. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

=====  ============================================================================================================
Side   Pads
=====  ============================================================================================================
West   clk, rst_n, trip_n[0..3], mod_clk0, mod_data[0..3], VDD, VSS, IOVDD, IOVSS, mod_clk1, mod_data[4..7]
North  test_mode, scan_en, VDD, VSS, hrst_n, hclk, hrx_frame, hrx_data[0..3], htx_clk, htx_frame, htx_data[0..3], VSS, VDD, fault_n
South  gate_h[0], gate_l[0] .. gate_h[2], gate_l[2], VSS, VDD, IOVSS, IOVDD, VDD, VSS, gate_h[3], gate_l[3] .. gate_h[5], gate_l[5]
East   gate_h[6], gate_l[6] .. gate_h[8], gate_l[8], IOVSS, IOVDD, VDD, VSS, gate_h[9], gate_l[9] .. gate_h[11], gate_l[11]
=====  ============================================================================================================

=============  =====  ======  ==============================================================================
Port           Dir    Clock   Function
=============  =====  ======  ==============================================================================
clk            in             100 MHz core clock
rst_n          in     async   core reset, active low
hclk           in             25 MHz host link clock, asynchronous to clk
hrst_n         in     async   host link reset, active low
trip_n[3:0]    in     async   trip input of axis a, active low
mod_clk0       out    clk/5   20 MHz modulator clock of axes 0 and 1
mod_clk1       out    clk/5   20 MHz modulator clock of axes 2 and 3
mod_data[7:0]  in     mod     modulator bitstreams, bit 2a phase A and bit 2a+1 phase B of axis a
hrx_frame      in     hclk    receive frame, high for the nibbles of one packet
hrx_data[3:0]  in     hclk    receive nibble, also the scan inputs in test mode
htx_clk        out    hclk    forwarded copy of hclk
htx_frame      out    hclk    transmit frame
htx_data[3:0]  out    hclk    transmit nibble, also the scan outputs in test mode
gate_h[11:0]   out    clk     high-side gate of phase p of axis a at index 3a+p
gate_l[11:0]   out    clk     low-side gate at the same index
fault_n        out    clk     low while any axis is tripped or has lost its references
test_mode      in     static  1 selects scan test, 0 in normal operation
scan_en        in     static  scan shift enable; selects every flop's scan input and opens the clock gates whatever test_mode is, so it is held low in functional use
=============  =====  ======  ==============================================================================

Port timing
~~~~~~~~~~~

======================  ==============================================================================
Interface               Budget at the pads
======================  ==============================================================================
mod_data                valid 2 ns to 22 ns after the rising edge of its modulator clock
gate_h, gate_l, fault_n output delay 8 ns against clk, two-cycle paths
hrx_frame, hrx_data     valid 2 ns to 16 ns after the rising edge of hclk, sampled on the next rising edge
htx_frame, htx_data     launched on the rising edge of hclk, valid 18 ns before the next rising edge of htx_clk
======================  ==============================================================================

The modulator clocks are high for two and low for three clk cycles. Each modulator bit is sampled by clk four cycles after the rising edge of the modulator clock, in the middle of its valid window. The gate registers and the ``fault_n`` register load only on even clk cycles counted from the strobe, so that every gate and fault output holds for at least two cycles.

Clocks and resets
-----------------

clk and hclk are independent. Both clocks must run while their resets are asserted, and each reset must be held for at least 8 cycles of its clock. ``hrst_n`` clears the link transmitter, the response FIFO's read side and the ``htx`` outputs at once. The link receiver and the command FIFO's write side take it through a second synchronizer that asserts it two hclk edges after the pad, so that a command is pushed whole or not at all. Both are released at the second hclk edge after the pad rises. ``rst_n`` clears the gate outputs and ``fault_n`` at once in the same way, while the rest of the clk domain takes its reset through a second synchronizer that also asserts it synchronously, two edges after the pad. The SRAM enables take that reset synchronously and clear one edge later, and the SRAMs' address and data registers have no reset, so that no register that feeds an SRAM pin changes between clock edges and the SRAM sees only values registered before the reset.

A reset of the clk domain alone (``rst_n``):

* drives every gate output low at once and sets ``fault_n`` high, since no fault is reported while the core is in reset;
* clears the decimators, the sample timer, the predictor, the lanes, the estimator pipeline, the trip latches, the watchdogs and the capture controllers, and restores every register to its default, so that every axis is disabled;
* clears the active references and the coefficient write holding registers to 0;
* leaves the contents of both SRAMs unchanged, except that the estimator state of an axis is initialized when its estimator is next enabled;
* empties both FIFOs by the handshake below, so that no command that the host sent before or during the reset is executed after it;
* while it lasts, the host link keeps running, discards every received packet, and sends no status packets.

A reset of the hclk domain alone (``hrst_n``):

* ends any packet in progress on ``htx_frame`` at once, clears the link transmitter and drops any response not yet sent, so that no response to a request sent before the reset is sent after it;
* clears the link receiver two hclk edges after the pad falls. A packet that the receiver takes before then can still be executed;
* empties both FIFOs by the handshake below;
* leaves the core running with its current configuration and references, and keeps ``LINK_ERRORS``, a reference received but not yet copied, and the coefficient write holding registers. The reference watchdog then disables each enabled axis after ``WATCHDOG`` strobes without references.

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

Either reset empties both the command FIFO and the response FIFO. Each side holds a flush request, set at once by its own reset, and passes it to the other side through a two-flop synchronizer. A side that sees its own reset or the other side's request stops writing and reading, returns an acknowledgement through a second synchronizer, and only then clears its pointers. Pointers are cleared synchronously, never by the asynchronous reset, because a pointer that changes several bits at once can otherwise be sampled as a false fill level by the other side. The command FIFO's write side enters its reset only at an hclk edge, so a push at the edge where ``hrst_n`` takes effect is either made with the whole command or not made. A side resumes when its own reset is released, the other side's request is withdrawn, and the other side's acknowledgement has returned low. A packet that completes while the link is flushing is discarded without a count.

After the release of a reset, or of the later of the two, a packet that completes within 8 hclk cycles of the release can be discarded without a count, and every later one is taken. ``hrx`` is sampled from the second hclk edge after ``hrst_n`` rises, so a packet must not start before that edge.

Host receive link
-----------------

A packet is a whole number of bytes, sent as nibbles on ``hrx_data`` while ``hrx_frame`` is high, most significant nibble of each byte first and bytes in the order listed. ``hrx_frame`` is low for at least one hclk cycle between packets. Multi-byte fields are sent most significant byte first. The last byte of every packet is a CRC-8 over all earlier bytes of the packet, with polynomial x^8 + x^2 + x + 1 (0x07), initial value 0x00, no reflection and no final inversion.

The receiver takes a packet at the second hclk edge after the one that samples ``hrx_frame`` low, and counts a discarded packet at the third, so hclk must give these three edges before it stops.

=========  ======  =======================================================  =====
Packet     Header  Fields after the header                                  Bytes
=========  ======  =======================================================  =====
reference  0x1a    seq (8), id_ref (16), iq_ref (16), theta (16), omega      11
write      0x20    addr (16), data (32)                                      8
read       0x30    addr (16)                                                 4
=========  ======  =======================================================  =====

In the reference header, ``a`` is the axis (0 to 3). ``seq`` is the strobe number at which ``theta`` is valid, as the status packet reports it. ``id_ref`` and ``iq_ref`` are current references in counts, ``theta`` is the rotor angle (2^16 per electrical turn) and ``omega`` the electrical speed in 1/16 angle LSB per sample, all two's complement except ``theta``.

A packet is discarded and counted when its CRC is wrong (CRC error), when it has an odd number of nibbles, its header is unknown or its length differs from the table (format error), or when it is a read and four reads are already outstanding, or the command FIFO is full (overrun). A packet with an odd number of nibbles is a format error whatever its CRC. For a packet of whole bytes the CRC is checked first. A read is outstanding from its acceptance until the first nibble of its response is sent. Discarded packets have no other effect. Packets received while the core is in reset are discarded without a count.

A reference packet is written to the axis's receive buffer. At each strobe the last complete reference received for each axis since the previous strobe is copied to the active buffer that the core uses for that sample. A reference that completes in the same clk cycle as the strobe copy belongs to the next sample. A second reference for the same axis before a strobe replaces the first.

Write and read packets are executed in the order received. A command whose packet is taken at least 6 clk cycles before a strobe, with no earlier command waiting, takes effect at that strobe. One taken later takes effect at that strobe or the next. Writes to shadowed registers, ``CTRL`` and references need 5 cycles and an ARM of a capture 6. A write to a register or the coefficient SRAM takes effect before any later read returns. The response to a read reflects every earlier write.

Host transmit link
------------------

``htx_clk`` is ``hclk`` forwarded to its pad. ``htx_frame`` and ``htx_data`` change on rising edges of ``hclk``, with the same byte and nibble order and CRC as the receive link. Packets are sent back to back with at least one idle cycle between them, in the order in which the core produced them.

=========  ======  ============================================================  =====
Packet     Header  Fields after the header                                       Bytes
=========  ======  ============================================================  =====
status     0x50    seq (8), axis flags (16), errors (8)                            6
response   0x60    addr (16), data (32)                                            8
=========  ======  ============================================================  =====

A status packet is produced at every strobe while the core is out of reset. It is queued behind any response produced in the same cycle. The response FIFO holds eight packets, and a status packet is queued only while four entries stay free after it, so that each of the four reads that can be outstanding finds room for its response. Otherwise, or while the FIFO is flushing, the status packet is dropped, never delayed. The core may count a packet as queued for up to three clk cycles after its first nibble is sent. ``hclk`` may stop while ``hrst_n`` is high; the queued packets then leave in order once it runs again. ``seq`` is the strobe number (the low eight bits of ``SAMPLE``), the axis flags hold for axis a the bits 4a (enabled), 4a+1 (tripped), 4a+2 (references lost) and 4a+3 (active coefficient bank), and ``errors`` is the sum of the three error counts of ``LINK_ERRORS``, saturated at 255. The axis flags and errors are those after the strobe's own updates. A response packet answers each read with its address and data.

Register map
------------

Registers are 32 bits wide at 16-bit word addresses. Fields marked S are shadowed: a write takes effect at the next strobe, together with the references. A read returns the value last written. Unmapped addresses read as 0 and ignore writes. A WO register reads as 0. Reserved bits read as 0.

=======  ===========  ====  =======  ======================================================================
Address  Name         Type  Reset    Fields
=======  ===========  ====  =======  ======================================================================
0x0000   ID           RO    464F4701 chip identifier
0x0001   CTRL         RW S  0        [3:0] AXIS_EN, [7:4] EST_EN, [11:8] PUBLISH_EN, [15:12] BANK_SEL
0x0002   STATUS       RO    0        [3:0] AXIS_EN as copied, cleared at once by a fault, [7:4] tripped, [11:8] references lost, [15:12] active bank
0x0003   FAULT_CLEAR  WO    0        [3:0] clear trip latch, [7:4] clear references lost
0x0004   LAMBDA       RW S  0x100    [15:0] switching penalty per leg transition, in cost units
0x0005   DEADTIME     RW S  25       [7:0] dead time in units of two clk cycles
0x0006   WATCHDOG     RW S  2        [3:0] strobes without references before an axis is disabled (0 acts as 1)
0x0007   RLS_CFG      RW S  0x141048 [3:0] M, [7:4] NU, [12:8] MB, [20:16] Q0
0x0008   EXC_FLOOR    RW S  16       [15:0] excitation floor in counts
0x0009   R_MIN        RW S  0        [15:0] lower bound of R, unsigned Q8.8
0x000A   R_MAX        RW S  0xFFFF   [15:0] upper bound of R
0x000B   L_MIN        RW S  0x0100   [15:0] lower bound of L
0x000C   L_MAX        RW S  0xFFFF   [15:0] upper bound of L
0x000D   PSI_MIN      RW S  0        [15:0] lower bound of psi
0x000E   PSI_MAX      RW S  0xFFFF   [15:0] upper bound of psi
0x0010+a CAPTURE_a    RW    0        [0] ARM (write 1, reads 0), [3:1] SELECT (stored only with ARM), [4] DONE (RO), [5] BUSY (RO)
0x0014   LINK_ERRORS  RO    0        [7:0] CRC errors, [15:8] format errors, [23:16] overruns, each saturating
0x0015   SAMPLE       RO    0        number of strobes since reset
=======  ===========  ====  =======  ======================================================================

``RLS_CFG`` fields are clamped when used: M to 4..12, NU to 1..8, MB to 1..16 and Q0 to 16..24. Its reset value gives M = 8, NU = 4, MB = 16 and Q0 = 20.

Axis enable and faults
~~~~~~~~~~~~~~~~~~~~~~

An axis runs while its ``AXIS_EN`` bit (as copied at the strobe) is set and it has neither a trip nor a references-lost fault. A disabled axis holds both gates of every phase low, records state 0 as its decision, and its estimator holds.

A trip (``trip_n[a]`` low) is synchronized by two flops and sets the axis's trip latch. The gates of that axis are low no later than the fourth clk edge after the trip is sampled. A trip leaves its sample's recorded decision, capture word and estimator update unchanged. Writing 1 to a ``FAULT_CLEAR`` trip bit clears the latch only if the synchronized trip input is high in that cycle; if the trip input is still low, the trip wins and the latch stays set.

The watchdog of an enabled axis counts the strobes at which no new reference was copied for it. The strobe that copies an enable counts as a strobe without a new reference if it copies none. When the count reaches ``WATCHDOG``, the references-lost fault is set at that strobe. A fault (trip or references lost) clears the axis's ``AXIS_EN`` bit, so that the axis stays disabled after the fault is cleared until the host enables it again. While an axis has a fault, its ``AXIS_EN`` bit stays 0 and a write of 1 to it is ignored. ``fault_n`` is low while any axis has a fault.

Coefficient bank selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``PUBLISH_EN[a]`` is 0, the active bank of axis a is ``BANK_SEL[a]`` as copied at the strobe. While it is 1, the estimator publishes new coefficients to the inactive bank, and the active bank toggles at the strobe after each completed publication. When ``PUBLISH_EN[a]`` is set, the active bank stays as it was; when it is cleared, a pending swap is dropped and ``BANK_SEL[a]`` applies from that strobe. The host loads the tables and a bank and selects the bank before it enables an axis.

Capture
~~~~~~~

Writing ``CAPTURE_a`` with ARM = 1 clears DONE, sets BUSY and stores SELECT. From the next strobe on, one 32-bit word per sample is written to the capture SRAM of axis a at word 0, 1, 2 and so on, until word 1023 has been written, when BUSY clears and DONE sets. Writing ARM again while BUSY restarts at word 0. An ARM in the sample of word 1023 restarts the run with BUSY set. Whether word 1023 is written is free. The word for the sample of strobe k is written before strobe k + 1.

======  ===========================================================
SELECT  Word [15:0], [31:16]
======  ===========================================================
0       phase A current, phase B current (decimator outputs)
1       measured d current, measured q current
2       predicted d current, predicted q current when the new state takes effect (x2 of the predictor)
3       decided state in [2:0], minimum cost bits [32:17]
4       R estimate, L estimate (Q8.8, bits [23:8] of the Q16.16 value)
5       psi estimate (Q8.8), excitation
6, 7    zero
======  ===========================================================

Memory windows
--------------

=================================  =====================================================================
Address                            Contents
=================================  =====================================================================
0x4000 + 0x1000 a + 2 w + h        coefficient SRAM of axis a, word w (0..255), half h (0: bits 31:0)
0x8000 + 0x1000 a + w              capture SRAM of axis a, word w (0..1023), read only
=================================  =====================================================================

A write to half 0 of a coefficient word is held in the axis's write holding register. A write to half 1 writes the whole 64-bit word, with half 0 taken from the holding register. A read of either half reads the word from the SRAM and returns that half. Writes to the capture window are ignored.

Coefficient SRAM map
~~~~~~~~~~~~~~~~~~~~

Each axis's 256 x 64 SRAM holds its tables and state. Fields are two's complement unless noted, and ``[15:0]`` is the first of four 16-bit fields.

===========  =============================================================================================
Words        Contents
===========  =============================================================================================
0x00..0x7F   sine table: word j holds sin and cos of angle index 2j in [15:0] and [31:16], and of 2j+1 in [47:32] and [63:48], Q2.14; angle index i means 2 pi i / 256
0x80..0x85   coefficient bank 0: word 0 a (Q2.14) [15:0], e [31:16]; words 1..4 u of states 2w-2 and 2w-1 as (alpha [15:0], beta [31:16]) and (alpha [47:32], beta [63:48]); word 5 R, L, psi (Q8.8) in [15:0], [31:16], [47:32]
0x90..0x95   coefficient bank 1, the same layout
0xA0..0xA3   candidate table: voltage (alpha, beta) of states 2w and 2w+1 in counts, packed as the u words
0xB0..0xBB   estimator state: correlation matrix entries 00, 01, 02, 11, 12, 22 (40 bits each, sign-extended), residual 0..2 (40 bits), parameters R, L, psi (Q16.16, 32 bits)
===========  =============================================================================================

Other words are not used by the chip and keep what the host writes. The sine table, candidate table and both banks survive both resets. A publication that ``rst_n`` cuts short leaves the inactive bank with some words new and the rest old, so after ``rst_n`` the host loads a bank and selects it before it enables an axis again.

Shared resources
----------------

Requests on one coefficient SRAM are served one per cycle in the fixed priority predictor, estimator, coefficient update, host. The predictor is never stalled, and every other request waits until granted. Whether a host write to a word that the predictor, estimator or coefficient update also reads lands before or after their read in the same sample is free; the host must write only the inactive bank, the tables of a disabled axis, or words the chip does not read. The estimator and the coefficient update use disjoint words, so their order does not matter.

On a capture SRAM a capture write is served before a host read in the same cycle, and the read follows in the next free cycle. A host read of a word that the capture is writing in the same sample returns the old or the new word; the order is free.

A write to a shadowed register and the strobe in the same cycle: the write takes effect at the following strobe. A reference completing in the strobe cycle belongs to the next sample, as above. A trip and a trip clear in the same cycle: the trip wins. A watchdog expiry and a new reference at the same strobe: the reference is copied and the watchdog count restarts. A watchdog expiry and a references-lost clear in the same cycle: the expiry wins.
