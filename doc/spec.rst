Sistrum-CNP specification
=========================

Sistrum-CNP is the carrier and nulling processor of a frequency-multiplexed
bolometer readout. It synthesizes 64 carrier tones and 64 nuller tones,
demodulates the ADC stream at each carrier frequency, and closes a digital
active nulling loop for every channel. The block is flat, in IHP SG13G2, with
eight single-port 64x64 SRAM macros, and runs at 133.3 MHz (7.5 ns).

Ports and registers are listed in the interface description.

Names
-----

========================  =====================================================
Item                      Name
========================  =====================================================
Level and top module      ``cnp``
Clocks                    ``clk`` (core, 7.5 ns), ``ring_clk`` (ring, 40 ns),
                          asynchronous to each other
Modes                     ``func``; ``shift`` (``clk`` at 50 ns,
                          ``test_mode`` = 1, ``scan_en`` = 1); ``capture``
                          (``clk`` at 50 ns, ``test_mode`` = 1,
                          ``scan_en`` = 0)
Resets                    ``rst_n`` (core), ``ring_rst_n`` (ring), active low
Sizing parameter          ``TABLE_BITS`` in ``cnp_pkg``
========================  =====================================================

Channels and lanes
------------------

A sample period is 32 core cycles, and it is called a frame. Two identical
lanes each serve one channel per cycle. In slot k of a frame (k = 0 to 31)
lane 0 serves channel k and lane 1 serves channel 32 + k.

Each channel has a 128-bit word in the SRAMs:

=====================  =====  =========================================
Field                  Bits   Format
=====================  =====  =========================================
phase                  24     unsigned, one turn is 2^24
increment              24     unsigned, added to the phase every frame
carrier amplitude      16     unsigned
nuller I amplitude     16     signed
nuller Q amplitude     16     signed
I integrator           16     signed
Q integrator           16     signed
=====================  =====  =========================================

The word has no spare bit, so each lane keeps the sticky overflow flags of its
32 channels in flip-flops.

Memories
~~~~~~~~

Each lane has two banks, and each bank is two ``RM_IHPSG13_1P_64x64_c2_bm_bist``
macros (low and high half of the word). Bank 0 holds the even channels of the
lane and bank 1 the odd ones, at address k[4:1]. Only 16 of the 64 words of
each macro are used, because 64x64 is the smallest single-port macro of the
kit. The unused address bits A_ADDR[5:4] are tied low, the BIST pins are tied
inactive and A_DLY is tied high.

The word layout follows the floorplan. Macro bit 0 lies at the west end of a
macro in orientation N or FS and bit 63 at its east end.

=============  ===============  ===============================================
Macro half     Macro bits       Content
=============  ===============  ===============================================
low (west)     0 to 15          carrier amplitude[15:0]
low (west)     16 + 2j          phase[j], j = 0 to 23
low (west)     17 + 2j          increment[j], j = 0 to 23
high (east)    2j               nuller I[j], j = 0 to 15
high (east)    2j + 1           I integrator[j]
high (east)    32 + 2j          nuller Q[j]
high (east)    33 + 2j          Q integrator[j]
=============  ===============  ===============================================

Phase and increment therefore have their top bits at the lane's centre line,
next to the tables and multipliers, and each nuller amplitude sits beside its
integrator.

Every cycle of a frame reads one bank of a lane and writes the other, so every
macro is either read or written in each cycle. The write uses the macro's bit
mask. Increment and carrier amplitude are not carried down the pipeline. They
are masked at the write-back unless a configuration write replaces them.

Arithmetic
~~~~~~~~~~

Phase
  The lane adds the increment to the phase modulo 2^24 and writes the sum back.
  The synthesis phase of a frame is that sum. The demodulation phase is the
  synthesis phase minus D times the increment, modulo 2^24, where D is the
  loop delay (0 to 7) from the control register.

Tables
  A lookup takes the top 2 + ``TABLE_BITS`` bits of a phase. The top two are
  the quadrant q and the rest the index i. The table holds
  T[i] = round(32767 * sin(pi/2 * (i + 0.5) / N)), with N = 2^TABLE_BITS and
  rounding half away from zero, as 15-bit unsigned values. The sine of the
  phase is T[i] in quadrant 0, T[N-1-i] in quadrant 1, -T[i] in quadrant 2
  and -T[N-1-i] in quadrant 3, as a 16-bit signed value. The cosine is the
  sine with the quadrant increased by one modulo 4. Each lane has four table
  instances: sine and cosine of the synthesis phase, and sine and cosine of
  the demodulation phase.

Products
  Every product is the exact signed product, rounded half up to 16 bits by
  floor((p + 2^(s-1)) / 2^s). No product can overflow 16 bits.

  ================  ===========================  =========  ====
  Product           Operands                     Width      s
  ================  ===========================  =========  ====
  carrier term      carrier amplitude (zero-     17 x 16    16
                    extended) x synthesis sine
  nuller I term     nuller I x synthesis cosine  16 x 16    15
  nuller Q term     nuller Q x synthesis sine    16 x 16    15
  I product         ADC sample x demod. cosine   14 x 16    13
  Q product         ADC sample x demod. sine     14 x 16    13
  ================  ===========================  =========  ====

Integrators
  The I and Q products are added to their integrators with saturation to
  [-32768, 32767]. An add whose sum lies outside that range sets the channel's
  sticky overflow flag.
  Because integrator + floor((p + 2^(s-1)) / 2^s) equals
  floor((p + 2^(s-1) + integrator x 2^s) / 2^s), the integrator is added into
  the product's sum before rounding, and only the saturation is left for S6.

Dump
  Each frame advances a 4-bit sample count. A channel dumps in the frame whose
  sample count equals its channel number's bits [3:0]. The dumped I and Q are
  the integrator sums including that frame's products. The channel's
  integrators are then written back as zero and its overflow flag is cleared.
  Channels s, 32 + s, 16 + s and 48 + s dump in sample s, so four beats leave
  every frame.

Nulling
  When nulling is enabled, a dump also replaces each nuller amplitude by
  sat16(amplitude + (dumped value >>> loop gain)), where >>> is an arithmetic
  shift and the loop gain is 0 to 15. The I dump updates nuller I and the Q
  dump nuller Q. The new amplitudes are used from the next frame on.

  The update clips when the sum lies outside [-32768, 32767], so that sat16
  changes it. A clipped amplitude leaves its channel un-nulled, and the beat of
  the dump reports it (see Stream). A clip is positive when both terms are at
  least zero and negative when both are below zero, because terms
  of opposite signs cannot overflow. At a loop gain of 15 the shifted value is 0
  or -1, so only a negative clip can happen there, from an amplitude of -32768.
  The clip is taken from the amplitude read from the memory, so a pending write
  merged at the same dump replaces the amplitude that is written back but not
  the clip that is reported. With nulling disabled no update is made and no
  clip is reported.

