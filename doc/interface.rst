=====================================
Penkridge-CFR Interface
=====================================

1 Ports
=======

The block has one clock, one synchronous reset, an AXI4-Stream input and output without
TREADY, and the scan ports. Port names, edges and pin layers are fixed, because the
floorplan, the sign-off limits and the top's routing use them. The ports are listed below.

================= ===== ===== ====== ===== ==============================================
Port              Dir   Width Edge   Layer Function
================= ===== ===== ====== ===== ==============================================
clk               in    1     west   M4    860.16 MHz clock
rst_n             in    1     west   M4    reset, active low, synchronous to clk
s_axis_tdata      in    32    west   M4    sample ``{Q, I}`` or configuration word
s_axis_tvalid     in    1     west   M4    beat valid
s_axis_tuser      in    1     west   M4    1 on every configuration beat
s_axis_tlast      in    1     west   M4    last beat of a configuration packet
m_axis_tdata      out   32    east   M4    corrected sample ``{Q, I}`` or status word
m_axis_tvalid     out   1     east   M4    beat valid
m_axis_tuser      out   1     east   M4    1 on every status beat
m_axis_tlast      out   1     east   M4    last sample of a window, last status beat
scan_en           in    1     south  M5    scan shift enable
scan_in           in    8     south  M5    scan chain inputs
scan_out          out   8     south  M5    scan chain outputs
================= ===== ===== ====== ===== ==============================================

Every input is sampled on the rising edge of ``clk`` and every output is driven from a
register. ``scan_in`` and ``scan_out`` are connected by the scan stitching after
placement, and ``scan_out`` is held low in the RTL.

2 Input stream
==============

2.1 Beats
---------

A cycle carries at most one beat. A beat with TUSER low is a sample, with I in bits 15:0
and Q in bits 31:16, and its TLAST is ignored. A beat with TUSER high is a configuration
word. The sender puts configuration beats in the cycles that carry no sample.

The sender keeps to at most four samples in any seven consecutive cycles. A sample is
dropped and counted when four samples were accepted in the six cycles before it
(Penkridge-CFR Block Specification, section 4.3).

2.2 Configuration packets
-------------------------

A packet is a header word followed by its data words, all with TUSER high, and its last
beat has TLAST high. Beats of one packet need not be contiguous, and samples can be
interleaved with them. The header names the item in bits 7:0, and its other bits are
ignored.

====== ========== ============ ===============================================================
Item   Name       Data words   Data word content
====== ========== ============ ===============================================================
0x01   threshold  1            bits 15:0, magnitude T in sample LSBs, other bits ignored
0x02   budget     1            bits 31:0, unsigned pick budget, valid from 1 to 8
0x03   kernel     256          word d is ``{RQ[d], RI[d]}``, each Q2.14, the pulse's
                               ``g[24 + d] / g[24]`` for d from 0 to 23 and 0 from 24 on
0x04   pulse      48           word t holds ``gI[t]`` in bits 13:0 and ``gQ[t]`` in bits
                               27:14, bits 31:28 ignored
====== ========== ============ ===============================================================

The kernel entries are the pulse normalized to its centre tap, and the pulse must be
conjugate-symmetric about tap 24 (``g[24 - d] = conj(g[24 + d])``). Only then do the lanes'
update and the re-fit match what the pulse adder removes from the samples. A table of the
pulse's autocorrelation leaves the picked peaks away from the threshold.

A packet with another item, another number of data words, or a budget outside 1 to 8
is a packet error. Its handling is given below.

========================== ===================================================================
Case                       Outcome
========================== ===================================================================
threshold or budget error  ignored, the old value stays, PACKET_ERROR flagged
kernel of wrong length     entries 0 to 255 of a long packet are written, the table stays
                           unconfigured, PACKET_ERROR flagged
pulse of wrong length      staging words are overwritten, any armed commit is cancelled,
                           the pulse table becomes unconfigured at the packet's last beat,
                           PACKET_ERROR flagged
unknown item               all its beats ignored, PACKET_ERROR flagged
reset inside a packet      beats dropped up to and including the first TLAST after reset
========================== ===================================================================

PACKET_ERROR is reported in the status of the window that is filling when the packet's
last beat arrives.

2.3 Requests that meet on one resource
--------------------------------------

Several sources can reach one RAM word, table or register in the same slot or cycle. The
outcome of each case is given below.

================================================ ==============================================
Case                                             Outcome
================================================ ==============================================
window RAM read and write of one address in one  the read returns the old word. The pulse adder
cycle                                            forwards its own writes, and no other unit
                                                 reads a word that is being written
ingress writing sample 255 after a boundary      the loader reads no word before cycle 16 of the
while the loader starts                          slot, so it sees the written sample
drain reading the top words of RAM ``N mod 4``   separate ports and words far apart, both
while the ingress writes window N+4 from word 0  complete
kernel packet beat in a pursuit slot             that window passes uncorrected (KERNEL_WRITE);
                                                 the write wins the RAM port
