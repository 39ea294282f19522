=======================================
Ubeda-CBS codebook search engine
=======================================

Specification and datasheet
===========================

1 Design
--------

Ubeda-CBS is the CSI codebook search engine of the handset modem. For every
subband of up to four component carriers it selects, among the four hypotheses
with the highest bounds, the rank and precoder of highest capacity. Channel
Gram matrices and configuration packets arrive on one 128-bit valid/ready
stream at the west edge. Three screening lanes bound every allowed
hypothesis with the Hadamard upper bound, a sorter keeps the best four bounds
of each subband, and one exact scorer computes log-determinant capacity for
those four, best bound first, until the next bound falls below the best exact
score. A report unit sends one 64-bit result word per subband to the uplink
control encoder at the east edge. A timing-margin monitor, placed where the
chip's sensor grid requires, is read by the chip's voltage controller through
a 16-bit port at the south edge.

The block is implemented flat in ASAP7 at 1.125 GHz (889 ps) at the slow
corner (SS, 0.63 V, 100 C). It contains 14 SRAM macros and the monitor. Flat
synthesis at the slow corner counts 43,473 cells with these 15 macros included
(commit e748a08), against a planned size of about 47,000. The block is signed
off flat as one level, so its sign-off timing is the flat timing of the whole
block, with the SRAMs and the monitor timed by their Liberty views. The
four-lane configuration is given in Section 13, and its 1.25 GHz (800 ps)
grade in Section 14.

The three-lane netlist of the frozen RTL has been placed, routed, passed
through the ECO stage and written to GDS in run r09, with the flow of commit
eb7513b. Its whole sign-off run passed all 28 checks that apply (Section 12).

Figures in this document are requirements, derived values, results of a named
run or planning estimates. A measured figure names the synthesis or simulation
and the commit that produced it. Planning estimates are marked "(estimate)".
Every figure that rests on the fake RAM abstracts is an estimate, because their
timing views are typical only.

The names in the table below are fixed, because the sign-off limits use them.

================================  ==========================================
Item                              Name
================================  ==========================================
Top module                        ``cbs_top``
Sign-off level                    ``cbs``
Clock port and SDC clock          ``clk``
Reset input                       ``rst_n``, active low
Modes                             ``func`` (889 ps), ``shift`` (5.0 ns)
Monitor cell and instance         ``margin_monitor``, ``u_margin_monitor``
Lane count parameter              ``LANES``, 3 to 5, default 3
================================  ==========================================

The ports, packet formats and report words are specified in the interface
specification (doc/interface.rst). Integration notes are in doc/integration.rst.

2 Algorithm and arithmetic
--------------------------

2.1 Hypotheses
~~~~~~~~~~~~~~

A hypothesis is a rank r from 1 to 4 and r codebook columns. It is held as one
entry of a lane's hypothesis table (interface specification, Section 4.5). Each
column has a beam index b (0 to 7) and a co-phasing index c (0 to 3). For four
antenna ports the column has unit-modulus entries whose phases, in units of
pi/4, are ``P = [0, b, 2c mod 8, (2c + b) mod 8]``. Every product of two
entries is therefore a rotation by a multiple of pi/4, which needs no
multiplier except at odd multiples.

With G the subband's Gram matrix and s_r the carrier's SNR scale times the
rank's power normalization 1/(4r), the block evaluates the values below.

===============  ===================================================  =================
Value            Definition                                           Computed by
===============  ===================================================  =================
Column term      ``q = w^H G w`` for one column w                     lanes, scorer
Bound            ``B = sum over the r columns of log2(1 + s_r q)``    lanes
Exact score      ``C = log2 det(I + s_r W^H G W)``                    scorer
===============  ===================================================  =================

For exact values Hadamard's inequality gives C <= B. The fixed-point
arithmetic below keeps C <= B bit for bit (Section 2.9). Pruning is exact only
when that holds, because a candidate is skipped on the strength of its bound.

2.2 Number formats
~~~~~~~~~~~~~~~~~~

Every quantity has the width and format given in the table below. The reference
model and the RTL must match bit for bit.

==============================  =====  =========================================
Quantity                        Bits   Format
==============================  =====  =========================================
Gram fields d_k, re_p, im_p     16     signed two's complement
SNR field ``snr``               16     unsigned
Scale s_r                       14     unsigned
Column term q_u                 20     unsigned, negative values clamped to 0
m = 1 + s_r q                   29     unsigned, 16 fraction bits
Log values, B and C             16     unsigned, 10 fraction bits (2^-10)
Key {B, lane, index}            27     16 + 3 + 8 bits
LDL^H off-diagonal U            2x20   signed, each part saturated
==============================  =====  =========================================

The Gram word layout, which defines d_k, re_p and im_p, is given in the
interface specification, Section 4.4. ``>>`` is a logical shift of an unsigned
value, ``>>>`` an arithmetic shift (floor), and every sum is exact.

2.3 Column term
~~~~~~~~~~~~~~~

A rotation of x + jy by m (0 to 7) multiples of pi/4 has the real part
``rot_re(x, y, m)`` given in the table below. The imaginary part is
``rot_im(x, y, m) = rot_re(x, y, (m - 2) mod 8)``.

=====  ================================  =====  ================================
m      rot_re(x, y, m)                   m      rot_re(x, y, m)
=====  ================================  =====  ================================
0      ``x``                             4      ``-x``
1      ``((x - y) * 23170) >>> 15``      5      ``((-x + y) * 23170) >>> 15``
2      ``-y``                            6      ``y``
3      ``((-x - y) * 23170) >>> 15``     7      ``((x + y) * 23170) >>> 15``
=====  ================================  =====  ================================

The six off-diagonal pairs are taken in the order (0,1), (0,2), (0,3), (1,2),
(1,3), (2,3), and pair p = (i, j) holds ``G_ij = re_p + j im_p``. The column
term and the value m follow. ::

    q   = d0 + d1 + d2 + d3
          + 2 * sum over p = (i, j) of rot_re(re_p, im_p, (P[j] - P[i]) mod 8)
    q_u = max(q, 0)
    m   = 2^16 + ((q_u * s_r) >> 6)

Four diagonal terms of at most 2^15 and twelve rotated terms of at most
sqrt(2) x 2^15 stay below 2^20, so q_u fits in 20 bits. With s_r below 2^14, m stays below
2^29.

2.4 SNR scales
~~~~~~~~~~~~~~

The carrier's 16-bit ``snr`` field is turned into four scales when a good
commit queues the job, and the job carries them from then on. ::

    s_r = (snr * N_r) >> 16,   N = [16384, 8192, 5461, 4096] for r = 1 to 4

N_r is ``floor(65536 / (4r))``. A scale is at most 16,383, so 14 bits hold it.

2.5 Logarithm unit
~~~~~~~~~~~~~~~~~~

The log2 unit uses a 33-entry table ``T[i] = floor(log2(1 + i/32) * 1024)``,
whose values are listed below. ::

    T[0..32] = 0, 45, 89, 132, 174, 214, 253, 292, 329, 366, 401, 436, 470,
               503, 536, 567, 599, 629, 659, 688, 717, 745, 773, 800, 826,
               852, 878, 903, 928, 953, 977, 1000, 1024

For an argument x of at least 2^16 in the format of m, e is the position of
the leading one (16 to 28). The unit rounds down for the exact score and up
for the bound. ::

    mant = (x >> (e - 13)) & 0x1FFF
    i    = mant >> 8
    f    = mant & 0xFF
    D    = T[i + 1] - T[i]
    log2_down(x) = (e - 16) * 1024 + T[i] + ((D * f) >> 8)
    log2_up(x)   = (e - 16) * 1024 + T[i] + ((D * (f + 1) + 255) >> 8) + 2

2.6 Bound
~~~~~~~~~

A lane computes ``B = sum over the r columns of log2_up(m_k)``. One term is at
most 12 * 1024 + 1000 + 24 + 2 = 13,314, so a rank-4 bound is at most 53,256
and never overflows 16 bits.

2.7 Exact score
~~~~~~~~~~~~~~~

The scorer recomputes m_k for each column exactly as the lane does, then runs
an LDL^H decomposition of ``I + s_r W^H G W`` in the steps below. ::

    1. m_k for k = 0 .. r-1, as in Section 2.3.

    2. For k < l:
         A_kl = sum over i, j in 0..3 of rot(G_ij, (P_l[j] - P_k[i]) mod 8)
         with G_ii = d_i + j0, G_ij = (re_p, im_p) for i < j and
         (re_p, -im_p) for i > j, and rot giving (rot_re, rot_im).
         M_kl = ((Re A_kl * s_r) >>> 6, (Im A_kl * s_r) >>> 6)

    3. L  = bit length of max_k m_k,   sh = max(0, L - 18)
       D0_k = m_k >> sh,   X_kl = M_kl >>> sh (each part),   one = 2^16 >> sh

    4. For j = 0 .. r-1 (U_ij complex for i > j, X_ij = conj(X_ji) for i > j):
         corr_j = sum over k < j of inv(Re(U_jk)^2 + Im(U_jk)^2, k)
         d_j    = max(one, D0_j - corr_j)
         z_j    = 18 - bitlen(d_j)
         rn_j   = floor(2^35 / (d_j << z_j))
         for i = j+1 .. r-1:
           p_k  = U_ik * conj(U_jk)                      for k < j
           v    = X_ij - sum over k < j of (inv(Re p_k, k), inv(Im p_k, k))
           U_ij = v, each part saturated to [-2^19, 2^19 - 1]
       where inv(v, k) = (v * rn_k) >>> (35 - z_k)

    5. C = sum over j of log2_down(d_j << sh)

2.8 Candidate order and pruning
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hypotheses are compared by the key {B, lane, index}. A key is better when its
B is higher, then when its lane is lower, then when its table index is lower.
In hardware this is an unsigned compare of ``{B, ~lane, ~index}``, where the
greater value is better.

The scorer takes the candidates of a subband in key order, best first. After
scoring candidate i it goes on to candidate i+1 only if i+1 is below the
candidate count and ``B[i+1] >= best C so far``. Otherwise it stops. The
winner is the candidate with the highest C, and on equal C the earlier one in
key order. The prune decision (compare the best C with the next B, then issue
or stop) takes exactly one cycle.

2.9 Why C <= B holds bit for bit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The argument is made term by term, column j of the exact score against
column j of the bound, both of which use the same m_j.

1. Every correction term is non-negative. ``inv(v, k)`` multiplies a
   non-negative v by a positive rn_k, so corr_j >= 0.
2. Hence ``d_j << sh <= m_j``. When d_j = D0_j - corr_j, it is at most
   D0_j = m_j >> sh, and shifting back cannot exceed m_j. When d_j = one, the
   value is 2^16, and m_j is at least 2^16. The argument of log2_down is
   therefore also at least 2^16.
3. log2_down does not decrease with its argument. Within one exponent T
   increases with i, and at f = 255 the interpolated value is at most
   T[i+1]. Across exponents the largest value, 1000 + 23 = 1023, is below
   the next base of 1024.
4. For the same argument, log2_up exceeds log2_down by at least 2, because
   ``ceil(D(f+1)/256) >= floor(D f/256)``.

Together, ``log2_down(d_j << sh) <= log2_down(m_j) < log2_up(m_j)`` for every
column, and summing over the r columns gives C <= B - 2r. Any candidate that
the scorer skips has C <= B <= B[i+1] < best C, so the pruned search returns
the same winner as scoring all four. The reference model checks C <= B on
every vector it produces.

The bound exceeds the capacity most for hypotheses of higher rank than the
channel, so for a channel of lower rank the table's capacity maximum can lie
outside the four and is then not found.

3 Units and pipeline
--------------------

3.1 Units
~~~~~~~~~

The RTL has one module per file. The units are listed below.

==================  ====================  ==========================================
Unit                Module                Function
==================  ====================  ==========================================
Ingress             ``cbs_ingress``       input skid, packet decode, carrier state,
                                          Gram assembly, bank write, job queue
Gram store          ``cbs_gram_store``    eight bank wrappers, 8:1 read mux,
                                          read register, subband sequencing
Lane (x3)           ``cbs_lane``          table fetch, column phases, quadratic
                                          form, SNR multiply, log2, rank sum,
                                          threshold compare, survivor write
Sorter              ``cbs_sorter``        survivor reads, best-four insertion,
                                          running threshold
Exact scorer        ``cbs_scorer``        W^H G W, LDL^H with reciprocal,
                                          log2 sum, prune control
Report              ``cbs_report``        result and error queues, output skid
Monitor interface   ``cbs_monitor_if``    synchronizers, strobe edge, Gray to
                                          binary, port register, enable and trim
Wrappers            ``cbs_clock_gate``,   clock gate, two-flop synchronizer,
                    ``cbs_sync``, SRAMs   macro wrappers
==================  ====================  ==========================================

The plan puts the block at about 47,000 cells with four lanes and estimates
that each lane adds or removes about 7,000 to 8,000 cells. ``LANES`` is set,
within 3 to 5, to the value whose flat cell count after synthesis is nearest
47,000. Flat synthesis at the slow corner (commit e748a08) gave 52,553 cells at
four lanes and 43,473 cells at three, 10,507 of them registers and 15 of them
macros. Three lanes is the nearest count, so ``LANES`` is 3 by default. Note
that the step from three to four lanes is 9,080 cells in the flat count, above
the plan's estimate. The run record runs/r00_synthesis.rst gives both runs.
Each lane owns one hypothesis table and one survivor list, so the block holds
8 + 2 x ``LANES`` SRAM macros, which is 14 at three lanes.

