Sistrum-CNP interface
=====================

You reach ``cnp`` through its ports and through the registers on the
configuration ring. The function behind them is in the specification.

Ports
-----

=================  ===  =====  =====  ============  ========================================
Port               Dir  Width  Edge   Clock         Meaning
=================  ===  =====  =====  ============  ========================================
``clk``            in   1      south                core clock, 7.5 ns
``rst_n``          in   1      south                core reset, active low, asynchronous
``ring_clk``       in   1      south                ring clock, 40 ns or longer
``ring_rst_n``     in   1      south                ring reset, active low, asynchronous
``adc_data``       in   14     west   ``clk``       ADC sample, signed
``adc_strobe``     in   1      west   ``clk``       high for one cycle per sample
``dac_carrier``    out  16     east   ``clk``       carrier DAC word, signed
``dac_nuller``     out  16     east   ``clk``       nuller DAC word, signed
``dac_strobe``     out  1      east   ``clk``       high for one cycle when the words change
``m_axis_tdata``   out  40     east   ``clk``       stream beat
``m_axis_tvalid``  out  1      east   ``clk``       beat valid
``m_axis_tready``  in   1      east   ``clk``       beat accepted
``ring_in``        in   4      south  ``ring_clk``  ring nibble from the previous node
``ring_out``       out  4      south  ``ring_clk``  ring nibble to the next node
``scan_en``        in   1      south                scan shift enable, 0 in ``func``
``test_mode``      in   1      south                test mode, 0 in ``func``
``scan_in``        in   8      south  ``clk``       scan chain inputs
``scan_out``       out  8      south  ``clk``       scan chain outputs
=================  ===  =====  =====  ============  ========================================

Every output is driven by a flip-flop. Inputs are sampled at the rising edge of
their clock. ``scan_en`` and ``test_mode`` must be 0 in functional operation.
In operation ``scan_out`` shows the last flip-flop of each chain and carries no
data. The RTL, which has no chains, ties it low.

Port timing
~~~~~~~~~~~

Each port budget counts from the mean arrival of its clock at the block's own
registers, not from the clock port. An input budget is the time that the chip
takes from that clock edge to the block's pin, and an output budget the time
that the chip takes from the block's pin to its own capture, setup included.
Every minimum is 0 ns. The clock arrival is measured on the routed block at each
corner, and the integration notes give its figures.

=====================================  ======  ==========  ====================  ======================
Ports                                  Dir     Clock       ``func`` max (ns)     ``shift``, ``capture``
=====================================  ======  ==========  ====================  ======================
``adc_data``, ``adc_strobe``           in      ``clk``     3.0                   3.0
``m_axis_tready``                      in      ``clk``     3.75                  3.75
``dac_carrier``, ``dac_nuller``,       out     ``clk``     3.4                   3.4
``dac_strobe``
``m_axis_tdata``, ``m_axis_tvalid``    out     ``clk``     3.75                  3.75
``ring_in``                            in      ring_clk    20.0                  20.0 (on ``clk``)
``ring_out``                           out     ring_clk    20.0                  20.0 (on ``clk``)
``scan_in``                            in      ``clk``     1.5                   10.0
``scan_out``                           out     ``clk``     1.5                   10.0
=====================================  ======  ==========  ====================  ======================

The resets carry no budget against a clock. Their paths from the pins are
bounded to 7.5 ns without clock latency, because they are released through
synchronizers. ``test_mode`` and ``scan_en`` are static in each mode.

DAC port
~~~~~~~~

``dac_carrier`` and ``dac_nuller`` change 42 ``clk`` cycles after the edge at
which an accepted ``adc_strobe`` is sampled, and ``dac_strobe`` is high in
exactly that cycle. The words hold until the next frame's words. While the core
is in reset or clearing all three are 0.

Stream port
~~~~~~~~~~~

The stream is AXI4-Stream without ``tlast`` or ``tkeep``. A beat is transferred
in a cycle in which ``m_axis_tvalid`` and ``m_axis_tready`` are both high.
While ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tdata``
holds. The beat layout is in the specification.

Ring port
~~~~~~~~~

Nibbles are sampled at ``ring_in`` at the rising edge of ``ring_clk``, and a
nibble sampled at a rising edge of ``ring_clk`` appears at ``ring_out`` after
the next rising edge, modified as the specification states. Idle is 0. While
``ring_rst_n`` is low ``ring_out`` is 0, and after its release ``ring_out``
stays 0 until 14 idle nibbles in a row have been seen at ``ring_in``, counted
from the third rising edge of ``ring_clk`` after the release.

Registers
---------

Global registers are reached by ring frames at addresses from 0x100. Channel
fields are reached at addresses 0x000 to 0x0FF, address = field x 64 + channel,
and are write-only.

