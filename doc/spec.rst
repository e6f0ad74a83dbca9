=====================================
Penkridge-CFR Block Specification
=====================================

1 Design
========

Penkridge-CFR is a sparse-pursuit peak canceller for one transmit path. It takes the
composite multi-carrier signal at 491.52 Msps, four samples in every seven cycles of the
860.16 MHz clock, cuts it into windows of 256 samples, finds up to 24 local peaks above a
threshold in each window, picks at most eight of them by matching pursuit, re-fits their
amplitudes by least squares, and subtracts a scaled 48-tap cancellation pulse at each
picked position. The block is hardened flat on ASAP7 as level ``penkridge_cfr`` (top
module ``penkridge_cfr``) with about 50,000 cells and eight SRAM macros. Sixteen instances,
one per transmit path, sit ahead of predistortion in the radio unit's front-end ASIC.

The Python reference model (the package ``cfr_model``) defines every result bit for bit. Where this
document and the model disagree, the disagreement is a fault in one of them and is fixed
before either is used for sign-off.

Ports, packet formats and status words are specified in Penkridge-CFR Interface.
Penkridge-CFR Integration Notes give the views and settings for the ASIC's top level.

2 Window pipeline
=================

Each window passes through four stages, one slot each. A slot ends, and the next begins,
in the cycle in which the 256th sample of the filling window is accepted (the boundary).
At the specified input rate a slot lasts exactly 448 cycles. The overrun rule of section
4.3 makes every slot at least 448 cycles long. A slot has no upper bound, because the
boundary follows the input.

The stages are listed below.

===== ============ =============================================== ===================
Slot  Stage        Units                                           Window RAM use
===== ============ =============================================== ===================
N     fill         ``cfr_ingress``                                 written
N+1   pursuit      ``cfr_loader``, file, pick tree, lanes, solver  read by the loader
N+2   correction   ``cfr_pulse_adder``                             read and written
N+3   drain        ``cfr_egress``                                  read
===== ============ =============================================== ===================

Window N is held in window RAM ``N mod 4``. Each unit selects its RAM by the window
number that travels with its own pipeline, never by a shared role counter, because the
ingress and the egress run a few cycles past each boundary. The drain of window N can
still read the top words of its RAM in the first cycles of slot N+4 while the ingress
writes window N+4 from word 0 through the write port.

The loader and the pulse adder read no window RAM word, kernel entry or pulse tap within
the first 16 cycles of a slot, so a write that is still in a pipeline at a boundary
lands before any read of the new slot. The egress starts to read its window at cycle 13
of the drain slot, to keep ``DRAIN_OFFSET`` at 24 cycles. That window was last written
by the pulse adder by cycle 406 of the previous slot, which is at least 448 cycles long.

After reset the pipeline is empty. Window 0 fills first. A window is drained only once
the two windows after it have filled, so the last two filled windows of a stream, and
the one still filling, stay in the block until more samples arrive.

3 Number formats
================

3.1 Formats
-----------

Every value is a two's-complement or unsigned integer. The scale of each is given below
as the value of one least significant bit (LSB). Complex values have equal formats for
the in-phase (I) and quadrature (Q) parts.

=========================== ======= ======== ============= ==========================
Quantity                    Bits    Signed   Format        Note
=========================== ======= ======== ============= ==========================
sample x                    16 + 16 yes      Q1.15         full scale 1.0
squared magnitude of x      32      no       LSB = 2^-30   I*I + Q*Q, exact
threshold T                 16      no       Q1.15 units   magnitude, same LSB as x
correlation c, amplitude a  18 + 18 yes      Q2.16         one sample LSB = 2 LSB
squared magnitude of c      36      no       LSB = 2^-32   I*I + Q*Q, exact
kernel entry R[d]           16 + 16 yes      Q2.14         R[0] = 1.0 is 16384
pulse tap g[t]              14 + 14 yes      Q2.12         center tap 1.0 is 4096
Cholesky entry L, y, d      18 + 18 yes      Q2.16
pivot P                     18      no       Q2.16
inverse root of pivot       18      no       Q3.15         up to 4.0
ratio T/abs(x)              18      no       Q0.17         clamped to 1.0
=========================== ======= ======== ============= ==========================

3.2 Rounding and saturation
---------------------------

Every rounding is to nearest, with ties away from zero. For an integer ``v`` and a shift
``k`` of at least 1::

    rnd(v, k) = sign(v) * floor((abs(v) + 2^(k-1)) / 2^k)

Saturation to ``n`` bits clamps to the range ``-2^(n-1)`` to ``2^(n-1) - 1``, written
``satn``. A complex rounding or saturation applies to each part. A complex product is
formed exactly (``re = aI*bI - aQ*bQ``, ``im = aI*bQ + aQ*bI``) and rounded once per part.
``conj`` negates the Q part. The conjugate of a kernel entry saturates the negated Q
part to 16 bits, so that -32768 becomes 32767, both in the lanes and in the solver.

3.3 Output range
----------------

The range in which a sample part (I or Q) leaves the block depends on the release, as
listed below. Predistortion after the block negates and conjugates the samples, and
-32768 has no 16-bit negation.

=================== =============== =======================================================
Release             Output range    Rule
=================== =============== =======================================================
1.0, 1.1, 1.2, 1.3  -32768 to 32767 full range, every part leaves as computed
1.4 to 1.7          -32767 to 32767 symmetric, a part of -32768 (0x8000) leaves as -32767
                                    (0x8001)
=================== =============== =======================================================

The rule acts only on sample beats at the output port, in corrected and uncorrected
windows alike. Status words, TUSER, TLAST, the beat timing, the cycle counts and all
internal arithmetic are the same in every release: the pulse adder still saturates to
-32768 after each pulse (section 8.1), and the lanes and the solver are unchanged.

4 Ingress
=========

4.1 Samples and windows
-----------------------

A beat with TVALID high and TUSER low is a sample. Accepted samples are numbered within
their window from position 0 to 255 and written to the window RAM. Position ``n`` is held
in word ``n / 2`` of the window's RAM, bits 31:0 for even ``n`` and bits 63:32 for odd
``n``, each as ``{Q, I}``. The bit mask writes one sample without touching its neighbour.

4.2 Candidates
--------------

Let ``m[n] = xI[n]^2 + xQ[n]^2`` and ``m[-1] = m[256] = 0``, so that every window is decided
alone. Position ``n`` is a candidate when::

    m[n] > T*T    and    m[n] >= m[n-1]    and    m[n] > m[n+1]

Two candidates are never adjacent. Candidates are decided in position order. The ingress
keeps a list of at most 24 of them. While the list holds fewer than 24, a new candidate
is added. Once it is full, a new candidate replaces the kept entry with the smallest
``m`` only when its own ``m`` is strictly larger, and among kept entries of equal smallest
``m`` the one at the highest position is replaced. The kept set is therefore the first 24
candidates in the order of ``m`` descending, then position ascending. The status reports
the candidates found and those not kept (dropped).

