Overlap fusion unit specification
=================================

The overlap fusion unit (OFU) receives four sector links from the muon overlap region on every 25 ns crossing, pairs barrel and endcap candidates, runs each pair through a quantized 10-16-8-2 network and sends the four best muons downstream on one output link. It is one LFE5U-85F (speed grade 8, CABGA554) built with Yosys, nextpnr-ecp5 and ecppack. The latency from the input pins to the output pins is exactly 16 crossings after every start.

This document fixes the behaviour. The register map, the host packet formats and the top-level ports are in the interface document. The bit-exact model in ``model/`` implements every rule here and is the reference of every testbench.

Input link frame
----------------

Each input link carries one 84-bit frame per crossing on 7 LVDS lanes at 480 Mb/s. A lane carries 12 bits per crossing.

.. list-table:: Input frame fields
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - candidate 0
   * - 47:24
     - candidate 1
   * - 71:48
     - candidate 2
   * - 75:72
     - bunch, low 4 bits of the sender's bunch number
   * - 83:76
     - CRC-8 over bits 75:0

Lane ``l`` (0 to 6) carries frame bits ``12l+11`` down to ``12l``, most significant bit first on the wire. The first bit of a frame on every lane starts at a crossing boundary of the sender.

Links 0 and 1 carry the barrel candidates and links 2 and 3 the endcap candidates. Barrel candidate ``b`` (0 to 5) is candidate ``b mod 3`` of link ``b / 3``, and endcap candidate ``e`` (0 to 5) is candidate ``e mod 3`` of link ``2 + e / 3``.

.. list-table:: Candidate, 24 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23
     - valid
     - 0 marks an empty slot, and the whole candidate is then zero
   * - 22:16
     - pt
     - transverse momentum code, 1 GeV per count, saturating at 127
   * - 15:11
     - eta
     - pseudorapidity, ``0.8 + eta/64``
   * - 10:4
     - phi
     - azimuth within the board's 60 degree sector, ``phi * 60/128`` degrees
   * - 3
     - charge
     - 1 for negative
   * - 2
     - quality
     - 1 for a track segment with hits in both layers of the station
   * - 1:0
     - timing
     - hit timing relative to the crossing, carried but not used by the first release

CRC-8
~~~~~

The check is CRC-8 with the generator polynomial ``x^8 + x^5 + x^3 + x^2 + x + 1`` (0x2F), initial value 0xFF, no reflection and no final inversion. It is computed over frame bits 75 down to 0, bit 75 first, and stored in bits 83:76 with the register's most significant bit in bit 83. At 76 data bits this polynomial has a Hamming distance of 4, so every error of one, two or three bits is detected. The model's unit tests check this by enumerating all patterns of up to three bits and by showing a four-bit pattern that passes. The initial value of 0xFF keeps an all-zero frame from a dead sender from passing.

Orbit, sync frame and idle
~~~~~~~~~~~~~~~~~~~~~~~~~~

An orbit has ``ORBIT`` crossings, numbered 0 to ``ORBIT-1``. The image uses 3564. Simulations may set a short orbit through the top-level parameter ``ORBIT``. The short orbit used in CI is 60, which, like 3564, is 12 modulo 16, so the wrap of the 4-bit bunch field is exercised the same way.

On crossing ``ORBIT-1`` (bunch 3563, inside the abort gap, where no candidates exist) every lane carries the sync word 0xF34 (``1111 0011 0100``) instead of frame data. The twelve cyclic rotations of 0xF34 are all different, so a receiver that compares a 12-bit window against it on a stream of repeated sync words finds exactly one boundary. A sender that has not yet seen a bunch-counter reset sends the sync word on every crossing (idle). The receiver uses the sync word for word lock and to set the full 12-bit bunch number of the link, which counts from ``ORBIT-1`` at the sync frame to 0 on the next frame. The 4-bit bunch field of every other frame must equal the low 4 bits of that count.

Output link frame
-----------------

The output link carries 144 bits per crossing on 12 lanes, with the same lane rule as the input (lane ``l`` carries bits ``12l+11`` down to ``12l``, most significant bit first).

.. list-table:: Output frame fields
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - muon 0, highest sort key
   * - 63:32
     - muon 1
   * - 95:64
     - muon 2
   * - 127:96
     - muon 3
   * - 143:128
     - check word

.. list-table:: Muon record, 32 bits
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - 0 marks an empty record, and the whole record is then zero
   * - 30:22
     - pt
     - regressed transverse momentum, 0.5 GeV per count, saturating at 511
   * - 21:16
     - displacement
     - regressed transverse impact parameter, 2 cm per count, saturating at 63; 0 for unpaired candidates
   * - 15:11
     - eta
     - barrel candidate's eta for a fused muon, else the candidate's
   * - 10:4
     - phi
     - barrel candidate's phi for a fused muon, else the candidate's
   * - 3
     - charge
     - barrel candidate's charge for a fused muon, else the candidate's
   * - 2:1
     - type
     - 1 fused, 2 barrel only, 3 endcap only
   * - 0
     - quality
     - AND of both qualities for a fused muon, else the candidate's

The check word is CRC-16 with the polynomial ``x^16 + x^12 + x^5 + 1`` (0x1021), initial value 0xFFFF, no reflection and no final inversion, computed over the 140-bit message made of the 12-bit bunch number of the crossing followed by frame bits 127 down to 0, most significant bit first. The bunch number is not sent. A downstream board that is aligned to the wrong crossing therefore sees check errors.

The output frame of crossing ``ORBIT-1`` is the sync frame (0xF34 on all 12 lanes), also while the trigger path is not yet valid. Before the first bunch-counter reset after a start the output link sends the sync word on every crossing. After that reset and until the trigger path is valid, it sends frames of four zero muons with a correct check word.

Clocks and tick phase
---------------------

The clocks, their sources, constraints and networks and what each one clocks are given in the clock and reset plan, section Clocks. Crossing-rate logic runs on clk_sys with the tick phase of the bunch counter (Timing inputs and bunch counter).

Clocks and start-up
-------------------

The clock primitives, the controller's start-up sequence and the clk_sys phase check are given in the clock and reset plan, sections Clock generation and Start-up sequence.

Timing inputs and bunch counter
-------------------------------

``bc_reset``, ``ev_reset`` and ``l1_accept`` are captured in input flops (IFS1P3DX) on every clk_sys edge. Each input holds one value per crossing, so ``ofu_timing`` uses one sample per crossing. The sampling edge is the ``1 + s``-th clk_sys edge after the crossing-clock edge, where ``s`` is TIMING_CONFIG (0 to 2, 1 at power-on). The tick that holds the crossing-clock edge comes from the phase measurement, so the sampling edge has a fixed place relative to the crossing clock after every start.

The bunch-counter rule is exact:

- A sample of ``bc_reset`` equal to 1 on the sampling edge of crossing ``c`` loads bunch 0 and phase 0 into the counter on the next tick. That tick is the first tick of local crossing ``c + 1``.
- Otherwise the phase counts 0, 1, 2 and the bunch number advances when the phase returns to 0, from ``ORBIT - 1`` to 0.
- ``bunch_zero`` is asserted on the tick that shows bunch 0 after a load, and on no other tick.
- ``timing_valid`` is set by the first load after a trigger reset and cleared only by the trigger reset.
- A sample of 1 on ``l1_accept`` or ``ev_reset`` gives a one-tick ``l1_accept`` or ``ev_reset`` on the same tick as a load would, so accepts on consecutive crossings give one pulse each.

The crossing mark of the phase measurement is high in the tick that holds the reference edge. Its bins carry the label of the tick two ticks after the sampled one (the IDDRX2F transfer and one register), and the mark is corrected for that offset. With the designed clk_sys phase (reference edge 4,167 ps into its tick, no board skew) and TIMING_CONFIG 1, the sampling edge lies 12.5 ns after the crossing-clock edge and local crossing ``c + 1`` begins one tick later, 20.8 ns after it. A link at the nominal phase therefore delivers the first bit of its frame 4.2 ns before a crossing-clock edge, and an input that arrives 12.5 ns before the edge is one tick early and sees 49 ticks from its pins.

Before the first load the phase runs freely, ``read_strobe`` stays low and the output link sends the sync word. A trigger reset clears the counter and ``timing_valid``. The sampling-edge delay line has no reset, so a ``bc_reset`` sampled on the first tick after the trigger reset ends is used.

Read point and latency
~~~~~~~~~~~~~~~~~~~~~~

The alignment read happens on the phase-0 tick of every local crossing once ``timing_valid`` is set. ``read_bunch`` is the local bunch number minus READ_OFFSET, modulo ``ORBIT``. A link is at the nominal phase when the first bit of frame ``N`` reaches the input pins at the start of local crossing ``N``. Its frame has fully arrived 3 ticks later, gearing, word alignment and lane assembly take 3 ticks, and the link skew window adds 3 ticks, so frame ``N`` is read at the start of local crossing ``N + 3``. READ_OFFSET is therefore 3 crossings.

.. list-table:: Latency from the alignment read, ticks
   :header-rows: 1

   * - Step
     - Ticks
     - After the first bit of frame N at the pins
   * - Arrival, gearing and skew window up to the read (READ_OFFSET)
     - 9
     - 9
   * - Link receiver, read to ``frame_strobe``
     - 2
     - 11
   * - Pair matching
     - 6
     - 17
   * - Network engine
     - 20
     - 37
   * - Merge and sort
     - 7
     - 44
   * - Margin stage in ``ofu_top`` (``ofu_pkg::MARGIN_TICKS``)
     - 1
     - 45
   * - Output link, ``in_strobe`` to the first bit at the pins
     - 3
     - 48

The main path from the read to the output link strobe is 36 ticks, 12 crossings, so output frames start on crossing boundaries. The output link is given the bunch number of the crossing it sends as a register loaded on every tick with ``read_bunch`` minus 11, which on a phase-0 tick equals the current ``read_bunch`` minus 12. On the tick of the first bunch-counter load after a trigger reset this register still holds a number of the free-running count, so the output link receives ``timing_valid`` one tick late and sends the sync word on that crossing. Its first frame is the one of the next crossing.

Resets, clock loss and relock
-----------------------------

Clock-loss detection, the restart and the relock time are given in the clock and reset plan, section Clock loss and relock, and the crossings of the clock and reset logic in its section Clock crossings of the clock and reset logic.

Latency
-------

The latency runs from the first bit of input frame ``N`` at the input pins, for a link at the nominal phase, to the first bit of output frame ``N`` at the output pins. It is exactly 48 ticks (16 crossings) and the same after every start, reset and clock loss. The design is padded to 48 ticks with the margin stage, so a downstream board can rely on the number and not only on the bound.

.. list-table:: Latency budget
   :header-rows: 1

   * - Step
     - Ticks
   * - Frame arrival, 12 bits per lane
     - 3
   * - Gearing, word alignment, lane assembly
     - 3
   * - Link skew window
     - 3
   * - CRC and bunch check, mask, alignment read
     - 2
   * - Pair matching, features, region
     - 6
   * - Network engine
     - 20
   * - Output scaling, merge
     - 2
   * - Final sort, fused four against the unpaired top four
     - 5
   * - Frame, check word, output gearing
     - 3
   * - Margin
     - 1
   * - Total
     - 48

Internal stage contract
~~~~~~~~~~~~~~~~~~~~~~~

Every unit of the main path presents one crossing's data with a one-tick strobe (``*_strobe``) and holds it for three ticks. Each unit has a fixed latency from its input strobe to its output strobe, and no unit stalls.

.. list-table:: Main path stages
   :header-rows: 1

   * - Unit
     - Output
     - Latency, ticks
   * - link receiver, alignment read
     - 84-bit frame and ``frame_ok`` per link, all four links on the same strobe
     - set by the read point
   * - pair matching
     - four pair slots (valid, ten features, region, barrel and endcap index), the twelve candidates and their ``used`` flags
     - 6
   * - network engine
     - valid, 9-bit pt, 6-bit displacement
     - 20
   * - merge and sort
     - four muon records, sorted
     - 7 after the engine strobe
   * - output link
     - 144-bit frame on the pins
     - 3

The receiver masks a link by zeroing its three candidates at the alignment read. Pair matching and everything after it never see a masked link's data.

Link receiver
-------------

Each of the four input links has its own receiver (``ofu_link_rx``). A lane goes from its pad through a DELAYF and an IDDRX2F (ECLK is clk_edge, SCLK is clk_sys), so the fabric gets 4 bits per tick and 12 bits per crossing. The receiver locks every lane on the sync word, pairs the lane words of one crossing, tracks the 12-bit bunch number of the link and writes every frame, tagged with that number, into an alignment buffer. The buffer is read at the local read point, which sets the latency.

