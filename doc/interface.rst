Santiam-ACS interface
=====================

The engine meets the rest of the processor at three interfaces on the ``clk`` and
``hclk`` clocks. The dedispersion engine pushes the time series in on a 64-bit
valid/ready port, candidates leave on another 64-bit valid/ready port towards
the NoC stop, and software programs the engine through a 32-bit AHB-Lite slave.
Inside, the top talks to the four lanes and to the summing partition through
registered ports with credits. The arithmetic behind the data is in the
specification, section Number formats and arithmetic.


Ports of accel_top
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz
   * - ``hresetn``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``ts_data``
     - in
     - 64
     - ``clk``
     - eight signed 8-bit samples, sample ``i`` of the word in bits ``8i+7:8i``
   * - ``ts_valid``
     - in
     - 1
     - ``clk``
     - ``ts_data`` holds a word
   * - ``ts_ready``
     - out
     - 1
     - ``clk``
     - the top takes the word at this edge (registered)
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - candidate word, selected from the two registered entries of the output
       queue, defined while ``cand_valid`` is 1
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - ``cand_data`` holds a candidate (registered)
   * - ``cand_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word at this edge (goes unregistered to the output
       queue's read pointer, full flags and ``cand_valid``)
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select from the upstream decoder, 4 KB window
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address within the window
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type, ``htrans[1]`` is 1 for NONSEQ and SEQ
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - transfer size, only 2 (32 bits) is supported
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - bus ready, an address phase counts only when it is 1
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data (registered)
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - slave ready (registered)
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 0 for OKAY, 1 for ERROR (registered)
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable, 0 in the functional mode, unregistered buffer tree
   * - ``scan_in``
     - in
     - 9
     -
     - scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``hclk``
   * - ``scan_out``
     - out
     - 9
     -
     - scan chain outputs, stitched by the flow

Apart from ``cand_ready``, ``scan_en`` and the scan chains, all inputs are
registered next to their pins. ``ts_valid`` also selects the next value of the
``ts_ready`` register. All outputs come from registers, except
``cand_data``, which a registered pointer selects from two registered entries.


Ports of accel_lane
-------------------

All ports are on ``clk`` and registered inside the lane, except ``clk``, ``scan_en``,
``scan_in`` and ``scan_out``. ``scan_out`` is tied to 0 in the RTL and ``scan_in`` is
unused there, because the flow stitches the chains.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - synchronous reset, active low, registered in the top
   * - ``scan_en``
     - in
     - 1
     -
     - clock-gate test enable and scan shift enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``pass_start``
     - in
     - 1
     - ``clk``
     - one-cycle pulse that starts a pass
   * - ``pass_coef``
     - in
     - 40
     - ``clk``
     - trial acceleration ``a``, signed Q12.27, valid with ``pass_start``
   * - ``pass_tag``
     - in
     - 28
     - ``clk``
     - ``{last_pass[27], segment[26:12], trial[11:0]}``, valid with ``pass_start``
   * - ``lane_ready``
     - out
     - 1
     - ``clk``
     - the lane can take ``pass_start`` (its load pair is free)
   * - ``lane_loaded``
     - out
     - 1
     - ``clk``
     - one-cycle pulse, all 2,048 samples of the current pass received
   * - ``lane_busy``
     - out
     - 1
     - ``clk``
     - a pass is in flight (load, FFT, split or spectrum output)
   * - ``clamp_pulse``
     - out
     - 1
     - ``clk``
     - one-cycle pulse per clamped sample index
   * - ``req_valid``
     - out
     - 1
     - ``clk``
     - word request
   * - ``req_word``
     - out
     - 8
     - ``clk``
     - word index within the segment (sample index ``>> 3``)
   * - ``req_credit``
     - in
     - 1
     - ``clk``
     - pulse, the top's arbiter took one request of this lane
   * - ``rsp_valid``
     - in
     - 1
     - ``clk``
     - returned word, in request order
   * - ``rsp_data``
     - in
     - 64
     - ``clk``
     - the returned segment word
   * - ``twd_valid``
     - in
     - 1
     - ``clk``
     - twiddle word write
   * - ``twd_addr``
     - in
     - 8
     - ``clk``
     - twiddle word index ``t``
   * - ``twd_data``
     - in
     - 64
     - ``clk``
     - twiddle word
   * - ``spec_valid``
     - out
     - 1
     - ``clk``
     - spectrum word
   * - ``spec_data``
     - out
     - 64
     - ``clk``
     - ``{P(4w+3), P(4w+2), P(4w+1), P(4w)}`` for word ``w``
   * - ``spec_tag``
     - out
     - 28
     - ``clk``
     - the pass's ``pass_tag``, valid with each spectrum word
   * - ``spec_credit``
     - in
     - 1
     - ``clk``
     - pulse, one of this lane's spectrum buffers in ``u_sum`` was freed


Ports of accel_sum
------------------

The ports follow the same rules as the lane's. Lane ``l`` of a packed bus takes
the bits given in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 8 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1 each
     -
     - as in the lane
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``spec_valid``
     - in
     - 4
     - ``clk``
     - spectrum word of lane ``l`` in bit ``l``
   * - ``spec_data``
     - in
     - 256
     - ``clk``
     - lane ``l`` in bits ``64l+63:64l``
   * - ``spec_tag``
     - in
     - 112
     - ``clk``
     - lane ``l`` in bits ``28l+27:28l``
   * - ``spec_credit``
     - out
     - 4
     - ``clk``
     - pulse in bit ``l``, one of lane ``l``'s two spectrum buffers was freed
   * - ``set_valid``
     - in
     - 1
     - ``clk``
     - pulse, load settings copy ``set_copy``
   * - ``set_copy``
     - in
     - 1
     - ``clk``
     - the copy, equal to bit 0 of the segment the settings belong to
   * - ``set_thresh``
     - in
     - 72
     - ``clk``
     - ``{THRESH4, THRESH2, THRESH1}``, 24 bits each
   * - ``set_scale``
     - in
     - 48
     - ``clk``
     - ``{SCALE4, SCALE2, SCALE1}``, 16 bits each
   * - ``seg_done``
     - out
     - 1
     - ``clk``
     - pulse, a segment's list has been handed to the candidate output and its
       copy is free
   * - ``seg_done_copy``
     - out
     - 1
     - ``clk``
     - bit 0 of that segment's number, valid with ``seg_done``
   * - ``cand_valid``
     - out
     - 1
     - ``clk``
     - candidate word
   * - ``cand_data``
     - out
     - 64
     - ``clk``
     - candidate word
   * - ``cand_credit``
     - in
     - 1
     - ``clk``
     - pulse, the top's candidate FIFO freed one entry
   * - ``sum_busy``
     - out
     - 1
     - ``clk``
     - a spectrum is buffered or being summed, sums are queued, or a list is
       being sent

The hub registers each
lane's spectrum bus (valid, data and tag) and the credits in both directions
between the lanes and ``u_sum``, which adds one cycle each way and changes
nothing else.


Protocols
---------

Time series
~~~~~~~~~~~

A word is transferred at each rising ``clk`` edge at which ``ts_valid`` and
``ts_ready`` are both 1. The top counts transferred words from the end of the
core reset, and word ``256s + w`` is word ``w`` of segment ``s``. ``ts_valid`` may
stay low between words for any number of cycles, and the source may change
``ts_data`` while ``ts_ready`` is low. Neither changes a result. The top takes up to
one word per cycle. ``ts_ready`` is low while the half that the next word goes to
still holds a segment that has not been released, and during a core reset.
Because ``ts_ready`` is registered, it is computed as if the word offered in the
current cycle is taken. Without that look-ahead a word can be written into a
half that the lanes still own.

Candidates
~~~~~~~~~~

A word is transferred at each rising ``clk`` edge at which ``cand_valid`` and
``cand_ready`` are both 1. Once ``cand_valid`` is 1 it stays 1, with ``cand_data``
unchanged, until the word is taken. Only a core reset withdraws a word.
``cand_ready`` may change in any cycle, and words can follow each other in
consecutive cycles. When several words wait in the top and ``cand_ready`` stays
1, they leave in consecutive cycles. ``cand_data`` is defined only while
``cand_valid`` is 1. Each segment sends its list best first with bit 63 set on
its last word, and a segment without kept sums sends nothing. While
``cand_ready`` is low the engine stalls, and no word is lost or repeated.

Pass control
~~~~~~~~~~~~

The top drives ``pass_start`` to all four lanes in the same cycle, with each
lane's ``pass_coef`` and ``pass_tag``, and only after it has seen ``lane_ready`` at 1
from all four lanes. ``lane_ready`` is 0 at the lane's pin no later than the second
cycle after ``pass_start`` was at the pin, and it stays 0 until the lane can take
the next pass. The top therefore does not use ``lane_ready`` in the cycle in
which its output register holds ``pass_start`` and in the two cycles after. The
model of segment ownership shows that two cycles are not enough: the lanes then
get a second ``pass_start`` while they are still loading. ``lane_busy`` rises by the same cycle and falls
by the second cycle after the pass's last spectrum word has left the lane,
unless another pass is in flight. ``lane_loaded`` pulses once
per pass, when the lane has received its 2,048th sample. From then on the lane
no longer reads the segment. ``clamp_pulse`` pulses once for each clamped sample
index.

Gather requests
~~~~~~~~~~~~~~~

A lane holds four request credits after reset. It spends one for each cycle
with ``req_valid`` and gets one back for each ``req_credit`` pulse, and it does
not issue a request without a credit. The top keeps a four-entry request buffer
per lane, which therefore cannot overflow. Only the oldest request in each
buffer (its head) takes part in arbitration. The bank of a request is
``req_word mod 8``. A request is taken when its bank read is issued, and its
``req_credit`` pulse follows.

Returns arrive on ``rsp_valid`` and ``rsp_data``, at most one per cycle, in the
order of the lane's requests and without back-pressure. A lane issues a request
only when it has room for the return. Without contention, a request at the
lane's pin in cycle ``t`` gets its ``req_credit`` in cycle ``t+2`` and its return in
cycle ``t+4``. The lane's return register and sample register follow, so the
sample is in the sample register in cycle ``t+6``. The path holds six registers:
the lane's request register, the top's request buffer, the bank's address
register, the bank read and crossbar register, the lane's return register and
the sample register. Contention adds cycles but does not change the order.

Twiddle words
~~~~~~~~~~~~~

The top writes a twiddle word to all four lanes in the same cycle with
``twd_valid``, ``twd_addr`` and ``twd_data``, and only while the engine is stopped
and idle. The lane writes it into its twiddle buffer at address ``twd_addr``. A
pass that starts after the write uses the new word.

Spectra
~~~~~~~

A spectrum is 256 words, ``w`` = 0 to 255 in order, each with ``spec_valid`` and the
pass's tag on ``spec_tag``. Gaps between words are allowed. A lane sends its
spectra in pass order and starts one only when it holds a spectrum credit. It
holds two after reset, spends one at the first word of a spectrum and gets one
back for each ``spec_credit`` pulse. ``u_sum`` pulses ``spec_credit`` once when it has
read one of the lane's two buffers completely. It does not back-pressure inside a
spectrum.

Settings copies
~~~~~~~~~~~~~~~

``set_valid`` loads ``set_thresh`` and ``set_scale`` into copy ``set_copy`` of
``u_sum``. The top sends it when it starts the first pass of a segment, with the
segment's bit 0 as the copy, and only when that copy is free. Both copies are
free after reset. A copy becomes free again with the ``seg_done`` pulse whose
``seg_done_copy`` names it. ``u_sum`` pulses ``seg_done`` when a segment's list has
been handed to the top's candidate FIFO, after its last word or at once for an
empty list.

Candidates to the top
~~~~~~~~~~~~~~~~~~~~~

``u_sum`` holds four candidate credits after reset. It spends one for each cycle
with ``cand_valid`` and gets one back for each ``cand_credit`` pulse, which the top
sends when an entry of its four-entry candidate FIFO is freed.


Registers
---------

The slave decodes ``haddr[11:0]`` within the window that ``hsel`` selects. Only
32-bit, word-aligned transfers are supported. Unused bits read 0 and are
ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 15 16 8 10 51

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, sent with the settings set
   * - 0x004
     - APPLY
     - W
     -
     - write 1 to bit 0 to send the whole settings set to the core
   * - 0x008
     - STATUS
     - R
     -
     - [0] BUSY, [1] CORE_RESET, [2] ENGINE_IDLE, [3] ENABLE_APPLIED,
       [31:16] SEGMENTS_DONE
   * - 0x00C
     - CLAMPS
     - R
     - 0
     - [31:0] clamped sample indices of all lanes since the core reset,
       wrapping
   * - 0x010
     - PASSES
     - RW
     - 1
     - [9:0] passes per segment, a write of 0 gets ERROR
   * - 0x014
     - SCALE1
     - RW
     - 0x100
     - [15:0] Q8.8
   * - 0x018
     - SCALE2
     - RW
     - 0x100
     - [15:0] Q8.8
   * - 0x01C
     - SCALE4
     - RW
     - 0x100
     - [15:0] Q8.8
   * - 0x020
     - THRESH1
     - RW
     - 0
     - [23:0]
   * - 0x024
     - THRESH2
     - RW
     - 0
     - [23:0]
   * - 0x028
     - THRESH4
     - RW
     - 0
     - [23:0]
   * - 0x040 + 16l
     - A0_LO (lane ``l``)
     - RW
     - 0
     - [31:0] ``a0[31:0]``
   * - 0x044 + 16l
     - A0_HI (lane ``l``)
     - RW
     - 0
     - [7:0] ``a0[39:32]``
   * - 0x048 + 16l
     - STEP_LO (lane ``l``)
     - RW
     - 0
     - [31:0] ``step[31:0]``
   * - 0x04C + 16l
     - STEP_HI (lane ``l``)
     - RW
     - 0
     - [7:0] ``step[39:32]``
   * - 0x800 + 8t
     - TWD_LO
     - W
     - 0
     - [31:0] low half of a twiddle word, held in one staging register
   * - 0x804 + 8t
     - TWD_HI
     - W
     -
     - [31:0] high half, sends ``{hwdata, staging}`` as twiddle word ``t`` to all
       four lanes

``l`` runs from 0 to 3 and ``t`` from 0 to 255. A write to any TWD_LO address loads
the one staging register, and ``t`` is taken from the TWD_HI address alone. The
A0 and STEP registers of lane ``l`` give that lane's coefficient in pass ``p`` of a
segment as ``A0 + p*STEP`` modulo ``2^40``. Write-only registers read 0. Offsets
0x02C to 0x03C and 0x080 to 0x7FC are unmapped. They read 0 and ignore writes,
with OKAY. Writes to STATUS and CLAMPS are ignored with OKAY.

.. list-table:: STATUS and CLAMPS fields
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - BUSY
     - a message is on its way to the core, see Settings crossing
   * - CORE_RESET
     - the core is in reset, as seen through a synchronizer in ``hclk``. It
       changes at the second to fifth rising ``hclk`` edge after ``rst_n``
       changes.
   * - ENGINE_IDLE
     - no pass is in flight anywhere in the engine (all ``lane_busy`` and
       ``sum_busy`` are 0 and no pass start is under way). Candidate words
       already in the top's FIFO and output queue (up to six) do not hold it
       at 0.
   * - ENABLE_APPLIED
     - the ENABLE value that the core applies
   * - SEGMENTS_DONE
     - ``seg_done`` pulses since the core reset, modulo ``2^16``
   * - CLAMPS
     - ``clamp_pulse`` pulses of all four lanes since the core reset, modulo
       ``2^32``

ENGINE_IDLE, ENABLE_APPLIED, SEGMENTS_DONE and CLAMPS are copies of core state
that a status handshake refreshes continuously. A value read is at most 16
``hclk`` cycles old. Either reset clears these copies, and they read 0 until the
first update after both domains are out of reset, which arrives within 16
``hclk`` cycles after the later of ``rst_n`` and ``hresetn`` rises.


AHB-Lite transfers
------------------

A transfer is an address phase in a cycle in which ``hsel``, ``htrans[1]`` and
``hready`` are all 1. Its data phase starts in the next cycle and ends in the
first cycle with ``hreadyout`` at 1. The next values of ``hreadyout`` and ``hresp``
are computed from the raw address-phase pins, so the slave answers in the first
data-phase cycle. ``hrdata`` is defined only in the cycle that completes a read
with OKAY. An ERROR response is two cycles long, with ``hresp`` at 1 in both and
``hreadyout`` at 0 in the first.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - First data-phase cycle
     - Following cycles
   * - no transfer (``hsel`` low, IDLE, BUSY or ``hready`` low)
     - ``hreadyout`` 1, OKAY
     -
   * - read
     - wait state
     - OKAY with ``hrdata``
   * - write
     - wait state
     - OKAY, or wait states while the write waits for the crossing, then OKAY
       or ERROR
   * - ``hsize`` other than 2 or ``haddr[1:0]`` not 0, read or write
     - ERROR, first cycle
     - ERROR, second cycle
   * - write to APPLY or the twiddle window while CORE_RESET is 1
     - ERROR, first cycle
     - ERROR, second cycle
   * - write of 0 to PASSES[9:0] (the value is kept)
     - wait state
     - ERROR, two cycles
   * - write to the twiddle window unless ENABLE_APPLIED is 0 and ENGINE_IDLE
       is 1 (nothing is written)
     - wait state
     - ERROR, two cycles

A read takes two cycles and a write at least two, so back-to-back transfers
complete every second cycle. ``hwdata`` is registered at the end of the first
data-phase cycle. A write to CTRL, APPLY, PASSES, a SCALE, a THRESH, an A0 or
STEP register, or the twiddle window waits from its second data-phase cycle on
while STATUS.BUSY is 1. When it stops waiting it is checked against the ERROR
cases above, with STATUS as it reads in that cycle, and otherwise it completes
with OKAY and takes effect. A write to
APPLY or the twiddle window that is still waiting when CORE_RESET rises ends
with ERROR. Reads, and writes to other offsets, never wait longer than their
first data-phase cycle. A read returns the value of all writes that completed
before or in the cycle of its address phase. A read returns STATUS and CLAMPS as
they stand at the end of its last wait state.


Settings crossing
-----------------

``cfg_cdc`` carries one message at a time from ``hclk`` to ``clk`` by a toggle
handshake with held data. A message is either the whole settings set (CTRL.ENABLE,
PASSES, the three scales and thresholds, and the A0 and STEP of each lane) or one
twiddle word. The core applies a message whole, so a 40-bit coefficient written
as two registers is not used half-written, and messages are applied in the
order in which they were sent. A write to APPLY with bit 0 at 1 sends the set,
and a write to TWD_HI sends a twiddle word. After a core reset the fabric sends
the set by itself, as for APPLY, once both domains are out of reset. It
carries every register write completed before CORE_RESET reads 0. Later writes
to the settings wait for BUSY as usual. From the
end of a core reset until that set has been applied, STATUS never shows
CORE_RESET and BUSY both at 0.

STATUS.BUSY is 1 from the write that sends a message until the core has applied
it and a status update taken after that has reached STATUS. After a fabric
reset it is also 1 until the core has seen the reset end, at most until the
seventh rising ``hclk`` edge after ``hresetn`` rises. STATUS read with
BUSY at 0 thus reflects all messages sent before, and this is what the twiddle
check relies on. Status travels back by a second toggle handshake that repeats
continuously.

ENABLE takes effect at once, for the next pass start. Clearing it stops new
passes, while passes in flight complete. PASSES, the scales, the thresholds and
the coefficients take effect at the first pass of a segment. The values applied
in the core before the cycle in which a segment's first pass starts serve that
whole segment. Values applied later wait for the next segment, so settings
written while a segment is searched take effect at the next segment's first
pass.

Twiddle words and settings share the channel. A twiddle write is accepted only
while the engine is stopped and idle, and a later APPLY that sets ENABLE is
applied after all twiddle words written before it.


Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. The minimum
reset lengths and what each reset does inside are in the specification, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - Core reset (``rst_n`` low)
     - Fabric reset (``hresetn`` low)
     - First cycles after the reset
   * - time series
     - ``ts_ready`` is 0
     - no effect
     - after a core reset ``ts_ready`` rises at the third or fourth rising
       ``clk`` edge after ``rst_n`` rises, and the first word taken is word 0 of
       segment 0
   * - candidates
     - ``cand_valid`` is 0. A word not yet taken and the rest of the
       interrupted segment's list are lost.
     - no effect
     - after a core reset the first candidates belong to segment 0
   * - AHB-Lite
     - reads and writes to fabric registers are served, writes to APPLY or the
       twiddle window get ERROR, CORE_RESET reads 1
     - ``hreadyout`` is 1 and ``hresp`` 0. Masters drive IDLE, as AHB-Lite
       requires. The other address and control pins are ignored.
     - see below
   * - partition ports
     - valid, pulse and busy outputs at 0, data and tag outputs undefined until
       their first valid, inputs ignored, credits back to their initial counts
     - no effect
     - partitions leave reset one cycle after the top's core logic, and the top
       starts nothing while ``lane_ready`` is 0

``ts_ready`` and ``cand_valid`` are 0 after the third rising ``clk`` edge after
``rst_n`` falls. A time-series word taken at or before that edge is discarded
with the rest of the core's state. In the fabric, ``hreadyout`` is 1 after the
third rising ``hclk`` edge after ``hresetn`` falls, and a write whose data phase
is under way may still take effect.

After ``hresetn`` rises, the fabric's internal reset lasts two or three more
``hclk`` edges. A transfer whose address phase falls in that time is captured and
held with wait states until the internal reset has ended, and it is then served
normally. An access in the first cycle after ``hresetn`` rises therefore
completes like any other. The slave sees only the synchronized reset, so it
cannot tell these cycles from the last cycles with ``hresetn`` low. A NONSEQ
driven while ``hresetn`` is still low breaks the protocol and may be captured
in the same way. After ``rst_n`` rises, CORE_RESET stays 1 for at least
the first two ``hclk`` cycles, so a write to APPLY or the twiddle window in the
first cycle after a core reset gets ERROR. Software reads STATUS until
CORE_RESET is 0 and BUSY is 0 before it uses the engine again. A fabric reset
alone clears the fabric registers but not the settings that the core applies.
Software writes them again and sends them with APPLY.

A message in flight when either reset hits is applied whole or not at all, never
twice. Which of the two happens depends on the cycle. BUSY then no longer waits
for that message, and software sends the message again after the reset. The set
sent after a core reset carries CTRL.ENABLE, so software keeps CTRL.ENABLE at 0
until the twiddle table is complete, and writes a lost twiddle word again only
after it has stopped the engine.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - lanes whose head requests name the same word of one bank in one cycle
     - One read serves all of them. Each gets its return in the same cycle and
       a ``req_credit``.
   * - lanes whose head requests name different words of one bank
     - Each bank keeps a round-robin pointer. The first requesting lane at or
       after the pointer wins, all lanes asking for the winner's word are
       served with it, and the pointer moves to the lane after the winner. The
       others wait, a head request at most three cycles. The choice is not
       visible at the top's ports and changes no result.
   * - a lane's new request and a return to that lane in one cycle
     - Independent. Returns keep request order, and a word requested twice is
       read and returned twice.
   * - ingest into a half against gathers from it
     - They never meet. Ingest writes only a free half and gathers read only a
       stored one. A write to one half and a read of the other in one bank in
       one cycle both take place, on the bank's two ports.
   * - spectra from several lanes at once
     - Each lane has two buffers in ``u_sum``. Spectra are summed in
       (pass, lane) order whatever their arrival order.
   * - sums with equal ``N``
     - Bin, trial and harmonic count decide, in that order.
   * - settings written during a segment
     - They take effect at the next segment's first pass, ENABLE at the next
       pass start.
   * - the first pass of a segment whose settings copy is still in use
     - The pass waits for ``seg_done`` of the segment that holds the copy.
   * - APPLY or a twiddle write while a message is in flight
     - The write waits, and the messages are applied in write order.
   * - twiddle write during a pass, or with ENABLE applied
     - ERROR, and the table is unchanged.
   * - PASSES written as 0
     - ERROR, and PASSES keeps its value.
   * - AHB-Lite access during a reset or in the first cycle after it
     - As in Resets at the ports.
   * - ``cand_ready`` held low
     - Nothing is lost. ``u_sum`` stops at its credits, the lanes stop at their
       spectrum credits, the passes wait and ``ts_ready`` finally falls.
   * - every sum kept and rising (thresholds at 0, rising spectrum)
     - The list takes one insertion per cycle and the back-pressure reaches the
       lanes as above. Results are unchanged.
