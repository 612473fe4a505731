Fallow-FAC interface
====================

This is what is seen at the ports and registers of ``fallow_fac``. Arithmetic
and timing behind the ports are in ``doc/plan.rst``.

Ports
-----

=================== ===== ======== =================================================
port                width dir      function
=================== ===== ======== =================================================
``core_clk``        1     in       core clock, 127.5 MHz
``core_rst_n``      1     in       core reset, active low
``axil_aclk``       1     in       AXI4-Lite clock, 63.75 MHz, edge-aligned to ``core_clk``
``axil_aresetn``    1     in       AXI4-Lite reset, active low
``fe_aclk``         1     in       front-end clock, 47.628 MHz, asynchronous
``fe_aresetn``      1     in       front-end reset, active low
``fe_tdata``        64    in       one sample of both antennas
``fe_tuser``        17    in       boundary flag and acquisition offset
``fe_tvalid``       1     in
``fe_tready``       1     out
``sym_tdata``       32    out      soft symbol and weight
``sym_tuser``       1     out      symbols were lost before this one (first beat only)
``sym_tlast``       1     out      last beat of a symbol
``sym_tvalid``      1     out
``sym_tready``      1     in
``axil_awaddr``     12    in
``axil_awvalid``    1     in
``axil_awready``    1     out
``axil_wdata``      32    in
``axil_wstrb``      4     in       byte enables
``axil_wvalid``     1     in
``axil_wready``     1     out
``axil_bresp``      2     out      always OKAY
``axil_bvalid``     1     out
``axil_bready``     1     in
``axil_araddr``     12    in
``axil_arvalid``    1     in
``axil_arready``    1     out
``axil_rdata``      32    out
``axil_rresp``      2     out      always OKAY
``axil_rvalid``     1     out
``axil_rready``     1     in
``scan_en``         1     in       scan shift enable
``scan_mode``       1     in       test mode: bypasses reset synchronizers
``scan_in``         16    in       chain inputs
``scan_out``        16    out      chain outputs
=================== ===== ======== =================================================

Ingress stream
--------------

One beat carries one sample of both antennas, 16-bit two's complement each.
``fe_aclk`` runs at 64 times the sample rate, so a beat comes every 64 cycles
in normal use, and the stream may run faster or stall at any time. A beat is
taken when ``fe_tvalid`` and ``fe_tready`` are both high.

============= ====================== =============================================
field         bits                   meaning
============= ====================== =============================================
ant0 I        ``fe_tdata[15:0]``
ant0 Q        ``fe_tdata[31:16]``
ant1 I        ``fe_tdata[47:32]``
ant1 Q        ``fe_tdata[63:48]``
boundary      ``fe_tuser[0]``        this sample is the first of a symbol (start of
                                     its guard interval)
offset        ``fe_tuser[16:1]``     NCO increment in units of 2^-16 turn per
                                     sample, taken from boundary beats only and
                                     in force from that sample on
============= ====================== =============================================

``fe_tready`` is low while ``fe_aresetn`` or the core is in reset, during the
initialization sweep, during a FIFO flush, and while the FIFO is full. The core
takes one sample every 171 core cycles at most (``FIGURE cycles_per_sample``).

Egress stream
-------------

============= ====================== =============================================
field         bits                   meaning
============= ====================== =============================================
weight        ``sym_tdata[7:0]``     channel-state weight, unsigned, saturated
soft Q        ``sym_tdata[19:8]``    12-bit two's complement, saturated
soft I        ``sym_tdata[31:20]``   12-bit two's complement, saturated
============= ====================== =============================================

A symbol is 504 beats: for each data carrier ``d`` in order, the lower
sideband's soft symbol and then the upper one's. ``sym_tlast`` is high on the
504th. ``sym_tuser`` is high on the first beat of a symbol when one or more
symbols were lost (skipped by the collector or dropped for lack of ring room)
since the previous symbol was sent. The stream obeys AXI4-Stream: once
``sym_tvalid`` is high, the beat holds until ``sym_tready``. The decoder may hold
``sym_tready`` low for any time. The rings then fill, and whole symbols are
dropped as ``doc/plan.rst`` describes, never parts of one.

AXI4-Lite
---------

The slave has a 12-bit byte address and 32-bit data. Registers are word
aligned, and address bits 1:0 are ignored. Address and data of a write are
accepted independently, and the write is taken at the edge that holds both.
One write and one read may be outstanding. Every
response is OKAY. Reads of unmapped addresses return 0, and writes to them and
to read-only registers are ignored. ``axil_wstrb`` enables each byte of a
read-write register. A W1C clear and ``COUNTER_CLEAR`` act only with
``axil_wstrb[0]`` set, and a ``READBACK_SEL`` write starts a read-back whatever
its strobes.