.. list-table:: Receiver ports
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - lane_pad
     - 7
     - LVDS inputs, lane ``l`` on bit ``l``
   * - phase
     - 2
     - tick phase, not used for word lock (see below)
   * - read_strobe, read_bunch
     - 1, 12
     - alignment read, one tick per crossing, and the bunch number expected there
   * - mask_force
     - 1
     - host mask
   * - error_threshold
     - 16
     - errors per orbit above which the link is masked and relocked
   * - frame_strobe, frame, frame_ok
     - 1, 84, 1
     - read result, exactly 2 ticks after read_strobe, held until the next strobe
   * - locked, lane_locked, masked
     - 1, 7, 1
     - lock and mask status
   * - margin
     - 8
     - smallest write-to-read margin since lock, in bit times
   * - crc_error, bunch_error, missing_frame
     - 1 each
     - one-tick events for the counters, on the frame_strobe tick

Lane lock
~~~~~~~~~

The lanes count their words on a free-running three-tick count of their own, so a jump of the tick phase at a bunch-counter reset never breaks word lock. The DELAYF starts at tap 0 (LOADN low, ``DEL_VALUE`` 0) and is moved one tap per MOVE pulse, DIRECTION low for a longer delay. We take the DELAYF as 128 taps of about 25 ps, which is 3.2 ns or 1.5 bit times. The receiver moves a delay in scan points of 4 taps (100 ps), one MOVE pulse every two ticks, and keeps the point of every lane in a 5-bit register. All seven lanes are locked together by one link controller in four steps:

- Search. Every lane starts at point 16 (tap 64) and compares a 12-bit window against 0xF34 at each of the 4 samples of a tick. A sync word on at least four lanes within 5 ticks is an anchor. Every lane that saw the sync word up to two ticks after the anchor records its position (tick and sample) and is moved 3 points (12 taps, about 300 ps) below its start point. It must show the same position there at the next anchor, and again at the anchor after that, 3 points above its start point. A lane that passes both checks returns to its start point and is word locked. A lane that fails a step moves its start point and starts again, 4 points up after a miss at the start point, 2 points up after a failed lower check and 2 points down after a failed upper check. Start points are even and lie between 4 and 26. After a miss a start point above 26 is taken 24 points lower. After a failed check a start point beyond either end is taken 22 points back, a bit time and 117 ps, so that the step keeps its direction in the eye of the neighbouring bit. A word-locked lane that misses an anchor or shows another position starts again at its start point. Without an anchor for ``ORBIT + 4`` crossings, every lane that is not word locked moves as if its pending step had failed. The wait counts again from the tick on which the lanes reach their new points, and a time-out is taken only from the second tick of the search, so every start point is searched for the full ``ORBIT + 4`` crossings, also after a move that took longer than that.
- Skew. The lane positions give the write tick of the link, as described under lane assembly.
- Scan. Each lane is stepped up from the point above its upper check point (start point + 4), one point per round, until a point fails or point 31 (tap 124) is reached, and then down from the point below its lower check point (start point - 4) until a point fails or point 0 is reached. The check points and the points between them passed the search and are not judged again, except that the lower check point is judged once more after point 31. The first step of the scan also moves the lane from its last check point. With an idle sender a frame passes for a lane whose word is the sync word, so all lanes are scanned together. The first frame of the scan tells an idle sender, with the sync word on at least four lanes, from a running one, whose frames pass their CRC-8. A frame that shows neither is taken again after every lane has returned to its start point, because lanes without skew whose check points lie on a bit edge garble an idle frame together, and only a second such frame counts as the running sender's. While all lanes are scanned together, a frame that passes its CRC-8 with fewer than four lanes showing the sync word shows that the sender has started its orbit, and the link starts its lock sequence again. With a running sender a frame passes on a good CRC-8, so one lane is scanned at a time while the others sit at good points. A frame tells whether a lane has slipped only when it fails or when the lane's word has a bit edge. A word of twelve equal bits reads the same after a slip of one bit when the bit beyond it is equal too, and empty candidates are zero. A round judges at least 4 frames and ends with the first frame after every judged lane has had a telling frame. A point passes when all its frames pass and a telling frame came before the last one. After 16 frames without a telling frame the round ends and the point fails, which can only narrow the range.
- Centre. A range of good points bounded by failures on both sides gets its centre in the middle. A range that reaches the end of the scan on one side gets its centre 4 points (16 taps, about 400 ps) from its bounded end. The end of the scan is not an edge of the eye. Every range holds the start point and both check points, so it is at least 6 points wide and its centre lies at least 3 points inside every bounded end. A lane is moved to its centre as soon as its scan ends.

Because the scan stops at the first failing point on each side, the centre lies inside the eye that holds the start point, and the word boundary found in the search holds there. The scan range of 1.5 bit times always holds at least one end of that eye.

The checks keep every lane at least 300 ps from a bit edge, less the spread of the tap delay, before any lane is scanned. This matters for running senders. A frame fails its CRC when a slip of any lane changes its word, so while one lane is scanned the others must stay at good points. A lane locked next to a bit edge flips its word boundary as the lanes drift, fails frames at random and cuts the eye of every lane scanned before it. The check distance, the steps of the start point and the centre of a cut range are derived from the eye budget in External timing budgets, Input links.

Random data matches 0xF34 about ten times per orbit on each lane, but a match on four lanes within 5 ticks happens about once in 4,000 orbits. A false anchor costs one more anchor and never a lock, because the positions must repeat.

The receiver does not track drift after lock. A lane whose sampling point drifts across a bit edge breaks the sync frame, and the link then relocks while it is masked.

Lock time
~~~~~~~~~

A lane needs three anchors at a start point that passes, one at the start point and one at each check point. A miss costs one anchor, a failed lower check two and a failed upper check three. The link waits for its slowest lane, and an anchor needs four lanes that see the sync word, which the word-locked lanes give from their start points. Counted over the lane phase in steps of 1 ps, with an eye open for 843 ps and closed elsewhere, a lane needs at most 11 anchors from point 16 and 6.6 on average, and at most 12 from any other start point, where a silence of the sender can leave it. The worst case from point 16 misses at four start points and then fails two lower checks. With an eye as wide as the bit a lane needs 3 anchors at 71% of the phases and at most 9 from point 16.

An idle sender gives an anchor on every crossing and a running sender one per orbit. A scan round takes about 10 crossings, and a lane needs one round for every point of its range outside the checks, plus one at each failing end. A round waits longer for a lane whose words seldom have a bit edge. In the top-level traffic about 78% of the data words of lanes 0 to 5 have no bit edge, so a round there takes about 2 frames more on average. With the eye of the testbenches that is about 15 rounds. The link then waits for its sync frame, up to one orbit.

A link relocks on a running sender within 45 orbits at ``ORBIT`` 60 (2,700 crossings, 68 us), without starting its lock sequence again. This must hold with 0 to 3 ns of lane skew and a triangle drift of ±100 ps over 160 crossings, and the receiver testbench checks it on six relocks in a row. At the full orbit the scan takes less than one orbit, and the lock time is set by the anchors. With the budgeted eye a relock takes up to 12 orbits of anchors, the scan and the sync frame, about 14 orbits (1.2 ms).

.. list-table:: Lock times, measured in the receiver testbenches at 680d111 (full orbit at 42f61dd, proved equal to it)
   :header-rows: 1

   * - Case
     - Orbit 60
     - Orbit 3564
   * - Lock on an idle sender, link testbench
     - 6.2 orbits (370 crossings, 9 us)
     - not measured
   * - Lock on an idle sender after the trigger reset is released, top-level testbench, 0 to 3 ns skew, ±100 ps drift over 160 crossings
     - 8.6 to 12.3 orbits (13 to 18 us)
     - 0.19 to 0.20 orbits (675 to 712 crossings, 17 to 18 us)
   * - Relock on a running sender, link testbench, 0 to 6 ns skew in whole bits, no drift
     - 32.0 and 32.3 orbits (48 us)
     - not measured
   * - Relock on a running sender, top-level testbench, 0 to 3 ns skew, ±100 ps drift over 160 crossings
     - 27.9 to 41.7 orbits (42 to 63 us)
     - not measured

The top-level figures come from the trigger reset, clock loss and arrival sweep scenarios, from the release of the trigger reset or the arrival step to the lock of each link. The longest is the relock after the third arrival step, 2,502 crossings against the limit of 2,700. The eye testbench locks on a running sender after 1,015 to 2,215 crossings and on an idle one after 403 to 711 crossings, with the budgeted eye of 843 ps.

Lane assembly and skew
~~~~~~~~~~~~~~~~~~~~~~

Each lane reports the position (tick and sample) of the last bit of its words. When all seven lanes are word locked, the receiver tries each lane as the earliest one, one lane pair per tick over 49 ticks, and keeps the smallest spread of the positions modulo 12 bits. The lane at the end of that spread is the latest. The frame is written on the tick after the latest lane's word is complete, while every earlier lane still holds its word of the same crossing.

The receiver absorbs a lane-to-lane skew of up to 5 bit times (10.4 ns), including the delay chosen per lane. A larger spread cannot be told apart from a skew of the opposite sign, so the link is relocked instead. Pairing is checked on every sync frame, on which all seven words must be 0xF34.

Bunch tracking and checks
~~~~~~~~~~~~~~~~~~~~~~~~~

The link locks on its first sync frame after all lanes are locked, sets its bunch number to ``ORBIT-1`` there and writes that frame to the alignment buffer. The next frame has bunch 0, and the number counts up to ``ORBIT-1``, where the next sync frame must come. A missing sync frame, or a sync frame elsewhere after the sender's orbit has started, relocks the link. The link is running from its first frame that is not a sync frame.

Each lane forms the CRC-8 of its word placed at its frame bits, with zeros elsewhere, and loads it with the word. The lane that carries the CRC field adds the received bits. The CRC is linear, so the seven parts add up to the CRC of the frame plus its CRC field (the initial value is added seven times, which is once). The receiver tests their sum for zero on the write tick and registers the result twice, once for the eye scan at the lanes and once for the buffer. At the read the frame is checked:

- ``missing_frame``: the buffer entry for ``read_bunch`` is empty or holds another tag. This is the case of a frame that was late or never arrived.
- ``crc_error``: the CRC-8 of the frame is wrong.
- ``bunch_error``: the CRC is good but the 4-bit bunch field differs from the low 4 bits of the tag.

A sync frame that is read at its tag is good and gives a zero frame. Events are raised only while the link is locked and running, one per read at most, and each counts toward ``error_threshold``. The count restarts at the read of bunch 0, and is zero while the link is not locked and running. More than ``error_threshold`` errors in one orbit relock the link. The relock decision is registered at the read side and again at the lock state, so ``locked`` falls on the fourth tick after the read strobe whose check decided it, a tick before the next read is checked.

Alignment buffer
~~~~~~~~~~~~~~~~

The buffer has 16 entries. A frame with tag ``t`` goes to entry ``t mod 16`` with its full 12-bit tag, a sync flag, its CRC result and the tick of the write. The read takes entry ``read_bunch mod 16`` and accepts it only if it is valid and its tag equals ``read_bunch``. A read consumes its entry, and all entries are dropped whenever the link is not locked. A frame from an earlier crossing therefore never passes as the current one, whatever the arrival, because its 12-bit tag differs. A frame written on the tick of its read or later is missing at that read.

The write tick is the tick on which the frame, its tag and its write strobe are registered in a stage beside the lanes. The entry is loaded from the stage on the next tick, the earliest tick on which the frame can be read, and a read on that tick takes the stage instead of the entry. The stage keeps the buffer's write decode apart from the lock state, which otherwise shared logic that was placed between the lanes and the read side.

The frame is output on ``frame_strobe`` with ``frame_ok`` high only if the link is locked and running, the entry matches, the CRC and bunch field are good and ``mask_force`` is low. Otherwise the frame is zero and ``frame_ok`` is low. ``masked`` is high while ``mask_force`` is set or the link is not locked and running. The receiver holds ``mask_force`` in a register of its own, because the setting comes from across the die, so both use its value of the tick before. The top level holds ``error_threshold`` in a register beside each receiver for the same reason, and the receiver compares the count with it a tick ahead, so a new threshold reaches the relock decision a tick after a new mask. It is registered with the frame, so a frame with ``frame_ok`` low on a link that is not masked always comes with an event on the same tick.

Latency and margin
~~~~~~~~~~~~~~~~~~

We count ticks from the clk_sys edge at which the first bit of a frame reaches the pins, for a link at the nominal phase with its lanes aligned and the DELAYF at its centre tap. The last bit is sampled in tick 3, the IDDRX2F presents it in tick 4, the lane word is complete at the end of tick 4 and the buffer write is in tick 5. The frame can be read from tick 6.

.. list-table:: Receiver latency, nominal arrival
   :header-rows: 1

   * - Step
     - Tick
   * - First bit at the pins
     - 0
   * - Buffer write
     - 5
   * - Earliest read
     - 6
   * - Read point of the latency budget (3 + 3 + 3)
     - 9
   * - frame_strobe
     - 11

