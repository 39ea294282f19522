=======================================
Ubeda-CBS interface specification
=======================================

1 Overview
----------

Ubeda-CBS receives channel Gram matrices and configuration packets on one
128-bit valid/ready stream at the west edge, and sends one 64-bit report word
per subband, or per malformed packet, on a valid/ready stream at the east edge.
A 16-bit port at the south edge carries the latest reading of the timing-margin
monitor. Scan ports at the north edge serve only in mode ``shift``. This
document specifies everything that can be seen at these ports, and the register
state behind them, fully enough to verify the block from. The algorithm, the
arithmetic and the design are in the specification (doc/specification.rst).

Every port is synchronous to the rising edge of ``clk``, except ``rst_n``,
which is synchronized inside the block.

2 Ports
-------

The ports are listed below. Budgets are external delays against ``clk`` in mode
``func``, counted from the mean clock arrival at the port registers, unless
another mode is named. Every minimum external delay is 0.

===============  ====  =====  =====  =============================================
Port             Dir   Width  Edge   Budget
===============  ====  =====  =====  =============================================
``clk``          in    1      west   889 ps (``func``; 800 ps for
                                     ``cbs4_fast_top``), 5.0 ns (``shift``),
                                     25 ps setup and 8 ps hold uncertainty
``rst_n``        in    1      west   asynchronous, active low, synchronized
``in_valid``     in    1      west   356 ps input delay
``in_first``     in    1      west   356 ps input delay
``in_last``      in    1      west   356 ps input delay
``in_data``      in    128    west   356 ps input delay
``in_ready``     out   1      west   356 ps output delay
``rpt_valid``    out   1      east   489 ps output delay
``rpt_data``     out   64     east   489 ps output delay
``rpt_ready``    in    1      east   489 ps input delay
``mon_data``     out   16     south  400 ps output delay
``scan_en``      in    1      north  1.0 ns input delay (``shift``), 0 in ``func``
``scan_in``      in    16     north  1.0 ns input delay (``shift``)
``scan_out``     out   16     north  1.0 ns output delay (``shift``)
===============  ====  =====  =====  =============================================

``LANES`` is a parameter of ``cbs_top`` (3 to 5, default 3). No bit of the
functional outputs is constant.

3 Handshakes
------------

Both streams follow the same valid/ready rules.

* A transfer takes place at a rising edge of ``clk`` at which valid and ready
  are both high.
* ``in_ready`` and ``rpt_valid`` are driven from flip-flops, gated only by
  the block's synchronized reset, which is itself a flip-flop output.
  ``in_valid``, ``in_first``, ``in_last``, ``in_data`` and ``rpt_ready`` go
  straight into flip-flops. No output of the block depends on its inputs in
  the same cycle.
* The block takes only beats that are transferred. The sender may raise
  ``in_valid`` at any time, and may change or withdraw a beat that has not
  been transferred.
* Once ``rpt_valid`` is high, it stays high and ``rpt_data`` stays unchanged
  until the word is transferred. ``rpt_ready`` may change in any cycle.

Each stream has a two-entry skid buffer at its pins. ``in_ready`` is high
while the input skid buffer holds fewer than two beats, so the stream carries
one beat per cycle while the decoder takes one beat per cycle. ``rpt_valid`` is
high while the output skid buffer holds a word.

The packet decoder reads the oldest beat in the input skid buffer, from the
cycle after that beat is transferred. A beat that the decoder does not take
stays in the buffer. The decoder takes beats as follows:

* Outside a packet, and while a malformed packet is being dropped (Section 5),
  it takes one beat per cycle.
* A header beat is decoded in the cycle after it is taken, and no beat is taken
  in that cycle. A packet that waits at its header (Section 7) is decoded in
  the cycle in which its wait ends.
* Gram payload beats are taken one per cycle. Table write payload beats are
  taken one per two cycles, each in the second cycle in which it is read. A
  beat with ``in_first`` = 1 in a payload beat's place is found in the first
  cycle in which it is read.
* From the cycle after a packet is found malformed up to the cycle in which the
  error queue accepts its error word, no beat is taken. This is one cycle when
  the error queue has room.