The threshold and budget used by a window are those in force at its first sample
(section 9.2).

4.3 Input rate and overrun
--------------------------

A sample in cycle ``t`` is accepted only if fewer than four samples were accepted in cycles
``t-6`` to ``t-1``. Otherwise it is dropped, takes no position, and is counted as an overrun
in the status of the window that is filling. Cycles before the end of a reset count as
having no accepted sample.

5 Pursuit
=========

5.1 Loading
-----------

At the start of the pursuit slot the loader copies the kept positions, reads each
candidate's sample from the window RAM, and loads file entries ``0`` to ``L-1``, where
``L = min(found, 24)``. Entry ``e`` belongs to lane ``e mod LANES``. Each entry holds the
position, the correlation ``c``, its squared magnitude and a pending bit.

The initial correlation is the candidate's excess over threshold,
``c = x (1 - T / abs(x))``. It is formed with the inverse square root of section 7::

    (y, e)  = rsqrt(m)
    ratio   = min(2^17, rnd(T * y * 2^(e/2), 14))
    c       = sat18(rnd(x * (2^17 - ratio), 16))

With T = 0 the correlation is ``2x``, the sample in the correlation format.

5.2 Picks
---------

Pick ``k`` (``k`` from 0) selects, among the pending entries, the one with the largest
``abs(c)^2``, and among equal values the lower position. Picking stops before pick ``k``
when ``k`` equals the budget ``B``, when no entry is pending, or when the largest pending
``abs(c)^2`` is zero. The number of picks is ``K``.

The winner at position ``p`` gets the pursuit amplitude ``a = c`` and is no longer pending.
Then every loaded entry ``q``, picked or not, is updated::

    d  = q - p
    Rq = R[d]         if d >= 0
    Rq = conj(R[-d])  if d < 0, conjugate of a kernel entry
    c  = sat18(c - rnd(a * Rq, 14))

With ``R[0] = 1.0`` the winner's own correlation becomes zero.

5.3 Iteration bound
-------------------

One pick iteration, from one winner's selection to the next selection or to the stop
decision, takes at most ``10 + n`` cycles, where ``n = ceil(L / LANES)`` is the number of
loaded entries of the fullest lane. Each lane streams only its loaded entries. With two
lanes and a full file the bound is 22 cycles. The pursuit controller asserts the bound in
the RTL, and the status reports the longest iteration of each window.

6 Least-squares re-fit
======================

6.1 Gram matrix
---------------

During pick ``k`` each lane also updates the entries already picked. For an earlier pick
``j`` at position ``p_j`` the lane uses ``Rq = R(p_j - p_k)``, which is ``G[j][k]``. The solver
stores its conjugate as ``G[k][j] = conj(Rq)``, so no separate table read is needed. The
diagonal is ``G[k][k] = Re(R[0])``. Kernel entries are widened to Q2.16 by a left shift of 2.

At the end of pursuit the picked entries hold the residual correlations ``r_k``. The
least-squares amplitudes are ``a_k + d_k`` with ``G d = r``, which equals the fit to the
initial correlations.

6.2 Incremental Cholesky
------------------------

``G = L L^H`` is factored one row per pick. Row ``k`` is computed while pick ``k+1`` runs. All
sums are exact::

    for j in 0 .. k-1:
        if excluded[j]:  L[k][j] = 0
        else:
            s       = sat18(rnd(G[k][j] * 2^16 - sum(i < j) L[k][i] * conj(L[j][i]), 16))
            L[k][j] = sat18(rnd(s * inv[j], 15))
    P = clamp(rnd(G[k][k] * 2^16 - sum(i < k) abs(L[k][i])^2, 16), 0, 2^18 - 1)
    if P < 4096:  excluded[k] = 1,  L[k][*] = 0,  inv[k] = 0
    else:         (y, e) = rsqrt(P),  inv[k] = rnd(y * 2^(e/2), 8)

The pivot floor of 4096 is 1/16. A pivot below it would amplify the re-fit more than
fourfold in amplitude, so that pick is left out of the re-fit. It keeps its pursuit
amplitude and is flagged in the status.

6.3 Substitution
----------------

Forward, for ``k`` from 0 to ``K-1``::

    y_k = sat18(rnd(sat18(rnd(r_k * 2^16 - sum(i < k) L[k][i] * y_i, 16)) * inv[k], 15))

Backward, for ``k`` from ``K-1`` to 0::

    d_k = sat18(rnd(sat18(rnd(y_k * 2^16 - sum(i > k) conj(L[i][k]) * d_i, 16)) * inv[k], 15))

The final amplitude is ``A_k = sat18(a_k + d_k)``. An excluded pick has ``d_k = 0``.

6.4 Solver budget
-----------------

The solver's tail, from the last update to the last result written, takes at most 120
cycles. The pursuit slot then holds the load (about 38 cycles), eight iterations of 22
cycles and the tail, 334 cycles of 448 with two lanes.

The figures above hold for releases 1.0 to 1.4. Release 1.5 keeps the arithmetic of
sections 6.2 and 6.3 and changes only where the factors live and how the steps are
issued.

6.4.1 Release 1.5 steps
^^^^^^^^^^^^^^^^^^^^^^^

The solver of release 1.5 has one complex multiply-accumulate unit and issues one
operation a cycle, in program order. Every value of section 6 is a step: ``L[k][j]``, the
pivot of row ``k``, ``y_k`` and ``d_k``. A step is one base operation, which starts the
exact sum, then one operation per term. Each operation reads at most one active-set RAM
word (section 11) and one entry of the row register bank ``V``, so the RAM's single read
port serves the whole step. The steps run in the order below.

============== =================== ================================ ===============================
Step           Base                Terms, in issue order            Scale, result
============== =================== ================================ ===============================
``L[k][j]``    ``G[k][j]``, RAM    ``V[i] * conj(L[j][i])``,        ``inv[j]``, into ``V[j]`` and
                                   i = 0 .. j-1, L from RAM         the RAM
pivot ``k``    ``G[k][k]``, bank   ``abs(V[i])^2``, i = 0 .. k-1    inverse root, into ``inv[k]``
``y_k``        ``r_k``, RAM        ``L[k][i] * V[i]``,              ``inv[k]``, into ``V[k]``
                                   i = 0 .. k-1, L from RAM
``d_k``        ``V[k]`` (``y_k``)  ``conj(L[i][k]) * V[i]``,        ``inv[k]``, into ``V[k]``, then
                                   i = K-1 down to k+1, L from RAM  ``A_k`` into the result area
============== =================== ================================ ===============================

