=====================================
Upmixer block specification
=====================================

The upmixer turns one stereo pair into five channels (center, left, right,
left surround, right surround) by short-time spectral analysis. One instance
serves all 256 stereo pairs of the frame synchronizer at up to 96 kHz. For each
pair and hop the frame-store DMA sends one job message on ``fs_in``, and the
block answers with one result message on ``fs_out``: the pair's new
hop-smoothed statistics, 256 samples of each output channel and the new
overlap-add tail. The block is one flat ASAP7 level, ``upmixer``, clocked by
``clk`` at 1.125 GHz, with 14 SRAM macros.

The reference model (``model/upmixer_model.py``) is the executable form of the
arithmetic in this document. Where a sentence here and the model disagree, the
model is wrong and is fixed.

Message formats, registers and the ordering rules at the ports are in the
Upmixer interface. This document covers the inside of the block.

Overview
========

Units
-----

================  ==============================================================
Unit              Job
================  ==============================================================
``umx_link_in``   two-entry skid buffer on ``fs_in``, registered ready
``umx_ingest``    message decoder, windowing, frame store, context store, window
``umx_fft``       sequencer, two butterfly lanes, eight register-file banks
``umx_stats``     spectrum separation, powers, hop smoothing, cross-bin smoothing
``umx_steer``     coherence and panning, five gains, decorrelation, packing
``umx_ola``       overlap-add, tail memory, audio and tail beats
``umx_link_out``  output FIFO and two-entry skid buffer on ``fs_out``
``umx_jobctl``    command table, completion reports, hop tick and time stamp
``umx_config``    configuration registers, readback, error counter
================  ==============================================================

Wrappers: ``umx_rf128x64`` (two-port register file), ``umx_ram256x64``,
``umx_ram256x128``, ``umx_ram256x32`` (single-port SRAMs), ``umx_clock_gate``
(ICG) and ``umx_sync`` (two-flop synchronizer).

Data flow of one job
--------------------

#. The ingest multiplies each input sample by its window coefficient and
   stores the frame as 512 complex points (left in the real part, right in the
   imaginary part) in the frame store.
#. The engine runs the forward transform F on the packed frame.
#. Pass 1 visits bins 0 to 256 in increasing order. The statistics unit
   separates the left and right spectra, forms the instantaneous powers and
   the cross-power, updates the hop-smoothed context (sent out on ``fs_out``)
   and smooths across bins. The steering unit turns the smoothed statistics
   into gains and writes the packed spectrum of the front left and right
   channels for the inverse transform I1.
#. I1 runs. Its last stage feeds the overlap-add, which sends left and right
   audio.
#. Pass 2 visits the bins again, reading the stored bin statistics, and
   writes the packed spectra of the surrounds (I2) and of the center (I3).
#. I2 and I3 run, and the overlap-add sends the surround and center audio.
#. The tail memory, which now holds the new tail, is read out to ``fs_out``.

Number formats
==============

All arithmetic is on two's complement integers. ``>>>`` is an arithmetic
(flooring) right shift. ``bitlen(v)`` is the number of bits of a non-negative
``v`` (0 for 0). ``round_shift(v, n)`` is ``(v + 2**(n-1)) >>> n``.
``sat24(v)`` clamps to the range -2**23 to 2**23-1.

============================  ===================================================
Quantity                      Format
============================  ===================================================
input sample                  24-bit signed
window coefficient            16-bit unsigned, value ``w / 65536``
packed point                  32-bit signed real and imaginary parts, one 64-bit
                              word (real in bits 31:0)
twiddle                       18-bit signed, ``round(65536 cos)``, ``round(65536 sin)``
gain                          10-bit unsigned, value ``g / 1024``
statistic, fixed              64-bit signed, used inside the statistics unit
power, stored                 16 bits: exponent 15:10, mantissa 9:0,
                              value ``m << min(e, 53)``
cross-power, stored           16 bits: sign 15, exponent 14:9, mantissa 8:0,
                              value ``±(m << min(e, 54))``