* A beat with ``in_first`` = 1 that ends the drop of a malformed packet is
  taken one cycle later than a dropped beat would be. One that cuts a packet
  (ERR_CUT) is taken in the cycle after the error queue accepts the error
  word.

While ``in_valid`` is held high, ``in_ready`` is low in exactly the cycles that
follow a cycle in which the decoder took no beat while the input skid buffer
held one. A good packet that does not wait then occupies the stream for four
cycles if it is a Gram packet, 2 + 2n cycles if it is a table write with n
payload beats, and two cycles if it has no payload.

4 Packets
---------

4.1 Framing
~~~~~~~~~~~

A packet is a header beat, marked by ``in_first`` = 1, and the payload beats
that follow it. Its last beat has ``in_last`` = 1, which is the header itself
for a packet without payload. Packets are decoded one at a time, in arrival
order. Outside a packet, and after every reset, a beat with ``in_first`` = 0
is dropped without an error word.

4.2 Header and packet types
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bits [3:0] of the header beat hold the packet type and bits [5:4] the carrier
(0 to 3). The table below gives each type's other header fields, its payload
and its length. Header bits not listed are ignored.

====  ================  ==========================================  ======================  ==========
Type  Packet            Header fields                               Payload                 Length
====  ================  ==========================================  ======================  ==========
1     Gram              subband [13:8]                              2 beats, the Gram word  3 beats
                                                                    (Section 4.4)
2     Table write       lane [10:8], first entry address a          n beats, two entries    1 + n
                        [23:16], payload beat count n [31:24],      each (Section 4.5)      beats
                        active entry count [40:32]
3     SNR               ``snr`` [31:16], 16-bit unsigned            none                    1 beat
4     Monitor control   enable [8], trim [23:16]                    none                    1 beat
5     Commit            subband count n [14:8]                      none                    1 beat
====  ================  ==========================================  ======================  ==========

The carrier field is used by Gram, SNR and commit packets, and ignored by
table writes and monitor control packets. Any other type is malformed
(Section 5).

4.3 What each packet does
~~~~~~~~~~~~~~~~~~~~~~~~~

A good packet has the effect described below.

* Gram. The 256-bit word is written at address ``subband`` of the carrier's
  fill bank once the packet is complete and good, and the carrier's count is
  updated (Section 6.1). A packet for subband 0 restarts the bank. A packet
  for subband s > 0 is good only when s equals the carrier's count.
* Table write. Payload beat k (k = 0 to n - 1) carries entry a + 2k in bits
  [63:0] and entry a + 2k + 1 in bits [127:64] of the lane's hypothesis table.
  Each entry is written as its beat arrives. When the packet ends, the lane's
  active entry count is set to the header field, and the lane's prefetched
  entries and any fetch in flight are invalidated. With n = 0 the packet only
  sets the active entry count. A lane screens entries 0 to active - 1.
* SNR. The value is stored for the carrier and used by the carrier's next good
  commit. Jobs already queued keep the scales they were given.
* Monitor control. The enable and trim registers are loaded at the end of the
  cycle after the packet's decode cycle, without waiting for any job.
* Commit. The commit ends the carrier's report period. A good commit queues a
  search job over subbands 0 to n - 1 of the fill bank, with the four scales
  computed from the carrier's stored ``snr``, marks that bank in use and makes
  the carrier's other bank its fill bank. Every commit, good or malformed,
  clears the carrier's count.

The lane field of a table write must lie from 0 to ``LANES`` - 1, and each
level sets ``LANES`` as listed below. A higher lane is a field error (ERR_FIELD,
Section 5), so a table write to lane 3 gives an error word at level ``cbs`` and
is accepted at level ``cbs4``.

=====  ============  =========  ===========
Level  Top module    ``LANES``  Lane field
=====  ============  =========  ===========
cbs    ``cbs_top``   3          0 to 2
cbs4   ``cbs4_top``  4          0 to 3
=====  ============  =========  ===========

4.4 Gram word
~~~~~~~~~~~~~