With the read at tick 9 a link can arrive 3 ticks (12 bit times) plus the spare samples of its last tick later than nominal. The receiver reports this as the margin, ``4 (r - 1 - w) + s`` bit times, where ``r`` is the read tick, ``w`` the write tick and ``s`` the number of samples of the write tick after the last bit of the latest lane. ``margin`` holds the smallest value since lock, is 255 before the first frame is read and 0 while the link is not locked. A link arriving earlier than nominal is accepted as long as its frame is read within 16 crossings of its write.

DELAYF and IDDRX2F models
~~~~~~~~~~~~~~~~~~~~~~~~~

The testbenches use behavioral models in ``tb/primitives/``, written from the ECP5 and ECP5-5G High-Speed I/O Interface technical note. Their assumed figures are marked here because the receiver's latency figure rests on them.

- DELAYF: 128 taps of 25 ps (parameter ``TAP_PS``), transport delay, LOADN low loads ``DEL_VALUE``, a rising edge of MOVE moves one tap (DIRECTION low for more delay, saturating at 0 and 127), CFLAG high at the end of the range in the current direction.
- IDDRX2F: D sampled on both ECLK edges, the four samples of one SCLK period presented on Q0 (oldest) to Q3 after the SCLK edge that ends the period. ALIGNWD is not modelled and is tied low in the receiver.

The eye testbench (``tb/units/tb_ofu_link_eye.sv``, unit ``link_eye``) closes the eye that these models leave open. Its sender moves each data edge of each lane by an independent draw, uniform over the unit interval less the open eye (``EYE_PS``, 843 ps by default as in the input link budget). The draw stands for the sender jitter, the cable's intersymbol interference and crosstalk, the clk_edge jitter and the IDDRX2F setup and hold. The lanes have fixed skews of 0 to 3 ns and a triangle drift of ±100 ps over 160 crossings. The link phase is swept over one unit interval in 24 steps, once with a running sender and once with an idle sender that starts its orbit after the lock. At each phase the receiver is reset and must lock within 45 orbits at ``ORBIT`` 60, the bound that Lock time gives for a relock on a running sender, which is applied to the idle sender too. It must then give ``frame_ok``, no event and the frame that was sent on each of the 300 reads from the next bunch 0. With the budgeted eye and the search of Lane lock (79e8e98) every phase locks, every idle phase passes and 23 of 24 running phases pass. Phase 13 (1,128 ps) fails 9 of 300 reads on the CRC, because a check passed by chance near an edge of the eye, so the unit stays a listed miss of the unit testbenches. The figures below are those of the search that it replaced.

The unit ``link_sparse`` runs the eye testbench with ideal edges (``EYE_PS`` 2,083) and a running sender whose candidates are empty (zero) with a share of 80% (``EMPTY_PERCENT``). Most of its lane words then have no bit edge, as in the top-level traffic. Every phase must lock within 45 orbits and read clean. The receiver passes at a4ef6ce, with locks after 1,975 to 2,515 crossings. The receiver of 15fc0c0, whose scan counted frames without a telling word, fails 3 of 24 phases (2 of them without a lock).

.. list-table:: Eye testbench on the receiver of 9615464, phases failing out of 24 (``LINK_EYE_PS=EYE bash tb/units/run.sh link_eye`` at 803907b)
   :header-rows: 1

   * - Open eye, ps
     - Running sender
     - Idle sender
   * - 2,083 (ideal edges)
     - 0
     - 0
   * - 1,883
     - 0
     - 2
   * - 1,600
     - 0
     - 0
   * - 1,275
     - 10
     - 0
   * - 1,083
     - 18
     - 11
   * - 843
     - 24, none locks
     - 19

Each row is one seed, so the counts are a sample and need not fall as the eye widens. In the two idle phases that fail at 1,883 ps all lanes pass the search several times, and each time the link starts again before it locks.

Pair matching
-------------

For barrel candidate ``b`` and endcap candidate ``e`` we define ``dphi = e.phi - b.phi`` and ``deta = e.eta - b.eta`` as signed differences of the unsigned fields. The pair is in window when both are valid, ``|dphi| <= PHI_WINDOW`` and ``|deta| <= ETA_WINDOW``. Its score is ``|dphi| + |deta|``. The windows are host registers with the defaults 8 and 6.

Up to four disjoint pairs are chosen by a fixed-order greedy rule. Barrel candidates are visited in the order 0 to 5. A visited valid barrel candidate takes the in-window endcap candidate with the lowest score that no earlier barrel candidate has taken, ties going to the lower endcap index, and the pair goes into the next free pair slot. Selection stops when four slots are full. The rule takes the same number of ticks for every input. A candidate in a pair is marked ``used`` and does not appear as an unpaired candidate.

Features
~~~~~~~~

Each pair gets ten unsigned 8-bit features and a 4-bit region.

.. list-table:: Features of a pair (b, e)
   :header-rows: 1

   * - Feature
     - Value
   * - x0
     - ``2 * b.pt``
   * - x1
     - ``2 * e.pt``
   * - x2
     - ``8 * b.eta``
   * - x3
     - ``8 * e.eta``
   * - x4
     - ``2 * b.phi``
   * - x5
     - ``clamp(128 + 8 * dphi, 0, 255)``
   * - x6
     - ``clamp(128 + 16 * deta, 0, 255)``
   * - x7
     - ``128 * b.charge + 64 * e.charge + 32 * b.quality + 16 * e.quality``
   * - x8
     - ``2 * |b.pt - e.pt|``
   * - x9
     - ``b.pt + e.pt``

The region is ``4 * (b.eta >> 3) + (b.phi >> 5)``, the barrel candidate's eta quarter and phi quarter. A pair slot with no pair has valid 0, and its features, region, barrel index and endcap index are zero.

The eleventh feature of the later release is ``x10 = 64 * b.timing + 16 * e.timing``. It is listed here because the frame format already carries it. It is not used by the first release, whose weight files have ``features`` 10 and ten columns in ``w1``.

Network arithmetic
------------------

Each pair slot ``k`` is evaluated by engine ``k`` with the weight set of its region from the active bank. All arithmetic is on exact integers, and the model and the RTL agree bit for bit.

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Computation
     - Accumulator
   * - 1
     - ``a1[j] = b1[j] + sum_i w1[j][i] * x[i]``, ``h1[j] = min(255, max(0, a1[j]) >> 8)``, j = 0 to 15
     - 20 bits signed
   * - 2
     - ``a2[k] = b2[k] + sum_j w2[k][j] * h1[j]``, ``h2[k] = min(255, max(0, a2[k]) >> 8)``, k = 0 to 7
     - 21 bits signed
   * - 3
     - ``o[m] = b3[m] + sum_k w3[m][k] * h2[k]``, m = 0, 1
     - 20 bits signed
   * - output
     - ``pt = min(511, max(0, o[0]) >> 6)``, ``displacement = min(63, max(0, o[1]) >> 8)``
     -

Weights are signed 8-bit (-128 to 127), biases signed 16-bit, features and activations unsigned 8-bit. The right shifts truncate toward zero, which for the non-negative values after the ReLU is the same as the floor. The accumulator widths are the smallest that hold the extreme sums (for layer 1, ``10 * 128 * 255 + 32768 = 359,168``), so no sum can wrap.

Engine schedule
~~~~~~~~~~~~~~~

An engine accepts one pair per crossing (an initiation interval of 3 ticks) and forms 304 products per pair. Each layer has its own multipliers and its own weight memory, addressed by bank, region and the layer's tick phase. The products of a layer are numbered and split over its three phases in number order, so that every phase has nearly the same count.

.. list-table:: Products per phase
   :header-rows: 1

   * - Layer
     - Product number
     - Phase 0
     - Phase 1
     - Phase 2
     - Multipliers
   * - 1
     - ``q = 10j + i``
     - 0 to 53
     - 54 to 106
     - 107 to 159
     - 54
   * - 2
     - ``q = 8j + k``
     - 0 to 42
     - 43 to 85
     - 86 to 127
     - 43
   * - 3
     - ``q = 2k + m``
     - 0 to 5
     - 6 to 10
     - 11 to 15
     - 6
   * - Total
     -
     - 103
     - 101
     - 100
     - 103

Layer 1 is neuron-serial. Its neurons 0 to 4 complete in phase 0, neurons 5 to 9 in phase 1 and neurons 10 to 15 in phase 2 (neurons 5 and 10 are split across two phases and carry a partial sum). Layer 2 is input-serial and starts two ticks after layer 1, so that each of its phases only needs layer-1 outputs that are complete (product 42 is input 5 and product 85 is input 10). Layer 3 starts when all eight layer-2 sums are complete.

Multiplier ``n`` of a layer forms product ``q = first(phase) + n`` of the current phase. Of the 103 multipliers of an engine, 39 are MULT18X18D blocks, which take layer-2 multipliers 0 to 26 and 37 to 42 and the six layer-3 multipliers, and 64 are fabric multipliers (the 54 of layer 1 and layer-2 multipliers 27 to 36), written as explicit partial-product sums so that Yosys cannot map them to DSP blocks. Layer-2 multipliers 37 to 42 and the layer-3 multipliers take an activation on the tick it completes, so their operand is registered ahead of the MULT18X18D. The plan gave each engine 26 blocks. Out of context a fabric multiplier costs 72 LUTs and the first engine took about 12,000 LUTs against an estimate of 6,800, so the 52 spare blocks of the device were moved into the engines before more fabric was spent, and all 156 are used.

.. list-table:: Resources per engine, derived from the schedule
   :header-rows: 1

   * - Item
     - Count
     - Derivation
   * - MULT18X18D
     - 39
     - layer-2 multipliers 0 to 26 and 37 to 42, layer-3 multipliers 0 to 5
   * - Fabric 8x8 multipliers
     - 64
     - 54 + 10
   * - EBR, layer 1
     - 15
     - 54 weights and 6 biases per phase, 528 bits, 36-bit words
   * - EBR, layer 2
     - 11
     - 43 weights and 3 biases per phase, 392 bits
   * - EBR, layer 3
     - 2
     - 6 weights and 1 bias per phase, 64 bits
   * - EBR, total
     - 28
     - 112 for four engines

The weight bandwidth of 103 weights per tick is what sets the EBR count, not the capacity (each EBR holds 96 of its 512 words). The plan's figure of 23 EBR per engine assumed one memory for all layers and no biases. Separate address streams per layer round each layer up to whole blocks, and the 16-bit biases add 96, 48 and 16 bits per phase. With 28 per engine, and 4 for the unpaired pt tables of the sort, the device holds 112 + 28 + 18 + 4 + 12 + 5 = 179 of its 208 EBR. The eleventh feature adds 16 products to layer 1 (176 in all, 59 per phase), which gives 16 EBR for layer 1 and 29 per engine.

Weight memory layout
~~~~~~~~~~~~~~~~~~~~

