=======================
Upmixer interface
=======================

This is what the block shows at its ports: the pins, the messages on the two
streams, the configuration registers and the outcome wherever two requests
meet. It is written to verify from.

Ports
=====

================================  ====  =====  ==========================================
Port                              Dir   Width  Function
================================  ====  =====  ==========================================
``clk``                           in    1      core clock, 1.125 GHz
``rst_n``                         in    1      reset, active low, asynchronous
``ref_tick``                      in    1      hop tick from the 27 MHz station reference, asynchronous
``fs_in_valid``                   in    1      input stream beat valid
``fs_in_ready``                   out   1      input stream beat accepted
``fs_in_last``                    in    1      last beat of a message
``fs_in_data``                    in    128    input beat
``fs_out_valid``                  out   1      output stream beat valid
``fs_out_ready``                  in    1      output stream beat accepted
``fs_out_last``                   out   1      last beat of a message
``fs_out_data``                   out   128    output beat
``job_cmd_valid``                 in    1      job command valid
``job_cmd_ready``                 out   1      job command accepted
``job_cmd_pair``                  in    8      pair number
``job_done_valid``                out   1      completion report valid
``job_done_ready``                in    1      completion report accepted
``job_done_pair``                 out   8      pair number
``job_done_status``               out   2      bit 0 message error, bit 1 repeated command
``job_done_stamp``                out   32     hop count 31:16, cycles since the last tick / 64 in 15:0
``scan_en``                       in    1      scan shift enable
``scan_in``                       in    16     scan chain inputs
``scan_out``                      out   16     scan chain outputs
================================  ====  =====  ==========================================

A beat moves on a stream, and a command or report on job control, in a cycle
where valid and ready are both high at the rising edge of ``clk``. Valid must
not depend on ready, and data must hold while valid is high and ready low.

Messages on ``fs_in``
=====================

Every message starts with a header beat whose bits 127:124 give its type, and
ends with the beat that has ``fs_in_last`` high.

======  ===================  ==========================================================
Type    Message              Header fields
======  ===================  ==========================================================
1       job                  pair in 7:0
2       configuration write  first word address in 15:0, word count in 31:16
3       configuration read   first word address in 15:0, word count in 31:16
======  ===================  ==========================================================

Bits that these tables do not name are ignored.

Job message
-----------

641 beats: the header, 256 frame beats, 128 context beats and 256 tail beats.

==============  ===========  ========================================================
Beats           Section      Contents of beat ``i`` of the section
==============  ===========  ========================================================
1 to 256        frame        samples ``2i`` and ``2i+1``: left ``2i`` in 23:0, right
                             ``2i`` in 47:24, left ``2i+1`` in 87:64, right ``2i+1`` in 111:88
257 to 384      context      context words of bins ``2i`` (63:0) and ``2i+1`` (127:64)
385 to 640      tail         tail word ``i`` (values ``5i`` to ``5i+4``, 24 bits each)
==============  ===========  ========================================================

Samples are 24-bit signed. The context
word of a bin holds its hop-smoothed statistics: left power in 15:0, right
power in 31:16, cross-power real part in 47:32 and imaginary part in 63:48
(formats in the specification, section Number formats). The tail value order
is given in the specification, section Overlap-add.

The ingest accepts frame and context beats at one every two cycles, since it
writes one windowed point or one context word a cycle.

Configuration write
-------------------

The header is followed by one beat for each word, the word in bits 31:0. Word
addresses are in the register map below. Each word takes the next address, and
0xFFFF is followed by 0x0000. A write to a read-only or reserved address is
dropped.

Configuration read
------------------

The header is the only beat. The block answers on ``fs_out`` with a header
beat of type 3 (the same address and count) followed by one beat for each word,
the word in bits 31:0. The words are read from successive addresses as in a
write, 0xFFFF followed by 0x0000.

Messages on ``fs_out``
======================

=======  ==============================  ======================================
Type     Message                         Beats
=======  ==============================  ======================================
1        job result, pair in 7:0         header, 128 context, 256 audio, 256 tail
3        configuration read answer       header, one beat a word
=======  ==============================  ======================================