Rows run for ``k`` from 0 as the picks arrive, each as ``L[k][0]`` to ``L[k][k-1]`` and then
its pivot. The forward steps ``y_0`` to ``y_(K-1)`` follow the last row, and the backward
steps ``d_(K-1)`` to ``d_0`` follow them. ``V`` holds the current row of ``L`` during the
rows, and ``y`` and then ``d`` during the substitution, in place. After each backward step
one more operation reads the pick's word from the result area, and the step's result
writes ``{position, A_k}`` over it.

In every step only the last term needs the result of the step before it (``L[k][j-1]``,
``y_(k-1)`` or ``d_(k+1)``), so the base operation and the other terms of a step are issued
while the step before it is still in the pipeline. The one exception is ``d_(K-1)``,
whose base ``y_(K-1)`` is the result of the step just before it. An operation reads its
operands one cycle after issue and a result reaches the operand stage through a bypass
six cycles after its last term was issued, so dependent operations, the base of
``d_(K-1)`` included, are at least five cycles apart. A step of ``n`` operations therefore
takes ``max(5, n)`` cycles. A step that also needs ``inv[j]`` waits until the inverse root
of pivot ``j`` lands, as in releases 1.0 to 1.4. A base operation waits until its word has
been written in this window: a RAM word by the queue, and the diagonal of a pivot by its
lane.

6.4.2 Release 1.5 writes
^^^^^^^^^^^^^^^^^^^^^^^^

The RAM's single write port takes the Gram entries of the lanes, the residuals, the
picks' words, the rows of ``L`` and the final amplitudes. The solver's own results (rows
of ``L`` and amplitudes) come out of its pipeline and always take the port. The other
writes wait in a queue of six entries, filled by up to one Gram entry a lane and cycle
and emptied one a cycle whenever the port is free. Pick ``k`` brings exactly ``k``
off-diagonal Gram entries, and the solver's results take at most one cycle in five while
rows run. A pick's word and the residuals never arrive in a cycle with a Gram entry.

The largest occupancy after a cycle follows from pick 7's seven entries. Two lanes
deliver them in four cycles and three lanes in three, and the queue gives one entry in
each later cycle but one. The bound is therefore five entries with two lanes and six,
the full queue, with three. The entry that leaves in a cycle is read before its slot can
be written again at the clock edge, so a full queue may take an entry and give one in
the same cycle. The assertion ``queue_room`` holds the occupancy after each cycle,
pushes and pop included, to six. Both bounds were reached and never passed in run 1301.
The diagonal entry ``G[k][k]`` goes straight into ``inv[k]``'s register, which holds it until
the pivot replaces it.

6.4.3 Release 1.5 tail
^^^^^^^^^^^^^^^^^^^^^^

The worst case is a full file of 24 candidates, ``K = 8``, no pick excluded, and the last
Gram entry of pick 7 at the end of its stream. Pick ``k`` starts about ``62 + 22k`` cycles
into the slot, and the last Gram entry of pick 7 lands at about cycle 230. The step
durations of section 6.4.1 give the cycles from the start of each row to its pivot below.

===== ============================================== ==========
Row   Steps and their cycles                         Start to pivot
===== ============================================== ==========
1     ``L[1][0]`` 1, pivot 5                         6
2     1, 5, pivot 5                                  11
3     1, 5, 5, pivot 5                               16
4     1, 5, 5, 5, pivot 5                            21
5     1, 5, 5, 5, 5, pivot 6                         27
6     1, 5, 5, 5, 5, 6, pivot 7                      34
7     1, 5, 5, 5, 5, 6, 7, pivot 8                   42
===== ============================================== ==========

Up to row 4 the rows wait for their Gram entries. From row 5 on each row starts when
the one before it ends, so rows 5 to 7 run as one chain of about 104 cycles from about
cycle 184, and the last pivot is issued at about cycle 288. The forward steps then take
1, 5, 5, 5, 5, 6, 7 and 8 cycles (42), the backward steps, with the pick reads, 5, 5, 5,
5, 6, 7, 8 and 9 (50), and the last amplitude is written eight cycles after the last
backward step is issued. The last result is therefore written at about cycle 388, about
158 cycles after the last Gram entry. A write-port wait can hold a base operation back by
a cycle where a Gram entry queues behind a result.

The directed case of the worst tail gives at most 389 pursuit cycles (run 1001). Other
placements of the eight picks among the 24 entries move the Gram entries' queue waits by
up to five cycles, so the bound of 447 holds with a margin of at least 53 cycles. The RTL
asserts the bound and that no slot start cuts a solve short.

7 Inverse square root
=====================

``rsqrt`` serves the loader and the solver. It takes an unsigned 32-bit ``v`` of at least 1
and returns a 17-bit mantissa ``y`` and an even shift ``e``, with
``1 / sqrt(v) = y * 2^(e/2 - 31)``, with a worst relative error of about 3.5e-4::

    e  = the even number in 0 .. 30 with 2^30 <= v * 2^e < 2^32
    m  = v * 2^e
    i  = floor(m / 2^26)                           16 .. 63
    y0 = round(2^15 * sqrt(64 / (i + 0.5)))        table of 48 entries
    q  = floor(m / 2^14)
    s  = rnd(y0 * y0, 15)
    u  = rnd(q * s, 17)
    h  = 3 * 2^16 - u
    y  = rnd(y0 * h, 17)

The table entries are rounded to nearest, ties up. The last line is one Newton step,
``y0 (3 - m y0^2) / 2``.

8 Correction and drain
======================

8.1 Pulse adder
---------------

In the first cycles of the correction slot the pulse adder copies the window's ``K``
results into registers. Then, for each pick ``k`` in pick order and each tap ``t`` from 0
to 47, the sample at ``n = p_k - 24 + t`` is updated when ``0 <= n <= 255``::

    x[n] = sat16(x[n] - rnd(A_k * g[t], 13))

Every sample is rounded and saturated after each pulse, and a pulse is cut at the
window's edges. Taps of one pulse and of successive pulses can hit one sample a few
cycles apart, so the read-modify-write pipeline forwards its own results.

8.2 Uncorrected windows
-----------------------

A window passes uncorrected, with its samples unchanged (from release 1.4 within the output
range of section 3.3) and its status flags set, when:

- the threshold or the budget was unconfigured at its first sample, or the kernel table
  was unconfigured at the start of its pursuit slot, or the pulse table was unconfigured
  at the start of its correction slot (flag UNCONFIGURED);
- a kernel packet beat arrived during its pursuit slot (flag KERNEL_WRITE);
- the pulse table was committed in its correction slot (flag PULSE_WRITE).

A window with zero picks is not flagged.

8.3 Drain
---------

