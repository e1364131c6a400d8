Santiam-ACS specification
=========================

Santiam-ACS is the time-domain acceleration-search engine of our pulsar search
processor, which carries sixteen of them behind its dedispersion array. The engine
takes a dedispersed 8-bit time series, cuts it into segments of 2,048 samples and
looks in each segment for a periodic signal whose period drifts because the
pulsar accelerates. For each trial acceleration a lane resamples the segment on a
stretched time axis and computes its power spectrum. The summing partition adds
harmonics, normalizes and thresholds the sums and keeps the 32 strongest
candidates of the segment. The engine is built in ASAP7 and runs at 1.0 GHz.

This document is the plan of the engine with its floorplan and clocking. What is
seen at the ports and in the registers is specified in the interface
specification. A bit-exact Python reference model follows the arithmetic given
here, and the testbenches compare the RTL against it.


Structure
---------

The design has two levels. The top, ``accel_top``, holds the segment banks, the
gather crossbar, the engine control, the AHB-Lite register slave and the
candidate output. Two partitions are hardened separately and placed in the top
as macros. The lane abstract is placed four times.

.. list-table::
   :header-rows: 1
   :widths: 18 18 28 16 20

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - top
     - ``accel_top``
     - one
     - 10,000
     - 8 x ``fakeregfile_64x64``
   * - lane partition
     - ``accel_lane``
     - ``u_lane0`` to ``u_lane3``
     - 24,000 each
     - 5 x ``fakeram_256x64`` each
   * - summing partition
     - ``accel_sum``
     - ``u_sum``
     - 18,000
     - 8 x ``fakeram_256x64``

The whole engine comes to about 124,000 cells and 36 macros as placed, of which
about 52,000 cells are unique logic.

Data flow
~~~~~~~~~

A segment arrives on ``ts_data`` as 256 words of eight samples. ``ts_ingest``
writes it into one half of eight two-port banks, so that one segment can be
ingested while the other is searched. A pass runs one trial on each of the four
lanes. At the start of a pass ``engine_ctrl`` gives each lane its acceleration
coefficient and a tag. The lane's index accumulator works out which input sample
belongs to each output time, ``gather_req`` asks the crossbar for the words that
hold those samples, and the samples are packed in pairs as complex values. The
lane's FFT turns the 2,048 real samples into 1,024 complex bins and then into
1,024 powers, which it sends to the summing partition. Each lane's spectrum
passes through a register stage in the hub on its way to ``u_sum``, because no
functional net joins two partition pins. ``u_sum`` forms the harmonic sums,
scales and thresholds them and inserts the survivors into a sorted list. After
the last pass of a segment the list leaves on ``cand_data``, best first.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Level
     - Function
   * - ``ts_ingest``
     - top
     - input registers, segment and word count, bank writes, ``ts_ready``
   * - ``gather_xbar``
     - top
     - request buffers, per-bank arbitration with combining, return multiplexers
   * - ``engine_ctrl``
     - top
     - pass starts, settings latched per segment, segment release, status
   * - ``ahb_regs``
     - top (``hclk``)
     - AHB-Lite slave and register map
   * - ``cfg_cdc``
     - top
     - settings and twiddle words to ``clk``, status back to ``hclk``
   * - ``spec_stage``
     - top
     - register stage for each lane's spectrum bus and credits
   * - ``cand_out``
     - top
     - candidate FIFO and two-entry output queue
   * - ``index_accum``
     - lane
     - sample index of each output sample
   * - ``gather_req``
     - lane
     - word requests, credits, sample selection
   * - ``sample_pack``
     - lane
     - complex packing of sample pairs into load words
   * - ``fft_engine``
     - lane
     - 1,024-point FFT, real-input split and power (``fft_post``)
   * - ``spec_out``
     - lane
     - spectrum words to the top under spectrum credits
   * - ``harm_sum``
     - summing
     - harmonic sums S1, S2 and S4
   * - ``norm_thresh``
     - summing
     - scaling and threshold compare
   * - ``topk_list``
     - summing
     - pre-filter, FIFO and the 32-entry sorted list
   * - ``cand_emit``
     - summing
     - list output at the end of a segment

Memories
~~~~~~~~

All SRAMs are used through wrappers. The kit's model of ``fakeregfile_64x64``
has the wrong ports, so the project keeps behavioural models of both
macros.

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 36

   * - Macro
     - Wrapper
     - Instances
     - Use
   * - ``fakeregfile_64x64``
     - ``sram_2p_64x64``
     - ``u_bank0`` to ``u_bank7`` in the top
     - two segment halves, word-interleaved
   * - ``fakeram_256x64``
     - ``sram_1p_256x64``
     - 4 per lane
     - FFT buffers, two pairs
   * - ``fakeram_256x64``
     - ``sram_1p_256x64``
     - 1 per lane
     - twiddle table
   * - ``fakeram_256x64``
     - ``sram_1p_256x64``
     - 8 in ``u_sum``
     - two spectrum buffers per lane