Comb
  The carrier sum is the sum of the 64 carrier terms (22 bits) and the nuller
  sum is the sum of the 64 values nuller I term + nuller Q term (23 bits). Each
  is saturated to 16 bits signed for its DAC word.

The loop delay D should be set to the number of frames from a nuller word to
the first ADC sample that contains it. The nuller word of frame n leaves at
edge e42 of frame n, after the strobe of frame n + 1 (e32), so the first ADC
sample that can contain it is that of frame n + 2 and D is at least 2. The
converters' latency adds to it. The loop is negative feedback when the analog
path subtracts the nuller tone from the carrier at the SQUID input. With D
right, the dumped I responds to nuller I with a positive gain at every carrier
frequency (one half per sample away from DC and the Nyquist frequency).
Without the correction the response follows cos(D x 2 pi x increment / 2^24),
which changes sign within the carrier band and drives some channels' nullers
into saturation.

A dump spans 16 frames, so channels whose carriers lie closer than a sixteenth
of the sample rate (260 kHz) are not separated within one dump: each sees the
other's tone as a beat at the difference of their carriers, which a mean over
the channel's dumps removes. Their nulling loops couple.

Stream
~~~~~~

A dump makes one beat of ``m_axis_tdata``:

=========  ========  =============================================================
Bits       Field     Content
=========  ========  =============================================================
39         overflow  the channel's I or Q integrator saturated in the 16 frames
                     that this dump closes, including this frame, or this
                     dump's nulling update clipped nuller I or Q
38         frame     the beat is channel 0's
37:22      Q         dumped Q integrator
21:6       I         dumped I integrator
5:0        channel   channel number
=========  ========  =============================================================

The clip term of bit 39 belongs to its own dump alone. It is not kept in the
sticky integrator flags, and it leaves the frame bit and the sticky flags as
they were. The clip term was added in release 1.3. Earlier releases set bit 39
only from the integrators, so a clipped update showed only when an integrator
saturated at the same time.

Beats enter an 8-entry FIFO in slot order, lane 0's before lane 1's when both
dump in one slot. The beat of slot k is written into the FIFO at edge e10 + k
and ``m_axis_tvalid`` can be high from that edge on, so its earliest transfer is
at edge e11 + k. The FIFO takes up to two beats in a cycle and gives one per
cycle to the AXI4-Stream master.

The FIFO is a head register, which drives ``m_axis_tdata`` and
``m_axis_tvalid`` directly, and a store of seven beats behind it with a read
and a write index. Kept beats are always written into the store, and the head
loads the oldest stored beat, or the first arriving beat when the store is
empty. ``m_axis_tready`` has only 3.5 ns of the cycle, so it drives no more than
the head's load enable, the read index and the counts.

A stored beat is never changed or dropped. When the FIFO has no room for an
arriving beat, that beat is lost and the sticky ``stream_overrun`` status bit is
set. When only one of two arriving beats fits, lane 0's is kept. The lanes
never stall.

Pipeline
--------

Edge e0 is the clock edge at which ``adc_strobe`` is sampled high and the frame
is accepted. Slot k of the frame moves as follows. A stage named at an edge is
the register that captures at that edge. RD and WB are the macros'
captures of address and write data.

==========  ======  ===============================================================
Edge        Stage   Work
==========  ======  ===============================================================
e0          IN      ADC word and strobe registered at the west edge
e1          START   each lane's frame unit starts the frame, lane sequencers
                    load slot 0
e4          ADC     each lane's copy of the ADC sample loads and holds to e36
e2 + k      RD      bank k[0] of each lane captures address k[4:1]
e3 + k      S1      read word registered after the bank mux
e4 + k      S2      synthesis and demodulation phases; table indices folded
e5 + k      S3      four table values and the ADC operand registered
e6 + k      S4      five products reduced to carry-save form; the I and Q
                    integrators enter their products' carry-save sums
e7 + k      S5      five sums added and rounded
e8 + k      S6      integrator saturation and overflow flags, dump, nulling,
                    configuration merge into the write-back register; nuller
                    I and Q terms added
e9 + k      WB      bank k[0] captures the write
e9 + k      ACC     each lane's comb accumulators hold its sum up to slot k
e10 + k             the beat of slot k enters the stream FIFO
e41         SUM     the comb registers both lanes' full sums
e42         OUT     ``dac_carrier`` and ``dac_nuller`` change and ``dac_strobe``
                    is high for one cycle
==========  ======  ===============================================================

The latency from strobe to DAC words is 42 cycles in every frame, one under the
limit of 43.

The write of a channel follows its read by 7 edges. The distance is odd, so
the write always goes to the bank that is not being read, and it is less than
32, so a channel is written before it is read again. A stage added between S1
and WB must therefore come in pairs.

Each channel carries its frame-relative tags (sample count, channel 0 mark,
dump decision, nulling enable, loop gain) down the pipeline, because the frame
unit's counters move on at e33 while slots 25 to 31 are still in flight.

Each lane accumulates its own carrier and nuller terms beside its pipeline, so
the feedback of each accumulator is a single two-input add. The accumulators
load instead of adding in slot 0. The comb registers each lane's two full sums
at e41, then adds the two lanes and saturates once into the DAC registers.
Saturating the total of the two full sums gives the same word as saturating
the sum of all 64 terms.

Apart from the clock, the core reset and the pins ``adc_strobe`` and
``scan_en``, every signal between a lane and the rest of the core leaves a
register with no logic after it, and ends at a register or at one or two gates
in front of one. Each lane therefore keeps its own copy of the frame unit, fed
by its own register of ``adc_strobe`` at e0, and its own copy of the pending
channel write, and it returns ``cfg_taken`` from a register. The shared frame
unit still gates the ADC register and drives ``busy_clearing`` from a register
to the configuration and the stream.

A register that both lanes read, such as the ADC sample, the CONTROL fields
and the pending write, drives one copy register in each lane. Its net reaches
both channels, but only through a register's input, so it has the whole cycle
for the wire. Those are 56 nets besides the clock, the core reset and
``scan_en``.

There are no multicycle paths.

Frames
~~~~~~

The frame unit accepts a strobe when the core is out of reset and clearing,
and the previous accepted strobe came exactly 32 cycles earlier or at least 39
cycles earlier (or there was none since reset). From 39 cycles on the lanes
and the write-back are idle. A strobe 33 to 38 cycles after the previous
accepted one could make the new frame read a bank in the same cycle as the old
frame writes it, and one fewer than 32 cycles after it would overlap the
frame. Any strobe that is not accepted is ignored
and sets the sticky ``strobe_error`` status bit. A strobe while the core is in
reset or clearing is ignored and sets nothing. The ADC sample of an accepted
frame is the value of ``adc_data`` sampled at e0.

After ``rst_n`` is released the frame unit writes zeros to words 0 to 15 of all
eight macros in 16 cycles, and accepts no strobe and no configuration write
until this is done. Clearing ends at most 24 cycles after ``rst_n`` rises. The
first frame after a reset has sample count 0.