The egress sends sample ``i`` of a window in cycle ``D + 7*(i div 4) + (i mod 4)``, four
samples in the first four cycles of every seven, and the three status words in cycles
``D + 445`` to ``D + 447``. ``D`` is a fixed number of cycles after the boundary that starts
the drain slot (``DRAIN_OFFSET``, Penkridge-CFR Interface, section 3). A drain therefore
ends within 448 cycles of its start, before the next drain can begin.
The egress sends each sample within the output range of its release (section 3.3) and
each status word unchanged.

9 Configuration
===============

9.1 Items
---------

Configuration arrives in packets of beats with TUSER high, as Penkridge-CFR Interface,
section 2 gives. The items are the threshold, the budget (1 to 8), the kernel table (256 entries
written to every kernel copy in the same cycle) and the pulse table (48 taps).

9.2 Threshold and budget
------------------------

A valid threshold or budget packet takes effect for the next window whose first sample
follows the packet's last beat. Each window carries its own copy down the pipeline. A
packet of the wrong length, a budget outside 1 to 8 or an unknown item is ignored and
flagged (flag PACKET_ERROR) in the status of the window that is filling when its last
beat arrives.

9.3 Kernel table
----------------

Entry ``R[d]`` holds the pulse normalized to its centre tap, ``g[24 + d] / g[24]`` in Q2.14,
for ``d`` from 0 to 23, and 0 from 24 on. The pulse must be conjugate-symmetric about tap
24. Only then do the update of section 5.2 and the re-fit of section 6 remove from each
candidate what the pulse adder of section 8.1 removes from its sample.

The kernel table is written straight into the kernel RAMs. It is unconfigured from the
header of a kernel packet until the last beat of a kernel packet of the right length.
Words beyond entry 255 of a long packet are not written. A window whose pursuit slot
sees any beat of a kernel packet passes uncorrected (KERNEL_WRITE), and a window whose
pursuit slot starts while the table is unconfigured passes uncorrected (UNCONFIGURED).
A kernel packet can be spread over several slots, so every window in pursuit while it
is open is flagged.

9.4 Pulse table
---------------

The pulse taps are collected in staging registers, because the correction writes its
window in place and cannot be undone once a tap has been added. A pulse packet of the
right length arms a commit. At the next boundary the staging registers are copied into
the pulse RAM, one tap a cycle from the first cycle of the slot, and the window that
starts correction in that slot passes uncorrected (PULSE_WRITE). The pulse table is
configured from that commit on. The header of a new pulse packet cancels an armed
commit, and a pulse packet of the wrong length makes the pulse table unconfigured at its
last beat. Until then a window whose correction slot starts uses the table in force. A
packet that starts during a commit overwrites each staging word only after the copy has
read it.

9.5 Reset
---------

``rst_n`` is synchronous and active low. It passes two registers at the west edge and one
more in each unit. The stream inputs pass three registers, so that a unit sees a beat in
the same cycle in which it sees the reset state of that beat's cycle. The minimum
assertion is 4 cycles. Beats in cycles with ``rst_n`` low are ignored, and a beat in the
first cycle with ``rst_n`` high is accepted. All control state is reset. The window,
kernel, active-set and pulse RAMs and the datapath registers are not.

After reset every item is unconfigured and windows pass uncorrected until all four have
been written. The threshold register resets to 0, so the
status of an uncorrected window still counts the candidates found above a threshold of 0. Because a reset can fall inside a packet, the decoder drops configuration
beats up to and including the first beat with TLAST after reset. The sender therefore
starts with a one-beat packet (TUSER and TLAST high) or accepts that its first packet is
lost. The window numbers and every window in the pipeline are cleared, and
``m_axis_tvalid`` is low from the fourth cycle after ``rst_n`` is first sampled low until
the first drain after reset. Beats due before that cycle are still sent, so a reset can
cut a window or its status packet short (Penkridge-CFR Interface, section 5).

10 Units
========

Each unit is one module in one file. Memories, clock gates and the reset pipeline are
instantiated through wrappers or the top.

========================= ============================================================
Module                    Function
========================= ============================================================
``penkridge_cfr``         top level, port registers, reset pipeline, slot start
``cfr_config``            packet decoder, configuration registers, table writes
``cfr_ingress``           squared magnitude, peaks, window RAM writes, 24-entry list
``cfr_window_bank``       four window RAMs and their port multiplexers
``cfr_loader``            list copy, sample reads, excess correlation, file loading
``cfr_candidate_rf``      24 entries of position, correlation, magnitude, pending
``cfr_pick_tree``         24-input maximum with lower-position tie break
``cfr_update_lane``       one update lane with its kernel RAM, LANES instances
``cfr_pursuit_ctrl``      iteration schedule, budget and stop rule, bound assertion
``cfr_solver``            Gram capture, incremental Cholesky, substitution, results
``cfr_rsqrt``             table and one Newton step, shared by loader and solver
``cfr_pulse_adder``       pulse taps times amplitude, window read-modify-write
``cfr_egress``            drain cadence and status packet
``cfr_window_ram``        wrapper of ``fakeregfile_128x64``
``cfr_kernel_ram``        wrapper of ``fakeram7_256x32``
``cfr_active_ram``        wrapper of ``fakeregfile_64x64``
``cfr_pulse_ram``         wrapper of ``fakeram7_64x28``
``cfr_clock_gate``        wrapper of the integrated clock gate, test enable on scan_en
========================= ============================================================

The parameter ``LANES`` (2 or 3, default 2) sets the number of lanes, of kernel copies and
of entries per lane (``24 / LANES``). The iteration bound is ``10 + 24 / LANES`` with a full
file. One lane cannot finish a full file's pursuit within the 448-cycle slot, and the
controller's assertion ``pursuit_within_slot`` stops it.

11 Memories
===========

The eight macros are the ASAP7 platform's fake memories. Their read data appears one
cycle after the address. A read and a write of one address in one cycle return the old
data. The project has its own simulation model of each, in ``macros/``.

=========== ===== ===================== ======= ============ ============================
Use         Count Macro                 Ports   Size (um)    Content
=========== ===== ===================== ======= ============ ============================
window      4     fakeregfile_128x64    1R1W    8.36 x 33.6  two samples a word
kernel      2     fakeram7_256x32       1RW     8.36 x 42.0  ``{RQ, RI}`` at address d
active set  1     fakeregfile_64x64     1R1W    8.36 x 28.0  results of two windows
pulse taps  1     fakeram7_64x28        1RW     14.63 x 6.0  ``{gQ, gI}`` at address t
=========== ===== ===================== ======= ============ ============================

