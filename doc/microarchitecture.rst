Microarchitecture
=================

This document gives the units of ``demod`` and the timing of the signals between them. The port names are those of ``rtl/demod.sv``. The behaviour seen at the block's ports is in the interface document. Cycle numbers count ``clk`` edges, and "cycle c" is the time between edge c and edge c+1. A signal "in cycle c" is launched by a flop at edge c and can be captured at edge c+1.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Unit
     - Level
     - Job
   * - ``clock_reset``
     - top
     - Reset synchronizers, ``reg_clk`` gate, ``reg_edge``, test bypasses
   * - ``axi_regs``
     - top
     - AXI4-Lite slave on ``reg_clk``, settings, read multiplexer, command levels, refusal of core accesses during core reset
   * - ``sample_buffer``
     - top
     - 64x64 SRAM wrapper, word packing, sample counter, strobe check, read arbitration
   * - ``partial_correlator``
     - top
     - Header chip table, correlation of offset pairs, broadcast to the engines
   * - ``acq_control``
     - top
     - Attempt state machine, settings copy, list merge, lock decision, readout port, residual frequency estimate (``freq_estimate``), event flags, counters, ``irq``
   * - ``acc_crossbar``
     - top
     - Engine taps, rotation, eight ``bank_slice`` units, return lanes, readout port, segment span
   * - ``back_end``
     - top
     - Sample fetch, despreader, NCO, pilot phase, loop, symbol buffers, interpolation, derotation, soft output
   * - ``hyp_engine``
     - engine
     - Phasor generator, rotator, read-modify-write, squares, short list, control

Clocks and commands
-------------------

``clock_reset`` makes ``reg_clk`` with a ``clock_gate`` whose enable is ``reg_phase`` and whose test enable is ``scan_en``. ``reg_edge`` is ``reg_phase`` delayed by one flop on ``clk``, so it is high in the ``clk`` cycle that starts at a ``reg_clk`` edge. ``core_rst_n`` and ``reg_domain_rst_n`` come from ``reset_sync`` instances on ``clk``, bypassed by ``test_mode``. The two flops of each synchronizer (``sync_2ff``) take the reset input as data and have no clear of their own, so both edges of a reset reach the logic at a ``clk`` edge, two edges after the input changes. Every other flop keeps its asynchronous clear, driven from a synchronizer flop, so its recovery and removal are timed on ``clk``. No other flop sees ``rst_n`` or ``reg_rst_n`` while ``test_mode`` is 0.

``axi_regs`` raises ``cmd_start``, ``cmd_abort`` and ``irq_clear`` for exactly one ``reg_clk`` cycle (two ``clk`` cycles). ``acq_control`` turns each into a pulse of one ``clk`` cycle by registering ``level & reg_edge``. For a START write whose handshake completes at edge H, ``cmd_start`` is high in cycles H and H+1, the core's start pulse is high in cycle H+1, and ``acq_control`` waits for n0 from cycle H+2. ``axi_regs`` raises no ``cmd_start`` for a refused START (``core_busy`` or core in reset).

Status flows from core flops into ``axi_regs`` as plain synchronous paths.

Accumulator reads from AXI use a four-phase handshake. ``axi_regs`` raises ``acc_req`` with ``acc_cell`` stable and holds them until ``acc_done`` is high, then completes the read and drops ``acc_req``. ``acq_control`` raises ``acc_done`` with ``acc_error`` and ``acc_data`` and holds it until ``acc_req`` falls. If the core is in reset, ``axi_regs`` completes the read with SLVERR without waiting, drops ``acc_req`` and waits for ``acc_done`` low before the next request.

Samples
-------

``sample_buffer`` registers the sample port. When ``sample_valid`` is sampled high at edge X, ``sample_strobe`` is high in cycle X and ``sample_count`` has already advanced, so in that cycle the new sample's index is ``sample_count - 1``. ``strobe_fault`` is a one-cycle pulse in the cycle after a strobe at the wrong spacing, or in the cycle after a missing strobe was due.