The cells of each unit are listed below beside the planning estimates. The
counts come from the unit count of synthesis at the slow corner with
``LANES`` = 3 (commit e748a08), which counts each unit's hierarchy. The count of
a unit includes its SRAM macros (eight in the Gram store, two in each lane),
and the top level holds the reset synchronizer and the monitor. The unit count
is an estimate of each unit's share. The block's size is the flat count of
43,473 cells.

==================  ====================  ======================  ======================
Unit                Module                Cells, unit count       Cells, plan (estimate)
==================  ====================  ======================  ======================
Ingress             ``cbs_ingress``       3,936                   2,500
Gram store          ``cbs_gram_store``    3,157                   3,500
Lanes (x3)          ``cbs_lane``          7,495 to 7,564 each,    7,000 each,
                                          22,600 in all           21,000 in all
Sorter              ``cbs_sorter``        2,103                   2,000
Exact scorer        ``cbs_scorer``        12,435                  9,000
Report              ``cbs_report``        1,375                   800
Monitor interface   ``cbs_monitor_if``    149                     300
Top level           ``cbs_top``           26                      none
Wrappers            five modules          counted in their units  100
Hold buffers        none                  added by the flow       1,000
Total                                     45,781                  40,200
==================  ====================  ======================  ======================

The final database of run r09 holds 768 hold buffers, against the 1,000 of
the plan (Section 8.5).

3.2 Subband flow
~~~~~~~~~~~~~~~~

A subband passes through four stages. Sorting works on the subband being
screened, while scoring and report work on earlier subbands.

1. Screening. The Gram store takes jobs in commit order and the subbands of a
   job in order. When every lane's next-matrix register is free and the
   subband information FIFO to the sorter has room, it reads the subband's
   Gram word once into its read register and loads it, with the job's scales,
   into every lane's next-matrix register. A lane therefore switches subbands
   with no idle cycle. Each lane walks entries 0 to active - 1 of its table
   with four entries prefetched, and issues one column per cycle. The lane
   pipeline has 12 register stages from issue to survivor write (commit
   ff10561). At the last column of a hypothesis the lane compares the key with
   its threshold and writes a survivor word if the key is strictly better.
2. Sorting. The sorter takes subbands in the order of the subband information
   FIFO. It reads the survivor lists of all lanes until it has seen every
   lane's end flag, keeps the best four keys and passes them to the scorer,
   best first, with their count (1 to 4).
3. Scoring. The scorer re-reads the Gram word and the candidates' table
   entries and scores them as in Section 2.8. The budget is 80 cycles for an
   exact score at rank 4 and 340 cycles for a subband, reads included. The
   measured cycle counts are listed below the flow.
4. Report. The scorer builds one result word per subband, with the precoder
   index taken from the winner's table entry. After the result word of a
   job's last subband has entered the result queue, the job retires and its
   Gram bank is released.

The scorer's cycle counts, taken in its unit testbench against the reference
model (commit e748a08), are listed below. Each figure is the largest seen.

=========================================  ========  ========
Scorer interval                            Cycles    Budget
=========================================  ========  ========
Exact score, rank 1                        11
Exact score, rank 2                        28
Exact score, rank 3                        45
Exact score, rank 4                        64        80
Table read to the next prune decision      67
Subband, with the Gram and table reads     295       340
=========================================  ========  ========

3.3 Survivor lists and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane writes 32-bit survivor words into its own list, a circular queue of
256 words, in the format below.

=======  ======  =============================================================
Bits     Field   Meaning
=======  ======  =============================================================
[15:0]   B       bound of the hypothesis
[23:16]  index   table entry index
[24]     end     last word of the subband
[25]     marker  no hypothesis in this word, always with end = 1
[31:26]  zero    always 0
=======  ======  =============================================================

A hypothesis survives only if its key is strictly better than the lane's
threshold. The threshold is the better of two keys.

* The lane's own fourth-best survivor key of the current subband. There is
  none until four hypotheses have survived.
* The sorter's current fourth-best key, which is valid once the sorter holds
  four keys. It is tagged with the sorter's 10-bit subband sequence number,
  and a lane uses it only when that number equals its own.

With neither key, every hypothesis survives. The lanes and the sorter advance
their sequence numbers at every end flag, starting from 0 at reset, so a
threshold from one subband or job is never applied to the next. A stale
threshold only admits more survivors, so the path from the sorter to the lanes
may take several cycles.

The end flag is set in the word of the subband's last hypothesis when that
hypothesis survives. Otherwise a separate marker word follows the last
hypothesis. A lane whose active entry count is zero writes only the marker.

Each list has one port, which the lane's writes and the sorter's reads share.
The lane's write wins. The lane drives ``surv_rd_grant`` from its write
register, and a high grant means that the port is free in this cycle. A read
completes in a cycle in which ``surv_rd_en`` and ``surv_rd_grant`` are both
high, and the sorter repeats a refused read in a later cycle. Because the grant
does not depend on the sorter's request, no path runs from the sorter through
the lane and back.

A lane stops issuing while its list has no free word. It reserves one word for
every hypothesis in flight, from issue until the word is written or dropped,
and it counts the free words against a copy of the sorter's read pointer that
is one cycle old. Both can only understate the free space, so a write never
meets a full list, but the lane may stop issuing a few cycles before 256 words
are unread. The sorter may read one word past a lane's end flag. That word
belongs to the next subband and is held in the sorter's input register until
the sorter starts that subband.

4 Memories
----------

All memories are single-port ASAP7 fake RAMs behind one wrapper module each.
Their sizes and timing come from abstract views with typical timing only, so
every figure in this section is an estimate, and sign-off derates the macros
by 10%. The memories are listed below for the default of three lanes.

==================  ====================  =====  ==============  ===========  ==================================
Memory              Macro                 Count  Size (um)       Area (um2)   Use
==================  ====================  =====  ==============  ===========  ==================================
Gram bank           ``fakeram7_64x256``   8      33.25 x 46.80   1,556.10     one 256-bit matrix per word, banks
                                                                              2c and 2c+1 for carrier c
Hypothesis table    ``fakeram_256x64``    3      16.72 x 42.00   702.24       one 64-bit entry per hypothesis
                                                                              (``u_table``)
Survivor list       ``fakeram7_256x32``   3      8.36 x 42.00    351.12       circular queue of survivor words
                                                                              (``u_list``)
==================  ====================  =====  ==============  ===========  ==================================

The banks of a carrier double-buffer it. One bank fills from the stream while
the other is searched, and a good commit swaps them.

A bank read costs 218 ps from clock to output in the typical view, 240 ps
after the derate (estimate). The 8:1 bank mux is split into a 2:1 mux in each
bank channel, between a carrier's two banks, and a 4:1 mux at the 256-bit read
register, all in the read cycle. With 25 ps of setup uncertainty this leaves
about 624 ps for both mux levels, the wires to the read register and its setup
time (estimate). The read register is the only load of the mux. It fans out to
the lanes and the scorer in the following cycle, so the macro read and the
fan-out never share a cycle.

Each single-port macro has one arbiter. The priorities and their outcomes are
specified in the interface specification, Section 8. The macro inputs need
early clocks to meet hold (Section 8.5).

5 Streams and buffering
-----------------------

Beats enter through a two-entry skid buffer at the west pins and are decoded
one packet at a time in arrival order. The ingress writes Gram words into the
carrier's fill bank, holds the per-carrier state and queues search jobs. Report
words leave through a result queue, an error queue and a two-entry skid buffer
at the east pins. The buffers between the units are listed below.

==============================  ============================  ===================================
Buffer                          Depth                         Note
==============================  ============================  ===================================
Input skid                      2 beats                       ``in_ready`` comes from flip-flops
Job queue                       8 jobs                        cannot overflow (see below)
Subband information FIFO        4 subbands                    Gram store to sorter
Next-matrix register            1 Gram word per lane          loaded while the lane screens
Table prefetch                  4 entries per lane            absorbs scorer reads
Survivor list                   256 words per lane            stalls its lane when full
Result queue                    2 words
Error queue                     2 words                       a malformed packet waits for room
Output skid                     2 words                       ``rpt_valid`` comes from flip-flops
==============================  ============================  ===================================

The job queue cannot overflow. A good commit needs at least one Gram packet
accepted into a fill bank that is not in use, and a job holds its bank until
it retires. A carrier therefore has at most two jobs outstanding, and the block
at most eight.

The stream stalls in three places. A table write waits until every earlier job
has retired, a Gram packet waits while its carrier's fill bank is in use, and
an error word waits for room in the error queue. Because a bank is released
only after its job's last result word enters the result queue, a stalled report
port stalls the input stream in turn. These rules are specified in the
interface specification, Section 7.

6 Throughput
------------

Each lane computes one column term per cycle while every lane has at least 340
columns per subband and the tables are balanced. The columns of a lane are the
sum of the ranks of its active entries, and the tables are balanced when every
lane has the same number of columns. The scorer then keeps pace, because its
budget is 80 cycles per exact score at rank 4 and 340 cycles per subband, reads
included, and its unit testbench measured at most 64 and 295 cycles
(Section 3.2). With fewer columns the scorer sets the subband rate, and with
unbalanced tables the lane with the most columns sets it.

The throughput figure ``column_rate_pct`` is defined as follows, where a
result is one result word. ::

    column_rate_pct = 100 * (column terms per lane per subband) * (results - 1)
                      / (cycles between the first and the last result word)

The testbench run test=workload measures it. That run uses balanced tables of
512 columns in each lane per subband and sends an SNR packet in every report
period. The sign-off goal is at least 99%. The lanes switch subbands without
an idle cycle and the Gram read for the next subband overlaps screening, so the
rate is close to 100%. The run measured 99.66% at three lanes (commit
17c1742) and 100.12% at four lanes (commit e748a08).

7 Monitor interface
-------------------

7.1 Monitor macro
~~~~~~~~~~~~~~~~~

The monitor is a 10 x 8 um black box that runs from its own ring oscillator. It
has the inputs ``enable`` and ``trim[7:0]`` and the outputs ``code[11:0]``, a
Gray-coded count, and ``strobe``, which toggles once per new sample. The count
is stable before the strobe toggles and until the next update. When the
monitor is disabled, code and strobe fall to 0 together. Its views (LEF,
Liberty at each corner, behavioral model) are written in this project. The
signal pins are on M5 at the macro's south edge, the supply pins on M8, and the
obstructions cover M1 to M7.

7.2 Crossing into the clock domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cbs_monitor_if`` holds the enable and trim registers, which drive the macro
and are loaded by monitor control packets. Each of the thirteen code and
strobe bits enters its own two-flop synchronizer (``cbs_sync``). The enable
register doubles as the core-clock copy of the enable.

A new sample is detected when the synchronized strobe differs from its
previous value. The detection is registered, and one edge later the port
register loads the binary value of the synchronized count together with the
incremented sample sequence number. Loading one edge later means that the
count is taken from samples made one clock period after the edge that caught
the strobe. A count bit that reaches its first stage just after the strobe is
therefore never taken from the previous sample.

The strobe is ignored while the enable is clear and until a valid reference
has been taken. The reference becomes valid once both synchronizer stages and
the previous-value register hold values sampled with the enable set, which is
three cycles after the enable rises. Without this rule, disabling the monitor,
which drops code and strobe together, would load a mixed count that the
monitor never produced. The synchronizer stages have no reset, so after a core
reset they could also hold a strobe value that differs from the macro's and
report an old count as new.

7.3 Latency
~~~~~~~~~~~

The requirement is at most five core cycles from strobe to port, which is
5 x 889 ps = 4,445 ps. The worst case is worked out edge by edge in the table
below, where E1 is the first rising edge of ``clk`` after the strobe toggles.

====  =======================================================================
Edge  Event in the worst case
====  =======================================================================
E1    The toggle falls inside the first stage's setup and hold window and is
      missed, or the stage resolves to the old value.
E2    The first stage holds the new strobe.
E3    The second stage holds it, and the detector sees the change.
E4    The registered detection is set.
E5    The port register loads count and sequence number, and ``mon_data``
      changes.
====  =======================================================================

Because the toggle lies inside E1's window, E5 follows it by four periods plus
that window and the port register's clock-to-output time, about 3.7 ns
(estimate) against the 4,445 ps limit. When E1 catches the toggle, the port
changes at E4. The testbench run test=monitor asserts the five-cycle limit.
The project's own latency check simulates the RTL. In run r09 it measured 4
edges from strobe to port over 62 strobe toggles, which with one more edge
for a toggle that the first stage misses gives 5 edges against the limit of
5.

7.4 Arrival spread
~~~~~~~~~~~~~~~~~~

The arrival spread of the thirteen code and strobe bits, from the macro pins
to the first synchronizer stages, must stay within 30 ps. The crossing relies
on every code bit having settled at its first stage by the edge after the one
that catches the strobe. A bounded spread keeps any code bit's lag behind the
strobe far below one clock period less the setup time, so the one-edge-later
load always takes one sample.