Both macros return read data in the cycle after the read. The single-port
``fakeram_256x64`` makes one access per cycle, and its read data after a write
is undefined, so no unit uses it. Clock gates (``clock_gate``, the kit's ICG with
its test enable on ``scan_en``) and synchronizers (``sync_2ff`` and
``reset_sync``) also sit behind wrappers.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 32

   * - Clock
     - Port
     - Functional period
     - Shift period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``clk`` (top and partitions)
     - 1.000 ns
     - 10.000 ns
     - 30 ps, 8 ps
   * - ``hclk``
     - ``hclk`` (top only)
     - 2.000 ns
     - 10.000 ns
     - 40 ps, 8 ps

The two clocks are asynchronous. Both clocks run at their rated frequencies, in
any phase. Other frequencies and ratios are not supported. Everything runs on ``clk`` except ``ahb_regs``
and the fabric side of ``cfg_cdc``. The modes are functional (``scan_en`` = 0)
and scan shift (``scan_en`` = 1). Timing is checked at SS (0.63 V, 100 C) and FF
with 5% OCV, late and early, and TT is the typical corner. Full scan and clock
gating are used at both levels.

The top's port budgets are 350 ps for the time series, 500 ps for the candidates
and 900 ps for AHB-Lite, in and out, and 20% of the shift period for the scan
ports. A budget counts from the mean clock arrival at the port registers, and
all minimum input delays are 0 ns. Top inputs are registered next to their
pins and outputs come from registers, with the following exceptions. ``cand_data`` is
selected from the two entries of the candidate output queue by its read pointer,
and ``cand_ready`` goes unregistered to that pointer, the two entries' full flags
and the ``cand_valid`` register, because a registered ready would send a word twice
or drop one. The queue's entries are filled from the candidate FIFO on registered
state only, so ``cand_ready`` reaches no load enable and four registers of the
RTL (five flops in the netlist, where synthesis keeps a copy of the read pointer
for the select). The next values of ``hreadyout`` and
``hresp`` are computed from the raw AHB-Lite pins, so that the slave can answer in
the first data-phase cycle. ``ts_valid`` also selects the next value of the
``ts_ready`` register, so that a cycle without a word leaves ``ts_ready`` as it
is. ``scan_en`` goes through a buffer tree, unregistered,
to all scan flops and clock gates. It is held at 1 in the shift mode and at 0 in
the functional mode, so sign-off does not time its tree. The clock-tree stage
repairs its hold with it free.


Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Both are asynchronous at
the top pins. No ASAP7 scan flop has an asynchronous clear, so each pin is
sampled by a two-flop ``reset_sync`` in its own domain and used as a synchronous,
active-low reset from there on. The internal reset therefore follows the pin
two edges late, in assertion as well as release. Each reset is also synchronized
into the other domain, and either one clears the handshake state of ``cfg_cdc`` on
both sides. Each partition gets its ``rst_n`` through one register in the top,
placed on the partition's top clock branch, so the partitions enter and
leave reset one cycle after the top's core logic. The clocks run during reset.

A core reset alone restarts the whole core. Ingest starts again at segment 0,
word 0, with both halves free, the lanes and ``u_sum`` go idle, the candidate list
is emptied, the status counters are cleared and the applied settings go back to
their reset values, so the engine is stopped. SRAM contents are kept, which
means the twiddle tables survive. When the reset ends the core asks for the
settings again, and the fabric sends its whole register set, as for a write to
APPLY, as soon as it is out of reset itself.

A fabric reset alone returns the registers of ``ahb_regs`` to their reset values,
and a message in flight in ``cfg_cdc`` is applied whole or not at all. The engine keeps running on
the settings it last applied. The registers that the crossing holds for the
core (CTRL, PASSES, the scales and thresholds, A0, STEP and the twiddle
registers) take their reset values only once the fabric reset has reached
``clk`` and come back to ``hclk`` through a second two-flop synchronizer,
because until the core's side of the handshake is cleared the core may still
apply a message sent just before the reset. That is at most the fifth rising
``hclk`` edge after the internal fabric reset falls, inside the minimum length
below. For the same reason BUSY reads 1 after a fabric reset until the core
has seen the reset end.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 8 ``hclk`` cycles for
``hresetn``, 16 ns in both cases. Inside its domain a reset needs only one
edge to clear a synchronous flop, because each pipeline clears its valid bits
and the data behind them is not used. The length is set by the other domain.
The far side of the ``cfg_cdc`` handshake only learns of a reset through a
two-flop synchronizer, which takes up to three periods of its clock, and then
needs one more edge to clear. For the core reset seen in ``hclk`` that is four
``hclk`` periods (8 ns), and for the fabric reset seen in ``clk`` four ``clk``
periods (4 ns). With 16 ns both sides of the handshake are cleared while the
reset is still asserted, with at least twice the time needed, so the first
message after the reset starts from a clean handshake.


Number formats and arithmetic
-----------------------------

The model and the RTL must agree bit for bit. Samples are signed 8-bit two's
complement. Two functions are used throughout.

* ``rshift_round(v, n) = floor((v + 2^(n-1)) / 2^n)``, which adds a half and
  shifts right arithmetically, so ties round up.
