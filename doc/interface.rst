iqme interface
==============

The block has one datapath clock, ``clk``, and the register ring's clock, ``ring_clk``, which is asynchronous to it. Every port is sampled or launched on the rising edge of the clock given in the table. A transfer happens at the rising edge at which its valid (and, where there is one, ready) is sampled high. The specification ("IQ mismatch estimator (iqme)") defines what the block does with the data, and this page what is seen at the ports and registers.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - datapath clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - ``clk`` domain reset, active low
   * - ``fft_valid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``fft_data``
     - in
     - 128
     - ``clk``
     - west
     - four bins, bin j in bits 32j + 31 to 32j, I in the upper 16 bits
   * - ``fft_chain``
     - in
     - 3
     - ``clk``
     - west
     - chain of the beat
   * - ``fft_bin``
     - in
     - 9
     - ``clk``
     - west
     - first bin of the beat, a multiple of 4
   * - ``tap_valid``
     - out
     - 1
     - ``clk``
     - north
     - tap stream valid
   * - ``tap_ready``
     - in
     - 1
     - ``clk``
     - north
     - tap stream ready
   * - ``tap_data``
     - out
     - 28
     - ``clk``
     - north
     - tap, real part in bits 27:14, imaginary in 13:0, each Q0.13
   * - ``tap_addr``
     - out
     - 6
     - ``clk``
     - north
     - 8c + t for tap t of chain c
   * - ``frame_strobe``
     - in
     - 1
     - ``clk``
     - south
     - frame end, a rising edge is a strobe
   * - ``irq``
     - out
     - 1
     - ``clk``
     - south
     - interrupt, level, active high
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring domain reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - south
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     - both
     - east
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 16
     - chain's clock
     - east
     - chain inputs, chains 0 to 14 on ``clk``, 15 on ``ring_clk``
   * - ``scan_out``
     - out
     - 16
     - chain's clock
     - east
     - chain outputs

.. list-table:: Port timing (function mode)
   :header-rows: 1

   * - Ports
     - Budget outside the block, share of the clock period
   * - ``fft_*``
     - input 40%
   * - ``frame_strobe``
     - input 45%
   * - ``tap_*``
     - input and output 50%
   * - ``irq``
     - output 45%
   * - ``ring_in_*``, ``ring_out_*``
     - 4.5 ns of the 10 ns ring period
   * - ``scan_*``
     - 40% (shift mode)

Resets
------

A reset input must be held low for at least four cycles of its clock while that clock runs. If ``rst_n`` is first sampled high at edge k of ``clk``, the ``clk`` domain leaves reset at edge k + 2. If it is first sampled low at edge j, the domain is in reset from edge j + 2, and transfers sampled up to edge j + 1 complete normally. ``ring_rst_n`` acts in the same way on ``ring_clk``. No port accepts a transfer while the logic behind it is in reset.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - At the ports
     - Kept
   * - ``rst_n``
     - beats dropped, strobes ignored, ``tap_valid`` = 0, ``irq`` = 0. Once the ring has seen the reset (within 3 ``ring_clk`` cycles of the ``clk`` domain entering reset), ring reads of ``clk``-side registers return 0 and set ``RING_ERRORS.CLK_RESET``, and writes of ``MATRIX_DATA`` and ``STATUS`` are dropped with the same flag
     - every ring register, ``MATRIX_LOAD`` included; matrix, profile and sums memories. The taps memory is cleared after the reset
   * - ``ring_rst_n``
     - ``ring_out_valid`` = 0; after the reset the node forwards and decodes nothing until ``ring_in_valid`` has been sampled 0, where a 0 at the last edge in reset counts, so a packet whose header is sampled at edge k + 2 is taken
     - the ``clk`` side: a capture, correlation, sweep, solve or tap stream in progress goes on, with the configuration sampled at its frame end. The ring-domain copies of the ``clk``-side values are kept, so a read in the first 12 ``ring_clk`` cycles after the reset ends may return a copy from before the reset. The other ring registers return to their reset values

Range FFT input
---------------

A beat is taken at every edge at which ``fft_valid`` is 1. There is no back-pressure. A chirp's burst is 1,024 beats, chain 0 to 7, bins ascending: beat b carries ``fft_chain`` = b / 128 and ``fft_bin`` = 4(b mod 128). A beat whose chain and bin are not the expected ones sets ``STATUS.BEAT_ERROR`` and drops the chirp in progress; the block then expects chain 0, bin 0, and a beat that is itself chain 0, bin 0 starts the next chirp at once. A chirp is complete at its beat of chain 7, bin 508. Gaps with ``fft_valid`` = 0 are allowed anywhere.