============================  ===================================================

Each stored statistic has its own exponent, so a channel 50 dB below the other
keeps ten bits of mantissa. Encoding a non-negative fixed value ``v`` as a
power: ``e = max(0, bitlen(v) - 10)``, ``m = v >> e``. Encoding a signed value
with a ``k``-bit mantissa: sign ``v < 0``, ``a = |v|``,
``e = max(0, bitlen(a) - k)``, ``m = a >> e``. Every statistic that the block
computes stays below 2**61 in magnitude (see Bounds). A context word from
outside can decode to nearly 2**63, so the hop-smoothing difference
``I - S_old`` is formed with 65 bits.

Windowing
=========

The windowed point for sample ``n`` (0 to 511) of channel ``c`` is
``x_c[n] = round_shift(s_c[n] * w[n], 19)``. Its magnitude stays below 2**20.
Rounding, not flooring, keeps a half-LSB offset out of the lowest bins of quiet
programme. The
packed frame point is ``z[n] = x_L[n] + j x_R[n]``. We take the analysis window
alone, with no synthesis window, so a window whose halves add to about one
(``w[n] + w[n+256]`` near 65536, such as a Hann window sampled half a sample
off its centre) reconstructs the input at the largest gain, 1022/1024, within
the rounding of the transforms. The test cases use that window.

Transforms
==========

All four transforms are 512-point radix-2 and run in place in one register-file
set of four banks. ``W(e) = exp(-2 pi j e / 512)`` for twiddle index ``e`` from 0
to 255, with ``C[e] = round(65536 cos(2 pi e / 512))`` and
``S[e] = round(65536 sin(2 pi e / 512))``.

Complex multiply by the forward twiddle ``(C - jS)`` of ``x = xr + j xi``:
``(xr C + xi S) + j (xi C - xr S)``. By the inverse twiddle ``(C + jS)``:
``(xr C - xi S) + j (xi C + xr S)``. Products are exact (51 bits).

Forward transform F (decimation in time)
----------------------------------------

F takes its input in bit-reversed position order and leaves ``X[k]`` at
position ``k``. Stage ``s`` (0 to 8) has span ``h = 2**s`` and pairs position
``p`` (bit ``s`` of ``p`` clear) with ``p + h``, with twiddle index
``e = (p mod h) << (8 - s)``. With ``a`` at ``p`` and ``b`` at ``p + h``::

    t = round_shift(fwd_multiply(b, e), 16)
    a' = a + t
    b' = a - t

Stage 0 reads the frame store. Position ``2m`` holds ``z[r]`` and position
``2m+1`` holds ``z[r+256]``, where ``r = bitrev8(m)``, so each stage 0
butterfly reads address ``r`` of both frame banks at once (twiddle 1).

Inverse transforms I1, I2, I3 (decimation in frequency)
--------------------------------------------------------

Each inverse takes ``Y[t]`` at position ``t`` and leaves ``y[n]`` at position
``bitrev9(n)``. Stage ``s`` (0 to 8) has span ``h = 256 >> s`` and pairs
position ``p`` (bit ``8 - s`` clear) with ``p + h``, with
``e = (p mod h) << s``::

    a' = (a + b) >>> 1
    b' = round_shift(inv_multiply(a - b, e), 17)

so the inverse includes the factor 1/512. The last stage pairs positions
``2m`` and ``2m+1``, which are ``y[n]`` and ``y[n+256]`` for
``n = bitrev8(m)``. The engine runs the last stage in natural order of ``n`` and
hands both results to the overlap-add.

Bounds
------

``|x_c[n]| < 2**20``, so each part of ``X[k]`` is below ``512 * 2**20.5 <
2**29.5``, and the forward transform needs no scaling. A clipped full-scale
square wave (left ``++----++``, right ``++++----`` repeating every 8 samples,
under a Hann window) gives ``|Re X[64]|`` about 2**28.3, within range. The
separated spectra ``L`` and ``R`` below are below 2**29.5 per part, every gain
is below 1, and each inverse stage halves, so the inverse data also stay within
32 bits.