* ``sat16(v)`` clamps ``v`` to the range -32768 to 32767.

Index accumulator
~~~~~~~~~~~~~~~~~

The trial coefficient ``a`` is a 40-bit signed value in Q12.27 (its value is
``a / 2^27``). Position and velocity are 40-bit two's complement with the same
LSB of ``2^-27`` samples, and all additions wrap modulo ``2^40``. At the start of
a pass ``pos = 0`` and ``vel = 2^27 - 1023*a``. For output sample ``n`` = 0 to
2047 the accumulator does the following, in this order:

#. ``idx_raw = rshift_round(pos, 27)``, taking ``pos`` as signed.
#. ``idx = clamp(idx_raw, 0, 2047)``, with a clamp pulse if ``idx_raw`` was
   outside that range.
#. ``pos = pos + vel`` and then ``vel = vel + a``, both modulo ``2^40``.

The output sample is ``y[n] = x[idx(n)]``, where ``x`` is the segment's 2,048
samples. This gives ``idx(n) = round(n + (a/2) n (n - 2047))``, so the first and
last output samples are always samples 0 and 2047 and the stretch is symmetric
about the middle of the segment. The supported range is ``|a| <= 2^-10``
(``2^17`` LSB), inside which no index is clamped. At ``a = +2^-10`` we get
``idx(n) = round(n (n+1) / 2048)``, so the first 32 output samples all take sample
0 and near the end the index moves by two samples per output sample. At
``a = -2^-10`` it is the other way round. Position and velocity each take one
40-bit add per output sample, and the loop is not pipelined.

Sample gathering
~~~~~~~~~~~~~~~~

Sample ``i`` of a segment is byte ``i & 7`` (bits ``8(i&7)+7 : 8(i&7)``) of segment
word ``i >> 3``. A lane requests word ``idx >> 3`` for sample ``n`` only when it
differs from the word of sample ``n-1``, and always for ``n`` = 0. Otherwise it
reuses the word it got last. Because the index moves by at most two samples per
output sample in the supported range, a lane needs a new word at most every
fourth cycle.

FFT input packing
~~~~~~~~~~~~~~~~~

Pairs of samples form complex values scaled by 128, with the even sample as the
real part.

``z[m] = 128*y[2m] + j*128*y[2m+1]``, for ``m`` = 0 to 1023, with 16-bit I and Q.

Load word ``w`` (0 to 511) holds ``z[2w]`` and ``z[2w+1]`` as
``{z[2w+1].im, z[2w+1].re, z[2w].im, z[2w].re}``, 16 bits each, with ``z[2w].re``
in bits 15:0. In other words, bits ``16i+15 : 16i`` hold ``128*y[4w+i]``. Word
``w`` is stored in buffer ``w[0] ^ w[8]`` of the load pair, at address ``w[8:1]``.

Twiddle table
~~~~~~~~~~~~~

The table holds ``T[k]`` for ``k`` = 0 to 511 in Q2.14, with
``T[k].re = floor(16384*cos(pi*k/1024) + 0.5)`` and
``T[k].im = floor(-16384*sin(pi*k/1024) + 0.5)``, so ``T[k]`` is
``W2048^k = exp(-j*2*pi*k/2048)``. Software writes the table, and the hardware
uses whatever was written.

Word ``t`` (0 to 255) of the table, with ``i = t >> 1`` and ``h = t & 1``, holds
``T[4i+h]`` in bits 31:0 and ``T[4i+2+h]`` in bits 63:32. Each 32-bit entry is
``{im[15:0], re[15:0]}`` with the real part in the low half. For example, word 6
holds ``T[12]`` and ``T[14]``, and word 7 holds ``T[13]`` and ``T[15]``.

Twiddles of ``k`` >= 512 come from the table by a rotation of -j:
``W2048^k = -j*W2048^(k-512)``, that is ``(re, im) = (T[k-512].im, -T[k-512].re)``.
All twiddles are taken from the table by these two rules. The hardware does
not derive one twiddle from another by symmetry (for example by conjugation),
because that differs from the rules when software writes a table other than
the standard one.

FFT
~~~

The FFT is a 1,024-point complex, radix-2, constant-geometry decimation in
frequency. It starts from ``x_0 = z``. For stage ``s`` = 0 to 9 and butterfly ``j`` = 0
to 511:

.. code-block:: text

   a = x_s[j]
   b = x_s[j+512]
   x_{s+1}[2j]   = (rshift_round(a.re + b.re, 1), rshift_round(a.im + b.im, 1))
   d = a - b                                   (17-bit components)
   e = (j >> s) << s
   W = W1024^e = W2048^(2e)                    (from T, with the -j rule for 2e >= 512)
   p = d * W                                   (full precision)
   p.re = d.re*W.re - d.im*W.im
   p.im = d.re*W.im + d.im*W.re
   x_{s+1}[2j+1] = (sat16(rshift_round(p.re, 15)), sat16(rshift_round(p.im, 15)))

The sum always fits 16 bits. The result is ``Z[k] = x_10[bitrev10(k)]``, which is
``DFT(z)[k] / 1024`` up to rounding.

