IQ mismatch estimator (iqme)
============================

The iqme block estimates the quadrature mismatch of eight receive chains of an FMCW radar and keeps eight complex correction taps for each chain. Four copies serve the SoC's 32 receive chains. The block is implemented flat in ASAP7 as one level named ``iqme``. Revision A runs at 1.02 GHz (period 0.980 ns) and is frozen. Revision B reaches 1.06 GHz (period 0.943 ns) by timing ECO rounds on revision A's routed database, so the RTL is pipelined for 0.943 ns from the start.

In an FMCW receiver, a gain or phase error between the I and Q paths puts an image of every positive beat frequency at the negative one. In the 512-point range spectrum, bin k is imaged onto bin 512 - k (background in "Real-time FPGA-based Radar Imaging for Smart Mobility Systems", section 3, on the range FFT of each sweep). The block correlates each bin with its mirror bin over many chirps. The normalized correlation is the mismatch coefficient, which a solver turns into correction taps.

Data flow
---------

Every chirp the range FFT delivers the spectra of all eight chains in one burst of 1,024 beats, four bins a beat. The capture writer stores the burst in one of two profile banks, while the correlator reads the previous chirp from the other bank. The read sequencer reads each chain as mirrored pairs and feeds ``LANES`` correlator lanes, one pair per lane per cycle. The lanes form each pair's cross product and power. The accumulator adds them per chain and subband over a frame of chirps into two sums memories. At frame end a sweep freezes the sums into a normalized snapshot. The solver then turns each subband's snapshot into a complex coefficient, projects the coefficients onto eight taps per chain through a programmable matrix, blends the result into the previous taps and streams the new taps out. A byte-wide register ring on its own clock configures the block and reads its status.

.. code-block:: text

   fft_* --> capture --> profile bank A/B --> sequencer --> lanes --> accumulator --> sums memories
                                                                                          |
   tap_* <-- tap stream <-- taps memory <-- solver (one multiplier) <-- matrix memory <---+
   ring_* <--> ring node <--> registers <--> clk side (handshakes)

Pairs and subbands
------------------

Chain c has 256 pairs. Pair p pairs bin k = p with the mirror bin m = (512 - p) mod 512. Bin 256 is not used. Pair 0 pairs bin 0 (DC) with itself, and bin 0 is not a positive beat, so a constant DC or leakage value would read as a mismatch of 0.5 that does not exist. For this reason the lanes force pair 0's cross product and power to zero. Pair 0 keeps its slot in the schedule, so a chirp still takes 2,048 / ``LANES`` cycles.

Subband s of a chain holds pairs 8s to 8s + 7, so a chain has 32 subbands and the block has 256 accumulator entries, numbered e = 32c + s.

Each of the four bins of a beat is 16-bit I and 16-bit Q, two's complement. Before the products, each value x is rounded to 12 bits, to nearest with ties upward, and saturated::

   r(x) = min(2047, max(-2048, floor((x + 8) / 16)))

With X = a + jb at bin k and Y = c + jd at bin m (all rounded), the lane forms the non-conjugate cross product and the summed power::

   cross = X * Y = (a*c - b*d) + j(a*d + b*c)
   power = a^2 + b^2 + c^2 + d^2

Per chirp and subband, the cross sum and the power sum are the sums over the subband's eight pairs. With pair 0 forced to zero, pair 0 adds nothing to subband 0.

Rates and lanes
---------------

``LANES`` is a parameter of the top level, 3 or 4. Lane n of cycle i takes pair index q = ``LANES`` * i + n of the chirp, where q runs over the chirp's 2,048 pairs in chain order (q = 256c + p). A chirp therefore takes ceil(2,048 / ``LANES``) cycles of lane work plus pipeline fill, and the fill is at most 32 cycles.

With four lanes, the lanes take the four bins of one low-half word and their four mirrors in each cycle, all of one chain and one subband. The mirrors of low word w are bins 512 - 4w down to 509 - 4w, which straddle two mirror words, so the sequencer reads mirror words in descending order and keeps the last bin of the previous word. With three lanes a gearbox realigns the words, and an update can close one subband and open the next in the same cycle.