Bank map
--------

Position ``p`` (9 bits) lives in bank ``parity(p) + 2 * p[7]`` at address
``{p[8], p[6:1]}``. With two lanes, lane 1 takes the butterfly whose first
position is ``p XOR 2**7`` (``p XOR 1`` in the stage whose span bit is 7), so
the four reads and four writes of a cycle fall in four different banks in
every stage of both transform kinds. Positions ``k`` and ``512 - k`` also lie
in different banks for every ``k`` from 1 to 255, so a pass reads two points
and writes two points of one set in a cycle without conflict. The model checks
every access of the schedule against this map.

Statistics (pass 1)
===================

Pass 1 visits ``k`` = 0 to 256. From ``X[k] = (xr, xi)`` and
``X[512-k] = (yr, yi)`` (both position 0 for ``k = 0``, both position 256 for
``k = 256``)::

    Lr = (xr + yr) >>> 1      Li = (xi - yi) >>> 1
    Rr = (xi + yi) >>> 1      Ri = (yr - xr) >>> 1

Instantaneous statistics, block-scaled to 16-bit parts::

    mx = max(|Lr|, |Li|, |Rr|, |Ri|)
    sh = max(0, bitlen(mx) - 15)
    Lr', Li', Rr', Ri' = each part >>> sh
    Ill = (Lr'^2 + Li'^2) << 2sh
    Irr = (Rr'^2 + Ri'^2) << 2sh
    Icr = (Lr' Rr' + Li' Ri') << 2sh
    Ici = (Li' Rr' - Lr' Ri') << 2sh

Hop smoothing, for each of the four statistics, with ``S_old`` decoded from
the incoming context word of bin ``k`` and ``a`` the hop shift::

    S = S_old + ((I - S_old) >>> a)

The four results are encoded (powers with ten mantissa bits, cross-powers with
nine) into the outgoing context word of bin ``k``, which goes to ``fs_out``.

Cross-bin smoothing, with ``b`` the cross-bin shift::

    Q[0] = S[0]
    Q[k] = Q[k-1] - (Q[k-1] >>> b) + (S[k] >>> b)      k = 1 .. 255

The loop holds ``Q`` in plain two's complement and resolves it every cycle:
``S[k] >>> b`` is formed one stage earlier, so the loop is one three-input add
and its register. Bin 256 has no context word and uses bin 255's ``S`` and
``Q``.

``Q[k]`` is encoded into the bin statistics word and stored at address ``k``
of the bin statistics memory, for pass 2:

=========  ==================================================
Bits       Field
=========  ==================================================
15:0       ``Q`` left power (power format)
31:16      ``Q`` right power (power format)
47:32      ``Q`` cross-power, real part (sign, 6-bit exponent, 9-bit mantissa)
62:48      ``Q`` cross-power, imaginary part (sign, 6-bit exponent, 8-bit mantissa)
63         transient flag (revision B), 0 in revision A
=========  ==================================================

The steering unit always works from this encoded word, in both passes, so the
gains of the three inverse transforms of one bin agree exactly.

Steering
========

Logarithms
----------

For a stored mantissa ``m`` (9, 8 or 10 bits) and exponent ``e``, with
``m != 0``: ``q = bitlen(m)``, ``p = e + q - 1``, ``f`` the four bits below the
leading one (``(m >> (q-5)) & 15`` when ``q >= 5``, else ``(m << (5-q)) & 15``),
and ``lg = 16 p + f``, a base-2 logarithm in sixteenths of an octave.
A zero mantissa marks the statistic as zero.

Coherence and panning
---------------------

``lll``, ``lrr`` are the logarithms of the two powers and ``lcr``, ``lci``
those of the cross-power magnitudes. The cross magnitude is
``lm = max(lcr, lci) + max(0, 8 - (|lcr - lci| >> 1))`` when both parts are
non-zero, the non-zero one's when only one is, and zero when both are.