Tap output
----------

After each solve the block streams all 64 taps, address 0 to 63, as a valid/ready stream. A tap transfers at an edge where ``tap_valid`` and ``tap_ready`` are both 1. Once ``tap_valid`` is 1 it stays 1, with ``tap_data`` and ``tap_addr`` unchanged, until the transfer. ``tap_valid`` does not wait for ``tap_ready``. The block stays busy until the last tap transfers, so a receiver that holds ``tap_ready`` low holds off the next solve, and strobes in that time are overruns. Capture and accumulation go on meanwhile.

Frame strobe and interrupt
--------------------------

A strobe is an edge at which ``frame_strobe`` is sampled 1 after it was sampled 0 at the edge before, both edges outside reset. So after a reset that ends at edge k + 2 the first strobe can come at edge k + 3. The specification's section "Frames" gives what a strobe does.

A ``STATUS`` bit other than ``MATRIX_REFUSED`` is set within 8 ``clk`` cycles of the event at the ports that causes it. ``irq`` is 1 while any bit of ``STATUS`` is set whose bit in ``IRQ_ENABLE`` is set, or any bit at all while ``CONFIG_VALID`` is 0, and it follows ``STATUS`` one ``clk`` cycle later.

Register ring
-------------

The nodes of the SoC form a daisy chain. A node forwards every byte one ``ring_clk`` cycle later: the byte sampled at edge n is driven on ``ring_out_data`` from edge n on, with ``ring_out_valid`` = 1.

A packet is a run of exactly six bytes with ``ring_in_valid`` = 1, followed by at least one cycle with ``ring_in_valid`` = 0:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bit 7 ``DONE``, bit 6 ``WRITE``, bits 5:0 ``HOPS``
   * - 1
     - register address
   * - 2 to 5
     - data, least significant byte first

A node handles the header as follows.

.. list-table::
   :header-rows: 1

   * - Received
     - Forwarded header
     - Action
   * - ``DONE`` = 1
     - unchanged
     - none
   * - ``DONE`` = 0, ``HOPS`` > 0
     - ``HOPS`` - 1
     - none
   * - ``DONE`` = 0, ``HOPS`` = 0
     - ``DONE`` = 1, ``WRITE`` and ``HOPS`` unchanged
     - this node is addressed

An addressed read replaces the four data bytes with the register's value, taken once at the edge that samples the address byte. A read of an address that is not in the map returns 0. An addressed write is carried out at the edge at which ``ring_in_valid`` is sampled 0 after exactly six bytes, and its data bytes are forwarded unchanged. A run of any other length is forwarded with the same changes as a packet (header, and read data for an addressed read), but no write in it is carried out, so every node downstream drops it as well. An addressed read in such a run sets the flags of ``RING_ERRORS`` as in a packet, and a write in it sets none. A read has no side effect other than the flags of ``RING_ERRORS``.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x49514D45
     - block identifier
   * - 0x01
     - ``PARAMS``
     - R
     - ``LANES``
     - bits 3:0 ``LANES``
   * - 0x02
     - ``CONTROL``
     - RW
     - 0x1
     - bit 0 ``MATRIX_LOAD``
   * - 0x03
     - ``STEP``
     - RW
     - 0x20
     - bits 8:0 blend step in 1/256
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0x7F
     - bits 6:0, one per ``STATUS`` bit
   * - 0x05
     - ``MATRIX_ADDR``
     - RW
     - 0x00
     - bits 7:0 address of the next matrix element
   * - 0x06
     - ``MATRIX_DATA``
     - W
     -
     - bits 31:16 real, 15:0 imaginary part of the element at ``MATRIX_ADDR``; each write sends the element to the ``clk`` side and increments ``MATRIX_ADDR`` modulo 256, also when the element is then refused or dropped, so later elements keep their places. Reads return 0
   * - 0x08
     - ``STATUS``
     - R, W1C
     - 0x00
     - sticky flags, see below; writing 1 to a bit clears it on the ``clk`` side
   * - 0x09
     - ``FRAME_CHIRPS``
     - R
     - 0
     - bits 15:0 complete chirps of the last frame that ended, saturating
   * - 0x0A
     - ``CHIRP_CYCLES``
     - R
     - 0
     - bits 15:0 correlation time of the most recent chirp in ``clk`` cycles
   * - 0x0B
     - ``SOLVES``
     - R
     - 0
     - bits 15:0 tap streams completed since the ``clk`` reset, wrapping
   * - 0x0C
     - ``ZERO_CHAINS``
     - R
     - 0x00
     - bits 7:0 chains whose taps the last solve kept, updated with ``STATUS.DONE``
   * - 0x0D
     - ``STATE``
     - R
     - 0
     - bit 0 ``BUSY``, bit 1 ``CONFIG_VALID`` (the ``clk`` side has received the configuration since its reset)
   * - 0x10
     - ``RING_ERRORS``
     - R, W1C
     - 0x0
     - sticky ring-side flags, see below