The register ``CHIRP_CYCLES`` gives the correlation time of the most recent chirp, counted from the cycle of its first profile read to the cycle of its last sums write, both included. The specification's throughput bound is ``CHIRP_CYCLES`` - 2,048 / ``LANES`` <= 32.

.. list-table:: Schedule of one chirp period with back-to-back bursts, LANES = 4
   :header-rows: 1

   * - Phase
     - Cycles
     - Resource
   * - Capture of chirp i
     - 1,024
     - write bank i mod 2
   * - Correlation of chirp i, during capture of chirp i + 1
     - 512 + fill
     - read bank i mod 2, sums port every cycle
   * - Frame-end sweep
     - 515
     - sums port every cycle
   * - Solve
     - see below
     - one multiplier, sums port in idle cycles

Capture
-------

A burst runs chain 0 to chain 7, bins ascending, so beat b carries chain b / 128 and first bin 4(b mod 128). The capture writer keeps the expected chain and bin. A beat whose index is the expected one is written to the write bank, and the expectation advances. A beat with any other index, including a duplicate, a skipped beat or a first bin that is not a multiple of 4, sets ``STATUS.BEAT_ERROR`` and drops the chirp in progress. The writer then expects chain 0, bin 0 again, and a beat that is itself chain 0, bin 0 starts a new chirp at once. A chirp is complete only on the beat of chain 7, bin 508, which also swaps the banks. A reset released in mid-burst, or a short burst, therefore loses only that chirp, and later chirps are never shifted. Gaps in ``fft_valid`` inside a burst are allowed.

A chirp is in progress from its first accepted beat until it is complete or dropped. A strobe in the same cycle as a chirp's first beat finds that chirp in progress. A beat of chain 0, bin 0 that drops the chirp in progress is also the first beat of the next chirp, so a strobe in its cycle closes the frame after that next chirp.

Profile banks
-------------

Each bank has four 256x128 macros. A word holds four bins, bin 4w + j in bits 32j + 31 to 32j, with I in the upper half. Low macros hold the low half (bins 0 to 255) and mirror macros the high half (bins 256 to 511), for chains 0 to 3 in the bottom macro and chains 4 to 7 in the top macro. The word of bin k of chain c lies at address 64 (c mod 4) + (k mod 256) / 4. A chain's low and mirror halves are therefore always in different macros, and each cycle of correlation reads one low and one mirror macro of the read bank while capture writes at most one macro of the write bank.

Accumulator
-----------

The accumulator adds the lanes' results of each subband and keeps three 40-bit sums per entry: cross real, cross imaginary and power. They sit in two single-port macros, the cross sums (256x128) and the power sums (256x64).

A pair's cross parts and a subband's sums of them are carried in 24 and 27 bits. The imaginary part is the one exception to those widths. It reaches +2^23 for a pair where all four rounded values are -2048, and +2^26 for a subband of eight such pairs, one past the signed range in both cases. On the negative side it stays at or above -2^23 + 4,096 and -2^26 + 32,768, so the most negative code never occurs, and the accumulator reads it as the positive limit (the sign is the top bit unless all lower bits are zero). The real part lies within +/-8,386,560 per pair and needs no such rule.

.. list-table:: Sums memory layout at address e
   :header-rows: 1

   * - Macro
     - Bits
     - Content
   * - cross sums
     - 39:0, 79:40
     - cross sum real, imaginary (signed 40-bit)
   * - cross sums
     - 103:80, 127:104
     - snapshot mantissa of the real and the imaginary sum (signed 24-bit)
   * - power sums
     - 39:0
     - power sum (40-bit)
   * - power sums
     - 63:40
     - snapshot mantissa of the power sum (24-bit)

Each update reads entry e in one cycle and writes the new sum back in the next. The 40-bit adders sit between the read data and the write data with no register between, because the single port alternates read and write cycles. The first chirp of a frame writes its sums without adding. Both kinds of write keep the snapshot bits as read. Sums wrap modulo 2^40. A frame of 1,024 chirps of full-scale data reaches at most 2^37 in the power sum, and the cross sums are at most half the power sum in magnitude, so frames of up to 4,096 chirps cannot overflow. Longer frames are outside the specification.