============================================  ==============================
Condition                                     Pan index (0 to 31)
============================================  ==============================
both powers zero                              16
left power zero                               0
right power zero                              31
otherwise                                     ``clamp(16 + ((lll - lrr) >>> 4), 0, 31)``
============================================  ==============================

The coherence index (0 to 15, 0 is fully coherent) is 15 when either power or
the cross-power is zero, else ``clamp((lll + lrr - 2 lm) >>> 3, 0, 15)``.
Silence therefore steers to the center of the pan curve at the incoherent end
of the coherence curve, with no division.

Gains
-----

The pan curve gives ``pc``, ``pl``, ``pr`` for each pan index and the coherence
curve gives ``cf``, ``cs`` for each coherence index (configuration registers)::

    gc = (pc[pan] * cf[coh]) >> 10
    gl = (pl[pan] * cf[coh]) >> 10
    gr = (pr[pan] * cf[coh]) >> 10
    gs = cs[coh]

``gm(v, g)`` applies a gain to each part: ``(v * g) >>> 10``. With ``L``, ``R``
the separated spectra of the bin::

    Lf = gm(L, gl)
    Rf = gm(R, gr)
    C  = gm(((Lr + Rr) >>> 1, (Li + Ri) >>> 1), gc)
    Ls = rotate(gm(L, gs), phase_left(k))
    Rs = rotate(gm(R, gs), phase_right(k))

Decorrelation
-------------

``phase(k) = (((k * mul) + add) >> 4) & 15`` with the 8-bit ``mul`` and ``add``
of that channel's seed, and ``phase(0) = phase(256) = 0`` so that the packed
values of bins 0 and 256 stay real. With ``CS[p] = round(2047 cos(2 pi p / 16))``
and ``SN[p] = round(2047 sin(2 pi p / 16))``::

    rotate(v, p) = ((vr CS[p] - vi SN[p]) >>> 11, (vr SN[p] + vi CS[p]) >>> 11)

Packing
-------

Two real channels ``A`` and ``B`` share one inverse transform. For bins 1 to
255::

    Y[k]       = (Ar - Bi) + j (Ai + Br)
    Y[512 - k] = (Ar + Bi) + j (Br - Ai)

and for bins 0 and 256 the single point is ``Ar + j Br``. I1 packs
``(Lf, Rf)``, I2 packs ``(Ls, Rs)`` and I3 packs ``(C, 0)``.

Overlap-add
===========

The real and imaginary parts of ``y[n]`` are the two channels of the
transform. A channel value is ``c[n] = y[n] << 3``, which restores the scale of
the input samples. For ``n`` = 0 to 255::

    out[n]      = sat24(c[n] + tail_old[n])
    tail_new[n] = sat24(c[n + 256])

The audio and tail use one value order: left and right of sample 0, left and
right of sample 1, up to sample 255, then left surround and right surround in
the same way, then center samples 0 to 255. That is 1,280 values, five to a
128-bit word (value ``i`` of a word in bits ``24i+23:24i``, bits 127:120 zero),
256 words. Tail memory word ``i`` and tail beat ``i`` hold values ``5i`` to
``5i+4``. The overlap-add reads each word before it consumes its first value
and writes it back once its last value of the current transform is replaced, so
a drain at one butterfly a cycle makes 0.8 tail accesses a cycle for I1 and I2
and 0.4 for I3. The words shared by two transforms (102 and 204) are read and
written once in each.

Engine schedule
===============

Memory sets
-----------

The eight register files form two sets of four banks: set 0 (instances
``u_ws0`` to ``u_ws3``, the working set) and set 1 (``u_ss0`` to ``u_ss3``, the
spectrum store). The sets swap roles every job. Job ``j`` uses set
``r = j mod 2`` for F, the spectrum ``X`` and I3, and set ``1 - r`` for I1 and
I2. The next job's F then finds its set free as soon as the current I2 ends,
and its first stage runs beside the current I3's last stage.

Phases
------

