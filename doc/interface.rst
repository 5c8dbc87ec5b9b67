.. ===========================================================================
.. interface.rst : ports, registers and score records
.. ===========================================================================

=============================
Hawkbit-PQE Interface
=============================

1. Ports
========

The block has the ports below. Pixel 0 of a stream beat is the leftmost pixel
and sits in bits 7:0.

=================  ===  =====  ========  =====  ==========================================
Port               Dir  Width  Clock     Edge   Function
=================  ===  =====  ========  =====  ==========================================
core_clk           in   1                south  core clock, 943 ps
core_rst_n         in   1      async     south  core reset, active low
apb_clk            in   1                south  APB clock, 5 ns
apb_rst_n          in   1      async     south  APB reset, active low
src_tdata          in   32     core_clk  west   source luma, four pixels
src_tuser          in   1      core_clk  west   start of frame
src_tlast          in   1      core_clk  west   end of stripe line
src_tvalid         in   1      core_clk  west   source beat valid
src_tready         out  1      core_clk  west   source beat taken
rec_tdata          in   32     core_clk  west   reconstructed luma, four pixels
rec_tuser          in   1      core_clk  west   start of frame
rec_tlast          in   1      core_clk  west   end of stripe line
rec_tvalid         in   1      core_clk  west   reconstructed beat valid
rec_tready         out  1      core_clk  west   reconstructed beat taken
score_tdata        out  64     core_clk  south  score record
score_tlast        out  1      core_clk  south  frame record
score_tvalid       out  1      core_clk  south  record valid
score_tready       in   1      core_clk  south  rate control ready
apb_psel           in   1      apb_clk   south  APB select
apb_penable        in   1      apb_clk   south  APB enable
apb_pwrite         in   1      apb_clk   south  APB write
apb_paddr          in   12     apb_clk   south  byte address
apb_pwdata         in   32     apb_clk   south  write data
apb_pstrb          in   4      apb_clk   south  write strobes
apb_pprot          in   3      apb_clk   south  protection (ignored)
apb_prdata         out  32     apb_clk   south  read data
apb_pready         out  1      apb_clk   south  transfer done
apb_pslverr        out  1      apb_clk   south  transfer refused
scan_en            in   1      static    south  scan shift enable
test_mode          in   1      static    south  test mode
scan_in            in   8      shift     south  chain inputs (7 on apb_clk)
scan_out           out  8      shift     south  chain outputs (7 on apb_clk)
=================  ===  =====  ========  =====  ==========================================

A beat without TUSER that the block discards while idle (specification
section 9.2) is taken in the cycle after it is first presented, so a stream of
such beats moves at one beat every second cycle. Once a frame is armed, such
beats can be taken at once.

2. Registers
============

2.1 Access rules
----------------

Registers are 32 bits wide at word addresses. An access takes several apb_clk
cycles, because it is carried out in core_clk through the toggle handshake.
PSLVERR is returned, with no effect and read data 0, for:

* an address that is not in the map, PADDR[1:0] other than 0 included
* a write with PSTRB other than 4'b1111
* a write to a read-only register
* a write to a setting while the block is armed or busy
* any access while the core domain is in reset (answered without wait states)

PPROT is ignored. Reserved bits read 0 and ignore writes.

2.2 Map
-------

The register map is listed below. Settings are the registers of type RW other
than CTRL.

=======  ===========  ====  ============  =============================================================
Offset   Name         Type  Reset         Fields
=======  ===========  ====  ============  =============================================================
0x000    ID           RO    see below     block identifier and revision
0x004    CTRL         W     0             bit 0 ARM, bit 1 ABORT (write 1 to act, read 0)
0x008    STATUS       RO    0             see 2.3
0x00C    STATUS_CLR   W     0             write 1 to clear the sticky bits of STATUS (read 0)
0x010    FRAME_COUNT  RO    0             frame records queued (32 bits, wraps)
0x014    SRC_SIZE     RW    0x0438_0780   [12:0] Ws, [28:16] Hs
0x018    REC_SIZE     RW    0x02D0_0500   [12:0] Wr, [28:16] Hr
0x01C    STEP_H       RW    0x0000_AAAB   [17:0] Q16 step (2/3 by default)
0x020    STEP_V       RW    0x0000_AAAB   [17:0] Q16 step
0x024    C1           RW    26634         [23:0]
0x028    C2           RW    239708        [23:0]
0x02C    FLOOR        RW    256           [16:0] Q16
0x030    WEIGHT0      RW    2936          [16:0] Q16 exponent of scale 0
0x034    WEIGHT1      RW    18717         scale 1
0x038    WEIGHT2      RW    19667         scale 2
0x03C    WEIGHT3      RW    15486         scale 3
0x040    WEIGHT4      RW    8736          scale 4
0x044    NORM0        RW    1462864       [20:0] Q16 renormalisation for scales 0..0
0x048    NORM1        RW    198354        scales 0..1
0x04C    NORM2        RW    103944        scales 0..2
0x050    NORM3        RW    75608         scales 0..3
0x054    NORM4        RW    65530         scales 0..4
0x058    LAST_MSSSIM  RO    0             FRAME_MSSSIM of the last frame record queued, sign-extended
0x05C    LAST_DETAIL  RO    0             FRAME_DETAIL of the last frame record queued, sign-extended
0x080    COEF0        RW    see 2.4       [7:0] tap 0 ... [31:24] tap 3, phase 0
...      ...          ...   ...           ...
0x0BC    COEF15       RW    see 2.4       phase 15
=======  ===========  ====  ============  =============================================================