Sample n is stored in word n[7:2], bits [16 n[1:0] + 15 : 16 n[1:0]], as {I, Q}. The word is written in the strobe cycle of the sample with n[1:0] = 3. A read granted in a later cycle returns it.

Two clients read: 0 is the correlator, 1 the back end. A client drives ``rdX_req`` and ``rdX_addr`` from flops in cycle c. ``rdX_gnt`` is combinational in the same cycle and is low in a write cycle, and for client 1 when client 0 requests. A granted read returns ``rd_data`` with ``rdX_valid`` high in cycle c+2. A client whose request is not granted repeats it. The correlator reads only during an attempt and the back end only while tracking, so they do not compete in normal operation.

Broadcast and engines
---------------------

``partial_correlator`` broadcasts C(s, t) for s = 0 to 30 and t = 0 to 63 in that order. Within a segment the results come exactly 16 cycles apart, and every broadcast of an attempt falls on one 16-cycle grid locked to the sample strobe. The five copies of ``bcast_valid`` and the four copies of the data are separate flops, kept through synthesis, all launched at the same edge: copy e feeds engine e and copy 4 feeds the crossbar. Each copy's flop is placed in the strip next to its engine. ``corr_start`` may come from the strobe cycle of n0 until before the strobe of sample n0 + 128. The first broadcast of segment s goes out 70 cycles after the strobe of sample n0 + 64 s + 125, 6 cycles after a strobe, and later segments follow exactly 1,024 cycles apart.

``hyp_engine`` registers every input and output at its pins. When ``corr_valid`` is in cycle c0 at its pins, the engine issues the request of hypothesis h (0 to ``HYP_COUNT`` - 1) in cycle c0 + 3 + h (``ENG_REQ_DELAY``), with ``req_addr`` = {``cfg_index``, h[3], t}. The read data of a request in cycle c are on ``ret_data`` in cycle c + 5 and the engine captures them at edge c + 6. The write data for that request are on ``req_wdata`` in cycle c + 8. ``req_valid`` marks only the read; the write is implied. A request issued before ``eng_abort`` still gets its write data. ``eng_start`` clears the short list and ``eng_saturated``. ``eng_done`` is a one-cycle pulse once the last write of segment 30 is on the bus and the list is final. ``cand_*`` hold from then until the next ``eng_start``. ``cand_mag`` holds entry k (0 is the strongest) at bits [32 k + 31 : 32 k], ``cand_cell`` holds {h, t} at bits [10 k + 9 : 10 k]. With ``eng_abort`` at the pins in cycle a, the request of cycle a + 1 still leaves and none leaves from cycle a + 2 on. ``eng_done`` comes 4 cycles after the last write of segment 30. A ``clock_gate`` at the engine's root stops its clock between attempts.

Crossbar
--------

``acc_crossbar`` registers each engine's 42-bit request in a tap (P1) at edge c+1. Its rotation phase is k = h mod 8 for the request in the tap, derived from ``frame_valid`` (in cycle c0, as ``corr_valid`` at the engines) by a free-running counter: the request of hypothesis h is in the tap in cycle c0 + 4 + h. Bank slice b selects engine e with (h + 2 e) mod 8 = b and registers address, data and valid (S2). Port A reads at edge S2 + 1 (M3). The read data are captured without logic at the DOUT pins (S4), gated onto the requester's return lane and ORed along the channel, and registered in the engine's return tap (P5), which drives ``ret_data``. Each slice keeps the read address and valid in an 8-deep delay line and writes port B with the write data that pass its select eight cycles after the read.