Real-input split and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

``fft_post`` recovers the spectrum of the 2,048 real samples from ``Z``. For ``k`` =
0 to 1023, with ``Zk = Z[k]`` and ``Zm = Z[(1024-k) mod 1024]``:

.. code-block:: text

   A = (Zk.re + Zm.re, Zk.im - Zm.im)          (Zk + conj(Zm), 17-bit)
   B = (Zk.re - Zm.re, Zk.im + Zm.im)          (Zk - conj(Zm))
   C = (B.im, -B.re)                           (-j*B)
   W = W2048^k                                 (T[k] below 512, the -j rule above)
   D = (rshift_round(C.re*W.re - C.im*W.im, 14), rshift_round(C.re*W.im + C.im*W.re, 14))
   X = (rshift_round(A.re + D.re, 1), rshift_round(A.im + D.im, 1))
   P(k) = min(rshift_round(X.re^2 + X.im^2, 6), 65535)

``P(k)`` is unsigned 16-bit. Spectrum word ``w`` (0 to 255) is
``{P(4w+3), P(4w+2), P(4w+1), P(4w)}`` with ``P(4w)`` in bits 15:0.

Harmonic sums, normalization and thresholds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bin 0 is left out of all sums. The sums are

* ``S1(k) = P(k)`` for ``k`` = 1 to 1023,
* ``S2(k) = P(k) + P(2k)`` for ``k`` = 1 to 511,
* ``S4(k) = P(k) + P(2k) + P(3k) + P(4k)`` for ``k`` = 1 to 255,

which is 1,789 sums per spectrum. Each sum is scaled by a factor
``SCALE_h`` (unsigned 16-bit, Q8.8) with a floor shift and limited to 24 bits:

``N_h(k) = min((S_h(k) * SCALE_h) >> 8, 2^24 - 1)``

A sum is kept if ``N_h(k) >= THRESH_h``, with ``THRESH_h`` unsigned 24-bit. A spectrum
is judged with the thresholds and scales latched for its segment, which
``u_sum`` selects by bit 0 of the segment number in the spectrum's tag.

Candidate list
~~~~~~~~~~~~~~

The list holds the 32 best kept sums of a segment in this order: higher ``N``
first, then lower bin, then lower trial, then fewer harmonics. Bin, trial and
harmonic count together are unique within a segment, so the order is total and
the list does not depend on the order in which sums are inserted. When the list
is full, a sum that is not above its 32nd entry is dropped before it is queued.
At the end of a segment (all four spectra of its last pass summed) the list is
sent best first and cleared. An empty list sends no word, and the segment still
counts as done.

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Content
   * - 23:0
     - N
     - normalized sum ``N_h(k)``
   * - 33:24
     - bin
     - ``k``
   * - 45:34
     - trial
     - trial number ``4p + l`` of pass ``p`` on lane ``l``
   * - 47:46
     - harmonics
     - 0 for S1, 1 for S2, 2 for S4
   * - 62:48
     - segment
     - segment number, 15 bits
   * - 63
     - last
     - set on the last word of the segment's list

For example, an S2 sum with ``N`` = 3,898 at bin 37, trial 6 (pass 1 on
``u_lane2``), segment 5 and not last gives ``0x0005_4018_2500_0F3A``.

Scaling choices
~~~~~~~~~~~~~~~

We scale the 8-bit samples by 128 so that I and Q are at most ``2^14`` in
magnitude and a complex value is at most ``sqrt(2) * 2^14``, about 23,200. Such a
value can be rotated by any twiddle and still fits 16 bits in both components.
At 256 a full-scale input rotated by 45 degrees would overflow.

Each stage halves its outputs. The sum ``(a + b) / 2`` and the rotated difference
``(a - b) W / 2`` are then not larger in magnitude than the larger input, so
the bound above holds through all ten stages and the transform comes out as
``DFT / 1024`` without block exponents. The saturation on the rotated difference
does not fire with 128-times input and the standard table. It is there for a
table with entries larger than one and for the rounding carried through ten
stages.

The design input is dedispersed noise with a standard deviation of about 16.
After packing, each component has a standard deviation of about 2,048, and
after the 1/1024 scaling of the FFT about 64. That is well above the rounding
noise of ten stages (about one LSB), so the halving costs no sensitivity. The
2,048-point real spectrum ``X`` then has a mean power of
``2048 * 2048^2 / 1024^2 = 8192`` per bin, and the shift by 6 brings the mean
noise power ``P`` to 128. Noise thus uses the low seven or eight bits of ``P``,
and the 16-bit saturation sits 512 times (27 dB) above the mean noise power,
where only a strong pulsar reaches. A saturated bin still ranks at the top of
the list.

With noise, ``S_h`` has a mean of ``128h`` and a standard deviation of about
``128*sqrt(h)``. The scales bring sums of different harmonic counts to one scale
for ranking, and the thresholds set the false-alarm rate of each count. A
starting point is SCALE1 = 0x100, SCALE2 = 0xB5 and SCALE4 = 0x80 (1, 0.707 and
0.5). With SCALE1 = 0x100, a threshold of 1,200 on ``N_1`` keeps about one noise
bin in ten spectra, because ``P`` of noise is exponentially distributed and
``1023 * exp(-1200/128)`` is about 0.09.

