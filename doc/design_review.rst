=====================================
Penkridge-CFR Design Review
=====================================

1 Plan findings
===============

The plan was read against the requirements by reviewers who had no part in it. Each
finding below is a case that broke the plan as first written. The fix is now part of the
specification, and the last column names the testbench run (``+test=NAME``) or the
layout run that shows it.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
1  Picks stopped when abs(c)^2 fell below T^2, so peaks    serious  Picks stop at the budget or when no pending       bench ``edges``
   1 to 5 dB over T = 8192 were never corrected                     correlation is nonzero
2  With 29 candidates at 1.1T before one at 3T, keeping    serious  The ingress keeps the 24 largest, replacing the   bench ``crowded``
   the first 24 in position order lost the largest peak             smallest only when strictly larger, and the pick
                                                                    tree breaks ties by position
3  A peak at position 255 needed the next window's first   serious  x[-1] and x[256] are taken as zero                bench ``edges``
   sample, and position 0 the previous window's last
4  Input faster than four in seven cut the slots short of  serious  Samples beyond the rate are dropped and counted    bench ``overrun``
   pursuit and correction
5  A reset inside a kernel packet made the next data word  serious  Beats are dropped up to the first TLAST after     bench ``reset``,
   a header, and a short packet marked the table written            reset, table packets carry the whole table, and   ``packets``
                                                                    wrong lengths and budgets 0 or 9 are flagged
6  Picks two samples apart on a narrow kernel gave a       serious  A pivot below 1/16 leaves the pick out of the     bench ``gram``
   pivot near 0.02, and a kernel with abs(R[d]) = R[0] a            re-fit with its pursuit amplitude, flagged
   pivot of zero
7  Window roles switched on a shared counter while sample  serious  Each unit selects its RAM by its own window       bench ``workload``
   255 and the last drained words were still in flight              number, and the list is copied at the boundary
8  The captured Gram entry was the conjugate of the        minor    The solver stores the conjugate as row k          bench ``workload``
   stated one, hidden by real kernels                               (complex, asymmetric kernel)
9  A fixed 12-entry stream took 22 cycles where six        minor    Each lane streams only its loaded entries, and    bench pick-cycle check, RTL
   entries allowed 16                                               the bound is 10 plus the fullest lane's count     assertion
10 One lane needed 456 cycles of a 448-cycle pursuit       serious  Two lanes, and a solver tail of at most 120       bench status pursuit cycles
   slot                                                             cycles with two multiply-accumulate units
11 A 60 x 53.5 um center band held 1,605 um^2 at 50%,      serious  Regions sized from each unit's cell area, a       placement density picture,
   against about 2,230 um^2 of pick loop                            center of about 85 x 60 um                        register-file distance
12 Via stacks to M8 missed about 90% of the rails, and the serious  M9 straps with stacks to every rail, M8 between   power grid check,
   macros' M4 stripes had no path to the grid                       them, via arrays over every macro                 sign-off grid and IR drop
13 Macro clock pins hung on leaves after the tree added    minor    Macro clock pins are sinks of the register tree   clock tree report, hold at
   about 65 ps to every flop there                                  on their own leaf buffers                         the fast corner
== ======================================================= ======== ================================================= ===========================

2 Second reading
================

A second reading of the plan found the cases below. Each is handled in the specification
and in the reference model.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
14 A pulse-table write in the middle of a correction slot  serious  Taps are staged in registers and committed at the bench ``tables``
   left a partly corrected window flagged as uncorrected,           next boundary, and the window that starts
   because the window is corrected in place                         correction then passes uncorrected
15 A kernel packet whose beats fell in slots 10 and 12     serious  The kernel table is unconfigured from a header    bench ``tables``
   left the window in pursuit in slot 11 mixing old and             until the last beat of a packet of the right
   new entries, with no flag                                        length
16 With two equal smallest entries in a full list, the     minor    Among equal smallest entries the one at the       bench ``crowded``
   entry to replace was undefined, so model and RTL could           highest position is replaced
   keep different candidates
== ======================================================= ======== ================================================= ===========================

3 First ECO
===========