The reference documents show why the bit paths must match. In "Research on
Low Bit Error Rate Encoding Method for Data Latch Processing", Section 3.2
models the latch errors of Gray-coded outputs, in which only one bit changes
per step. Section 4.1 shows that the remaining coding errors come from the
delay differences between the code bits and the sampling signal, and vanish
when all these delays are matched. In "STR-based two-stage differential
high-precision and low-power TDC", Section 2.3 places the latch unit in the
same region as the circuit that drives it, with routing made alike, because
unequal path delays produce glitches at internal nodes.

The thirteen first stages are therefore kept in one cluster below the macro,
and their nets are routed alike. The flow does not fix their positions. In
run r09 the placer put them at x = 82 to 86 um and y = 56 to 70 um, above
the ``mon_data`` port register and about 33 um below the keep-out. The spread
is measured from the sign-off parasitics of the routed block. It is 2.24 ps
against the 30 ps limit (run r09, the larger of the SS and FF figures).

8 Clocks, resets and test
-------------------------

8.1 Clock and modes
~~~~~~~~~~~~~~~~~~~

The block has one clock, ``clk``, and two modes, listed below. The monitor
strobe domain is asynchronous to ``clk`` and is crossed only through the
synchronizers of Section 7.2.

========  ========  ==================  ==================  ====================
Mode      Period    Setup uncertainty   Hold uncertainty    ``scan_en``
========  ========  ==================  ==================  ====================
func      889 ps    25 ps               8 ps                0
shift     5.0 ns    25 ps               8 ps                1
========  ========  ==================  ==================  ====================

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and
hold also at the fast corner (FF). SLVT cells may be at most 35% of the cells,
and LVT is unrestricted.

The clock tree is built for the registers alone, and the SRAM clock pins are
joined to it afterwards (Section 8.5). The tree's sign-off figures from run r09
are listed below. Port skew is the largest offset of a port register's clock
arrival from the mean arrival of the port registers, and its limit is 5% of
the period. The table gives the largest of the three corners.

==============================  ==========  ==========
Figure                          Run r09     Limit
==============================  ==========  ==========
Clock skew                      31.6 ps     none
Port skew, ``func``             9.6 ps      44.45 ps
Port skew, ``shift``            15.8 ps     250 ps
Clock pin slew at typical       47.6 ps     60 ps
Mean clock latency, SS          333 ps      none
==============================  ==========  ==========

The clock slew has 12.4 ps of margin and the port skew in mode ``func``
34.9 ps. Both moved with the placement between runs (slew 59.3 ps and port
skew 27.1 ps in mode ``func`` in run r04), so a change to the placement can
move them again.

8.2 Reset
~~~~~~~~~

``rst_n`` enters a two-flop synchronizer (``u_reset_sync``) whose output,
inverted, is the active-high synchronous reset ``rst`` of every unit. Both
edges of ``rst_n`` are synchronized, so ``clk`` must run while ``rst_n`` is
low. ``rst`` is asserted after the second rising edge after ``rst_n`` falls,
or after the third when ``rst_n`` falls inside the first stage's setup and
hold window, and it is released after ``rst_n`` rises with the same delay.
Every control register has a synchronous reset, because ASAP7 has no scan
flip-flop with an asynchronous reset, and each takes its reset value at the
first edge of ``rst``. Datapath registers that are always qualified by a valid
bit have no reset, and neither have the synchronizer stages.

No port may take a transfer at an edge at which the logic behind it takes its
reset. The skid buffers therefore gate ``in_ready`` and ``rpt_valid`` with
``rst``. Both are low in every cycle in which ``rst`` is asserted, including
the first, in which the flip-flops behind them have not yet cleared. They are
therefore low in every cycle that ends at an edge at which the logic behind
the ports takes its reset. Both still come from flip-flops only, because
``rst`` is itself the output of the synchronizer's second stage. The first
cycle after reset begins at the second rising edge after ``rst_n`` rises (the
third, with the window). That edge is the last at which the logic takes its
reset, and ``in_ready`` is high in the cycle that follows it.

The minimum ``rst_n`` low time is 8 ``clk`` cycles. The logic needs at most
four of them. Up to three edges pass before ``rst`` is asserted (two
synchronizer stages, and one edge lost when ``rst_n`` falls inside the first
stage's window), and one edge of ``rst`` clears every control register. The
SRAM accesses and the skid buffers clear at the same edge, because their
control and valid bits are control registers. The other four cycles are
margin.

A core reset clears all control state and leaves the memory contents as they
were. Because the enable register is cleared, a core reset also stops the
monitor. The monitor's strobe domain has no reset input of its own. Its reset
is its enable, and clearing the enable stops the ring oscillator and drops
code and strobe to 0. Clearing it affects only the monitor interface, which
then ignores the strobe. A core reset therefore always resets the monitor too,
and a monitor reset never touches the rest of the block. The effects seen at
the ports, the minimum lengths and the first cycle after each reset are
specified in the interface specification, Section 11.

8.3 Scan
~~~~~~~~

The block has full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``,
``scan_en``), shifted at 5.0 ns in mode ``shift``. Scan flip-flops replace all
others after the floorplan, and the chains are stitched by location after the
first global placement, each with at most 1,300 flip-flops. After the clock
tree is built they are stitched again, each keeping its flip-flops but taking
them leaf by leaf in falling clock arrival, so that a shift link is rarely
captured by a later clock than the one that launched it. The flip-flops
nearest each chain's scan ports stand at its ends. At three lanes the 10,507
registers of flat synthesis (commit e748a08) come to about 660 a chain. The
RTL ties ``scan_out`` low, and the chains exist only in the netlist after
stitching. No chain ends on a synchronizer's first stage, because the last
flip-flop of a chain drives ``scan_out``, and a first stage that can go
metastable must feed only its second stage.

The project's scan check traced 16 chains of at most 657 flip-flops in the
routed netlist of run r09, with no scan flip-flop left out. In its simulation
every chain shifted exactly its traced length.

8.4 Clock gating
~~~~~~~~~~~~~~~~

Clock gates sit in ``cbs_clock_gate``, which wraps the ASAP7 integrated clock
gate (``ICGx1_ASAP7_75t_R``) with its test enable on ``scan_en``. They gate the
lanes' matrix registers, the scorer's datapath and other wide registers that
load rarely. In mode ``shift`` the test enable keeps every gate open, so the
chains shift through the gated registers.

8.5 SRAM clock pins and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every fake RAM input needs 50 ps of hold, 55 ps after the derate (estimate).
A flip-flop's clock-to-output time at FF falls about 28 ps short of that
(estimate), which would cost about two hold buffers on each macro input net.
The SRAM clock pins are therefore clocked early.

Each RAM clock pin is taken off the clock net before clock tree synthesis, so
the tree serves the registers alone. Afterwards every RAM clock pin gets a
branch of two buffers of its own, a driver placed at one tap of the ungated
tree and a buffer beside the pin just outside the macro. A tap is a buffer
output that reaches the clock port through buffers alone, with no clock gate
on the way. The branch loads the tap with one buffer input instead of a long
wire, so the registers below the tap keep their arrival. The tap is the one
whose arrival brings the RAM clock pin closest to the level's lead ahead of
the mean clock arrival at the registers that drive the RAM's inputs. The
lead is 40 ps at SS for ``cbs`` and 55 ps for ``cbs4``, whose RAM inputs
took 242 hold buffers at 40 ps and 112 at 55 ps (run r12). The inputs
have several hundred picoseconds of setup slack to spare for it, and the read
paths gain the same lead.

The measured lead and the hold buffers of run r09 are listed below. The lead
is counted from the RAM clock pin to the mean arrival at its driving
registers. The hold buffers are counted on the final database by the class
of endpoint that they feed. The macro input hold rests on the fake RAM
abstracts, whose timing is typical only, so every figure in the table is an
estimate.

========================================  ====================  ==========
Figure                                    Run r09 (estimate)    Plan
========================================  ====================  ==========
RAM clock lead, SS                        25.4 to 47.8 ps       40 ps
RAM clock lead, FF                        13.5 to 30.5 ps       none
Hold buffers on scan shift paths          264
Hold buffers on RAM inputs                135
Hold buffers on ports                     0
Hold buffers on functional data paths     369
Hold buffers in all                       768                   1,000
Hold slack at FF, SRAM inputs included    +11.0 ps              0
========================================  ====================  ==========

9 Floorplan
-----------

9.1 Outline
~~~~~~~~~~~

The outline is a rectangle W x H with W = 1.3 H. Utilization is counted as the
floorplan computes it, with standard-cell and macro area together over the core
area, and starts at 53%. The floorplan script computes the outline from the
synthesized cell area, with every flip-flop counted at the area of its scan
replacement, and from the macro abstracts. It rounds H to the nearest multiple
of 2.16 um and W to the nearest multiple of 0.432 um, so W lies within half a
0.432 um step of 1.3 H.

The outline is frozen at 238.896 x 183.600 um. Its derivation from the
three-lane netlist (commit d60d46e, run r04) is shown below. The macro area
rests on the fake RAM abstracts, so the utilization figures are estimates.

=================================================  ======================
Quantity                                           Value
=================================================  ======================
Gram banks, 8 x 33.25 x 46.80 um                   12,448.80 um2
Hypothesis tables, 3 x 16.72 x 42.00 um            2,106.72 um2
Survivor lists, 3 x 8.36 x 42.00 um                1,053.36 um2
Monitor, 10 x 8 um                                 80.00 um2
Macro area                                         15,688.9 um2
Standard-cell area, flip-flops as scan cells       7,450.1 um2
Core area, (15,688.9 + 7,450.1) / 0.53             43,658 um2
H = sqrt(43,658 / 1.3)                             183.26 um
H at the nearest multiple, 85 x 2.16 um            183.600 um
1.3 H                                              238.680 um
W, 238.680 / 0.432 = 552.5, rounded up to 553      238.896 um
Utilization at the floorplan, 23,139.0 / 43,861.3  52.8%
=================================================  ======================

H is a multiple of 2.16 um, the least common multiple of the 0.27 um row height
and the 0.048 um M4 pitch. A whole number of rows then fills the core, and a
bank row flush with the north edge keeps its origin on the M4 track grid. W is
a multiple of 0.432 um, the least common multiple of the 0.054 um placement
site and the 0.048 um M5 pitch. 1.3 H lies exactly halfway between two such
multiples and is rounded up, so W/H is 1.301.

The outline of each level is fixed in its level setting (``levels/cbs.mk``,
``levels/cbs4.mk``, ``levels/cbs4_fast.mk``), and the floorplan script takes
it from there alone. The script also computes what the rule gives for the
netlist at hand and prints it beside the fixed outline. A difference is
reported, not used.

Utilization grows as the flow adds cells. The figures of run r09 are listed
below.

===========================================  ===========
Stage                                        Utilization
===========================================  ===========
Floorplan, from the synthesized cell area    52.8%
Placement                                    53.8%
Sign-off, after clock tree and routing       54.0%
===========================================  ===========

The plan's estimate of 6,500 um2 of standard cells gave an outline of about
233 x 179 um. The synthesized cell area of 7,450.1 um2 made the frozen
outline larger.

9.2 Regions
~~~~~~~~~~~

The macros and pins are placed by the data flow from west to east, and the
standard cells are placed without regions or fences. The regions of the
frozen outline are listed below, as placed in run r09.

===============  ====================  ===================  ==========================================
Region           x (um)                y (um)               Contents
===============  ====================  ===================  ==========================================
North row        0 to 179.00           136.80 to 183.60     Gram banks 0 to 3 (carriers 0 and 1) at
                                                            x = 0, 55.248, 90.480 and 145.728,
                                                            flush with the north edge
South row        0 to 179.00           0 to 46.82           Gram banks 4 to 7 (carriers 2 and 3) at
                                                            the same x, mirrored, flush with the
                                                            south edge
Bank channels    33.25 to 55.25 and    in each row          22 um between the two banks of one
                 123.73 to 145.73                           carrier, pins facing, with a soft
                                                            placement blockage at the mouth
Middle band      0 to 179.00           46.80 to 136.80      lane memories, monitor and standard cells
West memories    3.98 to 33.09         46.94 to 88.94,      lane 0 (south) and lane 1 (north), each
                                       94.68 to 136.68      list at the west edge behind its table
Lane 2 memories  162.29 to 191.38      46.94 to 88.94       table at the east end of the bank rows,
                                                            list behind it to the east
East of rows     179.00 to 238.896     0 to 183.60          standard cells only
Monitor          78.624 to 88.624      106.110 to 114.110   10 x 8 um macro, 4 um keep-out around it
===============  ====================  ===================  ==========================================

Each table's pins face the middle band, and each list's pins face its table's
back across a 4 um channel. The 4 um strip along the west edge beside the
lists and the list channels hold no rows. The mouth blockages keep cells 5 um
on either side of the row's edge and 3 um past the channel's sides outside the
row. At three lanes no memory stands in the north-east of the middle band.

Because no region holds the units, the placer spreads them, and they overlap
(see the layout picture). In run r09 most of lanes 0 and 1 lie around the
monitor between x = 50 and 127 um, and lane 2 and the scorer east of x = 120
um, where lane 2 also takes much of carrier 1's channel. Most of the report
lies in the south-east below y = 56 um, the ingress's input skid beside the
west memories, and the sorter spreads across the middle band. Each bank
channel holds its carrier's bank address and write enable registers.