The context beats of a result carry the new context words in the input
layout. Audio beat ``i`` carries values ``5i`` to ``5i+4`` of the value order
(left and right of samples 0 to 255, then left and right surround, then
center), value ``v`` of the beat in bits ``24v+23:24v``. The tail beats carry
the new tail words in the input layout, so the frame store returns them
unchanged with the next hop of the pair.

Bits that these tables do not name are zero.

Job control
===========

The scheduler commands a job with ``job_cmd``, then the DMA sends that pair's
job message on ``fs_in``. After the last beat of the job's result message has
been accepted on ``fs_out``, the block reports the job on ``job_done``. Reports
come in the order of completion, which is the order of the job messages.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - command for a pair with no job pending
     - accepted, pair marked commanded
   * - command for a pair already commanded, accepted before the edge at
       which the last beat of its job's result is accepted
     - accepted, the job's report carries status bit 1, and one report
       follows
   * - command for a pair on the edge at which the last beat of its job's
       result is accepted, or later
     - accepted, the pair is marked commanded for its next job message, and
       the finishing job's report does not count it
   * - job message for a commanded pair
     - the job runs, then one report
   * - job message for a pair not commanded
     - consumed to its last beat without writing any memory, no job, no
       result, the error counter counts it
   * - job message cut short or too long
     - the job runs on what arrived (the rest of its memories keep older
       data), beats after beat 640 are dropped, its result is sent in full,
       its report has status bit 0, and the error counter does not count it
   * - message of an unknown type
     - consumed to its last beat, counted

The frame store and scheduler must treat a report with status bit 0 as a
failed hop: the result's context and tail are not stored, and the pair keeps
its previous context.

The block keeps a command for every pair, so all 256 pairs can be commanded
at once, ahead of their job messages.

A job header is judged once, at the edge at which the block takes it up
(edge E below), and not when its beat is accepted on ``fs_in``. With the
block idle, E is the fourth edge after the one that accepted the header beat.
E comes later while the message before it is still being taken in, and while
a configuration read is answered, because every message then waits at its
header until the last beat of the answer has entered the output FIFO. The
header counts as commanded when both of these hold at edge E - 2:

* A command for its pair has been accepted on ``job_cmd`` at that edge or
  before, and no report has spent it as a repeated command.
* Every earlier job of the pair has had the last beat of its result accepted
  on ``fs_out`` before that edge.

A command accepted up to two edges after the header beat therefore always
counts, and so does one accepted while the header waits, up to edge E - 2. A
command at edge E - 1 or later comes too late. The message is then consumed as
one for a pair not commanded, and the command stays for the pair's next job
message.

The block keeps up to two reports that ``job_done_ready`` has not taken. A
report waits from the cycle in which the last beat of its result is accepted.
While two wait, the next job result is sent up to its last audio beat (beat
384 of the message), and its first tail beat (beat 385) is offered only after
a report has been taken. Messages behind that result wait with it, since
``fs_out`` keeps message order, and a third report never waits. For example,
with reports 1 and 2 waiting, the result of job 3 sends its header, context
and audio beats and then stops until the scheduler takes report 1.

Ordering of requests
====================

Ordering follows ``fs_in`` alone.

* A configuration write or read waits at its header until every job whose
  header came before it has sent its last result beat. Jobs behind it wait for
  it. A job therefore never sees a mix of settings.
* A configuration read answer is never interleaved with a job result.
* Jobs run one at a time in message order. The next job's message is accepted
  while the current job runs, one section at a time as its memory is handed
  over (see the specification, section Engine schedule).
* A cut-off configuration write leaves the words before the cut written and the
  rest unchanged, and counts an error. A write with extra beats writes the
  counted words and counts an error. A read with extra beats is answered and
  counted, and its own answer of the error counter includes that count.
* A command on ``job_cmd`` is never held back by ``fs_in`` or ``fs_out``.
  ``job_cmd_ready`` is low only in reset.

Reset
=====

``rst_n`` is asynchronous at the pin and synchronized inside. The block enters
reset 4 cycles after ``rst_n`` falls and leaves it 4 cycles after ``rst_n``
rises. The minimum low time of ``rst_n`` is 8 cycles of ``clk``. While the
internal reset is asserted, ``fs_in_ready``, ``job_cmd_ready``,
``fs_out_valid`` and ``job_done_valid`` are low.

