Design review
=============

Before any design work the plan was checked against the requirements alone by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the
engine's hazards. Each row below is a fault shown by a failing case, or a
suspected one that the case did not bear out. Rows 1 to 12 come from the first
reading of the plan and rows 13 to 18 from a second reading after the first
fixes. Rows 21 to 26 come from a review of the candidate output queue that
replaced the output register after RTL freeze, made against the requirements,
the specification and the interface specification alone. The plan, the specification and the interface specification carry the
fixes. Names in the last column are runs of the top-level testbench
(``+test=NAME``), the partition testbenches, the reference model's tests, or
sign-off and the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With the index starting at position 0 and velocity 1, a trial of
       ``a = 2^-20`` rounds sample 2046 to index 2048 and sample 2047 to 2049,
       which is word 256. The read wraps into the same segment or runs into the
       half that is being ingested.
     - high
     - The velocity starts at ``1 - 1023a``, so ``idx(n) = n + (a/2) n (n - 2047)``
       with ``idx(0) = 0`` and ``idx(2047) = 2047``. The range is ``|a| <= 2^-10``,
       and an index outside the segment is clamped and counted.
     - ``accel_limits``, lane bench at ``a = +2^-10``, ``-2^-10`` and out of
       range, model tests of the accumulator
   * - 2
     - Two butterflies per cycle with twiddles packed as adjacent ``k`` need two
       table words per cycle in stages 1 to 8. Stages 1 to 5 then take 1,280
       more cycles and the pass about 6,030. Stage 1 also needs ``W1024^256``
       to ``W1024^511``, which the table lacks.
     - high
     - Twiddles of ``W2048^k`` with ``k >= 512`` come from the table as
       ``-j*T[k-512]``. The table layout, the pairing of butterflies and the
       mapping of words onto buffers are chosen together, so that each cycle
       reads one twiddle word and makes one access per buffer.
     - model's schedule count of accesses per cycle, lane bench spectra
       against the model, ``workload`` (pass figure)
   * - 3
     - ``topk_list`` takes one insertion per cycle while ``harm_sum`` offers up to
       four. With thresholds at 0 all 7,156 sums of a pass are
       inserted and the pass grows to about 7,200 cycles.
     - medium
     - A pre-filter drops sums below their threshold and, with the list full,
       sums not above its 32nd entry. A FIFO takes the rest and back-pressure
       stalls ``harm_sum`` and then the lanes. The specification states the
       worst case.
     - ``thresh_zero``, summing bench with a rising spectrum and thresholds at
       0
   * - 4
     - With one butterfly a pass takes ``10 x (512 + 14) + 2,048 = 7,308``
       cycles, above the goal of 5,250, and four buffers cannot overlap the
       load with the FFT.
     - medium
     - Only two butterflies meet the target. If the first synthesis forces
       one, the goal stays listed as a miss with its figure.
     - ``workload`` (``bench_pass_cycles``), lane cell count at one and two
       butterflies from the first synthesis
   * - 5
     - A lane's spectrum output leaves at 450 ps and ``u_sum`` wants it by
       600 ps, which leaves 150 ps for the roughly 250 µm from ``u_lane3`` to
       ``u_sum``.
     - medium
     - No functional net joins two partition pins. Spectra and their credits
       are registered in the hub.
     - flat timing at SS on the placed top, check that no functional net joins
       two partition pins
   * - 6
     - With two-entry skid buffers and ready registered at both ends, a losing
       head request and a ready seen one cycle late let a third request
       arrive, which is lost, and all later samples of the lane are wrong.
       Made safe at two entries, the rate drops to two requests in three cycles
       and the pass to about 5,770 cycles.
     - high
     - Requests use credits, four per lane, with a four-entry buffer per lane
       in the top. Returns have no back-pressure.
     - Murphi model of the gather path, ``one_bank``, gather latency and order
       assertions in the RTL
   * - 7
     - If the top guarantees 40 ps of hold at partition inputs, about 560
       boundary bits need three hold buffers each at FF, about 14% of the top's
       cell area.
     - medium
     - Partitions repair hold at their own edges, with inputs budgeted at 0 ps
       minimum and outputs held 40 ps after the edge. The hub's boundary
       registers share the partitions' top clock branch.
     - hold-buffer area check per level and flat, flat hold at FF in both
       modes
   * - 8
     - Subtracting the full 500 ps insertion delay from the candidate output's
       500 ps budget leaves nothing for the path.
     - none
     - No change. Port budgets count from the mean clock arrival at the port
       registers, so only OCV on the unshared latency (about 25 ps), clock to
       output and the wire count, about 100 ps of 470 ps. The plan now states
       the reference.
     - sign-off timing at SS with the budgets taken at the mean arrival
   * - 9
     - An AHB-Lite slave with registered inputs sets ``hreadyout`` from the
       previous cycle's address phase. It then returns the previous read's data
       or puts a wait state on each IDLE.
     - high
     - The next ``hreadyout`` and ``hresp`` come from the raw ``hsel``,
       ``htrans[1]``, ``hready``, ``hwrite``, ``hsize`` and address pins. Reads
       get one wait state and IDLE none.
     - ``ahb``
   * - 10
     - A core reset alone clears the core's side of the settings handshake, so
       the last message is applied again and later writes are lost. A write
       during a core reset either hangs the bus or is dropped. A fabric reset
       alone makes the core apply reset values in the middle of a pass.
     - high
     - Either reset clears the handshake state on both sides. Writes to APPLY
       and the twiddle window during a core reset get ERROR. At the end of a
       core reset the whole set is sent again and applied whole. A fabric
       reset alone leaves the engine on its last applied settings.
     - ``resets``
   * - 11
     - The output stage must load its next word at the edge that takes the
       current one, so a ``cand_ready`` seen one cycle late sends a word twice
       or loses one. A registered ``scan_en`` shifts chain data into itself or
       captures twice.
     - high
     - ``cand_ready`` drives the output register's load enable directly (until
       the output queue of row 21 replaced the register; a ready seen late is
       still never possible, since the queue takes ``cand_ready`` unregistered).
       ``scan_en`` is an unregistered buffer tree, held at 1 in the shift mode
       and at 0 in the functional mode, so sign-off does not time its tree. The
       clock-tree stage repairs its hold with it free.
     - ``cand_ready``, ``cand_stall``, ``cand_backpressure``, scan shift simulation
       through all chains
   * - 12
     - With eight passes, writing 6 to the pass count during pass 6 means the
       last-pass test never matches. ``ts_ready`` then stays low for good and
       ``u_sum`` may mix two segments. A count of 0 does the same.
     - medium
     - Settings are latched at the first pass of each segment, the segment
       number and a last-pass flag travel with each pass, and a count of 0 gets
       ERROR.
     - ``settings_updates``, ``ahb``
   * - 13
     - With one copy of thresholds and scales in ``u_sum``, the first pass of
       segment ``s+1`` loads new values while the last four spectra of segment
       ``s`` are still being summed, and these are judged with segment
       ``s+1``'s settings.
     - high
     - ``u_sum`` keeps two copies, selected by bit 0 of the segment number in
       each spectrum's tag. A copy is loaded at the segment's first pass and
       freed at its ``seg_done``, and a first pass waits for a free copy.
     - ``settings_updates``, summing bench with two segments, Murphi model of
       segment ownership
   * - 14
     - A time series with a constant offset puts its energy into bin 0.
       ``S1(0)``, ``S2(0) = 2P(0)`` and ``S4(0) = 4P(0)`` of each trial then rank
       first, and three passes of four trials fill the 32 entries with bin 0.
     - high
     - Bin 0 is left out of all sums, and the samples are signed.
     - ``workload``, ``thresh_zero``, model tests of the list
   * - 15
     - The top's IR analysis loaded its grid with the top's cells and
       banks only, although the grid also feeds the partitions' M6 straps, so
       the top's 2% was checked against a fraction of its current.
     - medium
     - Each partition's full-activity power is applied to the top grid at its
       placement. The sign-off run of the top takes each hardened block's own
       power figure.
     - sign-off IR drop on ``accel_top``
   * - 16
     - A write got a zero-wait OKAY before the slave had seen ``hwdata`` or the
       state of the crossing. A write of 0 to the pass count could not get
       ERROR, and a write to APPLY while a message was in flight had to be
       dropped.
     - high
     - Each write starts with a wait state. OKAY, a two-cycle ERROR or more
       wait states follow.
     - ``ahb``
   * - 17
     - A twiddle write during a search changes the table in the middle of a
       transform and takes the port of the twiddle buffer, which the FFT reads
       in every cycle.
     - high
     - A twiddle write gets ERROR unless the engine is stopped and idle.
       Twiddle words and settings share one channel, so a later start is
       applied after all earlier twiddle words.
     - ``twiddle_guard``
   * - 18
     - The fabric's internal reset lasts two ``hclk`` edges after ``hresetn``
       rises, while ``hreadyout`` is already 1. A transfer in the first cycle
       after the release gets OKAY, and its write is lost or its read returns
       0.
     - medium
     - The front end captures the address phase and holds it with wait states
       until the internal reset has ended, then serves it.
     - ``resets`` (an access in the first cycle after each reset)
   * - 19
     - The model of segment ownership, with ``lane_ready`` ignored for only two
       cycles after ``pass_start``, starts the next segment's pass while the
       lanes still load the current one (11 steps from reset).
     - high
     - The top ignores ``lane_ready`` in the cycle its output register holds
       ``pass_start`` and in the two cycles after.
     - model ``segments``; the bench case is listed in the protocol models document and not yet matched to a run
   * - 20
     - The same model, with a registered ``ts_ready`` computed without the word
       offered in the current cycle, writes a word into a half that segment 0
       still owns (8 steps).
     - high
     - ``ts_ready`` is computed as if the offered word is taken.
     - model ``segments``; the bench case is listed in the protocol models document and not yet matched to a run
   * - 21
     - The queue, filled whenever the entry under the write pointer is empty,
       fills from an empty candidate FIFO at the first edge after reset. An
       unwritten word then goes out, and the credit returned for it lets
       ``u_sum`` overrun the FIFO and lose a word.
     - medium
     - An entry is filled only when the FIFO holds a word and the entry's flag
       is 0, both from registers, and the credit pulse is registered from that
       fill. An assertion in ``cand_out`` checks that the FIFO never takes a
       fifth word.
     - every top run (the candidate monitor compares each word with the model's
       list, in order)
   * - 22
     - ``cand_data`` comes from a 2:1 select after the two entries, not
       straight from a register, against the rule that top outputs come from
       registers. A ``cand_valid`` decoded from the flags can glitch after an
       edge.
     - medium
     - Written into both specifications as an exception with its reason.
       ``cand_valid`` has a register of its own, loaded with the next value of
       the flag under the next read pointer, so ``cand_ready`` reaches four
       registers of the RTL. The output paths are judged against the 500 ps budget at
       sign-off.
     - sign-off timing of the top at SS; ``cand_ready``, ``cand_stall``
   * - 23
     - The tree stage's step that finds the old output register by name, aims
       its taps early and keeps its cone from the repairs would match nothing,
       or fail, once the register is gone.
     - medium
     - The step is removed with the change. The queue's registers take the
       common target, and the repairs buffer the short paths from
       ``cand_ready`` like those of any other input.
     - the top's tree stage log; sign-off hold at FF of the top and the flat
       design
   * - 24
     - A clock gate on the pointer or the flags, with the transfer in its
       enable, would bring back a tight path from ``cand_ready``.
     - low
     - The pointer, the flags and ``cand_valid`` are plain flops. The entries
       load on the fill alone, which comes from registers.
     - the top's synthesized netlist of run r15, read for ``u_cand``: no clock
       gate, and ``cand_ready`` reaches five flops (the four registers and a
       copy of the read pointer that synthesis made for the select)
   * - 25
     - ``cand_data`` shows an unwritten entry whenever the read pointer names
       one, after reset and between lists, so it is unknown in four-state
       simulation while ``cand_valid`` is 0.
     - low
     - The interface specification states that ``cand_data`` is defined only
       while ``cand_valid`` is 1. The four-state reset simulation treats
       ``cand_data`` as data and ``cand_valid`` as control.
     - four-state reset simulation
   * - 26
     - The queue holds one word more than the register did, so under
       back-pressure ``u_sum`` sends a list up to one cycle sooner, and
       ``seg_done`` and the next segment may start earlier.
     - low
     - Recorded with the changes after RTL freeze. Words, order and last-word
       markers are unchanged, and the benches compare content and order, not
       cycles.
     - ``cand_stall``, ``cand_backpressure``
   * - 27
     - A later minimum at a partition input than the top's drivers can give
       would leave a hold miss that neither level repairs, or pad the top for
       it, the cost that row 7 avoids.
     - medium
     - Only ports that the top's own registers alone drive get one, set from
       their least flat arrival at FF in both modes less about 5 ps. The top's
       hold repair sees each figure through the partition's timing model.
     - ``make handoff-inputs`` on each built design, flat hold at FF in both
       modes

The gather path (credits, arbitration, combining and in-order returns) and the
ownership of the two segment halves are model-checked with Murphi at two lanes
and two banks. Their results, and the bench cases that their counterexamples
became, are listed in the document on the protocol models.