Register map
~~~~~~~~~~~~

========= ================= ====== ============ ==========================================
address   name              access reset        fields
========= ================= ====== ============ ==========================================
0x000     ``ID``            RO     0xFAC101LL   ``LL`` is ``NUM_LANES``
0x004     ``CONTROL``       RW     0x0000000B   [0] ``nb0_enable`` (upper, +200 kHz),
                                                [1] ``nb1_enable`` (lower, -200 kHz),
                                                [2] ``nb_source`` (0: antenna 0, 1: antenna 1),
                                                [3] ``adapt_enable``. Enable a neighbor only
                                                while its station is on the air. With
                                                none, its regenerator follows the wanted
                                                sideband, and the canceller removes part
                                                of it.
0x008     ``STEP``          RW     0x00000C0C   [3:0] ``shift0``, [11:8] ``shift1``; step
                                                size of neighbor k is 2^-shiftk
0x00C     ``ALIGN``         RW     see note     [8:0] ``delay`` D in samples,
                                                reset ``16 * NUM_LANES + 16``
0x010     ``EQUALIZER``     RW     0x00090602   [2:0] ``smoothing``, [12:8] ``soft_shift``,
                                                [20:16] ``weight_shift``
0x014     ``COUNTER_CLEAR`` WO     --           [0] write 1 to clear every counter;
                                                reads 0
0x020     ``STATUS``        mixed  0            [0] ``symbol_dropped`` W1C, [1]
                                                ``symbol_skipped`` W1C, [8] ``aligned`` RO,
                                                [9] ``initializing`` RO, [10]
                                                ``readback_done`` RO
0x024     ``SAMPLE_COUNT``  RO     0            samples taken from the FIFO
0x028     ``SYMBOL_COUNT``  RO     0            symbols written to the rings
0x02C     ``DROP_COUNT``    RO     0            symbols skipped or dropped
0x030     ``FFT_BUSY``      RO     0            [15:0] core cycles from the last
                                                collected sample to the end of readout,
                                                for the last symbol
0x040+4l  ``LANE_UPDATES``  RO     0            coefficient updates made by lane ``l``
0x080     ``READBACK_SEL``  RW     0            [8:0] ``word``, [15:12] ``memory``: lane
                                                0 to ``NUM_LANES``-1 (coefficients),
                                                8 (EQ0), 9 (EQ1); a write starts a read-back.
                                                For a lane, word bits 8:6 are ignored.
0x084     ``READBACK_LO``   RO     0            bits 31:0 of the word read back
0x088     ``READBACK_HI``   RO     0            bits 63:32 of the word read back
========= ================= ====== ============ ==========================================

``aligned`` is high from the moment a boundary reaches the collector until
alignment is dropped. The AXI4-Lite port is closed during the sweep, so
``initializing`` reads as 0 and serves the register file's own handshake.
Reserved bits read 0. A ``READBACK_SEL`` write that names a memory that does
not exist clears ``readback_done``, which then stays low, and leaves the data
registers unchanged. ``DROP_COUNT`` counts a
skip and a drop in the same cycle as two.
Counters are 32 bits and wrap. ``LANE_UPDATES`` counts coefficient visits made
with ``adapt_enable`` high, 128 a slot. ``COUNTER_CLEAR`` clears
``SAMPLE_COUNT``, ``SYMBOL_COUNT``, ``DROP_COUNT`` and every ``LANE_UPDATES``.

When requests meet
~~~~~~~~~~~~~~~~~~

- A write is taken at an ``axil_aclk`` edge E. The register holds the new value
  from the second ``core_clk`` edge after E, which is the next ``axil_aclk``
  edge. ``axil_bvalid`` rises after that edge, so any read issued after the
  response sees the new value. A read taken at the same edge as a write to the
  same register returns the old value.
- A datapath unit uses the configuration present at the start of the slot in
  which it handles a sample. The neighbors, the delay and the derotator handle
  sample ``n`` in slot ``n``. The lanes and the error unit handle sample ``n`` in
  slot ``n + 1``, so a new ``STEP`` or ``adapt_enable`` written while the block
  is idle applies from the sample before the next one taken. The lanes take a
  setting one core cycle before the front units, so a write that lands in that
  cycle reaches the neighbors, the delay and the derotator in this slot, and
  the lanes and the error unit in the next.