The plan of the first ECO, a clock gate in front of each memory clock pin, was worked
through case by case before its layout change was kept. The cases below broke it as
first written. Each fix is in the ECO's patch or its layout stage.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
17 A gate between the leaf buffer and the memory pin       serious  The gate stands ahead of the leaf buffer, on the  run 603, sign-off hold at
   made the pins 45 to 58 ps later than in 1.0, which               leaf's tree net or one level up where the pin's   FF
   takes back the lead that 50 ps of input hold needs               input hold slack does not cover its delay
18 Moving leaf buffers up the tree to win the gate's       serious  Only the gate's clock pin moves, by one level at  run 603
   delay back loaded the upper tree nets: setup fell from           most, and a move that costs the block setup slack
   30.7 to 20.0 ps for one pin and to -43 ps for several            counts against it
19 A kernel RAM gated by its lane's read enable alone      serious  The gate follows the port's chip enable, the OR   bench ``crowded``,
   would lose the table writes that take its port                   of the write and read enables                     ``tables``; run 601 edges
20 Gates closed by functional enables would stop the       minor    The gates' test enable is ``scan_en``, as for the scan shift check, sign-off
   memory clocks in scan shift                                      block's other gates                               ``shift`` mode
== ======================================================= ======== ================================================= ===========================

4 Speed grade
=============

The 983.04 MHz grade reuses the block's flow with the memory gates in its RTL. The
cases below broke the flow as first run at the faster clock. Each fix is in the flow.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
21 With the RTL's gates placed beside their enable logic,  serious  Before the tree each gate's clock pin leaves the  run 702, sign-off hold at
   up to 42 um from the pin, and the leaf buffer ahead of           net, and after it the gate moves beside the pin   FF
   the gate, the pins came 50 to 192 ps late; the smallest          ahead of a leaf buffer that drives the pin, as in
   gate drove the pin with a 313 ps slew                            the ECO
22 The SLVT recovery, timed with both corners loaded and   serious  The step times the slow corner alone, reads its   run 702, routed timing
   its extraction not read back, saw +71.6 ps where the             extraction back as SPEF and the committed         report, sign-off setup
   routed report read -88.4 ps after its swaps                      constraints, as the routed reports do
23 A congestion repair round with edges left but no cell   minor    The round pads only a list that holds cells       run 702
   in reach padded an empty list and stopped global
   routing
== ======================================================= ======== ================================================= ===========================

5 Release 1.3
=============

Release 1.3 lays out release 1.1's RTL by the grade's flow at 860.16 MHz with spare
cells. The cases below broke the flow or missed a target as first run. Each fix is in
the flow or in release 1.3's settings.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
24 The spare step tied the inputs of signal use only, so   serious  Pins of clock use are tied as well                spare check (connection),
   the clock pin of every spare flip-flop (78) was left                                                               run 801, sign-off
   unconnected                                                                                                        ``structure``
25 With the block's repair margin of 0 ps, the routed      serious  Repair aims at 45 ps of setup after the tree and  run 801, sign-off setup at
   layout ended at +33.2 ps of setup at SS, below release           at global routing, and the SLVT recovery stops at SS (run 803)
   1.1's sign-off margin of +44.8 ps                                45 ps
26 With that margin no cell near an overfull edge was      serious  The congestion repair stops after seven rounds;   run 801, routing and DRC at
   under the repair's lock slack, and from round 8 the              the edges left have free tracks                   three seeds (run 803)
   growing padding spread the hot spots: 9 edges grew to
   271 and setup fell to -1,247.7 ps
== ======================================================= ======== ================================================= ===========================

6 Release 1.4
=============

Release 1.4 makes the output range symmetric by a fix in the metal layers of release
1.3's routed database, from its spare cells. The cases below broke the fix or one of
its checks as first made. Each fix is in the fix's map, its scripts or its checks.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
27 The island's tie-high cell, which has no net in         serious  The constant 1 comes from the island's second     sign-off ``frozen``
   release 1.3, counted as two added cells once it drove            inverter, whose input stays on the tie-low net    (cells_added 0), run 901
   the fix's constant inputs