The active-set RAM holds two result areas of eight entries, written by the solver for
alternate windows, in words 0 to 15. The Cholesky scratch is held in clock-gated
registers in the solver, because its two multiply lanes need four operands a cycle and
the RAM has one read port. Words 16 to 63 are unused. Result entry ``k`` of window
``N`` is at address ``8 * (N mod 2) + k`` and holds ``{position[7:0], AQ[17:0], AI[17:0]}``
in bits 43:0. The pulse adder copies its eight entries in the first cycles of its slot,
before the solver's first read. The memory Liberty is a typical view only, so its
timing is derated by 10%, and every figure that rests on it is an estimate.

In release 1.5 the solver keeps its factors, residuals and the picks' words in the
active-set RAM, and only the current row or vector (``V``, eight entries of 36 bits), the
diagonal and inverse roots (eight of 18 bits) and the write queue stay in registers. The
words are used as listed below.

=========== =========================================================================
Words       Content in release 1.5
=========== =========================================================================
0 to 15     result areas, entry ``k`` of window ``N`` at ``8 * (N mod 2) + k``, first
            ``{position, a_k}`` from the pick, then ``{position, A_k}``
16 to 43    ``G[k][j]`` from the lanes, replaced by ``L[k][j]``, at
            ``16 + k (k - 1) / 2 + j`` for ``j < k``, bits 35:0
44 to 51    residual ``r_k`` at ``44 + k``, bits 35:0
52 to 63    unused
=========== =========================================================================

The pulse adder reads its result area in cycles 8 to 15 of its slot, and the solver
issues no read before its first Gram entry, so the two never read in one cycle (an
assertion checks it). Window N's picks and results are written into area ``N mod 2``
during slot N+1, while the pulse adder reads area ``(N-1) mod 2``. A solve that does not
complete leaves the picks field of its window at zero (Penkridge-CFR Interface, section
3), so a partly written area is never used. Every word that a window's solve reads has
been written in that window, because a base operation waits for its word's written flag
and every row, forward and backward step reads only rows that are complete.

Release 1.6 keeps every memory access of release 1.5, in the same cycles. The memory clock
gates stay on branches of their own, never under a unit's gate, and the banks that feed
the memories' input pins are gated as section 12 lists, so their values at each access
are release 1.5's.

12 Clocks, reset and test
=========================

There is one clock, ``clk``. The modes are ``func`` at 1.1626 ns and ``shift`` at 5.0 ns,
with ``scan_en`` held at 0 and at 1 by case analysis. Every flip-flop is a scan flip-flop in
one of eight chains, stitched by placement. Register banks with a common enable (file
entries per lane, solver rows, the ingress candidate list, the pulse staging registers)
are clock gated through ``cfr_clock_gate``, whose test enable is ``scan_en``.

In release 1.5 the solver's banks ``V`` and ``inv``, its write queue entries and its
partial sum are gated by their write enables. The active-set RAM's read clock runs in
every cycle in which the pulse adder or the solver reads, and its write clock in every
cycle in which the solver writes a result or the queue writes an entry.

12.1 Clock gates of release 1.6
-------------------------------

Release 1.6 keeps release 1.5's function, schedule and every D expression, and puts every
register bank without a reset that release 1.5 clocks in every cycle behind a
``cfr_clock_gate``. A bank that release 1.5 already held under an enable keeps its ``if``
inside the gated block, behind a gate with that enable. A pipeline stage opens with the
valid bit of the stage that feeds it, so it loads exactly when a token enters it. Each
enable below follows the work of every client of its bank, never a phase of the slot.

The rules for every gate are these:

- Registers with a reset stay on ``clk``, so every unit sees its local reset within the
  four-cycle minimum. The exceptions, ``commit_shift`` and the table events' kernel and
  pulse bits in the configuration, sit behind gates that are forced open while the
  unit's reset is asserted, and hold exactly their next value while shut.
- The pick loop's enables come from flops that the pursuit controller sets a cycle ahead
  from its selection timer (``stream_enable``, ``tree_enable``, ``select_ahead``) or from the
  lanes' valid flops, never from ``go``, ``select_read`` or the tree's result. The loop
  keeps 22 cycles per iteration.
- Every gate hangs from ``clk``, never under another gate. The memory gates keep their own
  branches. The loader's window copy, which takes the ingress's fill outputs, keeps clock
  leaves no later than the ingress's.
- ``scan_en`` opens every gate, so the chains shift through every gated flop.