A reset cancels every commanded job, every open message in both directions and
every pending report. It clears the configuration registers to their reset
values and the error counter to zero. It leaves the window memory and the other
memories as they were. The first cycle after the internal reset releases is a
normal cycle in which a beat, a command or a report may move.

A reset also clears the hop count and the cycle count of the completion
stamp. The two-flop synchronizer of ``ref_tick`` keeps running through reset,
and the tick's edge detector leaves reset as if the tick had been high, so a
tick that is already through the synchronizer when the internal reset releases
is not counted. At the pins, with edge P the first rising edge of ``clk`` that
samples ``rst_n`` high (the block's flops see the internal reset up to edge
P + 3, and P + 4 is the first normal edge):

* a tick that ``ref_tick`` holds high from edge P + 2 or earlier is not
  counted, and the hop count first rises with the next tick;
* a tick first sampled high at edge P + 3 or later is counted once, like any
  other tick. The hop count reads 1 from edge P + 5 on, two edges after the
  tick's first sample, and the cycle field counts from there.

Since ``ref_tick`` is asynchronous, a tick that rises close to edge P + 2 may
fall on either side. Until the first counted tick a stamp reads hop count 0,
and its cycle field gives the cycles since the internal reset released,
divided by 64. For example, a job whose last result beat is accepted 6,430
cycles after the reset, with no tick since, is stamped 0x00000064.

Configuration registers
=======================

Word addresses. Reset values are given; every register reads back what was
written, in the bits named.

===========  ======================  ============  ===================================
Address      Register                Reset         Bits
===========  ======================  ============  ===================================
0x000-0x0FF  window                  (memory)      coefficient ``2i`` in 15:0, ``2i+1`` in 31:16
0x100        capability (read only)  see bits      revision 3:0 (0xA or 0xB), lanes 7:4, version 15:8 = 1
0x101        error counter (RO)      0             15:0, saturating
0x102        hop shift ``a``         2             3:0
0x103        cross-bin shift ``b``   2             2:0
0x104        decorrelation seeds     0xA75B1135    left add 7:0, left mul 15:8, right add 23:16, right mul 31:24
0x105        transient ratio ``k``   0             3:0, ratio ``2**k``, 0 is off; revision B, reads 0 in A
0x106        fast-attack shift       0             3:0; revision B, reads 0 in A
0x107        surround floor          0             9:0; revision B, reads 0 in A
0x120-0x13F  pan curve, index 0-31   formula       ``pc`` 9:0, ``pl`` 19:10, ``pr`` 29:20
0x140-0x14F  coherence curve 0-15    formula       ``cf`` 9:0, ``cs`` 19:10
===========  ======================  ============  ===================================

Reset values of the curves: ``pl[i] = min(1023, 64 i)``,
``pr[i] = min(1023, 64 (31 - i))``, ``pc[i] = max(0, 1023 - 128 |i - 16|)``,
``cf[c] = 1023 - 48 c``, ``cs[c] = 48 c``.

Other addresses read as zero and ignore writes. The window memory has no reset
value: it must be written after power-up before the first job.

Erratum of release 1.1
======================

In revisions A and B (capability version field 1) the cycle field of
``job_done_stamp`` counts units of 64 cycles, and its counter saturates
4,194,303 cycles (3.73 ms) after the tick, where the field reads 0xFFFF. A hop
is 256 samples, so at 96 kHz the field covers the whole hop, but at 48 kHz and
44.1 kHz a job that finishes in the last part of a hop (after 70% and 64% of
it) reads 0xFFFF. Revisions A1 and B1 count units of 256 cycles and read
version field 3.

=========  ========  ===================  ====================
Rate       Hop (ms)  Hop in units of 64   Hop in units of 256
                     cycles               cycles
=========  ========  ===================  ====================
96 kHz     2.67      46,875               11,718
48 kHz     5.33      93,750               23,437
44.1 kHz   5.80      102,040              25,510
=========  ========  ===================  ====================

The hop lengths in units are taken at 1.125 GHz. The field holds at most
65,535 units.