The sweep visits all 256 entries in address order after the last correlation of a closed frame. For each entry it normalizes the three sums by the leading zeros of the power sum P and writes the mantissas into the snapshot bits. With z the number of leading zeros of the 40-bit P::

   if P = 0:  Pm = Cm_re = Cm_im = 0
   else:      n = z - 1
              Pm    = bits 39:16 of (P << n)
              Cm_re = bits 39:16 of (C_re << n), as a signed 40-bit value
              Cm_im = bits 39:16 of (C_im << n)

For z = 0, which only a frame of 4,096 full-scale chirps reaches (P = 2^39), n = -1 is a right shift by one. For a nonzero P the leading one lands on bit 38, so Pm lies in [2^22, 2^23), and the cross mantissas lie in [-2^22, 2^22]. The sweep runs as a three-cycle pipeline with reads and writes in alternate cycles, so it takes 515 cycles. Sweep writes keep the sum bits as read.

Frames
------

A strobe is a rising edge of ``frame_strobe``: a cycle in which it is 1 after a cycle in which it was 0. It sets a close point: at the end of the chirp in progress (when that chirp completes or is dropped), or at the strobe itself when no chirp is in progress. A strobe in the same cycle as a chirp's last beat closes after that chirp. The frame being closed holds every chirp completed after the previous close point and up to this one.

The block is busy from an accepted strobe until the frame's tap stream has ended (or its sweep has ended, when the frame is not solved). A strobe is handled as follows.

1. The block is busy: ``STATUS.OVERRUN`` is set. The frame that this strobe closes is discarded, so the first chirp completed after its close point starts a new frame, which overwrites the sums. The busy frame is not affected.
2. The block is not busy and the frame being closed has no complete chirp and no chirp in progress: ``STATUS.EMPTY_FRAME`` is set and the strobe is otherwise ignored.
3. Otherwise the strobe is accepted and the block becomes busy. At the close point, a frame that ended up with no complete chirp (its only chirp was dropped) sets ``STATUS.EMPTY_FRAME`` and the block is no longer busy. A strobe in the cycle of that close point is an overrun. Otherwise the frame has ended. ``FRAME_CHIRPS`` records its chirp count, ``MATRIX_LOAD`` and ``STEP`` are sampled, and if ``MATRIX_LOAD`` is set, ``STATUS.NO_MATRIX`` is set at once and the frame will not be solved. Once the frame's last correlation has finished the sweep runs, and then, unless the frame is not to be solved, the solve runs and the new taps are streamed out.

A second strobe during the same chirp therefore sets ``OVERRUN`` and leaves the frame of the first strobe to be solved normally. When the close points of two strobes fall on the same chirp end, the earlier strobe's frame takes the chirp, so the later strobe closes an empty frame. For example, an overrun strobe during chirp k, the end of the busy window, and an accepted strobe still during chirp k give a discarded frame holding chirp k and then ``EMPTY_FRAME``. The first correlation of the next frame waits until the sweep is done. With back-to-back bursts that wait is 17 cycles against about 500 cycles of slack (1,024 - 521) with four lanes, and 188 cycles against about 330 (1,024 - 692) with three. Correlation of a chirp starts at most 64 cycles after it completes with four lanes, and at most 200 with three, so it always ends before the next chirp completes and its bank is written again.

Solver
------

The solver reads each entry's snapshot only in cycles that the accumulator leaves idle, so it never delays a correlation or the sweep. All its products go through one shared pipelined multiplier of 25 by 19 bits (two's complement). The arithmetic below is exact: every right shift (>>) is an arithmetic shift that rounds toward minus infinity, and sat14 clamps to [-8192, 8191].

For each chain c from 0 to 7, and each subband s from 0 to 31, with (Cr, Ci, P) the snapshot of entry 32c + s:

1. Coefficient w = C / P in Q0.17 (value w / 2^17). If P = 0 then wr = wi = 0. Otherwise a reciprocal Y of P in Q2.16 comes from a 128-entry seed table and two Newton steps::

      Y    = T[bits 21:15 of P],  T[i] = floor((2^26 + 257 + 2i) / (514 + 4i))
      repeat twice:
         q = (P * Y) >> 23
         e = 2^17 - q
         Y = (Y * e) >> 16
      wr = (Cr * Y) >> 22
      wi = (Ci * Y) >> 22

2. Projection. For each tap t from 0 to 7, with the matrix element (Mr, Mi) = M(s, t) in Q1.14 (value M / 2^14)::

      Ar[t] = Ar[t] + Mr*wr - Mi*wi
      Ai[t] = Ai[t] + Mr*wi + Mi*wr

   The accumulators Ar and Ai are 40 bits wide and start at zero for each chain.

3. Blend. After the chain's 32 subbands, for each tap t with previous tap (Or, Oi) in Q0.13::

      Pr = sat14(Ar[t] >> 18)
      Nr = sat14(Or + (((Pr - Or) * STEP) >> 8))

   and the same for the imaginary part. ``STEP`` is a 9-bit unsigned register, so the blend step is ``STEP`` / 256 (32, or 1/8, after reset).

A chain whose 32 power snapshots are all zero keeps its taps unchanged, and the solve reports it in ``ZERO_CHAINS`` and ``STATUS.ZERO_CHAIN``. Without this rule, a chain that is idle for 20 frames at a step of 1/8 would see its taps decay to 7% and lose its correction.

The seed table has 128 entries, so the seed is within 2^-9 of the reciprocal, and two Newton steps take the error below the resolution of Q2.16. Each subband costs 6 products for the coefficient and 32 for the projection, and each chain 16 more for the blend, 9,856 products in all.

After the last chain, the 64 taps are streamed in address order on the tap port. ``STATUS.DONE`` is set, ``SOLVES`` counts up and ``ZERO_CHAINS`` is loaded when the last tap has been accepted. After a ``clk`` reset the taps memory is cleared before the first blend, so the first solve blends into zero taps.

Solve time and the shortest solved frame
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The solver issues one product per cycle in a 38-cycle period per subband, overlapping the next subband's coefficient with the current projection, and keeps up to eight snapshots in a prefetch buffer that it fills in idle cycles of the sums port. With the port free the solve takes about 10,130 cycles. With back-to-back bursts the port is busy for each correlation (about 700 of every 1,024 cycles with three lanes), and the buffer carries the solver through most of that time. A snapshot arrives two cycles after its grant, and the solver requests one only while buffered and requested snapshots number fewer than eight. The buffer is therefore full 9 cycles after a solve starts, 11 cycles before the first pop, and with three lanes each slot that a pop frees is refilled within about 7 cycles, long before the next pop 38 cycles later. No snapshot ever arrives in a pop cycle.

.. list-table:: Measured rates, back-to-back bursts, ``tap_ready`` high
   :header-rows: 1

   * - Figure
     - LANES = 3 (bench run ``test=rates``)
     - LANES = 4
   * - Busy time, accepted strobe to last tap transfer, strobe with beat p of a burst
     - 12,364 - p cycles (11,341 to 12,364)
     - 14,740 - p cycles (13,717 to 14,740)
   * - Frame of N chirps solved after a solved frame, strobe with beat p
     - when 1,024 N + p >= 12,364
     - when 1,024 N + p >= 14,740
   * - Shortest frame that is always solved
     - 13 chirps
     - 15 chirps
   * - Longest frame that always overruns
     - 11 chirps
     - 13 chirps
   * - Correlation time of a chirp (``CHIRP_CYCLES``)
     - 692 cycles, a fill of 9.3 cycles
     - 521 cycles, a fill of 9 cycles

A 12-chirp frame is solved when its strobe comes with beat 76 or later with three lanes, and a 14-chirp frame from beat 404 with four. The four-lane figures come from a simulation at the ports of a LANES = 4 build, with strobes at beats 0, 75, 76, 300, 500, 600 and 1,023. The testbench builds LANES = 3 only, so no bench run repeats them. A strobe in the same cycle as the last tap transfer is accepted, because the block is no longer busy in that cycle.