=====  ==============================================================  =====  ================
Phase  Work                                                            Lanes  Cycles (2 lanes)
=====  ==============================================================  =====  ================
F0     F stage 0 from the frame store (beside previous I3 last stage)  1      256
F      F stages 1 to 8                                                 2      8 x 128
P1     pass 1: statistics, context out, I1 spectrum                    0      257 + latency
I1     I1 stages 0 to 7                                                2      8 x 128
D1     I1 last stage to the overlap-add                                1      256
P2     pass 2: I2 spectrum and I3 spectrum (in place of X)             0      257 + latency
I2     I2 stages 0 to 7                                                2      8 x 128
D2     I2 last stage, beside I3 stage 0                                1 + 1  256
I3     I3 stages 1 to 7                                                2      7 x 128
D3     I3 last stage, beside the next job's F0                         1      (overlapped)
TO     tail readout, 256 beats                                         0      (overlapped)
=====  ==============================================================  =====  ================

Stage ``s + 1`` of a transform starts as soon as the lanes are free and its
first butterflies find their inputs written, which the sequencer ensures with a
fixed gap after each stage (the model gives the gap for the real pipeline
depth and checks every read against the write it depends on). The model's
cycle count is the figure of record for both lane counts. With one lane every
stage takes 256 cycles, and D2 and D3 run after I2 and I3 instead of beside
them.

Flow control
------------

The lanes, the passes and the overlap-add are fixed-latency pipelines with no
stall. The sequencer issues a pass bin or a drain butterfly only when the
output FIFO has room for everything already in flight, so ``fs_out``
back-pressure stops the engine at issue. A pass waits for its context words
(pass 1) and a drain for its tail (D1) if the ingest has not yet received them.

Memory hand-over
----------------

The ingest may write the next job's frame once F0 has read the current frame,
the next context words once pass 1 has read them, and the next tail once the
tail readout has read the current tail. Each section of the next job's message
waits at ``fs_in`` until its memory is handed over.

Clocks, resets and test
=======================

There is one clock, ``clk``. ``ref_tick`` passes a two-flop synchronizer and an
edge detector, which advance a 16-bit hop counter and restart a cycle counter.
The completion stamp is ``{hop[15:0], cycles >> 6}`` with the cycle part
saturating at 16 bits. A report's stamp is the counter after the edge that
accepts its result's last beat.

``rst_n`` passes a two-flop synchronizer and a two-stage reset tree. The
internal reset asserts four ``clk`` cycles after ``rst_n`` falls and releases
four cycles after it rises. The minimum ``rst_n`` low time is 8 ``clk`` cycles,
which covers the assertion delay, one cycle with reset asserted at every flop
and the clock-gate latch. Every flop resets synchronously. The clock-gate
wrapper ORs the internal reset into its enable, and its test enable is
``scan_en``.

Full scan has 16 chains of mux-D scan flops, inserted after the floorplan and
stitched by location after global placement. ``scan_out`` is tied low in the
RTL. In mode ``shift`` ``scan_en`` is 1 by case analysis and in ``func`` 0.

Unit interfaces
===============

Every unit has ``clk``, ``reset`` (synchronous, active high, from the reset
tree) and ``scan_en`` (clock-gate test enable). Signals below are named from
the unit that drives them. Unless a row says otherwise a value is valid in the
cycle its ``*_valid`` is high, and there is no ready: the receiver always takes
it. Read data of a memory port arrives two cycles after the request cycle
(macro, then the register after its bank multiplexer).

Ingest to engine
----------------

====================  =====  ======================================================
Signal                Width  Meaning
====================  =====  ======================================================
``job_available``     1      a job message has its header and whole frame in; held
                             until ``job_take``
``job_pair``          8      its pair
``context_complete``  1      the context section of the job in the engine is in
                             (or its message ended early); held until the job ends
``tail_complete``     1      likewise for the tail section
``frame_data_low``    64     frame bank 0 read data (points 0 to 255)
``frame_data_high``   64     frame bank 1 read data (points 256 to 511)
``context_data``      64     context memory read data
====================  =====  ======================================================