Bin 0 holds the sum of all samples. A series with a constant offset would put
``S1(0)``, ``S2(0) = 2P(0)`` and ``S4(0) = 4P(0)`` of each trial at the top of the
list, and three passes of four trials would fill all 32 entries. That is why bin
0 is left out and the samples are signed.


FFT schedule
------------

The FFT runs two butterflies per cycle (``BUTTERFLIES`` = 2) out of four
single-port buffers used as two pairs. In each cycle of a stage, butterflies
``j`` and ``j+1`` (``j`` even) read words ``j/2`` and ``j/2 + 256`` of the source pair,
which hold ``x[j], x[j+1]`` and ``x[j+512], x[j+513]``. They write words ``j``
and ``j+1`` of the other pair, which take ``x[2j]`` to ``x[2j+3]`` of the next
stage. Each cycle therefore needs two reads and two writes, and the mapping of
words onto buffers, bank ``w[0] ^ w[8]`` at address ``w[8:1]``, places each pair of
accesses in different buffers:

* the two read words differ in ``w[8]`` and agree in ``w[0]``,
* the two write words differ in ``w[0]`` and agree in ``w[8]``.

The twiddle buffer is single-port as well, so both butterflies of a cycle must
take their twiddles from one word. For ``s`` >= 1, ``e = (j >> s) << s`` is the same
for ``j`` and ``j+1``, so both use one twiddle. For ``s`` = 0 they need ``W2048^(2j)``
and ``W2048^(2j+2)`` with ``j`` even, which the table layout puts into one word
(the low and high halves of word ``t = j``, or ``t = j - 256`` with the -j rule).
The words with odd ``t`` hold the odd ``k`` that only the split needs.

Two worked cycles show the accesses.

.. list-table:: Stage 0, cycle 3 (butterflies 6 and 7)
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Access
     - Word
     - Buffer
     - Address
     - Content
   * - read, source pair
     - 3
     - 1
     - 1
     - ``x_0[6], x_0[7]``
   * - read, source pair
     - 259
     - 0
     - 129
     - ``x_0[518], x_0[519]``
   * - write, other pair
     - 6
     - 0
     - 3
     - ``x_1[12], x_1[13]``
   * - write, other pair
     - 7
     - 1
     - 3
     - ``x_1[14], x_1[15]``
   * - twiddle read
     - 6
     -
     -
     - ``T[12]`` low, ``T[14]`` high

.. list-table:: Stage 3, cycle 150 (butterflies 300 and 301)
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - Access
     - Word
     - Buffer
     - Address
     - Content
   * - read, source pair
     - 150
     - 0
     - 75
     - ``x_3[300], x_3[301]``
   * - read, source pair
     - 406
     - 1
     - 203
     - ``x_3[812], x_3[813]``
   * - write, other pair
     - 300
     - 1
     - 150
     - ``x_4[600], x_4[601]``
   * - write, other pair
     - 301
     - 0
     - 150
     - ``x_4[602], x_4[603]``
   * - twiddle read
     - 40
     -
     -
     - ``T[80]`` low, used as ``-j*T[80]``

In stage 3 both butterflies have ``e = 296``, so they need ``W2048^592``, which is
``-j*T[80]``. ``T[80]`` sits in the low half of word ``2*(80 >> 2) + (80 & 1) = 40``.

A trial loads its 512 words into one pair. Stage 0 reads that pair and writes
the other, stage 1 reads the other and writes back, and so on. After ten stages
the result lies in the pair it was loaded into. A stage waits until the
previous stage's last writes have landed before it reads, so each read sees the
finished stage and no buffer is read and written in one cycle.

.. list-table:: Pass timeline
   :header-rows: 1
   :widths: 34 30 36

   * - Phase
     - Cycles
     - Buffers
   * - load, 2,048 samples at one per cycle
     - 2,048
     - load pair
   * - FFT, 10 stages of 256 cycles plus drain
     - about 10 x (256 + 14) = 2,700
     - both pairs
   * - split, power and spectrum output
     - up to 2,048, during the next load
     - load pair read, other pair loaded

The next trial loads into the other pair while ``fft_post`` reads the result, and
its FFT starts once its load is complete and the split has finished with the
first pair. The split reads the twiddle buffer during the next load and the FFT
reads it after, so the two never compete for its port. A pass thus takes about
2,048 + 2,700 = 4,750 cycles. The target is four trials per at most 5,250
cycles. With one butterfly per cycle a pass would take
10 x (512 + 14) + 2,048 = 7,308 cycles, so only ``BUTTERFLIES`` = 2 meets the
target, and a choice of 1 would stay listed as a miss with its figure.


Segments, passes and trials
---------------------------

Segment ``s`` is ``ts_data`` words ``256s`` to ``256s + 255`` counted from the end of
the core reset. The segment number has 15 bits and wraps. Word ``w`` of a segment
goes to bank ``w mod 8``, row ``{s mod 2, w[7:3]}``, so each half of the bank array
holds one segment and the half is the segment's bit 0.