The memory of layer ``L`` holds one word per bank, region and phase at address ``64 * bank + 4 * region + phase`` (phase 3 is unused). The word is the concatenation of the phase's weights in multiplier order, weight ``n`` in bits ``8n+7`` to ``8n``, followed by the phase's biases, bias ``k`` of the phase in bits ``8M+16k+15`` to ``8M+16k`` (M is the layer's multiplier count), and zero above. The byte of a multiplier that has no product in the phase is zero. The word is cut into 36-bit EBR words, EBR ``r`` of the layer holding bits ``36r+35`` to ``36r``.

.. list-table:: Biases by phase
   :header-rows: 1

   * - Layer
     - Phase 0
     - Phase 1
     - Phase 2
   * - 1
     - neurons 0 to 5
     - 6 to 10
     - 11 to 15
   * - 2
     - neurons 0 to 2
     - 3 to 5
     - 6 and 7
   * - 3
     - output 0
     - output 1
     - none

A layer-1 neuron's bias is read in the phase of its first product. The host writes these words as raw 36-bit EBR words, broadcast to all four engines. EBRs are numbered across layers, layer 1 as 0 to 14, layer 2 as 15 to 25 and layer 3 as 26 and 27. ``model/ofu/weight_image.py`` produces the images from a weight file.

Weight file
~~~~~~~~~~~

A weight file is JSON with the keys ``generator`` (the command that made it), ``features`` (10), ``regions`` (a list of 16 objects with ``w1`` as 16 rows of 10, ``b1`` of 16, ``w2`` as 8 rows of 16, ``b2`` of 8, ``w3`` as 2 rows of 8 and ``b3`` of 2), and ``unpaired_pt`` with two tables, ``barrel`` and ``endcap``, of 128 entries each. ``w1[j][i]`` is the weight of input ``i`` into neuron ``j``. ``features`` is the integer 10, every weight lies in -128 to 127, every bias in -32768 to 32767 and every table entry in 0 to 511. A weight file describes one bank. The model evaluates a crossing with the set of the bank that is active for it. The committed default set is ``model/weights/default.json``. Bank 0 of every engine is initialized from it, so the image triggers after power-up.

Weight banks
------------

Each engine holds two weight banks. The host writes only the bank that the engines do not use, and a swap takes effect at a bunch-counter reset. The swap is carried by two levels and never by events.

.. list-table:: Swap signals
   :header-rows: 1

   * - Signal
     - Domain
     - Rule
   * - ``requested_bank``
     - clk_host
     - host register, cleared only at power-on
   * - request delay
     - clk_host
     - ``requested_bank`` through two registers without reset, ahead of a two-flop synchronizer into clk_sys
   * - ``active_bank``
     - clk_sys
     - cleared only at power-on, loaded from the synchronized request delay output on the ``bunch_zero`` tick while the trigger reset is released
   * - drain line
     - clk_sys
     - ``active_bank`` delayed by ``ENGINE_LATENCY - 1`` (19) ticks, shifted on every tick, no reset
   * - bank in use
     - clk_sys
     - output of the drain line, returned to clk_host
   * - ``active_bank_host``
     - clk_host
     - bank in use through a two-flop synchronizer without reset (``sync_level``)
   * - ``armed``
     - clk_host
     - ``requested_bank != active_bank_host``

One ``active_bank`` register and one synchronizer serve all four engines, so the engines change bank on the same crossing.

A weight write reaches the memories three clk_host cycles after the register access: the host port registers it, and each engine registers it twice more (its own copy, then one copy per layer), because a single register set would drive all 112 memories across the die. The request delay gives ``requested_bank`` the same two extra registers, so a request written after a weight write can never reach clk_sys before that write has landed. A request must be stable for six ticks ahead of a ``bunch_zero`` tick to be sure of that reset.

While ``armed`` is asserted the host port refuses with a bus error every weight write and every write to ``requested_bank``. Otherwise a weight write goes to bank ``1 - requested_bank``, which is then also ``1 - active_bank_host``. A request therefore cannot be withdrawn before clk_host has seen it take effect.

Each engine takes the bank with the pair at its input strobe and holds it for the pair's three ticks. The last pair evaluated with the old bank has its strobe one tick before the ``bunch_zero`` tick at the latest, so it leaves the engine 19 ticks after the swap. The bank in use changes exactly then (the unit testbench checks the tick at the synchronizer input), and clk_host sees it one or two clk_host cycles later. Returning ``active_bank`` itself would let the host see a swap some 25 ns after the bunch-counter reset, while pairs that started before it read the old bank for up to 20 ticks (167 ns).

The trigger reset, a crossing-clock loss and a host reset leave ``requested_bank``, ``active_bank``, the drain line and both synchronizers alone. During a trigger reset or a clock loss an armed swap waits for the first bunch-counter reset after the path restarts, and weight writes are refused until then. Without an armed swap, weight writes to the inactive bank work throughout.

Merge and sort
--------------

There are sixteen slots. Slots 0 to 3 hold the fused muons of pair slots 0 to 3. Slots 4 to 15 hold the candidates, barrel 0 to 5 in slots 4 to 9 and endcap 0 to 5 in slots 10 to 15. A used, empty or masked candidate and a pair slot without a pair are invalid, and an invalid slot's record is zero.

An unpaired candidate's pt on the regressed scale comes from a host-written 128-entry table (one for barrel, one for endcap) indexed by its pt code. The tables start from ``unpaired_pt`` of the default weight file. Each table is held twice, in one DP16KD per copy, and each copy reads one candidate per tick, so the twelve lookups of a crossing take the three ticks of its strobe window. A host write to the entry that a copy reads on the same edge is forwarded to the item, because the block RAM leaves that read undefined.

The sort key of a slot is ``{valid, pt, 15 - slot}``, 14 bits, with valid as the most significant bit. Keys are unique, so the order is total. An invalid slot never displaces a valid muon, and ties in pt go to the lower slot, which puts fused muons ahead of candidates. The four slots with the highest keys become muons 0 to 3 in descending key order. When fewer than four slots are valid, the remaining records are zero.

The network is data independent. The twelve candidate slots are reduced to a sorted top four while the engines run, with one 4-key sorter and one pruned (4,4) merger. On each of the three lookup ticks the four table copies give a group of four slots (candidates ``s``, ``3 + s``, ``6 + s`` and ``9 + s`` on tick ``s``), and the sorter takes the three groups on successive ticks. Because the keys are unique, the top four do not depend on how the slots are grouped. The sorter is busy on every tick, so match strobes must be a multiple of three ticks apart, which the crossing timing guarantees. When the engines answer, a 4-key sorter on the fused slots and one pruned (4,4) merger against the candidate top four give the final four. Every compare-exchange carries the full 32-bit record with its key. Each block and the whole 16-to-4 network are proved by the zero-one principle with all 0-1 inputs (2^16 for the whole network), in the model and in RTL simulation.

.. list-table:: Sort blocks, descending, ``(i, j)`` puts the higher key in ``i``
   :header-rows: 1

   * - Block
     - Layers
   * - 4-key sorter on inputs 0 to 3
     - ``(0,1) (2,3)``, then ``(0,2) (1,3)``, then ``(1,2)``
   * - pruned (4,4) merger of sorted ``A`` and ``B`` into top four ``T``
     - ``T[i] = max(A[i], B[3-i])`` for i = 0 to 3, then ``(0,2) (1,3)``, then ``(0,1) (2,3)``

The first layer of the merger keeps the higher of each pair and drops the lower, so the four survivors form a bitonic sequence that the last two layers sort. The pre-sort is the sorter on each group, then the merger on the first two sorted groups and, three ticks later, the same merger on that result and the third group. The candidate top four enters the top queue 14 ticks after the match strobe. The final stage is the sorter on slots 0 to 3 and the merger of its result (as ``A``) with the candidate top four (as ``B``), six layers at one layer per tick. The plan put two layers in a tick at about 3 ns each. Out of context a layer takes about 4.3 ns on the ECP5-8 (a 14-bit compare on a carry chain, then the swap bit fanned out to 72 record multiplexers), so two layers do not fit 6.25 ns at 160 MHz. The final stage therefore takes 7 ticks from the engine strobe (one to form the fused records, six layers) and uses two of the three margin ticks of the latency budget.

Readout
-------

The readout keeps the recent crossings in a ring buffer and copies three of them for every Level-1 accept into an event FIFO, from which the host port sends them. The register map and the record and packet formats are in the interface document, sections Readout builder, clk_sys and Readout packets.

Ring buffer
~~~~~~~~~~~

The ring holds 512 crossings of 480 bits (the four input frames given to pair matching and the output frame) in 14 EBR, 10 for the input frames and 4 for the output frame. It is written on every crossing at slot ``N mod 512``, where ``N`` counts crossings. The input frames of crossing ``N`` are written at the alignment read. The output frame of crossing ``N`` is written when the output link takes it, and it is in the ring only after the 16 crossings of the path plus one crossing for the write. The entry of crossing ``N`` is therefore complete from crossing ``N + 17`` on, and it is overwritten by crossing ``N + 512``.

Crossings are numbered by the local bunch counter. The accept bunch ``A`` of an accept is the bunch output of ``ofu_timing`` on the tick on which ``l1_accept`` is asserted.

Accept latency
~~~~~~~~~~~~~~

The accept arrives after the trigger decision, so the readout must look back. The host writes the accept latency ``L`` in crossings (ACCEPT_LATENCY), and the triggered crossing is ``T = A - L``, modulo ``ORBIT`` for its bunch number. The event holds crossings ``T - 1``, ``T`` and ``T + 1``. The data of an event whose crossings or accept span a bunch-counter reset away from ORBIT-1 are undefined. For example an accept that arrives at crossing 1090 with a latency of 90 triggers crossing 1000, and its event holds crossings 999, 1000 and 1001.

The legal range follows from the ring:

- The builder starts an event no earlier than crossing ``A``, and it needs the entry of ``T + 1``, which is complete from ``T + 18``. So ``A >= T + 18``, which gives ``L >= 18``.
- An event can wait behind at most 16 others, one of them in progress, and takes 11 ticks itself. It is read completely by ``A + 63`` (17 events of 11 ticks are 187 ticks, or 62.3 crossings). A gap record adds a tick only after an entry that took one tick instead of eleven, so it does not lengthen the wait. The entry of ``T - 1`` is overwritten at ``T + 511``, so ``A + 63 <= T + 510``, which gives ``L <= 447``.

A write outside 18 to 447 is refused with a bus error and the register keeps its value. The power-on value is 100, inside the range. A write is also refused while the readout is enabled, so all events of a run use one latency.

Event counter
~~~~~~~~~~~~~

The event counter is 24 bits wide. An event-counter reset clears it, and every sampled accept increments it and takes the new value, so the first accept after an event-counter reset has event number 1. When both come in one crossing, the reset is applied first. The counter is cleared only at power-on and by an event-counter reset, and it keeps counting through a trigger reset. Accepts that arrive while clk_sys is in reset are not seen, so the record header carries a flag that is set once an event-counter reset has been seen since the last trigger reset. Accepts sampled while the readout is disabled or timing is not valid increment the counter, give no record and are counted in ACCEPTS_IGNORED.

Accept queue and builder
~~~~~~~~~~~~~~~~~~~~~~~~

Every accept sampled while the readout is enabled and timing is valid goes into a 16-entry queue with its event number, its accept bunch and the slot and bunch of its triggered crossing. The builder takes one entry at a time. A whole event is a header word and ten data words of 144 bits, one word per tick, so it takes 11 ticks. One accept can arrive per crossing (3 ticks), and the queue absorbs the difference.

The event FIFO keeps one word free for a gap record at all times. With ``F`` the free words in the writer's view and ``r`` the entries waiting behind the head, the builder decides as follows:

1. If a gap is pending and ``F >= 2``, it writes the gap record first (one tick).
2. If ``F >= 12`` and ``r <= 12``, it writes the head as a whole event (11 ticks).
3. Otherwise, if ``F >= 2``, it writes the head as a truncated record, the header alone (one tick).
4. Otherwise (``F <= 1``), the head joins the gap. The first missed accept starts it with its event number, bunch numbers and a count of 1, and each further one adds 1 to the count.
5. When the queue is empty, a gap is pending and ``F >= 1``, it writes the gap record into the reserved word.

Rule 2 keeps the queue from overflowing. At most four accepts arrive during the 11 ticks of an event, so with at most 12 entries behind the head there is always room for them, and when more are waiting a truncated record empties the head in one tick. Whole records and truncated records always leave the reserved word, so a pending gap reaches the FIFO as soon as the accepts stop, even while the sender is stalled. A gap record is always written before any record of a later accept, so event numbers only increase along the stream. Every accept that is seen while the readout is enabled ends in exactly one record: a whole event, a truncated record or the range of one gap record. Accepts that a trigger reset removes from the queue, the gap state or a partial event leave a jump in the event numbers.

With the event FIFO free, a burst of accepts on consecutive crossings gives whole events for the first five accepts. The sixth finds 13 accepts waiting behind it and gets a truncated record. While the burst lasts, rule 2 then gives one whole event in every five accepts (an event of 11 ticks and four truncated records of one tick take 15 ticks, the time of five accepts), and the accepts still waiting when it ends get whole events. A burst of 20 gives 19 whole events and one truncated record. Accepts spaced by four crossings or more (12 ticks, against 11 per event) are kept up with indefinitely by the builder, and then the FIFO and the sender set the limit.

Event FIFO
~~~~~~~~~~

The event FIFO is a dual-clock memory of 512 words of 144 bits in 4 EBR, written on clk_sys and read on clk_host. It works in packet mode:

- The writer publishes its write pointer only after a whole record (11 words for an event, one for a truncated or gap record).
- A trigger reset or a loss of clk_sys rolls the writer back to the last published pointer, and the words after it are written over later.
- A trigger reset discards every record that is not yet published, which can be the record being written and up to two decided after it.
- Both pointers are cleared only at power-on.
- The sender starts a packet only on whole records. A host reset starts only when the sender and the MAC are idle, so the sender always resumes at a record boundary.

The published write pointer moves by 11 or 1 words at once, so it crosses to clk_host through a request and acknowledge handshake with the value held stable until acknowledged. A Gray synchronizer would be wrong for it, because several Gray bits change at once. From 11 to 22, Gray 01110 becomes 11101 and three bits change. A sample taken while they settle can read 11111, which decodes as 21, or 11100, which decodes as 23 and points past the last written word, or 01100, which decodes as 8 and moves the pointer backwards. The handshake delivers one of the published values, at most a few events late. The read pointer moves by one word per read and crosses to clk_sys through a Gray synchronizer. Gray synchronizers are used only for pointers and counters that move by one.

The receive FIFO of the host port works the same way in the other direction. It holds 4,096 bytes in 2 EBR (2,048 x 9 bits each, the ninth bit marking the last byte of a frame), which is two frames of 1,518 bytes with room to spare. clk_rx publishes its write pointer only after a frame with a good FCS, through a handshake, and a receive reset or a loss of RXC in mid-frame rolls it back. A frame that does not fit in the free space is dropped and counted. The read pointer moves by one byte and crosses to clk_rx through a Gray synchronizer.

The space of a frame is therefore returned at one byte per clk_host cycle, starting when the reader takes the frame's last byte. We checked that this keeps up with the line for a reader that takes a byte in every cycle:

- A frame of ``n`` stored bytes (the FCS is not stored) takes ``n + 24`` byte times on the wire with its FCS, preamble, SFD and the minimum gap of 12 bytes. Its read and the return of its space take ``n`` clk_host cycles each, and the return of one frame overlaps the read of the next.
- Back-to-back minimum frames store 60 bytes every 84 clk_rx cycles. With RXC 100 ppm fast that is 83.99 clk_host cycles, so the read and the return each have 24 cycles to spare per frame and the return never falls behind by more than one frame.
- With frames of 1,518 bytes the FIFO holds at most one frame being written, one being read and the part of the frame before it that is not yet returned, together under 3,000 bytes against 4,096.

A reader slower than the line fills the FIFO whatever the return rate, and the frames that then find no space are dropped and counted in RX_DROPPED.

Rates and margins
~~~~~~~~~~~~~~~~~

.. list-table:: Readout rates at 100 kHz of accepts
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Event data
     - 158.4 Mb/s
     - 11 words of 144 bits, 1,584 bits per event
   * - Wire rate, one event per packet
     - 217.6 Mb/s
     - 198 record bytes, 8 readout header, 8 UDP, 20 IPv4, 14 Ethernet, 4 FCS, 8 preamble, 12 gap, 272 bytes per event
   * - Wire rate, seven events per packet
     - 167 Mb/s
     - 7 x 198 + 74 bytes per packet
   * - Sender time per single-event packet
     - 2.18 µs
     - 272 bytes at 8 ns, so the sender alone keeps up with 459 kHz
   * - Event FIFO
     - 46 whole events
     - 46 x 11 = 506 words of the 511 outside the reserved word
   * - FIFO time with the sender stopped
     - 460 µs
     - 46 events at 10 µs
   * - Accept queue backlog
     - 58.7 crossings
     - 16 x 11 ticks, well inside the 512-crossing ring
   * - Register reply delay behind a readout packet
     - at most 12.3 µs
     - one frame of 1,538 bytes on the wire

At 100 kHz the link is loaded to 22% and the sender is busy 22% of the time. The FIFO therefore holds less than one event on average, and truncated records appear only when the sender is held off (SENDER_CONTROL cleared, the link down, or a stream of requests at more than about half the line rate, see Host port) for more than about 460 µs, or in bursts of more than five accepts on consecutive crossings.

Spy and playback
----------------

Every input link has a playback memory and a spy memory of 512 x 84 bits (3 EBR each, the spare bit of the spy holding frame_ok), and the output link has a spy memory of 512 x 144 bits (4 EBR), 28 EBR in all. The host reaches them through the second port of each EBR on clk_host, only while no run is active. The run handshake and the memory windows are in the interface document, section Spy and playback, clk_host.

A run starts when clk_sys sees a new run request. It waits for the next bunch-counter reset and then for the start bunch ``B`` of SPY_CONFIG, and it runs for the 512 consecutive crossings from ``B`` on, across the orbit wrap and the sync crossing. ``B`` is the bunch of the frames at pair matching, so for ``B`` of ORBIT-3 to ORBIT-1 the run starts with frames of the orbit before the bunch-counter reset. For crossing ``B + i``:

- each link named in the playback mask has its aligned frame replaced by playback entry ``i`` with frame_ok set, whatever its lock, CRC or mask,
- spy entry ``i`` of each link receives the frame and frame_ok given to pair matching,
- output spy entry ``i`` receives the output frame of crossing ``B + i``, which is written 16 crossings later.

The run then raises its done level. Playback frames enter after the CRC and bunch checks, so their bits 83:72 are stored and read out but used by nothing. The aligned and the played frames are held in separate registers at the input of pair matching, with the unused one at zero. The spy and the readout capture the frames from copies of their own, loaded on pair matching's input strobe, so they take them one tick after pair matching reads them. During playback the output link sends the results of the played frames, and the readout flags the events that contain them. A trigger reset ends a run, and the host sees it in SPY_RUN_STATUS. The memories are cleared only at power-on.

Trace capture
-------------

The trace capture watches 459 tap bits, selects 72 of them on every clk_sys tick, and stores qualified ticks in a buffer of 2,048 entries around a trigger built from comparators, counters and a sequencer. The selection and trigger settings are clk_sys registers written through the bridge, the settings of the taps from other clocks are clk_host registers, and the buffer is read on clk_host after the run. The registers are in the interface document, sections Trace capture, clk_host and Trace capture settings, clk_sys.

Taps and selection
~~~~~~~~~~~~~~~~~~

The taps are grouped in 51 groups of 9 bits. The bits of a group are listed from bit 8 down.

.. list-table:: Tap groups
   :header-rows: 1

   * - Group
     - Source
     - Bits
   * - ``8k`` to ``8k + 7``
     - link ``k``, clk_sys
     - group ``8k + j`` holds candidate bits ``9j + 8`` down to ``9j`` of the aligned frame
   * - ``32 + k``
     - link ``k``, clk_sys
     - frame_strobe, frame_ok, locked, masked, crc_error, bunch_error, missing_frame, frame bits 73:72
   * - ``36 + 2k``
     - engine ``k``, clk_sys
     - pt
   * - ``37 + 2k``
     - engine ``k``, clk_sys
     - out_strobe, out_valid, bank, displacement
   * - 44
     - matching and timing, clk_sys
     - out_strobe, pair_valid 3:0, tick phase, bunch_zero, l1_accept
   * - 45
     - sort and timing, clk_sys
     - out_strobe, muon valid bits 3:0, timing_valid, path_valid, ev_reset, zero
   * - 46
     - clk_host tap FIFO
     - sample valid, value 7:0
   * - 47
     - clk_host tap FIFO
     - lost, stamp 7:0
   * - 48
     - clk_rx tap FIFO
     - sample valid, value 7:0
   * - 49
     - clk_rx tap FIFO
     - lost, stamp 7:0
   * - 50
     - clk_host status levels
     - link up, receive reset, event FIFO not empty, sender busy, transport busy, snapshot pending, MDIO busy, swap armed, host reset

A three-stage pipelined multiplexer tree gives eight output groups (72 bits). Output group ``o`` is wired to the tap groups whose number is ``o`` modulo 8 (``o``, ``o + 8`` and so on up to 50), so every tap bit has a single load in the tree. The select register holds a group number per output group, and a number of another residue, or 51 to 63, reads as zero. The wiring still shows any one link frame whole (groups ``8k`` to ``8k + 7``), the four link status groups with matching, the sort and the clk_host tap FIFO (groups 32 to 35 and 44 to 47), the eight engine groups (36 to 43), or the clk_rx tap FIFO with the clk_host status levels (48 to 50) beside one group of each residue 3 to 7. Two groups of the same residue are never shown together. So the same slice of two link frames (groups 0 and 8), a link's status beside the part of its frame of the same residue (33 and 9), engine 0's pt beside matching (36 and 44) and engine 0's status beside the sort (37 and 45) cannot be captured in one run.

The first stage is two 4:1 multiplexers per output bit, one for the group numbers below 32 and one for those from 32. A first-stage result that the select does not pick is held at zero by the synchronous reset of its flops, so the second stage is an OR gate and the third a plain register. The clear and the multiplexer take the select from the same register, so a change of the select shows the old group and then the new one. The 51 groups enter the tree through an input register in the trace capture's region, so a tap net from another unit ends on a flop. The bunch number and tick phase go down a four-tick delay beside the input register and the tree, and every stored entry carries the tick on which its taps were at the trace capture's ports.

We first built a full crossbar, in which every output group could show any tap group. Its 13 4:1 multiplexers per output bit gave every tap bit eight loads and took 3,594 cells, and in the placement of the whole design it added about a sixth to the wirelength (full-size run record, run H), so it was given up for the wiring above.

Trigger and qualifier
~~~~~~~~~~~~~~~~~~~~~

Four comparators check the 72 selected bits against a value under a mask, with a register at their output. Their matches are the conditions C0 to C3. Two 16-bit counters count the ticks on which any of their selected comparators matches while the sequencer is in one of their selected states. They saturate at 0xFFFF, are cleared at the start of a run and on every restart of the sequencer, and give the conditions K0 and K1 while their count of the ticks before the current one is at or above their limit. The trigger tick is still counted, and the counters and the sequencer stop after it.

The sequencer has four states and starts in state 0. On each tick its restart condition returns it to state 0. Otherwise, when its next condition holds, it moves to the next state, or it fires the trigger when it is in the last state of SEQUENCER_CONTROL. Each condition is any or all of the conditions selected by its mask, and an empty mask never holds. The trigger fires once per run.

The qualifier decides which ticks are stored. It is either every tick or a condition of the same kind. The trigger tick is always stored.

Buffer
~~~~~~

The buffer is 2,048 entries of 86 bits (72 tap bits, the 12-bit bunch number and the 2-bit tick phase) in 10 EBR. While armed it stores qualified ticks in a circle. After the trigger entry it stores ``2047 - P`` more qualified entries and stops, ``P`` being the pre-trigger depth, so the window holds up to ``P`` entries before the trigger. When fewer than ``P`` were stored before the trigger, the window starts at the first entry of the run. The oldest entry and the trigger entry are reported in TRACE_WINDOW.

Taps from other clocks
~~~~~~~~~~~~~~~~~~~~~~

Taps from clk_host and clk_rx are qualified in their own domain and crossed as samples. Each domain has one 8-bit tap word. A sample is taken on a change of the word or on a value-and-mask match, as TRACE_HOST_TAP and TRACE_RX_TAP select, and only while the run request is seen in that domain. The tap words, the run level and the reset of each domain pass through an input register before the qualifier. A sample is stamped with the low 8 bits of the domain's cycle count at the edge that took its word at the port, and pushed into a 16-entry dual-clock FIFO in distributed RAM, which clk_sys drains at one entry per tick. The stamp orders samples and shows their spacing, which the clk_sys tick of the entry alone would not, because the sample waited a variable time in the FIFO. A stream sampled on every cycle would come at 125 M samples/s against a drain of 120 M/s and fill 16 entries in 3.2 µs, so samples are qualified. A sample that finds the FIFO full is dropped and counted in its lost-sample counter, and the next sample written carries the lost bit. Slow status of clk_host is registered in clk_host and crosses as two-flop synchronized levels in group 50.

LUT budget
~~~~~~~~~~

.. list-table:: Trace capture LUTs, estimate
   :header-rows: 1

   * - Part
     - LUT4
     - Derivation
   * - Multiplexer tree
     - 360
     - 72 bits, 6 or 7 inputs, 2 4:1 multiplexers of 2 LUT4 and 1 OR gate per bit
   * - Comparators
     - 400
     - 4 x (72 compare bits and a reduction tree)
   * - Counters, sequencer, qualifier
     - 200
     -
   * - Buffer addressing and pre-trigger
     - 120
     -
   * - Tap FIFOs and qualifiers
     - 120
     - 2 x (16 x 17-bit distributed RAM, Gray pointers)
   * - Registers and read multiplexer
     - 300
     -
   * - Total
     - 1,500
     - limit 5,175 (10% of the 51,750 estimate), 5,700 at the 57,000 bottom-up figure

The measured figure comes from hierarchical synthesis and is recorded with the other units.

Host port
---------

The host port runs on clk_host, with its receive side on clk_rx. It has these parts:

- RGMII at 1000 Mb/s through ODDRX1F and IDDRX1F. TXC comes from a 90-degree output of the host PLL, and the PHY adds the receive clock delay.
- A MAC that adds and checks the preamble and the FCS, pads short frames, ignores pause frames, and drops frames with a bad FCS, shorter than 64 bytes or longer than 1,518 bytes.
- ARP replies for the unit's address, IPv4 without options or fragments (header checksum made on transmit and checked on receive), ICMP echo replies, and UDP.
- The register transport on UDP port 50001 with its one-entry response cache (semantics in Register transport), and the readout sender.
- An MDIO master (clause 22, 2.5 MHz) and the PHY reset.

Packet formats, addresses and counters are in the interface document. The register bus and the bridge are described there too.

We fixed the following details of the host port, which the interface document leaves open:

- Every IPv4 packet sent has identification 0, DF set, TOS 0 and TTL 64. The echo reply checksum is updated from the request's as in RFC 1624. An ARP reply goes to the sender addresses of its request.
- The receiver keeps one ARP reply and one echo reply waiting and reads on. A further ARP or echo request stops at the end of its headers until the reply of its kind has left, and the frames behind it wait too.
- When several frames wait, the transmitter sends a register reply first, then an ARP reply, then an echo reply, then a readout packet. A frame in progress is never interrupted. No ARP or echo reply and no readout packet starts while the transport executes a request or the receiver has a frame to read or check that has not stopped, so a register request that arrives during a frame is answered right after that frame.
- A readout packet that has been ready for 65.5 µs no longer waits for the receiver. A stream of requests that keeps the receiver busy therefore slows the readout packets but does not stop them. A stream that keeps an ARP or echo reply waiting at every choice holds them back for as long as it lasts, and their records wait in the event FIFO.
- RX_FRAMES counts every frame of legal length with a good FCS, including frames then dropped for lack of receive FIFO space, so RX_DROPPED is a subset of it. A frame with RX_ER counts as an FCS error. Runts and giants are dropped without a count.
- While a host reset is pending the receiver takes no new frame from the receive FIFO and the sender starts no packet, and a packet that was prepared but not started is given up. The receive FIFO rewinds its read side to the start of a frame that was being read when a host reset started, so that frame is delivered again from its first byte after the reset.
- The readout sender starts no packet while the RGMII in-band status reports the link down, so the records wait in the event FIFO (and gap records follow when it fills).
- Only 1000 Mb/s is received, and the receive reset is held while RXC is absent. The clk_rx heartbeat is a counter bit that toggles every 8 RXC cycles. RXC counts as present after 32 heartbeat intervals in a row, each shorter than 16 clk_host cycles (128 ns), and as absent from the first interval that reaches 16 cycles. Only an RXC above 62.5 MHz passes this test. At 125 MHz (64 ns intervals) with the link up, ``rst_rx`` is released about 2.1 µs after RXC starts and asserted within 200 ns after it stops. At 10 and 100 Mb/s RXC runs at 2.5 and 25 MHz, the intervals are 3.2 µs and 320 ns, and the receive path stays in its receive reset, so no frame is accepted.
- An MDIO transaction keeps MDIO_STATUS.busy for 65 MDC cycles, one more than the frame, so the PHY has released MDIO before the next command drives it.

Register transport
------------------

Register transactions use one UDP port. A request carries a 16-bit sequence number and a list of reads, writes and FIFO reads, and its reply carries the same sequence number, a status and the results in list order. The transport executes at most one request at a time and keeps three items that only power-on clears:

.. list-table:: Transport state
   :header-rows: 1

   * - Item
     - Width
     - Meaning
   * - last sequence number
     - 16 bits
     - number of the last executed request
   * - valid flag
     - 1 bit
     - set by the first execution after power-on
   * - response cache
     - one reply
     - reply of the last executed request

A request is limited so that its reply fits in the cache.

Board rules
~~~~~~~~~~~

The board classifies each request that has passed the checks of the interface document by its sequence number ``s`` against the last number ``l``:

.. list-table:: Request classes
   :header-rows: 1

   * - Condition
     - Class
     - Action
   * - valid set and ``s = l``
     - repeat
     - send the cached reply, execute nothing
   * - valid clear, or ``(s - l) mod 65536`` in 1 to 32767
     - new
     - execute the list once, then commit, then send the reply
   * - otherwise
     - stale
     - send a reply with the stale status and ``l``, execute nothing

The commit stores the reply in the cache, sets the last number to ``s`` and sets the valid flag. These three are written together after the last operation of the list has executed and before the reply is sent.

A host reset commanded by a write in a request acts only after that request has been committed and its reply has left the MAC. The host reset clears the MAC transmit, UDP and transport working state and keeps the last number, the valid flag and the cache. The transport takes no request while it is in reset. A request that arrives during the reset waits in the receive FIFO, or is lost if the FIFO is full, and both outcomes are safe.

Host rules
~~~~~~~~~~

The host software must follow these rules, which the model assumes:

- It has at most one request outstanding.
- After a time-out it resends the same request with the same sequence number.
- It takes the next number, ``s + 1`` modulo 65536, only after it has accepted the reply to ``s``.
- It accepts only a reply whose sequence number equals the outstanding one and whose status is not stale, and drops every other reply.

A host that starts without knowing the board's last number sends an empty request first. If the reply has no results, the request was executed (or repeated an empty one) and the host continues from its own number. If it has results, it is the cached reply of another request with the same number. If it is stale, it carries the last number. In both of these cases the host continues from the last number plus one. The model does not cover this start.

Resets
------

There are four resets. A reset of one domain clears the state of that domain only, and host-written settings survive every reset except power-on.

.. list-table:: Power-on
   :header-rows: 1

   * - Cause
     - Clears
     - Keeps
   * - configuration done
     - every register and memory to its initial value: settings to their defaults, requested and active bank to 0, bank 0 of the weights and both unpaired pt tables from the default weight file, playback memories to zero, FIFO pointers, last sequence number and response cache, counters
     - nothing

.. list-table:: Trigger reset, clk_sys
   :header-rows: 1

   * - Cause
     - Clears
     - Keeps
   * - every restart of the trigger clocks (clock and reset plan, Start-up sequence and Clock loss and relock)
     - main path pipelines, link lock, lane delays and alignment, bunch counter and tick phase, timing valid, path valid and the event-counter synchronized flag, accept queue, builder and gap state, unpublished event FIFO words (rolled back), spy run and trace run state, clk_sys side of the bridge
     - every clk_sys setting (masks, thresholds, windows, tables, accept latency, readout enable, timing, spy and trace settings), weights and active bank, event counter, counters and their latched values, published event FIFO pointer, ring and memory contents

.. list-table:: Host reset, clk_host
   :header-rows: 1

   * - Cause
     - Clears
     - Keeps
   * - HOST_RESET command, after its reply has left the MAC and the sender and transmitter are idle
     - MAC transmit, ARP, IPv4, ICMP and UDP logic, register transport state, clk_host side of the bridge, readout sender state, MDIO read data, playback holding register, snapshot latch state
     - a running MDIO frame, which is sent to its end, every host-written register (addresses, destinations, requested bank, run requests, snapshot request number, weight select and data, tap settings), last sequence number and response cache, FIFO pointers and contents, counters, packet counter, the clock and reset controller

.. list-table:: Receive reset, clk_rx
   :header-rows: 1

   * - Cause
     - Clears
     - Keeps
   * - RXC absent (Host port), PHY link down in the RGMII in-band status
     - MAC receive state, the unpublished part of the receive FIFO (rolled back), the receive tap qualifier
     - published frames, FIFO pointers, receive counters, tap FIFO pointers

The sources of the resets, their synchronizers and their release order are given in the clock and reset plan, section Resets.

Reset rules
~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

- The bridge answers code 3 while the trigger reset is held, and clk_sys ignores the request level while it is in reset.
- The event FIFO writer writes nothing during a trigger reset, and the sender reads nothing during a host reset.
- The receive FIFO writer writes nothing during a receive reset, and the transport takes no request during a host reset.
- The timing inputs and the input links are ignored during a trigger reset. An accept then is not counted.
- A tap FIFO is written only while its source domain is out of reset.
- The spy memories and the trace buffer take no clk_sys write from the assertion of the trigger reset until its release, also on the first clk_sys edges after a restart.
- The clk_sys settings are written only through the bridge. The phase settings are the only clk_host settings read in clk_sys, through the synchronizer of the clock and reset plan (row C2), and the weight memories take clk_host writes outside the trigger reset.

clk_sys has no edge while the trigger reset is held, so its flops keep their last values until clk_sys restarts. clk_host therefore reads timing valid, path valid, the passed phase check and the spy and trace run acknowledge and done levels as 0 from the assertion of the trigger reset until its release.

Every synchronized event receiver loads its last-value register from its input while its own domain is in reset. The bridge request, the snapshot number and the spy and trace run requests in clk_sys and the heartbeats in clk_host are such receivers. A request that was already present during the reset therefore never looks new when the reset ends. Snapshot requests carry a request number for the same reason, so a reset on either side can neither create nor lose a latch. Swaps are carried by the requested and active bank levels (Weight banks).

.. list-table:: What a reset of one domain does to the others
   :header-rows: 1
   :widths: 12 30 30 28

   * - Reset
     - clk_host side
     - clk_sys side
     - clk_rx side and pins
   * - Trigger
     - bridge answers code 3, timing valid, path valid and the phase check read 0, weight writes to the inactive bank still work and an armed swap waits, an active spy or trace run ends and its memories return to the host, published readout records are still sent, a snapshot is not latched in clk_sys
     - (the reset itself)
     - clk_rx unaffected. The output pins are driven low while clk_edge runs and keep a static level while it is stopped, which a downstream board sees as a lost link. After the release the output link starts as Output link frame gives.
   * - Host
     - (the reset itself)
     - the trigger path, its settings and the run and bank levels are unaffected, and the event FIFO may fill while the sender is in reset
     - queued frames stay in the receive FIFO and are executed after the reset. No frame is cut on RGMII or on MDIO.
   * - Receive
     - no new requests, queued frames are executed, receive counters hold
     - the clk_rx tap FIFO gets no samples
     - (the reset itself)

The top-level testbench applies each reset alone, in mid-traffic, and then makes an access in the first cycle after the reset ends (scenarios resets and host_basics). For the trigger reset this is a register access through the bridge, an accept and a link frame. For the host reset it is a request and a repeated request. For the receive reset it is a frame whose first byte arrives in the first clk_rx cycle.

Clock crossings
---------------

Every signal that crosses between clocks is listed here with its synchronizer and the bound that the release run checks on the routed design. Two numbers recur. The two flops of every synchronizer are connected by a routed delay under 2.0 ns, which leaves at least 5.5 ns for metastability to resolve at 125 MHz. A bus that is held stable is captured on the destination cycle after its request has passed two synchronizer flops, which is at least two destination periods after the request could first be sampled. Its routed delay must stay under one destination period, 8.3 ns into clk_sys and 8.0 ns into clk_host or clk_rx, which leaves a period of margin for the request's own routing. A Gray-coded pointer or counter must reach its first synchronizer flop within one source period, so that no more than one bit is in flight.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 5 14 27 27 27

   * - No.
     - From, to
     - Signals
     - Method
     - Routed bound
   * - 1
     - clk_host, clk_sys
     - bridge request level
     - two-flop synchronizer
     - pair under 2.0 ns
   * - 2
     - clk_host, clk_sys
     - bridge offset, write flag and write data, 49 bits
     - held stable from the request until the acknowledge is seen
     - every bit under 8.3 ns
   * - 3
     - clk_sys, clk_host
     - bridge acknowledge level
     - two-flop synchronizer
     - pair under 2.0 ns
   * - 4
     - clk_sys, clk_host
     - bridge read data and result code, 34 bits
     - held stable from the acknowledge until the request is low
     - every bit under 8.0 ns
   * - 5
     - clk_host, clk_sys
     - requested bank, spy run request, trace run request, trigger reset request
     - two-flop synchronizer per bit, each an independent level
     - pair under 2.0 ns
   * - 6
     - clk_sys, clk_host
     - bank in use (the drain line of Weight banks), run acknowledge and done levels, timing valid, path valid, clk_sys heartbeat
     - two-flop synchronizer per bit
     - pair under 2.0 ns
   * - 7
     - clk_rx, clk_host
     - clk_rx heartbeat, link status levels
     - two-flop synchronizer per bit
     - pair under 2.0 ns
   * - 8
     - clk_host, clk_sys
     - snapshot request number, 8 bits
     - Gray code, moves by one per command
     - every bit under 8.0 ns
   * - 9
     - clk_sys, clk_host
     - published event FIFO write pointer, 10 bits
     - request and acknowledge, held stable
     - every bit under 8.0 ns
   * - 10
     - clk_host, clk_sys
     - event FIFO read pointer, 10 bits
     - Gray code, moves by one word
     - every bit under 8.0 ns
   * - 11
     - clk_rx, clk_host
     - published receive FIFO write pointer, 13 bits
     - request and acknowledge, held stable
     - every bit under 8.0 ns
   * - 12
     - clk_host, clk_rx
     - receive FIFO read pointer, 13 bits
     - Gray code, moves by one byte
     - every bit under 8.0 ns
   * - 13
     - clk_rx, clk_host
     - receive counters and TRACE_LOST_RX
     - Gray-coded counters, at most one step per clk_rx cycle
     - every bit under 8.0 ns
   * - 14
     - clk_sys, clk_host
     - phase measurement result
     - request and acknowledge, held stable (Clocks and start-up)
     - every bit under 8.0 ns
   * - 15
     - clk_host, clk_sys
     - weights
     - dual-clock EBR. The host writes only the inactive bank, and ownership moves with the levels of row 5 and 6
     - none, at least two clk_sys cycles lie between the last write and the first read
   * - 16
     - clk_host, clk_sys
     - playback, spy and output spy memories, trace buffer
     - dual-clock EBR. Ownership moves with the run levels of row 5 and 6, and to the host at the assertion of the trigger reset (Reset rules)
     - none, as row 15
   * - 17
     - clk_host, clk_sys and clk_rx, clk_sys
     - trace tap FIFOs, 16 x 17 bits
     - distributed RAM with Gray pointers. An entry is written before its pointer moves
     - pointer bits under 8.0 ns, RAM read path to the clk_sys flop under 8.3 ns
   * - 18
     - clk_host, clk_rx
     - TRACE_RX_TAP settings
     - quasi-static, written only while the trace is idle and used only during a run
     - every bit under 8.0 ns
   * - 19
     - clk_host, clk_sys
     - slow status taps, group 50
     - two-flop synchronizer per bit
     - pair under 2.0 ns
   * - 20
     - clk_host, clk_sys and clk_rx
     - reset release
     - reset synchronizers (Clocks and start-up)
     - pair under 2.0 ns
   * - 21
     - crossing clock, clk_sys
     - bc_reset, ev_reset, l1_accept
     - synchronous inputs in I/O flops
     - External timing budgets
   * - 22
     - clk_host, clk_rx
     - trace run request
     - two-flop synchronizer
     - pair under 2.0 ns
   * - 23
     - clk_sys, clk_host and clk_rx, clk_host
     - event FIFO memory, receive FIFO memory
     - dual-clock EBR. A word is read only after the pointer of row 9 or 11 that covers it has crossed
     - none, as row 15

The unpaired pt tables, the matching windows and every other clk_sys setting are written through the bridge in clk_sys and do not cross. clk_edge and clk_sys come from one PLL and one CLKDIVF and are timed by nextpnr as synchronous clocks. The release run reads the routed delays of every net in this table from the router and fails when one exceeds its bound or when a crossing net is found that the table does not cover.

External timing budgets
-----------------------

Every external interface has a budget below. A figure marked assumed is not yet backed by a data sheet of a part on the board or by a measurement, and must be confirmed before the board is built. Device figures come from two sources:

- the ECP5 and ECP5-5G High-Speed I/O Interface technical note, cited by section, which takes them from the External Switching Characteristics of the ECP5 and ECP5-5G Family Data Sheet
- the Project Trellis timing database of speed grade 8 (cells IOLOGIC and PIO), which is what nextpnr times with

A budget holds when its margin is zero or more. The edge rate of the RGMII transmit pins is not shown.

Input links
~~~~~~~~~~~

The links run at 480 Mb/s, a unit interval of 2.083 ns. Each lane is centred by its own DELAYF, and lane assembly and the alignment buffer absorb skew beyond one bit (Link receiver), so the eye is budgeted per lane.

.. list-table:: Input lane eye at the IDDRX2F
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval
     - 2,083
     -
   * - Sender jitter, peak to peak
     - 200
     - assumed
   * - Intersymbol interference and crosstalk of the cable
     - 300
     - assumed
   * - clk_edge jitter at the IDDRX2F
     - 100
     - assumed
   * - IDDRX2F setup and hold at the pins, 320 + 320
     - 640
     - GDDRX2_RX.ECLK.Centered at 400 MHz (High-Speed I/O Interface, Receive Centered Interface). The Trellis database gives 284 + 98 at the flop alone
   * - Open eye
     - 843
     -

The receiver samples at the centre of the good points of its scan. The DELAYF is taken to have 128 taps of 25 ps (assumed), and the scan moves in points of 4 taps.

.. list-table:: Sampling point, each side of the centre
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Half the open eye
     - 421
     -
   * - Centre quantization, half a scan point
     - 50
     - assumed tap delay
   * - Spread of the tap delay over the scan
     - 25
     - assumed
   * - Drift after lock (temperature and voltage)
     - 200
     - assumed, the receiver does not track it
   * - Margin
     - 146
     -

The lock procedure of Lane lock works with the same eye. Its three distances follow from the allowance of 275 ps on each side (quantization, tap spread and drift):

- Check distance, 3 points. A start point whose checks pass lies more than 300 ps from both bit edges, less 25 ps of tap spread, which is the allowance of 275 ps. It covers the 200 ps of drift, and the 200 ps between the extremes of the ±100 ps drift of the testbenches, while the other lanes are scanned. Checks at 2 points would leave 175 ps.
- Start point step, 2 points. The start points whose checks pass form a range of 843 - 600 - 25 = 218 ps in every eye, so a start point that moves in steps of 200 ps cannot step over it. A failed lower check moves the start point up and a failed upper check moves it down, towards that range. A miss moves it by 4 points, less than the eye, so a start point in the closed part of the bit cannot step over an eye either.
- Centre distance of a cut range, 4 points. The bounded edge lies less than one point beyond the last good point, and the unseen edge at least 843 ps beyond the bounded one. A centre ``d`` points from the last good point is therefore at least ``100 d`` ps from the bounded edge and more than ``743 - 100 d`` ps from the unseen one. Both exceed 275 ps for ``d`` of 3 or 4, and 4 leaves the larger of the two smaller margins (68 ps against 25 ps).

.. list-table:: What the lock procedure needs from the eye
   :header-rows: 1

   * - Step
     - Open eye needed, ps
     - With the budgeted 843 ps
   * - Centre of a bounded range, 275 on each side
     - 550
     - met, 293 ps to spare
   * - Search at one start point, checks at ±300 and tap spread, 600 + 25
     - 625
     - met, 218 ps to spare
   * - Search at every lane phase, start point steps of 200, 625 + 200
     - 825
     - met, 18 ps to spare
   * - Centre of a range cut by the end of the scan, 100 + 400 + 275
     - 775
     - met, 68 ps to spare

The search at every lane phase has the smallest margin, and it rests on the assumed tap spread. The link testbench models DELAYF and IDDRX2F with an ideal eye and does not show these margins. The eye testbench closes the eye outside the budgeted 843 ps (DELAYF and IDDRX2F models). There every lane phase locks, but 2 of 24 phases with a running sender then fail frames, because a check can pass by chance inside the jitter of the closed part of the bit, which this derivation does not allow for.

.. list-table:: Lane and link skew
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Lane-to-lane skew within a link, sender and cable
     - 1.0
     - assumed
   * - Delay chosen per lane
     - 0 to 3.1
     - scan range, 124 taps
   * - Skew that lane assembly absorbs
     - 10.4
     - 5 bit times (Lane assembly and skew)
   * - Margin within a link
     - 6.3
     - 10.4 - 1.0 - 3.1
   * - Spread of the four links' arrivals, sender skew 1.0 and cable mismatch 10.0
     - 11.0
     - assumed, 2 m at 5 ns/m
   * - Window of the read point after the nominal phase
     - 25.0
     - 3 ticks (Latency and margin)
   * - Margin between links
     - 14.0
     - with the earliest link at the nominal phase

The board must bring every link in between the nominal phase and 25 ns after it. The margin register of each link shows where it landed.

Output link
~~~~~~~~~~~

The output link sends 480 Mb/s per lane from ODDRX2F on clk_edge_left through the true LVDS drivers of bank 6. There is no forwarded clock, so the receiving board centres each lane with its own delay as our receiver does, and only the eye and the skew at our pins are budgeted.

.. list-table:: Output lanes at the pins
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - Unit interval
     - 2,083
     -
   * - clk_edge jitter, peak to peak
     - 100
     - assumed
   * - Duty-cycle distortion of driver and edge clock
     - 100
     - assumed
   * - Eye of one lane
     - 1,883
     -
   * - Lane-to-lane skew, ±160
     - 320
     - tDIA and tDIB of GDDRX2_TX at 400 MHz (High-Speed I/O Interface, Transmit Aligned Interfaces). The Trellis database gives every ODDRX2F the same 973 to 977 from ECLK to the pad cell
   * - Receiver window, if it is an IDDRX2F as ours
     - 640
     - as for the input links
   * - Margin left for the receiving board's channel
     - 1,243
     - 1,883 - 640

The receiving board must accept the following at our pins:

- 12 LVDS pairs at 480 Mb/s, with a 100-ohm differential termination at its own inputs, since our drivers have none
- no forwarded clock, with the shared crossing clock as its reference
- an eye of 1,883 ps per lane and a lane-to-lane skew of 320 ps, to which its own traces and cable add
- the first bit of every frame on a crossing boundary, at the same time after the crossing-clock edge after every start (Latency)

Timing inputs
~~~~~~~~~~~~~

``bc_reset``, ``ev_reset`` and ``l1_accept`` change once per crossing after the crossing-clock edge and are captured in I/O flops on every clk_sys edge. ``ofu_timing`` uses the sample of one edge per crossing, selected by TIMING_CONFIG. The clk_sys edges have a fixed position relative to the crossing clock after the phase procedure of Clocks and start-up, so the choice is a constant of the board. Times below are after the crossing-clock edge at the pins, and the data window is referred to the LVDS buffer of ``crossing_ref``, through which the phase is measured.

.. list-table:: Timing inputs at the input flop
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Sender clock-to-output, with board skew
     - 0.50 to 6.50
     - 1.0 to 6.0 and ±0.5, assumed
   * - LVCMOS25 input buffer against the LVDS buffer
     - 0.39 to 0.44
     - Trellis, PAD to PADDI, 826 to 876 ps against 437 ps
   * - Data changes at the flop
     - 0.89 to 6.94
     -
   * - Sampling edge, TIMING_CONFIG 1, reference edge 4,167 ps into its tick
     - 12.50
     - Timing inputs and bunch counter
   * - Reference edge against its designed place
     - ±0.50
     - assumed, board
   * - clk_sys at the input flop against clk_edge at the reference IDDRX2F
     - ±0.50
     - assumed, nextpnr gives neither clock network a delay
   * - Input flop setup and hold
     - 0.32 and 0.26
     - Trellis, IOLOGIC IREG
   * - Setup margin
     - 4.24
     - 12.50 - 1.00 - 0.32 - 6.94
   * - Hold margin
     - 12.13
     - 25.89 - 13.50 - 0.26

TIMING_CONFIG 2 samples at 20.83 ns and leaves 12.57 ns of setup and 3.80 ns of hold. TIMING_CONFIG 0 samples at 4.17 ns, inside the sender's switching window, and must not be used with these figures.

Right-side edge clock
~~~~~~~~~~~~~~~~~~~~~

The IDDRX2F of banks 2 and 3 take ECLK from the right ECLKSYNCB behind the ECLKBRIDGECS, and SCLK from the one CLKDIVF on the left over the primary clock network (Clocks and start-up). Inside each of these cells the four samples of a tick pass from the ECLK register to the SCLK register. On the left both clocks start at the same ECLKSYNCB. On the right they do not, and no tool of the flow times the transfer. The Trellis database gives the IDDRX2F's SCLK against ECLK a setup and hold of 0, and nextpnr gives the clock networks no delay. The structure itself (the bridge into the right ECLKSYNCB, edge clocks only on gearing cells and the divider, one side per edge clock) is checked on every synthesized netlist by ``flow/edge_clocks.py``.

.. list-table:: Transfer from the right edge clock into clk_sys
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Window each side of the designed SCLK edge, half an ECLK period
     - 2.08
     - the SCLK edge takes the same four samples while it stays between the same two ECLK edges
   * - Setup and hold of the transfer inside the IOLOGIC
     - 0.30
     - assumed
   * - Bridge and right ECLKSYNCB against the left ECLKSYNCB
     - 1.00
     - assumed
   * - Primary clock skew from the CLKDIVF to the right banks against the left banks
     - 0.30
     - assumed
   * - Jitter between ECLK and SCLK, one PLL output
     - 0.05
     - assumed
   * - Margin
     - 0.43
     -

An SCLK edge that stays outside the window takes samples one ECLK period earlier on every right-side lane, a shift of two bits that the lane lock absorbs like any other. An edge near the end of the window can move between the two with temperature and breaks lock on every right-side lane at once. The same bridge delay moves the sampling instant of the right lanes against the left lanes, which each lane's DELAYF absorbs.

RGMII transmit
~~~~~~~~~~~~~~

The unit adds the clock delay. TXD and TX_CTL leave ODDRX1F on clk_host, TXC leaves an ODDRX1F on the 90-degree output of the host PLL, 2.0 ns later, and the PHY's transmit delay is switched off. The Trellis database gives the two paths the same cells (ODDRX1F 739 to 743 ps, LVCMOS33 output 1,819 to 2,193 ps), so only the clock networks and the pins differ.

.. list-table:: RGMII transmit, setup and hold at the PHY
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Clock offset from the data
     - 2.00
     - one VCO period and two eighths at 625 MHz
   * - PLL phase error between CLKOP and CLKOS
     - 0.15
     - assumed
   * - Output skew of the ODDRX1F pins, clock networks included
     - 0.30
     - assumed
   * - clk_host duty-cycle error
     - 0.20
     - assumed
   * - Setup and hold at our pins
     - 1.35
     - against 1.20 (TsetupT and TholdT, RGMII version 2.0, Timing Specifics)
   * - Board trace mismatch
     - 0.10
     - assumed
   * - Setup and hold at the PHY
     - 1.25
     - against 1.00 (TsetupR and TholdR, same section)
   * - Margin
     - 0.25
     - each side

The budget assumes that the transmit pins switch within the 0.75 ns rise and fall time of the same section. The LPF gives them fast slew and 8 mA. The edge at the PHY also depends on the board trace and has not been simulated, so this line stays open until the board's signal-integrity check.

RGMII receive
~~~~~~~~~~~~~

The PHY adds the clock delay. It runs in its delay mode and puts RXC in the middle of the data. RXC enters on a primary clock pin, so its insertion delay to the IDDRX1F must be matched by the data path, and RXD and RX_CTL pass a DELAYG in USER_DEFINED mode with 59 taps, the tap count of SCLK_ZEROHOLD. The mode name alone is not used, because the synthesis flow writes DEL_VALUE 0 on every DELAYG and nextpnr then sets no delay.

.. list-table:: RGMII receive at the IDDRX1F
   :header-rows: 1

   * - Item
     - Setup, ns
     - Hold, ns
     - Source
   * - Data valid around RXC at the PHY's pins
     - 1.20
     - 1.20
     - TsetupT and TholdT (RGMII version 2.0, Timing Specifics)
   * - IDDRX1F setup and hold
     - 0.31
     - 0.20
     - Trellis, IOLOGIC IDDRX1F
   * - Board trace mismatch
     - 0.10
     - 0.10
     - assumed
   * - RXC insertion against the data path, ±0.5
     - 0.50
     - 0.50
     - assumed
   * - Jitter of the RXC path
     - 0.10
     - 0.10
     - assumed
   * - Margin
     - 0.19
     - 0.30
     -

The residual of the RXC insertion against the data path is assumed because no tool gives it. nextpnr models the global clock network with zero delay, so the router reports 0.25 ns of RXC insertion (pad to DCCA) against 1.53 ns of data path, a residual of -1.3 ns on every input whatever the taps. The routed crossing check therefore judges only what this budget assumes of the routed design, five IDDRX1F inputs on clk_rx, each behind 59 taps, and the residual stays assumed until it is measured on a board.

MDIO and PHY reset
~~~~~~~~~~~~~~~~~~

MDC is clk_host divided by 2 x MDIO_DIVIDER, 2.5 MHz (400 ns) at the default of 25, the fastest that clause 22 of IEEE 802.3 allows. The unit changes MDIO on the falling edge of MDC and samples it, on a read, through a two-flop synchronizer whose input is taken 24 ns before the next rising edge. Times are after the MDC rising edge inside the unit, with 5 ns of board delay each way (assumed) and the PHY's 0 to 300 ns from MDC to MDIO (IEEE 802.3, 22.3.4).

.. list-table:: MDIO
   :header-rows: 1

   * - Item
     - ns
     - Source
   * - Write, MDIO stable before and after the MDC rising edge at the unit
     - 200
     - half an MDC period
   * - Write, skew between the MDC and MDIO pins and traces
     - 10
     - assumed
   * - Write, setup and hold that the PHY needs
     - 10
     - IEEE 802.3, 22.3.4
   * - Write margin
     - 180
     -
   * - Read, latest MDIO at the synchronizer, 2.2 + 5 + 300 + 5 + 1.0
     - 313
     - output and input buffers from the Trellis database
   * - Read, sample point
     - 376
     -
   * - Read setup margin
     - 63
     -
   * - Read, earliest change for the next bit, 400 + 1.8 + 0.9
     - 403
     - PHY and board at their minimum of 0
   * - Read hold margin
     - 27
     -

``phy_reset_n`` is a static output. It is low from the end of configuration, and a PHY reset command holds it low for 1,500,000 clk_host cycles. The pin is not driven before configuration ends, so the board holds it low with a pull-down (Pin and bank plan).

.. list-table:: PHY reset pulse
   :header-rows: 1

   * - Item
     - ms
     - Source
   * - Pulse after a command, 1,500,000 cycles of 8 ns
     - 12.000
     -
   * - Oscillator tolerance, 100 ppm
     - 0.001
     - assumed
   * - Pulse that the PHY needs
     - 10.000
     - assumed, the PHY is not chosen
   * - Margin
     - 1.999
     -

The pulse at power-on is longer by the host PLL's lock time. The budget holds for any PHY that needs up to 11.99 ms, and the figure of the chosen PHY replaces the assumed one.

Protocol model checks
---------------------

Both protocols were model-checked in Murphi with rumur 2025.02.02 before their RTL. ``model/murphi/run.sh`` generates each verifier with one thread and stuck-state deadlock detection, compiles it with ``gcc -O2 -mcx16``, runs it under a 300 s limit and judges its machine-readable output. A variant is the model with some of its constants changed. The script fails when a model that must pass reports any error, misses a cover or runs out of time, when a variant that must fail does not fail exactly on its expected property, and when a counterexample differs from its trace in ``tests/cases/murphi/``. Fields that carry no data (empty network slots, the MAC buffer when idle, the cache before the first execution) are undefined, so idle states are counted once.

The make target ``model`` runs ``model/murphi/run.sh`` from the repository root. It is not part of CI.

Transport model
~~~~~~~~~~~~~~~

``transport.m`` has three parts:

- The host sends requests 56, 57 and 58 in turn. Every request reads one FIFO word, and request 57 also commands a host reset. The host may time out at any time, also while its request or reply is still in flight.
- The network holds at most two datagrams in each direction and may lose, duplicate and reorder them.
- The board transport takes one request at a time through the steps execute, commit, send and, for 57, host reset.

Two datagrams per direction and three requests are the smallest size at which a late copy of one request meets the next request. A wider run with three datagrams and four requests confirms the result.

We model reordering. UDP over one link to one host seldom reorders, but a datagram held in a host queue or a second path can arrive after a retry that overtook it, and the check costs the RTL one subtraction.

Checks:

- At most once: no request is executed twice (``request executed twice``).
- Data: the reply that the host accepts was made by the execution of the outstanding request and carries its FIFO word.
- Order: the host accepts replies in request order.
- Unexpected messages: a stale answer to the outstanding request, a reply to a request that the host has not sent, and a request that the host has not sent are errors.
- The cache holds the reply of the last number whenever the valid flag is set.
- No reachable state is stuck, and from every reachable state the host can still complete all three requests. Under the fairness that a request resent often enough is delivered and its reply too, the host therefore completes every request.

Bank model
~~~~~~~~~~

``bank.m`` models the registers of the swap signals table bit for bit:

- A clk_host tick makes at most one register access (none, weight write, request bank 0, request bank 1). A weight write is registered and lands in the EBR on the next clk_host tick.
- A clk_sys tick shifts two stage bank bits and may carry a bunch-counter reset.
- The host reset, the trigger reset and a crossing-clock loss are asserted at any time, and the clock returns at any time.
- Either clock may run any number of ticks between two ticks of the other. This covers 120 MHz against 125 MHz, a stopped clk_sys and the 20-tick engine against a few clk_host cycles.
- The first flop of a synchronizer whose input has just changed may keep its old value for one more tick, so each synchronizer delays a change by two or three ticks of its own clock.

Checks:

- No live overwrite: a weight write never lands in ``active_bank`` or in a bank that a stage still carries (``weight write lands in a live bank``).
- No invented swap: ``active_bank`` changes only to a bank that the host has requested since its last change.
- No lost swap and no lockout: from every reachable state a state can be reached in which ``active_bank`` and ``active_bank_host`` equal ``requested_bank``, and one in which the host is neither armed nor in reset. Under the fairness that the crossing clock returns, bunch-counter resets keep coming and the host reset ends, a requested swap takes effect and weight writes are accepted again.

Results
~~~~~~~

.. list-table:: Model runs, rumur 2025.02.02, one thread
   :header-rows: 1

   * - Run
     - Change from the model
     - Expected
     - Result
     - States
   * - ``transport``
     - none
     - pass
     - pass
     - 2,238
   * - ``transport_wide``
     - three datagrams per direction, requests 56 to 59
     - pass
     - pass
     - 371,013
   * - ``transport_fifo_given_rule``
     - every number other than the last is executed, network keeps order
     - pass
     - pass
     - 295
   * - ``transport_given_rule``
     - every number other than the last is executed
     - fail
     - request executed twice
     - 153
   * - ``transport_unprotected``
     - host reset clears the cache, no reordering, duplication or early time-out
     - fail
     - request executed twice
     - 26
   * - ``transport_reset_after_commit``
     - host reset acts after the commit, before the reply is sent
     - pass
     - pass
     - 2,127
   * - ``transport_reset_at_write``
     - host reset acts at its register write
     - fail
     - request executed twice
     - 91
   * - ``bank``
     - none
     - pass
     - pass
     - 126
   * - ``bank_withdraw``
     - ``requested_bank`` writable while armed
     - fail
     - weight write lands in a live bank
     - 141
   * - ``bank_trigger_reset_clears_levels``
     - trigger reset clears the clk_sys synchronizer and stage bank bits
     - fail
     - swap invented
     - 49
   * - ``bank_host_reset_clears_levels``
     - host reset clears the clk_host synchronizer
     - fail
     - weight write lands in a live bank
     - 141
   * - ``bank_return_active``
     - clk_host sees ``active_bank`` instead of the bank in use
     - fail
     - weight write lands in a live bank
     - 89
   * - ``transport_no_sequence_match``
     - host accepts any reply while waiting
     - fail
     - data check
     - 48
   * - ``transport_no_retry``
     - host never retries
     - fail
     - stuck state
     - 5

Every verifier finishes in under 1 s except ``transport_wide`` (8 to 11 s). The whole script takes 75 to 90 s on one core, most of it in gcc. The last two runs only show that the data check and the deadlock check can fail. The order check, the unexpected-message checks, the cache invariant and the liveness checks of both models were each seen to fail once on a copy of the model with a planted fault, and these copies are not kept.

Findings
~~~~~~~~

- The plan's rule that every number other than the last is executed holds only on a network that keeps order. In ``transport_given_rule`` the host retries 56 early, 57 overtakes the late copy of 56, and that copy then reads the FIFO a second time. We added the stale class. A request behind the last number is refused with the stale status, and the transport passes with reordering.
- Clearing the cache at the host reset breaks the retry of a reset request. In ``transport_unprotected`` request 57 reads the FIFO and commands a host reset, the reply is lost, the host retries, and the FIFO is read again. The cache, the last number and the valid flag are therefore reset only at power-on.
- What a commanded host reset must wait for is the commit. A reset that acts at its own write loses the commit, and the retry executes again (``transport_reset_at_write``). A reset right after the commit passes, because the host gets the lost reply from the cache. We keep the rule that the reset waits until the reply has left the MAC, because it saves the host a time-out.
- Withdrawing a request while armed writes into the live bank. In ``bank_withdraw`` bank 0 is active, bank 1 is requested, the request is written back to 0, a bunch-counter reset inside the synchronizer window makes bank 1 active, ``active_bank_host`` still reads 0, and the next weight write lands in bank 1. Writes to ``requested_bank`` are therefore refused while armed.
- Returning ``active_bank`` to clk_host lets a weight write land in a bank that pairs in flight still read (``bank_return_active``). clk_host therefore sees the bank bit of the last weight-reading stage.
- A synchronizer or stage bank bit that is cleared by its domain's reset breaks the swap in two ways. A trigger reset after a swap to bank 1 makes the next bunch-counter reset swap back to bank 0 (``bank_trigger_reset_clears_levels``). A host reset while a swap back to bank 0 is armed makes the swap look complete, and the next weight write lands in the live bank 1 (``bank_host_reset_clears_levels``). None of these flops has a reset.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Transport model:

- Sequence number wrap. A stale copy would have to survive 32,768 later requests to be taken as new.
- The host's start without knowledge of the last number, a second host, and a power-on of the board while the host is active.
- The operations themselves. Every request is one FIFO read, and bus errors and the clk_sys bridge are not modelled.
- Corrupted frames, which the MAC drops and the model treats as lost, and replies larger than the cache.

Bank model:

- Weight values, EBR timing and the four engines as separate registers, since one ``active_bank`` register drives them.
- The engine depth. It has two weight-reading stages instead of 20, which changes no result because either clock may run any number of ticks between two ticks of the other.
- Bus error reporting and the register bus handshake. A refused access has no effect in the model.
