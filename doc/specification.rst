RICH ring-finder tile specification
===================================

The tile is an LFE5U-85F (CABGA554, speed grade 7) that receives the hits of one event
from eight front-end boards, votes every hit into circle-center accumulators for eight
radii, extracts rings by peak search and hit stripping, and sends each event's rings on
a four-lane trigger output link. A host reaches the registers, the channel map, the
circle patterns and the hit spy buffer over Gigabit Ethernet. Tiles take events round
robin, so one tile must sustain 40 kHz of Poisson arrivals with a mean of 32 hits and
three rings per event.

The algorithm is a Hough transform for circles of known radius, a relative of the
receptive-field scheme of the artificial retina tracking processor (*A Specialized
Processor for Track Reconstruction at the LHC Crossing Rate*, section "Principles of the
artificial retina algorithm"). Here a cell is a candidate center, a hit excites every
cell at one radius from it, and rings are the local maxima of the excitation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Clock
     - Function
   * - Link receiver (``link_receiver``)
     - 8
     - ``sclk_link_l`` or ``sclk_link_r``, FIFO read on ``clk_core``
     - IDDRX2F 1:4 deserializer, DELAYF eye scan, comma word alignment, 8b/10b decode,
       frame CRC, frame FIFO of 512 x 36 that releases whole good frames
   * - Event builder (``event_builder``)
     - 1
     - ``clk_core``
     - merges the eight frames of one event, event-number rules, time-out, link loss and
       rejoin, channel map of 4096 entries, hit window, spy tap
   * - Radius plane (``radius_plane``)
     - 8
     - ``clk_core``
     - hit FIFO, 16 pattern lanes, two-stage rotation dispatch, skid buffers, 16
       accumulator banks with read-modify-write loops and forwarding, clear sweep
   * - Peak finder (``peak_scan``)
     - 1 (8 slices)
     - ``clk_core``
     - one slice per plane (``scan_slice``) with a first suppression inside each tile and
       a snapshot of the scanned counts in two halves of block RAM; scan sequencer, walk
       over the flagged cells with the 3 x 3 x 3 suppression, pipelined centroid
       refinement and eight strongest candidates per plane in the centre
   * - Ring arbiter (``ring_arbiter``)
     - 1
     - ``clk_core``
     - hit store, candidate list of 32, recount, ring selection, hit stripping, result
       words
   * - Trigger output link (``output_link``)
     - 1
     - ``clk_core`` into ``sclk_link_r``
     - result FIFO, late flag, framing, CRC, 8b/10b, four ODDRX2F lanes
   * - Ethernet register bridge (``eth_bridge``)
     - 1
     - ``clk_eth``, ``clk_rx``
     - RGMII MAC, ARP, IPv4, UDP, host protocol with sessions and replay cache,
       register file, spy readout
   * - SDRAM controller (``sdram_controller``)
     - 1
     - ``clk_sdram``
     - x16 SDR SDRAM, 32 MB spy ring, refresh, spy writer and host reader
   * - Clocks, resets, monitors (``clock_reset``)
     - 1
     - all
     - four PLLs, reference select, edge clocks and dividers, reset sequencing, clock
       monitor, microsecond time base

Clocks
------

The clock table below is the source of the FREQUENCY constraints. The constraint file
``constraints/clocks.lpf`` is generated from it by ``scripts/gen_clocks.py`` and the
check fails if the two differ. The Net column names the net or port that carries the
clock in the top level.

.. list-table:: Clock table
   :header-rows: 1
   :name: clock-table

   * - Clock
     - Net
     - Kind
     - Frequency (MHz)
     - Source
     - Users
   * - experiment clock
     - clk_exp
     - port
     - 40
     - LVDS input on the lower-left GPLL input pair
     - reference select, clock monitor
   * - reference
     - clk_ref
     - net
     - 40
     - glitch-free select of clk_exp and clk_sub
     - PLL A and PLL C reference
   * - left link edge clock
     - eclk_link_l
     - net
     - 120
     - PLL A CLKOP through ECLKSYNCB
     - IDDRX2F of links 0 to 3
   * - right link edge clock
     - eclk_link_r
     - net
     - 120
     - PLL C CLKOP through ECLKSYNCB
     - IDDRX2F of links 4 to 7, ODDRX2F of the output lanes
   * - left link clock
     - sclk_link_l
     - net
     - 60
     - CLKDIVF of eclk_link_l
     - link receivers 0 to 3
   * - right link clock
     - sclk_link_r
     - net
     - 60
     - CLKDIVF of eclk_link_r
     - link receivers 4 to 7, output link lanes
   * - core clock
     - clk_core
     - net
     - 75
     - PLL A CLKOS
     - builder, planes, peak finder, arbiter, output framing
   * - oscillator
     - clk_osc
     - port
     - 25
     - local oscillator on a GPLL input of the upper-left PLL
     - PLL B and PLL D reference
   * - substitute reference
     - clk_sub
     - net
     - 40
     - PLL D
     - reference select, time base
   * - Ethernet clock
     - clk_eth
     - net
     - 125
     - PLL B CLKOP
     - MAC transmit, bridge, registers, clock monitor
   * - Ethernet transmit clock
     - clk_eth90
     - net
     - 125
     - PLL B CLKOS, 90 degrees
     - RGMII TXC pin
   * - RGMII receive clock
     - rgmii_rxc
     - port
     - 125
     - RGMII RXC on a PCLK input
     - MAC receive
   * - SDRAM clock
     - clk_sdram
     - net
     - 100
     - PLL B CLKOS2
     - SDRAM controller, read capture
   * - SDRAM pin clock
     - clk_sdram_ph
     - net
     - 100
     - PLL B CLKOS3, phase from the SDRAM budget
     - SDRAM CLK pin

Time base
~~~~~~~~~

Latencies are measured on a time base of microseconds. A 24-bit count on ``clk_sub``
advances every 40 cycles, so it keeps its rate through a loss of the experiment clock, and
no reset clears it. It wraps after 16.8 s, and two times are always compared through their
difference modulo 2^24. The count leaves the clock unit as a registered Gray code. Every
clock that reads it has its own synchronizer (``time_base_sync``) of two flip-flops per bit
and a registered decode, so a reader sees each count two to three of its own cycles after
the Gray register, plus the routing delay, and never a value between two counts.

.. list-table:: Time base readers
   :header-rows: 1

   * - Clock
     - Readers
   * - ``sclk_link_l``
     - receivers 0 to 3
   * - ``sclk_link_r``
     - receivers 4 to 7, output link

Link frame
----------

Each front-end board sends one frame per event on one LVDS pair at 240 Mb/s. The line
code is 8b/10b (IEEE 802.3 clause 36 code groups), bit ``a`` of each code group first.
A frame is a sequence of characters:

.. list-table::
   :header-rows: 1

   * - Field
     - Characters
     - Content
   * - start
     - 1
     - K27.7
   * - hit words
     - 4 each, most significant byte first
     - one 32-bit hit word per hit, 0 to 255 hits
   * - end marker
     - 1
     - K29.7
   * - end-of-event word
     - 4, most significant byte first
     - event number and hit count
   * - CRC
     - 2, most significant byte first
     - CRC-16 over the hit words and the end-of-event word
   * - idle
     - at least 2
     - K28.5 commas between frames

.. list-table:: Hit word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:29
     - board (0 to 7)
   * - 28:20
     - channel (0 to 511)
   * - 19:16
     - reserved, sent as 0 and ignored
   * - 15:0
     - hit time in front-end time units, unsigned

.. list-table:: End-of-event word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - event number, modulo 2^16
   * - 15:8
     - reserved, sent as 0 and ignored
   * - 7:0
     - hit count of the frame

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no reflection,
no final XOR) over the bytes of the hit words and the end-of-event word in the order
sent. Every board sends a frame for every event, empty or not. A 128-hit frame is 521
characters or 21.7 us at 24 Mcharacters/s.

Link receiver
-------------

The receiver deserializes the pair with an IDDRX2F (four bits per ``sclk_link`` cycle),
finds the eye with a DELAYF, aligns code groups on the comma, decodes 8b/10b and parses
frames. It writes each frame into its 512 x 36 FIFO and makes the frame visible to the
read side only when the frame is complete and good, so the event builder never sees part
of a frame. A frame is good when every character decodes without a code or disparity
error, the K-codes appear only where the format allows, the hit count in the end-of-event
word equals the number of hit words, and the CRC matches. The header word and the stamp
word are written into two slots reserved at the start of the frame, so they are read
ahead of the hits. A frame of ``n`` hits takes ``n + 2`` FIFO words.

The 8b/10b decode is a table of 1024 entries in one DP16KD per receiver, loaded with the
bitstream. The code group chosen by the gearbox is its address, so the address register
of the block RAM is the character register. Each entry holds the data byte and the K
flag, and for either running disparity a code error flag, a disparity error flag (a code
group of the other disparity only) and the running disparity after the character. After
a code error the running disparity follows the ones count of the code group: positive
above five, negative below five, unchanged at five. The current running disparity picks
one of the two results a cycle later, so the disparity loop holds only a 2:1 choice.

.. list-table:: FIFO word (36 bits)
   :header-rows: 1

   * - Bits
     - Header word
     - Stamp word
     - Hit word
   * - 35:34
     - 2'b01
     - 2'b10
     - 2'b00
   * - 33
     - a frame was dropped since the last frame released
     - 0
     - 0
   * - 32
     - 0
     - 0
     - 0
   * - 31:24
     - end-of-event word, bits 31:24
     - 0
     - hit word, bits 31:24
   * - 23:0
     - end-of-event word, bits 23:0
     - stamp
     - hit word, bits 23:0

The receiver takes ``time_now``, the 24-bit time base in microseconds, synchronized and
decoded to binary in its own ``sclk_link`` domain. It samples ``time_now`` when the last
character of each hit word is decoded, and the stamp of a frame is the sample of its last
hit word. A frame without hits is stamped when the last character of its end-of-event
word is decoded. The sample is taken more than 6 and at most 8 ``sclk_link`` cycles (100
to 133 ns) after the last bit of that character reaches the pin. The path holds the
DELAYF, the capture and the two output registers of the IDDRX2F, the bit register of the
gearbox, the character register in the decode table and the two registers after it. The
figure is measured by ``link_receiver_tb`` on every good frame of its run, where the stamp
lies 6 or 7 cycles past the ``time_now`` value at the pin, with the IDDRX2F model of the
simulation library. The synchronizer of the time base adds its own delay.

A frame that fails, or that does not fit in the free space of the FIFO, is dropped whole.
The next released header carries the dropped bit. Every frame that the parser ends is
counted once, by its outcome. A frame ends at its first fault. At the CRC characters the
hit count is checked first, then the CRC, then the room in the FIFO.

.. list-table:: Frame outcomes (``RECEIVER_COUNT[i][k]``)
   :header-rows: 1

   * - k
     - Outcome
     - Frames
   * - 1
     - code error
     - a code or disparity error inside the frame, a K-code other than K27.7, K28.5 and
       K29.7, K29.7 after the end marker, or the link going down during the frame
   * - 3
     - length error
     - K27.7 or K28.5 inside the frame (the frame is cut, and K27.7 starts the next), K29.7
       inside a hit word, more than 255 hit words, or a hit count in the end-of-event word
       that differs from the number of hit words
   * - 2
     - CRC error
     - a CRC that does not match
   * - 4
     - overflow
     - a good frame that did not fit in the free space of the FIFO
   * - 0
     - released
     - a good frame written whole into the FIFO

The counters are 32 bits wide on ``clk_core`` and wrap, and they are kept in the counter
bank (section "Statistics counters"). Each frame end crosses from the link clock as a
toggle and reaches the bank as a pulse within five ``clk_core`` cycles of the decode of
the frame's last character, so a read that starts 105 ``clk_core`` cycles after that decode
counts the frame. The parser is held while the FIFO crossing is held for a link
or core reset, so a frame cut by either reset, and anything received while the link is
down, is not counted. A link reset leaves the counts unchanged, and a core reset clears
them.

Alignment runs after every link reset, power-up included, and whenever the link goes
down. The receiver loads DELAYF tap 0 and scans all 128 taps. At each tap it lets 8
characters pass while the step settles and then counts code errors over a dwell of 64
characters. A tap other than 0 is also bad when the comma alignment moves during its
settle or dwell, because the step then carried the sampling point across a bit edge, which
a quiet line shows without any code error. The receiver steps to the center of the widest
run of good taps, aligns on the comma and is up after 16 commas without a code error.
When no tap is good, or the 16 commas do not arrive within 1,024 characters, it scans
again. A link is therefore never up before its eye has been measured, and it keeps no tap
from an earlier alignment. The link goes down after 4 code errors within 256 characters
or when no comma has been seen for 4096 characters. ``link_up`` is a register in the link
clock domain that the core reads through a two-flop synchronizer.