The Gram word holds the four real diagonal entries and the six upper
off-diagonal entries of the 4x4 Hermitian matrix, each part a 16-bit signed
value. The first payload beat carries word bits [127:0] and the second carries
word bits [255:128], as listed below.

===========  ====  ==========  ==============================================
Word bits    Beat  Beat bits   Field
===========  ====  ==========  ==============================================
[15:0]       1     [15:0]      d0, real diagonal entry G_00
[31:16]      1     [31:16]     d1
[47:32]      1     [47:32]     d2
[63:48]      1     [63:48]     d3
[79:64]      1     [79:64]     re_0, Re G_01
[95:80]      1     [95:80]     im_0, Im G_01
[111:96]     1     [111:96]    re_1, Re G_02
[127:112]    1     [127:112]   im_1, Im G_02
[143:128]    2     [15:0]      re_2, Re G_03
[159:144]    2     [31:16]     im_2, Im G_03
[175:160]    2     [47:32]     re_3, Re G_12
[191:176]    2     [63:48]     im_3, Im G_12
[207:192]    2     [79:64]     re_4, Re G_13
[223:208]    2     [95:80]     im_4, Im G_13
[239:224]    2     [111:96]    re_5, Re G_23
[255:240]    2     [127:112]   im_5, Im G_23
===========  ====  ==========  ==============================================

4.5 Table entry
~~~~~~~~~~~~~~~

A 64-bit table entry describes one hypothesis in the format below. Columns at
or above the rank are ignored.

=========  ===============================================================
Bits       Field
=========  ===============================================================
[1:0]      rank - 1
[17:2]     precoder index, reported in the result word
[20:18]    column 0 beam index (0 to 7)
[22:21]    column 0 co-phasing index (0 to 3)
[25:23]    column 1 beam index
[27:26]    column 1 co-phasing index
[30:28]    column 2 beam index
[32:31]    column 2 co-phasing index
[35:33]    column 3 beam index
[37:36]    column 3 co-phasing index
[63:38]    stored, not read
=========  ===============================================================

5 Malformed packets
-------------------

A malformed packet produces exactly one error word (Section 9.2). The rest of
the packet is dropped up to its ``in_last``, or up to a beat with ``in_first``
= 1. The table below lists every case with its error code, and what is and is
not applied.

.. list-table::
   :header-rows: 1
   :widths: 12 5 33 25 25

   * - Code
     - Value
     - Condition
     - Applied
     - Not applied
   * - ERR_TYPE
     - 1
     - The type is not 1 to 5.
     - Nothing.
     - The whole packet.
   * - ERR_FIELD
     - 5
     - A table write has lane >= ``LANES``, n > 128, a + 2n > 256, or an
       active count above 256.
     - Nothing. The packet does not wait for jobs.
     - No entry is written. The active count and the prefetched entries are
       kept.
   * - ERR_ORDER
     - 6
     - A Gram packet's subband is neither 0 nor the carrier's count.
     - Nothing.
     - The word is not written and the count is unchanged.
   * - ERR_COUNT
     - 7
     - A commit has n = 0, or n unequal to the carrier's count.
     - The count is cleared to 0.
     - No job is queued and the fill bank is kept.
   * - ERR_EMPTY
     - 8
     - A commit has the correct count while every lane's active count is 0.
     - The count is cleared to 0.
     - No job is queued and the fill bank is kept.
   * - ERR_SHORT
     - 2
     - ``in_last`` comes before the packet's length, on the header or first
       payload beat of a Gram packet, or before payload beat n of a table
       write.
     - A table write keeps the entries it delivered, and the lane's prefetched
       entries are invalidated.
     - The Gram word is not written. The active count is unchanged.
   * - ERR_LONG
     - 3
     - The packet's last beat has no ``in_last``. Further beats are dropped up
       to ``in_last``.
     - A table write keeps all n beats of entries, and the lane's prefetched
       entries are invalidated. A commit clears the count.
     - SNR, monitor control and commit packets are not applied. The Gram word
       is not written. The active count is unchanged.
   * - ERR_CUT
     - 4
     - A beat with ``in_first`` = 1 arrives inside a packet. That beat starts
       a new packet.
     - As for ERR_SHORT.
     - As for ERR_SHORT.