Engine to ingest: ``job_take`` (pulse, the engine starts the job),
``frame_read`` and ``frame_address[7:0]`` (both banks read the same address),
``frame_release`` (pulse, F0 has read the frame), ``context_read`` and
``context_address[7:0]``, ``context_release`` (pulse, pass 1 has read the
context).

Engine to statistics
--------------------

``pass_valid``, ``pass_second`` (0 in pass 1, 1 in pass 2), ``pass_bin[8:0]``,
``pass_front[63:0]`` (``X[k]``) and ``pass_back[63:0]`` (``X[512-k]``), one bin
a cycle in increasing order. In pass 1 the context word of the bin arrives on
``context_data`` in the same cycle (the engine times its context read for this).

Statistics to steering
----------------------

``steer_valid``, ``steer_second``, ``steer_bin[8:0]``, ``steer_stats[63:0]``
(the encoded bin statistics word), ``steer_left[63:0]`` and
``steer_right[63:0]`` (the separated spectra ``L`` and ``R``, real part in 31:0),
one bin a cycle, at a fixed latency after ``pass_valid``.

Statistics to output: ``context_beat_valid`` and ``context_beat[127:0]``, one
beat for each two bins of pass 1.

Steering to engine
------------------

``spectrum_valid``, ``spectrum_second``, ``spectrum_bin[8:0]``,
``spectrum_front[63:0]`` and ``spectrum_back[63:0]`` (``Y[k]`` and
``Y[512-k]`` of I1 in pass 1, of I2 in pass 2), ``center_front[63:0]`` and
``center_back[63:0]`` (I3, pass 2 only). For bins 0 and 256 only the front
value is written.

Engine to overlap-add
---------------------

``drain_valid``, ``drain_transform[1:0]`` (1, 2 or 3), ``drain_sample[7:0]``
(``n``), ``drain_first[63:0]`` (``y[n]``) and ``drain_second[63:0]``
(``y[n+256]``), in increasing ``n``. ``readout_start`` (pulse) starts the tail
readout after D3. The overlap-add answers ``readout_done`` (pulse, the last
tail beat is in the output FIFO).