Matrix
------

The 256 complex elements of the projection matrix are written over the ring. Element M(s, t) lies at address 8s + t. The matrix memory is written only while the block is not busy. A write that arrives while the block is busy is refused, sets ``STATUS.MATRIX_REFUSED`` and leaves the memory unchanged, so a solve never mixes two matrices. ``CONTROL.MATRIX_LOAD`` marks a matrix that is not ready. It is set by a ring reset alone, sampled at frame end, and a frame that ends with it set is not solved. Software sets it before a reload and clears it after the last element.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk``
     - 0.980 ns (revision A), 0.943 ns (revision B), 0.909 ns (revision C), 10 ns in shift
     - all datapath registers and the 12 SRAMs
   * - ``ring_clk``
     - 10 ns
     - ring node and register file, asynchronous to ``clk``

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain. Each passes through a two-stage synchronizer on its own clock, in assertion as well as in release. Every register then sees the reset on the same edge, because an asynchronous reset edge that reached the logic directly would reach each register at a different time and could split a transfer at a port (the tap address reset while its data is not). The logic behind each synchronizer uses synchronous reset, which also suits ASAP7's scan flops, which have no asynchronous reset. A reset input must stay low for at least four cycles of its clock with that clock running.

If the reset input is first sampled high at edge k of its clock, the logic leaves reset at edge k + 2: a transfer sampled at edge k + 2 is accepted, and one sampled at edge k + 1 is dropped. If it is first sampled low at edge j, the logic is in reset from edge j + 2 on, and transfers sampled up to edge j + 1 complete normally.

While ``clk`` is in reset, beats are dropped, strobes are ignored, ``tap_valid`` and ``irq`` are low, the frame in progress is discarded (the first chirp completed after the reset starts a new frame), and once the ring has seen the reset, ring reads of ``clk``-side registers return zero with ``RING_ERRORS.CLK_RESET`` set. The sums, profile and matrix memories are not cleared, and the taps memory is cleared after the reset. A ``clk`` reset alone does not change any ring register, so ``CONTROL.MATRIX_LOAD`` keeps its value and the matrix loaded before the reset is still used.

While the ring domain is in reset, the node forwards and decodes nothing, and after the reset it forwards and decodes nothing until ``ring_in_valid`` has been sampled low (a low at the last edge in reset counts), so the tail of a packet cut by the reset is ignored. Its registers return to their reset values, including ``MATRIX_LOAD`` = 1. Configuration crosses to ``clk`` continuously and is sampled at frame end, so a ring reset alone does not disturb a solve in progress. The configuration reaches the ``clk`` side within 12 ``ring_clk`` cycles of the end of a reset of either domain (of the later one when both overlap), and ``CONFIG_VALID`` is then 1. Until the ``clk`` side has received the configuration after its own reset, it treats ``MATRIX_LOAD`` as set.

Crossings
---------

Every crossing between ``clk`` and ``ring_clk`` uses one of three structures, each behind a wrapper.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Structure
   * - ``rst_n``, ``ring_rst_n``
     - two-stage reset synchronizer (``iqme_reset_sync``)
   * - ``clk`` reset state to the ring
     - two-stage synchronizer (``iqme_sync``)
   * - configuration to ``clk``, commands to ``clk``, status copies to the ring
     - four-phase handshake (``iqme_handshake``): the sender holds its data register stable while the request is high; the receiver takes the data when its synchronized request rises

A four-phase handshake survives a reset of either side alone. A receiver in reset may lower its acknowledge but never raises it, so a transfer taken just before the reset is not taken twice, and one that was crossing when the reset began is taken once, after it. A sender in reset drops its request. The status sender on ``clk`` then waits 48 ``clk`` cycles (about four ``ring_clk`` cycles) before it sends again, because the slower ring side must see the dropped request low before a new one can be told apart from it. Every ``clk``-side value that the ring can read has a copy in the ring domain, so a read never waits on ``clk``.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. Every register is a scan flop on one of 16 chains, 15 on ``clk`` and one on ``ring_clk``, stitched by location and balanced within each clock. No chain ends on a synchronizer's first stage. ASAP7's scan flop has only an inverted output, so chains invert between stages. Clock gates are ICG cells whose test enable is ``scan_en``.