The ID register reads a fixed value for each release, listed below. A metal
revision, and a release that changes what is seen at the ports, gets a new
value, so that software can tell the parts apart.

=======  ================================  ==========
Release  Base layers                       ID
=======  ================================  ==========
1.0      release 1.0                       0x50514501
1.1      release 1.1                       0x50514501
1.2      release 1.1, metal revision       0x50514502
1.3      release 1.3                       0x50514503
=======  ================================  ==========

2.3 STATUS
----------

STATUS holds the bits below. Sticky bits stay set until written 1 in
STATUS_CLR.

===  ===============  ======  ====================================================
Bit  Name             Kind    Set when
===  ===============  ======  ====================================================
0    ARMED            state   armed and no frame started yet
1    BUSY             state   a frame has started and its frame record is not queued
2    CONFIG_ERR       sticky  an ARM was refused (specification 9.2)
3    SRC_FRAMING_ERR  sticky  the source stream broke the frame format
4    REC_FRAMING_ERR  sticky  the reconstructed stream broke the frame format
5    ABORTED          sticky  a frame was aborted
6    SYNC_DISCARD     sticky  a beat without TUSER was discarded (specification 9.2)
===  ===============  ======  ====================================================

An ARM is checked against the rules of specification 9.2 in core_clk. The
check follows a setting seven core_clk cycles after it is written, and two
register accesses are always more than ten core_clk cycles apart because each
passes the handshake in both directions. An ARM is therefore judged on every
setting written before it. When it is refused, CONFIG_ERR is set, without
PSLVERR, before the ARM write completes on APB, so a STATUS read that follows
it shows the bit with ARMED clear.

2.4 Coefficient defaults
------------------------

The reset values of COEF0 to COEF15 are the Catmull-Rom cubic at 16 phases,
scaled by 64 and rounded so that each phase sums to 64. They are listed below
as taps 0 to 3 and as the register word.

=====  ====================  ==========
Phase  Taps 0, 1, 2, 3       Word
=====  ====================  ==========
0      0, 64, 0, 0           0x00004000
1      -2, 64, 2, 0          0x000240FE
2      -3, 61, 6, 0          0x00063DFD
3      -4, 59, 10, -1        0xFF0A3BFC
4      -4, 56, 14, -2        0xFE0E38FC
5      -5, 51, 20, -2        0xFE1433FB
6      -5, 47, 25, -3        0xFD192FFB
7      -4, 41, 30, -3        0xFD1E29FC
8      -4, 36, 36, -4        0xFC2424FC
9      -3, 30, 41, -4        0xFC291EFD
10     -3, 25, 47, -5        0xFB2F19FD
11     -2, 20, 51, -5        0xFB3314FE
12     -2, 14, 56, -4        0xFC380EFE
13     -1, 10, 59, -4        0xFC3B0AFF
14     0, 6, 61, -3          0xFD3D0600
15     0, 2, 64, -2          0xFE400200
=====  ====================  ==========

3. Score Records
================

3.1 Region record
-----------------

A region record has TLAST 0 and the fields below.

=======  =======  ========================================================
Bits     Field    Content
=======  =======  ========================================================
63       KIND     0
62:57    COL      region column (global)
56:51    ROW      region row
50:48    SCALES   J + 1, the number of scales pooled
47:24    MSSSIM   region score, signed Q16 (section 7.2 of the specification)
23:0     DETAIL   detail-loss ratio, signed Q16
=======  =======  ========================================================

3.2 Frame record
----------------

A frame record has TLAST 1 and the fields below.

=======  =======  ========================================================
Bits     Field    Content
=======  =======  ========================================================
63       KIND     1
62       ABORTED  the frame was aborted, and both scores are 0
61:48    FRAME    frame number, low 14 bits, counting frame records (aborted
                  ones included) from 0 after reset
47:24    MSSSIM   FRAME_MSSSIM, signed Q16
23:0     DETAIL   FRAME_DETAIL, signed Q16
=======  =======  ========================================================

A frame that is disarmed before its TUSER beats are taken has no frame record
and takes no number.

4. Requests that Meet
=====================

The outcome wherever requests can meet on one address or resource is listed
below.

===============================================  ======================================================
Case                                             Outcome
===============================================  ======================================================
APB access while the core domain is in reset     PREADY at once with PSLVERR, read data 0, no effect
Setting written in mid-frame (armed or busy)     PSLVERR, no effect, the frame keeps its settings
ARM written while busy                           PSLVERR, no effect, an ABORT in the same write is ignored too
ARM and ABORT in one write while not busy        ABORT acts (disarms), ARM is ignored
ARM written while armed                          no effect, no error
ARM in the access after a setting write          judged on that setting
ABORT written while idle                         no effect, no error
ABORT written while armed, before a TUSER beat   disarms, no frame record, STATUS.ABORTED stays clear.
                                                 A TUSER beat taken as the ABORT acts either starts the
                                                 frame, which is then aborted, or is discarded with its
                                                 frame.
ABORT after both streams' last beats were taken  no effect, the frame record is normal
STATUS_CLR in the cycle of a status event        the event wins and the bit stays set
Read and write of one SRAM address in a cycle    never issued by the design; the SRAM model flags it
Score back-pressure against a full output FIFO   both stream inputs stall; no record is lost
Both streams' TUSER beats                        taken in either order once armed
===============================================  ======================================================