9.3 Macro orientation and tracks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fake RAM pins all lie on one vertical edge on M4, so the macros are placed
only in orientations R0, MY, MX and R180, each facing its logic. M4 tracks run
horizontally at y = 0.012 + k x 0.048 um. In R0 the pin centres lie at
0.012 + k x 0.048 um above the macro's origin, and both macro heights (46.80
and 42.00 um) are whole M4 pitches. The origins follow from this as listed
below.

==================================  ===========  ==============  =================================
Macros                              Orientation  Pins face       Origin y on the M4 grid
==================================  ===========  ==============  =================================
North banks 0 and 2                 MY           east, channel   multiple of 0.048 um
North banks 1 and 3                 R0           west, channel   multiple of 0.048 um
South banks 4 and 6                 R180         east, channel   0.024 um plus a multiple of 0.048
South banks 5 and 7                 MX           west, channel   0.024 um plus a multiple of 0.048
Tables and lists                    R0 or MY     toward lane     multiple of 0.048 um
Tables and lists, if mirrored       MX or R180   toward lane     0.024 um plus a multiple of 0.048
==================================  ===========  ==============  =================================

The floorplan check in CI tests the track alignment of every macro pin.

9.4 Monitor and keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's sensor grid fixes the monitor's centre at 35% of W and 60% of H
from the southwest corner, which is (83.614, 110.160) um in the frozen outline.
The macro's origin is rounded to the 0.048 um track grid in x and to a
0.27 um row in y, so the macro spans 78.624 to 88.624 um in x and 106.110 to
114.110 um in y (run r09). Its centre, (83.624, 110.110) um, lies 0.010 um and
0.050 um from the grid point. Around it a 4 um keep-out holds a hard placement
blockage and a routing blockage on M1 to M4, so the keep-out spans 74.624 to
92.624 um in x and 102.110 to 118.110 um in y. The monitor's own obstructions
block M1 to M7 over the macro itself.

The keep-out lies across the direct routes between lanes 0 and 1 and the units
east of them, and in run r09 inside the area that lanes 0 and 1 are placed in
(Section 9.2). These paths are registered at both ends and route over the
keep-out on M5 to M7 or around it. In the final DEF of run r09, 193 signal
nets cross the keep-out on M5 to M7 and none below M5. The sorter's threshold
path to the lanes may take several cycles (Section 3.3), so it can be
pipelined there if needed. The ``mon_data`` port register sits at the south
edge of the middle band, below the monitor, and its 16 wires cross the south
bank row on M5 to the south pins. The fake RAM obstructions end at M4, so M5
is free over the banks except for the macro grid straps.

9.5 Pin sides
~~~~~~~~~~~~~

The ports are placed by interface on the four edges, as listed below.

======  ============================================================================
Edge    Ports
======  ============================================================================
West    ``clk``, ``rst_n``, ``in_valid``, ``in_first``, ``in_last``, ``in_data``,
        ``in_ready``, spread over the middle band's stretch of the edge
East    ``rpt_valid``, ``rpt_data``, ``rpt_ready``
South   ``mon_data``, below the monitor
North   ``scan_en``, ``scan_in``, ``scan_out``
======  ============================================================================

10 Port timing budgets
----------------------

The external delays at the ports count from the mean clock arrival at the
port registers. Every valid/ready port has its skid buffer at the pins, so each
port path is one flip-flop, a buffer and the wire to the pin. The internal
budget of each port is the period less the setup uncertainty and the external
delay, as listed below.

======  ===========================  ==============  ====================================
Edge    Ports                        External delay  Internal budget
======  ===========================  ==============  ====================================
West    ``in_*`` inputs and          356 ps          889 - 25 - 356 = 508 ps
        ``in_ready``
East    ``rpt_*`` outputs and        489 ps          889 - 25 - 489 = 375 ps
        ``rpt_ready``
South   ``mon_data``                 400 ps          889 - 25 - 400 = 464 ps
======  ===========================  ==============  ====================================

The internal budget holds the flip-flop's setup time for an input, or its
clock-to-output time for an output, together with the buffer and the wire. A
port register clocked later than the mean arrival spends the difference out of
its budget, so port registers are kept close to the mean. The minimum external
delay is 0 at every port, against 8 ps of hold uncertainty. In mode ``shift``
the scan ports have 1.0 ns input and output delays against the 5.0 ns period.

The east budget is the tightest, because the encoder sits far away, so the
``rpt_`` skid buffer belongs near its pins. No region holds it there. In run
r09 the placer put most of its registers at x = 188 to 202 um and y = 43 to
51 um, level with the east pins (y = 47.8 to 54.1 um) and about 40 um inside
the east edge. The east ports kept at least 94 ps of setup slack at SS
(``rpt_ready``, read-back of the views of run r09).

The constraints take the mean clock arrival at the port registers from the
built tree, 333 ps at SS in run r09. The block is signed off flat, so the port
paths are timed with the rest of the block, and the sign-off timing of
Section 12 is the flat timing of the whole block. In run r09 every path met
setup at SS (worst slack +24.0 ps in mode ``func``, +71.4 ps in mode
``shift``) and hold at FF (worst slack +11.0 ps). The port registers were
within 9.6 ps of the mean arrival in mode ``func`` against 44.45 ps, and the
scan port registers within 15.8 ps in mode ``shift`` against 250 ps
(Section 8.1).

11 Power
--------

11.1 Grid
~~~~~~~~~

The power grid uses the layers listed below. M1 to M7 carry signals, and M8
and M9 carry only power. Each layer is joined to the next from M5 up to M9.

============  ==============================================================
Layers        Use
============  ==============================================================
M1, M2        standard-cell rails
M5            straps over the standard-cell area
M5            macro grid over each fake RAM, reaching its M4 supply pins
M6, M7        straps over the standard-cell area and the fake RAMs
M8, M9        mesh over the whole block, power only
M9 to M8      vias from the M9 straps to the monitor's M8 supply pins
============  ==============================================================

The M7 straps give the M6 straps over the banks their way up to M8. Without
them the RAM current ran along M6 to the edge of each bank, and run r02 read
6.30% (VDD) and 6.69% (VSS) at Gram bank 4, at four lanes. The macro grid's
halo of 1 um lies inside the 2 um placement halo, so that the core's M5 straps
reach the first row beside each macro (run r04). With equal halos, run r03 fed
such rows through M5 straps of 24 nm, whose vias broke a via enclosure rule.

11.2 Feed points
~~~~~~~~~~~~~~~~

The block is fed from the chip's bumps through the chip's mesh onto its M9
straps, which are the block's supply pins. The chip's bump map is not fixed,
so the IR analysis assumes a staggered bump array. Each rail has a bump every
50 um in x and in y, and the VSS bumps are offset from the VDD bumps by 25 um
in both directions. The bump centres are listed below, in um from the block's
southwest corner.

======  ==========================  ==========================  =====  ===========
Rail    x                           y                           Bumps  Feed points
======  ==========================  ==========================  =====  ===========
VDD     12.5 + 50 i, i = 0 to 4     21.12 + 50 j, j = 0 to 3    20     180
VSS     37.5 + 50 i, i = 0 to 4     46.12 + 50 j, j = 0 to 2    15     120
======  ==========================  ==========================  =====  ===========

A bump pad is 16 um across. Every M9 strap of a rail that passes under one of
its pads is fed every 4 um along its centre line, inside the pad. One point
per bump would overstate the drop, because the thin M9 spreads the current
from the whole pad. Feeding every M9 strap along its full length would
understate it, because the chip's own drop between the bumps would then count
as zero. The feed points are written from the final DEF into the sign-off
settings. The chip's bump map must confirm this array, and any other array
needs a new IR analysis.

11.3 IR drop
~~~~~~~~~~~~

Static IR drop is computed at SS (0.63 V, 100 C) in mode ``func``, with the
standard-cell power from the activity of the testbench run test=workload,
1.5 mW for each SRAM and 0.3 mW for the monitor. The drop must stay within 3%
of the supply on each rail across the block, counted from the feed points,
and within 2% at the monitor's pins. The project's own script measures the
drop at the monitor's pins against the SS supply.

The results of run r09 are listed below. The block's power is 82.8 mW, of
which 65.7 mW is the fake RAMs' Liberty power plus the 1.5 mW for each SRAM
that the limits add. The figures are therefore estimates. The largest drops
lie at the survivor lists, VDD at lane 2's list and VSS at lane 0's list by
the west edge.

==================  ==================  ==========
Rail                Drop (estimate)     Limit
==================  ==================  ==========
VDD                 1.01%               3%
VSS                 2.13%               3%
Monitor pins        0.32%               2%
==================  ==================  ==========

The chip's drop to the bumps and along its mesh adds to these figures.

12 Sign-off
-----------

Each level is signed off on its own: the three-lane block as ``cbs`` with
``signoff/cbs.toml``, the four-lane configuration as ``cbs4`` with
``signoff/cbs4.toml`` (Section 13.5) and its 1.25 GHz grade as ``cbs4_fast``
with ``signoff/cbs4_fast.toml`` (Section 14). The limits hold the clock
periods and uncertainties by mode, the port budgets, a size ceiling of twice
the 47,000-cell estimate, the 3% IR limit, M7 as the top signal layer and M9
as the top supply layer, the macro powers and the goal of at least 99% on the
column rate. The block is signed off flat, so the sign-off timing is the flat
timing of the whole block.

12.1 Sign-off results
~~~~~~~~~~~~~~~~~~~~~

The routed block of run r09 passed sign-off with 28 checks, and the run gave
SIGNOFF PASS. The sign-off figures of run r09 are listed below. Figures on
RAM paths rest on the fake RAM abstracts and are estimates.

==========================  ==================  ==========
Figure                      Run r09             Limit
==========================  ==================  ==========
Setup slack, SS, ``func``   +24.0 ps            0
Setup slack, SS, ``shift``  +71.4 ps            0
Hold slack, FF              +11.0 ps            0
IR drop, VDD and VSS        1.01% and 2.13%     3%
Cell area, standard cells   7,869 um2           none
Placed cells                47,925              none
DRC markers beyond stock    0                   0
==========================  ==================  ==========

ASAP7 has no LVS deck, so the LVS check traced the GDS's metal and vias to
the cells' pins and extracted no device. It found no short and none of the
52,949 nets open, with the fake RAMs and the monitor taken as black boxes by
their LEF pins. The DRC deck ran on 92 of the die's 456 windows, as sign-off
samples it, so the other windows were not checked. The 84,226 markers of the
15 rules that stock blocks also break were not judged. The clock figures are
given in Section 8.1 and the IR figures in Section 11.3. Six checks did not
apply to this run, for the reasons listed below.

==========  ==================================================================
Check       Reason it did not apply
==========  ==================================================================
frozen      the sign-off settings name no frozen database or netlist
antenna     ASAP7 has no antenna rules
rebuilt     no committed view is named for comparison with a rebuilt one
levels      the block has no hardened sub-block
faults      no planted fault is named in the sign-off settings
record      the run wrote its figures to the run table instead of comparing
            them
==========  ==================================================================

12.2 Project checks
~~~~~~~~~~~~~~~~~~~