Clock gates
-----------

Every SRAM's clock passes an ICG cell enabled by its chip enable, so idle macros draw no clock power. This matters most for the profile banks, of which at most five macros are active in a cycle.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 1.02 GHz (0.980 ns) for revision A, 1.06 GHz (0.943 ns) for revision B, 1.10 GHz (0.909 ns) for revision C, setup at SS, 0.63 V, 100 C, hold at SS and FF
   * - ``ring_clk``
     - 100 MHz, asynchronous; in shift mode both clocks run at 100 MHz
   * - Clock uncertainty
     - setup 29.4 ps for ``clk`` in revisions A and B (3% of 0.980 ns, which is 1.1 ps above 3% of 0.943 ns, so the stricter figure stands for revision B too) and 27.3 ps in revision C (3% of 0.909 ns), 300 ps for ``ring_clk`` and in shift, hold 8 ps
   * - Port budgets outside the block
     - range FFT input 40%, strobe 45%, taps 50%, interrupt 45%, ring 4.5 ns, scan 40%
   * - Clock tree of ``clk`` at SS
     - insertion delay (latency from the ``clk`` port) at most 350 ps and skew (latest minus earliest latency) at most 80 ps, over every sink, SRAM clock pins included
   * - Threshold voltage
     - at most 28% of the standard cells SLVT, LVT free
   * - Outline
     - 52% utilization (standard cells, taps and macros over the core), a 1.2:1 rectangle with the long side east-west
   * - Layers
     - signals on M1 to M7, supply on M8 and M9
   * - Static IR drop
     - at most 3% of the supply on each rail, with the macros at 4, 2.5, 1.5 and 0.5 mW (256x128, 256x64, 256x32, 64x28) on top of their Liberty power
   * - Revision B
     - RTL, outline, pins, macros and clock tree of revision A kept. ECO rounds may resize, swap threshold voltage, add buffers and move cells, and touch at most 5% of revision A's instances over all rounds (2,607 of 52,155). Each round is signed off
   * - Revision C
     - revision B's round 2 database continued by further ECO rounds under the same rules. The 5% covers every round after revision A's freeze, revision B's first two included, so revision C's rounds may touch at most 2,331 more instances

Floorplan
---------

The core is sized from a utilization of 52%, counting standard cells, taps and macros, at an aspect ratio of 1.2:1 with the long side east-west. The macros take 13,781 um2. With about 7,000 um2 of placed cells the core is about 219 x 183 um. The final outline follows the first synthesis's measured cell area and is then locked.

.. code-block:: text

    north: tap pins                       [taps]
    +-----+------+-----+-----+------+-----+---------------+--------+
    | A1  |      | B1  | C1  |      | D1  |    solver     | matrix |
    | MY  |spine | R0  | MY  |spine | R0  |   multiplier  +--------+
    |     |  A   |     |     |  B   |     |   lanes       | cross  |
    +-----+      +-----+-----+      +-----+               | sums   |
    | A0  |      | B0  | C0  |      | D0  |  accumulator  +--------+
    | MY  |      | R0  | MY  |      | R0  |               | power  |
    +-----+------+-----+-----+------+-----+-----ring------+--------+
    clk (south-west corner)      south: ring, strobe, irq pins

Columns A and B are bank A, with the low macros west and the mirror macros east of spine A, so a lane's two reads come from opposite sides of one channel. Columns C and D are bank B around spine B. Every macro has its pins on one edge, so the west macro of each pair is mirrored (MY) to face the spine. Each spine holds its bank's write register, the bottom or top read select and a read register, so each bank has one write stream and one read stream. The range FFT pins lie mid-height on the west edge, the lanes and the adder tree east of spine B, the sums macros in the east column with their pins facing the accumulator and 2.16 um apart (abutted, the wire to the lowest cross sums pin breaks M4 spacing against the power sums macro), the matrix above them beside the solver, and the taps macro at the north edge next to the tap pins. Signals that cross the columns use M5 to M7, which the SRAMs leave free.