.. list-table:: Alignment time on a good line
   :header-rows: 1

   * - Step
     - Time (us)
     - Derivation
   * - scan
     - 384.0
     - 128 taps of 72 characters at 24 Mcharacters/s
   * - tap steps and records
     - 2.1
     - one ``sclk_link`` cycle per tap
   * - step to the center
     - 8.5
     - at most 127 steps of 4 ``sclk_link`` cycles
   * - comma check
     - 42.7
     - at most 1,024 characters
   * - total from reset release or link down to link up
     - 437.3
     -

``link_receiver_tb`` measures at most 409.4 us from the end of a link reset to link up,
on a link that comes up on the link test pattern, whose commas come every 32 characters
(393 us on idles). After
a clock loss the link domains are released within 231.6 us of the clock's return (clock
and reset plan, section "Clock loss and recovery"), so the links are up again within
669 us, inside the 1 ms of the requirements. The comma check needs 16 idle characters
within 1,024. A link at 40 kHz carries about 26 characters per event of 600, so the check
fails only in a long burst of large frames, after which the receiver scans again.

Every scan ends with an outcome, and the receiver keeps the result of the last scan that
ended in registers of its own ``sclk_link`` domain. A scan ends at the end of the tap
sweep when no tap is good, and otherwise at the end of the comma check, whether the link
comes up or not. A scan cut by a link reset does not end and leaves the result unchanged.
The core keeps a copy of the last result of every link, which a host reads as
``LINK_EYE[i]`` together with the link's present up level.

.. list-table:: ``LINK_EYE[i]``
   :header-rows: 1

   * - Bits
     - Field
     - Content
   * - 31
     - up
     - ``link_up`` of the link through the core's synchronizer, the level of ``STATUS``
       bit ``8 + i``
   * - 30:29
     - outcome
     - 0 no scan has ended since configuration, 1 up (16 commas without a code error at
       the chosen tap), 2 no good tap, 3 comma check failed (16 commas not within 1,024
       characters, or 4 code errors during the check)
   * - 28:21
     - good taps
     - number of good taps of the scan, 0 to 128, inside the widest run or not
   * - 20:14
     - last
     - last tap of the widest run of good taps
   * - 13:7
     - first
     - first tap of the widest run of good taps
   * - 6:0
     - chosen
     - ``first + (last - first) / 2`` rounded down, the tap that the receiver stepped to

With outcome 2 the tap fields and the good taps are 0, and with outcome 0 every bit but
bit 31 is 0. Of two runs of equal width the first is the widest. The fields of one read
always come from one scan.

The result crosses to ``clk_core`` by a four-phase handshake. The receiver loads the
result at the end of the scan, marks it pending and raises the request two ``sclk_link``
cycles later. The core takes the result into its copy and gives one pulse to
``LINK_SCANS[i]`` in the cycle after the request has passed its two-flop synchronizer, and
raises the acknowledge. The receiver then drops the request, and the core drops the
acknowledge when it sees the request low. A request is raised only while the acknowledge
seen in the link domain is low, so each result is taken once. The copy holds the result
within 74 ns of the end of the scan, or 87 ns when the first synchronizer flip-flop
resolves late, plus the route of the request, and the handshake is idle again within
0.3 us. A scan lasts at least 384 us, so a result
never changes while it crosses, and every ended scan gives exactly one pulse. The up
level crosses by its own synchronizer, so bit 31 can show the link up with the previous
result for up to 0.1 us after the scan that brought it up.

The core copy and both ends of the handshake have no reset. They are set to zero when the
device is configured and are kept through core, link and Ethernet resets and through a
clock loss. A link reset neither fakes nor cuts a transfer: a result that was pending
when the reset came still reaches the core. A core reset does not stop the core end
either, so ``LINK_EYE`` takes every result, also during the reset. ``LINK_SCANS`` counts
only the pulses that reach the counter bank after the core reset has ended, so a scan that
ends during a core reset is counted only if its result arrives after the reset, and the
count can be one short of the scans ended since the reset began.

The core also finds every fall of the up level on ``clk_core``, through a second two-flop
synchronizer without reset, and gives one pulse to ``LINK_DROPS[i]`` for it. The link goes
down after 4 code errors within 256 characters, after 4096 characters without a comma, or
by a link reset while it is up. A core reset cannot make a fall, and a fall while the core
is in reset is not counted. A link is down for at least one scan after each fall, so the
pulses of one link are at least 384 us apart, and so are its scan pulses.

Event builder
-------------

The builder reads whole frames from the eight link FIFOs on ``clk_core``. It keeps the
current event number ``E``, a set of active links, and a miss counter for each link. A
frame with event number ``n`` is compared with ``E`` modulo 2^16, with ``d = (n - E)``
taken as a signed 16-bit number.

A frame in a link FIFO is its header word, then its stamp word, then its hit words. The
builder compares the header at the head of the FIFO with ``E`` and then reads the frame
whole, whether it takes or discards it: the header, the stamp word and as many hit words
as the header's hit count gives. A word other than a header at the head of an idle link is
discarded. Words of a frame can arrive with gaps between them. The read strobe of each
link is formed from registers only, and a word is read when the strobe and the valid flag
are both high. A header that the builder takes or discards is read in the cycle after
the decision, and so is a stray word.

.. list-table:: FIFO words as the builder uses them
   :header-rows: 1

   * - Word
     - Bits 35:34
     - Bits used
   * - header
     - 2'b01
     - 33 (dropped bit), 31:16 (event number), 7:0 (hit count)
   * - stamp
     - 2'b10
     - 23:0 (stamp of the frame, time base)
   * - hit
     - 2'b00
     - 31:20 (map address), 15:0 (hit time), 31:0 to the spy tap

.. list-table:: Frame at the head of an active link's FIFO
   :header-rows: 1

   * - Condition
     - Action
   * - ``d = 0``
     - the frame is taken into event ``E``
   * - ``d < 0``
     - the frame is old and is discarded (counted)
   * - ``d > 0``
     - the link has missed ``E``; the frame stays at the head for a later event

Event ``E`` closes when every active link has delivered its frame for ``E`` or holds a
newer frame at its head, or when the time-out expires. The time-out (register
``EVENT_TIMEOUT``, in core cycles) starts when the first frame with ``d >= 0`` of any link
reaches the head of its FIFO. At the close every active link that delivered no frame for
``E`` is marked missing in the event, and its miss counter is incremented. A link that
delivers has its miss counter cleared. A link whose miss counter reaches ``LOSS_LIMIT``
becomes inactive. A link whose receiver reports ``link_up`` low becomes inactive at once.

An inactive link is reactivated by any good frame at the head of its FIFO. If the frame is
for ``E`` it is taken, if it is old it is discarded, and if it is newer it stays at the
head. A reactivated link is waited for at once, in the event already open, so a link
whose first frame back is late for its own event still delivers the next one, and a link
that always delivers last cannot starve. When no link is active, the builder adopts the smallest
event number among the frames that arrive within one time-out of the first, sets ``E`` to
it and marks the next event as a resync. After a close the next event is ``E + 1``,
except when every active link holds a newer frame at its head, in which case ``E`` jumps
to the smallest such event number. Events skipped in this way produce no output frame,
and the output link reports them as lost.

The missing-link mask of an event marks every link that delivered no frame for it,
inactive links included. The miss counter of a link counts only the events that waited
for it. An event for which no frame was taken produces no descriptor and no hit beat.
Its resync and overflow marks move to the next event that is sent, and the output link
counts it as lost. A frame at the head of a link whose ``link_up`` is low, and any frame
while the run bit is off, is discarded and counted, and never reactivates its link. A
frame cut by a link reset is abandoned: the hits already taken stay in the event and the
link is marked missing.

The stamp of a frame is the time base value at which its receiver decoded the frame's last
hit word, or its end-of-event word when the frame has no hit. Of the frames taken into an
event the builder keeps the latest stamp of the frames that carry hits, and the latest
stamp of the frames without hits only while no frame taken into the event carries a hit.
The hit count of the frame's header tells the two apart. Stamp ``a`` is later than stamp
``b`` when ``(a - b)`` modulo 2^24, taken as a signed 24-bit number, is positive. The
stamps of one event lie far less than 2^23 us apart, so the order in which frames are
taken does not change the result. An empty frame that ends after the hits of the other
links therefore never moves the event's stamp. An event whose taken frames were all cut before their stamp word keeps
the latest stamp of the previous event, which can only make the result look older.

Each hit of a taken frame is mapped through the channel map at address
``{board, channel}``. A hit is kept when its map entry is valid and its hit time lies in
the window ``HIT_WINDOW_LOW <= time <= HIT_WINDOW_HIGH``. At most 128 hits are kept per
event, in the order taken. Further hits are dropped and the event is marked truncated.
Frames are taken in the order they become available, so which hits a truncated event
keeps is not defined, and only its header is compared in verification.

The builder sends the kept hits to the eight planes and the arbiter as one broadcast
stream, and an event descriptor to the arbiter at the close. The stream leaves through a
two-entry register stage beside the builder, and a hit beat moves on from it only when
all nine consumers are ready.