Ownership of the halves
~~~~~~~~~~~~~~~~~~~~~~~

A half is free, being ingested, stored, or searched. Ingest writes only into a
free half, which is what holds ``ts_ready`` low when the next word's half is
taken. A segment can be searched once all
256 of its words are stored. It is released, and its half becomes free, once all
four lanes have pulsed ``lane_loaded`` for its last pass, because from then on no
lane reads it. For example, with two passes per segment, segment 2 can start to
enter half 0 about 4,750 + 2,048 cycles after the first pass of segment 0
started, while segment 1 has been waiting in half 1.

Passes and settings
~~~~~~~~~~~~~~~~~~~

``engine_ctrl`` starts a pass on all four lanes at once when the applied ENABLE
is 1, the segment is stored, all lanes show ``lane_ready``, and, for the first
pass of a segment, the settings copy in ``u_sum`` for the segment's bit 0 is
free. At the first pass of a segment it latches PASSES and the A0 and STEP of each
lane, and loads the thresholds and scales into that copy of ``u_sum``. The
latched values serve the whole segment. Pass ``p`` (0 to PASSES-1) on lane ``l``
uses the coefficient ``a = A0_l + p*STEP_l`` modulo ``2^40`` (a running 40-bit sum,
not a multiply), trial number ``4p + l``, and a tag that carries the segment
number and a last-pass flag. ``u_sum`` does not read the pass count. It learns the
end of a segment from the flag in the tags.

``u_sum`` keeps two copies of the thresholds and scales because the spectra of a
segment's last pass are still being summed while the next segment's first pass
starts. With one copy, that start would load the next segment's settings under
the last four spectra of the previous one. Each spectrum uses the copy of its
tag's segment bit 0, and a copy becomes free at ``seg_done`` for its segment. If
the segment after next is ready before that, its first pass waits.

Clearing ENABLE stops new passes. Passes in flight complete, and setting ENABLE
again continues the segment with its latched settings. ``u_sum`` takes spectra in
(pass, lane) order, lanes 0 to 3 of one pass and then the next pass.

Throughput and gathering
~~~~~~~~~~~~~~~~~~~~~~~~

A segment occupies the engine for PASSES passes, and the engine takes the 256
words of one segment in that time.

A gather request reaches its sample in at most six cycles without contention.
The path holds six registers: the lane's request register, the request buffer
at the top's port, the bank address register, the bank read and crossbar
register, the lane's return register and the sample register. Arbitration and
combining sit on the bank-address path and must fit one cycle at SS. The request
path uses credits, with four per lane and a four-entry buffer per lane in the
top. Four credits cover the round trip of the credit loop, so a lane can issue
one request per cycle. Returns have no back-pressure, because a lane only issues
a request for which it has room for the return.

A lane needs a new word at most every fourth cycle, so four lanes ask for at most
one word per cycle in all, against eight banks that can each serve a word per
cycle. Conflicts arise only when lanes ask one bank for different words in the
same cycle. Lanes of nearby trials mostly ask for the same word, which one read
serves, or for neighbouring words, which sit in different banks. The credits and
the request buffer absorb the short waits of the remaining conflicts.

The summing partition
~~~~~~~~~~~~~~~~~~~~~

``u_sum`` must take four spectra per pass, which leaves ``harm_sum`` about 1,100
cycles per spectrum. It reads each spectrum once from its buffer, about 960 word
reads, using small word caches for the harmonics. It can offer up to four sums
per cycle, while ``topk_list`` takes one insertion per cycle. The pre-filter drops
sums below their threshold and, once the list is full, sums that are not above
its 32nd entry, and a short FIFO takes the rest. With noise and thresholds at 0
the expected number of insertions is about ``32 * (1 + ln(7156 / 32))``, about
200 per pass of 7,156 sums, so the pass rate holds.

The worst case is thresholds at 0 with a spectrum that rises with bin. All sums
are then kept and most of them beat the 32nd entry, so up to 7,156 insertions per
pass are needed and the pass stretches to about 7,200 cycles. The FIFO fills and
``harm_sum`` stalls. The spectrum buffers stay full, so ``u_sum`` returns no
spectrum credits, and ``spec_out`` holds the spectrum back in the lane. The split
then stalls, the lane's next FFT cannot start, ``lane_ready`` stays low and the
next pass waits. In the end the segment half is released later and ``ts_ready``
falls. Nothing is lost, and the results are those of the model. The candidate
output works the same way when the receiver holds ``cand_ready`` low, because
the next segment's insertions wait until the list has been sent.


Floorplan
---------

The sizes here are first estimates from the cell counts above and are replaced
at the first synthesis. We assume an average cell of about 0.17 µm² (ASAP7
gates and flops mixed), count the macros in the utilization, and take the macro
sizes from their LEF: 16.72 x 42.0 µm (702 µm²) for ``fakeram_256x64`` and 8.36 x
28.0 µm (234 µm²) for ``fakeregfile_64x64``.