A packet that fails several checks is reported with one code. ERR_TYPE,
ERR_FIELD and ERR_ORDER are decided on the header beat and come first, so a
packet that fails one of them is not also reported for its framing. A header
beat with ``in_last`` on a Gram packet or on a table write with n > 0, or
without ``in_last`` on a table write with n = 0, is also reported at once,
before any wait. The header checks of a table write are its field checks and
this one. A packet without payload (SNR, monitor control or commit) whose
header beat has no ``in_last`` is reported as ERR_LONG, and a commit is
checked for ERR_COUNT and then ERR_EMPTY only when its header beat carries
``in_last``. While a
malformed packet is being dropped, a beat with ``in_first`` = 1 ends the drop
and starts a new packet, without a second error word.

The order check of a Gram packet is made on its header beat, before any wait
for its fill bank (Section 7). Only the ingress changes the count, so the
outcome is the same as after the wait. A table write that passes its header
checks invalidates the lane's prefetched entries when it ends, whether it ends
good or malformed.

6 Register state
----------------

6.1 Carrier state
~~~~~~~~~~~~~~~~~

Each carrier c (0 to 3) has the state listed below. Its fill bank is
bank 2c + ``fill_sel``.

==============  ======  ==============  ===========================================
Register        Bits    Reset           Changed by
==============  ======  ==============  ===========================================
``snr``         16      0               SNR packet of carrier c
``fill_sel``    1       0 (bank 2c)     flipped by a good commit of carrier c
count           7       0               Gram for subband 0 sets 1, Gram for
                                        subband s = count sets s + 1, every commit
                                        clears it
in use          1 per   0               set for the fill bank by a good commit,
                bank                    cleared when that job retires
==============  ======  ==============  ===========================================

A job retires when the result word of its last subband has entered the
report's result queue. The count of accepted Gram packets is at most 64.

6.2 Lane state
~~~~~~~~~~~~~~

Each lane l has the state listed below.

==================  ==========  ==============  ======================================
Register            Bits        Reset           Changed by
==================  ==========  ==============  ======================================
active count        9           0               good table write for lane l
table contents      256 x 64    not reset       payload beats of table writes,
                                                and a scan shift
prefetched entries  4 entries   invalid         invalidated when a table write to
                                                lane l ends
==================  ==========  ==============  ======================================

After reset every active count is 0, so a commit is malformed (ERR_EMPTY) until
a table write has set a count. The table contents survive a core reset, and a
table write with n = 0 can enable them again. A scan shift writes them at
random.

6.3 Monitor and report state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor registers and the counters of the report stream are listed below.

=====================  ====  =====  =================================================
Register               Bits  Reset  Changed by
=====================  ====  =====  =================================================
monitor enable         1     0      monitor control packet
monitor trim           8     0      monitor control packet
sample sequence        4     0      incremented at each sample loaded into the port
monitor count          12    0      binary value of each sample loaded
result sequence        7     0      incremented at each result word, modulo 128
error sequence         7     0      incremented at each error word, modulo 128
outstanding jobs       4     0      +1 at a good commit, -1 when a job retires
=====================  ====  =====  =================================================

7 Ordering and stalls
---------------------

Packets are decoded one at a time in arrival order, and a packet that waits
holds back every packet behind it. A packet waits at its header in three cases.

* A table write that passes its header checks waits until every earlier job has
  retired (outstanding jobs = 0).
* A Gram packet whose header passes the order check and has no ``in_last``
  waits while its carrier's fill bank is in use.
* A malformed packet waits until its error word has room in the error queue.

Good SNR, monitor control and commit packets never wait. The job queue holds
eight jobs and cannot overflow, because a carrier has at most two jobs
outstanding. ``in_ready`` falls when the input skid buffer fills behind a
waiting packet.

Result words leave in commit order, and within a job in subband order, one per
subband. Error words leave in the order of the malformed packets.