A bank is "proved" when release 1.5 held it under the same enable, so that it equals
release 1.5's register in every cycle. A "checked" bank equals release 1.5's only in the
cycles of its reader condition, the cycles in which some reader samples it. Its checker
compares it there with a copy of release 1.5 that runs in lockstep with the same port
inputs. A proved bank rests on the checked banks that it reads. Its register-by-register
proof takes the checked banks as cut points, and holds because every reader of a checked
bank, gated or not, samples it only inside the bank's reader condition, which is the
union over all of its readers. The readers outside the bank's own unit are the file's
entries (loader stage 18 under ``load_hit``, the lanes' square stage under
``write_hit``), ``pick_entry`` (the tree's result at ``go``), ``word_2``
(``status_word_1`` at ``status_1``), the solver's ``V``, ``inv``, queue, partial sum,
pivot and flags, ``load_done``, ``candidate_valid``, ``kernel_ready``, ``taps_armed``
and the pulse staging words.

12.2 Loader
-----------

The loader's window copy and read registers are held as in release 1.5. Stage ``k`` of the
entry pipeline is the set of registers aligned with ``stage_valid[k]``, and its gate opens
with ``stage_valid[k-1]`` (``loader_read_enable`` for stage 0). The banks are listed below.

=========== ======================================================= ===== =========================== =========================== =======
Gate        Registers                                               Flops Enable                      Reader condition            Proof
=========== ======================================================= ===== =========================== =========================== =======
window      ``positions``, ``threshold``, ``entry_count``,          217   ``slot_start``              every cycle                 proved
            ``pick_budget``
read        ``read_entry``, ``loader_read_address``, ``read_half``  13    ``next_read``               every cycle                 proved
stage 0     ``stage_index[0]``, ``stage_half``                      6     ``loader_read_enable``      ``stage_valid[0]``          checked
stage k,    ``stage_sample[k]``, ``stage_index[k]`` and the stage's 37 to ``stage_valid[k-1]``        ``stage_valid[k]``          checked
1 to 17     products (``power_*`` in 2, ``rsqrt_value`` in 3,       151
            ``inverse_*`` in 10, ``threshold_*`` in 11, ``scaled*``
            in 12, ``ratio`` in 13, ``excess_*`` in 14 and 15,
            ``correlation_*`` in 16, ``square_*`` in 17)
stage 18    ``load_index``, ``load_position``, ``load_c_*``,        85    ``stage_valid[17]``         ``load_write``              checked
            ``load_magnitude``
=========== ======================================================= ===== =========================== =========================== =======

The inverse copy (``inverse_mantissa``, ``inverse_shift``) takes the root's answer at
``stage_valid[9]``, where ``rsqrt_valid`` is asserted, and ``rsqrt_value`` is read by the root
at ``rsqrt_request`` (stage 3). The lanes and the pursuit controller read ``entry_count`` and
``pick_budget`` all through the slot. Twenty-one gates hold 1,437 flops.

12.3 Pick loop
--------------

The pursuit controller sets three flops from its timer, each cleared by reset, an abort or
a slot start. ``select_ahead`` is set when the state is ``SELECT`` with ``select_timer`` at 1, so
it is high in every selection cycle. ``stream_enable`` is high in the selection cycle and in
every cycle of ``stream_running`` that streams an entry. ``tree_enable`` is high in the three
cycles before each selection (timer at 3, 2 and 1, after the load's end and after every
``go``). The banks are listed below, those of the update lanes once for each lane.

=========== ======================================================= ===== =========================== =========================== =======
Gate        Registers                                               Flops Enable                      Reader condition            Proof
=========== ======================================================= ===== =========================== =========================== =======
operand     ``operand_*``                                           53    ``stream_enable``           ``operand_valid``           checked
offset      ``offset_*``                                            45    ``operand_valid``           ``offset_valid``            checked
kernel      ``kernel_*``, ``amplitude_high_*``, ``amplitude_low_*`` 148   ``offset_valid``            ``kernel_valid``            checked
product     ``product_*``                                           257   ``kernel_valid``            ``product_valid``           checked
rounded     ``rounded_*``                                           87    ``product_valid``           ``rounded_valid``           checked
update      ``update_*``                                            41    ``rounded_valid``           ``update_valid``            checked
square      ``square_*``                                            151   ``update_valid``            ``square_valid``            checked
tree first  ``first_key``, ``first_live``, ``first_index``          306   ``tree_enable``             timer at 2 in ``SELECT``    checked
tree second ``second_key``, ``second_live``, ``second_index``       102   ``tree_enable``             timer at 1 in ``SELECT``    checked
tree final  ``winner_index``, ``winner_live``                       6     ``tree_enable``             ``select_now``              checked
picks       ``pick_entry``, ``pick_number``                         43    ``select_ahead``            every cycle                 proved
=========== ======================================================= ===== =========================== =========================== =======

The tree's result at a selection is a function of the file three cycles before, so three
open cycles give release 1.5's result whatever the file does in other cycles. The
amplitude copies take the winner in the cycles of ``offset_valid``, which are exactly the
cycles in which release 1.5's copies take a value that the product stage uses. The kernel
RAM keeps its own memory gate. Eighteen gates hold 2,021 flops.

12.4 Solver and inverse root
----------------------------

The solver's issue pipeline has one client, its own sequencer, which issues the rows while
the picks run and the steps of the tail after them. Each stage opens with the D expression
of the next stage's valid flop, so it loads exactly when an operation enters it. The
inverse root serves the loader (requests at loader stage 3) and the solver's pivots, and
its stages open with its own request pipeline ``stage_valid``, which carries both clients'
requests. The banks are listed below.

=========== ======================================================= ===== =========================== =========================== =======
Gate        Registers                                               Flops Enable                      Reader condition            Proof
=========== ======================================================= ===== =========================== =========================== =======
fetch       ``fetch_op``, ``fetch_pick_index``                      23    ``issue``                   ``fetch_valid`` or          checked
                                                                                                      ``fetch_pick``
operand     ``operand_op``, ``operand_a``, ``operand_b``,           122   ``fetch_valid``             ``operand_valid``           checked
            ``operand_base``
product     ``product_op``, ``subtract_*``, ``product_base``,       269   ``operand_valid``           ``product_valid``           checked
            ``product_*_low``, ``product_*_high``
sum         ``sum_*``                                               91    ``product_valid`` and the   ``sum_valid``               checked
                                                                          final term
scale       ``scale_*``                                             62    ``sum_valid``, not a pivot  ``scale_valid``             checked
result      ``result_*``                                            118   ``scale_valid``             ``result_valid``            checked
amplitude   ``amplitude_index``, ``amplitude_correction``           39    ``result_valid``, backward  ``amplitude_valid``         checked
write       ``write_address``, ``write_data``                       50    ``amplitude_valid``, or     ``write_valid``             checked
                                                                          ``result_valid`` of a row
pick        ``pick_word``                                           44    ``fetch_pick``              every cycle                 proved
pivot       ``pivot_value``, ``pivot_low``                          19    ``sum_valid`` of a pivot    every cycle                 proved
root input  ``q_1``, ``shift_1``                                    22    root request                ``stage_valid[0]``          checked
root k,     the stage's products, ``y0_*``, ``shift_*``,            21 to ``stage_valid[k-2]``        ``stage_valid[k-1]``        checked
2 to 6      ``mantissa``, ``shift``                                 64
=========== ======================================================= ===== =========================== =========================== =======

The root's ``stage_valid`` and reset register, which synthesis removed in release 1.5, are
kept on ``clk`` to drive the gates. The write queue's head counts modulo six from its reset,
and the front entry is selected among the six entries only, with an assertion that the
head stays below six. Sixteen gates hold 1,082 flops.

12.5 Correction and drain
-------------------------

The pulse adder's stages 1 to 6 carry one burst of valid taps a slot, from slot cycle 16
for ``K`` x 48 cycles. The forwarding history shifts while any of its entries or stage 6
is valid, and every forwarding match is qualified by the valid bit of its entry. The
banks are listed below.

=========== ======================================================= ===== =========================== =========================== =======
Gate        Registers                                               Flops Enable                      Reader condition            Proof
=========== ======================================================= ===== =========================== =========================== =======
descriptor  ``adder_descriptor``                                    75    ``slot_start``              every cycle                 proved
results     ``pick_position``, ``pick_amplitude_*``, entry select   352   ``capture_valid``           every cycle                 proved
            kept inside
stage k,    the stage's index, sample, word, taps, amplitudes,      40 to ``issue_valid`` (stage 1),  ``valid_k``                 checked
1 to 6      products, deltas and result                             244   ``valid_(k-1)``
history     ``history_index``, ``history_value``                    192   ``valid_6`` or any of       ``history_valid[k]`` for    checked
                                                                          ``history_valid[1..4]``     entry k
pending     ``pending_descriptor``                                  75    ``slot_start``              every cycle                 proved
drain       ``drain_descriptor``                                    75    ``drain_begin``             every cycle                 proved
status      ``status_word_1``                                       32    ``issue_status``            ``status_1``                checked
word        ``word_2``                                              64    ``status_1 | read_1``       every cycle                 proved
=========== ======================================================= ===== =========================== =========================== =======

The egress's port registers stay on ``clk``, so ``m_axis_tdata`` equals release 1.5's in
every cycle, inside valid beats and outside them. Thirteen gates hold 1,521 flops.

12.6 Ingress and configuration
------------------------------

A sample enters the ingress in four of every seven cycles. The threshold square of a
window is taken from the threshold at its sample 0, as before, so its two stages load at
``window_start`` and one cycle later. The configuration's table events pass four stages,
and each stage opens with the kernel or pulse bit of the stage before it. The banks are
listed below.

=========== ======================================================= ===== =========================== =========================== =======
Gate        Registers                                               Flops Enable                      Reader condition            Proof
=========== ======================================================= ===== =========================== =========================== =======
window      ``window_threshold``, ``window_budget``,                69    ``window_start``            every cycle (settings),     proved,
            ``window_ready``, ``threshold_*_square``,                                                 ``square_valid &            checked
            ``threshold_cross``                                                                       square_first`` (squares)
sample      ``ingress_write_*``, ``write_sample``, ``write_odd``,   146   ``sample_accept``           every cycle (write),        proved,
            ``square_*``                                                                              ``square_valid`` (squares)  checked
magnitude   ``magnitude*``                                          42    ``square_valid``            ``magnitude_valid``         checked
threshold   ``threshold_square_live``, ``threshold_square_window``  64    ``square_valid &            ``magnitude_valid &         checked,
                                                                          square_first`` or           magnitude_first``, every    proved
                                                                          ``magnitude_valid &         cycle
                                                                          magnitude_first``
previous    ``previous_*``                                          42    ``magnitude_valid``         every cycle                 proved
candidate   ``candidate_value``, ``candidate_position``             40    ``peak_previous |           ``candidate_valid``         checked
                                                                          peak_last``
insert      ``insert_ahead``, ``insert_value``, ``insert_position`` 64    ``candidate_valid``         ``insert_valid``            checked
fill        ``fill_*``                                              68    ``window_end |              every cycle                 proved
                                                                          candidate_end``
events      ``delayed[0]`` to ``delayed[3]``, their kernel and      184   any kernel or pulse bit of  kernel or pulse bit of      checked
            pulse bits included                                           the arriving event and the  ``delayed[k]`` for stage k
                                                                          four stages, or reset
kernel      ``kernel_write_address``, ``kernel_write_data``         40    ``current.kernel &          ``kernel_write_enable``     checked
write                                                                     current.write``
commit      ``commit_shift``, ``taps_write_data``                   75    commit select, or reset     every cycle (shift),        checked
                                                                                                      ``taps_write_enable``
                                                                                                      (data)
=========== ======================================================= ===== =========================== =========================== =======

Eleven gates hold 834 flops. The candidate gate's enable is the deepest new enable (the
peak decision's two 32-bit compares), and it is timed after the clock tree.

12.7 Banks left on their enables
--------------------------------

The banks below keep release 1.5's clocking, for the reasons given.

====================================================== ===== =================================================================
Bank                                                   Flops Reason
====================================================== ===== =================================================================
every register with a reset                            about rule of section 12.1
                                                       460
file winner registers (``winner_*``)                   44    held under ``select_read``, which contains ``go``; they launch the
                                                             loop's winner paths
``loader_read_ram``, ``residual_pick``,                about loaded in every cycle, each under 25 flops, a gate saves under
``lane_entries``, ``next_start``, ``sample_index``,    70    25 uW and would need a checker of its own
``capture_index``, ``odd_*``, ``last_*``,
``pivot_row``, ``area``, ``solver_area``
``u_config.delayed`` valid bits, port, delay and beat  about reset registers or ports; the top's input registers take the
registers                                              170   pins in every cycle
====================================================== ===== =================================================================

12.8 Expected saving
--------------------

The saving of each unit is estimated as the flops behind its new gates times 1.1 uW times
the share of cycles in which their gates are shut, counted over the workload's steady
part on release 1.5 (cycles 319 to 9,423, run 1101). The estimates are listed below in
mW, with the enable path that costs timing.

================================ ===== ======= ====== =============================================
Units                            Gates Flops   Saving Enable timing
================================ ===== ======= ====== =============================================
loader                           21    1,437   1.51   valid flops; ``next_read`` about eight levels
update lanes (two)               14    1,564   1.35   ``stream_enable`` and valid flops
pick tree and picks              4     457     0.47   ``tree_enable``, ``select_ahead`` (flops)
solver and inverse root          16    1,082   0.95   ``issue`` (the RAM read gate's cone), flops
pulse adder                      9     1,279   0.75   valid flops, ``issue_valid``
egress                           4     246     0.25   ``slot_start``, ``drain_begin``, ``issue_status``
ingress                          8     535     0.44   peak decision (two 32-bit compares), flops
configuration                    3     299     0.29   beat decode of the table events
clock tree below the gates       -     -       0.5 to leaf buffers stop with their gates
                                                1.0
gates' own clock pins            79    -       -0.08  about 1 uW a gate
total                            79    6,899   6.4 to
                                               6.9
================================ ===== ======= ====== =============================================

Every saving is in the standard cells. No memory access is dropped or moved: 13 reads of
the workload's adder fetch a sample that the forwarding then replaces, and removing them
would save about 3 uW for six compares in the window RAM's read enable. The memory views'
power (9.52 mW whole run, 10.16 mW steady, run 1101) therefore stays. Operands at idle
multipliers are held by the gates of the registers that feed them.

Release 1.5 draws 39.81 mW over the workload's whole run and 40.90 mW over its steady
part by the project's own power run (run 1101; the sign-off's whole-run figure is 39.71
mW). The expected power of release 1.6 is about 33 mW over the whole run and 34.0 to
34.5 mW over the steady part, against 35.0 mW for both. The steady part leaves under 1 mW
of margin, so the clock tree's share decides it.

The routed block of release 1.6 draws 30.75 mW over the workload's whole run and 31.98
mW over its steady part by the project's power run, and 30.74 mW by the sign-off (run
1103). The clock tree gave 2.40 mW of the 9.06 mW saved, since most of its buffers fed
the ungated leaves and now sit below the gates.

