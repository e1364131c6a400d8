Protocol models
===============

Two Murphi models check the gather path and the ownership of the segment
halves. Both run at the smallest size at which requests collide, two lanes and
two banks, and both advance the design by one clock edge per rule, with the
port registers that the specification names. Whatever the surroundings may do
in a cycle is a free choice in every cycle: a new request, a word on
``ts_data``, a stall of a lane or of ``u_sum``, a pass held back by ENABLE. The
checker therefore covers every timing of these inputs, not a chosen few.

``make model`` runs both with rumur, two threads each, and fails when a model
reports an error or runs for more than five minutes. It is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 16 16 18 12 38

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``gather.m``
     - 781,491
     - 13,866,875
     - 106 s
     - no error
   * - ``segments.m``
     - 281,720
     - 2,912,440
     - 58 s
     - no error, liveness holds

Times are wall-clock with two threads on a shared machine, rumur 2025.02.02.


Gather path
-----------

The model holds, for each lane, the request register, the credit count and the
``req_credit`` input register, and in the top the four-entry request buffer, the
``req_credit`` output register, one bank address register (row and served
lanes) and round-robin pointer per bank, and per lane the crossbar register
and the lane's return register. Each bank holds two words. In every cycle each
lane that has a credit may ask for any of the four words or for none, so the
requests of out-of-range coefficients are covered as well as the in-order
words of a normal pass. Banks and rows are declared as scalarsets, which lets
the checker merge states that differ only by their names.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Check
   * - no request lost or duplicated
     - A ghost queue per lane keeps the words asked for, in order. Its length
       equals the requests in the request register, the buffer and the bank
       address register at every edge.
   * - order and data
     - The word that enters a lane's crossbar register is the bank's word for
       the oldest entry of that lane's queue.
   * - credits
     - The lane's credits, the two ``req_credit`` registers, the request register
       and the buffer add up to exactly 4 at every edge. A lane never holds
       more than 4 credits and a push into a full buffer is an error.
   * - rate
     - A lane can issue in every cycle unless two or more of its requests are
       already waiting in the buffer.
   * - progress
     - A head request that loses is taken in the next cycle (LANES - 1 cycles
       of waiting at most).
   * - latency
     - A request issued while its lane has nothing outstanding reaches the
       sample register 6 cycles after it was in the request register, counting
       both, unless another lane's head asked its bank for a different word
       while it waited. It takes 7 cycles at most.
   * - outstanding requests
     - At most 5 per lane between the request register and the sample
       register.

What we had to decide:

* The lane counts a credit in its ``req_credit`` input register in the same
  cycle in which it decides to issue. A request at the lane's pin in cycle ``t``
  then frees a credit that the request at ``t+4`` uses, so four credits give one
  request per cycle.
* Round-robin picks the first lane at or after the bank's pointer whose head
  request is in that bank. Every lane whose head names the winner's word is
  served by the same read, and the pointer moves to the lane after the winner.
  A lane that shares the winner's word is not counted as contended.
* The words are compared with the lanes' queues when they enter the crossbar
  register. From there they pass through plain registers of their own lane,
  which the model carries as valid bits. The sample register follows the
  return register by one fixed cycle and is counted but not held.
* A lane can have 5 requests outstanding, four in the credit loop and one in
  its return register, so ``gather_req`` must hold 5 byte offsets if it is not
  to stall.

The model leaves out ingest writes to the banks, which ownership keeps away
from a half that is read, and the lane's choice of sample within the returned
word. The latency ghost follows lane 0 only, which is enough because the model
is symmetric under swapping the two lanes. At two lanes a request buffer never
holds more than three requests (a bound of 3 passes, a bound of 2 fails), so
its fourth entry is covered only by the credit count. Four lanes, eight banks
and the three-cycle wait of a head at four lanes are not checked.


Segment ownership
-----------------

The model holds ``ts_ingest`` (input register, ``ts_ready`` register, write
position), ``engine_ctrl`` (state of each half, current segment and pass, PASSES
latched at the first pass, the half of each lane's outstanding load, the
``lane_ready`` blanking count, the two copy-free flags, and its port registers),
each lane (``pass_start`` input register, load, transform and spectrum stages,
spectrum credits, output registers), the hub registers of spectra and spectrum
credits, and ``u_sum`` (input registers, two spectrum buffers per lane, two
settings copies, the (pass, lane) order, the list output and ``seg_done``). A
segment is two words, a pass reads both, a spectrum is one message, and PASSES
is 1 or 2. Segment numbers count modulo 4, which is enough to tell a segment
from the one two later that shares its half and its copy.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Property
     - Check
   * - ingest
     - Ingest writes only a free half or the one it is filling, and never a
       half for which a ``pass_start`` is in flight or a lane is loading.
       ``ts_ready`` falls only in a cycle in which a word is taken.
   * - lane reads
     - A lane reads only a half that is being searched, and every word it
       reads belongs to the segment in its tag. A first pass starts only on a
       fully stored segment.
   * - order
     - ``u_sum`` sums spectra in segment order and, within a segment, in
       (pass, lane) order.
   * - settings copies
     - ``u_sum`` sums each spectrum with the copy that holds its own
       segment's settings. The top's copy-free flags match the copies in use.
   * - unexpected messages
     - Each is an error: ``pass_start`` to a lane that is not ready,
       ``lane_loaded`` without a pass, ``seg_done`` for a free copy, ``set_valid``
       for a copy in use, a spectrum with no free buffer, a spectrum credit
       beyond two.
   * - spectrum credits
     - Two per lane, counted over the lane, the hub and ``u_sum``.
   * - deadlock
     - From every reachable state ``u_sum`` can still complete a segment
       (liveness).