.. list-table::
   :header-rows: 1
   :widths: 20 18 16 14 14 18

   * - Block
     - Cells
     - Macros
     - Utilization
     - Area
     - Outline
   * - lane
     - 24,000 x 0.17 = 4,080 µm²
     - 5 x 702 = 3,511 µm²
     - 54%
     - 14,060 µm²
     - about 85 x 165 µm
   * - summing
     - 18,000 x 0.17 = 3,060 µm²
     - 8 x 702 = 5,618 µm²
     - 52%
     - 16,690 µm²
     - about 165 x 101 µm
   * - top logic
     - 10,000 x 0.17 = 1,700 µm²
     - 8 x 234 = 1,873 µm²
     -
     - 3,570 µm²
     - hub and west strip

The die is an L. Its bounding box is W x H, and the dedispersion engine fills the
northeast notch of W/2 x H/2. Two lanes side by side with a 10 µm channel and
5 µm to each edge need 2 x 85 + 10 + 10 = 190 µm, and a lane's 165 µm plus its
pin edge and margins fits the same, so a quadrant is about 190 x 190 µm and the
first bounding box about 380 x 380 µm. The three quadrants of the L come to
about 108,000 µm², of which the partitions take about 72,900 µm² and the hub,
the west strip and the channels the rest.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Region
     - Place
     - Orientation, pin edge
   * - ``u_lane0``, ``u_lane1``
     - northwest quadrant, side by side, 10 µm apart, ``u_lane1`` nearest the notch
     - MX, pins south
   * - ``u_lane2``, ``u_lane3``
     - southeast quadrant, side by side, 10 µm apart, ``u_lane2`` nearest the
       southwest quadrant
     - R0, pins north
   * - ``u_sum``
     - southwest quadrant, along its south edge at its southeast corner, 10 µm
       from ``u_lane2``
     - pins north and west
   * - hub: banks, ``gather_xbar``, ``ts_ingest``, ``engine_ctrl``, ``spec_stage``
     - southwest quadrant, northeast corner, at the inner corner of the L
     -
   * - ``ahb_regs``, ``cfg_cdc``, ``cand_out``
     - strip along the west edge
     -

Lanes are tall rectangles with all signal pins on one short edge and the five
SRAMs at the far end. Each lane has 334 pins (220 in, 114 out). At 0.24 µm per pin
on each of M3 and M5 they need about 40 µm of the 85 µm edge. Note that five
``fakeram_256x64`` side by side take 83.6 µm of the 85 µm width. The first
floorplan must either widen the lane to about 90 µm (about 90 x 156 µm keeps the
area) or stack the macros in two rows. ``u_sum`` has 586 pins on its north and
west edges, and its eight macros fit in one row along its 165 µm width.

The time series enters on the notch's inner edges next to the inner corner and
goes straight into the hub. The crossbar returns 64 bits to each lane, north to
``u_lane0`` and ``u_lane1`` and east along the notch's south edge to ``u_lane2`` and
``u_lane3``. Each lane's spectrum bus is registered in the hub, with credits,
before it goes on to ``u_sum``, because ``u_lane3`` is about 250 µm from ``u_sum``.
The candidate and AHB-Lite pins are on the west edge, with ``cand_ready`` and
``cand_valid`` in the middle of the candidate pins, and ``clk`` enters mid-south
in the channel between ``u_sum`` and ``u_lane2``. Plain channels between partitions
are 10 µm, inside the limit of 12 µm.

Partitions route on M1 to M6 and put their supply pins on M6 straps. The top
routes signals on M1 to M7 and its grid on M8 and M9, fed from bumps on M9, and
joins each partition's M6 straps.

The RTL is frozen at commit 3fa7ec5, and the outlines below are fixed with it.
Each partition's outline comes from its routed cell and macro area in the first
full pass at the utilization of the plan, rounded up to the 1.728 x 2.16 µm grid
of sites and rows. The top's bounding box follows from the partition outlines,
the hub and the west strip. Later RTL changes need a reason from a report, a
review or a failing test.
The README's RTL freeze table lists every such change with its reason.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Block
     - Outline (die)
     - Routed cells and macros
     - Utilization
   * - ``accel_lane``
     - 89.856 x 174.960 µm
     - 4,306 + 3,511 µm²
     - 54.1% of a 14,596 µm² core
   * - ``accel_sum``
     - 146.880 x 144.720 µm
     - 4,743 + 5,618 µm²
     - 52.2% of a 20,015 µm² core
   * - ``accel_top``
     - bounding box 400.896 x 423.360 µm, notch 200.448 x 211.680 µm
     - die area 127,292.5 µm²
     -

Note that the die is 401 x 423 µm against the first estimate of 380 x 380 µm,
because the summing partition and the top's own logic came out larger than
their estimates.


Clock distribution
------------------

The top's tree starts at the ``clk`` pin mid-south and runs a trunk north in the
channel to a distribution point at the hub. From there it drives the five
partition clock pins, the hub's registers and bank clock pins, and the west
strip. Each partition builds its own tree from its pin and balances its SRAM
clock pins with its registers. ``hclk`` enters on the west edge and has a separate
small tree in the west strip.