Ingest to overlap-add: ``tail_write``, ``tail_address[7:0]``,
``tail_data[127:0]``. The overlap-add gives ``tail_free`` (high from the end of
a readout until the next job's D1 starts, and after reset).

Output FIFO
-----------

The header (engine), context beats (statistics), audio and tail beats
(overlap-add) and configuration read answers (configuration) are ORed into one
beat bus, ``beat_valid``, ``beat_last``, ``beat_job`` and ``beat_data[127:0]``,
since only one source drives it at a time. The output FIFO gives
``out_space[5:0]``, its free entries, which every source checks before it
issues work that will produce beats. When a beat with ``beat_last`` leaves on
``fs_out`` the FIFO pulses ``message_sent`` with ``message_job``.

Job control
-----------

====================  ======================  ===========================================
Signal                From, to                Meaning
====================  ======================  ===========================================
``header_pair``       ingest, job control     pair of the job header being decoded
``header_commanded``  job control, ingest     that pair is commanded and not running
``job_accepted``      ingest, job control     pulse, a job header was accepted
``job_error``         ingest, job control     pulse, the accepted job's message was cut
                                              short or too long
``engine_started``    engine, job control     pulse with ``job_pair``
``jobs_idle``         job control, ingest     no accepted job is unfinished
``report_space``      job control, engine     a completion report can be kept
====================  ======================  ===========================================

Configuration
-------------

The ingest passes configuration words as ``config_write``,
``config_address[15:0]``, ``config_data[31:0]`` and read requests as
``config_read``, ``config_address``, ``config_count[15:0]``. Window words go to
the window memory in the ingest through ``window_write``, ``window_read``,
``window_address[7:0]``, ``window_data[31:0]`` from the configuration unit,
which reads ``window_read_data[31:0]`` back two cycles later. The configuration
unit drives ``hop_shift[3:0]``, ``bin_shift[2:0]``, ``seeds[31:0]``,
``pan_curve[959:0]`` (30 bits an index, index 0 in the low bits),
``coherence_curve[319:0]`` (20 bits an index), ``transient_ratio[3:0]``,
``attack_shift[3:0]`` and ``surround_floor[9:0]``. The ingest pulses
``message_error`` for each message that the error counter counts.

Memories
========

=============================  ======================  =====  =================================
Instance                       Kit cell                Count  Contents
=============================  ======================  =====  =================================
``u_fft.u_ws0`` to ``u_ws3``   ``fakeregfile_128x64``  4      set 0 of the engine
``u_fft.u_ss0`` to ``u_ss3``   ``fakeregfile_128x64``  4      set 1 of the engine
``u_ingest.u_frame0``, ``1``   ``fakeram_256x64``      2      windowed frame, points 0-255 and 256-511
``u_ingest.u_context``         ``fakeram_256x64``      1      incoming context words of the next job
``u_stats.u_bins``             ``fakeram_256x64``      1      bin statistics words
``u_ola.u_tail``               ``fakeram_256x128``     1      tail words
``u_ingest.u_window``          ``fakeram7_256x32``     1      window coefficients
=============================  ======================  =====  =================================

Each wrapper instance holds the macro as ``u_macro``. The project's own
simulation models of the four macros follow their LEF pins. A single-port
model reads the old word when it writes (the read data of a write cycle is the
word before the write) and a two-port model returns the old word when a read
and a write of one address meet in a cycle. The schedule relies on neither.

RTL freeze
==========

Revision A's RTL is frozen at commit b43ddb9, and the outline with it. From
then on an RTL change needs a reason from a report, a review or a failing test,
and revision B is a set of patches on the frozen tree (see Revision B).

Floorplan
=========

The outline is fixed at RTL freeze. The scan netlist of revision A has
13,815 um2 of standard cells and the 14 macros 6,812 um2, so a 49%
utilization of the core outside the macros gives a core of about 35,000 um2.
At an aspect of 1.4 that is a core of 221.35 x 158.22 um inside a 2.16 um
margin, a die of 225.67 x 162.54 um. Revision B keeps it.

The core follows the data from west to east. Each macro column faces the logic
that uses its pins (R0 puts the pins on the west edge, MY on the east edge),
and the channels share what the macro columns leave in the proportions of the
plan's width budget.

===================================  ==========  ==================================
Column, west to east                 Width (um)  Contents
===================================  ==========  ==================================
frame store                          16.72       window, frame banks 1 and 0 (MY)
frame read channel                   23.06       ingest
banks west                           8.36        ``u_ws0``, ``u_ws1``, ``u_ss0``, ``u_ss1`` (MY)
lane channel                         53.24       butterfly lanes, clock entry
banks east                           8.36        ``u_ws2``, ``u_ws3``, ``u_ss2``, ``u_ss3`` (R0)
statistics and steering channel      53.24       statistics, steering
context and bin statistics           16.72       bin and context memories (R0)
overlap-add channel                  24.84       overlap-add
tail                                 16.72       tail memory (R0)
===================================  ==========  ==================================

All eight register files stand beside the lane channel, since both sets belong
to the engine. Stacked macros are 0.48 um apart and each pin edge lies just
inside an M5 track, which the router needed to reach every 24 nm pin. The link
flops, ingest and output formatting fill the band along the north edge above
the macro stacks, ``fs_in`` over the west half and ``fs_out`` over the east
half. Job control pins are on the west edge, and ``clk``, ``rst_n``,
``ref_tick`` and scan on the south edge.

Timing budgets
==============

The period is 888 ps. The link's 580 ps outside leaves 308 ps inside, 283 ps
after setup uncertainty, so every ``fs_in`` bit enters a flop beside its pin
and every ``fs_out`` bit leaves a flop through at most one multiplexer. Job
control has 488 ps inside and is registered at the west edge. The macros have
typical views only and take a 10% derate (the standard cells 5%).

Clock tree
==========

The register tree starts at ``clk`` on the south edge and is built of LVT
buffers with clock wires estimated on M5. The macro clock pins hang on a
shallow tree of their own from a buffer beside the clock pin, so that they are
clocked ahead of the registers by at least 45 ps at the fast corner and about
80 ps at the slow one. That meets the macros' 50 ps hold without delay cells.
The final layouts give 47 to 49 ps and about 80 ps (Integration notes,
section Clock).

Power grid
==========

M1 and M2 rails follow the rows. M5 (0.12 um, 5.4 um pitch) and M6 (0.288 um,
5.4 um pitch) straps carry them up to M7 (0.544 um, 10.8 um pitch) and M8
(0.8 um, 2.7 um pitch), and the block's supply pins are straps on M9 (1.6 um,
21.6 um pitch). M5 straps at a 4.32 um pitch cross each memory to reach its
M4 supply pins. The register files draw about 15 mA each, four to a bank
column, so their M5 runs at a 1.08 um pitch and two M7 pairs of their own
take the current up to M8. Where a row starts or ends beside a macro column
more than 1 um from an M5 strap, an M5 pair is added there.