28 A new branch joined at a driver's M1 pin put a second   serious  A joined net takes its new pins at a kept pin     the splice's via check,
   V1 diagonally beside the kept one (V1.S.2 at seed 20),           with an M2 shape (a flip-flop's D or SI), and     sign-off DRC at six seeds
   which the router does not know; first, one driver pin            bit 0 is cut at its driver, so that its register  (run 901)
   (``_077384_/Y``) had no access point left at all                 keeps its input wire
29 Removing the wires of a cut pin up to M3 left the       serious  Only the vias and wires below M3 go; the M3       the router's DRC check of
   remaining M3 landing under the minimum area, and                 landing stays with the via above it               the fix region (0 faults),
   keeping every via left the old net touching the pin                                                                sign-off DRC and LVS
30 The cone comparison read Liberty's ``!A1 * !A2`` with   serious  Functions are parsed with Liberty's precedence    ``make r14-cones``: 2 of 35
   Python's precedence, so the fixed netlist seemed to              (! before * before ^ before +)                    registers differ against
   differ from the patched RTL on 917 vectors                                                                         release 1.3, 0 against 1.4
31 The sign-off draws no DRC window over the memories, so  minor    Listed as open; the router's DRC check of the     run 901 (29 seeds read)
   five windows of the fix's wires beside and below                 fix region and the splice's via check stand in
   ``g_ram[2]`` and ``g_ram[3]`` are checked at no seed
== ======================================================= ======== ================================================= ===========================

7 Release 1.5
=============

Release 1.5 keeps release 1.4's function and moves the solver's factors into the
active-set RAM (Penkridge-CFR Block Specification, sections 6.4 and 11). Its plan was
reviewed first, and its detailed schedule was then read against the specification for
faults between the parts before the RTL was written. Rows 32 to 36 are the plan's
findings 14 to 18, and rows 37 to 40 those of the schedule.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
32 A pursuit still running at the next slot start was      serious  The worst tail is derived with its margin, and    case ``r15/worst_tail``
   aborted with its picks field already set, so the                 the picks field is set only when the solve        (at most 389 of 447),
   window was corrected with window N-2's results                   completes                                         assertions on the bound
                                                                                                                      and the slot start
33 A ceiling of 28,000 um2 fell between two band periods   serious  The ceiling is 28,900 um2, and the outline is     outline derivation (run
   and quietly asked for 44 of them                                 the whole number of periods nearest 50%           1002), sign-off ``goals``
                                                                                                                      (run 1004)
34 A longer load or pick step takes its cycles from the    serious  Release 1.5 changes the solver alone, and other   pursuit-slot table,
   solver's new tail, since all share one slot                      units are listed with their cost for later        run 1001
35 CI placed, checked and proved release 1.0 only, so      serious  CI's flow, checks, proof and early sign-off run   ``make r15-flow-ci`` in
   release 1.5's outline, pins and chains waited for                on release 1.5                                    ``.ci/run`` (run 1004)
   make signoff
36 A congestion repair that stops on no progress keeps     serious  Each round is saved, the repair stops at the      run 1002: stopped after 3
   the padding of its failed rounds (run 801: 9 edges               first round without progress and restores the     of 7 rounds, round 2 put
   grew to 271)                                                     best one, with seven rounds as the ceiling        back, 11 edges left
37 The pivot took G[k][k] from inv[k]'s register with no   serious  The pivot's base waits for the diagonal's flag    case ``r15/worst_tail``
   wait, and in the worst-tail case G[1][1] lands 11                of this window, as in releases 1.0 to 1.4
   cycles after G[1][0], so pivot 1 read the last
   window's inverse root
38 The tail derivation started pick 0 at cycle 38, 24      minor    Rebased on the measured pick timing (pick k at    run 1001
   cycles early, and counted no write-port wait                     62 + 22k), with five cycles for queue waits
39 The base of d_(K-1) is the step before it's result,     minor    The base operand takes the result bypass, so the  every bench case
   against the rule that only last terms depend on it               step takes five cycles
40 A window cut short by a slot start kept UNCORRECTED     minor    Penkridge-CFR Interface, section 3 states its     assertion on the slot start
   clear and its longest iteration in word 1, which the             status; the bound rules the case out
   interface did not describe
== ======================================================= ======== ================================================= ===========================

8 Release 1.6
=============

Release 1.6 keeps release 1.5's function and puts every register bank that release 1.5
clocks in every cycle behind a clock gate (Penkridge-CFR Block Specification, section
12). Rows 41 to 45 are the plan's findings 19 to 23. The detailed plan of sections 12.1
to 12.8 was then read against the specification and release 1.5's RTL for faults between
the parts before the RTL was written, with a probe on release 1.5's RTL in 17 cases.
Rows 46 to 52 are that reading's findings. It found no fault that would change an
output bit or a cycle.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
41 Gates shut outside a phase of the slot missed the       serious  Each enable is the valid bit of the stage that    the locked cases of 1.4
   inverse root's loader requests, the rows computed                feeds the bank, or a flop of its own clients'     and 1.5 with every status
   during the picks, the kernel writes between windows              work, written beside the bank in sections 12.2    word equal to 1.5's, the
   and the adder's result copy at the slot start                    to 12.6                                           lockstep checker
42 A unit gated whole missed its synchronous reset, and    serious  Registers with a reset stay on ``clk``; those     four-state checks, case
   its valid pipelines kept unknown values                          gated in the configuration are forced open in     ``r16/reset_phases`` from
                                                                    reset
                                                                                                                      random start states
43 A proof register by register found every newly gated    serious  Banks held under the same enable are proved       the proof report, the
   bank different from release 1.5's                                register by register, the others are checked at   lockstep checker, the
                                                                    their reader conditions against a lockstep copy   enable mutants
                                                                    of release 1.5
44 An enable taken from the selection adds a cycle to the  serious  The loop's enables are flops that the pursuit     bench_pick_cycles 22, the
   pick loop, and gates high in the tree split its clock            controller sets a cycle ahead from its timer;     post-tree stop of the flow,
                                                                    the gates take release 1.5's latency at           loop paths after the tree
                                                                    placement and the flow stops after the tree on a  and routing
                                                                    lost margin
45 The whole run's power counts 831 cycles of reset,       serious  The steady part's power is reported beside the    the steady-part power check
   configuration and idle tail                                      sign-off's figure and held to 35.0 mW             on three cases
46 The plan compared its saving with the whole run only,   serious  Section 12.8 gives the steady part of release     run 1101, the steady-part
   and its units' duties rested on three different bases            1.5 and the duties of one window (run 1101) for   power check
                                                                    every unit, and the expected steady part of 1.6
47 A delayed enable of a bank that keeps its ``if`` was    minor    The ``if`` is a one-cycle pulse, so the delayed   enable mutants
   said to go unseen (pick word) or to load late (word 2);          gate never loads the bank; every such mutant is
   it never loads                                                   expected to be caught by the testbench
48 A delayed history enable was said to be unkillable      minor    Listed as caught; a stale index with its valid    enable mutants (the
                                                                    bit set can match a later read, so the            testbench fails
                                                                    testbench sees it too                             ``r14/edges``)
49 A delayed tap-data enable was said to leave tap 47; it  minor    The text is corrected; a table with ``g[0] = 0``  enable mutants on
   leaves 0, which a table with ``g[0] = 0`` cannot show            hides the delay from the testbench and checker    ``r14/tables``
50 The proof of proved banks rests on the checked banks'   minor    Section 12.1 states the argument and lists the    the proof report
   reader conditions for every reader, which was written            readers outside each unit
   for two banks only
51 Existing gate enables and memory input pins now launch  minor    These paths join the checks after the clock tree  the post-tree timing report
   from newly gated leaves, not on the timing list                                                                    against release 1.5
52 The queue head's safe read changes a D expression for   minor    The proof assumes ``queue_head < 6``, which an    the solver's proof, the
   the unreachable heads 6 and 7                                    assertion covers                                  assertion
== ======================================================= ======== ================================================= ===========================

The tests and runs of rows 41 to 45 and 47 to 52 are recorded in runs 1102 and 1103, and
row 46 in runs 1101 and 1103. The delayed-enable mutants of rows 47 to 49 were caught as
the rows state, and the proof of row 52 holds with its assumption (run 1102).

9 Release 1.7
=============

Release 1.7 is release 1.6's RTL laid out at 983.04 MHz (Penkridge-CFR Block
Specification, section 12.9). Rows 53 to 57 are the plan's findings 24 to 28. The first
draft of the tree plan, with one root buffer a pipeline, was then read with the
specification, the records of releases 1.2 and 1.6 and the trials of run 1201, for
faults between the parts at the faster clock, before the layout. Rows 58 to 70 are that
reading's findings 29 to 41. The reading found that the draft answered findings 24 to 26
in part and 27 and 28 not at all. The roots were later left out on the post-tree power
stop (run 1201), which changes the fixes of rows 53 and 58 to 60.