- Clear against event: a W1C write that meets the event setting the same
  ``STATUS`` bit leaves the bit set. ``COUNTER_CLEAR`` that meets an increment
  leaves the counter at that increment.
- Read-back: the word is read from the SRAM in its first idle cycle after the
  request reaches the memory. A lane's SRAM is idle after its 128 visits in a
  slot and between slots, an equalizer SRAM whenever the equalizer and egress
  leave it free, so a read-back completes within one slot. A read-back never
  changes the memory or the datapath.
- Read-back against a new selection (release 1.1): a ``READBACK_SEL`` write
  cancels every read-back that has not answered by ``core_clk`` edge E + 1, at
  any spacing of writes, the smallest of three ``axil_aclk`` cycles included,
  whatever its strobes. Here E is the ``axil_aclk`` edge on which the slave
  takes the write, and core edges are counted from it, so edge E + 2 is the
  next ``axil_aclk`` edge. The write clears ``readback_done`` on edge E + 2,
  the edge on which ``READBACK_SEL`` takes the new value. From that edge on,
  ``READBACK_LO`` and ``READBACK_HI`` take only the word of the memory that the
  write names, on the edge on which ``readback_done`` rises. A word of an older
  selection is dropped, whether it is still waiting for its SRAM, has left it,
  or arrives on edge E + 2 itself. An older answer on edge E + 1 is still
  loaded, with ``readback_done`` high for that one core cycle, which a read
  issued after the write's response never sees. A register read taken on
  ``axil_aclk`` edge R returns the core's registers as they stand after
  ``core_clk`` edge R + 1, so a ``STATUS`` read taken on E + 8 already sees
  an answer of edge E + 9.
- Answer times of the named memory, counted in ``core_clk`` edges from E:

  ===================== ============= ===============================================
  memory                earliest      latest
  ===================== ============= ===============================================
  lane 0 to N-1         E + 9         E + 141: the request reaches the lane on edge
                                      E + 4 and waits while the lane's pass holds its
                                      SRAM for 132 cycles (128 visits and the last
                                      write-backs)
  EQ0, EQ1              E + 6         E + 9: carriers, ring writes, the update pass
                                      and egress reads hold a side for at most three
                                      cycles in a row
  any other number      never         ``readback_done`` stays low, and
                                      ``READBACK_LO`` and ``READBACK_HI`` keep the
                                      value that they held before edge E + 2
  ===================== ============= ===============================================

  A later write before the answer cancels it, and the later write's own rule
  then holds. Software may therefore write ``READBACK_SEL`` again at any time,
  and the next rise of ``readback_done`` always comes with the word of the
  memory named last.
- Resets between a write and its answer: after ``core_rst_n``,
  ``readback_done``, ``READBACK_SEL``, ``READBACK_LO`` and ``READBACK_HI`` read
  their reset values, and no word arrives until a new write. ``axil_aresetn`` alone does not reach the read-back: a write that
  the slave has taken is carried out in the core, and once the port reopens
  ``STATUS`` and the data registers show its answer as above. A write that
  the slave has not taken when ``axil_aresetn`` falls is lost.
- Release 1.0.1 keeps the older rule, in which a lane word that had left its
  SRAM, or an equalizer read-back that was still waiting, could land after a
  new write (the smallest spacing, or a write as a waiting lane read-back
  ended with its pass). Software for that release waits for
  ``readback_done`` before it writes ``READBACK_SEL`` again.
- Ring full against a new symbol: the check is made once, before readout, for a
  whole symbol. A symbol either enters both rings whole or is dropped.
- A symbol boundary during collection never cuts it short (``doc/plan.rst``).

Resets at the ports
-------------------

Each reset must be held low for at least 336 ns (16 ``fe_aclk`` cycles) with
every clock running. A transfer is never accepted while the logic behind its
port is in reset or in the initialization sweep. After ``core_rst_n`` rises,
``STATUS.initializing`` is high for the sweep, and the ports open within 600
core cycles. Registers read their reset values after ``core_rst_n``, and keep
their values through ``fe_aresetn`` and ``axil_aresetn``.

Each reset leaves through a two-flop synchronizer, and the port's own view of
the core passes a second one, so after ``axil_aresetn`` or ``fe_aresetn``
rises the ready outputs of that port stay low for at least the first four edges
of its clock. After ``core_rst_n`` rises, ``fe_tready`` stays low for at least
the first four ``fe_aclk`` edges after the sweep, and the AXI4-Lite ready
signals for at least the first three ``axil_aclk`` edges after it.
