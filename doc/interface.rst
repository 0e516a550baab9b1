Interface
=========

The demodulator takes matched-filtered samples from the front end, searches the VL-SNR extended header over 64 timing offsets and 64 frequency hypotheses, and, after lock, demodulates the spread frame that follows and sends soft bits to the LDPC decoder. You control it over AXI4-Lite. This document gives what is seen at the ports and in the registers, fully enough to verify the block from. Every number that a test needs is given here once.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 115.2 MHz (8.68 ns)
   * - ``rst_n``
     - in
     - async
     - Core reset, active low
   * - ``reg_rst_n``
     - in
     - async
     - Register-domain reset, active low
   * - ``reg_phase``
     - in
     - ``clk``
     - High in the ``clk`` cycle before each rising edge of the fabric's 57.6 MHz clock
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - 
     - ``reg_clk``
     - AXI4-Lite write channels: ``awaddr[15:0]``, ``awvalid``, ``awready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``, ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``s_axi_ar*``, ``s_axi_r*``
     - 
     - ``reg_clk``
     - AXI4-Lite read channels: ``araddr[15:0]``, ``arvalid``, ``arready``, ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``
   * - ``irq``
     - out
     - ``clk``
     - Interrupt, active high, level
   * - ``sample_valid``
     - in
     - ``clk``
     - Sample strobe, one cycle high every 16 cycles
   * - ``sample_i[7:0]``, ``sample_q[7:0]``
     - in
     - ``clk``
     - Sample, two's complement, valid with the strobe
   * - ``soft_valid``, ``soft_ready``
     - out, in
     - ``clk``
     - Soft-bit handshake
   * - ``soft_data[7:0]``
     - out
     - ``clk``
     - Soft bit, two's complement, -127 to +127; positive means a transmitted +1
   * - ``soft_last``
     - out
     - ``clk``
     - High with the last soft bit of a frame
   * - ``scan_en``, ``test_mode``
     - in
     -
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``
     - Scan chains

All outputs are driven from flip-flops. ``scan_en`` and ``test_mode`` must be held at 0 in functional operation.

Clocks
------

The register clock ``reg_clk`` is ``clk`` gated by ``reg_phase``. When ``reg_phase`` is high in a ``clk`` cycle, the next rising edge of ``clk`` is also a rising edge of ``reg_clk``. The chip's clock controller drives ``reg_phase`` high in every second cycle, so ``reg_clk`` runs at 57.6 MHz in phase with the fabric's clock whatever the resets do. The AXI4-Lite outputs change only at ``reg_clk`` edges, except that the register domain's reset clears them at the ``clk`` edge where it enters, and the inputs are sampled only there. Every path between ``clk`` and ``reg_clk`` is synchronous.

Resets
------

``rst_n`` and ``reg_rst_n`` each pass through a two-flop synchronizer on ``clk``, on both edges. The logic enters reset at the second rising ``clk`` edge after the reset input falls and leaves it at the second rising edge after the input rises. An input that changes within a flop's setup window of an edge takes effect one edge later. Hold each reset low for at least 4 ``clk`` cycles.

Both edges are synchronized, so every flop of the block enters and leaves reset at a ``clk`` edge, and each domain's reset is timed against the other domain's clock. A reset of one domain alone can therefore never clear a flop that the other domain is sampling. Until the logic enters reset it runs normally, and a transfer that completes at the port before that edge completes as usual. An input sampled at the edge where the logic leaves reset, or earlier, is ignored.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n``
     - The core: a running attempt or frame, the correlator, engines, crossbar and back end, interrupt flags, counters and results, ``irq`` and ``soft_valid`` (both held low)
     - Every register-domain setting, and the contents of all SRAMs
   * - ``reg_rst_n``
     - The register domain: every setting goes to its reset value, ``IRQ_ENABLE`` becomes 0 (so ``irq`` falls one cycle after the register domain enters reset), an AXI transfer in flight is dropped
     - A running attempt or frame, which uses the settings copied when it started, and every core flag, counter and result

While the core is in reset:

- samples are ignored and ``SAMPLE_COUNT`` stays 0;
- ``soft_valid`` and ``irq`` are low;
- an AXI access to a core register or to the accumulator window completes with SLVERR and read data 0, including one that was in flight when the reset was asserted;
- register-domain settings can still be read and written.

The response decides the outcome. An access to a core resource whose response is given (``bvalid`` or ``rvalid`` rises) at a ``reg_clk`` edge at which the core is in reset gets SLVERR, and one whose response is given at a later edge gets OKAY. A response given at the edge where the core enters reset is still OKAY. A response given at the edge where the core leaves reset is still SLVERR. Because the two resets are synchronized separately, the first access after ``rst_n`` rises may fall on either side.

While the register domain is in reset, ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid`` are low. A master that raises a valid in the first cycle after the reset ends is served normally once the synchronizer releases the register domain.

Samples
-------

Each strobe delivers one sample. Samples are numbered from 0, the first sample accepted after the core reset ends, and ``SAMPLE_COUNT`` gives the number accepted so far. The strobe must come exactly every 16 cycles, because the correlator's schedule is locked to it.

A strobe fault is a strobe that comes any number of cycles other than 16 after the previous one, or a missing strobe (no strobe 16 cycles after the previous one, found at the edge where it was due, with the same delay as a strobe sampled at that edge). A fault sets ``IRQ_STATUS.STROBE_FAULT``, increments ``FAULT_COUNT`` and ends a running attempt or frame (the core returns to idle). The check then waits for the next strobe and starts again from it. The sample of a faulty strobe is still accepted and counted. The first strobe after the core reset starts the check. A strobe 17 cycles after the previous one is therefore one fault, the missing strobe, and the late strobe starts the check again.

Acquisition
-----------

Header
~~~~~~

The header has 990 pi/2-BPSK symbols. Symbol m carries chip d[m] = 1 - 2 b[m] and lies on the real axis for even m and the imaginary axis for odd m, so the transmitted value is d[m] for even m and j d[m] for odd m. The standard's header table is not available to the project, so b[m] comes from a 15-bit PRBS that stands in for it: the register r starts at all ones, and for m = 0, 1, ..., 989, b[m] = r[14] xor r[13] and then r = {r[13:0], b[m]}. Another table changes neither timing nor area.

Start of an attempt
~~~~~~~~~~~~~~~~~~~

Writing 1 to ``CONTROL.START`` while the core is idle starts an attempt. Let H be the ``reg_clk`` edge at which the write handshake completes (``awvalid``, ``awready``, ``wvalid`` and ``wready`` all high). The attempt's first sample, n0, is the first sample whose strobe is sampled at a ``clk`` edge at least 2 ``clk`` edges after H. ``START_SAMPLE`` reports n0. The settings ``FREQ_BASE``, ``FREQ_STEP`` and ``THRESHOLD`` are copied when the attempt starts, so later writes and a register-domain reset do not change it.

Correlation
~~~~~~~~~~~

A timing offset t (0 to 63) is the hypothesis that header symbol m is sampled at x[n0 + t + 2m]. The header is cut into 31 segments of 32 symbols, the last one 30 symbols long. For segment s (0 to 30) and offset t, the partial correlation C(s, t) = (C_i, C_q) sums, over the symbols m of the segment, the product of the sample x = x[n0 + t + 2m] and the conjugate chip:

- even m: (d[m] x_i, d[m] x_q);
- odd m: (d[m] x_q, -d[m] x_i).

C_i and C_q lie between -4096 and +4096.

Frequency hypotheses
~~~~~~~~~~~~~~~~~~~~

Engine e (0 to 3) holds hypotheses h = 0 to 15, with global index g = 16 e + h. Hypothesis g has the frequency word F[g] = (FREQ_BASE + g FREQ_STEP) mod 2^16, the phase advance per segment in units of 2^-16 turn. Its phase in segment s is P = ((s - 15) F[g]) mod 2^16, so the coherent sum refers to the carrier phase in the middle of the header (symbol 495.5).

The phasor table has 1024 entries, COS[n] = round(2047 cos(2 pi n / 1024)) and SIN[n] = round(2047 sin(2 pi n / 1024)), rounded half away from zero. The phasor of P is COS[P[15:6]] and SIN[P[15:6]].