The top feeds the M9 straps only by V9 vias where its Pad straps cross them,
at most 21.6 um apart. M8 is dense so that every crossing lies within
1.35 um of an M8 strap of its net, since the drop along M9 from a crossing to
the grid below would otherwise be most of the drop. The drops of block and
top add, so the block takes half of the 3% per rail that the specification
allows, 1.5%, fed at those crossings, with 4 mW taken for each active macro.

Size
====

Revision A synthesizes to about 91,000 cells, 15,298 of them registers, about
twice the requirements' estimate of 47,000. The statistics unit carries four
64-bit statistics through both smoothing recursions and two encoders, and the
output FIFO and skid buffers hold 2,364 registers.

One lane instead of two would save about 9,600 cells: synthesis gives 81,681
cells with ``LANES`` at 1 and 91,244 at 2 (run record Butterfly lanes: one
against two). The schedule model gives 9,805 cycles per pair-hop with one
lane, inside the 10,500 cycles that the requirements allow a one-lane design,
so one lane would still carry 256 pairs at 96 kHz (114,700 jobs a second
against 96,000). It misses the workload goal of this specification, 5,500
cycles per pair-hop, which is set for two lanes and which sign-off holds. The
one-lane figure is the model's alone, since no one-lane RTL was simulated.

We keep two lanes. The workload goal is the two-lane figure, and the
simulated 5,295 cycles serve 212,500 jobs a second, over twice the need,
where one lane would leave 19% on a model count that leaves out the tail
memory accesses and ``fs_out`` back-pressure. The second lane costs
1,252 um2 of the 12,561 um2 of standard cells, and the outline was sized with
it.

Revision B
==========

Revision B adds transient-aware smoothing in the same outline and pins. It is
built from revision A's frozen RTL by the patches in ``eco/``. A bin is
transient when either channel's instantaneous power exceeds its hop-smoothed
power from the incoming context by the programmed ratio::

    flag = k != 0 and (Ill > (S_old_ll << k) or Irr > (S_old_rr << k))

where ``k`` is the transient ratio register (bits 3:0), so the ratio is
``2**k``, and the comparison is made without overflow. With ``k = 0`` the
detector is off and revision B is bit-exact to revision A. For a flagged bin:

* the hop smoothing of all four statistics uses the fast-attack shift
  (register bits 3:0) in place of the hop shift;
* the cross-bin recursion restarts, ``Q[k] = S[k]``;
* the flag is stored in bit 63 of the bin statistics word, and the steering
  drops ``gs`` of both surrounds to the surround floor (register bits 9:0)::

      gs = min(cs[coh], floor)

Bin 256 takes bin 255's flag with its statistics. The capability register
reads revision 0xB, and the three revision B registers read back what was
written.