The core is 220.32 x 183.6 um inside a die of 224.64 x 187.92 um, both multiples of 2.16 um so that rows, sites and the M4 and M5 tracks line up with the core edges. The macros take 13,781 um2 of its 40,451 um2. The first synthesis gives about 6,140 um2 of cells, the scan swap adds about 370 um2 and the taps 150 um2, which leaves about 600 um2 of the 52% for placement buffers. Placed, the block measures 50.7%. The profile macros are flush with the south and north core edges, so that no row too short for a tap is left above or below them.

Each spine is 19.44 um wide. It carries about 410 vertical wires (128 write data, twice 128 read data, addresses and controls) on M3, M5 and M7, which have 64 tracks per um together. At half of them usable the wires need 12.8 um, the spine registers about 3 um more, and a 1.08 um row halo lies on each side. The 141 range FFT pins sit in the 15.6 um gap between the stacked profile macros of column A, on M4 and M6. A core one row step (2.16 um) lower would leave 13.4 um, too little for them.

Power grid
----------

The grid has M1 and M2 followpins, M5 straps of 0.12 um and M6 straps of 0.288 um at a pitch of 5.4 um that also reach the SRAMs' M4 pins, M7 straps of 0.544 um at 21.6 um, and a mesh of 1.6 um straps on M8 (pitch 10.8 um) and M9 (pitch 21.6 um) that carries the block's supply pins. The M7 straps are not in the plan's first sketch: the grid generator does not stack vias from M6 to M8 through a layer without straps, so M7 needs its own sparse straps, which take about 5% of its tracks. The strap pitch over the profile columns is derived from their power density of up to about 5 W/mm2, for which the grid's estimated drop is about 8 mV (1.1% of 0.7 V) against the 3% limit.

Revision C
----------

Revision C is a 1.10 GHz speed grade (``clk`` at 0.909 ns) reached by timing ECO rounds on revision B's round 2 database. The RTL with functional ECO 1, the outline, pins, macros and clock tree stay as they are, and revisions A and B stay as released. Functional ECO 2 later changes the RTL of all three revisions alike, as round 3 of revision B and round 2 of revision C, and adds eight flops as sinks on existing clock tree leaves. Only ``clk``'s period and setup uncertainty change, and with them the port budgets that the specification gives as a share of the period. The setup uncertainty is 3% of the new period, as revision C's sign-off limits fix it, so revision A's 29.4 ps stays with revisions A and B. The ring, its 4.5 ns budgets and the shift mode are those of revision A.

.. list-table:: Revision C's ``clk`` budgets in functional mode
   :header-rows: 1

   * - Item
     - Share
     - At 0.909 ns
   * - Setup uncertainty
     - 3%
     - 27.3 ps (hold 8 ps)
   * - Range FFT inputs, scan inputs and outputs
     - 40%
     - 0.364 ns (scan ports 4.0 ns in shift mode)
   * - Frame strobe, interrupt
     - 45%
     - 0.409 ns
   * - Tap outputs, ``tap_ready``
     - 50%
     - 0.455 ns