Accumulation
~~~~~~~~~~~~

Each cell (e, h, t) accumulates the derotated correlations over the segments. With c = COS[P[15:6]] and s' = SIN[P[15:6]]:

- x_r = C_i c + C_q s' and x_q = C_q c - C_i s';
- r_i = floor((x_r + 8192) / 2^14) and r_q = floor((x_q + 8192) / 2^14), which is the rotated value rounded to 1/8;
- in segment 0 the cell becomes (r_i, r_q); in later segments A_i = sat(A_i + r_i) and A_q = sat(A_q + r_q), where sat clamps to -32768 and +32767.

A clamp sets the engine's bit in ``STATUS.SATURATED``. The largest |C| is 5793, so a whole header sums to at most 22,448 and a clean signal never clips.

Short lists, merge and lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the update in segment 30, the magnitude M = A_i^2 + A_q^2 (32 bits, unsigned) of each cell is ranked. Cells are ordered by M, larger first. Equal values are ordered by lower t, then lower h, then lower e. The four first cells form the list that ``CAND0`` to ``CAND3`` report, and the first is the best cell. The attempt locks when M of the best cell is at least ``THRESHOLD``. The end of the decision sets ``IRQ_STATUS.DONE``, and a lock also sets ``IRQ_STATUS.LOCK`` and ``STATUS.LOCKED``. Without lock the core is idle from the edge that sets DONE, so a START written on DONE is accepted. With lock the block reads the best cell and its two neighbours in frequency, computes the header phase (``HEADER_PHASE``) and the residual frequency (``FREQ_OFFSET``), and then starts the back end on the frame that follows the header. Both registers hold this lock's values by the edge at which ``STATUS`` first shows tracking. An abort or strobe fault between the lock and the start of tracking can leave ``HEADER_PHASE`` and ``FREQ_OFFSET`` at the previous lock's values. The attempt runs until these reads have returned, so the accumulator window stays closed and a START is refused until then.

Throughput
~~~~~~~~~~

Every cell is updated once in each 1,024-cycle segment. ``SEGMENT_SPAN`` reports the longest span, over the last attempt, from the first to the last accumulator write of one segment, counted in ``clk`` cycles with both ends included. It is at most 1,024.

Accumulator window
~~~~~~~~~~~~~~~~~~

The word at byte address 0x4000 + 4 c, with c = {e[1:0], h[3:0], t[5:0]}, reads cell (e, h, t) as {A_i[15:0], A_q[15:0]}. A read is served only while the core is out of reset, no attempt runs (the core is idle or tracking a frame), and no engine request has been issued for 11 cycles, which is how long the last write-back takes to reach the bank. A read during an attempt completes with SLVERR and data 0. A read in the 11 cycles after the last engine request, for example right after an abort, waits until they have passed and then completes with OKAY. A write to the window completes with SLVERR and changes nothing. The window holds the last attempt's values until the next attempt starts. After an abort it holds a partly accumulated attempt.

Spread frame
------------

Framing
~~~~~~~

After lock, with best cell (e, h, t_w), frequency word F = F[16 e + h], best-cell value (A_i, A_q) and first sample n0, the back end takes the on-time samples y[m] = x[n0 + t_w + 2m] of the symbols m = 990, 991, ... that follow the header. Each spread symbol is sent twice, as symbols 990 + 2j and 991 + 2j, with transmitted values u[j] and j u[j]. Despread symbol j is

- z_i = y[990 + 2j]_i + y[991 + 2j]_q;
- z_q = y[990 + 2j]_q - y[991 + 2j]_i.

A frame has ``FRAME_BLOCKS`` = K periods of 498 despread symbols, then one more pilot block. Period k (0 to K-1) holds pilot block k (symbols 498 k to 498 k + 17) and data block k (symbols 498 k + 18 to 498 k + 497). Pilot block K is symbols 498 K to 498 K + 17. Every pilot symbol has u = +1, and every data symbol carries one bit as u = +1 or -1.

Residual frequency
~~~~~~~~~~~~~~~~~~