Each frame takes ``null_enable``, ``loop_gain`` and ``loop_delay`` as they are
at its start (e1) and keeps them for all its slots.

A channel write from the ring (see below) is merged into that channel's next
write-back (S6) when a frame is running. The written field replaces what the
lane computed, so it wins over the nulling update of the same field and over
the unchanged value of a masked field. When no frame is in flight the lane
writes the field directly into the macro with the bit mask, in a cycle
in which no frame starts.

Configuration ring
------------------

The ring carries 4-bit nibbles on ``ring_clk``, from ``ring_in`` to
``ring_out``. A node registers each nibble at its input and again at its
output, so a nibble leaves two ring cycles after it arrives. Idle is 0.

A frame is 13 nibbles, sent most significant nibble first within each field:

=========  ========  ===================================================
Nibble     Field     Content
=========  ========  ===================================================
0          command   1 write, 2 read; any other nonzero value starts a
                     frame that no node acts on
1          hop       number of nodes to pass before the addressed one
2 to 4     address   12 bits
5 to 10    data      24 bits
11         check     XOR of nibbles 0 to 10
12         end       0xA as sent; 0x5 once a read has been served
=========  ========  ===================================================

A frame starts at any nonzero nibble that arrives while the node is not inside
a frame. Frames may follow each other with no idle nibble between them.

Each node checks the frame as it arrives. A node that receives hop 0 is
addressed. Every node, the addressed one included, forwards hop - 1 modulo 16,
so the nodes after the addressed one see 15, 14 and so on and never act on the
frame. A ring therefore holds at most 16 nodes.

A node forwards the received check nibble XORed with every change that it
makes to nibbles 0 to 10 (the hop, and the data of a served read). A frame
that arrives correct therefore leaves correct, and one that arrives with a
wrong check leaves with the same error. A frame is correct when its check
nibble is the XOR of nibbles 0 to 10 and its end nibble is 0xA.

The addressed node acts on a correct write after its end nibble. The
addressed node of a read replaces the data nibbles as they pass, with the
register's value at the time its first data nibble leaves, because the check
arrives only after them. It writes the end nibble as 0x5 if the frame arrived
correct, and otherwise forwards the end nibble unchanged, so the host sees
the failed check. A read that no node serves returns with end nibble 0xA.

Addresses 0x000 to 0x0FF are channel fields: bits 7:6 select the field
(0 increment, 1 carrier amplitude, 2 nuller I, 3 nuller Q) and bits 5:0 the
channel. They are write-only, and a read returns 0. Addresses 0x100 to 0x102
are the global registers. Reads of other addresses return 0 and writes to them
are ignored. Data is right-aligned in the 24 data bits.

A write crosses to ``clk`` through a four-phase request and acknowledge pair
of two-stage synchronizers while the ring side holds the address and data
stable. The held address and data register has no reset, so a request that
has reached the core's synchronizer when ``ring_rst_n`` falls still delivers
its own data. The core acknowledges every request and returns a refused flag
with it while it is clearing.

The core keeps one pending channel write. A channel write that arrives while
one is pending is dropped and sets the sticky ``config_overrun`` status bit.
At the specified ring clock a pending write is always taken before the next
ring frame can end, so ``config_overrun`` marks a fault such as a ring clock
that runs faster than specified.
Writes to the control and status registers occupy no pending slot. A channel
write becomes pending, and a write to the control or status register takes
effect, in the core at least one ``ring_clk`` period plus two ``clk`` periods,
and at most three ``ring_clk`` periods plus four ``clk`` periods, after the
``ring_clk`` edge at which the node samples the end nibble. Each lane copies the
pending write one ``clk`` edge later and acts on its copy, so a write pending
at edge t is merged into an S6 capture at edge t + 2 or later, or written
directly at edge t + 2 at the earliest. The core frees its pending slot one
edge after the lane has taken the write.

The ring node sets ``write_refused`` when it drops a write because it sees the
core in reset or because the previous handshake has not finished, and when the
core acknowledges a write with the refused flag. A write that has been refused
has no effect.

The control register has a ring-domain copy, written when the core accepts a
control write and cleared while the node sees the core in reset. The core
flips a toggle with each control write that it accepts, and the node copies
the core's register once the toggle has crossed a two-stage synchronizer; the
register holds still until the next accepted write. A write that the core
takes after a ring reset has begun is therefore copied too. A ring reset
leaves the copy as it is, because the core keeps running on its register. Reads of the
control register return that copy. A read returns an accepted control write at
most four ``ring_clk`` periods after the core takes it. The three core status bits cross to the
ring domain each through its own synchronizer.

Resets and modes
----------------

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock. Each reset clears its own domain. Either
reset also clears both sides of the request and acknowledge pair, because each
domain sees the other's reset through a reset synchronizer.

While ``rst_n`` is low and while the macros are being cleared, ``adc_strobe``
is ignored, ``dac_carrier``, ``dac_nuller`` and ``dac_strobe`` are 0,
``m_axis_tvalid`` is 0, the stream FIFO is empty and ring writes to the core
are refused. Configuration, status and overflow flags are cleared by
``rst_n``. Channel words are cleared by the clearing that follows it.

While ``ring_rst_n`` is low, ``ring_out`` is 0 and the core keeps running on
its last configuration. After ``ring_rst_n`` is released the node holds
``ring_out`` at idle and decodes nothing until it has seen 14 idle nibbles in a
row, more than a frame holds, counted from the third rising edge of
``ring_clk`` after the release. It then forwards and decodes from the next
frame on. Every node therefore starts at a frame boundary, and no node acts on
a frame that another node has only partly seen.

The minimum length of either reset is 8 ``ring_clk`` periods (320 ns). This
covers the two-stage reset synchronizer of the slower clock in the other
domain with margin, so each domain sees the other's reset.

In ``shift`` and ``capture`` (``test_mode`` = 1) the ring domain is clocked
from ``clk`` through the test clock mux, and every reset synchronizer is
bypassed to its pin. A ring reset in test mode therefore also clears a
request that has already reached the core's synchronizer. The rule that such
a request is delivered whole holds in functional operation. In ``shift`` every clock gate is enabled by ``scan_en``.
In ``capture`` both domains run from ``clk``, so the paths from the ring
domain's held address and data into the core registers are timed in that mode,
setup and hold, and the sign-off includes it.

Scan
----