The readout port (``ro_valid``, ``ro_cell`` in cycle c from ``acq_control``'s flops) reads bank (h + 2 e) mod 8 at {e, h[3], t} on port A and returns ``ro_data`` with ``ro_data_valid`` high in cycle c + 5 only. ``acq_control`` uses it only while ``acc_quiet`` is high. ``acc_quiet`` is high in cycle x when no engine request was in a tap in cycles x - 11 to x - 1, and it is high out of reset. An idle return lane reads 0.

``segment_span`` measures, for each segment, the cycles from the first port B write with t = 0 to the last with t = 63, both included, and keeps the largest since ``span_clear``. A span starts at the first t = 0 write after ``span_clear``, or at a t = 0 write more than 16 cycles after the current span started. A t = 63 write before any span has started is ignored, and the count stops at 4095.

Control
-------

``acq_control`` holds the state (idle, waiting for n0, acquiring, deciding, tracking). START copies the settings and clears the results. The first ``sample_strobe`` seen in the waiting state gives n0 = ``sample_count - 1`` and starts the correlator with ``corr_start`` and ``corr_first_sample``. ``eng_start`` is issued with START. When all ``eng_done`` have come, the core merges the 16 list entries into the best four, compares the best with the threshold and sets the flags. With lock it reads three cells through the readout port, one at a time and each once ``acc_quiet`` is high: the best cell {g, t_w}, then {g - 1, t_w} and {g + 1, t_w}, with g taken modulo 64. At g = 0 or 63 the read beyond the grid is made all the same, and the estimate ignores it. ``be_header_cell`` is loaded when the best cell's read returns.

``freq_estimate`` then computes omega_0 and the NCO's start phase without the header phase, (3960 F + floor(495 omega_0 / 2)) mod 2^24. It has one 35-bit adder and a 16-bit shift-add multiplier around it, and runs these steps in order: den = 2 M_0 - M_lo - M_hi from ``BEST_MAG`` and four squares, num = M_hi - M_lo from the same four squares (once more with the signs swapped when num comes out negative, which gives |num|), a restoring division for q, q S, then 495 omega_0 + 7920 F, halved. A negative num subtracts q S from 63, so that the floor of the quotient by 64 is -floor(q S / 64). The estimate takes at most 282 cycles, and the state stays "deciding" throughout, so window reads get SLVERR and a START is refused. It then starts the back end with the best cell's offset, frequency word, n0, ``freq_offset`` (omega_0, which ``FREQ_OFFSET`` reads), ``be_phase_start`` and the frame settings copied at that moment. A strobe fault or ABORT stops the correlator, engines, estimator and back end and returns to idle. An engine issues no request more than one cycle after ``eng_abort`` reaches its pins, and ``acq_control`` ignores ``acc_quiet`` for 7 cycles after an abort. The merge is an insertion into four slots and takes about 35 cycles. ``be_offset`` and ``be_first_sample`` hold until the next START, ``be_header_cell`` until the next lock's first read, and the other ``be_*`` outputs and ``freq_offset`` until the next ``be_start``. The cycle after the best cell returns, ``be_header`` has the back end's CORDIC take the header cell's angle, which ``HEADER_PHASE`` holds about 30 cycles later, while the neighbours are still being read. The estimate that follows takes at least 180 cycles, so the header phase is written before the state becomes tracking.

``acq_control`` gives its own reads priority on the readout port and issues them only in the deciding state, in which every AXI window read is answered with SLVERR without a read. Its reads and AXI reads therefore never meet on the port. A read never writes its cell, because the write-back delay line of each bank slice takes only engine reads.

Back end
--------

``back_end`` fetches the on-time samples it needs from client 1 of the sample buffer, starting at sample n0 + t_w + 1980, no earlier than the cycle after their word is written, and before the buffer overwrites them 256 samples later. It starts up to about 155 samples behind and catches up by reading faster than the samples arrive. A simulation-only assertion in ``sample_fetch`` checks that the first sample of every granted word is 4 to 256 samples behind ``sample_count``. The NCO phase starts at ``be_phase_start`` plus the header phase, which the back end found before ``start``. The loop's omega starts at ``freq_offset``. The two symbol buffers hold NCO outputs (w_i, w_q) of data blocks, one 32-bit word a symbol. ``busy`` is high from ``start`` to the last soft bit's transfer. ``overflow`` and ``frame_end`` are one-cycle pulses. ``frame_end`` follows every transfer of the last bit, also one at the edge where an abort or strobe fault ends the frame, because ``soft_valid`` falls only one cycle after the back end's abort. ``acq_control`` sets ``IRQ_STATUS.FRAME_END`` from that pulse in any state, so the flag always agrees with the port and with ``SOFT_COUNT``. An architectural ``clock_gate`` stops its clock when it is idle.