Addresses 0x08 to 0x0D are ``clk``-side values. The ring reads a copy of each in the ring domain, which follows the ``clk`` value within 12 ``ring_clk`` cycles except after a ring reset (see "What each reset alone does"). ``CONTROL``, ``STEP`` and ``IRQ_ENABLE`` reach the ``clk`` side within 12 ``ring_clk`` cycles of a write. A write of ``MATRIX_DATA`` or ``STATUS`` reaches the ``clk`` side and is carried out there within 6 ``ring_clk`` cycles. Writes of these two at least seven ``ring_clk`` cycles apart, the shortest packet spacing, never set ``COMMAND_BUSY``, also around a reset of either domain. These bounds hold with ``clk`` at its function-mode period. After the ``clk`` domain leaves reset, the ring still treats it as in reset for up to 16 ``ring_clk`` cycles, until a fresh copy of the status has crossed.

.. list-table:: STATUS
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``DONE``
     - the last tap of a stream has transferred
   * - 1
     - ``OVERRUN``
     - a strobe arrived while the block was busy
   * - 2
     - ``EMPTY_FRAME``
     - a strobe closed a frame with no complete chirp
   * - 3
     - ``BEAT_ERROR``
     - a beat arrived out of order
   * - 4
     - ``NO_MATRIX``
     - a frame ended with ``MATRIX_LOAD`` set (or before the configuration reached ``clk``) and was not solved
   * - 5
     - ``MATRIX_REFUSED``
     - a ``MATRIX_DATA`` write reached the ``clk`` side (within the bound above) while the block was busy
   * - 6
     - ``ZERO_CHAIN``
     - a solve kept the taps of at least one chain (set with ``DONE``)

.. list-table:: RING_ERRORS
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``UNMAPPED``
     - a read or write of an address that is not in the map, or a write of a read-only register
   * - 1
     - ``CLK_RESET``
     - a read or write of 0x08 to 0x0D, or a write of ``MATRIX_DATA``, while the ring sees the ``clk`` domain in reset
   * - 2
     - ``COMMAND_BUSY``
     - a ``MATRIX_DATA`` or ``STATUS`` write while the previous one is still crossing; the write is dropped

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Accumulator update and solver on one sums entry
     - The solver reads only in cycles that the accumulator leaves idle, and update writes keep the snapshot bits, so the solver reads the snapshot of the frame it solves while the next frame accumulates.
   * - Accumulator update and sweep
     - Never meet: the sweep waits for the frame's last correlation, and the next correlation waits for the sweep.
   * - Capture and correlation on a profile macro
     - Never meet: capture writes one bank and correlation reads the other; the banks swap when a chirp completes, and correlation ends before the next chirp completes.
   * - Matrix write and solver
     - Writes are refused while the block is busy, and the solver reads the matrix only while busy. A write and an accepted strobe in the same ``clk`` cycle: the write is carried out.
   * - Tap stream held off by ``tap_ready``
     - The block stays busy; beats are still captured and accumulated, strobes are overruns.
   * - Strobe during a burst
     - The frame closes after the chirp in progress. A strobe in the same cycle as a chirp's last beat closes after that chirp.
   * - ``STATUS`` clear and a new event of the same bit in one ``clk`` cycle
     - The bit stays set.
   * - Ring read of a ``clk``-side register that changes
     - The old or the new value is returned; the order is free within the 12-cycle bound.
   * - ``MATRIX_DATA`` write and a ``clk`` reset
     - Dropped with ``CLK_RESET`` once the ring has seen the reset (see "What each reset alone does"). An earlier write that is not refused writes its element whatever ``clk`` edge the reset begins at, during the reset or after it, unless a ring reset drops it while it is still crossing (``MATRIX_LOAD`` is then set again). A write refused just before the reset leaves no trace, because the reset clears ``STATUS``, so software reloads the matrix after every ``clk`` reset that it sees (``CLK_RESET``, or ``SOLVES`` back at 0).