Every flip-flop is a scan flip-flop (``sg13g2_sdfrbpq_1``), and every clock
gate is opened by ``scan_en``. The chains are stitched by location after
placement into eight balanced chains (their lengths differ by at most one), from
``scan_in[i]`` to ``scan_out[i]``, each port buffered at its pin. The core
registers are ordered in 20 um columns through horizontal bands from north to
south. The stitcher tries several band heights and offsets and keeps the order
with the fewest hops of 200 um or more. The ring domain's 121 registers form one
segment inside a chain, so every chain starts and ends on a core register. In
``shift`` the ring domain's clock comes through the test clock mux, so a lockup
latch (``sg13g2_dllrq_1``, open while ``clk`` is low) stands where the chain
enters the ring domain. The way back has no latch, and its hold is repaired and
signed off in ``shift`` with the other paths. ``scan_en`` is a balanced buffer
tree of fanout 8 at most, built after the stitch and kept from the resizer.
Each synchronizer's first stage is
followed in its chain by its own second stage, so no chain ends on a first
stage and a first stage feeds nothing but its second stage. The stitcher
writes the chain order to ``scan_chains.txt`` beside the placed database.

Shift runs at 20 MHz (``clk`` at 50 ns) with ``test_mode`` and ``scan_en``
high and both resets high. A chain's output follows its input by exactly its
number of flip-flops in cycles, and the chains shift uninverted.

Units and size
--------------

=========================  ==========================================  =========
Module                     Contents                                    Instances
=========================  ==========================================  =========
``cnp``                    top: ports, input and output registers
``cnp_lane``               one lane's datapath, sequencer, overflow    2
                           flags and write-back
``cnp_multiplier``         two-stage signed multiplier with rounding   5 per lane
                           and an optional addend
``cnp_sine_table``         quarter-wave table and quadrant folding     4 per lane
``cnp_lane_sum``           one lane's comb accumulators                1 per lane
``cnp_comb``               both lanes' full sums, total, saturation,   1
                           DAC registers
``cnp_stream``             8-beat FIFO, two writes a cycle, and the    1
                           AXI4-Stream master
``cnp_frame``              strobe acceptance, frame and sample         1, and 1
                           counts, macro clearing                      per lane
``cnp_ring``               ring node and register decode               1
                           (``ring_clk``)
``cnp_config``             pending write, core registers, status       1
``cnp_sram``               wrapper of the macro                        8
``cnp_clock_gate``         wrapper of ``sg13g2_slgcp_1``
``cnp_clock_mux``          test clock mux
``cnp_sync``               two-stage synchronizer
``cnp_reset_sync``         reset synchronizer with test bypass
=========================  ==========================================  =========

Every register bank with a load enable is clocked through ``cnp_clock_gate``,
whose test enable is ``scan_en``.

``TABLE_BITS`` is 7, 8 or 9 (128, 256 or 512 entries per quarter wave) and is
set after the first synthesis to come nearest 32,000 placed cells. Throughput
does not depend on it. It is 7. Placed trial databases held 31,390 cells at 7
and 33,660 at 8, tie cells included, before the clock tree and hold repair
add more (the run records of the table sizes and of the first placement give
the counts). With 128 entries the table's step is 0.7 degrees, and its error
stays below 0.7% of full scale.

Floorplan
---------

The die is about 2:1 east-west. Its core is sized at RTL freeze as (synthesized
cell area + macro area) / 0.53. The macros (784.48 x 64.36 um each, 403,900
um2 together) sit in four rows of two, low half west and high half east.

======================  ==================  ===========  ==========
Row, north to south     Contents            Orientation  Pins face
======================  ==================  ===========  ==========
A, at the north edge    lane 0 bank 0       N            south
lane 0 channel          lane 0 logic
B                       lane 0 bank 1       FS           north
C, 7.56 um below B      lane 1 bank 1       N            south
lane 1 channel          lane 1 logic
D, at the south edge    lane 1 bank 0       FS           north
======================  ==================  ===========  ==========

The two macros that feed a bit face each other across their lane's channel
with equal x, so each bit's bank mux sits on one vertical line. The lane
pipeline registers (S1 read word, carried fields and the write-back word) are
placed by script in bit-sliced columns under the macros' data pins, which lie
11.24 um apart. A scan flip-flop is wider than that, so each stage takes two
rows, even bits in one and odd bits in the next. S1 sits at the channel's
centre line, and the tables and multipliers sit at the lane's centre line
between the macro halves.

A strip of about 30 um on the west side holds the ADC registers, a gap of
about 30 um between the macro columns carries the clock trunk and vertical
routes, and a strip of about 120 um on the east side holds the comb, stream,
DAC registers, configuration and ring node. Clock, reset and scan pins sit on
the south edge under the gap, and the ring pins under the east strip. If the
frozen core is narrower than two macros plus these strips, the east strip
logic moves into the east ends of the channels.

The macro rows B and C block Metal1 to Metal4 across the core except in the west strip,
the gap and the east strip, about 190 um of the width. Every net between the two channels
must pass there. The placement script holds each lane's registers and gates in its channel
and the frame unit with the ADC registers in the west strip (``CNP_UNIT_AREAS`` = 2 in the
flow settings). The east units are placed freely, because holding them in the 132 um east
strip overflowed its horizontal routing. The lane boundaries run record gives the global
routes of these placements.

Clock, power and layers
-----------------------

``clk`` enters at the south edge under the gap. The registers' tree is built from the
floorplan: a root buffer at the ``clk`` pin, a spine up the gap and a tap for each
channel. Each register joins the tap of its channel, and the strips' and the gap's
registers join the nearest. The flow's tree builder builds only the levels below the taps
and the clock gates, with at most eight sinks a net because the kit's fanout limit of 8
binds clock nets too, and balance cells after the tree align the groups. The sized tree
below is release 1.1's; release 1.0.1's (flow variant ``base``) used ``sg13g2_buf_16``
throughout, with a register insertion delay of 2.708 ns at the slow corner on the
sign-off parasitics, against 2.468 ns in release 1.1.

Each macro's ``A_CLK`` pin is clocked 0.8 to 1.0 ns ahead of the lane registers' mean
arrival at the slow corner, and the eight macros lie within 0.10 ns of each other (0.892
to 0.927 ns in the release 1.2 run). The
macro's clock-to-output is 5.2 to 5.4 ns at the slow corner, and its data, mask and
address pins need 0.85 to 1.06 ns of hold there, so the lead serves both the read path to
S1 and the hold of every write. The tree builder would balance the macros with the
registers, so their pins are taken off the clock net before the tree is built and hang
on a branch of their own: a root buffer, one buffer for each macro row in the gap
between the macro columns, and one beside each ``A_CLK`` pin. The branch is sized for its
lead (below), and hold repair makes up any hold that the lead leaves. ``ring_clk`` drives
the ring node's 121 flip-flops in the east strip.

Sized clock tree
~~~~~~~~~~~~~~~~

Release 1.0.1 spends 9.79 mW of its 24.65 mW in the clock network (sign-off power check,
typical corner, ``workload``). The clock power run record splits it: the tree builder's
1,116 buffers, every one a ``sg13g2_buf_16`` (17 fF of input), take 8.13 mW, of which
5.24 mW is their own internal power; their nets carry 161 mm of wire and 26.1 pF. The
leaf clusters hold five sinks on average, not eight, because the lane registers sit in
rows at a pitch of 11.24 um, so that eight neighbours span 78.7 um and a 60 um cluster
takes five or six of them. The post-tree balance cells (134 ``sg13g2_buf_4`` and 21
delay cells, 0.84 mW) sit ahead of the clock gates and switch at the full clock rate.