What we had to decide:

* The start decision ignores ``lane_ready`` in three cycles: the cycle in which
  ``pass_start`` is in the top's output register and the two after. This is how
  we read "the two cycles after it drives ``pass_start``" in the interface
  specification, section Pass control. Two cycles in all are not enough (row 1
  below).
* The source offers a word or none in any cycle, whatever ``ts_ready`` is.
  ``ts_ready`` for the next cycle counts the word offered in the current cycle
  if it is taken, because the top learns of that word only from its input
  register.
* A half is free, filling, stored or searched. A first pass needs a stored
  half, and the half stays searched until it is released, so a half still
  waiting for its last ``lane_loaded`` pulses is never mistaken for the next
  segment in it.
* The top records the half of each lane's outstanding load. It releases a half
  once the last pass has started and no lane has a load outstanding on it.
* ``lane_ready`` means that the load and the FFT stages of the lane are free.
  The spectrum of the previous pass may still be waiting for a credit.
* The start decision uses the engine's registered state, so a copy freed by
  ``seg_done`` can be loaded again one cycle later.
* ENABLE is covered by letting any pass that could start be held back, and
  PASSES by choosing it at each first pass. The model keeps its state
  renumbered so that ``u_sum`` expects segment 0, which cuts the state count by
  four without changing any outcome.

The model leaves out resets after the first, the register slave and the
settings crossing, the words inside a spectrum, the content of the candidate
list, and the lanes' coefficients and trial numbers. The candidate output's
back-pressure appears only as a delay before ``seg_done``.


Findings and bench cases
------------------------

The rules above reach no error. Each row below is a rule that we tried first or
that an implementation might take instead, changed in a copy of the model, with
the counterexample that the model gave and the case that the testbench must
cover. The step count is the length of the trace from reset.

.. list-table::
   :header-rows: 1
   :widths: 4 24 36 36

   * - Row
     - Rule changed
     - Counterexample
     - Bench case
   * - 1
     - ``lane_ready`` ignored in two cycles (``READY_BLANK`` 2)
     - Segment 0 starts its only pass, segment 1 is stored meanwhile, and in
       the third cycle the top still sees the old ``lane_ready`` and starts
       segment 1 while the lanes load segment 0 (11 steps).
     - PASSES = 1 with ``ts_data`` streaming, so the next segment is stored
       before the pass loads. Every ``pass_start`` must find its lane ready
       and every spectrum must match the model.
   * - 2
     - ``ts_ready`` without the look-ahead
     - With ``ts_valid`` held high both halves fill, and the word taken in the
       cycle after the last word of segment 1 is written into half 0, which
       segment 0 still owns (8 steps).
     - ENABLE = 0 and ``ts_valid`` held at 1 from reset. Exactly 512 words are
       taken, ``ts_ready`` stays low until segment 0 is released, and the
       results after ENABLE match the model.
   * - 3
     - credit used one cycle after its input register
     - A lane asking every cycle without contention has no credit in the
       fifth cycle while its buffer is nearly empty (6 steps).
     - Lane bench with a coefficient outside the range, so that the word
       changes every cycle, and ``req_credit`` returned two cycles after each
       request. The lane must issue in consecutive cycles.
   * - 4
     - three credits
     - Same as row 3 after 4 steps.
     - As row 3.
   * - 5
     - release after every pass
     - With PASSES = 2 half 0 is released after the first pass, ingest writes
       segment 2 into it, and the second pass would read it (15 steps).
     - PASSES = 2 with ``ts_valid`` held high. The spectra of the second pass
       must match the model.
   * - 6
     - release when the last pass starts
     - A lane still loading reads a half that is already free (9 steps).
     - As row 5, with all lanes on one bank so that loads are slow.
   * - 7
     - first pass without a free settings copy
     - The top loads a copy for the next segment before the ``seg_done`` that
       frees it has arrived, and that ``seg_done`` then marks the copy free
       while it is in use (21 steps).
     - ``cand_ready`` held low so that ``u_sum`` lags, with different thresholds
       in consecutive segments. Each segment's candidates must use its own
       thresholds.
   * - 8
     - no combining
     - Two lanes ask for the same word, one is served a cycle later and its
       request takes 7 cycles (13 steps).
     - All lanes ask for the same word. Their returns arrive in the same cycle
       and each sample is 6 cycles after its request register.
   * - 9
     - fixed priority, pointer never moves
     - Lane 1 loses twice in a row to lane 0 on one bank (5 steps).
     - All lanes on one bank with different words. No head waits more than
       three cycles.
   * - 10
     - credit returned when a request enters the buffer
     - The credits of a lane no longer add up to 4 (3 steps).
     - As row 9, checking that no request is lost.
   * - 11
     - ``ts_ready`` computed as if a word were taken in every cycle with
       ``ts_ready`` at 1
     - After the last word of a segment one cycle passes without a word,
       and ``ts_ready`` falls although the next word goes to the half being
       filled (5 steps).
     - 511 words back to back with ENABLE = 0, one cycle without a word, then
       a source that offers a word only after a cycle with ``ts_ready`` at 1.
       ``ts_ready`` must stay 1, word 511 must be taken when first offered,
       and the lists after ENABLE must match the model.

The bench cases above are what the counterexamples ask for. Rows 1, 2, 5, 8, 9
and 11 correspond to runs of the top-level testbench (``workload``, ``ts_gaps``,
``settings_updates``, ``one_bank``; row 11 is the ``ts_ready_idle`` test in the
``ts_gaps`` run). Whether each run reproduces its row's exact
condition, such as ``ts_valid`` held high from reset with ENABLE at 0, has not
been checked row by row yet.