A low ``rpt_ready`` holds the report words back. The result queue then fills,
the scorer stalls, jobs stop retiring, and a Gram packet for a bank in use or a
table write waits. ``in_ready`` can therefore stay low for as long as
``rpt_ready`` stays low.

8 Shared addresses and resources
--------------------------------

The table below gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two Gram packets to one bank
     - They take effect in arrival order. A packet for subband 0 restarts the
       bank and overwrites word 0. A packet for the subband equal to the
       carrier's count is written. Any other subband, a repeated one included,
       is malformed (ERR_ORDER) and leaves the bank and the count unchanged.
   * - A Gram packet and a search of the same bank
     - They never meet. The Gram packet waits while its fill bank is in use,
       and a search reads only banks in use. A write to one bank of a carrier
       and a search of the other bank use different macros and go ahead in the
       same cycle.
   * - A table write and a running job
     - They never meet. The table write waits until every earlier job has
       retired, and later commits are decoded only after it ends. Every job
       sees the tables and active counts as they stood at its commit.
   * - A lane fetch and a scorer read on one table
     - The scorer's read wins and is never refused, with its data one cycle
       later. The lane's fetch goes ahead in a later cycle, and its four
       prefetched entries keep the lane computing meanwhile. Both read the same
       contents, because no table write runs while a job is outstanding.
   * - A table write and a lane fetch on one table
     - The table write wins. It runs only while no job is outstanding, and it
       invalidates the lane's prefetched entries and any fetch in flight when
       it ends, so the next job reads the new entries.
   * - A lane write and a sorter read on one list
     - The lane's write wins, and the sorter repeats its read in a later cycle.
       They never address the same word, because the sorter reads only words
       already written and a lane stops writing before its list is full.
   * - Lane and scorer reads of the Gram banks
     - The Gram store makes one read per cycle. When both wait, the reads
       alternate. Both read banks in use, whose contents do not change.
   * - Result and error words at the report
     - The order between the two kinds is free. Within each kind the order of
       Section 7 holds, and the sequence fields number the words. A waiting
       word of one kind is never held back indefinitely by words of the other.
   * - Monitor control packets during searches
     - The packet takes effect when decoded. Searches, result words and error
       words are not affected.
   * - An SNR packet and a commit of the same carrier
     - They take effect in arrival order. The SNR value applies to commits
       that arrive after it.

9 Report words
--------------

Bit 63 of ``rpt_data`` tells a result word (0) from an error word (1).

9.1 Result word
~~~~~~~~~~~~~~~

One result word is sent for every subband of every job, in the format below.

=========  =====  ===============================================================
Bits       Width  Field
=========  =====  ===============================================================
[63]       1      0
[62:61]    2      carrier
[60:55]    6      subband
[54:53]    2      rank - 1 of the winner
[52:37]    16     precoder index of the winner, from its table entry
[36:21]    16     exact score C of the winner, units of 2^-10
[20:18]    3      exact scores run (1 to 4)
[17:15]    3      winner's lane
[14:7]     8      winner's table entry index
[6:0]      7      result sequence, result words modulo 128 since reset
=========  =====  ===============================================================

9.2 Error word
~~~~~~~~~~~~~~

One error word is sent for every malformed packet, in the format below.

=========  =====  ===============================================================
Bits       Width  Field
=========  =====  ===============================================================
[63]       1      1
[62:61]    2      carrier field [5:4] of the header
[60:57]    4      error code (Section 5)
[56:53]    4      type field [3:0] of the header
[52:46]    7      error sequence, error words modulo 128 since reset
[45:0]     46     header beat bits [45:0]
=========  =====  ===============================================================

10 Monitor port
---------------

``mon_data`` is ``{sample_seq[3:0], count[11:0]}``, where ``count`` is the last
monitor count in binary and ``sample_seq`` is incremented with each new sample.
It is 0 after a core reset and holds its value while the monitor is disabled.
A toggle that the first synchronizer stage caught at least two edges before
the enable register clears is still reported, at the latest at the edge after
it clears. A later toggle is dropped. The sequence continues from its last
value when the monitor is enabled again.