The routes that leave the distribution point do not start at the point itself:
each puts its first buffer, with its delay padding, in a slot of its own on a
grid around it, so that some forty large clock buffers do not stand in one
spot of the grid: with them together, run r10's static drop on VDD was
2.065% there, against 2%; with the slots, run r11's is 1.80%, at a bank's own
supply pins. The candidate output queue's registers hang on the common
target like every other top register, and the short paths from ``cand_ready``
get their hold buffers from the repairs like those of any other input.

All register and SRAM clock pins of the design aim at one insertion delay of
500 ps at SS, against a limit of 600 ps. We split it into about 250 ps in the top
and 250 ps inside a partition. The top's path from the pin to the farthest
partition pin is about 340 µm (150 µm of trunk to the hub and about 190 µm on
to ``u_lane0`` or ``u_lane3``). A partition's tree crosses up to 165 µm but fans
out to several thousand sinks and the macros, so it needs a similar depth. The
100 ps left to the limit covers OCV and the error of these first estimates.

A latency budget is set at each partition clock pin, one number for all lanes
and one for ``u_sum``. It is the common target minus the partition's own
insertion delay, known after the partition's clock tree is built. Each lane
instance must meet its pin budget within 20 ps in flat extracted timing.

Skew must stay within 100 ps over all ``clk`` sinks at both levels, port
registers and SRAM clock pins included. The pin budget allows the four lanes to
differ by 40 ps at their pins. We therefore build each partition's tree to at
most 50 ps of internal skew and the top's sinks to within 25 ps of the
target, which gives at most 90 ps between any two sinks.

Hold must be met at SS and FF, in both modes, on flat extracted timing, with hold
buffers under 10% of the cell area of each level and of the flat design. The
short paths from the hub to ``u_lane1`` and ``u_lane2`` are the risk at FF once
latencies are balanced for setup. Padding the boundary bits at the top would
cost about 14% of the top's cells, so each partition repairs hold at its own
edge. Its inputs are budgeted with a minimum delay of 0 ps, and its outputs hold
for at least 40 ps after its mean clock edge. Ports that only the top's own
registers drive, and that reach the partition well after its edge in the flat
design, get a later minimum (below). The 40 ps covers the hold
uncertainty of 8 ps, the 20 ps pin budget and about 12 ps of OCV on the
unshared part of the clock path. The hub's boundary registers hang on the same
top branch as the partition clock pins, so that both ends share most of their
clock path.


Partition budgets
-----------------

All partition ports are registered on both sides. The budgets count from the
mean clock arrival at the partition's registers and are the same for all lane
instances.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Direction
     - Setup
     - Hold
   * - input
     - arrives at most 600 ps after the edge
     - arrives at least 0 ps after the edge
   * - output
     - leaves 550 ps of the period to the top
     - changes no earlier than 40 ps after the edge

Three port groups have a later minimum, measured at FF on the flat extracted
design of run r16 (``scripts/input_arrivals.tcl``) less about 5 ps of margin:
the lane's twiddle writes (``twd_*``) arrive at least 75 ps and its pass settings
(``pass_*``) at least 40 ps after the edge, and the summing partition's settings
copies (``set_*``) at least 20 ps. The top's hold timing holds these figures
through the partitions' timing models, and each level's constraint file states
them.

The top's longest flop-to-pin route is about 250 µm, from the hub to ``u_lane0``
or ``u_lane3``. The partition's side of each boundary is only a register next to
its pin, so the top gets the larger share in both directions. These budgets go
into the partitions' sign-off configurations.


Power and cell flavours
-----------------------

Static IR drop must stay within 3% per rail over both levels together. The drops
add, so the budget is shared as 2% in the top and 1% in each partition. The top
grid feeds the partitions, so the IR analysis of the top applies each
partition's full-activity power to the top grid at its placement, and the
sign-off run of the top takes each hardened block's own power figure. For the
analysis each ``fakeram_256x64`` draws 2.5 mW and each ``fakeregfile_64x64``
1.2 mW (estimates). That is 12.5 mW of macros per lane, 20 mW in ``u_sum`` and
9.6 mW in the top's banks, 79.6 mW in all before any logic.

LVT is the base flavour at both levels. SLVT is used only where timing needs it,
at most 32% of the cells, and RVT where it saves leakage.


Scan
----

Both levels have full scan with clock gating. Each partition has eight chains
(``scan_in[7:0]``, ``scan_out[7:0]``). The top has nine. Top chain ``i`` (0 to 7)
runs through a share of the top's core registers and then through chain
``i`` of ``u_lane0``, ``u_lane1``, ``u_lane2``, ``u_lane3`` and ``u_sum`` in that
order. Chain 8 holds the ``hclk`` registers, so no chain mixes the two clocks.
Scan ports stand in the RTL, and the flow stitches the chains. Shift runs at
100 MHz on both clocks.


Targets
-------

Each performance figure in this document is a target or a first estimate. This
covers the cycles per pass, the gather latency, the clock, hold and IR figures
and the floorplan sizes. None of them has been measured yet, and the run records
carry the measured values.