Timed at 0.909 ns with revision C's constraints, revision B's delivered database misses by up to 26.7 ps at SS (run r19, where the flow's timer and ``scripts/path_classes.tcl`` on the final parasitics give the same figures). The misses are spread over the long arithmetic paths, and no class has a structural problem:

.. list-table:: Revision B's database at 0.909 ns, setup at SS (run r19)
   :header-rows: 1

   * - Path class
     - Worst slack
     - Total negative slack
     - Failing endpoints
     - Below +5 ps
   * - Lane products and squares (``u_lane``)
     - -26.7 ps
     - -2,341 ps
     - 159
     - 184
   * - Accumulator adder tree and deltas (``u_accumulator``)
     - -26.1 ps
     - -1,082 ps
     - 79
     - 96
   * - Solver multiplier (``u_solver``)
     - -26.7 ps
     - -418 ps
     - 39
     - 56
   * - Frame counters and the rest
     - -9.4 ps
     - -49 ps
     - 7
     - 7
   * - Read, 40-bit add and write-back through the sums macros
     - +228.7 ps
     - 0
     - 0
     - 0
   * - Ports
     - +11.0 ps (``tap_ready``)
     - 0
     - 0
     - 0

The accumulator loop is the path that the frozen architecture cannot shorten, so we checked it first. The sums macros have only a typical view, and with sign-off's 10% derate their clock-to-output is 239.8 ps (218 ps typical). With the macro's 50 ps setup time and the 27.3 ps uncertainty the fixed part is 317 ps of the 909 ps period, which leaves 592 ps for the 40-bit add and its wires. The add takes 363 ps from ``rd_out`` to ``wd_in`` of the cross sums, so the loop keeps +228.7 ps (cross sums) and +251.3 ps (power sums). The 10% derate is an estimate, since the kit's standard cells are 1.3 to 1.4 times slower at SS than at TT. Scaling both the clock-to-output and the setup time by 1.4 instead costs 85 ps, and the loop still keeps about +143 ps. It would limit the grade only below about 0.77 ns.

The worst lane path shows what the failing paths look like. From the clock pin of ``u_lane[1].b[7]`` to ``u_lane[1].square_b[19]`` it takes 768 ps: 98 ps in the launching flop, 114 ps in two placement buffers that fan the operand out, and 556 ps in 18 stages of XOR, NOR and AO21 cells of 28 to 56 ps, most of them LVT. No stage is slow on its own. A swap to the next faster threshold voltage makes a stage about 15% to 25% faster at SS, so five to eight swaps on a path close 27 ps plus the 5 ps margin, and the paths of one lane share most of their cells. Round 1 therefore swaps threshold voltage alone (RVT to LVT, LVT to SLVT), with the script of revision B's round 1 on the new clock. It takes the worst path, swaps its cell with the longest stage delay that has a faster twin, and repeats. Flops may be swapped too, but no clock buffer or clock gate. A swap keeps the footprint and the pins, so no wire changes and no net is routed again. The script undoes a swap that does not help its path, or that takes the worst hold slack below +5 ps. That hold figure covers both of the flow's corners (SS and FF) with ``scan_en`` left free, so the scan shift paths between flops are in it. Only where a path has no cell left to swap would a second round resize or buffer, placing the new cells in free sites and routing only the changed nets with the route stage of functional ECO 1.

The instance budget counts every instance that differs from revision A's final database in master, placement or existence, as sign-off's ``[frozen]`` check measures it. Revision B's 276 include functional ECO 1 (194 cells added and 38 resized in round 2), so revision C's rounds may touch at most 2,331 more. A first run of round 1's script on a copy of revision B's database closed every path with 889 swaps on 886 cells: 701 swaps on lane paths, 101 on the accumulator, 86 on the solver multiplier and one on the frame counters. 568 were from LVT to SLVT and 321 from RVT to LVT. The round as built by ``make`` repeats it exactly (run r20).

The swaps change little else:

* Hold stays at +5.4 ps in the flow's timer. The worst hold paths run from the capture write register into the profile macros' write data, which no swap touches. Their hold check uses the macros' typical 50 ps hold time, so like every path through an SRAM it is an estimate, in every revision alike.
* SLVT grows from 128 cells to about 700, about 1.3% of the cells against 28%.
* Power grows with the clock by 3.7% (0.943 / 0.909), and the added SLVT leakage is small against the dynamic power, so about 77 mW is expected against revision B's 74.1 mW (run r16).
* Static IR drop grows in proportion, from revision B's 0.86% (run r16) to about 0.9% against 3%.
* The clock tree is untouched. A swapped flop changes its clock pin's load by about 0.01 fF, so skew and insertion delay are measured again on the round's database.

Round 1 was enough. Its database passed sign-off with +5.0 ps setup at 0.909 ns and +5.4 ps hold, 1,156 instances touched since revision A, 1.3% SLVT, 75.3 mW and 0.87% static drop (run r20), so no second round was made.