The enable and trim registers drive the monitor macro directly. While the
enable is clear the strobe is ignored. After the enable rises, the first
three cycles build the reference, and the first sample
reported is the first strobe toggle after them. A sample whose strobe toggles
within those three cycles becomes the reference and is not reported.

``mon_data`` changes 4 or 5 rising edges of ``clk`` after the strobe toggles at
the macro pins, and never later than the fifth edge. Every sample is reported
when successive strobe toggles are more than three ``clk`` periods (2,667 ps)
apart, because the count is taken one period after the edge that catches the
strobe.

11 Resets
---------

11.1 Core reset
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 8 ``clk`` cycles, with ``clk``
running. It is synchronized by two flip-flops, so each of its edges takes
effect two rising edges later, or three when it falls inside the first
stage's setup and hold window.

``in_ready`` and ``rpt_valid`` are low in every cycle that ends at an edge at
which the logic behind the ports takes its reset. They fall after the second
rising edge after ``rst_n`` falls (the third, with the window), so no transfer
takes place at an edge at which that logic takes its reset. A beat
transferred after ``rst_n`` falls may be lost with the packet it belongs to.
A report word transferred before ``rpt_valid`` falls is complete.

The first cycle after reset begins at the second rising edge after ``rst_n``
rises (the third, with the window). Both ports stay closed until then.

A core reset has the effects below.

* Every register of Section 6 takes its reset value. Each carrier's fill bank
  becomes bank 2c, no bank is in use, and every active count is 0.
* Queued and running jobs, the packet being received, and the words in the
  result and error queues are discarded. No word is sent for them.
* The Gram banks, hypothesis tables and survivor lists keep their contents.
* The monitor enable is cleared, which also resets the monitor (Section 11.2),
  and ``mon_data`` becomes 0.
* The sequence fields of both report word kinds start again from 0.
* The ingress drops beats until one with ``in_first`` = 1, without error
  words, and takes that beat at once, as outside a packet.

11.2 Monitor reset
~~~~~~~~~~~~~~~~~~

The monitor's strobe domain has no reset input. It is reset by clearing its
enable, either with a monitor control packet whose enable bit is 0 or by a core
reset. The minimum length is one ``clk`` cycle, which every clear gives,
because the reference is rebuilt from samples taken with the enable set. While
the enable is clear the macro stops and drops code and strobe to 0, the strobe
is ignored and ``mon_data`` holds its value, as Section 10 states. A monitor
reset has no effect on the streams, the searches or the other registers.

11.3 Resets together
~~~~~~~~~~~~~~~~~~~~

A core reset always resets the monitor as well. When a monitor control packet
and a core reset meet, the core reset wins, and the enable stays clear until a
monitor control packet after the reset sets it. A core reset in any cycle
between a strobe toggle and the port load discards that sample, and
``mon_data`` stays 0.

11.4 First cycle after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the first cycle after reset ``in_ready`` is high, ``rpt_valid`` is low and
``mon_data`` is 0. A beat offered in that cycle is transferred at its end. It
starts a packet if it has ``in_first`` = 1, and is dropped otherwise.
``rpt_valid`` stays low until a report word exists.

12 Throughput and latencies
---------------------------

12.1 Throughput
~~~~~~~~~~~~~~~

With balanced tables of N columns per lane per subband and N at least 340, the
block sends one result word every N cycles in steady state, and its input
stream carries one three-beat Gram packet per subband. Below 340 columns the
scorer sets the rate, at up to 340 cycles per subband. The condition and the
throughput figure are defined in the specification, Section 6.

12.2 Latencies
~~~~~~~~~~~~~~

The fixed latencies at the ports are listed below.

=========================================  ======================================
From                                       To, latency
=========================================  ======================================
``rst_n`` falls                            ``in_ready`` and ``rpt_valid`` low,
                                           after 2 rising edges (3 with the
                                           synchronizer window)
``rst_n`` rises                            first cycle after reset, with
                                           ``in_ready`` high, after 2 rising
                                           edges (3 with the window)
Strobe toggle at the macro pins            ``mon_data`` change, 4 or 5 edges
Enable rises                               reference valid, 3 edges
=========================================  ======================================