== ======================================================= ======== ================================================= ===========================
#  Failing case                                            Severity Fix                                               Covered by
== ======================================================= ======== ================================================= ===========================
53 One root per unit splits the pick loop again: its       serious  Open in part. A root for the whole loop was laid  the loop's paths after the
   launch and capture share only the top tree                       out and left out on power (35.07 to 35.15 mW at   tree and routed, the stop's
                                                                    the tree step); the loop keeps release 1.6's      self-test on a seeded loss
                                                                    tree, its gates take their own latencies, and     and on a path under the
                                                                    the stop also fails under 0 ps                    floor (runs 1201, 1202)
54 Gates at the unit roots take time from their enables    serious  Every gating check under 60 ps after the tree is  the tree step's record of
                                                                    judged by the margin, and a gate with a late      each gate with its lead
                                                                    enable (under 30 ps) is split into leaves; none   (run 1202)
                                                                    is late at the grade
55 The steady-part margin cannot pay for the tree          serious  The steady part is simulated after the tree and   the post-tree power stop,
                                                                    the layout stops over 35.0 mW; the forms that     power by window with the
                                                                    stopped were left out                             tree by branch (run 1202)
56 The loader's window copy loses release 1.5's fix        serious  The window gate is split into leaf copies that    hold buffers from the
                                                                    the unit leaf step moves above the ingress's      ingress to the loader
                                                                    gate                                              (runs 1201, 1202)