12.9 Clock tree of release 1.7
------------------------------

Release 1.7 is release 1.6's RTL at 983.04 MHz (1,017.3 ps), and its tree is release
1.6's with four changes made for the grade: the loader's window copy is clocked beside
the ingress that feeds it, every gate takes its own placement latency from the tree, the
tree step judges every gate, and the steady part's power is checked after the tree.

Each register gate hangs on the clock pin's tree at the head of its bank's subtree,
beside its bank, where the tree builder puts it. The memory gates keep their own branches
at their macros' pins, hung after the tree beside their nearest registers.

The loader's window gate (217 registers, which take the ingress's candidate list) is
split into ICGx4 copies of at most 16 registers, each a leaf of the tree beside its group.
The unit leaf step then moves each copy whose registers are later than their ingress
launch to the net above the ingress's gate. A gate whose enable is late, with a gating
check under 30 ps after the tree, would be split the same way. At the grade none is: the
worst gating check after the tree was 44.8 ps or more in every layout of run 1201.

The plan first gave each pipeline a root buffer of its own (pick loop, solver, pulse
adder, stream, egress and configuration), so that a pipeline's paths would share their
clock down to that root (``TREE_ROOTS`` in ``flow/gates/tree_plan.tcl``). The roots were
laid out in four forms and left out, because each put the workload's steady part over
35.0 mW at the tree step. The ungated registers, spread over six subtrees, took 187 leaf
buffers against 73 and 0.90 mW against 0.59. The estimates are listed below (run 1201).