kernel packet open at the start of a pursuit     that window passes uncorrected (UNCONFIGURED)
slot
pulse packet completed in slot S                 committed at the start of slot S+1, and the
                                                 window in correction in S+1 passes uncorrected
                                                 (PULSE_WRITE)
two pulse packets completed in one slot          the later one is committed
pulse packet header during a commit              each staging word is copied before the new
                                                 packet overwrites it
threshold or budget packet during a fill         the filling window keeps the value in force
                                                 at its first sample
sample above the rate                            dropped and counted as overrun
reset in mid-traffic                             every window in the pipeline is lost, window
                                                 numbers restart at 0
reset during a window's drain                    beats due up to the third cycle after ``rst_n``
                                                 is first sampled low are sent, the rest of the
                                                 window and its status packet are not
beat in the first cycle after reset ends         accepted
================================================ ==============================================

3 Output stream
===============

Each drained window is sent as 256 sample beats (TUSER low, TLAST on sample 255) and
then one status packet of three words (TUSER high, TLAST on the third). Sample ``i``
leaves in cycle ``D + 7*(i div 4) + (i mod 4)`` and status word ``w`` in cycle
``D + 445 + w``. ``D`` is ``DRAIN_OFFSET`` cycles after the port cycle of the sample that
starts the drain slot. ``DRAIN_OFFSET`` is 24. With the input at its specified rate, the
first sample of window N leaves about 1,370 cycles after it entered.

The range of a sample part (I or Q) depends on the release, as listed below. Status words
leave unchanged in every release, and TUSER, TLAST and the beat timing are the same.

=================== =============== =======================================================
Release             Sample part     Rule
=================== =============== =======================================================
1.0, 1.1, 1.2, 1.3  -32768 to 32767 full range
1.4 to 1.7          -32767 to 32767 symmetric: a part that would leave as -32768 (0x8000)
                                    leaves as -32767 (0x8001), in corrected and
                                    uncorrected windows alike
=================== =============== =======================================================

From release 1.4 the receiver can therefore negate and conjugate every sample in 16
bits. A status word half of 0x8000 occurs only as window number 32,768 in word 0, and is
sent as it is.

The status words are listed below. Fields marked as cycle counts depend on the RTL's
schedule and are held to their bounds rather than to the reference model.

====== ======= ============================================================================
Word   Bits    Field
====== ======= ============================================================================
0      15:0    window number, from 0 after reset, wrapping at 65,536
0      23:16   candidates found (0 to 128)
0      31:24   candidates dropped, found minus kept
1      3:0     picks K (0 to 8)
1      11:4    excluded picks, bit k set when pick k fell below the pivot floor
1      19:12   longest pick iteration in cycles (cycle count)
1      28:20   pursuit cycles, from the slot start to the last result written (cycle count)
1      31:29   zero
2      0       UNCORRECTED, the samples are the input samples, within the output range
2      1       UNCONFIGURED
2      2       KERNEL_WRITE
2      3       PULSE_WRITE
2      4       PACKET_ERROR
2      5       OVERRUN
2      7:6     zero
2      15:8    samples dropped by the overrun rule during this window's fill, saturating
2      31:16   zero
====== ======= ============================================================================

Word 1 is zero for an uncorrected window. The longest iteration is held to
``10 + ceil(min(found, 24) / LANES)`` and the pursuit cycles to 447.

In release 1.5 the picks field is written only when the window's solve completes, in the
same cycle as the excluded picks and the pursuit cycles. A window whose solve were cut
short by a slot start would leave with no picks, excluded picks and pursuit cycles of
zero, its longest iteration, UNCORRECTED clear and its samples unchanged. The pursuit
cycles are bounded at 447 (Penkridge-CFR Block Specification, section 6.4.3), so this
does not occur at any input rate. The status format and every other field are the same
in every release.

4 Timing at the ports
=====================

The budgets below are the specification's, counted from the mean clock arrival at the
registers.

============================ =========================== ====================================
Item                         func (1.1626 ns)            shift (5.0 ns)
============================ =========================== ====================================
input delay, max             523 ps                      45% of the period
input delay, min             0                           0
output delay, max            465 ps                      40% of the period
output delay, min            0                           0
driver                       BUFx2_ASAP7_75t_L           BUFx2_ASAP7_75t_L
load                         10 fF                       10 fF
============================ =========================== ====================================

5 Reset
=======

``rst_n`` must be held low for at least 4 cycles. The first cycle in which it is sampled
high is the first cycle in which a beat is accepted. ``m_axis_tvalid`` is low from the
fourth cycle after ``rst_n`` is first sampled low, and stays low until the first window
after reset drains.

Output beats due in the cycle in which ``rst_n`` is first sampled low and in the three
cycles after it are sent as scheduled, because the drain runs on until the reset reaches
the egress. No beat due later is sent. A reset can therefore end a window part way
through its samples or its status packet, with no TLAST to close it. The receiver must
discard a window whose third status word has not arrived when the output stops.