The sized tree (flow variant ``sized``, ``flow/config_sized.mk``) keeps the floorplan,
the placement and the planned trunk, and sizes the rest for its loads. The first plan, the
buffer sizes alone, cut the estimate by 37% but deepened the tree; the plan below, the
sixth, adds what the clock power run record found behind that. Targets: at most 6.5 mW in
the clock group and 22.0 mW in all, a register clock spread of at most 0.35 ns at the slow
corner in every mode on the sign-off parasitics, a macro lead of 0.8 to 1.0 ns at the slow
corner for each macro, and at most 150 ps of slew at every clock pin at the typical corner,
the macros' included, each within 150 um of the buffer that drives it. The release 1.1
run measured 4.76 and 19.55 mW, 0.252 ns, 0.822 ns (mean) and 112.1 ps. Release 1.2
(flow variant ``spare``) builds the same tree with the changes given in the rows below,
and its run measured 5.80 and 20.95 mW, 0.283 ns, 0.892 to 0.927 ns and 95.7 ps. Release
1.4's run, on the folded sources with the changes marked "from release 1.4", measured
6.14 and 21.53 mW, 0.533 ns (over the target, open in the release record),
0.883 to 0.895 ns and 93.6 ps. Release 1.6's run, with the leaf balancing marked "from
release 1.6", measured 6.02 and 21.33 mW, 0.266 ns, 0.863 to 0.870 ns and 90.0 ps.

=================  ==========================================================================
Part               Plan
=================  ==========================================================================
Trunk              Root, spine and channel taps as released (``sg13g2_buf_16``): each drives
                   a few hundred micrometres of wire, and together they take 0.24 mW.
Clock gates        Each gate more than 50 um from the middle of its registers' bounding box
                   moves there before the tree is built. The lane stage gates stood 300 to
                   600 um east of it, so that the tree from the tap to the gates crossed the
                   channel and the tree under each gate ran from one end.