The true carrier can lie up to half a hypothesis step from F, which turns the phase by about 90 degrees between pilot blocks. The block therefore estimates the residual from the magnitudes of the best cell's neighbours in frequency and starts the loop with it. With g = 16 e + h for the best cell, the neighbours are the cells of global index g - 1 and g + 1 at the same offset t_w (cell (e', h', t_w) with g' = 16 e' + h'). M_lo, M_0 and M_hi are the magnitudes A_i^2 + A_q^2 of cells g - 1, g and g + 1, as defined for the short lists. Then:

- if g is 0 or 63, or den = 2 M_0 - M_lo - M_hi is 0, the estimate omega_0 is 0;
- otherwise num = M_hi - M_lo, q = floor(512 |num| / den), and omega_0 = floor(q S / 64) for num >= 0 and -floor(q S / 64) for num < 0, where S is ``FREQ_STEP`` read as a signed 16-bit number.

M_0 is the largest magnitude of all cells, so den >= |num| and q lies between 0 and 512. omega_0 is a 24-bit two's-complement value in the NCO's units (2^-24 turn per despread symbol) and is reported in ``FREQ_OFFSET``. The estimate fits a parabola to the three magnitudes, so it is exact at a whole or half step and within 0.07 of a step in between.

Header phase and NCO
~~~~~~~~~~~~~~~~~~~~

The header phase Phi (16 bits, turns) is the CORDIC angle of (A_i, A_q), defined below. The NCO phase theta is 24 bits wide, and F is read here as a signed 16-bit number (-32768 to +32767). For despread symbol 0, theta is (Phi 2^8 + 3960 F + floor(495 omega_0 / 2)) mod 2^24, which carries the header phase from symbol 495.5 to symbol 990.5 at the corrected frequency. After each despread symbol, theta advances by 16 F + omega (mod 2^24), where omega is the loop's frequency term. With c = COS[theta[23:14]] and s' = SIN[theta[23:14]], the NCO output is