===========  ==========  ======  ==================================================
Address      Name        Access  Content
===========  ==========  ======  ==================================================
0x000-0x03F  increment   W       bits 23:0, phase increment per frame
0x040-0x07F  carrier     W       bits 15:0, carrier amplitude, unsigned
0x080-0x0BF  nuller I    W       bits 15:0, nuller I amplitude, signed
0x0C0-0x0FF  nuller Q    W       bits 15:0, nuller Q amplitude, signed
0x100        CONTROL     R/W     see below; reset 0
0x101        STATUS      R/W1C   see below; reset 0
0x102        ID          R       0x434E50
===========  ==========  ======  ==================================================

Unused data bits of a write are ignored, and unused bits of a read are 0.

CONTROL
~~~~~~~

=====  ===============  ==========================================================
Bits   Field            Meaning
=====  ===============  ==========================================================
0      ``null_enable``  1 enables the nulling update at each dump
7:4    ``loop_gain``    right shift applied to a dump before it is added, 0 to 15
10:8   ``loop_delay``   D, frames subtracted from the demodulation phase, 0 to 7
=====  ===============  ==========================================================

STATUS
~~~~~~

Each bit is sticky. Writing 1 to a bit clears it, and a set in the same cycle
wins over the clear.

=====  ===================  =====================================================
Bit    Name                 Set when
=====  ===================  =====================================================
0      ``strobe_error``     a strobe is ignored outside reset and clearing
1      ``config_overrun``   a channel write arrives while one is pending
2      ``write_refused``    a write is refused (core in reset or clearing, or the
                            previous handshake still running)
3      ``stream_overrun``   a beat finds no room in the stream FIFO
=====  ===================  =====================================================

Bits 0, 1 and 3 are kept in the core domain and read through synchronizers, so
a read shows a change of bit 0, 1 or 3 at most four ``ring_clk`` periods after
the core makes it. Bit 2 is kept in
the ring domain and survives a core reset.

Concurrent events
-----------------

==============================================================================  ==================================================
Case                                                                            Outcome
==============================================================================  ==================================================
A channel write becomes pending at edge t and the channel's write-back is near  It is merged into the first S6 capture of that
                                                                                channel after edge t + 1, because each lane
                                                                                takes its own copy of the pending write at
                                                                                edge t + 1. An S6 at edge t + 1 does not
                                                                                take it.
A channel write meets the nulling update of the same channel                    The written field takes the written value. The
                                                                                other nuller field gets its nulling update.
                                                                                Bit 39 of the beat still reports a clip of
                                                                                either update.
A clipped nulling update and an integrator saturation at one dump               Bit 39 of the beat is set once, for either
                                                                                cause. The sticky flags hold only saturations.
A write to increment or carrier amplitude                                       The new value is written with the phase of that
                                                                                frame; the next frame uses it.
A channel write arrives while one is pending                                    The new write is dropped and
                                                                                ``config_overrun`` is set.
Two writes arrive back to back on the ring                                      Each completes its handshake in under
                                                                                one ring frame, so both are delivered; the second
                                                                                channel write is dropped only if the first is
                                                                                still pending.
A pending write and a strobe, no frame running                                  The frame starts; the write stays pending and is
                                                                                merged during the frame.
Two dumps in one cycle                                                          Lane 0's beat enters the FIFO before lane 1's.
Full FIFO                                                                       Stored beats are kept. Arriving beats that find
                                                                                no room are lost, lane 0's kept when only one
                                                                                fits, and ``stream_overrun`` is set. Room is
                                                                                counted at the start of the cycle, so a beat
                                                                                leaving in that cycle frees no room for it.
A strobe during reset or clearing                                               Ignored; no status bit is set.
A strobe during a frame, late or early                                          Ignored; ``strobe_error`` is set.
A missing strobe                                                                No frame runs; the next strobe is accepted, since
                                                                                39 cycles have passed.
A write to a channel field, CONTROL or STATUS during a core reset or clearing   Refused; ``write_refused`` is set.
A write to ID or an unused address                                              Ignored, in reset too.
``rst_n`` during a write's handshake                                            The write may take effect or be lost, and
                                                                                ``write_refused`` may be set; the reset clears
                                                                                the core's part either way.
A STATUS clear and a set of the same bit                                        The bit stays set.
``ring_rst_n`` during a handshake in ``func``                                   A request that reached the core's synchronizer
                                                                                is delivered whole; otherwise it is lost. No
                                                                                other data is ever delivered.
A frame cut short by a ring reset upstream                                      Its check or end nibble is wrong, so no node acts.
==============================================================================  ==================================================