The project's own scripts measure the figures that sign-off does not. Their
results in run r09 are listed below. The strobe-to-port latency check
simulates the RTL, and the reset check the RTL and the synthesized netlist.
The outline and utilization are measured on the placed block, the
utilization as the floorplan counts it (cells present at the floorplan,
flip-flops at their scan twins' area), within the band that rounding H to
the nearest 2.16 um step allows around 53%. The window is the longest span
in y free of macros at every x east of the monitor. The other figures are
measured on the routed block. The figures above are those of run r09,
repeated by run r10.

=====================================  ============================  ===============
Figure                                 Result                        Limit
=====================================  ============================  ===============
Outline W/H                            1.301                         1.3, within
                                                                     half a step
Utilization, floorplan measure         52.8%                         52.33 to 53.58%
Utilization, placed                    53.8%                         none
M2/M4 window east of the monitor       47.9 um                       44 um
Monitor arrival spread                 2.24 ps                       30 ps
Monitor pin IR drop, SS                0.32% (estimate)              2%
SLVT share                             6.36%                         35%
Scan chains                            16, at most 657 flip-flops    1,300 each
Scan shift length                      traced length in every chain  traced length
Strobe to port                         4 edges, 5 with a late        5 edges
                                       first stage
Unknown control outputs after reset    none in 205 cycles            none
=====================================  ============================  ===============

The README's target table reports the synthesized cell count against 47,000
and every measured figure with the run that made it.

13 Four-lane configuration
--------------------------

13.1 Purpose and names
~~~~~~~~~~~~~~~~~~~~~~

The four-lane configuration ``cbs4`` is the same design at ``LANES`` = 4. It
screens four column terms per cycle instead of three. Its top module
``cbs4_top`` (``rtl/cbs4_top.sv``) holds ``cbs_top`` with ``LANES`` = 4 as
instance ``u_cbs`` and has the same ports, so every flat instance name of the
configuration carries the prefix ``u_cbs.``. The three-lane block is built
and signed off beside it, unchanged. The two configurations are listed
below, and Section 14 adds a faster grade of the four-lane one.

==========================  ======================  ======================
Item                        cbs                     cbs4
==========================  ======================  ======================
Top module                  ``cbs_top``             ``cbs4_top``
Lanes                       3                       4
Macros                      15                      17
Synthesized cells           43,473                  52,553
Registers                   10,507                  12,497
Outline                     238.896 x 183.600 um    250.128 x 192.240 um
Sign-off configuration      ``signoff/cbs.toml``    ``signoff/cbs4.toml``
==========================  ======================  ======================

The configuration takes a table write to lanes 0 to 3, where the three-lane
block answers lane 3 with an error word (doc/interface.rst). Everything else
in Sections 1 to 12 holds for both configurations. Section 3.1's size rule
had chosen three lanes, and the four-lane configuration is the one that the
customer's 47,000-cell estimate was stated for.

13.2 Size and outline
~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of Section 9.1 for the four-lane netlist. The
derivation is shown below. The macro area rests on the fake RAM abstracts, so
the utilization figures are estimates.

=================================================  ======================
Quantity                                           Value
=================================================  ======================
Gram banks, 8 x 33.25 x 46.80 um                   12,448.80 um2
Hypothesis tables, 4 x 16.72 x 42.00 um            2,808.96 um2
Survivor lists, 4 x 8.36 x 42.00 um                1,404.48 um2
Monitor, 10 x 8 um                                 80.00 um2
Macro area                                         16,742.2 um2
Standard-cell area, flip-flops as scan cells       8,909.3 um2
Core area, (16,742.2 + 8,909.3) / 0.53             48,399 um2
H = sqrt(48,399 / 1.3)                             192.95 um
H at the nearest multiple, 89 x 2.16 um            192.240 um
1.3 H                                              249.912 um
W, 249.912 / 0.432 = 578.5, rounded up to 579      250.128 um
Utilization at the floorplan, 25,651.5 / 48,084.6  53.3%
=================================================  ======================

The die area of 48,084.6 um2 is held as a goal of at most 48,085 um2 in the
configuration's locked limits. The monitor's centre lies at 35% of W and 60%
of H, at (87.545, 115.344) um.

13.3 Floorplan
~~~~~~~~~~~~~~

The Gram banks, their 22 um channels and the soft blockages at the channel
mouths are those of the three-lane block (Section 9), and so are lanes 0 and
1 at the west end. Lanes 2 and 3 stand east of the bank rows' east end at x =
179 um, where no bank column lies. Lane 2's table faces west into the
south half of the middle band, with its list behind it. Lane 3's stack lies
directly below, flush with the south edge and mirrored, so that its table
faces east into the east column. No lane memory therefore stands in line
with a bank, and M2 and M4 keep a window of at least 56 um between the
middle band and the east column. A lane memory under bank 3 and another
above bank 7 would leave 14 um there. The sorter, scorer and report are
placed east of the lane 2 and 3 stacks. The memory positions are listed
below.

=================  ====================  ===============  ==============
Macro              Corner (um)           Orientation      Pins face
=================  ====================  ===============  ==============
Lane 2 table       (181.008, 46.944)     R0               west
Lane 2 list        (201.744, 46.944)     R0               west
Lane 3 list        (181.008, 0.000)      MY               east
Lane 3 table       (193.392, 0.000)      MY               east
=================  ====================  ===============  ==============

The Gram read register's 256-bit bus reaches both ends of the die, from
lane 0 at the west edge to lane 3 in the south-east corner.

13.4 Throughput
~~~~~~~~~~~~~~~

With four lanes a subband's hypotheses can be spread over four tables, and
screening then takes three quarters of the three-lane cycles, as long as
every lane keeps at least 340 columns per subband (1,360 per subband at four
lanes). Below that the scorer's 340-cycle budget sets the subband rate at
either lane count (Section 6). With 1,000 columns per subband, for example,
three lanes take 333 cycles and four lanes 295, a ratio of 0.885 instead of
0.75.

13.5 Sign-off results
~~~~~~~~~~~~~~~~~~~~~

The configuration passed sign-off in run r12 with 29 checks and SIGNOFF
PASS, and the project's checks passed on its routed block. The figures are
listed below. Figures on RAM paths and the IR drop rest on the fake RAM
abstracts and are estimates.

=====================================  ============================  ==================
Figure                                 Run r12                       Limit
=====================================  ============================  ==================
Setup slack, SS, ``func``              +33.7 ps                      0
Setup slack, SS, ``shift``             +64.1 ps                      0
Hold slack, FF                         +10.5 ps                      0
IR drop, VDD and VSS                   1.17% and 2.20%               3%
Cell area, standard cells              9,401 um2                     none
Die area                               48,084.6 um2                  48,085 um2
Utilization, floorplan measure         53.3%                         52.36 to 53.55%
M2/M4 window east of the monitor       60.4 um                       44 um
Monitor arrival spread                 4.24 ps                       30 ps
Monitor pin IR drop, SS                0.48% (estimate)              2%
SLVT share                             7.35%                         35%
Scan chains                            16, at most 782 flip-flops    1,300 each
Strobe to port                         4 edges, 5 with a late        5 edges
                                       first stage
Unknown control outputs after reset    none in 205 cycles            none
Spread run, ratio to three lanes       0.7498 (5,758 cycles)         0.7425 to 0.7576
=====================================  ============================  ==================

14 1.25 GHz grade
-----------------

14.1 Purpose and names
~~~~~~~~~~~~~~~~~~~~~~

The level ``cbs4_fast`` is the four-lane block of Section 13 closed at
800 ps (1.25 GHz) in mode ``func``, at which it screens 11% more column
terms per second. It has the RTL, macros, outline, pins, power grid and bump
array of ``cbs4``, and its synthesized netlist differs only in the top
module's name, so a chip can take either grade into the same slot. Scan
shift stays at 5.0 ns (200 MHz). The top module ``cbs4_fast_top``
(``rtl/cbs4_fast_top.sv``) holds ``cbs_top`` with ``LANES`` = 4 as
instance ``u_cbs`` and has the ports of ``cbs4_top``. The separate cell
name keeps the grade's views apart from those of ``cbs4_top``. The three
levels are listed below.

==========================  ======================  ======================  ==========================
Item                        cbs                     cbs4                    cbs4_fast
==========================  ======================  ======================  ==========================
Top module                  ``cbs_top``             ``cbs4_top``            ``cbs4_fast_top``
Lanes                       3                       4                       4
Period, ``func``            889 ps                  889 ps                  800 ps
Synthesis period            889 ps                  889 ps                  889 ps
Period, ``shift``           5.0 ns                  5.0 ns                  5.0 ns
Outline                     238.896 x 183.600 um    250.128 x 192.240 um    250.128 x 192.240 um
Level setting               ``levels/cbs.mk``       ``levels/cbs4.mk``      ``levels/cbs4_fast.mk``
Sign-off configuration      ``signoff/cbs.toml``    ``signoff/cbs4.toml``   ``signoff/cbs4_fast.toml``
Release                     1.0, commit 031e765     1.1, commit ab3b7a7     none
==========================  ======================  ======================  ==========================

The released levels keep their RTL, constraints and flow settings, and
their netlists and final DEFs must stay byte for byte those of their
releases. CI holds the synthesized netlist of each released level to its
release's sha256 with ``make release-netlist`` (9b3122e1 for ``cbs4``).

14.2 Constraints
~~~~~~~~~~~~~~~~

Every level setting carries the functional period (``CBS_PERIOD``) and the
synthesis period (``CBS_SYNTH_PERIOD``). The constraints read the period
from the environment variable ``CBS_PERIOD``, which make exports from the
level setting and which the sign-off configuration sets in the variables of
each mode. Synthesis runs with it set to the synthesis period. No copy of
the constraints holds a typed functional period, and they stop with an error
when the variable is missing.

The outside delays at the ports belong to the chip's wiring to the channel
estimator, the encoder and the voltage controller, which does not get faster
with the block's clock. They keep their values, and so do the
uncertainties, the 5% OCV (10% on the fake RAMs) and the 100 ps bound of
the monitor crossing, which serves the 30 ps arrival spread and not the
period. The bounds that were half a cycle follow the period, as the period
over two rounded down to whole picoseconds. The values at both periods are
listed below.

=============================================  ===============  ===============
Constraint                                     889 ps levels    ``cbs4_fast``
=============================================  ===============  ===============
Setup and hold uncertainty                     25 ps, 8 ps      25 ps, 8 ps
Outside delay, west edge (``in_*``)            356 ps           356 ps
Outside delay, east edge (``rpt_*``)           489 ps           489 ps
Outside delay, ``mon_data``                    400 ps           400 ps
``rst_n`` to its synchronizer, both modes      444 ps           400 ps
``scan_in`` and ``scan_out`` in ``func``       444 ps           400 ps
Monitor code and strobe to the first stages    100 ps           100 ps
Scan port delays in ``shift`` (5.0 ns)         1.0 ns           1.0 ns
=============================================  ===============  ===============

The layout constraints (``constraints/cbs_flow.sdc``) leave ``scan_en``
free, so that the shift paths are repaired together with the functional
ones, and give the scan inputs an input delay of 20% of the period (178 ps
at 889 ps, 160 ps at 800 ps). At ``cbs4_fast``
(``CBS_SCAN_OUT_BOUND`` = ``func``) the scan outputs are timed against the
functional half-cycle bound from placement on. The 20% share would allow
them about 615 ps at 800 ps, and placement and clock tree repair would never
see the 400 ps bound. The released levels keep the 20% share, so that their
layouts stay as released.

14.3 Port shares
~~~~~~~~~~~~~~~~

The block's share of a port path is the period less the outside delay and
the 25 ps setup uncertainty. An input path must also leave the capture
register's setup time, about 30 ps for SDFHx1 at SS, and an output path
holds the launching register's clock-to-output time. Both are counted from
the registers' mean clock arrival, so a capture register that is clocked
early loses its skew as well. For ``rpt_ready`` this leaves
800 - 489 - 25 - 30 = 256 ps, about 255 ps, for the port buffer, the
``out_free`` gate, the tree to the report skid register's 128 enables and
each enable mux. The shares at 800 ps are listed below.

============================  ===================================  ========  ================================
Ports                         Path                                 Outside   Share inside the block
============================  ===================================  ========  ================================
``rpt_ready``                 to the report skid register's        489 ps    about 255 ps, less the capture
                              128 enables                                    register's early arrival
``in_*`` inputs               to the ingress skid register         356 ps    about 390 ps
``rpt_valid``, ``rpt_data``   from their registers                 489 ps    286 ps, less clock-to-output
``in_ready``                  from its register                    356 ps    419 ps, less clock-to-output
``mon_data``                  from its register                    400 ps    375 ps, less clock-to-output
============================  ===================================  ========  ================================

Timed at 800 ps, the routed block of ``cbs4`` (run r12) misses the
``rpt_ready`` path by 39.4 ps. Its port buffer is placed by the clock tree
step and then kept from repair, so it must be sized in that step
(Section 14.5).

14.4 Netlist and outline
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis reads the functional constraints, so at 800 ps it would rebuild
every path of ``cbs4`` with less than 89 ps of slack. The grade is therefore
synthesized at 889 ps, and its netlist is that of ``cbs4`` apart from the
top module's name. In CI, ``make LEVEL=cbs4_fast grade-netlist`` gives the
grade's netlist the top module name of ``cbs4`` and compares it byte for
byte with ``cbs4``'s, and ``grade-netlist-bad`` shows that a netlist with
one gate changed fails. The floorplan rule of Section 9.1 then gives the
outline of ``cbs4``, held by the die-area goal of at most 48,085 um2.

The margin to the rule's next height step is derived below.

========================================================  =======================
Quantity                                                  Value
========================================================  =======================
Macro and standard-cell area of ``cbs4``, Section 13.2    25,651.5 um2
H at which the rule rounds up to 90 x 2.16 um             89.5 x 2.16 = 193.32 um
Area at that H, 0.53 x 1.3 x 193.32 x 193.32              25,749.7 um2
Margin, 25,749.7 - 25,651.5                               98.2 um2
Next outline, W = 1.3 x 194.40 um                         252.720 x 194.400 um
Die area of the next outline                              49,128.8 um2
========================================================  =======================

The next outline misses the die-area goal, so a netlist that grows by more
than about 98 um2 of scan-swapped cell area (about 270 SDFHx1 of
0.3645 um2) no longer fits the slot. A change for the grade is held to at
most 49 um2, half of that margin. One added 128-bit register stage in
each lane alone is 187 um2. The speed therefore comes from the layout. A
change of RTL or synthesis settings is made only when a report shows a path
that placement, sizing, buffering and threshold voltage cannot close. It
must keep the one-cycle prune decision, the five-cycle monitor latency and
the netlists of ``cbs`` and ``cbs4``, and a change larger than the margin is
a change of outline and slot.

14.5 Closure
~~~~~~~~~~~~

The floorplan is that of ``cbs4`` (Section 13.3), found by the same scripts
at the same outline, and the standard cells are placed without regions. The
levers below are set in the level setting, used at the grade alone, and
applied in this order.

1. Setup repair with SLVT cells follows detailed placement
   (``CBS_PLACE_REPAIR`` = 1), on placement parasitics with ideal clocks.
   The released levels first use SLVT at the clock tree. The SLVT share is
   reported after each repair, against the 35% cap.
2. The kept port buffers at ``rpt_ready`` and ``in_valid`` are sized in the
   clock tree step (``CBS_PORT_SIZING``). BUFx3, BUFx4f, BUFx6f, BUFx8,
   BUFx12f and BUFx16f, in LVT and in SLVT, are each tried in place of the
   buffer, and the one with the best setup slack from the port is kept.
3. The scan outputs are timed against the functional bound from placement
   on (Section 14.2).
4. Hold at FF is repaired after the clock tree as at ``cbs4``, with the RAM
   clock lead of 55 ps.

The first placement of the grade, run r13 (commit 9092607), was timed
at SS with ideal clocks and placement parasitics. Before the repair, 845
endpoints failed, with a worst slack of -134.7 ps and a total of -24.0 ns.
They are listed below by class.

======================================================  =========  ===========
Class                                                   Endpoints  Worst slack
======================================================  =========  ===========
Report skid register, from ``rpt_ready``                69         -81.5 ps
Ingress partial sums                                    7          -67.2 ps
Lane column stages                                      269        -78.7 ps
Lane SNR stage                                          74         -67.6 ps
Lane log2                                               11         -89.3 ps
Lane, other (worst at lane 3's issue ``slot_valid``)    3          -134.7 ps
Scorer core                                             394        -116.7 ps
Scorer, other                                           7          -38.8 ps
Sorter merge                                            10         -13.3 ps
Other                                                   1          -22.0 ps
All                                                     845        -134.7 ps
======================================================  =========  ===========

After the repair the worst slack was +13.6 ps, no endpoint failed, and
5,400 of the 56,612 cells (9.54%) were SLVT. The port paths at that point,
before the port buffers are sized in the clock tree step, are listed below
with the constraints of the layout.

=============================  ==========================================  ==========
Ports                          Timed against                               Slack
=============================  ==========================================  ==========
``rpt_ready``                  489 ps outside delay                        +22.2 ps
``in_valid``                   356 ps outside delay                        +107.7 ps
``in_data``                    356 ps outside delay                        +101.9 ps
``rpt_valid``, ``rpt_data``    489 ps outside delay                        +52.7 ps
``in_ready``                   356 ps outside delay                        +126.5 ps
``mon_data``                   400 ps outside delay                        +119.1 ps
``rst_n``                      400 ps bound to the synchronizer            +215.5 ps
``scan_in``                    160 ps input delay                          +55.4 ps
``scan_out``                   400 ps functional bound                     +121.1 ps
=============================  ==========================================  ==========

Slacks on paths to and from the RAMs rest on the fake RAM abstracts and are
estimates.

14.6 Verification
~~~~~~~~~~~~~~~~~

The testbench is locked as released, and it instantiates ``cbs4_top``. The
grade's bench list therefore adds ``tb/cbs4_fast_dut.sv``, a module named
``cbs4_top`` that holds ``cbs4_fast_top`` unchanged, and the sign-off
tests the grade where it stands, as instance ``dut.u_grade``. Every run
takes the grade's period from the design description (``+period_ns=0.8``). The four-lane bench and cases then run at the
grade's period on the RTL and on both netlists. The RTL is that of
``cbs4``, whose CI run covers the bench, coverage and mutants. For the
grade, CI runs the lock check, the flow through placement with the early
sign-off, the layout check, the equivalence check and the netlist comparison
of Section 14.4. ``make signoff`` runs the whole sign-off at all three
levels.

14.7 Sign-off results
~~~~~~~~~~~~~~~~~~~~~

Every target of Sections 1 to 13 applies to the grade apart from the clock.
At 800 ps the port skew limit is 40 ps (5% of the period), and five cycles
from strobe to port are 4,000 ps. The worst case of Section 7.3, four
periods plus the first stage's window and the port register's
clock-to-output time, is about 3.35 ns (estimate). Power rises with the
clock and with the SLVT share, so the IR drop is measured again rather than
scaled. If all of the 96.3 mW of ``cbs4`` scaled with the clock, the VSS
drop would be about 2.44%.

The sign-off figures of the grade are listed below beside those of ``cbs4``
(Section 13.5). Figures on RAM paths, the IR drop and the power rest on the
fake RAM abstracts and are estimates.

=====================================  ==================  ============================  ==================
Figure                                 cbs4_fast, run      cbs4, run r12                 Limit
                                       r14
=====================================  ==================  ============================  ==================
Sign-off result                        PASS, 28 checks     SIGNOFF PASS, 29 checks       SIGNOFF PASS
Setup slack, SS, ``func``              +19.2 ps            +33.7 ps at 889 ps            0
Setup slack, SS, ``shift``             +59.5 ps            +64.1 ps                      0
Hold slack, FF                         +9.8 ps             +10.5 ps                      0
Port skew, ``func``                    8.3 ps (FF)         14.3 ps                       40 ps
IR drop, VDD and VSS                   1.26%, 2.36%        1.17% and 2.20%               3%
Cell area, standard cells              9,168 um2           9,401 um2                     none
Die area                               48,084.6 um2        48,084.6 um2                  48,085 um2
Utilization, floorplan measure         53.3%               53.3%                         52.36 to 53.55%
Monitor arrival spread                 6.17 ps             4.24 ps                       30 ps
Monitor pin IR drop, SS                0.50%               0.48%                         2%
SLVT share                             12.71%              7.35%                         35%
Scan chains                            16, at most 782     16, at most 782 flip-flops    1,300 each
Strobe to port                         4 edges, 5 with     4 edges, 5 with a late        5 edges
                                       a late first stage  first stage
Power, test=workload                   104.1 mW            96.3 mW                       none
Hold buffers                           867                 939                           none
=====================================  ==================  ============================  ==================

15 Rank restriction revision
----------------------------

15.1 Purpose and names
~~~~~~~~~~~~~~~~~~~~~~

The revision ``cbs4_rank_eco`` of the four-lane block lets each carrier
exclude ranks from its search. The hypothesis tables are shared by the four
carriers, but each carrier's CSI report configuration can restrict the ranks
it may report. In ``cbs4`` a restriction needs a table write, which waits
until every job has retired and so stalls every carrier. In the revision a
carrier's exclusion travels with each of its jobs, so one set of tables
serves carriers with different restrictions back to back.

The revision is a functional ECO on the signed-off database of ``cbs4``.
It has the cell name, ports, pins, outline, modes and clocks of ``cbs4``
and takes the same slot. Only this revision has the rank restriction.
``cbs``, ``cbs4`` and ``cbs4_fast`` keep the behaviour of Sections 1 to 14,
in which packet type 6 is malformed. The names are listed below.

================================  ================================================
Item                              Name
================================  ================================================
Level                             ``cbs4_rank_eco``
Top module and cell               ``cbs4_top``, as ``cbs4``
Level setting                     ``levels/cbs4_rank_eco.mk``
Sign-off configuration            ``signoff/cbs4_rank_eco.toml``, with the limits
                                  of ``cbs4`` unchanged
Patches                           ``eco/rank_restriction/``
Build folder                      ``build/cbs4_rank_eco/``
Start database                    the final database of ``cbs4`` in
                                  ``build/cbs4/``
Hand-off views                    ``build/cbs4_rank_eco/handoff/``
================================  ================================================

15.2 Function
~~~~~~~~~~~~~

A rank restriction packet (type 6) is one beat long. It carries the carrier
in bits [5:4] and the exclusion in bits [19:16], in which bit r - 1 set
excludes rank r. Other header bits are ignored. It is framed and checked like
an SNR packet, so a header beat without ``in_last`` is ERR_LONG and the
packet is not applied, and a good one never waits. The packet formats and
the register tables of the revision are given in the interface
specification, Section 13.

Each carrier has a 4-bit exclusion register, reset to 0 (no rank excluded).
A good restriction packet loads it, and the carrier's next good commit takes
its value into the job, exactly as the commit takes the scales computed from
``snr``. Jobs already queued keep the exclusion they were given. A malformed
commit queues nothing.

The exclusion travels with the job's scales through the job queue and the
Gram store into each lane's issue slot. Jobs of different carriers with
different exclusions are therefore queued and screened back to back, with no
table write and no wait between them.

A lane decides at issue whether an entry is excluded, because the entry's
rank (``head_entry[1:0]``) and the slot's exclusion are both at hand there.
An excluded entry is issued with the marker bit set. It is screened in the
same cycles as any other entry, never survives and never tightens the lane's
or the sorter's threshold. When a subband's last entry is excluded, the
existing marker path writes the subband's end marker. The survival decision,
11 register stages after issue, is unchanged. It must not read the
exclusion, because by then the slot may already hold the next subband's
exclusion.

When every lane ends a subband without a survivor, the sorter passes a
count of 0, the scorer scores nothing, and the report sends the subband's
result word with "exact scores run" = 0 and the rank, precoder, score, lane
and entry fields all 0, in its place in subband order. The job retires as
usual. An exclusion of 4'b1111 is legal and gives such a word for every
subband.

The winner rule, the prune rule of Section 2.8 and the one-cycle prune
decision are unchanged for the candidates that remain. The bound C <= B of
Section 2.9 holds for every remaining candidate, because excluding a
hypothesis only removes it from the set.

A core reset clears every carrier's exclusion to 0 and discards the
exclusions of queued and running jobs together with the jobs.

15.3 Patches and build
~~~~~~~~~~~~~~~~~~~~~~

The released RTL, testbench, constraints and scripts are not edited, so
``make`` still rebuilds release 1.1's database of ``cbs4`` byte for byte.
The change is held in two patches for ``patch -p1`` in
``eco/rank_restriction/``. The RTL patch changes ``rtl/``. The test patch
changes the reference model, the testbench and the case generator. ``make``
copies the project into ``build/cbs4_rank_eco/src/``, applies both
patches there, writes the revision's cases, and synthesizes the patched RTL
with the settings of ``cbs4`` at 889 ps. That netlist is the reference of
the equivalence check and the ``files.synth`` of the sign-off.

15.4 ECO method
~~~~~~~~~~~~~~~

The ECO is a scripted stage on the final database of ``cbs4``, as ``make``
rebuilds it. The steps are listed below.

1. The changed registers' fan-in cones and the new registers are copied from
   the patched netlist into the start database. The changed endpoints come
   from the equivalence check of the two synthesized netlists. Registers are
   found by name, which synthesis keeps. Gates and nets are never found by
   name, because the layout's repairs reuse names for other functions. A net
   of the start database stands in for a net of a cone only where both give
   the same value under 16,384 random states and the equivalence checker
   proves the two fan-in cones equal. New registers are scan flip-flops.
   Gates that no longer drive anything are removed.
2. New cells are placed in free sites beside their fan-in and fan-out. Every
   start cell is locked during legalization, so no start cell moves.
3. Each new register takes the clock net that the patched netlist gives it,
   which is the clock gate of its slot or unit wherever the register has one.
   The tree is not rebuilt.
4. New registers are stitched into the nearest chains of their unit. Each
   chain stays at most 1,300 flip-flops long, and no new register is a
   chain's last element, whose path to ``scan_out`` is already the block's
   worst functional path.
5. The wires of every net whose pins changed or moved are removed, and those
   nets are routed incrementally.
6. Setup and hold are repaired in both modes on the sign-off extraction.
   During the repair the start cells are ``dont_touch``, so the repair sizes
   only new cells and buffers only changed nets. Where a path through start
   cells still misses, the only edit allowed on a start cell is a swap to
   another threshold voltage of the same footprint, which is counted in
   ``cells_resized``.
7. Fill, the final database and the GDS follow as for ``cbs4``.

The sign-off compares the ECO's layout with its start database. The
``[frozen]`` table keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``placement`` and ``clock_tree``. Each cell that the patch removes and each
sink that it adds to the tree is listed there under ``except``.

15.5 Budgets
~~~~~~~~~~~~

The patch is small. The planned register count is listed below.

==============================================  ==============
Registers                                       Flip-flops
==============================================  ==============
Exclusion per carrier, ingress                  16
Exclusion in the eight job queue entries        32
Ingress and Gram store job registers            8
Both issue slots of each of the four lanes      32
Total (estimate)                                about 90
==============================================  ==============

Gates are added for the type-6 decode, the marker gate at each lane's issue
and the count-0 path through the sorter, scorer and report, about 150 in all
(estimate), under 0.5% of the 52,553 cells of ``cbs4``. Utilization rises by
about 0.2% from 53.3%, inside the same outline and the die-area goal of at
most 48,085 um2. The new registers are spread over the chains of their units,
so the longest chain grows by a few tens of flip-flops above 782 at most.

Synthesis of the patched RTL with the settings of ``cbs4`` gives 51,933
cells with 12,581 registers, 88 more than ``cbs4`` (Section 15.7). It maps
the whole block afresh, so the patch is not the difference of the two
netlists. The equivalence check of the two netlists, register by register,
finds 107 endpoints whose function changed: the result queue's 96 winner
bits, the ingress error code and valid (5), the scorer state (2) and each
lane's issue marker (4). Only their fan-in cones and the 88 new registers
are copied into the start database. The ECO's own goals on the frozen
figures are set from this estimate, as listed below.

=============================  ==========  ==============================================
Figure                         Bound       Estimate
=============================  ==========  ==============================================
``cells_moved``                0           no start cell moves
``cells_added``                600         88 registers, about 380 gates, up to 130
                                           repair buffers
``cells_removed``              200         about 170 gates left without a load
``cells_resized``              100         threshold swaps of start cells only
``nets_rerouted``              1,500       about 1,000 nets of the patch and 150 of
                                           the repair
=============================  ==========  ==============================================

Two new paths pass near known risks. The exclusion leaves the Gram store for
the four lanes beside the scales, on the wide fan-out that holds the worst
datapath of ``cbs4`` (+40.9 ps at 889 ps), and the count-0 case enters the
scorer's control, which must not lengthen the one-cycle prune decision. Every target of Sections 1 to 13
applies with the limits of ``cbs4``.

15.6 Verification
~~~~~~~~~~~~~~~~~

The released testbench stays locked and still passes on ``cbs4``. The
patched testbench and cases are generated from the patched model and add the
tests below.

* Each single excluded rank, mixed exclusions, and exclusion 4'b1111.
* Lanes whose active entries are all excluded.
* Jobs of two carriers with different exclusions queued back to back, with
  subbands of one or two entries per lane, so that a lane's slot changes while
  the last decisions of the previous subband are in flight.
* A restriction packet between a carrier's commits, and beside an SNR packet.
* A core reset in the middle of an excluding job, and the first commit after
  that reset.
* The released cases, whose malformed type-6 packets are moved to other
  malformed types, with every other packet and header bit unchanged.
* The sustained workload with an exclusion set, which must still give a
  column rate of at least 99%.

Mutants and coverage run on the patched RTL. The revision is signed off with
the ``frozen`` check applied, the equivalence of the ECO netlist to the
patched synthesized netlist, the own checks of Section 12.2 and the hand-off
views read back.

15.7 Sign-off results
~~~~~~~~~~~~~~~~~~~~~

Every target of Sections 1 to 13 applies to the revision with the limits of
``cbs4``. The sign-off figures of run r15 are listed below beside those of
``cbs4``. Figures on RAM paths, the IR drop and the power rest on the fake
RAM abstracts and are estimates.

=====================================  ==================  ============================  ==================
Figure                                 cbs4_rank_eco, run  cbs4, run r12                 Limit
                                       r15
=====================================  ==================  ============================  ==================
Sign-off result                        PASS, 29 checks,    SIGNOFF PASS, 29 checks       SIGNOFF PASS
                                       ``frozen`` applied
Setup slack, SS, ``func``              +11.3 ps            +33.7 ps                      0
Setup slack, SS, ``shift``             +64.2 ps            +64.1 ps                      0
Hold slack, FF                         +10.5 ps            +10.5 ps                      0
Port skew, ``func``, SS                14.0 ps             14.3 ps                       44.45 ps
Clock slew, TT                         51.4 ps             38.8 ps                       60 ps
IR drop, VDD and VSS                   1.17%, 2.20%        1.17% and 2.20%               3%
Cell area, standard cells              9,458.8 um2         9,401 um2                     none
Die area                               48,084.6 um2        48,084.6 um2                  48,085 um2
Column rate, sustained workload        100.12%             100.12%                       99%
Column rate, workload with exclusions  100.43%             n/a                           99%
Power, test=workload                   96.4 mW             96.3 mW                       none
Frozen: cells moved, added, removed    0, 521, 169         n/a                           0, 600, 200
Frozen: cells resized, nets rerouted   0, 1,282            n/a                           100, 1,500
Hold buffers                           989                 939                           none
SLVT share                             7.31%               7.35%                         35%
Scan chains                            16, at most 814     16, at most 782               1,300 each
Monitor arrival spread                 4.23 ps             4.24 ps                       30 ps
Monitor pin IR drop, SS                0.48%               0.48%                         2%
Strobe to port                         4 edges, 5 with     4 edges, 5 with a late        5 edges
                                       a late first stage  first stage
=====================================  ==================  ============================  ==================

Setup in ``func`` fell from +33.7 to +11.3 ps. The worst path is the
ingress partial sum from ``job_snr_q``, whose cells the ECO did not touch
but whose unit's clock leaves carry the 52 new ingress registers. The
``scan_out`` paths keep their +33.7 ps.

16 Spare-cell base and metal-only revision
------------------------------------------

16.1 Purpose and names
~~~~~~~~~~~~~~~~~~~~~~

No level up to release 1.3 carries spare cells, so a fix after a base-layer
release needs an all-layer change, as the rank restriction did. The base
``cbs4_rank_spare`` is the rank restriction revision of Section 15 built in
full from its patched sources through every stage, with spare cells placed
from global placement on. Its next fix can then be made in the metal and
via layers alone. The first such fix is ``cbs4_scale_eco``, which adds the
zero-scale commit check of Section 16.3. Both levels keep the rank
restriction and take the slot of ``cbs4_top``, so a sender that relies on
the type-6 packet of release 1.3 sees no change. Their names are listed
below.

================================  ================================================
Item                              Name
================================  ================================================
Base level                        ``cbs4_rank_spare``, setting
                                  ``levels/cbs4_rank_spare.mk``
Revision                          ``cbs4_scale_eco``, setting
                                  ``levels/cbs4_scale_eco.mk``
Top module and cell               ``cbs4_top`` at both levels
Sign-off configurations           ``signoff/cbs4_rank_spare.toml`` and
                                  ``signoff/cbs4_scale_eco.toml``, each with the
                                  limits of ``cbs4`` unchanged
Patches of the base               ``eco/rank_restriction/``
Patches of the revision           ``eco/scale_check/``, applied after those of
                                  the base
Spare instances                   ``spare_<cluster>_<kind>_<n>``, with the
                                  cluster's tie cell ``spare_<cluster>_tielo``
Start database of the revision    the final database of ``cbs4_rank_spare``
Hand-off views                    ``build/<level>/handoff/``
================================  ================================================

The released levels ``cbs``, ``cbs4``, ``cbs4_fast`` and ``cbs4_rank_eco``
are not changed by the spare step, which is off unless a level's setting
turns it on.

16.2 Spare cells
~~~~~~~~~~~~~~~~

Spare cells are placed in clusters on a triangular grid over the
standard-cell rows. Macros, their halos and the monitor's keep-out are
skipped. The step runs after global placement and before detailed
placement, so that legalization places the spares among the logic and the
tree builder sees the spare flip-flops. Each cluster holds the cells listed
below, at RVT, the threshold voltage of most of the block's cells (44,583
of 58,039 cells of ``cbs4_rank_eco``'s final netlist). The clusters of the
ingress, report and scorer control regions hold more of the kinds that the
trial of the fix uses (Section 16.4), and add an INV, a NAND2 and a NOR2 of
drive 2, so that a repair has a stronger gate at hand.

=====================  =======  =======  ============================================
Kind                   Base     Control  Use
=====================  =======  =======  ============================================
INV                    2        2        inversion, and a buffer pair
NAND2, NOR2            2 each   2 each   the gates of a flag and an enable
NAND3                  1        3        the first level of a zero flag over QN nets
NOR3                   1        2        the second level of a flag
AOI21, OAI21           1 each   1 each   a gated term
AOI22                  1        2        a two-term select
XOR2                   1        1        a parity or an inverted term
BUF, drive 4           1        1        a repair buffer for a long or loaded net
INV, NAND2, NOR2,      none     1 each   a stronger gate for a repair
drive 2
Scan flip-flop         1        1        a new register
TIELO                  1        1        holds every spare input of the cluster low
=====================  =======  =======  ============================================

Every standard cell must have a full cluster within about 15 um. On a
triangular grid of pitch p the farthest point from a cluster lies p /
sqrt(3) away, so a pitch of 24 um leaves every point within 13.9 um and
keeps 1.1 um for legalization. A square grid of 21 um pitch meets the same
distance with about twice as many clusters. The block's rows hold
27,744 um2, which gives 61 grid clusters. The points of the grid nearest
which 90% of a control region's registers lie get a second cluster at
their middle, twice the density. Around the registers that the fix joins,
control clusters are added until a circle of 20 um holds twice the trial
patch's count of every kind. The sizes of run r16 are given in Section
16.6. Gates are ``dont_touch`` from insertion, with their inputs on the
cluster's TIELO and their outputs open, so that no repair removes, sizes
or buffers them.

Spare flip-flops are sinks of the ungated ``clk`` tree and are balanced with
the rest. Their D, SI and SE inputs are tied low. They are outside the scan
chains, which the stitcher builds before the spares are placed, and the scan
check lists them as spares. They are not ``dont_touch``, because the tree
builder must be able to connect them.

The outline of ``cbs4`` is kept, because the slot is the same. The floorplan
rule is not run again, so utilization at the floorplan is that of the
synthesized netlist. The spares raise the cells of the final layout by about
2% of the cell area, inside the die-area goal of at most 48,085 um2.

16.3 Zero-scale commit check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A carrier's rank scales are s_r = (snr x N_r) >> 16 with
N = [16384, 8192, 5461, 4096], so s_1 = snr >> 2 is the largest and every
scale is 0 exactly when ``snr`` < 4. ``snr`` resets to 0. A good commit of a
carrier whose stored ``snr`` is below 4 would queue a job whose every exact
score is 0, and the report would send a capacity of 0 for every subband.
The revision ``cbs4_scale_eco`` reports such a commit as malformed with the
new code ERR_SCALE = 9 instead (interface specification, Section 14).

The check is decided where a good commit is queued. A commit that passes
ERR_COUNT and ERR_EMPTY waits for the job queue exactly as a good one does,
and is then reported instead of queued, so that only the queue push and the
error valid and code change. One zero flag is formed over ``snr[15:2]`` of
the carrier select whose output already feeds the job queue, which keeps the
patch and its path short. The count is cleared, no job is queued, and the
fill bank and the bank's in-use bit are kept. The lanes' bounds are not 0
below ``snr`` = 4, because the column log term rounds up, and only the exact
scores are.

16.4 ECO method
~~~~~~~~~~~~~~~

``make`` applies the rank and scale patches to a copy of the sources and
synthesizes it with the settings of ``cbs4``. That netlist is the reference
of the equivalence check and the ``files.synth`` of the sign-off. A commit
decision reaches every job queue entry bit, the pointers, the fill select,
in-use and outstanding bits and the error registers, so copying each changed
register's fan-in cone, as Section 15.4 did, would take hundreds of gates.
The patch is instead made at a cut of the start netlist. The steps are
listed below.

1. The net that carries the queue push, the error registers' next-state
   inputs, the QN nets of every carrier's ``snr_q[15:2]`` and the carrier
   decode nets are found by query, the push by its function under random
   values. A zero flag is formed for each carrier and selected by the
   decode (Section 16.5), the push is gated with it, and the error valid
   and code take the new case. The loads of each cut net move to the new
   driver. A
   random-state screen runs first, and the equivalence checker proves the
   result equal to the patched synthesized netlist. The same trial is made
   on the rank revision's synthesized netlist before the base is built, and
   it sets the spare mix, the ingress density and the ``nets_rerouted``
   estimate.
2. No cell is added, so the patch is written in the spare kinds alone. Each
   patch gate takes a free spare of its kind, chosen by distance to its
   fan-in and fan-out, with the gates of the longest path placed first.
   ``dont_touch`` is cleared on each spare taken, and its inputs leave the
   tie. Gates that the patch leaves without a load stay in place, since no
   cell may be removed.
3. Fill is never removed. Only the nets whose pins changed are routed, in a
   session read from the base DEF in which every other net, the clock
   included, is held as fixed special wiring, on M2 to M5 with V1 to V4.
   Their wiring is then joined to the patched database, so that the fix
   changes the masks of V1 to V4 and M2 to M5 at most. A net that only
   loses pins and has wiring on a held layer is not routed again: its
   wiring stays, the V1 via of each lost pin passes to the pin's new net,
   and the branch that served the pin is cut back on M2 to M5. Every
   other changed net is routed whole, from the V1 vias that the base left
   on its pins.
4. Timing is repaired only with spares, a spare buffer or a stronger spare
   of the kind, and with routing. No cell is sized, added, removed or
   moved.

The sign-off compares the revision's layout with the base's final DEF. The
``[frozen]`` table keeps ``ports``, ``pins``, ``pin_order``, ``outline``,
``base_layers`` and ``clock_tree``, and holds the layers M1, V5 to V8 and
M6 to M9. The sign-off counts each V1 via by its M1 enclosure, so a via
added on a spare's output pin, or placed again on a pin, counts as a change
of M1 although the enclosure lies inside the pin's own M1 and the mask does
not change. Those nets are listed as exceptions of the ``frozen`` check,
each held to two project checks: the DEF comparison finds every such
enclosure inside the M1 of the cell under it, and an XOR of the merged
layers of both GDS files is empty on M1, V5 to V8 and M6 to M9. The
revision keeps its base's placement cell for cell, so its starting
utilization is measured on the base's placed DEF.

16.5 Budgets
~~~~~~~~~~~~

The plan was a patch of 10 to 20 spare gates: one zero flag over the 14
nets of the carrier select's ``snr[15:2]``, the gate on the queue push, and
the error valid and code. The trial on the rank revision's synthesized
netlist made that patch in 20 gates and proved it equal to the patched
netlist, but it misses 889 ps at SS. The carrier select's output arrives
about 494 ps after the clock edge on the base, behind the ``header_q[5:4]``
decode, the flag and the push gate add five levels, and the push tree then
needs about 290 ps to the 248 queue entries. The estimate on the base was
-124 ps at the error registers, -281 ps at the queue entries and -220 ps at
the commit registers.

The patch is therefore made with one zero flag for each carrier, from the
QN outputs of its own ``snr_q`` flip-flops, selected by the existing
carrier decode nets. The function is the same, so the RTL patch, the
patched netlist and the ports are unchanged. The error registers take the
new case at the input of their next-state gate that holds their own value,
which keeps the patch off their late path. The mapped patch is listed
below. In the trial on the synthesized netlist, with 3.5 fF on each
changed net, its worst setup slack at SS is +100.8 ps at the error
registers, +72.8 ps at the queue entries and +99.1 ps at the commit
registers.

=====  =====  =====  =====  =====  =====  =====
NAND3  NAND2  NOR3   NOR2   AOI22  INV    Total
=====  =====  =====  =====  =====  =====  =====
18     8      8      2      2      2      40
=====  =====  =====  =====  =====  =====  =====

The ingress must hold twice each count within 20 um of the registers that
the patch joins. On a base with one NAND3 and one NOR3 a cluster, the
patch took spares 100 to 220 um from their neighbours and missed by up to
102 ps, so the control clusters hold three NAND3, two NOR3 and two AOI22.
The trial changes the pins of 112 nets, and of 130 on the base with the
spare tie nets. The ECO's goals are ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` at 0 and ``nets_rerouted`` at most
150, which leaves 20 nets for a repair with spares. Every target of
Sections 1 to 13 applies to both levels with the limits of ``cbs4``.

17 Low-power grade
------------------

17.1 Purpose and names
~~~~~~~~~~~~~~~~~~~~~~

The level ``cbs4_lp`` is the four-lane block of Section 13 with clock
gates, for a chip that runs the sustained workload for long stretches. In
the workload ``cbs4`` draws 96.3 mW at SS (estimate), of which 48.4 mW is
the 16 SRAM clock pins, because the fake RAM abstracts charge 1.345 pJ on
every clock edge whatever ``ce_in`` does and every macro clock runs free.
The grade puts a clock gate in front of every macro and lets synthesis
turn register enables into clock gates. Function, ports, pin sides and
order, macros, clock, modes, outline and every target of the requirements
are those of ``cbs4``, so a chip can take either into the same slot. The
released levels keep their netlists and final DEFs byte for byte. The names
are listed below.

==========================  ==========================================================
Item                        Value
==========================  ==========================================================
Level                       ``cbs4_lp`` (``levels/cbs4_lp.mk``)
Top module                  ``cbs4_lp_top`` (``rtl/cbs4_lp_top.sv``), ports of ``cbs4_top``
Block instance              ``u_cbs``, ``cbs_top`` with ``LANES`` = 4 and ``MACRO_GATES`` = 1
Sign-off configuration      ``signoff/cbs4_lp.toml``, limits ``signoff/cbs4_lp.limits.toml``
Design description          ``designs/cbs4_lp.json``, bench shell ``tb/cbs4_lp_dut.sv``
Macro gate instances        ``gen_clock_gate.u_clock_gate`` in each SRAM wrapper
Inferred gate instances     ``clockgate$_N``, from synthesis
Period, ``func`` and shift  889 ps and 5.0 ns, as ``cbs4``
Outline                     250.128 x 192.240 um, as ``cbs4``
Pins                        every pin at its layer and centre in ``cbs4``'s final DEF
==========================  ==========================================================

17.2 Macro clock gates
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM wrapper (``cbs_gram_bank``, ``cbs_hyp_table``,
``cbs_surv_list``) has a parameter ``CLOCK_GATE``, off by default, which
puts the clock gate wrapper ``cbs_clock_gate`` in front of the macro's
``clk`` with ``scan_en`` as test enable. ``cbs_top`` passes its parameter
``MACRO_GATES`` down to the wrappers and to the units that compute their
enables. Every added register and gate lies in a named generate block, so
``cbs`` and ``cbs4`` synthesize to their released netlists.

The gate's enable is a register that holds the next cycle's ``ce``, or a
superset of it. The same cycle's ``ce`` cannot be used, because the gate
must capture its enable before the macro's clock edge, which leads the
registers by 55 ps, and a table's ``ce`` arrives with only +132 ps of slack
at the macro pin of ``cbs4``. A missing enable would lose a macro access,
so each enable register is checked by an assertion (``ce`` implies the
enable) in every cycle after reset. The terms of each enable are listed
below.

=============  ==========================================================  ===========================================
Macro          Enable register holds, for the next cycle                   Superset
=============  ==========================================================  ===========================================
Gram bank      ``bank_ce_q`` itself, which is already a register           none
Table          ingress write (D input of ``tbl_wr_en_q``), scorer read,    the scorer read without its bound compare,
               and a fetch: table not empty, and credit or a pop            and a flush in the next cycle
List           survivor write (D input of ``write_valid``), or the         the end flag of the word read this cycle
               sorter's read open and the read pointer behind the write
=============  ==========================================================  ===========================================

The fetch needs to know whether the issue unit pops in the next cycle only
when it has no credit. Credit, buffered entries and the read in flight add
up to four, so the buffer then holds the head entry after this cycle's pop,
and its rank bits and the issue unit's column give the next pop without a
path from the RAM's output. The superset terms keep the prune decision's
one-cycle path and the list's read data out of the enables.

In the sustained workload (``make macro-duty``) every bank and table gate
is open in exactly the cycles with ``ce`` high: 0.07% for the banks and
40.16% for the tables (38.85 to 42.16% by lane). The lists' gates are open
in 4.42% of the cycles against a ``ce`` duty of 4.33%; the 128 extra cycles
all come from the end-flag superset. No cycle had ``ce`` high with the
gate closed.

In the tree step the gate takes the place of the macro's pin buffer
(Section 9): it is placed beside the macro's clock pin, fed by the branch
driver from a tap of the ungated tree, and resized from ICGx1 to ICGx5,
which gives about 53 ps of slew at TT and 84 ps at SS on the 25 fF pin, well
inside the macro's 227 ps limit. The branch rounds aim the pin at the RAM
lead of 55 ps at SS behind the gate. The gate is slower than the pin buffer,
so the branch starts at an earlier tap, and its driver is BUFx16f instead of
BUFx8 to drive the longer feed wire. In run r19 the tables and lists lead
their drivers by 37.6 to 68.8 ps at SS and Gram banks 2, 3, 6 and 7 by
53.5 to 58.1 ps, but banks 0, 1, 4 and 5 by only 12.9 to 22.6 ps, because
the grade's tree (Section 17.3) has no tap early enough near them. Hold at
those banks' inputs is met by hold buffers.

17.3 Register clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis turns register enables into clock gates at this level only
(``CBS_CLOCK_GATE`` in the level setting): ICGx1 for groups of 4 to 8
flip-flops, which keeps each gate's output within 60 ps of slew at TT
without a tree of its own. The rules are listed below.

==========================================  ==================================================================
Rule                                        Reason
==========================================  ==================================================================
No gate on the input and output skids       a gated port register's clock arrives late, against the port skew
                                            limit of 44.45 ps and ``in_data`` hold at FF
No gate in the monitor interface            the code bits' spread and the strobe latency are measured on its
                                            synchronizers
Scan_en on every gate's test enable         the scan swap connects it (``flow/scan_swap.tcl``), so every chain
                                            member is clocked in shift
Tree balanced through every gate            the tree builder gives each gate's group a branch of its own and
                                            balances it with the rest, as for the 13 instantiated gates
Late enables keep their multiplexers        synthesis gates no enable that is late, untimed or under an
                                            exception
==========================================  ==================================================================

The tree builder's skew limit is 40 ps at this level (30 ps elsewhere).
At 30 ps it balanced the gates' groups against the rest with 1,227
buffers and 5.94 mW of clock tree power, and the cells' power goal was
missed; at 40 ps it builds 769 with 38.7 ps of skew (run r19). The
registers on the least-slack classes (ingress partial sums, scorer core,
``rpt_ready`` enable) were gated in the first trial, which met every class,
so none was excepted beyond the rules above. The first synthesis
gave 444 inferred gates over 3,132 flip-flops (``make clock-gates``),
against the plan's estimate of 3,067 gateable flip-flops. The counts by
unit are listed below.

================  ==========  ========  ============  =======
Unit              Flip-flops  Inferred  Instantiated  Ungated
================  ==========  ========  ============  =======
Ingress           1,136       547       256           333
Gram store        686         346       256           84
Lane fetch        436         384       0             52
Lane issue        136         32        0             104
Lane rank         712         376       0             336
Lane survivor     112         36        0             76
Lane matrix       2,496       0         2,496         0
Lane column,      3,793       0         0             3,793
SNR, log2
Sorter            530         245       0             285
Scorer            1,980       909       544           527
Report            396         257       0             139
Monitor and top   93          0         0             93
All               12,506      3,132     3,552         5,822
================  ==========  ========  ============  =======

By group size, 25 gates drive 4 flip-flops, 27 drive 5, 37 drive 6, 165
drive 7 and 190 drive 8. The lanes' column, SNR and log2 stages load in
every cycle in which the lanes run, so they have no enable to gate. The
synthesized netlist has 48,356 cells against 52,553 at ``cbs4``, since each
gate replaces up to eight enable multiplexers. The equivalence proof takes
the synthesis hints, which ask the checker to read the gates as enables.

The floorplan rule of Section 10 gives the outline of ``cbs4`` for this
netlist (run r19): the standard-cell area of 23,994 um2 lies 351 um2 below
that of ``cbs4``, less than the next height step.

17.4 Power
~~~~~~~~~~

The locked limits add two goals on the sign-off's ``power`` check of the
``+test=workload`` run, at SS in mode ``func``: ``power_mw`` at most 55 mW,
and ``cell_power_mw`` (``power_mw`` less ``macro_power_mw``) at most
19.5 mW. The macros' part was estimated at about 32 mW: 24.3 mW fixed as the
requirements give it, 2.1 mW leakage and 5.4 mW for the clock pins at the
tables' duty. The cells' part starts from 21.3 mW at ``cbs4``, less about
2.8 mW for the gateable flip-flops and plus about 0.3 mW for the gates. The
cell goal does not depend on the macros' power model.

``make power-split`` divides the sign-off's per-instance power into the
classes below, and every figure rests on the fake RAM abstracts and their
typical views, so all are estimates (run r19 for the grade, the release 1.4
sign-off for ``cbs4``).

============================================  ===========  ===========
Part                                          cbs4         cbs4_lp
============================================  ===========  ===========
SRAM clock pins                               48.41 mW     5.41 mW
SRAM fixed, other pins and leakage            26.31 mW     26.19 mW
Monitor                                       0.30 mW      0.30 mW
Flip-flops (gated share)                      11.18 mW     8.24 mW
                                              (3,552)      (6,684)
Clock gates                                   0.00 mW      0.21 mW
Clock buffers and RAM branch drivers          4.46 mW      3.90 mW
Other logic, hold buffers included            5.68 mW      5.28 mW
``power_mw``                                  96.35 mW     49.54 mW
``cell_power_mw``                             21.32 mW     17.63 mW
============================================  ===========  ===========

The grade has 785 clock buffers and branch drivers against 613 at
``cbs4``, since the tree builder puts a buffer behind most inferred gates,
and 1,030 hold buffers against 939 (0.05 mW).

17.5 Verification
~~~~~~~~~~~~~~~~~

The locked testbench runs on the grade inside a ``cbs4_top`` shell that
holds ``cbs4_lp_top`` (``tb/cbs4_lp_dut.sv``), as for the speed grade, on
the RTL and on both netlists. The lock-step run (``make lockstep``,
interface specification Section 15) compares ``cbs4_top`` and
``cbs4_lp_top`` at every port in every cycle. ``make macro-duty`` measures
the macro gates' duty in the workload and fails on a cycle with ``ce`` high
and the gate closed. Mutants and coverage run on the grade's RTL in its
sign-off. CI runs the grade's lock, design and bench checks, its flow
through placement with the proof and the early sign-off, the layout check,
and the lock-step and duty runs with their bad inputs; the grade's mutants
and coverage run in ``make signoff``.

Mutants that only widen a superset term of a list enable (the sorter's
``end_held_next``) change no output and no test sees them: they open the
list's clock in more cycles. The duty check bounds the enables from below
only.

17.6 Sign-off results
~~~~~~~~~~~~~~~~~~~~~

The sign-off figures of the grade (run r19) are listed below beside those
of ``cbs4`` (Section 13.5). Figures on RAM paths, the IR drop and the power
rest on the fake RAM abstracts and are estimates.

=====================================  ==================  ==================  ==================
Figure                                 cbs4_lp, run r19    cbs4, run r12       Limit
=====================================  ==================  ==================  ==================
Sign-off result                        PASS, 28 checks     PASS, 29 checks     SIGNOFF PASS
Setup slack, SS, ``func``              +19.7 ps            +33.7 ps            0
Setup slack, SS, ``shift``             +64.9 ps            +64.1 ps            0
Hold slack, FF                         +10.9 ps            +10.5 ps            0
Port skew, ``func``, SS                11.6 ps             14.3 ps             44.45 ps
Clock slew, TT                         41.5 ps             38.8 ps             60 ps
IR drop, worst rail                    1.02%               2.20%               3%
Monitor arrival spread                 4.56 ps             4.24 ps             30 ps
SLVT share                             5.54%               7.35%               35%
Power, ``test=workload``               49.54 mW            96.3 mW             55 mW
Power of the cells                     17.63 mW            21.32 mW            19.5 mW
Die area                               48,084.6 um2        48,084.6 um2        48,085 um2
Hold buffers                           1,030               939                 none
=====================================  ==================  ==================  ==================

18 References
-------------

The monitor interface cites the two documents below by title and section.

* Research on Low Bit Error Rate Encoding Method for Data Latch Processing.
  Sections 3.2 and 4.1.
* STR-based two-stage differential high-precision and low-power TDC.
  Section 2.3.