- w_i = floor((z_i c + z_q s' + 1024) / 2^11);
- w_q = floor((z_q c - z_i s' + 1024) / 2^11).

Pilot phase and loop
~~~~~~~~~~~~~~~~~~~~

For pilot block k, Z_k is the sum of w over its 18 symbols, and theta_k is the CORDIC angle of Z_k. The loop starts with psi_0 = 0 and omega = omega_0, and for each pilot block k = 0 to K:

- e_k = theta_k - psi_k, as a signed 16-bit difference (wrapped);
- phi_k = (psi_k + floor(e_k / 2^KP)) mod 2^16, the filtered phase;
- omega = omega + floor(e_k / 2^KI), 24 bits, wrapped;
- psi_(k+1) = phi_k.

KP and KI come from ``LOOP_GAIN``. The advance that follows despread symbol 498 k + 18, the first symbol of data block k, is the first to use the new omega, so symbols up to and including 498 k + 18 get their phase with the old one. ``LOOP_PHASE`` and ``LOOP_FREQ`` report the last phi and omega. From the start of tracking until pilot block 0 is estimated they read 0 and omega_0.

CORDIC angle
~~~~~~~~~~~~

The angle of (X, Y) is computed as follows. If X < 0, start with x = -X, y = -Y and a = 0x8000, else with x = X, y = Y and a = 0. Then for i = 0 to 13: if y >= 0, x' = x + floor(y / 2^i), y' = y - floor(x / 2^i) and a = a + ATAN[i]; else x' = x - floor(y / 2^i), y' = y + floor(x / 2^i) and a = a - ATAN[i]. The angle is a mod 2^16. ATAN[i] = round(atan(2^-i) 2^16 / (2 pi)) is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

Interpolation, derotation and soft bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data block k is derotated once phi_(k+1) is known. With D = phi_(k+1) - phi_k as a signed 16-bit difference, data symbol i (0 to 479) of the block gets the phase

- p_i = (phi_k + floor(1053 D (2 i + 19) / 2^20)) mod 2^16,

which interpolates linearly between the pilot blocks' middles. With c = COS[p_i[15:6]] and s' = SIN[p_i[15:6]], v_i = floor((w_i c + w_q s' + 1024) / 2^11), and the soft bit is floor(v_i / 2) clamped to -127 and +127.

Output
~~~~~~

Soft bits leave in symbol order over ``soft_valid`` and ``soft_ready``. A transfer happens at each ``clk`` edge where both are high. Once ``soft_valid`` is high, it and ``soft_data`` hold until the transfer, unless an abort, a strobe fault or ``rst_n`` ends the frame. ``soft_last`` is high with the last bit of data block K-1. The transfer of that bit sets ``IRQ_STATUS.FRAME_END`` and returns the core to idle. ``SOFT_COUNT`` counts the soft bits transferred since the core reset.

Overflow
~~~~~~~~

Data block k waits in symbol buffer k mod 2 until pilot block k+1 is estimated and is then sent. The decoder therefore has one period of slack. If data block k+2 must be written before the last bit of data block k has been offered, the bits not yet offered are lost: a transfer already offered on the port completes, the rest of block k is dropped, ``OVERFLOW_COUNT`` increments and ``IRQ_STATUS.OVERFLOW`` is set. The frame goes on with block k+1.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. ``wstrb`` is ignored, and an address that is not word-aligned completes with SLVERR and read data 0, and a write to it changes nothing. Bits not listed read 0. Register-domain registers are served in every state. Core registers and the accumulator window complete with SLVERR and data 0 while the core is in reset. An address that is not listed completes with SLVERR and data 0. A write to a read-only register is ignored and completes with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 8 12 46

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - register
     - 0x4D440100
     - Block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - core
     - 
     - [0] START, [1] ABORT; write 1 to issue. Reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - core
     - 0
     - [2:0] STATE (0 idle, 1 waiting for n0, 2 acquiring, 3 deciding, 4 tracking a frame), [3] LOCKED, [7:4] SATURATED, one bit per engine
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - core
     - 0
     - [0] DONE, [1] LOCK, [2] STROBE_FAULT, [3] OVERFLOW, [4] FRAME_END
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - register
     - 0
     - [4:0] enable for each ``IRQ_STATUS`` flag
   * - 0x014
     - ``FREQ_BASE``
     - RW
     - register
     - 0x8000
     - [15:0] frequency word of hypothesis 0
   * - 0x018
     - ``FREQ_STEP``
     - RW
     - register
     - 0x0400
     - [15:0] frequency step between hypotheses
   * - 0x01C
     - ``THRESHOLD``
     - RW
     - register
     - 0x00140000
     - Lock threshold on the best M
   * - 0x020
     - ``FRAME_BLOCKS``
     - RW
     - register
     - 2
     - [7:0] K, periods in a frame, 1 to 255 (0 acts as 1)
   * - 0x024
     - ``LOOP_GAIN``
     - RW
     - register
     - 0x10
     - [3:0] KP, [7:4] KI, each a right shift of 0 to 15
   * - 0x028
     - ``SAMPLE_COUNT``
     - RO
     - core
     - 0
     - Samples accepted since the core reset, wraps
   * - 0x02C
     - ``START_SAMPLE``
     - RO
     - core
     - 0
     - n0 of the last attempt
   * - 0x030
     - ``BEST_MAG``
     - RO
     - core
     - 0
     - M of the best cell of the last decision
   * - 0x034
     - ``BEST_CELL``
     - RO
     - core
     - 0
     - [11:0] c = {e, h, t} of the best cell, [31] valid
   * - 0x038
     - ``HEADER_PHASE``
     - RO
     - core
     - 0
     - [15:0] Phi of the last lock
   * - 0x03C
     - ``SEGMENT_SPAN``
     - RO
     - core
     - 0
     - [11:0] longest segment span of the last attempt, in cycles
   * - 0x040 + 8 k
     - ``CANDk_MAG``
     - RO
     - core
     - 0
     - M of list entry k (0 to 3)
   * - 0x044 + 8 k
     - ``CANDk_CELL``
     - RO
     - core
     - 0
     - [11:0] c of list entry k, [31] valid
   * - 0x060
     - ``LOOP_PHASE``
     - RO
     - core
     - 0
     - [15:0] last phi
   * - 0x064
     - ``LOOP_FREQ``
     - RO
     - core
     - 0
     - omega, sign-extended to 32 bits
   * - 0x068
     - ``OVERFLOW_COUNT``
     - RO
     - core
     - 0
     - [15:0] overflows since the core reset, stops at 0xFFFF
   * - 0x06C
     - ``FAULT_COUNT``
     - RO
     - core
     - 0
     - [15:0] strobe faults since the core reset, stops at 0xFFFF
   * - 0x070
     - ``SOFT_COUNT``
     - RO
     - core
     - 0
     - Soft bits transferred since the core reset, wraps
   * - 0x074
     - ``FREQ_OFFSET``
     - RO
     - core
     - 0
     - omega_0 of the last lock, sign-extended to 32 bits
   * - 0x4000 to 0x7FFC
     - accumulator window
     - RO
     - core
     - 
     - Cell c = (address - 0x4000) / 4, see above

The results (``BEST_*``, ``CANDk_*``, ``SEGMENT_SPAN``, ``START_SAMPLE``, ``STATUS.LOCKED`` and ``STATUS.SATURATED``) are cleared when an attempt starts and hold from its decision until the next start. ``BEST_*`` and ``CANDk_*`` are written during the decision (STATE 3) and are final when DONE is set. An abort or strobe fault before DONE can leave them partly written, valid bits included.

AXI4-Lite timing
~~~~~~~~~~~~~~~~

The slave serves one write and one read at a time, each independently. It raises ``awready`` and ``wready`` together, one ``reg_clk`` cycle after it sees both ``awvalid`` and ``wvalid`` high, so the address and data handshakes complete at the same edge H. ``bvalid`` rises at H, with the response of the write. It raises ``arready`` one cycle after it sees ``arvalid``. ``rvalid`` rises one cycle after the address handshake for a register, and when the data arrive for the accumulator window.

Commands and interrupts
~~~~~~~~~~~~~~~~~~~~~~~

``CONTROL.START`` starts an attempt only in the idle state. Written while an attempt or a frame runs, or while the core is in reset, it completes with SLVERR and has no effect. ``CONTROL.ABORT`` ends an attempt or a frame and returns the core to idle, without setting ``DONE``. A write with both bits set is an abort and completes with OKAY. An abort leaves ``START_SAMPLE`` and ``SEGMENT_SPAN`` with the values of the partial attempt. If the register domain enters reset within one ``reg_clk`` cycle of the START handshake, the START may or may not act: the order is free. If it acts, it copies either the settings written before it or their reset values. Each command acts exactly once, however the core and register clocks line up.

An event sets its flag in ``IRQ_STATUS`` in the core domain, so a one-cycle event is never lost. Writing 1 to a flag clears it. An event in the same cycle as the clear wins. ``irq`` is high while any flag is set whose enable is set, one cycle after the flag or enable changes.

Contention
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Accumulator read during an attempt, including the decision and the reads of the best cell and its neighbours
     - SLVERR, data 0
   * - Two accumulator reads of one cell, back to back
     - Both return the cell's value; a read never writes the cell
   * - Accumulator read within 11 cycles of the last engine request
     - Waits, then OKAY with the cell's value
   * - Accumulator read still waiting out the 11 cycles when a START takes effect
     - SLVERR, data 0
   * - Core register or window access during ``rst_n``
     - SLVERR, data 0, also for a read in flight when the reset is asserted
   * - ``START`` during an attempt, a frame or ``rst_n``
     - SLVERR, no effect
   * - ``START`` and ``ABORT`` in one write
     - Abort
   * - Strobe fault during an attempt or a frame
     - The attempt or frame ends, ``STROBE_FAULT`` and ``FAULT_COUNT`` record it; results keep their previous values
   * - Bits of block k not yet offered when block k+2 must be written
     - The rest of block k is dropped, ``OVERFLOW`` is flagged
   * - Interrupt event and its clear in the same cycle
     - The flag stays set
   * - A write and a read issued together
     - Both are served; their order is free