The latency from a commit to its result words is not fixed. It depends on the
table sizes and on the jobs queued ahead, so the testbench checks the content
and order of the result words and the rate of Section 12.1, not their cycle.

13 Revision cbs4_rank_eco
-------------------------

The revision ``cbs4_rank_eco`` of ``cbs4_top`` adds a rank restriction
packet (specification, Section 15). Only that revision has it. In ``cbs`` and
``cbs4``, and in the grade ``cbs4_fast``, type 6 is malformed (ERR_TYPE). The
revision keeps every port, every other packet and the meaning of every other
header bit, so a sender that is legal for ``cbs4`` gets the same words from the
revision.

13.1 Rank restriction packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The packet is added to the table of Section 4.2 as listed below.

====  ================  ==========================================  ======================  ==========
Type  Packet            Header fields                               Payload                 Length
====  ================  ==========================================  ======================  ==========
6     Rank restriction  exclusion [19:16], bit r - 1 excludes       none                    1 beat
                        rank r
====  ================  ==========================================  ======================  ==========

The carrier field [5:4] is used, and other header bits are ignored. A good
packet stores the exclusion for the carrier, and the carrier's next good
commit gives it to its job. Jobs already queued keep the exclusion they were
given. A good packet never waits.

13.2 Malformed packets
~~~~~~~~~~~~~~~~~~~~~~

ERR_TYPE is given when the type is not 1 to 6. A restriction packet whose
header beat has no ``in_last`` is ERR_LONG and is not applied, as an SNR
packet. No other check applies to it.

13.3 Register state
~~~~~~~~~~~~~~~~~~~

Each carrier c has the register below in addition to those of Section 6.1.

==============  ======  ==============  ===========================================
Register        Bits    Reset           Changed by
==============  ======  ==============  ===========================================
exclusion       4       0               rank restriction packet of carrier c
==============  ======  ==============  ===========================================

Every queued and running job holds the exclusion it was given at its commit.

13.4 Screening with an exclusion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Entries whose rank is excluded for the job are screened in the same cycles as
the others, so the timing of a job does not depend on its exclusion. They
never become candidates, and the result word reports the best remaining
hypothesis by the rules of the specification, Section 2.8.

When no hypothesis of a subband remains, its result word is sent in its place
in subband order with the fields below, and the job retires as usual. An
exclusion of 4'b1111 gives such a word for every subband.

=========  =====  ===============================================================
Bits       Width  Field, subband without a remaining hypothesis
=========  =====  ===============================================================
[63]       1      0
[62:61]    2      carrier
[60:55]    6      subband
[54:21]    34     0 (rank, precoder index and exact score)
[20:18]    3      exact scores run, 0
[17:7]     11     0 (lane and entry index)
[6:0]      7      result sequence
=========  =====  ===============================================================

13.5 Shared resources
~~~~~~~~~~~~~~~~~~~~~

The rows below are added to the table of Section 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A restriction packet and a commit of the same carrier
     - They take effect in arrival order. The exclusion applies to commits
       that arrive after it.
   * - A restriction packet and an SNR packet of the same carrier
     - They are independent. The next good commit takes both values.
   * - A restriction packet during searches
     - The packet takes effect when decoded. Queued and running jobs keep
       their exclusions, and their result words are not affected.

13.6 Resets
~~~~~~~~~~~

A core reset clears every carrier's exclusion to 0 and discards the
exclusions of queued and running jobs together with the jobs. The first
commit after a reset therefore searches every rank unless a restriction
packet for its carrier came before it.

14 Revision cbs4_scale_eco
--------------------------

The revision ``cbs4_scale_eco`` of ``cbs4_top`` is the rank restriction
revision of Section 13 with one more commit check (specification,
Section 16). A carrier's four rank scales are s_r = (snr x N_r) >> 16 with
N = 16384, 8192, 5461 and 4096, so every scale is 0 exactly when the stored
``snr`` is below 4. A search at a zero scale scores every hypothesis 0 and
reports a capacity of 0 for every subband, so the revision refuses such a
commit. Every port, every other packet and every other code are as in
Section 13.