Leaves             Clusters of at most 8 sinks (the kit's fanout limit) and at most 90 um
                   across, so that eight neighbouring slots of a register row share a leaf.
                   A ``sg13g2_buf_4`` drives each: 8 clock pins of 2.94 fF and about 90 um
                   of wire at 0.16 fF/um (the release's leaf nets: 14.7 pF on 91 mm) make
                   about 40 fF, which it drives in about 60 ps at the typical corner (the
                   tree builder still took ``sg13g2_buf_8`` for 484 of the 621 leaves of
                   release 1.1). A
                   register more than 150 um from its leaf buffer moves to a nearer leaf of
                   its tree with room, or gets a leaf buffer of its own. From release 1.2
                   the flow moves registers from 140 um on, so that later legalization keeps
                   every clock pin within 150 um. From release 1.4 (``flow/clock_leaves.tcl``)
                   the far registers that no leaf can take are grouped around a seed within
                   0.35 of the reach, each group's buffer is set at the group's centre and
                   legalized, and only then are the registers assigned to the buffers by
                   distance; a register still beyond the reach stops the stage. Each new
                   buffer is driven from a net of the tree chosen by distance (within twice
                   the reach) and latency: at the parent's depth or above with a latency at
                   most 0.05 ns under the tree's mean, else at the leaf depth, else the
                   farthest point of the tree that still fits, and only where the net has
                   room under the fanout limit and its load budget. Release 1.3's folded
                   baseline had set a group's buffer on its first sink, from which
                   legalization moved it so that a member ended 152.2 um away, and hung
                   another on whichever leaf had fanout to spare, 600 um away.
Clock wires        Every clock driver has a load budget: the load that the kit's typical
                   Liberty drives with 135 ps of output slew from an 80 ps input
                   (``sg13g2_buf_2`` 62 fF, ``sg13g2_buf_4`` 121 fF, ``sg13g2_buf_8``
                   247 fF, ``sg13g2_buf_16`` 490 fF, delay cells about 30 fF), leaving 15 ps
                   of the 150 ps limit to the wire's own RC. The load is the pins plus
                   0.20 fF/um of the net's rectilinear spanning tree. ``flow/clock_wire.tcl``
                   sizes up any tree buffer over its budget, and stops the tree stage, the
                   route stage (after its repair) and the ECO (after its legalization) on a
                   clock net over its budget or over a fanout of 8, or a clock pin more
                   than 150 um from its driver. In the folded baseline a ``sg13g2_buf_4``
                   leaf drove 175.9 fF, with 187.4 ps at its pins.
Branches           The tree builder's levels above the leaves and its roots behind the
                   clock gates: ``sg13g2_buf_4`` and ``sg13g2_buf_8`` only, with a buffer
                   every 200 um, where 200 um of wire (about 32 fF) and the next input
                   (8.6 fF) leave a ``sg13g2_buf_8`` near 50 ps of slew.
Balance cells      The groups (a gate's registers, a channel's ungated registers, the ring
                   registers) are brought to the latest group's middle arrival by delay cells
                   and ``sg13g2_buf_2``, behind each clock gate where the clock switches
                   only while the gate is enabled. A leaf is a net that drives register
                   clock pins or latch enables (the scan lockup latches'). From release 1.6
                   (``flow/clock_leaf_balance.tcl``) a leaf more than 0.26 ns over that
                   middle (``CNP_LEAF_TOP``) first moves up the tree builder's levels, to
                   the nearest net whose arrival brings it under that, within the fanout
                   limit and 90% of the driver's load budget; a balance cell's or a group
                   entry's net never takes it, since the load slows the whole group behind
                   it. The target is then raised to 0.20 ns under the latest leaf
                   (``CNP_LEAF_WINDOW``), and each leaf more than 0.06 ns under it gets
                   pads ahead of its buffer: ``sg13g2_dlygate4sd3_1`` (0.62 ns),
                   ``sg13g2_dlygate4sd1_1`` (0.25 ns) and ``sg13g2_buf_1`` (0.14 ns),
                   largest first, timed again in up to four rounds (the same padding in
                   ``sg13g2_buf_2`` steps took 1,178 cells and raised the tree stage's
                   clock power estimate from 6.10 to 7.15 mW). A leaf that also drives
                   other clock loads gets its pads behind a ``sg13g2_buf_4`` branch of its
                   own, so that the leaves below it keep their time. Tree buffers over 90%
                   of their load budget are then sized up, because the route stage's
                   legalization moves the pads on their nets. The groups and leaves are
                   timed on a global route of the whole design, not on placement
                   parasitics (``CNP_TREE_GLOBAL_ROUTE``): on the folded sources lane 1's
                   clock gates arrived 0.12 ns after lane 0's on placement parasitics and
                   0.24 ns at global route. The global route does not read the
                   extraction's wire capacitance net for net: in release 1.5 it read lane
                   0's leaves 0.080 ns slow on average and lane 1's 0.031 ns, each up to
                   0.15 ns. So the ECO brings every leaf into a window of 0.25 ns on the
                   sign-off parasitics of the routed database (``flow/leaf_balance_eco.tcl``,
                   ``ECO_LEAF_WINDOW``), which read release 1.5's final arrivals within
                   0.03 ns: pads ahead of each early leaf's buffer, with the window set
                   where the fewest pads do it, put in through the resizer ahead of the
                   ECO's setup and hold repair; a leaf that drives other clock loads gets
                   none. The macro balance then sets the lead on the registers' mean after
                   those pads.
Channels           A tree builder's buffer that the legalizer set inside the macro columns
                   in another channel than the centre of its driver and loads moves back
                   to that channel's edge (``flow/clock_channels.tcl``), so that no tree
                   net crosses the middle macro rows. On the folded sources a branch point
                   of lane 1's gate tree stood at y = 523 um in lane 0's channel, and its
                   wires through the gap cost 0.27 to 0.57 ns at global route, varying
                   with the gap's congestion, against nothing on placement parasitics.
Macro branch       Hung on the lower channel's tap, so that it shares the trunk with the
                   registers, with its root in the gap halfway between the lowest and the
                   highest macro row. From release 1.2 the root drives one buffer in the gap
                   at the middle of each lane's two macro rows, and each of those drives its
                   two rows, so that every row sees the same wire. The root, the two middle
                   buffers and the four rows' nets are routed at double width and double
                   spacing. In release 1.1 a ``sg13g2_buf_2`` root drove the four rows
                   directly, and routing spread the macros by 0.165 ns where global route
                   had read 0.020 ns: the middle rows' nets carried 0.22 and 0.25 pF
                   against 0.09 and 0.14 pF on the outer rows for the same 820 um, and the
                   root's 548 ps edge made each row buffer's delay follow its load. With the
                   rule the four rows' nets carried 0.081 to 0.094 pF, and the macros
                   came within 0.027 ns of each other. At the tree stage the root, middle, row and pin buffers are
                   tried from the fastest sizes down, each set within its load budget, and
                   the first that brings the lead under 0.80 ns on placement parasitics
                   stays; delay cells ahead of the root then take it to 0.75 ns. One stage
                   owns the lead from release 1.4: the ECO, which reads it on the sign-off
                   parasitics and sets it to 0.90 ns with the rows' sizes
                   (``sg13g2_buf_8`` or ``sg13g2_buf_16``), one size for the eight pin
                   buffers and the first two delay cells, before its hold repair at both
                   corners, because the 1,024 macro write pins take their hold from the
                   lead (``flow/macro_balance_eco.tcl``). It stops if no set comes within
                   0.10 ns of 0.90 ns with the macros within 0.10 ns. The tree stage's
                   0.75 ns is the sign-off lead less the shift of 0.154 ns that the folded
                   baseline's branch showed from placement to sign-off. Release 1.3's
                   global route trim of the lead, with dummy loads on the root, is gone
                   from this variant: it read the lead on incremental routes and raised
                   the root's fanout to 12. The ECO routes the branch's nets again in
                   full, with their rule, whenever it routes: left with their wires, they
                   were reworked by its detailed route and one was left open. The lead is
                   checked for each macro, within 0.8 to 1.0 ns, with the eight within
                   0.10 ns.
Repair margin      0.32 ns from release 1.2 (0.24 ns in release 1.1), the worst optimistic
                   error of the estimate on the 200 worst endpoints of release 1.1 (sizes
                   and margins), in the flow; 0.42 ns in the ECO from release 1.4, the
                   folded tree's worst error on its routed database (+0.414 ns).
=================  ==========================================================================

Each plan is judged at the tree stage and at global route on the clock group's power
(``flow/clock_power_estimate.tcl`` with the release's switching activity), the insertion
delay, the spread, the lead, the hold buffers and the worst paths, before it is routed.
The spread is judged at the slow corner on the flow's layer RC, which is fitted to the
sign-off extraction of that corner, and finally on the sign-off parasitics. The clock
power run record keeps each plan with its figures.

Signals route on Metal1 to Metal5. The power grid has Metal1 followpins,
horizontal Metal5 straps that cross the macros' Metal4 supply pins
(``VDDARRAY!`` joins ``VDD``), and vertical TopMetal1 straps at about 75 um
that are also the block's supply pins. TopMetal2 is left empty for the chip.
Static IR drop is judged with feed points where the chip's TopMetal2 straps
(assumed at 75.6 um) cross the block's TopMetal1 pins, against 2% per rail.

Spare cells
-----------

From release 1.2 the block carries islands of spare cells, so that a change of function
found after the base layers are on masks can be made in metal and vias alone. The change
that they are sized for is a control or status change of a few tens of gates and a few
flip-flops in one lane stage of both lanes, or in one shared unit. Such a change takes
cells from the two to four islands nearest to the stage in each lane.

Every island holds the same cells, taken from the kit's library:

=====================  ==========  =================================================
Cell                   Per island  Use
=====================  ==========  =================================================
``sg13g2_sdfrbpq_1``   1           the design's scan flip-flop with reset, for a new
                                   state bit or a retimed signal
``sg13g2_nand2_1``     2           any logic function, with the inverters
``sg13g2_nor2_1``      2           any logic function, with the inverters
``sg13g2_inv_2``       2           inversion, and a pair to delay or split a net
``sg13g2_xnor2_1``     1           comparisons and parity, or a controlled inverter
``sg13g2_mux2_1``      1           a hold mux in front of the flip-flop (a load enable)
                                   or a select
``sg13g2_a21oi_1``     1           an and-or term in one stage
``sg13g2_o21ai_1``     1           an or-and term in one stage
``sg13g2_buf_8``       1           a repeater for a new net of a few hundred
                                   micrometres, or a fanout of up to 8
``sg13g2_tielo``       4           ties for the inputs, at most 8 each (the kit's
                                   fanout limit)
``sg13g2_tiehi``       1           tie for the flip-flop's reset
=====================  ==========  =================================================

An island covers 217.7 um2. Drive strengths are the smallest that the kit offers for the
gates, because a metal fix is local. The inverters are ``sg13g2_inv_2`` so that a pair can
drive a net that crosses an island.

Islands are spread over the whole standard-cell area, so that every register has a
complete island within 100 um (straight line) on the final database. From release 1.4 the
plan is written from the placement that it serves, not kept as a table:
``scripts/spare_plan.py`` reads the placed registers and writes the plan into the build
(``spare_plan.tsv`` of the variant's results; ``make print-spare-plan`` names it). It lays
candidate points every 10 um on every third row line, each with 10 um of row on either
side and two rows above and below, 10 um from the held lane registers, and with the
island's own area of free row within 30 um and four rows, and covers the registers
greedily with points to a reach of 82 um, under the 100 um rule, because the spares'
legalization, the tree and the repairs still move cells. Islands are named by region and
column: ``c0s``/``c0n`` and ``c1s``/``c1n`` for the south and north halves of lane 0's
and lane 1's channels, and ``west``, ``gap`` and ``east`` for the strips between the middle
macro rows, each with a two-digit index from the west (for example ``c0s07``). On the
release placement the plan has 72 islands (15,674 um2, 1.0% of the core) with every
register within 81.8 um of its island's point; on the 150 MHz trial's placement, 76.
Release 1.2's fixed table of 61 islands left a register 101.5 um from a complete island
on the folded baseline. The spare check, ``make signoff``, its fault test and the
rehearsal read the plan of their variant and fail when it is missing.

The spares are inserted after the lane registers are in their slots, so they never take
a slot. ``flow/spares.tcl`` places each island's cells at its point, holds every other cell
in place, legalizes the spares into the free sites nearby, and fails if a cell of an island
lands more than 40 um from its point. The cells are named
``spare_<island>_<kind>_<n>`` (for example ``spare_c0s07_inv_1``), and the tie nets
``spare_<island>_low_<n>`` and ``spare_<island>_high_0``.

Every input of a spare gate is tied low by one of its island's ``sg13g2_tielo`` cells, and
the flip-flop's ``D``, ``SCD`` and ``SCE`` too. Its ``RESET_B`` is tied high. Outputs are
left open. Freeing an input means cutting its wire to the tie net and wiring it to the new
net, which changes only metal and vias. The gates and ties are marked ``dont_touch`` so
that no repair resizes or removes them. The flip-flops are not, because the tree builder
must connect their clock pins.

Each spare flip-flop is clocked by the core clock's tree from the start, as a sink of its
channel's ungated registers. A metal fix therefore adds no load to a clock net, whose
fanout stays within the kit's limit of 8, and the new bit's clock arrival and slew are
already signed off. The spread and the clock network power include the islands' flip-flops.
A fix that needs a load enable puts the island's mux in front of ``D``, with ``Q`` fed
back. A fix that needs a reset frees ``RESET_B`` and wires it to a net of the core reset's
buffer tree that drives fewer than 8 loads, or through the island's ``sg13g2_buf_8`` from
one that does not.

The spares are on no scan chain. Their own faults are not tested, and after a fix a used
spare flip-flop and the logic between it and the existing chains are not tested by scan
either. A fix must be covered by a functional test.

The sign-off command sees the spares as ordinary cells of the final netlist and layout.
The structure check finds no open input, because every input is tied, and an open output
has no net. Equivalence and the comparison with the RTL see registers whose outputs reach
nothing. The constrained check finds their data pins tied. The clock checks time their
clock pins with the other registers, and LVS and the power check count every spare cell.

Release 1.3 change
------------------

Release 1.3 is release 1.2's layout with one change of function, made in metal and vias
alone. Bit 39 of a beat also reports a clipped nulling update (see Stream and Nulling). The
function is the block's since release 1.3, and the RTL, model, testbench and cases now
carry it. This section is the record of how the change was made in metal. Its change
table of spare-cell wiring (``eco/clip/change.tsv``) was applied by ``flow/metal_eco.tcl``
to release 1.2's final database. Releases 1.2 and 1.3 are rebuilt at commit ``b8f173b``,
whose ``make signoff`` rebuilds release 1.2 byte for byte and applies the change.

The D input of each lane's ``beat[39]`` register is the same equation in the RTL and in the
gates::

    beat[39].D = overflow | (s5_null_enable & (clip_positive_i | clip_negative_i
                                              | clip_positive_q | clip_negative_q))

Here ``overflow`` is release 1.2's term (the slot's sticky flag or this sample's integrator
saturation), and the clips are the saturation selects of the nulling update's 17-bit sum
(total = {n[15], n} + {c[15], c} for amplitude n and shifted dump c): positive when
total[16:15] is 01 and negative when it is 10. The selects are computed in every slot,
whether nulling is on or not, and the register loads only at a dump through its clock gate.
The equation therefore carries ``s5_null_enable`` and no dump qualifier, so the RTL and the
netlist give the same D in every cycle and their equivalence does not rest on the clock gate.

Synthesis left each select as a net except lane 1's positive Q clip, which it merged into
the result bits. The gates take these nets:

=====================  ============================  ===========================================
Signal                 Lane 0                        Lane 1
=====================  ============================  ===========================================
``clip_positive_i``    ``_14624_``                   ``_15675_``
not negative I clip    nand of ``_14622_`` and       ``net15992`` (a buffered copy of the
                       ``_14651_`` (spare)           select)
``clip_positive_q``    ``_15104_``                   nor of ``_16126_`` (raw sum sign,
                                                     inverted) and nand of ``_15809_`` and
                                                     ``_06319_`` (both signs, inverted) (spares)
not negative Q clip    ``net15997`` (a copy)         ``net15978`` (a copy)
``s5_null_enable``     ``u_lane0.s5_null_enable``    ``u_lane1.s5_null_enable``
``overflow``           ``_23413_``                   ``_23601_``
=====================  ============================  ===========================================

In each lane the island beside the update adders (``c0s09``, ``c1n09``) joins the selects
with ``s5_null_enable`` in an o21ai, and its ``sg13g2_buf_8`` drives the inverted result to
the island beside the beat register (``c0s12``, ``c1n11``, 375 um and 267 um east), where
an inverter and a nand add the old term. Lane 0's negative I select is rebuilt from its two
inputs because both of its nets already drive 8 loads, the kit's limit. The change uses 8
spare cells in lane 0 and 9 in lane 1, no flip-flop, and touches no cell of the design.
It changes shapes on Metal1 to Metal5 and Via1 to Via4, and the base layers, the pins and
TopVia1 to TopMetal2 are unchanged (integration notes, release 1.3 change). The whole
table, generated from ``change.tsv``, is:

.. include:: ../eco/clip/gates.rst

Every gate of the change lies in the cone of ``beat[39]``'s D, a scan flip-flop, so capture
mode observes each of them through ``beat[39]``. The change adds no flip-flop, so no
spare flip-flop leaves its tie. No pattern set was generated for the change.

RTL freeze
----------

The RTL is frozen at the RTL of commit e5b015d, with ``TABLE_BITS`` 7, and the
outline below is built from now on. A later change to the RTL needs a reason
from a report, a review finding or a failing test, and its commit cites it.

Four such changes were made. The stream FIFO gained a head register in front of a
seven-beat store, because ``m_axis_tready`` to every entry missed setup by
0.517 ns after placement. Each lane then got its own sums, frame unit copy and
pending-write copy, so that every path between a lane and the rest of the core
starts at a register, because the first routed sign-off missed setup by
2.972 ns on logic that crossed the middle macro rows. The synthesized area after
these two was 837,115 um2 with the macros (synthesis of ``f26db99``), and the outline
did not grow. The third is the clip term of bit 39 (see Release 1.3 change). It was
made in metal first, and the RTL then took it unchanged from the patch that release
1.3's equivalence check proved against the final netlist. The fourth is the ring node's
copy of the control register, which takes the core's register on a crossed toggle
(see Configuration ring), because the ``transfer`` run's sweep of a ring reset over a
CONTROL write read the old value back while the core ran on the new one.

Sizes and margins
-----------------

The figures below derive the main sizes from the kit's data and the frozen
RTL's synthesis. The outline was fixed at RTL freeze and never grows.

=============================  ================================================
Size                           Derivation
=============================  ================================================
Core area                      (cell area + macro area) / 0.53. The frozen RTL
                               (``e5b015d``, ``TABLE_BITS`` 7) synthesizes to 822,401 um2
                               with the macros, 418,488 um2 of cells and
                               403,913 um2 of macros, so 822,401 / 0.53 =
                               1,551,700 um2. At 2:1 and on the site and row
                               grid (0.48 um sites, 3.78 um rows) that is a
                               core of 1,761.60 x 880.74 um (3,670 sites, 233
                               rows), 1,551,512 um2. The first synthesis at
                               ``TABLE_BITS`` 8 had sized a trial core of
                               1,790.40 x 892.08 um.
Die                            The core with margins of 4.80 um east and west
                               and 7.56 um north and south (two rows):
                               1,771.20 x 895.86 um.
Core width                     30 um west strip + 2 x 784.48 um of macros +
                               30 um gap = 1,629 um, which leaves 132 um of the
                               core for the east strip (120 um planned).
Channel height                 (880.74 - 4 x 64.36 - 7.56) / 2 = 308 um per
                               lane. Rows B and C stand 7.56 um (two rows)
                               apart, because abutted macros break the kit's
                               Metal2 spacing (M2.b) and well spacing (NW.b1)
                               along their shared edge.
Stage budget                   7.5 ns - 0.225 ns uncertainty - about 0.1 ns of
                               setup leaves about 7.2 ns, of which 5% goes to
                               the late derate.
Macro read                     7.5 - 0.225 - 0.1 - 5.46 (clock-to-output with
                               the late derate) + 0.8 (clock lead) leaves about
                               2.5 ns for the wire and the bank mux to S1.
Input ports                    ``adc_*`` leave 7.5 - 3.0 - 0.225 = 4.3 ns;
                               ``m_axis_tready`` leaves 3.5 ns.
Output ports                   ``dac_*`` leave 7.5 - 3.4 - 0.225 = 3.9 ns for
                               clock-to-output and the wire; ``m_axis_*`` 3.5 ns.
Latency                        START at e1, RD at e2 + k, ACC of slot 31 at e40,
                               SUM at e41 and the DAC registers at e42:
                               42 cycles.
Repair margin                  The flow repairs setup to 0.32 ns above zero in
                               release 1.2 (0.24 ns in release 1.1, 0.46 ns in
                               release 1.0.1, flow variant ``base``). Its estimates use layer RC
                               fitted to the sign-off extraction at the slow
                               corner. On the 20 worst sign-off paths of the
                               routed database of ``9e7aac1`` they read from
                               0.27 ns pessimistic to 0.46 ns optimistic
                               against sign-off, because most of a long net's
                               capacitance couples to neighbours that no layer
                               value follows. The margin is the worst
                               optimistic error. On the 200 worst endpoints of
                               release 1.0, which has no such long nets, the
                               worst optimistic error is 0.24 ns, the margin
                               that release 1.1 took. On those of release 1.1
                               it is 0.32 ns, the margin of release 1.2, and on
                               those of release 1.2 it is 0.17 ns (correlation
                               run record). On the folded tree's build
                               (``16924be``) the global route reads at most
                               0.191 ns optimistic, so the flow keeps 0.32 ns;
                               the global route of the routed database, which
                               the ECO repairs on, reads the macro reads up to
                               0.414 ns optimistic, so the ECO repairs to
                               0.42 ns from release 1.4.
Wire length bound              ``repair_design`` splits a net into pieces of at
                               most 600 um, at placement, at global route and
                               in the ECO (``CNP_MAX_WIRE_LENGTH``). A
                               ``sg13g2_buf_2`` reaches 0.5 ns of slew at the
                               slow corner with 156 fF, which 670 um of Metal5
                               (0.224 fF/um) and a macro pin leave it, under
                               the macro inputs' limit of 0.595 ns. Without
                               the bound, a ``sg13g2_buf_1`` beside a driver
                               drove 179 fF over 1.1 mm to a macro's
                               ``A_REN`` (1.608 ns). A bound of 300 um put
                               1,100 buffers on 690 nets at placement; 600 um
                               puts 266 on 250 nets. The ECO leaves
                               ``sg13g2_buf_1`` out, and buffers any macro
                               input whose driver stands beyond the bound with
                               a ``sg13g2_buf_4`` beside the macro.
Macro lead shift               The folded baseline's branch led by 0.783 ns on
                               placement parasitics at the tree stage and by
                               0.937 ns at sign-off (+0.154 ns), and by
                               0.789 ns at global route against 0.817 ns on
                               the sign-off parasitics before the ECO's
                               balance (+0.028 ns). The tree stage builds the
                               branch to 0.75 ns and the ECO sets 0.90 ns.
Reset length                   A reset reaches the other domain's synchronizer
                               at once and is released there after two
                               ``ring_clk`` edges (80 ns) or four ``clk`` edges
                               (30 ns). 8 ``ring_clk`` periods (320 ns) cover
                               the slower with a factor of four.
Stream FIFO                    Four beats arrive per frame, at most two in a
                               cycle, and one leaves per cycle, so with
                               ``m_axis_tready`` high the FIFO never holds more
                               than three. Eight entries ride out a stall of two
                               frames' beats.
=============================  ================================================

Timing hazards
--------------

1. Macro read: 5.2 to 5.4 ns clock-to-output plus 5% derate leaves about
   1.5 ns, plus the clock lead, for about 145 um of wire and the bank mux.
2. Macro write: the write pins need about 1 ns of hold at the slow corner.
3. Multipliers: a 16 x 16 product needs two stages at the slow corner.
4. S6: a saturation, a shifter, one saturating add and the merge mux in one
   stage. The integrator add was moved into the multipliers' carry-save sums
   for this.
5. Comb loop: one 22-bit add closes every cycle in each lane.
6. Long wires: the ADC sample crosses about 1.2 mm to the multipliers and is
   registered again in each lane; the lanes' full sums cross about 900 um to
   the comb's SUM registers, and the pending write and ``adc_strobe`` reach
   each lane's own copy registers.