=========================================== =================== =====================
Tree                                        Steady part, mW     Clock group, mW
=========================================== =================== =====================
six roots (trial G)                         35.09               3.59
six roots, 25 ps repair margin (trial P2)   35.15               3.61
six roots, power recovery, clusters of 32   35.07               3.56
roots for the pick loop and stream only     35.07               3.51
no roots, the window gate split (adopted)   34.87               3.39
=========================================== =================== =====================

Splitting more gates costs power too, because the tree above the copies then runs in
every cycle. The pick loop's gates split as leaves took the estimate to 35.73 mW, and
every gate split as leaves added 2.29 mW to the routed clock group over the whole run
(run 1201, trials H and E).

At placement the clocks are ideal, and each gate's clock pin takes the latency that the
adopted tree gave it against the registers' mean arrival, gate by gate
(``r17/gate_latency.tsv``, written by ``make r17-gate-latency-table`` from the tree step
of run 1201's trial A2). By class the gates spread widely on that tree, as listed below
in ps, so a latency by class would be up to 87 ps off for a single gate.

=================== ===== ====== ====== ======
Class               Gates Mean   Least  Most
=================== ===== ====== ====== ======
memory gates        13    -130.3 -216.8 -74.1
up to 24 registers  29    -81.4  -142.0 -31.9
25 to 256 registers 129   -86.4  -115.9 -61.5
over 256 registers  8     -134.9 -165.7 -113.1
=================== ===== ====== ====== ======

The layout stops after the tree on any of these:

- the worst gating check or the worst pick loop path lost more than 30 ps against
  placement, or either ends under 0 ps;
- any gating check under 60 ps after the tree lost more than 30 ps;
- a register gate stands over 45 um from its bank, or a memory clock pin hangs under a
  register gate;
- the workload's steady part, simulated on the tree step's netlist with wires estimated
  from placement, is over 35.0 mW.

The margin of 30 ps is the tree's skew bound of 25 ps and 5 ps of wire, as in release
1.6, and holds at the grade because each gate now has its own latency. The reach is
release 1.6's 25 um raised to 45 um, because the unit leaf step hangs the loader's first
stage registers beside the ingress, 41 um from their gate. The repairs keep 25 ps of setup
slack in hand, and the SLVT recovery the same floor, against release 1.6's 45 ps. At the
grade release 1.6's flow met setup by 45.2 ps in the flow and 48.8 ps at sign-off with
the larger margin (run 1201, trial A), and the floor of 0 ps after the tree stands for the
margin that was given up.

13 Unit interfaces
==================

13.1 Conventions
----------------

Every unit has ``clk``, ``reset_n`` and, where it has clock gates, ``scan_en``. ``reset_n``
comes from the second register of the top's reset pipeline, and each unit registers it
once more before use. The stream inputs reach ``cfr_config`` and ``cfr_ingress`` after three
registers in the top (``beat_valid``, ``beat_user``, ``beat_last``, ``beat_data``), so a beat
of port cycle ``t`` is processed in internal cycle ``t + 3``, together with the reset state
of cycle ``t``.

The ingress raises ``boundary`` for one cycle, four cycles after it processes the 256th
accepted sample, when the candidate list is complete. The top registers it as
``slot_start``, eight cycles after the port cycle of that sample, and every unit takes
``slot_start`` as cycle 0 of the new slot. ``cfr_config`` delays its kernel and pulse-tap
events by the same four cycles, so that a table beat keeps its order against
``slot_start``. Threshold, budget and packet errors act at once, because the ingress uses
them as the samples arrive.

13.2 Window descriptor
----------------------

Each stage holds the descriptor of its window in an 80-bit register, stable for the whole
slot. At ``slot_start`` the next stage copies it while this stage loads its new window. The
fields are listed below.

======== ===================================================================
Bits     Field
======== ===================================================================
15:0     window number
23:16    candidates found
31:24    candidates dropped
39:32    overrun count, saturating at 255
45:40    flags, in the order of status word 2 bits 5:0
49:46    picks K
57:50    excluded picks
65:58    longest pick iteration in cycles
74:66    pursuit cycles
79:75    zero
======== ===================================================================

13.3 Unit connections
---------------------

The main signals between units are listed below. Read data of a RAM port appears in the
cycle after its request, straight from the macro through the owner's multiplexer.

=========================== ================ ==================================================
Signal                      From, to         Meaning
=========================== ================ ==================================================
threshold, budget           config, ingress  values in force, updated in the cycle after a
                                             valid packet's last beat is processed
settings_ready              config, ingress  threshold and budget both configured
packet_error                config, ingress  one-cycle pulse at an erroneous packet's last beat
kernel_write_*              config, lanes    enable, address 7:0 and data 31:0, all lanes
kernel_ready                config, pursuit  kernel table configured and no kernel packet open
kernel_beat                 config, pursuit  a kernel packet beat is processed in this cycle
taps_write_*                config, adder    commit writes into the pulse RAM
taps_ready, taps_armed      config, adder    sampled at slot_start: table configured before
                                             this slot, and a commit starts in this slot
fill_descriptor             ingress, loader  descriptor of the window that has just filled
fill_positions, fill_count  ingress, loader  kept positions (24 x 8 bits) and their count L
fill_threshold, fill_budget ingress, loader  that window's threshold and budget
*_read_*, *_write_*         units, bank      window RAM ports with a 2-bit RAM select
result_read_*               adder, solver    result entry read, address 3:0, data 43:0
pick_*                      pursuit, solver  one pulse per pick: index, position, amplitude
gram_*                      lanes, solver    per lane: row k, column j and the value Rq used
                                             for the entry of pick j during pick k (j <= k)
residual_*                  pursuit, solver  per lane: index and final correlation of a pick
pursuit_done, pick_count    pursuit, solver  after the last residual, with K
pursuit_abort               pursuit, solver  a kernel beat arrived, results are not used
solver_done, excluded       solver, pursuit  results written, excluded picks mask
rsqrt_*                     loader, solver   requests to the shared inverse square root
=========================== ================ ==================================================