.. list-table:: Hit beat (``hit_data``, 14 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 13
     - last beat of the event
   * - 12
     - empty event (no hit in this beat; set only with bit 13 when the event kept no hit)
   * - 11:6
     - y
   * - 5:0
     - x

.. list-table:: Event descriptor (``event_data``, 64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - event number
   * - 47:40
     - missing-link mask (bit i for link i)
   * - 39
     - truncation
   * - 38
     - overflow (a link dropped a frame since the previous event, for lack of room or
       because it failed its checks)
   * - 37
     - resync
   * - 36:32
     - reserved, 0
   * - 31:24
     - kept hit count (0 to 128)
   * - 23:0
     - latest stamp of the frames taken into the event, time base (1 us)

The builder takes no frame while the run bit is off or the core is not ready. Frames that
reach the head of a FIFO then are discarded and counted. The run bit (ANDed with the
core's ready flag) passes a register in ``trigger_core`` and one in the builder, and the
builder's settings pass one register, so a change takes effect up to two cycles later.

The close is decided in stages. Per-link flags (delivered or newer frame at the head,
survivor, newer survivor, present) are registered in one cycle, reduced in the next,
and the minima of the jump and the adoption are formed over three more. The close or the
adoption is armed only when these flags have not moved for four cycles and in the cycle
before, no frame is being taken or waits to be taken, and no link is being reactivated.
A close also waits until the arbiter has taken the previous descriptor. The close or the
adoption acts in the armed cycle, which starts no take and reactivates no link. The flags
therefore still hold in the cycle of the close. Only a frame whose header reaches the head
of its FIFO in the cycle of the close, or on an active link in the cycle before, is
compared with the next event. A frame of ``E`` is then discarded as old, and on an active
link that can only be a second frame for ``E``. A close follows the last word read for
its event by at least six cycles, against the 1,875 cycles between events at 40 kHz.

A returning link (inactive, ``link_up`` high again) whose first frame reaches the head of
its FIFO in the cycle before the armed cycle is reactivated there, which holds off the
close, and it is waited for in ``E``. A frame for ``E`` then joins ``E``, and a frame for
``E + 1`` stays at the head, so ``E`` counts the link as missing. When the frame reaches the
head in the cycle of the close or later, the close acts without the link. A frame for
``E`` is then discarded as old and counted, a frame for ``E + 1`` is taken into ``E + 1``,
and the link is reactivated in the next cycle and waited for in ``E + 1``. No frame is
lost or taken twice at any of these timings (``event_builder_tb``, test
``builder_rejoin_at_close``).

The spy tap copies each taken frame, mapped or not, to the spy FIFO when the FIFO has room
for all of it and no skipped frame waits to be counted. Otherwise it skips the frame,
counts it in ``SPY_GAPS``, and, when the FIFO has room for one word, writes one gap
marker. The marker counts this frame and the frames skipped before it that no marker has
counted, at most 65,535. Frames beyond 65,535, and frames skipped while the FIFO has no
room even for a marker, wait for a later marker. While any frame waits, no frame is
copied, so the next taken frame is skipped even when it fits, and its marker counts it
with those waiting. A stretch of more than 65,535 frames is therefore counted by the
markers of the frames that follow it: each carries 65,535 frames until fewer wait, and the
last carries the rest. The tap's count of waiting frames is 32 bits wide and wraps with
``SPY_GAPS``, so between resets the markers add up to the frames that ``SPY_GAPS`` counts,
modulo 2^32, once no frame waits. A marker of the tap never counts 0 frames
(``event_builder_tb``, test ``builder_spy_long_stretch``). The tap never holds the
builder. The copy is the tap's header word and the hit words; the stamp word is not
copied.

Grid, banks and patterns
------------------------

Hits map to a 64 x 64 grid of cells ``(x, y)``. The accumulator of a cell for one radius
is held in bank ``4 (y mod 4) + (x mod 4)`` at address ``16 (y div 4) + (x div 4)``. Each
plane has sixteen banks, one DP16KD each, organized as 256 words of 9 bits of which the
lower 8 hold the count.

The pattern of radius ``R`` is the set of offsets ``(dx, dy)`` with
``(R - 1/2)^2 <= dx^2 + dy^2 < (R + 1/2)^2``, which for integers is
``R^2 - R + 1 <= dx^2 + dy^2 <= R^2 + R``. A hit ``(hx, hy)`` votes for the cell
``(hx + dx, hy + dy)`` of every entry ``(dx, dy)`` of its plane's pattern, and votes for
cells outside the grid are dropped. The patterns of the rule are symmetric, so with them
the count of a cell is the number of kept hits that satisfy the rule about it. A loaded
pattern that is not symmetric is used as it stands.

A pattern is split into sixteen lane lists by ``lane = 4 (dy mod 4) + (dx mod 4)``, each
list in ascending order of ``(dy, dx)``. For a hit at ``(hx, hy)`` every vote of lane
``(a, b)`` lands in bank ``4 ((hy + b) mod 4) + ((hx + a) mod 4)``, so a hit sends at most
one vote per bank per cycle. A hit takes ``VOTE_CYCLES`` cycles of its plane, the length
of the longest lane list. A lane list holds up to 16 entries.

.. list-table:: Pattern entry (13 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 12
     - valid
   * - 11:6
     - dy, two's complement
   * - 5:0
     - dx, two's complement

The default radii are 8 to 15 cells in planes 0 to 7. Their longest lane lists are 4, 8,
8, 6, 8, 8, 12 and 8 entries. A set of radii is legal when the radii are strictly
increasing from plane 0 to plane 7, each lies between 2 and 31, and the longest lane list
of each is at most 16. The host writes each plane's radius, vote cycles and pattern
entries together, and the tile uses them without further check. The default patterns,
the default channel map and the legal radius check are produced by
``model/patterns.py``.

Radius plane
------------

A plane votes the hits of one event, then gives its bank ports to the scan.

The plane reads its hit FIFO (64 hits) one hit per ``VOTE_CYCLES`` cycles. The broadcast
reaches each plane through a two-entry register stage of its own, so each ready that the
broadcast stage combines is a register in its plane. In cycle
``k`` of a hit, lane ``l`` issues entry ``k`` of its list when that entry is valid and
its target cell is on the grid. The two-stage rotation by ``hx mod 4`` and ``hy mod 4``
routes the sixteen lane outputs to the sixteen banks. Each bank has a skid buffer in
front of its read-modify-write loop. When any bank is not ready the lane sequencer holds
all sixteen lanes, and no vote is dropped or duplicated.

The read-modify-write loop reads the count, adds one and writes it back. A vote that
reads an address for which a write is still in flight takes the newest count of that
address from the loop instead of the bank, so two votes for one cell are both counted,
whatever their spacing. The outcome of any sequence of votes is the number of votes per
cell and does not depend on their order or timing.

A bank is not ready while its ports are owned by the scan or the clear sweep, and, with
the test register ``STALL_TEST`` nonzero, in cycles chosen with probability
``STALL_TEST / 256`` by a pseudo-random sequence of its plane, which bank b follows b
cycles late.

The vote of an event ends when the plane has read the event's last beat and every hit
FIFO entry of that event, lane, skid buffer and loop stage is empty. The plane then
asserts ``vote_done`` and reads no further hit until the scan of the event has ended. The
scan starts only when all eight planes assert ``vote_done``.

Scan and candidates
-------------------

The scan reads the sixteen banks of all eight planes in lockstep, one address (an aligned
4 x 4 tile of cells) per cycle, in ascending address order, 256 cycles in all, and writes
zero behind each read. After the scan every accumulator is zero. After a core reset the
planes write zero to every address (the clear sweep, 256 cycles) before the core is
ready.

A cell ``(p, x, y)`` of plane ``p`` is a candidate when its count ``c`` is at least
``PEAK_THRESHOLD`` and every other cell of its 3 x 3 x 3 neighborhood (planes ``p - 1``
to ``p + 1``, cells ``x - 1`` to ``x + 1`` and ``y - 1`` to ``y + 1`` that exist) has a
count below ``c``, or equal to ``c`` and a larger key ``(p, y, x)`` in lexicographic
order. Each plane keeps its eight strongest candidates, ordered by count descending and
then by ``(y, x)`` ascending.

The refinement uses the counts ``w(i, j)`` of the 3 x 3 window of the candidate's own
plane, ``i, j`` in ``{-1, 0, 1}``, with cells off the grid counted as zero, and the raw
counts ``c_lo`` and ``c_hi`` of the same cell in planes ``p - 1`` and ``p + 1`` (zero
beyond plane 0 or 7). With

* ``S = sum w``, ``Sx = sum i w``, ``Sy = sum j w``
* ``T = c_lo + c + c_hi``, ``N = c_hi (R[p+1] - R[p]) - c_lo (R[p] - R[p-1])``
* ``round(a, b) = sign(a) floor((32 |a| + b) / (2 b))``, which rounds ``16 a / b`` to the
  nearest integer, halves away from zero

the refined values, in sixteenths of a cell, are

* ``x16 = clamp(16 x + round(Sx, S), 0, 1023)``
* ``y16 = clamp(16 y + round(Sy, S), 0, 1023)``
* ``r16 = clamp(16 R[p] + round(N, T), 0, 1023)``

where ``R[p]`` is the plane's radius register. The terms with ``R[p-1]`` or ``R[p+1]``
are zero at the ends.

.. list-table:: Candidate beat (``candidate_data``, 57 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 56
     - last beat of the event
   * - 55
     - empty event (no candidate; set only with bit 56)
   * - 54:52
     - plane
   * - 51:46
     - x
   * - 45:40
     - y
   * - 39:32
     - count
   * - 31:30
     - reserved, 0
   * - 29:20
     - x16
   * - 19:10
     - y16
   * - 9:0
     - r16

The candidates of one event leave in any order, ending with a beat that has bit 56 set.

Snapshot and walk
~~~~~~~~~~~~~~~~~

The peak finder copies the counts of every scan into a snapshot of two halves in block
RAM, so that one event can be walked while the next is scanned. A scan starts when all
eight planes assert ``vote_done`` and at most one half holds an event whose walk has not
yet made its last read of the snapshot. It takes the other half and samples
``PEAK_THRESHOLD`` and the radius registers in its first cycle. A half is free again at
the last read of its walk, before the last candidates of that event are refined and
sent. The lists of eight candidates per plane hold one event, so the walk of an event
starts only after the last beat of the event before has been taken.

While the scan reads a tile, every hot cell (count at least ``PEAK_THRESHOLD``) is
compared with its neighbours inside the same 4 x 4 tile: the cells to its left, right,
above and below in its own plane, and the same cell in planes ``p - 1`` and ``p + 1``. A
cell that one of them beats under the candidate rule (a neighbour with a smaller key
``(p, y, x)`` beats it on an equal count, one with a larger key only on a larger count)
cannot be a candidate and is not flagged. The walk visits the tiles that hold a flagged
cell in ascending scan address, the flagged cells of a tile in ascending order of
``4 (y mod 4) + (x mod 4)`` and the flagged planes of a cell in ascending order, one
flagged cell-plane per cycle, and applies the full rule to each from the snapshot.

The snapshot and the first suppression are divided by plane, so that the counts stay
beside the banks that produce them. Each plane has a slice (``scan_slice``) that registers
the plane's counts, writes them into its own snapshot of four DP16KD and flags the
plane's cells. The centre holds the scan sequencer, the walk, the tile flag memories, the
evaluation, the refinement and the lists, and is meant to be placed between planes 3 and
4. Slice ``p`` takes the counts of plane ``p + 1`` from that slice through a register,
compares each cell with the same cell of plane ``p + 1`` and returns the 16 outcomes
through another register, so each pair of planes is compared once.

The tile flags and the window reads reach the centre on two chains of registers that
move one slice per cycle, from slice 0 up to slice 3 and from slice 7 down to slice 4.
Each slice holds its own part back by the number of slices beyond it on its chain, so a
tile or a window leaves both chains complete in one cycle. On the window chain slice
``p`` puts its read, gated by the token's planes, on lane ``p mod 3``. The centre merges
the two chains and turns the lanes into planes ``p - 1``, ``p`` and ``p + 1``. The
snapshot commands and the plane gates reach every slice through two registers.

.. list-table:: Peak finder latencies
   :header-rows: 1

   * - Path
     - Cycles
   * - counts at ``scan_counts`` to their tile flags at the centre
     - 8
   * - snapshot command at the centre to the read data at the slices' gates
     - 4
   * - token of the walk to the counts of its three planes in the centre's band registers
     - 9

A scan writes all ports of the snapshot and, six cycles behind, of the tile flag
memories. The walk makes no read of either for 264 cycles, starting three cycles after
``scan_own`` rises, whichever half it walks. Reads already made are kept.

With ``candidate_ready`` held high, the time from the fall of ``scan_own`` to the
acceptance of the last beat is

``T = 22 + sum over tiles of max(f, 2) + 37 + N + 1`` cycles

where ``f`` is the number of flagged cell-planes of a tile, summed over the tiles that
hold one, and ``N`` the number of candidates sent. An event without a flagged cell takes
16 cycles. A scan of the next event that starts writing before the last read of the walk
adds its 264 cycles, less any part of them before the walk's first read. The send waits
while ``candidate_ready`` is low. No two flagged cells of a tile are compared neighbours,
so at most 64 of its 128 cell-planes are flagged and no walk takes more than
22 + 16,384 + 37 + 64 + 1 = 16,508 cycles (220 us at 75 MHz). At a threshold of 6 an
event of 128 hits casts at most 128 x 572 votes over the default patterns and has at
most 12,202 hot cell-planes, so its walk takes at most 22 + 12,202 + 256 + 37 + 64 + 1 =
12,582 cycles.

Ring arbiter
------------

The arbiter pairs each event descriptor with the event's hits from its hit store (512
hits) and the event's candidates, in event order. It keeps the 32 strongest candidates,
ordered by count descending and then by ``(p, y, x)`` ascending, and gives each kept hit a
live bit. A hit ``(hx, hy)`` lies in the band of width ``w`` about a circle ``(x16, y16,
r16)`` when ``max(r16 - w, 0)^2 <= (16 hx - x16)^2 + (16 hy - y16)^2 <= (r16 + w)^2``,
all lengths in sixteenths of a cell. The circle of a candidate is its refined center and
radius. The arbiter repeats three steps.

1. Recount. The strength of every candidate not yet taken is the number of live hits in
   the band of width ``RANK_BAND`` about its circle.
2. Select. The strongest candidate is taken, ties going to the smallest ``(p, y, x)``.
   The loop stops when its strength is below ``RING_THRESHOLD`` or when eight rings have
   been taken.
3. Strip. Every live hit in the band of width ``STRIP_WIDTH`` about the taken circle
   loses its live bit, and the candidate is retired.

The taken rings then share the hits. Every kept hit, live or not, goes to the taken ring
with the smallest ``|(16 hx - x16)^2 + (16 hy - y16)^2 - r16^2|`` among those whose band
of width ``SHARE_BAND`` holds it, ties going to the ring taken first. A ring that holds at
least ``REPORT_THRESHOLD`` hits is reported with that number as its count, and the others
are dropped. Reported rings keep the order in which they were taken.

The arbiter copies ``RING_THRESHOLD``, ``STRIP_WIDTH``, ``RANK_BAND``, ``SHARE_BAND`` and
``REPORT_THRESHOLD`` from the core's configuration copy in the cycle in which it begins an
event, once the event's hits, candidates and descriptor are all in, and works on the event
with these copies, so one event sees one set. The defaults (rank band 16, sharing band
12, report threshold 8) were chosen from the model's statistics and are given in the ring
extraction settings below, and at these values the tile's output is that of release 2.0.
The arbiter then sends the
result to the output link: a header beat and one beat per ring. The header beat carries
the output frame header with the late flag and the lost-event field zero, and with the
event's time stamp from the descriptor in bits 23:0.

.. list-table:: Arbiter cycles per event, from the last candidate to the last result word
   :header-rows: 1

   * - Event
     - Cycles
   * - no candidate
     - 5
   * - ``N`` candidates, ``h`` hits, ``T`` rings taken
     - ``12 + 4 N + R + 24.5 P + 3.75 T ceil(h / 16)``
   * - ``Q`` of them reported, beside the loop
     - ``2.2 + 10.1 Q`` more to the last result word
   * - 32 hits, 16 candidates, 3 rings (testbench)
     - 351
   * - 128 hits, 32 candidates, 8 rings (testbench)
     - 2,524

Here ``P = T + 1`` passes (``T`` when eight rings are taken) and ``R`` is the sum over the
passes of ``ceil(h / 16)`` times the candidates not yet taken. The formula is a
least-squares fit to 1,500 model events run one at a time through the unit testbench
(rms error 9 cycles, mean 298), made before the quality word, which adds the second row
(section Cycles of the quality word). The arbiter uses 35 MULT18X18D (two per recount
lane, two in the sharing unit and one for the quality) and 2 DP16KD (hit store and
candidate list). The member hits, the best error of every hit, the circles of the
candidates and the error sums of the rings are in distributed RAM.

The formula and the two testbench events are measured at the default settings.
``RANK_BAND``, ``STRIP_WIDTH``, ``RING_THRESHOLD`` and ``REPORT_THRESHOLD`` decide which
rings are taken and reported, which ``T`` and ``Q`` count, but not the cycles of a pass or
of a ring. The cycles of the sharing step also grow with ``SHARE_BAND``.

Sharing cycles
~~~~~~~~~~~~~~

The sharing step sends each taken ring's rows of 16 hits through the band test and queues
every row with its band for the member serializer, which passes one member a cycle. The
serializer spends one cycle taking a row from its queue and then one cycle for each member
of the row, or one cycle when the row has none, so a row takes ``1 + max(m, 1)`` cycles,
``m`` being the row's kept hits in the ring's sharing band. The band tests run ahead of
the serializer and the error pipeline follows it, so the serializer sets the length of
the step, ``T ceil(h / 16)`` rows of 2 to 17 cycles. A wider band gives more members and
so more cycles.

Whatever the band, the serializer takes at most 17 cycles a row, 1,088 for eight rings of
128 hits. Between two values of ``SHARE_BAND`` only ``m`` changes, so an event at
``SHARE_BAND`` 15 spends at most 15 cycles a row more than at 12, at most
``15 T ceil(h / 16)`` cycles, which is 960 cycles or 12.8 us at 75 MHz. Each ring that the
wider band brings over the report threshold adds its 13 divider cycles beside the loop
(section Cycles of the quality word).

The event below reaches both bounds. It can be run through the arbiter's unit testbench.

.. list-table:: Largest sharing event
   :header-rows: 1

   * - Item
     - Value
   * - hits
     - 128, sixteen copies of each of (41, 38), (23, 38), (41, 26), (23, 26), (38, 41),
       (26, 41), (38, 23) and (26, 23), each at ``d^2 = 29,952`` from (512, 512)
   * - candidates
     - eight, planes 0 to 7, each at cell (32, 32) with count 20 and circle
       (512, 512, 160)
   * - radius registers
     - 8 to 15 (the defaults)
   * - settings
     - ``RING_THRESHOLD`` 6, ``STRIP_WIDTH`` 12, ``RANK_BAND`` 16, ``REPORT_THRESHOLD`` 8
   * - ``SHARE_BAND`` 12
     - eight rings taken in plane order, each of strength 128. No hit lies in a sharing
       band (``172^2 = 29,584``), so there are 0 member beats and 128 serializer cycles,
       and the header reports no ring
   * - ``SHARE_BAND`` 15
     - the same eight rings. Every hit lies in every sharing band (``175^2 = 30,625``),
       so there are 1,024 member beats and 1,088 serializer cycles. The first ring wins
       every hit on the tie and is reported with count 128 and quality 218 (``e = 4,352``,
       ``S = 557,056``), and the other seven hold none

Every hit lies inside the rank band (``176^2 = 30,976``) and outside the strip band, so
every candidate keeps its strength of 128 after each strip. The cycle formula and the
rate runs hold at the default band. At ``SHARE_BAND`` 15 the extra cycles delay the event
and those queued behind it, and a result delayed past ``LATE_LIMIT`` is flagged (section
Late flag).

Quality word
~~~~~~~~~~~~

Every reported ring carries a quality ``q`` in bits 15:0 of its ring word, the mean
distance of its member hits from its circle in 1/256 of a cell. The members are the hits
that the sharing gives to the ring, and the error of a member is the one that the sharing
compares,

``e = (16 hx - x16)^2 + (16 hy - y16)^2 - r16^2``

with ``(x16, y16, r16)`` the ring's circle. With ``n`` the ring's count and ``S`` the sum
of ``|e|`` over its members,

``q = min(65535, floor((16 S + r16 n) / (2 r16 n)))``

which is ``8 S / (r16 n)`` rounded to the nearest integer, halves rounded up. Because
``d - r = e / (d + r)``, ``|e| / (2 r16)`` gives the distance from the circle in sixteenths
to within ``|d - r| / (2 r)`` of it, which inside a sharing band of width ``B`` is at most
``B / (2 r16)``. At the default radii (``r16 >= 128``) that is under 5 % at the default
band and under 6 % at a band of 15.

Each hit adds its ``|e|`` only to the ring that holds it after the sharing, with its
error about that ring. A hit that a later ring wins from an earlier one counts for the
later ring alone (example 3 below).

Release 1.x sends zero in bits 15:0. From the release that computes the quality,
``VERSION`` reads 0x00020000 or more, so a host can tell a computed zero from the zero
field.

Ranges and widths
^^^^^^^^^^^^^^^^^

The sharing band of width ``B = SHARE_BAND`` about ``r16`` holds a hit when
``max(r16 - B, 0)^2 <= d^2 <= (r16 + B)^2``, with ``d^2 = (16 hx - x16)^2 + (16 hy -
y16)^2``. The rank and strip bands have the same form with ``RANK_BAND`` and
``STRIP_WIDTH``, which reach 63, while ``B`` reaches 15. The outer edge gives the largest
error of a member, ``|e| <= 2 B r16 + B^2``, because the inner edge gives ``2 B r16 - B^2``,
or ``r16^2`` when ``r16 < B``.

The refined radius is a weighted mean of the radius registers of the candidate's plane
and its two neighbour planes, rounded to a sixteenth, so ``16 min R <= r16 <= 16 max R``
over those planes. ``RADIUS[p]`` holds 5 bits, so ``r16 <= 496`` whatever the host
writes, and a legal radius set (2 to 31, strictly increasing) gives ``32 <= r16 <= 496``.
The candidate beat carries 10 bits of radius, so the arbiter's unit testbench can drive
``r16`` up to 1023, and every width of the arbiter holds for that as well. An event keeps
at most 128 hits and ``REPORT_THRESHOLD`` is at least 1, so ``1 <= n <= 128`` in a
reported ring. The largest values come at ``B = 15`` (63 for the other bands), the
largest ``r16`` and ``n = 128``.

.. list-table:: Largest values of the band and quality arithmetic
   :header-rows: 1

   * - Quantity
     - Tile, ``r16 <= 496``
     - Unit testbench, ``r16 <= 1023``
     - Arbiter register
   * - rank or strip band root ``r16 + 63``
     - 559 (10 bits)
     - 1,086 (11 bits)
     - 11 bits
   * - its square, the band limit
     - 312,481 (19 bits)
     - 1,179,396 (21 bits)
     - 22 bits
   * - sharing band root ``r16 + 15``
     - 511 (9 bits)
     - 1,038 (11 bits)
     - 11 bits
   * - its square
     - 261,121 (18 bits)
     - 1,077,444 (21 bits)
     - 22 bits
   * - ``r16^2``
     - 246,016 (18 bits)
     - 1,046,529 (20 bits)
     - 22 bits
   * - ``|e| = 2 B r16 + B^2``
     - 30 x 496 + 225 = 15,105 (14 bits)
     - 30 x 1023 + 225 = 30,915 (15 bits)
     - 15 bits
   * - ``S``, 128 members
     - 1,933,440 (21 bits)
     - 3,957,120 (22 bits)
     - 22 bits
   * - dividend ``16 S + r16 n``
     - 30,935,040 + 63,488 = 30,998,528 (25 bits)
     - 63,313,920 + 130,944 = 63,444,864 (26 bits)
     - not formed
   * - ``r16 n``
     - 63,488 (16 bits)
     - 130,944 (17 bits)
     - 17 bits
   * - divisor ``2 r16 n``
     - 126,976 (17 bits)
     - 261,888 (18 bits)
     - not formed
   * - quotient ``16 S / (r16 n)``
     - 592 with a legal radius set, 4,080 for any ``r16 >= 1`` (12 bits)
     - 4,080 (12 bits)
     - 12 bits
   * - ``q``
     - 296 with a legal radius set, 2,040 for any ``r16 >= 1`` (11 bits)
     - 2,040 (11 bits)
     - 12 bits

The quotient is bounded member by member. Every ``|e|`` is at most ``2 B r16 + B^2``, so
``16 S / (r16 n) <= 32 B + 16 B^2 / r16`` whatever ``n`` is, which is 4,080 at
``r16 = 1`` and ``B = 15`` and 592 at ``r16 = 32``. A band of 16 would give 4,608 at
``r16 = 1``, past the twelve bits of the divider, so ``SHARE_BAND`` ends at 15. With every
member at the edge of the band, ``q = floor(16 B + 8 B^2 / r16 + 1/2)``. At the default band
of 12 that is 194 at ``r16 = 496``, 228 at ``r16 = 32`` and 1,344 at ``r16 = 1``, and at
a band of 15 it is 244, 296 and 2,040.

The limit of 65535 acts only when ``r16 = 0``. The divisor is then zero and ``q`` is 65535,
whatever ``S`` is. A refined radius of zero needs a ``RADIUS`` register of 0 in the
candidate's plane or a neighbour plane, which no legal radius set has. ``n`` is never zero
in a reported ring. A divider may therefore compute eleven bits of ``q`` and give 65535
when ``q`` would exceed 2047, which agrees with the rule for every input that the tile can
produce.

Cycles of the quality word
^^^^^^^^^^^^^^^^^^^^^^^^^^

The sharing unit keeps ``S`` of each taken ring by subtraction on a move. A ring's own
errors are added up as its members pass, and the total is written one cycle after its
last member. When a later ring takes a hit away, the hit's error about the earlier ring
is subtracted from that ring's sum. A pass over the best errors after the sharing would
cost a cycle per kept hit and would race the next event's hit load, which clears the
same entries.

At the report a MULT18X18D forms ``r16 n``, and two cycles later the sum and the product
are queued for one serial divider shared by the rings. It forms the twelve quotient bits
of ``16 S / (r16 n)``, one a cycle, and rounds them half up, which gives ``q``. It gives
65535 when ``r16`` is zero. Because ``|e| <= 2 B r16 + B^2 < 256 r16`` for ``B <= 15`` and
``r16 >= 1``, the quotient stays below 2^12, so the first partial remainder,
``floor(16 S / 2^12)``, is below the divisor. The error (15 bits), ``S`` (22 bits) and ``r16 n`` (17 bits) are sized
for every band and for any ``r16`` that the candidate beat can carry, up to 1023, so the
arbiter's unit testbench may drive radii beyond the 496 of the registers.

The divider takes 13 cycles per reported ring and starts three cycles after the report
of the first. The header beat leaves at once and each ring beat as soon as its quality is
ready. The report of the next event waits until the last ring beat of the event before
has been loaded, so the next event's hit load and passes run beside the divider. The
arbiter's loop, which limits back-to-back events, grows only by the final write of the
sums, 1.4 cycles on average for an event that takes a ring (0 to 5). The last ring word
comes ``2.2 + 10.1 Q`` cycles later than without the quality word, ``Q`` being the rings
reported, with an rms error of 1.2 cycles over the 1,500 events of the fit above.

Examples
^^^^^^^^

The examples below are worked by hand from the rule. Their hits, candidates and expected
result words are in ``tests/cases/quality``, in the vector format of the arbiter's unit
testbench, written and checked against the model by ``tests/cases/quality/examples.py``
(radii 2, 10, 11, 12, 16, 24, 28 and 31, ``RING_THRESHOLD`` 6, ``STRIP_WIDTH`` 16 and the
default ring-rule settings). Each example is one event, and its circles are the
candidates, taken in the order listed. Example 4 has the largest sum at the default
sharing band.

.. list-table:: Quality examples
   :header-rows: 1

   * - Example
     - Circle ``(x16, y16, r16)``
     - Members and their ``e``
     - ``n``
     - ``S``
     - ``16 S + r16 n``
     - ``2 r16 n``
     - ``q``
   * - 1. hits on the circle
     - (512, 512, 160)
     - the twelve cells at distance 10 from (32, 32): (32 +- 10, 32), (32, 32 +- 10),
       (32 +- 6, 32 +- 8), (32 +- 8, 32 +- 6), ``e = 0``
     - 12
     - 0
     - 1,920
     - 3,840
     - 0
   * - 2. eight members
     - (512, 512, 160)
     - (32 +- 10, 32), (32, 32 +- 10) with ``e = 0``, (32 +- 7, 32 +- 7) with ``e = -512``
     - 8
     - 2,048
     - 34,048
     - 2,560
     - 13
   * - 3. hit moved, ring A
     - (526, 526, 160)
     - ten hits with ``e`` of -440, 72, -312, 392, -504, 648, 648, 648, 72 and 264; the hit
       (38, 25), ``e = -3,000`` about A and 400 about B, goes to B
     - 10
     - 4,000
     - 65,600
     - 3,200
     - 20
   * - 3. hit moved, ring B
     - (684, 240, 176)
     - nine hits with ``|e|`` summing to 6,672, and (38, 25) with ``e = 400``
     - 10
     - 7,072
     - 114,912
     - 3,520
     - 32
   * - 4. largest sum
     - (500, 512, 496)
     - (63, 32) 128 times, ``e = 12,048``
     - 128
     - 1,542,144
     - 24,737,792
     - 126,976
     - 194
   * - 5. smallest radius
     - (512, 512, 32)
     - (32 +- 1, 32 +- 1) with ``e = -512``, (32 +- 2, 32) and (32, 32 +- 2) with
       ``e = 0``, (32 +- 2, 32 +- 1) and (32 +- 1, 32 +- 2) with ``e = 256``
     - 16
     - 4,096
     - 66,048
     - 1,024
     - 64
   * - 6. largest radius
     - (512, 512, 496)
     - (32 +- 31, 32), (32, 32 +- 31) with ``e = 0``, (32 +- 22, 32 +- 22) with
       ``e = 1,792``
     - 8
     - 7,168
     - 118,656
     - 7,936
     - 14
   * - 7. rounding tie
     - (512, 514, 160)
     - (22, 32) 4, (25, 25) -60, (39, 25) -60, (40, 26) 388, (42, 33) 196, (34, 42) 388,
       (30, 42) 388, (22, 33) 196
     - 8
     - 1,680
     - 28,160
     - 2,560
     - 11

In example 3, ring A is taken first and the hit (38, 25) enters its sum provisionally. A
sum that kept it after B wins the hit would be 7,000 and give 35. In example 7,
``8 S / (r16 n)`` is exactly 10.5, and the tie is rounded up.

Output frame
------------

Each event leaves as one frame on four lanes at 240 Mb/s, 8b/10b coded like the input
links. The lanes send their characters in the same character slots. A frame starts with
K27.7 on every lane, carries 64-bit words, and ends with K29.7 on every lane, followed by
at least two K28.5 idles. Lane ``k`` carries bits ``16k + 15 .. 16k`` of each word, high
byte first, so one word takes two character slots.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:48
     - event number
   * - 47:44
     - ring count (0 to 8)
   * - 43
     - late
   * - 42
     - truncation
   * - 41
     - overflow, bit 38 of the event descriptor (section Event builder)
   * - 40
     - resync
   * - 39:32
     - missing-link mask
   * - 31:16
     - lost events since the previous frame, saturating at 65535
   * - 15:0
     - reserved, 0

.. list-table:: Ring word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - center x in sixteenths of a cell
   * - 53:44
     - center y in sixteenths of a cell
   * - 43:34
     - radius in sixteenths of a cell
   * - 33:26
     - count (hits the ring holds after the sharing)
   * - 25:23
     - plane
   * - 22:16
     - reserved, 0
   * - 15:0
     - quality in 1/256 of a cell (section Quality word), 0 in release 1.x

The last word of a frame is the trailer: bits 15:0 hold a CRC-16/CCITT-FALSE over the
bytes of the header and ring words, most significant byte of each word first, and bits
63:16 are zero. The output link counts the lost events itself as
``(n - n_previous - 1) mod 2^16`` from the event numbers of consecutive frames. It keeps
the number of the last event sent through every reset, clearing it only at
configuration, so the first frame after a reset or a clock loss reports the events lost
meanwhile, and the first frame after configuration reports zero. A frame is sent once its
end character has left the serializers, eight ``sclk_link_r`` cycles after it is loaded. A
link reset inside those cycles cuts the end character, and the frame is counted as lost by
the next one. A core reset holds the framing only and does not cut a loaded end character.

Late flag
~~~~~~~~~

Each result must leave within 100 us of its event's last hit, or carry the late flag.
The receivers stamp every frame with their time base when they decode the last character
of its last hit word (of its end-of-event word when the frame has no hits), and the event
keeps the latest stamp of its frames that carry hits, or of its frames without hits when
none carries a hit (section Event builder). The output link decides the flag when it loads the
header word for sending, from the time base of ``sclk_link_r``. The frame is late when

``(now - stamp) mod 2^24 >= LATE_LIMIT - 2``

with ``LATE_LIMIT`` in microseconds (100 after power-up). The link writes the flag into
bit 43, the lost-event count into bits 31:16 and zero into bits 15:0, and the CRC covers
the header as sent. No other header bit is changed. The two ticks cover the reading of
whole counts, the time from the pins to the stamp, the synchronizers and the frame's own
duration, as derived in the budgets (section Latency and the late flag). No result leaves
more than ``LATE_LIMIT`` microseconds after its last hit without the flag, and no result
with a latency under ``LATE_LIMIT - 3`` us (97 us by default) carries it.

``LATE_LIMIT`` passes the result crossing with every word, so the flag of a frame is
decided with the setting that the core held when the frame was written. Every late header
flips a toggle on the link side, and its synchronized edge gives one ``late_event`` pulse
on ``clk_core`` for ``LATE_COUNT``. A late frame that a link reset then cuts has already
been counted.

Link test mode
--------------

A host measures the bit error rate of an input link or an output lane by putting it into
test mode, in which the sender replaces frames and idles by a pseudo-random pattern and
the receiver counts the characters that it checks and the bits that differ. The commas
of the pattern keep the receiver's alignment, comma check and comma watchdog working
unchanged, so a link in test mode scans, comes up and goes down by the rules of section
Link receiver.

Test pattern
~~~~~~~~~~~~

The pattern is PRBS-7 (x^7 + x^6 + 1). A sequence state ``s`` of 7 bits gives the bit
``s[6] ^ s[5]`` and then becomes ``{s[5:0], s[6] ^ s[5]}``. A data character carries the
next eight sequence bits, the first in bit 7 of the byte, and the sequence advances on
data characters only. The stream is sent in blocks of 32 characters, each a K28.5
followed by 31 data characters, 8b/10b coded as in section Link frame. The state after a
data character is the character's bits 6:0, so one character seeds a receiver.

A front-end board, each output lane of the tile and the testbench's link model send the
same stream. An output lane starts its test with a K28.5 and from the state
``0x7F - 16 k`` for lane ``k``, and it starts again from that state at the start of every
test and when the right link domain leaves reset.

Checker
~~~~~~~

Each receiver checks the decoded characters in its ``sclk_link`` domain while its test
bit is set and the link is up. A block position runs from 0 at the comma slot to 31 and
advances on every character. Positions 1 to 31 are data positions.

While unlocked, the checker sets the position to 0 at every K28.5 and advances its
sequence on every data character. A data character that differs from the sequence seeds
the sequence from itself, and a character with a code or disparity error, or a K-code
other than K28.5, starts the run of matches again without advancing the sequence. The checker locks once it has seen
16 consecutive matching data characters and a K28.5 since it last unlocked, and a K28.5
neither breaks nor extends the run. This locks it on a link that comes up in test mode
and on one that was already up when its sender switched to the pattern.

While locked, the checker keeps its own block position and compares the character of
every data position with the sequence, whatever it is. The bit errors of a position are
the bits in which the decoded K flag and byte differ from a data character carrying the
expected byte, so a K28.5 in a data position counts at least one, and a character with a
code or disparity error counts 8. A position with at least one bit error is a mismatch.
The comma slot is neither compared nor counted. Mismatches are counted in consecutive
windows of 64 data positions from the lock, and the eighth mismatch of a window unlocks
the checker and counts one loss of lock. That mismatch does not seed the sequence, so
the next mismatching data character does. The checker also unlocks when the link goes
down or its test bit clears, without counting a loss. The start of a new test clears the
counts and leaves a locked checker locked.

.. list-table:: Counts of a link test
   :header-rows: 1

   * - Count
     - Width
     - Advances
   * - characters
     - 40 bits, wraps (12.7 hours at 24 Mcharacters/s)
     - by one for every data position compared while locked, the mismatch that unlocks
       the checker included
   * - bit errors
     - 32 bits, saturates at 2^32 - 1
     - by the bit errors of every data position compared while locked
   * - losses of lock
     - 16 bits, saturates
     - by one when the checker unlocks on its eighth mismatch in a window
   * - drops
     - 16 bits, saturates
     - by one for every fall of the link's up level while its test bit is set

The measure is decoded-bit errors per data bit, ``bit errors / (8 x characters)``. One
line error can cost several decoded bits, so the measure is larger than the line's bit
error rate by up to the 8b/10b error multiplication. When no error has been seen, the
upper limit of the rate at 95 % confidence is ``3 / (8 x characters)``. A host reads the
counts at least once in every wrap period of the characters count and adds 2^40 for each
wrap that it finds between two reads.

The counts are cleared at configuration and at the start of a test of their link, and
by nothing else. They are kept when the test ends, so a host reads them after it clears
the bit. While a link's test bit is set, its frame parser starts no frame. A frame in
progress when the bit arrives ends by the rules of section Link receiver, so the parser
leaves no partial frame, its FIFO stays empty and its frame counters do not move.

Test bits
~~~~~~~~~

``LINK_TEST`` lives on ``clk_eth`` and has one bit for each input link (bits 7:0) and
each output lane (bits 11:8). A write is accepted only while the run bit is off and the
tile holds no event, which is while ``STATUS`` bit 24 is clear (the builder, the planes,
the peak finder, the arbiter and the output link's result crossing are empty); any other
write is refused with status 2 and changes nothing. Bit 24 also reads as set for 32
``clk_eth`` cycles (256 ns) after the run bit clears, because the builder sees the stop
some cycles late and can take an event in between that the bit would not yet show. A write that is accepted with a bit
set starts a new test of that link or lane, also when the bit was set already, by
flipping a start toggle of the bit. Only the power-up reset clears ``LINK_TEST`` and the
toggles.

Each bit and its toggle reach the link or lane's clock domain through two-flop
synchronizers without reset, and the domain's view of the bit comes back to ``clk_eth``
the same way. A core, link or Ethernet reset therefore neither stops a test nor restarts
it. A read of ``LINK_TEST`` returns the bits written in bits 11:0 and the bits as the
link domains see them in bits 27:16. A write of ``CONTROL`` that sets the run bit is
refused with status 2 while a bit of ``LINK_TEST`` is set or a link domain still sees
its bit set, so a run never starts with a lane or a parser in test mode.

The output link takes a lane's bit only between frames, when it sends idles. A lane in
test mode sends the pattern in place of its idles, and a lane whose bit clears returns
to idles at its next character. The four lanes keep one block position, so a lane that
takes its bit, sees its start toggle flip or leaves a link reset sends idles until the
next block begins, at most 32 characters, and starts that block from its own state. Because a write of ``LINK_TEST`` is accepted only once
the tile holds no event, every result of a stopped run has left whole before any lane
switches. Lanes in test mode and lanes with results never meet.

Reading the counts
~~~~~~~~~~~~~~~~~~

The counts are read-only core registers ``TEST_COUNT[i][k]``. A read of word 0 (the
characters' bits 31:0) takes a snapshot of all counts and flags of link ``i``, and words
1 to 5 of link ``i`` are read from the snapshot. A read of words 1 to 5 of a link whose
snapshot is not the last one taken takes a new snapshot first. A host reads word 0 first
and the other words in the same request, because another client's read can replace the
snapshot between two requests.

A snapshot is consistent: its counts cover the same characters. It includes every
character checked 10 us or more before the core access of the read began, and none
checked after its reply. A read that begins 10 us or more after the reply to the write
of ``LINK_TEST`` that started a test shows counts of that test only.

The counts of the four links of a side are kept in one block RAM in that side's
``sclk_link`` domain (``test_count_store``). Each checker holds small pending counts,
and the store takes them and adds them into the block RAM in a round that visits each of
its links for 27 ``sclk_link`` cycles, so every link is visited every 108 cycles
(1.8 us). The pending counts of a link are all taken in one cycle, which makes every
visit consistent. A snapshot request of the core makes the next whole visit of the link
write its new counts also into snapshot words of the same block RAM, and the reads of
the words then come from there. The snapshot therefore holds every character checked up
to a take that lies after the core access began, which meets the bound of 10 us with
margin. The checker's locked flag and the test bit in word 5 are those of the same take.

The start toggle reaches the link domain through two flip-flops, at most three
``sclk_link`` cycles (50 ns) after the accepting write. The checker then drops its
pending counts and marks the link, and the next take of the link carries the mark, so
that its visit adds from zero. A snapshot whose take follows the toggle shows the new
test only. Because the request of a later read passes the core's synchronizers and the
store's own before its take, already the read in the operation after the write shows
counts of the new test only.

.. list-table:: Time of a ``TEST_COUNT`` read in the core
   :header-rows: 1

   * - Step
     - Time
   * - request to the store, through the core registers, two registers and a two-flop
       synchronizer
     - 5 ``clk_core`` and 3 ``sclk_link`` cycles
   * - wait for the next visit of the link to begin
     - at most 108 ``sclk_link`` cycles
   * - the visit that writes the snapshot
     - 27 ``sclk_link`` cycles
   * - done back to the core registers, two-flop synchronizer and two registers
     - 6 ``clk_core`` cycles
   * - high and low half of the word, read in turn
     - 10 ``clk_core`` cycles
   * - word 0, total
     - at most 2.6 us
   * - words 1 to 5 from the last snapshot
     - 11 ``clk_core`` cycles (0.15 us)

The core registers wait at most 255 ``clk_core`` cycles (3.4 us) for the store to end the
last request and as long again for the snapshot, and answer with status 1 when a wait
runs out, which happens only while a link clock has stopped. Nothing in the checkers and
the stores has a reset. A link reset takes the link down, which unlocks the checker and
counts a drop, and the round goes on. A core or Ethernet reset drops the request of the
core registers, and the store ends a snapshot visit in progress and drops its done once
it sees the request fall. The core registers then hold no snapshot, so the next read of
any word takes a new one. During a clock loss the core is held in reset, so a read in
flight is answered with status 1. A stopped link clock only stops the round and the
checker, which go on where they stopped when the clock returns through the glitch-free
reference select, and the counts lose nothing.

Registers
---------

Registers are 32 bits wide at 32-bit word addresses. Configuration registers live on
``clk_eth`` and the core holds its own copy. The copy is loaded by a four-phase handshake
whenever the run bit is off, and once more after every core reset before the core is
ready, so a core reset in a run restores the host's settings. Writes to configuration
registers, the channel map and the patterns are refused while the run bit is on, and so
are reads of the patterns, because the planes read their lane lists through the port
that the vote uses.
Accesses to the channel map, the patterns and core counters are core accesses: they are
carried out by a four-phase handshake with the core and answered with the status
``core not ready`` while the core is in reset or in its clear sweep.

Bits outside a register's fields are ignored on a write and read as 0. The exception is
the three ring-rule registers (``RANK_BAND``, ``SHARE_BAND`` and ``REPORT_THRESHOLD``),
which compare the whole 32-bit write data with their range, so a value such as 65 for
``RANK_BAND`` is refused and not taken modulo the field. ``PEAK_THRESHOLD`` takes bits 7:0
and refuses a write whose bits 7:0 are below 5. A write refused for its value is answered
with status 4 and changes nothing, and the refusal during a run (status 2) comes before
the value check. The MDIO registers are neither configuration registers nor core
accesses, and they are accepted during a run and while the core is in reset.

``MDIO_COUNT`` and ``RESET_COUNT[d]`` count the writes that a client must not repeat
blindly, so that it can tell after a lost reply whether its write was carried out. They
live on ``clk_eth``, are not core accesses and are cleared only by the power-up reset.
``MDIO_COUNT`` advances by one for every write of ``MDIO_COMMAND`` that is accepted, and
``RESET_COUNT[d]`` for every write of ``CONTROL`` that has bit ``d + 1`` set, also when
the reset waits (an Ethernet reset waits until the bridge and the MDIO master are idle).
A count advances at the clock edge that ends the write's access, so a later operation of
the same request reads the new value, and the read of the same request before the write
reads the old one. A refused write does not count, and resets from other sources (clock
loss, loss of PLL lock) are not counted. Both wrap at 2^32.

``LINK_EYE``, ``LINK_SCANS`` and ``LINK_DROPS`` (0x0168 to 0x017F) and ``TEST_COUNT``
(0x0180 to 0x01BF) are read-only core accesses like the counters below them.

``REQUEST_DROPS`` counts the datagrams that the request queue dropped because they found
no room (section Request queue). It lives on ``clk_eth``, wraps at 2^32 and is cleared
only by the power-up reset.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ID
     - R
     - 0x52494348
     - tile identifier
   * - 0x0001
     - VERSION
     - R
     - 0x00020300
     - format version; 0x00020300 adds ``REQUEST_DROPS``, ``LINK_TEST`` and
       ``TEST_COUNT`` (section Link test mode); 0x00020200 adds ``MDIO_COUNT``, ``RESET_COUNT``, ``LINK_EYE``,
       ``LINK_SCANS`` and ``LINK_DROPS`` and keeps the spy pointers through an SDRAM
       reset; 0x00020100 adds ``RANK_BAND``, ``SHARE_BAND``,
       ``REPORT_THRESHOLD`` and the MDIO registers to the frame format of 0x00020000, which
       has the quality word in bits 15:0 of every ring word, while 0x00010000 (release 1.x)
       sends zero there
   * - 0x0002
     - CONTROL
     - RW
     - 0
     - bit 0 run, bits 1 to 5 reset pulse of the core, left link, right link, SDRAM
       and Ethernet domains (self-clearing)
   * - 0x0003
     - STATUS
     - R
     -
     - bit 0 core ready, bit 1 experiment clock good, bit 2 substitute reference in
       use, bits 3 to 6 PLL A to D lock, bits 15:8 link up, bits 23:16 link active,
       bit 24 the tile holds an event
   * - 0x0010
     - PEAK_THRESHOLD
     - RW
     - see settings
     - bits 7:0, 5 to 255
   * - 0x0011
     - RING_THRESHOLD
     - RW
     - see settings
     - bits 7:0
   * - 0x0012
     - STRIP_WIDTH
     - RW
     - see settings
     - bits 5:0, sixteenths of a cell
   * - 0x0013
     - EVENT_TIMEOUT
     - RW
     - 1875
     - bits 15:0, core cycles (25 us)
   * - 0x0014
     - LOSS_LIMIT
     - RW
     - 4
     - bits 3:0, consecutive misses
   * - 0x0015
     - LATE_LIMIT
     - RW
     - 100
     - bits 15:0, microseconds, see Late flag
   * - 0x0016
     - HIT_WINDOW
     - RW
     - 0xFFFF0000
     - bits 15:0 low, bits 31:16 high
   * - 0x0017
     - STALL_TEST
     - RW
     - 0
     - bits 7:0, bank stall probability in 1/256
   * - 0x0018
     - SPY_CONTROL
     - RW
     - 0
     - bit 0 spy enable
   * - 0x0019
     - RANK_BAND
     - RW
     - 16
     - sixteenths of a cell, 1 to 63, width of the rank band (section Ring arbiter)
   * - 0x001A
     - SHARE_BAND
     - RW
     - 12
     - sixteenths of a cell, 1 to 15, width of the sharing band
   * - 0x001B
     - REPORT_THRESHOLD
     - RW
     - 8
     - members, 1 to 128, smallest count of a reported ring
   * - 0x0020 + p
     - RADIUS[p]
     - RW
     - 8 + p
     - bits 4:0, radius of plane p in cells
   * - 0x0028 + p
     - VOTE_CYCLES[p]
     - RW
     - from the default patterns
     - bits 4:0, longest lane list of plane p
   * - 0x0030
     - MDIO_COMMAND
     - RW
     - 0
     - a write starts a management frame (section PHY management): bits 27:26 operation
       (1 write, 2 read), bits 25:21 PHY address, bits 20:16 register address, bits 15:0
       write data; a read returns the last command accepted, with bits 31:28 zero
   * - 0x0031
     - MDIO_STATUS
     - R
     - 0
     - bit 31 busy, bit 30 no response, bits 27:26 operation, bits 25:21 PHY address,
       bits 20:16 register address and bits 15:0 data of the last frame completed, bits
       29:28 zero
   * - 0x0032
     - MDIO_COUNT
     - R
     - 0
     - management frames accepted, modulo 2^32; cleared only by the power-up reset
   * - 0x0033
     - REQUEST_DROPS
     - R
     - 0
     - datagrams dropped because the request queue was full, modulo 2^32; cleared only
       by the power-up reset
   * - 0x0034
     - LINK_TEST
     - RW
     - 0
     - test mode (section Link test mode): bits 7:0 input link i, bits 11:8 output lane
       k; a read gives the link domains' view of the bits in 27:16; a write is refused
       with status 2 during a run or while the tile holds an event; cleared only by the
       power-up reset
   * - 0x0038 + d
     - RESET_COUNT[d]
     - R
     - 0
     - reset pulses requested through ``CONTROL`` for domain d (0 core, 1 left link,
       2 right link, 3 SDRAM, 4 Ethernet), modulo 2^32; cleared only by the power-up reset
   * - 0x0100 + 4 i + k
     - LINK_COUNT[i][k]
     - R (core)
     - 0
     - link i counters: k = 0 frames taken, 1 frames taken or discarded with the dropped
       bit (one for each run of dropped frames that a frame follows), 2 frames discarded
       (old frames, and frames at the head while the run bit is off, the core is not
       ready or the link is down), 3 events whose missing-link mask marks link i,
       inactive links included, and events that closed without taking any frame, which
       send no descriptor
   * - 0x0120
     - EVENTS_OUT
     - R (core)
     - 0
     - output frames sent
   * - 0x0121
     - LATE_COUNT
     - R (core)
     - 0
     - headers sent with the late flag
   * - 0x0122
     - SPY_GAPS
     - R (core)
     - 0
     - frames not copied to the spy buffer
   * - 0x0140 + 5 i + k
     - RECEIVER_COUNT[i][k]
     - R (core)
     - 0
     - bits 31:0, frames of the receiver of link i by outcome: k = 0 released, 1 code
       error, 2 CRC error, 3 length error, 4 overflow; wraps at 2^32, cleared only by a
       core reset
   * - 0x0168 + i
     - LINK_EYE[i]
     - R (core)
     - 0
     - result of the last eye scan of link i: bit 31 up, bits 30:29 outcome, bits 28:21
       good taps, bits 20:14 last and bits 13:7 first tap of the widest run, bits 6:0
       chosen tap (section Link receiver); kept through every reset but the configuration
   * - 0x0170 + i
     - LINK_SCANS[i]
     - R (core)
     - 0
     - eye scans ended on link i, modulo 2^32; cleared by a core reset
   * - 0x0178 + i
     - LINK_DROPS[i]
     - R (core)
     - 0
     - times link i went down, modulo 2^32; cleared by a core reset
   * - 0x0180 + 8 i + k
     - TEST_COUNT[i][k]
     - R (core)
     - 0
     - link test of link i: k = 0 characters bits 31:0 (the read takes the snapshot),
       1 characters bits 39:32 in bits 7:0, 2 bit errors, 3 losses of lock in bits
       15:0, 4 drops in bits 15:0, 5 flags (bit 0 locked, bit 1 test bit seen by the
       link); cleared at configuration and at the start of the link's test
   * - 0x0200
     - SPY_WRITE
     - R
     - 0
     - spy write pointer, 16-bit word address in the SDRAM; cleared only by the power-up reset
   * - 0x0201
     - SPY_READ
     - RW
     - 0
     - spy read pointer; a write outside the unread range is refused; cleared only by
       the power-up reset, and an SDRAM reset sets it to ``SPY_WRITE``
   * - 0x1000 + a
     - MAP[a]
     - RW (core)
     - default map
     - channel map entry for ``a = {board, channel}``: bit 12 valid, bits 11:6 y,
       bits 5:0 x
   * - 0x2000 + 256 p + 16 l + e
     - PATTERN[p][l][e]
     - RW (core)
     - default patterns
     - pattern entry e of lane l of plane p
   * - 0x01000000 + w
     - SPY[w]
     - R
     -
     - 32-bit spy word w, read from the SDRAM

Every address that the register map does not list, and every write to a read-only
register, is answered with status 3. Reads of 0x01800000 to 0x01FFFFFF, past the 2^23
words of the ring, are answered like a ``SPY`` word outside the unread range, with status
4 and read data 0.

Statistics counters
-------------------

The 88 statistics counters of the core, ``LINK_COUNT``, ``RECEIVER_COUNT``, ``LINK_SCANS``
and ``LINK_DROPS``, live in one counter bank (``counter_bank``) on ``clk_core``. The builder
and the receivers give it one-cycle pulses, and each pulse adds one to its counter.

.. list-table:: Counter bank words
   :header-rows: 1

   * - Word
     - Counter
   * - ``4 i + k``
     - ``LINK_COUNT[i][k]``
   * - ``32 + 5 i + k``
     - ``RECEIVER_COUNT[i][k]``
   * - ``72 + i``
     - ``LINK_SCANS[i]``
   * - ``80 + i``
     - ``LINK_DROPS[i]``

Every counter is 32 bits wide and wraps at 2^32.

.. list-table:: Counter bank ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``reset``
     - in
     - synchronous core reset, active high
   * - ``increment[87:0]``
     - in
     - one pulse per event to count, bit ``n`` for word ``n``
   * - ``ready``
     - out
     - high once every counter has been cleared after a reset
   * - ``read``, ``read_index[6:0]``
     - in
     - one-cycle read request and word
   * - ``read_valid``, ``read_data[31:0]``
     - out
     - answer, exactly 3 cycles after each read

The pulses are registered where they enter the bank, because they come from both sides of
the device, and the cycles below count from that register. Each counter has a pending
count of 5 bits that collects its pulses and saturates at 31.
A round visits one counter per cycle in index order, so every counter is visited once in
every 88 cycles. A visit takes the pending count and restarts it, a pulse in the cycle of
the visit being left for the next round. The stored count is read in the next cycle, the
sum is formed in the one after and written three cycles after the visit. The sum goes to
two copies of the memory, one read by the round and one by the host, so host reads never
delay the round and may come in every cycle. Each copy is an 88 x 32 memory, and yosys maps
each to one DP16KD in its 512 x 36 mode (``make synth`` of the tile with the eye readout).

A read in cycle ``r`` reads the host copy in cycle ``r + 1``. A sum written to the same word
in that cycle is taken from the write stage, because the memory output is then undefined.
The answer includes every pulse of the counter made at least 100 cycles before the read
and none made in the cycle of the read or later. A pulse in cycle ``p`` is taken by a visit
in one of the cycles ``p + 2`` to ``p + 89`` and written by cycle ``p + 92``, so a read from
cycle ``p + 91`` on sees it. A pulse made after the read is written in cycle ``r + 5`` at the
earliest. A ``read_index`` of 88 or more reads zero. Every read is answered, also while the
bank is in reset or not ready, and the data is then unspecified.

The callers space the pulses of one counter at least 20 cycles apart (the scan and drop
pulses of a link at least 384 us). A pending count gathers the pulses of 88 cycles, which
is at most ``ceil(88 / 20) = 5`` pulses, so no pulse is lost whatever the read traffic.
Complete frames on a link are at least eight characters (20 ``sclk_link`` cycles, 25
``clk_core`` cycles) apart, but two sources can break the spacing. A stream of K27.7
characters ends a length error on every character, one in every 3.125 ``clk_core`` cycles
or 29 in 88 cycles. Old short frames that wait in a link FIFO are discarded a few cycles
apart, at least 4 cycles from one discard to the next. The 5 bits keep every pulse of a
counter that has at most 31 pulses in any 88 cycles, so both cases are counted in full.
The K27.7 stream would fill a pending count in a bank of 97 words.

A core reset clears the pending counts, and pulses while reset is high are not counted.
``ready`` falls in the cycle after reset is high. The first round after the reset writes
the pending count alone to every word, without reading the stored count. ``ready`` rises
91 cycles after reset falls, when the write of the last of the 88 visits lands three
cycles after it, within the bound of 96 cycles. Pulses after reset falls are counted, also
while ``ready`` is low. This clearing ends 165 cycles before the 256-cycle clear sweep of
the planes, so the core still becomes ready when the sweep ends, as before. A core read
starts a bank read in its second cycle and waits for ``read_valid`` before it answers.

Host protocol
-------------

The host protocol runs on UDP port 50200 of the tile's address. All fields are
big-endian. A request is a 16-byte header followed by operations of 12 bytes each.

.. list-table:: Request and reply header
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1
     - magic 0x5254
   * - 2
     - version, 1
   * - 3
     - command: 1 open, 2 transact, 3 close; the reply sets bit 7
   * - 4 to 7
     - session number
   * - 8 to 11
     - sequence number
   * - 12 to 13
     - operation count
   * - 14
     - reply status: 0 done, 1 no session, 2 wrong sequence, 3 malformed
   * - 15
     - reserved, 0

.. list-table:: Operation
   :header-rows: 1

   * - Bytes
     - Request
     - Reply
   * - 0
     - type: 1 read, 2 write, 3 block read
     - type
   * - 1
     - 0
     - status: 0 done, 1 core not ready, 2 refused during run, 3 no such register,
       4 out of range, 5 management frame in progress
   * - 2 to 3
     - word count (1 for read and write, 1 to 256 for block read)
     - word count
   * - 4 to 7
     - address
     - address
   * - 8 to 11
     - write data, or 0
     - read data, or the write data; a block read is followed by its words

Operations are carried out in order. A request itself cannot exceed 1,472 bytes at the
tile: a longer UDP payload does not fit an unfragmented IPv4 packet of 1,500 bytes, and
the tile takes neither IPv4 fragments nor UDP lengths above 1,480, so such a datagram is
dropped without a reply.

The bridge keeps four client entries. An entry holds the client's IPv4 address and UDP
port, a session number, the last sequence number ``S``, the CRC-32 of the last request's
operations and the cached reply. An open request creates a session: the bridge assigns
the next number of a 32-bit session counter that starts from a value taken at reset and
never repeats within 2^32 opens, stores it in the client's entry (replacing any earlier
session of the same address and port, or else a free entry, or else the least recently
used one) and answers with it and ``S = 0``. A transact request is checked against the
entry of its address and port:

.. list-table::
   :header-rows: 1

   * - Request
     - Outcome
   * - no entry, or a different session number
     - refused with status 1, not executed
   * - sequence ``S + 1``
     - executed, reply cached, ``S`` advances
   * - sequence ``S`` and the same CRC-32
     - the cached reply is sent again, not executed
   * - any other sequence, or ``S`` with another CRC-32
     - refused with status 2, the reply carries ``S + 1`` in its sequence field
   * - malformed
     - reply status 3, not executed, ``S`` and the cached reply are unchanged

A request is malformed when its version is not 1, its command is not 1 to 3 or it is
shorter than the 16-byte header. This is checked before the entry is looked up, for every
command, and it takes precedence over the rows above. A transact of sequence ``S + 1`` is
also malformed when an operation has an unknown type or a word count outside its range,
the last operation is cut short, the number of operations differs from the operation
count, or the reply would exceed 1,472 bytes. The operations of any other request are not
checked. A datagram without the magic number is dropped without a reply.

A client whose entry was replaced therefore gets status 1 and must open a new session.
It cannot have a request executed twice, and it does not learn whether its last request
was executed, so it reads back the state it needs. A close request frees the entry.

Request queue
~~~~~~~~~~~~~

Datagrams for the protocol port pass a queue of 2,048 bytes on their way to the engine,
so that a request that arrives while another is executed waits instead of being lost. The
engine executes one request at a time and takes the next datagram from the queue once it
holds no request, which is from the cycle in which the last reply starts to leave. The
queue keeps the arrival order, so the engine sees what it would see from a network that
delays datagrams.

A datagram takes its length plus 12 bytes of the queue, the 12 bytes holding the sender's
MAC address, IPv4 address and UDP port. It is written as it arrives and is kept only if
its frame passes every check of the MAC and the UDP receiver and every byte found room.
Otherwise the queue is left as it was, and the datagram is lost like one dropped by the
network. A kept datagram is replayed to the engine one byte per ``clk_eth`` cycle, and
every byte frees its place as it leaves, the sender's 12 bytes included.

Four clients with one request each leave at most three requests waiting beside the one
executed. The queue holds any waiting datagrams that take 2,048 bytes or less in all, for
example three requests of up to 670 bytes, or one of the full 1,472 bytes beside two of up
to 270 bytes. The three drain sessions (40-byte requests) and a control client therefore
lose no request at the tile, while a second full-size request that waits beside another is
dropped. Each datagram whose frame passed every check but which found no room is counted
in ``REQUEST_DROPS``. Bad frames, requests over 1,472 bytes (which fail the UDP length
check) and datagrams cut by a reset are not counted.

A request that arrives while the one before it is replayed finds the space that the replay
frees. The replay of a datagram of length L into an idle queue presents payload byte i to
the engine ``20 + i`` cycles after the datagram's end at the queue's input (the replayed
end comes ``L + 31`` cycles after it), and the next datagram's byte i arrives
``59 + i`` cycles after that end at the earliest. The fill therefore never exceeds 1,484
bytes, the space of one full-size datagram, and a full-size request that follows another,
or a duplicate of a request that arrives during its replay, is kept whenever nothing else
waits. A duplicate whose request still waits when the duplicate's last byte arrives,
because the engine is executing another request, needs the space of both, and
``2 (L + 12) <= 2,048`` gives ``L <= 1,012`` bytes. The duplicate of a waiting request
over 1,012 bytes is therefore dropped and counted in ``REQUEST_DROPS``, and the first copy
is executed and answered.

The outcome of every datagram follows from the cycles at the queue's input and output and
the rules below. The fill ``F(t)`` is the number of bytes written in the cycles before
cycle t, less the bytes of datagrams dropped in the cycles before t, less the bytes freed
in the cycles up to and including t, counting only the cycles after the latest reset, so
that F is 0 in every cycle up to the end of a reset. Because the fill that a byte is
checked against leaves out the two bytes before it, a datagram that arrives while nothing
is freed is kept exactly when the fill before it plus its length plus 12 is 2,048 or less.

.. list-table:: Request queue
   :header-rows: 1

   * - Item
     - Value
   * - size
     - 2,048 bytes, one DP16KD of 2,048 x 9
   * - space of a datagram
     - its length + 12 bytes
   * - order
     - arrival order, one request executed at a time
   * - writes
     - a payload byte in the cycle in which it is valid at the input, the 12 sender
       bytes in the 12 cycles after the datagram's end
   * - room
     - a byte written in cycle t finds room when ``F(t - 2) <= 2,045``; after a byte of
       a datagram has found no room, no later byte of it is written
   * - freed
     - a payload byte in the cycle in which it is presented to the engine
       (``request_valid``), the sender bytes in the 12 cycles after the last payload
       byte, the last of them in the cycle of ``request_end``
   * - dropped
     - at its end, a datagram that is bad, has no payload byte or has a payload byte that
       found no room; in the cycle of a sender byte that found no room, the datagram of
       that byte. Its bytes leave the fill in the next cycle, and the waiting datagrams
       are kept
   * - counted as full
     - a datagram dropped for a byte that found no room, when its frame passed every
       check: one pulse of ``drop_full`` in the cycle after its end or after its sender
       byte that found no room, and ``REQUEST_DROPS`` advances by one
   * - delay of an idle queue
     - the datagram is replayed once its frame has been checked, one byte per
       ``clk_eth`` cycle, so its end reaches the engine its length + 31 cycles later than
       without the queue (0.57 us for a drain request of 40 bytes)
   * - reset
     - a reset of one cycle or more empties the queue. A datagram cut by it is lost, none
       written before it is replayed after it, and a datagram whose first byte comes in
       the first cycle after it is written into the empty queue
   * - Ethernet reset requested through ``CONTROL``
     - no further datagram is taken from the queue, and the reset empties it once the
       reply of the request that asked for it has left

Service rate
~~~~~~~~~~~~

A spy drain request carries a block read of 256 words and one of 102 words of the ``SPY``
window. Its reply is 16 + 12 + 1,024 + 12 + 408 = 1,472 bytes, of which 1,432 bytes are
spy data. The tile must serve it at 12.8 MB/s or more, twice the spy stream of 6.4 MB/s
at 40 kHz (section Link and output bandwidth), which is at most 1,432 / 12.8 = 111.9 us from
the last bit of the request at the RGMII receive pins to the last bit of the reply at the
transmit pins, with the spy writer and refresh running.

The protocol engine carries out the words of a block read one access at a time, and it
sends the reply once the last operation is done. A read held in the spy crossing's buffer
takes 13 ``clk_eth`` cycles from one access to the next: the request, DECODE, GATHER,
COMPARE, EXECUTE and the first SPY cycle of the register file, the crossing's registered
request and its answer from the buffer, the register file's registered valid and done,
and the engine's registered done and next request. A read that fills the buffer adds the
handshake to ``clk_sdram`` and back and the controller's group read (a command slot,
the activate, two cycles to the column, eight reads two cycles apart and the capture
pipeline), 40 cycles in all, so it takes 53 cycles. The 358 words start at any place in a
group and cover at most 46 groups, because the second block read goes on in the group
where the first ended. The controller takes a read before a waiting spy word, but a spy
write that has begun (ten ``clk_sdram`` cycles) or a refresh that is due (eight cycles,
one every 7.5 us) goes first, and the bound counts a write before every fill and ten
refreshes.

.. list-table:: Time to serve a drain request, worst case
   :header-rows: 1

   * - Step
     - Time (us)
   * - request's last bit to the first access (MAC, UDP, request queue, session lookup,
       first operation)
     - 0.88
   * - 312 reads from the buffer, 13 cycles each
     - 32.45
   * - 46 fills, 53 cycles each
     - 19.50
   * - the second operation's header, 8 cycles
     - 0.06
   * - one spy write before every fill, 100 ns each
     - 4.60
   * - ten refreshes, 80 ns each
     - 0.80
   * - last access to the reply's first bit
     - 0.18
   * - reply of 1,526 bytes with preamble and FCS, 8 ns each
     - 12.21
   * - total
     - 70.68

The bound is 70.7 us (20.3 MB/s), 41.2 us inside the limit. The top-level test
``spy_service`` times four requests beside a spy stream of the 40 kHz rate generator and
measures 64.90 to 65.71 us (21.8 to 22.1 MB/s) with the request queue (64.49 to 64.90 us
before it). The first two rows and the last two are
measured there, the rest follow from the RTL. The engine's own cycles (the 13 of a
buffered read) are now the largest share. Without the buffer, when every word was a
single read of its own row, a word took about 270 ns and a request 112.5 to 118.7 us,
above the limit.

PHY management
--------------

The tile manages the Ethernet PHY through a clause 22 MDIO master (IEEE 802.3 clause 22,
section "Management frame structure") on ``clk_eth``. ``phy_mdc`` is ``clk_eth`` divided
by 64, a 1.95 MHz clock that is high for 32 and low for 32 cycles (256 ns each) and runs
from the end of the power-up reset. ``phy_mdio`` is driven low or released, and the
board's pull-up gives the ones. A frame is 64 bits, one per MDC period (32.8 us):

.. list-table:: Management frame
   :header-rows: 1

   * - Bits
     - Field
     - Write
     - Read
   * - 32
     - preamble
     - ones
     - ones
   * - 2
     - start
     - 01
     - 01
   * - 2
     - operation
     - 01
     - 10
   * - 5
     - PHY address
     - ``MDIO_COMMAND[25:21]``, most significant bit first
     - as for a write
   * - 5
     - register address
     - ``MDIO_COMMAND[20:16]``
     - as for a write
   * - 2
     - turnaround
     - 10
     - released, then the PHY drives 0
   * - 16
     - data
     - ``MDIO_COMMAND[15:0]``
     - from the PHY

MDC is low and ``phy_mdio`` released during the power-up reset. The master changes
``phy_mdio`` at the ``clk_eth`` edge at which MDC falls, and it samples a read through two
synchronizing flip-flops, so that the sample is in its data register in the last
``clk_eth`` cycle before MDC rises. The first flip-flop takes the pin's value at the edge
three cycles (24 ns) before the edge at which MDC rises, 488 ns after the rising edge
before it, which leaves 188 ns beyond a PHY clock-to-output of 300 ns. The master releases
``phy_mdio`` from the turnaround of a read to the end of the frame, and between frames.

A frame starts at the first falling edge of MDC that comes two or more ``clk_eth`` cycles
after its command is accepted, so a command waits 16 to 520 ns for it. The frame ends at
the falling edge after its 64th bit, at which ``phy_mdio`` is released. A command accepted
after that starts at a later falling edge, so frames are at least one MDC period apart
with ``phy_mdio`` released between them.

A write to ``MDIO_COMMAND`` is accepted when no frame is in progress and its operation
is 1 or 2, and it sets ``busy`` (``MDIO_STATUS`` bit 31) and advances ``MDIO_COUNT`` by one
at the edge at which the register file ends the access, so any later read sees both. A write while ``busy`` is set is refused
with status 5, whatever its operation. A write whose operation is 0 or 3 is refused with
status 4 when no frame is in progress. A refused write changes nothing, and bits 31:28 of
an accepted write are ignored and read back as 0. ``MDIO_STATUS`` is read-only. At the falling edge of MDC that ends a frame, the master
clears ``busy`` and loads the other fields of ``MDIO_STATUS`` together: the frame's
operation and addresses, its data (the write data, or the 16 bits read) and, for a read,
bit 30 when the second turnaround bit was sampled as 1, which means that no PHY answered.
Bit 30 is 0 after a write, and bits 29:28 are always 0. Because the
fields always describe the same frame, a client compares the operation and addresses with
its own command before it takes the data, and the data of another client's frame is never
taken for its own.

A clause 22 PHY has no time-out, so a frame that is cut is completed by the ones of the
next preamble, which writes a corrupted value and loses the next frame as well. A frame is
therefore never cut. The master is reset only by the power-up reset, which also holds the
PHY in reset through ``phy_reset_n``. An Ethernet reset requested through ``CONTROL``
waits until the master is idle as well as the bridge, and the frame in progress
completes. The master holds the reset back for at most 4,163 ``clk_eth`` cycles (33.3 us)
after the last command accepted, which are up to 65 cycles to the first falling edge, 64
MDC periods and two cycles to the request. A command accepted while the reset waits, for
example one of the same request, extends the wait.

Spy buffer
----------

The spy tap writes 32-bit words into a 512-word FIFO (one DP16KD) on ``clk_core`` that crosses to
``clk_sdram``. The SDRAM controller writes them into a ring of 16M 16-bit words (32 MB)
and the host reads it through the ``SPY`` window. ``SPY_WRITE`` and ``SPY_READ`` are
16-bit word addresses and always even, so ``SPY[w]`` is the word at ``SPY_READ`` when ``w``
is ``SPY_READ / 2``, and the ring wraps from 0x7FFFFF to 0 in ``w``. A frame record is a
header word ``{4'hA, 1'b0, link[2:0], event number[15:0], hit count[7:0]}`` followed by
the frame's hit words. A gap marker is ``{4'hB, 12'b0, frames skipped[15:0]}``; a marker
of the tap counts 1 to 65,535 frames, and a longer stretch is counted in several markers
(section Event builder). The words
from ``SPY_READ`` up to ``SPY_WRITE`` are the unread range. The writer stops before its
write address would reach the read pointer, and the tap then writes gap markers, whose
count of frames skipped is 1 or more.

Ring rules
~~~~~~~~~~

The ring holds only whole frame records and gap markers. The controller writes the words
of a record at a write address of its own that runs ahead of ``SPY_WRITE``, and it
publishes the write address as ``SPY_WRITE`` only when the last word of a record, or a
gap marker, is written. ``SPY_WRITE`` therefore always lies on a record boundary, and a
reader that starts at ``SPY_READ`` on a boundary decodes every word up to ``SPY_WRITE``.
A record with no hits is one word.

The host frees space by writing ``SPY_READ``. The write is accepted when the new value lies
in the range from the current read pointer to the current write pointer, both included,
counted in ring order, and is refused with status 4 otherwise. A write of the current
read pointer is accepted and frees nothing. A read of a ``SPY`` word outside the unread
range is answered with status 4 and read data 0. Both pointers are cleared only by the
power-up reset, which writes no gap marker.

Every hold of the spy crossing other than the power-up reset (a core reset, a clock loss
that holds the core, or an SDRAM reset) is marked in the stream. Once the hold reaches the
controller, the next word that it writes is a gap marker with frames skipped 0,
``{4'hB, 12'b0, 16'h0000}``, placed at ``SPY_WRITE``. A word that it had taken from the
FIFO before is still written, and the marker follows it. A record whose copy the hold cut is
therefore not kept, because the marker overwrites its first word and the write address
starts again after the marker. A record that was written whole before the hold began is
kept. The marker waits for room like any other word, and a hold that begins while a
marker is pending writes one marker only.

A core reset during a record's copy resets the tap, and the hold empties the FIFO. The
words of the cut record that reached the ring lie beyond ``SPY_WRITE``, where no read is
accepted, and the marker takes the place of the record's header. The stream from
``SPY_READ`` then reads: the records written whole before the reset, the marker, and the
records of the frames that the builder takes after the core is ready again. A frame
taken after the reset whose copy did not fit in the FIFO gives a gap marker with frames
skipped 1 or more, as in normal operation.

An SDRAM reset does not reset the tap, which may be in the middle of copying a frame while
the FIFO is held. The FIFO counts the tap's words against the header's hit count whether
it takes them or not, and it drops the rest of a record whose header it took before the
hold or refused during it, so the first word that it passes on after a hold is a header
or a gap marker. The reset empties the ring: from two or three ``clk_eth`` cycles after
``reset_sdram`` rises until as long after it falls, the register file sets
``SPY_READ`` to ``SPY_WRITE`` in every cycle, so the unread range is empty during the
reset, every ``SPY`` read is answered with status 4 and the only ``SPY_READ`` write that
is accepted is one of the current value. When the reset ends, the controller writes the
marker at ``SPY_WRITE``, which is now also ``SPY_READ``, and the ring holds the marker and
the records that follow it. A ``SPY_READ`` write computed before the reset names a value
behind the new read pointer in ring order, unless it equals it, and is refused.

No word written after an SDRAM reset is freed unread by the move of the read pointer,
because the move ends long before the first new value of ``SPY_WRITE`` can reach the
register file:

- The controller publishes ``SPY_WRITE`` only at the end of a write, so the value is
  constant from the first cycle of the reset. It crosses to ``clk_eth`` as a held value
  by a two-phase handshake that no domain reset stops. One round takes at most three
  ``clk_sdram`` and three ``clk_eth`` cycles (54 ns), so the value on ``clk_eth``
  equals the final one at most two rounds (108 ns) after the reset rises, and one cycle
  later in the register file.
- A reset requested through ``CONTROL`` holds ``reset_sdram`` for at least the 16
  ``clk_eth`` cycles of the pulse (128 ns), and the register file follows it, through a
  two-flop synchronizer, until two or three cycles after it falls. The last value that
  the read pointer takes is therefore the final ``SPY_WRITE``, with 128 + 16 - 108 - 8 =
  28 ns and more to spare.
- After the reset the controller repeats its short initialisation (precharge, two
  refreshes and the mode register) and then writes the marker (activate, two cycles to
  the column and two data cycles), so the first new value is published 28 ``clk_sdram``
  cycles (280 ns) after the reset falls, and it reaches the register file one handshake
  round later. The move ends at most three ``clk_eth`` cycles (24 ns) after the reset
  falls. The top-level test ``reset_sdram`` shows 280 ns and 14 ns.

A reset from the loss of lock of PLL B is a power-up reset and clears both pointers.

Reads of the ring
~~~~~~~~~~~~~~~~~

A ``SPY`` read that is not held in the spy crossing asks the controller for the words from
its address to the end of its group of eight aligned words, which lie in one row of one
bank. The controller opens the row and issues one read every two cycles (a burst of two
16-bit beats each, the last with auto-precharge), so the beats follow each other without a
gap, and it writes each word into an eight-word buffer of the crossing by its place in
the group. It signals done with the write of the last word. The crossing answers the
read from the buffer and keeps the buffer for the following reads of the same group,
which it answers on ``clk_eth`` without a request to the controller.

A buffered word is only used when it was safe to read when the buffer was filled and no
word can have changed since. The words held are those from the requested address up to
the last word below ``SPY_WRITE`` as the crossing saw it when it asked for the fill. These
words lay in the unread range, which the writer never enters, and they stay unchanged
until ``SPY_READ`` moves past them. The crossing therefore drops the buffer whenever
``SPY_READ`` changes (two ``clk_eth`` cycles after the write, at least six cycles before
the next read can arrive) and whenever it is held by an Ethernet or SDRAM reset. The
register file checks every read against the unread range before it is passed to the
crossing, as before.

Resets
------

Each clock domain has its own synchronous reset, asserted asynchronously and released
synchronously. A reset of one domain alone has the effects below, and no port accepts a
transfer while the logic behind it is in reset. A crossing is held empty and refuses
writes while either of its sides is in reset.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Effect
   * - core
     - events in the builder, planes, peak finder and arbiter are discarded; the planes
       sweep their banks; the configuration copy is reloaded; then core ready is set and
       the next event is adopted as a resync. Maps and patterns are kept. A spy record cut
       by the reset is dropped, and a gap marker of zero frames skipped follows the last
       whole record
   * - left or right link
     - the receivers of that side realign; the FIFOs are emptied; the builder sees the
       links down and marks them missing. The output lanes are on the right link domain:
       a frame being sent is cut and the next frame is whole.
   * - Ethernet
     - the MAC, the protocol engine and the client sessions are reset; the configuration
       registers and the run bit keep their values, because only the power-up reset
       clears them, so the settings of a run in progress do not change. The bridge takes
       the reset through registers, so the MAC, ARP and UDP units follow it one cycle late
       and the protocol engine two cycles late. The register file follows it at once and
       the handshake registers of the spy crossing one cycle late, inside the crossing's
       hold of at least sixteen cycles. No datagram can reach the engine within those
       cycles. A reset requested through ``CONTROL`` waits until the bridge and the
       MDIO master are idle. The MDIO master and its two registers follow only the power-up
       reset, so a management frame in progress completes
   * - SDRAM
     - the spy ring is emptied by moving ``SPY_READ`` to ``SPY_WRITE``, which is kept; the
       record being written is dropped and the writer resumes at ``SPY_WRITE`` with a gap
       marker of zero frames skipped (section Spy buffer); the spy FIFO drops the rest of a
       record that the tap is copying, and the tap writes gap markers while the FIFO is
       held
   * - receive (``clk_rx``)
     - the frame being received is dropped

The configuration registers, ``MDIO_COUNT``, ``RESET_COUNT``, ``REQUEST_DROPS``,
``LINK_TEST``, ``SPY_WRITE`` and ``SPY_READ`` (apart from the move of an SDRAM reset) keep
their values through every reset but the power-up reset, which clears them. A link test
goes on through every other reset and through a clock loss. Its counts are kept, and a
link reset or a clock loss takes the link down, which the test counts as a drop.

Every register has a defined value at configuration, before its first clock edge or reset.
The value is given in the RTL where the register is declared, and it is the value that
the device gives the flip-flop: that of its set or reset, or 0 for a register without
one. A register without a reset whose load is a constant on some bits takes that constant
there, because synthesis maps such a load onto the flip-flop's set or reset, and the
reset synchronizers start asserted. ``scripts/init_check.py`` checks every flip-flop and
every array that synthesis maps to flip-flops.

Clock loss and recovery
-----------------------

The clock monitor on ``clk_eth`` counts ``clk_exp`` edges in windows of 4096 ``clk_eth``
cycles (32.8 us). The expected count is 1310.72, and the clock is good when the count
lies in 1298 to 1323 (40 MHz plus or minus 1 %). When it is not good, the monitor
switches the reference select to ``clk_sub`` at once, without waiting for an edge of
``clk_exp``, and holds the link and core domains in reset. It releases them after the
PLLs report lock and ``clk_core`` has measured within 1 % of 75 MHz for a full window.
It switches back to ``clk_exp`` after ``clk_exp`` has been good for a full window, again
holding the link and core domains in reset until the PLLs are steady. The recovery time
is derived in the budgets below.

.. include:: spec/settings.rst

.. include:: spec/generator.rst

.. include:: spec/budgets.rst

.. include:: spec/model-checking.rst