57 An eighth lane runs ``make signoff`` out of memory      serious  Layouts take slots of their own                   one clean ``make signoff``
                                                                    (``LAYOUT_SLOTS``) beside the sign-off and power  of eight with memory
                                                                    slots; the post-tree power run takes one too      sampled each minute
58 The placement latencies were release 1.6's class        serious  Each gate takes its own latency from the adopted  the tree step's per-gate
   figures; on the planned tree single gates were up to             tree (``r17/gate_latency.tsv``)                   judgement (run 1202)
   94 ps off their class
59 The planned tree (trial G) tripped its own power stop   serious  The roots are left out; repair margin and SLVT    the post-tree estimate and
   (35.09 mW) and no routed figure of it existed                    floor 25 ps; routed power of trial G measured     routed power (runs 1201,
                                                                    (34.87 mW steady, 0.22 mW under its estimate)     1202)
60 The roots leave the hold buffers within a unit where    serious  Open: a cure needs successive stages behind one   hold buffers by class
   they were (864 in A, 839 in G)                                   gate or gates at one level, at a power cost that  (run 1202)
                                                                    the trials showed the budget cannot pay
61 The window copy kept the form that failed at the        serious  Split into leaf copies, moved above the           ingress to loader hold
   grade (917 and 374 buffers)                                      ingress's gate                                    buffers (run 1202)
62 The stop judged only the worst gating check             minor    Each check under 60 ps after the tree is judged   the stop's self-test
                                                                    by the margin
63 The memory branches' roots are not enforced             minor    Open; without roots the memory branches hang as   memory input hold buffers
                                                                    in release 1.6, and their hold class is reported  (run 1202)
64 A root pattern that misses its units went unseen        minor    Any clock pin left on the clock net that          the tree step of trials
                                                                    ``TREE_ROOT_KEEP`` does not name stops the step   G to P6 (run 1201)
65 Pipelines that exchange data every cycle part at the    minor    Without roots the pipelines share the tree as in  sign-off hold at both
   clock pin, and hold was counted at FF only                       release 1.6; hold is signed off at FF and SS      corners (run 1202)
66 The rule for a late gate was not defined                minor    A gating check under 30 ps after the tree; the    section 12.9
                                                                    copies are ICGx4
67 The lower repair margin was not in the plan             minor    Stated with its reason; the stop's floor of 0 ps  section 12.9
68 The post-tree power run took no slot                    minor    It runs in a power slot                           ``make signoff``
69 The spare flops' reach under the roots was not stated   minor    Without roots the free-running nets are release   the spare check (run 1202)
                                                                    1.6's, and the reach is measured as before
70 Some figures of the draft had no source or mixed stages minor    Corrected, each with its run                      section 12.9
== ======================================================= ======== ================================================= ===========================