14.1 Error code ERR_SCALE
~~~~~~~~~~~~~~~~~~~~~~~~~

The row below is added to the error table of Section 5.

.. list-table::
   :header-rows: 1
   :widths: 12 5 33 25 25

   * - Code
     - Value
     - Condition
     - Applied
     - Not applied
   * - ERR_SCALE
     - 9
     - A commit passes the ERR_COUNT and ERR_EMPTY checks while its
       carrier's stored ``snr`` is below 4 (``snr[15:2]`` = 0).
     - The count is cleared to 0.
     - No job is queued. The fill bank and the bank's in-use bit are kept.

The error word has the layout of Section 9.2 with code 9, the commit's
carrier and type, and the header beat. ERR_SCALE is decided last: a commit
is checked for ERR_COUNT, then ERR_EMPTY, then ERR_SCALE, and a commit that
fails either of the first two is reported with that code.

14.2 Ordering and stalls
~~~~~~~~~~~~~~~~~~~~~~~~

ERR_COUNT and ERR_EMPTY are decided on the header beat without waiting for
the job queue, as in Section 5. ERR_SCALE is decided where a good commit is
queued, under the same condition of a free job queue entry, and the commit
is then reported instead of queued. Because the job queue cannot be full
when a commit is decoded (Section 7), a good commit never waits at the
ports, and a malformed one waits only for room in the error queue. An
ERR_SCALE word comes in the cycle in which a good commit would have been
queued. The testbench holds the queue full from inside the block to show
that a commit that fails the check waits as a good one does.

14.3 Register state
~~~~~~~~~~~~~~~~~~~

The carrier state of Section 6.1 is unchanged. An SNR packet of any value,
0 included, is still accepted and stored, so a carrier can be given a valid
``snr`` after an ERR_SCALE and then committed again. After a reset every
``snr`` is 0, so the first commit of a carrier with no SNR packet since the
reset is ERR_SCALE once a table write has set an active count (without one,
ERR_EMPTY comes first). The lanes' bounds are not 0 below ``snr`` = 4,
because the column log term rounds up, and only the exact scores are.

14.4 Packet types and codes by level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists which packet types are accepted and which error codes
can be given at each level.

===================  ============  ===========
Level                Packet types  Error codes
===================  ============  ===========
``cbs``              1 to 5        1 to 8
``cbs4``             1 to 5        1 to 8
``cbs4_fast``        1 to 5        1 to 8
``cbs4_rank_eco``    1 to 6        1 to 8
``cbs4_rank_spare``  1 to 6        1 to 8
``cbs4_scale_eco``   1 to 6        1 to 9
``cbs4_lp``          1 to 5        1 to 8
===================  ============  ===========

15 Low-power grade cbs4_lp
--------------------------

The top module ``cbs4_lp_top`` has the ports of ``cbs4_top`` (Section 2),
and every port, register visible at a port and output behaves exactly as at
``cbs4_top`` in every cycle, including the cycles of reset and the first
cycle after it. The clock gates in front of the SRAM macros and on the
register enables change only which clock edges reach a macro or a register
group, never a value that a port shows. A macro's clock edge is suppressed
only in cycles in which its ``ce_in`` is low, and a gated register group
only in cycles in which it holds its value.

While ``scan_en`` is high every clock gate is open, so the scan chains
shift as at ``cbs4_top``. The scan chains hold the same
registers in another order, set by the layout, so the bits seen at
``scan_out`` during a shift differ from those of ``cbs4_top``.

The lock-step run (``make lockstep``) drives ``cbs4_top`` and
``cbs4_lp_top`` with the same inputs, with ``scan_en`` low, and compares
``in_ready``, ``rpt_valid``, ``rpt_data``, ``mon_data`` and ``scan_out`` in
every cycle: the sustained workload and three random seeds that replay
every case of ``tests/cases/cbs4`` in a drawn order, with random valid gaps,
back-pressure on ``rpt_ready`` and resets of the minimum length in
mid-traffic. ``make lockstep-bad`` shows that a copy whose table gate
misses a fetch fails it.
